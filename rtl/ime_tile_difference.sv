// Tile absolute differences

module ime_tile_difference #(
  parameter int SOURCE_ROWS = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [SOURCE_ROWS-1:0][15:0][7:0]   source,
  input  logic [SOURCE_ROWS-1:0][15:0][7:0]   window,
  input  logic                                in_valid,
  input  logic [9:0]                          in_index,
  input  logic                                in_first,
  input  logic                                in_last,
  output logic [SOURCE_ROWS-1:0][15:0][7:0]   difference,
  output logic                                out_valid,
  output logic [9:0]                          out_index,
  output logic                                out_first,
  output logic                                out_last
);

  logic [SOURCE_ROWS-1:0][15:0][7:0] difference_next;
  logic                              stage_clk;

  // Take the absolute difference of every pixel
  for (genvar row = 0; row < SOURCE_ROWS; row++) begin : g_row
    for (genvar column = 0; column < 16; column++) begin : g_column
      logic [7:0] source_pixel;
      logic [7:0] window_pixel;

      assign source_pixel = source[row][column];
      assign window_pixel = window[row][column];
      assign difference_next[row][column] = (source_pixel > window_pixel) ? source_pixel - window_pixel : window_pixel - source_pixel;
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
    difference <= difference_next;
    out_index  <= in_index;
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
