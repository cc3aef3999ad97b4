// Ingress port registers, one-entry skid register and the ready register.
module mfc_ingress (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         reset_active,
  input  logic         stall,
  input  logic         stage_enable,
  input  logic [175:0] in_tdata,
  input  logic         in_tuser,
  input  logic         in_tvalid,
  output logic         in_tready,
  output logic         beat_valid_s1,
  output logic         beat_user_s1,
  output logic [175:0] beat_data_s1
);

  logic         transfer;
  logic         skid_valid;
  logic         skid_user;
  logic [175:0] skid_data;
  logic         skid_enable;
  logic         skid_clk;
  logic         beat_clk;

  assign transfer = in_tvalid & in_tready;

  // READY AND VALID BITS
  always_ff @(posedge clk) begin
    in_tready <= !stall & rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      skid_valid <= 1'b0;
      beat_valid_s1 <= 1'b0;
    end else if (stall) begin
      skid_valid <= skid_valid | transfer;
    end else begin
      skid_valid <= 1'b0;
      beat_valid_s1 <= skid_valid | transfer;
    end
  end

  // SKID REGISTER
  // A beat can arrive while stalled only in the first stall cycle, when in_tready is still high.
  assign skid_enable = stall & in_tready;

  mfc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_user <= in_tuser;
    skid_data <= in_tdata;
  end

  // STAGE 1 BEAT
  mfc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (skid_valid) begin
      beat_user_s1 <= skid_user;
      beat_data_s1 <= skid_data;
    end else begin
      beat_user_s1 <= in_tuser;
      beat_data_s1 <= in_tdata;
    end
  end

endmodule
