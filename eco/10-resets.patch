diff --git a/rtl/castine_core.sv b/rtl/castine_core.sv
index eb0269e..50b9a81 100644
--- a/rtl/castine_core.sv
+++ b/rtl/castine_core.sv
@@ -206,9 +206,10 @@ module castine_core
 
   // CORE RESET
   rst_sync u_core_rst (
-    .clk       (core_clk),
-    .rst_n_in  (core_rst_n),
-    .rst_n_out (core_rst_sync_n)
+    .clk           (core_clk),
+    .rst_n_in      (core_rst_n),
+    .rst_n_sampled (1'b1),
+    .rst_n_out     (core_rst_sync_n)
   );
 
   // DIVIDED CLOCKS
diff --git a/rtl/elastic_fs_port.sv b/rtl/elastic_fs_port.sv
index 40bafd5..118acf5 100644
--- a/rtl/elastic_fs_port.sv
+++ b/rtl/elastic_fs_port.sv
@@ -23,9 +23,10 @@ module elastic_fs_port (
   port_state_t state;
 
   rst_sync u_rst_sync (
-    .clk       (vin_clk),
-    .rst_n_in  (rst_n_in),
-    .rst_n_out (rst_n)
+    .clk           (vin_clk),
+    .rst_n_in      (rst_n_in),
+    .rst_n_sampled (1'b1),
+    .rst_n_out     (rst_n)
   );
 
   sync_2ff #(
diff --git a/rtl/elastic_request.sv b/rtl/elastic_request.sv
index e5cf7a9..e772521 100644
--- a/rtl/elastic_request.sv
+++ b/rtl/elastic_request.sv
@@ -37,12 +37,15 @@ module elastic_request (
 
   // CROSSING RESET
   // Either pin resets both sides, and each side leaves reset only when both pins are released.
+  // The core side takes the input reset at a clock edge, so that the request counters never see
+  // a launch withdrawn between two edges.
   assign both_rst_n = core_rst_n & vin_rst_n;
 
   rst_sync u_rst_sync (
-    .clk       (clk),
-    .rst_n_in  (both_rst_n),
-    .rst_n_out (rst_n)
+    .clk           (clk),
+    .rst_n_in      (core_rst_n),
+    .rst_n_sampled (vin_rst_n),
+    .rst_n_out     (rst_n)
   );
 
   // LAUNCH
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index abc5b41..f4a8452 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -59,25 +59,30 @@ module ring_node (
   // RESETS
   // The handshake on both sides is held in reset while either pin is asserted, so a transfer
   // in progress is dropped on both sides together. The shift register takes the ring reset
-  // alone and keeps the chain running while the core is in reset.
+  // alone and keeps the chain running while the core is in reset. The core side takes the ring
+  // reset at a core_clk edge, so that the register file never sees bus_valid withdrawn between
+  // two edges.
   assign link_rst_n_pins = ring_rst_n & core_rst_n;
 
   rst_sync u_frame_rst (
-    .clk       (ring_clk),
-    .rst_n_in  (ring_rst_n),
-    .rst_n_out (frame_rst_n)
+    .clk           (ring_clk),
+    .rst_n_in      (ring_rst_n),
+    .rst_n_sampled (1'b1),
+    .rst_n_out     (frame_rst_n)
   );
 
   rst_sync u_link_ring_rst (
-    .clk       (ring_clk),
-    .rst_n_in  (link_rst_n_pins),
-    .rst_n_out (link_ring_rst_n)
+    .clk           (ring_clk),
+    .rst_n_in      (link_rst_n_pins),
+    .rst_n_sampled (1'b1),
+    .rst_n_out     (link_ring_rst_n)
   );
 
   rst_sync u_link_core_rst (
-    .clk       (core_clk),
-    .rst_n_in  (link_rst_n_pins),
-    .rst_n_out (link_core_rst_n)
+    .clk           (core_clk),
+    .rst_n_in      (core_rst_n),
+    .rst_n_sampled (ring_rst_n),
+    .rst_n_out     (link_core_rst_n)
   );
 
   // BOUNDARY REGISTERS
diff --git a/rtl/rst_sync.sv b/rtl/rst_sync.sv
index 741561e..bbe0071 100644
--- a/rtl/rst_sync.sv
+++ b/rtl/rst_sync.sv
@@ -1,7 +1,8 @@
-// Reset synchronizer with asynchronous assertion and synchronous release.
+// Reset synchronizer with asynchronous or clocked assertion and clocked release.
 module rst_sync (
   input  logic clk,
   input  logic rst_n_in,
+  input  logic rst_n_sampled,            // asserted and released through both flops
   output logic rst_n_out
 );
 
@@ -15,7 +16,7 @@ module rst_sync (
       sync_meta <= 1'b0;
       sync_q <= 1'b0;
     end else begin
-      sync_meta <= 1'b1;
+      sync_meta <= rst_n_sampled;
       sync_q <= sync_meta;
     end
   end
diff --git a/rtl/vin_port.sv b/rtl/vin_port.sv
index bbd0c44..f972f08 100644
--- a/rtl/vin_port.sv
+++ b/rtl/vin_port.sv
@@ -41,6 +41,8 @@ module vin_port (
   localparam int WAKE_AFTER_STOP = 8;
 
   // RESETS
+  // The read side takes the input reset at a core_clk edge, so that no core register sees it
+  // arrive between two edges.
   logic both_rst_n;
   logic vin_local_rst_n;
   logic wr_rst_n;
@@ -50,27 +52,31 @@ module vin_port (
   assign both_rst_n = vin_rst_n & core_rst_n;
 
   rst_sync u_rst_vin (
-    .clk       (vin_clk),
-    .rst_n_in  (vin_rst_n),
-    .rst_n_out (vin_local_rst_n)
+    .clk           (vin_clk),
+    .rst_n_in      (vin_rst_n),
+    .rst_n_sampled (1'b1),
+    .rst_n_out     (vin_local_rst_n)
   );
 
   rst_sync u_rst_wr (
-    .clk       (vin_clk),
-    .rst_n_in  (both_rst_n),
-    .rst_n_out (wr_rst_n)
+    .clk           (vin_clk),
+    .rst_n_in      (both_rst_n),
+    .rst_n_sampled (1'b1),
+    .rst_n_out     (wr_rst_n)
   );
 
   rst_sync u_rst_core (
-    .clk       (clk),
-    .rst_n_in  (core_rst_n),
-    .rst_n_out (core_local_rst_n)
+    .clk           (clk),
+    .rst_n_in      (core_rst_n),
+    .rst_n_sampled (1'b1),
+    .rst_n_out     (core_local_rst_n)
   );
 
   rst_sync u_rst_rd (
-    .clk       (clk),
-    .rst_n_in  (both_rst_n),
-    .rst_n_out (rd_rst_n)
+    .clk           (clk),
+    .rst_n_in      (core_rst_n),
+    .rst_n_sampled (vin_rst_n),
+    .rst_n_out     (rd_rst_n)
   );
 
   // BOUNDARY REGISTERS
@@ -358,10 +364,12 @@ module vin_port (
   end
 
   // ACTIVITY TOGGLE
+  // The toggle takes the core reset alone and runs through an input reset, because the loss
+  // detector must see vin_clk while the input side is held.
   logic vin_toggle;
 
-  always_ff @(posedge vin_clk or negedge vin_local_rst_n) begin
-    if (!vin_local_rst_n) begin
+  always_ff @(posedge vin_clk or negedge core_local_rst_n) begin
+    if (!core_local_rst_n) begin
       vin_toggle <= 1'b0;
     end else begin
       vin_toggle <= ~vin_toggle;
