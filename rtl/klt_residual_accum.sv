// ============================================================================
// klt_residual_accum.sv : residuals and the three iteration sums
// ============================================================================

module klt_residual_accum (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // Sample leaving S0, for the latency check
  input  logic                  s0_fire,

  // S8 luma from the window gather
  input  logic                  s8_valid,
  input  logic [3:0]            s8_slot,
  input  logic [5:0]            s8_k,
  input  logic                  s8_grid_out,
  input  logic                  s8_window_out,
  input  logic [7:0]            s8_luma,

  // Template word from the template unit
  input  logic [127:0]          s8_tpl_word,

  // Iteration sums to the translation update
  output logic                  s12_valid,
  output logic [3:0]            s12_slot,
  output logic                  s12_grid_out,
  output logic                  s12_window_out,
  output logic signed [31:0]    s12_bx,
  output logic signed [31:0]    s12_by,
  output logic [31:0]           s12_sa
);

  // ==========================================================================
  // S9 : residual
  // ==========================================================================

  logic [7:0]        tpl_luma;
  logic [8:0]        tpl_gx;
  logic [8:0]        tpl_gy;
  logic signed [8:0] residual;

  assign tpl_luma = s8_tpl_word[32 * s8_k[1:0] +: 8];
  assign tpl_gx   = s8_tpl_word[32 * s8_k[1:0] + 8 +: 9];
  assign tpl_gy   = s8_tpl_word[32 * s8_k[1:0] + 17 +: 9];
  assign residual = signed'({1'b0, s8_luma}) - signed'({1'b0, tpl_luma});

  logic              s9_valid;
  logic              s9_clk;
  logic [3:0]        s9_slot;
  logic [5:0]        s9_k;
  logic              s9_grid_out;
  logic              s9_window_out;
  logic signed [8:0] s9_residual;
  logic [7:0]        s9_abs;
  logic signed [8:0] s9_gx;
  logic signed [8:0] s9_gy;

  klt_clock_gate u_s9_gate (
    .clk       (clk),
    .enable    (s8_valid),
    .test_en   (test_en),
    .gated_clk (s9_clk)
  );

  always_ff @(posedge s9_clk) begin
    s9_slot       <= s8_slot;
    s9_k          <= s8_k;
    s9_grid_out   <= s8_grid_out;
    s9_window_out <= s8_window_out;
    s9_residual   <= residual;
    s9_abs        <= 8'(residual[8] ? -residual : residual);
    s9_gx         <= signed'(tpl_gx);
    s9_gy         <= signed'(tpl_gy);
  end

  // ==========================================================================
  // S10 : gradient-weighted residual
  // ==========================================================================

  logic               s10_valid;
  logic               s10_clk;
  logic [3:0]         s10_slot;
  logic [5:0]         s10_k;
  logic               s10_grid_out;
  logic               s10_window_out;
  logic signed [17:0] s10_bx;
  logic signed [17:0] s10_by;
  logic [7:0]         s10_abs;

  klt_clock_gate u_s10_gate (
    .clk       (clk),
    .enable    (s9_valid),
    .test_en   (test_en),
    .gated_clk (s10_clk)
  );

  always_ff @(posedge s10_clk) begin
    s10_slot       <= s9_slot;
    s10_k          <= s9_k;
    s10_grid_out   <= s9_grid_out;
    s10_window_out <= s9_window_out;
    s10_bx         <= 18'(s9_gx) * 18'(s9_residual);
    s10_by         <= 18'(s9_gy) * 18'(s9_residual);
    s10_abs        <= s9_abs;
  end

  // ==========================================================================
  // S11 : weighted residual register
  // ==========================================================================

  logic               s11_valid;
  logic               s11_clk;
  logic [3:0]         s11_slot;
  logic [5:0]         s11_k;
  logic               s11_grid_out;
  logic               s11_window_out;
  logic signed [17:0] s11_bx;
  logic signed [17:0] s11_by;
  logic [7:0]         s11_abs;

  klt_clock_gate u_s11_gate (
    .clk       (clk),
    .enable    (s10_valid),
    .test_en   (test_en),
    .gated_clk (s11_clk)
  );

  always_ff @(posedge s11_clk) begin
    s11_slot       <= s10_slot;
    s11_k          <= s10_k;
    s11_grid_out   <= s10_grid_out;
    s11_window_out <= s10_window_out;
    s11_bx         <= s10_bx;
    s11_by         <= s10_by;
    s11_abs        <= s10_abs;
  end

  // ==========================================================================
  // S12 : accumulators
  // ==========================================================================

  logic s12_clk;
  logic s12_first;

  assign s12_first = (s11_k == 6'd0);

  klt_clock_gate u_s12_gate (
    .clk       (clk),
    .enable    (s11_valid),
    .test_en   (test_en),
    .gated_clk (s12_clk)
  );

  always_ff @(posedge s12_clk) begin
    s12_slot <= s11_slot;
    if (s12_first) begin
      s12_grid_out   <= s11_grid_out;
      s12_window_out <= s11_window_out;
      s12_bx         <= 32'(s11_bx);
      s12_by         <= 32'(s11_by);
      s12_sa         <= 32'(s11_abs);
    end else begin
      s12_grid_out   <= s12_grid_out || s11_grid_out;
      s12_window_out <= s12_window_out || s11_window_out;
      s12_bx         <= s12_bx + 32'(s11_bx);
      s12_by         <= s12_by + 32'(s11_by);
      s12_sa         <= s12_sa + 32'(s11_abs);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_valid   <= 1'b0;
      s10_valid  <= 1'b0;
      s11_valid  <= 1'b0;
      s12_valid <= 1'b0;
    end else begin
      s9_valid   <= s8_valid;
      s10_valid  <= s9_valid;
      s11_valid  <= s10_valid;
      s12_valid <= s11_valid && (s11_k == 6'd63);
    end
  end

  // ==========================================================================
  // Sample path latency
  // ==========================================================================

  // Every sample that leaves S0 must reach S11 exactly 11 cycles later.
  logic [10:0] fire_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_history <= '0;
    end else begin
      fire_history <= {fire_history[9:0], s0_fire};
    end
  end

  a_sample_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s11_valid == fire_history[10]);

endmodule
