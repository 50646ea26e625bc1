// ============================================================================
// klt_reset_sync.sv : reset synchronizer with one release register
// ============================================================================

module klt_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic sync_rst_n,
  output logic rst_n
);

  logic meta_n;
  logic sync_n;
  logic last_n;

  // The pin is sampled as data. The kit's scan flops have no asynchronous
  // reset, and assertion is allowed to take the synchronizer's two cycles.
  always_ff @(posedge clk) begin
    meta_n <= rst_pin_n;
    sync_n <= meta_n;
    last_n <= sync_n;
  end

  // Scan bypass
  assign sync_rst_n = test_mode ? rst_pin_n : sync_n;
  assign rst_n      = test_mode ? rst_pin_n : last_n;

endmodule
