diff -ruN a/rtl/klt_fill_ingress.sv b/rtl/klt_fill_ingress.sv
--- a/rtl/klt_fill_ingress.sv	2026-12-25 11:04:46.374732373 +0000
+++ b/rtl/klt_fill_ingress.sv	2026-12-25 11:04:51.501715617 +0000
@@ -33,7 +33,7 @@
   output logic                  win_wr_valid,
   input  logic                  win_wr_ready,
   output logic [1:0]            win_wr_bank,
-  output logic [7:0]            win_wr_addr,
+  output logic [6:0]            win_wr_addr,
   output logic [63:0]           win_wr_data,
 
   // Window origin
@@ -72,7 +72,7 @@
   logic [4:0]  row;
   logic [1:0]  block;
   logic        odd_half;
-  logic [7:0]  slot_base;
+  logic [6:0]  slot_base;
 
   logic        win_free;
   logic        tpl_free;
@@ -261,7 +261,7 @@
     end
     if (state == FILL_RESOLVE && found) begin
       fill_slot <= wait_slot[found_pos];
-      slot_base <= {wait_slot[found_pos], 4'd0} + {3'd0, wait_slot[found_pos], 1'b0};
+      slot_base <= {wait_slot[found_pos][2:0], 4'd0} + {2'd0, wait_slot[found_pos], 1'b0};
     end
   end
 
@@ -323,7 +323,7 @@
   logic [63:0] lower_beat;
   logic [31:0] upper_half;
   logic [31:0] lower_half;
-  logic [7:0]  tile;
+  logic [6:0]  tile;
 
   assign upper_beat = held_row[row[0]][block];
   assign lower_beat = in_data;
@@ -336,7 +336,7 @@
   end
 
   // Tile number (row >> 2) * 3 + block
-  assign tile = {4'd0, row[4:2], 1'b0} + {5'd0, row[4:2]} + {6'd0, block};
+  assign tile = {3'd0, row[4:2], 1'b0} + {4'd0, row[4:2]} + {5'd0, block};
 
   always_ff @(posedge clk) begin
     if (!rst_n)
diff -ruN a/rtl/klt_pkg.sv b/rtl/klt_pkg.sv
--- a/rtl/klt_pkg.sv	2026-12-25 11:04:46.374948927 +0000
+++ b/rtl/klt_pkg.sv	2026-12-25 11:04:51.497799859 +0000
@@ -8,7 +8,7 @@
   // Sizes
   // --------------------------------------------------------------------------
 
-  localparam int SLOTS          = 14;
+  localparam int SLOTS          = 7;
   localparam int MAX_ITERATIONS = 8;
   localparam int GRID_BEATS     = 256;
   localparam int WINDOW_BEATS   = 72;
diff -ruN a/rtl/klt_scheduler.sv b/rtl/klt_scheduler.sv
--- a/rtl/klt_scheduler.sv	2026-12-25 11:04:46.375780382 +0000
+++ b/rtl/klt_scheduler.sv	2026-12-25 11:07:35.579333503 +0000
@@ -95,6 +95,14 @@
   // Slot selection helpers
   // ==========================================================================
 
+  // The tables hold SLOTS entries, and a slot number in use never reaches
+  // SLOTS, so its upper bits are left off the index.
+  localparam int TABLE_INDEX_BITS = $clog2(SLOTS);
+
+  function automatic logic [TABLE_INDEX_BITS-1:0] table_index(input logic [3:0] slot);
+    table_index = TABLE_INDEX_BITS'(slot);
+  endfunction
+
   function automatic logic [3:0] lowest_slot(input logic [SLOTS-1:0] mask);
     lowest_slot = 4'd0;
     for (int i = SLOTS - 1; i >= 0; i--)
@@ -153,9 +161,9 @@
   end
 
   // Feature state read
-  assign feat_rd_u      = slot_u[feat_rd_slot];
-  assign feat_rd_v      = slot_v[feat_rd_slot];
-  assign feat_rd_camera = slot_camera[feat_rd_slot];
+  assign feat_rd_u      = slot_u[table_index(feat_rd_slot)];
+  assign feat_rd_v      = slot_v[table_index(feat_rd_slot)];
+  assign feat_rd_camera = slot_camera[table_index(feat_rd_slot)];
 
   // ==========================================================================
   // Request acceptance
@@ -174,7 +182,7 @@
   always_comb begin
     free_left = free_mask;
     if (allocate)
-      free_left[allocate_slot] = 1'b0;
+      free_left[table_index(allocate_slot)] = 1'b0;
   end
 
   always_ff @(posedge clk) begin
@@ -278,9 +286,9 @@
   always_ff @(posedge clk) begin
     if (!issue_take) begin
       issue_slot   <= issue_pick;
-      issue_camera <= slot_camera[issue_pick];
-      issue_u      <= slot_u[issue_pick];
-      issue_v      <= slot_v[issue_pick];
+      issue_camera <= slot_camera[table_index(issue_pick)];
+      issue_u      <= slot_u[table_index(issue_pick)];
+      issue_v      <= slot_v[table_index(issue_pick)];
     end
   end
 
@@ -295,7 +303,7 @@
   logic [1:0]  upd_camera;
 
   assign upd_applied = upd_valid && upd_fault == FAULT_NONE;
-  assign upd_camera  = slot_camera[upd_slot];
+  assign upd_camera  = slot_camera[table_index(upd_slot)];
 
   // Stage 1: update as received, with the camera's origin and bands
   logic        upd1_valid;
@@ -327,7 +335,7 @@
     upd1_slot       <= upd_slot;
     upd1_fault      <= upd_fault;
     upd1_converged  <= upd_converged;
-    upd1_iterations <= slot_iterations[upd_slot] + 4'd1;
+    upd1_iterations <= slot_iterations[table_index(upd_slot)] + 4'd1;
     upd1_u          <= upd_u;
     upd1_origin     <= cfg_origin_u[upd_camera];
     upd1_band_low   <= cfg_band_low[upd_camera];
@@ -639,7 +647,7 @@
   always_comb begin
     retire_left = retire_mask;
     if (retire_load)
-      retire_left[retire_pick] = 1'b0;
+      retire_left[table_index(retire_pick)] = 1'b0;
   end
 
   always_ff @(posedge clk) begin
@@ -672,22 +680,22 @@
   logic [1:0] pick_camera;
   logic [1:0] pick_masked;
 
-  assign pick_camera = slot_camera[retire_pick];
+  assign pick_camera = slot_camera[table_index(retire_pick)];
   assign pick_masked = {cfg_handoff_off[pick_camera + 2'd1], cfg_handoff_off[pick_camera - 2'd1]};
 
   // The residual is reported for the two statuses that end on an update
   always_ff @(posedge clk) begin
     if (retire_load) begin
-      retire_status     <= slot_status[retire_pick];
-      retire_camera     <= slot_camera[retire_pick];
-      retire_track      <= slot_track[retire_pick];
-      retire_tag        <= slot_tag[retire_pick];
-      retire_u          <= slot_u[retire_pick];
-      retire_v          <= slot_v[retire_pick];
-      retire_iterations <= slot_iterations[retire_pick];
-      retire_handoff    <= slot_handoff[retire_pick] & ~pick_masked;
-      if (slot_status[retire_pick] <= ST_MAX_ITERATIONS[2:0])
-        retire_residual <= slot_residual[retire_pick];
+      retire_status     <= slot_status[table_index(retire_pick)];
+      retire_camera     <= slot_camera[table_index(retire_pick)];
+      retire_track      <= slot_track[table_index(retire_pick)];
+      retire_tag        <= slot_tag[table_index(retire_pick)];
+      retire_u          <= slot_u[table_index(retire_pick)];
+      retire_v          <= slot_v[table_index(retire_pick)];
+      retire_iterations <= slot_iterations[table_index(retire_pick)];
+      retire_handoff    <= slot_handoff[table_index(retire_pick)] & ~pick_masked;
+      if (slot_status[table_index(retire_pick)] <= ST_MAX_ITERATIONS[2:0])
+        retire_residual <= slot_residual[table_index(retire_pick)];
       else
         retire_residual <= 32'd0;
     end
@@ -809,8 +817,19 @@
 
   iterating_limited : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) iterating <= 4'(FEATURES_IN_FLIGHT));
 
-  update_for_busy : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) upd_valid |-> slot_state[upd_slot] == SLOT_BUSY);
+  update_for_busy : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) upd_valid |-> slot_state[table_index(upd_slot)] == SLOT_BUSY);
+
+  issue_of_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) issue_valid |-> slot_state[table_index(issue_slot)] == SLOT_IDLE);
+
+  // Every slot number in use lies below SLOTS
+  allocate_slot_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) allocate |-> allocate_slot < 4'(SLOTS));
+
+  issue_pick_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !issue_take |-> issue_pick < 4'(SLOTS));
+
+  issue_slot_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) issue_valid |-> issue_slot < 4'(SLOTS));
+
+  update_slot_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) upd_valid |-> upd_slot < 4'(SLOTS));
 
