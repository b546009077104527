diff --git a/rtl/elastic_fs_port.sv b/rtl/elastic_fs_port.sv
index da926d5..96a4aa9 100644
--- a/rtl/elastic_fs_port.sv
+++ b/rtl/elastic_fs_port.sv
@@ -5,7 +5,7 @@ module elastic_fs_port (
   input  logic       req_toggle,                  // core_clk
   input  logic [1:0] req_code,                    // core_clk, stable while a request is in flight
   input  logic       lost,                        // core_clk
-  input  logic       stopped,                     // core_clk, vin_clk went missing after the launch
+  input  logic       stopped,                     // core_clk, vin_clk went missing after the last launch
   output logic       ack_toggle,
   output logic       fs_drop,
   output logic       fs_repeat
@@ -19,9 +19,9 @@ module elastic_fs_port (
   } port_state_t;
 
   logic        rst_n;
+  logic        stop_clear_n;                    // low from the moment the core side records a stop
   logic        req_sync;
   logic        lost_sync;
-  logic        stopped_sync;
   logic        req_taken;
   port_state_t state;
 
@@ -32,19 +32,34 @@ module elastic_fs_port (
     .rst_n_out     (rst_n)
   );
 
+  // STOP CLEAR
+  // The core side's record of a stopped vin_clk clears these two flops at once, while vin_clk is still
+  // stopped, and they are released on vin_clk as a reset is. A toggle that sits in the synchronizer or that
+  // the port has taken when vin_clk stops therefore meets the clear at the port's first decision after the
+  // restart. The record falls only with the next launch, and the port decides on that launch's toggle at
+  // the fourth vin_clk edge after it at the earliest, by when the release, bounded like the toggle to one
+  // core_clk period, has passed both flops.
+  rst_sync u_rst_stop (
+    .clk           (vin_clk),
+    .rst_n_in      (rst_n_in & !stopped),
+    .rst_n_sampled (1'b1),
+    .rst_n_out     (stop_clear_n)
+  );
+
   sync_2ff #(
-    .WIDTH (3)
+    .WIDTH (2)
   ) u_sync (
     .clk   (vin_clk),
     .rst_n (rst_n),
-    .d     ({stopped, lost, req_toggle}),
-    .q     ({stopped_sync, lost_sync, req_sync})
+    .d     ({lost, req_toggle}),
+    .q     ({lost_sync, req_sync})
   );
 
   // PULSE SEQUENCE
   // While the input is lost a drop or repeat request is acknowledged without a pulse. A field
   // request still goes out, because the frame store sends nothing until it is asked, but none that
-  // was launched before vin_clk went missing. req_code is sampled only after the toggle has crossed.
+  // was launched before vin_clk went missing and was not yet on the pins. A pulse on the pins when
+  // vin_clk stops completes after the restart. req_code is sampled only after the toggle has crossed.
   // A toggle and a flag that change in the same core_clk cycle can cross one edge apart, so the
   // flags are read one edge after the toggle.
   always_ff @(posedge vin_clk or negedge rst_n) begin
@@ -63,7 +78,7 @@ module elastic_fs_port (
           end
         end
         PORT_CHECK: begin
-          if (stopped_sync || (lost_sync && !(&req_code))) begin
+          if (!stop_clear_n || (lost_sync && !(&req_code))) begin
             state <= PORT_IDLE;
             ack_toggle <= req_taken;
           end else begin
@@ -111,7 +126,7 @@ module elastic_fs_port (
 
   property p_no_pulse_after_stop;
     @(posedge vin_clk) disable iff (!rst_n || !reset_seen)
-      ((state == PORT_CHECK) && stopped_sync) |=> !(fs_drop | fs_repeat);
+      ((state == PORT_CHECK) && !stop_clear_n) |=> !(fs_drop | fs_repeat);
   endproperty
 
   a_pulse_held : assert property (p_pulse_held);
