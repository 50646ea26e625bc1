diff -ru a/rtl/klt_grid_interp.sv b/rtl/klt_grid_interp.sv
--- a/rtl/klt_grid_interp.sv	2026-12-24 21:09:48.211051633 +0000
+++ b/rtl/klt_grid_interp.sv	2026-12-24 21:25:10.292985496 +0000
@@ -81,56 +81,89 @@
   assign read_lane[2] = col_even[1:0];
   assign read_lane[3] = col_odd[1:0];
 
-  // Grid load takes both banks of one row parity
+  // Grid load takes both banks of one row parity. A sample whose bank word
+  // is the one last read skips the read: the bank's clock stays stopped, so
+  // its read port still holds that word in S1. Any write into the bank and
+  // the core reset drop the kept word.
   logic [3:0]        bank_ce;
   logic [3:0]        bank_we;
+  logic [3:0]        bank_read;
   logic [3:0][7:0]   bank_addr;
   logic [3:0][127:0] bank_wdata;
   logic [3:0][127:0] bank_rdata;
+  logic [3:0]        held_valid;
+  logic [3:0][7:0]   held_addr;
 
   always_comb begin
     for (int b = 0; b < 4; b++) begin
       bank_we[b]    = grid_wr_valid && (grid_wr_row_parity == b[1]);
-      bank_ce[b]    = bank_we[b] || s0_fire;
+      bank_read[b]  = s0_fire && !(held_valid[b] && (held_addr[b] == read_addr[b]));
+      bank_ce[b]    = bank_we[b] || bank_read[b];
       bank_addr[b]  = grid_wr_valid ? grid_wr_addr : read_addr[b];
       bank_wdata[b] = b[0] ? grid_wr_data_odd : grid_wr_data_even;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held_valid <= '0;
+    end else begin
+      for (int b = 0; b < 4; b++) begin
+        if (bank_we[b]) begin
+          held_valid[b] <= 1'b0;
+        end else if (bank_read[b]) begin
+          held_valid[b] <= 1'b1;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int b = 0; b < 4; b++) begin
+      if (bank_read[b]) begin
+        held_addr[b] <= read_addr[b];
+      end
+    end
+  end
+
   klt_sram_256x128 u_gb0 (
-    .clk   (clk),
-    .ce    (bank_ce[0]),
-    .we    (bank_we[0]),
-    .addr  (bank_addr[0]),
-    .wdata (bank_wdata[0]),
-    .rdata (bank_rdata[0])
+    .clk     (clk),
+    .test_en (test_en),
+    .ce      (bank_ce[0]),
+    .we      (bank_we[0]),
+    .addr    (bank_addr[0]),
+    .wdata   (bank_wdata[0]),
+    .rdata   (bank_rdata[0])
   );
 
   klt_sram_256x128 u_gb1 (
-    .clk   (clk),
-    .ce    (bank_ce[1]),
-    .we    (bank_we[1]),
-    .addr  (bank_addr[1]),
-    .wdata (bank_wdata[1]),
-    .rdata (bank_rdata[1])
+    .clk     (clk),
+    .test_en (test_en),
+    .ce      (bank_ce[1]),
+    .we      (bank_we[1]),
+    .addr    (bank_addr[1]),
+    .wdata   (bank_wdata[1]),
+    .rdata   (bank_rdata[1])
   );
 
   klt_sram_256x128 u_gb2 (
-    .clk   (clk),
-    .ce    (bank_ce[2]),
-    .we    (bank_we[2]),
-    .addr  (bank_addr[2]),
-    .wdata (bank_wdata[2]),
-    .rdata (bank_rdata[2])
+    .clk     (clk),
+    .test_en (test_en),
+    .ce      (bank_ce[2]),
+    .we      (bank_we[2]),
+    .addr    (bank_addr[2]),
+    .wdata   (bank_wdata[2]),
+    .rdata   (bank_rdata[2])
   );
 
   klt_sram_256x128 u_gb3 (
-    .clk   (clk),
-    .ce    (bank_ce[3]),
-    .we    (bank_we[3]),
-    .addr  (bank_addr[3]),
-    .wdata (bank_wdata[3]),
-    .rdata (bank_rdata[3])
+    .clk     (clk),
+    .test_en (test_en),
+    .ce      (bank_ce[3]),
+    .we      (bank_we[3]),
+    .addr    (bank_addr[3]),
+    .wdata   (bank_wdata[3]),
+    .rdata   (bank_rdata[3])
   );
 
   // S1 registers
@@ -293,4 +326,9 @@
   a_no_read_during_load: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !(grid_wr_valid && s0_fire));
 
+  // Every core reset is followed by a grid load before the first sample, and
+  // the load clears the kept words as well, so no bench run can see the reset
+  // term. The property holds it.
+  a_held_clear_after_reset: assert property (@(posedge clk) (rst_n === 1'b0) |=> (held_valid == '0));
+
 endmodule
