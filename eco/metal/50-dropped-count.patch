diff -ruN a/rtl/vin_port.sv b/rtl/vin_port.sv
--- a/rtl/vin_port.sv	2026-12-21 16:41:17.026164563 +0000
+++ b/rtl/vin_port.sv	2026-12-21 16:41:52.404443164 +0000
@@ -322,13 +322,28 @@
   logic        drop_take_seen;
   logic        drop_toggle;
   logic        drop_clk;
+  logic        write_was_open;                  // write_open one vin_clk edge late
+  logic        drop_restart;
 
   assign drop_take = write_open & code_seen & ~drop_taken & (drop_pending != 16'd0);
+  assign drop_restart = write_was_open & ~write_open;
+
+  // The count restarts when the write side is seen closing in vin_clk. A core reset clears the
+  // write side between two vin_clk edges, which can leave the count half taken, and this edge
+  // comes before any hand-over can read it.
+  always_ff @(posedge vin_clk or negedge vin_local_rst_n) begin
+    if (!vin_local_rst_n) begin
+      write_was_open <= 1'b0;
+    end else begin
+      write_was_open <= write_open;
+    end
+  end
+
   assign drop_cut_sum = {1'b0, drop_pending} + {6'd0, cut_count};
 
   cg_cell u_cg_drop (
     .clk     (vin_clk),
-    .en      ((capture_valid & ~write_open) | cut_end | drop_take | drop_take_seen),
+    .en      ((capture_valid & ~write_open) | cut_end | drop_take | drop_take_seen | drop_restart),
     .test_en (test_en),
     .gclk    (drop_clk)
   );
@@ -336,6 +351,8 @@
   always_ff @(posedge drop_clk or negedge vin_local_rst_n) begin
     if (!vin_local_rst_n) begin
       drop_pending <= '0;
+    end else if (drop_restart) begin
+      drop_pending <= '0;
     end else if (capture_valid && !write_open) begin
       if (drop_pending != 16'hFFFF) begin
         drop_pending <= drop_pending + 16'd1;
