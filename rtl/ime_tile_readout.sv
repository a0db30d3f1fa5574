// Tile snapshot readout

module ime_tile_readout #(
  parameter int ENTRIES = 21
) (
  input  logic                       clk,
  input  logic [ENTRIES-1:0][24:0]   snapshot,
  input  logic [4:0]                 min_select,
  output logic [24:0]                min_data
);

  localparam int CHOICES = 32;

  logic [CHOICES-1:0][24:0] choice;

  // Pad with zero entries up to the last value of min_select
  assign choice = (CHOICES*25)'(snapshot);

  always_ff @(posedge clk) begin
    min_data <= choice[min_select];
  end

endmodule
