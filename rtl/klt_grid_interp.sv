// ============================================================================
// klt_grid_interp.sv : distortion grid lookup and bilinear node blend
// ============================================================================

module klt_grid_interp (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // Grid load from the request ingress
  input  logic                  grid_wr_valid,
  input  logic                  grid_wr_row_parity,
  input  logic [7:0]            grid_wr_addr,
  input  logic [127:0]          grid_wr_data_even,
  input  logic [127:0]          grid_wr_data_odd,

  // S0 sample from the sample generator
  input  logic                  s0_fire,
  input  logic [3:0]            s0_slot,
  input  logic [1:0]            s0_camera,
  input  logic [5:0]            s0_k,
  input  logic signed [25:0]    s0_u,
  input  logic signed [25:0]    s0_v,

  // Early slot for the window origin lookup
  output logic                  s3_valid,
  output logic [3:0]            s3_slot,

  // S4 fisheye coordinate to the window gather
  output logic                  s4_valid,
  output logic [3:0]            s4_slot,
  output logic [5:0]            s4_k,
  output logic                  s4_grid_out,
  output logic [15:0]           s4_x,
  output logic [15:0]           s4_y
);

  // ==========================================================================
  // S1 : round, split, grid bank addresses
  // ==========================================================================

  // RNE to 5 fraction bits
  logic signed [22:0] gu;
  logic signed [22:0] gv;

  assign gu = 23'((s0_u + 26'sd3 + 26'(s0_u[3])) >>> 3);
  assign gv = 23'((s0_v + 26'sd3 + 26'(s0_v[3])) >>> 3);

  // Bounds on the rounded cell
  logic [4:0] cell_x;
  logic [4:0] cell_y;
  logic       inside_x;
  logic       inside_y;

  assign cell_x   = gu[9:5];
  assign cell_y   = gv[9:5];
  assign inside_x = (gu[22:10] == '0) && (cell_x != 5'd31);
  assign inside_y = (gv[22:10] == '0) && (cell_y != 5'd31);

  // Half indexes of the even and odd node row and column
  logic [3:0] row_even;
  logic [3:0] row_odd;
  logic [3:0] col_even;
  logic [3:0] col_odd;

  assign row_even = 4'((5'(cell_y) + 5'd1) >> 1);
  assign row_odd  = cell_y[4:1];
  assign col_even = 4'((5'(cell_x) + 5'd1) >> 1);
  assign col_odd  = cell_x[4:1];

  // Bank b = row parity * 2 + column parity
  logic [3:0][7:0] read_addr;
  logic [3:0][1:0] read_lane;

  assign read_addr[0] = {s0_camera, row_even, col_even[3:2]};
  assign read_addr[1] = {s0_camera, row_even, col_odd[3:2]};
  assign read_addr[2] = {s0_camera, row_odd,       col_even[3:2]};
  assign read_addr[3] = {s0_camera, row_odd,       col_odd[3:2]};
  assign read_lane[0] = col_even[1:0];
  assign read_lane[1] = col_odd[1:0];
  assign read_lane[2] = col_even[1:0];
  assign read_lane[3] = col_odd[1:0];

  // Grid load takes both banks of one row parity
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][127:0] bank_wdata;
  logic [3:0][127:0] bank_rdata;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b]    = grid_wr_valid && (grid_wr_row_parity == b[1]);
      bank_ce[b]    = bank_we[b] || s0_fire;
      bank_addr[b]  = grid_wr_valid ? grid_wr_addr : read_addr[b];
      bank_wdata[b] = b[0] ? grid_wr_data_odd : grid_wr_data_even;
    end
  end

  klt_sram_256x128 u_gb0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  klt_sram_256x128 u_gb1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  klt_sram_256x128 u_gb2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  klt_sram_256x128 u_gb3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // S1 registers
  logic            s1_valid;
  logic            s1_clk;
  logic [3:0]      s1_slot;
  logic [5:0]      s1_k;
  logic            s1_grid_out;
  logic [4:0]      s1_wx;
  logic [4:0]      s1_wy;
  logic            s1_cell_x_odd;
  logic            s1_cell_y_odd;
  logic [3:0][1:0] s1_lane;

  klt_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (s0_fire),
    .test_en   (test_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_slot       <= s0_slot;
    s1_k          <= s0_k;
    s1_grid_out   <= !(inside_x && inside_y);
    s1_wx         <= gu[4:0];
    s1_wy         <= gv[4:0];
    s1_cell_x_odd <= cell_x[0];
    s1_cell_y_odd <= cell_y[0];
    s1_lane       <= read_lane;
  end

  // ==========================================================================
  // S2 : node select, weight products
  // ==========================================================================

  // Each bank holds exactly one of the four corners. The weights are steered
  // to the banks instead of the late read data to the corners.
  logic [5:0]       weight_x_near;
  logic [5:0]       weight_x_far;
  logic [5:0]       weight_y_near;
  logic [5:0]       weight_y_far;
  logic [3:0][5:0]  bank_weight_x;
  logic [3:0][5:0]  bank_weight_y;
  logic [3:0][31:0] bank_node;

  assign weight_x_far  = {1'b0, s1_wx};
  assign weight_x_near = 6'd32 - weight_x_far;
  assign weight_y_far  = {1'b0, s1_wy};
  assign weight_y_near = 6'd32 - weight_y_far;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_weight_x[b] = (b[0] ^ s1_cell_x_odd) ? weight_x_far : weight_x_near;
      bank_weight_y[b] = (b[1] ^ s1_cell_y_odd) ? weight_y_far : weight_y_near;
      bank_node[b]     = bank_rdata[b][32 * s1_lane[b] +: 32];
    end
  end

  logic             s2_valid;
  logic             s2_clk;
  logic [3:0]       s2_slot;
  logic [5:0]       s2_k;
  logic             s2_grid_out;
  logic [3:0][15:0] s2_node_x;
  logic [3:0][15:0] s2_node_y;
  logic [3:0][10:0] s2_weight;

  klt_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .test_en   (test_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_slot     <= s1_slot;
    s2_k        <= s1_k;
    s2_grid_out <= s1_grid_out;
    for (int b = 0; b < 4; b++) begin
      s2_node_x[b] <= bank_node[b][15:0];
      s2_node_y[b] <= bank_node[b][31:16];
      s2_weight[b] <= 11'(bank_weight_x[b]) * 11'(bank_weight_y[b]);
    end
  end

  // ==========================================================================
  // S3 : node by weight products
  // ==========================================================================

  logic             s3_clk;
  logic [5:0]       s3_k;
  logic             s3_grid_out;
  logic [3:0][26:0] s3_product_x;
  logic [3:0][26:0] s3_product_y;

  klt_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .test_en   (test_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_slot     <= s2_slot;
    s3_k        <= s2_k;
    s3_grid_out <= s2_grid_out;
    for (int b = 0; b < 4; b++) begin
      s3_product_x[b] <= 27'(s2_node_x[b]) * 27'(s2_weight[b]);
      s3_product_y[b] <= 27'(s2_node_y[b]) * 27'(s2_weight[b]);
    end
  end

  // ==========================================================================
  // S4 : four-term sum, RNE to the fisheye coordinate
  // ==========================================================================

  // The weights sum to 1024, so each sum stays below 2^26.
  logic [26:0] sum_x;
  logic [26:0] sum_y;

  assign sum_x = s3_product_x[0] + s3_product_x[1] + s3_product_x[2] + s3_product_x[3];
  assign sum_y = s3_product_y[0] + s3_product_y[1] + s3_product_y[2] + s3_product_y[3];

  logic s4_clk;

  klt_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .test_en   (test_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_slot     <= s3_slot;
    s4_k        <= s3_k;
    s4_grid_out <= s3_grid_out;
    s4_x        <= 16'((sum_x + 27'd511 + 27'(sum_x[10])) >> 10);
    s4_y        <= 16'((sum_y + 27'd511 + 27'(sum_y[10])) >> 10);
  end

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= s0_fire;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  a_no_read_during_load: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(grid_wr_valid && s0_fire));

endmodule
