diff -ruN -x __pycache__ a/tb/castine_tb.sv b/tb/castine_tb.sv
--- a/tb/castine_tb.sv	2026-12-21 14:00:02.762973334 +0000
+++ b/tb/castine_tb.sv	2026-12-21 17:22:59.373786118 +0000
@@ -239,8 +239,10 @@
       edges++;
       if (vin_edges_per_half != 0 && vin_running && edges % vin_edges_per_half == 0) begin
         vin_clk = !vin_clk;
-        if (vin_clk)
+        if (vin_clk) begin
           vin_cycles++;
+          sample_fs_pins();
+        end
       end
       if (!ring_own_timing && edges % 2 == 0)
         ring_clk = !ring_clk;
@@ -265,8 +267,10 @@
         else
           dithered_half(vin_period_ns / 2.0, balance);
         vin_clk = !vin_clk;
-        if (vin_clk)
+        if (vin_clk) begin
           vin_cycles++;
+          sample_fs_pins();
+        end
       end
     end
   end
@@ -640,7 +644,8 @@
   // The frame store takes a request at the first vin_clk rise that sees a pin high, so a pulse
   // that a reset cuts before that rise is no request. A stricter frame store, which takes a pulse
   // only when both pins hold the same values at two consecutive rises, is followed beside it
-  // (strict_requests).
+  // (strict_requests). Both read the pins at vin_clk rises only. With the layout's delays the two
+  // pins of one pulse change some tens of picoseconds apart, which no rise sees.
   int      raised_requests = 0;      // field-request pulses on the pins, taken or not
   int      field_requests = 0;       // field requests that the frame store took
   int      strict_requests = 0;
@@ -649,7 +654,7 @@
   int      request_field = 0;
   int      request_line = 0;
   logic [1:0] pulse_pins = 0;
-  int      pulse_length = 0;
+  int      pulse_length = 0;         // vin_clk rises that saw the pulse
   int      pulse_start_line = 0;
   logic    pulse_start_field = 0;
   realtime pulse_start_eav_age = 0;
@@ -678,10 +683,11 @@
     return (standard ? 1728.0 : 1716.0) * 1000.0 / 27.0;
   endfunction
 
-  // The pins are launched by vin_clk, so a pulse lasts the number of vin_clk edges between its
-  // rise and its fall.
-  longint  pulse_rise_cycle = 0;
+  // The pins are launched by vin_clk, so a pulse lasts the number of vin_clk rises that see it.
+  // A pulse starts at the first change of a pin from low and ends when both are low again.
+  logic [1:0] pulse_sampled = 0;      // pins at the first rise that saw the pulse
   longint  pulse_fall_cycle = -10;
+  realtime fs_low_ns = 0.0;           // time at which both pins last went low
 
   always @(fs_drop or fs_repeat) begin
     if (vin_judged)
@@ -695,16 +701,17 @@
       if (vin_cycles - pulse_fall_cycle < 2)
         fail("fs pulses separated by fewer than two idle cycles");
       pulse_pins = pins;
-      pulse_rise_cycle = vin_cycles;
+      pulse_length = 0;
       pulse_start_line = u_vout.current_line;
       pulse_start_field = u_vout.current_field;
       pulse_start_eav_age = $realtime - u_vout.eav_time;
-    end else if (pins != 0 && pins != pulse_pins) begin
-      fail($sformatf("fs_drop and fs_repeat changed apart inside a pulse (%b then %b)", pulse_pins, pins));
-      pulse_pins = pins;
-    end else if (pins == 0 && pulse_pins != 0) begin
-      pulse_length = int'(vin_cycles - pulse_rise_cycle);
+    end else if (pins != 0) begin
+      pulse_pins = pulse_pins | pins;
+    end else if (pulse_pins != 0) begin
+      fs_low_ns = $realtime;
       pulse_fall_cycle = vin_cycles;
