diff --git a/tests/extra/castine_extra_tb.sv b/tests/extra/castine_extra_tb.sv
index fb99ff7..1595555 100644
--- a/tests/extra/castine_extra_tb.sv
+++ b/tests/extra/castine_extra_tb.sv
@@ -148,11 +148,14 @@ module castine_extra_tb;
   // vin_clk and ring_clk toggle on every second core_clk edge (67.5 MHz), which costs the simulator
   // no time steps of their own. vin_clk stops low while vin_running is 0. With vin_full set, vin_clk
   // runs at the core clock's period on edges of its own, 0.734 ns after core_clk's, and with
-  // vin_nominal at 74.25 MHz, so that its phase to core_clk drifts.
+  // vin_nominal at 74.25 MHz, so that its phase to core_clk drifts. With vin_slow it runs at a period
+  // of twice vin_slow_half_ns.
   real     core_half_ns = 3.7035;
   logic    vin_running = 1;
   logic    vin_full = 0;
   logic    vin_nominal = 0;
+  logic    vin_slow = 0;
+  real     vin_slow_half_ns = 50.0;
   longint  vin_cycles = 0;
   realtime vin_rise_time = 0;
   logic    poll_tick = 0;
@@ -170,7 +173,7 @@ module castine_extra_tb;
       edges++;
       if (edges % 2 == 0) begin
         ring_clk = !ring_clk;
-        if (!vin_full && !vin_nominal && (vin_running || vin_clk)) begin
+        if (!vin_full && !vin_nominal && !vin_slow && (vin_running || vin_clk)) begin
           vin_clk = !vin_clk;
           if (vin_clk) begin
             vin_cycles++;
@@ -185,10 +188,12 @@ module castine_extra_tb;
 
   initial begin : full_rate_clock
     #1.234;
-    wait (vin_full || vin_nominal);
+    wait (vin_full || vin_nominal || vin_slow);
     forever begin
       if (vin_full)
         #3.7035;
+      else if (vin_slow)
+        #(vin_slow_half_ns);
       else
         #6.734;
       if (vin_running || vin_clk) begin
@@ -407,6 +412,8 @@ module castine_extra_tb;
   int      request_field = 0;
   int      request_lines [0:7];
   realtime request_times [0:7];
+  realtime request_ages [0:7];
+  int      request_repeats [0:7];           // repeat pulses ahead of each field request
   int      drop_pulses = 0;
   int      repeat_pulses = 0;
   logic [1:0] pulse_pins = 0;
@@ -479,6 +486,8 @@ module castine_extra_tb;
         if (field_requests < 8) begin
           request_lines[field_requests] = line;
           request_times[field_requests] = $realtime;
+          request_ages[field_requests] = age;
+          request_repeats[field_requests] = repeat_pulses;
         end
         field_requests++;
         note($sformatf("field request for field %0d on line %0d", request_field, line));
@@ -2827,6 +2836,49 @@ module castine_extra_tb;
                    FIELD_STOP_TRIALS));
   endtask
 
+  // FIELD REQUESTS AT A SLOW VIN_CLK
+  // SD 525 at 1:1 with FS_LEAD 4, as in the programming table, and vin_clk at 10 MHz (+vin_ns= gives
+  // another period). The store answers field requests 0, 2, 3 and 5 with a field start and one row,
+  // and leaves requests 1 and 4 unanswered, so that a repeat goes ahead of requests 2 and 5, and a
+  // field starts at least once in every two field periods, so that the input is never lost. Each
+  // field request must reach the pins within 1 us of its EAV (take_request), with a repeat ahead of
+  // it and without one.
+  localparam int SLOW_REQUESTS = 6;
+
+  task automatic run_field_lead_slow();
+    string what;
+    real   vin_ns;
+    what = "field_lead_slow";
+    watchdog_ns = 120.0e6;
+    vin_ns = 100.0;
+    if ($value$plusargs("vin_ns=%f", vin_ns))
+      note($sformatf("%s: vin_clk period %0.1f ns", what, vin_ns));
+    vin_slow_half_ns = vin_ns / 2.0;
+    vin_slow = 1;
+    sd_setup(720, 0, 243, 4);
+    free_field = '{1, 1};
+    sd_stop_row = 0;
+    sd_stopped = SLOW_REQUESTS;
+    unanswered = 8'b0001_0010;
+    start_up();
+    while (field_requests < SLOW_REQUESTS)
+      @(posedge poll_tick);
+    wait_ns(10000.0);
+    for (int i = 0; i < SLOW_REQUESTS; i++) begin
+      int ahead;
+      int expected;
+      ahead = request_repeats[i] - (i > 0 ? request_repeats[i - 1] : 0);
+      expected = (i == 2 || i == 5) ? 1 : 0;
+      note($sformatf("%s: field request %0d on line %0d reached the pins %0.1f ns after its EAV, %0d repeat ahead",
+                     what, i, request_lines[i], request_ages[i], ahead));
+      if (ahead != expected)
+        fail($sformatf("%s: %0d repeat pulses ahead of field request %0d, expected %0d", what, ahead, i, expected));
+    end
+    if (drop_pulses != 0)
+      fail($sformatf("%s: %0d drop pulses, expected none", what, drop_pulses));
+    expect_status(INPUT_LOST, 0, what);
+  endtask
+
   // LOCKED REFERENCE
   // The bench drives the ADC with the 525 black burst of tb_reference, sampled where a locked loop
   // samples it: sample index 0 of every line at the adc_clk rise 28.5 words after the vout_clk rise
@@ -3011,6 +3063,7 @@ module castine_extra_tb;
       "request_while_stopped": run_request_while_stopped();
       "drop_at_stop": run_drop_at_stop();
       "field_at_stop": run_field_at_stop();
+      "field_lead_slow": run_field_lead_slow();
       "reference_renumbered": run_reference_renumbered();
       "idle_gap_pacing": run_idle_gap_pacing();
       "last_whole_word": run_last_whole_word();
