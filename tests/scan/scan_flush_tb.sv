// Scan flush bench: shift a pattern of its own through every scan chain
//
// scripts/scan_flush.py generates, for one level, the package
// scan_flush_pkg (chain lengths, polarities and patterns) and the wrapper
// scan_flush_dut (the routed netlist in shift mode: all clocks from clk,
// scan_en high, other inputs tied). Every flop starts at X. In cycle m the
// bench drives PATTERN[c][m] on scan_in[c], reads scan_out[c] before the
// active edge and gives one clock pulse. Once LENGTH[c] cycles have filled
// chain c, scan_out[c] must show PATTERN[c][m - LENGTH[c]] ^ POLARITY[c] in
// every cycle m, with no X. The readings of all cycles go to scan_out.txt.

`timescale 1ns/1ps

module scan_flush_tb;
  import scan_flush_pkg::*;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_flush_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];
  int failed;
  int fd;
  logic expected;

  initial begin
    // Time 0: clocks low (so that the clock gates' latches open), shift mode
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) begin
      wrong[c] = 0;
      unknown[c] = 0;
      first_bad[c] = -1;
    end
    fd = $fopen("scan_out.txt", "w");
    if (fd == 0) $fatal(1, "scan_flush_tb: cannot write scan_out.txt");
    $display("scan_flush_tb: level %s, %0d chains, %0d shift cycles of %0.1f ns",
             LEVEL, CHAINS, CYCLES, PERIOD);

    for (int m = 0; m < CYCLES; m++) begin
      // Falling edge (cycle start), then the next bit on scan_in
      #(PERIOD * 0.1);
      for (int c = 0; c < CHAINS; c++) scan_in[c] = PATTERN[c][m];
      #(PERIOD * 0.3);
      // scan_out after m active edges
      $fdisplay(fd, "%0d %b", m, scan_out);
      for (int c = 0; c < CHAINS; c++) begin
        if (m >= LENGTH[c]) begin
          expected = PATTERN[c][m - LENGTH[c]] ^ POLARITY[c];
          if ($isunknown(scan_out[c])) unknown[c]++;
          else if (scan_out[c] !== expected) wrong[c]++;
          if ((wrong[c] || unknown[c]) && first_bad[c] < 0) first_bad[c] = m;
        end
      end
      #(PERIOD * 0.1);
      clk = 1'b1;
      #(PERIOD * 0.5);
      clk = 1'b0;
      if ((m + 1) % 50 == 0 || m + 1 == CYCLES)
        $display("scan_flush_tb: %0d of %0d shift cycles, %0.0f ns", m + 1, CYCLES, $realtime);
    end
    $fclose(fd);

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] || unknown[c]) begin
        failed++;
        $display("scan_flush_tb: chain %0d (%0d flops) FAIL: %0d bits wrong, %0d X, first at cycle %0d",
                 c, LENGTH[c], wrong[c], unknown[c], first_bad[c]);
      end
    end
    $display("scan_flush_tb: %0d of %0d chains flushed", CHAINS - failed, CHAINS);
    if (failed) begin
      $display("scan_flush_tb: verdict FAIL");
      $error("scan flush: %0d chains failed", failed);
    end
    else begin
      $display("scan_flush_tb: verdict PASS");
    end
    $finish;
  end

endmodule
