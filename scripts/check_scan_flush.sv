// ============================================================================
// check_scan_flush.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module check_scan_flush;

  localparam real PERIOD = 5.0;

  int core_cycles;
  int fab_cycles;

  logic         core_clk = 1'b1;
  logic         fab_clk  = 1'b1;
  logic [15:0]  scan_in  = '0;
  logic [15:0]  scan_out;
  logic [3:0]   fab_scan_in = '0;
  logic [3:0]   fab_scan_out;

  logic         req_tready;
  logic         fill_tready;
  logic         res_tvalid;
  logic [127:0] res_tdata;
  logic         res_tlast;
  logic         pxw_n_valid;
  logic [511:0] pxw_n_data;

  // Both clocks run, the fabric clock a quarter period behind
  always #(PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) fab_clk = ~fab_clk;
  end

  // Shift mode with both resets released
  kokkola_klt dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .req_tvalid   (1'b0),
    .req_tready   (req_tready),
    .req_tdata    (128'd0),
    .req_tlast    (1'b0),
    .fill_tvalid  (1'b0),
    .fill_tready  (fill_tready),
    .fill_tdata   (64'd0),
    .fill_tlast   (1'b0),
    .res_tvalid   (res_tvalid),
    .res_tready   (1'b0),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .fab_clk      (fab_clk),
    .fab_rst_n    (1'b1),
    .pxw_s_valid  (1'b0),
    .pxw_s_data   (512'd0),
    .pxw_n_valid  (pxw_n_valid),
    .pxw_n_data   (pxw_n_data),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .fab_scan_in  (fab_scan_in),
    .fab_scan_out (fab_scan_out)
  );

  // ---- Patterns -------------------------------------------------------------

  // One 16-bit LFSR a chain, each from its own seed, so that a pattern has a
  // single alignment and no two chains carry the same one.
  function automatic logic [15:0] step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  logic [15:0] core_state [16];
  logic [15:0] fab_state  [4];

  initial begin
    for (int chain = 0; chain < 16; chain++)
      core_state[chain] = 16'h1d35 + 16'(chain * 911);
    for (int chain = 0; chain < 4; chain++)
      fab_state[chain] = 16'h62c1 + 16'(chain * 577);
  end

  // ---- Shift ----------------------------------------------------------------

  // At each falling edge the outputs are printed with the inputs that the
  // next rising edge takes in.
  bit core_done = 0;
  bit fab_done  = 0;

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles)) core_cycles = 0;
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < 16; chain++) begin
        core_state[chain] = step(core_state[chain]);
        scan_in[chain]    = core_state[chain][0];
      end
      $display("core %0d %b %b", cycle, scan_in, scan_out);
    end
    core_done = 1;
  end

  initial begin
    if (!$value$plusargs("fab_cycles=%d", fab_cycles)) fab_cycles = 0;
    for (int cycle = 0; cycle < fab_cycles; cycle++) begin
      @(negedge fab_clk);
      for (int chain = 0; chain < 4; chain++) begin
        fab_state[chain]   = step(fab_state[chain]);
        fab_scan_in[chain] = fab_state[chain][0];
      end
      $display("fab %0d %b %b", cycle, fab_scan_in, fab_scan_out);
    end
    fab_done = 1;
  end

  initial begin
    wait (core_done && fab_done);
    $display("DONE");
    $finish;
  end

endmodule
