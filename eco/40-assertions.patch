diff -ruN A/rtl/castine_core.sv B/rtl/castine_core.sv
--- a/rtl/castine_core.sv
+++ b/rtl/castine_core.sv
@@ -786,12 +786,26 @@
     end
   end
 
+  // The checks start at the first falling edge of core_rst_sync_n. The pixel check also waits for
+  // the first falling edge of core_rst_n, which clears the input read side's own synchronizer. A
+  // synchronizer that powers up low releases without that edge and leaves the state undefined.
+  bit reset_seen;
+  bit input_reset_seen;
+
+  always @(negedge core_rst_sync_n) begin
+    reset_seen <= 1'b1;
+  end
+
+  always @(negedge core_rst_n) begin
+    input_reset_seen <= 1'b1;
+  end
+
   always @(posedge core_clk) begin
-    if (core_rst_sync_n && !test_mode && (rd_req || rd_valid || vs_valid)) begin
+    if (core_rst_sync_n && reset_seen && !test_mode && (rd_req || rd_valid || vs_valid)) begin
       assert (elastic_open)
         else $error("castine_core: elastic access with its root gate shut");
     end
-    if (core_rst_sync_n && !test_mode && pix_valid) begin
+    if (core_rst_sync_n && reset_seen && input_reset_seen && !test_mode && pix_valid) begin
       assert (input_open)
         else $error("castine_core: input pixel with its root gate shut");
     end
diff -ruN A/rtl/elastic_fs_port.sv B/rtl/elastic_fs_port.sv
--- a/rtl/elastic_fs_port.sv
+++ b/rtl/elastic_fs_port.sv
@@ -77,18 +77,26 @@
   end
 
   // ASSERTIONS
+  // The checks start at the first falling edge of rst_n. A synchronizer that powers up low
+  // releases without one and leaves the state undefined.
+  bit reset_seen;
+
+  always @(negedge rst_n) begin
+    reset_seen <= 1'b1;
+  end
+
   property p_pulse_held;
-    @(posedge vin_clk) disable iff (!rst_n)
+    @(posedge vin_clk) disable iff (!rst_n || !reset_seen)
       (state == PORT_FIRST) |=> ((fs_drop == $past(fs_drop)) && (fs_repeat == $past(fs_repeat)));
   endproperty
 
   property p_pulse_ends;
-    @(posedge vin_clk) disable iff (!rst_n)
+    @(posedge vin_clk) disable iff (!rst_n || !reset_seen)
       (state == PORT_SECOND) |=> !(fs_drop | fs_repeat);
   endproperty
 
   property p_one_request_at_a_time;
-    @(posedge vin_clk) disable iff (!rst_n)
+    @(posedge vin_clk) disable iff (!rst_n || !reset_seen)
       (state != PORT_IDLE) |-> (ack_toggle != req_taken);
   endproperty
 
diff -ruN A/rtl/elastic_request.sv B/rtl/elastic_request.sv
--- a/rtl/elastic_request.sv
+++ b/rtl/elastic_request.sv
@@ -108,13 +108,21 @@
   );
 
   // ASSERTIONS
+  // The checks start at the first falling edge of rst_n. A synchronizer that powers up low
+  // releases without one and leaves the state undefined.
+  bit reset_seen;
+
+  always @(negedge rst_n) begin
+    reset_seen <= 1'b1;
+  end
+
   property p_launch_when_idle;
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || !reset_seen)
       launch |-> idle;
   endproperty
 
   property p_code_stable_in_flight;
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || !reset_seen)
       (!idle && !$past(idle)) |-> $stable(req_code);
   endproperty
 
diff -ruN A/rtl/hscale.sv B/rtl/hscale.sv
--- a/rtl/hscale.sv
+++ b/rtl/hscale.sv
@@ -482,16 +482,24 @@
   );
 
   // ASSERTIONS
+  // The checks start at the first falling edge of rst_n. A synchronizer that powers up low
+  // releases without one and leaves the state undefined.
+  bit reset_seen;
+
+  always @(negedge rst_n) begin
+    reset_seen <= 1'b1;
+  end
+
   always @(posedge clk) begin
-    if (rst_n && luma_op[2] && !luma_op_bypass[2]) begin
+    if (rst_n && reset_seen && luma_op[2] && !luma_op_bypass[2]) begin
       assert (coef_y_rvalid)
         else $error("hscale: luma coefficients not ready");
     end
-    if (rst_n && chroma_op[2] && !chroma_op_bypass[2]) begin
+    if (rst_n && reset_seen && chroma_op[2] && !chroma_op_bypass[2]) begin
       assert (coef_c_rvalid)
         else $error("hscale: chroma coefficients not ready");
     end
