// Rounded reciprocal of the variance term by radix-2 SRT division with a carry-save remainder.
module mfc_reciprocal #(
  parameter int SIDE_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  stage_enable,
  input  logic                  scan_en,
  input  logic [25:0]           divisor,   // never zero
  input  logic [SIDE_WIDTH-1:0] side_in,
  output logic [15:0]           mantissa,  // 1/divisor is about mantissa 2^-(15+shift)
  output logic [4:0]            shift,
  output logic [SIDE_WIDTH-1:0] side_out
);

  localparam int STEPS = 8;  // stages of two quotient digits each

  typedef struct packed {
    logic [28:0] sum;
    logic [28:0] carry;
  } remainder_t;

  // Quotient digit in {-1, 0, 1}. The doubled remainder is estimated from the top four bits of its
  // carry-save halves, in steps of half the divisor scale. With the remainder within plus or minus
  // the divisor the estimate lies in -5/2 to 3/2, and 0 or more selects 1, -1/2 selects 0 and the
  // rest select -1.
  function automatic logic [1:0] select_digit(input remainder_t remainder);
    logic [3:0] estimate;

    estimate = remainder.sum[27:24] + remainder.carry[27:24];
    return {~estimate[3], estimate[3] & (estimate != 4'b1111)};
  endfunction

  // Doubled remainder minus the digit times the divisor, in carry-save form. The one that completes
  // the negated divisor enters as the free low bit of the carry row.
  function automatic remainder_t next_remainder(input remainder_t remainder, input logic [24:0] fraction, input logic [1:0] digit);
    logic [28:0] divisor_term;
    logic [28:0] twice_sum;
    logic [28:0] twice_carry;
    remainder_t  next;

    divisor_term = 29'b0;
    if (digit[1]) begin
      divisor_term = ~{4'b0001, fraction};
    end
    if (digit[0]) begin
      divisor_term = {4'b0001, fraction};
    end

    twice_sum = {remainder.sum[27:0], 1'b0};
    twice_carry = {remainder.carry[27:0], 1'b0};
    next.sum = twice_sum ^ twice_carry ^ divisor_term;
    next.carry = {(twice_sum[27:0] & twice_carry[27:0])
                  | (twice_sum[27:0] & divisor_term[27:0])
                  | (twice_carry[27:0] & divisor_term[27:0]), digit[1]};
    return next;
  endfunction

  logic gated_clk;

  mfc_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (stage_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // NORMALISATION
  logic [4:0]  leading_zeros;
  logic [25:0] shifted_16;
  logic [25:0] shifted_8;
  logic [25:0] shifted_4;
  logic [25:0] shifted_2;

  assign leading_zeros[4] = (divisor[25:10] == '0);
  assign shifted_16 = leading_zeros[4] ? {divisor[9:0], 16'b0} : divisor;
  assign leading_zeros[3] = (shifted_16[25:18] == '0);
  assign shifted_8 = leading_zeros[3] ? {shifted_16[17:0], 8'b0} : shifted_16;
  assign leading_zeros[2] = (shifted_8[25:22] == '0);
  assign shifted_4 = leading_zeros[2] ? {shifted_8[21:0], 4'b0} : shifted_8;
  assign leading_zeros[1] = (shifted_4[25:24] == '0);
  assign shifted_2 = leading_zeros[1] ? {shifted_4[23:0], 2'b0} : shifted_4;
  assign leading_zeros[0] = ~shifted_2[25];

  // Normalisation registers. The fraction is the normalised divisor without its leading one.
  logic [24:0]           fraction_start;
  logic [4:0]            exponent_start;
  logic [SIDE_WIDTH-1:0] side_start;

  always_ff @(posedge gated_clk) begin
    fraction_start <= leading_zeros[0] ? {shifted_2[23:0], 1'b0} : shifted_2[24:0];
    exponent_start <= 5'd25 - leading_zeros;
    side_start <= side_in;
  end

  // DIVISION
  // The first digit is always one, so the first remainder is 2^26 minus the normalised divisor.
  // The quotient is also kept less one unit, so that a digit of -1 never propagates a borrow.
  for (genvar step = 1; step <= STEPS; step++) begin : g_step
    remainder_t            remainder_before;
    logic [2*step-2:0]     quotient_before;
    logic [2*step-2:0]     quotient_minus_before;
    logic [24:0]           fraction_before;
    logic [4:0]            exponent_before;
    logic [SIDE_WIDTH-1:0] side_before;
    logic [1:0]            digit_high;
    remainder_t            remainder_mid;
    logic [2*step-1:0]     quotient_mid;
    logic [2*step-1:0]     quotient_minus_mid;
    logic [1:0]            digit_low;

    remainder_t            remainder;
    logic [2*step:0]       quotient;
    logic [4:0]            exponent;
    logic [SIDE_WIDTH-1:0] side;

    if (step == 1) begin : g_first
      assign remainder_before.sum = {4'b0000, ~fraction_start};
      assign remainder_before.carry = 29'd1;
      assign quotient_before = 1'b1;
      assign quotient_minus_before = 1'b0;
      assign fraction_before = fraction_start;
      assign exponent_before = exponent_start;
      assign side_before = side_start;
    end else begin : g_next
      assign remainder_before = g_step[step - 1].remainder;
      assign quotient_before = g_step[step - 1].quotient;
      assign quotient_minus_before = g_step[step - 1].g_carry_on.quotient_minus;
      assign fraction_before = g_step[step - 1].g_carry_on.fraction;
      assign exponent_before = g_step[step - 1].exponent;
      assign side_before = g_step[step - 1].side;
    end

    assign digit_high = select_digit(remainder_before);
    assign remainder_mid = next_remainder(remainder_before, fraction_before, digit_high);
    assign quotient_mid = digit_high[0] ? {quotient_minus_before, 1'b1} : {quotient_before, digit_high[1]};
    assign quotient_minus_mid = digit_high[1] ? {quotient_before, 1'b0} : {quotient_minus_before, ~digit_high[0]};
    assign digit_low = select_digit(remainder_mid);

    always_ff @(posedge gated_clk) begin
      remainder <= next_remainder(remainder_mid, fraction_before, digit_low);
      quotient <= digit_low[0] ? {quotient_minus_mid, 1'b1} : {quotient_mid, digit_low[1]};
      exponent <= exponent_before;
      side <= side_before;
    end

    if (step < STEPS) begin : g_carry_on
      logic [2*step:0] quotient_minus;
      logic [24:0]     fraction;

      always_ff @(posedge gated_clk) begin
        quotient_minus <= digit_low[1] ? {quotient_mid, 1'b0} : {quotient_minus_mid, ~digit_low[0]};
        fraction <= fraction_before;
      end
    end
  end

  // ROUNDING
  // The floor of 2^42 over the normalised divisor is the quotient, or one less when the final
  // remainder is negative, and rounding it by its last bit gives the mantissa. Both cases reduce
  // to one increment. A tie would need the divisor to divide 2^42, which leaves only powers of
  // two. For those the remainder ends equal to the divisor and the quotient one short, and the
  // rounding carry below still gives the exact result.
  logic        remainder_negative;
  logic        round_up;
  logic [16:0] rounded;

  assign remainder_negative = $signed(g_step[STEPS].remainder.sum + g_step[STEPS].remainder.carry) < 0;
  assign round_up = g_step[STEPS].quotient[0] & ~remainder_negative;
  assign rounded = {1'b0, g_step[STEPS].quotient[16:1]} + 17'(round_up);

  // A carry out of the rounding leaves the low bits zero, so it becomes the leading one.
  always_ff @(posedge gated_clk) begin
    mantissa <= {rounded[16] | rounded[15], rounded[14:0]};
    shift <= rounded[16] ? g_step[STEPS].exponent : g_step[STEPS].exponent + 5'd1;
    side_out <= g_step[STEPS].side;
  end

endmodule
