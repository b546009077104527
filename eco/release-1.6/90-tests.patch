diff --git a/tests/extra/castine_extra_tb.sv b/tests/extra/castine_extra_tb.sv
index f5d2690..fb99ff7 100644
--- a/tests/extra/castine_extra_tb.sv
+++ b/tests/extra/castine_extra_tb.sv
@@ -2754,6 +2754,79 @@ module castine_extra_tb;
       fail($sformatf("%s: the stops did not straddle the drop's launch", what));
   endtask
 
+  // FIELD REQUEST IN FLIGHT WHEN VIN_CLK STOPS
+  // SD 525 at 1:1 with FS_LEAD 4, as in the programming table, and every request answered. A field
+  // request's pins rise a fixed number of vin_clk rises after the EAV of the line before its request
+  // line, which a request of field 0 before the trials gives. In every frame after it vin_clk stops on
+  // the request line of field 0, after the rise trial % 5 - 1 rises ahead of the one that raises the
+  // pins, and runs again 3 us later in the first five trials and 20 us later in the others. A pulse
+  // that started before the stop completes. Otherwise no field request may reach the pins before the
+  // request line of field 1, where one must come. Field 1's request passes without a stop, so that each
+  // trial's request starts with no repeat ahead of it.
+  localparam int FIELD_STOP_TRIALS = 10;
+
+  task automatic run_field_at_stop();
+    string what;
+    int    line;
+    longint reference;
+    longint lead;
+    int    early;
+    what = "field_at_stop";
+    watchdog_ns = (FIELD_STOP_TRIALS + 4) * 34.0e6;
+    sd_setup(720, 0, 243, 4);
+    free_field = '{1, 1};
+    start_up();
+    line = request_line(0);
+    lead = -1;
+    early = 0;
+    for (int trial = -1; trial < FIELD_STOP_TRIALS; trial++) begin
+      int      ahead;
+      int      requests;
+      int      stop_requests;
+      realtime stop_ns;
+      wait_line(request_line(1) + 1);
+      wait_line(line - 2);
+      @(u_vout.eav_total);
+      reference = vin_cycles;
+      requests = field_requests;
+      if (trial < 0) begin
+        while (field_requests == requests)
+          @(posedge vin_clk);
+        lead = pulse_rise - reference;
+        note($sformatf("%s: the field request's pins rise %0d vin_clk rises after the EAV of line %0d", what, lead,
+                       line - 1));
+        continue;
+      end
+      ahead = trial % 5 - 1;
+      stop_ns = (trial < 5) ? 3000.0 : 20000.0;
+      while (vin_cycles < reference + lead - 1 - ahead)
+        @(posedge vin_clk);
+      vin_running = 0;
+      while (vin_clk)
+        @(posedge core_clk);
+      stop_requests = field_requests;
+      wait_ns(stop_ns);
+      vin_running = 1;
+      note($sformatf("%s: vin_clk stopped %0d rises ahead of the request's for %0.0f us, %0d field requests started before the stop",
+                     what, ahead, stop_ns / 1000.0, stop_requests - requests));
+      if (stop_requests - requests != (ahead < 0 ? 1 : 0))
+        fail($sformatf("%s: %0d field requests before a stop %0d rises ahead of the request's, expected %0d", what,
+                       stop_requests - requests, ahead, ahead < 0 ? 1 : 0));
+      early += stop_requests - requests;
+      expect_status(INPUT_LOST, 1, $sformatf("%s after the stop %0d rises ahead of the request's", what, ahead));
+      wait_line(request_line(1) - 1);
+      if (field_requests != stop_requests)
+        fail($sformatf("%s: %0d field requests after vin_clk ran again, before line %0d, with the stop %0d rises ahead of the request's",
+                       what, field_requests - stop_requests, request_line(1), ahead));
+      wait_line(request_line(1) + 1);
+      if (field_requests != stop_requests + 1)
+        fail($sformatf("%s: %0d field requests on the request line of field 1 after the stop %0d rises ahead, expected 1",
+                       what, field_requests - stop_requests, ahead));
+    end
+    note($sformatf("%s: field requests on the pins before the stop in %0d of %0d trials", what, early,
+                   FIELD_STOP_TRIALS));
+  endtask
+
   // LOCKED REFERENCE
   // The bench drives the ADC with the 525 black burst of tb_reference, sampled where a locked loop
   // samples it: sample index 0 of every line at the adc_clk rise 28.5 words after the vout_clk rise
@@ -2937,6 +3010,7 @@ module castine_extra_tb;
       "first_words_reset": run_first_words_reset();
       "request_while_stopped": run_request_while_stopped();
       "drop_at_stop": run_drop_at_stop();
+      "field_at_stop": run_field_at_stop();
       "reference_renumbered": run_reference_renumbered();
       "idle_gap_pacing": run_idle_gap_pacing();
       "last_whole_word": run_last_whole_word();
diff --git a/tests/extra/misses b/tests/extra/misses
index e7557a0..e6f03dc 100644
--- a/tests/extra/misses
+++ b/tests/extra/misses
@@ -1,2 +1 @@
 # Runs of the extra bench that fail on the design as it stands: the run, two spaces, the reason.
-+test=drop_at_stop  a drop or repeat whose toggle the frame-store port takes within two vin_clk edges of the point where vin_clk stops goes out at the first edges after vin_clk returns, since the loss flags cross only after the restart; the interface specification (Input loss and regain) has no request raised before the loss sent later
