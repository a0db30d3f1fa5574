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
  assign load = first || sum < sad;

  // The gate opens on every update and the compare selects the data, because a gate's enable is due about
  // 100 ps before its registers' clock, which the 22-bit compare does not leave
  ime_clock_gate u_gate (
    .clk         (clk),
    .enable      (update | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (minimum_clk)
  );

  always_ff @(posedge minimum_clk) begin
    if (load) begin
      sad <= sum;
      best_index <= index;
    end
  end

endmodule
