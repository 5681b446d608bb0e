// Sample registers of one hypothesis and its two start-field correlators.
module sfs_correlator
  import sfs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        x4_valid,
  input  logic [DER_W-1:0]            x4_i,
  input  logic [DER_W-1:0]            x4_q,
  input  logic [TAPS-1:0]             coef_a,
  input  logic                        second_negated,
  input  logic [CORR_W-1:0]           offset_a,
  input  logic [CORR_W-1:0]           offset_h,
  output logic [C8_W-1:0]             ca8_i,
  output logic [C8_W-1:0]             ca8_q,
  output logic [C8_W-1:0]             cb8_i,
  output logic [C8_W-1:0]             cb8_q
);

  // SAMPLE REGISTERS
  // Entry 0 is the oldest sample. The newest one is still in the derotator's output register.
  logic [TAPS-2:0][DER_W-1:0] history_i;
  logic [TAPS-2:0][DER_W-1:0] history_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_i <= '0;
      history_q <= '0;
    end else if (x4_valid) begin
      history_i <= {x4_i, history_i[TAPS-2:1]};
      history_q <= {x4_q, history_q[TAPS-2:1]};
    end
  end

  logic [TAPS-1:0][DER_W-1:0] window_i;
  logic [TAPS-1:0][DER_W-1:0] window_q;

  assign window_i = {x4_i, history_i};
  assign window_q = {x4_q, history_q};

  // IN-PHASE
  sfs_corr_tree u_tree_i (
    .clk            (clk),
    .rst_n          (rst_n),
    .taps           (window_i),
    .negate         (coef_a),
    .second_negated (second_negated),
    .offset_a       (offset_a),
    .offset_h       (offset_h),
    .ca8            (ca8_i),
    .cb8            (cb8_i)
  );

  // QUADRATURE
  sfs_corr_tree u_tree_q (
    .clk            (clk),
    .rst_n          (rst_n),
    .taps           (window_q),
    .negate         (coef_a),
    .second_negated (second_negated),
    .offset_a       (offset_a),
    .offset_h       (offset_h),
    .ca8            (ca8_q),
    .cb8            (cb8_q)
  );

endmodule
