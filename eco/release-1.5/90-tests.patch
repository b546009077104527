diff -ruN a/tests/extra/castine_extra_tb.sv b/tests/extra/castine_extra_tb.sv
--- a/tests/extra/castine_extra_tb.sv	2026-12-22 23:16:55.741438076 +0000
+++ b/tests/extra/castine_extra_tb.sv	2026-12-22 23:16:55.743891324 +0000
@@ -4,9 +4,15 @@
 
   // REGISTER MAP
   localparam logic [7:0] REG_CONTROL = 8'h01;
+  localparam logic [7:0] REG_H_STEP = 8'h02;
   localparam logic [7:0] REG_H_OFFSET = 8'h03;
+  localparam logic [7:0] REG_V_STEP = 8'h04;
+  localparam logic [7:0] REG_V_OFFSET0 = 8'h05;
+  localparam logic [7:0] REG_V_OFFSET1 = 8'h06;
+  localparam logic [7:0] REG_OUT_H = 8'h07;
   localparam logic [7:0] REG_OUT_V = 8'h08;
   localparam logic [7:0] REG_STATUS = 8'h10;
+  localparam logic [7:0] REG_STATUS_CLEAR = 8'h11;
   localparam logic [7:0] REG_FIFO_OVERFLOW = 8'h12;
   localparam logic [7:0] REG_INPUT_DROPPED = 8'h13;
   localparam logic [7:0] REG_LINE_OVERRUN = 8'h14;
@@ -90,13 +96,14 @@
   // BOARD MODELS
   logic standard = 0;
   logic judging = 0;
+  logic allow_jump = 0;
 
   tb_vout_monitor u_vout (
     .vout_clk     (vout_clk),
     .vout_data    (vout_data),
     .standard     (standard),
     .enable       (judging),
-    .allow_jump   (1'b0),
+    .allow_jump   (allow_jump),
     .resync_count (0)
   );
 
@@ -140,10 +147,12 @@
   // CLOCKS
   // vin_clk and ring_clk toggle on every second core_clk edge (67.5 MHz), which costs the simulator
   // no time steps of their own. vin_clk stops low while vin_running is 0. With vin_full set, vin_clk
-  // runs at the core clock's period on edges of its own, 0.734 ns after core_clk's.
+  // runs at the core clock's period on edges of its own, 0.734 ns after core_clk's, and with
+  // vin_nominal at 74.25 MHz, so that its phase to core_clk drifts.
   real     core_half_ns = 3.7035;
   logic    vin_running = 1;
   logic    vin_full = 0;
+  logic    vin_nominal = 0;
   longint  vin_cycles = 0;
   realtime vin_rise_time = 0;
   logic    poll_tick = 0;
@@ -161,7 +170,7 @@
       edges++;
       if (edges % 2 == 0) begin
         ring_clk = !ring_clk;
-        if (!vin_full && (vin_running || vin_clk)) begin
+        if (!vin_full && !vin_nominal && (vin_running || vin_clk)) begin
           vin_clk = !vin_clk;
           if (vin_clk) begin
             vin_cycles++;
@@ -176,9 +185,12 @@
 
   initial begin : full_rate_clock
     #1.234;
-    wait (vin_full);
+    wait (vin_full || vin_nominal);
     forever begin
-      #3.7035;
+      if (vin_full)
+        #3.7035;
+      else
+        #6.734;
       if (vin_running || vin_clk) begin
         vin_clk = !vin_clk;
         if (vin_clk) begin
@@ -345,9 +357,12 @@
     end
   endtask
 
-  // Slot period P for vin_clk at 67.5 MHz: 1716 words of 27 MHz are 4290 input cycles.
+  // Slot period P: a word of 27 MHz is 2.5 input cycles at 67.5 MHz and 2.75 at 74.25 MHz, so a line
+  // of 1716 words is 4290 or 4719.
   function automatic int pacing();
-    return int'(longint'(4290) * 65536 / longint'(v_step[23:0]));
+    longint quarters;
+    quarters = longint'(standard ? 1728 : 1716) * (vin_nominal ? 11 : 10);
+    return int'(quarters * 65536 / (4 * longint'(v_step[23:0])));
   endfunction
 
   function automatic int slot_start(input int f, input int slot);
@@ -498,6 +513,10 @@
   int     long_gap_every = 0;
   int     long_gap = 0;
   logic [7:0] late_requests = 0;
+  logic [7:0] unanswered = 0;              // requests that the store leaves unanswered
+  logic [7:0] other_parity = 0;            // requests answered at once with the field of the other parity
+  logic   always_other = 0;                // every request answered with the field of the other parity
+  logic   synthetic = 0;                   // fields made by the bench, as under SD FIELDS MADE BY THE BENCH
   realtime late_ns = 0;
   realtime slot_time [0:1][0:63];         // when the store began each slot of each field
   realtime last_slot_time [0:1] = '{0.0, 0.0};
@@ -610,15 +629,152 @@
       while (field_requests == seen)
         @(posedge poll_tick);
       seen = field_requests;
