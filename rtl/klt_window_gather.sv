// ============================================================================
// klt_window_gather.sv : window bank reads and bilinear pixel blend
// ============================================================================

module klt_window_gather
  import klt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // Window words from the fill ingress
  input  logic                  win_wr_valid,
  output logic                  win_wr_ready,
  input  logic [1:0]            win_wr_bank,
  input  logic [7:0]            win_wr_addr,
  input  logic [63:0]           win_wr_data,

  // Window origin of a slot
  input  logic                  win_origin_valid,
  input  logic [3:0]            win_origin_slot,
  input  logic [11:0]           win_origin_x,
  input  logic [11:0]           win_origin_y,

  // Write-wait stall to the sample generator
  output logic                  stall,

  // Early slot for the origin lookup
  input  logic                  s3_valid,
  input  logic [3:0]            s3_slot,

  // S4 fisheye coordinate from the grid interpolator
  input  logic                  s4_valid,
  input  logic [3:0]            s4_slot,
  input  logic [5:0]            s4_k,
  input  logic                  s4_grid_out,
  input  logic [15:0]           s4_x,
  input  logic [15:0]           s4_y,

  // S6 sample to the template read
  output logic                  s6_valid,
  output logic [3:0]            s6_slot,
  output logic [5:0]            s6_k,

  // S8 interpolated luma to the residual accumulator
  output logic                  s8_valid,
  output logic [3:0]            s8_slot,
  output logic [5:0]            s8_k,
  output logic                  s8_grid_out,
  output logic                  s8_window_out,
  output logic [7:0]            s8_luma
);

  // ==========================================================================
  // Window origins
  // ==========================================================================

  logic [SLOTS-1:0][11:0] origin_x;
  logic [SLOTS-1:0][11:0] origin_y;

  for (genvar s = 0; s < SLOTS; s++) begin : g_origin
    logic origin_clk;

    klt_clock_gate u_gate (
      .clk       (clk),
      .enable    (win_origin_valid && (win_origin_slot == 4'(s))),
      .test_en   (test_en),
      .gated_clk (origin_clk)
    );

    logic [11:0] entry_x;
    logic [11:0] entry_y;

    always_ff @(posedge origin_clk) begin
      entry_x <= win_origin_x;
      entry_y <= win_origin_y;
    end

    assign origin_x[s] = entry_x;
    assign origin_y[s] = entry_y;
  end

  // The lookup runs beside S4 so that S5 starts from registered origins.
  logic        s4_clk;
  logic [11:0] s4_origin_x;
  logic [11:0] s4_origin_y;
  logic [7:0]  s4_slot_base;

  klt_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .test_en   (test_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_origin_x  <= (s3_slot < 4'(SLOTS)) ? origin_x[s3_slot] : '0;
    s4_origin_y  <= (s3_slot < 4'(SLOTS)) ? origin_y[s3_slot] : '0;
    s4_slot_base <= 8'(s3_slot) * 8'd18;
  end

  // ==========================================================================
  // Pending fill writes, two a bank
  // ==========================================================================

  logic [3:0][1:0]       pend_valid;
  logic [3:0][1:0][7:0]  pend_addr;
  logic [3:0][1:0][63:0] pend_data;
  logic [3:0][1:0][6:0]  pend_age;
  logic [3:0]            pend_head;
  logic [3:0]            pend_tail;
  logic [3:0]            bank_write;
  logic [3:0]            bank_push;

  assign win_wr_ready = !(&pend_valid[win_wr_bank]);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_push[b] = win_wr_valid && win_wr_ready && (win_wr_bank == 2'(b));
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_pend
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic entry_clk;

      klt_clock_gate u_gate (
        .clk       (clk),
        .enable    (bank_push[b] && (pend_tail[b] == 1'(e))),
        .test_en   (test_en),
        .gated_clk (entry_clk)
      );

      logic [7:0]  entry_addr;
      logic [63:0] entry_data;

      always_ff @(posedge entry_clk) begin
        entry_addr <= win_wr_addr;
        entry_data <= win_wr_data;
      end

      assign pend_addr[b][e] = entry_addr;
      assign pend_data[b][e] = entry_data;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pend_valid[b][e] <= 1'b0;
          pend_age[b][e]   <= '0;
        end else if (bank_push[b] && (pend_tail[b] == 1'(e))) begin
          pend_valid[b][e] <= 1'b1;
          pend_age[b][e]   <= '0;
        end else if (bank_write[b] && (pend_head[b] == 1'(e))) begin
          pend_valid[b][e] <= 1'b0;
        end else if (pend_valid[b][e] && (pend_age[b][e] != 7'd127)) begin
          pend_age[b][e] <= pend_age[b][e] + 7'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pend_head[b] <= 1'b0;
        pend_tail[b] <= 1'b0;
      end else begin
        if (bank_push[b]) begin
          pend_tail[b] <= !pend_tail[b];
        end
        if (bank_write[b]) begin
          pend_head[b] <= !pend_head[b];
        end
      end
    end
  end

  // The age passes 63 once per entry, so each waiting write stalls issue once.
  logic age_limit;

  always_comb begin
    age_limit = 1'b0;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 2; e++) begin
        age_limit |= pend_valid[b][e] && (pend_age[b][e] == 7'd63);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= age_limit;
    end
  end

  // ==========================================================================
  // S5 : window coordinate, bounds, weights, bank addresses, read reuse
  // ==========================================================================

  logic signed [12:0] pixel_x;
  logic signed [12:0] pixel_y;
  logic               inside_window;

  assign pixel_x = 13'({2'b00, s4_x[15:5]}) - 13'({1'b0, s4_origin_x});
  assign pixel_y = 13'({2'b00, s4_y[15:5]}) - 13'({1'b0, s4_origin_y});

  assign inside_window = (pixel_x[12:5] == '0) && (pixel_x[4:0] <= 5'd22)
                      && (pixel_y[12:5] == '0) && (pixel_y[4:0] <= 5'd22);

  // Bank coordinates of the even and odd pixel row and column
  logic [3:0] bank_x_even;
  logic [3:0] bank_x_odd;
  logic [3:0] bank_y_even;
  logic [3:0] bank_y_odd;

  assign bank_x_even = 4'((5'(pixel_x[4:0]) + 5'd1) >> 1);
  assign bank_x_odd  = pixel_x[4:1];
  assign bank_y_even = 4'((5'(pixel_y[4:0]) + 5'd1) >> 1);
  assign bank_y_odd  = pixel_y[4:1];

  logic [3:0][3:0] bank_x;
  logic [3:0][3:0] bank_y;
  logic [3:0][2:0] tile_row;
  logic [3:0][1:0] tile_col;
  logic [3:0][8:0] tile_key;
  logic [3:0][7:0] read_addr;
  logic [3:0][2:0] read_byte;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_x[b]    = b[0] ? bank_x_odd : bank_x_even;
      bank_y[b]    = b[1] ? bank_y_odd : bank_y_even;
      tile_row[b]  = bank_y[b][3:1];
      tile_col[b]  = bank_x[b][3:2];
      tile_key[b]  = {s4_slot, tile_row[b], tile_col[b]};
      read_addr[b] = s4_slot_base + 8'({tile_row[b], 1'b0}) + 8'(tile_row[b]) + 8'(tile_col[b]);
      read_byte[b] = {bank_y[b][0], bank_x[b][1:0]};
    end
  end

  // Read reuse: a valid held word with the same tile skips the read, and the
  // bank's oldest pending write takes the free cycle.
  logic [3:0]       held_valid;
  logic [3:0][8:0]  held_key;
  logic [3:0]       bank_read;
  logic [3:0]       bank_ce;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;
  logic             sample_needs_read;

  assign sample_needs_read = s4_valid && !s4_grid_out && inside_window;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b]  = sample_needs_read && !(held_valid[b] && (held_key[b] == tile_key[b]));
      bank_write[b] = !bank_read[b] && pend_valid[b][pend_head[b]];
      bank_ce[b]    = bank_read[b] || bank_write[b];
      bank_addr[b]  = bank_read[b] ? read_addr[b] : pend_addr[b][pend_head[b]];
      bank_wdata[b] = pend_data[b][pend_head[b]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_read[b]) begin
          held_valid[b] <= 1'b1;
        end else if (bank_write[b]) begin
          held_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_read[b]) begin
        held_key[b] <= tile_key[b];
      end
    end
  end

  klt_sram_256x64 u_wb0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  klt_sram_256x64 u_wb1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  klt_sram_256x64 u_wb2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_write[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  klt_sram_256x64 u_wb3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_write[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // Pixel weights, steered to the banks as in the grid stage
  logic             pixel_x_odd;
  logic             pixel_y_odd;
  logic [5:0]       weight_x_far;
  logic [5:0]       weight_x_near;
  logic [5:0]       weight_y_far;
  logic [5:0]       weight_y_near;
  logic [3:0][10:0] bank_weight;

  assign pixel_x_odd   = s4_x[5] ^ s4_origin_x[0];
  assign pixel_y_odd   = s4_y[5] ^ s4_origin_y[0];
  assign weight_x_far  = {1'b0, s4_x[4:0]};
  assign weight_x_near = 6'd32 - weight_x_far;
  assign weight_y_far  = {1'b0, s4_y[4:0]};
  assign weight_y_near = 6'd32 - weight_y_far;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_weight[b] = 11'((b[0] ^ pixel_x_odd) ? weight_x_far : weight_x_near)
                     * 11'((b[1] ^ pixel_y_odd) ? weight_y_far : weight_y_near);
    end
  end

  logic             s5_valid;
  logic             s5_clk;
  logic [3:0]       s5_slot;
  logic [5:0]       s5_k;
  logic             s5_grid_out;
  logic             s5_window_out;
  logic [3:0]       s5_read;
  logic [3:0][2:0]  s5_byte;
  logic [3:0][10:0] s5_weight;

  klt_clock_gate u_s5_gate (
    .clk       (clk),
    .enable    (s4_valid),
    .test_en   (test_en),
    .gated_clk (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_slot       <= s4_slot;
    s5_k          <= s4_k;
    s5_grid_out   <= s4_grid_out;
    s5_window_out <= !inside_window;
    s5_byte       <= read_byte;
    s5_weight     <= bank_weight;
  end

  // The read flag also clocks the held word, so it is kept on the free clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_read <= '0;
    end else begin
      s5_read <= bank_read;
    end
  end

  // ==========================================================================
  // S6 : bank read, byte select
  // ==========================================================================

  logic [3:0][63:0] held_word;
  logic [3:0][63:0] bank_word;
  logic [3:0][7:0]  bank_pixel;

  for (genvar b = 0; b < 4; b++) begin : g_held
    logic held_clk;

    klt_clock_gate u_gate (
      .clk       (clk),
      .enable    (s5_read[b]),
      .test_en   (test_en),
      .gated_clk (held_clk)
    );

    logic [63:0] word;

    always_ff @(posedge held_clk) begin
      word <= bank_rdata[b];
    end

    assign held_word[b] = word;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_word[b]  = s5_read[b] ? bank_rdata[b] : held_word[b];
      bank_pixel[b] = bank_word[b][8 * s5_byte[b] +: 8];
    end
  end

  logic             s6_clk;
  logic             s6_grid_out;
  logic             s6_window_out;
  logic [3:0][7:0]  s6_pixel;
  logic [3:0][10:0] s6_weight;

  klt_clock_gate u_s6_gate (
    .clk       (clk),
    .enable    (s5_valid),
    .test_en   (test_en),
    .gated_clk (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_slot       <= s5_slot;
    s6_k          <= s5_k;
    s6_grid_out   <= s5_grid_out;
    s6_window_out <= s5_window_out;
    s6_pixel      <= bank_pixel;
    s6_weight     <= s5_weight;
  end

  // ==========================================================================
  // S7 : pixel by weight products
  // ==========================================================================

  logic             s7_valid;
  logic             s7_clk;
  logic [3:0]       s7_slot;
  logic [5:0]       s7_k;
  logic             s7_grid_out;
  logic             s7_window_out;
  logic [3:0][18:0] s7_product;

  klt_clock_gate u_s7_gate (
    .clk       (clk),
    .enable    (s6_valid),
    .test_en   (test_en),
    .gated_clk (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_slot       <= s6_slot;
    s7_k          <= s6_k;
    s7_grid_out   <= s6_grid_out;
    s7_window_out <= s6_window_out;
    for (int b = 0; b < 4; b++) begin
      s7_product[b] <= 19'(s6_pixel[b]) * 19'(s6_weight[b]);
    end
  end

  // ==========================================================================
  // S8 : four-term sum, RNE to the luma
  // ==========================================================================

  logic [20:0] luma_sum;

  assign luma_sum = 21'(s7_product[0]) + 21'(s7_product[1])
                  + 21'(s7_product[2]) + 21'(s7_product[3]);

  logic s8_clk;

  klt_clock_gate u_s8_gate (
    .clk       (clk),
    .enable    (s7_valid),
    .test_en   (test_en),
    .gated_clk (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_slot       <= s7_slot;
    s8_k          <= s7_k;
    s8_grid_out   <= s7_grid_out;
    s8_window_out <= s7_window_out;
    s8_luma       <= 8'((luma_sum + 21'd511 + 21'(luma_sum[10])) >> 10);
  end

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
    end
  end

endmodule
