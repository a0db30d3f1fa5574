// Running minimum of one shape instance

module ime_plane_minimum #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             update,
  input  logic             first,
  input  logic [WIDTH-1:0] sum,
  input  logic [9:0]       index,
  output logic [WIDTH-1:0] sad,
  output logic [9:0]       best_index
);

  logic load;
  logic minimum_clk;

  // Take the first candidate of the region and every strictly smaller sum
  assign load = update && (first || sum < sad);

  ime_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (minimum_clk)
  );

  always_ff @(posedge minimum_clk) begin
    sad <= sum;
    best_index <= index;
  end

endmodule
