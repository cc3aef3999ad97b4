// Motion-field cleanup filter, a guided cost-volume filter over candidate lanes.
module mfc #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] in_tdata,
  input  logic         in_tuser,
  input  logic         in_tvalid,
  output logic         in_tready,
  output logic [31:0]  out_data,
  output logic         out_valid,
  input  logic         out_ready,
  input  logic [7:0]   scan_in,
  input  logic         scan_en,
  output logic [7:0]   scan_out
);

  localparam int LANE_BROADCAST_W = 54;

  // Scan chains are stitched after placement, so the scan ports are only placeholders here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   unused_scan_in;
  logic [79:0]  unused_tdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_in = scan_in;
  assign unused_tdata = in_tdata[255:176];
  assign scan_out = 8'd0;

  // CONTROL
  logic                        reset_active;
  logic [3:0]                  stall;
  logic [3:0]                  stage_enable;
  logic                        beat_valid_s1;
  logic                        beat_user_s1;
  logic [175:0]                beat_data_s1;
  logic                        pixel_valid_s1;
  logic [6:0]                  column_s1;
  logic                        pixel_valid_s2;
  logic [6:0]                  column_s2;
  logic                        pass1_valid_s5;
  logic                        pass1_clear_s5;
  logic                        pass1_no_leave_s5;
  logic [15:0]                 epsilon_s6;
  logic                        pass2_access_s23;
  logic                        pass2_bank_s23;
  logic [5:0]                  pass2_address_s23;
  logic                        pass2_access_s24;
  logic                        pass2_bank_s24;
  logic [5:0]                  pass2_address_s24;
  logic                        pass2_valid_s25;
  logic                        pass2_clear_s25;
  logic                        pass2_no_leave_s25;
  logic [LANES-1:0]            mask_s28;
  logic                        result_valid_s30;
  logic                        end_of_stripe_s30;

  // References of candidates at or above LANES are never read, so synthesis drops their port registers.
  if (LANES < 6) begin : gen_unused_references
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24*(6-LANES)-1:0] unused_references;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_references = beat_data_s1[175:32+24*LANES];
  end

  mfc_control #(
    .LANES (LANES)
  ) u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .out_ready          (out_ready),
    .scan_en            (scan_en),
    .beat_valid_s1      (beat_valid_s1),
    .beat_user_s1       (beat_user_s1),
    .beat_config_s1     (beat_data_s1[45:0]),
    .reset_active       (reset_active),
    .stall              (stall),
    .stage_enable       (stage_enable),
    .pixel_valid_s1     (pixel_valid_s1),
    .column_s1          (column_s1),
    .pixel_valid_s2     (pixel_valid_s2),
    .column_s2          (column_s2),
    .pass1_valid_s5     (pass1_valid_s5),
    .pass1_clear_s5     (pass1_clear_s5),
    .pass1_no_leave_s5  (pass1_no_leave_s5),
    .epsilon_s6         (epsilon_s6),
    .pass2_access_s23   (pass2_access_s23),
    .pass2_bank_s23     (pass2_bank_s23),
    .pass2_address_s23  (pass2_address_s23),
    .pass2_access_s24   (pass2_access_s24),
    .pass2_bank_s24     (pass2_bank_s24),
    .pass2_address_s24  (pass2_address_s24),
    .pass2_valid_s25    (pass2_valid_s25),
    .pass2_clear_s25    (pass2_clear_s25),
    .pass2_no_leave_s25 (pass2_no_leave_s25),
    .mask_s28           (mask_s28),
    .result_valid_s30   (result_valid_s30),
    .end_of_stripe_s30  (end_of_stripe_s30)
  );

  // INGRESS
  mfc_ingress u_ingress (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .reset_active  (reset_active),
    .stall         (stall[0]),
    .stage_enable  (stage_enable[0]),
    .in_tdata      (in_tdata[175:0]),
    .in_tuser      (in_tuser),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .beat_valid_s1 (beat_valid_s1),
    .beat_user_s1  (beat_user_s1),
    .beat_data_s1  (beat_data_s1)
  );

  // LANES
  // Lanes 0 to 2 take region 1's stage enable and lanes 3 to 5 region 2's.
  logic [LANE_BROADCAST_W-1:0] broadcast;
  logic [4*LANES-1:0]          cost_s2;
  logic [16*LANES-1:0]         cost_history_s2;
  logic [39:0]                 guide_column_s2;
  logic [10*LANES-1:0]         a_s24;
  logic [10*LANES-1:0]         b_s24;
  logic [80*LANES-1:0]         ab_history_s24;
  logic [16*LANES-1:0]         score_s28;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    mfc_lane u_lane (
      .clk                (clk),
      .stage_enable       (stage_enable[lane < 3 ? 1 : 2]),
      .scan_en            (scan_en),
      .census_s1          (beat_data_s1[31:8]),
      .reference_s1       (beat_data_s1[32 + 24*lane +: 24]),
      .cost_s2            (cost_s2[4*lane +: 4]),
      .cost_history_s2    (cost_history_s2[16*lane +: 16]),
      .guide_column_s2    (guide_column_s2),
      .pass1_valid_s5     (pass1_valid_s5),
      .pass1_clear_s5     (pass1_clear_s5),
      .pass1_no_leave_s5  (pass1_no_leave_s5),
      .broadcast          (broadcast),
      .a_s24              (a_s24[10*lane +: 10]),
      .b_s24              (b_s24[10*lane +: 10]),
      .ab_history_s24     (ab_history_s24[80*lane +: 80]),
      .pass2_valid_s25    (pass2_valid_s25),
      .pass2_clear_s25    (pass2_clear_s25),
      .pass2_no_leave_s25 (pass2_no_leave_s25),
      .score_s28          (score_s28[16*lane +: 16])
    );
  end

  // GUIDE STATISTICS
  mfc_guide_stats u_guide_stats (
    .clk               (clk),
    .stage_enable      (stage_enable[3]),
    .scan_en           (scan_en),
    .guide_column_s2   (guide_column_s2),
    .pixel_valid_s2    (pixel_valid_s2),
    .pass1_valid_s5    (pass1_valid_s5),
    .pass1_clear_s5    (pass1_clear_s5),
    .pass1_no_leave_s5 (pass1_no_leave_s5),
    .epsilon_s6        (epsilon_s6),
    .broadcast         (broadcast)
  );

  // LINE BUFFERS
  logic [1:0]        fp_ce;
  logic [1:0]        fp_we;
  logic [1:0][5:0]   fp_address;
  logic [1:0][255:0] fp_write_data;
  logic [1:0][255:0] fp_read_data;
  logic [1:0]        sp_lo_ce;
  logic [1:0]        sp_lo_we;
  logic [1:0][5:0]   sp_lo_address;
  logic [1:0][255:0] sp_lo_write_data;
  logic [1:0][255:0] sp_lo_read_data;
  logic [1:0]        sp_hi_ce;
  logic [1:0]        sp_hi_we;
  logic [1:0][5:0]   sp_hi_address;
  logic [1:0][255:0] sp_hi_write_data;
  logic [1:0][255:0] sp_hi_read_data;

  mfc_line_buffer #(
    .LANES (LANES)
  ) u_line_buffer (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset_active      (reset_active),
    .stage_enable      (stage_enable[0]),
    .stall_first       (stall[0]),
    .stall_low         (stall[1]),
    .stall_high        (stall[2]),
    .guide_s1          (beat_data_s1[7:0]),
    .pixel_valid_s1    (pixel_valid_s1),
    .column_s1         (column_s1),
    .pixel_valid_s2    (pixel_valid_s2),
    .column_s2         (column_s2),
    .cost_s2           (cost_s2),
    .cost_history_s2   (cost_history_s2),
    .guide_column_s2   (guide_column_s2),
    .pass2_access_s23  (pass2_access_s23),
    .pass2_bank_s23    (pass2_bank_s23),
    .pass2_address_s23 (pass2_address_s23),
    .pass2_access_s24  (pass2_access_s24),
    .pass2_bank_s24    (pass2_bank_s24),
    .pass2_address_s24 (pass2_address_s24),
    .a_s24             (a_s24),
    .b_s24             (b_s24),
    .ab_history_s24    (ab_history_s24),
    .fp_ce             (fp_ce),
    .fp_we             (fp_we),
    .fp_address        (fp_address),
    .fp_write_data     (fp_write_data),
    .fp_read_data      (fp_read_data),
    .sp_lo_ce          (sp_lo_ce),
    .sp_lo_we          (sp_lo_we),
    .sp_lo_address     (sp_lo_address),
    .sp_lo_write_data  (sp_lo_write_data),
    .sp_lo_read_data   (sp_lo_read_data),
    .sp_hi_ce          (sp_hi_ce),
    .sp_hi_we          (sp_hi_we),
    .sp_hi_address     (sp_hi_address),
    .sp_hi_write_data  (sp_hi_write_data),
    .sp_hi_read_data   (sp_hi_read_data)
  );

  mfc_sram_64x256 u_fp_even (
    .clk        (clk),
    .ce         (fp_ce[0]),
    .we         (fp_we[0]),
    .address    (fp_address[0]),
    .write_data (fp_write_data[0]),
    .read_data  (fp_read_data[0])
  );

  mfc_sram_64x256 u_fp_odd (
    .clk        (clk),
    .ce         (fp_ce[1]),
    .we         (fp_we[1]),
    .address    (fp_address[1]),
    .write_data (fp_write_data[1]),
    .read_data  (fp_read_data[1])
  );

  mfc_sram_64x256 u_sp_lo_even (
    .clk        (clk),
    .ce         (sp_lo_ce[0]),
    .we         (sp_lo_we[0]),
    .address    (sp_lo_address[0]),
    .write_data (sp_lo_write_data[0]),
    .read_data  (sp_lo_read_data[0])
  );

  mfc_sram_64x256 u_sp_lo_odd (
    .clk        (clk),
    .ce         (sp_lo_ce[1]),
    .we         (sp_lo_we[1]),
    .address    (sp_lo_address[1]),
    .write_data (sp_lo_write_data[1]),
    .read_data  (sp_lo_read_data[1])
  );

  mfc_sram_64x256 u_sp_hi_even (
    .clk        (clk),
    .ce         (sp_hi_ce[0]),
    .we         (sp_hi_we[0]),
    .address    (sp_hi_address[0]),
    .write_data (sp_hi_write_data[0]),
    .read_data  (sp_hi_read_data[0])
  );

  mfc_sram_64x256 u_sp_hi_odd (
    .clk        (clk),
    .ce         (sp_hi_ce[1]),
    .we         (sp_hi_we[1]),
    .address    (sp_hi_address[1]),
    .write_data (sp_hi_write_data[1]),
    .read_data  (sp_hi_read_data[1])
  );

  // ARGMIN AND EGRESS
  logic [2:0]  index_s30;
  logic [15:0] score_s30;

  mfc_argmin #(
    .LANES (LANES)
  ) u_argmin (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[3]),
    .score_s28    (score_s28),
    .mask_s28     (mask_s28),
    .index_s30    (index_s30),
    .score_s30    (score_s30)
  );

  mfc_egress u_egress (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n             (rst_n),
    .reset_active      (reset_active),
    .stall             (stall[3]),
    .result_valid_s30  (result_valid_s30),
    .end_of_stripe_s30 (end_of_stripe_s30),
    .index_s30         (index_s30),
    .score_s30         (score_s30),
    .out_data          (out_data),
    .out_valid         (out_valid)
  );

endmodule
