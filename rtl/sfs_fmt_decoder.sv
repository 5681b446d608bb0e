// Format field decoder: derotation with F(hyp*), 16 codeword correlations in nine blocks and block magnitudes.
module sfs_fmt_decoder
  import sfs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 enable,
  input  logic                 start,
  input  logic                 bank,
  input  logic [HYP_ID_W-1:0]  hyp,
  input  logic [PHASE_W-1:0]   freq_base,
  input  logic [PHASE_W-1:0]   freq_step,

  // HEADER BUFFER READS
  output logic                 rd_re,
  output logic [7:0]           rd_addr,
  input  logic                 rd_grant,
  input  logic                 rd_valid,
  input  logic [63:0]          rd_data,

  output logic                 done,
  output logic [3:0]           fmt
);

  localparam int FIELD_LEN = 450;
  localparam int WORDS     = 113;
  localparam int BLOCK_LEN = 50;
  localparam int CODES     = 16;
  localparam int ACC_W     = 15;
  localparam int MAG_W     = 15;
  localparam int TOTAL_W   = 19;

  // FREQUENCY WORD
  logic                        freq_busy;
  logic signed [4:0]           freq_steps;
  logic [PHASE_W-1:0]          freq;

  // WORD FETCH
  logic                        running;
  logic                        bank_q;
  logic [6:0]                  words_asked;
  logic                        outstanding;
  logic [63:0]                 cur_word;
  logic                        cur_valid;
  logic [63:0]                 next_word;
  logic                        next_valid;

  // SYMBOL ISSUE
  logic [8:0]                  sym_index;
  logic [5:0]                  block_pos;
  logic [PHASE_W-1:0]          phase;
  logic                        emit;
  logic                        word_last;
  logic                        cur_empties;
  logic [15:0]                 lane;

  // DEROTATOR PIPELINE
  logic                        s0_valid;
  logic signed [SYM_W-1:0]     s0_i;
  logic signed [SYM_W-1:0]     s0_q;
  logic [5:0]                  s0_phase;
  logic [3:0]                  s0_chip;
  logic                        s0_block_end;
  logic                        s0_last;
  logic signed [7:0]           table_cos;
  logic signed [7:0]           table_sin;
  logic                        s1_valid;
  logic signed [SYM_W-1:0]     s1_i;
  logic signed [SYM_W-1:0]     s1_q;
  logic signed [7:0]           s1_cos;
  logic signed [7:0]           s1_sin;
  logic [3:0]                  s1_chip;
  logic                        s1_block_end;
  logic                        s1_last;
  logic                        s2_valid;
  logic signed [15:0]          s2_ic;
  logic signed [15:0]          s2_qs;
  logic signed [15:0]          s2_qc;
  logic signed [15:0]          s2_is;
  logic [3:0]                  s2_chip;
  logic                        s2_block_end;
  logic                        s2_last;
  logic                        s3_valid;
  logic signed [9:0]           s3_yi;
  logic signed [9:0]           s3_yq;
  logic [3:0]                  s3_chip;
  logic                        s3_block_end;
  logic                        s3_last;
  logic signed [16:0]          sum_i;
  logic signed [16:0]          sum_q;

  // CORRELATORS AND MAGNITUDES
  logic signed [ACC_W-1:0]     acc_i [CODES];
  logic signed [ACC_W-1:0]     acc_q [CODES];
  logic signed [ACC_W-1:0]     next_i [CODES];
  logic signed [ACC_W-1:0]     next_q [CODES];
  logic                        hold;
  logic [4:0]                  shift_left;
  logic                        shift_final;
  logic                        m0_valid;
  logic                        m0_final;
  logic [ACC_W-1:0]            m0_abs_i;
  logic [ACC_W-1:0]            m0_abs_q;
  logic                        m1_valid;
  logic                        m1_final;
  logic [MAG_W-1:0]            m1_mag;
  logic [TOTAL_W-1:0]          total [CODES];
  logic [TOTAL_W-1:0]          new_total;
  logic [3:0]                  code;
  logic [TOTAL_W-1:0]          best_total;
  logic [3:0]                  best_code;

  // FREQUENCY WORD, BASE PLUS (HYP - N/2) STEPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_busy  <= 1'b0;
      freq_steps <= '0;
      freq       <= '0;
      bank_q     <= 1'b0;
    end else begin
      if (!enable) begin
        freq_busy <= 1'b0;
      end else if (start) begin
        freq_busy  <= 1'b1;
        freq_steps <= $signed({1'b0, hyp}) - 5'(N_HYP / 2);
        freq       <= freq_base;
        bank_q     <= bank;
      end else if (freq_busy) begin
        if (freq_steps == '0) begin
          freq_busy <= 1'b0;
        end else if (freq_steps < 0) begin
          freq       <= freq - freq_step;
          freq_steps <= freq_steps + 5'sd1;
        end else begin
          freq       <= freq + freq_step;
          freq_steps <= freq_steps - 5'sd1;
        end
      end
    end
  end

  // WORD FETCH
  assign rd_re       = running && (words_asked != 7'(WORDS)) && !outstanding && !next_valid;
  assign rd_addr     = {bank_q, words_asked};
  assign emit        = running && cur_valid && !hold;
  assign word_last   = (sym_index[1:0] == 2'd3) || (sym_index == 9'(FIELD_LEN - 1));
  assign cur_empties = !cur_valid || word_last;

  always_comb begin
    case (sym_index[1:0])
      2'd0:    lane = cur_word[15:0];
      2'd1:    lane = cur_word[31:16];
      2'd2:    lane = cur_word[47:32];
      default: lane = cur_word[63:48];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      words_asked <= '0;
      outstanding <= 1'b0;
      cur_word    <= '0;
      cur_valid   <= 1'b0;
      next_word   <= '0;
      next_valid  <= 1'b0;
      sym_index   <= '0;
      block_pos   <= '0;
      phase       <= '0;
      hold        <= 1'b0;
    end else if (!enable || start) begin
      hold        <= 1'b0;
      running     <= 1'b0;
      words_asked <= '0;
      outstanding <= 1'b0;
      cur_valid   <= 1'b0;
      next_valid  <= 1'b0;
      sym_index   <= '0;
      block_pos   <= '0;
      phase       <= '0;
    end else begin
      if (freq_busy && (freq_steps == '0)) begin
        running <= 1'b1;
      end

      if (rd_grant) begin
        outstanding <= 1'b1;
        words_asked <= words_asked + 1'b1;
      end
      if (rd_valid) begin
        outstanding <= 1'b0;
      end

      if (cur_empties) begin
        if (next_valid) begin
          cur_word   <= next_word;
          cur_valid  <= 1'b1;
          next_valid <= 1'b0;
          if (rd_valid) begin
            next_word  <= rd_data;
            next_valid <= 1'b1;
          end
        end else if (rd_valid) begin
          cur_word  <= rd_data;
          cur_valid <= 1'b1;
        end else begin
          cur_valid <= 1'b0;
        end
      end else if (rd_valid) begin
        next_word  <= rd_data;
        next_valid <= 1'b1;
      end

      if (emit && (block_pos == 6'(BLOCK_LEN - 1))) begin
        hold <= 1'b1;
      end else if (shift_left == 5'd1) begin
        hold <= 1'b0;
      end

      if (emit) begin
        sym_index <= sym_index + 1'b1;
        block_pos <= (block_pos == 6'(BLOCK_LEN - 1)) ? '0 : block_pos + 1'b1;
        phase     <= phase + freq;
        if (sym_index == 9'(FIELD_LEN - 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  // DEROTATOR PIPELINE
  sfs_sincos u_sincos (
    .phase   (s0_phase),
    .cos_out (table_cos),
    .sin_out (table_sin)
  );

  assign sum_i = 17'(s2_ic) + 17'(s2_qs) + 17'sd32;
  assign sum_q = 17'(s2_qc) - 17'(s2_is) + 17'sd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid     <= 1'b0;
      s0_i         <= '0;
      s0_q         <= '0;
      s0_phase     <= '0;
      s0_chip      <= '0;
      s0_block_end <= 1'b0;
      s0_last      <= 1'b0;
      s1_valid     <= 1'b0;
      s1_i         <= '0;
      s1_q         <= '0;
      s1_cos       <= '0;
      s1_sin       <= '0;
      s1_chip      <= '0;
      s1_block_end <= 1'b0;
      s1_last      <= 1'b0;
      s2_valid     <= 1'b0;
      s2_ic        <= '0;
      s2_qs        <= '0;
      s2_qc        <= '0;
      s2_is        <= '0;
      s2_chip      <= '0;
      s2_block_end <= 1'b0;
      s2_last      <= 1'b0;
      s3_valid     <= 1'b0;
      s3_yi        <= '0;
      s3_yq        <= '0;
      s3_chip      <= '0;
      s3_block_end <= 1'b0;
      s3_last      <= 1'b0;
    end else begin
      s0_valid     <= emit;
      s0_i         <= lane[7:0];
      s0_q         <= lane[15:8];
      s0_phase     <= phase[PHASE_W-1 -: 6];
      s0_chip      <= sym_index[3:0];
      s0_block_end <= (block_pos == 6'(BLOCK_LEN - 1));
      s0_last      <= (sym_index == 9'(FIELD_LEN - 1));

      s1_valid     <= s0_valid & enable;
      s1_i         <= s0_i;
      s1_q         <= s0_q;
      s1_cos       <= table_cos;
      s1_sin       <= table_sin;
      s1_chip      <= s0_chip;
      s1_block_end <= s0_block_end;
      s1_last      <= s0_last;

      s2_valid     <= s1_valid & enable;
      s2_ic        <= s1_i * s1_cos;
      s2_qs        <= s1_q * s1_sin;
      s2_qc        <= s1_q * s1_cos;
      s2_is        <= s1_i * s1_sin;
      s2_chip      <= s1_chip;
      s2_block_end <= s1_block_end;
      s2_last      <= s1_last;

      s3_valid     <= s2_valid & enable;
      s3_yi        <= 10'(sum_i >>> 6);
      s3_yq        <= 10'(sum_q >>> 6);
      s3_chip      <= s2_chip;
      s3_block_end <= s2_block_end;
      s3_last      <= s2_last;
    end
  end

  // CODEWORD CORRELATORS
  // Codeword F weights symbol k by the parity of F and k mod 16.
  always_comb begin
    for (int f = 0; f < CODES; f++) begin
      if (^(4'(f) & s3_chip)) begin
        next_i[f] = acc_i[f] - ACC_W'(s3_yi);
        next_q[f] = acc_q[f] - ACC_W'(s3_yq);
      end else begin
        next_i[f] = acc_i[f] + ACC_W'(s3_yi);
        next_q[f] = acc_q[f] + ACC_W'(s3_yq);
      end
    end
  end

  // Symbol issue stops after each block, and the correlators then rotate out
  // through the magnitude stage, clearing as they go, before the next block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_left  <= '0;
      shift_final <= 1'b0;
      for (int f = 0; f < CODES; f++) begin
        acc_i[f] <= '0;
        acc_q[f] <= '0;
      end
    end else if (!enable || start) begin
      shift_left  <= '0;
      shift_final <= 1'b0;
      for (int f = 0; f < CODES; f++) begin
        acc_i[f] <= '0;
        acc_q[f] <= '0;
      end
    end else if (shift_left != '0) begin
      shift_left <= shift_left - 1'b1;
      for (int f = 0; f < CODES - 1; f++) begin
        acc_i[f] <= acc_i[f+1];
        acc_q[f] <= acc_q[f+1];
      end
      acc_i[CODES-1] <= '0;
      acc_q[CODES-1] <= '0;
    end else if (s3_valid) begin
      for (int f = 0; f < CODES; f++) begin
        acc_i[f] <= next_i[f];
        acc_q[f] <= next_q[f];
      end
      if (s3_block_end) begin
        shift_left  <= 5'(CODES);
        shift_final <= s3_last;
      end
    end
  end

  // BLOCK MAGNITUDES AND TOTALS
  function automatic logic [ACC_W-1:0] magnitude(input logic signed [ACC_W-1:0] value);
    return value[ACC_W-1] ? ACC_W'(-value) : ACC_W'(value);
  endfunction

  assign new_total = total[0] + TOTAL_W'(m1_mag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_valid   <= 1'b0;
      m0_final   <= 1'b0;
      m0_abs_i   <= '0;
      m0_abs_q   <= '0;
      m1_valid   <= 1'b0;
      m1_final   <= 1'b0;
      m1_mag     <= '0;
      code       <= '0;
      best_total <= '0;
      best_code  <= '0;
      done       <= 1'b0;
      fmt        <= '0;
      for (int f = 0; f < CODES; f++) begin
        total[f] <= '0;
      end
    end else if (!enable || start) begin
      m0_valid <= 1'b0;
      m1_valid <= 1'b0;
      code     <= '0;
      done     <= 1'b0;
      for (int f = 0; f < CODES; f++) begin
        total[f] <= '0;
      end
    end else begin
      done     <= 1'b0;
      m0_valid <= (shift_left != '0);
      m0_final <= shift_final && (shift_left == 5'd1);
      m0_abs_i <= magnitude(acc_i[0]);
      m0_abs_q <= magnitude(acc_q[0]);

      m1_valid <= m0_valid;
      m1_final <= m0_final;
      if (m0_abs_i >= m0_abs_q) begin
        m1_mag <= m0_abs_i + (m0_abs_q >> 1);
      end else begin
        m1_mag <= m0_abs_q + (m0_abs_i >> 1);
      end

      // The totals rotate once per block, so the head is always codeword code and
      // the best of the final rotation gives the format bits, ties to the lower value.
      if (m1_valid) begin
        for (int f = 0; f < CODES - 1; f++) begin
          total[f] <= total[f+1];
        end
        total[CODES-1] <= new_total;
        code           <= code + 1'b1;
        if ((code == '0) || (new_total > best_total)) begin
          best_total <= new_total;
          best_code  <= code;
        end
        if (m1_final) begin
          done <= 1'b1;
          fmt  <= ((code == '0) || (new_total > best_total)) ? code : best_code;
        end
      end
    end
  end

endmodule
