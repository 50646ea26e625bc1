--- a/rtl/klt_sram_128x64.sv
+++ b/rtl/klt_sram_128x64.sv
@@ -18,7 +18,7 @@
 
   klt_clock_gate u_clock_gate (
     .clk       (clk),
-    .enable    (ce),
+    .enable    (ce && !we),
     .test_en   (test_en),
     .gated_clk (macro_clk)
   );
