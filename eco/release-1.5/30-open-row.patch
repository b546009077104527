diff -ruN a/rtl/elastic.sv b/rtl/elastic.sv
--- a/rtl/elastic.sv	2026-12-22 21:49:41.619893268 +0000
+++ b/rtl/elastic.sv	2026-12-22 21:49:41.622074847 +0000
@@ -66,7 +66,6 @@
 
   // SLOT TABLE
   logic [3:0]      slot_busy;                     // holds a line, or one being written
-  logic [3:0]      slot_done;                     // every word of the line is written
   logic [3:0]      slot_field;
   logic [3:0][8:0] slot_line;
   logic [3:0][7:0] slot_words;                    // words written so far
@@ -93,7 +92,6 @@
   logic            pend_valid;                    // packed word waiting for its SRAM cycle
   logic            field_begin_seen;              // field_begin one cycle late, for the gated side
   logic            fields_clk;
-  logic            pend_last;
   logic [1:0]      pend_slot;
   logic [7:0]      pend_word;
   logic [63:0]     pend_data;
@@ -209,10 +207,12 @@
     read_slot = read_match[1] ? 2'd1 : read_match[2] ? 2'd2 : read_match[3] ? 2'd3 : 2'd0;
   end
 
-  // Each slot checks its word count on its own, which keeps the count compare off the tag path.
+  // Each slot checks its word count on its own, which keeps the count compare off the tag path. A
+  // line that ended short, as a flush of a row cut by the idle timeout does, shows black past its
+  // last word, since its slot's SRAM still holds an older line there.
   always_comb begin
     for (int s = 0; s < 4; s++) begin
-      read_avail[s] = slot_done[s] | (slot_words[s] > rd_word);
+      read_avail[s] = slot_words[s] > rd_word;
     end
   end
 
@@ -344,7 +344,6 @@
       pend_data[19:0] <= (vs_sol || (write_pos == 2'd0)) ? vs_data : pack0;
       pend_word <= vs_sol ? 8'd0 : write_word;
       pend_slot <= vs_sol ? alloc_slot : write_slot;
-      pend_last <= vs_eol;
     end
   end
 
@@ -418,7 +417,6 @@
   always_ff @(posedge run_clk or negedge rst_n) begin
     if (!rst_n) begin
       slot_busy <= 4'd0;
-      slot_done <= 4'd0;
       slot_field <= 4'd0;
       slot_line <= '0;
       slot_words <= '0;
@@ -435,11 +433,9 @@
         end
         if (write_issue && (pend_slot == 2'(s))) begin
           slot_words[s] <= pend_word + 8'd1;
-          slot_done[s] <= pend_last;
         end
         if (line_keep && alloc_ok && (alloc_slot == 2'(s))) begin
           slot_busy[s] <= 1'b1;
-          slot_done[s] <= 1'b0;
           slot_words[s] <= 8'd0;
           slot_field[s] <= vs_field;
           slot_line[s] <= vs_line;
diff -ruN a/rtl/vscale.sv b/rtl/vscale.sv
--- a/rtl/vscale.sv	2026-12-22 21:03:59.185033557 +0000
+++ b/rtl/vscale.sv	2026-12-22 21:16:29.957901922 +0000
@@ -89,7 +89,7 @@
   logic [8:0]          line_index;                // index of the next output line
   logic                advance;
   logic [10:0]         row;                       // index of the current input row
-  logic [9:0]          width;                     // pixels of the last complete row
+  logic [9:0]          width;                     // pixels of the last row that the flush repeats
   logic                width_seen;
   logic                end_pending;               // marker seen, waiting for the row in progress
   logic                row_open;                  // a row has started and not yet ended
@@ -208,7 +208,8 @@
   // The marker ends the field once the row in progress has been written, and the idle timeout,
   // counted outside on the running clock, stays as the fallback for a field that no timing code
   // closes. A field cut by an input reset ends at once without a flush, because its last row may
-  // be half written.
+  // be half written. A row still open at the timeout has its last pixel waiting in the input port,
+  // so the flush repeats only the words that it has stored, and makes nothing if it has none.
   assign field_close = gap_expired | (end_pending & !row_open);
   assign field_active = (state == FIELD_ACTIVE);
 
@@ -313,7 +314,7 @@
             if (input_cut) begin
               state <= FIELD_DONE;
             end else if (field_close) begin
-              state <= (pending && width_seen) ? FLUSH_SETUP : FIELD_DONE;
+              state <= (pending && width_seen && !(row_open && (word_index == 8'd0))) ? FLUSH_SETUP : FIELD_DONE;
             end
           end
           FLUSH_SETUP: begin
@@ -367,11 +368,15 @@
       width <= 10'd0;
       width_seen <= 1'b0;
     end else begin
+      // The flush takes over from a row still open, whose end can come later and must not reach the
+      // line being flushed.
       if (live && in_sol) begin
         row <= row_next;
         row_out <= trigger;
         row_line <= line_index;
         row_sel <= live_sel;
+      end else if (state == FLUSH_SETUP) begin
+        row_out <= 1'b0;
       end
 
       if (slot_valid) begin
@@ -389,6 +394,8 @@
       end else if (live && in_eol) begin
         width <= 10'({slot_word, 1'b0}) + 10'(slot_word) + 10'(slot_pos) + 10'd1;
         width_seen <= 1'b1;
+      end else if ((state == FIELD_ACTIVE) && gap_expired && row_open) begin
+        width <= 10'({word_index, 1'b0}) + 10'(word_index);
       end
     end
   end
