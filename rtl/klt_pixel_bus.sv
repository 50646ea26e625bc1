// ============================================================================
// klt_pixel_bus.sv : two-stage pixel write bus, south to north
// ============================================================================

module klt_pixel_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_en,
  input  logic         pxw_s_valid,
  input  logic [511:0] pxw_s_data,
  output logic         pxw_n_valid,
  output logic [511:0] pxw_n_data
);

  // --------------------------------------------------------------------------
  // South stage
  // --------------------------------------------------------------------------

  logic         s1_valid;
  logic [511:0] s1_data;
  logic         s1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= pxw_s_valid;
  end

  klt_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (pxw_s_valid),
    .test_en   (test_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= pxw_s_data;
  end

  // --------------------------------------------------------------------------
  // North stage
  // --------------------------------------------------------------------------

  logic n_load;
  logic n_clk;

  // The output data is loaded only for a beat that is carried, so it keeps
  // the last delivered beat through a reset as well as while idle.
  assign n_load = s1_valid & port_rst_n;

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      pxw_n_valid <= 1'b0;
    else
      pxw_n_valid <= s1_valid;
  end

  klt_clock_gate u_n_gate (
    .clk       (clk),
    .enable    (n_load),
    .test_en   (test_en),
    .gated_clk (n_clk)
  );

  always_ff @(posedge n_clk) begin
    pxw_n_data <= s1_data;
  end

endmodule
