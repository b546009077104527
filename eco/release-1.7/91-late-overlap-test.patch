diff --git a/design.json b/design.json
index e3ef38a..704ef70 100644
--- a/design.json
+++ b/design.json
@@ -100,7 +100,8 @@
       "+test=bist",
       "+test=fields",
       "+test=lock",
-      "+test=illegal_step"
+      "+test=illegal_step",
+      "+test=late_overlap"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/castine_tb.sv b/tb/castine_tb.sv
index 9aa66ed..67a86c5 100644
--- a/tb/castine_tb.sv
+++ b/tb/castine_tb.sv
@@ -172,9 +172,10 @@ module castine_tb;
   // cost, and the waits poll a tick on every 16th core_clk edge. The exceptions keep a nominal
   // period: the ring clock in reset_ring, and the input clock in workload and sd (the power
   // workloads) and in coef_live, whose paced HD lines would leave only two idle input cycles
-  // between them at 67.5 MHz. +vin_nominal gives any run the nominal input clock, and
-  // +ring_nominal both nominal clocks from the start. +ring_window_nominal keeps the fast ring
-  // clock for the setup and moves it to 100 ns before the picture window of workload, sd and idle.
+  // between them at 67.5 MHz. In late_overlap vin_clk toggles on every fifth edge, the 27 MHz of
+  // SD input. +vin_nominal gives any run the nominal input clock, and +ring_nominal both nominal
+  // clocks from the start. +ring_window_nominal keeps the fast ring clock for the setup and moves
+  // it to 100 ns before the picture window of workload, sd and idle.
   real  core_period_ns = 7.407;
   real  vcxo_gain = 0.0;             // relative period change at a full-scale DAC word above mid-scale
   logic vcxo_rising = 0;             // the VCXO frequency rises with the word (for dac_invert)
@@ -653,11 +654,13 @@ module castine_tb;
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
@@ -705,6 +708,7 @@ module castine_tb;
       pulse_start_line = u_vout.current_line;
       pulse_start_field = u_vout.current_field;
       pulse_start_eav_age = $realtime - u_vout.eav_time;
+      pulse_start_ns = $realtime;
     end else if (pins != 0) begin
       pulse_pins = pulse_pins | pins;
     end else if (pulse_pins != 0) begin
@@ -784,6 +788,7 @@ module castine_tb;
         raised_requests++;
         if (taken) begin
           field_requests++;
+          request_ns = pulse_start_ns;
           note($sformatf("field request for field %0d on line %0d", request_field, line));
         end else begin
           note($sformatf("field request for field %0d on line %0d cut before a vin_clk rise", request_field, line));
@@ -832,10 +837,14 @@ module castine_tb;
 
   // FRAME STORE
   // Modes: 0 ignores requests, 1 answers a request for case_field, 2 answers any request with
-  // the F bit set to match it.
+  // the F bit set to match it. A request taken while a field is being sent is answered when that
+  // field ends, and late_answer_ns holds back the answers to the first four requests. Each slot's
+  // words start with the slot, except in store_ending_slot, whose words end with it.
   int      store_mode = 0;
   logic    store_busy = 0;
   int      store_fields = 0;
+  int      store_request = 0;        // field request that the field being sent answers
+  int      store_ending_slot = 0;    // slot of the field being sent whose words end with the slot
   int      store_word = 0;           // index of the word being sent
   int      store_row = 0;            // paced slots started in this field
   longint  store_start_cycle = 0;
@@ -844,6 +853,7 @@ module castine_tb;
   logic    armed_compare = 0;
   logic    compare_any_field = 0;      // the other field is answered so that expect.hex holds for it
   int      other_skip = 0;
+  realtime late_answer_ns [1:4] = '{default: 0.0};   // answer to field request n, held back from its rise
 
   // INPUT WORD ACCOUNTING
   // The bench follows the structure of the words it sends, so that the words a reset or a closed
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
@@ -967,19 +988,24 @@ module castine_tb;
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
         @(posedge poll_tick);
       seen = field_requests;
