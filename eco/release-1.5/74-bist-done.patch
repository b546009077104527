diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv	2026-12-22 21:03:35.144759677 +0000
+++ b/rtl/regs.sv	2026-12-22 21:26:18.649631531 +0000
@@ -234,7 +234,7 @@
       end else if (bist_done_q) begin
         coef_invalid <= 1'b1;
       end
-      if (clear_bist_done) begin
+      if (clear_bist_done || bist_start) begin
         bist_done_sticky <= 1'b0;
       end else if (bist_done_q) begin
         bist_done_sticky <= 1'b1;
