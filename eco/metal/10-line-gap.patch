diff -ruN a/rtl/castine_core.sv b/rtl/castine_core.sv
--- a/rtl/castine_core.sv	2026-12-21 14:00:02.758244369 +0000
+++ b/rtl/castine_core.sv	2026-12-21 16:41:17.025444825 +0000
@@ -33,6 +33,9 @@
   // gate open itself while it holds a row, a flush or an output.
   localparam int SCALER_HOLD = 32;
 
+  // Core cycles without an input pixel after each line end, the horizontal scaler's longest edge repeat
+  localparam int LINE_GAP = 6;
+
   // The end-of-field marker reaches the vertical scaler this many cycles after it leaves the input
   // port. That is after the last row's first output pixel, as long as that pixel fires no later
   // than the row's last input pixel, and before the first output pixel of the next row.
@@ -59,6 +62,7 @@
   logic        bist_clk;
   logic        bist_clk_en_next;
   logic [5:0]  scaler_hold;
+  logic        read_hold;
   logic        hs_busy;
   logic        vs_busy;
   logic        input_cut_q;                     // input_cut one cycle late, for the gated sections
@@ -282,6 +286,12 @@
     end
   end
 
+  // LINE GAP AT THE INPUT FIFO
+  // A backlog in the input FIFO can shorten the gap between two lines below the edge repeat that the
+  // horizontal scaler needs after each line. The FIFO therefore keeps its words for LINE_GAP cycles
+  // after a line's last pixel, counted on the scaler hold counter.
+  assign read_hold = pix_eol & (pix_valid | (scaler_hold > 6'(SCALER_HOLD - LINE_GAP + 1)));
+
   // FIELD IDLE TIMEOUT
   // Counted here on the running clock, because the scaler's own clock stops between rows. The
   // expiry is held until the vertical scaler has closed the field, and keeps its gate open.
@@ -490,6 +500,7 @@
     .cfg_run            (cfg_run & ~bist_stop_req),
     .cnt_clear_overflow (cnt_clear[0]),
     .cnt_clear_dropped  (cnt_clear[1]),
+    .read_hold          (read_hold),
     .pix_valid          (pix_valid),
     .pix_data           (pix_data),
     .pix_sol            (pix_sol),
diff -ruN a/rtl/vin_fifo.sv b/rtl/vin_fifo.sv
--- a/rtl/vin_fifo.sv	2026-12-21 14:00:02.727155320 +0000
+++ b/rtl/vin_fifo.sv	2026-12-21 16:41:17.025894407 +0000
@@ -14,6 +14,7 @@
   output logic             wr_quarter,              // every fourth write
   input  logic             rd_clk,
   input  logic             rd_rst_n,
+  input  logic             rd_hold,                 // no read in this cycle
   output logic             rd_valid,
   output logic [WIDTH-1:0] rd_data
 );
@@ -78,8 +79,8 @@
   );
 
   // READ SIDE
-  // The read side pops on every cycle in which a word is present.
-  assign rd_valid = rd_gray != wr_gray_at_rd;
+  // The read side pops on every cycle in which a word is present and no hold is asked.
+  assign rd_valid = (rd_gray != wr_gray_at_rd) & ~rd_hold;
   assign rd_data = mem[rd_bin[ADDR_BITS-1:0]];
   assign rd_bin_next = rd_bin + 1'b1;
 
diff -ruN a/rtl/vin_port.sv b/rtl/vin_port.sv
--- a/rtl/vin_port.sv	2026-12-21 14:00:02.752841761 +0000
+++ b/rtl/vin_port.sv	2026-12-21 16:41:17.026164563 +0000
@@ -12,6 +12,7 @@
   input  logic        cfg_run,
   input  logic        cnt_clear_overflow,
   input  logic        cnt_clear_dropped,
+  input  logic        read_hold,                // leave the FIFO's words in place this cycle
   output logic        pix_valid,
   output logic [19:0] pix_data,
   output logic        pix_sol,
@@ -263,6 +264,7 @@
     .wr_quarter  (fifo_quarter),
     .rd_clk      (run_clk),
     .rd_rst_n    (rd_rst_n),
+    .rd_hold     (read_hold),
     .rd_valid    (fifo_valid),
     .rd_data     (fifo_word)
   );
