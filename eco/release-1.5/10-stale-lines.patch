diff -ruN a/rtl/elastic.sv b/rtl/elastic.sv
--- a/rtl/elastic.sv	2026-12-22 21:03:59.197215312 +0000
+++ b/rtl/elastic.sv	2026-12-22 21:49:41.619893268 +0000
@@ -82,6 +82,8 @@
   logic            first_read_done;               // the output field has read its first picture line
   logic            repeat_due;                    // first picture line read with no field started
   logic            field_cut;                     // an input reset cut the field, and none has started since
+  logic            field_kept;                    // the raster's output field has its kept field
+  logic            raster_field;                  // the raster's field bit (request_field) one cycle late
   logic            write_active;
   logic [1:0]      write_slot;
   logic [1:0]      write_pos;
@@ -214,7 +216,10 @@
     end
   end
 
-  assign read_hit = |(read_match & read_avail);
+  // Only the field kept for the raster's output field is found. Slots are released only by reads,
+  // so an output field without a kept field would otherwise find the lines that an earlier field
+  // of its parity left behind.
+  assign read_hit = field_kept & (|(read_match & read_avail));
   assign read_issue = rd_req & read_hit;
   assign read_new_line = rd_req & !rd_repeat & (!cur_valid | (rd_line != cur_line) | (rd_field != cur_field));
   assign underrun = read_new_line & !read_hit;
@@ -228,11 +233,11 @@
   assign repeat_event = fs_field_req & repeat_due & !field_started & !input_lost;
   assign underrun_counted = underrun & field_started & field_open;
 
-  // The field bookkeeping changes only at a field request, a field start and the read of a new
-  // line, so its clock is gated by them.
+  // The field bookkeeping changes only at a field request, a field start, the read of a new line,
+  // the first line of a field and a change of the raster's field, so its clock is gated by them.
   cg_cell u_cg_fields (
     .clk     (clk),
-    .en      (fs_field_req | field_begin | field_begin_seen | read_new_line),
+    .en      (fs_field_req | field_begin | field_begin_seen | read_new_line | field_first | (request_field ^ raster_field)),
     .test_en (test_en),
     .gclk    (fields_clk)
   );
@@ -265,6 +270,22 @@
       end
     end
   end
+
+  // The raster's field bit changes between the last picture line of one output field and the
+  // field request of the next, with or without a request.
+  always_ff @(posedge fields_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      raster_field <= 1'b0;
+      field_kept <= 1'b0;
+    end else begin
+      raster_field <= request_field;
+      if (request_field != raster_field) begin
+        field_kept <= 1'b0;
+      end else if (field_first && field_keep) begin
+        field_kept <= 1'b1;
+      end
+    end
+  end
 
   // The gated side sees the field start one cycle late, when its root gate has opened for it.
   always_ff @(posedge fields_clk or negedge rst_n) begin
