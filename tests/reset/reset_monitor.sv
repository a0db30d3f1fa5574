// Output checks of one reset case

module reset_monitor #(
  parameter string NAME = "",
  parameter real PERIOD_NS = 0.7407
) (
  input  logic        clk,
  input  int          cycle,
  input  logic        core_check,
  input  logic        ctl_check,
  input  logic        core_in_reset,
  input  logic        ctl_in_reset,
  input  logic        start_sample,

  input  logic        src_tready,
  input  logic        ref_ready,
  input  logic        res_tvalid,
  input  logic        res_tlast,
  input  logic [63:0] res_tdata,

  input  logic        ctl_awready,
  input  logic        ctl_wready,
  input  logic        ctl_bvalid,
  input  logic [1:0]  ctl_bresp,
  input  logic        ctl_arready,
  input  logic        ctl_rvalid,
  input  logic [1:0]  ctl_rresp,
  input  logic [31:0] ctl_rdata,

  output int          failures,
  output int          data_failures,
  output int          checked,
  output int          start_unknown
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 12;

  logic [3:0] core_outputs;
  logic [8:0] ctl_outputs;

  initial begin
    failures = 0;
    data_failures = 0;
    checked = 0;
    start_unknown = 0;
  end

  assign core_outputs = {src_tready, ref_ready, res_tvalid, res_tlast};
  assign ctl_outputs = {ctl_awready, ctl_wready, ctl_bvalid, ctl_bresp, ctl_arready, ctl_rvalid, ctl_rresp};

  function automatic void flag(string signal, string value, string rule);
    failures++;
    if (signal inside {"res_tdata", "ctl_rdata"}) data_failures++;
    if (failures <= REPORT_LIMIT) $display("[%s, cycle %0d] FAIL %s is %s %s", NAME, cycle, signal, value, rule);
    if (failures == REPORT_LIMIT) $display("[%s] further failures are counted only", NAME);
  endfunction

  // Count unknown output bits before the first edge, to show that the start is unknown
  always @(posedge start_sample) begin
    start_unknown = $countbits(core_outputs, 1'bx, 1'bz) + $countbits(ctl_outputs, 1'bx, 1'bz);
    $display("[%s] before the first edge: %0d of %0d control output bits unknown, core %b, control %b",
             NAME, start_unknown, $bits(core_outputs) + $bits(ctl_outputs), core_outputs, ctl_outputs);
  end

  // Sample three quarters into every clk cycle, after the inputs have moved
  always @(posedge clk) begin
    #(PERIOD_NS * 0.75);
    if (core_check || ctl_check) checked++;

    // Core outputs known after the core reset's release
    if (core_check) begin
      if ($isunknown(src_tready)) flag("src_tready", $sformatf("%b", src_tready), "after the core reset");
      if ($isunknown(ref_ready)) flag("ref_ready", $sformatf("%b", ref_ready), "after the core reset");
      if ($isunknown(res_tvalid)) flag("res_tvalid", $sformatf("%b", res_tvalid), "after the core reset");
      if ($isunknown(res_tlast)) flag("res_tlast", $sformatf("%b", res_tlast), "after the core reset");
      if (res_tvalid === 1'b1 && $isunknown(res_tdata)) flag("res_tdata", $sformatf("%h", res_tdata), "with res_tvalid");
    end

    // AXI4-Lite outputs known after the AXI4-Lite reset's release
    if (ctl_check) begin
      if ($isunknown(ctl_awready)) flag("ctl_awready", $sformatf("%b", ctl_awready), "after the AXI4-Lite reset");
      if ($isunknown(ctl_wready)) flag("ctl_wready", $sformatf("%b", ctl_wready), "after the AXI4-Lite reset");
      if ($isunknown(ctl_bvalid)) flag("ctl_bvalid", $sformatf("%b", ctl_bvalid), "after the AXI4-Lite reset");
      if ($isunknown(ctl_bresp)) flag("ctl_bresp", $sformatf("%b", ctl_bresp), "after the AXI4-Lite reset");
      if ($isunknown(ctl_arready)) flag("ctl_arready", $sformatf("%b", ctl_arready), "after the AXI4-Lite reset");
      if ($isunknown(ctl_rvalid)) flag("ctl_rvalid", $sformatf("%b", ctl_rvalid), "after the AXI4-Lite reset");
      if ($isunknown(ctl_rresp)) flag("ctl_rresp", $sformatf("%b", ctl_rresp), "after the AXI4-Lite reset");
      if (ctl_rvalid === 1'b1 && $isunknown(ctl_rdata)) flag("ctl_rdata", $sformatf("%h", ctl_rdata), "with ctl_rvalid");
    end

    // Handshakes closed while their domain is in reset
    if (core_in_reset) begin
      if (src_tready !== 1'b0) flag("src_tready", $sformatf("%b", src_tready), "in the core reset");
      if (ref_ready !== 1'b0) flag("ref_ready", $sformatf("%b", ref_ready), "in the core reset");
      if (res_tvalid !== 1'b0) flag("res_tvalid", $sformatf("%b", res_tvalid), "in the core reset");
    end
    if (ctl_in_reset) begin
      if (ctl_awready !== 1'b0) flag("ctl_awready", $sformatf("%b", ctl_awready), "in the AXI4-Lite reset");
      if (ctl_wready !== 1'b0) flag("ctl_wready", $sformatf("%b", ctl_wready), "in the AXI4-Lite reset");
      if (ctl_bvalid !== 1'b0) flag("ctl_bvalid", $sformatf("%b", ctl_bvalid), "in the AXI4-Lite reset");
      if (ctl_arready !== 1'b0) flag("ctl_arready", $sformatf("%b", ctl_arready), "in the AXI4-Lite reset");
      if (ctl_rvalid !== 1'b0) flag("ctl_rvalid", $sformatf("%b", ctl_rvalid), "in the AXI4-Lite reset");
    end
  end

endmodule
