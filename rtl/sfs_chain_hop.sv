// One hop of the peak chain: the incoming best score against this partition's peak.
module sfs_chain_hop
  import sfs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // LOCAL PEAK
  input  logic                  local_valid,
  input  logic [SCORE_W-1:0]    local_score,
  input  logic [HYP_ID_W-1:0]   local_id,

  // PEAK CHAIN
  input  logic                  chain_in_valid,
  input  logic [SCORE_W-1:0]    chain_in_score,
  input  logic [HYP_ID_W-1:0]   chain_in_id,
  output logic                  chain_out_valid,
  output logic [SCORE_W-1:0]    chain_out_score,
  output logic [HYP_ID_W-1:0]   chain_out_id
);

  // COMPARE
  // The chain input is not registered. It passes the compare into the output register in the
  // cycle it arrives, and the score and id are not looked at while its valid bit is low.
  logic incoming_wins;

  assign incoming_wins = chain_in_valid
                      && (!local_valid
                          || (chain_in_score > local_score)
                          || ((chain_in_score == local_score) && (chain_in_id < local_id)));

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
      chain_out_score <= '0;
      chain_out_id    <= '0;
    end else if (incoming_wins) begin
      chain_out_valid <= 1'b1;
      chain_out_score <= chain_in_score;
      chain_out_id    <= chain_in_id;
    end else begin
      chain_out_valid <= local_valid;
      chain_out_score <= local_score;
      chain_out_id    <= local_id;
    end
  end

endmodule