-    if (rst_n && coef_wr_req) begin
+    if (rst_n && reset_seen && coef_wr_req) begin
       assert (!coef_wr_busy_y && !coef_wr_busy_c)
         else $error("hscale: coefficient write while one is pending");
     end
diff -ruN A/rtl/hscale_merge.sv B/rtl/hscale_merge.sv
--- a/rtl/hscale_merge.sv
+++ b/rtl/hscale_merge.sv
@@ -145,8 +145,16 @@
   end
 
   // ASSERTIONS
+  // The checks start at the first falling edge of rst_n. A synchronizer that powers up low
+  // releases without one and leaves the state undefined.
+  bit reset_seen;
+
+  always @(negedge rst_n) begin
+    reset_seen <= 1'b1;
+  end
+
   always @(posedge clk) begin
-    if (rst_n) begin
+    if (rst_n && reset_seen) begin
       assert (!luma_valid || luma_count != 4'(LUMA_DEPTH))
         else $error("hscale_merge: luma queue overflow");
       assert (!chroma_valid || chroma_room)
diff -ruN A/rtl/sram_256x64.sv B/rtl/sram_256x64.sv
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -35,7 +35,7 @@
   logic        mem_en;
   logic        mem_bist_en;
   logic        mem_bist_req;
-  bit          reset_seen = 1'b0;
+  bit          reset_seen;
 
   // CLOCK GATE
   // The macro also needs an edge when A_BIST_EN changes, with both enables low.
@@ -141,14 +141,11 @@
     end
   end
 
-  // The rules are checked from the first reset on, because the state before it is not defined. The
-  // wrapper's clock is gated off during reset, so the reset is seen at its own edge.
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      reset_seen <= 1'b1;
-    end else begin
-      reset_seen <= reset_seen;
-    end
+  // The rules are checked from the first falling edge of rst_n on, because the state before it is
+  // not defined. A clock edge while rst_n is low does not count, since the logic that drives req,
+  // bist_req and bist_en may not have been reset by then.
+  always @(negedge rst_n) begin
+    reset_seen <= 1'b1;
   end
 
   // In operation every edge of the macro's clock carries an access, or is the one edge at an
diff -ruN A/rtl/sram_64x64.sv B/rtl/sram_64x64.sv
--- a/rtl/sram_64x64.sv
+++ b/rtl/sram_64x64.sv
@@ -35,7 +35,7 @@
   logic        mem_en;
   logic        mem_bist_en;
   logic        mem_bist_req;
-  bit          reset_seen = 1'b0;
+  bit          reset_seen;
 
   // CLOCK GATE
   // The macro also needs an edge when A_BIST_EN changes, with both enables low.
@@ -141,14 +141,11 @@
     end
   end
 
-  // The rules are checked from the first reset on, because the state before it is not defined. The
-  // wrapper's clock is gated off during reset, so the reset is seen at its own edge.
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      reset_seen <= 1'b1;
-    end else begin
-      reset_seen <= reset_seen;
-    end
+  // The rules are checked from the first falling edge of rst_n on, because the state before it is
+  // not defined. A clock edge while rst_n is low does not count, since the logic that drives req,
+  // bist_req and bist_en may not have been reset by then.
+  always @(negedge rst_n) begin
+    reset_seen <= 1'b1;
   end
 
   // In operation every edge of the macro's clock carries an access, or is the one edge at an
diff -ruN A/rtl/vscale.sv B/rtl/vscale.sv
--- a/rtl/vscale.sv
+++ b/rtl/vscale.sv
@@ -592,19 +592,27 @@
   );
 
   // ASSERTIONS
+  // The checks start at the first falling edge of rst_n. A synchronizer that powers up low
+  // releases without one and leaves the state undefined.
+  bit reset_seen;
+
+  always @(negedge rst_n) begin
+    reset_seen <= 1'b1;
+  end
+
   property p_store_read_not_written;
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || !reset_seen)
       slot_write |-> !(slot_read && read_mask[write_store]);
   endproperty
 
   property p_read_data_in_time;
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || !reset_seen)
       (pipe_valid[3] && (pipe_pos[3] == 2'd0) && (pipe_flush[3] || !pipe_bypass[3]))
         |-> line_rvalid[pipe_sel[3][5:4]];
   endproperty
 
   property p_coef_in_time;
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || !reset_seen)
       (pipe_valid[3] && pipe_sol[3] && !pipe_bypass[3]) |-> coef_rvalid;
   endproperty
 
