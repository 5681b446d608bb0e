// Derotator: turns a scaled symbol by the hypothesis phasor and rounds it to a four-bit sample.
module sfs_derotator
  import sfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [SYM_W-1:0]         sym_i,
  input  logic [SYM_W-1:0]         sym_q,
  input  logic signed [7:0]        cos_value,
  input  logic signed [7:0]        sin_value,
  output logic [DER_W-1:0]         x4_i,
  output logic [DER_W-1:0]         x4_q
);

  localparam int PROD_W = 16;
  localparam int ROT_W  = 17;

  // PRODUCTS
  logic signed [PROD_W-1:0] i_cos;
  logic signed [PROD_W-1:0] q_sin;
  logic signed [PROD_W-1:0] q_cos;
  logic signed [PROD_W-1:0] i_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_cos <= '0;
      q_sin <= '0;
      q_cos <= '0;
      i_sin <= '0;
    end else begin
      i_cos <= signed'(sym_i) * cos_value;
      q_sin <= signed'(sym_q) * sin_value;
      q_cos <= signed'(sym_q) * cos_value;
      i_sin <= signed'(sym_i) * sin_value;
    end
  end

  // SUM, ROUND AND SATURATE
  function automatic logic [DER_W-1:0] round_sat7(input logic signed [ROT_W-1:0] value);
    logic signed [ROT_W-1:0] shifted;
    shifted = (value + ROT_W'(512)) >>> 10;
    if (shifted > 7) begin
      return DER_W'(7);
    end
    if (shifted < -7) begin
      return DER_W'(-7);
    end
    return DER_W'(shifted);
  endfunction

  logic signed [ROT_W-1:0] rot_i;
  logic signed [ROT_W-1:0] rot_q;

  assign rot_i = ROT_W'(i_cos) + ROT_W'(q_sin);
  assign rot_q = ROT_W'(q_cos) - ROT_W'(i_sin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x4_i <= '0;
      x4_q <= '0;
    end else begin
      x4_i <= round_sat7(rot_i);
      x4_q <= round_sat7(rot_q);
    end
  end

endmodule
