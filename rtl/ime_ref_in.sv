// Reference port receiver

module ime_ref_in #(
  parameter int SOURCE_ROWS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [511:0]          ref_data,
  input  logic                  ref_first,
  input  logic [3:0]            ref_tag,
  input  logic                  ref_valid,
  output logic                  ref_ready,

  output logic                  head_valid,
  output logic                  head_first,
  output logic [3:0]            head_tag,
  input  logic                  pop,
  input  logic                  take,
  input  logic                  flush,
  input  logic [1:0]            step,
  input  logic                  north,
  input  logic                  south,

  output logic [7:0][127:0]     tile_pixels,
  output logic [1:0]            tile_step
);

  localparam int COLUMN_BITS = 8 * SOURCE_ROWS;

  logic         accept;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         head_clk;
  logic         skid_clk;
  logic [511:0] head_data;
  logic [511:0] skid_data;
  logic         skid_first;
  logic [3:0]   skid_tag;

  // Skid buffer, whose head feeds the walk
  assign accept = ref_valid & ref_ready;
  assign head_free = pop | ~head_valid;
  assign skid_valid_next = ~flush & ~head_free & (skid_valid | accept);

  // The gates open on ref_ready, never on ref_valid: a gate's enable is due about 300 ps before the registers'
  // clock, which a port's budget does not leave. Ready therefore rises one cycle after valid, and a register
  // that is clocked without a beat holds nothing that its valid bit claims.
  assign head_load = head_free & (skid_valid | ref_ready);
  assign skid_load = ~head_free & ref_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ref_ready  <= 1'b0;
    end else begin
      head_valid <= ~flush & ((head_free & (skid_valid | accept)) | ~head_free);
      skid_valid <= skid_valid_next;
      ref_ready  <= ~skid_valid_next & ref_valid;
    end
  end

  ime_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // Markers are reset, so an idle head decides nothing from power-up values
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_first <= 1'b0;
    end else if (skid_valid) begin
      head_first <= skid_first;
    end else begin
      head_first <= ref_first;
    end
  end

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_tag <= skid_tag;
    end else begin
      head_tag <= ref_tag;
    end
  end

  ime_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_first <= 1'b0;
    end else begin
      skid_first <= ref_first;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_tag <= ref_tag;
  end

  // Lane registers, each behind gates of its own beside its lane's ports. One gate for all 512 bits spread its
  // tree over the whole south edge, whose depth differed so much between corners that hold repair cost setup.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic head_lane_clk;
    logic skid_lane_clk;

    ime_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (head_lane_clk)
    );

    always_ff @(posedge head_lane_clk) begin
      if (skid_valid) begin
        head_data[128*lane +: 128] <= skid_data[128*lane +: 128];
      end else begin
        head_data[128*lane +: 128] <= ref_data[128*lane +: 128];
      end
    end

    ime_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (skid_lane_clk)
    );

    always_ff @(posedge skid_lane_clk) begin
      skid_data[128*lane +: 128] <= ref_data[128*lane +: 128];
    end
  end

  // Step register, back to hold when no beat is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_step <= 2'd0;
    end else begin
      tile_step <= take ? step : 2'd0;
    end
  end

  // Tile reference registers, low pixels and the rest of the row apart
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [127:0]             lane;
    logic                     north_low_clk;
    logic                     north_high_clk;
    logic                     south_low_clk;
    logic                     south_high_clk;
    logic [COLUMN_BITS-1:0]   north_low;
    logic [127:COLUMN_BITS]   north_high;
    logic [COLUMN_BITS-1:0]   south_low;
    logic [127:COLUMN_BITS]   south_high;

    assign lane = head_data[128*column +: 128];

    // North tile: a north row stays here through the south row beat
    ime_clock_gate u_north_low_gate (
      .clk         (clk),
      .enable      ((take & ~south) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (north_low_clk)
    );

    ime_clock_gate u_north_high_gate (
      .clk         (clk),
      .enable      ((take & north) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (north_high_clk)
    );

    always_ff @(posedge north_low_clk) begin
      north_low <= lane[COLUMN_BITS-1:0];
    end

    always_ff @(posedge north_high_clk) begin
      north_high <= lane[127:COLUMN_BITS];
    end

    // South tile: lower half of a column, or the whole south row
    ime_clock_gate u_south_low_gate (
      .clk         (clk),
      .enable      ((take & ~north) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (south_low_clk)
    );

    ime_clock_gate u_south_high_gate (
      .clk         (clk),
      .enable      ((take & south) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (south_high_clk)
    );

    always_ff @(posedge south_low_clk) begin
      if (south) begin
        south_low <= lane[COLUMN_BITS-1:0];
      end else begin
        south_low <= lane[2*COLUMN_BITS-1:COLUMN_BITS];
      end
    end

    always_ff @(posedge south_high_clk) begin
      south_high <= lane[127:COLUMN_BITS];
    end

    assign tile_pixels[column] = {north_high, north_low};
    assign tile_pixels[column+4] = {south_high, south_low};
  end

endmodule
