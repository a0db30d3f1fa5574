Source error events at the end of an AXI4-Lite reset: testbench

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -107,7 +107,23 @@
 ``+test=reset_event`` run at the end of ``+test=error_src``,
 ``+test=error_ref`` and ``+test=reset_core``, and each can also run alone.
 With them the twelve runs took 31.7 s together in the Verilator build, one
-run after another, against 25.2 s without them on the same machine.
+run after another, against 25.2 s without them on the same machine. The
+checks of ``+test=reset_end_error`` run at the end of ``+test=reset_ctl``
+and added 1,382 cycles (1.0 us) to that run, less than 0.1 s in the Verilator
+build. The twelve runs then took 23.8 s together, one run after another,
+against 22.8 s without these checks in the same session. Most of that
+difference is spread between runs, because ``+test=full``, which did not
+change, also differed by 0.2 s.
+
+The package takes ``SOURCE_ROWS`` from the define ``IME_SOURCE_ROWS``, as the
+RTL does, so a build with ``-DIME_SOURCE_ROWS=4`` gives the region order, the
+stream beats, the result order and ``ID`` of the 4-row build. Its source and
+reference beats and the 3,741 results of seed 2 and tag 7 were compared with
+those of the reference model (``tests/cases/lfsr_seed2_r4.hex``) and matched,
+leaving out the pixels of column beats that the 4-row build does not use. At 4
+rows only ``+test=reset_end_error`` is run, because the other tests hold
+8-row figures such as the cycle bound and their beat numbers. ``make
+error-event-bench`` runs it at both sizes (see ``tools/``).
 
 .. list-table::
    :header-rows: 1
@@ -171,8 +187,9 @@
      - The same sweeps with an AXI4-Lite reset, error events inside it, a
        reset with a read and a write in flight, accesses in the first cycle
        after it, and a reset in the middle of a superblock that must not abort
-       it. The reset clears the registers.
-     - 17 us
+       it. The reset clears the registers. Then the checks of
+       ``+test=reset_end_error`` below.
+     - 18 us
    * - ``+test=reset_both +seed=3``
      - Random traffic on every port, each reset alone at its minimum length,
        then both together, then a superblock that must be correct.
@@ -257,13 +274,28 @@
        phases, after which ``STATUS`` must show both ``src_error`` and
        ``aborted``. Each case is compared on its own.
      - 78 us
+   * - ``+test=reset_end_error`` (within ``+test=reset_ctl``)
+     - Errors at the end of an AXI4-Lite reset, which ends at the third
+       rising ``ctl_clk`` edge ``c`` after ``ctl_rst_n`` rises. The reset is
+       held for 8 ``clk`` cycles and released after a rising and after a
+       falling ``ctl_clk`` edge. Three source beats are taken before it, and
+       the fourth, with ``src_tlast``, is taken at ``c - 2`` to ``c + 2``.
+       ``STATUS`` must show neither ``src_error`` nor ``aborted`` for an
+       error before ``c``, both after ``c``, and both or neither at ``c``.
+       Then a reference first beat is taken at ``c`` inside a walk that
+       waits for its reference beat 20, and ``ref_error`` and ``aborted``
+       must again show both or neither. ``ID`` is read first, so the 4-row
+       run also checks its size.
+     - 1 us
 
 The content seed of each run is fixed: 1 for ``full``, 5 ``half``, 6 ``hold``,
 7 ``reset_core``, 8 ``reset_ctl``, 9 ``error_src``, 10 ``error_ref``, 11
 ``ref_wait`` and 3 for the one-bit pixels of ``extremes``. The other runs use
 ``+seed``. ``+test=abort_edge``, ``+test=error_pair`` and ``+test=reset_event``
 use 12, 13 and 14 when they run alone, and within another run they take the
-pixels of its last computed superblock.
+pixels of its last computed superblock. ``+test=reset_end_error`` uses 15
+alone and the run's generator within ``+test=reset_ctl``. Its superblocks
+send no results.
 
 What is not checked
 -------------------
@@ -282,6 +314,9 @@
 while the reference receiver still holds an earlier beat, as it does when the
 walk waits for a region's source.
 
+``+test=reset_end_error`` makes a reference error only at ``c``, and a source
+error of one kind only, ``src_tlast`` on a beat that is not the last.
+
 
 Tile bench
 ----------
diff -ruN a/tb/ime_tb.sv b/tb/ime_tb.sv
--- a/tb/ime_tb.sv
+++ b/tb/ime_tb.sv
@@ -2709,6 +2709,124 @@
     end
   endtask
 
