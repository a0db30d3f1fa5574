// Stuck-at pattern replay bench

`timescale 1ns/1ps

module stuck_at_replay_tb;
  import stuck_at_replay_pkg::*;

  localparam int CYCLES = 2 * SHIFT;

  logic                clk;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;
  logic [INPUTS-1:0]   data_in;
  wire  [OUTPUTS-1:0]  data_out;

  stuck_at_replay_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .data_in  (data_in),
    .data_out (data_out)
  );

  stuck_at_replay_fault fault ();

  // Pattern data
  logic [INPUTS-1:0]  pi_value     [PATTERNS];
  logic [OUTPUTS-1:0] po_value     [PATTERNS];
  logic [OUTPUTS-1:0] po_mask      [PATTERNS];
  logic [CYCLES-1:0]  load_value   [PATTERNS * CHAINS];
  logic [CYCLES-1:0]  unload_value [PATTERNS * CHAINS];
  logic [CYCLES-1:0]  unload_mask  [PATTERNS * CHAINS];

  int fd;
  int compared;
  int differ;
  int unknown;
  int failed;

  task automatic edge_of_clocks();
    #(PERIOD * 0.1);
    clk = 1'b1;
    #(PERIOD * 0.5);
    clk = 1'b0;
  endtask

  // Strobe scan_out against unload bit m of pattern p
  task automatic strobe_unload(input int p, input int m);
    $fdisplay(fd, "unload %0d %0d %b", NUMBER[p], m, scan_out);
    for (int c = 0; c < CHAINS; c++) begin
      if (unload_mask[p * CHAINS + c][m]) begin
        compared++;
        if ($isunknown(scan_out[c])) unknown++;
        else if (scan_out[c] !== unload_value[p * CHAINS + c][m]) differ++;
      end
    end
  endtask

  task automatic strobe_outputs(input int p);
    $fdisplay(fd, "po %0d %b", NUMBER[p], data_out);
    for (int k = 0; k < OUTPUTS; k++) begin
      if (po_mask[p][k]) begin
        compared++;
        if ($isunknown(data_out[k])) unknown++;
        else if (data_out[k] !== po_value[p][k]) differ++;
      end
    end
  endtask

  initial begin
    // Time 0: clocks low so that the clock gates' latches are open, shift mode
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    data_in = '0;
    failed = 0;
    $readmemh("pi.hex", pi_value);
    $readmemh("po_value.hex", po_value);
    $readmemh("po_mask.hex", po_mask);
    $readmemh("load.hex", load_value);
    $readmemh("unload_value.hex", unload_value);
    $readmemh("unload_mask.hex", unload_mask);
    fd = $fopen("readings.txt", "w");
    if (fd == 0) $fatal(1, "stuck_at_replay_tb: cannot write readings.txt");
    $display("stuck_at_replay_tb: level %s, %0d patterns, %0d chains, %0d shift cycles of %0.1f ns",
             LEVEL, PATTERNS, CHAINS, SHIFT, PERIOD);

    for (int p = 0; p < PATTERNS; p++) begin
      compared = 0;
      differ = 0;
      unknown = 0;

      if (CHAIN_TEST[p]) begin
        // Chain test: shift for two loads, strobing every cycle
        for (int m = 0; m < CYCLES; m++) begin
          #(PERIOD * 0.1);
          if (m == 0) data_in = pi_value[p];
          for (int c = 0; c < CHAINS; c++) scan_in[c] = load_value[p * CHAINS + c][m];
          #(PERIOD * 0.3);
          strobe_unload(p, m);
          edge_of_clocks();
        end
      end
      else begin
        // Load
        for (int m = 0; m < SHIFT; m++) begin
          #(PERIOD * 0.1);
          if (m == 0) data_in = pi_value[p];
          scan_en = 1'b1;
          for (int c = 0; c < CHAINS; c++) scan_in[c] = load_value[p * CHAINS + c][m];
          #(PERIOD * 0.3);
          edge_of_clocks();
        end

        // Capture
        #(PERIOD * 0.1);
        scan_en = 1'b0;
        scan_in = '0;
        #(PERIOD * 0.3);
        strobe_outputs(p);
        edge_of_clocks();

        // Unload
        for (int m = 0; m < SHIFT; m++) begin
          #(PERIOD * 0.1);
          scan_en = 1'b1;
          #(PERIOD * 0.3);
          strobe_unload(p, m);
          edge_of_clocks();
        end
      end

      if (differ || unknown) failed++;
      $display("stuck_at_replay_tb: pattern %0d: %0d of %0d compared bits differ, %0d of them X, %0.0f ns",
               NUMBER[p], differ + unknown, compared, unknown, $realtime);
    end
    $fclose(fd);

    $display("stuck_at_replay_tb: %0d of %0d patterns matched", PATTERNS - failed, PATTERNS);
    if (failed) $display("stuck_at_replay_tb: verdict FAIL");
    else $display("stuck_at_replay_tb: verdict PASS");
    $finish;
  end

endmodule
