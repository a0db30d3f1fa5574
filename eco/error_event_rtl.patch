Source error events at the end of an AXI4-Lite reset: RTL

diff -ruN a/rtl/ime.sv b/rtl/ime.sv
--- a/rtl/ime.sv
+++ b/rtl/ime.sv
@@ -126,6 +126,7 @@
   logic                  aborted;
   logic                  busy;
   logic [3:0]            last_tag;
+  logic                  src_error_event;
   logic                  src_error_toggle;
   logic                  ref_error_toggle;
   logic                  aborted_toggle;
@@ -527,10 +528,16 @@
   // Events to the registers and the abort command from them. A source error and a completion are taken at a
   // port edge, and the ports close as a core reset asserts: one that the receivers register at the first edge
   // of the reset was never taken there, so it is no event.
+  always_ff @(posedge clk) begin
+    src_error_event <= src_error & event_rst_n;
+  end
+
+  // Send a source error one cycle late, at the edge at which ime_seq's aborted for it is sent, so that the end
+  // of the AXI4-Lite reset records both or neither
   ime_toggle_send u_src_error_toggle (
     .clk    (clk),
     .rst_n  (record_rst_n),
-    .pulse  (src_error & event_rst_n),
+    .pulse  (src_error_event),
     .toggle (src_error_toggle)
   );
 
