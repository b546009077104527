diff -ruN a/rtl/castine_core.sv b/rtl/castine_core.sv
--- a/rtl/castine_core.sv	2026-12-22 21:03:35.212325048 +0000
+++ b/rtl/castine_core.sv	2026-12-22 21:18:53.840314105 +0000
@@ -41,9 +41,10 @@
   // than the row's last input pixel, and before the first output pixel of the next row.
   localparam int EOF_DELAY = 12;
 
-  // A field that no timing code closes ends after this many cycles without a pixel, longer than
-  // the gap between two SD rows (7,260 cycles).
-  localparam int FLUSH_GAP = 12000;
+  // A field that no timing code closes ends after this many cycles without a pixel entering the
+  // core. A row's last pixel enters only with the next row's EAV, which the pacing allows at the
+  // end of the next slot, so legal gaps reach almost two line periods (17,280 cycles in 625 at 1:1).
+  localparam int FLUSH_GAP = 18000;
 
   // BIST waits for this many quiet cycles of the scaler pipeline before it takes the SRAMs.
   localparam int BIST_QUIET = 16383;
@@ -71,7 +72,7 @@
   logic        elastic_busy;
   logic        vs_valid_next;
   logic        field_active;
-  logic [13:0] field_gap;
+  logic [14:0] field_gap;
   logic        gap_expired;
   logic        gap_clk;
   logic        scaler_busy;
@@ -310,11 +311,11 @@
     end else if (pix_valid_q || !field_active) begin
       field_gap <= '0;
     end else if (!gap_expired) begin
-      field_gap <= field_gap + 14'd1;
+      field_gap <= field_gap + 15'd1;
     end
   end
 
-  assign gap_expired = (field_gap == 14'(FLUSH_GAP - 1));
+  assign gap_expired = (field_gap == 15'(FLUSH_GAP - 1));
 
   assign scaler_busy = pix_valid | pix_eof | (scaler_hold != '0) | hs_busy | vs_busy | gap_expired | input_cut
                        | bus_write_seen | coef_wr_req | coef_wr_busy_y | coef_wr_busy_c | coef_wr_busy_v
@@ -734,8 +735,10 @@
   );
 
   // MEMORY BIST
-  // The SRAMs change hands only once the picture is stopped and the scaler pipeline, including
-  // the vertical scaler's end-of-field flush, has been quiet for BIST_QUIET cycles.
+  // The SRAMs change hands only once the picture is stopped, the vertical scaler has closed its
+  // field and the scaler pipeline, including the end-of-field flush, has been quiet for BIST_QUIET
+  // cycles. The field idle timeout is longer than BIST_QUIET, so a field left open by the stop
+  // would otherwise flush into SRAMs that BIST owns.
   cg_cell u_cg_bist_quiet (
     .clk     (core_clk),
     .en      (bist_stop_req | (bist_quiet != '0)),
@@ -746,7 +749,7 @@
   always_ff @(posedge quiet_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
       bist_quiet <= '0;
-    end else if (!bist_stop_req || pix_valid || hs_valid || vs_valid) begin
+    end else if (!bist_stop_req || pix_valid || hs_valid || vs_valid || field_active) begin
       bist_quiet <= '0;
     end else if (bist_quiet != 14'(BIST_QUIET)) begin
       bist_quiet <= bist_quiet + 14'd1;
