diff -ruN a/rtl/castine_core.sv b/rtl/castine_core.sv
--- a/rtl/castine_core.sv	2026-12-21 16:41:17.025444825 +0000
+++ b/rtl/castine_core.sv	2026-12-21 16:41:52.377620635 +0000
@@ -170,6 +170,7 @@
 
   // ELASTIC READ PORT
   logic        rd_req;
+  logic        rd_repeat;
   logic [8:0]  rd_line;
   logic [7:0]  rd_word;
   logic        rd_field;
@@ -632,6 +633,7 @@
     .rd_line                    (rd_line),
     .rd_word                    (rd_word),
     .rd_field                   (rd_field),
+    .rd_repeat                  (rd_repeat),
     .rd_valid                   (rd_valid),
     .rd_data                    (rd_data),
     .rd_hit                     (rd_hit),
@@ -690,6 +692,7 @@
     .rd_line             (rd_line),
     .rd_word             (rd_word),
     .rd_field            (rd_field),
+    .rd_repeat           (rd_repeat),
     .rd_valid            (rd_valid),
     .rd_data             (rd_data),
     .rd_hit              (rd_hit),
diff -ruN a/rtl/elastic.sv b/rtl/elastic.sv
--- a/rtl/elastic.sv	2026-12-21 14:00:02.756546249 +0000
+++ b/rtl/elastic.sv	2026-12-21 16:41:52.378945806 +0000
@@ -25,6 +25,7 @@
   input  logic [8:0]      rd_line,
   input  logic [7:0]      rd_word,
   input  logic            rd_field,
+  input  logic            rd_repeat,              // reads of the last line found, for a missing line
   output logic            rd_valid,
   output logic [59:0]     rd_data,
   output logic            rd_hit,
@@ -210,7 +211,7 @@
 
   assign read_hit = |(read_match & read_avail);
   assign read_issue = rd_req & read_hit;
-  assign read_new_line = rd_req & (!cur_valid | (rd_line != cur_line) | (rd_field != cur_field));
+  assign read_new_line = rd_req & !rd_repeat & (!cur_valid | (rd_line != cur_line) | (rd_field != cur_field));
   assign underrun = read_new_line & !read_hit;
 
   // REPEAT AND UNDERRUN RULES
@@ -437,7 +438,7 @@
       rd_stage_slot <= '0;
       found_slot <= 2'd0;
     end else begin
-      if (rd_req) begin
+      if (rd_req && !rd_repeat) begin
         cur_valid <= 1'b1;
         cur_field <= rd_field;
         cur_line <= rd_line;
diff -ruN a/rtl/vout.sv b/rtl/vout.sv
--- a/rtl/vout.sv	2026-12-21 14:00:02.727418783 +0000
+++ b/rtl/vout.sv	2026-12-21 16:41:52.379650506 +0000
@@ -27,6 +27,7 @@
   output logic [8:0]  rd_line,
   output logic [7:0]  rd_word,
   output logic        rd_field,
+  output logic        rd_repeat,
   input  logic        rd_valid,
   input  logic [59:0] rd_data,
   input  logic        rd_hit,
@@ -129,6 +130,7 @@
     .rd_line       (rd_line),
     .rd_word       (rd_word),
     .rd_field      (rd_field),
+    .rd_repeat     (rd_repeat),
     .pixel_on      (pixel_on),
     .pixel_value   (pixel_value)
   );
diff -ruN a/rtl/vout_fetch.sv b/rtl/vout_fetch.sv
--- a/rtl/vout_fetch.sv	2026-12-21 14:00:02.727504473 +0000
+++ b/rtl/vout_fetch.sv	2026-12-21 16:41:52.380358211 +0000
@@ -21,6 +21,7 @@
   output logic [8:0]  rd_line,
   output logic [7:0]  rd_word,
   output logic        rd_field,
+  output logic        rd_repeat,          // the reads repeat the last line found, in place of rd_line's probe
   output logic        pixel_on,
   output logic [9:0]  pixel_value
 );
@@ -88,6 +89,8 @@
     end
   end
 
+  assign rd_repeat = probe_retried;
+
   // WORD POINTER
   // An odd OUT_LEFT is rounded up to even so that Cb stays on even output pixels.
   assign start_pair = {1'b0, cfg_out_left[9:1]} + {9'd0, cfg_out_left[0]};
