diff -ruN a/rtl/vout_format.sv b/rtl/vout_format.sv
--- a/rtl/vout_format.sv	2026-12-22 21:03:35.146263846 +0000
+++ b/rtl/vout_format.sv	2026-12-22 21:24:14.520972764 +0000
@@ -66,9 +66,11 @@
     end
   end
 
+  // Word 0 of the first line after a reset is this reset value, since the count has moved on to
+  // word 1 by the first decode.
   always_ff @(posedge word_clk or negedge rst_n) begin
     if (!rst_n) begin
-      word_next <= 10'd0;
+      word_next <= castine_pkg::BLACK_C;
     end else begin
       if (code_word) begin
         word_next <= code_value;
