Aborts, stream errors and core resets: testbench

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -41,7 +41,8 @@
 ``ref_ready`` is 1 in the first cycle of its valid, when a result or a
 response changes before it is taken, and when ``ctl_bvalid`` does not rise in
 the cycle after the write is taken. Each run has a watchdog, prints its
-progress and ends with ``BENCH PASS`` or ``BENCH FAIL``.
+progress and ends with ``BENCH PASS`` or ``BENCH FAIL``. A failing run then
+stops with a fatal error, so its exit status is not 0.
 
 ``REF_WAIT_COUNT`` is predicted from the ports alone. A model of the two
 receivers follows the alignment rules of the interface specification from the
@@ -55,6 +56,10 @@
 address is taken at the first or second edge of a core reset may return the
 old count or 0, because the specification fixes neither.
 
+A first beat that makes an error of its own, by its first marker inside a
+superblock, is kept as the first beat of the next superblock. The model keeps
+it also when the other stream's error or the abort command acts at the same
+edge, as the interface specification (Alignment, errors and aborts) requires.
 Where the rules leave the count open, the model prints why and stops
 comparing until the next core reset. It does so for these cases:
 
@@ -62,8 +67,9 @@
   past a first beat before its superblock started,
 - a source beat with both a first marker and ``src_tlast``,
 - a first beat on one port at the edge that takes an error on the other,
-- a source first beat between the edge that takes an abort command and the
-  edge at which the command acts,
+  unless the first beat is an error of its own,
+- a source first beat at the edge that takes an abort command, or at the
+  abort's edge unless it is an error of its own there,
 - an abort command taken within three edges after a core reset while a
   receiver is in a superblock.
 
@@ -96,7 +102,12 @@
 run after another, and ``+test=idle`` took 2.0 s of that with the reference
 wait checks. The limit is 40 s. The sign-off command takes twelve runs at
 most, so the reference wait checks run within ``+test=idle`` once its power
-window and register checks end. ``+test=ref_wait`` runs them alone.
+window and register checks end. ``+test=ref_wait`` runs them alone. For the
+same reason the checks of ``+test=abort_edge``, ``+test=error_pair`` and
+``+test=reset_event`` run at the end of ``+test=error_src``,
+``+test=error_ref`` and ``+test=reset_core``, and each can also run alone.
+With them the twelve runs took 31.7 s together in the Verilator build, one
+run after another, against 25.2 s without them on the same machine.
 
 .. list-table::
    :header-rows: 1
@@ -153,8 +164,9 @@
        error event and after an abort command (releases at both ``ctl_clk``
        phases), and a core reset in the last region while the next source is
        loading, after which the engine must resume with matching tags. No
-       core reset may create an event.
-     - 29 us
+       core reset may create an event. Then the checks of
+       ``+test=reset_event`` below.
+     - 106 us
    * - ``+test=reset_ctl``
      - The same sweeps with an AXI4-Lite reset, error events inside it, a
        reset with a read and a write in flight, accesses in the first cycle
@@ -171,8 +183,8 @@
      - A first beat in place of source beat 100, ``src_tlast`` on beat 130, a
        stale reference tag 15 against tag 6, and a source beat without a
        marker after a complete superblock. The superblock after each abort is
-       complete.
-     - 27 us
+       complete. Then the checks of ``+test=abort_edge`` below.
+     - 54 us
    * - ``+test=error_ref``
      - A first beat in place of reference beat 1,200, a reference beat without
        ``ref_first`` after a complete superblock, the abort command in region
@@ -182,8 +194,8 @@
        each stage of the merge and the partial plane and as its readout
        starts, and one more that a lone first beat ends. The results pause
        from each abort until the next superblock has nearly walked its
-       region 0.
-     - 49 us
+       region 0. Then the checks of ``+test=error_pair`` below.
+     - 67 us
    * - ``+test=extremes``
      - An all-0 source against an all-255 reference for the widest sums, then
        one-bit pixels for equal sums.
@@ -211,11 +223,47 @@
        the edge after it, with a gap behind it. The run fails if it does not
        reach each of these cases.
      - 56 us