+      if (pulse_length > 0)
+        pulse_pins = pulse_sampled;
       if (pulse_length != 2 && vin_rst_n && core_rst_n)
         fail($sformatf("fs pulse %b lasted %0d vin_clk cycles, expected 2", pulse_pins, pulse_length));
       if (pulse_pins == 2'b11 && pulse_length >= 2)
@@ -714,6 +721,36 @@
     end
   endtask
 
+  // Called by the clock process at each vin_clk rise, before anything that the rise launches
+  // changes the pins.
+  task automatic sample_fs_pins();
+    if (pulse_pins == 0)
+      return;
+    if (pulse_length == 0)
+      pulse_sampled = {fs_drop, fs_repeat};
+    else if ({fs_drop, fs_repeat} !== pulse_sampled)
+      fail($sformatf("fs_drop and fs_repeat changed apart inside a pulse (%b then %b)", pulse_sampled, {fs_drop, fs_repeat}));
+    pulse_length++;
+  endtask
+
+  // A reset clears the pins within FS_RESET_NS of its pin's fall. Called as the reset pin falls.
+  // It returns 1 ns later when the pins are low by then, so runs without delays keep their timing.
+  localparam realtime FS_RESET_NS = 9.0;
+
+  task automatic check_fs_reset(input string message);
+    realtime start;
+    logic    cut;
+    start = $realtime;
+    cut = (fs_drop !== 1'b0 || fs_repeat !== 1'b0);
+    #1.0;
+    for (int i = 0; i < int'((FS_RESET_NS - 1.0) * 2.0) && (fs_drop !== 1'b0 || fs_repeat !== 1'b0); i++)
+      #0.5;
+    if (fs_drop !== 1'b0 || fs_repeat !== 1'b0)
+      fail(message);
+    else if (cut)
+      note($sformatf("fs pins low %0.3f ns after the input reset", fs_low_ns - start));
+  endtask
+
   // The field request for field f is raised at the EAV that begins the line FS_LEAD lines before
   // the field's first picture line (window line out_top).
   function automatic int request_line_of(input logic f);
@@ -764,19 +801,30 @@
     endcase
   endtask
 
-  // The input reset falls in the vin_clk low phase after the given number of rises that see the
-  // next field-request pulse (0: before the frame store samples it, 1: between its two rises),
-  // and is held for 8 cycles.
+  // The input reset cuts the next field-request pulse and is held for 8 cycles. With rises = 0 it
+  // falls in the vin_clk low phase before the frame store samples the pulse. Otherwise it falls
+  // 1 ns after that many rises that see the pulse, so that it leads the next rise by more than
+  // FS_RESET_NS at the usual vin_clk periods. cut_lead_ns is the time from the reset to that rise.
+  realtime cut_lead_ns = 0.0;
+
   task automatic cut_next_request(input int rises);
+    realtime start;
     while (!({fs_drop, fs_repeat} == 2'b11))
       @(fs_drop or fs_repeat);
-    repeat (rises) @(posedge vin_clk);
-    @(negedge vin_clk);
+    if (rises == 0)
+      @(negedge vin_clk);
+    else
+      repeat (rises) @(posedge vin_clk);
     #1.0;
     vin_rst_n = 0;
-    #1.0;
-    if (fs_drop !== 1'b0 || fs_repeat !== 1'b0)
-      fail("fs pins not low at once in an input reset during a field request");
+    start = $realtime;
+    fork
+      check_fs_reset($sformatf("fs pins not low within %0.1f ns of an input reset during a field request", FS_RESET_NS));
+      begin
+        @(posedge vin_clk);
+        cut_lead_ns = $realtime - start;
+      end
+    join
     repeat (8) @(negedge vin_clk);
     #1.0;
     vin_rst_n = 1;
@@ -1618,9 +1666,7 @@
     #2.0;
     vin_rst_n = 0;
     reset_start = $realtime;
-    #1.0;
-    if (fs_drop !== 1'b0 || fs_repeat !== 1'b0)
-      fail("reset_vin: fs pins not low at once in the input reset");
+    check_fs_reset($sformatf("reset_vin: fs pins not low within %0.1f ns of the input reset", FS_RESET_NS));
     while ($realtime - reset_start < INPUT_RESET_NS - 50.0 * vin_period_ns)
       @(negedge vin_clk);
     fork
@@ -1659,7 +1705,8 @@
     cut_stray_rows();
 
     // The input reset falls again between the two rises that see the request for field 1. The
-    // frame store takes it and sends the field, while a strict frame store would see none.
+    // frame store takes it and sends the field. A strict frame store sees none when the reset
+    // leads the second rise by FS_RESET_NS or more, and either outcome is allowed otherwise.
     load_case("slope_f1");
     armed_compare = 1;
     raised = raised_requests;
@@ -1675,10 +1722,11 @@
     join
     expect_register(REG_COEF_DATA0, 32'hFFFF_FFFF, 32'h0F1E_2D3C, "reset_vin write across the second input reset");
     wait_compared(2, 300);
-    if (raised_requests != raised + 1 || strict_requests != strict)
-      fail($sformatf("reset_vin: %0d field requests raised and %0d taken by a strict frame store, expected 1 and 0",
-                     raised_requests - raised, strict_requests - strict));
-    note("reset_vin: input reset between the rises of the field request, taken by the frame store and not by a strict one");
+    if (raised_requests != raised + 1 || strict_requests - strict > int'(cut_lead_ns < FS_RESET_NS))
+      fail($sformatf("reset_vin: %0d field requests raised and %0d taken by a strict frame store, expected 1 and %s (reset %0.3f ns before the second rise)",
+                     raised_requests - raised, strict_requests - strict, (cut_lead_ns < FS_RESET_NS) ? "0 or 1" : "0", cut_lead_ns));
+    note($sformatf("reset_vin: input reset %0.3f ns before the second rise of the field request, taken by the frame store and %0s by a strict one",
+                   cut_lead_ns, (strict_requests != strict) ? "also" : "not"));
     expect_counter(REG_DROP_REQUESTS, 0, 0, "reset_vin drop requests");
     expect_counter(REG_REPEAT_REQUESTS, 0, 0, "reset_vin repeat requests");
     check_no_loss("reset_vin restart");
diff -ruN -x __pycache__ a/tests/extra/castine_extra_tb.sv b/tests/extra/castine_extra_tb.sv
--- a/tests/extra/castine_extra_tb.sv	2026-12-21 14:00:02.763800333 +0000
+++ b/tests/extra/castine_extra_tb.sv	2026-12-21 17:21:07.338966986 +0000
@@ -4,6 +4,7 @@
 
   // REGISTER MAP
   localparam logic [7:0] REG_CONTROL = 8'h01;
+  localparam logic [7:0] REG_H_OFFSET = 8'h03;
   localparam logic [7:0] REG_OUT_V = 8'h08;
   localparam logic [7:0] REG_STATUS = 8'h10;
   localparam logic [7:0] REG_FIFO_OVERFLOW = 8'h12;
@@ -138,9 +139,11 @@
 
   // CLOCKS
   // vin_clk and ring_clk toggle on every second core_clk edge (67.5 MHz), which costs the simulator
-  // no time steps of their own. vin_clk stops low while vin_running is 0.
+  // no time steps of their own. vin_clk stops low while vin_running is 0. With vin_full set, vin_clk
+  // runs at the core clock's period on edges of its own, 0.734 ns after core_clk's.
   real     core_half_ns = 3.7035;
   logic    vin_running = 1;
+  logic    vin_full = 0;
   longint  vin_cycles = 0;
   realtime vin_rise_time = 0;
   logic    poll_tick = 0;
@@ -158,7 +161,7 @@
       edges++;
       if (edges % 2 == 0) begin
         ring_clk = !ring_clk;
-        if (vin_running || vin_clk) begin
+        if (!vin_full && (vin_running || vin_clk)) begin
           vin_clk = !vin_clk;
           if (vin_clk) begin
             vin_cycles++;
@@ -171,6 +174,21 @@
     end
   end
 
+  initial begin : full_rate_clock
+    #1.234;
+    wait (vin_full);
+    forever begin
+      #3.7035;
+      if (vin_running || vin_clk) begin
+        vin_clk = !vin_clk;
+        if (vin_clk) begin
+          vin_cycles++;
+          vin_rise_time = $realtime;
+        end
+      end
+    end
+  end
+
   task automatic wait_ns(input realtime delay);
     realtime finish;
     finish = $realtime + delay;
@@ -373,6 +391,7 @@
   int      field_requests = 0;
   int      request_field = 0;
   int      request_lines [0:7];
+  realtime request_times [0:7];
   int      drop_pulses = 0;
   int      repeat_pulses = 0;
   logic [1:0] pulse_pins = 0;
@@ -442,8 +461,10 @@
           fail($sformatf("field request on line %0d, expected line %0d or %0d", line, request_line(0), request_line(1)));
         if (age > 1000.0)
           fail($sformatf("field request %0.0f ns after the EAV of line %0d", age, line));
-        if (field_requests < 8)
+        if (field_requests < 8) begin
           request_lines[field_requests] = line;
+          request_times[field_requests] = $realtime;
+        end
         field_requests++;
         note($sformatf("field request for field %0d on line %0d", request_field, line));
       end
@@ -460,8 +481,9 @@
 
   // FRAME STORE
   // Each request is answered with the input field for the requested output field, paced in slots
-  // of P input cycles. At word pause_word of field pause_field the store drives no word for 16
-  // cycles and waits until pause_hold is released.
+  // of P input cycles, or with a word on every vin_clk edge and its rows back to back. At word
+  // pause_word of field pause_field the store drives no word for 16 cycles and waits until
+  // pause_hold is released.
   logic   store_answers = 1;
   logic   store_busy = 0;
   int     store_slot = 0;
@@ -472,11 +494,13 @@
   logic   pause_hold = 0;
   int     stop_word [0:1] = '{-1, -1};
   int     word_gap = 0;
+  logic   back_to_back = 0;
   int     long_gap_every = 0;
   int     long_gap = 0;
   logic [7:0] late_requests = 0;
   realtime late_ns = 0;
   realtime slot_time [0:1][0:63];         // when the store began each slot of each field
+  realtime last_slot_time [0:1] = '{0.0, 0.0};
   logic   late_parity = 0;
   logic   stray_after_stop = 0;
   int     lead_row_pixels [0:1] = '{-1, -1};  // a short row sent ahead of row 0, in its slot
@@ -517,13 +541,16 @@
         target = start + longint'(store_slot) * pacing();
         if (word_gap > 0 && vin_cycles > target)
           fail($sformatf("slot %0d of field %0d starts %0d vin_clk cycles late", store_slot, f, vin_cycles - target));
-        drive_idle();
-        while (vin_cycles + 24 < target)
-          @(posedge poll_tick);
-        while (vin_cycles < target)
-          @(posedge vin_clk);
+        if (!back_to_back) begin
+          drive_idle();
+          while (vin_cycles + 24 < target)
+            @(posedge poll_tick);
+          while (vin_cycles < target)
+            @(posedge vin_clk);
+        end
         if (store_slot < 64)
           slot_time[f][store_slot] = $realtime;
+        last_slot_time[f] = $realtime;
         store_slot++;
         if (store_slot == 2 && lead_row_pixels[f] >= 0)
           send_lead_row(input_words[base + i + 3][18], lead_row_pixels[f]);
@@ -615,6 +642,8 @@
   int      free_good [0:1][0:MAX_EXPECT_LINES - 1];     // words from the start equal to the case's line
   logic [9:0] free_words [0:1][0:MAX_EXPECT_LINES - 1][0:1439];
   int      repeat_from [0:1] = '{-1, -1};
+  logic    tail_free = 0;                          // picture lines below the compared ones not judged
+  int      tail_seen [0:1] = '{0, 0};
 
   function automatic logic [9:0] black_word(input int k);
     return (k % 2 == 0) ? 10'h200 : 10'h040;
@@ -622,7 +651,7 @@
 
   function automatic logic line_is_black();
     for (int k = 0; k < 1440; k++) begin
-      if (u_vout.line_words[k] != black_word(k))
+      if (u_vout.line_words[k] !== black_word(k))
         return 0;
     end
     return 1;
@@ -635,7 +664,7 @@
   // Words from the start that equal the case
   function automatic int matching_words(input int f, input int w);
     for (int k = 0; k < 1440; k++) begin
-      if (u_vout.line_words[k] != expect_words[expect_index(f, w, k)])
+      if (u_vout.line_words[k] !== expect_words[expect_index(f, w, k)])
         return k;
     end
     return 1440;
@@ -650,7 +679,7 @@
 
   function automatic logic black_from(input int first);
     for (int k = first; k < 1440; k++) begin
-      if (u_vout.line_words[k] != black_word(k))
+      if (u_vout.line_words[k] !== black_word(k))
         return 0;
     end
     return 1;
@@ -692,6 +721,8 @@
       off_lines++;
       if (!black)
         fail($sformatf("field %0d window line %0d (line %0d) carries picture while none is due", f, w, line));
+    end else if (w >= window_lines && tail_free && !black_field[f] && w < out_top + out_lines) begin
+      tail_seen[f]++;
     end else if (w >= window_lines) begin
       black_checked[f]++;
       if (!black)
@@ -1020,6 +1051,124 @@
     expect_status(PICTURE_RUNNING, 1, "stream_stop_row");
   endtask
 
+  // INPUT RESET WHILE A FOUND LINE IS SHOWN
+  // As stream_stop_row, but the field for output field 0 is answered 0.8 lines late, so that
+  // lines 0 to 2 are whole when read and line 3 is found with only its first words written.
+  // vin_rst_n is pulsed 3 us after line 3's first active word has left the pins, well before the
+  // idle timeout could close the field. Line 3 is abandoned while it is shown, and lines 4 to 7
+  // are missing: each repeats the line above as shown, or is black where a word is no longer in
+  // the buffer, and each counts exactly one underrun. Line 3's slot is released with it, so its
+  // repeat may be black throughout. Field 1 is shown whole.
+  localparam real SHOWN_LATE_LINES = 0.8;
+  localparam realtime SHOWN_RESET_NS = 3000.0;
+
+  task automatic run_vin_reset_shown();
+    string       what;
+    int          stop_row;
+    int          picture_first;
+    int          picture_last;
+    int          w;
+    int          same;
+    int          blacked;
+    realtime     stop_ns;
+    realtime     first_read;
+    logic [31:0] data;
+    what = "vin_reset_shown";
+    load_case("field_edges");
+    stop_row = picture_row(0, STOP_LINE) + 2;
+    stop_word[0] = slot_start(0, stop_row + 1) + 8 + STOP_ROW_PIXELS;
+    late_requests = 8'b001;
+    late_ns = SHOWN_LATE_LINES * line_ns();
+    free_field[0] = 1;
+    start_up();
+    send_stray_field(!params[5][0], slot_start(1, 2) - slot_start(1, 1) - 8, 1);
+    wait_ns(10000.0);
+    expect_status(INPUT_LOST, 0, {what, " after the field sent before any request"});
+    while (!store_busy)
+      @(posedge poll_tick);
+    while (store_busy)
+      @(posedge poll_tick);
+    stop_ns = $realtime;
+    note($sformatf("%s: stream stopped %0d pixels into row %0d", what, STOP_ROW_PIXELS, stop_row));
+
+    // Reset inside line 3
+    wait_line(window_first(0) + out_top + STOP_LINE);
+    first_read = u_vout.eav_time + real'(u_vout.words_per_line() - 1440) * WORD_NS;
+    wait_ns(first_read + SHOWN_RESET_NS - $realtime);
+    if ($realtime > stop_ns + IDLE_CLOSE_NS)
+      fail($sformatf("%s: vin_rst_n falls after the idle close, so the case was not reached", what));
+    vin_rst_n = 0;
+    repeat (20) @(posedge vin_clk);
+    #2.3;
+    vin_rst_n = 1;
+    note($sformatf("%s: vin_rst_n pulsed %0.0f ns after picture line %0d began and %0.0f ns after the stop", what,
+                   $realtime - first_read, STOP_LINE, $realtime - stop_ns));
+    wait_compared(1, 600);
+    wait_lines(2);
+
+    // Picture words of the window line
+    picture_first = 2 * out_left;
+    picture_last = 2 * (out_left + out_width) - 1;
+    for (int i = 0; i < window_lines - out_top; i++) begin
+      w = out_top + i;
+      if (free_first_word[0][w] == 0.0) begin
+        fail($sformatf("%s: field 0 window line %0d was not seen", what, w));
+        continue;
+      end
+      if (i >= out_lines) begin
+        if (!free_black[0][w])
+          fail($sformatf("%s: field 0 window line %0d below the picture is not black", what, w));
+        continue;
+      end
+      same = picture_first;
+      blacked = 0;
+      if (i > 0) begin
+        while (same <= picture_last && free_words[0][w][same] == free_words[0][w - 1][same])
+          same++;
+        for (int k = picture_first; k <= picture_last; k++) begin
+          if (free_words[0][w][k] != free_words[0][w - 1][k] && free_words[0][w][k] != black_word(k))
+            blacked = -1;
+          else if (free_words[0][w][k] != free_words[0][w - 1][k] && blacked >= 0)
+            blacked++;
+        end
+      end
+      note($sformatf("%s: picture line %0d read %0.0f ns after the stop, %s, the case to word %0d, the line above to word %0d",
+                     what, i, free_first_word[0][w] - stop_ns, free_black[0][w] ? "black" : "not black", free_good[0][w],
+                     same));
+      if (i < STOP_LINE && free_good[0][w] != 1440)
+        fail($sformatf("%s: picture line %0d, whole before it was read, differs from the case at word %0d", what, i,
+                       free_good[0][w]));
+      if (i == STOP_LINE && free_good[0][w] <= picture_first)
+        fail($sformatf("%s: picture line %0d, read after its first words were written, differs from the case at its first picture word",
+                       what, i));
+      if (i > STOP_LINE) begin
+        if (blacked < 0)
+          fail($sformatf("%s: missing picture line %0d does not repeat line %0d as shown: word %0d is %03h, shown %03h",
+                         what, i, i - 1, same, free_words[0][w][same], free_words[0][w - 1][same]));
+        else if (blacked > 0)
+          note($sformatf("%s: the repeat of line %0d is black from word %0d, %0d picture words in all", what, i - 1,
+                         same, blacked));
+      end
+    end
+
+    if (window_seen[0] != 243 || black_checked[0] != 243 - window_lines)
+      fail($sformatf("%s: %0d window lines of field 0 seen, %0d checked black", what, window_seen[0], black_checked[0]));
+    check_requests(2);
+    expect_counter(REG_FIFO_OVERFLOW, 0, what);
+    expect_counter(REG_ELASTIC_OVERRUN, 0, what);
+    expect_counter(REG_DROP_REQUESTS, 0, what);
+    expect_counter(REG_REPEAT_REQUESTS, 0, what);
+    expect_counter(REG_INPUT_DROPPED, 0, what);
+    ring_read(REG_ELASTIC_UNDERRUN, data);
+    note($sformatf("%s: ELASTIC_UNDERRUN %0d for %0d missing picture lines", what, data[15:0], out_lines - STOP_LINE - 1));
+    if (int'(data[15:0]) != out_lines - STOP_LINE - 1)
+      fail($sformatf("%s: ELASTIC_UNDERRUN reads %0d, expected %0d", what, data[15:0], out_lines - STOP_LINE - 1));
+    ring_read(REG_LINE_OVERRUN, data);
+    note($sformatf("%s: LINE_OVERRUN %0d", what, data[15:0]));
+    expect_status(INPUT_LOST, 0, what);
+    expect_status(PICTURE_RUNNING, 1, what);
+  endtask
+
   // SPARSE WORDS
   // Every word comes on one vin_clk edge in six, and every eleventh is followed by 37 edges
   // without a word, so that the input port's core side is woken by the fourth word, by a line end
@@ -1079,12 +1228,7 @@
     fail("shut_sections: BIST not done within 4 ms");
   endtask
 
-  task automatic run_shut_sections();
-    logic [31:0] status;
-    int          reload_count;
-    int          bank_writes;
-    int          first_field;
-    int          target;
+  task automatic load_reload(output int reload_count, output int bank_writes);
     load_case("shut_sections");
     foreach (reload_words[i])
       reload_words[i] = 32'hFFFF_FFFF;
@@ -1095,6 +1239,15 @@
     bank_writes = int'(params[8]);
     if (reload_count <= bank_writes || params[9] == 32'hFFFF_FFFF)
       fail("case shut_sections has no reload");
+  endtask
+
+  task automatic run_shut_sections();
+    logic [31:0] status;
+    int          reload_count;
+    int          bank_writes;
+    int          first_field;
+    int          target;
+    load_reload(reload_count, bank_writes);
     picture_on = 0;
     start_up();
 
@@ -1166,6 +1319,91 @@
     expect_counter(REG_ELASTIC_UNDERRUN, 0, "shut_sections after the regain");
   endtask
 
+  // BIST RUN THAT ENDS WITH RUN SET
+  // BIST starts with the picture not running, and CONTROL.run is set while it is under way. The
+  // two fields that the store sends on the first requests after it regain the input and are
+  // written while the coefficients are invalid, so they are not shown, and their picture lines
+  // beyond the four slots count no overrun and raise no drop. The second coefficient set of the
+  // case is written after the second field has ended, and the field of the next request is
+  // shown with it from its first window line.
+  task automatic run_bist_late_reload();
+    string       what;
+    logic [31:0] status;
+    int          reload_count;
+    int          bank_writes;
+    int          first_field;
+    int          target;
+    what = "bist_late_reload";
+    watchdog_ns = 60.0e6;
+    load_reload(reload_count, bank_writes);
+    picture_on = 0;
+    start_up();
+
+    // BIST
+    ring_write(REG_BIST_CONTROL, 1);
+    expect_status(BIST_BUSY, 1, {what, " after the BIST start"});
+    ring_write(REG_CONTROL, params[9]);
+    wait_bist();
+    ring_read(REG_STATUS, status);
+    if (status[BIST_BUSY] || status[BIST_FAIL] || !status[COEF_INVALID] || !status[BIST_DONE])
+      fail($sformatf("%s: STATUS %08h after BIST, expected bist_busy 0, bist_fail 0, coef_invalid 1, bist_done 1", what,
+                     status));
+    if (field_requests != 0)
+      fail($sformatf("%s: %0d field requests during BIST", what, field_requests));
+    note($sformatf("%s: BIST done, STATUS %08h", what, status));
+
+    // Two fields with invalid coefficients
+    target = u_vout.eav_total + 600;
+    while (field_requests < 2 && u_vout.eav_total < target)
+      @(posedge poll_tick);
+    while (!store_busy && u_vout.eav_total < target)
+      @(posedge poll_tick);
+    while (store_busy)
+      @(posedge poll_tick);
+    wait_ns(10000.0);
+    if (field_requests != 2)
+      fail($sformatf("%s: %0d field requests after BIST before the reload, expected 2", what, field_requests));
+    ring_read(REG_STATUS, status);
+    if (status[INPUT_LOST] || status[PICTURE_RUNNING] || !status[COEF_INVALID])
+      fail($sformatf("%s: STATUS %08h after two fields, expected input_lost 0, picture_running 0, coef_invalid 1",
+                     what, status));
+    expect_counter(REG_ELASTIC_OVERRUN, 0, {what, " before the reload"});
+    expect_counter(REG_DROP_REQUESTS, 0, {what, " before the reload"});
+
+    // Reload
+    for (int i = 0; i < reload_count; i++)
+      ring_write(reload_words[2 * i][7:0], reload_words[2 * i + 1]);
+    ring_read(REG_STATUS, status);
+    if (status[COEF_INVALID] || status[COEF_BUSY] || status[PICTURE_RUNNING])
+      fail($sformatf("%s: STATUS %08h after the reload, expected coef_invalid, coef_busy and picture_running 0", what,
+                     status));
+    if (field_requests != 2)
+      fail($sformatf("%s: the reload ended after the next field request", what));
+
+    // First field after the reload
+    target = u_vout.eav_total + 600;
+    while (field_requests < 3 && u_vout.eav_total < target)
+      @(posedge poll_tick);
+    picture_on = 1;
+    first_field = request_field;
+    note($sformatf("%s: field request for field %0d after the reload, %0d window lines checked black before it", what,
+                   first_field, off_lines));
+    if (off_lines < 2 * 243)
+      fail($sformatf("%s: only %0d window lines checked black before the reload", what, off_lines));
+    wait_compared(first_field, 300);
+    wait_lines(2);
+    note($sformatf("%s: %0d window lines of field %0d compared", what, compared[first_field], first_field));
+    if (field_requests != 3 || drop_pulses != 0 || repeat_pulses != 0)
+      fail($sformatf("%s: %0d field requests, %0d drop and %0d repeat pulses, expected 3, 0 and 0", what,
+                     field_requests, drop_pulses, repeat_pulses));
+    ring_read(REG_STATUS, status);
+    if (status[INPUT_LOST] || !status[PICTURE_RUNNING] || status[COEF_INVALID] || status[BIST_FAIL] || !status[BIST_DONE])
+      fail($sformatf("%s: STATUS %08h after the first field shown", what, status));
+    check_no_loss(what);
+    expect_counter(REG_INPUT_DROPPED, 0, what);
+    expect_counter(REG_ELASTIC_UNDERRUN, 0, what);
+  endtask
+
   // PICTURE LINES OF A CUT FIELD
   // Picture line i reads rows n_i - 1 to n_i + 2, and is made once row n_i + 2 is complete. The cut
   // row is the first row past the third line's rows that no line ends on, so that only whole rows
@@ -1453,6 +1691,297 @@
     expect_status(PICTURE_RUNNING, 1, "first_row");
   endtask
 
+  // LAST OUTPUT PIXEL NEAR THE LINE END
+  // The rows come back to back with a word on every vin_clk edge at the core clock's period, as in
+  // the rate run, so only their EAV and SAV lie between them. At an H_OFFSET of 28.0 or 29.0 the
+  // last output pixel's edge repeat takes two chroma pairs beyond the line and at 30.0 three, and
+  // it must end within those 8 words. Field 0 is compared whole.
+  task automatic run_line_end(input int offset);
+    vin_full = 1;
+    back_to_back = 1;
+    load_case($sformatf("line_end_%0d", offset));
+    start_up();
+    wait_compared(0, 300);
+    wait_lines(2);
+    note($sformatf("line_end: H_OFFSET %0d, %0d window lines of field 0 compared", offset, compared[0]));
+    check_requests(1);
+    check_no_loss("line_end");
+    expect_counter(REG_INPUT_DROPPED, 0, "line_end");
+    expect_counter(REG_ELASTIC_UNDERRUN, 0, "line_end");
+    expect_status(INPUT_LOST, 0, "line_end");
+    expect_status(PICTURE_RUNNING, 1, "line_end");
+  endtask
+
+  // CORE RESET ALONE
+  // The raster restarts at the release, so the output checks and the request follower pause
+  // through the reset.
+  task automatic core_reset_alone(input realtime hold_ns);
+    judging = 0;
+    core_rst_n = 0;
+    wait_ns(hold_ns);
+    core_rst_n = 1;
+    previous_op = OP_NONE;
+    repeat (8) @(posedge ring_clk);
+    judging = 1;
+  endtask
+
+  // FIRST FIELD AFTER AN INPUT LOSS OR A CORE RESET, STARTED LATE
+  // A field sent before the first request regains the input. vin_clk then stops for 3 us, or
+  // core_rst_n alone is pulsed and the setup written again, so that the input is lost once more.
+  // The first request is answered three lines late with a field of the matching parity, which is
+  // the first field start since the loss. Field 0 stays black to the end of its window, with no
+  // underrun since no picture line of it is shown, and field 1 is shown whole from its first window
+  // line. No drop, repeat or overrun is raised.
+  task automatic run_late_first(input logic core_reset, input string what = "", input string name = "field_edges",
+                                input real late_lines = 3.0);
+    realtime first_read;
+    if (what == "")
+      what = core_reset ? "late_after_core_reset" : "late_after_loss";
+    load_case(name);
+    late_requests = 8'b001;
+    late_ns = late_lines * line_ns();
+    late_parity = 0;
+    black_field[0] = 1;
+    tail_free = 1;
+    start_up();
+
+    // Regain
+    send_stray_field(!params[5][0], slot_start(1, 2) - slot_start(1, 1) - 8, 1);
+    wait_ns(10000.0);
+    expect_status(INPUT_LOST, 0, {what, " after the field sent before any request"});
+
+    // Loss
+    if (core_reset) begin
+      core_reset_alone(2000.0);
+      expect_status(INPUT_LOST, 1, {what, " after the core reset"});
+      for (int i = 0; i < setup_count; i++)
+        ring_write(setup_words[2 * i][7:0], setup_words[2 * i + 1]);
+      while (!u_vout.anchored)
+        @(posedge poll_tick);
+    end else begin
+      vin_running = 0;
+      while (vin_clk)
+        @(posedge core_clk);
+      wait_ns(3000.0);
+      vin_running = 1;
+      wait_ns(1000.0);
+    end
+    expect_status(INPUT_LOST, 1, {what, " before the first field request"});
+    if (field_requests != 0)
+      fail($sformatf("%s: the first field request came before the input was lost", what));
+
+    // Late field
+    wait_line(window_first(0) + out_top);
+    first_read = u_vout.eav_time + real'(u_vout.words_per_line() - 1440) * WORD_NS;
+    while (!(store_busy && store_slot >= 2))
+      @(posedge poll_tick);
+    note($sformatf("%s: row 0 sent %0.0f ns after the first picture line began", what, $realtime - first_read));
+    if ($realtime < first_read)
+      fail($sformatf("%s: the field started before its first picture line", what));
+    wait_ns(10000.0);
+    expect_status(INPUT_LOST, 0, {what, " after the late field start"});
+    expect_status(PICTURE_RUNNING, 0, {what, " after the late field start"});
+    wait_line(window_first(1) - 2);
+    expect_status(PICTURE_RUNNING, 0, {what, " before field 1's first window line"});
+
+    // Next field
+    wait_compared(1, 600);
+    wait_lines(2);
+    if (window_seen[0] != 243 || black_checked[0] != 243)
+      fail($sformatf("%s: %0d window lines of field 0 seen, %0d checked black", what, window_seen[0], black_checked[0]));
+    note($sformatf("%s: %0d window lines of field 0 black, %0d of field 1 compared", what, black_checked[0], compared[1]));
+    if (out_lines > window_lines)
+      note($sformatf("%s: %0d picture lines of field 1 below the compared ones seen, not judged", what, tail_seen[1]));
+    if (field_requests != 2 || drop_pulses != 0 || repeat_pulses != 0)
+      fail($sformatf("%s: %0d field requests, %0d drop and %0d repeat pulses, expected 2, 0 and 0",
+                     what, field_requests, drop_pulses, repeat_pulses));
+    check_no_loss(what);
+    expect_counter(REG_INPUT_DROPPED, 0, what);
+    expect_counter(REG_ELASTIC_UNDERRUN, 0, what);
+    expect_status(INPUT_LOST, 0, what);
+    expect_status(PICTURE_RUNNING, 1, what);
+  endtask
+
+  // FULL-HEIGHT FIRST FIELD AFTER A CORE RESET, ABOUT 20 LINES LATE
+  // As late_after_core_reset, with all 243 picture lines of the window in both fields and the
+  // first request answered 19.5 lines late. The late field then ends after the request for field
+  // 1, so its last picture lines are written in field 1's time, and none of them may count an
+  // overrun or raise a drop. The store sends field 1 after the late field's closing slot, within
+  // the 40 us that the interface allows. The first 10 window lines of field 1 are compared.
+  localparam real FULL_LATE_LINES = 19.5;
+  localparam realtime FIELD_LATENCY_NS = 40000.0;
+
+  task automatic run_late_after_reset_20();
+    string what;
+    what = "late_after_reset_20";
+    fork
+      run_late_first(1, what, "late_full", FULL_LATE_LINES);
+      begin
+        while (last_slot_time[1] == 0.0)
+          @(posedge poll_tick);
+        note($sformatf("%s: field 0 closed %0.0f ns and field 1 began %0.0f ns after the request for field 1", what,
+                       last_slot_time[0] - request_times[1], slot_time[1][0] - request_times[1]));
+        if (last_slot_time[0] < request_times[1])
+          fail($sformatf("%s: field 0 closed before the request for field 1, so the case was not reached", what));
+        if (slot_time[1][0] - request_times[1] > FIELD_LATENCY_NS)
+          fail($sformatf("%s: field 1 began %0.0f ns after its request", what, slot_time[1][0] - request_times[1]));
+      end
+    join
+  endtask
+
+  // CORE RESET AT THE DROPPED-WORD HAND-OVER
+  // Words presented in a first core reset are counted on the vin_clk side and handed on at the
+  // first timing code after the release, two vin_clk rises after the rise that takes the XYZ word
+  // of its EAV. A second core reset falls at one of eight offsets, an eighth of a period apart,
+  // from half a period before that hand-over rise. Its own words must be counted after its
+  // release within 3 words, and the words of the first reset, which it clears, must not. One round
+  // without the second reset checks the first count. The simulation has no delays, so at offset 0
+  // the order of events decides the race.
+  localparam int FIRST_RESET_WORDS = 40;
+  localparam int SECOND_RESET_WORDS = 16;
+
+  task automatic present_words(input int count);
+    for (int i = 0; i < count; i++)
+      present({10'(16 + $urandom_range(900)), 10'(16 + $urandom_range(900))}, 0);
+    drive_idle();
+  endtask
+
+  task automatic present_eav();
+    for (int k = 0; k < 4; k++)
+      present(trs_word(k, 0, 1, 1), 0);
+    drive_idle();
+  endtask
+
+  task automatic held_words(input int count);
+    core_rst_n = 0;
+    repeat (4) @(posedge vin_clk);
+    present_words(count);
+    repeat (4) @(posedge vin_clk);
+    core_rst_n = 1;
+    previous_op = OP_NONE;
+    repeat (8) @(posedge vin_clk);
+  endtask
+
+  task automatic expect_dropped(input int words, input string what);
+    logic [31:0] data;
+    wait_ns(3000.0);
+    ring_read(REG_INPUT_DROPPED, data);
+    note($sformatf("%s: INPUT_DROPPED %0d, %0d words presented in the reset", what, data[15:0], words));
+    if (int'(data[15:0]) < words - 3 || int'(data[15:0]) > words + 3)
+      fail($sformatf("%s: INPUT_DROPPED reads %0d, expected %0d to %0d", what, data[15:0], words - 3, words + 3));
+  endtask
+
+  task automatic run_core_reset_dropped();
+    realtime period;
+    start_up();
+    judging = 0;
+    @(posedge vin_clk);
+    period = $realtime;
+    @(posedge vin_clk);
+    period = $realtime - period;
+
+    held_words(FIRST_RESET_WORDS);
+    present_eav();
+    expect_dropped(FIRST_RESET_WORDS, "core_reset_dropped without a second reset");
+    for (int k = 0; k < 8; k++) begin
+      string what;
+      what = $sformatf("core_reset_dropped at %0.3f ns from the hand-over", real'(k - 4) * period / 8.0);
+      held_words(FIRST_RESET_WORDS);
+      present_eav();
+      @(posedge vin_clk);
+      #(real'(k + 4) * period / 8.0);
+      held_words(SECOND_RESET_WORDS);
+      present_eav();
+      expect_dropped(SECOND_RESET_WORDS, what);
+    end
+  endtask
+
+  // CORE RESET AT A RING REPLY
+  // Between frames ring_dout shows the first bit of the response being prepared, which falls from
+  // the refused status to the done status at the ring_clk rise that loads a write's reply. A first
+  // write finds that rise, counted from the frame's end. core_rst_n then falls at one of eight
+  // offsets, an eighth of a period apart, from half a period before it, and the next frame must
+  // shift out the whole reply (done, the address and the data written) or the refused one (the
+  // address and 0). A write and a read after each release must be done. As for the dropped
+  // words, event order decides the race at offset 0.
+  localparam logic [31:0] REPLY_DATA = 32'h00A5_C3E1;
+
+  task automatic ring_shift(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
+                            output logic [47:0] response);
+    logic [47:0] command;
+    command = {op, 6'd0, address, data};
+    @(negedge ring_clk);
+    ring_frame = 1;
+    for (int i = 0; i < 48; i++) begin
+      ring_din = command[47 - i];
+      @(negedge ring_clk);
+      response[47 - i] = ring_dout;
+    end
+    ring_frame = 0;
+    ring_din = 0;
+  endtask
+
+  task automatic run_core_reset_reply();
+    logic [47:0] response;
+    logic [47:0] whole;
+    logic [47:0] refused;
+    logic [31:0] value;
+    logic        refused_seen;
+    int          reply_rise;
+    realtime     period;
+    whole = {2'b01, 6'd0, REG_H_OFFSET, REPLY_DATA};
+    refused = {2'b10, 6'd0, REG_H_OFFSET, 32'd0};
+    start_up();
+    judging = 0;
+    @(posedge ring_clk);
+    period = $realtime;
+    @(posedge ring_clk);
+    period = $realtime - period;
+
+    // Reply rise
+    ring_shift(OP_WRITE, REG_H_OFFSET, REPLY_DATA, response);
+    reply_rise = 0;
+    refused_seen = 0;
+    for (int rise = 1; rise <= 64 && reply_rise == 0; rise++) begin
+      @(posedge ring_clk);
+      #1.0;
+      if (ring_dout === 1'b1)
+        refused_seen = 1;
+      else if (refused_seen && ring_dout === 1'b0)
+        reply_rise = rise;
+    end
+    if (reply_rise == 0)
+      fail("core_reset_reply: ring_dout did not fall from the refused to the done status after a write");
+    repeat (16) @(negedge ring_clk);
+    ring_shift(OP_NONE, 0, 0, response);
+    repeat (16) @(negedge ring_clk);
+    if (response != whole)
+      fail($sformatf("core_reset_reply: write answered %012h without a reset, expected %012h", response, whole));
+    note($sformatf("core_reset_reply: the reply loads at the ring_clk rise %0d after the frame", reply_rise));
+
+    for (int k = 0; k < 8 && reply_rise > 0; k++) begin
+      string what;
+      what = $sformatf("core_reset_reply at %0.3f ns from the reply", real'(k - 4) * period / 8.0);
+      ring_shift(OP_WRITE, REG_H_OFFSET, REPLY_DATA, response);
+      repeat (reply_rise - 1) @(posedge ring_clk);
+      #(real'(k + 4) * period / 8.0);
+      core_rst_n = 0;
+      repeat (16) @(negedge ring_clk);
+      ring_shift(OP_NONE, 0, 0, response);
+      note($sformatf("%s: answered %012h", what, response));
+      if (response != whole && response != refused)
+        fail($sformatf("%s: answered %012h, expected %012h or %012h", what, response, whole, refused));
+      repeat (16) @(negedge ring_clk);
+      core_rst_n = 1;
+      previous_op = OP_NONE;
+      repeat (8) @(negedge ring_clk);
+      ring_write(REG_H_OFFSET, 32'h0012_3456 + k);
+      ring_read(REG_H_OFFSET, value);
+      if (value != 32'h0012_3456 + k)
+        fail($sformatf("%s: H_OFFSET reads %08h after the release, written %08h", what, value, 32'h0012_3456 + k));
+    end
+  endtask
+
   // REFERENCE EDGES
   // The bench drives the ADC samples. Sample index 0 of line N is taken at the adc_clk edge 28.5
   // words after the vout_clk edge that samples the XYZ word of the EAV beginning line N. Each
@@ -1551,6 +2080,7 @@
 
   initial begin : main
     real period_ns;
+    int  offset;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
     if ($value$plusargs("period_ns=%f", period_ns) && period_ns != 7.407)
@@ -1563,6 +2093,7 @@
       "stream_stop_3": run_stream_stop(3);
       "sparse_words": run_sparse_words();
       "shut_sections": run_shut_sections();
+      "bist_late_reload": run_bist_late_reload();
       "field_cut": run_field_cut();
       "vin_reset": run_vin_reset();
       "late_field": run_late_field();
@@ -1570,10 +2101,21 @@
       "ref_edges": run_ref_edges();
       "stream_stop_row": run_stream_stop_row(0);
       "stream_stop_next_row": run_stream_stop_row(1);
+      "vin_reset_shown": run_vin_reset_shown();
       "first_row": run_first_row(-1);
       "first_row_2": run_first_row(2);
       "first_row_12": run_first_row(12);
-      default:       fail($sformatf("unknown run %s", test_name));
+      "late_after_loss": run_late_first(0);
+      "late_after_core_reset": run_late_first(1);
+      "late_after_reset_20": run_late_after_reset_20();
+      "core_reset_dropped": run_core_reset_dropped();
+      "core_reset_reply": run_core_reset_reply();
+      default: begin
+        if ($sscanf(test_name, "line_end_%d", offset) == 1)
+          run_line_end(offset);
+        else
+          fail($sformatf("unknown run %s", test_name));
+      end
     endcase
     finish_run();
   end
diff -ruN -x __pycache__ a/tests/extra/make_late_full_case.py b/tests/extra/make_late_full_case.py
--- a/tests/extra/make_late_full_case.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/extra/make_late_full_case.py	2026-12-21 17:21:07.340049654 +0000
@@ -0,0 +1,38 @@
+#!/usr/bin/env python3
+"""The extra bench's late_full case, both fields of 1080i/59.94 to 525 at full height in short rows."""
+
+import argparse
+import os
+import sys
+
+sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
+import castine_model as model  # noqa: E402
+import make_field_cases  # noqa: E402
+
+# Every row of both fields is sent, so the last picture line of the window is written a whole
+# field after the first. Rows of 24 pixels keep a field within the bench's word store, and only
+# the first window lines are held for the comparison.
+PIXELS = 24
+COMPARED_LINES = 10
+
+
+def case_late_full(taps):
+    regs = make_field_cases.hd_small(PIXELS, 10, model.SD525.window_height(), 0)
+    rows = [make_field_cases.last_row(regs, f) + 1 for f in (0, 1)]
+    return make_field_cases.FieldCase("late_full", regs, PIXELS, rows, COMPARED_LINES, 2107)
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--out", default="tests/cases")
+    parser.add_argument("--taps", type=int, default=6, choices=(4, 5, 6))
+    args = parser.parse_args()
+    make_field_cases.BANNER = "// generated by tests/extra/make_late_full_case.py"
+    case = case_late_full(args.taps)
+    counts, writes = make_field_cases.build(case, args.taps, os.path.join(args.out, case.name), False)
+    print(f"{case.name}: {counts[0]} and {counts[1]} input words, {len(case.rows[0])} and {len(case.rows[1])} rows, "
+          f"{case.window_lines} lines a field, {writes} register writes")
+
+
+if __name__ == "__main__":
+    main()
diff -ruN -x __pycache__ a/tests/extra/make_line_end_cases.py b/tests/extra/make_line_end_cases.py
--- a/tests/extra/make_line_end_cases.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/extra/make_line_end_cases.py	2026-12-21 17:21:07.340225553 +0000
@@ -0,0 +1,44 @@
+#!/usr/bin/env python3
+import argparse
+import os
+import sys
+
+sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
+import castine_model as model  # noqa: E402
+import make_field_cases  # noqa: E402
+
+# Bypass, 720 pixels from 750-pixel rows. The line-end rule allows H_OFFSET up to 30.0, where the last
+# output pixel is the line's last pixel and its edge repeat takes 3 chroma pairs (6 cycles). At 28 and
+# 29 it takes 2 pairs (4 cycles).
+PIXELS = 750
+OFFSETS = (28, 29, 30)
+
+
+def case_line_end(offset):
+    regs = make_field_cases.hd_small(PIXELS, 720, 4, 0)
+    regs.h_step = model.ONE
+    regs.h_offset = offset * model.ONE
+    regs.out_left = 0
+    rows = [make_field_cases.last_row(regs, f) + 1 for f in (0, 1)]
+    return make_field_cases.FieldCase(f"line_end_{offset}", regs, PIXELS, rows, regs.out_top + regs.out_lines + 2,
+                                      2080 + offset)
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--out", default="tests/cases")
+    parser.add_argument("--taps", type=int, default=6, choices=(4, 5, 6))
+    args = parser.parse_args()
+    make_field_cases.BANNER = "// generated by tests/extra/make_line_end_cases.py"
+    for offset in OFFSETS:
+        case = case_line_end(offset)
+        last = case.regs.h_offset + (case.regs.out_width - 1) * case.regs.h_step
+        if model.line_end_faults(case.regs, PIXELS) or last < model.ONE * (PIXELS - 3):
+            raise AssertionError(f"{case.name}: last output pixel at {last / model.ONE:.3f} is not near the line end")
+        counts, writes = make_field_cases.build(case, args.taps, os.path.join(args.out, case.name), False)
+        print(f"{case.name}: {counts[0]} and {counts[1]} input words, {len(case.rows[0])} and {len(case.rows[1])} rows, "
+              f"{case.window_lines} lines a field, {writes} register writes")
+
+
+if __name__ == "__main__":
+    main()
diff -ruN -x __pycache__ a/tests/extra/misses b/tests/extra/misses
--- a/tests/extra/misses	2026-12-21 14:00:02.764561879 +0000
+++ b/tests/extra/misses	2026-12-21 17:21:07.341221077 +0000
@@ -1,4 +1 @@
 # Runs of the extra bench that fail on the design as it stands: the run, two spaces, the reason.
-+test=stream_stop_next_row  picture line 4, missing when read and written after the idle close, still takes a slot because the repeat of line 3 moves the reader back to line 3, so line 7 finds four slots in use, overruns and raises a drop, where the design plan (Late field of the matching parity) takes no line that the reader has passed
-+test=first_row_2  a field whose first row gives no output pixel loses its field start, so the field is not shown and its picture lines count as underruns, where the interface specification (Programming rules, Line end) lets that row lose only its own pixels
-+test=first_row_12  as first_row_2, with a first row that fires two luma results and no chroma pair
