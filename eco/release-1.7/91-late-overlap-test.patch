diff --git a/tb/castine_tb.sv b/tb/castine_tb.sv
index 9aa66ed..fcb41c2 100644
--- a/tb/castine_tb.sv
+++ b/tb/castine_tb.sv
@@ -653,11 +653,13 @@ module castine_tb;
   int      repeat_pulses = 0;
   int      request_field = 0;
   int      request_line = 0;
+  realtime request_ns = 0;           // rise of the last field request that the frame store took
   logic [1:0] pulse_pins = 0;
   int      pulse_length = 0;         // vin_clk rises that saw the pulse
   int      pulse_start_line = 0;
   logic    pulse_start_field = 0;
   realtime pulse_start_eav_age = 0;
+  realtime pulse_start_ns = 0;
 
   function automatic int window_first(input logic f);
     if (standard)
@@ -705,6 +707,7 @@ module castine_tb;
       pulse_start_line = u_vout.current_line;
       pulse_start_field = u_vout.current_field;
       pulse_start_eav_age = $realtime - u_vout.eav_time;
+      pulse_start_ns = $realtime;
     end else if (pins != 0) begin
       pulse_pins = pulse_pins | pins;
     end else if (pulse_pins != 0) begin
@@ -784,6 +787,7 @@ module castine_tb;
         raised_requests++;
         if (taken) begin
           field_requests++;
+          request_ns = pulse_start_ns;
           note($sformatf("field request for field %0d on line %0d", request_field, line));
         end else begin
           note($sformatf("field request for field %0d on line %0d cut before a vin_clk rise", request_field, line));
@@ -832,10 +836,16 @@ module castine_tb;
 
   // FRAME STORE
   // Modes: 0 ignores requests, 1 answers a request for case_field, 2 answers any request with
-  // the F bit set to match it.
+  // the F bit set to match it. A request taken while a field is being sent is answered when that
+  // field ends. While answer_delays_ns holds any, each answer is held back from its request's rise
+  // by the next of them.
+  // Each slot's words start with the slot, except in store_ending_slot, whose words end with it.
   int      store_mode = 0;
   logic    store_busy = 0;
   int      store_fields = 0;
+  int      store_request = 0;        // field request that the field being sent answers
+  int      store_ending_slot = 0;
+  realtime answer_delays_ns [$];
   int      store_word = 0;           // index of the word being sent
   int      store_row = 0;            // paced slots started in this field
   longint  store_start_cycle = 0;
@@ -915,6 +925,14 @@ module castine_tb;
     vin_data = 20'($urandom);
   endtask
 
+  function automatic int slot_length(input int first);
+    int last;
+    last = first + 1;
+    while (last < input_count && !input_words[last][20])
+      last++;
+    return last - first;
+  endfunction
+
   task automatic send_field(input logic flip, input int skip_rows);
     longint start;
     longint target;
@@ -923,6 +941,7 @@ module castine_tb;
     store_busy = 1;
     store_word = 0;
     store_row = 0;
+    store_ending_slot = 0;
     repeat (64) @(posedge vin_clk);
     start = vin_cycles;
     store_start_cycle = start;
@@ -931,6 +950,8 @@ module castine_tb;
     store_row = 0;
     while (store_word < input_count) begin
       target = start + longint'(slot) * case_pace;
+      if (input_words[store_word][20] && slot > 0 && slot == store_ending_slot)
+        target += longint'(case_pace - slot_length(store_word));
       if (input_words[store_word][20] && case_pace > 0 && target - vin_cycles > 20) begin
         @(negedge vin_clk);
         drive_idle();
@@ -967,8 +988,9 @@ module castine_tb;
   endtask
 
   initial begin : frame_store
-    int seen;
-    logic flip;
+    int      seen;
+    logic    flip;
+    realtime answer_ns;
     seen = 0;
     forever begin
       while (!(field_requests != seen))
@@ -980,6 +1002,12 @@ module castine_tb;
       if ((store_mode == 1 && request_field == case_field) || store_mode == 2) begin
         if (armed_compare && (request_field == case_field || compare_any_field))
           arm_compare(request_field);
