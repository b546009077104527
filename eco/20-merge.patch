--- a/rtl/hscale.sv
+++ b/rtl/hscale.sv
@@ -52,6 +52,7 @@
   logic        line_field;
   logic        line_parity;
   logic [17:0] step_less_one;
+  logic        luma_first;
 
   assign line_start = pix_valid & pix_sol;
   assign step_less_one = cfg_h_step[17:0] - 18'h1_0000;
@@ -68,14 +69,13 @@
       line_bypass <= cfg_h_step == 24'h01_0000;
       line_sof <= pix_sof;
       line_field <= pix_field;
-      line_parity <= ~line_parity;
+      line_parity <= line_parity ^ ~luma_first;
     end
   end
 
   // FEED AND FLUSH
   // After the last input pixel the feed repeats the edge sample until every output of the line has fired.
   logic luma_fire;
-  logic luma_first;
   logic luma_last;
   logic luma_pending;
   logic [5:0] luma_phase;
