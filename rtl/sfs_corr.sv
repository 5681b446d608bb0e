// Correlator partition: HYP_PER_PART frequency hypotheses, their local peak and one hop of the peak chain.
module sfs_corr
  import sfs_pkg::*;
(
  input  logic                 clk_sym,
  input  logic                 rst_n,

  // SYMBOLS AND WINDOW CONTROL
  input  logic                 sym_valid,
  input  logic [SYM_W-1:0]     sym_i,
  input  logic [SYM_W-1:0]     sym_q,
  input  logic [1:0]           ctl_state,
  input  logic                 ctl_win,
  input  logic                 ctl_first,
  input  logic [8:0]           ctl_addr,

  // CONFIGURATION
  input  logic                 cfg_we,
  input  logic [3:0]           cfg_addr,
  input  logic [23:0]          cfg_wdata,

  input  logic [1:0]           part_id,

  // PEAK CHAIN
  input  logic                 chain_in_valid,
  input  logic [SCORE_W-1:0]   chain_in_score,
  input  logic [HYP_ID_W-1:0]  chain_in_id,
  output logic                 chain_out_valid,
  output logic [SCORE_W-1:0]   chain_out_score,
  output logic [HYP_ID_W-1:0]  chain_out_id,

  // SCAN
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

endmodule
