// Single-pass SELECT scan of the candidate table into at most 16 non-overlapping windows.
module sfs_select
  import sfs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              enable,
  input  logic              start,
  input  logic [8:0]        seg_count,
  input  logic [POS_W-1:0]  sf_len_m32,

  // CANDIDATE TABLE
  input  logic              write_busy,
  output logic              scan_re,
  output logic [7:0]        scan_addr,
  input  logic              scan_valid,
  input  logic [7:0]        scan_score,
  input  logic [POS_W-1:0]  scan_pos,

  // KEPT WINDOWS
  output logic              done,
  output logic [4:0]        win_count,
  input  logic [3:0]        read_index,
  output logic [POS_W-1:0]  read_start
);

  localparam int KEEP = 16;

  logic               issuing;
  logic [8:0]         issued;
  logic [8:0]         processed;
  logic               entry_valid;
  logic               entry_nonzero;
  logic [POS_W-1:0]   entry_start;
  logic [7:0]         entry_score;

  logic [POS_W-1:0]   kept_start [KEEP];
  logic [7:0]         kept_score [KEEP];
  logic [POS_W-1:0]   last_start;
  logic [7:0]         last_score;

  logic [POS_W-1:0]   clamped;
  logic [POS_W-1:0]   start_gap;
  logic               overlap;
  logic               full;
  logic [3:0]         last_index;
  logic [KEEP-1:0]    is_min;
  logic [KEEP-1:0]    beats;
  logic [KEEP-1:0]    after_min;
  logic               replace_last;
  logic               append;
  logic               evict;

  // READ ISSUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing   <= 1'b0;
      issued    <= '0;
      scan_re   <= 1'b0;
      scan_addr <= '0;
    end else begin
      scan_re <= 1'b0;
      if (!enable) begin
        issuing <= 1'b0;
      end else if (start) begin
        issuing <= 1'b1;
        issued  <= '0;
      end else if (issuing && !write_busy) begin
        if (issued == seg_count) begin
          issuing <= 1'b0;
        end else begin
          scan_re   <= 1'b1;
          scan_addr <= issued[7:0];
          issued    <= issued + 1'b1;
        end
      end
    end
  end

  // WINDOW START OF THE ENTRY READ
  assign clamped = (scan_pos < POS_W'(16)) ? '0 : scan_pos - POS_W'(16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid   <= 1'b0;
      entry_nonzero <= 1'b0;
      entry_start   <= '0;
      entry_score   <= '0;
    end else begin
      entry_valid <= scan_valid & enable;
      if (scan_valid) begin
        entry_nonzero <= (scan_score != 8'd0);
        entry_start   <= (clamped > sf_len_m32) ? sf_len_m32 : clamped;
        entry_score   <= scan_score;
      end
    end
  end

  // KEEP DECISION
  assign start_gap = entry_start - last_start;
  assign overlap   = (win_count != 5'd0) && (start_gap < POS_W'(32));
  assign full      = (win_count == 5'(KEEP));
  assign last_index = 4'(win_count - 5'd1);

  // The smallest kept score, earliest of equals, is found by comparing every pair.
  always_comb begin
    for (int j = 0; j < KEEP; j++) begin
      is_min[j] = 1'b1;
      for (int k = 0; k < KEEP; k++) begin
        if (k < j && !(kept_score[j] < kept_score[k])) begin
          is_min[j] = 1'b0;
        end
        if (k > j && (kept_score[k] < kept_score[j])) begin
          is_min[j] = 1'b0;
        end
      end
      beats[j] = entry_score > kept_score[j];
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int j = 0; j < KEEP; j++) begin
      seen         = seen | is_min[j];
      after_min[j] = seen;
    end
  end

  assign replace_last = entry_valid && entry_nonzero && overlap && (entry_score > last_score);
  assign append       = entry_valid && entry_nonzero && !overlap && !full;
  assign evict        = entry_valid && entry_nonzero && !overlap && full && (beats != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_count  <= '0;
      last_start <= '0;
      last_score <= '0;
      processed  <= '0;
      done       <= 1'b0;
      for (int j = 0; j < KEEP; j++) begin
        kept_start[j] <= '0;
        kept_score[j] <= '0;
      end
    end else begin
      if (!enable || start) begin
        win_count <= '0;
        processed <= '0;
        done      <= 1'b0;
      end else begin
        if (entry_valid) begin
          processed <= processed + 1'b1;
          if (processed + 9'd1 == seg_count) begin
            done <= 1'b1;
          end
        end

        if (replace_last || append || evict) begin
          last_start <= entry_start;
          last_score <= entry_score;
        end

        if (replace_last) begin
          kept_start[last_index] <= entry_start;
          kept_score[last_index] <= entry_score;
        end else if (append) begin
          kept_start[win_count[3:0]] <= entry_start;
          kept_score[win_count[3:0]] <= entry_score;
          win_count                  <= win_count + 1'b1;
        end else if (evict) begin
          for (int j = 0; j < KEEP - 1; j++) begin
            if (after_min[j]) begin
              kept_start[j] <= kept_start[j+1];
              kept_score[j] <= kept_score[j+1];
            end
          end
          kept_start[KEEP-1] <= entry_start;
          kept_score[KEEP-1] <= entry_score;
        end
      end
    end
  end

  // WINDOW START READ PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_start <= '0;
    end else begin
      read_start <= kept_start[read_index];
    end
  end

endmodule
