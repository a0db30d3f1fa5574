// Partial plane macro with its clock gate

module ime_sram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  // Run the macro clock only in cycles that access it
  ime_clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

endmodule
