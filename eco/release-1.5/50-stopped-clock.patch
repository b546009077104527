diff -ruN a/rtl/castine_core.sv b/rtl/castine_core.sv
--- a/rtl/castine_core.sv	2026-12-22 21:18:53.840314105 +0000
+++ b/rtl/castine_core.sv	2026-12-22 21:20:10.285046659 +0000
@@ -130,6 +130,7 @@
   logic [15:0] cnt_value [7];
   logic [6:0]  cnt_clear;
   logic        input_lost;
+  logic        vin_clock_missing;
   logic        sts_ref_locked;
   logic        sts_out_field;
   logic        sts_picture_running;
@@ -512,6 +513,7 @@
     .pix_field          (pix_field),
     .pix_eof            (pix_eof),
     .input_lost         (input_lost),
+    .clock_missing      (vin_clock_missing),
     .run_en_next        (input_run_next),
     .input_cut          (input_cut),
     .sts_fifo_overflow  (cnt_value[0]),
@@ -644,6 +646,7 @@
     .request_field              (sts_out_field),
     .field_begin                (pix_valid & pix_sof),
     .input_lost                 (input_lost),
+    .clock_missing              (vin_clock_missing),
     .input_cut                  (input_cut_q),
     .field_shown                (field_shown),
     .cnt_clear_elastic_overrun  (cnt_clear[3]),
diff -ruN a/rtl/elastic.sv b/rtl/elastic.sv
--- a/rtl/elastic.sv	2026-12-22 21:03:35.213257136 +0000
+++ b/rtl/elastic.sv	2026-12-22 21:20:10.281761621 +0000
@@ -36,6 +36,7 @@
   input  logic            request_field,          // output field that the field request announces
   input  logic            field_begin,            // first pixel of an input field at the input port
   input  logic            input_lost,
+  input  logic            clock_missing,          // no vin_clk edge for 1 us
   input  logic            input_cut,              // input side reset, the field under way is cut
   input  logic            field_shown,            // no picture line of the requested output field began black
 
@@ -541,6 +542,7 @@
     .vin_rst_n     (vin_rst_n),
     .vin_clk       (vin_clk),
     .input_lost    (input_lost),
+    .clock_missing (clock_missing),
     .field_event   (fs_field_req),
     .drop_event    (drop_event),
     .repeat_event  (repeat_event),
diff -ruN a/rtl/elastic_fs_port.sv b/rtl/elastic_fs_port.sv
--- a/rtl/elastic_fs_port.sv	2026-12-22 23:17:53.057169524 +0000
+++ b/rtl/elastic_fs_port.sv	2026-12-22 23:17:53.059274370 +0000
@@ -5,6 +5,7 @@
   input  logic       req_toggle,                  // core_clk
   input  logic [1:0] req_code,                    // core_clk, stable while a request is in flight
   input  logic       lost,                        // core_clk
+  input  logic       stopped,                     // core_clk, vin_clk went missing after the launch
   output logic       ack_toggle,
   output logic       fs_drop,
   output logic       fs_repeat
@@ -12,6 +13,7 @@
 
   typedef enum logic [1:0] {
     PORT_IDLE,
+    PORT_CHECK,
     PORT_FIRST,
     PORT_SECOND
   } port_state_t;
@@ -19,6 +21,7 @@
   logic        rst_n;
   logic        req_sync;
   logic        lost_sync;
+  logic        stopped_sync;
   logic        req_taken;
   port_state_t state;
 
@@ -30,18 +33,20 @@
   );
 
   sync_2ff #(
-    .WIDTH (2)
+    .WIDTH (3)
   ) u_sync (
     .clk   (vin_clk),
     .rst_n (rst_n),
-    .d     ({lost, req_toggle}),
-    .q     ({lost_sync, req_sync})
+    .d     ({stopped, lost, req_toggle}),
+    .q     ({stopped_sync, lost_sync, req_sync})
   );
 
   // PULSE SEQUENCE
