// Shapes across tiles inside a region

module ime_merge
  import ime_pkg::*;
#(
  parameter int SOURCE_ROWS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [415:0] tile_sums,
  input  logic         tok_valid,
  input  logic [9:0]   tok_index,
  input  logic         tok_first,
  input  logic         tok_last,
  input  logic [4:0]   tok_region,
  input  logic [3:0]   tok_tag,
  input  logic         tok_sb,
  input  logic         abort,
  input  logic         abort_sb,
  output merge_out_t   merge_out
);

  logic [2:0]        block_count;
  logic              block_sb;
  logic              blocked;
  logic              accept;
  logic              raw_valid;
  logic              raw_clk;
  candidate_t        raw_candidate;
  logic [415:0]      raw_sums;
  logic              first_valid;
  logic              first_clk;
  candidate_t        first_candidate;
  logic [15:0][13:0] column_pair;
  logic [7:0][14:0]  slice_sum;
  logic              second_valid;
  logic              second_clk;
  candidate_t        second_candidate;
  logic [15:0][13:0] width4;
  logic [7:0][14:0]  width8;
  logic [3:0][15:0]  width16;
  logic [3:0][15:0]  width32_half;
  logic [1:0][16:0]  width32;

  // Hold off tokens of an aborted superblock that were issued before the abort
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= '0;
    end
    else if (abort) begin
      block_count <= 3'd7;
    end
    else if (block_count != 3'd0) begin
      block_count <= block_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (abort) begin
      block_sb <= abort_sb;
    end
  end

  assign blocked = (abort && abort_sb == tok_sb) || (block_count != 3'd0 && block_sb == tok_sb);
  assign accept = tok_valid && !blocked;

  // Take the tile sums as they arrive, because they cross the spine from the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end
    else begin
      raw_valid <= accept;
    end
  end

  ime_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_candidate.index <= tok_index;
    raw_candidate.first <= tok_first;
    raw_candidate.last <= tok_last;
    raw_candidate.region <= tok_region;
    raw_candidate.tag <= tok_tag;
    raw_candidate.sb <= tok_sb;
    raw_sums <= tile_sums;
  end

  // Add north and south columns, and the four columns of each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end
    else begin
      first_valid <= raw_valid && !(abort && abort_sb == raw_candidate.sb);
    end
  end

  ime_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (raw_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_candidate <= raw_candidate;
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 4; j++) begin
        column_pair[4*c+j] <= 14'(raw_sums[52*c+13*j +: 13]) + 14'(raw_sums[52*(c+4)+13*j +: 13]);
      end
    end
    for (int n = 0; n < 8; n++) begin
      slice_sum[n] <= 15'(raw_sums[52*n +: 13]) + 15'(raw_sums[52*n+13 +: 13]) + 15'(raw_sums[52*n+26 +: 13]) + 15'(raw_sums[52*n+39 +: 13]);
    end
  end

  // Shapes of the region, the merge output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end
    else begin
      second_valid <= first_valid && !(abort && abort_sb == first_candidate.sb);
    end
  end

  ime_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_candidate <= first_candidate;
    width4 <= column_pair;
    for (int i = 0; i < 8; i++) begin
      width8[i] <= 15'(column_pair[2*i]) + 15'(column_pair[2*i+1]);
    end
    for (int c = 0; c < 4; c++) begin
      width16[c] <= 16'(slice_sum[c]) + 16'(slice_sum[c+4]);
    end
    for (int h = 0; h < 2; h++) begin
      width32[h] <= 17'(slice_sum[2*h]) + 17'(slice_sum[2*h+1]) + 17'(slice_sum[2*h+4]) + 17'(slice_sum[2*h+5]);
    end
  end

  // Half-height 32-wide shapes exist only at eight rows
  if (SOURCE_ROWS == 8) begin : g_half
    always_ff @(posedge second_clk) begin
      for (int t = 0; t < 2; t++) begin
        for (int h = 0; h < 2; h++) begin
          width32_half[2*t+h] <= 16'(slice_sum[4*t+2*h]) + 16'(slice_sum[4*t+2*h+1]);
        end
      end
    end
  end
  else begin : g_no_half
    assign width32_half = '0;
  end

  assign merge_out.token.valid = second_valid;
  assign merge_out.token.candidate = second_candidate;
  assign merge_out.w4 = width4;
  assign merge_out.w8 = width8;
  assign merge_out.w16 = width16;
  assign merge_out.w32_half = width32_half;
  assign merge_out.w32 = width32;

endmodule
