// ============================================================================
// check_reset_xprop.sv : control outputs known after both resets
// ============================================================================

`timescale 1ns/1ps

module check_reset_xprop;

  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES   = 8;

  logic         core_clk = 1'b0;
  logic         fab_clk  = 1'b0;
  logic         core_rst_n;
  logic         fab_rst_n;

  logic         req_tready;
  logic         fill_tready;
  logic         res_tvalid;
  logic [127:0] res_tdata;
  logic         res_tlast;
  logic         pxw_n_valid;
  logic [511:0] pxw_n_data;
  logic [15:0]  scan_out;
  logic [3:0]   fab_scan_out;

  always #0.5   core_clk = ~core_clk;
  always #0.625 fab_clk  = ~fab_clk;

  // Functional mode with idle streams
  kokkola_klt dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .req_tvalid   (1'b0),
    .req_tready   (req_tready),
    .req_tdata    (128'd0),
    .req_tlast    (1'b0),
    .fill_tvalid  (1'b0),
    .fill_tready  (fill_tready),
    .fill_tdata   (64'd0),
    .fill_tlast   (1'b0),
    .res_tvalid   (res_tvalid),
    .res_tready   (1'b1),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .pxw_s_valid  (1'b0),
    .pxw_s_data   (512'd0),
    .pxw_n_valid  (pxw_n_valid),
    .pxw_n_data   (pxw_n_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out),
    .fab_scan_in  (4'd0),
    .fab_scan_out (fab_scan_out)
  );

  // ---- Sampling -------------------------------------------------------------

  int samples = 0;
  int unknown = 0;

  function automatic void sample(string name, logic [15:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $display("UNKNOWN %s at %0.3f ns", name, $realtime);
    end
  endfunction

  // ---- Core domain ----------------------------------------------------------

  // The pin is sampled low at RESET_CYCLES edges and high from edge R0 on.
  // The logic leaves reset at edge R0 + 3, and the outputs are sampled after
  // that edge and each of the next ones.
  bit core_done = 0;

  initial begin
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    repeat (RUN_CYCLES) begin
      @(negedge core_clk);
      sample("req_tready",  req_tready);
      sample("fill_tready", fill_tready);
      sample("res_tvalid",  res_tvalid);
      sample("res_tlast",   res_tlast);
      sample("scan_out",    scan_out);
    end
    core_done = 1;
  end

  // ---- Fabric domain --------------------------------------------------------

  bit fab_done = 0;

  initial begin
    fab_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk) fab_rst_n = 1'b1;
    repeat (4) @(posedge fab_clk);
    repeat (RUN_CYCLES) begin
      @(negedge fab_clk);
      sample("pxw_n_valid",  pxw_n_valid);
      sample("fab_scan_out", fab_scan_out);
    end
    fab_done = 1;
  end

  // ---- Result ---------------------------------------------------------------

  initial begin
    wait (core_done && fab_done);
    $display("RESULT %0d unknown of %0d samples", unknown, samples);
    $finish;
  end

  initial begin
    #1000;
    $display("RESULT timeout");
    $finish;
  end

endmodule