+   * - ``+test=abort_edge`` (within ``+test=error_src``)
+     - Superblocks whose first beats are both taken after the abort's edge,
+       which must be walked. The abort command is taken at ``ctl_clk`` edge
+       ``w``, so the abort's edge is ``w + 1``, first from an idle engine and
+       then from walks that wait for their source. The reference first beat
+       is taken at ``w + 2`` and the source first beat 1 to 8 cycles later.
+       Then ``src_tlast`` on source beat 100 at edge ``s``, with the
+       reference first beat at ``s + 1`` and the source first beat at ``s +
+       4`` to ``s + 7``. Then a source first beat inside a walk at ``s``,
+       while the reference runs on and its next beat at ``s + 1`` is the
+       first beat. Last, a source beat without a first marker after a
+       complete superblock. Each of these superblocks must send every result
+       of its region 0, and the one after the first beat inside a walk must
+       complete.
+     - 27 us
+   * - ``+test=error_pair`` (within ``+test=error_ref``)
+     - A superblock whose source is cut after 133 beats and its reference
+       after 1,061, so the two first beats of the next superblock are taken
+       at one edge, a source error and a reference error. Then four times a
+       lone source first beat, the abort command taken at ``w``, the next
+       superblock's source first beat at ``w + 1``, inside the lone one, and
+       its reference first beat at ``w + 3`` to ``w + 6``. Both streams keep
+       their first beats, so each next superblock must send every result of
+       its region 0, and the last must complete.
+     - 18 us
+   * - ``+test=reset_event`` (within ``+test=reset_core``)
+     - A core reset 0, 1, 2 or 3 cycles after the result with ``res_tlast``
+       is taken, with that edge on a ``ctl_clk`` edge or between two, in six
+       superblocks. ``DONE_COUNT`` must count each completion and
+       ``LAST_TAG`` must give its tag, which is never 0. Then a core reset 0
+       to 3 cycles after ``src_tlast`` on the fourth source beat, at both
+       phases, after which ``STATUS`` must show both ``src_error`` and
+       ``aborted``. Each case is compared on its own.
+     - 78 us
 
 The content seed of each run is fixed: 1 for ``full``, 5 ``half``, 6 ``hold``,
 7 ``reset_core``, 8 ``reset_ctl``, 9 ``error_src``, 10 ``error_ref``, 11
 ``ref_wait`` and 3 for the one-bit pixels of ``extremes``. The other runs use
-``+seed``.
+``+seed``. ``+test=abort_edge``, ``+test=error_pair`` and ``+test=reset_event``
+use 12, 13 and 14 when they run alone, and within another run they take the
+pixels of its last computed superblock.
 
 What is not checked
 -------------------
@@ -228,6 +276,12 @@
 old count or 0. A core reset shorter than the minimum of 8 cycles is not
 applied.
 
+The superblocks that ``+test=abort_edge`` and ``+test=error_pair`` start are
+walked through region 0 only, but for one in each that completes. No test
+makes a reference error at the edge of a source error or of the abort's edge
+while the reference receiver still holds an earlier beat, as it does when the
+walk waits for a region's source.
+
 
 Tile bench
 ----------
diff -ruN a/tb/ime_tb.sv b/tb/ime_tb.sv
--- a/tb/ime_tb.sv
+++ b/tb/ime_tb.sv
@@ -140,13 +140,23 @@
     $display("[%0d ns, cycle %0d] %s", longint'($realtime), cycle, message);
   endfunction
 
+  // End the run, a failing one with a fatal error for a non-zero exit status
+  function automatic void end_run();
+    if (errors == 0) begin
+      $display("BENCH PASS");
+      $finish;
+    end else begin
+      $display("BENCH FAIL");
+      $fatal(1, "%0d errors", errors);
+    end
+  endfunction
+
   function automatic void fail(string message);
     errors++;
     $display("[%0d ns, cycle %0d] ERROR: %s", longint'($realtime), cycle, message);
     if (errors >= 25) begin
       $display("too many errors, stopping");
-      $display("BENCH FAIL");
-      $finish;
+      end_run();
     end
   endfunction
 
@@ -176,8 +186,7 @@
   always @(posedge clk) begin
     if (cycle > cycle_limit) begin
       fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle_limit));
-      $display("BENCH FAIL");
-      $finish;
+      end_run();
     end
   end
 
