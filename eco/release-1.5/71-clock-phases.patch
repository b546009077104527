diff -ruN a/rtl/clk_div.sv b/rtl/clk_div.sv
--- a/rtl/clk_div.sv	2026-12-22 21:03:35.143321611 +0000
+++ b/rtl/clk_div.sv	2026-12-22 21:24:14.294270429 +0000
@@ -17,9 +17,11 @@
   logic       spi_div;
 
   // DIVIDE BY FIVE
+  // The count resets to its last value, so the first edge after the release starts a whole high
+  // phase. The same holds for count_spi.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      count27 <= 3'd0;
+      count27 <= 3'd4;
       rise27 <= 1'b0;
     end else begin
       count27 <= (count27 == 3'd4) ? 3'd0 : count27 + 3'd1;
@@ -47,7 +49,7 @@
   // DIVIDE BY TEN
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      count_spi <= 4'd0;
+      count_spi <= 4'd9;
       spi_div <= 1'b0;
     end else begin
       count_spi <= (count_spi == 4'd9) ? 4'd0 : count_spi + 4'd1;
