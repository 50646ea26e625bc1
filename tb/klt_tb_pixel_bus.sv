// ============================================================================
// klt_tb_pixel_bus.sv : pixel write bus traffic and delay model
// ============================================================================

`timescale 1ns/1ps

module klt_tb_pixel_bus (
  input  logic         clk,
  input  logic         strobe,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         dense,
  output logic         pxw_s_valid,
  output logic [511:0] pxw_s_data,
  input  logic         pxw_n_valid,
  input  logic [511:0] pxw_n_data,
  output int           violations,
  output int           carried,
  output int           lost
);

  import klt_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  longint unsigned random_state;
  int              seed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_seed(seed, 7);
    pxw_s_valid  = 1'b0;
    pxw_s_data   = '0;
  end

  function automatic logic [31:0] next_word();
    random_state = random_step(random_state);
    return random_state[47:16];
  endfunction

  // Dense traffic offers a beat at every edge, so that the lost and carried
  // windows of a fabric reset are both probed at their boundaries.
  always @(negedge clk) begin
    pxw_s_valid = dense || (next_word() % 8 < 5);
    for (int word = 0; word < 16; word++)
      pxw_s_data[32*word +: 32] = next_word();
  end

  // --------------------------------------------------------------------------
  // Beat and reset history
  // --------------------------------------------------------------------------

  logic [4:0]   low_at         = '0;
  logic         beat_valid     = 1'b0;
  logic [511:0] beat_data      = '0;
  logic         previous_valid = 1'b0;
  logic [511:0] previous_data  = '0;

  always @(posedge clk) begin
    low_at         <= {low_at[3:0], (rst_n !== 1'b1)};
    beat_valid     <= pxw_s_valid;
    beat_data      <= pxw_s_data;
    previous_valid <= beat_valid;
    previous_data  <= beat_data;
  end

  // --------------------------------------------------------------------------
  // Two-cycle model
  // --------------------------------------------------------------------------

  // The strobed north values meet edge s, and previous_* is the beat that
  // the south side presented at edge s - 2. That beat is lost when it was
  // presented from A0 + 1 to R0 + 2, which is when the pin was low at edge
  // s - 3, s - 4 or s - 5. With test_mode at 1 the synchronizer is bypassed
  // and the lost beats are those presented from A0 - 1 to R0 - 1, so the pin
  // was low at edge s - 1 or s - 2.
  logic         armed        = 1'b0;
  logic         have_carried = 1'b0;
  logic [511:0] last_carried = '0;
  logic         expect_valid;

  initial begin
    violations = 0;
    carried    = 0;
    lost       = 0;
  end

  always @(posedge strobe) begin
    if (low_at[2])
      armed = 1'b1;

    if (armed) begin
      expect_valid = previous_valid && !(test_mode ? (low_at[0] || low_at[1])
                                                   : (low_at[2] || low_at[3] || low_at[4]));
      if (previous_valid && !expect_valid)
        lost++;

      if (pxw_n_valid !== expect_valid) begin
        violations++;
        if (violations <= 10) $display("ERROR %0t pixel bus: pxw_n_valid %b, expected %b (reset history %b)",
                 $realtime, pxw_n_valid, expect_valid, low_at);
      end else if (expect_valid) begin
        carried++;
        if (pxw_n_data !== previous_data) begin
          violations++;
          if (violations <= 10) $display("ERROR %0t pixel bus: pxw_n_data\n  expected %h\n  received %h",
                   $realtime, previous_data, pxw_n_data);
        end
        have_carried = 1'b1;
        last_carried = previous_data;
      end else if (have_carried && pxw_n_data !== last_carried) begin
        violations++;
        if (violations <= 10) $display("ERROR %0t pixel bus: pxw_n_data changed while pxw_n_valid is low\n  expected %h\n  received %h",
                 $realtime, last_carried, pxw_n_data);
      end
    end
  end

endmodule
