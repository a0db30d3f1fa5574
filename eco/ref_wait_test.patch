Reference wait counter: testbench and reset simulation of release 1.2

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,7 +8,8 @@
 search: the smallest SAD of all 3,401 instances over the 1,024 vectors, ties
 to the earliest walk index, the 340 partition sums and the result order. The
 module ``ime_tb`` holds the clocks, the stream drivers, the result checker, an
-AXI4-Lite master, the port monitors and the tests.
+AXI4-Lite master, the port monitors, a model of ``REF_WAIT_COUNT`` and the
+tests.
 
 How it works
 ------------
@@ -42,6 +43,37 @@
 the cycle after the write is taken. Each run has a watchdog, prints its
 progress and ends with ``BENCH PASS`` or ``BENCH FAIL``.
 
+``REF_WAIT_COUNT`` is predicted from the ports alone. A model of the two
+receivers follows the alignment rules of the interface specification from the
+beats taken at each port, the abort commands taken at the AXI4-Lite port and
+the core resets. At every ``clk`` edge it knows whether the reference beat
+taken at the edge before belongs to a walked superblock and is not its first
+beat, and the cycle counts if ``ref_ready`` is 1 and ``ref_valid`` is 0 at
+that edge. A read is given the count as of the ``ctl_clk`` edge before the one
+that takes its address. Every read of 0x14 in every run is compared with it
+when its data is taken, also when that happens after a core reset. A read whose
+address is taken at the first or second edge of a core reset may return the
+old count or 0, because the specification fixes neither.
+
+Where the rules leave the count open, the model prints why and stops
+comparing until the next core reset. It does so for these cases:
+
+- a gap with ``ref_ready`` at 1 after a reference beat that the block took
+  past a first beat before its superblock started,
+- a source beat with both a first marker and ``src_tlast``,
+- a first beat on one port at the edge that takes an error on the other,
+- a source first beat between the edge that takes an abort command and the
+  edge at which the command acts,
+- an abort command taken within three edges after a core reset while a
+  receiver is in a superblock.
+
+Only the random traffic of ``+test=reset_both`` meets them. Every other run
+fails if it does. At the end each run prints how many reads were compared, the
+largest value and the bits seen at 1, how many reads had the count move at
+the edge of their address or one or two edges before it, and how many first
+gap cycles with ``ref_ready`` at 1 followed a walked beat, a first beat or a
+dropped beat.
+
 The pixels come from the reference model's 16-bit LFSR, so a superblock of the
 bench is the model's superblock bit for bit. The first superblock of
 ``+test=full`` is the case ``tests/cases/lfsr_seed1_r8.hex`` and the second
@@ -58,10 +90,13 @@
        tb/ime_tb_pkg.sv tb/ime_tb.sv
    obj_dir/Vime_tb +test=full +period_ns=0.7407
 
-The twelve runs below took 19 to 22 s together in three runs of the sign-off
-command's bench check of this bench (``rtl_simulation_s``), not counting the
-build. The limit
-is 40 s.
+The twelve runs of release 1.1 took 19 to 22 s together in three runs of the
+sign-off command's bench check (``rtl_simulation_s``), not counting the build.
+The twelve runs below took about 15.5 s together in the Verilator build, one
+run after another, and ``+test=idle`` took 2.0 s of that with the reference
+wait checks. The limit is 40 s. The sign-off command takes twelve runs at
+most, so the reference wait checks run within ``+test=idle`` once its power
+window and register checks end. ``+test=ref_wait`` runs them alone.
 
 .. list-table::
    :header-rows: 1
@@ -75,6 +110,9 @@
        which must be 16,864, one reference beat per cycle and within the
        bound of 17,500, and the power window ``full_start_ns`` to
        ``full_end_ns`` from the first completion to the second.
+       ``REF_WAIT_COUNT`` is read every 1,500 cycles while the streams run
+       and at the end, where the only counted cycle is the one after the last
+       beat.
      - 25 us
    * - ``+test=half``
      - Superblocks at half the full rate: the second starts 33,728 cycles
@@ -85,15 +123,19 @@
        period of the pattern with one superblock in it.
      - 38 us
    * - ``+test=idle``
-     - Reset values, 4,000 idle cycles with no output, read-only bits,
-       SLVERR on unmapped addresses, an abort with nothing in flight, a write
-       and a read in one cycle, address and data in either order, a STATUS
-       clear in each cycle around an error event, and an abort in a core reset.
+     - Reset values, the new ``ID`` among them, 4,000 idle cycles with no
+       output, read-only bits (``REF_WAIT_COUNT`` answers OKAY to a write and
+       stays 0), SLVERR on the unmapped addresses 0x18, 0x40 and 0xFC, an
+       abort with nothing in flight, a write and a read in one cycle, address
+       and data in either order, a STATUS clear in each cycle around an error
+       event, and an abort in a core reset. Then the checks of
+       ``+test=ref_wait`` below.
      - 4 us
    * - ``+test=stall +seed=1``
      - Two superblocks with random gaps on ``src_tvalid``, ``ref_valid``,
        ``res_tready`` and the AXI4-Lite ready signals, random tag bits on beats
-       that are not first, and ``STATUS.busy`` polled on the way.
+       that are not first, and ``STATUS.busy`` and ``REF_WAIT_COUNT`` polled
+       on the way. The count reaches about 4,300.
      - 33 us
    * - ``+test=stall_tlast +seed=2``
      - As above, but the first superblock's 1,024th source beat lacks
@@ -122,6 +164,8 @@
    * - ``+test=reset_both +seed=3``
      - Random traffic on every port, each reset alone at its minimum length,
        then both together, then a superblock that must be correct.
+       ``REF_WAIT_COUNT`` is compared where the model can decide it, and
+       always after the last core reset.
      - 15 us
    * - ``+test=error_src``
      - A first beat in place of source beat 100, ``src_tlast`` on beat 130, a