-      if (late_requests[seen - 1]) begin
+      if (unanswered[seen - 1] === 1'b1) begin
+        note($sformatf("field request %0d left unanswered", seen - 1));
+      end else if (late_requests[seen - 1]) begin
         wait_ns(late_ns);
-        send_field(request_field ^ late_parity);
+        answer(request_field ^ late_parity, seen - 1);
       end else if (store_answers) begin
-        send_field(request_field);
+        answer(request_field ^ (other_parity[seen - 1] === 1'b1 || always_other), seen - 1);
       end
     end
   end
 
+  task automatic answer(input int f, input int request);
+    if (synthetic)
+      send_sd_field(f[0], request);
+    else
+      send_field(f);
+  endtask
+
+  // SD FIELDS MADE BY THE BENCH
+  // SD 525 at 1:1 in rows of sd_pixels pixels, whose words follow from the field's serial number, the
+  // row and the pixel, so that a whole field needs no case file. A row can be sent at the end of its
+  // slot. The fields for the first sd_stopped requests stop after row sd_stop_row, each followed by a
+  // field of the other parity with no opening V = 1 line sd_stray_ns later, if that is set.
+  localparam int MAX_SD_ROWS = 288;
+
+  int      sd_pixels = 720;
+  int      sd_rows = 243;
+  int      sd_late_every = 0;                      // every this many rows one ends its slot
+  int      sd_stop_row = -1;
+  int      sd_stopped = 0;
+  realtime sd_stray_ns [0:1] = '{0.0, 0.0};
+  int      sd_serials = 0;
+  int      sd_serial [0:1] = '{-1, -1};            // field sent last with each F
+  int      sd_rows_sent [0:1] = '{0, 0};           // rows presented whole
+  realtime sd_row_whole [0:1][0:MAX_SD_ROWS - 1];  // when the slot after each row began
+  longint  sd_first_pixel = -1;                    // vin_clk rise that took the field's first pixel
+  realtime sd_stop_time = 0;
+
+  function automatic logic [19:0] sd_pixel(input int serial, input int row, input int x);
+    logic [31:0] hash;
+    hash = 32'(serial) * 32'h9E37_79B1 + 32'(row) * 32'h85EB_CA77 + 32'(x) * 32'hC2B2_AE3D;
+    hash = hash ^ (hash >> 15);
+    hash = hash * 32'h2C1B_3C6D;
+    hash = hash ^ (hash >> 12);
+    return {10'd16 + 10'(hash[9:0] % 10'd992), 10'd16 + 10'(hash[25:16] % 10'd992)};
+  endfunction
+
+  task automatic send_sd_field(input logic f, input int request);
+    longint start;
+    int     serial;
+    int     slots;
+    logic   stops;
+    store_busy = 1;
+    store_slot = 0;
+    serial = sd_serials;
+    sd_serials++;
+    sd_serial[f] = serial;
+    sd_rows_sent[f] = 0;
+    for (int r = 0; r < MAX_SD_ROWS; r++)
+      sd_row_whole[f][r] = 0.0;
+    sd_first_pixel = -1;
+    slots = sd_rows + 2;
+    stops = (request < sd_stopped) && (sd_stop_row >= 0);
+    repeat (64) @(posedge vin_clk);
+    start = vin_cycles;
+    for (int slot = 0; slot < slots; slot++) begin
+      logic   blank;
+      int     pixels;
+      longint target;
+      if (stops && slot == sd_stop_row + 2)
+        break;
+      blank = (slot == 0) || (slot == slots - 1);
+      pixels = blank ? 0 : sd_pixels;
+      target = start + longint'(slot) * pacing();
+      if (!blank && sd_late_every > 0 && slot % sd_late_every == 0)
+        target += pacing() - pixels - 10;
+      drive_idle();
+      while (vin_cycles + 24 < target)
+        @(posedge poll_tick);
+      while (vin_cycles < target)
+        @(posedge vin_clk);
+      if (slot < 64)
+        slot_time[f][slot] = $realtime;
+      last_slot_time[f] = $realtime;
+      store_slot++;
+      if (slot >= 2 && slot - 2 < MAX_SD_ROWS)
+        sd_row_whole[f][slot - 2] = $realtime;
+      for (int k = 0; k < 4; k++)
+        present(trs_word(k, f, blank, 1), 0);
+      for (int k = 0; k < 4; k++)
+        present(trs_word(k, f, blank, 0), 0);
+      for (int x = 0; x < pixels; x++) begin
+        present(sd_pixel(serial, slot - 1, x), 1);
+        if (sd_first_pixel < 0)
+          sd_first_pixel = vin_cycles;
+      end
+      if (!blank)
+        sd_rows_sent[f] = slot;
+    end
+    drive_idle();
+    if (stops) begin
+      sd_stop_time = $realtime;
+      note($sformatf("field %0d stopped after row %0d", serial, sd_stop_row));
+      if (sd_stray_ns[request] > 0.0) begin
+        wait_ns(sd_stray_ns[request]);
+        note($sformatf("field of the other parity starts %0.0f ns after the stop", $realtime - sd_stop_time));
+        send_stray_field(!f, sd_pixels, 0);
+      end
+    end
+    store_busy = 0;
+  endtask
+
+  task automatic add_setup(input logic [7:0] address, input logic [31:0] data);
+    setup_words[2 * setup_count] = {24'd0, address};
+    setup_words[2 * setup_count + 1] = data;
+    setup_count++;
+  endtask
+
+  // Rows of out_width pixels, so that picture pixel x is the row's pixel x. No coefficient is read at
+  // 1:1, so none is loaded.
+  task automatic sd_setup(input int width, input int left, input int lines, input int lead);
+    synthetic = 1;
+    standard = 0;
+    sd_pixels = width;
+    out_width = width;
+    out_left = left;
+    out_lines = lines;
+    out_top = 0;
+    fs_lead = lead;
+    v_step = 32'h0001_0000;
+    v_offset = '{0, 0};
+    window_lines = (lines + 2 < 243) ? lines + 2 : 243;
+    setup_count = 0;
+    add_setup(REG_H_STEP, 32'h0001_0000);
+    add_setup(REG_H_OFFSET, 0);
+    add_setup(REG_V_STEP, v_step);
+    add_setup(REG_V_OFFSET0, 0);
+    add_setup(REG_V_OFFSET1, 0);
+    add_setup(REG_OUT_H, (left << 16) | width);
+    add_setup(REG_OUT_V, lines);
+    add_setup(REG_STATUS_CLEAR, 32'h10);
+    add_setup(REG_CONTROL, (lead << 4) | 1);
+    note($sformatf("SD 525 at 1:1: %0d pixels at %0d, %0d picture lines, fs_lead %0d, pacing %0d", width, left, lines,
+                   lead, pacing()));
+  endtask
+
   // OUTPUT PICTURE
   // Window lines below window_lines are compared with the case and the rest of the window must be
   // black. In the field of an input loss, a line whose first active word leaves after loss_limit
@@ -697,6 +853,77 @@
                      expect_words[expect_index(f, source, good)]));
   endtask
 
+  // Picture word k of a line must be its row's, or may be black where the row was not yet whole at the
+  // pins WHOLE_LEAD_NS before the word left vout_data, its last pixel then waiting in the input port
+  // for the next slot's EAV. Rows past the last one sent are the last.
+  localparam realtime WHOLE_LEAD_NS = 3000.0;
+
+  int sd_black_words = 0;
+  int sd_black_lines = 0;
+
+  function automatic logic [9:0] sd_word(input int serial, input int row, input int k);
+    int          x;
+    logic [19:0] pixel;
+    x = k / 2 - out_left;
+    if (x < 0 || x >= out_width)
+      return black_word(k);
+    pixel = sd_pixel(serial, row, x);
+    return (k % 2 == 0) ? pixel[9:0] : pixel[19:10];
+  endfunction
+
+  task automatic judge_sd_line(input int f, input int w, input int line);
+    int      i;
+    int      row;
+    int      blacked;
+    int      wrong;
+    int      first_wrong;
+    logic    first_early;
+    realtime first_word;
+    realtime whole;
+    compared[f]++;
+    i = w - out_top;
+    if (i < 0 || i >= out_lines) begin
+      if (!line_is_black())
+        fail($sformatf("field %0d window line %0d (line %0d) outside the picture is not black", f, w, line));
+      return;
+    end
+    row = picture_row(f, i);
+    if (row > sd_rows_sent[f] - 1)
+      row = sd_rows_sent[f] - 1;
+    if (row < 0) begin
+      fail($sformatf("field %0d picture line %0d shown with no row sent", f, i));
+      return;
+    end
+    whole = sd_row_whole[f][row];
+    first_word = u_vout.line_eav_time + real'(u_vout.words_per_line() - 1443) * WORD_NS;
+    blacked = 0;
+    wrong = 0;
+    first_wrong = -1;
+    for (int k = 0; k < 1440; k++) begin
+      logic early;
+      early = (whole == 0.0) || (first_word + real'(k) * WORD_NS < whole + WHOLE_LEAD_NS);
+      if (u_vout.line_words[k] !== sd_word(sd_serial[f], row, k)) begin
+        if (early && u_vout.line_words[k] === black_word(k)) begin
+          blacked++;
+        end else begin
+          wrong++;
+          if (first_wrong < 0) begin
+            first_wrong = k;
+            first_early = early;
+          end
+        end
+      end
+    end
+    if (wrong > 0)
+      fail($sformatf("field %0d picture line %0d (line %0d) from row %0d: word %0d is %03h, expected %03h%s, %0d words wrong",
+                     f, i, line, row, first_wrong, u_vout.line_words[first_wrong], sd_word(sd_serial[f], row, first_wrong),
+                     first_early ? " or black" : "", wrong));
+    if (blacked > 0) begin
+      sd_black_words += blacked;
+      sd_black_lines++;
+    end
+  endtask
+
   task automatic check_line();
     int      line;
     int      f;
@@ -754,6 +981,8 @@
       if (!black_from(good))
         fail($sformatf("field %0d window line %0d (line %0d) read across the stop: word %0d is %03h, neither the case's %03h nor black",
                        f, w, line, good, u_vout.line_words[good], expect_words[expect_index(f, w, good)]));
+    end else if (synthetic) begin
+      judge_sd_line(f, w, line);
     end else begin
       compare_line(f, w, line);
     end
@@ -2059,6 +2288,596 @@
     expect_status(REF_LOCKED, 0, "ref_edges");
   endtask
 
+  // FIELDS WITHOUT INPUT AFTER A SHOWN FIELD
+  // Field 0 is shown whole, its last picture line found and read, and the store leaves the requests
+  // for fields 1 and 2 unanswered. No input field starts for either, so each of their picture lines
+  // is missing with no line shown before it in its field, and both stay black. Field 2 has field 0's
+  // parity.
+  task automatic run_older_line_gap();
+    string what;
+    what = "older_line_gap";
+    watchdog_ns = 50.0e6;
+    load_case("field_edges");
+    unanswered = 8'b0110;
+    start_up();
+    wait_compared(0, 300);
+    black_field = '{1, 1};
+    wait_older_fields(what);
+    expect_counter(REG_ELASTIC_UNDERRUN, 0, what);
+  endtask
+
+  // Field 2, the third after the reset, is watched down to the lines below its picture.
+  task automatic wait_older_fields(input string what);
+    int target;
+    target = u_vout.eav_total + 900;
+    while (window_seen[0] < 243 + window_lines && u_vout.eav_total < target)
+      @(posedge poll_tick);
+    wait_lines(2);
+    note($sformatf("%s: %0d window lines of field 0's parity and %0d of field 1's seen, %0d compared, %0d checked black",
+                   what, window_seen[0], window_seen[1], compared[0], black_checked[0] + black_checked[1]));
+    if (window_seen[0] < 243 + window_lines || window_seen[1] != 243)
+      fail($sformatf("%s: %0d and %0d window lines seen, expected %0d and 243", what, window_seen[0], window_seen[1],
+                     243 + window_lines));
+    note($sformatf("%s: %0d field requests, %0d drop and %0d repeat pulses", what, field_requests, drop_pulses,
+                   repeat_pulses));
+    expect_counter(REG_FIFO_OVERFLOW, 0, what);
+    expect_counter(REG_ELASTIC_OVERRUN, 0, what);
+    expect_counter(REG_INPUT_DROPPED, 0, what);
+  endtask
+
+  // FIELD OF THE WRONG PARITY AFTER A LATE FIRST FIELD
+  // As late_after_core_reset, the first field after a core reset starts three lines late, so it is
+  // written while field 0 stays black and is never read. The store leaves the request for field 1
+  // unanswered and answers the one for field 2 with a field of the other parity, which is discarded
+  // with a drop. Fields 0, 1 and 2 stay black.
+  task automatic run_older_line_parity();
+    string what;
+    what = "older_line_parity";
+    watchdog_ns = 50.0e6;
+    load_case("field_edges");
+    late_requests = 8'b001;
+    late_ns = 3.0 * line_ns();
+    late_parity = 0;
+    unanswered = 8'b010;
+    other_parity = 8'b100;
+    black_field = '{1, 1};
+    start_up();
+
+    // Regain, then the core reset
+    send_stray_field(!params[5][0], slot_start(1, 2) - slot_start(1, 1) - 8, 1);
+    wait_ns(10000.0);
+    expect_status(INPUT_LOST, 0, {what, " after the field sent before any request"});
+    core_reset_alone(2000.0);
+    for (int i = 0; i < setup_count; i++)
+      ring_write(setup_words[2 * i][7:0], setup_words[2 * i + 1]);
+    while (!u_vout.anchored)
+      @(posedge poll_tick);
+    if (field_requests != 0)
+      fail($sformatf("%s: the first field request came before the core reset", what));
+
+    wait_older_fields(what);
+    if (drop_pulses != 1)
+      fail($sformatf("%s: %0d drop pulses, expected 1 for the field of the wrong parity", what, drop_pulses));
+    expect_counter(REG_DROP_REQUESTS, 1, what);
+    expect_counter(REG_ELASTIC_UNDERRUN, 0, what);
+  endtask
+
+  // LEGAL PACING WITH THE LONGEST GAPS
+  // Rows of 16 pixels at the right edge of the raster. Every second row is sent at the end of its slot
+  // and the others at the start of theirs, so the last pixel of an early row waits in the input port
+  // until the late row's EAV, nearly two slots later: about 2P - 50 vin_clk cycles (126.4 us, 17,060
+  // core cycles) after the pixel before it. The pacing rule allows no longer gap for rows of this
+  // length. Every picture line is its own row.
+  task automatic run_idle_gap_pacing();
+    sd_setup(16, 704, 24, 3);
+    sd_rows = 25;
+    sd_late_every = 2;
+    start_up();
+    wait_compared(0, 300);
+    wait_lines(2);
+    note($sformatf("idle_gap_pacing: %0d window lines of field 0 judged, %0d words black in %0d lines", compared[0],
+                   sd_black_words, sd_black_lines));
+    check_requests(1);
+    check_no_loss("idle_gap_pacing");
+    expect_counter(REG_INPUT_DROPPED, 0, "idle_gap_pacing");
+    expect_counter(REG_ELASTIC_UNDERRUN, 0, "idle_gap_pacing");
+    expect_status(INPUT_LOST, 0, "idle_gap_pacing");
+    expect_status(PICTURE_RUNNING, 1, "idle_gap_pacing");
+  endtask
+
+  // END OF LINE WRITTEN WHILE IT IS SHOWN
+  // Rows of 640 pixels, 3k + 1, shown at pixel 40. The store answers 40 us after the request and sends
+  // each row at the start of its slot, so a row's last pixel comes with the next row's EAV while its
+  // line is on screen, and its last words are written while the reader takes words of the same line.
+  // vin_clk runs at 74.25 MHz, so the meeting drifts through every core cycle of a word over the
+  // field. A line's words must be its row's, and may be black only before the row is whole.
+  task automatic run_last_whole_word();
+    vin_nominal = 1;
+    sd_setup(640, 40, 243, 2);
+    late_requests = 8'b001;
+    late_ns = 39000.0;
+    start_up();
+    wait_compared(0, 300);
+    wait_lines(2);
+    note($sformatf("last_whole_word: %0d window lines of field 0 judged, %0d words black in %0d lines", compared[0],
+                   sd_black_words, sd_black_lines));
+    check_requests(1);
+    check_no_loss("last_whole_word");
+    expect_counter(REG_INPUT_DROPPED, 0, "last_whole_word");
+    expect_counter(REG_ELASTIC_UNDERRUN, 0, "last_whole_word");
+  endtask
+
+  // STREAM STOPPED AFTER A WHOLE ROW
+  // The field for output field 0 stops after the last pixel of row OPEN_ROW_LAST, with vin_clk running
+  // and no closing code. That pixel waits in the input port for a word that never comes, so the idle
+  // timeout ends the field, and every later picture line shows that row. Each word from that row's
+  // line on must be the row's own or black.
+  localparam int OPEN_ROW_LAST = 7;
+  localparam int OPEN_ROW_LINES = 72;
+
+  task automatic run_open_row_flush();
+    string what;
+    what = "open_row_flush";
+    sd_setup(720, 0, OPEN_ROW_LINES, 2);
+    sd_stop_row = OPEN_ROW_LAST;
+    sd_stopped = 1;
+    start_up();
+    wait_compared(0, 300);
+    wait_lines(2);
+    check_open_row(what, 1);
+  endtask
+
+  // STREAM STOPPED AFTER A WHOLE ROW AND CUT BY A FIELD START
+  // As open_row_flush, in both fields, and a field of the other parity then starts with no request
+  // outstanding and no opening V = 1 line, while picture lines of the stopped field are still due.
+  // In field 0 it starts 110 us after the stop. In field 1 it starts 250 us after the stop, once any
+  // idle timeout up to 32,767 core cycles (242.7 us) has ended the field, while the stopped row's
+  // lines are still being made. Each word from the stopped row's line on must be the row's own or
+  // black in both fields.
+  localparam realtime OPEN_ROW_CUTS_NS [0:1] = '{110000.0, 250000.0};
+
+  task automatic run_open_row_cut();
+    string what;
+    what = "open_row_cut";
+    watchdog_ns = 40.0e6;
+    sd_setup(720, 0, OPEN_ROW_LINES, 2);
+    sd_stop_row = OPEN_ROW_LAST;
+    sd_stopped = 2;
+    sd_stray_ns = OPEN_ROW_CUTS_NS;
+    start_up();
+    wait_compared(0, 300);
+    wait_compared(1, 300);
+    wait_lines(2);
+    check_open_row(what, 2);
+  endtask
+
+  task automatic check_open_row(input string what, input int fields);
+    logic [31:0] data;
+    note($sformatf("%s: %0d and %0d window lines judged, %0d words black in %0d lines", what, compared[0], compared[1],
+                   sd_black_words, sd_black_lines));
+    if (field_requests != fields || repeat_pulses != 0)
+      fail($sformatf("%s: %0d field requests and %0d repeat pulses, expected %0d and 0", what, field_requests,
+                     repeat_pulses, fields));
+    expect_counter(REG_FIFO_OVERFLOW, 0, what);
+    expect_counter(REG_INPUT_DROPPED, 0, what);
+    expect_counter(REG_REPEAT_REQUESTS, 0, what);
+    expect_status(INPUT_LOST, 0, what);
+    ring_read(REG_LINE_OVERRUN, data);
+    note($sformatf("%s: LINE_OVERRUN %0d", what, data[15:0]));
+    ring_read(REG_ELASTIC_OVERRUN, data);
+    note($sformatf("%s: ELASTIC_OVERRUN %0d, %0d drop pulses", what, data[15:0], drop_pulses));
+    ring_read(REG_ELASTIC_UNDERRUN, data);
+    note($sformatf("%s: ELASTIC_UNDERRUN %0d", what, data[15:0]));
+  endtask
+
+  // UNDERRUNS OF A FIELD CUT BY A FIELD START
+  // As field_cut: ten microseconds after the stop, a field of the other parity starts with no request
+  // outstanding and cuts field 0. Field 0's input field had started, so each of its picture lines
+  // that is not made counts one underrun when it is read.
+  task automatic run_cut_underrun();
+    int cut;
+    int made;
+    prepare_cut(cut, made);
+    stray_after_stop = 1;
+    start_up();
+    check_cut_fields("cut_underrun", made);
+    expect_counter(REG_LINE_OVERRUN, 1, "cut_underrun");
+    expect_counter(REG_ELASTIC_UNDERRUN, out_lines - made, "cut_underrun");
+  endtask
+
+  // BIST DONE AT A NEW START
+  // After a first BIST run has ended, a second start must clear bist_done, which stays 0 at every
+  // read while bist_busy is 1 and is set again once the run has ended.
+  task automatic run_bist_done_cleared();
+    string       what;
+    logic [31:0] status;
+    int          busy_reads;
+    int          done_reads;
+    what = "bist_done_cleared";
+    start_up();
+    ring_write(REG_BIST_CONTROL, 1);
+    wait_bist_done(what);
+    expect_status(BIST_DONE, 1, {what, " after the first run"});
+
+    ring_write(REG_BIST_CONTROL, 1);
+    busy_reads = 0;
+    done_reads = 0;
+    for (int poll = 0; poll < 400; poll++) begin
+      ring_read(REG_STATUS, status);
+      if (poll == 0 && !status[BIST_BUSY])
+        fail($sformatf("%s: STATUS %08h at the first read after the second start, expected bist_busy 1", what, status));
+      if (!status[BIST_BUSY])
+        break;
+      busy_reads++;
+      if (status[BIST_DONE]) begin
+        if (done_reads == 0)
+          fail($sformatf("%s: STATUS %08h at read %0d of the second run, bist_done expected 0 while bist_busy is 1", what,
+                         status, poll));
+        done_reads++;
+      end
+    end
+    ring_read(REG_STATUS, status);
+    note($sformatf("%s: %0d reads with bist_busy 1, %0d of them with bist_done 1, then STATUS %08h", what, busy_reads,
+                   done_reads, status));
+    if (status[BIST_BUSY] || !status[BIST_DONE] || status[BIST_FAIL])
+      fail($sformatf("%s: STATUS %08h after the second run, expected bist_busy 0, bist_done 1, bist_fail 0", what,
+                     status));
+  endtask
+
+  task automatic wait_bist_done(input string what);
+    logic [31:0] status;
+    for (int poll = 0; poll < 400; poll++) begin
+      wait_ns(5000.0);
+      ring_read(REG_STATUS, status);
+      if (status[BIST_DONE])
+        return;
+    end
+    fail($sformatf("%s: BIST not done within 2 ms", what));
+  endtask
+
+  // CLOCK PHASES AFTER A CORE RESET
+  // Both divided clocks stop low in a core reset. From the first edge after the release, every high
+  // and low phase of adc_clk and vout_clk must last 2.5 core cycles and every phase of dac_sclk 5,
+  // within PHASE_SLACK_NS. Two resets alone are checked, released in different core_clk phases.
+  localparam realtime PHASE_SLACK_NS = 0.5;
+
+  logic    phase_watch = 0;
+  realtime phase_edge [0:2] = '{0.0, 0.0, 0.0};
+  int      phase_count [0:2] = '{0, 0, 0};
+
+  task automatic judge_phase(input int pin, input string name, input logic level, input real cycles);
+    realtime nominal;
+    nominal = cycles * 2.0 * core_half_ns;
+    if (phase_edge[pin] > 0.0) begin
+      phase_count[pin]++;
+      if ($realtime - phase_edge[pin] < nominal - PHASE_SLACK_NS || $realtime - phase_edge[pin] > nominal + PHASE_SLACK_NS)
+        fail($sformatf("%s %s phase %0d after the core reset release lasted %0.3f ns, expected %0.3f", name,
+                       level ? "low" : "high", phase_count[pin], $realtime - phase_edge[pin], nominal));
+    end
+    phase_edge[pin] = $realtime;
+  endtask
+
+  always @(adc_clk) begin
+    if (phase_watch)
+      judge_phase(0, "adc_clk", adc_clk, 2.5);
+  end
+
+  always @(vout_clk) begin
+    if (phase_watch)
+      judge_phase(1, "vout_clk", vout_clk, 2.5);
+  end
+
+  always @(dac_sclk) begin
+    if (phase_watch)
+      judge_phase(2, "dac_sclk", dac_sclk, 5.0);
+  end
+
+  task automatic run_clock_phases_reset();
+    start_up();
+    for (int round = 0; round < 2; round++) begin
+      wait_lines(2);
+      judging = 0;
+      core_rst_n = 0;
+      wait_ns(2000.0);
+      #(round * 3.1);
+      phase_edge = '{0.0, 0.0, 0.0};
+      phase_count = '{0, 0, 0};
+      phase_watch = 1;
+      core_rst_n = 1;
+      previous_op = OP_NONE;
+      repeat (8) @(posedge ring_clk);
+      judging = 1;
+      wait_ns(3000.0);
+      phase_watch = 0;
+      note($sformatf("clock_phases_reset: %0d, %0d and %0d phases of adc_clk, vout_clk and dac_sclk after release %0d",
+                     phase_count[0], phase_count[1], phase_count[2], round));
+      if (phase_count[0] < 150 || phase_count[1] < 150 || phase_count[2] < 75)
+        fail("clock_phases_reset: the divided clocks did not run after the release");
+    end
+  endtask
+
+  // FIRST WORDS AFTER A CORE RESET
+  // vout_data is 000 in a core reset. From the release, the words sampled at vout_clk rising edges
+  // must be 000 for at most FIRST_WORD_LATENCY words, then the 1440 black words of line 1 (200 and
+  // 040, starting with 200), then the EAV of line 2 (F = 1, V = 1 in 525).
+  localparam int FIRST_WORD_LATENCY = 3;
+
+  logic       word_capture = 0;
+  int         captured = 0;
+  logic [9:0] captured_words [0:1499];
+
+  always @(posedge vout_clk) begin
+    if (word_capture && captured < 1500) begin
+      captured_words[captured] = vout_data;
+      captured++;
+    end
+  end
+
+  task automatic run_first_words_reset();
+    int lead;
+    int black;
+    start_up();
+    for (int round = 0; round < 2; round++) begin
+      wait_lines(2);
+      judging = 0;
+      core_rst_n = 0;
+      wait_ns(2000.0);
+      #(round * 3.1);
+      captured = 0;
+      word_capture = 1;
+      core_rst_n = 1;
+      previous_op = OP_NONE;
+      repeat (8) @(posedge ring_clk);
+      judging = 1;
+      while (captured < 1500)
+        @(posedge poll_tick);
+      word_capture = 0;
+      lead = 0;
+      while (lead < 1500 && captured_words[lead] === 10'h000)
+        lead++;
+      black = 0;
+      while (lead + black < 1500 && captured_words[lead + black] === black_word(black))
+        black++;
+      note($sformatf("first_words_reset: release %0d, %0d words of 000, then %0d black words, then %03h %03h %03h %03h",
+                     round, lead, black, captured_words[lead + black], captured_words[lead + black + 1],
+                     captured_words[lead + black + 2], captured_words[lead + black + 3]));
+      if (lead > FIRST_WORD_LATENCY)
+        fail($sformatf("first_words_reset: %0d words of 000 after release %0d, expected at most %0d", lead, round,
+                       FIRST_WORD_LATENCY));
+      if (black != 1440)
+        fail($sformatf("first_words_reset: %0d black words after release %0d, expected 1440 starting with 200 (word %0d is %03h)",
+                       black, round, black, captured_words[lead + black]));
+      else if (captured_words[lead + 1440] !== 10'h3FF || captured_words[lead + 1441] !== 10'h000 ||
+               captured_words[lead + 1442] !== 10'h000 || captured_words[lead + 1443] !== 10'h3C4)
+        fail($sformatf("first_words_reset: words %03h %03h %03h %03h after the black words of release %0d, expected the EAV of line 2 (3FF 000 000 3C4)",
+                       captured_words[lead + 1440], captured_words[lead + 1441], captured_words[lead + 1442],
+                       captured_words[lead + 1443], round));
+    end
+  endtask
+
+  // FIELD REQUESTS RAISED WHILE VIN_CLK IS STOPPED
+  // Power-up as the integration notes give it, with vin_clk idle, the setup written with run set and
+  // the store answering nothing. The request line of field 0 passes with vin_clk stopped, and vin_clk
+  // starts at line STOPPED_RESTART_LINE. No request may reach the pins before the request line of
+  // field 1, and one must come there. vin_clk then stops again, the next request line of field 0
+  // passes, and it runs again at the same line, with the same outcome.
+  localparam int STOPPED_RESTART_LINE = 100;
+  localparam int STOPPED_STOP_LINE = 300;
+
+  task automatic run_request_while_stopped();
+    string what;
+    what = "request_while_stopped";
+    watchdog_ns = 60.0e6;
+    load_case("field_edges");
+    store_answers = 0;
+    picture_on = 0;
+    vin_running = 0;
+    start_up();
+    for (int round = 0; round < 2; round++) begin
+      if (round > 0) begin
+        wait_line(STOPPED_STOP_LINE);
+        vin_running = 0;
+        note($sformatf("%s: vin_clk stopped on line %0d", what, u_vout.current_line));
+      end
+      wait_line(request_line(0) + 1);
+      wait_line(STOPPED_RESTART_LINE);
+      if (field_requests != round)
+        fail($sformatf("%s: %0d field requests with vin_clk stopped, expected %0d", what, field_requests, round));
+      vin_running = 1;
+      note($sformatf("%s: vin_clk running on line %0d", what, u_vout.current_line));
+      wait_line(request_line(1) - 1);
+      if (field_requests != round)
+        fail($sformatf("%s: %0d field requests from line %0d to %0d, expected none", what, field_requests - round,
+                       STOPPED_RESTART_LINE, request_line(1) - 1));
+      wait_line(request_line(1) + 1);
+      if (field_requests != round + 1)
+        fail($sformatf("%s: %0d field requests on the request line of field 1, expected 1", what,
+                       field_requests - round));
+    end
+    if (drop_pulses != 0 || repeat_pulses != 0)
+      fail($sformatf("%s: %0d drop and %0d repeat pulses, expected none", what, drop_pulses, repeat_pulses));
+    expect_counter(REG_DROP_REQUESTS, 0, what);
+    expect_counter(REG_REPEAT_REQUESTS, 0, what);
+    expect_status(INPUT_LOST, 1, what);
+  endtask
+
+  // DROP IN FLIGHT WHEN VIN_CLK STOPS
+  // Every request is answered with an SD field of the other parity, which regains the input and is
+  // discarded with a drop. In each field vin_clk stops a number of vin_clk rises after the rise that
+  // takes the field's first pixel, one more in each field, so that the stop falls before, inside and
+  // after the drop's passage to the pins. It runs again 3 us later, with the input lost. A drop pulse
+  // may start before the stop and end after the restart, but no drop or repeat may start after the
+  // restart, up to the next field request.
+  localparam int DROP_STOP_FIRST = 18;
+  localparam int DROP_STOP_TRIALS = 10;
+
+  task automatic run_drop_at_stop();
+    string what;
+    int    stop_drops;
+    int    stop_repeats;
+    int    early;
+    what = "drop_at_stop";
+    watchdog_ns = (DROP_STOP_TRIALS + 1) * 17.0e6;
+    sd_setup(720, 0, 243, 3);
+    sd_rows = 6;
+    always_other = 1;
+    black_field = '{1, 1};
+    start_up();
+    early = 0;
+    for (int trial = 0; trial < DROP_STOP_TRIALS; trial++) begin
+      int drops;
+      while (field_requests < trial + 1 || sd_serials < trial + 1 || sd_first_pixel < 0)
+        @(posedge poll_tick);
+      drops = drop_pulses;
+      while (vin_cycles < sd_first_pixel + DROP_STOP_FIRST + trial)
+        @(posedge vin_clk);
+      vin_running = 0;
+      while (vin_clk)
+        @(posedge core_clk);
+      stop_drops = drop_pulses;
+      stop_repeats = repeat_pulses;
+      early += stop_drops - drops;
+      wait_ns(3000.0);
+      vin_running = 1;
+      note($sformatf("%s: vin_clk stopped %0d rises after the first pixel for 3 us, %0d drop pulses started before the stop",
+                     what, DROP_STOP_FIRST + trial, stop_drops - drops));
+      expect_status(INPUT_LOST, 1, $sformatf("%s after the stop %0d rises after the first pixel", what,
+                                             DROP_STOP_FIRST + trial));
+      while (field_requests < trial + 2)
+        @(posedge poll_tick);
+      if (drop_pulses != stop_drops || repeat_pulses != stop_repeats)
+        fail($sformatf("%s: %0d drop and %0d repeat pulses after vin_clk ran again, %0d rises after the first pixel",
+                       what, drop_pulses - stop_drops, repeat_pulses - stop_repeats, DROP_STOP_FIRST + trial));
+    end
+    note($sformatf("%s: drops on the pins before the stop in %0d of %0d fields", what, early, DROP_STOP_TRIALS));
+    if (early == 0 || early == DROP_STOP_TRIALS)
+      fail($sformatf("%s: the stops did not straddle the drop's launch", what));
+  endtask
+
+  // LOCKED REFERENCE
+  // The bench drives the ADC with the 525 black burst of tb_reference, sampled where a locked loop
+  // samples it: sample index 0 of every line at the adc_clk rise 28.5 words after the vout_clk rise
+  // that samples the XYZ word of the raster's EAV. Every line edge therefore falls on the raster's 0H,
+  // and the loop locks with no VCXO. reference_sample counts samples from the 0H of reference line 1,
+  // so a run moves the reference's line numbering by adding whole lines to it.
+  localparam int SAMPLES_PER_LINE = 1716;
+
+  logic    reference_armed = 0;
+  int      reference_first = 1;           // reference line on the raster line whose EAV comes next
+  longint  reference_sample = 0;
+  int      reference_line = 0;            // line of the last reference 0H
+  int      reference_serial = 0;          // reference 0H so far
+  realtime reference_edge_time = 0;       // adc_clk rise that sampled it
+
+  initial begin : locked_reference
+    real level;
+    wait (reference_armed);
+    @(u_vout.eav_total);
+    reference_sample = longint'(reference_first - 1) * SAMPLES_PER_LINE - 1;
+    repeat (28) @(posedge adc_clk);
+    forever begin
+      @(posedge adc_clk);
+      reference_sample++;
+      if (reference_sample % SAMPLES_PER_LINE == 0) begin
+        reference_line = int'((reference_sample / SAMPLES_PER_LINE) % 525) + 1;
+        reference_edge_time = $realtime;
+        reference_serial++;
+      end
+      level = u_reference.level_at(real'(reference_sample) * 1000.0 / 27.0);
+      #8.0;
+      sample_data = 10'(int'(level + 0.5));
+    end
+  end
+
+  // Output line N's EAV must lead the reference's line N 0H by 28.5 words, within the lock window, on
+  // ALIGNED_LINES reference lines in a row, counted from the first after the call and within
+  // limit_lines of them.
+  localparam int ALIGNED_LINES = 12;
+
+  task automatic wait_aligned(input int limit_lines, input string what, output int lines_taken);
+    int      serial;
+    int      matched;
+    int      seen;
+    int      raster_line;
+    realtime offset;
+    realtime lead;
+    realtime window;
+    lead = 28.5 * WORD_NS;
+    window = 32.0 / 64.0 * WORD_NS;
+    serial = reference_serial;
+    matched = 0;
+    lines_taken = -1;
+    for (seen = 0; seen < limit_lines + ALIGNED_LINES && matched < ALIGNED_LINES; seen++) begin
+      while (reference_serial == serial)
+        @(posedge poll_tick);
+      serial = reference_serial;
+      offset = reference_edge_time - u_vout.eav_time;
+      raster_line = u_vout.anchored ? u_vout.current_line : 0;
+      if (raster_line == reference_line && offset >= lead - window && offset <= lead + window) begin
+        matched++;
+      end else begin
+        if (matched > 0 || seen % 64 == 0)
+          note($sformatf("%s: reference line %0d met raster line %0d, its EAV %0.1f ns ahead", what, reference_line,
+                         raster_line, offset));
+        matched = 0;
+      end
+    end
+    if (matched < ALIGNED_LINES)
+      fail($sformatf("%s: output line N not on the reference's line N within %0d lines (reference line %0d met raster line %0d)",
+                     what, limit_lines, reference_line, raster_line));
+    else
+      lines_taken = seen - ALIGNED_LINES;
+  endtask
+
+  // REFERENCE RENUMBERED
+  // The loop locks to the bench's reference and the raster aligns at the next reference field
+  // start. The reference's line numbering then moves by RENUMBER_LINES with every line edge kept,
+  // between two lines that carry line-sync pulses alone. Output line N must fall on the reference's
+  // line N again within the alignment time of the specification, two field periods, plus two more,
+  // and ref_locked must still be set.
+  localparam int RENUMBER_LINES = 30;
+  localparam int FIELD_LINES = 263;
+
+  task automatic run_reference_renumbered();
+    string what;
+    int    lines_taken;
+    logic [31:0] status;
+    what = "reference_renumbered";
+    watchdog_ns = 100.0e6;
+    start_up();
+    allow_jump = 1;
+    own_samples = 1;
+    wait_line(40);
+    reference_first = 505;
+    reference_armed = 1;
+    ring_write(REG_CONTROL, 32'h38);
+
+    // Lock and alignment
+    lines_taken = -1;
+    for (int poll = 0; poll < 30 && lines_taken < 0; poll++) begin
+      wait_lines(2);
+      ring_read(REG_STATUS, status);
+      if (status[REF_LOCKED])
+        lines_taken = 2 * poll;
+    end
+    if (lines_taken < 0)
+      fail($sformatf("%s: reference not locked within 60 lines", what));
+    note($sformatf("%s: ref_locked within %0d lines of pll_enable", what, lines_taken + 2));
+    wait_aligned(2 * FIELD_LINES, what, lines_taken);
+    if (lines_taken >= 0)
+      note($sformatf("%s: output line N on reference line N %0d lines after lock", what, lines_taken));
+
+    // Renumbering
+    while (!(reference_line >= 30 && reference_line < 200 && reference_sample % SAMPLES_PER_LINE == 1200))
+      @(posedge adc_clk);
+    reference_sample += longint'(RENUMBER_LINES) * SAMPLES_PER_LINE;
+    note($sformatf("%s: reference line %0d renumbered %0d", what, reference_line, reference_line + RENUMBER_LINES));
+    wait_aligned(4 * FIELD_LINES, what, lines_taken);
+    if (lines_taken >= 0)
+      note($sformatf("%s: output line N on reference line N %0d lines after the renumbering", what, lines_taken));
+    expect_status(REF_LOCKED, 1, what);
+  endtask
+
   // END OF RUN
   task automatic finish_run();
     int total;
@@ -2110,6 +2929,19 @@
       "late_after_reset_20": run_late_after_reset_20();
       "core_reset_dropped": run_core_reset_dropped();
       "core_reset_reply": run_core_reset_reply();
+      "older_line_gap": run_older_line_gap();
+      "older_line_parity": run_older_line_parity();
+      "cut_underrun": run_cut_underrun();
+      "bist_done_cleared": run_bist_done_cleared();
+      "clock_phases_reset": run_clock_phases_reset();
+      "first_words_reset": run_first_words_reset();
+      "request_while_stopped": run_request_while_stopped();
+      "drop_at_stop": run_drop_at_stop();
+      "reference_renumbered": run_reference_renumbered();
+      "idle_gap_pacing": run_idle_gap_pacing();
+      "last_whole_word": run_last_whole_word();
+      "open_row_flush": run_open_row_flush();
+      "open_row_cut": run_open_row_cut();
       default: begin
         if ($sscanf(test_name, "line_end_%d", offset) == 1)
           run_line_end(offset);
diff -ruN a/tests/extra/misses b/tests/extra/misses
--- a/tests/extra/misses	2026-12-22 22:57:17.609777898 +0000
+++ b/tests/extra/misses	2026-12-22 22:57:17.613860397 +0000
@@ -1 +1,2 @@
 # Runs of the extra bench that fail on the design as it stands: the run, two spaces, the reason.
++test=drop_at_stop  a drop or repeat whose toggle the frame-store port takes within two vin_clk edges of the point where vin_clk stops goes out at the first edges after vin_clk returns, since the loss flags cross only after the restart; the interface specification (Input loss and regain) has no request raised before the loss sent later
