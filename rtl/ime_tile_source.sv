// Tile source slice

module ime_tile_source #(
  parameter int SOURCE_ROWS = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [127:0]                        src_pixels,
  input  logic                                src_write,
  input  logic [2:0]                          src_row,
  input  logic                                src_swap,
  output logic [SOURCE_ROWS-1:0][15:0][7:0]   source
);

  logic [SOURCE_ROWS-1:0][15:0][7:0] shadow;
  logic                              swap_clk;

  // Shadow rows, one gate each
  for (genvar row = 0; row < SOURCE_ROWS; row++) begin : g_shadow
    logic             write_enable;
    logic             row_clk;
    logic [15:0][7:0] pixels;

    assign write_enable = src_write & (src_row == 3'(row));

    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      pixels <= src_pixels;
    end

    assign shadow[row] = pixels;
  end

  // Active slice
  ime_clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (src_swap | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    source <= shadow;
  end

endmodule