-  issue_of_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) issue_valid |-> slot_state[issue_slot] == SLOT_IDLE);
+  retire_pick_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) retire_load |-> retire_pick < 4'(SLOTS));
 
 endmodule
diff -ruN a/rtl/klt_sram_128x64.sv b/rtl/klt_sram_128x64.sv
--- a/rtl/klt_sram_128x64.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/klt_sram_128x64.sv	2026-12-25 11:05:16.066939791 +0000
@@ -0,0 +1,35 @@
+// ============================================================================
+// klt_sram_128x64.sv : single-port 128 x 64 SRAM macro wrapper
+// ============================================================================
+
+module klt_sram_128x64 (
+  input  logic           clk,
+  input  logic           test_en,
+  input  logic           ce,
+  input  logic           we,
+  input  logic [6:0]     addr,
+  input  logic [63:0]    wdata,
+  output logic [63:0]    rdata
+);
+
+  // The gate stops the macro's clock on every cycle without an access, and
+  // the read port holds its last word meanwhile.
+  logic macro_clk;
+
+  klt_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .test_en   (test_en),
+    .gated_clk (macro_clk)
+  );
+
+  fakeram7_128x64 u_macro (
+    .clk     (macro_clk),
+    .ce_in   (ce),
+    .we_in   (we),
+    .addr_in (addr),
+    .wd_in   (wdata),
+    .rd_out  (rdata)
+  );
+
+endmodule
diff -ruN a/rtl/klt_sram_256x64.sv b/rtl/klt_sram_256x64.sv
--- a/rtl/klt_sram_256x64.sv	2026-12-25 11:04:46.375248753 +0000
+++ b/rtl/klt_sram_256x64.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,35 +0,0 @@
-// ============================================================================
-// klt_sram_256x64.sv : single-port 256 x 64 SRAM macro wrapper
-// ============================================================================
-
-module klt_sram_256x64 (
-  input  logic           clk,
-  input  logic           test_en,
-  input  logic           ce,
-  input  logic           we,
-  input  logic [7:0]     addr,
-  input  logic [63:0]    wdata,
-  output logic [63:0]    rdata
-);
-
-  // The macro's clock stops on every cycle without an access. Its read port
-  // keeps the last word while the clock is stopped.
-  logic macro_clk;
-
-  klt_clock_gate u_clock_gate (
-    .clk       (clk),
-    .enable    (ce),
-    .test_en   (test_en),
-    .gated_clk (macro_clk)
-  );
-
-  fakeram_256x64 u_macro (
-    .clk     (macro_clk),
-    .ce_in   (ce),
-    .we_in   (we),
-    .addr_in (addr),
-    .wd_in   (wdata),
-    .rd_out  (rdata)
-  );
-
-endmodule
diff -ruN a/rtl/klt_template_unit.sv b/rtl/klt_template_unit.sv
--- a/rtl/klt_template_unit.sv	2026-12-25 11:04:46.375301482 +0000
+++ b/rtl/klt_template_unit.sv	2026-12-25 11:07:35.588430883 +0000
@@ -547,4 +547,11 @@
     end
   end
 
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  a_slot_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    (state == ST_DONE) && !ill |-> slot < 4'(SLOTS));
+
 endmodule
