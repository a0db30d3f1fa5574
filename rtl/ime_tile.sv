// Motion-estimation tile

module ime_tile #(
  parameter int SOURCE_ROWS = ime_pkg::TILE_SOURCE_ROWS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] src_pixels,
  input  logic         src_write,
  input  logic [2:0]   src_row,
  input  logic         src_swap,

  input  logic [127:0] ref_pixels,
  input  logic [1:0]   ref_step,

  input  logic         cand_valid,
  input  logic [9:0]   cand_index,
  input  logic         cand_first,
  input  logic         cand_last,

  output logic [51:0]  sum_col,

  input  logic [4:0]   min_select,
  output logic [24:0]  min_data,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int ENTRIES = SOURCE_ROWS == 8 ? 21 : 7;

  // Accept 8 and 4 source rows only
  if (SOURCE_ROWS != 8 && SOURCE_ROWS != 4) begin : g_bad_rows
    $fatal(1, "ime_tile: SOURCE_ROWS must be 8 or 4, not %0d", SOURCE_ROWS);
  end

  logic [SOURCE_ROWS-1:0][15:0][7:0]   source;
  logic [SOURCE_ROWS-1:0][15:0][7:0]   window;
  logic [SOURCE_ROWS-1:0][15:0][7:0]   difference;
  logic [SOURCE_ROWS/4-1:0][3:0][11:0] atom;
  logic [ENTRIES-1:0][14:0]            shape;
  logic [ENTRIES-1:0][24:0]            snapshot;

  logic       window_valid;
  logic [9:0] window_index;
  logic       window_first;
  logic       window_last;
  logic       difference_valid;
  logic [9:0] difference_index;
  logic       difference_first;
  logic       difference_last;
  logic       atom_valid;
  logic [9:0] atom_index;
  logic       atom_first;
  logic       atom_last;
  logic       shape_valid;
  logic [9:0] shape_index;
  logic       shape_first;
  logic       shape_last;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  ime_tile_source #(
    .SOURCE_ROWS (SOURCE_ROWS)
  ) u_source (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .src_pixels (src_pixels),
    .src_write  (src_write),
    .src_row    (src_row),
    .src_swap   (src_swap),
    .source     (source)
  );

  ime_tile_window #(
    .SOURCE_ROWS (SOURCE_ROWS)
  ) u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ref_pixels  (ref_pixels),
    .ref_step    (ref_step),
    .cand_valid  (cand_valid),
    .cand_index  (cand_index),
    .cand_first  (cand_first),
    .cand_last   (cand_last),
    .window      (window),
    .token_valid (window_valid),
    .token_index (window_index),
    .token_first (window_first),
    .token_last  (window_last)
  );

  ime_tile_difference #(
    .SOURCE_ROWS (SOURCE_ROWS)
  ) u_difference (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .source     (source),
    .window     (window),
    .in_valid   (window_valid),
    .in_index   (window_index),
    .in_first   (window_first),
    .in_last    (window_last),
    .difference (difference),
    .out_valid  (difference_valid),
    .out_index  (difference_index),
    .out_first  (difference_first),
    .out_last   (difference_last)
  );

  ime_tile_atom #(
    .SOURCE_ROWS (SOURCE_ROWS)
  ) u_atom (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .difference (difference),
    .in_valid   (difference_valid),
    .in_index   (difference_index),
    .in_first   (difference_first),
    .in_last    (difference_last),
    .atom       (atom),
    .out_valid  (atom_valid),
    .out_index  (atom_index),
    .out_first  (atom_first),
    .out_last   (atom_last)
  );

  ime_tile_shape #(
    .SOURCE_ROWS (SOURCE_ROWS),
    .ENTRIES     (ENTRIES)
  ) u_shape (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .atom      (atom),
    .in_valid  (atom_valid),
    .in_index  (atom_index),
    .in_first  (atom_first),
    .in_last   (atom_last),
    .shape     (shape),
    .sum_col   (sum_col),
    .out_valid (shape_valid),
    .out_index (shape_index),
    .out_first (shape_first),
    .out_last  (shape_last)
  );

  ime_tile_minimum #(
    .SOURCE_ROWS (SOURCE_ROWS),
    .ENTRIES     (ENTRIES)
  ) u_minimum (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .shape    (shape),
    .in_valid (shape_valid),
    .in_index (shape_index),
    .in_first (shape_first),
    .in_last  (shape_last),
    .snapshot (snapshot)
  );

  ime_tile_readout #(
    .ENTRIES (ENTRIES)
  ) u_readout (
    .clk        (clk),
    .snapshot   (snapshot),
    .min_select (min_select),
    .min_data   (min_data)
  );

endmodule
