// Start-of-superframe acquisition subsystem: input broadcast, four correlator partitions, lock control and outputs.
module sfs_top
  import sfs_pkg::*;
(
  // SYMBOL CLOCK AND RESET
  input  logic         clk_sym,
  input  logic         rst_sym_n,

  // SYMBOLS IN
  input  logic         s_axis_tvalid,
  input  logic [31:0]  s_axis_tdata,
  output logic         s_axis_tready,

  // RECORDS OUT
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,

  // START STROBE
  output logic         sof_strobe,

  // APB3
  input  logic         clk_apb,
  input  logic         apb_presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // RESETS
  logic                           sym_rst_n;
  logic                           apb_rst_n;
  logic                           sym_ready_apb;

  // SETTINGS
  logic                           enable;
  logic                           strobe_mask;
  logic [POS_W-1:0]               sf_len_m1;
  logic [POS_W-1:0]               sf_len_m32;
  logic [12:0]                    seg_len_m1;
  logic [3:0]                     n_verify;
  logic [3:0]                     loss_limit;
  logic [31:0]                    lock_thresh;
  logic [15:0]                    track_thresh;
  logic [3:0]                     scale_shift;
  logic [PHASE_W-1:0]             freq_base;
  logic [PHASE_W-1:0]             freq_step;
  logic                           cfg_we;
  logic [3:0]                     cfg_addr;
  logic [23:0]                    cfg_wdata;

  // HANDSHAKE
  logic                           hs_req;
  logic [11:2]                    hs_addr;
  logic [31:0]                    hs_wdata;
  logic                           hs_write;
  logic                           hs_ack;
  logic [31:0]                    hs_rdata;
  logic                           hs_error;

  // INPUT SIDE
  logic                           in_valid;
  logic [1:0]                     ctl_state;
  logic                           ctl_win;
  logic                           ctl_first;
  logic [8:0]                     ctl_addr;
  logic                           ctl_marker;
  logic                           ctl_capture;
  logic [3:0]                     win_index;
  logic [POS_W-1:0]               win_start;

  // PARTITION BUSES, INDEX 0 NE, 1 SE, 2 SW, 3 NW
  logic [N_PART-1:0]              part_valid;
  logic [N_PART-1:0][SYM_W-1:0]   part_i;
  logic [N_PART-1:0][SYM_W-1:0]   part_q;
  logic [N_PART-1:0][1:0]         part_state;
  logic [N_PART-1:0]              part_win;
  logic [N_PART-1:0]              part_first;
  logic [N_PART-1:0][8:0]         part_addr;
  logic [N_PART-1:0]              part_cfg_we;
  logic [N_PART-1:0][3:0]         part_cfg_addr;
  logic [N_PART-1:0][23:0]        part_cfg_wdata;
  logic [N_PART-1:0]              chain_valid;
  logic [N_PART-1:0][SCORE_W-1:0] chain_score;
  logic [N_PART-1:0][HYP_ID_W-1:0] chain_id;

  logic                           bc_valid;
  logic [SYM_W-1:0]               bc_i;
  logic [SYM_W-1:0]               bc_q;
  logic                           bc_capture;
  logic                           line_valid;
  logic                           line_marker;

  // DECISION SIDE
  logic                           select_start;
  logic                           select_done;
  logic [8:0]                     seg_count;
  logic [4:0]                     win_count;
  logic                           seg_we;
  logic [7:0]                     seg_addr;
  logic                           seg_has;
  logic [SCORE_W-1:0]             seg_score;
  logic [HYP_ID_W-1:0]            seg_id;
  logic [POS_W-1:0]               seg_pos;
  logic                           verify_next;
  logic                           first_next;
  logic                           arm;
  logic [POS_W-1:0]               arm_pos;
  logic                           arm_parity;
  logic                           strobe_pass;
  logic                           keep;
  logic [1:0]                     state;
  logic [3:0]                     miss_count;
  logic [POS_W-1:0]               lock_pos;
  logic [HYP_ID_W-1:0]            lock_hyp;
  logic                           rec_req;
  logic [1:0]                     rec_state;
  logic                           rec_pass;
  logic                           rec_wait;
  logic [HYP_ID_W-1:0]            rec_hyp;
  logic [POS_W-1:0]               rec_pos;
  logic [23:0]                    rec_score;

  // MEMORIES
  logic                           cand_busy;
  logic                           scan_re;
  logic [7:0]                     scan_addr;
  logic                           scan_valid;
  logic                           cand_apb_re;
  logic [7:0]                     cand_apb_addr;
  logic                           cand_apb_valid;
  logic [31:0]                    cand_data;
  logic                           hdr_bank;
  logic                           hdr_valid;
  logic                           decode_start;
  logic                           dec_re;
  logic [7:0]                     dec_addr;
  logic                           dec_grant;
  logic                           dec_valid;
  logic                           hdr_apb_re;
  logic [7:0]                     hdr_apb_addr;
  logic                           hdr_apb_valid;
  logic [63:0]                    hdr_data;
  logic                           dec_done;
  logic [3:0]                     dec_fmt;

  // STATUS
  logic                           drop_clear;
  logic                           rec_drop;
  logic [15:0]                    drop_count;

  // RESET SYNCHRONIZERS
  sfs_reset_sync u_sym_reset (
    .clk       (clk_sym),
    .rst_in_n  (rst_sym_n),
    .scan_mode (scan_mode),
    .rst_out_n (sym_rst_n)
  );

  sfs_reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_in_n  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // The APB side learns of a symbol-domain reset at once and of its end two APB edges later.
  sfs_reset_sync u_sym_ready (
    .clk       (clk_apb),
    .rst_in_n  (sym_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (sym_ready_apb)
  );

  // APB AND REGISTERS
  sfs_apb_if u_apb_if (
    .clk       (clk_apb),
    .rst_n     (apb_rst_n),
    .sym_ready (sym_ready_apb),
    .paddr     (apb_paddr[11:2]),
    .psel      (apb_psel),
    .pwrite    (apb_pwrite),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr),
    .req       (hs_req),
    .req_addr  (hs_addr),
    .req_wdata (hs_wdata),
    .req_write (hs_write),
    .ack       (hs_ack),
    .ack_rdata (hs_rdata),
    .ack_error (hs_error)
  );

  sfs_regs u_regs (
    .clk          (clk_sym),
    .rst_n        (sym_rst_n),
    .req          (hs_req),
    .req_addr     (hs_addr),
    .req_wdata    (hs_wdata),
    .req_write    (hs_write),
    .ack          (hs_ack),
    .ack_rdata    (hs_rdata),
    .ack_error    (hs_error),
    .enable       (enable),
    .strobe_mask  (strobe_mask),
    .sf_len_m1    (sf_len_m1),
    .sf_len_m32   (sf_len_m32),
    .seg_len_m1   (seg_len_m1),
    .n_verify     (n_verify),
    .loss_limit   (loss_limit),
    .lock_thresh  (lock_thresh),
    .track_thresh (track_thresh),
    .scale_shift  (scale_shift),
    .freq_base    (freq_base),
    .freq_step    (freq_step),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .state        (state),
    .miss_count   (miss_count),
    .win_count    (win_count),
    .hdr_bank     (hdr_bank),
    .hdr_valid    (hdr_valid),
    .lock_pos     (lock_pos),
    .lock_hyp     (lock_hyp),
    .rec_drop     (rec_drop),
    .drop_count   (drop_count),
    .drop_clear   (drop_clear),
    .cand_re      (cand_apb_re),
    .cand_addr    (cand_apb_addr),
    .cand_valid   (cand_apb_valid),
    .cand_data    (cand_data),
    .hdr_re       (hdr_apb_re),
    .hdr_addr     (hdr_apb_addr),
    .hdr_rd_valid (hdr_apb_valid),
    .hdr_data     (hdr_data)
  );

  // INPUT AND BROADCAST
  sfs_input_stage u_input (
    .clk            (clk_sym),
    .rst_n          (sym_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tready  (s_axis_tready),
    .scale_shift    (scale_shift),
    .enable         (enable),
    .in_valid       (in_valid),
    .ctl_state      (ctl_state),
    .ctl_win        (ctl_win),
    .ctl_first      (ctl_first),
    .ctl_addr       (ctl_addr),
    .ctl_marker     (ctl_marker),
    .ctl_capture    (ctl_capture),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .part_valid     (part_valid),
    .part_i         (part_i),
    .part_q         (part_q),
    .part_state     (part_state),
    .part_win       (part_win),
    .part_first     (part_first),
    .part_addr      (part_addr),
    .part_cfg_we    (part_cfg_we),
    .part_cfg_addr  (part_cfg_addr),
    .part_cfg_wdata (part_cfg_wdata),
    .bc_valid       (bc_valid),
    .bc_i           (bc_i),
    .bc_q           (bc_q),
    .bc_capture     (bc_capture),
    .line_valid     (line_valid),
    .line_marker    (line_marker)
  );

  sfs_window_seq u_window_seq (
    .clk         (clk_sym),
    .rst_n       (sym_rst_n),
    .enable      (enable),
    .sf_len_m1   (sf_len_m1),
    .in_valid    (in_valid),
    .verify_next (verify_next),
    .first_next  (first_next),
    .win_count   (win_count),
    .win_start   (win_start),
    .next_index  (win_index),
    .arm         (arm),
    .arm_pos     (arm_pos),
    .arm_parity  (arm_parity),
    .ctl_state   (ctl_state),
    .ctl_win     (ctl_win),
    .ctl_first   (ctl_first),
    .ctl_addr    (ctl_addr),
    .ctl_marker  (ctl_marker),
    .ctl_capture (ctl_capture)
  );

  // PARTITIONS AND PEAK CHAIN
  sfs_corr u_corr_ne (
    .clk_sym         (clk_sym),
    .rst_n           (sym_rst_n),
    .sym_valid       (part_valid[0]),
    .sym_i           (part_i[0]),
    .sym_q           (part_q[0]),
    .ctl_state       (part_state[0]),
    .ctl_win         (part_win[0]),
    .ctl_first       (part_first[0]),
    .ctl_addr        (part_addr[0]),
    .cfg_we          (part_cfg_we[0]),
    .cfg_addr        (part_cfg_addr[0]),
    .cfg_wdata       (part_cfg_wdata[0]),
    .part_id         (2'd0),
    .chain_in_valid  (1'b0),
    .chain_in_score  ('0),
    .chain_in_id     ('0),
    .chain_out_valid (chain_valid[0]),
    .chain_out_score (chain_score[0]),
    .chain_out_id    (chain_id[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  sfs_corr u_corr_se (
    .clk_sym         (clk_sym),
    .rst_n           (sym_rst_n),
    .sym_valid       (part_valid[1]),
    .sym_i           (part_i[1]),
    .sym_q           (part_q[1]),
    .ctl_state       (part_state[1]),
    .ctl_win         (part_win[1]),
    .ctl_first       (part_first[1]),
    .ctl_addr        (part_addr[1]),
    .cfg_we          (part_cfg_we[1]),
    .cfg_addr        (part_cfg_addr[1]),
    .cfg_wdata       (part_cfg_wdata[1]),
    .part_id         (2'd1),
    .chain_in_valid  (chain_valid[0]),
    .chain_in_score  (chain_score[0]),
    .chain_in_id     (chain_id[0]),
    .chain_out_valid (chain_valid[1]),
    .chain_out_score (chain_score[1]),
    .chain_out_id    (chain_id[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  sfs_corr u_corr_sw (
    .clk_sym         (clk_sym),
    .rst_n           (sym_rst_n),
    .sym_valid       (part_valid[2]),
    .sym_i           (part_i[2]),
    .sym_q           (part_q[2]),
    .ctl_state       (part_state[2]),
    .ctl_win         (part_win[2]),
    .ctl_first       (part_first[2]),
    .ctl_addr        (part_addr[2]),
    .cfg_we          (part_cfg_we[2]),
    .cfg_addr        (part_cfg_addr[2]),
    .cfg_wdata       (part_cfg_wdata[2]),
    .part_id         (2'd2),
    .chain_in_valid  (chain_valid[1]),
    .chain_in_score  (chain_score[1]),
    .chain_in_id     (chain_id[1]),
    .chain_out_valid (chain_valid[2]),
    .chain_out_score (chain_score[2]),
    .chain_out_id    (chain_id[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  sfs_corr u_corr_nw (
    .clk_sym         (clk_sym),
    .rst_n           (sym_rst_n),
    .sym_valid       (part_valid[3]),
    .sym_i           (part_i[3]),
    .sym_q           (part_q[3]),
    .ctl_state       (part_state[3]),
    .ctl_win         (part_win[3]),
    .ctl_first       (part_first[3]),
    .ctl_addr        (part_addr[3]),
    .cfg_we          (part_cfg_we[3]),
    .cfg_addr        (part_cfg_addr[3]),
    .cfg_wdata       (part_cfg_wdata[3]),
    .part_id         (2'd3),
    .chain_in_valid  (chain_valid[2]),
    .chain_in_score  (chain_score[2]),
    .chain_in_id     (chain_id[2]),
    .chain_out_valid (chain_valid[3]),
    .chain_out_score (chain_score[3]),
    .chain_out_id    (chain_id[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // The top's own chains are stitched by the flow after placement, so their
  // inputs are left open here and their outputs held low.
  assign scan_out[19:16] = 4'd0;

  // Byte lanes and penable carry no information for this slave.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{scan_in[19:16], apb_paddr[1:0], apb_penable};
  /* verilator lint_on UNUSEDSIGNAL */

  // DECISION AND LOCK STATE MACHINE
  sfs_lock_fsm u_lock_fsm (
    .clk          (clk_sym),
    .rst_n        (sym_rst_n),
    .enable       (enable),
    .sf_len_m1    (sf_len_m1),
    .seg_len_m1   (seg_len_m1),
    .n_verify     (n_verify),
    .loss_limit   (loss_limit),
    .lock_thresh  (lock_thresh),
    .track_thresh (track_thresh),
    .chain_valid  (chain_valid[3]),
    .chain_score  (chain_score[3]),
    .chain_id     (chain_id[3]),
    .line_valid   (line_valid),
    .line_marker  (line_marker),
    .select_done  (select_done),
    .win_count    (win_count),
    .select_start (select_start),
    .seg_count    (seg_count),
    .seg_we       (seg_we),
    .seg_addr     (seg_addr),
    .seg_has      (seg_has),
    .seg_score    (seg_score),
    .seg_id       (seg_id),
    .seg_pos      (seg_pos),
    .verify_next  (verify_next),
    .first_next   (first_next),
    .arm          (arm),
    .arm_pos      (arm_pos),
    .arm_parity   (arm_parity),
    .strobe_pass  (strobe_pass),
    .keep         (keep),
    .state        (state),
    .miss_count   (miss_count),
    .lock_pos     (lock_pos),
    .lock_hyp     (lock_hyp),
    .rec_req      (rec_req),
    .rec_state    (rec_state),
    .rec_pass     (rec_pass),
    .rec_wait     (rec_wait),
    .rec_hyp      (rec_hyp),
    .rec_pos      (rec_pos),
    .rec_score    (rec_score)
  );

  sfs_cand_table u_cand_table (
    .clk        (clk_sym),
    .rst_n      (sym_rst_n),
    .seg_we     (seg_we),
    .seg_addr   (seg_addr),
    .seg_has    (seg_has),
    .seg_score  (seg_score),
    .seg_id     (seg_id),
    .seg_pos    (seg_pos),
    .write_busy (cand_busy),
    .scan_re    (scan_re),
    .scan_addr  (scan_addr),
    .scan_valid (scan_valid),
    .apb_re     (cand_apb_re),
    .apb_addr   (cand_apb_addr),
    .apb_valid  (cand_apb_valid),
    .rd_data    (cand_data)
  );

  sfs_select u_select (
    .clk        (clk_sym),
    .rst_n      (sym_rst_n),
    .enable     (enable),
    .start      (select_start),
    .seg_count  (seg_count),
    .sf_len_m32 (sf_len_m32),
    .write_busy (cand_busy),
    .scan_re    (scan_re),
    .scan_addr  (scan_addr),
    .scan_valid (scan_valid),
    .scan_score (cand_data[31:24]),
    .scan_pos   (cand_data[POS_W-1:0]),
    .done       (select_done),
    .win_count  (win_count),
    .read_index (win_index),
    .read_start (win_start)
  );

  // HEADER CAPTURE AND FORMAT DECODER
  sfs_hdr_capture u_hdr_capture (
    .clk          (clk_sym),
    .rst_n        (sym_rst_n),
    .enable       (enable),
    .bc_valid     (bc_valid),
    .bc_i         (bc_i),
    .bc_q         (bc_q),
    .bc_capture   (bc_capture),
    .keep         (keep),
    .hdr_bank     (hdr_bank),
    .hdr_valid    (hdr_valid),
    .decode_start (decode_start),
    .dec_re       (dec_re),
    .dec_addr     (dec_addr),
    .dec_grant    (dec_grant),
    .dec_valid    (dec_valid),
    .apb_re       (hdr_apb_re),
    .apb_addr     (hdr_apb_addr),
    .apb_valid    (hdr_apb_valid),
    .rd_data      (hdr_data)
  );

  sfs_fmt_decoder u_fmt_decoder (
    .clk       (clk_sym),
    .rst_n     (sym_rst_n),
    .enable    (enable),
    .start     (decode_start),
    .bank      (hdr_bank),
    .hyp       (lock_hyp),
    .freq_base (freq_base),
    .freq_step (freq_step),
    .rd_re     (dec_re),
    .rd_addr   (dec_addr),
    .rd_grant  (dec_grant),
    .rd_valid  (dec_valid),
    .rd_data   (hdr_data),
    .done      (dec_done),
    .fmt       (dec_fmt)
  );

  // RECORDS AND STROBE
  sfs_record_out u_record_out (
    .clk           (clk_sym),
    .rst_n         (sym_rst_n),
    .enable        (enable),
    .rec_req       (rec_req),
    .rec_state     (rec_state),
    .rec_pass      (rec_pass),
    .rec_wait      (rec_wait),
    .rec_hyp       (rec_hyp),
    .rec_pos       (rec_pos),
    .rec_score     (rec_score),
    .dec_done      (dec_done),
    .dec_fmt       (dec_fmt),
    .strobe_pass   (strobe_pass),
    .strobe_mask   (strobe_mask),
    .sof_strobe    (sof_strobe),
    .drop_clear    (drop_clear),
    .rec_drop      (rec_drop),
    .drop_count    (drop_count),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata)
  );

endmodule
