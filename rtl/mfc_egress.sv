// Egress result register and output valid bit.
module mfc_egress (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        reset_active,
  input  logic        stall,
  input  logic        result_valid_s30,
  input  logic        end_of_stripe_s30,
  input  logic [2:0]  index_s30,
  input  logic [15:0] score_s30,
  output logic [31:0] out_data,
  output logic        out_valid
);

  logic        load;
  logic        result_clk;
  logic        result_end;
  logic [2:0]  result_index;
  logic [15:0] result_score;

  assign load = !stall & result_valid_s30;

  // OUTPUT VALID
  // The rst_n port term drops out_valid in the first cycle of the internal reset. During a reset
  // of one cycle stage 30 is still valid, and the reset_active term keeps that result in.
  always_ff @(posedge clk) begin
    out_valid <= load & rst_n & !reset_active;
  end

  // RESULT REGISTER
  mfc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_end <= end_of_stripe_s30;
    result_index <= index_s30;
    result_score <= score_s30;
  end

  assign out_data = {12'd0, result_end, result_index, result_score};

endmodule
