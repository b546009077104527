diff -ruN a/rtl/elastic.sv b/rtl/elastic.sv
--- a/rtl/elastic.sv	2026-12-22 21:49:41.624116865 +0000
+++ b/rtl/elastic.sv	2026-12-22 21:49:41.625296907 +0000
@@ -231,9 +231,10 @@
   // only marked due there if no input field has started since the request, and it is raised at
   // the next field request if none has started by then either. A field that starts after its
   // first picture line was read gives underruns alone and is not sent again. A probe of the line
-  // before a missing one is never a first read.
+  // before a missing one is never a first read. Underruns count from the kept field's first line
+  // to the end of the output field, also after a later field that is discarded has cut it.
   assign repeat_event = fs_field_req & repeat_due & !field_started & !input_lost;
-  assign underrun_counted = underrun & field_started & field_open;
+  assign underrun_counted = underrun & field_started & field_kept;
 
   // The field bookkeeping changes only at a field request, a field start, the read of a new line,
   // the first line of a field and a change of the raster's field, so its clock is gated by them.
