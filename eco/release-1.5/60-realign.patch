diff -ruN a/rtl/vout_timing.sv b/rtl/vout_timing.sv
--- a/rtl/vout_timing.sv	2026-12-22 21:03:35.214116176 +0000
+++ b/rtl/vout_timing.sv	2026-12-22 21:23:52.000372045 +0000
@@ -47,8 +47,9 @@
   logic [10:0] hsync_word;
   logic [9:0]  line_count;
   logic [9:0]  line_total;
-  logic        aligned;
+  logic        aligned;                        // the last reference field start agreed with the raster
   logic        align;
+  logic        start_differs;
 
   logic [9:0]  next_line;
   logic        next_field;
@@ -110,9 +111,12 @@
   end
 
   // LINE COUNT AND GENLOCK
-  // The reference field start arrives one sample after 0H, far from the line step, and an
-  // alignment that meets a line step waits for the next field start.
-  assign align = ref_field_start && ref_locked && !aligned && !line_step;
+  // The reference field start arrives one sample after 0H, far from the line step, and one that
+  // meets a line step is ignored. A field start whose line number differs from the raster's moves
+  // the raster only when the field start before it differed too, so that a single corrupt field
+  // start cannot shift the picture.
+  assign start_differs = (ref_line_at_start != line_count);
+  assign align = ref_field_start && ref_locked && !aligned && start_differs && !line_step;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -124,10 +128,8 @@
       end else if (align) begin
         line_count <= ref_line_at_start;
       end
-      if (!ref_locked) begin
-        aligned <= 1'b0;
-      end else if (align) begin
-        aligned <= 1'b1;
+      if (ref_field_start && !line_step) begin
+        aligned <= align || !start_differs;
       end
     end
   end
