// Guide box sums, variance reciprocal and the broadcast that every candidate lane shares.
module mfc_guide_stats #(
  localparam int LANE_BROADCAST_W = 54
) (
  input  logic                        clk,
  input  logic                        stage_enable,
  input  logic                        scan_en,
  input  logic [39:0]                 guide_column_s2,
  input  logic                        pixel_valid_s2,
  input  logic                        pass1_valid_s5,
  input  logic                        pass1_clear_s5,
  input  logic                        pass1_no_leave_s5,
  input  logic [15:0]                 epsilon_s6,
  output logic [LANE_BROADCAST_W-1:0] broadcast
);

  localparam int TREE_ROWS = 25;
  localparam int TREE_WIDTH = 26;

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

  // Tallest column of the bits of copies squares, each as cross products and diagonal bits
  function automatic int square_rows_needed(input int width, input int copies);
    int height [2 * TREE_WIDTH];
    int tallest;

    for (int bit_index = 0; bit_index < 2 * TREE_WIDTH; bit_index++) begin
      height[bit_index] = 0;
    end
    for (int i = 0; i < width; i++) begin
      height[2 * i]++;
      for (int j = i + 1; j < width; j++) begin
        height[i + j + 1]++;
      end
    end
    tallest = 0;
    for (int bit_index = 0; bit_index < 2 * TREE_WIDTH; bit_index++) begin
      if (height[bit_index] > tallest) begin
        tallest = height[bit_index];
      end
    end
    return copies * tallest;
  endfunction

  localparam int COLUMN_SQUARE_ROWS = square_rows_needed(8, 5);
  localparam int SUM_SQUARE_ROWS = square_rows_needed(13, 1);
  localparam int VARIANCE_ROWS = SUM_SQUARE_ROWS + 8;

  logic gated_clk;

  mfc_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (stage_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // OUTPUT PIXEL GUIDE
  // The oldest history row of the beat four columns back is the guide of the output pixel.
  logic [7:0] guide_history [0:3];
  logic [7:0] output_guide_s3;

  always_ff @(posedge gated_clk) begin
    if (pixel_valid_s2) begin
      guide_history[0] <= guide_column_s2[7:0];
      for (int entry = 1; entry < 4; entry++) begin
        guide_history[entry] <= guide_history[entry - 1];
      end
    end
    output_guide_s3 <= guide_history[3];
  end

  // COLUMN SUMS
  logic [39:0] guide_column_s3;
  tree_t       square_rows;
  logic [10:0] column_guide_s4;
  logic [18:0] column_square_sum_s4;
  logic [18:0] column_square_carry_s4;
  logic [10:0] column_guide_s5;
  logic [18:0] column_square_s5;

  always_ff @(posedge gated_clk) begin
    guide_column_s3 <= guide_column_s2;
  end

  // Squares as cross products and diagonal bits, packed by column
  always_comb begin
    int                              height [TREE_WIDTH];
    logic [TREE_ROWS*TREE_WIDTH-1:0] bits;

    bits = '0;
    for (int bit_index = 0; bit_index < TREE_WIDTH; bit_index++) begin
      height[bit_index] = 0;
    end
    for (int row = 0; row < 5; row++) begin
      for (int i = 0; i < 8; i++) begin
        bits[TREE_WIDTH * height[2 * i] + 2 * i] = guide_column_s3[8 * row + i];
        height[2 * i]++;
        for (int j = 0; j < 8; j++) begin
          if (j > i) begin
            bits[TREE_WIDTH * height[i + j + 1] + i + j + 1] = guide_column_s3[8 * row + i] & guide_column_s3[8 * row + j];
            height[i + j + 1]++;
          end
        end
      end
    end
    square_rows = bits;
  end

  always_ff @(posedge gated_clk) begin
    column_guide_s4 <= 11'(guide_column_s3[7:0]) + 11'(guide_column_s3[15:8]) + 11'(guide_column_s3[23:16])
                       + 11'(guide_column_s3[31:24]) + 11'(guide_column_s3[39:32]);
    column_square_sum_s4 <= 19'(reduce_rows(square_rows, COLUMN_SQUARE_ROWS, 1'b0));
    column_square_carry_s4 <= 19'(reduce_rows(square_rows, COLUMN_SQUARE_ROWS, 1'b1));
  end

  always_ff @(posedge gated_clk) begin
    column_guide_s5 <= column_guide_s4;
    column_square_s5 <= column_square_sum_s4 + column_square_carry_s4;
  end

  // RUNNING SUMS
  logic [10:0] leaving_guide  [0:4];
  logic [18:0] leaving_square [0:4];
  logic [12:0] sum_guide_s6;
  logic [20:0] sum_square_s6;

  always_ff @(posedge gated_clk) begin
    if (pass1_valid_s5) begin
      sum_guide_s6 <= (pass1_clear_s5 ? 13'd0 : sum_guide_s6) + 13'(column_guide_s5)
                      - (pass1_no_leave_s5 ? 13'd0 : 13'(leaving_guide[4]));
      sum_square_s6 <= (pass1_clear_s5 ? 21'd0 : sum_square_s6) + 21'(column_square_s5)
                       - (pass1_no_leave_s5 ? 21'd0 : 21'(leaving_square[4]));
      leaving_guide[0] <= column_guide_s5;
      leaving_square[0] <= column_square_s5;
      for (int column = 1; column < 5; column++) begin
        leaving_guide[column] <= leaving_guide[column - 1];
        leaving_square[column] <= leaving_square[column - 1];
      end
    end
  end

  // VARIANCE TERM
  // D = 25 S_II - S_I^2 + 625 epsilon, with 625 = 512 + 128 - 16 + 1. The square is negated row
  // by row, and the inversions leave one count per row in the constant row. For any window
  // 25 S_II - S_I^2 <= 156 x 255^2, so D stays below 2^26.
  tree_t       variance_rows;
  logic [25:0] variance_sum_s7;
  logic [25:0] variance_carry_s7;
  logic [25:0] divisor_s8;

  always_comb begin
    int                              height [TREE_WIDTH];
    logic [TREE_ROWS*TREE_WIDTH-1:0] bits;
    tree_t                           sum_square_rows;

    bits = '0;
    for (int bit_index = 0; bit_index < TREE_WIDTH; bit_index++) begin
      height[bit_index] = 0;
    end
    for (int i = 0; i < 13; i++) begin
      bits[TREE_WIDTH * height[2 * i] + 2 * i] = sum_guide_s6[i];
      height[2 * i]++;
      for (int j = 0; j < 13; j++) begin
        if (j > i) begin
          bits[TREE_WIDTH * height[i + j + 1] + i + j + 1] = sum_guide_s6[i] & sum_guide_s6[j];
          height[i + j + 1]++;
        end
      end
    end
    sum_square_rows = bits;

    variance_rows = '0;
    variance_rows[0] = 26'(sum_square_s6) << 4;
    variance_rows[1] = 26'(sum_square_s6) << 3;
    variance_rows[2] = 26'(sum_square_s6);
    variance_rows[3] = 26'(epsilon_s6) << 9;
    variance_rows[4] = 26'(epsilon_s6) << 7;
    variance_rows[5] = ~(26'(epsilon_s6) << 4);
    variance_rows[6] = 26'(epsilon_s6);
    for (int row = 0; row < SUM_SQUARE_ROWS; row++) begin
      variance_rows[7 + row] = ~sum_square_rows[row];
    end
    variance_rows[7 + SUM_SQUARE_ROWS] = 26'(SUM_SQUARE_ROWS + 1);
  end

  always_ff @(posedge gated_clk) begin
    variance_sum_s7 <= reduce_rows(variance_rows, VARIANCE_ROWS, 1'b0);
    variance_carry_s7 <= reduce_rows(variance_rows, VARIANCE_ROWS, 1'b1);
  end

  always_ff @(posedge gated_clk) begin
    divisor_s8 <= variance_sum_s7 + variance_carry_s7;
  end

  // GUIDE AND SUM DELAYS
  logic [7:0]  output_guide_delay [4:8];
  logic [7:0]  output_guide_late  [19:25];
  logic [12:0] sum_guide_delay    [7:20];

  always_ff @(posedge gated_clk) begin
    output_guide_delay[4] <= output_guide_s3;
    for (int stage = 5; stage <= 8; stage++) begin
      output_guide_delay[stage] <= output_guide_delay[stage - 1];
    end
    sum_guide_delay[7] <= sum_guide_s6;
    for (int stage = 8; stage <= 20; stage++) begin
      sum_guide_delay[stage] <= sum_guide_delay[stage - 1];
    end
  end

  // RECIPROCAL
  // Ten stages, 8 to 17, with the guide of the output pixel carried alongside
  /* verilator lint_off UNUSEDSIGNAL */
  logic        mantissa_lead_s18;  // always one, implied in the lanes
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] mantissa_s18;
  logic [4:0]  shift_s18;
  logic [7:0]  output_guide_s18;

  mfc_reciprocal #(
    .SIDE_WIDTH(8)
  ) u_reciprocal (
    .clk         (clk),
    .stage_enable(stage_enable),
    .scan_en     (scan_en),
    .divisor     (divisor_s8),
    .side_in     (output_guide_delay[8]),
    .mantissa    ({mantissa_lead_s18, mantissa_s18}),
    .shift       (shift_s18),
    .side_out    (output_guide_s18)
  );

  always_ff @(posedge gated_clk) begin
    output_guide_late[19] <= output_guide_s18;
    for (int stage = 20; stage <= 25; stage++) begin
      output_guide_late[stage] <= output_guide_late[stage - 1];
    end
  end

  // BROADCAST
  // Every field leaves a register in the stage where the lanes first use it. The leading one of
  // the mantissa is implied, and S_I and the guide are also sent centred on 128 per pixel.
  logic signed [12:0] centred_sum_s21;
  logic signed [7:0]  centred_guide_s26;

  always_ff @(posedge gated_clk) begin
    centred_sum_s21 <= $signed(sum_guide_delay[20] - 13'd3200);
    centred_guide_s26 <= $signed({~output_guide_late[25][7], output_guide_late[25][6:0]});
  end

  assign broadcast = {centred_guide_s26, centred_sum_s21, shift_s18, mantissa_s18, sum_guide_delay[16]};

endmodule
