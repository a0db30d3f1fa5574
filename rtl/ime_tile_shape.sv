// Tile shape sums

module ime_tile_shape #(
  parameter int SOURCE_ROWS = 8,
  parameter int ENTRIES     = 21
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [SOURCE_ROWS/4-1:0][3:0][11:0]    atom,
  input  logic                                   in_valid,
  input  logic [9:0]                             in_index,
  input  logic                                   in_first,
  input  logic                                   in_last,
  output logic [ENTRIES-1:0][14:0]               shape,
  output logic [51:0]                            sum_col,
  output logic                                   out_valid,
  output logic [9:0]                             out_index,
  output logic                                   out_first,
  output logic                                   out_last
);

  localparam int ATOM_ROWS = SOURCE_ROWS / 4;
  localparam int BASE_8X4  = SOURCE_ROWS == 8 ? 12 : 4;
  localparam int BASE_16X4 = SOURCE_ROWS == 8 ? 18 : 6;

  logic [ATOM_ROWS-1:0][1:0][12:0] next_8x4;
  logic [ATOM_ROWS-1:0][13:0]      next_16x4;
  logic [ATOM_ROWS-1:0][3:0][11:0] sum_4x4;
  logic [ATOM_ROWS-1:0][1:0][12:0] sum_8x4;
  logic [ATOM_ROWS-1:0][13:0]      sum_16x4;
  logic                            stage_clk;

  // Join atoms along each atom row
  for (genvar atom_row = 0; atom_row < ATOM_ROWS; atom_row++) begin : g_row
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign next_8x4[atom_row][half] = 13'(atom[atom_row][2*half]) + 13'(atom[atom_row][2*half + 1]);
    end

    assign next_16x4[atom_row] = 14'(next_8x4[atom_row][0]) + 14'(next_8x4[atom_row][1]);
  end

  // Stage register
  ime_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    sum_4x4   <= atom;
    sum_8x4   <= next_8x4;
    sum_16x4  <= next_16x4;
    out_index <= in_index;
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_first <= in_first;
      out_last  <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Entries along atom rows, in result order
  for (genvar atom_row = 0; atom_row < ATOM_ROWS; atom_row++) begin : g_entry_row
    for (genvar atom_column = 0; atom_column < 4; atom_column++) begin : g_4x4
      assign shape[4*atom_row + atom_column] = 15'(sum_4x4[atom_row][atom_column]);
    end

    for (genvar half = 0; half < 2; half++) begin : g_8x4
      assign shape[BASE_8X4 + 2*atom_row + half] = 15'(sum_8x4[atom_row][half]);
    end

    assign shape[BASE_16X4 + atom_row] = 15'(sum_16x4[atom_row]);
  end

  // Shapes of two atom rows
  if (SOURCE_ROWS == 8) begin : g_tall
    logic [3:0][12:0] next_4x8;
    logic [1:0][13:0] next_8x8;
    logic [14:0]      next_16x8;
    logic [3:0][12:0] sum_4x8;
    logic [1:0][13:0] sum_8x8;
    logic [14:0]      sum_16x8;

    for (genvar atom_column = 0; atom_column < 4; atom_column++) begin : g_4x8
      assign next_4x8[atom_column] = 13'(atom[0][atom_column]) + 13'(atom[1][atom_column]);
      assign shape[8 + atom_column] = 15'(sum_4x8[atom_column]);
      assign sum_col[13*atom_column +: 13] = sum_4x8[atom_column];
    end

    for (genvar half = 0; half < 2; half++) begin : g_8x8
      assign next_8x8[half] = 14'(next_4x8[2*half]) + 14'(next_4x8[2*half + 1]);
      assign shape[16 + half] = 15'(sum_8x8[half]);
    end

    assign next_16x8 = 15'(next_8x8[0]) + 15'(next_8x8[1]);
    assign shape[20] = sum_16x8;

    always_ff @(posedge stage_clk) begin
      sum_4x8  <= next_4x8;
      sum_8x8  <= next_8x8;
      sum_16x8 <= next_16x8;
    end
  end else begin : g_short
    // A 4x4 atom is the column sum when the slice has one atom row
    for (genvar atom_column = 0; atom_column < 4; atom_column++) begin : g_column
      assign sum_col[13*atom_column +: 13] = 13'(sum_4x4[0][atom_column]);
    end
  end

endmodule
