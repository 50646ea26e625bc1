// ============================================================================
// check_reset_xprop.sv : control outputs and named registers known after reset
// ============================================================================

`timescale 1ns/1ps

module check_reset_xprop;

  logic core_clk = 1'b0;
  logic fab_clk  = 1'b0;

  // Design periods, 941 ps and 1250 ps. The core half periods differ by 1 ps
  // so that the period stays exact at the 1 ps precision.
  always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  always #0.625 fab_clk = ~fab_clk;

  // ---- Scenarios ------------------------------------------------------------

  // A lead of zero asserts the reset pin at time 0. Otherwise the domain runs
  // from its unknown state with the pin high for that many of its own cycles,
  // while the other domain is reset at time 0 and runs on.
  reset_scenario #(.NAME("core"),   .CORE_LEAD(32), .FAB_LEAD(0))  u_core   (.core_clk, .fab_clk);
  reset_scenario #(.NAME("fabric"), .CORE_LEAD(0),  .FAB_LEAD(32)) u_fabric (.core_clk, .fab_clk);
  reset_scenario #(.NAME("both"),   .CORE_LEAD(0),  .FAB_LEAD(0))  u_both   (.core_clk, .fab_clk);

  initial begin
    wait (u_core.done && u_fabric.done && u_both.done);
    $finish;
  end

  initial begin
    #1000;
    $display("RESULT timeout");
    $finish;
  end

endmodule

// ============================================================================
// One block, reset from an unknown start
// ============================================================================

module reset_scenario #(
  parameter string NAME      = "",
  parameter int    CORE_LEAD = 0,
  parameter int    FAB_LEAD  = 0
) (
  input logic core_clk,
  input logic fab_clk
);

  // Minimum reset lengths, in periods of each reset's own clock
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES   = 8;
  localparam int LAST_EDGE    = RESET_CYCLES + 3 + RUN_CYCLES - 1;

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

  // Each domain's valid inputs are unknown through edge R0 + 2, since beats
  // presented up to that edge are lost or cannot transfer, and idle after it
  logic         core_valid = 1'bx;
  logic         fab_valid  = 1'bx;

  // Functional mode with idle data
  kokkola_klt dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .req_tvalid   (core_valid),
    .req_tready   (req_tready),
    .req_tdata    (128'd0),
    .req_tlast    (1'b0),
    .fill_tvalid  (core_valid),
    .fill_tready  (fill_tready),
    .fill_tdata   (64'd0),
    .fill_tlast   (1'b0),
    .res_tvalid   (res_tvalid),
    .res_tready   (1'b1),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .pxw_s_valid  (fab_valid),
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

  bit core_done = 0;
  bit fab_done  = 0;
  bit done      = 0;

  function automatic void sample(string port, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10)
        $display("UNKNOWN %s %s at %0.3f ns", NAME, port, $realtime);
    end
  endfunction

  // The check means nothing unless the outputs start unknown
  initial begin
    #0.1;
    $display("START %s %0d of 5 control outputs unknown", NAME,
             $countbits({req_tready, fill_tready, res_tvalid, res_tlast, pxw_n_valid}, 1'bx, 1'bz));
  end

  // ---- Named registers ------------------------------------------------------

  // The script defines the register macros in a file ahead of this one, and
  // only when it is given a register list.
`ifdef RESET_XPROP_REGISTER_BITS
  int register_samples = 0;
  int register_unknown = 0;

  function automatic void sample_register(string register, bit unknown_bits);
    register_samples++;
    if (unknown_bits) begin
      register_unknown++;
      if (register_unknown <= 10)
        $display("UNKNOWN %s %s at %0.3f ns", NAME, register, $realtime);
    end
  endfunction

  initial begin
    #0.1;
    $display("START %s registers %0d of %0d bits unknown", NAME,
             $countbits(`RESET_XPROP_REGISTER_BITS, 1'bx, 1'bz), $bits(`RESET_XPROP_REGISTER_BITS));
  end
