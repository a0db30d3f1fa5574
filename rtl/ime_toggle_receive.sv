// Toggle receiver

module ime_toggle_receive (
  input  logic clk,
  input  logic rst_n,
  input  logic sender_reset,
  input  logic toggle,
  output logic event_pulse
);

  logic seen;

  // Follow the live toggle in every cycle, also in either reset
  always_ff @(posedge clk) begin
    seen <= toggle;
  end

  // Act on a change only while both sides are out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= 1'b0;
    end else begin
      event_pulse <= (toggle ^ seen) & ~sender_reset;
    end
  end

endmodule
