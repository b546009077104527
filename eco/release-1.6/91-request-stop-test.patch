diff --git a/tb/castine_tb.sv b/tb/castine_tb.sv
index 5b087b2..9aa66ed 100644
--- a/tb/castine_tb.sv
+++ b/tb/castine_tb.sv
@@ -2346,6 +2346,7 @@ module castine_tb;
   // A repeat is raised only at a later field request, and only if no field has started by then.
   // Moving out_top down gives field 0 a second request a few lines on, which must come without a
   // repeat, because the late field has started since the first picture line was read.
+  // The run ends with a field request in flight when vin_clk stops (check_request_stop, below).
   task automatic run_fields();
     int          drops;
     int          repeats;
@@ -2403,6 +2404,7 @@ module castine_tb;
     expect_counter(REG_ELASTIC_UNDERRUN, 0, 0, "fields underrun in a field without a matching input field");
     expect_counter(REG_ELASTIC_OVERRUN, 0, 0, "fields");
     expect_counter(REG_INPUT_DROPPED, 0, 0, "fields words of the fields discarded without a request and for their parity");
+    check_request_stop();
   endtask
 
   // GENLOCK
@@ -2919,6 +2921,76 @@ module castine_tb;
     note($sformatf("shift: %0d core_clk cycles at 25 MHz", 20000));
   endtask
 
+  // REQUEST IN FLIGHT AT A VIN_CLK STOP
+  // With no input and run = 1, a field request is raised on every request line. The first after the
+  // reset, with FS_LEAD 6, gives the time from the EAV of the line before its request line to the
+  // rise of the pins. FS_LEAD 2 then moves the request line four lines on, which gives the same
+  // output field a second request there (interface specification, Where requests meet).
+  // vin_clk stops at the second rise before the one that would raise the pins (or the first, as the
+  // raster's phase to vin_clk falls), which leaves the request in the crossing or taken by the
+  // frame-store port, and runs again 3 us later. No pin may rise in the 20 us after that.
+  localparam realtime STOP_NS = 3000.0;
+  localparam realtime QUIET_NS = 20000.0;
+
+  task automatic check_request_stop();
+    realtime reference;
+    realtime lead_ns;
+    int      line;
+    int      pulses;
+    int      rises;
+    // The whole chip is reset again, with the output and DAC judged afresh once it has found its
+    // line structure, as after a core reset.
+    monitor_enable = 0;
+    spi_enable = 0;
+    resync_count++;
+    shadow_reset();
+    start_case("");
+    standard = 0;
+    write_register(REG_OUT_V, 32'h0001_00F3);
+    write_register(REG_STATUS_CLEAR, 32'h10);
+    write_register(REG_CONTROL, 32'h61);
+    ring_flush();
+    store_mode = 0;
+    default_policy = POLICY_BLACK;
+
+    line = request_line_of(0);
+    wait_line(line - 2);
+    @(u_vout.eav_total);
+    reference = $realtime;
+    while ({fs_drop, fs_repeat} !== 2'b11)
+      @(fs_drop or fs_repeat);
+    lead_ns = $realtime - reference;
+    note($sformatf("request_stop: the pins rose %0.1f ns after the EAV of line %0d", lead_ns, line - 1));
+
+    write_register(REG_CONTROL, 32'h21);
+    ring_flush();
+    line = request_line_of(0);
+    pulses = raised_requests + drop_pulses + repeat_pulses;
+    wait_line(line - 2);
+    @(u_vout.eav_total);
+    reference = $realtime;
+    while ($realtime < reference + lead_ns - 2.25 * vin_period_ns)
+      @(posedge vin_clk);
+    vin_running = 0;
+    note($sformatf("request_stop: vin_clk stopped %0.1f ns before the pins' rise on line %0d",
+                   reference + lead_ns - $realtime, line));
+    if (fs_drop !== 1'b0 || fs_repeat !== 1'b0 || raised_requests + drop_pulses + repeat_pulses != pulses)
+      fail("request_stop: the pins rose before vin_clk stopped, so the stop missed the request in flight");
+    #(STOP_NS);
+    vin_running = 1;
+    rises = 0;
+    while (real'(rises) * vin_period_ns < QUIET_NS) begin
+      @(posedge vin_clk);
+      rises++;
+      if (fs_drop !== 1'b0 || fs_repeat !== 1'b0) begin
+        fail($sformatf("request_stop: fs_drop %b and fs_repeat %b %0d vin_clk rises after vin_clk ran again, expected no request",
+                       fs_drop, fs_repeat, rises));
+        break;
+      end
+    end
+    expect_status_bit(STATUS_INPUT_LOST, 1, "request_stop after the stop");
+  endtask
+
   initial begin : main
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
