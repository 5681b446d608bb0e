// Both 128-tap start-field sums of one sample component, rounded to eight bits.
module sfs_corr_tree
  import sfs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [TAPS-1:0][DER_W-1:0]   taps,
  input  logic [TAPS-1:0]              negate,          // sign of the first half's chips
  input  logic                         second_negated,  // ROW bit 7
  input  logic [CORR_W-1:0]            offset_a,
  input  logic [CORR_W-1:0]            offset_h,
  output logic [C8_W-1:0]              ca8,
  output logic [C8_W-1:0]              cb8
);

  // TAP SETS
  // The two halves of a row differ in sign only where the scrambling bits of the two halves differ,
  // and, for all taps, by ROW bit 7. That split does not depend on the row, so the taps are summed
  // in two fixed sets, and Ca = P + Q and Cb = +-(P - Q) give both correlators from one set of adders.
  localparam logic [TAPS-1:0] SPLIT = SOSF_SCRAMBLE[TAPS-1:0] ^ SOSF_SCRAMBLE[2*TAPS-1:TAPS];
  localparam int GROUP      = 13;
  localparam int GROUP_W    = 8;
  localparam int SET_W      = 11;
  localparam int MAX_GROUPS = (TAPS + GROUP - 1) / GROUP;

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

  localparam int SAME_TAPS   = set_size(1'b0);
  localparam int DIFF_TAPS   = set_size(1'b1);
  localparam int SAME_GROUPS = (SAME_TAPS + GROUP - 1) / GROUP;
  localparam int DIFF_GROUPS = (DIFF_TAPS + GROUP - 1) / GROUP;

  // Taps are dealt evenly over the groups of their set.
  function automatic logic [TAPS-1:0][3:0] group_map();
    logic [TAPS-1:0][3:0] map;
    int same_rank;
    int diff_rank;
    same_rank = 0;
    diff_rank = 0;
    for (int i = 0; i < TAPS; i++) begin
      if (SPLIT[i]) begin
        map[i] = 4'(diff_rank * DIFF_GROUPS / DIFF_TAPS);
        diff_rank++;
      end else begin
        map[i] = 4'(same_rank * SAME_GROUPS / SAME_TAPS);
        same_rank++;
      end
    end
    return map;
  endfunction

  localparam logic [TAPS-1:0][3:0] GROUP_OF = group_map();

  // STAGE 1, GROUP SUMS OF UP TO 13 TAPS
  // A tap enters as its chip-signed sample plus 8, which is unsigned. A negative chip is applied as
  // the one's complement. The offsets take back both biases and add the rounding constant.
  logic [TAPS-1:0][DER_W-1:0]         biased;
  logic [MAX_GROUPS-1:0][GROUP_W-1:0] same_next;
  logic [MAX_GROUPS-1:0][GROUP_W-1:0] diff_next;
  logic [MAX_GROUPS-1:0][GROUP_W-1:0] same_group;
  logic [MAX_GROUPS-1:0][GROUP_W-1:0] diff_group;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      biased[i] = taps[i] ^ {~negate[i], {(DER_W - 1){negate[i]}}};
    end
  end

  always_comb begin
    same_next = '0;
    diff_next = '0;
    for (int i = 0; i < TAPS; i++) begin
      if (SPLIT[i]) begin
        diff_next[GROUP_OF[i]] = diff_next[GROUP_OF[i]] + GROUP_W'(biased[i]);
      end else begin
        same_next[GROUP_OF[i]] = same_next[GROUP_OF[i]] + GROUP_W'(biased[i]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_group <= '0;
      diff_group <= '0;
    end else begin
      same_group <= same_next;
      diff_group <= diff_next;
    end
  end

  // STAGE 2, SET SUMS
  logic [SET_W-1:0] same_total;
  logic [SET_W-1:0] diff_total;
  logic [SET_W-1:0] same_sum;
  logic [SET_W-1:0] diff_sum;

  always_comb begin
    same_total = '0;
    diff_total = '0;
    for (int g = 0; g < SAME_GROUPS; g++) begin
      same_total = same_total + SET_W'(same_group[g]);
    end
    for (int g = 0; g < DIFF_GROUPS; g++) begin
      diff_total = diff_total + SET_W'(diff_group[g]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_sum <= '0;
      diff_sum <= '0;
    end else begin
      same_sum <= same_total;
      diff_sum <= diff_total;
    end
  end

  // STAGE 3, BOTH HALVES
  // Sums are taken modulo 2^12. The true values lie within +-1,028, so no bit is lost. The three
  // bits that rounding drops are not kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CORR_W-1:0]   first_next;
  logic [CORR_W-1:0]   second_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CORR_W-4:0]   first_half;
  logic [CORR_W-4:0]   second_half;

  assign first_next  = CORR_W'(same_sum) + CORR_W'(diff_sum) + offset_a;
  assign second_next = second_negated ? CORR_W'(diff_sum) - CORR_W'(same_sum) + offset_h
                                      : CORR_W'(same_sum) - CORR_W'(diff_sum) + offset_h;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_half  <= '0;
      second_half <= '0;
    end else begin
      first_half  <= first_next[CORR_W-1:3];
      second_half <= second_next[CORR_W-1:3];
    end
  end

  // STAGE 4, ROUND TO C8
  // The rounding constant is already in the sum, so only the shift and the limit are left.
  function automatic logic [C8_W-1:0] round_sat127(input logic [CORR_W-4:0] shifted);
    logic signed [CORR_W-4:0] scaled;
    scaled = signed'(shifted);
    if (scaled > 127) begin
      return C8_W'(127);
    end
    if (scaled < -127) begin
      return C8_W'(-127);
    end
    return C8_W'(scaled);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ca8 <= '0;
      cb8 <= '0;
    end else begin
      ca8 <= round_sat127(first_half);
      cb8 <= round_sat127(second_half);
    end
  end

endmodule
