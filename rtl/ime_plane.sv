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
  localparam int LO_WRITE_STAGE = (SOURCE_ROWS == 8) ? 2 : 0;
  localparam int HI_WRITE_STAGE = 3;

  function automatic bit stage_used(int stage);
    for (int s = 0; s < MINIMA; s++) begin
      if (slot_stage(SOURCE_ROWS, s) == stage) return 1'b1;
    end
    return 1'b0;
  endfunction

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
  logic         write_lo;
  logic         write_hi;
  logic [1:0]   read_bank;
  logic [9:0]   lo_write_index;
  logic [9:0]   hi_write_index;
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

  // Partial plane banks, read in stage 0 and written from registers of a later stage
  // The accesses follow the valid bits without the abort, to keep the abort input off the macro pins. A word that an
  // aborted candidate writes is written again by the next superblock before it is used.
  assign read_bank = stage_candidate[0].index[1:0];
  assign lo_write_index = stage_candidate[LO_WRITE_STAGE].index;
  assign hi_write_index = stage_candidate[HI_WRITE_STAGE].index;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic read_here;
    logic lo_write_here;
    logic hi_write_here;

    assign read_here = read_bank == 2'(b);
    assign lo_write_here = write_lo && lo_write_index[1:0] == 2'(b);
    assign hi_write_here = write_hi && hi_write_index[1:0] == 2'(b);
    assign lo_enable[b] = (read_here && read_lo) || lo_write_here;
    assign lo_write[b] = lo_write_here;
    assign hi_enable[b] = (read_here && read_hi) || hi_write_here;
    assign hi_write[b] = hi_write_here;
    assign bank_address[b] = hi_write_here ? hi_write_index[9:2] : lo_write_here ? lo_write_index[9:2] : stage_candidate[0].index[9:2];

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
  for (genvar j = 0; j < 16; j++) begin : g_width4
    assign slot_sum[j] = 22'(merge_out.w4[j]);
  end
  for (genvar i = 0; i < 8; i++) begin : g_width8
    assign slot_sum[16+i] = 22'(merge_out.w8[i]);
  end
  for (genvar m = 0; m < 4; m++) begin : g_width16
    assign slot_sum[24+m] = 22'(merge_out.w16[m]);
  end

  if (SOURCE_ROWS == 8) begin : g_region8
    for (genvar m = 0; m < 4; m++) begin : g_half
      assign slot_sum[28+m] = 22'(merge_out.w32_half[m]);
    end
    for (genvar h = 0; h < 2; h++) begin : g_width32
      assign slot_sum[32+h] = 22'(merge_out.w32[h]);
    end
  end
  else begin : g_region4
    for (genvar h = 0; h < 2; h++) begin : g_width32
      assign slot_sum[28+h] = 22'(merge_out.w32[h]);
    end
  end

  // Shapes across regions at eight rows
  if (SOURCE_ROWS == 8) begin : g_rows8
    logic [7:0][14:0]  strip_new;
    logic [17:0]       total;
    logic [7:0][14:0]  strip_old;
    logic [3:0][16:0]  tall_old;
    logic [239:0]      lo_word_next;
    logic [12:0][21:0] tree_operand;
    logic [8:0][21:0]  tree_partial;
    logic              odd_clk;
    logic [239:0]      lo_word;
    logic [195:0]      hi_old;
    logic [19:0]       tree_sum [9];
    logic [7:0][14:0]  strip_kept;
    logic [7:0][14:0]  strip_late;
    logic [15:0]       strip_pair_next [8];
    logic [16:0]       quarter_next [4];
    logic [19:0]       square_next;
    logic              tall_write;
    logic [67:0]       tall_field [2];
    logic [19:0]       square_field [3];
    logic              third_clk;
    logic              square_clk;
    logic [15:0]       strip_pair [8];
    logic [16:0]       quarter [4];
    logic [19:0]       square;
    logic [195:0]      hi_word;
    logic [16:0]       tall_kept [4];
    logic [19:0]       square_kept [3];
    logic              fourth_clk;
    logic              wide_clk;
    logic [17:0]       half [2];
    logic [18:0]       whole;
    logic [17:0]       column [4];
    logic [18:0]       double_column [2];
    logic [20:0]       wide;
    logic [20:0]       tall;
    logic [21:0]       full;

    // Access pattern of the two macros of a bank
    assign read_lo = stage_valid[0] && (stage_row[0][0] || stage_right[0]);
    assign read_hi = stage_valid[0] && stage_row[0][0];
    assign write_lo = stage_valid[2] && !stage_row[2][0];
    assign write_hi = stage_valid[3] && stage_row[3][0];

    // Stage 1, new strips and the region total
    always_ff @(posedge stage_clk[1]) begin
      strip_new <= merge_out.w8;
      total <= 18'(merge_out.w32[0]) + 18'(merge_out.w32[1]);
    end

    // Stage 2 takes the word as read, with one carry-save level of the 64x64 sum, because the macros are far apart
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        strip_old[i] = stage_right[1] ? lo_read[120+15*i +: 15] : lo_read[15*i +: 15];
        tree_operand[i] = 22'(strip_old[i]);
      end
      for (int m = 0; m < 4; m++) begin
        tall_old[m] = stage_right[1] ? hi_read[68+17*m +: 17] : hi_read[17*m +: 17];
        tree_operand[8+m] = 22'(tall_old[m]);
      end
      tree_operand[12] = 22'(total);
    end

    ime_plane_compress #(
      .INPUTS  (13),
      .OUTPUTS (9)
    ) u_compress (
      .operand (tree_operand),
      .result  (tree_partial)
    );

    // The low word keeps column 0's strips in column 1 of even rows, and holds the old strips on odd rows
    assign lo_word_next[239:120] = strip_new;
    assign lo_word_next[119:0] = stage_row[1][0] ? strip_old : stage_right[1] ? lo_read[119:0] : strip_new;

    ime_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      ((stage_live[1] && stage_row[1][0]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    always_ff @(posedge stage_clk[2]) begin
      lo_word <= lo_word_next;
    end

    always_ff @(posedge odd_clk) begin
      hi_old <= hi_read[195:0];
      for (int v = 0; v < 9; v++) begin
        tree_sum[v] <= tree_partial[v][19:0];
      end
    end

    // Stage 3, the sums that are written back
    always_comb begin
      strip_kept = lo_word[119:0];
      strip_late = lo_word[239:120];
      for (int i = 0; i < 8; i++) begin
        strip_pair_next[i] = 16'(strip_kept[i]) + 16'(strip_late[i]);
      end
      for (int m = 0; m < 4; m++) begin
        quarter_next[m] = 17'(strip_kept[2*m]) + 17'(strip_kept[2*m+1]) + 17'(strip_late[2*m]) + 17'(strip_late[2*m+1]);
      end
      square_next = '0;
      for (int v = 0; v < 9; v++) begin
        square_next = square_next + tree_sum[v];
      end
    end

    assign tall_write = stage_row[2][1:0] == 2'b01;
    assign tall_field[0] = (tall_write && !stage_right[2]) ? {quarter_next[3], quarter_next[2], quarter_next[1], quarter_next[0]} : hi_old[67:0];
    assign tall_field[1] = (tall_write && stage_right[2]) ? {quarter_next[3], quarter_next[2], quarter_next[1], quarter_next[0]} : hi_old[135:68];
    assign square_field[0] = (stage_row[2] == 4'd3 && !stage_right[2]) ? square_next : hi_old[155:136];
    assign square_field[1] = (stage_row[2] == 4'd3 && stage_right[2]) ? square_next : hi_old[175:156];
    assign square_field[2] = (stage_row[2] == 4'd7 && !stage_right[2]) ? square_next : hi_old[195:176];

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

    always_ff @(posedge third_clk) begin
      strip_pair <= strip_pair_next;
      quarter <= quarter_next;
      hi_word <= {square_field[2], square_field[1], square_field[0], tall_field[1], tall_field[0]};
    end

    always_ff @(posedge square_clk) begin
      square <= square_next;
    end

    // Both macro halves are written from registers
    assign lo_write_data = {16'd0, lo_word};
    assign hi_write_data = {60'd0, hi_word};

    // Stage 4, from the sums and the fields that the write leaves unchanged in rows 3 and 7
    always_comb begin
      for (int m = 0; m < 4; m++) begin
        tall_kept[m] = stage_right[3] ? hi_word[68+17*m +: 17] : hi_word[17*m +: 17];
      end
      for (int q = 0; q < 3; q++) begin
        square_kept[q] = hi_word[136+20*q +: 20];
      end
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

    always_ff @(posedge fourth_clk) begin
      for (int h = 0; h < 2; h++) begin
        half[h] <= 18'(quarter[2*h]) + 18'(quarter[2*h+1]);
      end
      whole <= 19'(quarter[0]) + 19'(quarter[1]) + 19'(quarter[2]) + 19'(quarter[3]);
    end

    always_ff @(posedge wide_clk) begin
      for (int m = 0; m < 4; m++) begin
        column[m] <= 18'(tall_kept[m]) + 18'(quarter[m]);
      end
      for (int h = 0; h < 2; h++) begin
        double_column[h] <= 19'(tall_kept[2*h]) + 19'(tall_kept[2*h+1]) + 19'(quarter[2*h]) + 19'(quarter[2*h+1]);
      end
      wide <= 21'(stage_row[3][2] ? square_kept[2] : square_kept[0]) + 21'(square);
      tall <= 21'(stage_right[3] ? square_kept[1] : square_kept[0]) + 21'(square);
      full <= 22'(square_kept[0]) + 22'(square_kept[1]) + 22'(square_kept[2]) + 22'(square);
    end

    // Slots of the region total and of the shapes across regions
    assign slot_sum[34] = 22'(total);
    for (genvar i = 0; i < 8; i++) begin : g_strip
      assign slot_sum[35+i] = 22'(strip_pair[i]);
    end
    for (genvar m = 0; m < 4; m++) begin : g_quarter
      assign slot_sum[43+m] = 22'(quarter[m]);
      assign slot_sum[50+m] = 22'(column[m]);
    end
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign slot_sum[47+h] = 22'(half[h]);
      assign slot_sum[54+h] = 22'(double_column[h]);
    end
    assign slot_sum[49] = 22'(whole);
    assign slot_sum[56] = 22'(square);
    assign slot_sum[57] = 22'(wide);
    assign slot_sum[58] = 22'(tall);
    assign slot_sum[59] = full;
  end

  // Shapes across regions at four rows
  else begin : g_rows4
    logic              first_clk;
    logic [15:0][12:0] column_new;
    logic [3:0][15:0]  block_new;
    logic [17:0]       total;
    logic [12:0]       column_read [16];
    logic [28:0][21:0] tree_operand;
    logic [6:0][21:0]  tree_partial;
    logic [2:0][21:0]  quarter_partial [4];
    logic              odd_clk;
    logic [12:0]       column_old [16];
    logic [12:0]       column_late [16];
    logic [15:0]       block_late [4];
    logic [247:0]      hi_old;
    logic [16:0]       quarter_sum [4][3];
    logic [19:0]       tree_sum [7];
    logic [14:0]       strip_kept [8];
    logic [13:0]       pair_next [16];
    logic [14:0]       strip_next [8];
    logic [15:0]       block_next [4];
    logic [15:0]       strip_pair_next [8];
    logic [16:0]       quarter_next [4];
    logic [19:0]       square_next;
    logic [119:0]      strip_field;
    logic [67:0]       tall_field;
    logic [19:0]       square_field [3];
    logic              third_clk;
    logic              quarter_clk;
    logic              square_clk;
    logic [13:0]       pair [16];
    logic [14:0]       strip [8];
    logic [15:0]       block [4];
    logic [15:0]       strip_pair [8];
    logic [16:0]       quarter [4];
    logic [19:0]       square;
    logic [247:0]      hi_word;
    logic [16:0]       tall_kept [4];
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
    assign read_lo = stage_valid[0] && stage_row[0][0];
    assign read_hi = stage_valid[0] && stage_row[0][0];
    assign write_lo = stage_valid[0] && !stage_row[0][0];
    assign write_hi = stage_valid[3] && stage_row[3][0];

    // Column sums are written as they arrive, since the word needs no read
    always_comb begin
      lo_write_data = '0;
      for (int j = 0; j < 16; j++) begin
        lo_write_data[13*j +: 13] = merge_out.w4[j][12:0];
      end
    end

    // Stage 1, new column sums and the region total
    ime_clock_gate u_first_gate (
      .clk         (clk),
      .enable      ((stage_live[0] && stage_row[0][0]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      for (int j = 0; j < 16; j++) begin
        column_new[j] <= merge_out.w4[j][12:0];
      end
      block_new <= merge_out.w16;
      total <= 18'(merge_out.w32[0]) + 18'(merge_out.w32[1]);
    end

    // Stage 2 takes the words as read, with a start on the 16x32 and 64x64 sums
    always_comb begin
      for (int j = 0; j < 16; j++) begin
        column_read[j] = lo_read[13*j +: 13];
        tree_operand[j] = 22'(column_read[j]);
      end
      for (int i = 0; i < 8; i++) begin
        tree_operand[16+i] = 22'(hi_read[15*i +: 15]);
      end
      for (int m = 0; m < 4; m++) begin
        tree_operand[24+m] = 22'(hi_read[120+17*m +: 17]);
      end
      tree_operand[28] = 22'(total);
    end

    ime_plane_compress #(
      .INPUTS  (29),
      .OUTPUTS (7)
    ) u_compress (
      .operand (tree_operand),
      .result  (tree_partial)
    );

    for (genvar m = 0; m < 4; m++) begin : g_quarter_tree
      logic [6:0][21:0] operand;

      always_comb begin
        operand[0] = 22'(hi_read[30*m +: 15]);
        operand[1] = 22'(hi_read[30*m+15 +: 15]);
        for (int j = 0; j < 4; j++) begin
          operand[2+j] = 22'(column_read[4*m+j]);
        end
        operand[6] = 22'(block_new[m]);
      end

      ime_plane_compress #(
        .INPUTS  (7),
        .OUTPUTS (3)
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

    always_ff @(posedge odd_clk) begin
      column_old <= column_read;
      for (int j = 0; j < 16; j++) begin
        column_late[j] <= column_new[j];
      end
      for (int m = 0; m < 4; m++) begin
        block_late[m] <= block_new[m];
        for (int v = 0; v < 3; v++) begin
          quarter_sum[m][v] <= quarter_partial[m][v][16:0];
        end
      end
      hi_old <= hi_read[247:0];
      for (int v = 0; v < 7; v++) begin
        tree_sum[v] <= tree_partial[v][19:0];
      end
    end

    // Stage 3, the sums that are written back and the shapes up to 16 pixels high
    always_comb begin
      for (int j = 0; j < 16; j++) begin
        pair_next[j] = 14'(column_old[j]) + 14'(column_late[j]);
      end
      for (int i = 0; i < 8; i++) begin
        strip_kept[i] = hi_old[15*i +: 15];
        strip_next[i] = 15'(column_old[2*i]) + 15'(column_old[2*i+1]) + 15'(column_late[2*i]) + 15'(column_late[2*i+1]);
        strip_pair_next[i] = 16'(strip_kept[i]) + 16'(column_old[2*i]) + 16'(column_old[2*i+1]) + 16'(column_late[2*i]) + 16'(column_late[2*i+1]);
      end
      for (int m = 0; m < 4; m++) begin
        block_next[m] = 16'(column_old[4*m]) + 16'(column_old[4*m+1]) + 16'(column_old[4*m+2]) + 16'(column_old[4*m+3]) + block_late[m];
        quarter_next[m] = quarter_sum[m][0] + quarter_sum[m][1] + quarter_sum[m][2];
      end
      square_next = tree_sum[0] + tree_sum[1] + tree_sum[2] + tree_sum[3] + tree_sum[4] + tree_sum[5] + tree_sum[6];
    end

    assign strip_field = (stage_row[2][1:0] == 2'b01) ? {strip_next[7], strip_next[6], strip_next[5], strip_next[4], strip_next[3], strip_next[2], strip_next[1], strip_next[0]} : hi_old[119:0];
    assign tall_field = (stage_row[2][2:0] == 3'b011) ? {quarter_next[3], quarter_next[2], quarter_next[1], quarter_next[0]} : hi_old[187:120];
    assign square_field[0] = (stage_row[2] == 4'd7 && !stage_right[2]) ? square_next : hi_old[207:188];
    assign square_field[1] = (stage_row[2] == 4'd7 && stage_right[2]) ? square_next : hi_old[227:208];
    assign square_field[2] = (stage_row[2] == 4'd15 && !stage_right[2]) ? square_next : hi_old[247:228];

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

    always_ff @(posedge third_clk) begin
      pair <= pair_next;
      strip <= strip_next;
      block <= block_next;
      hi_word <= {square_field[2], square_field[1], square_field[0], tall_field, strip_field};
    end

    always_ff @(posedge quarter_clk) begin
      strip_pair <= strip_pair_next;
      quarter <= quarter_next;
    end

    always_ff @(posedge square_clk) begin
      square <= square_next;
    end

    assign hi_write_data = {8'd0, hi_word};

    // Stage 4, from the sums and the fields that the write leaves unchanged in rows 7 and 15
    always_comb begin
      for (int m = 0; m < 4; m++) begin
        tall_kept[m] = hi_word[120+17*m +: 17];
      end
      for (int q = 0; q < 3; q++) begin
        square_kept[q] = hi_word[188+20*q +: 20];
      end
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

    always_ff @(posedge fourth_clk) begin
      for (int h = 0; h < 2; h++) begin
        band[h] <= 17'(block[2*h]) + 17'(block[2*h+1]);
      end
      band_whole <= 18'(block[0]) + 18'(block[1]) + 18'(block[2]) + 18'(block[3]);
    end

    always_ff @(posedge half_clk) begin
      for (int h = 0; h < 2; h++) begin
        half[h] <= 18'(quarter[2*h]) + 18'(quarter[2*h+1]);
      end
      whole <= 19'(quarter[0]) + 19'(quarter[1]) + 19'(quarter[2]) + 19'(quarter[3]);
    end

    always_ff @(posedge wide_clk) begin
      for (int m = 0; m < 4; m++) begin
        column[m] <= 18'(tall_kept[m]) + 18'(quarter[m]);
      end
      for (int h = 0; h < 2; h++) begin
        double_column[h] <= 19'(tall_kept[2*h]) + 19'(tall_kept[2*h+1]) + 19'(quarter[2*h]) + 19'(quarter[2*h+1]);
      end
      wide <= 21'(stage_row[3][3] ? square_kept[2] : square_kept[0]) + 21'(square);
      tall <= 21'(stage_right[3] ? square_kept[1] : square_kept[0]) + 21'(square);
      full <= 22'(square_kept[0]) + 22'(square_kept[1]) + 22'(square_kept[2]) + 22'(square);
    end

    // Slots of the shapes across regions
    for (genvar j = 0; j < 16; j++) begin : g_pair
      assign slot_sum[30+j] = 22'(pair[j]);
    end
    for (genvar i = 0; i < 8; i++) begin : g_strip
      assign slot_sum[46+i] = 22'(strip[i]);
      assign slot_sum[61+i] = 22'(strip_pair[i]);
    end
    for (genvar m = 0; m < 4; m++) begin : g_quarter
      assign slot_sum[54+m] = 22'(block[m]);
      assign slot_sum[69+m] = 22'(quarter[m]);
      assign slot_sum[76+m] = 22'(column[m]);
    end
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign slot_sum[58+h] = 22'(band[h]);
      assign slot_sum[73+h] = 22'(half[h]);
      assign slot_sum[80+h] = 22'(double_column[h]);
    end
    assign slot_sum[60] = 22'(band_whole);
    assign slot_sum[75] = 22'(whole);
    assign slot_sum[82] = 22'(square);
    assign slot_sum[83] = 22'(wide);
    assign slot_sum[84] = 22'(tall);
    assign slot_sum[85] = full;
  end

  // Snapshot groups, copied in the cycle after the region's last candidate leaves their minima
  for (genvar s = 0; s < 5; s++) begin : g_snapshot_gate
    if (stage_used(s)) begin : g_gate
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
    localparam logic [3:0] ROW_MASK = 4'(slot_row_mask(SOURCE_ROWS, s));
    localparam bit RIGHT_ONLY = slot_right_only(SOURCE_ROWS, s);
    logic             update;
    logic [WIDTH-1:0] sad;
    logic [9:0]       index;
    logic [WIDTH-1:0] snapshot_sad;
    logic [9:0]       snapshot_index;

    assign update = stage_live[STAGE] && (stage_row[STAGE] & ROW_MASK) == ROW_MASK && (!RIGHT_ONLY || stage_right[STAGE]);

    ime_plane_minimum #(
      .WIDTH (WIDTH)
    ) u_minimum (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .update     (update),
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
