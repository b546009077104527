diff --git a/rtl/elastic.sv b/rtl/elastic.sv
index ff69a50..2894f89 100644
--- a/rtl/elastic.sv
+++ b/rtl/elastic.sv
@@ -80,6 +80,9 @@ module elastic
   logic            field_started;                 // an input field has started since the last field request
   logic            field_requested;               // the input field under way started with a request outstanding
   logic            first_read_done;               // the output field has read its first picture line
+  logic            passed_valid;                  // passed_field and passed_line hold the reader's last line
+  logic            passed_field;                  // of the output field before the last field request
+  logic [8:0]      passed_line;
   logic            repeat_due;                    // first picture line read with no field started
   logic            field_cut;                     // an input reset cut the field, and none has started since
   logic            field_kept;                    // the raster's output field has its kept field
@@ -157,13 +160,17 @@ module elastic
   // parity is the one that request announced. A field that starts with no request outstanding is
   // discarded without a drop. Every kept field, and the first field after reset or after input
   // loss, starts with the buffer empty. After an input reset no line is taken until the next field
-  // starts. A line that the reader has already passed is not taken, since it would never be read.
+  // starts. A line that the reader has already passed is not taken, since it would never be read:
+  // one at or above its line in the output field being read, and one of a field still arriving
+  // after the next field request at or above the last line that its own output field read. The
+  // first line of a field belongs to a new field, which the reader has not passed.
   assign line_start = vs_valid & vs_sol & !input_lost & !input_cut & !field_cut;
   assign field_first = line_start & vs_sof;
   assign field_match = vs_field == expect_field;
   assign mismatch = field_first & field_requested & !field_match;
   assign field_keep = field_first ? field_requested & field_match : field_open;
-  assign line_passed = first_read_done & cur_valid & (vs_field == cur_field) & (vs_line <= cur_line);
+  assign line_passed = (first_read_done & cur_valid & (vs_field == cur_field) & (vs_line <= cur_line))
+                     | (passed_valid & !field_first & (vs_field == passed_field) & (vs_line <= passed_line));
   assign line_keep = line_start & field_keep & !line_passed;
   assign field_restart = field_first & (recentre | field_keep);
 
@@ -275,6 +282,25 @@ module elastic
     end
   end
 
+  // A field request clears first_read_done, and only the next output field's first read sets it
+  // again, so the reader's place in the output field that has ended is kept here. It is taken at a
+  // field request that follows a read of the output field, and a later request before the next
+  // output field's first read keeps it. It holds until a field restarts the buffer, since only
+  // the field under way at the request can still send lines of that output field.
+  always_ff @(posedge fields_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      passed_valid <= 1'b0;
+      passed_field <= 1'b0;
+      passed_line <= 9'd0;
+    end else if (fs_field_req && first_read_done && cur_valid) begin
+      passed_valid <= 1'b1;
+      passed_field <= cur_field;
+      passed_line <= cur_line;
+    end else if (field_restart) begin
+      passed_valid <= 1'b0;
+    end
+  end
+
   // The raster's field bit changes between the last picture line of one output field and the
   // field request of the next, with or without a request.
   always_ff @(posedge fields_clk or negedge rst_n) begin
