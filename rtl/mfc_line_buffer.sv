// Line buffer access for both passes: read, history words and write-back.
module mfc_line_buffer #(
  parameter int LANES = 6
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    reset_active,
  input  logic                    stage_enable,
  input  logic                    stall_first,        // region 0 copy
  input  logic                    stall_low,          // region 1 copy
  input  logic                    stall_high,         // region 2 copy

  input  logic [7:0]              guide_s1,
  input  logic                    pixel_valid_s1,
  input  logic [6:0]              column_s1,
  input  logic                    pixel_valid_s2,
  input  logic [6:0]              column_s2,
  input  logic [4*LANES-1:0]      cost_s2,
  output logic [16*LANES-1:0]     cost_history_s2,
  output logic [39:0]             guide_column_s2,

  input  logic                    pass2_access_s23,
  input  logic                    pass2_bank_s23,
  input  logic [5:0]              pass2_address_s23,
  input  logic                    pass2_access_s24,
  input  logic                    pass2_bank_s24,
  input  logic [5:0]              pass2_address_s24,
  input  logic [10*LANES-1:0]     a_s24,
  input  logic [10*LANES-1:0]     b_s24,
  output logic [80*LANES-1:0]     ab_history_s24,

  output logic [1:0]              fp_ce,              // by bank, 0 even and 1 odd
  output logic [1:0]              fp_we,
  output logic [1:0][5:0]         fp_address,
  output logic [1:0][255:0]       fp_write_data,
  input  logic [1:0][255:0]       fp_read_data,
  output logic [1:0]              sp_lo_ce,
  output logic [1:0]              sp_lo_we,
  output logic [1:0][5:0]         sp_lo_address,
  output logic [1:0][255:0]       sp_lo_write_data,
  input  logic [1:0][255:0]       sp_lo_read_data,
  output logic [1:0]              sp_hi_ce,
  output logic [1:0]              sp_hi_we,
  output logic [1:0][5:0]         sp_hi_address,
  output logic [1:0][255:0]       sp_hi_write_data,
  input  logic [1:0][255:0]       sp_hi_read_data
);

  // STAGE 2 GUIDE
  logic       guide_clk;
  logic [7:0] guide_s2;

  mfc_clock_gate u_guide_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (guide_clk)
  );

  always_ff @(posedge guide_clk) begin
    guide_s2 <= guide_s1;
  end

  // FIRST PASS ACCESS
  // Each bank reads in stage 1 and writes the same word back in stage 2. The write word is the
  // bank's own read data shifted by one row, so it needs no bank multiplexer.
  logic [1:0]  fp_read;
  logic [1:0]  fp_write;
  logic [31:0] fp_new_row;

  assign fp_new_row = {24'(cost_s2), guide_s2};

  for (genvar bank = 0; bank < 2; bank++) begin : gen_fp_bank
    assign fp_read[bank] = pixel_valid_s1 & (column_s1[0] == 1'(bank));
    assign fp_write[bank] = pixel_valid_s2 & (column_s2[0] == 1'(bank));
    assign fp_ce[bank] = (fp_read[bank] | fp_write[bank]) & !stall_first;
    assign fp_we[bank] = fp_write[bank];
    assign fp_address[bank] = fp_write[bank] ? column_s2[6:1] : column_s1[6:1];
    assign fp_write_data[bank] = {128'd0, fp_new_row, fp_read_data[bank][127:32]};
  end

  // FIRST PASS HISTORY
  logic [127:0] fp_word;

  assign fp_word = column_s2[0] ? fp_read_data[1][127:0] : fp_read_data[0][127:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < 4; row++) begin
        cost_history_s2[16*lane + 4*row +: 4] = fp_word[32*row + 8 + 4*lane +: 4];
      end
    end
    for (int row = 0; row < 4; row++) begin
      guide_column_s2[8*row +: 8] = fp_word[32*row +: 8];
    end
    guide_column_s2[39:32] = guide_s2;
  end

  // SECOND PASS ACCESS
  // Lanes 0 to 2 use the low pair of macros and lanes 3 to 5 the high pair. Fields of lanes
  // at or above LANES are written as zero.
  logic [1:0]   sp_read;
  logic [1:0]   sp_write;
  logic [119:0] sp_new_rows;

  always_comb begin
    sp_new_rows = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sp_new_rows[20*lane +: 20] = {b_s24[10*lane +: 10], a_s24[10*lane +: 10]};
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : gen_sp_bank
    assign sp_read[bank] = pass2_access_s23 & (pass2_bank_s23 == 1'(bank));
    assign sp_write[bank] = pass2_access_s24 & (pass2_bank_s24 == 1'(bank));
    assign sp_lo_ce[bank] = (sp_read[bank] | sp_write[bank]) & !stall_low;
    assign sp_hi_ce[bank] = (sp_read[bank] | sp_write[bank]) & !stall_high;
    assign sp_lo_we[bank] = sp_write[bank];
    assign sp_hi_we[bank] = sp_write[bank];
    assign sp_lo_address[bank] = sp_write[bank] ? pass2_address_s24 : pass2_address_s23;
    assign sp_hi_address[bank] = sp_write[bank] ? pass2_address_s24 : pass2_address_s23;
    assign sp_lo_write_data[bank] = {16'd0, sp_new_rows[59:0], sp_lo_read_data[bank][239:60]};
    assign sp_hi_write_data[bank] = {16'd0, sp_new_rows[119:60], sp_hi_read_data[bank][239:60]};
  end

  // SECOND PASS HISTORY
  logic [239:0] sp_lo_word;
  logic [239:0] sp_hi_word;
  logic [479:0] sp_words;

  assign sp_lo_word = pass2_bank_s24 ? sp_lo_read_data[1][239:0] : sp_lo_read_data[0][239:0];
  assign sp_hi_word = pass2_bank_s24 ? sp_hi_read_data[1][239:0] : sp_hi_read_data[0][239:0];
  assign sp_words = {sp_hi_word, sp_lo_word};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < 4; row++) begin
        ab_history_s24[80*lane + 20*row +: 20] = sp_words[240*(lane / 3) + 60*row + 20*(lane % 3) +: 20];
      end
    end
  end

  // BANK RULE
  // Valid slots one stage apart hold consecutive pixels, and with an even width their columns
  // differ in parity, so a bank never sees a read and a write in one cycle.
  always @(posedge clk) begin
    if (!reset_active) begin
      for (int bank = 0; bank < 2; bank++) begin
        assert (!(fp_read[bank] && fp_write[bank]))
          else $error("first-pass bank %0d read and written in one cycle", bank);
        assert (!(sp_read[bank] && sp_write[bank]))
          else $error("second-pass bank %0d read and written in one cycle", bank);
      end
    end
  end

endmodule
