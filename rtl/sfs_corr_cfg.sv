// Partition configuration: start-field coefficients, hypothesis enables, frequency words and restart.
module sfs_corr_cfg
  import sfs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // REGISTERED WRITE
  input  logic                                  cfg_we,
  input  logic [3:0]                            cfg_addr,
  input  logic [23:0]                           cfg_wdata,
  input  logic [1:0]                            part_id,

  // SETTINGS
  output logic                                  restart,
  output logic [HYP_PER_PART-1:0]               hyp_en,
  output logic [HYP_PER_PART-1:0][PHASE_W-1:0]  freq,
  output logic [TAPS-1:0]                       coef_a,           // 1 where a first-half chip is -1
  output logic                                  second_negated,   // ROW bit 7
  output logic [CORR_W-1:0]                     offset_a,
  output logic [CORR_W-1:0]                     offset_h
);

  localparam logic [23:0] STEP_RESET = 24'd32768;

  // Taps whose chips differ in sign between the two halves, apart from ROW bit 7.
  localparam logic [TAPS-1:0] SPLIT = SOSF_SCRAMBLE[TAPS-1:0] ^ SOSF_SCRAMBLE[2*TAPS-1:TAPS];

  // CHIP DECODE
  function automatic logic [TAPS-1:0] first_half_chips(input logic [6:0] row_bits);
    logic [TAPS-1:0] bits;
    for (int i = 0; i < TAPS; i++) begin
      bits[i] = (^(row_bits & 7'(i))) ^ SOSF_SCRAMBLE[i];
    end
    return bits;
  endfunction

  function automatic logic [7:0] set_count(input logic [TAPS-1:0] bits, input bit differ);
    logic [7:0] count;
    count = '0;
    for (int i = 0; i < TAPS; i++) begin
      if (SPLIT[i] == differ) begin
        count = count + 8'(bits[i]);
      end
    end
    return count;
  endfunction

  function automatic int set_size(input bit differ);
    int count;
    count = 0;
    for (int i = 0; i < TAPS; i++) begin
      if (SPLIT[i] == differ) begin
        count++;
      end
    end
    return count;
  endfunction

  localparam logic [TAPS-1:0] COEF_A_RESET = first_half_chips(7'd0);
  localparam logic [7:0]      SAME_RESET   = set_count(COEF_A_RESET, 1'b0);
  localparam logic [7:0]      DIFF_RESET   = set_count(COEF_A_RESET, 1'b1);
  localparam int              SIZE_GAP     = set_size(1'b0) - set_size(1'b1);

  // WRITE DECODE
  logic write_row;
  logic write_enable;
  logic write_base;
  logic write_step;

  assign write_row    = cfg_we && (cfg_addr == CFG_ROW);
  assign write_enable = cfg_we && (cfg_addr == CFG_HYP_EN);
  assign write_base   = cfg_we && (cfg_addr == CFG_FREQ_BASE);
  assign write_step   = cfg_we && (cfg_addr == CFG_FREQ_STEP);

  // REGISTERS
  // These take the write one cycle after the pins. Everything the hypotheses use is derived from
  // them one cycle later, at the edge at which the restart acts, so no setting needs a bypass.
  logic [7:0]              row;
  logic [HYP_PER_PART-1:0] enable_bits;
  logic [23:0]             base;
  logic [23:0]             step;
  logic [4:0]              enable_base;

  assign enable_base = 5'(part_id) * 5'(HYP_PER_PART);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row             <= '0;
      enable_bits     <= '1;
      base            <= '0;
      step            <= STEP_RESET;
      restart         <= 1'b0;
    end else begin
      if (write_row) begin
        row <= cfg_wdata[7:0];
      end
      if (write_enable) begin
        for (int j = 0; j < HYP_PER_PART; j++) begin
          enable_bits[j] <= cfg_wdata[enable_base + 5'(j)];
        end
      end
      if (write_base) begin
        base <= cfg_wdata;
      end
      if (write_step) begin
        step <= cfg_wdata;
      end
      restart         <= cfg_we;
    end
  end

  // ENABLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hyp_en <= '1;
    end else begin
      hyp_en <= enable_bits;
    end
  end

  // COEFFICIENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a         <= COEF_A_RESET;
      second_negated <= 1'b0;
    end else begin
      coef_a         <= first_half_chips(row[6:0]);
      second_negated <= row[7];
    end
  end

  // OFFSETS
  // The correlator sums each tap as its one's-complemented sample plus 8. The offsets add back one
  // for each negated tap, take off the bias of 8 a tap and add the rounding constant 4. They follow
  // the coefficients by two cycles, well before the first symbol after a restart reaches the sums.
  logic [7:0] same_negated;
  logic [7:0] diff_negated;
  logic [CORR_W-1:0] second_bias;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_negated <= SAME_RESET;
      diff_negated <= DIFF_RESET;
    end else begin
      same_negated <= set_count(coef_a, 1'b0);
      diff_negated <= set_count(coef_a, 1'b1);
    end
  end

  assign second_bias = CORR_W'(same_negated) - CORR_W'(diff_negated) - CORR_W'(8 * SIZE_GAP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_a <= CORR_W'(SAME_RESET) + CORR_W'(DIFF_RESET) + CORR_W'(4 - 8 * TAPS);
      offset_h <= CORR_W'(SAME_RESET) - CORR_W'(DIFF_RESET) - CORR_W'(8 * SIZE_GAP) + CORR_W'(4);
    end else begin
      offset_a <= CORR_W'(same_negated) + CORR_W'(diff_negated) + CORR_W'(4 - 8 * TAPS);
      offset_h <= (second_negated ? -second_bias : second_bias) + CORR_W'(4);
    end
  end

  // FREQUENCY WORDS
  // The hypothesis offsets g - N/2 depend only on part_id and are kept in registers.
  for (genvar j = 0; j < HYP_PER_PART; j++) begin : g_freq
    logic signed [5:0] index;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        index   <= '0;
        freq[j] <= '0;
      end else begin
        index   <= 6'(part_id) * 6'(HYP_PER_PART) + 6'(j) - 6'(2 * HYP_PER_PART);
        freq[j] <= base + 24'(index * signed'({1'b0, step}));
      end
    end
  end

endmodule