-  // While the input is lost a drop or repeat request is acknowledged without a pulse, so nothing
-  // stale goes out when vin_clk returns. A field request still goes out, because the frame store
-  // sends nothing until it is asked. req_code is sampled only after the toggle has crossed.
+  // While the input is lost a drop or repeat request is acknowledged without a pulse. A field
+  // request still goes out, because the frame store sends nothing until it is asked, but none that
+  // was launched before vin_clk went missing. req_code is sampled only after the toggle has crossed.
+  // A toggle and a flag that change in the same core_clk cycle can cross one edge apart, so the
+  // flags are read one edge after the toggle.
   always_ff @(posedge vin_clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= PORT_IDLE;
@@ -54,13 +59,17 @@
         PORT_IDLE: begin
           if (req_sync != req_taken) begin
             req_taken <= req_sync;
-            if (lost_sync && !(&req_code)) begin
-              ack_toggle <= req_sync;
-            end else begin
-              state <= PORT_FIRST;
-              fs_drop <= req_code[1];
-              fs_repeat <= req_code[0];
-            end
+            state <= PORT_CHECK;
+          end
+        end
+        PORT_CHECK: begin
+          if (stopped_sync || (lost_sync && !(&req_code))) begin
+            state <= PORT_IDLE;
+            ack_toggle <= req_taken;
+          end else begin
+            state <= PORT_FIRST;
+            fs_drop <= req_code[1];
+            fs_repeat <= req_code[0];
           end
         end
         PORT_FIRST: begin
@@ -100,7 +109,13 @@
       (state != PORT_IDLE) |-> (ack_toggle != req_taken);
   endproperty
 
+  property p_no_pulse_after_stop;
+    @(posedge vin_clk) disable iff (!rst_n || !reset_seen)
+      ((state == PORT_CHECK) && stopped_sync) |=> !(fs_drop | fs_repeat);
+  endproperty
+
   a_pulse_held : assert property (p_pulse_held);
+  a_no_pulse_after_stop : assert property (p_no_pulse_after_stop);
   a_pulse_ends : assert property (p_pulse_ends);
   a_one_request_at_a_time : assert property (p_one_request_at_a_time);
 
diff -ruN a/rtl/elastic_request.sv b/rtl/elastic_request.sv
--- a/rtl/elastic_request.sv	2026-12-22 21:03:35.196967060 +0000
+++ b/rtl/elastic_request.sv	2026-12-22 21:19:51.160981265 +0000
@@ -6,6 +6,7 @@
   input  logic vin_rst_n,                         // raw pin
   input  logic vin_clk,
   input  logic input_lost,
+  input  logic clock_missing,                     // no vin_clk edge for 1 us
   input  logic field_event,
   input  logic drop_event,
   input  logic repeat_event,
@@ -26,6 +27,7 @@
   logic       drop_pending;
   logic       repeat_pending;
   logic       req_toggle;
+  logic       clock_stopped;                      // vin_clk went missing after the last launch
   logic [1:0] req_code;
   logic       ack_toggle;
   logic       ack_sync;
@@ -52,10 +54,11 @@
   // One request is in flight at a time, and a request of each kind waits at most once. Field
   // requests go on while the input is lost, since the frame store sends a field only when asked.
   // A repeat is raised together with a field request and must reach the frame store ahead of it,
-  // so it goes first.
+  // so it goes first. Nothing is queued or launched while vin_clk is missing, because the toggle
+  // would wait in the crossing and reach the pins at whatever line vin_clk returns.
   assign idle = (req_toggle == ack_sync);
   assign repeat_first = !input_lost & repeat_pending;
-  assign launch = idle & (field_pending | (!input_lost & (drop_pending | repeat_pending)));
+  assign launch = idle & !clock_missing & (field_pending | (!input_lost & (drop_pending | repeat_pending)));
   assign repeat_launch = launch & repeat_first;
   assign field_launch = launch & !repeat_first & field_pending;
   assign drop_launch = launch & !repeat_first & !field_pending & drop_pending;
@@ -63,7 +66,8 @@
   // The queue changes only at an event, a launch or a loss, so its clock is gated by them.
   cg_cell u_cg_queue (
     .clk     (clk),
-    .en      (field_event | drop_event | repeat_event | launch | (input_lost & (drop_pending | repeat_pending))),
+    .en      (field_event | drop_event | repeat_event | launch | (input_lost & (drop_pending | repeat_pending))
+              | (clock_missing & (field_pending | !clock_stopped))),
     .test_en (test_en),
     .gclk    (queue_clk)
   );
@@ -75,14 +79,20 @@
       repeat_pending <= 1'b0;
       req_toggle <= 1'b0;
       req_code <= 2'b00;
+      clock_stopped <= 1'b0;
     end else begin
-      field_pending <= field_event | (field_pending & !field_launch);
+      field_pending <= !clock_missing & (field_event | (field_pending & !field_launch));
       drop_pending <= !input_lost & (drop_event | (drop_pending & !drop_launch));
       repeat_pending <= !input_lost & (repeat_event | (repeat_pending & !repeat_launch));
       if (launch) begin
         req_toggle <= !req_toggle;
         req_code <= field_launch ? CODE_FIELD : drop_launch ? CODE_DROP : CODE_REPEAT;
       end
+      if (clock_missing) begin
+        clock_stopped <= 1'b1;
+      end else if (launch) begin
+        clock_stopped <= 1'b0;
+      end
     end
   end
 
@@ -102,6 +112,7 @@
     .req_toggle (req_toggle),
     .req_code   (req_code),
     .lost       (input_lost),
+    .stopped    (clock_stopped),
     .ack_toggle (ack_toggle),
     .fs_drop    (fs_drop),
     .fs_repeat  (fs_repeat)
@@ -126,7 +137,13 @@
       (!idle && !$past(idle)) |-> $stable(req_code);
   endproperty
 
+  property p_no_launch_without_clock;
+    @(posedge clk) disable iff (!rst_n || !reset_seen)
+      launch |-> !clock_missing;
+  endproperty
+
   a_launch_when_idle : assert property (p_launch_when_idle);
+  a_no_launch_without_clock : assert property (p_no_launch_without_clock);
   a_code_stable_in_flight : assert property (p_code_stable_in_flight);
 
 endmodule
diff -ruN a/rtl/vin_port.sv b/rtl/vin_port.sv
--- a/rtl/vin_port.sv	2026-12-22 21:03:35.215810903 +0000
+++ b/rtl/vin_port.sv	2026-12-22 21:20:10.283757112 +0000
@@ -21,6 +21,7 @@
   output logic        pix_field,
   output logic        pix_eof,
   output logic        input_lost,
+  output logic        clock_missing,            // no vin_clk edge for 1 us
   output logic        run_en_next,              // enable of the input root gate for the next cycle
   output logic        input_cut,                // the read side has entered reset
   output logic [15:0] sts_fifo_overflow,
@@ -611,7 +612,6 @@
   logic [7:0]  clock_timer;
   logic [20:0] field_timer;
   logic        field_clk;
-  logic        clock_missing;
   logic        field_missing;
   logic        field_seen;
 
