// Reset and ready port registers, stripe configuration, counters and the fields that travel with each slot.
module mfc_control #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             out_ready,
  input  logic             scan_en,

  input  logic             beat_valid_s1,
  input  logic             beat_user_s1,
  input  logic [45:0]      beat_config_s1,

  output logic             reset_active,
  output logic [3:0]       stall,           // by region, as ready_copy
  output logic [3:0]       stage_enable,

  output logic             pixel_valid_s1,
  output logic [6:0]       column_s1,
  output logic             pixel_valid_s2,
  output logic [6:0]       column_s2,
  output logic             pass1_valid_s5,
  output logic             pass1_clear_s5,
  output logic             pass1_no_leave_s5,
  output logic [15:0]      epsilon_s6,
  output logic             pass2_access_s23,
  output logic             pass2_bank_s23,
  output logic [5:0]       pass2_address_s23,
  output logic             pass2_access_s24,
  output logic             pass2_bank_s24,
  output logic [5:0]       pass2_address_s24,
  output logic             pass2_valid_s25,
  output logic             pass2_clear_s25,
  output logic             pass2_no_leave_s25,
  output logic [LANES-1:0] mask_s28,
  output logic             result_valid_s30,
  output logic             end_of_stripe_s30
);

  // PORT REGISTERS
  // Region 0 is ingress, control and the first pass, 1 lanes 0 to 2, 2 lanes 3 to 5,
  // 3 guide statistics, argmin and egress.
  logic [3:0] ready_copy;

  always_ff @(posedge clk) begin
    reset_active <= !rst_n;
  end

  // Each region's stall tree starts at its own copy, so keep stops synthesis from merging them.
  for (genvar region = 0; region < 4; region++) begin : gen_ready_copy
    (* keep *)
    always_ff @(posedge clk) begin
      ready_copy[region] <= out_ready;
    end
  end

  assign stall = ~ready_copy;
  assign stage_enable = ready_copy | {4{reset_active}};

  // CLOCK GATES
  logic front_clk;
  logic back_clk;
  logic pending_clk;
  logic current_clk;
  logic pending_enable;
  logic current_enable;

  mfc_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (stage_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  mfc_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (stage_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  mfc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  mfc_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_enable),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  // STAGE 1 DECODE
  logic             pending_valid;
  logic             current_valid;
  logic             at_stripe_start;
  logic             config_beat_s1;
  logic             take_pending;
  logic [6:0]       column;
  logic [15:0]      row;
  logic             row_end;
  logic             stripe_end;

  assign config_beat_s1 = beat_valid_s1 & beat_user_s1;
  assign pixel_valid_s1 = beat_valid_s1 & !beat_user_s1 & (pending_valid | current_valid);
  assign take_pending = pixel_valid_s1 & at_stripe_start & pending_valid;
  assign pending_enable = config_beat_s1 & ready_copy[0];
  assign current_enable = take_pending & ready_copy[0];
  assign column_s1 = column;

  // CONFIGURATION LEGALISATION
  logic [15:0]      config_epsilon;
  logic [15:0]      config_rows;
  logic [7:0]       even_width;
  logic [15:0]      legal_epsilon;
  logic [6:0]       legal_last_column;
  logic [15:0]      legal_last_row;
  logic [LANES-1:0] legal_mask;

  assign config_epsilon = beat_config_s1[15:0];
  assign config_rows = beat_config_s1[39:24];
  assign even_width = beat_config_s1[23:16] & 8'hfe;
  assign legal_mask = beat_config_s1[40 +: LANES];

  if (LANES < 6) begin : gen_unused_mask
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5-LANES:0] unused_mask;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_mask = beat_config_s1[45:40+LANES];
  end

  always_comb begin
    if (config_epsilon == 16'd0) begin
      legal_epsilon = 16'd1;
    end else begin
      legal_epsilon = config_epsilon;
    end

    if (even_width < 8'd10) begin
      legal_last_column = 7'd9;
    end else if (even_width > 8'd128) begin
      legal_last_column = 7'd127;
    end else begin
      legal_last_column = 7'(even_width - 8'd1);
    end

    if (config_rows < 16'd9) begin
      legal_last_row = 16'd8;
    end else begin
      legal_last_row = config_rows - 16'd1;
    end
  end

  // PENDING AND CURRENT CONFIGURATION
  logic [15:0]      pending_epsilon;
  logic [6:0]       pending_last_column;
  logic [15:0]      pending_last_row;
  logic [LANES-1:0] pending_mask;
  logic [15:0]      current_epsilon;
  logic [6:0]       current_last_column;
  logic [15:0]      current_last_row;
  logic [LANES-1:0] current_mask;

  always_ff @(posedge pending_clk) begin
    pending_epsilon <= legal_epsilon;
    pending_last_column <= legal_last_column;
    pending_last_row <= legal_last_row;
    pending_mask <= legal_mask;
  end

  always_ff @(posedge current_clk) begin
    current_epsilon <= pending_epsilon;
    current_last_column <= pending_last_column;
    current_last_row <= pending_last_row;
    current_mask <= pending_mask;
  end

  always_ff @(posedge front_clk) begin
    if (reset_active) begin
      pending_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (config_beat_s1) begin
        pending_valid <= 1'b1;
      end else if (take_pending) begin
        pending_valid <= 1'b0;
      end
      if (take_pending) begin
        current_valid <= 1'b1;
      end
    end
  end

  // COUNTERS
  // The first pixel of a stripe never ends a row, and the configuration it takes is not loaded yet.
  assign row_end = !at_stripe_start & (column == current_last_column);
  assign stripe_end = row_end & (row == current_last_row);

  always_ff @(posedge front_clk) begin
    if (reset_active) begin
      column <= 7'd0;
      row <= 16'd0;
      at_stripe_start <= 1'b1;
    end else if (pixel_valid_s1) begin
      if (row_end) begin
        column <= 7'd0;
      end else begin
        column <= column + 7'd1;
      end
      if (stripe_end) begin
        row <= 16'd0;
      end else if (row_end) begin
        row <= row + 16'd1;
      end
      at_stripe_start <= stripe_end;
    end
  end

  // SLOT FIELDS
  logic             first_column_s1;
  logic             early_column_s1;
  logic             result_s1;
  logic [15:0]      epsilon_s1;
  logic [LANES-1:0] mask_s1;

  assign first_column_s1 = column == 7'd0;
  assign early_column_s1 = column < 7'd5;
  assign result_s1 = pixel_valid_s1 & (row[15:3] != 13'd0) & (column[6:3] != 4'd0);

  // The first pixel of a stripe carries the settings of the stripe before, which no result sees,
  // because that pixel completes no window.
  assign epsilon_s1 = current_epsilon;
  assign mask_s1 = current_mask;

  // STAGES 2 TO 6
  // Indices are stage numbers.
  logic [6:2]       front_valid;
  logic [6:2]       front_first;
  logic [5:2]       front_early;
  logic [6:2]       front_result;
  logic [6:2]       front_end;
  logic [15:0]      front_epsilon [2:6];
  logic [LANES-1:0] front_mask [2:6];

  always_ff @(posedge front_clk) begin
    if (reset_active) begin
      front_valid <= '0;
      front_result <= '0;
    end else begin
      front_valid <= {front_valid[5:2], pixel_valid_s1};
      front_result <= {front_result[5:2], result_s1};
    end
    column_s2 <= column;
    front_first <= {front_first[5:2], first_column_s1};
    front_early <= {front_early[4:2], early_column_s1};
    front_end <= {front_end[5:2], stripe_end};
    front_epsilon[2] <= epsilon_s1;
    front_mask[2] <= mask_s1;
    for (int stage = 3; stage <= 6; stage++) begin
      front_epsilon[stage] <= front_epsilon[stage - 1];
      front_mask[stage] <= front_mask[stage - 1];
    end
  end

  assign pixel_valid_s2 = front_valid[2];
  assign pass1_valid_s5 = front_valid[5];
  assign pass1_clear_s5 = front_first[5];
  assign pass1_no_leave_s5 = front_early[5];
  assign epsilon_s6 = front_epsilon[6];

  // STAGES 7 TO 30
  logic [22:7]      back_valid;
  logic [22:7]      back_first;
  logic [30:7]      back_result;
  logic [30:7]      back_end;
  logic [LANES-1:0] back_mask [7:28];

  always_ff @(posedge back_clk) begin
    if (reset_active) begin
      back_valid <= '0;
      back_result <= '0;
    end else begin
      back_valid <= {back_valid[21:7], front_valid[6]};
      back_result <= {back_result[29:7], front_result[6]};
    end
    back_first <= {back_first[21:7], front_first[6]};
    back_end <= {back_end[29:7], front_end[6]};
    back_mask[7] <= front_mask[6];
    for (int stage = 8; stage <= 28; stage++) begin
      back_mask[stage] <= back_mask[stage - 1];
    end
  end

  assign mask_s28 = back_mask[28];
  assign result_valid_s30 = back_result[30];
  assign end_of_stripe_s30 = back_end[30];

  // SECOND PASS COLUMN
  // Rebuilt from the column-0 flag at stage 23, so the column number need not travel 22 stages.
  logic [6:0] pass2_column;
  logic [6:0] next_column;
  logic       pass2_clear_s23;
  logic       pass2_no_leave_s23;
  logic       pass2_clear_s24;
  logic       pass2_no_leave_s24;

  assign next_column = back_first[22] ? 7'd0 : pass2_column + 7'd1;

  always_ff @(posedge back_clk) begin
    if (reset_active) begin
      pass2_column <= 7'd0;
      pass2_access_s23 <= 1'b0;
      pass2_access_s24 <= 1'b0;
      pass2_valid_s25 <= 1'b0;
    end else begin
      if (back_valid[22]) begin
        pass2_column <= next_column;
      end
      pass2_access_s23 <= back_valid[22] & (next_column >= 7'd2);
      pass2_access_s24 <= pass2_access_s23;
      pass2_valid_s25 <= pass2_access_s24;
    end
    pass2_bank_s23 <= next_column[0];
    pass2_address_s23 <= next_column[6:1] - 6'd1;
    pass2_clear_s23 <= next_column == 7'd2;
    pass2_no_leave_s23 <= next_column < 7'd7;
    pass2_bank_s24 <= pass2_bank_s23;
    pass2_address_s24 <= pass2_address_s23;
    pass2_clear_s24 <= pass2_clear_s23;
    pass2_no_leave_s24 <= pass2_no_leave_s23;
    pass2_clear_s25 <= pass2_clear_s24;
    pass2_no_leave_s25 <= pass2_no_leave_s24;
  end

endmodule
