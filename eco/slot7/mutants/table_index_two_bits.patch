--- a/rtl/klt_scheduler.sv
+++ b/rtl/klt_scheduler.sv
@@ -97,7 +97,7 @@
 
   // The tables hold SLOTS entries, and a slot number in use never reaches
   // SLOTS, so its upper bits are left off the index.
-  localparam int TABLE_INDEX_BITS = $clog2(SLOTS);
+  localparam int TABLE_INDEX_BITS = $clog2(SLOTS) - 1;
 
   function automatic logic [TABLE_INDEX_BITS-1:0] table_index(input logic [3:0] slot);
     table_index = TABLE_INDEX_BITS'(slot);
