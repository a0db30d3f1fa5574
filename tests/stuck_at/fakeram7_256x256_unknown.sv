// Bank macro whose read data is always unknown

// The scan test loads no memory contents, so the replay gives every read X:
// a bit that the fault simulator leaves unmasked but that depends on the
// read data then shows X and fails the comparison.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  assign rd_out = 'x;

endmodule
