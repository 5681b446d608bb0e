// Verify sums of one hypothesis in its sum memory, and its score for each symbol.
module sfs_accumulator
  import sfs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // PREFETCH, TWO STATIONS AHEAD
  input  logic                  fetch,          // even window position after the first superframe
  input  logic [7:0]            fetch_word,

  // ACCUMULATE STATION
  input  logic                  verify,         // valid symbol of a verify superframe
  input  logic                  window,         // valid symbol at a window position
  input  logic                  first,
  input  logic [8:0]            sum_addr,
  input  logic                  enabled,        // hypothesis enabled when the symbol was taken
  input  logic                  metric_valid,
  input  logic [METRIC_W-1:0]   metric,

  // SCORE
  output logic                  score_valid,
  output logic [SCORE_W-1:0]    score
);

  // PORT SCHEDULE
  // The read for a word is issued when its even position is two stations ahead, so the word is in
  // the prefetch register when that position is summed. Reads go first, and the write-back buffer
  // takes the next cycle without a read. Two even positions are never in adjacent stations, so the
  // buffer is always written before the next word completes.
  logic                   wb_full;
  logic [7:0]             wb_word;
  logic [2*SUM_W-1:0]     wb_data;
  logic                   port_write;
  logic [7:0]             port_addr;
  logic [2*SUM_W-1:0]     sum_dout;

  assign port_write = wb_full && !fetch;
  assign port_addr  = fetch ? fetch_word : wb_word;

  sfs_ram_sp256x64 u_sum_ram (
    .clk     (clk),
    .en      (fetch || wb_full),
    .wr      (port_write),
    .addr    (port_addr),
    .wr_data (wb_data),
    .rd_data (sum_dout)
  );

  // PREFETCH REGISTER
  // Taken every cycle straight from the macro, which holds its output between reads.
  logic [2*SUM_W-1:0] prefetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch <= '0;
    end else begin
      prefetch <= sum_dout;
    end
  end

  // ACCUMULATE
  // The odd position of a word still finds the word in the prefetch register, because the next read
  // is issued only when the next even position is two stations ahead, behind the odd one.
  logic                 even_position;
  logic                 odd_position;
  logic [METRIC_W-1:0]  addend;
  logic [SUM_W-1:0]     old_sum;
  logic [SUM_W-1:0]     new_sum;
  logic [SUM_W-1:0]     low_sum;

  assign even_position = window && !sum_addr[0];
  assign odd_position  = window && sum_addr[0];
  assign addend        = (metric_valid && enabled) ? metric : '0;

  always_comb begin
    if (first) begin
      old_sum = '0;
    end else if (sum_addr[0]) begin
      old_sum = prefetch[2*SUM_W-1:SUM_W];
    end else begin
      old_sum = prefetch[SUM_W-1:0];
    end
  end

  assign new_sum = old_sum + SUM_W'(addend);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum <= '0;
    end else if (even_position) begin
      low_sum <= new_sum;
    end
  end

  // WRITE-BACK BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_full <= 1'b0;
      wb_word <= '0;
      wb_data <= '0;
    end else if (odd_position) begin
      wb_full <= 1'b1;
      wb_word <= sum_addr[8:1];
      wb_data <= {new_sum, low_sum};
    end else if (port_write) begin
      wb_full <= 1'b0;
    end
  end

  // SCORE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score       <= '0;
    end else if (verify) begin
      score_valid <= window && enabled;
      score       <= (window && enabled) ? new_sum : '0;
    end else begin
      score_valid <= metric_valid;
      score       <= metric_valid ? SCORE_W'(metric) : '0;
    end
  end

  // PORT CHECKS
`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // A write-back is never dropped
  assert property (@(posedge clk) disable iff (!rst_n)
    odd_position && wb_full |-> port_write)
    else $error("sum write-back buffer overwritten while full");

  // The consumed word is the one the position needs
  logic       fetch_issued;
  logic [7:0] fetch_issued_word;
  logic       prefetch_loaded;
  logic [7:0] prefetch_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_issued      <= 1'b0;
      fetch_issued_word <= '0;
      prefetch_loaded   <= 1'b0;
      prefetch_word     <= '0;
    end else begin
      fetch_issued      <= fetch;
      fetch_issued_word <= fetch_word;
      if (fetch_issued) begin
        prefetch_loaded <= 1'b1;
        prefetch_word   <= fetch_issued_word;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    window && !first |-> prefetch_loaded && (prefetch_word == sum_addr[8:1]))
    else $error("prefetched sum word does not match the window position");

  // One access a cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    !(fetch && port_write))
    else $error("sum memory asked for a read and a write in one cycle");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