@@ -144,10 +188,46 @@
      - An all-0 source against an all-255 reference for the widest sums, then
        one-bit pixels for equal sums.
      - 25 us
+   * - ``+test=ref_wait`` (within ``+test=idle``)
+     - ``REF_WAIT_COUNT`` on a reference stream with gaps. Beats with gaps
+       while both receivers seek and after a stale tag 15 has met tag 0 must
+       not count. Then a superblock has a gap of 1 to 6 cycles before every
+       beat but one in 61, always after its first beat, before and after the
+       last two beats of each region and after its last beat. Its source for
+       region 6 is held back, so the reference waits with ``ref_ready`` at 0
+       at the end of region 5. The count passes 2^14 (18,127) and is read
+       back to back throughout, over 11,500 reads, many of them in cycles in
+       which it moves, with a write to it now and then. An AXI4-Lite reset in
+       region 8 must leave it counting. The next superblock's region 0
+       results are held for 3,500 cycles, so the reference stalls at the end
+       of region 1. A read whose address is taken before a core reset in
+       that superblock returns the old count after the reset, and the count
+       then reads 0. A reference error in region 1 of the superblock after
+       it counts the gap after the error beat. Four more superblocks end in
+       region 0, two by ``src_tlast`` on source beat 100 and two by the abort
+       command. In each a single reference beat is fed so that it is taken at
+       the ending edge (the edge that takes the source beat, or the first
+       ``clk`` edge after the ``ctl_clk`` edge that takes the write) or at
+       the edge after it, with a gap behind it. The run fails if it does not
+       reach each of these cases.
+     - 56 us
 
 The content seed of each run is fixed: 1 for ``full``, 5 ``half``, 6 ``hold``,
-7 ``reset_core``, 8 ``reset_ctl``, 9 ``error_src``, 10 ``error_ref`` and 3
-for the one-bit pixels of ``extremes``. The other runs use ``+seed``.
+7 ``reset_core``, 8 ``reset_ctl``, 9 ``error_src``, 10 ``error_ref``, 11
+``ref_wait`` and 3 for the one-bit pixels of ``extremes``. The other runs use
+``+seed``.
+
+What is not checked
+-------------------
+
+``REF_WAIT_COUNT`` never reaches 2^15 in a run, so a bit from 15 to 31 that is
+stuck at 0, a counter that wraps before 2^32 but at 2^15 or later, and the
+wrap at 2^32 itself go unseen. Those bits are only seen to read 0. The cases
+that the model leaves open (see above) are not compared, and a read whose
+address is taken at the first or second edge of a core reset passes with the
+old count or 0. A core reset shorter than the minimum of 8 cycles is not
+applied.
+
 
 Tile bench
 ----------
diff -ruN a/tb/ime_tb.sv b/tb/ime_tb.sv
--- a/tb/ime_tb.sv
+++ b/tb/ime_tb.sv
@@ -11,7 +11,8 @@
   localparam logic [7:0] ADDRESS_COMMAND = 8'h08;
   localparam logic [7:0] ADDRESS_DONE_COUNT = 8'h0C;
   localparam logic [7:0] ADDRESS_LAST_TAG = 8'h10;
