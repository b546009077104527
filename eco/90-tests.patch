diff -ruN mid/checks.mk t/checks.mk
--- a/checks.mk
+++ b/checks.mk
@@ -71,6 +71,18 @@
 	python3 scripts/check_scan_capture.py --netlist $(CHECK_NETLIST) --liberty $(CHECK_LIBS_TYP) \
 	  --work $(CHECKS_DIR)/scan $(CHECK_SIM_ARGS)
 
+# RANDOM START
+# The bench's short picture run on the RTL from random register starts, with every assertion live, so that
+# no assertion judges the design before reset has acted. The random start's options stand in the simulator's
+# make include.
+CHECK_TARGETS += check-random-start
+
+.PHONY: check-random-start
+
+check-random-start:
+	python3 scripts/check_random_start.py --work $(CHECKS_DIR)/random_start $(CHECK_SIM_ARGS) \
+	  --sim-random='$(CHECK_SIM_RANDOM)'
+
 # POWER BREAKDOWN
 # Each workload's standard-cell power by clock-tree level, clock gating and unit, from the activity of the
 # power check. A report for the power plan, so it is not part of checks.
diff -ruN mid/scripts/check_random_start.py t/scripts/check_random_start.py
--- a/scripts/check_random_start.py
+++ b/scripts/check_random_start.py
@@ -0,0 +1,75 @@
+#!/usr/bin/env python3
+"""The chip's RTL from random starts of its registers, through reset and a short picture, with its assertions live."""
+
+import argparse
+import re
+import shlex
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).parent))
+import simulation  # noqa: E402
+
+# The design's own bench takes these from the sign-off configuration's pad macros and the kit.
+CELL_MODELS = ["tb/kit_cells.sv", "tb/pad_cells.sv"]
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    simulation.add_arguments(parser, timeout_s=600)
+    parser.add_argument("--sim-random", required=True,
+                        help="simulator options for a random start, with {seed} and {module}")
+    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5])
+    parser.add_argument("--run", default="+test=sd", help="plusargs of the bench run")
+    args = parser.parse_args()
+
+    if not args.sim_random.strip():
+        print("FAIL random start: no simulator options for a random start were given")
+        return 1
+    design = simulation.design()
+    bench = design["bench"]
+    work = Path(args.work)
+    try:
+        files = simulation.file_list(work / "random_start.f", bench=CELL_MODELS + bench["files"])
+    except FileNotFoundError as missing:
+        print("FAIL random start: missing simulation source %s" % missing)
+        return 1
+
+    failed = []
+    for seed in args.seeds:
+        command = simulation.command(args.sim, files=files, top=bench["top"])
+        command += simulation.command(args.sim_random, seed=seed, module=design["top"])
+        command += shlex.split(args.run)
+        log = work / ("seed_%d.log" % seed)
+        code, text = simulation.run(command, log, args.timeout)
+        verdict = simulation.bench_verdict(text)
+        passed = code == 0 and verdict == "PASS"
+        if not passed:
+            failed.append(seed)
+        print("%s random start seed %d: exit %s, %s (%s)" % ("PASS" if passed else "FAIL", seed, code,
+                                                           verdict or "no verdict", log))
+
+        # The first few reports of the design's own checks, each with its indented detail line
+        reports = []
+        lines = text.splitlines()[1:]
+        for number, line in enumerate(lines):
+            if re.search(r"assert|error", line, re.I) and not line.startswith("BENCH"):
+                detail = lines[number + 1] if number + 1 < len(lines) and lines[number + 1][:1].isspace() else ""
+                reports.append(" ".join((line.strip() + " " + detail.strip()).split()))
+        for line in reports[:6]:
+            print("  %s" % line.strip())
+        if len(reports) > 6:
+            print("  and %d more" % (len(reports) - 6))
+
+    print("%s random start: %d of %d seeds failed (%s), bench run %s" % (
+        "FAIL" if failed else "PASS", len(failed), len(args.seeds), ", ".join(map(str, failed)) or "none", args.run))
+    return 1 if failed else 0
+
+
+if __name__ == "__main__":
+    try:
+        sys.exit(main())
+    except Exception as error:  # noqa: BLE001
+        # Any input that the script cannot read is a failure of the check.
+        print("FAIL random start: %s: %s" % (type(error).__name__, error))
+        sys.exit(1)
diff -ruN mid/tb/castine_tb.sv t/tb/castine_tb.sv
--- a/tb/castine_tb.sv
+++ b/tb/castine_tb.sv
@@ -1593,40 +1593,47 @@
 
   // RESET OF THE INPUT DOMAIN
   // Both output fields show a sloping edge from a 1080i frame. The input reset falls inside row 12
