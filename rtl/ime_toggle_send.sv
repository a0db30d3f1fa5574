// Event toggle, sending side

module ime_toggle_send (
  input  logic clk,
  input  logic rst_n,
  input  logic pulse,
  output logic toggle
);

  logic changed;
  logic flip;

  // Change at most every second cycle, so a receiver on the half-rate clock sees every change
  assign flip = pulse & ~changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle  <= 1'b0;
      changed <= 1'b0;
    end else begin
      toggle  <= toggle ^ flip;
      changed <= flip;
    end
  end

endmodule