diff -ruN a/rtl/klt_translation_update.sv b/rtl/klt_translation_update.sv
--- a/rtl/klt_translation_update.sv	2026-12-25 11:04:46.375717048 +0000
+++ b/rtl/klt_translation_update.sv	2026-12-25 11:07:35.587176831 +0000
@@ -120,6 +120,9 @@
   assign inv_slot     = slot;
   assign feat_rd_slot = slot;
 
+  a_slot_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    busy && (phase == PH_FETCH) |-> slot < 4'(SLOTS));
+
   logic signed [23:0] hinv_xx;
   logic signed [23:0] hinv_xy;
   logic signed [23:0] hinv_yy;
diff -ruN a/rtl/klt_window_gather.sv b/rtl/klt_window_gather.sv
--- a/rtl/klt_window_gather.sv	2026-12-25 11:04:46.375626256 +0000
+++ b/rtl/klt_window_gather.sv	2026-12-25 11:07:35.594071476 +0000
@@ -13,7 +13,7 @@
   input  logic                  win_wr_valid,
   output logic                  win_wr_ready,
   input  logic [1:0]            win_wr_bank,
-  input  logic [7:0]            win_wr_addr,
+  input  logic [6:0]            win_wr_addr,
   input  logic [63:0]           win_wr_data,
 
   // Window origin of a slot
@@ -84,7 +84,7 @@
   logic        s4_clk;
   logic [11:0] s4_origin_x;
   logic [11:0] s4_origin_y;
