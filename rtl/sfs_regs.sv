// Symbol-domain register file, the acknowledge side of the APB handshake and the partition configuration writer.
module sfs_regs
  import sfs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // HANDSHAKE FROM THE APB SIDE
  input  logic                 req,
  input  logic [11:2]          req_addr,
  input  logic [31:0]          req_wdata,
  input  logic                 req_write,
  output logic                 ack,
  output logic [31:0]          ack_rdata,
  output logic                 ack_error,

  // SETTINGS
  output logic                 enable,
  output logic                 strobe_mask,
  output logic [POS_W-1:0]     sf_len_m1,
  output logic [POS_W-1:0]     sf_len_m32,
  output logic [12:0]          seg_len_m1,
  output logic [3:0]           n_verify,
  output logic [3:0]           loss_limit,
  output logic [31:0]          lock_thresh,
  output logic [15:0]          track_thresh,
  output logic [3:0]           scale_shift,
  output logic [PHASE_W-1:0]   freq_base,
  output logic [PHASE_W-1:0]   freq_step,

  // PARTITION CONFIGURATION
  output logic                 cfg_we,
  output logic [3:0]           cfg_addr,
  output logic [23:0]          cfg_wdata,

  // STATUS
  input  logic [1:0]           state,
  input  logic [3:0]           miss_count,
  input  logic [4:0]           win_count,
  input  logic                 hdr_bank,
  input  logic                 hdr_valid,
  input  logic [POS_W-1:0]     lock_pos,
  input  logic [HYP_ID_W-1:0]  lock_hyp,
  input  logic                 rec_drop,
  input  logic [15:0]          drop_count,
  output logic                 drop_clear,

  // MEMORY READS
  output logic                 cand_re,
  output logic [7:0]           cand_addr,
  input  logic                 cand_valid,
  input  logic [31:0]          cand_data,
  output logic                 hdr_re,
  output logic [7:0]           hdr_addr,
  input  logic                 hdr_rd_valid,
  input  logic [63:0]          hdr_data
);

  localparam logic [9:0] A_ID           = 10'h000;
  localparam logic [9:0] A_CTRL         = 10'h001;
  localparam logic [9:0] A_STATUS       = 10'h002;
  localparam logic [9:0] A_SF_LEN       = 10'h004;
  localparam logic [9:0] A_VERIFY_CFG   = 10'h005;
  localparam logic [9:0] A_LOCK_THRESH  = 10'h006;
  localparam logic [9:0] A_TRACK_THRESH = 10'h007;
  localparam logic [9:0] A_ROW          = 10'h008;
  localparam logic [9:0] A_HYP_EN       = 10'h009;
  localparam logic [9:0] A_SCALE        = 10'h00A;
  localparam logic [9:0] A_FREQ_BASE    = 10'h00B;
  localparam logic [9:0] A_FREQ_STEP    = 10'h00C;
  localparam logic [9:0] A_LOCK_POS     = 10'h00D;
  localparam logic [9:0] A_DROP_COUNT   = 10'h00E;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] EXECUTE = 2'd1;
  localparam logic [1:0] MEMORY  = 2'd2;
  localparam logic [1:0] HOLD    = 2'd3;

  logic               req_sync;
  logic [1:0]         phase;
  logic [9:0]         addr;
  logic [31:0]        wdata;
  logic               write;

  logic [POS_W-1:0]   sf_len;
  logic [7:0]         row;
  logic [N_HYP-1:0]   hyp_en;

  logic               is_cand;
  logic               is_hdr;
  logic               hdr_high;
  logic [31:0]        read_value;
  logic               read_error;
  logic               write_error;
  logic               idle_only;
  logic               ack_load;
  logic               withdrawn;    // request dropped while a memory read waits

  sfs_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // DECODE
  assign is_cand  = (addr[9:8] == 2'b01);
  assign is_hdr   = addr[9];
  assign hdr_high = addr[0];

  always_comb begin
    read_error = 1'b0;
    read_value = '0;
    case (addr)
      A_ID:           read_value = {16'h5F5C, 8'(N_HYP), 8'(HYP_PER_PART)};
      A_CTRL:         read_value = {30'd0, strobe_mask, enable};
      A_STATUS:       read_value = {11'd0, win_count, 4'd0, miss_count, 2'd0, hdr_valid, hdr_bank, rec_drop,
                                    enable && (state == ST_LOCK), enable ? state : 2'd0};
      A_SF_LEN:       read_value = {12'd0, sf_len};
      A_VERIFY_CFG:   read_value = {20'd0, loss_limit, 4'd0, n_verify};
      A_LOCK_THRESH:  read_value = lock_thresh;
      A_TRACK_THRESH: read_value = {16'd0, track_thresh};
      A_ROW:          read_value = {24'd0, row};
      A_HYP_EN:       read_value = 32'(hyp_en);
      A_SCALE:        read_value = {28'd0, scale_shift};
      A_FREQ_BASE:    read_value = {8'd0, freq_base};
      A_FREQ_STEP:    read_value = {8'd0, freq_step};
      A_LOCK_POS:     read_value = {4'd0, lock_hyp, 4'd0, lock_pos};
      A_DROP_COUNT:   read_value = {16'd0, drop_count};
      default:        read_error = 1'b1;
    endcase
  end

  // Range and read-only rules; unused bits of a written value are ignored.
  assign idle_only = (addr == A_SF_LEN) || (addr == A_VERIFY_CFG) ||
                     (addr == A_LOCK_THRESH) || (addr == A_TRACK_THRESH);

  always_comb begin
    write_error = 1'b0;
    case (addr)
      A_CTRL, A_STATUS, A_LOCK_THRESH, A_TRACK_THRESH, A_ROW, A_HYP_EN,
      A_FREQ_BASE, A_FREQ_STEP: write_error = 1'b0;
      A_SF_LEN:     write_error = (wdata[POS_W-1:0] < POS_W'(1024));
      A_VERIFY_CFG: write_error = (wdata[3:0] == 4'd0) || (wdata[11:8] == 4'd0);
      A_SCALE:      write_error = (wdata[3:0] > 4'd8);
      default:      write_error = 1'b1;
    endcase
    if (idle_only && enable) begin
      write_error = 1'b1;
    end
  end

  // HANDSHAKE AND REGISTER ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      addr         <= '0;
      wdata        <= '0;
      write        <= 1'b0;
      ack          <= 1'b0;
      enable       <= 1'b0;
      strobe_mask  <= 1'b0;
      sf_len       <= POS_W'(612540);
      n_verify     <= 4'd4;
      loss_limit   <= 4'd3;
      lock_thresh  <= 32'd16384;
      track_thresh <= 16'd2048;
      row          <= '0;
      hyp_en       <= '1;
      scale_shift  <= 4'd8;
      freq_base    <= '0;
      freq_step    <= PHASE_W'(32768);
      cfg_we       <= 1'b0;
      cfg_addr     <= '0;
      cfg_wdata    <= '0;
      drop_clear   <= 1'b0;
      cand_re      <= 1'b0;
      cand_addr    <= '0;
      hdr_re       <= 1'b0;
      hdr_addr     <= '0;
      withdrawn    <= 1'b0;
    end else begin
      cfg_we     <= 1'b0;
      drop_clear <= 1'b0;
      cand_re    <= 1'b0;
      hdr_re     <= 1'b0;

      case (phase)
        IDLE: begin
          if (req_sync && !ack) begin
            addr  <= req_addr;
            wdata <= req_wdata;
            write <= req_write;
            phase <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (is_cand || is_hdr) begin
            if (write) begin
              ack       <= 1'b1;
              phase     <= HOLD;
            end else begin
              cand_re   <= is_cand;
              cand_addr <= addr[7:0];
              hdr_re    <= is_hdr;
              hdr_addr  <= addr[8:1];
              phase     <= MEMORY;
            end
          end else if (write) begin
            ack       <= 1'b1;
            phase     <= HOLD;
            if (!write_error) begin
              case (addr)
                A_CTRL: begin
                  enable      <= wdata[0];
                  strobe_mask <= wdata[1];
                end
                A_STATUS:       drop_clear   <= wdata[3];
                A_SF_LEN:       sf_len       <= wdata[POS_W-1:0];
                A_LOCK_THRESH:  lock_thresh  <= wdata;
                A_TRACK_THRESH: track_thresh <= wdata[15:0];
                A_SCALE:        scale_shift  <= wdata[3:0];
                A_VERIFY_CFG: begin
                  n_verify   <= wdata[3:0];
                  loss_limit <= wdata[11:8];
                end
                A_ROW: begin
                  row       <= wdata[7:0];
                  cfg_we    <= 1'b1;
                  cfg_addr  <= CFG_ROW;
                  cfg_wdata <= {16'd0, wdata[7:0]};
                end
                A_HYP_EN: begin
                  hyp_en    <= wdata[N_HYP-1:0];
                  cfg_we    <= 1'b1;
                  cfg_addr  <= CFG_HYP_EN;
                  cfg_wdata <= 24'(wdata[N_HYP-1:0]);
                end
                A_FREQ_BASE: begin
                  freq_base <= wdata[PHASE_W-1:0];
                  cfg_we    <= 1'b1;
                  cfg_addr  <= CFG_FREQ_BASE;
                  cfg_wdata <= wdata[PHASE_W-1:0];
                end
                A_FREQ_STEP: begin
                  freq_step <= wdata[PHASE_W-1:0];
                  cfg_we    <= 1'b1;
                  cfg_addr  <= CFG_FREQ_STEP;
                  cfg_wdata <= wdata[PHASE_W-1:0];
                end
                default: begin
                end
              endcase
            end
          end else begin
            ack       <= 1'b1;
            phase     <= HOLD;
          end
        end

        // An APB reset can drop the request while the read waits behind the hardware. The read still ends
        // here, so that the memory's pending read is not left for a later access, but it raises no ack.
        MEMORY: begin
          if (cand_valid || hdr_rd_valid) begin
            withdrawn <= 1'b0;
            if (withdrawn || !req_sync) begin
              phase <= IDLE;
            end else begin
              ack   <= 1'b1;
              phase <= HOLD;
            end
          end else if (!req_sync) begin
            withdrawn <= 1'b1;
          end
        end

        default: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // ACKNOWLEDGE WORDS
  // No reset: a symbol reset must not change them while the APB side may still take them. They are loaded
  // only as ack rises.
  assign ack_load = (phase == EXECUTE && (write || !(is_cand || is_hdr))) ||
                    (phase == MEMORY && (cand_valid || hdr_rd_valid) && req_sync && !withdrawn);

  always_ff @(posedge clk) begin
    if (ack_load) begin
      if (phase == MEMORY) begin
        ack_error <= 1'b0;
        ack_rdata <= is_cand ? cand_data : (hdr_high ? hdr_data[63:32] : hdr_data[31:0]);
      end else if (write) begin
        ack_error <= (is_cand || is_hdr) || write_error;
        ack_rdata <= '0;
      end else begin
        ack_error <= read_error;
        ack_rdata <= read_error ? '0 : read_value;
      end
    end
  end

  // ASSERTIONS
  // The acknowledge words change only as an acknowledge starts, judged from the second edge on as in
  // sfs_apb_if.
  assert property (@(posedge clk) $past(1'b1) && $changed({ack_rdata, ack_error}) |-> $past(ack_load));

  // DERIVED SIZES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_len_m1  <= POS_W'(612539);
      sf_len_m32 <= POS_W'(612508);
      seg_len_m1 <= 13'd2392;
    end else begin
      sf_len_m1  <= sf_len - 1'b1;
      sf_len_m32 <= sf_len - POS_W'(32);
      seg_len_m1 <= 13'(({1'b0, sf_len} + 21'd255) >> 8) - 13'd1;
    end
  end

endmodule
