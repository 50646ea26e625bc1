// ============================================================================
// kokkola_klt.sv : fisheye feature tracker top level
// ============================================================================

module kokkola_klt
#(
  parameter int FEATURES_IN_FLIGHT = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         req_tvalid,
  output logic         req_tready,
  input  logic [127:0] req_tdata,
  input  logic         req_tlast,

  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic [63:0]  fill_tdata,
  input  logic         fill_tlast,

  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [127:0] res_tdata,
  output logic         res_tlast,

  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         pxw_s_valid,
  input  logic [511:0] pxw_s_data,
  output logic         pxw_n_valid,
  output logic [511:0] pxw_n_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [3:0]   fab_scan_in,
  output logic [3:0]   fab_scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_sync_rst_n;
  logic rst_n;
  logic port_rst_n;
  logic fab_sync_rst_n;
  logic fab_logic_rst_n;
  logic fab_port_rst_n;

  klt_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_sync_rst_n),
    .rst_n      (rst_n)
  );

  klt_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .rst_pin_n  (fab_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (fab_sync_rst_n),
    .rst_n      (fab_logic_rst_n)
  );

  // Handshake registers drop a cycle before the logic and rise after it
  assign port_rst_n     = core_sync_rst_n & rst_n;
  assign fab_port_rst_n = fab_sync_rst_n & fab_logic_rst_n;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout; the outputs stay low until then.
  assign scan_out     = 16'd0;
  assign fab_scan_out = 4'd0;

  // ==========================================================================
  // Request port
  // ==========================================================================

  // The ready register allows for one beat in the port register and one
  // more on the wire, so three entries keep the stream at full rate.
  localparam int PORT_DEPTH = 3;

  logic         req_port_valid;
  logic         req_port_offered;
  logic [127:0] req_port_data;
  logic         req_port_last;
  logic         req_port_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_port_valid   <= 1'b0;
      req_port_offered <= 1'b0;
    end else begin
      req_port_valid   <= req_tvalid;
      req_port_offered <= req_tready;
    end
  end

  klt_clock_gate u_req_port_gate (
    .clk       (core_clk),
    .enable    (req_tvalid),
    .test_en   (scan_en),
    .gated_clk (req_port_clk)
  );

  always_ff @(posedge req_port_clk) begin
    req_port_data <= req_tdata;
    req_port_last <= req_tlast;
  end

  // Skid entries
  logic [127:0] req_skid_data [PORT_DEPTH];
  logic         req_skid_last [PORT_DEPTH];
  logic [1:0]   req_skid_write;
  logic [1:0]   req_skid_read;
  logic [1:0]   req_skid_count;
  logic [1:0]   req_skid_next;
  logic         req_push;
  logic         req_pop;
  logic         req_head_valid;

  assign req_push       = req_port_valid && req_port_offered;
  assign req_head_valid = req_skid_count != 2'd0;
  assign req_skid_next  = req_skid_count + 2'(req_push) - 2'(req_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_skid_write <= 2'd0;
      req_skid_read  <= 2'd0;
      req_skid_count <= 2'd0;
    end else begin
      if (req_push)
        req_skid_write <= req_skid_write == 2'(PORT_DEPTH - 1) ? 2'd0 : req_skid_write + 2'd1;
      if (req_pop)
        req_skid_read <= req_skid_read == 2'(PORT_DEPTH - 1) ? 2'd0 : req_skid_read + 2'd1;
      req_skid_count <= req_skid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_push) begin
      req_skid_data[req_skid_write] <= req_port_data;
      req_skid_last[req_skid_write] <= req_port_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n)
      req_tready <= 1'b0;
    else
      req_tready <= 3'(req_skid_next) + 3'(req_tready) < 3'(PORT_DEPTH);
  end

  // ==========================================================================
  // Fill port
  // ==========================================================================

  logic         fill_port_valid;
  logic         fill_port_offered;
  logic [63:0]  fill_port_data;
  logic         fill_port_last;
  logic         fill_port_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_port_valid   <= 1'b0;
      fill_port_offered <= 1'b0;
    end else begin
      fill_port_valid   <= fill_tvalid;
      fill_port_offered <= fill_tready;
    end
  end

  klt_clock_gate u_fill_port_gate (
    .clk       (core_clk),
    .enable    (fill_tvalid),
    .test_en   (scan_en),
    .gated_clk (fill_port_clk)
  );

  always_ff @(posedge fill_port_clk) begin
    fill_port_data <= fill_tdata;
    fill_port_last <= fill_tlast;
  end

  // Skid entries
  logic [63:0]  fill_skid_data [PORT_DEPTH];
  logic         fill_skid_last [PORT_DEPTH];
  logic [1:0]   fill_skid_write;
  logic [1:0]   fill_skid_read;
  logic [1:0]   fill_skid_count;
  logic [1:0]   fill_skid_next;
  logic         fill_push;
  logic         fill_pop;
  logic         fill_head_valid;

  assign fill_push       = fill_port_valid && fill_port_offered;
  assign fill_head_valid = fill_skid_count != 2'd0;
  assign fill_skid_next  = fill_skid_count + 2'(fill_push) - 2'(fill_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_skid_write <= 2'd0;
      fill_skid_read  <= 2'd0;
      fill_skid_count <= 2'd0;
    end else begin
      if (fill_push)
        fill_skid_write <= fill_skid_write == 2'(PORT_DEPTH - 1) ? 2'd0 : fill_skid_write + 2'd1;
      if (fill_pop)
        fill_skid_read <= fill_skid_read == 2'(PORT_DEPTH - 1) ? 2'd0 : fill_skid_read + 2'd1;
      fill_skid_count <= fill_skid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_push) begin
      fill_skid_data[fill_skid_write] <= fill_port_data;
      fill_skid_last[fill_skid_write] <= fill_port_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n)
      fill_tready <= 1'b0;
    else
      fill_tready <= 3'(fill_skid_next) + 3'(fill_tready) < 3'(PORT_DEPTH);
  end

  // ==========================================================================
  // Result port
  // ==========================================================================

  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;
  logic         rec_take;
  logic         res_skid_valid;
  logic [127:0] res_skid_data;
  logic         res_free;

  assign rec_ready = !res_skid_valid;
  assign rec_take  = rec_valid && rec_ready;
  assign res_free  = !res_tvalid || res_tready;

  always_ff @(posedge core_clk) begin
    if (!port_rst_n)
      res_tvalid <= 1'b0;
    else if (res_free)
      res_tvalid <= res_skid_valid || rec_take;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      res_tlast <= 1'b0;
    else if (res_free && (res_skid_valid || rec_take))
      res_tlast <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (res_free && res_skid_valid)
      res_tdata <= res_skid_data;
    else if (res_free && rec_take)
      res_tdata <= rec_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      res_skid_valid <= 1'b0;
    else if (res_free)
      res_skid_valid <= 1'b0;
    else if (rec_take)
      res_skid_valid <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!res_free && rec_take)
      res_skid_data <= rec_data;
  end

  // ==========================================================================
  // Unit nets
  // ==========================================================================

  // Configuration
  logic [3:0][23:0]   cfg_origin_u;
  logic [3:0][23:0]   cfg_origin_v;
  logic [3:0][15:0]   cfg_step;
  logic [3:0][15:0]   cfg_band_low;
  logic [3:0][15:0]   cfg_band_high;
  logic [15:0]        cfg_threshold;
  logic [15:0]        cfg_turn;

  // Feature requests
  logic               feat_valid;
  logic               feat_accept;
  logic               feat_configured;
  logic [1:0]         feat_camera;
  logic [15:0]        feat_track;
  logic [7:0]         feat_tag;
  logic [23:0]        feat_u;
  logic [23:0]        feat_v;
  logic               drained;

  // Grid writes
  logic               grid_wr_valid;
  logic               grid_wr_row_parity;
  logic [7:0]         grid_wr_addr;
  logic [127:0]       grid_wr_data_even;
  logic [127:0]       grid_wr_data_odd;

  // Fill matching
  logic [15:0]        wait_valid;
  logic [15:0][7:0]   wait_tag;
  logic [15:0][3:0]   wait_slot;
  logic [3:0]         wait_head;
  logic               match_valid;
  logic [3:0]         match_pos;
  logic [15:0]        match_older;
  logic [3:0]         fill_slot;
  logic               fill_done_valid;
  logic               fill_done_ok;

  // Window and template writes
  logic               win_wr_valid;
  logic               win_wr_ready;
  logic [1:0]         win_wr_bank;
  logic [7:0]         win_wr_addr;
  logic [63:0]        win_wr_data;
  logic               win_origin_valid;
  logic [3:0]         win_origin_slot;
  logic [11:0]        win_origin_x;
  logic [11:0]        win_origin_y;
  logic               tpl_row_valid;
  logic               tpl_row_ready;
  logic [3:0]         tpl_row_slot;
  logic               tpl_row_first;
  logic               tpl_row_last;
  logic [63:0]        tpl_row_data;
  logic               tpl_done_valid;
  logic [3:0]         tpl_done_slot;
  logic               tpl_done_ok;

  // Issue and update
  logic               issue_valid;
  logic               issue_ready;
  logic [3:0]         issue_slot;
  logic [1:0]         issue_camera;
  logic [23:0]        issue_u;
  logic [23:0]        issue_v;
  logic [3:0]         feat_rd_slot;
  logic [23:0]        feat_rd_u;
  logic [23:0]        feat_rd_v;
  logic [1:0]         feat_rd_camera;
  logic               upd_valid;
  logic [3:0]         upd_slot;
  logic [1:0]         upd_fault;
  logic [23:0]        upd_u;
  logic [23:0]        upd_v;
  logic               upd_converged;
  logic [31:0]        upd_residual;

  // Sample path
  logic               stall;
  logic               s0_fire;
  logic [3:0]         s0_slot;
  logic [1:0]         s0_camera;
  logic [5:0]         s0_k;
  logic signed [25:0] s0_u;
  logic signed [25:0] s0_v;
  logic               s3_valid;
  logic [3:0]         s3_slot;
  logic               s4_valid;
  logic [3:0]         s4_slot;
  logic [5:0]         s4_k;
  logic               s4_grid_out;
  logic [15:0]        s4_x;
  logic [15:0]        s4_y;
  logic               s6_valid;
  logic [3:0]         s6_slot;
  logic [5:0]         s6_k;
  logic               s8_valid;
  logic [3:0]         s8_slot;
  logic [5:0]         s8_k;
  logic               s8_grid_out;
  logic               s8_window_out;
  logic [7:0]         s8_luma;
  logic [127:0]       s8_tpl_word;
  logic               s12_valid;
  logic [3:0]         s12_slot;
  logic               s12_grid_out;
  logic               s12_window_out;
  logic signed [31:0] s12_bx;
  logic signed [31:0] s12_by;
  logic [31:0]        s12_sa;
  logic [3:0]         inv_slot;
  logic signed [23:0] inv_xx;
  logic signed [23:0] inv_xy;
  logic signed [23:0] inv_yy;
  logic [4:0]         inv_exp;

  // ==========================================================================
  // Control units
  // ==========================================================================

  klt_request_ingress u_request_ingress (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_en            (scan_en),
    .in_valid           (req_head_valid),
    .in_data            (req_skid_data[req_skid_read]),
    .in_last            (req_skid_last[req_skid_read]),
    .in_pop             (req_pop),
    .feat_valid         (feat_valid),
    .feat_accept        (feat_accept),
    .feat_configured    (feat_configured),
    .feat_camera        (feat_camera),
    .feat_track         (feat_track),
    .feat_tag           (feat_tag),
    .feat_u             (feat_u),
    .feat_v             (feat_v),
    .drained            (drained),
    .cfg_origin_u       (cfg_origin_u),
    .cfg_origin_v       (cfg_origin_v),
    .cfg_step           (cfg_step),
    .cfg_band_low       (cfg_band_low),
    .cfg_band_high      (cfg_band_high),
    .cfg_threshold      (cfg_threshold),
    .cfg_turn           (cfg_turn),
    .grid_wr_valid      (grid_wr_valid),
    .grid_wr_row_parity (grid_wr_row_parity),
    .grid_wr_addr       (grid_wr_addr),
    .grid_wr_data_even  (grid_wr_data_even),
    .grid_wr_data_odd   (grid_wr_data_odd)
  );

  klt_fill_ingress u_fill_ingress (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_en          (scan_en),
    .in_valid         (fill_head_valid),
    .in_data          (fill_skid_data[fill_skid_read]),
    .in_last          (fill_skid_last[fill_skid_read]),
    .in_pop           (fill_pop),
    .wait_valid       (wait_valid),
    .wait_tag         (wait_tag),
    .wait_slot        (wait_slot),
    .wait_head        (wait_head),
    .match_valid      (match_valid),
    .match_pos        (match_pos),
    .match_older      (match_older),
    .fill_slot        (fill_slot),
    .fill_done_valid  (fill_done_valid),
    .fill_done_ok     (fill_done_ok),
    .win_wr_valid     (win_wr_valid),
    .win_wr_ready     (win_wr_ready),
    .win_wr_bank      (win_wr_bank),
    .win_wr_addr      (win_wr_addr),
    .win_wr_data      (win_wr_data),
    .win_origin_valid (win_origin_valid),
    .win_origin_slot  (win_origin_slot),
    .win_origin_x     (win_origin_x),
    .win_origin_y     (win_origin_y),
    .tpl_row_valid    (tpl_row_valid),
    .tpl_row_ready    (tpl_row_ready),
    .tpl_row_slot     (tpl_row_slot),
    .tpl_row_first    (tpl_row_first),
    .tpl_row_last     (tpl_row_last),
    .tpl_row_data     (tpl_row_data)
  );

  klt_scheduler #(
    .FEATURES_IN_FLIGHT (FEATURES_IN_FLIGHT)
  ) u_scheduler (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_en         (scan_en),
    .feat_valid      (feat_valid),
    .feat_accept     (feat_accept),
    .feat_configured (feat_configured),
    .feat_camera     (feat_camera),
    .feat_track      (feat_track),
    .feat_tag        (feat_tag),
    .feat_u          (feat_u),
    .feat_v          (feat_v),
    .drained         (drained),
    .cfg_origin_u    (cfg_origin_u),
    .cfg_band_low    (cfg_band_low),
    .cfg_band_high   (cfg_band_high),
    .cfg_turn        (cfg_turn),
    .wait_valid      (wait_valid),
    .wait_tag        (wait_tag),
    .wait_slot       (wait_slot),
    .wait_head       (wait_head),
    .match_valid     (match_valid),
    .match_pos       (match_pos),
    .match_older     (match_older),
    .fill_slot       (fill_slot),
    .fill_done_valid (fill_done_valid),
    .fill_done_ok    (fill_done_ok),
    .tpl_done_valid  (tpl_done_valid),
    .tpl_done_slot   (tpl_done_slot),
    .tpl_done_ok     (tpl_done_ok),
    .issue_valid     (issue_valid),
    .issue_ready     (issue_ready),
    .issue_slot      (issue_slot),
    .issue_camera    (issue_camera),
    .issue_u         (issue_u),
    .issue_v         (issue_v),
    .feat_rd_slot    (feat_rd_slot),
    .feat_rd_u       (feat_rd_u),
    .feat_rd_v       (feat_rd_v),
    .feat_rd_camera  (feat_rd_camera),
    .upd_valid       (upd_valid),
    .upd_slot        (upd_slot),
    .upd_fault       (upd_fault),
    .upd_u           (upd_u),
    .upd_v           (upd_v),
    .upd_converged   (upd_converged),
    .upd_residual    (upd_residual),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data)
  );

  // ==========================================================================
  // Sample datapath
  // ==========================================================================

  klt_sample_gen u_sample_gen (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_ready  (issue_ready),
    .issue_slot   (issue_slot),
    .issue_camera (issue_camera),
    .issue_u      (issue_u),
    .issue_v      (issue_v),
    .cfg_origin_u (cfg_origin_u),
    .cfg_origin_v (cfg_origin_v),
    .cfg_step     (cfg_step),
    .cfg_turn     (cfg_turn),
    .stall        (stall),
    .s0_fire      (s0_fire),
    .s0_slot      (s0_slot),
    .s0_camera    (s0_camera),
    .s0_k         (s0_k),
    .s0_u         (s0_u),
    .s0_v         (s0_v)
  );

  klt_grid_interp u_grid_interp (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_en            (scan_en),
    .grid_wr_valid      (grid_wr_valid),
    .grid_wr_row_parity (grid_wr_row_parity),
    .grid_wr_addr       (grid_wr_addr),
    .grid_wr_data_even  (grid_wr_data_even),
    .grid_wr_data_odd   (grid_wr_data_odd),
    .s0_fire            (s0_fire),
    .s0_slot            (s0_slot),
    .s0_camera          (s0_camera),
    .s0_k               (s0_k),
    .s0_u               (s0_u),
    .s0_v               (s0_v),
    .s3_valid           (s3_valid),
    .s3_slot            (s3_slot),
    .s4_valid           (s4_valid),
    .s4_slot            (s4_slot),
    .s4_k               (s4_k),
    .s4_grid_out        (s4_grid_out),
    .s4_x               (s4_x),
    .s4_y               (s4_y)
  );

  klt_window_gather u_window_gather (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_en          (scan_en),
    .win_wr_valid     (win_wr_valid),
    .win_wr_ready     (win_wr_ready),
    .win_wr_bank      (win_wr_bank),
    .win_wr_addr      (win_wr_addr),
    .win_wr_data      (win_wr_data),
    .win_origin_valid (win_origin_valid),
    .win_origin_slot  (win_origin_slot),
    .win_origin_x     (win_origin_x),
    .win_origin_y     (win_origin_y),
    .stall            (stall),
    .s3_valid         (s3_valid),
    .s3_slot          (s3_slot),
    .s4_valid         (s4_valid),
    .s4_slot          (s4_slot),
    .s4_k             (s4_k),
    .s4_grid_out      (s4_grid_out),
    .s4_x             (s4_x),
    .s4_y             (s4_y),
    .s6_valid         (s6_valid),
    .s6_slot          (s6_slot),
    .s6_k             (s6_k),
    .s8_valid         (s8_valid),
    .s8_slot          (s8_slot),
    .s8_k             (s8_k),
    .s8_grid_out      (s8_grid_out),
    .s8_window_out    (s8_window_out),
    .s8_luma          (s8_luma)
  );

  klt_template_unit u_template_unit (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_en        (scan_en),
    .tpl_row_valid  (tpl_row_valid),
    .tpl_row_ready  (tpl_row_ready),
    .tpl_row_slot   (tpl_row_slot),
    .tpl_row_first  (tpl_row_first),
    .tpl_row_last   (tpl_row_last),
    .tpl_row_data   (tpl_row_data),
    .tpl_done_valid (tpl_done_valid),
    .tpl_done_slot  (tpl_done_slot),
    .tpl_done_ok    (tpl_done_ok),
    .s6_valid       (s6_valid),
    .s6_slot        (s6_slot),
    .s6_k           (s6_k),
    .s8_tpl_word    (s8_tpl_word),
    .inv_slot       (inv_slot),
    .inv_xx         (inv_xx),
    .inv_xy         (inv_xy),
    .inv_yy         (inv_yy),
    .inv_exp        (inv_exp)
  );

  klt_residual_accum u_residual_accum (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_en         (scan_en),
    .s0_fire         (s0_fire),
    .s8_valid        (s8_valid),
    .s8_slot         (s8_slot),
    .s8_k            (s8_k),
    .s8_grid_out     (s8_grid_out),
    .s8_window_out   (s8_window_out),
    .s8_luma         (s8_luma),
    .s8_tpl_word     (s8_tpl_word),
    .s12_valid      (s12_valid),
    .s12_slot       (s12_slot),
    .s12_grid_out   (s12_grid_out),
    .s12_window_out (s12_window_out),
    .s12_bx         (s12_bx),
    .s12_by         (s12_by),
    .s12_sa         (s12_sa)
  );

  klt_translation_update u_translation_update (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .cfg_step        (cfg_step),
    .cfg_threshold   (cfg_threshold),
    .cfg_turn        (cfg_turn),
    .s12_valid      (s12_valid),
    .s12_slot       (s12_slot),
    .s12_grid_out   (s12_grid_out),
    .s12_window_out (s12_window_out),
    .s12_bx         (s12_bx),
    .s12_by         (s12_by),
    .s12_sa         (s12_sa),
    .inv_slot        (inv_slot),
    .inv_xx          (inv_xx),
    .inv_xy          (inv_xy),
    .inv_yy          (inv_yy),
    .inv_exp         (inv_exp),
    .feat_rd_slot    (feat_rd_slot),
    .feat_rd_u       (feat_rd_u),
    .feat_rd_v       (feat_rd_v),
    .feat_rd_camera  (feat_rd_camera),
    .upd_valid       (upd_valid),
    .upd_slot        (upd_slot),
    .upd_fault       (upd_fault),
    .upd_u           (upd_u),
    .upd_v           (upd_v),
    .upd_converged   (upd_converged),
    .upd_residual    (upd_residual)
  );

  // ==========================================================================
  // Pixel write bus
  // ==========================================================================

  klt_pixel_bus u_pixel_bus (
    .clk         (fab_clk),
    .rst_n       (fab_logic_rst_n),
    .port_rst_n  (fab_port_rst_n),
    .test_en     (scan_en),
    .pxw_s_valid (pxw_s_valid),
    .pxw_s_data  (pxw_s_data),
    .pxw_n_valid (pxw_n_valid),
    .pxw_n_data  (pxw_n_data)
  );

endmodule