`endif

  task automatic sample_core_registers;
`ifdef RESET_XPROP_REGISTER_BITS
    `RESET_XPROP_CORE_REGISTERS
`endif
  endtask

  task automatic sample_fabric_registers;
`ifdef RESET_XPROP_REGISTER_BITS
    `RESET_XPROP_FABRIC_REGISTERS
`endif
  endtask

  // ---- Core domain ----------------------------------------------------------

  task automatic sample_core;
    sample("req_tready",  req_tready);
    sample("fill_tready", fill_tready);
    sample("res_tvalid",  res_tvalid);
  endtask

  // The pin falls at time 0 or a falling edge, so the next rising edge is A0,
  // and each pass of the loop samples after edge A0 + edge_index. The pin rises
  // at the falling edge after A0 + 3, which keeps it low for exactly
  // RESET_CYCLES periods and makes R0 equal to A0 + 4. Handshake outputs are
  // sampled from A0 + 2, through RUN_CYCLES edges from R0 + 3. res_tlast and
  // the named registers follow the logic reset, one synchronizer stage behind
  // the port reset, so their samples start at A0 + 3.
  initial begin
    core_rst_n = CORE_LEAD > 0;
    repeat (CORE_LEAD) @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int edge_index = 0; edge_index <= LAST_EDGE; edge_index++) begin
      @(negedge core_clk);
      if (edge_index == RESET_CYCLES - 1)
        core_rst_n = 1'b1;
      if (edge_index == RESET_CYCLES + 2)
        core_valid = 1'b0;
      if (edge_index >= 2)
        sample_core();
      if (edge_index >= 3) begin
        sample("res_tlast", res_tlast);
        sample_core_registers();
      end
    end
    core_done = 1;

    // Keep sampling while the fabric domain is reset
    forever begin
      @(negedge core_clk);
      if (fab_done)
        break;
      sample_core();
      sample("res_tlast", res_tlast);
      sample_core_registers();
    end
  end

  // ---- Fabric domain --------------------------------------------------------

  // Same edges as the core domain, counted in fab_clk
  initial begin
    fab_rst_n = FAB_LEAD > 0;
    repeat (FAB_LEAD) @(negedge fab_clk);
    fab_rst_n = 1'b0;
    for (int edge_index = 0; edge_index <= LAST_EDGE; edge_index++) begin
      @(negedge fab_clk);
      if (edge_index == RESET_CYCLES - 1)
        fab_rst_n = 1'b1;
      if (edge_index == RESET_CYCLES + 2)
        fab_valid = 1'b0;
      if (edge_index >= 2)
        sample("pxw_n_valid", pxw_n_valid);
      if (edge_index >= 3)
        sample_fabric_registers();
    end
    fab_done = 1;

    // Keep sampling while the core domain is reset
    forever begin
      @(negedge fab_clk);
      if (core_done)
        break;
      sample("pxw_n_valid", pxw_n_valid);
      sample_fabric_registers();
    end
  end

  // ---- Result ---------------------------------------------------------------

  // In functional mode the scan outputs show the last register of each chain,
  // which can be a data register without reset. Their bits are reported for
  // information and are never counted as unknown samples.
  initial begin
    wait (core_done && fab_done);
    $display("RESULT %s %0d unknown of %0d samples", NAME, unknown, samples);
`ifdef RESET_XPROP_REGISTER_BITS
    $display("REGISTERS %s %0d unknown of %0d samples", NAME, register_unknown, register_samples);
`endif
    $display("SCAN %s scan_out %b (%0d of 16 unknown), fab_scan_out %b (%0d of 4 unknown)",
             NAME, scan_out, $countbits(scan_out, 1'bx, 1'bz),
             fab_scan_out, $countbits(fab_scan_out, 1'bx, 1'bz));
    done = 1;
  end

endmodule
