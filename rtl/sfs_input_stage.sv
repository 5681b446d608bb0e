// Input register, scaling and the staggered broadcast to the four partitions.
module sfs_input_stage
  import sfs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // SYMBOLS IN
  input  logic                       s_axis_tvalid,
  input  logic [31:0]                s_axis_tdata,
  output logic                       s_axis_tready,

  input  logic [3:0]                 scale_shift,
  input  logic                       enable,

  // SYMBOL IN THE INPUT REGISTER
  output logic                       in_valid,

  // CONTROL FOR THAT SYMBOL
  input  logic [1:0]                 ctl_state,
  input  logic                       ctl_win,
  input  logic                       ctl_first,
  input  logic [8:0]                 ctl_addr,
  input  logic                       ctl_marker,
  input  logic                       ctl_capture,

  // CONFIGURATION WRITES
  input  logic                       cfg_we,
  input  logic [3:0]                 cfg_addr,
  input  logic [23:0]                cfg_wdata,

  // PARTITION BUSES, INDEX 0 NE, 1 SE, 2 SW, 3 NW
  output logic [N_PART-1:0]          part_valid,
  output logic [N_PART-1:0][SYM_W-1:0] part_i,
  output logic [N_PART-1:0][SYM_W-1:0] part_q,
  output logic [N_PART-1:0][1:0]     part_state,
  output logic [N_PART-1:0]          part_win,
  output logic [N_PART-1:0]          part_first,
  output logic [N_PART-1:0][8:0]     part_addr,
  output logic [N_PART-1:0]          part_cfg_we,
  output logic [N_PART-1:0][3:0]     part_cfg_addr,
  output logic [N_PART-1:0][23:0]    part_cfg_wdata,

  // BROADCAST TAP FOR THE HEADER CAPTURE
  output logic                       bc_valid,
  output logic [SYM_W-1:0]           bc_i,
  output logic [SYM_W-1:0]           bc_q,
  output logic                       bc_capture,

  // END OF THE DELAY LINE
  output logic                       line_valid,
  output logic                       line_marker
);

  localparam int LINE_DEPTH = 17;

  logic [IN_W-1:0]    in_i;
  logic [IN_W-1:0]    in_q;
  logic [SYM_W-1:0]   scaled_i;
  logic [SYM_W-1:0]   scaled_q;
  logic [LINE_DEPTH-1:0] line_valid_q;
  logic [LINE_DEPTH-1:0] line_marker_q;

  // READY AND INPUT REGISTER
  // The data register takes every cycle and in_valid qualifies it, so each input port meets one register
  // directly and s_axis_tvalid is no enable of 32 registers. Every later stage reads the symbol only with its
  // valid bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_i     <= '0;
      in_q     <= '0;
    end else begin
      in_valid <= s_axis_tvalid & s_axis_tready;
      in_i     <= s_axis_tdata[15:0];
      in_q     <= s_axis_tdata[31:16];
    end
  end

  // SCALING
  function automatic logic [SYM_W-1:0] scale(input logic [IN_W-1:0] x, input logic [3:0] shift);
    logic signed [IN_W:0] rounded;
    logic signed [IN_W:0] shifted;
    rounded = $signed({x[IN_W-1], x});
    if (shift != 4'd0) begin
      rounded = rounded + $signed(17'd1 << (shift - 4'd1));
    end
    shifted = rounded >>> shift;
    if (shifted > 17'sd127) begin
      return 8'sd127;
    end else if (shifted < -17'sd127) begin
      return -8'sd127;
    end else begin
      return shifted[SYM_W-1:0];
    end
  endfunction

  assign scaled_i = scale(in_i, scale_shift);
  assign scaled_q = scale(in_q, scale_shift);

  // BROADCAST REGISTER AND STAGGER
  // Stage 0 feeds NE and each later stage feeds the next partition down the peak chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid     <= '0;
      part_i         <= '0;
      part_q         <= '0;
      part_state     <= '0;
      part_win       <= '0;
      part_first     <= '0;
      part_addr      <= '0;
      part_cfg_we    <= '0;
      part_cfg_addr  <= '0;
      part_cfg_wdata <= '0;
    end else begin
      part_valid[0]     <= in_valid;
      part_i[0]         <= scaled_i;
      part_q[0]         <= scaled_q;
      part_state[0]     <= in_valid ? ctl_state : 2'd0;
      part_win[0]       <= in_valid & ctl_win;
      part_first[0]     <= ctl_first;
      part_addr[0]      <= ctl_addr;
      part_cfg_we[0]    <= cfg_we;
      part_cfg_addr[0]  <= cfg_addr;
      part_cfg_wdata[0] <= cfg_wdata;
      for (int p = 1; p < N_PART; p++) begin
        part_valid[p]     <= part_valid[p-1];
        part_i[p]         <= part_i[p-1];
        part_q[p]         <= part_q[p-1];
        part_state[p]     <= part_state[p-1];
        part_win[p]       <= part_win[p-1];
        part_first[p]     <= part_first[p-1];
        part_addr[p]      <= part_addr[p-1];
        part_cfg_we[p]    <= part_cfg_we[p-1];
        part_cfg_addr[p]  <= part_cfg_addr[p-1];
        part_cfg_wdata[p] <= part_cfg_wdata[p-1];
      end
    end
  end

  // CAPTURE TAP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_capture <= 1'b0;
    end else begin
      bc_capture <= in_valid & ctl_capture;
    end
  end

  assign bc_valid = part_valid[0];
  assign bc_i     = part_i[0];
  assign bc_q     = part_q[0];

  // POSITION DELAY LINE
  // Markers are flushed while the state machine is off, so that a quick off-on
  // sequence cannot start the decision side on a stale position 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid_q  <= '0;
      line_marker_q <= '0;
    end else begin
      line_valid_q <= {line_valid_q[LINE_DEPTH-2:0], in_valid};
      if (!enable) begin
        line_marker_q <= '0;
      end else begin
        line_marker_q <= {line_marker_q[LINE_DEPTH-2:0], in_valid & ctl_marker};
      end
    end
  end

  assign line_valid  = line_valid_q[LINE_DEPTH-1];
  assign line_marker = line_marker_q[LINE_DEPTH-1];

endmodule
