diff -ruN a/rtl/hscale.sv b/rtl/hscale.sv
--- a/rtl/hscale.sv	2026-12-21 14:00:02.759801345 +0000
+++ b/rtl/hscale.sv	2026-12-21 16:41:17.039385491 +0000
@@ -53,6 +53,7 @@
   logic        line_parity;
   logic [17:0] step_less_one;
   logic        luma_first;
+  logic        chroma_first;
 
   assign line_start = pix_valid & pix_sol;
   assign step_less_one = cfg_h_step[17:0] - 18'h1_0000;
@@ -67,7 +68,7 @@
     end else if (line_start) begin
       line_step_less_one <= step_less_one;
       line_bypass <= cfg_h_step == 24'h01_0000;
-      line_sof <= pix_sof;
+      line_sof <= pix_sof | (line_sof & chroma_first);
       line_field <= pix_field;
       line_parity <= line_parity ^ ~luma_first;
     end
@@ -80,7 +81,6 @@
   logic luma_pending;
   logic [5:0] luma_phase;
   logic chroma_fire;
-  logic chroma_first;
   logic chroma_pending;
   logic [5:0] chroma_phase;
   logic flushing;
