// One frequency hypothesis: derotator, correlators, delay memory, metric and verify sums.
module sfs_hypothesis
  import sfs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // SETTINGS
  input  logic                  restart,
  input  logic                  enable,
  input  logic [PHASE_W-1:0]    freq,
  input  logic [TAPS-1:0]       coef_a,
  input  logic                  second_negated,
  input  logic [CORR_W-1:0]     offset_a,
  input  logic [CORR_W-1:0]     offset_h,

  // SYMBOL AT THE PARTITION INPUT REGISTER
  input  logic                  sym_valid,
  input  logic [SYM_W-1:0]      sym_i,
  input  logic [SYM_W-1:0]      sym_q,

  // WINDOW CONTROL
  input  logic                  fetch,
  input  logic [7:0]            fetch_word,
  input  logic                  verify,
  input  logic                  window,
  input  logic                  first,
  input  logic [8:0]            sum_addr,

  // SCORE
  output logic                  score_valid,
  output logic [SCORE_W-1:0]    score
);

  localparam int DEPTH = 9;   // input register to clamp output

  // CLOCK GATE
  logic gated_clk;

  sfs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // PHASE AND PHASOR
  // The phasor of the next symbol is registered on the free clock beside the phase, so that the
  // derotator's multipliers start from registers and a restart sets it while the gate is closed.
  // Its table is read for both values of the carry into the top six phase bits, and the carry
  // from the low bits picks one, to keep the long carry out of the table's path.
  localparam int LOW_W = PHASE_W - 6;

  logic [PHASE_W-1:0] phase;
  logic [PHASE_W-1:0] phase_next;
  logic [LOW_W:0]     low_sum;
  logic [5:0]         top_plain;
  logic [5:0]         top_carried;
  logic signed [7:0]  cos_plain;
  logic signed [7:0]  sin_plain;
  logic signed [7:0]  cos_carried;
  logic signed [7:0]  sin_carried;
  logic signed [7:0]  cos_value;
  logic signed [7:0]  sin_value;

  assign low_sum     = {1'b0, phase[LOW_W-1:0]} + {1'b0, freq[LOW_W-1:0]};
  assign top_plain   = phase[PHASE_W-1:LOW_W] + freq[PHASE_W-1:LOW_W];
  assign top_carried = top_plain + 6'd1;

  always_comb begin
    if (restart) begin
      phase_next = '0;
    end else if (sym_valid) begin
      phase_next = {top_plain + 6'(low_sum[LOW_W]), low_sum[LOW_W-1:0]};
    end else begin
      phase_next = phase;
    end
  end

  sfs_sincos u_sincos_plain (
    .phase   (top_plain),
    .cos_out (cos_plain),
    .sin_out (sin_plain)
  );

  sfs_sincos u_sincos_carried (
    .phase   (top_carried),
    .cos_out (cos_carried),
    .sin_out (sin_carried)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= '0;
      cos_value <= 8'sd63;
      sin_value <= 8'sd0;
    end else begin
      phase <= phase_next;
      if (restart) begin
        cos_value <= 8'sd63;
        sin_value <= 8'sd0;
      end else if (sym_valid) begin
        cos_value <= low_sum[LOW_W] ? cos_carried : cos_plain;
        sin_value <= low_sum[LOW_W] ? sin_carried : sin_plain;
      end
    end
  end

  // FILL COUNT
  logic [7:0] fill;
  logic       full_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (restart) begin
      fill <= '0;
    end else if (sym_valid && enable && (fill != 8'd255)) begin
      fill <= fill + 8'd1;
    end
  end

  assign full_now = sym_valid && enable && (fill == 8'd255);

  // METRIC VALID AND ENABLE FLAGS
  // These run on the free clock beside the gated data. A restart clears the metric flags of every
  // symbol in flight, since those symbols were taken before it.
  logic [DEPTH:1] full_flag;
  logic [DEPTH:1] enable_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_flag   <= '0;
      enable_flag <= '0;
    end else begin
      full_flag   <= restart ? '0 : {full_flag[DEPTH-1:1], full_now};
      enable_flag <= {enable_flag[DEPTH-1:1], enable};
    end
  end

  // SYMBOL VALID, GATED
  logic [6:1] data_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= '0;
    end else begin
      data_valid <= {data_valid[5:1], sym_valid};
    end
  end

  // DEROTATOR
  logic [DER_W-1:0] x4_i;
  logic [DER_W-1:0] x4_q;

  sfs_derotator u_derotator (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .cos_value (cos_value),
    .sin_value (sin_value),
    .x4_i      (x4_i),
    .x4_q      (x4_q)
  );

  // CORRELATORS
  logic [C8_W-1:0] ca8_i;
  logic [C8_W-1:0] ca8_q;
  logic [C8_W-1:0] cb8_i;
  logic [C8_W-1:0] cb8_q;

  sfs_correlator u_correlator (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .x4_valid       (data_valid[2]),
    .x4_i           (x4_i),
    .x4_q           (x4_q),
    .coef_a         (coef_a),
    .second_negated (second_negated),
    .offset_a       (offset_a),
    .offset_h       (offset_h),
    .ca8_i          (ca8_i),
    .ca8_q          (ca8_q),
    .cb8_i          (cb8_i),
    .cb8_q          (cb8_q)
  );

  // DELAY MEMORY AND METRIC
  logic [METRIC_W-1:0] metric;

  sfs_metric u_metric (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .read_valid  (data_valid[4]),
    .write_valid (data_valid[6]),
    .ca8_i       (ca8_i),
    .ca8_q       (ca8_q),
    .cb8_i       (cb8_i),
    .cb8_q       (cb8_q),
    .metric      (metric)
  );

  // VERIFY SUMS AND SCORE
  sfs_accumulator u_accumulator (
    .clk          (clk),
    .rst_n        (rst_n),
    .fetch        (fetch),
    .fetch_word   (fetch_word),
    .verify       (verify),
    .window       (window),
    .first        (first),
    .sum_addr     (sum_addr),
    .enabled      (enable_flag[DEPTH]),
    .metric_valid (full_flag[DEPTH]),
    .metric       (metric),
    .score_valid  (score_valid),
    .score        (score)
  );

endmodule