+      answer_ns = request_ns + ((seen >= 1 && seen <= 4) ? late_answer_ns[seen] : 0.0);
       flip = 0;
       if (store_mode == 2)
         flip = (request_field != case_field);
       if ((store_mode == 1 && request_field == case_field) || store_mode == 2) begin
         if (armed_compare && (request_field == case_field || compare_any_field))
           arm_compare(request_field);
+        while ($realtime < answer_ns)
+          @(posedge poll_tick);
+        store_request = seen;
         send_field(flip, (flip && compare_any_field) ? other_skip : 0);
       end
     end
@@ -2991,6 +3017,194 @@ module castine_tb;
     expect_status_bit(STATUS_INPUT_LOST, 1, "request_stop after the stop");
   endtask
 
+  // LATE FIELDS ACROSS THE NEXT REQUEST
+  // SD 525 at 1:1 with the table's settings (CONTROL 0x41, since no reference runs) and vin_clk
+  // at 27 MHz, so that P is 1716 and each row takes one output line. A field of one row sent
+  // before the first request regains the input, so the late fields are not the first after the
+  // reset. The frame store answers the request for field 0 1.44 ms late and the one for field 1
+  // 1.81 ms late. Each late field starts about 20 lines into its output field and still sends
+  // rows at the next request. The row whose slot is under way at that request is sent at the end
+  // of its slot, so that five rows begin between the request and the next output field's first
+  // picture line, one more than the elastic slots hold. The late field's output field is black,
+  // with an underrun for each picture line read after the field started, and no line is overrun,
+  // dropped or repeated. The next field waits for the frame store and is late as well. The field
+  // after that is answered at once and compared whole.
+  localparam realtime LATE_FIELD0_NS = 1.44e6;
+  localparam realtime LATE_FIELD1_NS = 1.81e6;
+
+  function automatic logic [9:0] graded_y(input int row, input int x);
+    return 10'(64 + (x * 3 + row * 29) % 896);
+  endfunction
+
+  function automatic logic [9:0] graded_c(input int row, input int x);
+    return 10'(96 + (x * 7 + row * 13) % 832);
+  endfunction
+
+  // 244 rows of field 0 whose values change with row and pixel. Output line i of field 0 shows
+  // row i + 1, and so does line i of field 1 when its field leaves out the first row.
+  task automatic build_graded_field();
+    int count;
+    count = 0;
+    add_trs(count, 0, 1, 1, 1);
+    add_trs(count, 0, 1, 0, 0);
+    for (int r = 0; r < 244; r++) begin
+      add_trs(count, 0, 0, 1, 1);
+      add_trs(count, 0, 0, 0, 0);
+      for (int x = 0; x < 720; x++)
+        input_words[count++] = {1'b0, graded_y(r, x), graded_c(r, x)};
+    end
+    add_trs(count, 0, 1, 1, 1);
+    add_trs(count, 0, 1, 0, 0);
+    for (int w = 0; w < 243; w++) begin
+      for (int x = 0; x < 720; x++) begin
+        expect_words[w * 1440 + 2 * x] = graded_c(w + 1, x);
+        expect_words[w * 1440 + 2 * x + 1] = graded_y(w + 1, x);
+      end
+    end
+    input_count = count;
+    expect_lines = 243;
+    power_first = 0;
+    power_last = 242;
+    case_field = 0;
+    case_pace = input_pacing(32'h0001_0000);
+    case_name = "graded";
+  endtask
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
+  // Follows the answer to field request `request` through its output field. With overlap set,
+  // the field must still be sending rows at the next request.
+  task automatic check_late_field(input int request, input logic overlap);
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
+    if (overlap)
+      place_ending_slot(f);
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
+    if (overlap) begin
+      while (!(field_requests >= request + 1))
+        @(posedge poll_tick);
+      rows_left = 245 - store_row;
+      note($sformatf("%s: %0d rows still to come at the next request, on line %0d", what, rows_left, request_line));
+      if (!store_busy || store_fields != fields || rows_left < 5)
+        fail($sformatf("%s: %0d rows left at the next request, expected the field to run on with at least 5", what, rows_left));
+    end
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
+    if (drop_pulses != 0 || repeat_pulses != 0)
+      fail($sformatf("%s: %0d fs_drop and %0d fs_repeat pulses, expected none", what, drop_pulses, repeat_pulses));
+  endtask
+
+  task automatic run_late_overlap();
+    logic [31:0] underruns;
+    start_case("");
+    standard = 0;
+    write_register(REG_H_STEP, 32'h0001_0000);
+    write_register(REG_H_OFFSET, 32'h0);
+    write_register(REG_V_STEP, 32'h0001_0000);
+    write_register(REG_V_OFFSET0, 32'h0001_0000);
+    write_register(REG_V_OFFSET1, 32'h0);
+    write_register(REG_OUT_H, 32'h0000_02D0);
+    write_register(REG_OUT_V, 32'h0000_00F3);
+    write_register(REG_STATUS_CLEAR, 32'h10);
+    write_register(REG_CONTROL, 32'h41);
+    ring_flush();
+    default_policy = POLICY_BLACK;
+
+    // Input regained
+    store_mode = 0;
+    build_flat_field(0, 1, 1);
+    send_field(0, 0);
+    if (field_requests != 0)
+      fail("late_overlap: a field request came before the input was regained");
+    expect_status_bit(STATUS_INPUT_LOST, 0, "late_overlap after the field sent before any request");
+
+    // Late fields
+    build_graded_field();
+    other_skip = 1;
+    compare_any_field = 1;
+    late_answer_ns[1] = LATE_FIELD0_NS;
+    late_answer_ns[2] = LATE_FIELD1_NS;
+    store_mode = 2;
+    check_late_field(1, 1);
+    check_late_field(2, 1);
+    check_late_field(3, 0);
+
+    // Picture back
+    ring_read(REG_ELASTIC_UNDERRUN, underruns);
+    arm_compare(1);
+    wait_compared(1, 300);
+    expect_counter(REG_ELASTIC_UNDERRUN, int'(underruns[15:0]), int'(underruns[15:0]), "late_overlap field compared after the late fields");
+    expect_counter(REG_DROP_REQUESTS, 0, 0, "late_overlap at the end");
+    expect_counter(REG_REPEAT_REQUESTS, 0, 0, "late_overlap at the end");
+    check_no_loss("late_overlap at the end");
+    check_picture_status("late_overlap at the end");
+    if (drop_pulses != 0 || repeat_pulses != 0)
+      fail($sformatf("late_overlap: %0d fs_drop and %0d fs_repeat pulses, expected none", drop_pulses, repeat_pulses));
+  endtask
+
   initial begin : main
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -3001,6 +3215,7 @@ module castine_tb;
     case (test_name)
       "workload", "sd", "coef_live": vin_edges_per_half = 0;
       "rate":                        vin_edges_per_half = 1;
+      "late_overlap":                vin_edges_per_half = 5;
       default:                       vin_edges_per_half = 2;
     endcase
     if ($test$plusargs("vin_nominal") || $test$plusargs("ring_nominal"))
@@ -3014,9 +3229,10 @@ module castine_tb;
     case (test_name)
       "bist", "reset_vin": watchdog_ns = 24.0e6;
       "lock":              watchdog_ns = 10.0e6;
+      "late_overlap":      watchdog_ns = 75.0e6;
       default:             watchdog_ns = 6.0e6;
     endcase
-    if ($test$plusargs("ring_nominal"))
+    if ($test$plusargs("ring_nominal") && watchdog_ns < 60.0e6)
       watchdog_ns = 60.0e6;
     case (test_name)
       "workload":     run_workload();
@@ -3031,6 +3247,7 @@ module castine_tb;
       "fields":       run_fields();
       "lock":         run_lock();
       "illegal_step": run_illegal_step();
+      "late_overlap": run_late_overlap();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
