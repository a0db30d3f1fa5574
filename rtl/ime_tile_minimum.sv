// Tile running minima and snapshot

module ime_tile_minimum #(
  parameter int SOURCE_ROWS = 8,
  parameter int ENTRIES     = 21
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [ENTRIES-1:0][14:0]   shape,
  input  logic                       in_valid,
  input  logic [9:0]                 in_index,
  input  logic                       in_first,
  input  logic                       in_last,
  output logic [ENTRIES-1:0][24:0]   snapshot
);

  // SAD width of an entry, from the number of atoms it covers
  function automatic int sad_width(int entry);
    if (SOURCE_ROWS == 8) begin
      if (entry < 8) return 12;
      if (entry < 16) return 13;
      if (entry < 20) return 14;
      return 15;
    end
    if (entry < 4) return 12;
    if (entry < 6) return 13;
    return 14;
  endfunction

  logic snapshot_clk;

  // Snapshot gate, opened by the last candidate of a region
  ime_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      ((in_valid & in_last) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int WIDTH = sad_width(entry);

    logic [WIDTH-1:0] candidate_sad;
    logic             take;
    logic             minimum_clk;
    logic [WIDTH-1:0] minimum_sad;
    logic [9:0]       minimum_index;
    logic [WIDTH-1:0] updated_sad;
    logic [9:0]       updated_index;
    logic [WIDTH-1:0] snapshot_sad;
    logic [9:0]       snapshot_index;

    // Take the first candidate of a region and every strictly smaller one
    assign candidate_sad = shape[entry][WIDTH-1:0];
    assign take = in_valid & (in_first | (candidate_sad < minimum_sad));

    // Each minimum has its own gate, so the gate does the select
    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      (take | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (minimum_clk)
    );

    always_ff @(posedge minimum_clk) begin
      minimum_sad   <= candidate_sad;
      minimum_index <= in_index;
    end

    // Copy the updated minimum into the snapshot
    assign updated_sad = take ? candidate_sad : minimum_sad;
    assign updated_index = take ? in_index : minimum_index;

    always_ff @(posedge snapshot_clk) begin
      snapshot_sad   <= updated_sad;
      snapshot_index <= updated_index;
    end

    assign snapshot[entry] = {snapshot_index, 15'(snapshot_sad)};
  end

endmodule
