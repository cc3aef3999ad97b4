// One candidate lane: census cost, both box-filter passes and the window score.
module mfc_lane #(
  localparam int LANE_BROADCAST_W = 54
) (
  input  logic                        clk,
  input  logic                        stage_enable,
  input  logic                        scan_en,
  input  logic [23:0]                 census_s1,
  input  logic [23:0]                 reference_s1,
  output logic [3:0]                  cost_s2,
  input  logic [15:0]                 cost_history_s2,
  input  logic [39:0]                 guide_column_s2,
  input  logic                        pass1_valid_s5,
  input  logic                        pass1_clear_s5,
  input  logic                        pass1_no_leave_s5,
  input  logic [LANE_BROADCAST_W-1:0] broadcast,
  output logic [9:0]                  a_s24,
  output logic [9:0]                  b_s24,
  input  logic [79:0]                 ab_history_s24,
  input  logic                        pass2_valid_s25,
  input  logic                        pass2_clear_s25,
  input  logic                        pass2_no_leave_s25,
  output logic signed [15:0]          score_s28
);

  localparam int TREE_ROWS = 20;
  localparam int TREE_WIDTH = 37;

  typedef logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] tree_t;

  // Carry-save reduction of the first count rows to two, returning the sum row or the carry row
  function automatic logic [TREE_WIDTH-1:0] reduce_rows(input tree_t rows, input int count, input bit carry_row);
    tree_t                 level;
    tree_t                 next;
    logic [TREE_WIDTH-1:0] first_row;
    logic [TREE_WIDTH-1:0] second_row;
    logic [TREE_WIDTH-1:0] third_row;
    int                    remaining;
    int                    produced;

    level = rows;
    remaining = count;
    while (remaining > 2) begin
      next = '0;
      produced = 0;
      for (int first = 0; first + 2 < remaining; first += 3) begin
        first_row = level[first];
        second_row = level[first + 1];
        third_row = level[first + 2];
        next[produced] = first_row ^ second_row ^ third_row;
        next[produced + 1] = ((first_row & second_row) | (first_row & third_row) | (second_row & third_row)) << 1;
        produced += 2;
      end
      for (int left = remaining - remaining % 3; left < remaining; left++) begin
        next[produced] = level[left];
        produced++;
      end
      level = next;
      remaining = produced;
    end
    return carry_row ? level[1] : level[0];
  endfunction

  logic gated_clk;

  mfc_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (stage_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // BROADCAST FIELDS
  logic [12:0]        sum_guide_s16;
  logic [14:0]        mantissa_s18;       // leading one implied
  logic [4:0]         shift_s18;
  logic signed [12:0] centred_sum_s21;    // S_I - 3200
  logic signed [7:0]  centred_guide_s26;  // I - 128

  assign {centred_guide_s26, centred_sum_s21, shift_s18, mantissa_s18, sum_guide_s16} = broadcast;

  // CENSUS COST
  logic [23:0] census_difference;
  logic [4:0]  difference_count;

  assign census_difference = census_s1 ^ reference_s1;

  always_comb begin
    difference_count = 5'd0;
    for (int position = 0; position < 24; position++) begin
      difference_count = difference_count + 5'(census_difference[position]);
    end
  end

  always_ff @(posedge gated_clk) begin
    cost_s2 <= (difference_count > 5'd15) ? 4'd15 : difference_count[3:0];
  end

  // FIRST PASS COLUMN SUMS
  logic [39:0] guide_column_s3;
  logic [19:0] cost_column_s3;  // row 4 is the current beat
  tree_t       product_rows;
  logic [6:0]  column_cost_s4;
  logic [14:0] column_product_sum_s4;
  logic [14:0] column_product_carry_s4;
  logic [6:0]  column_cost_s5;
  logic [14:0] column_product_s5;

  always_ff @(posedge gated_clk) begin
    guide_column_s3 <= guide_column_s2;
    cost_column_s3 <= {cost_s2, cost_history_s2};
  end

  always_comb begin
    product_rows = '0;
    for (int row = 0; row < 5; row++) begin
      for (int position = 0; position < 4; position++) begin
        if (cost_column_s3[4 * row + position]) begin
          product_rows[4 * row + position] = TREE_WIDTH'(guide_column_s3[8 * row +: 8]) << position;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    column_cost_s4 <= 7'(cost_column_s3[3:0]) + 7'(cost_column_s3[7:4]) + 7'(cost_column_s3[11:8])
                      + 7'(cost_column_s3[15:12]) + 7'(cost_column_s3[19:16]);
    column_product_sum_s4 <= 15'(reduce_rows(product_rows, 20, 1'b0));
    column_product_carry_s4 <= 15'(reduce_rows(product_rows, 20, 1'b1));
  end

  always_ff @(posedge gated_clk) begin
    column_cost_s5 <= column_cost_s4;
    column_product_s5 <= column_product_sum_s4 + column_product_carry_s4;
  end

  // FIRST PASS RUNNING SUMS
  logic [6:0]  leaving_cost    [0:4];
  logic [14:0] leaving_product [0:4];
  logic [8:0]  sum_cost_s6;
  logic [16:0] sum_product_s6;

  always_ff @(posedge gated_clk) begin
    if (pass1_valid_s5) begin
      sum_cost_s6 <= (pass1_clear_s5 ? 9'd0 : sum_cost_s6) + 9'(column_cost_s5)
                     - (pass1_no_leave_s5 ? 9'd0 : 9'(leaving_cost[4]));
      sum_product_s6 <= (pass1_clear_s5 ? 17'd0 : sum_product_s6) + 17'(column_product_s5)
                        - (pass1_no_leave_s5 ? 17'd0 : 17'(leaving_product[4]));
      leaving_cost[0] <= column_cost_s5;
      leaving_product[0] <= column_product_s5;
      for (int column = 1; column < 5; column++) begin
        leaving_cost[column] <= leaving_cost[column - 1];
        leaving_product[column] <= leaving_product[column - 1];
      end
    end
  end

  // WAIT FOR THE RECIPROCAL
  logic [16:0] sum_product_delay [7:16];
  logic [8:0]  sum_cost_delay    [7:21];

  always_ff @(posedge gated_clk) begin
    sum_product_delay[7] <= sum_product_s6;
    for (int stage = 8; stage <= 16; stage++) begin
      sum_product_delay[stage] <= sum_product_delay[stage - 1];
    end
    sum_cost_delay[7] <= sum_cost_s6;
    for (int stage = 8; stage <= 21; stage++) begin
      sum_cost_delay[stage] <= sum_cost_delay[stage - 1];
    end
  end

  // COVARIANCE
  // C = 25 S_Ip - S_I S_p. For any window |C| <= 156 x 255 x 15 < 2^20, so 21 bits hold it exactly.
  // The product is subtracted as S_p times (-S_I - 1) plus S_p.
  tree_t              covariance_rows;
  logic [20:0]        covariance_sum_s17;
  logic [20:0]        covariance_carry_s17;
  logic signed [20:0] covariance_s18;

  always_comb begin
    covariance_rows = '0;
    covariance_rows[0] = TREE_WIDTH'(sum_product_delay[16]) << 4;
    covariance_rows[1] = TREE_WIDTH'(sum_product_delay[16]) << 3;
    covariance_rows[2] = TREE_WIDTH'(sum_product_delay[16]);
    for (int position = 0; position < 9; position++) begin
      if (sum_cost_delay[16][position]) begin
        covariance_rows[3 + position] = TREE_WIDTH'(~21'(sum_guide_s16)) << position;
      end
    end
    covariance_rows[12] = TREE_WIDTH'(sum_cost_delay[16]);
  end

  always_ff @(posedge gated_clk) begin
    covariance_sum_s17 <= 21'(reduce_rows(covariance_rows, 13, 1'b0));
    covariance_carry_s17 <= 21'(reduce_rows(covariance_rows, 13, 1'b1));
  end

  always_ff @(posedge gated_clk) begin
    covariance_s18 <= $signed(covariance_sum_s17 + covariance_carry_s17);
  end

  // COEFFICIENT A
  // a = sat10(RNE(C m / 2^(s+6))). Half a unit is added with the product, so the rounded value is
  // the truncated one with its last bit cleared on an exact tie. Signed rows carry an inverted
  // sign bit, and the constant row takes back the 2^(20+k) that this adds to row k.
  tree_t              scaled_rows;
  logic [36:0]        scaled_sum_s19;
  logic [36:0]        scaled_carry_s19;
  logic [4:0]         shift_s19;
  logic signed [36:0] scaled_s20;
  logic [4:0]         shift_s20;
  logic signed [30:0] a_quotient;
  logic [36:0]        a_fraction_mask;
  logic               a_tie;
  logic               a_fits;
  logic signed [9:0]  a_s21;

  always_comb begin
    scaled_rows = '0;
    for (int position = 0; position < 15; position++) begin
      scaled_rows[position] = TREE_WIDTH'({~(mantissa_s18[position] & covariance_s18[20]),
                                           {20{mantissa_s18[position]}} & covariance_s18[19:0]}) << position;
    end
    scaled_rows[15] = TREE_WIDTH'({~covariance_s18[20], covariance_s18[19:0]}) << 15;
    scaled_rows[16] = (TREE_WIDTH'(1) << 36) | (TREE_WIDTH'(1) << 20);
    scaled_rows[17] = TREE_WIDTH'(1) << (shift_s18 + 5'd5);
  end

  always_ff @(posedge gated_clk) begin
    scaled_sum_s19 <= reduce_rows(scaled_rows, 18, 1'b0);
    scaled_carry_s19 <= reduce_rows(scaled_rows, 18, 1'b1);
    shift_s19 <= shift_s18;
  end

  always_ff @(posedge gated_clk) begin
    scaled_s20 <= $signed(scaled_sum_s19 + scaled_carry_s19);
    shift_s20 <= shift_s19;
  end

  assign a_quotient = $signed(scaled_s20[36:6]) >>> shift_s20;
  assign a_fraction_mask = ~({37{1'b1}} << (6'(shift_s20) + 6'd6));
  assign a_tie = (scaled_s20 & a_fraction_mask) == '0;
  assign a_fits = (a_quotient[30:9] == '0) || (a_quotient[30:9] == '1);

  always_ff @(posedge gated_clk) begin
    if (a_fits) begin
      a_s21 <= {a_quotient[9:1], a_quotient[0] & ~a_tie};
    end else begin
      a_s21 <= a_quotient[30] ? -10'sd512 : 10'sd511;
    end
  end

  // COEFFICIENT B
  // b = RNE((512 S_p - a (S_I - 3200)) / 6400). The numerator plus 3200 + 256 x 6400 is positive
  // for every window, so b + 256 is its quotient by 256 and then by 25, taken as the product
  // with 5243 / 2^17. That product is exact below 43,690 and the quotient stays below 13,563.
  // A tie leaves a zero remainder by 256, and by 25 a fraction of the product below 2^12.
  // The range of b is -256 to 286, so it never saturates.
  // The rows form a times -(S_I - 3200) as (-(S_I - 3200) - 1) times each bit of a, and the low
  // bits of a in the S_p row add back the ones. Inverted sign bits add 2^(12+k) to row k, which
  // the constant row takes back modulo 2^22 together with the bias of 1,641,600.
  tree_t              numerator_rows;
  logic [21:0]        numerator_sum_s22;
  logic [21:0]        numerator_carry_s22;
  logic signed [9:0]  a_s22;
  logic [21:0]        numerator;
  logic [13:0]        numerator_high;
  tree_t              quotient_rows;
  logic [26:0]        quotient_sum_s23;
  logic [26:0]        quotient_carry_s23;
  logic               low_zero_s23;
  logic signed [9:0]  a_s23;
  logic [14:0]        quotient_high;
  logic               b_tie;

  always_comb begin
    logic [12:0] centred_negated;

    centred_negated = ~centred_sum_s21;
    numerator_rows = '0;
    for (int position = 0; position < 9; position++) begin
      numerator_rows[position] = TREE_WIDTH'({~(a_s21[position] & centred_negated[12]),
                                              {12{a_s21[position]}} & centred_negated[11:0]}) << position;
    end
    numerator_rows[9] = TREE_WIDTH'({~(a_s21[9] & centred_sum_s21[12]),
                                     {12{a_s21[9]}} & centred_sum_s21[11:0]}) << 9;
    numerator_rows[10] = TREE_WIDTH'({sum_cost_delay[21], a_s21[8:0]});
    numerator_rows[11] = TREE_WIDTH'(22'(1641600 - ((1 << 22) - (1 << 12))));
  end

  always_ff @(posedge gated_clk) begin
    numerator_sum_s22 <= 22'(reduce_rows(numerator_rows, 12, 1'b0));
    numerator_carry_s22 <= 22'(reduce_rows(numerator_rows, 12, 1'b1));
    a_s22 <= a_s21;
  end

  assign numerator = numerator_sum_s22 + numerator_carry_s22;
  assign numerator_high = numerator[21:8];

  // 5243 = 4096 + 1024 + 128 - 4 - 1
  always_comb begin
    quotient_rows = '0;
    quotient_rows[0] = (TREE_WIDTH'(numerator_high) << 12) | TREE_WIDTH'(2);
    quotient_rows[1] = TREE_WIDTH'(numerator_high) << 10;
    quotient_rows[2] = TREE_WIDTH'(numerator_high) << 7;
    quotient_rows[3] = TREE_WIDTH'({11'h7ff, ~numerator_high, 2'b11});
    quotient_rows[4] = TREE_WIDTH'({13'h1fff, ~numerator_high});
  end

  always_ff @(posedge gated_clk) begin
    quotient_sum_s23 <= 27'(reduce_rows(quotient_rows, 5, 1'b0));
    quotient_carry_s23 <= 27'(reduce_rows(quotient_rows, 5, 1'b1));
    low_zero_s23 <= (numerator[7:0] == 8'd0);
    a_s23 <= a_s22;
  end

  assign quotient_high = 15'((quotient_sum_s23 + quotient_carry_s23) >> 12);
  assign b_tie = low_zero_s23 & (quotient_high[4:0] == 5'd0);

  always_ff @(posedge gated_clk) begin
    a_s24 <= a_s23;
    b_s24 <= {quotient_high[14:13] - 2'd1, quotient_high[12:6], quotient_high[5] & ~b_tie};
  end

  // SECOND PASS COLUMN SUMS
  // The five a and b rows enter with inverted sign bits, and the constant takes back 5 x 2^9.
  tree_t       column_a_rows;
  tree_t       column_b_rows;
  logic [14:0] column_a_sum_s25;
  logic [14:0] column_a_carry_s25;
  logic [13:0] column_b_sum_s25;
  logic [13:0] column_b_carry_s25;

  always_comb begin
    column_a_rows = '0;
    column_b_rows = '0;
    for (int row = 0; row < 4; row++) begin
      column_a_rows[row] = TREE_WIDTH'({~ab_history_s24[20 * row + 9], ab_history_s24[20 * row +: 9]});
      column_b_rows[row] = TREE_WIDTH'({~ab_history_s24[20 * row + 19], ab_history_s24[20 * row + 10 +: 9]});
    end
    column_a_rows[4] = TREE_WIDTH'({~a_s24[9], a_s24[8:0]});
    column_b_rows[4] = TREE_WIDTH'({~b_s24[9], b_s24[8:0]});
    column_a_rows[5] = TREE_WIDTH'(-15'sd2560);
    column_b_rows[5] = TREE_WIDTH'(-14'sd2560);
  end

  always_ff @(posedge gated_clk) begin
    column_a_sum_s25 <= 15'(reduce_rows(column_a_rows, 6, 1'b0));
    column_a_carry_s25 <= 15'(reduce_rows(column_a_rows, 6, 1'b1));
    column_b_sum_s25 <= 14'(reduce_rows(column_b_rows, 6, 1'b0));
    column_b_carry_s25 <= 14'(reduce_rows(column_b_rows, 6, 1'b1));
  end

  // SECOND PASS RUNNING SUMS
  // A column of a lies in -2560 to 2555 and of b in -1280 to 1430. The window sums of b lie in
  // -6400 to 7150, so 14 bits hold them. The column enters the sum in carry-save form, because
  // the read data leaves no time for a carry chain in stage 24.
  logic [12:0]        column_a_s25;
  logic [11:0]        column_b_s25;
  logic [12:0]        leaving_a [0:4];
  logic [11:0]        leaving_b [0:4];
  logic signed [14:0] sum_a_s26;
  logic signed [13:0] sum_b_s26;

  assign column_a_s25 = 13'(column_a_sum_s25 + column_a_carry_s25);
  assign column_b_s25 = 12'(column_b_sum_s25 + column_b_carry_s25);

  always_ff @(posedge gated_clk) begin
    if (pass2_valid_s25) begin
      sum_a_s26 <= (pass2_clear_s25 ? 15'sd0 : sum_a_s26)
                   + $signed(column_a_sum_s25) + $signed(column_a_carry_s25)
                   - (pass2_no_leave_s25 ? 15'sd0 : 15'($signed(leaving_a[4])));
      sum_b_s26 <= (pass2_clear_s25 ? 14'sd0 : sum_b_s26)
                   + $signed(column_b_sum_s25) + $signed(column_b_carry_s25)
                   - (pass2_no_leave_s25 ? 14'sd0 : 14'($signed(leaving_b[4])));
      leaving_a[0] <= column_a_s25;
      leaving_b[0] <= column_b_s25;
      for (int column = 1; column < 5; column++) begin
        leaving_a[column] <= leaving_a[column - 1];
        leaving_b[column] <= leaving_b[column - 1];
      end
    end
  end

  // SCORE
  // score = sat16(RNE((Sa (I - 128) + 256 Sb) / 8)), with the same half-unit bias and tie rule as
  // a. The guide bit of weight -128 selects -Sa as ~Sa plus one in the Sb row. Inverted sign bits
  // add 2^(14+k) to row k and 2^21 to the Sb row, which the constant row takes back.
  tree_t       score_rows;
  logic [22:0] score_sum_s27;
  logic [22:0] score_carry_s27;
  logic [22:0] score_total;
  logic        score_tie;
  logic        score_fits;

  always_comb begin
    logic [14:0] sum_a_negated;

    sum_a_negated = ~sum_a_s26;
    score_rows = '0;
    for (int position = 0; position < 7; position++) begin
      score_rows[position] = TREE_WIDTH'({~(centred_guide_s26[position] & sum_a_s26[14]),
                                          {14{centred_guide_s26[position]}} & sum_a_s26[13:0]}) << position;
    end
    score_rows[7] = TREE_WIDTH'({~(centred_guide_s26[7] & sum_a_negated[14]),
                                 {14{centred_guide_s26[7]}} & sum_a_negated[13:0]}) << 7;
    score_rows[8] = TREE_WIDTH'({~sum_b_s26[13], sum_b_s26[12:0], centred_guide_s26[7], 7'b0000100});
    score_rows[9] = TREE_WIDTH'(23'((1 << 23) - ((1 << 22) - (1 << 14)) - (1 << 21)));
  end

  always_ff @(posedge gated_clk) begin
    score_sum_s27 <= 23'(reduce_rows(score_rows, 10, 1'b0));
    score_carry_s27 <= 23'(reduce_rows(score_rows, 10, 1'b1));
  end

  assign score_total = score_sum_s27 + score_carry_s27;
  assign score_tie = (score_total[2:0] == 3'd0);
  assign score_fits = (score_total[22:18] == '0) || (score_total[22:18] == '1);

  always_ff @(posedge gated_clk) begin
    if (score_fits) begin
      score_s28 <= $signed({score_total[18:4], score_total[3] & ~score_tie});
    end else begin
      score_s28 <= score_total[22] ? -16'sd32768 : 16'sd32767;
    end
  end

endmodule