+  // Errors at the edge that ends an AXI4-Lite reset, the third rising ctl_clk edge after ctl_rst_n rises
+  // (c). Events during the reset are not counted, so an error at c may be recorded or not, but only with
+  // its aborted bit. A walk that has taken its reference beats 0 to 19 waits for beat 20 with an empty
+  // receiver, so a reference first beat taken there is judged at once.
+  localparam int END_FIRST_OFFSET = -2;
+  localparam int END_LAST_OFFSET = 2;
+  localparam int WALK_REFERENCE_BEATS = 20;
+
+  task automatic feed_reference_seen(reference_item_t item, longint at, output longint seen);
+    feed_reference_at(item, at);
+    do @(posedge clk); while (!(s_ref_valid && s_ref_ready));
+    seen = cycle;
+  endtask
+
+  task automatic reset_end_case(superblock block, bit reference, int phase, int offset, output logic [2:0] bits);
+    source_item_t item;
+    longint ending;
+    longint taken;
+    logic [31:0] data;
+    logic [2:0] whole = reference ? 3'b110 : 3'b101;
+    bit good;
+    string expected_text;
+    string what;
+
+    what = $sformatf("reset_end_error: %s at c%s, ctl_rst_n rising after a %s ctl_clk edge",
+                     reference ? "reference first beat inside a walk" : "src_tlast on source beat 4",
+                     (offset == 0) ? "" : $sformatf(" %s %0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset),
+                     (phase == 0) ? "rising" : "falling");
+
+    // Take three source beats, or start a walk that waits for its reference
+    if (reference) begin
+      queue_source(block, 0, REGION_SOURCE_BEATS - 1);
+      wait_source(block.number, REGION_SOURCE_BEATS - 1);
+      queue_reference(block, 0, WALK_REFERENCE_BEATS - 1);
+      wait_reference(block.number, WALK_REFERENCE_BEATS - 1);
+      settle(SETTLE);
+    end else begin
+      queue_source(block, 0, 2);
+      wait_source(block.number, 2);
+    end
+    item = block.source_item(3);
+    item.last = 1'b1;
+
+    // Hold ctl_rst_n low for 8 clk cycles from an edge of the chosen phase, so it rises a quarter cycle
+    // after a rising (phase 0) or falling (phase 1) ctl_clk edge and the reset ends 6 or 5 edges later
+    do @(posedge clk); while (ctl_clk !== (phase == 0));
+    #(period_ns / 4.0);
+    ending = cycle + 2 * CTL_RESET_CYCLES + ((phase == 0) ? 6 : 5);
+    fork
+      begin
+        ctl_reset_assert();
+        repeat (2 * CTL_RESET_CYCLES - 1) @(posedge clk);
+        ctl_reset_release(phase);
+        repeat (3) @(posedge ctl_clk);
+        expect_edge("the third rising ctl_clk edge after ctl_rst_n rises", cycle, ending);
+      end
+      if (reference) feed_reference_seen(lone_reference_first(block.tag + 4'd1, 0), ending + offset, taken);
+      else feed_source_seen(item, ending + offset, taken);
+    join
+    expect_edge(reference ? "the reference first beat" : "the source beat with src_tlast", taken, ending + offset);
+
+    // Compare the error bits
+    settle(SETTLE);
+    read_register(ADDRESS_STATUS, data);
+    bits = {data[2], data[1], data[0]};
+    if (offset < 0) begin
+      good = bits === 3'b000;
+      expected_text = "000";
+    end else if (offset == 0) begin
+      good = bits === 3'b000 || bits === whole;
+      expected_text = $sformatf("000 or %b", whole);
+    end else begin
+      good = bits === whole;
+      expected_text = $sformatf("%b", whole);
+    end
+    if (good) note($sformatf("%s: STATUS {aborted, ref_error, src_error} %b", what, bits));
+    else fail($sformatf("%s: STATUS {aborted, ref_error, src_error} reads %b, expected %s", what, bits, expected_text));
+
+    // Drop the first beat that the reference receiver keeps
+    if (reference) begin
+      write_register(ADDRESS_COMMAND, 32'h1);
+      settle(SETTLE);
+    end
+    clear_status();
+  endtask
+
+  task automatic run_reset_end_error();
+    superblock pattern;
+    superblock block;
+    logic [3:0] tag = 4'd1;
+    logic [2:0] bits;
+    int recorded = 0;
+    int dropped = 0;
+
+    note("reset_end_error: ID");
+    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "reset_end_error: ID");
+    start_clean();
+    pattern = new(-1, 4'd0);
+    pattern.draw(CONTENT_LFSR, generator, 8'hFF);
+
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int offset = END_FIRST_OFFSET; offset <= END_LAST_OFFSET; offset++) begin
+        block = copy_block(pattern, tag, 1'b1);
+        tag++;
+        reset_end_case(block, 1'b0, phase, offset, bits);
+        if (offset == 0 && bits[0]) recorded++;
+        else if (offset == 0) dropped++;
+      end
+      block = copy_block(pattern, tag, 1'b1);
+      tag++;
+      reset_end_case(block, 1'b1, phase, 0, bits);
+      if (bits[1]) recorded++;
+      else dropped++;
+    end
+    note($sformatf("reset_end_error: of the 4 errors at c, %0d recorded and %0d not", recorded, dropped));
+    expect_counts(0, "reset_end_error: after the last case");
+  endtask
+
   initial begin
     int content_seed;
 
@@ -2728,6 +2846,7 @@
       "abort_edge": content_seed = 12;
       "error_pair": content_seed = 13;
       "reset_event": content_seed = 14;
+      "reset_end_error": content_seed = 15;
       default: content_seed = seed;
     endcase
     generator = new(content_seed);
@@ -2773,6 +2892,7 @@
       "reset_ctl": begin
         cycle_limit = 40000;
         run_reset_ctl();
+        run_reset_end_error();
       end
       "reset_both": begin
         cycle_limit = 30000;
@@ -2808,6 +2928,10 @@
         cycle_limit = 160000;
         run_reset_event();
       end
+      "reset_end_error": begin
+        cycle_limit = 10000;
+        run_reset_end_error();
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff -ruN a/tb/ime_tb_pkg.sv b/tb/ime_tb_pkg.sv
--- a/tb/ime_tb_pkg.sv
+++ b/tb/ime_tb_pkg.sv
@@ -2,9 +2,15 @@
 
 package ime_tb_pkg;
 
+  // Source rows of the build under test; the 4-row build defines IME_SOURCE_ROWS
+`ifdef IME_SOURCE_ROWS
+  localparam int ROWS = `IME_SOURCE_ROWS;
+`else
   localparam int ROWS = 8;
+`endif
   localparam int HEIGHT = 2 * ROWS;
-  localparam int REGIONS = 16;
+  localparam int REGIONS = 2 * 128 / HEIGHT;
+  localparam int REGION_SOURCE_BEATS = 4 * HEIGHT;
   localparam int SOURCE_BEATS = 1024;
   localparam int REGION_REFERENCE_BEATS = 1054;
   localparam int REFERENCE_BEATS = REGIONS * REGION_REFERENCE_BEATS;
@@ -89,19 +95,27 @@
     return k / 64 - 8;
   endfunction
 
+  // Regions run in raster order at 8 rows, and at 4 rows down the left half, then down the right half
   function automatic int region_x0(int region);
-    return 64 * (region % 2);
+    return (ROWS == 8) ? 64 * (region % 2) : 64 * (region / 16);
   endfunction
 
   function automatic int region_y0(int region);
-    return HEIGHT * (region / 2);
+    return (ROWS == 8) ? HEIGHT * (region / 2) : HEIGHT * (region % 16);
   endfunction
 
   // Last region in walk order that an instance overlaps
   function automatic int completion_region(int code, int x, int y);
     int right = x + SHAPE_WIDTH[code] - 1;
     int bottom = y + SHAPE_HEIGHT[code] - 1;
-    return 2 * (bottom / HEIGHT) + right / 64;
+    return (ROWS == 8) ? 2 * (bottom / HEIGHT) + right / 64 : 16 * (right / 64) + bottom / HEIGHT;
+  endfunction
+
+  // Result groups of a shape: inside one tile slice (1), inside one region (2), or spanning regions (3)
+  function automatic int result_group(int code);
+    if (SHAPE_WIDTH[code] <= 16 && SHAPE_HEIGHT[code] <= ROWS) return 1;
+    if (SHAPE_WIDTH[code] <= 64 && SHAPE_HEIGHT[code] <= HEIGHT) return 2;
+    return 3;
   endfunction
 
   function automatic logic [63:0] result_word(int sad, int dx, int dy, int x, int y, int code,
@@ -191,8 +205,8 @@
 
     function source_item_t source_item(int index);
       source_item_t item;
-      int region = index / 64;
-      int beat = index % 64;
+      int region = index / REGION_SOURCE_BEATS;
+      int beat = index % REGION_SOURCE_BEATS;
       int row = region_y0(region) + beat / 4;
       int column = region_x0(region) + 16 * (beat % 4);
       for (int p = 0; p < 16; p++) begin
@@ -329,7 +343,9 @@
           int slice_x = x0 + 16 * (tile % 4);
           int slice_y = y0 + ROWS * (tile / 4);
           /*verilator unroll_disable*/
-          for (int code = 0; code <= 5; code++) begin
+          for (int code = 0; code < SHAPES; code++) begin
+            /*verilator unroll_disable*/
+            if (result_group(code) != 1) continue;
             /*verilator unroll_disable*/
             for (int y = slice_y; y < slice_y + ROWS; y += SHAPE_HEIGHT[code]) begin
               /*verilator unroll_disable*/
@@ -342,7 +358,9 @@
         end
 
         // Group 2: inside the region
-        for (int code = 6; code <= 11; code++) begin
+        for (int code = 0; code < SHAPES; code++) begin
+          /*verilator unroll_disable*/
+          if (result_group(code) != 2) continue;
           /*verilator unroll_disable*/
           for (int y = y0; y < y0 + HEIGHT; y += SHAPE_HEIGHT[code]) begin
             /*verilator unroll_disable*/
@@ -354,7 +372,9 @@
         end
 
         // Group 3: spanning regions, completing here
-        for (int code = 12; code < SHAPES; code++) begin
+        for (int code = 0; code < SHAPES; code++) begin
+          /*verilator unroll_disable*/
+          if (result_group(code) != 3) continue;
           /*verilator unroll_disable*/
           for (int y = 0; y < 128; y += SHAPE_HEIGHT[code]) begin
             /*verilator unroll_disable*/
