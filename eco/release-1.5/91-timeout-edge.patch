--- a/tb/castine_tb.sv	2026-12-23 00:57:07.899991566 +0000
+++ b/tb/castine_tb.sv	2026-12-23 00:57:07.904910547 +0000
@@ -840,6 +840,7 @@
   int      store_row = 0;            // paced slots started in this field
   longint  store_start_cycle = 0;
   longint  words_in_core_reset = 0;  // valid words, timing codes too
+  longint  word_cycle = 0;           // core cycle at which the last valid word was sampled
   logic    armed_compare = 0;
   logic    compare_any_field = 0;      // the other field is answered so that expect.hex holds for it
   int      other_skip = 0;
@@ -896,6 +897,7 @@
     end
     if (!core_rst_n && vin_rst_n)
       words_in_core_reset++;
+    word_cycle = core_cycles;
   endtask
 
   function automatic logic [9:0] flip_trs(input logic [9:0] xyz);
@@ -2390,7 +2392,8 @@
     repeats = repeat_pulses;
     build_flat_field(1, 6);
     send_field(0, 0);
-    wait_line(window_first(0) + 12);
+    check_idle_edge();
+    wait_line(window_first(0) + 18);
     if (drop_pulses - drops != 1 || repeat_pulses != repeats)
       fail($sformatf("fields: %0d drop and %0d repeat pulses for a field of the wrong parity, expected 1 and 0",
                      drop_pulses - drops, repeat_pulses - repeats));
@@ -2626,6 +2629,54 @@
     check_shift();
   endtask
 
+  // IDLE TIMEOUT EDGE
+  // Two more rows follow the open field's last row, each with its EAV sent a set number of core
+  // cycles after the last pixel before it reached the input port. That EAV lets the pixel before
+  // it enter the core, so the gap is the time between two entries, give or take the few cycles of
+  // the crossing. The first row comes inside the timeout and belongs to the field. The second
+  // comes after it, while the lines still due repeat the last row, so it ends the field there
+  // and counts one line overrun.
+  localparam int IDLE_INSIDE = 17984;
+  localparam int IDLE_OUTSIDE = 18016;
+
+  task automatic send_late_row(input int gap);
+    logic [9:0] code;
+    longint     previous;
+    previous = word_cycle;
+    @(negedge vin_clk);
+    while (core_cycles + 1 - previous < gap)
+      @(negedge vin_clk);
+
+    for (int h = 1; h >= 0; h--) begin
+      code = trs_code(1, 0, h[0]);
+      present_word({10'h3FF, 10'h3FF});
+      if (h == 1 && (word_cycle - previous < longint'(gap) - 2 || word_cycle - previous > longint'(gap) + 2))
+        fail($sformatf("fields: late row sent %0d core cycles after the last pixel, expected %0d", word_cycle - previous, gap));
+      @(negedge vin_clk);
+      present_word(20'h0);
+      @(negedge vin_clk);
+      present_word(20'h0);
+      @(negedge vin_clk);
+      present_word({code, code});
+      @(negedge vin_clk);
+    end
+    for (int x = 0; x < 720; x++) begin
+      present_word({FLAT_Y, (x % 2 == 0) ? FLAT_CB : FLAT_CR});
+      @(negedge vin_clk);
+    end
+    drive_idle();
+  endtask
+
+  task automatic check_idle_edge();
+    logic [31:0] overruns;
+    ring_read(REG_LINE_OVERRUN, overruns);
+    send_late_row(IDLE_INSIDE);
+    expect_counter(REG_LINE_OVERRUN, overruns[15:0], overruns[15:0], "fields row sent inside the idle timeout");
+    send_late_row(IDLE_OUTSIDE);
+    expect_counter(REG_LINE_OVERRUN, overruns[15:0] + 1, overruns[15:0] + 1,
+                   "fields row sent after the idle timeout while lines are still due");
+  endtask
+
   // Called at the start of a line, so the write is applied well before the next EAV, and the
   // request line is moved to the next line.
   task automatic check_second_request();
