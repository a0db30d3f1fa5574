// Tile 4x4 atom sums

module ime_tile_atom #(
  parameter int SOURCE_ROWS = 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [SOURCE_ROWS-1:0][15:0][7:0]      difference,
  input  logic                                   in_valid,
  input  logic [9:0]                             in_index,
  input  logic                                   in_first,
  input  logic                                   in_last,
  output logic [SOURCE_ROWS/4-1:0][3:0][11:0]    atom,
  output logic                                   out_valid,
  output logic [9:0]                             out_index,
  output logic                                   out_first,
  output logic                                   out_last
);

  logic [SOURCE_ROWS/4-1:0][3:0][11:0] atom_next;
  logic                                stage_clk;

  // Add up the 16 differences of each atom
  for (genvar atom_row = 0; atom_row < SOURCE_ROWS/4; atom_row++) begin : g_row
    for (genvar atom_column = 0; atom_column < 4; atom_column++) begin : g_column
      always_comb begin
        atom_next[atom_row][atom_column] = '0;
        for (int row = 0; row < 4; row++) begin
          for (int column = 0; column < 4; column++) begin
            atom_next[atom_row][atom_column] += 12'(difference[4*atom_row + row][4*atom_column + column]);
          end
        end
      end
    end
  end

  // Stage register
  ime_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    atom      <= atom_next;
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

endmodule
