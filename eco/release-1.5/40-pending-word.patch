diff -ruN a/rtl/elastic.sv b/rtl/elastic.sv
--- a/rtl/elastic.sv	2026-12-22 21:49:41.622074847 +0000
+++ b/rtl/elastic.sv	2026-12-22 21:49:41.624116865 +0000
@@ -90,6 +90,7 @@
   logic [19:0]     pack0;
   logic [19:0]     pack1;
   logic            pend_valid;                    // packed word waiting for its SRAM cycle
+  logic            last_held;                     // short last word held in pack0 and pack1 behind it
   logic            field_begin_seen;              // field_begin one cycle late, for the gated side
   logic            fields_clk;
   logic [1:0]      pend_slot;
@@ -131,6 +132,7 @@
   logic [3:0]      abandon_mask;
   logic            pixel_write;
   logic            word_ready;
+  logic            word_hold;
   logic [3:0]      read_match;
   logic [1:0]      read_slot;
   logic [3:0]      read_avail;
@@ -319,8 +321,10 @@
   assign word_ready = pixel_write & ((vs_sol ? 2'd0 : write_pos) == 2'd2 | vs_eol);
 
   // A read has the SRAM first. The packed word waits one cycle, which the three-cycle spacing of
-  // the writer's words allows.
+  // the writer's words allows. A short last word can follow a whole word by one cycle, so when the
+  // whole word still waits, the last one stays in pack0 and pack1 and is packed once it has gone.
   assign write_issue = pend_valid & !pend_cancel & !(read_issue & (read_slot == pend_slot));
+  assign word_hold = word_ready & pend_valid & !write_issue & !pend_cancel;
   assign pend_cancel = release_mask[pend_slot] | abandon_mask[pend_slot] | field_restart | (line_keep & alloc_ok & (alloc_slot == pend_slot));
 
   // A line cut short by the next line start or by an input reset gives its slot back.
@@ -337,13 +341,17 @@
     if (pixel_write && !vs_sol && (write_pos == 2'd1)) begin
       pack1 <= vs_data;
     end
-    if (word_ready) begin
+    if (word_ready && !word_hold) begin
       pend_data[63:60] <= 4'd0;
       pend_data[59:40] <= vs_data;
       pend_data[39:20] <= (!vs_sol && (write_pos == 2'd1)) ? vs_data : pack1;
       pend_data[19:0] <= (vs_sol || (write_pos == 2'd0)) ? vs_data : pack0;
       pend_word <= vs_sol ? 8'd0 : write_word;
       pend_slot <= vs_sol ? alloc_slot : write_slot;
+    end else if (last_held && write_issue) begin
+      pend_data <= {4'd0, pack0, pack1, pack0};
+      pend_word <= write_word;
+      pend_slot <= write_slot;
     end
   end
 
@@ -360,6 +368,7 @@
       write_pos <= 2'd0;
       write_word <= 8'd0;
       pend_valid <= 1'b0;
+      last_held <= 1'b0;
     end else begin
       if (input_lost) begin
         field_open <= 1'b0;
@@ -406,7 +415,8 @@
         end
       end
 
-      pend_valid <= word_ready | (pend_valid & !write_issue & !pend_cancel);
+      pend_valid <= word_ready | (pend_valid & !write_issue & !pend_cancel) | (last_held & write_issue);
+      last_held <= word_hold | (last_held & !write_issue & !pend_cancel);
     end
   end
 
@@ -625,7 +635,12 @@
 
   property p_pending_word_kept;
     @(posedge clk) disable iff (!rst_n || !reset_seen)
-      (word_ready && pend_valid) |-> (write_issue || pend_cancel);
+      word_hold |-> (vs_eol && !vs_sol && (write_pos != 2'd2) && !last_held);
+  endproperty
+
+  property p_held_word_kept;
+    @(posedge clk) disable iff (!rst_n || !reset_seen)
+      last_held |-> !pixel_write;
   endproperty
 
   property p_one_access_per_sram;
@@ -646,6 +661,7 @@
   a_no_duplicate_tag : assert property (p_no_duplicate_tag);
   a_alloc_unread_slot : assert property (p_alloc_unread_slot);
   a_pending_word_kept : assert property (p_pending_word_kept);
+  a_held_word_kept : assert property (p_held_word_kept);
   a_one_access_per_sram : assert property (p_one_access_per_sram);
   a_read_latency : assert property (p_read_latency);
   a_write_inside_busy_slot : assert property (p_write_inside_busy_slot);
