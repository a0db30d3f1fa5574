// Four-state reset simulation

module reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.7407;
  localparam int CASES = 7;
  localparam int WATCHDOG_CYCLES = 2000;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  int cycle = 0;
  logic [CASES-1:0] done;
  logic [CASES-1:0] passed;

  // Drive both clocks from one loop, so every ctl_clk rising edge falls on a clk rising edge
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      cycle++;
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Cases, each with a design of its own that starts unknown
  reset_case #(.NAME("power_up"), .KIND("power_up"), .PHASE(1), .PERIOD_NS(PERIOD_NS)) u_power_up (
    .clk (clk), .ctl_clk (ctl_clk), .cycle (cycle), .done (done[0]), .passed (passed[0])
  );

  reset_case #(.NAME("core_alone_phase0"), .KIND("core_alone"), .PHASE(0), .PERIOD_NS(PERIOD_NS)) u_core_alone_phase0 (
    .clk (clk), .ctl_clk (ctl_clk), .cycle (cycle), .done (done[1]), .passed (passed[1])
  );

  reset_case #(.NAME("core_alone_phase1"), .KIND("core_alone"), .PHASE(1), .PERIOD_NS(PERIOD_NS)) u_core_alone_phase1 (
    .clk (clk), .ctl_clk (ctl_clk), .cycle (cycle), .done (done[2]), .passed (passed[2])
  );

  reset_case #(.NAME("ctl_alone_phase0"), .KIND("ctl_alone"), .PHASE(0), .PERIOD_NS(PERIOD_NS)) u_ctl_alone_phase0 (
    .clk (clk), .ctl_clk (ctl_clk), .cycle (cycle), .done (done[3]), .passed (passed[3])
  );

  reset_case #(.NAME("ctl_alone_phase1"), .KIND("ctl_alone"), .PHASE(1), .PERIOD_NS(PERIOD_NS)) u_ctl_alone_phase1 (
    .clk (clk), .ctl_clk (ctl_clk), .cycle (cycle), .done (done[4]), .passed (passed[4])
  );

  reset_case #(.NAME("both_phase0"), .KIND("both"), .PHASE(0), .PERIOD_NS(PERIOD_NS)) u_both_phase0 (
    .clk (clk), .ctl_clk (ctl_clk), .cycle (cycle), .done (done[5]), .passed (passed[5])
  );

  reset_case #(.NAME("both_phase1"), .KIND("both"), .PHASE(1), .PERIOD_NS(PERIOD_NS)) u_both_phase1 (
    .clk (clk), .ctl_clk (ctl_clk), .cycle (cycle), .done (done[6]), .passed (passed[6])
  );

  // Verdict once every case has ended, or at the watchdog
  initial begin
    $display("reset simulation: %0d cases from an unknown start, clk %0.1f ps", CASES, PERIOD_NS * 1000.0);
    fork
      wait (&done === 1'b1);
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("watchdog: cases not ended after %0d cycles: %b", WATCHDOG_CYCLES, ~done);
      end
    join_any
    if (&done === 1'b1 && &passed === 1'b1) begin
      $display("RESET PASS: %0d of %0d cases", CASES, CASES);
    end else begin
      $display("RESET FAIL: %0d of %0d cases passed", $countones(passed & done), CASES);
      $error("four-state reset simulation failed");
    end
    $finish;
  end

endmodule
