--- a/rtl/klt_grid_interp.sv
+++ b/rtl/klt_grid_interp.sv
@@ -97,7 +97,7 @@
   always_comb begin
     for (int b = 0; b < 4; b++) begin
       bank_we[b]    = grid_wr_valid && (grid_wr_row_parity == b[1]);
-      bank_read[b]  = s0_fire && !(held_valid[b] && (held_addr[b] == read_addr[b]));
+      bank_read[b]  = s0_fire && !(held_valid[b] && (held_addr[b][5:0] == read_addr[b][5:0]));
       bank_ce[b]    = bank_we[b] || bank_read[b];
       bank_addr[b]  = grid_wr_valid ? grid_wr_addr : read_addr[b];
       bank_wdata[b] = b[0] ? grid_wr_data_odd : grid_wr_data_even;
