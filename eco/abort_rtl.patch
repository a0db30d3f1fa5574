Aborts, stream errors and core resets: RTL

diff -ruN a/rtl/ime.sv b/rtl/ime.sv
--- a/rtl/ime.sv
+++ b/rtl/ime.sv
@@ -137,6 +137,7 @@
   logic                  csr_arready;
   logic                  csr_rvalid;
   logic                  wait_rst_n;
+  logic                  record_rst_n;
   logic                  walk_active;
   logic [31:0]           ref_wait_count;
 
@@ -170,6 +171,12 @@
     csr_rst_n <= ctl_rst_sync_n;
   end
 
+  // The event toggles and the last tag are records of events for the registers. Only the AXI4-Lite reset,
+  // which clears the registers, clears them, so that a core reset never undoes an event that has happened.
+  always_ff @(posedge clk) begin
+    record_rst_n <= csr_rst_n;
+  end
+
   // Handshakes close at once when a reset asserts
   assign src_tready = src_ready & core_rst_sync_n;
   assign ref_ready = ref_ready_q & core_rst_sync_n;
@@ -277,6 +284,7 @@
     .aborted       (aborted),
     .busy          (busy),
     .walking       (walk_active),
+    .tag_rst_n     (record_rst_n),
     .last_tag      (last_tag)
   );
 
@@ -516,32 +524,34 @@
     .abort_sb        (abort_sb)
   );
 
-  // Events to the registers and the abort command from them
+  // Events to the registers and the abort command from them. A source error and a completion are taken at a
+  // port edge, and the ports close as a core reset asserts: one that the receivers register at the first edge
+  // of the reset was never taken there, so it is no event.
   ime_toggle_send u_src_error_toggle (
     .clk    (clk),
-    .rst_n  (event_rst_n),
-    .pulse  (src_error),
+    .rst_n  (record_rst_n),
+    .pulse  (src_error & event_rst_n),
     .toggle (src_error_toggle)
   );
 
   ime_toggle_send u_ref_error_toggle (
     .clk    (clk),
-    .rst_n  (event_rst_n),
+    .rst_n  (record_rst_n),
     .pulse  (ref_error),
     .toggle (ref_error_toggle)
   );
 
   ime_toggle_send u_aborted_toggle (
     .clk    (clk),
-    .rst_n  (event_rst_n),
+    .rst_n  (record_rst_n),
     .pulse  (aborted),
     .toggle (aborted_toggle)
   );
 
   ime_toggle_send u_done_toggle (
     .clk    (clk),
-    .rst_n  (event_rst_n),
-    .pulse  (sb_done),
+    .rst_n  (record_rst_n),
+    .pulse  (sb_done & event_rst_n),
     .toggle (done_toggle)
   );
 
diff -ruN a/rtl/ime_csr.sv b/rtl/ime_csr.sv
--- a/rtl/ime_csr.sv
+++ b/rtl/ime_csr.sv
@@ -145,11 +145,12 @@
     end
   end
 
