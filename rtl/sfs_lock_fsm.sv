// Peak decision, superframe counter and the SEARCH, SELECT, VERIFY and LOCK state machine.
module sfs_lock_fsm
  import sfs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // SETTINGS
  input  logic                 enable,
  input  logic [POS_W-1:0]     sf_len_m1,
  input  logic [12:0]          seg_len_m1,
  input  logic [3:0]           n_verify,
  input  logic [3:0]           loss_limit,
  input  logic [31:0]          lock_thresh,
  input  logic [15:0]          track_thresh,

  // PEAK CHAIN FROM NW AND THE DELAY LINE
  input  logic                 chain_valid,
  input  logic [SCORE_W-1:0]   chain_score,
  input  logic [HYP_ID_W-1:0]  chain_id,
  input  logic                 line_valid,
  input  logic                 line_marker,

  // SELECT
  input  logic                 select_done,
  input  logic [4:0]           win_count,
  output logic                 select_start,
  output logic [8:0]           seg_count,

  // CANDIDATE TABLE WRITES
  output logic                 seg_we,
  output logic [7:0]           seg_addr,
  output logic                 seg_has,
  output logic [SCORE_W-1:0]   seg_score,
  output logic [HYP_ID_W-1:0]  seg_id,
  output logic [POS_W-1:0]     seg_pos,

  // INPUT SIDE
  output logic                 verify_next,
  output logic                 first_next,
  output logic                 arm,
  output logic [POS_W-1:0]     arm_pos,
  output logic                 arm_parity,

  // LOCK RESULTS
  output logic                 strobe_pass,
  output logic                 keep,
  output logic [1:0]           state,
  output logic [3:0]           miss_count,
  output logic [POS_W-1:0]     lock_pos,
  output logic [HYP_ID_W-1:0]  lock_hyp,

  // RECORD REQUEST
  output logic                 rec_req,
  output logic [1:0]           rec_state,
  output logic                 rec_pass,
  output logic                 rec_wait,
  output logic [HYP_ID_W-1:0]  rec_hyp,
  output logic [POS_W-1:0]     rec_pos,
  output logic [23:0]          rec_score
);

  localparam logic [1:0] DIR_NONE  = 2'd0;
  localparam logic [1:0] DIR_LEFT  = 2'd1;
  localparam logic [1:0] DIR_RIGHT = 2'd2;

  // DECISION REGISTER
  logic                 dec_valid;
  logic                 dec_svalid;
  logic [SCORE_W-1:0]   dec_score;
  logic [HYP_ID_W-1:0]  dec_id;

  // DECISION-SIDE POSITION
  logic                 started;
  logic                 first_sym;       // position 0 of a superframe
  logic [POS_W-1:0]     position;
  logic                 pos_last;
  logic                 parity;
  logic [12:0]          seg_offset;
  logic [7:0]           seg_index;
  logic                 seg_first;
  logic                 seg_end;

  // BEST SCORES
  logic                 seg_best_valid;
  logic [SCORE_W-1:0]   seg_best_score;
  logic [HYP_ID_W-1:0]  seg_best_id;
  logic [POS_W-1:0]     seg_best_pos;
  logic                 sf_best_valid;
  logic [SCORE_W-1:0]   sf_best_score;
  logic [HYP_ID_W-1:0]  sf_best_id;
  logic [POS_W-1:0]     sf_best_pos;
  logic                 sf_best_above;

  // LOCK TRACKING
  logic [3:0]           verify_index;
  logic                 loss_pending;
  logic                 judged;
  logic [1:0]           stored_dir;
  logic [SCORE_W-1:0]   prev_score;
  logic [SCORE_W-1:0]   score_before;
  logic [SCORE_W-1:0]   score_at;
  logic                 capture_expected;
  logic                 arm_request;
  logic [POS_W-1:0]     arm_cross_pos;
  logic                 arm_cross_parity;
  logic [2:0]           select_delay;

  logic                 symbol;
  logic [SCORE_W-1:0]   cur_score;
  logic                 seg_win;
  logic                 seg_merged_valid;
  logic [SCORE_W-1:0]   seg_merged_score;
  logic [HYP_ID_W-1:0]  seg_merged_id;
  logic [POS_W-1:0]     seg_merged_pos;
  logic                 sf_win;
  logic                 sf_merged_valid;
  logic [SCORE_W-1:0]   sf_merged_score;
  logic [HYP_ID_W-1:0]  sf_merged_id;
  logic [POS_W-1:0]     sf_merged_pos;
  logic                 sf_merged_above;
  logic                 judge;
  logic                 pass;
  logic                 losing;
  logic                 go_left;
  logic                 go_right;
  logic [1:0]           direction;
  logic                 move;
  logic [POS_W-1:0]     pos_left;
  logic [POS_W-1:0]     pos_right;
  logic                 last_verify;
  logic [POS_W-1:0]     next_position;
  logic                 next_seg_first;
  logic [12:0]          next_seg_offset;
  logic                 next_pos_last;

  // DECISION STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid  <= 1'b0;
      dec_svalid <= 1'b0;
      dec_score  <= '0;
      dec_id     <= '0;
    end else begin
      dec_valid  <= line_valid;
      dec_svalid <= line_valid & chain_valid;
      if (line_valid && chain_valid) begin
        dec_score <= chain_score;
        dec_id    <= chain_id;
      end
    end
  end

  // POSITION OF THE SYMBOL ENTERING THE DECISION REGISTER
  assign next_position   = line_marker ? '0 : position + 1'b1;
  assign next_pos_last   = (next_position == sf_len_m1);
  assign next_seg_first  = line_marker || seg_end;
  assign next_seg_offset = next_seg_first ? '0 : seg_offset + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started    <= 1'b0;
      first_sym  <= 1'b0;
      position   <= '0;
      pos_last   <= 1'b0;
      parity     <= 1'b0;
      seg_offset <= '0;
      seg_index  <= '0;
      seg_first  <= 1'b0;
      seg_end    <= 1'b0;
    end else if (!enable) begin
      started    <= 1'b0;
      first_sym  <= 1'b0;
      pos_last   <= 1'b0;
      seg_first  <= 1'b0;
      seg_end    <= 1'b0;
    end else if (line_valid && (started || line_marker)) begin
      started    <= 1'b1;
      first_sym  <= line_marker;
      position   <= next_position;
      pos_last   <= next_pos_last;
      parity     <= line_marker ? (started & ~parity) : parity;
      seg_first  <= next_seg_first;
      seg_offset <= next_seg_offset;
      seg_index  <= line_marker ? '0 : (seg_end ? seg_index + 1'b1 : seg_index);
      seg_end    <= (next_seg_offset == seg_len_m1) || next_pos_last;
    end
  end

  // MERGED BESTS INCLUDING THE CURRENT SYMBOL
  assign symbol    = enable && started && dec_valid;
  assign cur_score = dec_svalid ? dec_score : '0;

  assign seg_win          = dec_svalid && (seg_first || !seg_best_valid || (dec_score > seg_best_score));
  assign seg_merged_valid = dec_svalid || (!seg_first && seg_best_valid);
  assign seg_merged_score = seg_win ? dec_score : seg_best_score;
  assign seg_merged_id    = seg_win ? dec_id : seg_best_id;
  assign seg_merged_pos   = seg_win ? position : seg_best_pos;

  assign sf_win          = dec_svalid && (first_sym || !sf_best_valid || (dec_score > sf_best_score));
  assign sf_merged_valid = dec_svalid || (!first_sym && sf_best_valid);
  assign sf_merged_score = sf_win ? dec_score : sf_best_score;
  assign sf_merged_id    = sf_win ? dec_id : sf_best_id;
  assign sf_merged_pos   = sf_win ? position : sf_best_pos;
  assign sf_merged_above = sf_win ? (dec_score >= lock_thresh) : sf_best_above;

  // JUDGEMENT AT P*
  assign judge       = symbol && (state == ST_LOCK) && !loss_pending && (position == lock_pos);
  assign pass        = judge && dec_svalid && (dec_score >= {16'd0, track_thresh});
  assign strobe_pass = pass;
  assign losing      = loss_pending || (judge && !pass && (miss_count + 4'd1 >= loss_limit));

  // SLIP DIRECTION FROM P*-1, P* AND P*+1
  assign go_left   = (score_before > score_at) && (score_before >= cur_score);
  assign go_right  = (cur_score > score_at) && (cur_score > score_before);
  assign direction = go_left ? DIR_LEFT : (go_right ? DIR_RIGHT : DIR_NONE);
  assign move      = (direction != DIR_NONE) && (direction == stored_dir);
  assign pos_left  = (lock_pos == '0) ? sf_len_m1 : lock_pos - 1'b1;
  assign pos_right = (lock_pos == sf_len_m1) ? '0 : lock_pos + 1'b1;

  assign last_verify = ({1'b0, verify_index} + 5'd1 >= {1'b0, n_verify});

  function automatic logic [23:0] saturate24(input logic [SCORE_W-1:0] value);
    return (value[SCORE_W-1:24] != '0) ? 24'hFFFFFF : value[23:0];
  endfunction

  // STATE MACHINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= ST_SEARCH;
      verify_index     <= '0;
      miss_count       <= '0;
      loss_pending     <= 1'b0;
      lock_pos         <= '0;
      lock_hyp         <= '0;
      judged           <= 1'b0;
      stored_dir       <= DIR_NONE;
      prev_score       <= '0;
      score_before     <= '0;
      score_at         <= '0;
      capture_expected <= 1'b0;
      arm_request      <= 1'b0;
      arm_cross_pos    <= '0;
      arm_cross_parity <= 1'b0;
      seg_best_valid   <= 1'b0;
      seg_best_score   <= '0;
      seg_best_id      <= '0;
      seg_best_pos     <= '0;
      sf_best_valid    <= 1'b0;
      sf_best_score    <= '0;
      sf_best_id       <= '0;
      sf_best_pos      <= '0;
      sf_best_above    <= 1'b0;
      seg_count        <= '0;
      select_delay     <= '0;
      seg_we           <= 1'b0;
      seg_addr         <= '0;
      seg_has          <= 1'b0;
      seg_score        <= '0;
      seg_id           <= '0;
      seg_pos          <= '0;
      keep             <= 1'b0;
      rec_req          <= 1'b0;
      rec_state        <= ST_SEARCH;
      rec_pass         <= 1'b0;
      rec_wait         <= 1'b0;
      rec_hyp          <= '0;
      rec_pos          <= '0;
      rec_score        <= '0;
    end else begin
      seg_we       <= 1'b0;
      keep         <= 1'b0;
      rec_req      <= 1'b0;
      arm_request  <= 1'b0;
      select_delay <= {select_delay[1:0], 1'b0};

      if (!enable || !started) begin
        state            <= ST_SEARCH;
        verify_index     <= '0;
        miss_count       <= '0;
        loss_pending     <= 1'b0;
        judged           <= 1'b0;
        stored_dir       <= DIR_NONE;
        prev_score       <= '0;
        capture_expected <= 1'b0;
        seg_best_valid   <= 1'b0;
        sf_best_valid    <= 1'b0;
        select_delay     <= '0;
      end else if (symbol) begin
        prev_score <= (state == ST_LOCK) ? cur_score : '0;

        // BEST SCORE TRACKING
        seg_best_valid <= seg_merged_valid;
        seg_best_score <= seg_merged_score;
        seg_best_id    <= seg_merged_id;
        seg_best_pos   <= seg_merged_pos;
        sf_best_valid  <= sf_merged_valid;
        sf_best_score  <= sf_merged_score;
        sf_best_id     <= sf_merged_id;
        sf_best_pos    <= sf_merged_pos;
        sf_best_above  <= sf_merged_above;

        case (state)
          ST_SEARCH: begin
            if (seg_end) begin
              seg_we    <= 1'b1;
              seg_addr  <= seg_index;
              seg_has   <= seg_merged_valid;
              seg_score <= seg_merged_score;
              seg_id    <= seg_merged_id;
              seg_pos   <= seg_merged_pos;
            end
            if (pos_last) begin
              state        <= ST_SELECT;
              seg_count    <= {1'b0, seg_index} + 9'd1;
              select_delay <= 3'b001;
            end
          end

          ST_SELECT: begin
            if (pos_last) begin
              state        <= (win_count != 5'd0) ? ST_VERIFY : ST_SEARCH;
              verify_index <= '0;
            end
          end

          ST_VERIFY: begin
            if (pos_last) begin
              verify_index <= verify_index + 1'b1;
              if (last_verify) begin
                if (sf_merged_valid && sf_merged_above) begin
                  state            <= ST_LOCK;
                  lock_pos         <= sf_merged_pos;
                  lock_hyp         <= sf_merged_id;
                  miss_count       <= '0;
                  loss_pending     <= 1'b0;
                  judged           <= 1'b0;
                  stored_dir       <= DIR_NONE;
                  capture_expected <= 1'b0;
                  // The first LOCK superframe is already about 18 symbols old at the
                  // input, so its capture is armed only where p*+1 is still ahead.
                  if (sf_merged_pos >= POS_W'(32)) begin
                    arm_request      <= 1'b1;
                    arm_cross_pos    <= position;
                    arm_cross_parity <= parity;
                  end
                end else begin
                  state <= ST_SEARCH;
                end
              end
            end
          end

          default: begin
            judged <= judge;
            if (judge) begin
              score_before     <= prev_score;
              score_at         <= cur_score;
              capture_expected <= 1'b0;
              keep             <= pass & capture_expected;
              if (pass) begin
                miss_count <= '0;
                lock_hyp   <= dec_id;
              end else begin
                miss_count <= miss_count + 1'b1;
                if (miss_count + 4'd1 >= loss_limit) begin
                  loss_pending <= 1'b1;
                end
              end
            end

            if (judged) begin
              if (move) begin
                lock_pos   <= (direction == DIR_LEFT) ? pos_left : pos_right;
                stored_dir <= DIR_NONE;
              end else begin
                stored_dir <= direction;
              end
              if (!loss_pending) begin
                arm_request      <= 1'b1;
                arm_cross_pos    <= position;
                arm_cross_parity <= parity;
              end
            end

            if (pos_last && losing) begin
              state        <= ST_SEARCH;
              loss_pending <= 1'b0;
              miss_count   <= '0;
              judged       <= 1'b0;
            end
          end
        endcase

        // RECORDS
        if (judge) begin
          rec_req   <= 1'b1;
          rec_state <= ST_LOCK;
          rec_pass  <= pass;
          rec_wait  <= pass & capture_expected;
          rec_hyp   <= pass ? dec_id : lock_hyp;
          rec_pos   <= lock_pos;
          rec_score <= saturate24(cur_score);
        end else if (pos_last && (state != ST_LOCK)) begin
          rec_req   <= 1'b1;
          rec_state <= state;
          rec_pass  <= 1'b0;
          rec_wait  <= 1'b0;
          if (state == ST_SELECT) begin
            rec_hyp   <= '0;
            rec_pos   <= '0;
            rec_score <= {19'd0, win_count};
          end else if (sf_merged_valid) begin
            rec_hyp   <= sf_merged_id;
            rec_pos   <= sf_merged_pos;
            rec_score <= saturate24(sf_merged_score);
          end else begin
            rec_hyp   <= '0;
            rec_pos   <= '0;
            rec_score <= '0;
          end
        end
      end

      if (arm_request && enable && started) begin
        capture_expected <= 1'b1;
      end
    end
  end

  // CAPTURE ARMING
  // The next judged symbol lies in the superframe of the symbol after p* unless
  // p* has moved ahead of it, and the capture starts one position later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm        <= 1'b0;
      arm_pos    <= '0;
      arm_parity <= 1'b0;
    end else begin
      arm <= arm_request & enable;
      if (arm_request) begin
        arm_pos    <= (lock_pos == sf_len_m1) ? '0 : lock_pos + 1'b1;
        arm_parity <= arm_cross_parity ^ (lock_pos <= arm_cross_pos) ^ (lock_pos == sf_len_m1);
      end
    end
  end

  // PLAN FOR THE INPUT SIDE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verify_next <= 1'b0;
      first_next  <= 1'b0;
    end else begin
      verify_next <= enable && started &&
                     (((state == ST_SELECT) && select_done && (win_count != 5'd0)) ||
                      ((state == ST_VERIFY) && !last_verify));
      first_next  <= (state == ST_SELECT);
    end
  end

  assign select_start = select_delay[2];

endmodule
