// Reference wait counter unit test

module ref_wait_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.7407;
  localparam int MISMATCH_LIMIT = 10;
  localparam int RANDOM_CYCLES = 20000;
  localparam int RANDOM_PRELOADS = 8;
  localparam longint LONG_RUN = (64'd1 << 22) + 5000;
  localparam longint WATCHDOG_CYCLES = LONG_RUN + 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic ref_ready = 1'b0;
  logic ref_valid = 1'b0;
  logic walking = 1'b0;
  logic [31:0] count;
  logic [31:0] preload_value;

  longint cycle = 0;
  longint checks = 0;
  int mismatches = 0;

  // Reference count, kept wider than the register so that the wrap is taken explicitly
  longint unsigned expected = 0;
  logic expected_wait = 1'b0;
  bit model_reset = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  ime_ref_wait u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ref_ready (ref_ready),
    .ref_valid (ref_valid),
    .walking   (walking),
    .count     (count)
  );

  // Model the counter at every rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) begin
      expected      <= 0;
      expected_wait <= 1'b0;
      model_reset   <= 1'b1;
    end else begin
      expected      <= (expected + expected_wait) % (64'd1 << 32);
      expected_wait <= ref_ready & ~ref_valid & walking;
    end
  end

  function automatic void finish_run();
    if (mismatches == 0) begin
      $display("REF_WAIT PASS: %0d comparisons over %0d cycles", checks, cycle);
    end else begin
      $display("REF_WAIT FAIL: %0d mismatches in %0d comparisons", mismatches, checks);
      $error("reference wait counter unit test failed");
    end
    $finish;
  endfunction

  function automatic void fail(string what);
    mismatches++;
    $display("MISMATCH at cycle %0d: %s", cycle, what);
    if (mismatches >= MISMATCH_LIMIT) begin
      $display("stopping after %0d mismatches", mismatches);
      finish_run();
    end
  endfunction

  // Compare the count with the model in the middle of the cycle
  function automatic void compare();
    if (!model_reset) return;
    checks++;
    if (count !== expected[31:0]) begin
      fail($sformatf("count 0x%08h, expected 0x%08h", count, expected[31:0]));
    end
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    compare();
  endtask

  task automatic drive(logic ready, logic valid, logic walk, int cycles);
    ref_ready = ready;
    ref_valid = valid;
    walking   = walk;
    repeat (cycles) next_cycle();
  endtask

  task automatic reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) next_cycle();
    if (count !== 32'd0) fail($sformatf("count 0x%08h in reset", count));
    rst_n = 1'b1;
  endtask

  // Check that the count stands still while one term of the condition is false
  task automatic hold(string term, logic ready, logic valid, logic walk, int cycles);
    logic [31:0] start_value;
    drive(ready, valid, walk, 2);
    start_value = count;
    drive(ready, valid, walk, cycles);
    if (count !== start_value) begin
      fail($sformatf("count moved from 0x%08h to 0x%08h with %s", start_value, count, term));
    end else begin
      $display("hold: 0x%08h for %0d cycles with %s", count, cycles, term);
    end
  endtask

  // Preload the count with force, because the wrap is 2^32 cycles away. The gate is kept closed while
  // the force stands, and the release at the next falling edge leaves the forced value in the register.
  task automatic preload(logic [31:0] value);
    drive(1'b0, 1'b0, 1'b0, 2);
    preload_value = value;
    force u_dut.count = preload_value;
    expected = value;
    next_cycle();
    release u_dut.count;
    next_cycle();
    if (count !== value) fail($sformatf("preload of 0x%08h reads 0x%08h", value, count));
  endtask

  // Count through a boundary and report the step across it
  task automatic count_across(logic [31:0] last, int cycles);
    logic [31:0] previous;
    bit crossed = 1'b0;
    drive(1'b1, 1'b0, 1'b1, 1);
    repeat (cycles) begin
      previous = count;
      next_cycle();
      if (previous === last) begin
        crossed = 1'b1;
        $display("step: 0x%08h to 0x%08h at cycle %0d", previous, count, cycle);
      end
    end
    if (!crossed) fail($sformatf("count never reached 0x%08h", last));
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  initial begin
    logic [31:0] value;
    int length;

    // Reset from the unknown start
    $display("ref_wait: reset from an unknown start");
    drive(1'b1, 1'b0, 1'b1, 0);
    reset(8);
    drive(1'b1, 1'b0, 1'b1, 2);

    // Count a little, then hold on each false term
    $display("ref_wait: count and hold");
    drive(1'b1, 1'b0, 1'b1, 100);
    hold("walking 0", 1'b1, 1'b0, 1'b0, 50);
    drive(1'b1, 1'b0, 1'b1, 37);
    hold("ref_ready 0", 1'b0, 1'b0, 1'b1, 50);
    drive(1'b1, 1'b0, 1'b1, 12);
    hold("ref_valid 1", 1'b1, 1'b1, 1'b1, 50);
    drive(1'b1, 1'b0, 1'b1, 1);
    hold("every term false", 1'b0, 1'b1, 1'b0, 50);

    // Clear by a reset while counting and while holding
    $display("ref_wait: reset while counting and while holding");
    drive(1'b1, 1'b0, 1'b1, 20);
    for (int cycles = 1; cycles <= 8; cycles++) begin
      value = count;
      reset(cycles);
      $display("reset: 0x%08h cleared, rst_n low at %0d edge%s", value, cycles, cycles == 1 ? "" : "s");
      drive(1'b1, 1'b0, 1'b1, 10 + cycles);
    end
    hold("walking 0 before a reset", 1'b1, 1'b0, 1'b0, 10);
    value = count;
    reset(1);
    $display("reset: 0x%08h cleared with no wait registered, rst_n low at 1 edge", value);

    // Random terms and short resets
    $display("ref_wait: %0d cycles of random terms", RANDOM_CYCLES);
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      if ($urandom_range(499) == 0) begin
        reset($urandom_range(8, 1));
      end
      drive($urandom_range(3) != 0, $urandom_range(3) == 0, $urandom_range(7) != 0, 1);
    end
    $display("random: count 0x%08h after %0d cycles", count, RANDOM_CYCLES);

    // Long count from reset past bit 22
    $display("ref_wait: %0d cycles of counting from reset", LONG_RUN);
    reset(8);
    drive(1'b1, 1'b0, 1'b1, 0);
    for (longint i = 0; i < LONG_RUN; i++) begin
      next_cycle();
      if (expected >= (64'd1 << 16) && expected < (64'd1 << 22) && (expected & (expected - 1)) == 0) begin
        $display("long run: 0x%08h at cycle %0d", count, cycle);
      end
      if (expected == (64'd1 << 22) - 1 || expected == (64'd1 << 22)) begin
        $display("long run: 0x%08h at cycle %0d, bit 22 is %b", count, cycle, count[22]);
      end
    end
    if (count[22] !== 1'b1) fail($sformatf("bit 22 clear at the end of the long run (0x%08h)", count));

    // Hold and clear from above 2^22
    hold("walking 0 above 2^22", 1'b1, 1'b0, 1'b0, 100);
    value = count;
    reset(1);
    $display("reset: 0x%08h cleared, rst_n low at 1 edge", value);
    drive(1'b1, 1'b0, 1'b1, 10);

    // Carries into the top bit and the wrap at 2^32
    $display("ref_wait: preloaded carries and the wrap");
    preload(32'h7fff_fff8);
    count_across(32'h7fff_ffff, 16);
    preload(32'hffff_fff0);
    count_across(32'hffff_ffff, 32);
    if (count !== 32'h0000_0010) fail($sformatf("count 0x%08h after the wrap, expected 0x00000010", count));
    hold("walking 0 after the wrap", 1'b1, 1'b0, 1'b0, 20);
    for (int i = 0; i < RANDOM_PRELOADS; i++) begin
      value = $urandom();
      length = $urandom_range(64, 8);
      preload(value);
      drive(1'b1, 1'b0, 1'b1, length);
      $display("random preload: 0x%08h counted to 0x%08h", value, count);
    end

    // Clear a preloaded count with no wait registered
    preload(32'hffff_fffe);
    reset(1);
    $display("reset: 0xfffffffe cleared, rst_n low at 1 edge");
    drive(1'b0, 1'b0, 1'b0, 10);

    finish_run();
  end

endmodule