-  localparam logic [31:0] ID_VALUE = {16'h494D, 8'h01, 8'(ROWS)};
+  localparam logic [7:0] ADDRESS_REF_WAIT_COUNT = 8'h14;
+  localparam logic [31:0] ID_VALUE = {16'h494D, 8'h02, 8'(ROWS)};
   localparam logic [31:0] SOURCE_ERROR = 32'h001;
   localparam logic [31:0] REFERENCE_ERROR = 32'h002;
   localparam logic [31:0] ABORTED = 32'h004;
@@ -190,6 +191,9 @@
   logic s_src_tlast = 1'b0;
   logic s_ref_valid = 1'b0;
   logic s_ref_ready = 1'b0;
+  logic s_ref_first = 1'b0;
+  logic [3:0] s_ref_tag = '0;
+  logic [4:0] s_src_tuser = '0;
   logic s_res_tvalid = 1'b0;
   logic s_res_tready = 1'b0;
   logic s_res_tlast = 1'b0;
@@ -197,13 +201,17 @@
   logic s_ctl_rst_n = 1'b1;
   logic s_awvalid = 1'b0;
   logic s_awready = 1'b0;
+  logic [7:0] s_awaddr = '0;
   logic s_wvalid = 1'b0;
+  logic [31:0] s_wdata = '0;
+  logic [3:0] s_wstrb = '0;
   logic s_wready = 1'b0;
   logic s_bvalid = 1'b0;
   logic s_bready = 1'b0;
   logic [1:0] s_bresp = '0;
   logic s_arvalid = 1'b0;
   logic s_arready = 1'b0;
+  logic [7:0] s_araddr = '0;
   logic s_rvalid = 1'b0;
   logic s_rready = 1'b0;
   logic [1:0] s_rresp = '0;
@@ -214,8 +222,11 @@
     s_src_tvalid = src_tvalid;
     s_src_tready = src_tready;
     s_src_tlast = src_tlast;
+    s_src_tuser = src_tuser;
     s_ref_valid = ref_valid;
     s_ref_ready = ref_ready;
+    s_ref_first = ref_first;
+    s_ref_tag = ref_tag;
     s_res_tvalid = res_tvalid;
     s_res_tready = res_tready;
     s_res_tlast = res_tlast;
@@ -224,13 +235,17 @@
       s_ctl_rst_n = ctl_rst_n;
       s_awvalid = ctl_awvalid;
       s_awready = ctl_awready;
+      s_awaddr = ctl_awaddr;
       s_wvalid = ctl_wvalid;
+      s_wdata = ctl_wdata;
+      s_wstrb = ctl_wstrb;
       s_wready = ctl_wready;
       s_bvalid = ctl_bvalid;
       s_bready = ctl_bready;
       s_bresp = ctl_bresp;
       s_arvalid = ctl_arvalid;
       s_arready = ctl_arready;
+      s_araddr = ctl_araddr;
       s_rvalid = ctl_rvalid;
       s_rready = ctl_rready;
       s_rresp = ctl_rresp;
@@ -576,6 +591,375 @@
     end
   end
 
+  // REF_WAIT_COUNT model. Both receivers follow the alignment rules from the transfers at their
+  // ports, so the model knows at every edge whether the reference beat just taken belongs to a
+  // walked superblock. Where the rules leave the count open, the model stops comparing until the
+  // next core reset, or fails the run if it sets wait_required.
+  typedef enum int {
+    RECEIVER_SEEKING,
+    RECEIVER_INSIDE,
+    RECEIVER_WAITING
+  } receiver_t;
+
+  typedef enum int {
+    BEAT_NONE,
+    BEAT_WALKED,
+    BEAT_FIRST,
+    BEAT_OTHER
+  } beat_kind_t;
+
+  receiver_t source_receiver = RECEIVER_SEEKING;
+  int source_position = 0;
+  logic [3:0] source_tag = '0;
+  bit source_started = 1'b0;
+  receiver_t reference_receiver = RECEIVER_SEEKING;
+  int reference_position = 0;
+  logic [3:0] reference_tag = '0;
+  bit reference_started = 1'b0;
+
+  logic [31:0] wait_count = '0;
+  logic [31:0] wait_count_ctl = '0;
+  bit wait_exact = 1'b1;
+  bit wait_exact_ctl = 1'b1;
+  bit wait_required = 1'b0;
+  beat_kind_t previous_beat = BEAT_NONE;
+  bit wait_undecided = 1'b0;
+  logic [2:0] wait_moves = '0;
+  longint reset_edges = 0;
+  longint last_reset_edge = -100;
+  longint abort_due = -1;
+  bit abort_near_reset = 1'b0;
+
+  // Set at each edge
+  bit candidate = 1'b0;
+  bit candidate_open = 1'b0;
+  bit candidate_walked = 1'b0;
+  bit opened_first = 1'b0;
+  bit reference_error_edge = 1'b0;
+  bit source_error_edge = 1'b0;
+
+  // Register accesses seen at the port
+  bit write_address_seen = 1'b0;
+  bit write_data_seen = 1'b0;
+  logic [7:0] write_address = '0;
+  logic [31:0] write_data = '0;
+  logic [3:0] write_strobe = '0;
+  bit wait_read_open = 1'b0;
+  logic [7:0] wait_read_address = '0;
+  logic [31:0] wait_read_value = '0;
+  bit wait_read_exact = 1'b0;
+  bit wait_read_either = 1'b0;
+  logic [2:0] wait_read_moves = '0;
+  longint wait_read_cycle = 0;
+  string wait_read_what = "";
+
+  // What the runs exercised
+  int wait_reads_checked = 0;
+  int wait_reads_skipped = 0;
+  int wait_reads_moving[3] = '{0, 0, 0};
+  logic [31:0] wait_largest = '0;
+  logic [31:0] wait_ones = '0;
+  int gaps_counted = 0;
+  int gaps_not_ready = 0;
+  int gaps_after_first = 0;
+  int gaps_after_other = 0;
+
+  // Early ends by a source error (0) or the abort command (1), with a beat taken at the ending
+  // edge (0) or at the edge after it (1) and a gap with ref_ready at 1 after it
+  int ends_seen[2][2] = '{'{0, 0}, '{0, 0}};
+  int end_kind = -1;
+  longint end_edge = 0;
+  bit end_beat_at = 1'b0;
+  bit end_beat_after = 1'b0;
+
+  function automatic void wait_inexact(string why);
+    if (wait_required) fail($sformatf("REF_WAIT_COUNT cannot be predicted exactly: %s", why));
+    else if (wait_exact) note($sformatf("REF_WAIT_COUNT is not compared until the next core reset: %s", why));
+    wait_exact = 1'b0;
+  endfunction
+
+  // Tag a is older than tag b
+  function automatic bit tag_older(logic [3:0] a, logic [3:0] b);
+    logic [3:0] distance = b - a;
+    return distance >= 1 && distance <= 8;
+  endfunction
+
+  // An error or the abort command drops every superblock in flight, in both receivers
+  function automatic void receivers_abort();
+    if (candidate_open) begin
+      candidate_walked = reference_started;
+      candidate_open = 1'b0;
+    end
+    source_receiver = RECEIVER_SEEKING;
+    source_started = 1'b0;
+    reference_receiver = RECEIVER_SEEKING;
+    reference_started = 1'b0;
+  endfunction
+
+  function automatic void open_reference(logic [3:0] tag);
+    reference_receiver = RECEIVER_INSIDE;
+    reference_position = 1;
+    reference_tag = tag;
+    reference_started = 1'b0;
+  endfunction
+
+  function automatic void open_source(logic [3:0] tag);
+    source_receiver = RECEIVER_INSIDE;
+    source_position = 1;
+    source_tag = tag;
+    source_started = 1'b0;
+  endfunction
+
+  function automatic void take_reference_beat(logic first, logic [3:0] tag);
+    case (reference_receiver)
+      RECEIVER_SEEKING: begin
+        if (first) begin
+          open_reference(tag);
+          opened_first = 1'b1;
+        end
+      end
+      RECEIVER_INSIDE: begin
+        if (first) begin
+          // The error beat closes the aborted superblock and opens the next one
+          candidate = 1'b1;
+          candidate_walked = reference_started;
+          reference_error_edge = 1'b1;
+          receivers_abort();
+          open_reference(tag);
+        end else begin
+          candidate = 1'b1;
+          candidate_open = 1'b1;
+          reference_position++;
+          if (reference_position == REFERENCE_BEATS) reference_receiver = RECEIVER_WAITING;
+        end
+      end
+      RECEIVER_WAITING: begin
+        if (first) begin
+          open_reference(tag);
+          opened_first = 1'b1;
+        end else begin
+          reference_error_edge = 1'b1;
+          receivers_abort();
+        end
+      end
+    endcase
+  endfunction
+
+  function automatic void take_source_beat(logic [4:0] user, logic last);
+    bit first = user[0];
+    if (first && last) wait_inexact("a source beat with both a first marker and src_tlast");
+    case (source_receiver)
+      RECEIVER_SEEKING: begin
+        if (first) open_source(user[4:1]);
+      end
+      RECEIVER_INSIDE: begin
+        if (first) begin
+          source_error_edge = 1'b1;
+          receivers_abort();
+          open_source(user[4:1]);
+        end else if (source_position == SOURCE_BEATS - 1) begin
+          if (last) begin
+            source_receiver = RECEIVER_WAITING;
+          end else begin
+            source_error_edge = 1'b1;
+            receivers_abort();
+          end
+        end else if (last) begin
+          source_error_edge = 1'b1;
+          receivers_abort();
+        end else begin
+          source_position++;
+        end
+      end
+      RECEIVER_WAITING: begin
+        if (first) begin
+          open_source(user[4:1]);
+        end else begin
+          source_error_edge = 1'b1;
+          receivers_abort();
+        end
+      end
+    endcase
+  endfunction
+
+  // Start a superblock when both first beats carry one tag, or drop the older tag
+  function automatic void receivers_match();
+    if (source_receiver == RECEIVER_INSIDE && !source_started
+        && reference_receiver == RECEIVER_INSIDE && !reference_started) begin
+      if (source_tag == reference_tag) begin
+        source_started = 1'b1;
+        reference_started = 1'b1;
+      end else if (tag_older(source_tag, reference_tag)) begin
+        source_receiver = RECEIVER_SEEKING;
+      end else begin
+        reference_receiver = RECEIVER_SEEKING;
+      end
+    end
+  endfunction
+
+  function automatic bit receivers_idle();
+    return source_receiver == RECEIVER_SEEKING && reference_receiver == RECEIVER_SEEKING;
+  endfunction
+
+  // Take a write when its address and data are both in, and act on an abort one clk edge later
+  function automatic void watch_writes();
+    if (!s_ctl_rst_n) begin
+      write_address_seen = 1'b0;
+      write_data_seen = 1'b0;
+      return;
+    end
+    if (s_awvalid === 1'b1 && s_awready === 1'b1) begin
+      write_address_seen = 1'b1;
+      write_address = s_awaddr;
+    end
+    if (s_wvalid === 1'b1 && s_wready === 1'b1) begin
+      write_data_seen = 1'b1;
+      write_data = s_wdata;
+      write_strobe = s_wstrb;
+    end
+    if (write_address_seen && write_data_seen) begin
+      write_address_seen = 1'b0;
+      write_data_seen = 1'b0;
+      if (write_address == ADDRESS_COMMAND && write_strobe[0] && write_data[0] && s_rst_n) begin
+        abort_due = cycle + 1;
+        abort_near_reset = (cycle - last_reset_edge <= 3);
+      end
+    end
+  endfunction
+
+  function automatic void check_wait_read(logic [31:0] data, logic [1:0] response);
+    if (response !== OKAY) begin
+      fail($sformatf("REF_WAIT_COUNT read %s answered %b", wait_read_what, response));
+    end else if (!wait_read_exact) begin
+      wait_reads_skipped++;
+    end else if (data === wait_read_value || (wait_read_either && data === '0)) begin
+      wait_reads_checked++;
+      wait_ones |= data;
+      if (data > wait_largest) wait_largest = data;
+      for (int edge_index = 0; edge_index < 3; edge_index++) begin
+        if (wait_read_moves[edge_index]) wait_reads_moving[edge_index]++;
+      end
+    end else begin
+      fail($sformatf("REF_WAIT_COUNT read %s (address taken at cycle %0d) gave %0d, expected %0d%s",
+                     wait_read_what, wait_read_cycle, data, wait_read_value, wait_read_either ? " or 0" : ""));
+    end
+  endfunction
+
+  // Give a read the count as of the ctl_clk edge before the one that takes its address
+  function automatic void watch_reads();
+    if (!s_ctl_rst_n) begin
+      wait_read_open = 1'b0;
+      return;
+    end
+    if (s_rvalid === 1'b1 && s_rready === 1'b1 && wait_read_open) begin
+      wait_read_open = 1'b0;
+      if (wait_read_address == ADDRESS_REF_WAIT_COUNT) check_wait_read(s_rdata, s_rresp);
+    end
+    if (s_arvalid === 1'b1 && s_arready === 1'b1) begin
+      wait_read_open = 1'b1;
+      wait_read_address = s_araddr;
+      wait_read_value = wait_count_ctl;
+      wait_read_exact = wait_exact_ctl;
+      wait_read_either = (reset_edges == 1 || reset_edges == 2);
+      wait_read_moves = wait_moves;
+      wait_read_cycle = cycle;
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    bit reference_beat;
+    bit source_beat;
+    bit gap;
+
+    reference_beat = s_rst_n === 1'b1 && s_ref_valid === 1'b1 && s_ref_ready === 1'b1;
+    source_beat = s_rst_n === 1'b1 && s_src_tvalid === 1'b1 && s_src_tready === 1'b1;
+    wait_moves = {wait_moves[1:0], 1'b0};
+    if (ctl_clk) watch_writes();
+
+    if (s_rst_n !== 1'b1) begin
+      // Clear the count and both receivers
+      reset_edges++;
+      last_reset_edge = cycle;
+      wait_count = '0;
+      wait_exact = 1'b1;
+      receivers_abort();
+      previous_beat = BEAT_NONE;
+      wait_undecided = 1'b0;
+      abort_due = -1;
+    end else begin
+      reset_edges = 0;
+
+      // Count this edge
+      gap = s_ref_ready === 1'b1 && s_ref_valid === 1'b0;
+      if (gap && wait_undecided) wait_inexact("a gap after a reference beat of a superblock that has not started");
+      if (gap && previous_beat == BEAT_WALKED) begin
+        wait_count++;
+        wait_moves[0] = 1'b1;
+        gaps_counted++;
+      end else if (s_ref_valid === 1'b0 && previous_beat == BEAT_WALKED) begin
+        gaps_not_ready++;
+      end else if (gap && previous_beat == BEAT_FIRST) begin
+        gaps_after_first++;
+      end else if (gap && previous_beat == BEAT_OTHER) begin
+        gaps_after_other++;
+      end
+      if (end_kind >= 0 && cycle == end_edge + 1) begin
+        if (end_beat_at && gap) ends_seen[end_kind][0]++;
+        end_beat_after = reference_beat;
+      end else if (end_kind >= 0 && cycle == end_edge + 2) begin
+        if (end_beat_after && gap) ends_seen[end_kind][1]++;
+        end_kind = -1;
+      end
+
+      // Take this edge's beats, reference first
+      candidate = 1'b0;
+      candidate_open = 1'b0;
+      candidate_walked = 1'b0;
+      opened_first = 1'b0;
+      reference_error_edge = 1'b0;
+      source_error_edge = 1'b0;
+      if (reference_beat) take_reference_beat(s_ref_first, s_ref_tag);
+      if (source_beat) begin
+        if (reference_error_edge && s_src_tuser[0]) wait_inexact("a source first beat at the edge of a reference error");
+        if (abort_due >= 0 && s_src_tuser[0]) wait_inexact("a source first beat between an abort command and its effect");
+        take_source_beat(s_src_tuser, s_src_tlast);
+        if (source_error_edge && reference_beat && s_ref_first) begin
+          wait_inexact("a reference first beat at the edge of a source error");
+        end
+      end
+      receivers_match();
+
+      if (abort_due == cycle) begin
+        if (abort_near_reset && !receivers_idle()) wait_inexact("an abort command just after a core reset");
+        receivers_abort();
+        abort_due = -1;
+        end_kind = 1;
+        end_edge = cycle;
+      end else if (source_error_edge) begin
+        end_kind = 0;
+        end_edge = cycle;
+      end
+
+      if (candidate_open) begin
+        candidate_walked = reference_started;
+        wait_undecided = !reference_started && reference_receiver == RECEIVER_INSIDE;
+      end else begin
+        wait_undecided = 1'b0;
+      end
+      if (!reference_beat) previous_beat = BEAT_NONE;
+      else if (candidate && candidate_walked) previous_beat = BEAT_WALKED;
+      else if (opened_first) previous_beat = BEAT_FIRST;
+      else previous_beat = BEAT_OTHER;
+      if (end_kind >= 0 && end_edge == cycle) end_beat_at = previous_beat == BEAT_WALKED;
+    end
+
+    if (ctl_clk) begin
+      watch_reads();
+      wait_count_ctl = wait_count;
+      wait_exact_ctl = wait_exact;
+    end
+  end
+
   // AXI4-Lite master. A transfer that meets ctl_rst_n is given up; the reset task drops the
   // valids when it releases the reset.
   int response_stall = 0;
@@ -727,10 +1111,52 @@
 
   // STATUS idle, DONE_COUNT and LAST_TAG as the checker counted them
   task automatic expect_counts(input logic [31:0] status, input string what);
+    logic [31:0] data;
     settle(SETTLE);
     expect_status(status, what);
     expect_register(ADDRESS_DONE_COUNT, done_count, 32'hFFFF_FFFF, {what, ", DONE_COUNT"});
     expect_register(ADDRESS_LAST_TAG, {28'b0, last_tag}, 32'hF, {what, ", LAST_TAG"});
+    read_wait_count(what, data);
+  endtask
+
+  // Read REF_WAIT_COUNT, which the model compares
+  task automatic read_wait_count(input string what, output logic [31:0] data);
+    wait_read_what = what;
+    read_register(ADDRESS_REF_WAIT_COUNT, data);
+  endtask
+
+  // Read REF_WAIT_COUNT in the background, with a write to it now and then
+  bit wait_reading = 1'b0;
+  bit wait_reader_busy = 1'b0;
+
+  task automatic start_wait_reads(int spacing, bit with_writes);
+    wait_reading = 1'b1;
+    wait_reader_busy = 1'b1;
+    fork
+      begin
+        logic [31:0] data;
+        logic [1:0] response;
+        bit lost;
+        int reads = 0;
+        while (wait_reading) begin
+          wait_read_what = "while the streams run";
+          axi_read(ADDRESS_REF_WAIT_COUNT, data, response, lost);
+          reads++;
+          if (with_writes && reads % 400 == 0) begin
+            axi_write(ADDRESS_REF_WAIT_COUNT, next_random(bench_random), response, lost);
+            if (!lost && response !== OKAY) fail($sformatf("write to REF_WAIT_COUNT answered %b", response));
+          end
+          settle(spacing);
+        end
+        wait_reader_busy = 1'b0;
+      end
+    join_none
+  endtask
+
+  task automatic stop_wait_reads();
+    wait_reading = 1'b0;
+    while (wait_reader_busy) @(posedge clk);
+    #(period_ns / 4.0);
   endtask
 
   // Timing helpers: tests act a quarter cycle after a clk edge, away from sampling and driving
@@ -945,6 +1371,12 @@
 
   task automatic finish_run();
     expect_all_checked();
+    note($sformatf("REF_WAIT_COUNT: %0d reads compared, %0d not compared, largest %0d, bits seen at 1 %08h",
+                   wait_reads_checked, wait_reads_skipped, wait_largest, wait_ones));
+    note($sformatf("REF_WAIT_COUNT: reads with the count moving 2, 1 and 0 edges before the address: %0d, %0d, %0d",
+                   wait_reads_moving[2], wait_reads_moving[1], wait_reads_moving[0]));
+    note($sformatf("REF_WAIT_COUNT: first gap cycles with ref_ready %0d counted, %0d after a first beat, %0d after a dropped beat; %0d with ref_ready low",
+                   gaps_counted, gaps_after_first, gaps_after_other, gaps_not_ready));
     note($sformatf("%0d results checked in %0d complete superblocks, %0d core and %0d AXI4-Lite resets",
                    results_checked, completed, core_resets, ctl_resets));
     if (errors == 0) $display("BENCH PASS");
@@ -963,6 +1395,7 @@
     note("full: two superblocks back to back, every stream ready");
     queue_block(first_block);
     queue_block(second_block);
+    start_wait_reads(1500, 1'b0);
     wait_finished(first_block);
     $display("FIGURE full_start_ns %0d", longint'($realtime));
     wait_finished(second_block);
@@ -975,6 +1408,7 @@
     if (span != REFERENCE_BEATS) begin
       fail($sformatf("superblocks end %0d cycles apart, not one reference beat per cycle (%0d)", span, REFERENCE_BEATS));
     end
+    stop_wait_reads();
     expect_counts(0, "after two superblocks");
   endtask
 
@@ -1025,6 +1459,7 @@
 
     note("idle: reset values");
     expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    expect_register(ADDRESS_REF_WAIT_COUNT, 0, 32'hFFFF_FFFF, "REF_WAIT_COUNT");
     expect_counts(0, "after reset");
     expect_register(ADDRESS_COMMAND, 0, 32'h1, "COMMAND");
 
@@ -1038,10 +1473,12 @@
     write_register(ADDRESS_DONE_COUNT, 32'hFFFF_FFFF);
     write_register(ADDRESS_LAST_TAG, 32'hF);
     write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
+    write_register(ADDRESS_REF_WAIT_COUNT, 32'hFFFF_FFFF);
     expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
+    expect_register(ADDRESS_REF_WAIT_COUNT, 0, 32'hFFFF_FFFF, "REF_WAIT_COUNT after a write");
     expect_counts(0, "after writes to read-only bits");
     for (int i = 0; i < 3; i++) begin
-      logic [7:0] address = (i == 0) ? 8'h14 : (i == 1) ? 8'h40 : 8'hFC;
+      logic [7:0] address = (i == 0) ? 8'h18 : (i == 1) ? 8'h40 : 8'hFC;
       axi_read(address, data, response, lost);
       if (response !== SLVERR || data !== 0) fail($sformatf("unmapped read of %02h: %b, %08h", address, response, data));
       axi_write(address, 32'hFFFF_FFFF, response, lost);
@@ -1182,6 +1619,7 @@
         end else begin
           read_register(ADDRESS_STATUS, data);
         end
+        read_wait_count("during the superblocks", data);
       end
     join_none
     wait_finished(second_block);
@@ -1383,15 +1821,15 @@
     logic [1:0] response;
     bit lost;
     while (garbage_axi) begin
-      logic [7:0] address = 8'(4 * (next_random(bench_random) % 6));
+      logic [7:0] address = 8'(4 * (next_random(bench_random) % 7));
       if (chance(500)) begin
         axi_read(address, data, response, lost);
-        if (!lost && response !== ((address <= ADDRESS_LAST_TAG) ? OKAY : SLVERR)) fail("read response");
+        if (!lost && response !== ((address <= ADDRESS_REF_WAIT_COUNT) ? OKAY : SLVERR)) fail("read response");
         if (!lost && address == ADDRESS_ID && data !== ID_VALUE) fail("ID in random traffic");
       end else begin
         axi_write(address, next_random(bench_random), response, lost, next_random(bench_random) % 3,
                   next_random(bench_random) % 3);
-        if (!lost && response !== ((address <= ADDRESS_LAST_TAG) ? OKAY : SLVERR)) fail("write response");
+        if (!lost && response !== ((address <= ADDRESS_REF_WAIT_COUNT) ? OKAY : SLVERR)) fail("write response");
       end
     end
   endtask
@@ -1607,6 +2045,207 @@
     expect_counts(0, "after two superblocks");
   endtask
 
+  // Reference beats with a gap before every beat but one in each period, and always after the
+  // first beat and around region ends
+  localparam int GAP_LENGTHS[13] = '{1, 1, 2, 1, 1, 1, 3, 1, 1, 1, 5, 1, 1};
+
+  function automatic void queue_reference_gaps(superblock block, int first, int last, int period, int pause = 0);
+    for (int index = first; index <= last; index++) begin
+      reference_item_t item = block.reference_item(index);
+      int beat = index % REGION_REFERENCE_BEATS;
+      if (index == first) item.pause = pause[15:0];
+      else if (index == 1) item.pause = 4;
+      else if (beat == 0) item.pause = 6;
+      else if (beat >= REGION_REFERENCE_BEATS - 2 || index % period != period - 1) item.pause = 16'(GAP_LENGTHS[index % 13]);
+      reference_queue.push_back(item);
+    end
+  endfunction
+
+  // Feed one beat so that it is taken at edge `at`, since ready stays 0 in the first cycle of its valid
+  task automatic feed_reference_at(reference_item_t item, longint at);
+    while (cycle < at - 3) @(posedge clk);
+    #(period_ns / 4.0);
+    reference_queue.push_back(item);
+  endtask
+
+  task automatic feed_source_at(source_item_t item, longint at);
+    while (cycle < at - 3) @(posedge clk);
+    #(period_ns / 4.0);
+    source_queue.push_back(item);
+  endtask
+
+  // End a walk in region 0 by src_tlast on source beat 100 or by the abort command, with a
+  // reference beat taken at the ending edge (phase 0) or at the edge after it (phase 1)
+  task automatic end_walk(superblock block, bit command, int phase);
+    source_item_t item = block.source_item(100);
+    longint ending;
+
+    wait_streams_empty();
+    settle(8);
+    do @(posedge clk); while (!ctl_clk);
+    #(period_ns / 4.0);
+    if (command) begin
+      // The write is presented at the next ctl_clk edge, taken at the one after and acts one clk edge later
+      ending = cycle + 5;
+      fork
+        write_register(ADDRESS_COMMAND, 32'h1);
+        feed_reference_at(block.reference_item(300), ending + phase);
+      join
+    end else begin
+      ending = cycle + 8;
+      item.last = 1'b1;
+      fork
+        feed_source_at(item, ending);
+        feed_reference_at(block.reference_item(300), ending + phase);
+      join
+    end
+    queue_reference_gaps(block, 301, 340, 2, 3);
+    wait_streams_empty();
+  endtask
+
+  task automatic walk_and_end(superblock block, bit command, int phase);
+    note($sformatf("ref_wait: %s ends %s with a reference beat %0d edges after the end", command ? "an abort command" : "src_tlast on source beat 100",
+                   block.name, phase));
+    queue_source(block, 0, command ? 2 * 64 - 1 : 99);
+    queue_reference_gaps(block, 0, 299, 2);
+    end_walk(block, command, phase);
+  endtask
+
+  // Test: REF_WAIT_COUNT on a reference stream with gaps
+  task automatic run_ref_wait();
+    superblock first_block;
+    superblock second_block;
+    superblock third_block;
+    superblock fourth_block;
+    superblock fifth_block;
+    superblock sixth_block;
+    superblock seventh_block;
+    logic [31:0] data;
+    logic [31:0] count_before;
+    logic [1:0] response;
+    bit lost;
+    longint address_cycle;
+    longint reset_cycle;
+    longint release_cycle;
+
+    bench_random = 32'h5851_F42D;
+    response_stall = 200;
+    note("ref_wait: reset value");
+    expect_register(ADDRESS_REF_WAIT_COUNT, 0, 32'hFFFF_FFFF, "REF_WAIT_COUNT after start-up");
+
+    first_block = new_block(CONTENT_LFSR, 8'hFF, 4'd0, 1'b0);
+    second_block = copy_block(first_block, 4'd1, 1'b1);
+    third_block = copy_block(first_block, 4'd2, 1'b1);
+    fourth_block = copy_block(first_block, 4'd3, 1'b1);
+    fifth_block = copy_block(first_block, 4'd4, 1'b1);
+    sixth_block = copy_block(first_block, 4'd5, 1'b1);
+    seventh_block = copy_block(first_block, 4'd6, 1'b1);
+
+    note("ref_wait: reference beats with gaps while both receivers seek");
+    queue_reference_gaps(first_block, 100, 119, 2);
+    wait_streams_empty();
+    expect_register(ADDRESS_REF_WAIT_COUNT, 0, 32'hFFFF_FFFF, "REF_WAIT_COUNT after beats dropped while seeking");
+
+    // Hold the source of region 6 back, so the reference waits at the end of region 5
+    note("ref_wait: a stale reference tag 15 meets tag 0, then a superblock with a gap before nearly every beat");
+    queue_source(first_block, 0, 6 * 64 - 1);
+    queue_source(first_block, 6 * 64, SOURCE_BEATS - 1, 9000);
+    wait_source(first_block.number, 63);
+    reference_queue.push_back(lone_reference_first(4'd15, 0));
+    queue_reference_gaps(first_block, 200, 219, 2);
+    queue_reference_gaps(first_block, 0, REFERENCE_BEATS - 1, 61, 8);
+    queue_source(second_block);
+    queue_reference_gaps(second_block, 0, 3 * REGION_REFERENCE_BEATS, 3, 40);
+
+    // Hold region 0's results, so the reference stalls at the end of region 1
+    holds.push_back('{second_block.number, second_block.region_start[0], 3500});
+    start_wait_reads(0, 1'b1);
+
+    wait_reference(first_block.number, 8 * REGION_REFERENCE_BEATS + 300);
+    stop_wait_reads();
+    note("ref_wait: AXI4-Lite reset while the count runs");
+    read_wait_count("before an AXI4-Lite reset", count_before);
+    ctl_reset(CTL_RESET_CYCLES, 1);
+    read_wait_count("in the first cycle after an AXI4-Lite reset", data);
+    note($sformatf("ref_wait: REF_WAIT_COUNT read %0d before the AXI4-Lite reset and %0d after it", count_before, data));
+    if (count_before == 0 || data < count_before) fail("REF_WAIT_COUNT did not keep counting through an AXI4-Lite reset");
+    start_wait_reads(0, 1'b1);
+
+    wait_finished(first_block);
+    wait_reference(second_block.number, 2 * REGION_REFERENCE_BEATS + 200);
+    stop_wait_reads();
+
+    // Take the read's address, hold ctl_rready low through the reset, then take the data
+    note("ref_wait: core reset between the address and the data of a read");
+    response_stall = 1000;
+    address_cycle = read_taken_cycle;
+    fork
+      begin
+        wait_read_what = "across a core reset";
+        axi_read(ADDRESS_REF_WAIT_COUNT, data, response, lost);
+      end
+      begin
+        do @(posedge clk); while (read_taken_cycle == address_cycle);
+        address_cycle = read_taken_cycle;
+        settle(3);
+        reset_cycle = cycle;
+        core_reset_assert();
+        settle(CORE_RESET_CYCLES - 1);
+        source_queue.delete();
+        reference_queue.delete();
+        source_drop = 1'b1;
+        reference_drop = 1'b1;
+        core_reset_release(0);
+        release_cycle = cycle;
+        settle(6);
+        response_stall = 0;
+      end
+    join
+    note($sformatf("ref_wait: address taken at cycle %0d, core reset from %0d to %0d, data %0d", address_cycle,
+                   reset_cycle, release_cycle, data));
+    if (lost || response !== OKAY) fail("read across a core reset lost or not answered OKAY");
+    if (data == 0) fail("read across a core reset returned 0, not the count taken with its address");
+    expect_register(ADDRESS_REF_WAIT_COUNT, 0, 32'hFFFF_FFFF, "REF_WAIT_COUNT after a core reset");
+
+    // The error beat is the next superblock's first beat
+    note("ref_wait: a reference error in region 1, with a gap after the error beat");
+    response_stall = 200;
+    queue_source(third_block, 0, 3 * 64 - 1);
+    queue_reference_gaps(third_block, 0, 1499, 2);
+    reference_queue.push_back(fourth_block.reference_item(0));
+    queue_reference_gaps(fourth_block, 1, 299, 2, 3);
+    start_wait_reads(0, 1'b0);
+    wait_reference(fourth_block.number, 0);
+    source_queue.delete();
+    queue_source(fourth_block, 0, 99, 32);
+
+    note($sformatf("ref_wait: src_tlast on source beat 100 ends %s with a reference beat at the end", fourth_block.name));
+    end_walk(fourth_block, 1'b0, 0);
+    walk_and_end(fifth_block, 1'b0, 1);
+    walk_and_end(sixth_block, 1'b1, 0);
+    walk_and_end(seventh_block, 1'b1, 1);
+    stop_wait_reads();
+    response_stall = 0;
+    expect_counts(SOURCE_ERROR | REFERENCE_ERROR | ABORTED, "after the errors");
+
+    // Check that the run reached every case
+    if (wait_largest < 32'h4000) fail($sformatf("REF_WAIT_COUNT reached only %0d", wait_largest));
+    for (int edge_index = 0; edge_index < 3; edge_index++) begin
+      if (wait_reads_moving[edge_index] == 0) fail($sformatf("no read had the count move %0d edges before its address", edge_index));
+    end
+    if (gaps_after_first == 0 || gaps_after_other == 0 || gaps_not_ready == 0) begin
+      fail("the gaps did not reach every case of the rule");
+    end
+    note($sformatf("ref_wait: early ends with a beat at and after the ending edge: source errors %0d and %0d, abort commands %0d and %0d",
+                   ends_seen[0][0], ends_seen[0][1], ends_seen[1][0], ends_seen[1][1]));
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        if (ends_seen[kind][phase] == 0) fail($sformatf("no %s had a reference beat %0d edges after its end",
+                                                         kind ? "abort command" : "source error", phase));
+      end
+    end
+  endtask
+
   initial begin
     int content_seed;
 
@@ -1622,10 +2261,13 @@
       "reset_ctl": content_seed = 8;
       "error_src": content_seed = 9;
       "error_ref": content_seed = 10;
+      "ref_wait": content_seed = 11;
       default: content_seed = seed;
     endcase
     generator = new(content_seed);
 
+    // Random traffic meets cases that the alignment rules leave open
+    wait_required = (test != "reset_both");
     start_up();
     case (test)
       "full": begin
@@ -1636,9 +2278,13 @@
         cycle_limit = 62000;
         run_half();
       end
+      // The run list holds twelve runs at most, so the idle run goes on with
+      // the reference wait checks once its power window and register checks end
       "idle": begin
-        cycle_limit = 12000;
+        cycle_limit = 102000;
         run_idle();
+        generator = new(11);
+        run_ref_wait();
       end
       "stall": begin
         cycle_limit = 80000;
@@ -1676,6 +2322,10 @@
         cycle_limit = 45000;
         run_extremes();
       end
+      "ref_wait": begin
+        cycle_limit = 90000;
+        run_ref_wait();
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff -ruN a/tests/reset/reset_case.sv b/tests/reset/reset_case.sv
--- a/tests/reset/reset_case.sv
+++ b/tests/reset/reset_case.sv
@@ -22,7 +22,8 @@
   localparam int RESPONSE_CYCLES = 16;
   localparam logic [7:0] ADDRESS_STATUS = 8'h04;
   localparam logic [7:0] ADDRESS_COMMAND = 8'h08;
-  localparam logic [7:0] ADDRESSES [5] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10};
+  localparam logic [7:0] ADDRESS_REF_WAIT_COUNT = 8'h14;
+  localparam logic [7:0] ADDRESSES [6] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14};
 
   logic         rst_n;
   logic         ctl_rst_n;
@@ -258,6 +259,8 @@
     end
     if (ctl_rvalid !== 1'b1) fail($sformatf("no read response at 0x%02h", address));
     else note($sformatf("read 0x%02h: data %h, response %b", address, ctl_rdata, ctl_rresp));
+    if (ctl_rvalid === 1'b1 && address == ADDRESS_REF_WAIT_COUNT && ctl_rdata !== 32'd0)
+      fail($sformatf("REF_WAIT_COUNT reads %h after the resets, not 0", ctl_rdata));
     @(posedge ctl_clk);
     #(PERIOD_NS / 4.0);
     ctl_rready = 1'b0;
