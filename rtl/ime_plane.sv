// Partial plane, shapes across regions and the top minima

module ime_plane
  import ime_pkg::*;
#(
  parameter int SOURCE_ROWS = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  merge_out_t merge_out,
  input  logic       abort,
  input  logic       abort_sb,
  output plane_out_t plane_out
);

  localparam int MINIMA = minimum_count(SOURCE_ROWS);
  localparam int STAGES = 6;

  logic         stage_valid [STAGES+1];
  logic         stage_live [STAGES+1];
  candidate_t   stage_candidate [STAGES+1];
  logic         stage_clk [STAGES+1];
  logic [3:0]   stage_row [STAGES+1];
  logic         stage_right [STAGES+1];
  logic         snapshot_clk [5];
  logic [21:0]  slot_sum [MINIMA];
  logic         read_lo;
  logic         read_hi;
  logic         write_lo_early;
  logic         write_lo;
  logic         write_hi;
  logic [1:0]   read_bank;
  logic [1:0]   write_bank;
  logic [3:0]   data_select;
  logic [3:0]   lo_enable;
  logic [3:0]   lo_write;
  logic [3:0]   hi_enable;
  logic [3:0]   hi_write;
  logic [7:0]   bank_address [4];
  logic [255:0] lo_read_data [4];
  logic [255:0] hi_read_data [4];
  logic [255:0] lo_write_data;
  logic [255:0] hi_write_data;
  logic [255:0] lo_read;
  logic [255:0] hi_read;

  // Token pipeline, stage 0 being the merge output
  assign stage_valid[0] = merge_out.token.valid;
  assign stage_candidate[0] = merge_out.token.candidate;

  for (genvar s = 0; s <= STAGES; s++) begin : g_live
    assign stage_live[s] = stage_valid[s] && !(abort && abort_sb == stage_candidate[s].sb);
    assign stage_row[s] = region_row(SOURCE_ROWS, stage_candidate[s].region);
    assign stage_right[s] = region_right(SOURCE_ROWS, stage_candidate[s].region);
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
      end
      else begin
        stage_valid[s] <= stage_live[s-1];
      end
    end

    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_live[s-1] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );

    candidate_t candidate;

    always_ff @(posedge stage_clk[s]) begin
      candidate <= stage_candidate[s-1];
    end

    assign stage_candidate[s] = candidate;
  end

  // Partial plane banks
  assign read_bank = stage_candidate[0].index[1:0];
  assign write_bank = stage_candidate[2].index[1:0];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign lo_enable[b] = (read_bank == 2'(b) && (read_lo || write_lo_early)) || (write_bank == 2'(b) && write_lo);
    assign lo_write[b] = (read_bank == 2'(b) && write_lo_early) || (write_bank == 2'(b) && write_lo);
    assign hi_enable[b] = (read_bank == 2'(b) && read_hi) || (write_bank == 2'(b) && write_hi);
    assign hi_write[b] = write_bank == 2'(b) && write_hi;
    assign bank_address[b] = (stage_live[2] && write_bank == 2'(b)) ? stage_candidate[2].index[9:2] : stage_candidate[0].index[9:2];

    ime_sram u_lo (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .chip_enable  (lo_enable[b]),
      .write_enable (lo_write[b]),
      .address      (bank_address[b]),
      .write_data   (lo_write_data),
      .read_data    (lo_read_data[b])
    );

    ime_sram u_hi (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .chip_enable  (hi_enable[b]),
      .write_enable (hi_write[b]),
      .address      (bank_address[b]),
      .write_data   (hi_write_data),
      .read_data    (hi_read_data[b])
    );
  end

  // Select the bank that was read, from a one-hot register to spare the macro read path
  always_ff @(posedge stage_clk[1]) begin
    for (int b = 0; b < 4; b++) begin
      data_select[b] <= read_bank == 2'(b);
    end
  end

  always_comb begin
    lo_read = '0;
    hi_read = '0;
    for (int b = 0; b < 4; b++) begin
      lo_read = lo_read | ({256{data_select[b]}} & lo_read_data[b]);
      hi_read = hi_read | ({256{data_select[b]}} & hi_read_data[b]);
    end
  end

  // Shapes inside the region
  if (SOURCE_ROWS == 8) begin : g_region8
    for (genvar j = 0; j < 16; j++) begin : g_width4
      assign slot_sum[j] = 22'(merge_out.w4[j]);
    end
    for (genvar i = 0; i < 8; i++) begin : g_width8
      assign slot_sum[16+i] = 22'(merge_out.w8[i]);
    end
    for (genvar m = 0; m < 4; m++) begin : g_width16
      assign slot_sum[24+m] = 22'(merge_out.w16[m]);
      assign slot_sum[28+m] = 22'(merge_out.w32_half[m]);
    end
    for (genvar h = 0; h < 2; h++) begin : g_width32
      assign slot_sum[32+h] = 22'(merge_out.w32[h]);
    end
    assign slot_sum[34] = 22'(merge_out.w64);
  end
  else begin : g_region4
    for (genvar j = 0; j < 16; j++) begin : g_width4
      assign slot_sum[j] = 22'(merge_out.w4[j]);
    end
    for (genvar i = 0; i < 8; i++) begin : g_width8
      assign slot_sum[16+i] = 22'(merge_out.w8[i]);
    end
    for (genvar m = 0; m < 4; m++) begin : g_width16
      assign slot_sum[24+m] = 22'(merge_out.w16[m]);
    end
    for (genvar h = 0; h < 2; h++) begin : g_width32
      assign slot_sum[28+h] = 22'(merge_out.w32[h]);
    end
  end

  // Shapes across regions at eight rows
  if (SOURCE_ROWS == 8) begin : g_rows8
    logic [7:0][14:0]  strip_new;
    logic [17:0]       total_new;
    logic [14:0]       strip_old [8];
    logic [16:0]       tall_old [4];
    logic [15:0]       strip_pair_next [8];
    logic [11:0][21:0] tree_operand;
    logic [2:0][21:0]  tree_partial;
    logic              odd_clk;
    logic              even_clk;
    logic [15:0]       strip_pair [8];
    logic [195:0]      hi_old;
    logic [19:0]       tree_sum [3];
    logic [17:0]       total_late;
    logic [239:0]      lo_word;
    logic [16:0]       tall_kept [4];
    logic [16:0]       quarter [4];
    logic [19:0]       square;
    logic              tall_write;
    logic [67:0]       tall_field [2];
    logic [19:0]       square_field [3];
    logic              third_clk;
    logic              square_clk;
    logic [16:0]       quarter_late [4];
    logic [17:0]       half [2];
    logic [17:0]       column [4];
    logic [19:0]       square_late;
    logic [19:0]       square_kept [3];
    logic              fourth_clk;
    logic              wide_clk;
    logic [18:0]       whole;
    logic [18:0]       double_column [2];
    logic [20:0]       wide;
    logic [20:0]       tall;
    logic [21:0]       full;

    // Access pattern of the two macros of a bank
    assign read_lo = stage_live[0] && (stage_row[0][0] || stage_right[0]);
    assign read_hi = stage_live[0] && stage_row[0][0];
    assign write_lo_early = 1'b0;
    assign write_lo = stage_live[2] && !stage_row[2][0];
    assign write_hi = stage_live[2] && stage_row[2][0];

    // Stage 1, new strips
    always_ff @(posedge stage_clk[1]) begin
      strip_new <= merge_out.w8;
      total_new <= merge_out.w64;
    end

    // Add the strips of the region row above
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        strip_old[i] = stage_right[1] ? lo_read[120+15*i +: 15] : lo_read[15*i +: 15];
        strip_pair_next[i] = 16'(strip_old[i]) + 16'(strip_new[i]);
        tree_operand[i] = 22'(strip_old[i]);
      end
      for (int m = 0; m < 4; m++) begin
        tall_old[m] = stage_right[1] ? hi_read[68+17*m +: 17] : hi_read[17*m +: 17];
        tree_operand[8+m] = 22'(tall_old[m]);
      end
    end

    // Start the 64x64 sum early, because its write is due two cycles after the read
    ime_plane_compress #(
      .INPUTS  (12),
      .OUTPUTS (3)
    ) u_compress (
      .operand (tree_operand),
      .result  (tree_partial)
    );

    ime_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      ((stage_live[1] && stage_row[1][0]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    ime_clock_gate u_even_gate (
      .clk         (clk),
      .enable      ((stage_live[1] && !stage_row[1][0]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    // Stage 2
    always_ff @(posedge odd_clk) begin
      strip_pair <= strip_pair_next;
      hi_old <= hi_read[195:0];
      for (int v = 0; v < 3; v++) begin
        tree_sum[v] <= tree_partial[v][19:0];
      end
      total_late <= total_new;
    end

    always_ff @(posedge even_clk) begin
      lo_word[239:120] <= strip_new;
      lo_word[119:0] <= stage_right[1] ? lo_read[119:0] : strip_new;
    end

    // Finish the sums that are written back
    always_comb begin
      for (int m = 0; m < 4; m++) begin
        tall_kept[m] = stage_right[2] ? hi_old[68+17*m +: 17] : hi_old[17*m +: 17];
        quarter[m] = 17'(strip_pair[2*m]) + 17'(strip_pair[2*m+1]);
      end
      square = tree_sum[0] + tree_sum[1] + tree_sum[2] + 20'(total_late);
    end

    assign tall_write = stage_row[2][1:0] == 2'b01;
    assign tall_field[0] = (tall_write && !stage_right[2]) ? {quarter[3], quarter[2], quarter[1], quarter[0]} : hi_old[67:0];
    assign tall_field[1] = (tall_write && stage_right[2]) ? {quarter[3], quarter[2], quarter[1], quarter[0]} : hi_old[135:68];
    assign square_field[0] = (stage_row[2] == 4'd3 && !stage_right[2]) ? square : hi_old[155:136];
    assign square_field[1] = (stage_row[2] == 4'd3 && stage_right[2]) ? square : hi_old[175:156];
    assign square_field[2] = (stage_row[2] == 4'd7 && !stage_right[2]) ? square : hi_old[195:176];
    assign hi_write_data = {60'd0, square_field[2], square_field[1], square_field[0], tall_field[1], tall_field[0]};
    assign lo_write_data = {16'd0, lo_word};

    ime_clock_gate u_third_gate (
      .clk         (clk),
      .enable      ((stage_live[2] && stage_row[2][0]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (third_clk)
    );

    ime_clock_gate u_square_gate (
      .clk         (clk),
      .enable      ((stage_live[2] && stage_row[2][1:0] == 2'b11) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (square_clk)
    );

    // Stage 3
    always_ff @(posedge third_clk) begin
      quarter_late <= quarter;
      for (int h = 0; h < 2; h++) begin
        half[h] <= 18'(quarter[2*h]) + 18'(quarter[2*h+1]);
      end
    end

    always_ff @(posedge square_clk) begin
      for (int m = 0; m < 4; m++) begin
        column[m] <= 18'(tall_kept[m]) + 18'(quarter[m]);
      end
      square_late <= square;
      square_kept[0] <= hi_old[155:136];
      square_kept[1] <= hi_old[175:156];
      square_kept[2] <= hi_old[195:176];
    end

    ime_clock_gate u_fourth_gate (
      .clk         (clk),
      .enable      ((stage_live[3] && stage_row[3][0]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (fourth_clk)
    );

    ime_clock_gate u_wide_gate (
      .clk         (clk),
      .enable      ((stage_live[3] && stage_row[3][1:0] == 2'b11) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (wide_clk)
    );

    // Stage 4
    always_ff @(posedge fourth_clk) begin
      whole <= 19'(half[0]) + 19'(half[1]);
    end

    always_ff @(posedge wide_clk) begin
      for (int h = 0; h < 2; h++) begin
        double_column[h] <= 19'(column[2*h]) + 19'(column[2*h+1]);
      end
      wide <= 21'(stage_row[3][2] ? square_kept[2] : square_kept[0]) + 21'(square_late);
      tall <= 21'(stage_right[3] ? square_kept[1] : square_kept[0]) + 21'(square_late);
      full <= 22'(square_kept[0]) + 22'(square_kept[1]) + 22'(square_kept[2]) + 22'(square_late);
    end

    // Slots of the shapes across regions
    for (genvar i = 0; i < 8; i++) begin : g_strip
      assign slot_sum[35+i] = 22'(strip_pair[i]);
    end
    for (genvar m = 0; m < 4; m++) begin : g_quarter
      assign slot_sum[43+m] = 22'(quarter_late[m]);
      assign slot_sum[50+m] = 22'(column[m]);
    end
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign slot_sum[47+h] = 22'(half[h]);
      assign slot_sum[54+h] = 22'(double_column[h]);
    end
    assign slot_sum[49] = 22'(whole);
    assign slot_sum[56] = 22'(square_late);
    assign slot_sum[57] = 22'(wide);
    assign slot_sum[58] = 22'(tall);
    assign slot_sum[59] = full;
  end

  // Shapes across regions at four rows
  else begin : g_rows4
    logic [15:0][12:0] column_new;
    logic [17:0]       total_new;
    logic [12:0]       column_old [16];
    logic [13:0]       pair_next [16];
    logic [27:0][21:0] tree_operand;
    logic [3:0][21:0]  tree_partial;
    logic              odd_clk;
    logic [13:0]       pair [16];
    logic [247:0]      hi_old;
    logic [19:0]       tree_sum [4];
    logic [1:0][21:0]  quarter_partial [4];
    logic [16:0]       quarter_sum [4][2];
    logic [17:0]       total_late;
    logic [14:0]       strip_kept [8];
    logic [16:0]       tall_kept [4];
    logic [14:0]       strip [8];
    logic [16:0]       quarter [4];
    logic [19:0]       square;
    logic [119:0]      strip_field;
    logic [67:0]       tall_field;
    logic [19:0]       square_field [3];
    logic              third_clk;
    logic              quarter_clk;
    logic              square_clk;
    logic [14:0]       strip_late [8];
    logic [15:0]       block [4];
    logic [15:0]       strip_pair [8];
    logic [16:0]       quarter_late [4];
    logic [16:0]       tall_late [4];
    logic [19:0]       square_late;
    logic [19:0]       square_kept [3];
    logic              fourth_clk;
    logic              half_clk;
    logic              wide_clk;
    logic [16:0]       band [2];
    logic [17:0]       band_whole;
    logic [17:0]       half [2];
    logic [18:0]       whole;
    logic [17:0]       column [4];
    logic [18:0]       double_column [2];
    logic [20:0]       wide;
    logic [20:0]       tall;
    logic [21:0]       full;

    // Access pattern of the two macros of a bank
    assign read_lo = stage_live[0] && stage_row[0][0];
    assign read_hi = stage_live[0] && stage_row[0][0];
    assign write_lo_early = stage_live[0] && !stage_row[0][0];
    assign write_lo = 1'b0;
    assign write_hi = stage_live[2] && stage_row[2][0];

    // Column sums are written as they arrive, since the word needs no read
    always_comb begin
      lo_write_data = '0;
      for (int j = 0; j < 16; j++) begin
        lo_write_data[13*j +: 13] = merge_out.w4[j][12:0];
      end
    end

    // Stage 1, new column sums
    always_ff @(posedge stage_clk[1]) begin
      for (int j = 0; j < 16; j++) begin
        column_new[j] <= merge_out.w4[j][12:0];
      end
      total_new <= merge_out.w64;
    end

    // Add the column sums of the region row above
    always_comb begin
      for (int j = 0; j < 16; j++) begin
        column_old[j] = lo_read[13*j +: 13];
        pair_next[j] = 14'(column_old[j]) + 14'(column_new[j]);
        tree_operand[j] = 22'(column_old[j]);
      end
      for (int i = 0; i < 8; i++) begin
        tree_operand[16+i] = 22'(hi_read[15*i +: 15]);
      end
      for (int m = 0; m < 4; m++) begin
        tree_operand[24+m] = 22'(hi_read[120+17*m +: 17]);
      end
    end

    // Start the 64x64 sum early, because its write is due two cycles after the read
    ime_plane_compress #(
      .INPUTS  (28),
      .OUTPUTS (4)
    ) u_compress (
      .operand (tree_operand),
      .result  (tree_partial)
    );

    // Start the 16x32 sums early for the same reason
    for (genvar m = 0; m < 4; m++) begin : g_quarter_tree
      logic [9:0][21:0] operand;

      always_comb begin
        operand[0] = 22'(hi_read[30*m +: 15]);
        operand[1] = 22'(hi_read[30*m+15 +: 15]);
        for (int j = 0; j < 4; j++) begin
          operand[2+j] = 22'(column_old[4*m+j]);
          operand[6+j] = 22'(column_new[4*m+j]);
        end
      end

      ime_plane_compress #(
        .INPUTS  (10),
        .OUTPUTS (2)
      ) u_compress (
        .operand (operand),
        .result  (quarter_partial[m])
      );
    end

    ime_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      ((stage_live[1] && stage_row[1][0]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    // Stage 2
    always_ff @(posedge odd_clk) begin
      pair <= pair_next;
      hi_old <= hi_read[247:0];
      for (int v = 0; v < 4; v++) begin
        tree_sum[v] <= tree_partial[v][19:0];
      end
      for (int m = 0; m < 4; m++) begin
        quarter_sum[m][0] <= quarter_partial[m][0][16:0];
        quarter_sum[m][1] <= quarter_partial[m][1][16:0];
      end
      total_late <= total_new;
    end

    // Finish the sums that are written back
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        strip_kept[i] = hi_old[15*i +: 15];
        strip[i] = 15'(pair[2*i]) + 15'(pair[2*i+1]);
      end
      for (int m = 0; m < 4; m++) begin
        tall_kept[m] = hi_old[120+17*m +: 17];
        quarter[m] = quarter_sum[m][0] + quarter_sum[m][1];
      end
      square = tree_sum[0] + tree_sum[1] + tree_sum[2] + tree_sum[3] + 20'(total_late);
    end

    assign strip_field = (stage_row[2][1:0] == 2'b01) ? {strip[7], strip[6], strip[5], strip[4], strip[3], strip[2], strip[1], strip[0]} : hi_old[119:0];
    assign tall_field = (stage_row[2][2:0] == 3'b011) ? {quarter[3], quarter[2], quarter[1], quarter[0]} : hi_old[187:120];
    assign square_field[0] = (stage_row[2] == 4'd7 && !stage_right[2]) ? square : hi_old[207:188];
    assign square_field[1] = (stage_row[2] == 4'd7 && stage_right[2]) ? square : hi_old[227:208];
    assign square_field[2] = (stage_row[2] == 4'd15 && !stage_right[2]) ? square : hi_old[247:228];
    assign hi_write_data = {8'd0, square_field[2], square_field[1], square_field[0], tall_field, strip_field};

    ime_clock_gate u_third_gate (
      .clk         (clk),
      .enable      ((stage_live[2] && stage_row[2][0]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (third_clk)
    );

    ime_clock_gate u_quarter_gate (
      .clk         (clk),
      .enable      ((stage_live[2] && stage_row[2][1:0] == 2'b11) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk)
    );

    ime_clock_gate u_square_gate (
      .clk         (clk),
      .enable      ((stage_live[2] && stage_row[2][2:0] == 3'b111) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (square_clk)
    );

    // Stage 3
    always_ff @(posedge third_clk) begin
      strip_late <= strip;
      for (int m = 0; m < 4; m++) begin
        block[m] <= 16'(strip[2*m]) + 16'(strip[2*m+1]);
      end
    end

    always_ff @(posedge quarter_clk) begin
      for (int i = 0; i < 8; i++) begin
        strip_pair[i] <= 16'(strip_kept[i]) + 16'(strip[i]);
      end
      quarter_late <= quarter;
    end

    always_ff @(posedge square_clk) begin
      tall_late <= tall_kept;
      square_late <= square;
      square_kept[0] <= hi_old[207:188];
      square_kept[1] <= hi_old[227:208];
      square_kept[2] <= hi_old[247:228];
    end

    ime_clock_gate u_fourth_gate (
      .clk         (clk),
      .enable      ((stage_live[3] && stage_row[3][0]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (fourth_clk)
    );

    ime_clock_gate u_half_gate (
      .clk         (clk),
      .enable      ((stage_live[3] && stage_row[3][1:0] == 2'b11) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    ime_clock_gate u_wide_gate (
      .clk         (clk),
      .enable      ((stage_live[3] && stage_row[3][2:0] == 3'b111) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (wide_clk)
    );

    // Stage 4
    always_ff @(posedge fourth_clk) begin
      for (int h = 0; h < 2; h++) begin
        band[h] <= 17'(block[2*h]) + 17'(block[2*h+1]);
      end
      band_whole <= 18'(block[0]) + 18'(block[1]) + 18'(block[2]) + 18'(block[3]);
    end

    always_ff @(posedge half_clk) begin
      for (int h = 0; h < 2; h++) begin
        half[h] <= 18'(quarter_late[2*h]) + 18'(quarter_late[2*h+1]);
      end
      whole <= 19'(quarter_late[0]) + 19'(quarter_late[1]) + 19'(quarter_late[2]) + 19'(quarter_late[3]);
    end

    always_ff @(posedge wide_clk) begin
      for (int m = 0; m < 4; m++) begin
        column[m] <= 18'(tall_late[m]) + 18'(quarter_late[m]);
      end
      for (int h = 0; h < 2; h++) begin
        double_column[h] <= 19'(tall_late[2*h]) + 19'(tall_late[2*h+1]) + 19'(quarter_late[2*h]) + 19'(quarter_late[2*h+1]);
      end
      wide <= 21'(stage_row[3][3] ? square_kept[2] : square_kept[0]) + 21'(square_late);
      tall <= 21'(stage_right[3] ? square_kept[1] : square_kept[0]) + 21'(square_late);
      full <= 22'(square_kept[0]) + 22'(square_kept[1]) + 22'(square_kept[2]) + 22'(square_late);
    end

    // Slots of the shapes across regions
    for (genvar j = 0; j < 16; j++) begin : g_pair
      assign slot_sum[30+j] = 22'(pair[j]);
    end
    for (genvar i = 0; i < 8; i++) begin : g_strip
      assign slot_sum[46+i] = 22'(strip_late[i]);
      assign slot_sum[61+i] = 22'(strip_pair[i]);
    end
    for (genvar m = 0; m < 4; m++) begin : g_quarter
      assign slot_sum[54+m] = 22'(block[m]);
      assign slot_sum[69+m] = 22'(quarter_late[m]);
      assign slot_sum[76+m] = 22'(column[m]);
    end
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign slot_sum[58+h] = 22'(band[h]);
      assign slot_sum[73+h] = 22'(half[h]);
      assign slot_sum[80+h] = 22'(double_column[h]);
    end
    assign slot_sum[60] = 22'(band_whole);
    assign slot_sum[75] = 22'(whole);
    assign slot_sum[82] = 22'(square_late);
    assign slot_sum[83] = 22'(wide);
    assign slot_sum[84] = 22'(tall);
    assign slot_sum[85] = full;
  end

  // Snapshot groups, copied in the cycle after the region's last candidate leaves their minima
  for (genvar s = 0; s < 5; s++) begin : g_snapshot_gate
    if (s != 1) begin : g_gate
      ime_clock_gate u_gate (
        .clk         (clk),
        .enable      ((stage_live[s+1] && stage_candidate[s+1].last) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk[s])
      );
    end
    else begin : g_none
      assign snapshot_clk[s] = 1'b0;
    end
  end

  // Running minima and their snapshot
  for (genvar s = 0; s < MINIMA; s++) begin : g_minimum
    localparam int WIDTH = slot_width(SOURCE_ROWS, s);
    localparam int STAGE = slot_stage(SOURCE_ROWS, s);
    logic [WIDTH-1:0] sad;
    logic [9:0]       index;
    logic [WIDTH-1:0] snapshot_sad;
    logic [9:0]       snapshot_index;

    ime_plane_minimum #(
      .WIDTH (WIDTH)
    ) u_minimum (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .update     (stage_live[STAGE] && slot_active(SOURCE_ROWS, s, stage_candidate[STAGE].region)),
      .first      (stage_candidate[STAGE].first),
      .sum        (slot_sum[s][WIDTH-1:0]),
      .index      (stage_candidate[STAGE].index),
      .sad        (sad),
      .best_index (index)
    );

    always_ff @(posedge snapshot_clk[STAGE]) begin
      snapshot_sad <= sad;
      snapshot_index <= index;
    end

    assign plane_out.minima[s].sad = 22'(snapshot_sad);
    assign plane_out.minima[s].index = snapshot_index;
  end

  for (genvar s = MINIMA; s < MAX_MINIMA; s++) begin : g_unused
    assign plane_out.minima[s] = '0;
  end

  // Region whose snapshot is complete
  assign plane_out.done = stage_valid[STAGES] && stage_candidate[STAGES].last;
  assign plane_out.region = stage_candidate[STAGES].region;
  assign plane_out.tag = stage_candidate[STAGES].tag;
  assign plane_out.sb = stage_candidate[STAGES].sb;

endmodule
