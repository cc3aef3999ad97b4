// Lowest score among the enabled candidates, ties to the lower index.
module mfc_argmin #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                stage_enable,
  input  logic [16*LANES-1:0] score_s28,
  input  logic [LANES-1:0]    mask_s28,
  output logic [2:0]          index_s30,
  output logic signed [15:0]  score_s30
);

  localparam int PAIRS = (LANES + 1) / 2;

  // An enabled candidate beats a disabled one whatever the scores.
  function automatic logic later_wins(
    input logic               earlier_enable,
    input logic signed [15:0] earlier_score,
    input logic               later_enable,
    input logic signed [15:0] later_score
  );
    return later_enable & (!earlier_enable | (later_score < earlier_score));
  endfunction

  logic stage_clk;

  mfc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // STAGE 28 PAIRS
  // With an odd LANES the last pair's upper candidate is padded as disabled.
  logic [2*PAIRS-1:0]       candidate_enable;
  logic [2*PAIRS-1:0][15:0] candidate_score;
  logic                     lower_enable [PAIRS];
  logic                     upper_enable [PAIRS];
  logic signed [15:0]       lower_score [PAIRS];
  logic signed [15:0]       upper_score [PAIRS];
  logic                     pair_enable_s29 [PAIRS];
  logic [2:0]               pair_index_s29 [PAIRS];
  logic signed [15:0]       pair_score_s29 [PAIRS];

  assign candidate_enable = (2*PAIRS)'(mask_s28);
  assign candidate_score = (32*PAIRS)'(score_s28);

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      lower_enable[pair] = candidate_enable[2*pair];
      lower_score[pair] = candidate_score[2*pair];
      upper_enable[pair] = candidate_enable[2*pair + 1];
      upper_score[pair] = candidate_score[2*pair + 1];
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_enable_s29[pair] <= lower_enable[pair] | upper_enable[pair];
      if (later_wins(lower_enable[pair], lower_score[pair], upper_enable[pair], upper_score[pair])) begin
        pair_index_s29[pair] <= 3'(2*pair + 1);
        pair_score_s29[pair] <= upper_score[pair];
      end else begin
        pair_index_s29[pair] <= 3'(2*pair);
        pair_score_s29[pair] <= lower_score[pair];
      end
    end
  end

  // STAGE 29 FINAL
  // Every pair winner is compared with every other one in parallel, so the stage holds one
  // comparator and a select instead of a chain of them.
  logic [PAIRS-1:0]   pair_wins;
  logic               best_enable;
  logic [2:0]         best_index;
  logic signed [15:0] best_score;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_wins[pair] = 1'b1;
      for (int other = 0; other < PAIRS; other++) begin
        if (other < pair) begin
          pair_wins[pair] = pair_wins[pair]
                          & later_wins(pair_enable_s29[other], pair_score_s29[other], pair_enable_s29[pair], pair_score_s29[pair]);
        end
        if (other > pair) begin
          pair_wins[pair] = pair_wins[pair]
                          & !later_wins(pair_enable_s29[pair], pair_score_s29[pair], pair_enable_s29[other], pair_score_s29[other]);
        end
      end
    end

    best_enable = 1'b0;
    best_index = 3'd0;
    best_score = 16'sd0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      best_enable = best_enable | pair_enable_s29[pair];
      if (pair_wins[pair]) begin
        best_index = best_index | pair_index_s29[pair];
        best_score = best_score | pair_score_s29[pair];
      end
    end
  end

  // An empty mask gives index 7, which no lane has, with the largest score.
  always_ff @(posedge stage_clk) begin
    if (best_enable) begin
      index_s30 <= best_index;
      score_s30 <= best_score;
    end else begin
      index_s30 <= 3'd7;
      score_s30 <= 16'sd32767;
    end
  end

endmodule
