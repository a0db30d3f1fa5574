Reference wait counter and ID version 2 of release 1.2

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -23,6 +23,7 @@
     "rtl/ime_sram.sv",
     "rtl/ime_plane.sv",
     "rtl/ime_result.sv",
+    "rtl/ime_ref_wait.sv",
     "rtl/ime_csr.sv",
     "rtl/ime.sv"
   ],
diff -ruN a/rtl/ime.sv b/rtl/ime.sv
--- a/rtl/ime.sv
+++ b/rtl/ime.sv
@@ -136,6 +136,9 @@
   logic                  csr_bvalid;
   logic                  csr_arready;
   logic                  csr_rvalid;
+  logic                  wait_rst_n;
+  logic                  walk_active;
+  logic [31:0]           ref_wait_count;
 
   // Reset synchronizers
   ime_reset_sync u_core_reset (
@@ -160,6 +163,7 @@
     plane_rst_n  <= core_rst_sync_n;
     result_rst_n <= core_rst_sync_n;
     event_rst_n  <= core_rst_sync_n;
+    wait_rst_n   <= core_rst_sync_n;
   end
 
   always_ff @(posedge ctl_clk) begin
@@ -272,6 +276,7 @@
     .ref_error     (ref_error),
     .aborted       (aborted),
     .busy          (busy),
+    .walking       (walk_active),
     .last_tag      (last_tag)
   );
 
@@ -548,6 +553,17 @@
     .event_pulse  (command_abort)
   );
 
+  // Cycles in which the walk waits for a reference beat
+  ime_ref_wait u_ref_wait (
+    .clk       (clk),
+    .rst_n     (wait_rst_n),
+    .scan_en   (scan_en),
+    .ref_ready (ref_ready),
+    .ref_valid (ref_valid),
+    .walking   (walk_active),
+    .count     (ref_wait_count)
+  );
+
   // Registers on the AXI4-Lite clock
   ime_csr #(
     .SOURCE_ROWS (SOURCE_ROWS)
@@ -579,6 +595,7 @@
     .ref_error_toggle (ref_error_toggle),
     .aborted_toggle   (aborted_toggle),
     .done_toggle      (done_toggle),
+    .ref_wait_count   (ref_wait_count),
     .abort_toggle     (abort_toggle)
   );
 
diff -ruN a/rtl/ime_csr.sv b/rtl/ime_csr.sv
--- a/rtl/ime_csr.sv
+++ b/rtl/ime_csr.sv
@@ -32,6 +32,7 @@
   input  logic        ref_error_toggle,
   input  logic        aborted_toggle,
   input  logic        done_toggle,
+  input  logic [31:0] ref_wait_count,
   output logic        abort_toggle
 );
 
@@ -40,6 +41,7 @@
   localparam logic [7:0] ADDR_COMMAND    = 8'h08;
   localparam logic [7:0] ADDR_DONE_COUNT = 8'h0c;
   localparam logic [7:0] ADDR_LAST_TAG   = 8'h10;
+  localparam logic [7:0] ADDR_REF_WAIT   = 8'h14;
 
   logic        address_held;
   logic [7:0]  address;
@@ -117,7 +119,7 @@
   assign write_address = address_held ? address : ctl_awaddr;
   assign write_data = data_held ? data : ctl_wdata[2:0];
   assign write_strobe = data_held ? strobe : ctl_wstrb[0];
-  assign write_mapped = (write_address == ADDR_ID) | (write_address == ADDR_STATUS) | (write_address == ADDR_COMMAND) | (write_address == ADDR_DONE_COUNT) | (write_address == ADDR_LAST_TAG);
+  assign write_mapped = (write_address == ADDR_ID) | (write_address == ADDR_STATUS) | (write_address == ADDR_COMMAND) | (write_address == ADDR_DONE_COUNT) | (write_address == ADDR_LAST_TAG) | (write_address == ADDR_REF_WAIT);
 
   // Write response, SLVERR for an unmapped address
   always_ff @(posedge clk) begin
@@ -219,11 +221,12 @@
   always_comb begin
     read_mapped = 1'b1;
     case (ctl_araddr)
-      ADDR_ID:         read_value = {16'h494d, 8'h01, 8'(SOURCE_ROWS)};
+      ADDR_ID:         read_value = {16'h494d, 8'h02, 8'(SOURCE_ROWS)};
       ADDR_STATUS:     read_value = {22'd0, core_reset, core_busy, 5'd0, status};
       ADDR_COMMAND:    read_value = 32'd0;
       ADDR_DONE_COUNT: read_value = done_count;
       ADDR_LAST_TAG:   read_value = {28'd0, last_tag};
+      ADDR_REF_WAIT:   read_value = ref_wait_count;
       default: begin
         read_mapped = 1'b0;
         read_value  = 32'd0;
diff -ruN a/rtl/ime_ref_wait.sv b/rtl/ime_ref_wait.sv
--- a/rtl/ime_ref_wait.sv
+++ b/rtl/ime_ref_wait.sv
@@ -0,0 +1,43 @@
+// Reference wait counter
+
+module ime_ref_wait (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+
+  input  logic        ref_ready,
+  input  logic        ref_valid,
+  input  logic        walking,
+
+  output logic [31:0] count
+);
+
+  logic wait_cycle;
+  logic count_clk;
+
+  // Register the wait before it reaches a gate: ref_valid comes too late in the cycle for a gate's enable
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      wait_cycle <= 1'b0;
+    end else begin
+      wait_cycle <= ref_ready & ~ref_valid & walking;
+    end
+  end
+
+  ime_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (wait_cycle | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  // Count the whole word in one cycle, so that a read never sees a carry in flight
+  always_ff @(posedge count_clk) begin
+    if (!rst_n) begin
+      count <= 32'd0;
+    end else begin
+      count <= count + 32'd1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/ime_seq.sv b/rtl/ime_seq.sv
--- a/rtl/ime_seq.sv
+++ b/rtl/ime_seq.sv
@@ -53,6 +53,7 @@
   output logic       ref_error,
   output logic       aborted,
   output logic       busy,
+  output logic       walking,
   output logic [3:0] last_tag
 );
 
@@ -64,7 +65,6 @@
   localparam logic [1:0] STEP_RIGHT = 2'd2;
   localparam logic [1:0] STEP_UP    = 2'd3;
 
-  logic       walking;
   logic       index_due;
   logic       waiting;
   logic [4:0] region;
