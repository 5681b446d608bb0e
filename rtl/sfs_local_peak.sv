// Largest present score of the partition's hypotheses, ties to the lower index.
module sfs_local_peak
  import sfs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [1:0]                            part_id,
  input  logic [HYP_PER_PART-1:0]               score_valid,
  input  logic [HYP_PER_PART-1:0][SCORE_W-1:0]  score,
  output logic                                  peak_valid,
  output logic [SCORE_W-1:0]                    peak_score,
  output logic [HYP_ID_W-1:0]                   peak_id
);

  // PAIRWISE COMPARE
  // Every pair is compared at once, so the depth is one comparator whatever the count.
  logic [HYP_PER_PART-1:0] winner;

  always_comb begin
    for (int j = 0; j < HYP_PER_PART; j++) begin
      winner[j] = score_valid[j];
      for (int k = 0; k < HYP_PER_PART; k++) begin
        if (k < j) begin
          winner[j] = winner[j] && !(score_valid[k] && (score[k] >= score[j]));
        end else if (k > j) begin
          winner[j] = winner[j] && !(score_valid[k] && (score[k] > score[j]));
        end
      end
    end
  end

  // SELECT
  logic [SCORE_W-1:0]  best_score;
  logic [HYP_ID_W-1:0] best_index;

  always_comb begin
    best_score = '0;
    best_index = '0;
    for (int j = 0; j < HYP_PER_PART; j++) begin
      if (winner[j]) begin
        best_score = best_score | score[j];
        best_index = best_index | HYP_ID_W'(j);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_score <= '0;
      peak_id    <= '0;
    end else begin
      peak_valid <= |score_valid;
      peak_score <= best_score;
      peak_id    <= (|score_valid) ? HYP_ID_W'(part_id) * HYP_ID_W'(HYP_PER_PART) + best_index : '0;
    end
  end

endmodule
