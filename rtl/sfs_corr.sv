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

  // INPUT REGISTERS
  logic                 sym_valid_q;
  logic [SYM_W-1:0]     sym_i_q;
  logic [SYM_W-1:0]     sym_q_q;
  logic [1:0]           ctl_state_q;
  logic                 ctl_win_q;
  logic                 ctl_first_q;
  logic [8:0]           ctl_addr_q;
  logic                 cfg_we_q;
  logic [3:0]           cfg_addr_q;
  logic [23:0]          cfg_wdata_q;
  logic [1:0]           part_id_q;

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid_q <= 1'b0;
      sym_i_q     <= '0;
      sym_q_q     <= '0;
      ctl_state_q <= ST_SEARCH;
      ctl_win_q   <= 1'b0;
      ctl_first_q <= 1'b0;
      ctl_addr_q  <= '0;
      cfg_we_q    <= 1'b0;
      cfg_addr_q  <= '0;
      cfg_wdata_q <= '0;
      part_id_q   <= '0;
    end else begin
      sym_valid_q <= sym_valid;
      sym_i_q     <= sym_i;
      sym_q_q     <= sym_q;
      ctl_state_q <= ctl_state;
      ctl_win_q   <= ctl_win;
      ctl_first_q <= ctl_first;
      ctl_addr_q  <= ctl_addr;
      cfg_we_q    <= cfg_we;
      cfg_addr_q  <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
      part_id_q   <= part_id;
    end
  end

  // WINDOW CONTROL PIPELINE
  // The control of a symbol moves beside it, one station a cycle, to the prefetch station (7) and
  // the accumulate station (9).
  localparam int FETCH_STAGE = 7;
  localparam int SUM_STAGE   = 9;

  typedef struct packed {
    logic       verify;
    logic       window;
    logic       first;
    logic [8:0] addr;
  } window_ctl_t;

  window_ctl_t                 ctl_in;
  window_ctl_t [SUM_STAGE:1]   ctl_pipe;

  assign ctl_in.verify = sym_valid_q && (ctl_state_q == ST_VERIFY);
  assign ctl_in.window = sym_valid_q && (ctl_state_q == ST_VERIFY) && ctl_win_q;
  assign ctl_in.first  = ctl_first_q;
  assign ctl_in.addr   = ctl_addr_q;

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      ctl_pipe <= '0;
    end else begin
      ctl_pipe <= {ctl_pipe[SUM_STAGE-1:1], ctl_in};
    end
  end

  window_ctl_t sum_ctl;
  logic        fetch;
  logic [7:0]  fetch_word;

  assign sum_ctl    = ctl_pipe[SUM_STAGE];
  assign fetch      = ctl_pipe[FETCH_STAGE].window
                   && !ctl_pipe[FETCH_STAGE].first
                   && !ctl_pipe[FETCH_STAGE].addr[0];
  assign fetch_word = ctl_pipe[FETCH_STAGE].addr[8:1];

  // CONFIGURATION
  // A write restarts every hypothesis two edges after the input register takes it. The symbol taken
  // with the write and the one after it are the last before the restart.
  logic                                  restart;
  logic [HYP_PER_PART-1:0]               hyp_en;
  logic [HYP_PER_PART-1:0][PHASE_W-1:0]  freq;
  logic [TAPS-1:0]                       coef_a;
  logic                                  second_negated;
  logic [CORR_W-1:0]                     offset_a;
  logic [CORR_W-1:0]                     offset_h;

  sfs_corr_cfg u_cfg (
    .clk            (clk_sym),
    .rst_n          (rst_n),
    .cfg_we         (cfg_we_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_wdata      (cfg_wdata_q),
    .part_id        (part_id_q),
    .restart        (restart),
    .hyp_en         (hyp_en),
    .freq           (freq),
    .coef_a         (coef_a),
    .second_negated (second_negated),
    .offset_a       (offset_a),
    .offset_h       (offset_h)
  );

  // HYPOTHESES
  logic [HYP_PER_PART-1:0]               score_valid;
  logic [HYP_PER_PART-1:0][SCORE_W-1:0]  score;

  for (genvar j = 0; j < HYP_PER_PART; j++) begin : g_hyp
    sfs_hypothesis u_hypothesis (
      .clk            (clk_sym),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .restart        (restart),
      .enable         (hyp_en[j]),
      .freq           (freq[j]),
      .coef_a         (coef_a),
      .second_negated (second_negated),
      .offset_a       (offset_a),
      .offset_h       (offset_h),
      .sym_valid      (sym_valid_q),
      .sym_i          (sym_i_q),
      .sym_q          (sym_q_q),
      .fetch          (fetch),
      .fetch_word     (fetch_word),
      .verify         (sum_ctl.verify),
      .window         (sum_ctl.window),
      .first          (sum_ctl.first),
      .sum_addr       (sum_ctl.addr),
      .score_valid    (score_valid[j]),
      .score          (score[j])
    );
  end

  // LOCAL PEAK
  logic                 peak_valid;
  logic [SCORE_W-1:0]   peak_score;
  logic [HYP_ID_W-1:0]  peak_id;

  sfs_local_peak u_local_peak (
    .clk         (clk_sym),
    .rst_n       (rst_n),
    .part_id     (part_id_q),
    .score_valid (score_valid),
    .score       (score),
    .peak_valid  (peak_valid),
    .peak_score  (peak_score),
    .peak_id     (peak_id)
  );

  // PEAK CHAIN
  sfs_chain_hop u_chain_hop (
    .clk             (clk_sym),
    .rst_n           (rst_n),
    .local_valid     (peak_valid),
    .local_score     (peak_score),
    .local_id        (peak_id),
    .chain_in_valid  (chain_in_valid),
    .chain_in_score  (chain_in_score),
    .chain_in_id     (chain_in_id),
    .chain_out_valid (chain_out_valid),
    .chain_out_score (chain_out_score),
    .chain_out_id    (chain_out_id)
  );

  // SCAN
  // The chains are stitched in the layout, so the ports are only declared here.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = scan_mode ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
