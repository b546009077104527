diff -ruN a/rtl/castine_core.sv b/rtl/castine_core.sv
--- a/rtl/castine_core.sv	2026-12-21 16:41:52.377620635 +0000
+++ b/rtl/castine_core.sv	2026-12-21 16:41:52.390041254 +0000
@@ -171,6 +171,7 @@
   // ELASTIC READ PORT
   logic        rd_req;
   logic        rd_repeat;
+  logic        field_shown;
   logic [8:0]  rd_line;
   logic [7:0]  rd_word;
   logic        rd_field;
@@ -643,6 +644,7 @@
     .field_begin                (pix_valid & pix_sof),
     .input_lost                 (input_lost),
     .input_cut                  (input_cut_q),
+    .field_shown                (field_shown),
     .cnt_clear_elastic_overrun  (cnt_clear[3]),
     .cnt_clear_elastic_underrun (cnt_clear[4]),
     .cnt_clear_drop_requests    (cnt_clear[5]),
@@ -698,6 +700,7 @@
     .rd_hit              (rd_hit),
     .sts_out_field       (sts_out_field),
     .sts_picture_running (sts_picture_running),
+    .field_shown         (field_shown),
     .vout_data           (vout_data_func)
   );
 
diff -ruN a/rtl/elastic.sv b/rtl/elastic.sv
--- a/rtl/elastic.sv	2026-12-21 16:41:52.378945806 +0000
+++ b/rtl/elastic.sv	2026-12-21 16:41:52.392041901 +0000
@@ -37,6 +37,7 @@
   input  logic            field_begin,            // first pixel of an input field at the input port
   input  logic            input_lost,
   input  logic            input_cut,              // input side reset, the field under way is cut
+  input  logic            field_shown,            // no picture line of the requested output field began black
 
   // STATUS
   input  logic            cnt_clear_elastic_overrun,
@@ -75,6 +76,7 @@
   logic            expect_field;                  // output field the next input field must fill
   logic            recentre;
   logic            drop_sent;                     // one drop request per input field
+  logic            field_counted;                 // field_shown at the start of the kept field
   logic            field_started;                 // an input field has started since the last field request
   logic            field_requested;               // the input field under way started with a request outstanding
   logic            first_read_done;               // the output field has read its first picture line
@@ -192,7 +194,10 @@
     end
   end
 
-  assign overrun = line_keep & !alloc_ok;
+  // A field whose output field has begun black is never read, so a full buffer then loses its lines
+  // without a count or a drop. field_counted holds that decision for the whole field, because
+  // field_shown is set again at the next field request while the late field is still being written.
+  assign overrun = line_keep & !alloc_ok & field_shown & field_counted;
 
   // READ LOOKUP
   always_comb begin
@@ -328,6 +333,7 @@
       field_open <= 1'b0;
       recentre <= 1'b1;
       drop_sent <= 1'b0;
+      field_counted <= 1'b0;
       field_cut <= 1'b0;
       write_active <= 1'b0;
       write_slot <= 2'd0;
@@ -349,6 +355,10 @@
         drop_sent <= 1'b1;
       end
 
+      if (field_restart) begin
+        field_counted <= field_shown;
+      end
+
       if (input_cut) begin
         field_cut <= 1'b1;
       end else if (field_begin_seen) begin
diff -ruN a/rtl/vout.sv b/rtl/vout.sv
--- a/rtl/vout.sv	2026-12-21 16:41:52.379650506 +0000
+++ b/rtl/vout.sv	2026-12-21 16:41:52.392774843 +0000
@@ -33,6 +33,7 @@
   input  logic        rd_hit,
   output logic        sts_out_field,
   output logic        sts_picture_running,
+  output logic        field_shown,
   output logic [9:0]  vout_data           // clk27
 );
 
@@ -105,7 +106,8 @@
     .fs_field_req      (fs_field_req),
     .line_start        (line_start),
     .bist_stop_ack     (bist_stop_ack),
-    .picture_running   (sts_picture_running)
+    .picture_running   (sts_picture_running),
+    .field_shown       (field_shown)
   );
 
   vout_fetch u_fetch (
diff -ruN a/rtl/vout_timing.sv b/rtl/vout_timing.sv
--- a/rtl/vout_timing.sv	2026-12-21 14:00:02.727685713 +0000
+++ b/rtl/vout_timing.sv	2026-12-21 16:41:52.393765218 +0000
@@ -27,7 +27,8 @@
   output logic        fs_field_req,
   output logic        line_start,
   output logic        bist_stop_ack,
-  output logic        picture_running
+  output logic        picture_running,
+  output logic        field_shown         // no picture line began black since the field request
 );
 
   // RASTER CONSTANTS
@@ -225,12 +226,14 @@
       vblank <= 1'b1;
       picture_line <= 1'b0;
       picture_index <= 9'd0;
+      field_shown <= 1'b0;
     end else if (line_step) begin
       picture_on <= picture_on_next;
       field_bit <= next_field;
       vblank <= next_vblank;
       picture_line <= next_picture && picture_on_next;
       picture_index <= next_picture_index;
+      field_shown <= next_fs_req | (field_shown & !(next_picture && !picture_on_next));
     end
   end
 