diff -ru a/rtl/klt_sram_256x128.sv b/rtl/klt_sram_256x128.sv
--- a/rtl/klt_sram_256x128.sv	2026-12-24 21:09:48.211985915 +0000
+++ b/rtl/klt_sram_256x128.sv	2026-12-24 21:09:48.407462639 +0000
@@ -4,6 +4,7 @@
 
 module klt_sram_256x128 (
   input  logic           clk,
+  input  logic           test_en,
   input  logic           ce,
   input  logic           we,
   input  logic [7:0]     addr,
@@ -11,8 +12,19 @@
   output logic [127:0]   rdata
 );
 
+  // The macro's clock stops on every cycle without an access. Its read port
+  // keeps the last word while the clock is stopped.
+  logic macro_clk;
+
+  klt_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .test_en   (test_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ru a/rtl/klt_sram_256x64.sv b/rtl/klt_sram_256x64.sv
--- a/rtl/klt_sram_256x64.sv	2026-12-24 21:09:48.212090431 +0000
+++ b/rtl/klt_sram_256x64.sv	2026-12-24 21:09:48.407709693 +0000
@@ -4,6 +4,7 @@
 
 module klt_sram_256x64 (
   input  logic           clk,
+  input  logic           test_en,
   input  logic           ce,
   input  logic           we,
   input  logic [7:0]     addr,
@@ -11,8 +12,19 @@
   output logic [63:0]    rdata
 );
 
+  // The macro's clock stops on every cycle without an access. Its read port
+  // keeps the last word while the clock is stopped.
+  logic macro_clk;
+
+  klt_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .test_en   (test_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ru a/rtl/klt_template_unit.sv b/rtl/klt_template_unit.sv
--- a/rtl/klt_template_unit.sv	2026-12-24 21:09:48.212150013 +0000
+++ b/rtl/klt_template_unit.sv	2026-12-24 21:10:02.382780188 +0000
@@ -243,12 +243,13 @@
   logic [127:0] tm_rdata;
 
   klt_sram_256x128 u_tm (
-    .clk   (clk),
-    .ce    (read_go || write_go),
-    .we    (write_go),
-    .addr  (read_go ? read_addr : write_addr),
-    .wdata (write_word),
-    .rdata (tm_rdata)
+    .clk     (clk),
+    .test_en (test_en),
+    .ce      (read_go || write_go),
+    .we      (write_go),
+    .addr    (read_go ? read_addr : write_addr),
+    .wdata   (write_word),
+    .rdata   (tm_rdata)
   );
 
   logic s7_read;
diff -ru a/rtl/klt_window_gather.sv b/rtl/klt_window_gather.sv
--- a/rtl/klt_window_gather.sv	2026-12-24 21:09:48.212376507 +0000
+++ b/rtl/klt_window_gather.sv	2026-12-24 21:10:02.382054778 +0000
@@ -283,39 +283,43 @@
   end
 
   klt_sram_256x64 u_wb0 (
-    .clk   (clk),
-    .ce    (bank_ce[0]),
-    .we    (bank_write[0]),
-    .addr  (bank_addr[0]),
-    .wdata (bank_wdata[0]),
-    .rdata (bank_rdata[0])
+    .clk     (clk),
+    .test_en (test_en),
+    .ce      (bank_ce[0]),
+    .we      (bank_write[0]),
+    .addr    (bank_addr[0]),
+    .wdata   (bank_wdata[0]),
+    .rdata   (bank_rdata[0])
   );
 
   klt_sram_256x64 u_wb1 (
-    .clk   (clk),
-    .ce    (bank_ce[1]),
-    .we    (bank_write[1]),
-    .addr  (bank_addr[1]),
-    .wdata (bank_wdata[1]),
-    .rdata (bank_rdata[1])
+    .clk     (clk),
+    .test_en (test_en),
+    .ce      (bank_ce[1]),
+    .we      (bank_write[1]),
+    .addr    (bank_addr[1]),
+    .wdata   (bank_wdata[1]),
+    .rdata   (bank_rdata[1])
   );
 
   klt_sram_256x64 u_wb2 (
-    .clk   (clk),
-    .ce    (bank_ce[2]),
-    .we    (bank_write[2]),
-    .addr  (bank_addr[2]),
-    .wdata (bank_wdata[2]),
-    .rdata (bank_rdata[2])
+    .clk     (clk),
+    .test_en (test_en),
+    .ce      (bank_ce[2]),
+    .we      (bank_write[2]),
+    .addr    (bank_addr[2]),
+    .wdata   (bank_wdata[2]),
+    .rdata   (bank_rdata[2])
   );
 
   klt_sram_256x64 u_wb3 (
-    .clk   (clk),
-    .ce    (bank_ce[3]),
-    .we    (bank_write[3]),
-    .addr  (bank_addr[3]),
-    .wdata (bank_wdata[3]),
-    .rdata (bank_rdata[3])
+    .clk     (clk),
+    .test_en (test_en),
+    .ce      (bank_ce[3]),
+    .we      (bank_write[3]),
+    .addr    (bank_addr[3]),
+    .wdata   (bank_wdata[3]),
+    .rdata   (bank_rdata[3])
   );
 
   // Pixel weights, steered to the banks as in the grid stage
