// ============================================================================
// klt_tb_reset_checker.sv : core reset latencies at the stream handshakes
// ============================================================================

`timescale 1ns/1ps

module klt_tb_reset_checker (
  input  logic clk,
  input  logic strobe,
  input  logic rst_n,
  input  logic test_mode,
  input  logic req_tready,
  input  logic fill_tready,
  input  logic res_tvalid,
  output int   violations,
  output int   releases
);

  // --------------------------------------------------------------------------
  // Reset history
  // --------------------------------------------------------------------------

  // low_at[k] is 1 when the pin was sampled low k + 1 edges before the edge
  // that the strobed values meet (see klt_tb_stream_checker).
  logic [4:0] low_at = '0;

  always @(posedge clk)
    low_at <= {low_at[3:0], (rst_n !== 1'b1)};

  // --------------------------------------------------------------------------
  // Latency checks
  // --------------------------------------------------------------------------

  initial begin
    violations = 0;
    releases   = 0;
  end

  // With test_mode at 1 the synchronizer is bypassed, so every latency
  // is three edges shorter.
  logic forced_low;
  logic first_edge;

  always_comb begin
    forced_low = test_mode ? low_at[0] : (low_at[2] || low_at[3]);
    first_edge = test_mode ? (low_at[1:0] == 2'b10) : (low_at == 5'b10000);
  end

  always @(posedge strobe) begin
    // Edges A0 + 3 to R0 + 3 (A0 + 1 to R0 in test mode) see every
    // handshake output low.
    if (forced_low) begin
      if (req_tready !== 1'b0 || fill_tready !== 1'b0 || res_tvalid !== 1'b0) begin
        violations++;
        if (violations <= 10) $display("ERROR %0t core reset: handshake outputs must be low (req_tready %b fill_tready %b res_tvalid %b)",
                 $realtime, req_tready, fill_tready, res_tvalid);
      end
    end

    // Edge R0 + 4 (R0 + 1 in test mode) is the first transfer, and both
    // ingress ports are empty.
    if (first_edge) begin
      releases++;
      if (req_tready !== 1'b1 || fill_tready !== 1'b1) begin
        violations++;
        if (violations <= 10) $display("ERROR %0t core reset: edge R0 + %0d must find req_tready and fill_tready high (%b %b)",
                 $realtime, test_mode ? 1 : 4, req_tready, fill_tready);
      end
    end
  end

endmodule