@@ -265,6 +274,7 @@
   longint source_taken = 0;
   source_item_t source_last;
   longint source_last_cycle = 0;
+  longint source_start[int];
 
   function automatic source_item_t garbage_source();
     source_item_t item;
@@ -280,6 +290,7 @@
 
   always @(posedge clk) begin
     if (s_src_tvalid && s_src_tready) begin
+      if (source_current.user[0]) source_start[int'(source_current.block)] = cycle;
       source_taken++;
       source_last = source_current;
       source_last_cycle = cycle;
@@ -318,6 +329,8 @@
   longint reference_taken = 0;
   reference_item_t reference_last;
   longint reference_last_cycle = 0;
+  longint reference_start[int];
+  longint reference_before_start[int];
 
   function automatic reference_item_t garbage_reference();
     reference_item_t item;
@@ -332,6 +345,10 @@
 
   always @(posedge clk) begin
     if (s_ref_valid && s_ref_ready) begin
+      if (reference_current.first) begin
+        reference_start[int'(reference_current.block)] = cycle;
+        reference_before_start[int'(reference_current.block)] = reference_last_cycle;
+      end
       reference_taken++;
       reference_last = reference_current;
       reference_last_cycle = cycle;
@@ -390,6 +407,8 @@
   logic previous_ref_valid = 1'b0;
   bit result_ready = 1'b0;
   bit result_paused = 1'b0;
+  int pause_block = -1;
+  int pause_index = 0;
   bit tail_stalls = 1'b0;
   int tail_length = 1;
   longint tail_until = 0;
@@ -515,6 +534,12 @@
       hold_until = 0;
     end
 
+    // Stop before a chosen result until the test resumes
+    if (pause_block == expect_block && pause_index == expect_index) begin
+      result_paused = 1'b1;
+      pause_block = -1;
+    end
+
     result_ready = !(result_paused || hold_armed || hold_until > cycle || tail_until > cycle || chance(result_stall));
   end
 
@@ -637,6 +662,8 @@
   bit opened_first = 1'b0;
   bit reference_error_edge = 1'b0;
   bit source_error_edge = 1'b0;
+  bit source_kept = 1'b0;
+  bit reference_kept = 1'b0;
 
   // Register accesses seen at the port
   bit write_address_seen = 1'b0;
@@ -918,10 +945,19 @@
       opened_first = 1'b0;
       reference_error_edge = 1'b0;
       source_error_edge = 1'b0;
+
+      // Keep a first beat that is an error of its own for the next superblock, also when the other
+      // stream's error or the abort command acts at the same edge
+      source_kept = source_beat && s_src_tuser[0] && !s_src_tlast && source_receiver == RECEIVER_INSIDE;
+      reference_kept = reference_beat && s_ref_first && reference_receiver == RECEIVER_INSIDE;
       if (reference_beat) take_reference_beat(s_ref_first, s_ref_tag);
       if (source_beat) begin
-        if (reference_error_edge && s_src_tuser[0]) wait_inexact("a source first beat at the edge of a reference error");
-        if (abort_due >= 0 && s_src_tuser[0]) wait_inexact("a source first beat between an abort command and its effect");
+        if (reference_error_edge && s_src_tuser[0] && !source_kept) begin
+          wait_inexact("a source first beat at the edge of a reference error");
+        end
+        if (abort_due >= 0 && s_src_tuser[0] && !(abort_due == cycle && source_kept)) begin
+          wait_inexact("a source first beat between an abort command and its effect");
+        end
         take_source_beat(s_src_tuser, s_src_tlast);
         if (source_error_edge && reference_beat && s_ref_first) begin
           wait_inexact("a reference first beat at the edge of a source error");
@@ -932,6 +968,9 @@
       if (abort_due == cycle) begin
         if (abort_near_reset && !receivers_idle()) wait_inexact("an abort command just after a core reset");
         receivers_abort();
+        if (source_kept) open_source(s_src_tuser[4:1]);
+        if (reference_kept) open_reference(s_ref_tag);
+        receivers_match();
         abort_due = -1;
         end_kind = 1;
         end_edge = cycle;
@@ -1379,9 +1418,7 @@
                    gaps_counted, gaps_after_first, gaps_after_other, gaps_not_ready));
     note($sformatf("%0d results checked in %0d complete superblocks, %0d core and %0d AXI4-Lite resets",
                    results_checked, completed, core_resets, ctl_resets));
-    if (errors == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL");
-    $finish;
+    end_run();
   endtask
 
   // Test: two back-to-back superblocks with every stream ready
@@ -2246,6 +2283,432 @@
     end
   endtask
 
+  // A superblock walked through region 0 only gets source beats 0 to 99 and the reference of region 0,
+  // and its walk then waits for the rest of region 1's source
+  localparam int PART_SOURCE_BEATS = 100;
+  localparam logic [31:0] ERROR_BITS = SOURCE_ERROR | REFERENCE_ERROR | ABORTED;
+
+  // Abort what an earlier test left in the receivers, and clear STATUS. The checker then moves past the
+  // aborted superblocks that sent no result, because a later one may carry the same tag.
+  task automatic start_clean();
+    if (expected.size() > 0) begin
+      settle(SETTLE);
+      write_register(ADDRESS_COMMAND, 32'h1);
+      settle(SETTLE);
+    end
+    while (expect_block < expected.size() && (expected[expect_block].aborts || expected[expect_block].finished)) begin
+      expect_block++;
+      expect_index = 0;
+    end
+    clear_status();
+  endtask
+
+  // Pixels and results for a test's superblocks, from the last superblock computed in the run. The
+  // expected results take long to compute, so a test that follows another in the run reuses them.
+  function automatic superblock test_content();
+    superblock content;
+    for (int index = expected.size() - 1; index >= 0; index--) begin
+      if (expected[index].computed) return expected[index];
+    end
+    content = new(-1, 4'd0);
+    content.draw(CONTENT_LFSR, generator, 8'hFF);
+    content.compute();
+    return content;
+  endfunction
+
+  // Start again from a core reset after a case that went wrong
+  task automatic recover();
+    note("core reset to go on from an idle engine");
+    core_reset_assert();
+    settle(CORE_RESET_CYCLES - 1);
+    source_queue.delete();
+    reference_queue.delete();
+    source_drop = 1'b1;
+    reference_drop = 1'b1;
+    result_paused = 1'b0;
+    core_reset_release(0);
+    settle(4);
+  endtask
+
+  function automatic longint source_start_of(superblock block);
+    return source_start.exists(block.number) ? source_start[block.number] : -1;
+  endfunction
+
+  function automatic longint reference_start_of(superblock block);
+    return reference_start.exists(block.number) ? reference_start[block.number] : -1;
+  endfunction
+
+  // Fail a case that misses its edge, since it tests nothing
+  function automatic void expect_edge(string what, longint seen, longint wanted);
+    if (seen != wanted) fail($sformatf("case not reached: %s taken at cycle %0d, not at %0d", what, seen, wanted));
+  endfunction
+
+  // Queue a superblock's streams so that its first beats are taken at the given edges. Each stream must be
+  // idle before, and its port free to take a beat in the second cycle of its valid.
+  task automatic send_at(superblock block, longint source_at, longint reference_at, int source_last,
+                         int reference_last);
+    fork
+      begin
+        while (cycle < source_at - 3) @(posedge clk);
+        #(period_ns / 4.0);
+        queue_source(block, 0, source_last);
+      end
+      begin
+        while (cycle < reference_at - 3) @(posedge clk);
+        #(period_ns / 4.0);
+        queue_reference(block, 0, reference_last);
+      end
+    join
+  endtask
+
+  // Feed one source beat on an idle stream so that it is taken at edge `at`, and give the edge that took it
+  task automatic feed_source_seen(source_item_t item, longint at, output longint seen);
+    feed_source_at(item, at);
+    do @(posedge clk); while (!(s_src_tvalid && s_src_tready));
+    seen = cycle;
+  endtask
+
+  // Wait for a ctl_clk edge. A write started there is presented at the next ctl_clk edge and taken at the
+  // one after (w), and the abort's edge is w + 1.
+  task automatic align_command(output longint ending);
+    do @(posedge clk); while (!ctl_clk);
+    #(period_ns / 4.0);
+    ending = cycle + 5;
+  endtask
+
+  // Wait for every result of region 0, which shows that the superblock started
+  task automatic expect_walked(superblock block, string what, output bit walked);
+    longint limit = cycle + 3 * REGION_REFERENCE_BEATS;
+    do @(posedge clk); while (block.results_seen < block.region_start[1] && cycle < limit);
+    #(period_ns / 4.0);
+    walked = block.results_seen >= block.region_start[1];
+    if (walked) begin
+      note($sformatf("%s: %s walked, its %0d results of region 0 match", what, block.name, block.region_start[1]));
+    end else begin
+      fail($sformatf("%s: %s was not walked, %0d of its %0d results of region 0 seen", what, block.name,
+                     block.results_seen, block.region_start[1]));
+    end
+  endtask
+
+  // Wait for a superblock to complete. One that does not is given up, so the checker moves past it.
+  task automatic expect_complete(superblock block, string what, output bit complete);
+    longint limit = cycle + REFERENCE_BEATS + 4000;
+    do @(posedge clk); while (!block.finished && cycle < limit);
+    #(period_ns / 4.0);
+    complete = block.finished;
+    if (!complete) begin
+      fail($sformatf("%s: %s did not complete, %0d of %0d results seen", what, block.name, block.results_seen,
+                     RESULTS));
+      block.aborts = 1'b1;
+    end
+  endtask
+
+  // Compare and clear the error bits of STATUS
+  task automatic expect_errors(logic [31:0] value, string what);
+    expect_register(ADDRESS_STATUS, value, ERROR_BITS, {what, ", STATUS"});
+    clear_status();
+  endtask
+
+  // Walk a superblock through region 0, or through regions 0 and 1 when `longer` is set
+  task automatic walk_start(superblock block, bit longer, string what, output bit walked);
+    queue_source(block, 0, longer ? 2 * 64 - 1 : PART_SOURCE_BEATS - 1);
+    queue_reference(block, 0, (longer ? 2 : 1) * REGION_REFERENCE_BEATS - 1);
+    expect_walked(block, what, walked);
+  endtask
+
+  // Test: superblocks whose first beats are taken right after the abort's edge. A command is taken at
+  // ctl_clk edge w and the abort's edge is w + 1; a source error's edge is the one that takes its beat.
+  // Beats taken after that edge start the next superblock, so each one here must be walked.
+  task automatic run_abort_edge();
+    superblock pattern;
+    superblock previous;
+    superblock block;
+    logic [3:0] tag = 4'd1;
+    longint ending;
+    longint error_at;
+    bit walked;
+    bit complete;
+    string what;
+
+    start_clean();
+    pattern = test_content();
+
+    // Abort command, from an idle engine first and then from walks that wait for their source
+    for (int offset = 1; offset <= 8; offset++) begin
+      block = copy_block(pattern, tag, 1'b1);
+      tag++;
+      what = $sformatf("abort_edge: command, reference first beat at w + 2, source first beat at w + %0d", 2 + offset);
+      note(what);
+      align_command(ending);
+      fork
+        write_register(ADDRESS_COMMAND, 32'h1);
+        send_at(block, ending + 1 + offset, ending + 1, PART_SOURCE_BEATS - 1, REGION_REFERENCE_BEATS - 1);
+      join
+      expect_walked(block, what, walked);
+      expect_edge("the abort command", write_taken_cycle, ending - 1);
+      expect_edge("the reference first beat", reference_start_of(block), ending + 1);
+      expect_edge("the source first beat", source_start_of(block), ending + 1 + offset);
+      expect_errors(ABORTED, what);
+      if (!walked) recover();
+      previous = block;
+    end
+
+    // src_tlast on source beat 100 of the walk before, a reference first beat at the next edge
+    for (int offset = 4; offset <= 7; offset++) begin
+      source_item_t item;
+      if (!walked) begin
+        previous = copy_block(pattern, tag, 1'b1);
+        tag++;
+        walk_start(previous, 1'b0, "abort_edge: a walk to end", walked);
+      end
+      block = copy_block(pattern, tag, 1'b1);
+      tag++;
+      what = $sformatf("abort_edge: source error at s, reference first beat at s + 1, source first beat at s + %0d", offset);
+      note(what);
+      item = previous.source_item(PART_SOURCE_BEATS);
+      item.last = 1'b1;
+      settle(2);
+      ending = cycle + 6;
+
+      // Let the last one walk on through region 1 for the next case
+      fork
+        feed_source_seen(item, ending, error_at);
+        send_at(block, ending + offset, ending + 1, (offset == 7) ? 2 * 64 - 1 : PART_SOURCE_BEATS - 1,
+                ((offset == 7) ? 2 : 1) * REGION_REFERENCE_BEATS - 1);
+      join
+      expect_walked(block, what, walked);
+      expect_edge("the source beat with src_tlast", error_at, ending);
+      expect_edge("the reference first beat", reference_start_of(block), ending + 1);
+      expect_edge("the source first beat", source_start_of(block), ending + offset);
+      expect_errors(SOURCE_ERROR | ABORTED, what);
+      if (!walked) recover();
+      previous = block;
+    end
+
+    // A source first beat inside a walk whose reference runs on, and the next reference beat a first beat
+    if (!walked) begin
+      previous = copy_block(pattern, tag, 1'b1);
+      tag++;
+      walk_start(previous, 1'b1, "abort_edge: a walk to end", walked);
+    end
+    block = copy_block(pattern, tag, 1'b0);
+    tag++;
+    what = "abort_edge: source first beat inside a walk at s, reference first beat at s + 1 without a gap";
+    note(what);
+    wait_reference(previous.number, REGION_REFERENCE_BEATS + 700);
+    ending = cycle + 6;
+    fork
+      begin
+        while (cycle < ending - 3) @(posedge clk);
+        #(period_ns / 4.0);
+        queue_source(block);
+      end
+      begin
+        while (cycle < ending - 1) @(posedge clk);
+        #(period_ns / 4.0);
+        reference_queue.delete();
+        queue_reference(block);
+      end
+    join
+    expect_complete(block, what, complete);
+    expect_edge("the source first beat", source_start_of(block), ending);
+    expect_edge("the reference beat before the first beat",
+                reference_before_start.exists(block.number) ? reference_before_start[block.number] : -1, ending);
+    expect_edge("the reference first beat", reference_start_of(block), ending + 1);
+    if (!complete) recover();
+    expect_counts(SOURCE_ERROR | ABORTED, what);
+    clear_status();
+
+    // A source beat without a first marker after a complete superblock
+    if (!complete) begin
+      previous = copy_block(pattern, tag, 1'b0);
+      tag++;
+      queue_block(previous);
+      expect_complete(previous, "abort_edge: a superblock to follow", complete);
+    end else begin
+      previous = block;
+    end
+    block = copy_block(pattern, tag, 1'b1);
+    tag++;
+    what = "abort_edge: source beat without a first marker after a complete superblock at s, reference first beat at s + 1";
+    note(what);
+    settle(2);
+    ending = cycle + 6;
+    fork
+      feed_source_seen(previous.source_item(5), ending, error_at);
+      send_at(block, ending + 4, ending + 1, PART_SOURCE_BEATS - 1, REGION_REFERENCE_BEATS - 1);
+    join
+    expect_walked(block, what, walked);
+    expect_edge("the source beat without a first marker", error_at, ending);
+    expect_edge("the reference first beat", reference_start_of(block), ending + 1);
+    expect_edge("the source first beat", source_start_of(block), ending + 4);
+    expect_errors(SOURCE_ERROR | ABORTED, what);
+    if (!walked) recover();
+
+    // End the last walk
+    write_register(ADDRESS_COMMAND, 32'h1);
+    expect_counts(ABORTED, "abort_edge: after the last abort");
+    clear_status();
+  endtask
+
+  // Test: a source error by a first beat at the edge of a reference error or of the abort command. Both
+  // streams keep their first beats, so the next superblock is walked.
+  task automatic run_error_pair();
+    superblock first_block;
+    superblock cut;
+    superblock block;
+    logic [3:0] tag = 4'd2;
+    longint ending;
+    bit walked;
+    string what;
+
+    start_clean();
+    first_block = copy_block(test_content(), tag, 1'b1);
+    tag++;
+    block = copy_block(first_block, tag, 1'b1);
+    tag++;
+    what = "error_pair: source cut after 133 beats and reference after 1,061, both first beats at one edge";
+    note(what);
+    queue_source(first_block, 0, 132);
+    queue_source(block, 0, PART_SOURCE_BEATS - 1);
+    queue_reference(first_block, 0, 1060);
+    queue_reference(block, 0, REGION_REFERENCE_BEATS - 1);
+    expect_walked(block, what, walked);
+    expect_edge("the source first beat", source_start_of(block), reference_start_of(block));
+    expect_errors(SOURCE_ERROR | REFERENCE_ERROR | ABORTED, what);
+    if (walked) begin
+      write_register(ADDRESS_COMMAND, 32'h1);
+      settle(SETTLE);
+      clear_status();
+    end else begin
+      recover();
+    end
+
+    // A lone source first beat, then the command and a source first beat at its edge
+    for (int offset = 3; offset <= 6; offset++) begin
+      cut = copy_block(first_block, tag, 1'b1);
+      tag++;
+      block = copy_block(first_block, tag, offset < 6);
+      tag++;
+      what = $sformatf("error_pair: command at w, source first beat inside a superblock at w + 1, reference first beat at w + %0d",
+                       offset);
+      note(what);
+      source_queue.push_back(cut.source_item(0));
+      do @(posedge clk); while (source_start_of(cut) < 0);
+      settle(2);
+      align_command(ending);
+      fork
+        write_register(ADDRESS_COMMAND, 32'h1);
+        send_at(block, ending, ending + offset - 1, (offset < 6) ? PART_SOURCE_BEATS - 1 : SOURCE_BEATS - 1,
+                (offset < 6) ? REGION_REFERENCE_BEATS - 1 : REFERENCE_BEATS - 1);
+      join
+      if (offset < 6) expect_walked(block, what, walked);
+      else expect_complete(block, what, walked);
+      expect_edge("the abort command", write_taken_cycle, ending - 1);
+      expect_edge("the source first beat", source_start_of(block), ending);
+      expect_edge("the reference first beat", reference_start_of(block), ending + offset - 1);
+      if (offset == 6) begin
+        expect_counts(SOURCE_ERROR | ABORTED, what);
+      end else begin
+        expect_errors(SOURCE_ERROR | ABORTED, what);
+        if (walked) write_register(ADDRESS_COMMAND, 32'h1);
+      end
+      if (!walked) recover();
+      settle(SETTLE);
+      clear_status();
+    end
+  endtask
+
+  // Core resets a few cycles after a completion or a source error. The event has happened when its beat
+  // is taken, so the registers must record it whole. Phase 0 puts the event's edge on a ctl_clk rising
+  // edge, phase 1 between two. A completion takes a whole superblock, so it is reset at fewer points.
+  localparam int COMPLETION_CASES = 6;
+  localparam int COMPLETION_DELAYS[COMPLETION_CASES] = '{0, 1, 1, 2, 2, 3};
+  localparam int COMPLETION_PHASES[COMPLETION_CASES] = '{0, 1, 0, 0, 1, 1};
+  localparam int ERROR_CASES = 8;
+  localparam int ERROR_DELAYS[ERROR_CASES] = '{0, 0, 1, 1, 2, 2, 3, 3};
+  localparam int ERROR_PHASES[ERROR_CASES] = '{0, 1, 1, 0, 0, 1, 1, 0};
+
+  // Compare the registers after an event, then count on from what they hold, so each case is judged alone
+  task automatic expect_event_counts(input logic [31:0] status, input string what);
+    logic [31:0] count;
+    logic [31:0] tag;
+    settle(SETTLE);
+    expect_status(status, what);
+    read_register(ADDRESS_DONE_COUNT, count);
+    read_register(ADDRESS_LAST_TAG, tag);
+    if (count !== done_count || tag[3:0] !== last_tag) begin
+      fail($sformatf("%s: DONE_COUNT reads %0d and LAST_TAG %0d, expected %0d and %0d", what, count, tag[3:0],
+                     done_count, last_tag));
+    end
+    done_count = count;
+    last_tag = tag[3:0];
+  endtask
+
+  task automatic run_reset_event();
+    superblock pattern;
+    superblock block;
+    logic [3:0] tag = 4'd1;
+    longint limit;
+    longint taken;
+    bit complete;
+    string what;
+
+    start_clean();
+    pattern = test_content();
+    for (int step = 0; step < COMPLETION_CASES; step++) begin
+      int delay = COMPLETION_DELAYS[step];
+      int phase = COMPLETION_PHASES[step];
+      block = copy_block(pattern, tag, 1'b0);
+      tag++;
+      what = $sformatf("reset_event: core reset %0d cycles after the result with res_tlast, taken %s",
+                       delay, phase ? "between ctl_clk edges" : "at a ctl_clk edge");
+      note(what);
+
+      // Hold the last result, then let it go at an edge of the wanted phase
+      pause_block = block.number;
+      pause_index = RESULTS - 1;
+      queue_block(block);
+      limit = cycle + REFERENCE_BEATS + 4000;
+      do @(posedge clk); while (!(result_paused && s_res_tvalid && expect_block == block.number) && cycle < limit);
+      do @(posedge clk); while (ctl_clk !== (phase == 0));
+      #(period_ns / 4.0);
+      taken = cycle + 2;
+      result_paused = 1'b0;
+      while (cycle < taken + delay) @(posedge clk);
+      #(period_ns / 4.0);
+      core_reset(CORE_RESET_CYCLES, step % 2);
+      expect_complete(block, what, complete);
+      expect_edge("the result with res_tlast", block.last_result_cycle, taken);
+      expect_event_counts(0, what);
+    end
+
+    for (int step = 0; step < ERROR_CASES; step++) begin
+      int delay = ERROR_DELAYS[step];
+      int phase = ERROR_PHASES[step];
+      source_item_t item;
+      block = copy_block(pattern, tag, 1'b1);
+      tag++;
+      what = $sformatf("reset_event: core reset %0d cycles after src_tlast on source beat 4, taken %s",
+                       delay, phase ? "between ctl_clk edges" : "at a ctl_clk edge");
+      note(what);
+      queue_source(block, 0, 2);
+      do @(posedge clk); while (source_queue.size() > 0 || source_holding);
+      do @(posedge clk); while (ctl_clk !== (phase == 0));
+      #(period_ns / 4.0);
+      item = block.source_item(3);
+      item.last = 1'b1;
+      limit = cycle + 4;
+      feed_source_seen(item, limit, taken);
+      expect_edge("the source beat with src_tlast", taken, limit);
+      while (cycle < taken + delay) @(posedge clk);
+      #(period_ns / 4.0);
+      core_reset(CORE_RESET_CYCLES, step % 2);
+      expect_event_counts(SOURCE_ERROR | ABORTED, what);
+      clear_status();
+    end
+  endtask
+
   initial begin
     int content_seed;
 
@@ -2262,6 +2725,9 @@
       "error_src": content_seed = 9;
       "error_ref": content_seed = 10;
       "ref_wait": content_seed = 11;
+      "abort_edge": content_seed = 12;
+      "error_pair": content_seed = 13;
+      "reset_event": content_seed = 14;
       default: content_seed = seed;
     endcase
     generator = new(content_seed);
@@ -2298,9 +2764,11 @@
         cycle_limit = 60000;
         run_hold();
       end
+      // Like the idle run, these go on with a test of their own
       "reset_core": begin
-        cycle_limit = 60000;
+        cycle_limit = 200000;
         run_reset_core();
+        run_reset_event();
       end
       "reset_ctl": begin
         cycle_limit = 40000;
@@ -2311,12 +2779,14 @@
         run_reset_both();
       end
       "error_src": begin
-        cycle_limit = 60000;
+        cycle_limit = 150000;
         run_error_src();
+        run_abort_edge();
       end
       "error_ref": begin
-        cycle_limit = 80000;
+        cycle_limit = 150000;
         run_error_ref();
+        run_error_pair();
       end
       "extremes": begin
         cycle_limit = 45000;
@@ -2326,6 +2796,18 @@
         cycle_limit = 90000;
         run_ref_wait();
       end
+      "abort_edge": begin
+        cycle_limit = 150000;
+        run_abort_edge();
+      end
+      "error_pair": begin
+        cycle_limit = 60000;
+        run_error_pair();
+      end
+      "reset_event": begin
+        cycle_limit = 160000;
+        run_reset_event();
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