-  // of field 0, after the last row that its picture uses, so that picture is compared whole. The
-  // field sent for field 1 after the release is compared too, and the edge must move right on
-  // every line of the frame that the two fields make up. A second input reset cuts the request
-  // for field 1 between its two sampling rises. A ring write runs through each reset, and the
-  // command of the first ends in the first cycle after the release. Both must be done.
+  // of field 0, after the last row that its picture uses, so that picture is compared whole. It
+  // lasts over 2 us with vin_clk running, which is no input loss. The field sent for field 1 after
+  // the release is compared too, and the edge must move right on every line of the frame that the
+  // two fields make up. A second input reset cuts the request for field 1 between its two sampling
+  // rises. A ring write runs through each reset, and the command of the first ends in the first
+  // cycle after the release. Both must be done.
+  localparam realtime INPUT_RESET_NS = 2100.0;
+
   task automatic run_reset_vin();
     logic [31:0] underrun;
     int          raised;
     int          strict;
+    realtime     reset_start;
     store_mode = 1;
     default_policy = POLICY_BLACK;
     armed_compare = 1;
     start_case("slope_f0", -1);
 
-    // vin_clk and ring_clk share their edges here. The input reset falls 28 bits into a write
-    // frame, and its release 1 ns after the falling edge at which that frame ends.
+    // vin_clk and ring_clk share their edges here. The write frame starts inside the input reset,
+    // and the reset is released 1 ns after the falling edge at which that frame ends.
     wait_store_burst(13, 271);
     armed_compare = 0;