-  logic [7:0]  s4_slot_base;
+  logic [6:0]  s4_slot_base;
 
   klt_clock_gate u_s4_gate (
     .clk       (clk),
@@ -96,7 +96,7 @@
   always_ff @(posedge s4_clk) begin
     s4_origin_x  <= (s3_slot < 4'(SLOTS)) ? origin_x[s3_slot] : '0;
     s4_origin_y  <= (s3_slot < 4'(SLOTS)) ? origin_y[s3_slot] : '0;
-    s4_slot_base <= 8'(s3_slot) * 8'd18;
+    s4_slot_base <= 7'(s3_slot) * 7'd18;
   end
 
   // ==========================================================================
@@ -104,7 +104,7 @@
   // ==========================================================================
 
   logic [3:0][1:0]       pend_valid;
-  logic [3:0][1:0][7:0]  pend_addr;
+  logic [3:0][1:0][6:0]  pend_addr;
   logic [3:0][1:0][63:0] pend_data;
   logic [3:0][1:0][6:0]  pend_age;
   logic [3:0]            pend_head;
@@ -131,7 +131,7 @@
         .gated_clk (entry_clk)
       );
 
-      logic [7:0]  entry_addr;
+      logic [6:0]  entry_addr;
       logic [63:0] entry_data;
 
       always_ff @(posedge entry_clk) begin
@@ -222,7 +222,7 @@
   logic [3:0][2:0] tile_row;
   logic [3:0][1:0] tile_col;
   logic [3:0][8:0] tile_key;
-  logic [3:0][7:0] read_addr;
+  logic [3:0][6:0] read_addr;
   logic [3:0][2:0] read_byte;
 
   always_comb begin
@@ -232,7 +232,7 @@
       tile_row[b]  = bank_y[b][3:1];
       tile_col[b]  = bank_x[b][3:2];
       tile_key[b]  = {s4_slot, tile_row[b], tile_col[b]};
-      read_addr[b] = s4_slot_base + 8'({tile_row[b], 1'b0}) + 8'(tile_row[b]) + 8'(tile_col[b]);
+      read_addr[b] = s4_slot_base + 7'({tile_row[b], 1'b0}) + 7'(tile_row[b]) + 7'(tile_col[b]);
       read_byte[b] = {bank_y[b][0], bank_x[b][1:0]};
     end
   end
@@ -243,7 +243,7 @@
   logic [3:0][8:0]  held_key;
   logic [3:0]       bank_read;
   logic [3:0]       bank_ce;
-  logic [3:0][7:0]  bank_addr;
+  logic [3:0][6:0]  bank_addr;
   logic [3:0][63:0] bank_wdata;
   logic [3:0][63:0] bank_rdata;
   logic             sample_needs_read;
@@ -282,7 +282,7 @@
     end
   end
 
-  klt_sram_256x64 u_wb0 (
+  klt_sram_128x64 u_wb0 (
     .clk     (clk),
     .test_en (test_en),
     .ce      (bank_ce[0]),
@@ -292,7 +292,7 @@
     .rdata   (bank_rdata[0])
   );
 
-  klt_sram_256x64 u_wb1 (
+  klt_sram_128x64 u_wb1 (
     .clk     (clk),
     .test_en (test_en),
     .ce      (bank_ce[1]),
@@ -302,7 +302,7 @@
     .rdata   (bank_rdata[1])
   );
 
-  klt_sram_256x64 u_wb2 (
+  klt_sram_128x64 u_wb2 (
     .clk     (clk),
     .test_en (test_en),
     .ce      (bank_ce[2]),
@@ -312,7 +312,7 @@
     .rdata   (bank_rdata[2])
   );
 
-  klt_sram_256x64 u_wb3 (
+  klt_sram_128x64 u_wb3 (
     .clk     (clk),
     .test_en (test_en),
     .ce      (bank_ce[3]),
@@ -509,4 +509,20 @@
     end
   end
 
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  a_origin_write_slot_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    win_origin_valid |-> win_origin_slot < 4'(SLOTS));
+
+  a_origin_read_slot_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    s3_valid |-> s3_slot < 4'(SLOTS));
+
+  // Words 126 and 127 of each bank lie past the last slot and stay unused
+  for (genvar b = 0; b < 4; b++) begin : g_address_check
+    a_bank_address_in_slots: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+      bank_ce[b] |-> bank_addr[b] < 7'(SLOTS * 18));
+  end
+
 endmodule
diff -ruN a/rtl/kokkola_klt.sv b/rtl/kokkola_klt.sv
--- a/rtl/kokkola_klt.sv	2026-12-25 11:04:46.374997835 +0000
+++ b/rtl/kokkola_klt.sv	2026-12-25 11:04:51.501997988 +0000
@@ -332,7 +332,7 @@
   logic               win_wr_valid;
   logic               win_wr_ready;
   logic [1:0]         win_wr_bank;
-  logic [7:0]         win_wr_addr;
+  logic [6:0]         win_wr_addr;
   logic [63:0]        win_wr_data;
   logic               win_origin_valid;
   logic [3:0]         win_origin_slot;
