// Record output with sequence numbers and drop counting, and the start strobe register.
module sfs_record_out
  import sfs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 enable,

  // RECORD REQUEST
  input  logic                 rec_req,
  input  logic [1:0]           rec_state,
  input  logic                 rec_pass,
  input  logic                 rec_wait,
  input  logic [HYP_ID_W-1:0]  rec_hyp,
  input  logic [POS_W-1:0]     rec_pos,
  input  logic [23:0]          rec_score,

  // DECODE RESULT
  input  logic                 dec_done,
  input  logic [3:0]           dec_fmt,

  // STROBE
  input  logic                 strobe_pass,
  input  logic                 strobe_mask,
  output logic                 sof_strobe,

  // STATUS
  input  logic                 drop_clear,
  output logic                 rec_drop,
  output logic [15:0]          drop_count,

  // RECORDS OUT
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic [63:0]          m_axis_tdata
);

  // Record body without the sequence number: state, pass, fmt_valid, fmt, hyp, pos, score.
  localparam int BODY_W = 56;
  localparam int DEPTH  = 4;

  logic                 enable_q;
  logic [7:0]           seq_number;
  logic                 req_q;
  logic                 wait_q;
  logic [BODY_W-1:0]    body_q;
  logic                 done_q;
  logic [3:0]           fmt_q;

  logic [BODY_W-1:0]    queue_body [DEPTH];
  logic [DEPTH-1:0]     queue_wait;
  logic [2:0]           queue_count;
  logic                 result_ready;
  logic [3:0]           result_fmt;

  logic                 pop;
  logic                 overflow;
  logic [2:0]           push_index;
  logic [BODY_W-1:0]    head_body;
  logic [63:0]          head_record;

  logic                 skid_valid;     // record produced against a full port
  logic                 skid_taken;     // the full port was taken in that cycle
  logic [63:0]          skid_record;

  // INPUT REGISTERS
  // Requests and decode results cross the spine to the west edge in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q      <= 1'b0;
      wait_q     <= 1'b0;
      body_q     <= '0;
      done_q     <= 1'b0;
      fmt_q      <= '0;
      sof_strobe <= 1'b0;
    end else begin
      req_q      <= rec_req & enable;
      wait_q     <= rec_wait;
      body_q     <= {rec_state, rec_pass, 1'b0, 4'd0, rec_hyp, rec_pos, rec_score};
      done_q     <= dec_done & enable;
      fmt_q      <= dec_fmt;
      sof_strobe <= strobe_pass && !strobe_mask;
    end
  end

  // RECORD QUEUE
  // A LOCK record waits here for its decode, and later records wait behind it.
  // Decodes end in the order of their records, so a result belongs to the head.
  assign pop        = (queue_count != '0) && (!queue_wait[0] || result_ready) && !skid_valid;
  assign push_index = queue_count - {2'd0, pop};
  assign overflow   = req_q && (push_index == 3'(DEPTH));

  always_comb begin
    head_body = queue_body[0];
    if (queue_wait[0]) begin
      head_body[52:48] = {1'b1, result_fmt};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count  <= '0;
      queue_wait   <= '0;
      result_ready <= 1'b0;
      result_fmt   <= '0;
      for (int k = 0; k < DEPTH; k++) begin
        queue_body[k] <= '0;
      end
    end else if (!enable) begin
      queue_count  <= '0;
      queue_wait   <= '0;
      result_ready <= 1'b0;
    end else begin
      if (done_q) begin
        result_ready <= 1'b1;
        result_fmt   <= fmt_q;
      end else if (pop && queue_wait[0]) begin
        result_ready <= 1'b0;
      end

      if (pop) begin
        for (int k = 0; k < DEPTH - 1; k++) begin
          queue_body[k] <= queue_body[k+1];
          queue_wait[k] <= queue_wait[k+1];
        end
        queue_wait[DEPTH-1] <= 1'b0;
      end
      if (req_q && !overflow) begin
        queue_body[push_index[1:0]] <= body_q;
        queue_wait[push_index[1:0]] <= wait_q;
      end
      queue_count <= push_index + {2'd0, req_q && !overflow};
    end
  end

  // OUTPUT REGISTER AND DROPS
  // A record produced against a full port waits one cycle in the skid register, and m_axis_tready of that
  // cycle, registered, decides whether it follows or is dropped. So m_axis_tready reaches only m_axis_tvalid
  // and skid_taken, and no data enable. A request that finds the queue full is counted as dropped too; requests
  // come a superframe apart, so such an overflow never meets a drop from the skid register.
  assign head_record = {head_body[55:24], seq_number, head_body[23:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q      <= 1'b0;
      seq_number    <= '0;
      skid_valid    <= 1'b0;
      skid_taken    <= 1'b0;
      skid_record   <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      rec_drop      <= 1'b0;
      drop_count    <= '0;
    end else begin
      enable_q <= enable;
      if (enable && !enable_q) begin
        seq_number <= '0;
      end else begin
        seq_number <= seq_number + 8'(pop) + 8'(overflow);
      end

      skid_valid <= pop && m_axis_tvalid;
      skid_taken <= m_axis_tready;
      if (pop && m_axis_tvalid) begin
        skid_record <= head_record;
      end

      if (pop && !m_axis_tvalid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= head_record;
      end else if (skid_valid && skid_taken) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= skid_record;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end

      if ((skid_valid && !skid_taken) || overflow) begin
        rec_drop <= 1'b1;
        if (drop_clear) begin
          drop_count <= 16'd1;
        end else if (drop_count != 16'hFFFF) begin
          drop_count <= drop_count + 1'b1;
        end
      end else if (drop_clear) begin
        rec_drop   <= 1'b0;
        drop_count <= '0;
      end
    end
  end

endmodule