-  // Core events
+  // Core events. The toggles are cleared only with these registers, so a change is an event also in a core
+  // reset: the core's units are in reset then and send none, and one sent before it is kept.
   ime_toggle_receive u_src_error (
     .clk          (clk),
     .rst_n        (rst_n),
-    .sender_reset (core_reset),
+    .sender_reset (1'b0),
     .toggle       (src_error_toggle),
     .event_pulse  (src_error_event)
   );
@@ -157,7 +158,7 @@
   ime_toggle_receive u_ref_error (
     .clk          (clk),
     .rst_n        (rst_n),
-    .sender_reset (core_reset),
+    .sender_reset (1'b0),
     .toggle       (ref_error_toggle),
     .event_pulse  (ref_error_event)
   );
@@ -165,7 +166,7 @@
   ime_toggle_receive u_aborted (
     .clk          (clk),
     .rst_n        (rst_n),
-    .sender_reset (core_reset),
+    .sender_reset (1'b0),
     .toggle       (aborted_toggle),
     .event_pulse  (aborted_event)
   );
@@ -173,7 +174,7 @@
   ime_toggle_receive u_done (
     .clk          (clk),
     .rst_n        (rst_n),
-    .sender_reset (core_reset),
+    .sender_reset (1'b0),
     .toggle       (done_toggle),
     .event_pulse  (done_event)
   );
diff -ruN a/rtl/ime_ref_in.sv b/rtl/ime_ref_in.sv
--- a/rtl/ime_ref_in.sv
+++ b/rtl/ime_ref_in.sv
@@ -31,6 +31,7 @@
 
   logic         accept;
   logic         head_free;
+  logic         head_open;
   logic         head_load;
   logic         skid_load;
   logic         skid_valid;
@@ -42,16 +43,19 @@
   logic         skid_first;
   logic [3:0]   skid_tag;
 
-  // Skid buffer, whose head feeds the walk
+  // Skid buffer, whose head feeds the walk. A flush drops the beats held before it, and a beat that the port
+  // takes at the flush's edge becomes the head: it belongs to the superblocks after the abort.
   assign accept = ref_valid & ref_ready;
   assign head_free = pop | ~head_valid;
-  assign skid_valid_next = ~flush & ~head_free & (skid_valid | accept);
+  assign head_open = head_free | flush;
+  assign skid_valid_next = ~head_open & (skid_valid | accept);
 
   // The gates open on ref_ready, never on ref_valid: a gate's enable is due about 300 ps before the registers'
   // clock, which a port's budget does not leave. Ready therefore rises one cycle after valid, and a register
   // that is clocked without a beat holds nothing that its valid bit claims.
-  assign head_load = head_free & (skid_valid | ref_ready);
-  assign skid_load = ~head_free & ref_ready;
+  // A beat is taken only with the skid register empty, so at a flush the head loads from the port.
+  assign head_load = head_open & (skid_valid | ref_ready);
+  assign skid_load = ~head_open & ref_ready;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -59,7 +63,7 @@
       skid_valid <= 1'b0;
       ref_ready  <= 1'b0;
     end else begin
-      head_valid <= ~flush & ((head_free & (skid_valid | accept)) | ~head_free);
+      head_valid <= (head_open & (accept | (skid_valid & ~flush))) | ~head_open;
       skid_valid <= skid_valid_next;
       ref_ready  <= ~skid_valid_next & ref_valid;
     end
diff -ruN a/rtl/ime_seq.sv b/rtl/ime_seq.sv
--- a/rtl/ime_seq.sv
+++ b/rtl/ime_seq.sv
@@ -54,6 +54,7 @@
   output logic       aborted,
   output logic       busy,
   output logic       walking,
+  input  logic       tag_rst_n,
   output logic [3:0] last_tag
 );
 
@@ -425,15 +426,17 @@
     end
   end
 
+  // The last tag is a record for the registers, cleared with them and not by a core reset. A completion
+  // that the result stream registers at the first edge of a core reset was never taken at the port.
   ime_clock_gate u_tag_gate (
     .clk         (clk),
-    .enable      (sb_done | ~rst_n),
+    .enable      ((sb_done & rst_n) | ~tag_rst_n),
     .test_enable (scan_en),
     .gated_clk   (tag_clk)
   );
 
   always_ff @(posedge tag_clk) begin
-    if (!rst_n) begin
+    if (!tag_rst_n) begin
       last_tag <= 4'd0;
     end else begin
       last_tag <= sb_done_tag;
diff -ruN a/rtl/ime_src_in.sv b/rtl/ime_src_in.sv
--- a/rtl/ime_src_in.sv
+++ b/rtl/ime_src_in.sv
@@ -44,6 +44,7 @@
   logic                   count_region_end;
   logic                   full;
   logic                   restart;
+  logic                   kept;
   logic                   accept;
   logic                   first;
   logic                   started;
@@ -60,8 +61,10 @@
   logic [2:0]             capture_row;
   logic [127:0]           capture_data;
 
-  // A drop decided on the superblock before one that started at the last edge does not apply
-  assign restart = (drop & ~started) | abort;
+  // A drop decided on the superblock before one that started at the last edge does not apply, and an abort
+  // from the other stream or the command keeps a first beat that was kept for its own error at the last edge,
+  // since both take effect one edge after the edge that they name
+  assign restart = (drop & ~started) | (abort & ~kept);
 
   // Classify the beat at the port
   assign state_now = restart ? SEEK : state;
@@ -136,9 +139,11 @@
     if (!rst_n) begin
       pending <= 1'b0;
       started <= 1'b0;
+      kept    <= 1'b0;
     end else begin
       pending <= (write & begin_beat) | (pending & ~swap & ~restart);
       started <= write & begin_beat;
+      kept    <= write & begin_beat & (state_now == INSIDE);
     end
   end
 
