// Tile reference window and candidate token

module ime_tile_window #(
  parameter int SOURCE_ROWS = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [127:0]                        ref_pixels,
  input  logic [1:0]                          ref_step,
  input  logic                                cand_valid,
  input  logic [9:0]                          cand_index,
  input  logic                                cand_first,
  input  logic                                cand_last,
  output logic [SOURCE_ROWS-1:0][15:0][7:0]   window,
  output logic                                token_valid,
  output logic [9:0]                          token_index,
  output logic                                token_first,
  output logic                                token_last
);

  localparam logic [1:0] STEP_LEFT  = 2'd1;
  localparam logic [1:0] STEP_RIGHT = 2'd2;

  logic [SOURCE_ROWS-1:0][15:0][7:0] window_next;
  logic                              window_clk;
  logic                              token_clk;

  // Shift the window by one column or row
  for (genvar row = 0; row < SOURCE_ROWS; row++) begin : g_row
    for (genvar column = 0; column < 16; column++) begin : g_column
      logic [7:0] from_west;
      logic [7:0] from_east;
      logic [7:0] from_south;

      if (column == 0) begin : g_west_edge
        assign from_west = ref_pixels[8*row +: 8];
      end else begin : g_west
        assign from_west = window[row][column-1];
      end

      if (column == 15) begin : g_east_edge
        assign from_east = ref_pixels[8*row +: 8];
      end else begin : g_east
        assign from_east = window[row][column+1];
      end

      if (row == SOURCE_ROWS - 1) begin : g_south_edge
        assign from_south = ref_pixels[8*column +: 8];
      end else begin : g_south
        assign from_south = window[row+1][column];
      end

      // Leave hold to the closed gate, so up takes the default arm
      always_comb begin
        case (ref_step)
          STEP_LEFT:  window_next[row][column] = from_west;
          STEP_RIGHT: window_next[row][column] = from_east;
          default:    window_next[row][column] = from_south;
        endcase
      end
    end
  end

  // Window register, clocked only on a step
  ime_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((ref_step != 2'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= window_next;
  end

  // Candidate token
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= cand_valid;
    end
  end

  ime_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (cand_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (!rst_n) begin
      token_first <= 1'b0;
      token_last  <= 1'b0;
    end else begin
      token_first <= cand_first;
      token_last  <= cand_last;
    end
  end

  always_ff @(posedge token_clk) begin
    token_index <= cand_index;
  end

endmodule
