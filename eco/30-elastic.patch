diff --git a/rtl/elastic.sv b/rtl/elastic.sv
index 9072776..1b542e0 100644
--- a/rtl/elastic.sv
+++ b/rtl/elastic.sv
@@ -101,6 +101,7 @@ module elastic
   logic [3:1]      rd_stage_valid;
   logic [3:1]      rd_stage_hit;
   logic [3:1][1:0] rd_stage_slot;
+  logic [1:0]      found_slot;                    // slot of the last line found at a new line
 
   // SRAM PORTS
   logic [3:0]      mem_req;
@@ -115,6 +116,8 @@ module elastic
   logic            field_match;
   logic            field_keep;
   logic            line_keep;
+  logic            line_passed;
+  logic            field_restart;
   logic [3:0]      tag_match;
   logic [3:0]      free_slot;
   logic            alloc_ok;
@@ -146,21 +149,24 @@ module elastic
   // FIELD ACCEPTANCE
   // An input field is kept when it is the first to start after a field request and its output
   // parity is the one that request announced. A field that starts with no request outstanding is
-  // discarded without a drop. The first field after reset or after input loss empties the buffer.
-  // After an input reset no line is taken until the next field starts.
+  // discarded without a drop. Every kept field, and the first field after reset or after input
+  // loss, starts with the buffer empty. After an input reset no line is taken until the next field
+  // starts. A line that the reader has already passed is not taken, since it would never be read.
   assign line_start = vs_valid & vs_sol & !input_lost & !input_cut & !field_cut;
   assign field_first = line_start & vs_sof;
   assign field_match = vs_field == expect_field;
   assign mismatch = field_first & field_requested & !field_match;
   assign field_keep = field_first ? field_requested & field_match : field_open;
-  assign line_keep = line_start & field_keep;
+  assign line_passed = first_read_done & cur_valid & (vs_field == cur_field) & (vs_line <= cur_line);
+  assign line_keep = line_start & field_keep & !line_passed;
+  assign field_restart = field_first & (recentre | field_keep);
 
   // SLOT ALLOCATION
   // A repeated line takes the slot that already holds its tag, so no tag is held twice.
   always_comb begin
     for (int s = 0; s < 4; s++) begin
-      tag_match[s] = slot_busy[s] & (slot_field[s] == vs_field) & (slot_line[s] == vs_line) & !(field_first & recentre);
-      free_slot[s] = !slot_busy[s] | (field_first & recentre);
+      tag_match[s] = slot_busy[s] & (slot_field[s] == vs_field) & (slot_line[s] == vs_line) & !field_restart;
+      free_slot[s] = !slot_busy[s] | field_restart;
     end
     alloc_ok = 1'b1;
     alloc_slot = 2'd0;
@@ -266,8 +272,9 @@ module elastic
   assign busy = pend_valid | (|rd_stage_valid) | (|mem_req);
 
   // SLOT RELEASE
-  // Once the reader has found the next line, every line behind it is released: earlier lines of
-  // its field and lines of the other field not before it, which belong to the previous field.
+  // At every new line the reader releases the lines behind it: earlier lines of its field and
+  // lines of the other field not before it, which belong to the previous field. When the new line
+  // is missing, the last line found at a new line is kept, because the reader repeats it.
   always_comb begin
     for (int s = 0; s < 4; s++) begin
       if (slot_field[s] == rd_field) begin
@@ -275,7 +282,7 @@ module elastic
       end else begin
         stale[s] = (slot_line[s] >= rd_line);
       end
-      release_mask[s] = read_new_line & read_hit & slot_busy[s] & stale[s] & !read_match[s];
+      release_mask[s] = read_new_line & slot_busy[s] & stale[s] & !read_match[s] & (read_hit | (found_slot != 2'(s)));
     end
   end
 
@@ -287,7 +294,7 @@ module elastic
   // A read has the SRAM first. The packed word waits one cycle, which the three-cycle spacing of
   // the writer's words allows.
   assign write_issue = pend_valid & !pend_cancel & !(read_issue & (read_slot == pend_slot));
-  assign pend_cancel = release_mask[pend_slot] | abandon_mask[pend_slot] | (field_first & recentre) | (line_keep & alloc_ok & (alloc_slot == pend_slot));
+  assign pend_cancel = release_mask[pend_slot] | abandon_mask[pend_slot] | field_restart | (line_keep & alloc_ok & (alloc_slot == pend_slot));
 
   // A line cut short by the next line start or by an input reset gives its slot back.
   always_comb begin
@@ -385,7 +392,7 @@ module elastic
       slot_words <= '0;
     end else begin
       for (int s = 0; s < 4; s++) begin
-        if ((field_first && recentre) || buffer_clear) begin
+        if (field_restart || buffer_clear) begin
           slot_busy[s] <= 1'b0;
         end
         if (release_mask[s]) begin
@@ -428,6 +435,7 @@ module elastic
       rd_stage_valid <= '0;
       rd_stage_hit <= '0;
       rd_stage_slot <= '0;
+      found_slot <= 2'd0;
     end else begin
       if (rd_req) begin
         cur_valid <= 1'b1;
@@ -437,6 +445,9 @@ module elastic
       rd_stage_valid <= {rd_stage_valid[2:1], rd_req};
       rd_stage_hit <= {rd_stage_hit[2:1], read_hit};
       rd_stage_slot <= {rd_stage_slot[2:1], read_slot};
+      if (read_new_line && read_hit) begin
+        found_slot <= read_slot;
+      end
     end
   end
 
@@ -553,8 +564,15 @@ module elastic
   end
 
   // ASSERTIONS
+  // The checks start at the first falling edge of rst_n. A reset held low from power-up reaches
+  // the registers behind the root gate only at that edge, so their state before it is undefined.
+  bit         reset_seen = 1'b0;
   logic [3:0] tag_pair_equal;
 
+  always @(negedge rst_n) begin
+    reset_seen <= 1'b1;
+  end
+
   always_comb begin
     tag_pair_equal = 4'd0;
     for (int a = 0; a < 4; a++) begin
@@ -567,33 +585,33 @@ module elastic
   end
 
   property p_no_duplicate_tag;
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || !reset_seen)
       tag_pair_equal == 4'd0;
   endproperty
 
   property p_alloc_unread_slot;
-    @(posedge clk) disable iff (!rst_n)
-      (line_keep && alloc_ok && slot_busy[alloc_slot] && !(field_first && recentre))
+    @(posedge clk) disable iff (!rst_n || !reset_seen)
+      (line_keep && alloc_ok && slot_busy[alloc_slot] && !field_restart)
         |-> tag_match[alloc_slot];
   endproperty
 
   property p_pending_word_kept;
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || !reset_seen)
       (word_ready && pend_valid) |-> (write_issue || pend_cancel);
   endproperty
 
   property p_one_access_per_sram;
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || !reset_seen)
       !(read_issue && write_issue && (read_slot == pend_slot));
   endproperty
 
   property p_read_latency;
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || !reset_seen)
       (rd_valid && rd_hit) |-> mem_rvalid[rd_stage_slot[3]];
   endproperty
 
   property p_write_inside_busy_slot;
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || !reset_seen)
       write_issue |-> slot_busy[pend_slot];
   endproperty
 