+    #2.0;
+    vin_rst_n = 0;
+    reset_start = $realtime;
+    #1.0;
+    if (fs_drop !== 1'b0 || fs_repeat !== 1'b0)
+      fail("reset_vin: fs pins not low at once in the input reset");
+    while ($realtime - reset_start < INPUT_RESET_NS - 50.0 * vin_period_ns)
+      @(negedge vin_clk);
     fork
       ring_access(OP_WRITE, REG_COEF_DATA0, 32'h1357_9BDF);
       begin
         wait (ring_frame);
-        repeat (28) @(negedge vin_clk);
-        #2.0;
-        vin_rst_n = 0;
-        #1.0;
-        if (fs_drop !== 1'b0 || fs_repeat !== 1'b0)
-          fail("reset_vin: fs pins not low at once in the input reset");
-        repeat (20) @(negedge vin_clk);
+        repeat (48) @(negedge vin_clk);
         if (fs_drop !== 1'b0 || fs_repeat !== 1'b0)
           fail("reset_vin: fs pins not low in the input reset");
         #1.0;
         mark_input();
         vin_rst_n = 1;
+        note($sformatf("reset_vin: input reset held %0.0f ns", $realtime - reset_start));
         sample_release_edge();
       end
     join
@@ -1649,6 +1656,7 @@
     end
     wait_compared(1, 20);
     expect_counter(REG_ELASTIC_UNDERRUN, 0, 0, "reset_vin field cut after its picture rows");
+    cut_stray_rows();
 
     // The input reset falls again between the two rises that see the request for field 1. The
     // frame store takes it and sends the field, while a strict frame store would see none.
@@ -1680,6 +1688,148 @@
     check_edge_order();
   endtask
 
+  // Offsets of a reset from a core_clk rise, in constant delays, which the simulators run fastest.
+  // Offset 0 falls in the time step of the rise itself.
+  localparam real OFFSET_NS [0:7] = '{0.0, 0.4, 1.0, 1.9, 3.7, 5.5, 6.6, 7.0};
+
+  task automatic core_offset(input int offset);
+    case (offset)
+      0: ;
+      1: #0.4;
+      2: #1.0;
+      3: #1.9;
+      4: #3.7;
+      5: #5.5;
+      6: #6.6;
+      default: #7.0;
+    endcase
+  endtask
+
+  // INPUT RESETS ACROSS PIXEL WORDS
+  // A field that starts with no request outstanding still passes its rows to the line stores, so
+  // each of these one-row fields carries pixel words into the core. An input reset falls in each at
+  // another offset from a core_clk rise, over the two core cycles of a vin_clk period, while words
+  // leave the FIFO. The specification loses the words in the FIFO but does not say whether the word
+  // leaving it at that edge is among them. The rule tested is that such a word is taken whole or
+  // not at all and leaves nothing behind: the rest of the row after the release is counted as
+  // dropped, the fields show nowhere, no line overrun is counted, and the next field is shown
+  // whole with no request, drop, repeat or overrun of its own.
+  localparam int STRAY_PIXELS = 96;
+  localparam int STRAY_CUT = 40;
+
+  int stray_sent = 0;
+
+  task automatic cut_stray_rows();
+    int offsets [0:3] = '{0, 3, 4, 5};
+    for (int step = 0; step < 8; step++) begin
+      fork
+        send_stray_row(step);
+        begin
+          stray_sent = 0;
+          while (stray_sent < STRAY_CUT)
+            @(posedge vin_clk);
+          repeat (1 + step / 4) @(posedge core_clk);
+          core_offset(offsets[step % 4]);
+          vin_rst_n = 0;
+          repeat (8) @(negedge vin_clk);
+          #1.0;
+          mark_input();
+          vin_rst_n = 1;
+        end
+      join
+      repeat (16) @(negedge vin_clk);
+      expect_dropped_after_release($sformatf("reset_vin row cut %0.1f ns after core cycle %0d", OFFSET_NS[offsets[step % 4]], step / 4), 0, 2);
+      write_register(REG_INPUT_DROPPED, 32'h0);
+    end
+    expect_counter(REG_LINE_OVERRUN, 0, 0, "reset_vin rows cut by input resets");
+    cut_closed_rows();
+
+    // A last field of one row, not cut, closes the line stores' work as usual.
+    send_stray_row(8);
+  endtask
+
+  // INPUT RESETS WITH THE STREAM CLOSED
+  // With run = 0 every pixel that reaches the core is counted, and the same eight resets fall in
+  // such rows. The core side of the FIFO enters reset at a core_clk edge at most 30 ns after the
+  // pin, so it still takes and counts up to four words, and the words left in the FIFO then are
+  // lost. INPUT_DROPPED must hold no pixel sampled after the pin fell, and at least those sampled
+  // before it less the FIFO's content, which the specification does not bound. The bench takes
+  // FIFO_LAG_WORDS for it. The rest of each row after the release counts to within 2 words.
+  localparam int FIFO_LAG_WORDS = 4;
+
+  task automatic cut_closed_rows();
+    int          offsets [0:3] = '{0, 3, 4, 5};
+    int          sampled;
+    logic [31:0] data;
+    longint      low;
+    longint      high;
+    string       counts;
+    write_register(REG_CONTROL, shadow[REG_CONTROL] & ~32'h1);
+    counts = "";
+    for (int step = 0; step < 8; step++) begin
+      write_register(REG_INPUT_DROPPED, 32'h0);
+      fork
+        send_stray_row(step);
+        begin
+          stray_sent = 0;
+          while (stray_sent < STRAY_CUT)
+            @(posedge vin_clk);
+          repeat (1 + step / 4) @(posedge core_clk);
+          core_offset(offsets[step % 4]);
+          sampled = stray_sent;
+          vin_rst_n = 0;
+          repeat (8) @(negedge vin_clk);
+          #1.0;
+          mark_input();
+          vin_rst_n = 1;
+        end
+      join
+      repeat (16) @(negedge vin_clk);
+      ring_read(REG_INPUT_DROPPED, data);
+      low = longint'(sampled) - FIFO_LAG_WORDS + mark_cut_pixels - 2;
+      high = longint'(sampled) + mark_cut_pixels + 2;
+      note($sformatf("reset_vin closed row cut %0.1f ns after core cycle %0d: INPUT_DROPPED %0d, %0d pixels sampled before the pin, %0d after the release",
+                     OFFSET_NS[offsets[step % 4]], step / 4, data[15:0], sampled, mark_cut_pixels));
+      counts = {counts, $sformatf(" %0d", longint'(data[15:0]) - mark_cut_pixels - sampled)};
+      if (longint'(data[15:0]) < low || longint'(data[15:0]) > high)
+        fail($sformatf("reset_vin closed row cut %0.1f ns after core cycle %0d: INPUT_DROPPED reads %0d, expected %0d..%0d",
+                       OFFSET_NS[offsets[step % 4]], step / 4, data[15:0], low, high));
+    end
+    note($sformatf("reset_vin closed rows: words counted less those sampled before the pin and after the release:%s", counts));
+    expect_counter(REG_FIFO_OVERFLOW, 0, 0, "reset_vin closed rows cut by input resets");
+    write_register(REG_INPUT_DROPPED, 32'h0);
+    write_register(REG_CONTROL, shadow[REG_CONTROL] | 32'h1);
+  endtask
+
+  task automatic send_stray_row(input int seed);
+    for (int k = 0; k < 4; k++)
+      present_stray(k, 1, 1);
+    for (int k = 0; k < 4; k++)
+      present_stray(k, 1, 0);
+    for (int k = 0; k < 4; k++)
+      present_stray(k, 0, 1);
+    for (int k = 0; k < 4; k++)
+      present_stray(k, 0, 0);
+    for (int x = 0; x < STRAY_PIXELS; x++) begin
+      @(negedge vin_clk);
+      present_word({10'(64 + (x * 29 + seed * 97) % 800), 10'(64 + (x * 53 + seed * 31) % 800)});
+      stray_sent = x + 1;
+    end
+    for (int k = 0; k < 4; k++)
+      present_stray(k, 1, 1);
+    for (int k = 0; k < 4; k++)
+      present_stray(k, 1, 0);
+    @(negedge vin_clk);
+    drive_idle();
+  endtask
+
+  task automatic present_stray(input int k, input logic v, input logic h);
+    logic [9:0] code;
+    code = (k == 0) ? 10'h3FF : (k == 3) ? trs_code(0, v, h) : 10'h000;
+    @(negedge vin_clk);
+    present_word({code, code});
+  endtask
+
   // Line 283 (F = 1) lies above line 21 in 525, and line 23 (F = 0) above line 336 in 625.
   task automatic check_edge_order();
     int   upper;
@@ -1742,6 +1892,8 @@
     logic [31:0] new_value;
     logic [31:0] value;
     int          first_applied;
+    int          taken_cycle;
+    string       applied;
     store_mode = 1;
     default_policy = POLICY_BLACK;
     armed_compare = 1;
@@ -1764,7 +1916,7 @@
     first_applied = -1;
     for (int cycles = 0; cycles <= 6; cycles++) begin
       new_value = ~old_value ^ (32'(cycles) << 12);
-      ring_write_reset_after_end(REG_COEF_DATA0, new_value, cycles);
+      ring_write_reset_after_end(REG_COEF_DATA0, new_value, cycles, 2);
       ring_read(REG_COEF_DATA0, value);
       if (value != old_value && value != new_value)
         fail($sformatf("reset_ring: reset %0d core cycles after the edge after the frame end left COEF_DATA0 %08h (old %08h, written %08h)",
@@ -1775,6 +1927,27 @@
     end
     note($sformatf("reset_ring: a write is kept from a reset %0d core cycles after the edge that follows its frame end", first_applied));
 
+    // Resets at offsets within the core_clk period in which the write is taken, from the rise
+    // before it to just after the rise that takes it. The write must be applied whole or not at all.
+    taken_cycle = (first_applied < 0) ? 7 : (first_applied == 0) ? 1 : first_applied;
+    applied = "";
+    for (int step = 0; step < 10; step++) begin
+      int cycles;
+      int offset;
+      cycles = (step < 8) ? taken_cycle - 1 : taken_cycle;
+      offset = (step < 8) ? step : step - 8;
+      new_value = ~old_value ^ (32'(step) << 24);
+      ring_write_reset_after_end(REG_COEF_DATA0, new_value, cycles, offset);
+      ring_read(REG_COEF_DATA0, value);
+      if (value != old_value && value != new_value)
+        fail($sformatf("reset_ring: reset %0.1f ns after core cycle %0d past the edge after the frame end left COEF_DATA0 %08h (old %08h, written %08h)",
+                       OFFSET_NS[offset], cycles, value, old_value, new_value));
+      applied = {applied, (value == new_value) ? "1" : "0"};
+      old_value = value;
+    end
+    note($sformatf("reset_ring: writes applied (1) or not (0) for resets 0 to 7.0 ns after core cycle %0d and 0 and 0.4 ns after cycle %0d: %s",
+                   taken_cycle - 1, taken_cycle, applied));
+
     // Resets inside write frames
     for (int k = 0; k < 64; k++) begin
       new_value = ~old_value ^ (32'(k) << 4);
@@ -1806,9 +1979,10 @@
     expect_register(REG_OUT_H, 32'hFFFF_FFFF, 32'h0000_02C0, "reset_ring write after the resets");
   endtask
 
-  // The reset falls 1 ns after the given number of core_clk rises past the edge that follows the
-  // frame end, inside the half period in which the write may be applied or not.
-  task automatic ring_write_reset_after_end(input logic [7:0] address, input logic [31:0] data, input int cycles);
+  // The reset falls at the given offset after the given number of core_clk rises past the edge
+  // that follows the frame end, inside the half period in which the write may be applied or not.
+  task automatic ring_write_reset_after_end(input logic [7:0] address, input logic [31:0] data, input int cycles,
+                                            input int offset);
     logic [47:0] response;
     fork
       ring_shift({OP_WRITE, 6'd0, address, data}, response);
@@ -1817,7 +1991,7 @@
         wait (!ring_frame);
         repeat (2) @(posedge ring_clk);
         repeat (cycles) @(posedge core_clk);
-        #1.0;
+        core_offset(offset);
         ring_rst_n = 0;
         @(negedge ring_clk);
         @(negedge ring_clk);
@@ -2521,14 +2695,23 @@
   // LINES CUT BY THE NEXT LINE
   // A picture that reaches 31 pixels past the end of each input line breaks the line-end rule, so
   // with vin_clk at the core clock and no pacing each line's first pixel cuts the line before.
-  // The 2-pixel row is cut before its first output, so the rows on either side of it carry the
-  // same line parity, and with the 26-pixel row after it the merge is left holding luma of one
-  // line while chroma of the next arrives. The chip may lose output pixels of these lines, but
-  // the scaler must go on, and the next field, sent with legal settings, is compared in full.
-  // vin_clk is switched in phase with core_clk, which makes the cut points repeatable.
+  // Each 2-pixel row is cut before its first output, so the rows on either side of it carry the
+  // same line parity. The short row after it (26 pixels, then every even length from 30 to 48)
+  // gives no output, one or a few before the next row cuts it, and the merge is left holding luma
+  // of one line while chroma of the next arrives. The chip may lose output pixels of these lines,
+  // but the scaler must go on without a failed assertion, and the next field, sent with legal
+  // settings, is compared in full. vin_clk is switched in phase with core_clk, which makes the cut
+  // points repeatable.
   task automatic check_line_cut();
-    int rows [0:4] = '{600, 2, 26, 600, 600};
+    int short_rows [0:10] = '{26, 30, 32, 34, 36, 38, 40, 42, 44, 46, 48};
+    int rows [0:33];
     int count;
+    rows[0] = 600;
+    for (int k = 0; k < 11; k++) begin
+      rows[3 * k + 1] = 2;
+      rows[3 * k + 2] = short_rows[k];
+      rows[3 * k + 3] = 600;
+    end
     write_register(REG_H_STEP, 32'h0001_0000);
     write_register(REG_H_OFFSET, 32'h001F_0000);
     write_register(REG_OUT_H, 32'h0000_02D0);
@@ -2539,7 +2722,7 @@
     count = 0;
     add_trs(count, 0, 1, 1, 1);
     add_trs(count, 0, 1, 0, 0);
-    for (int r = 0; r < 5; r++) begin
+    for (int r = 0; r < 34; r++) begin
       add_trs(count, 0, 0, 1, 0);
       add_trs(count, 0, 0, 0, 0);
       for (int x = 0; x < rows[r]; x++)
diff -ruN mid/tests/extra/castine_extra_tb.sv t/tests/extra/castine_extra_tb.sv
--- a/tests/extra/castine_extra_tb.sv
+++ b/tests/extra/castine_extra_tb.sv
@@ -252,6 +252,8 @@
   int          fs_lead = 3;
   int          out_top = 0;
   int          out_lines = 0;
+  int          out_left = 0;
+  int          out_width = 0;
   logic [31:0] v_step = 32'h0001_0000;
   logic [31:0] v_offset [0:1] = '{0, 0};
 
@@ -288,6 +290,10 @@
           out_lines = int'(setup_words[2 * setup_count + 1][8:0]);
           out_top = int'(setup_words[2 * setup_count + 1][24:16]);
         end
+        8'h07: begin
+          out_width = int'(setup_words[2 * setup_count + 1][9:0]);
+          out_left = int'(setup_words[2 * setup_count + 1][25:16]);
+        end
         8'h04: v_step = setup_words[2 * setup_count + 1];
         8'h05: v_offset[0] = setup_words[2 * setup_count + 1];
         8'h06: v_offset[1] = setup_words[2 * setup_count + 1];
@@ -470,8 +476,10 @@
   int     long_gap = 0;
   logic [7:0] late_requests = 0;
   realtime late_ns = 0;
+  realtime slot_time [0:1][0:63];         // when the store began each slot of each field
   logic   late_parity = 0;
   logic   stray_after_stop = 0;
+  int     lead_row_pixels [0:1] = '{-1, -1};  // a short row sent ahead of row 0, in its slot
 
   task automatic present(input logic [19:0] word, input logic pixel);
     @(negedge vin_clk);
@@ -514,7 +522,11 @@
           @(posedge poll_tick);
         while (vin_cycles < target)
           @(posedge vin_clk);
+        if (store_slot < 64)
+          slot_time[f][store_slot] = $realtime;
         store_slot++;
+        if (store_slot == 2 && lead_row_pixels[f] >= 0)
+          send_lead_row(input_words[base + i + 3][18], lead_row_pixels[f]);
       end
       present(input_words[base + i][19:0], pixel_word[base + i]);
 
@@ -532,6 +544,16 @@
     store_busy = 0;
   endtask
 
+  // The short row opens the field, and row 0 follows it with no gap.
+  task automatic send_lead_row(input logic f, input int pixels);
+    for (int k = 0; k < 4; k++)
+      present(trs_word(k, f, 0, 1), 0);
+    for (int k = 0; k < 4; k++)
+      present(trs_word(k, f, 0, 0), 0);
+    for (int i = 0; i < pixels; i++)
+      present({10'(16 + $urandom_range(900)), 10'(16 + $urandom_range(900))}, 1);
+  endtask
+
   // One row of the given parity, closed by a V = 1 line. Without the opening V = 1 line, the row
   // starts a field by its F alone.
   task automatic send_stray_field(input logic f, input int pixels, input logic opening);
@@ -587,7 +609,11 @@
   logic    picture_on = 1;
   int      off_lines = 0;
   logic    black_field [0:1] = '{0, 0};
-  logic    free_field [0:1] = '{0, 0};             // window lines not judged
+  logic    free_field [0:1] = '{0, 0};             // window lines not judged here
+  logic    free_black [0:1][0:MAX_EXPECT_LINES - 1];
+  realtime free_first_word [0:1][0:MAX_EXPECT_LINES - 1] = '{default: '{default: 0.0}};
+  int      free_good [0:1][0:MAX_EXPECT_LINES - 1];     // words from the start equal to the case's line
+  logic [9:0] free_words [0:1][0:MAX_EXPECT_LINES - 1][0:1439];
   int      repeat_from [0:1] = '{-1, -1};
 
   function automatic logic [9:0] black_word(input int k);
@@ -671,7 +697,11 @@
       if (!black)
         fail($sformatf("field %0d window line %0d (line %0d) below the compared lines is not black", f, w, line));
     end else if (free_field[f]) begin
-      return;
+      free_black[f][w] = black;
+      free_first_word[f][w] = first_word;
+      free_good[f][w] = matching_words(f, w);
+      for (int k = 0; k < 1440; k++)
+        free_words[f][w][k] = u_vout.line_words[k];
     end else if (black_field[f]) begin
       black_checked[f]++;
       if (!black)
@@ -892,6 +922,104 @@
     expect_counter(REG_ELASTIC_UNDERRUN, 0, "stream_stop");
   endtask
 
+  // STREAM STOPPED INSIDE A PICTURE ROW
+  // After a stray field has regained the input, the field for output field 0 is answered 1.3
+  // lines late and stops 90 pixels into the last row that picture line 3 reads, with vin_clk
+  // running and no closing code. Line 3 is found and cut, and line 4 is read before the idle
+  // timeout closes the field, so it is missing and repeats line 3 as shown. Each of its picture
+  // words is the word that line 3 showed, or black where that word is no longer in the buffer,
+  // and its first one must be line 3's. After the timeout the rows beyond the last are taken as
+  // the last row, so no later line may be black. Lines before line 3 are as the case or, being
+  // late, repeat the line above. Field 1 is shown whole, and no line is lost to an overrun. With
+  // next_row set the stream stops in the row after that, so line 3 is whole when it is read.
+  localparam int STOP_LINE = 3;
+  localparam int STOP_ROW_PIXELS = 90;
+  localparam realtime IDLE_CLOSE_NS = 12000.0 * 7.407;
+
+  task automatic run_stream_stop_row(input logic next_row);
+    int          stop_row;
+    int          picture_first;
+    int          picture_last;
+    int          w;
+    int          same;
+    int          blacked;
+    realtime     stop_ns;
+    logic [31:0] underrun;
+    load_case("field_edges");
+    stop_row = picture_row(0, STOP_LINE) + 2 + int'(next_row);
+    stop_word[0] = slot_start(0, stop_row + 1) + 8 + STOP_ROW_PIXELS;
+    late_requests = 8'b001;
+    late_ns = 1.3 * line_ns();
+    free_field[0] = 1;
+    start_up();
+    send_stray_field(!params[5][0], slot_start(1, 2) - slot_start(1, 1) - 8, 1);
+    wait_ns(10000.0);
+    expect_status(INPUT_LOST, 0, "stream_stop_row after the field sent before any request");
+    while (!store_busy)
+      @(posedge poll_tick);
+    while (store_busy)
+      @(posedge poll_tick);
+    stop_ns = $realtime;
+    note($sformatf("stream stopped %0d pixels into row %0d", STOP_ROW_PIXELS, stop_row));
+    wait_compared(1, 600);
+    wait_lines(2);
+
+    // Picture words of the window line
+    picture_first = 2 * out_left;
+    picture_last = 2 * (out_left + out_width) - 1;
+    for (int i = 0; i < out_lines; i++) begin
+      w = out_top + i;
+      if (free_first_word[0][w] == 0.0) begin
+        fail($sformatf("stream_stop_row: field 0 picture line %0d was not seen", i));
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
+      note($sformatf("stream_stop_row: picture line %0d read %0.0f ns after the stop, %s, the case to word %0d, the line above to word %0d",
+                     i, free_first_word[0][w] - stop_ns, free_black[0][w] ? "black" : "not black", free_good[0][w], same));
+      if (i < STOP_LINE && free_good[0][w] != 1440 && (i == 0 || same <= picture_last))
+        fail($sformatf("stream_stop_row: picture line %0d, made before the stop, differs from the case at word %0d and from the line above",
+                       i, free_good[0][w]));
+      if (i == STOP_LINE && free_good[0][w] <= picture_first)
+        fail($sformatf("stream_stop_row: picture line %0d, read after its first words were written, differs from the case at its first picture word", i));
+      if (i == STOP_LINE + 1) begin
+        if (free_first_word[0][w] > stop_ns + IDLE_CLOSE_NS)
+          fail($sformatf("stream_stop_row: picture line %0d was read after the idle close, so the case was not reached", i));
+        if (same == picture_first || blacked < 0)
+          fail($sformatf("stream_stop_row: missing picture line %0d does not repeat line %0d as shown: word %0d is %03h, shown %03h",
+                         i, i - 1, same, free_words[0][w][same], free_words[0][w - 1][same]));
+        else if (blacked > 0)
+          note($sformatf("stream_stop_row: the repeat of line %0d is black from word %0d, %0d picture words in all", i - 1, same,
+                         blacked));
+      end
+      if (i > STOP_LINE + 1 && free_black[0][w])
+        fail($sformatf("stream_stop_row: picture line %0d after the idle close is black", i));
+    end
+
+    if (window_seen[0] != 243 || black_checked[0] != 243 - window_lines)
+      fail($sformatf("stream_stop_row: %0d window lines of field 0 seen, %0d checked black", window_seen[0],
+                     black_checked[0]));
+    check_requests(2);
+    check_no_loss("stream_stop_row");
+    expect_counter(REG_INPUT_DROPPED, 0, "stream_stop_row");
+    ring_read(REG_ELASTIC_UNDERRUN, underrun);
+    note($sformatf("stream_stop_row: ELASTIC_UNDERRUN %0d", underrun[15:0]));
+    if (underrun[15:0] == 0)
+      fail("stream_stop_row: no underrun for the missing picture line");
+    expect_status(INPUT_LOST, 0, "stream_stop_row");
+    expect_status(PICTURE_RUNNING, 1, "stream_stop_row");
+  endtask
+
   // SPARSE WORDS
   // Every word comes on one vin_clk edge in six, and every eleventh is followed by 37 edges
   // without a word, so that the input port's core side is woken by the fourth word, by a line end
@@ -1190,12 +1318,15 @@
   endtask
 
   // LATE FIELD OF THE MATCHING PARITY
-  // As late_field, but the late field has the parity of its output field. Its lines that were
-  // read before they were written are underruns, no drop or repeat is raised and no line is lost
-  // to an overrun, and field 1 is shown whole. Field 0's window lines are not judged.
+  // As late_field, but the late field has the parity of its output field, so field 0 is shown with
+  // an underrun for each picture line read before it was written and after its first picture line
+  // could be written. No drop or repeat is raised, no line is lost to an overrun, and field 1 is
+  // shown whole.
   task automatic run_late_field_match();
     realtime first_read;
     logic [31:0] underrun;
+    int          fewest;
+    int          most;
     load_case("field_edges");
     late_requests = 8'b001;
     late_ns = 3.0 * line_ns();
@@ -1213,6 +1344,7 @@
       fail("late_field_match: the field started before its first picture line");
     wait_compared(1, 600);
     wait_lines(2);
+    judge_late_field(0, fewest, most);
     if (field_requests != 2 || drop_pulses != 0 || repeat_pulses != 0)
       fail($sformatf("late_field_match: %0d field requests, %0d drop and %0d repeat pulses, expected 2, 0 and 0",
                      field_requests, drop_pulses, repeat_pulses));
@@ -1223,11 +1355,104 @@
     expect_counter(REG_ELASTIC_OVERRUN, 0, "late_field_match");
     expect_counter(REG_INPUT_DROPPED, 0, "late_field_match");
     ring_read(REG_ELASTIC_UNDERRUN, underrun);
-    if (underrun[15:0] == 0)
-      fail("late_field_match: no underrun for the lines read before the late field wrote them");
+    note($sformatf("late_field_match: ELASTIC_UNDERRUN %0d, expected %0d to %0d", underrun[15:0], fewest, most));
+    if (int'(underrun[15:0]) < fewest || int'(underrun[15:0]) > most)
+      fail($sformatf("late_field_match: ELASTIC_UNDERRUN reads %0d, expected %0d to %0d", underrun[15:0], fewest, most));
     expect_status(PICTURE_RUNNING, 1, "late_field_match");
   endtask
 
+  // Picture line i can be written no earlier than the slot of row n_i + 2 begins, or the slot of
+  // the closing V = 1 line for a row past the field's last. A line whose first word leaves the pins
+  // before then was missing when read, and up to the first line found the missing lines are black.
+  // The field starts when the first word of picture line 0 is written, within FIELD_START_NS of the
+  // start of that line's slot, and the chip reads a line at most READ_LEAD_NS ahead of the pins. A
+  // missing line counts as an underrun when it is read after the field start, and lines too close
+  // to either time to tell widen the expected range.
+  localparam realtime FIELD_START_NS = 2000.0;
+  localparam realtime READ_LEAD_NS = 500.0;
+
+  function automatic int first_slot(input int f, input int i, input int rows);
+    return (picture_row(f, i) + 2 <= rows - 1) ? picture_row(f, i) + 3 : rows + 1;
+  endfunction
+
+  task automatic judge_late_field(input int f, output int fewest, output int most);
+    int      rows;
+    int      missing;
+    logic    found_before;
+    realtime started;
+    rows = -2;
+    for (int i = 0; i < input_count[f]; i++)
+      rows += input_words[f * MAX_FIELD_WORDS + i][20];
+    started = slot_time[f][first_slot(f, 0, rows)];
+    fewest = 0;
+    most = 0;
+    missing = 0;
+    found_before = 0;
+    for (int i = 0; i < out_lines; i++) begin
+      int      w;
+      int      slot;
+      realtime read;
+      logic    sure_missing;
+      w = out_top + i;
+      slot = first_slot(f, i, rows);
+      read = free_first_word[f][w];
+      if (read == 0.0) begin
+        fail($sformatf("late_field: field %0d picture line %0d was not seen", f, i));
+        continue;
+      end
+      sure_missing = slot < 64 && read < slot_time[f][slot];
+      note($sformatf("late_field: field %0d picture line %0d read %0.0f ns after row 0 began, %0.0f ns before row %0d began",
+                     f, i, read - slot_time[f][1], (slot < 64) ? slot_time[f][slot] - read : 0.0, slot - 1));
+      if (sure_missing) begin
+        missing++;
+        if (!found_before && !free_black[f][w])
+          fail($sformatf("late_field: field %0d picture line %0d was read %0.0f ns before row %0d began and is not black",
+                         f, i, slot_time[f][slot] - read, slot - 1));
+        if (read - READ_LEAD_NS > started + FIELD_START_NS)
+          fewest++;
+        if (read >= started)
+          most++;
+      end else begin
+        found_before = 1;
+        most++;
+      end
+    end
+    for (int w = 0; w < out_top; w++) begin
+      if (free_first_word[f][w] == 0.0 || !free_black[f][w])
+        fail($sformatf("late_field: field %0d window line %0d above the picture is not black", f, w));
+    end
+    note($sformatf("late_field: %0d of %0d picture lines of field %0d read before their rows, %0d to %0d underruns due from %0.0f ns after row 0 began",
+                   missing, out_lines, f, fewest, most, started - slot_time[f][1]));
+    if (missing == 0)
+      fail($sformatf("late_field: no picture line of field %0d was read before its rows, so the field was not late", f));
+  endtask
+
+  // FIELD WHOSE FIRST ROW GIVES NO PIXEL
+  // The first output pixel lies 31 pixels into the line, so a short row sent just ahead of row 0
+  // of field 1 is cut by row 0 before it gives a pixel. At the bench's vin_clk rate a 2-pixel row
+  // fires nothing, and a 12-pixel row fires two luma results but no chroma pair. Such a row breaks
+  // the line-end rule and loses all
+  // its output pixels, and the field is shown from its next row, which the case holds as row 0.
+  // Both fields are compared whole. Without the short row the run checks the case itself.
+  task automatic run_first_row(input int pixels);
+    load_case("first_row");
+    lead_row_pixels[1] = pixels;
+    start_up();
+    wait_compared(0, 300);
+    wait_compared(1, 300);
+    wait_lines(2);
+    if (window_seen[0] != 243 || black_checked[0] != 243 - window_lines)
+      fail($sformatf("first_row: %0d window lines of field 0 seen, %0d checked black", window_seen[0], black_checked[0]));
+    note($sformatf("first_row: %0d-pixel row ahead of field 1, %0d and %0d window lines compared", pixels, compared[0],
+                   compared[1]));
+    check_requests(2);
+    check_no_loss("first_row");
+    expect_counter(REG_INPUT_DROPPED, 0, "first_row");
+    expect_counter(REG_ELASTIC_UNDERRUN, 0, "first_row");
+    expect_status(INPUT_LOST, 0, "first_row");
+    expect_status(PICTURE_RUNNING, 1, "first_row");
+  endtask
+
   // REFERENCE EDGES
   // The bench drives the ADC samples. Sample index 0 of line N is taken at the adc_clk edge 28.5
   // words after the vout_clk edge that samples the XYZ word of the EAV beginning line N. Each
@@ -1343,6 +1568,11 @@
       "late_field": run_late_field();
       "late_field_match": run_late_field_match();
       "ref_edges": run_ref_edges();
+      "stream_stop_row": run_stream_stop_row(0);
+      "stream_stop_next_row": run_stream_stop_row(1);
+      "first_row": run_first_row(-1);
+      "first_row_2": run_first_row(2);
+      "first_row_12": run_first_row(12);
       default:       fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
diff -ruN mid/tests/extra/misses t/tests/extra/misses
--- a/tests/extra/misses
+++ b/tests/extra/misses
@@ -1,2 +1,4 @@
 # Runs of the extra bench that fail on the design as it stands: the run, two spaces, the reason.
-+test=late_field_match  a late field of the matching parity gives elastic overruns and a drop, and the next field stays black, where the interface specification (Video output, frame-store requests) gives underruns only
++test=stream_stop_next_row  picture line 4, missing when read and written after the idle close, still takes a slot because the repeat of line 3 moves the reader back to line 3, so line 7 finds four slots in use, overruns and raises a drop, where the design plan (Late field of the matching parity) takes no line that the reader has passed
++test=first_row_2  a field whose first row gives no output pixel loses its field start, so the field is not shown and its picture lines count as underruns, where the interface specification (Programming rules, Line end) lets that row lose only its own pixels
++test=first_row_12  as first_row_2, with a first row that fires two luma results and no chroma pair