+        if (answer_delays_ns.size() != 0) begin
+          answer_ns = request_ns + answer_delays_ns.pop_front();
+          while ($realtime < answer_ns)
+            @(posedge poll_tick);
+        end
+        store_request = seen;
         send_field(flip, (flip && compare_any_field) ? other_skip : 0);
       end
     end
@@ -2347,6 +2375,7 @@ module castine_tb;
   // Moving out_top down gives field 0 a second request a few lines on, which must come without a
   // repeat, because the late field has started since the first picture line was read.
   // The run ends with a field request in flight when vin_clk stops (check_request_stop, below).
+  // Late fields of both parities that run past the next request follow (check_late_overlap).
   task automatic run_fields();
     int          drops;
     int          repeats;
@@ -2405,6 +2434,7 @@ module castine_tb;
     expect_counter(REG_ELASTIC_OVERRUN, 0, 0, "fields");
     expect_counter(REG_INPUT_DROPPED, 0, 0, "fields words of the fields discarded without a request and for their parity");
     check_request_stop();
+    check_late_overlap();
   endtask
 
   // GENLOCK
@@ -2991,6 +3021,140 @@ module castine_tb;
     expect_status_bit(STATUS_INPUT_LOST, 1, "request_stop after the stop");
   endtask
 
+  // LATE FIELDS ACROSS THE NEXT REQUEST
+  // SD 525 at 1:1 with the table's settings (CONTROL 0x41, since no reference runs), after a fresh
+  // reset. A field of one row sent before the first request regains the input, so the late fields
+  // are not the first after the reset. The frame store answers the request for field 0 1.44 ms late,
+  // and the request for field 1, taken while that field is still being sent, 1.81 ms late. Each
+  // late field starts about 20 lines into its output field and still sends rows at the next
+  // request. The row whose slot is under way at that request is sent at the end of its slot, so
+  // that five rows begin between the request and the next output field's first picture line, one
+  // more than the elastic slots hold. The late field's output field is black, with an underrun for
+  // each picture line read after the field started, and no line is overrun, dropped or repeated.
+  localparam realtime LATE_FIELD0_NS = 1.44e6;
+  localparam realtime LATE_FIELD1_NS = 1.81e6;
+  localparam int LATE_ROWS = 244;
+
+  // Called as the late answer to a request for field f starts, and returns once slot 0 has begun.
+  task automatic place_ending_slot(input logic f);
+    int      total;
+    int      lines_to_next;
+    realtime slot_ns;
+    realtime slot0_ns;
+    realtime next_ns;
+    realtime row_ns;
+    while (!(store_row >= 1))
+      @(posedge poll_tick);
+    total = standard ? 625 : 525;
+    lines_to_next = ((request_line_of(!f) - request_line_of(f)) % total + total) % total;
+    slot_ns = real'(case_pace) * vin_period_ns;
+    slot0_ns = $realtime - real'(vin_cycles - store_start_cycle) * vin_period_ns;
+    next_ns = request_ns + real'(lines_to_next) * line_ns();
+    store_ending_slot = int'($floor((next_ns - slot0_ns) / slot_ns));
+    row_ns = slot0_ns + real'(store_ending_slot + 1) * slot_ns - real'(slot_length(slot_start(store_ending_slot))) * vin_period_ns;
+    note($sformatf("late_overlap: slot %0d of the field for field %0d ends with its words, which begin %0.1f us after the next request",
+                   store_ending_slot, f, (row_ns - next_ns) / 1000.0));
+    if (row_ns <= next_ns)
+      fail("late_overlap: the row in the slot under way at the next request still begins before it");
+  endtask
+
+  // Follows the answer to field request `request` through its output field. Pulses are counted
+  // from drops and repeats.
+  task automatic check_late_field(input int request, input int drops, input int repeats);
+    string       what;
+    logic        f;
+    int          fields;
+    int          lines;
+    int          first_line;
+    int          first_window;
+    int          read_after;
+    int          rows_left;
+    realtime     answer_start;
+    logic [31:0] underruns_before;
+    logic [31:0] underruns_after;
+    int          counted;
+    ring_read(REG_ELASTIC_UNDERRUN, underruns_before);
+    while (!(field_requests >= request))
+      @(posedge poll_tick);
+    f = request_field[0];
+
+    // Answer and first row
+    while (!(store_busy && store_request == request))
+      @(posedge poll_tick);
+    answer_start = $realtime;
+    fields = store_fields;
+    place_ending_slot(f);
+    lines = sent_lines;
+    while (!(sent_lines > lines))
+      @(posedge poll_tick);
+    first_line = u_vout.current_line;
+    first_window = window_of(first_line, f);
+    read_after = (first_window < 0) ? 243 : 242 - first_window;
+    what = $sformatf("late_overlap field %0d answered %0.0f us after its request", f, (answer_start - request_ns) / 1000.0);
+    note($sformatf("%s: first row on output line %0d, %0d picture lines read after it", what, first_line, read_after));
+    if (first_window < 1)
+      fail($sformatf("%s: first row on line %0d, expected inside the window after its first picture line", what, first_line));
+
+    // Next request
+    while (!(field_requests >= request + 1))
+      @(posedge poll_tick);
+    rows_left = LATE_ROWS + 1 - store_row;
+    note($sformatf("%s: %0d rows still to come at the next request, on line %0d", what, rows_left, request_line));
+    if (!store_busy || store_fields != fields || rows_left < 5)
+      fail($sformatf("%s: %0d rows left at the next request, expected the field to run on with at least 5", what, rows_left));
+
+    // Counters after the field
+    while (!(store_fields > fields))
+      @(posedge poll_tick);
+    ring_read(REG_ELASTIC_UNDERRUN, underruns_after);
+    counted = int'(underruns_after[15:0]) - int'(underruns_before[15:0]);
+    note($sformatf("%s: field ended on output line %0d, %0d underruns", what, u_vout.current_line, counted));
+    if (counted < read_after - 1 || counted > read_after + 1)
+      fail($sformatf("%s: %0d underruns, expected %0d for the picture lines read after the field started", what, counted, read_after));
+    expect_counter(REG_ELASTIC_OVERRUN, 0, 0, what);
+    expect_counter(REG_DROP_REQUESTS, 0, 0, what);
+    expect_counter(REG_REPEAT_REQUESTS, 0, 0, what);
+    expect_counter(REG_LINE_OVERRUN, 0, 0, what);
+    if (drop_pulses != drops || repeat_pulses != repeats)
+      fail($sformatf("%s: %0d fs_drop and %0d fs_repeat pulses, expected none", what, drop_pulses - drops, repeat_pulses - repeats));
+  endtask
+
+  task automatic check_late_overlap();
+    int first;
+    int drops;
+    int repeats;
+    monitor_enable = 0;
+    spi_enable = 0;
+    resync_count++;
+    shadow_reset();
+    start_case("");
+    standard = 0;
+    write_register(REG_V_OFFSET0, 32'h0001_0000);
+    write_register(REG_STATUS_CLEAR, 32'h10);
+    write_register(REG_CONTROL, 32'h41);
+    ring_flush();
+    store_mode = 0;
+    default_policy = POLICY_BLACK;
+    first = field_requests;
+    drops = drop_pulses;
+    repeats = repeat_pulses;
+
+    // Input regained
+    build_flat_field(0, 1, 1);
+    send_field(0, 0);
+    if (field_requests != first)
+      fail("late_overlap: a field request came before the input was regained");
+    expect_status_bit(STATUS_INPUT_LOST, 0, "late_overlap after the field sent before any request");
+
+    // Late fields
+    build_flat_field(0, LATE_ROWS, 1);
+    case_field = 0;
+    answer_delays_ns = '{LATE_FIELD0_NS, LATE_FIELD1_NS};
+    store_mode = 2;
+    check_late_field(first + 1, drops, repeats);
+    check_late_field(first + 2, drops, repeats);
+  endtask
+
   initial begin : main
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -3014,6 +3178,7 @@ module castine_tb;
     case (test_name)
       "bist", "reset_vin": watchdog_ns = 24.0e6;
       "lock":              watchdog_ns = 10.0e6;
+      "fields":            watchdog_ns = 45.0e6;
       default:             watchdog_ns = 6.0e6;
     endcase
     if ($test$plusargs("ring_nominal"))
