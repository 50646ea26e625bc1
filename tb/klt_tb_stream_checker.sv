// ============================================================================
// klt_tb_stream_checker.sv : AXI4-Stream handshake rules on one stream
// ============================================================================

`timescale 1ns/1ps

module klt_tb_stream_checker #(
  parameter int    WIDTH         = 128,
  parameter string NAME          = "stream",
  parameter bit    SOURCE_IS_DUT = 1'b0
) (
  input  logic             clk,
  input  logic             strobe,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             tvalid,
  input  logic             tready,
  input  logic [WIDTH-1:0] tdata,
  input  logic             tlast,
  output int               violations
);

  // --------------------------------------------------------------------------
  // Reset history
  // --------------------------------------------------------------------------

  // The strobe rises late in each cycle. low_at[k] is 1 when the pin was
  // sampled low k + 1 edges before the edge that the strobed values meet.
  logic [4:0] low_at = '0;
  logic       armed  = 1'b0;

  always @(posedge clk)
    low_at <= {low_at[3:0], (rst_n !== 1'b1)};

  // --------------------------------------------------------------------------
  // Checks at the strobe
  // --------------------------------------------------------------------------

  logic             held_valid = 1'b0;
  logic [WIDTH-1:0] held_data  = '0;
  logic             held_last  = 1'b0;

  initial
    violations = 0;

  always @(posedge strobe) begin
    // The first reset has acted once the pin was low three edges back.
    if (low_at[2])
      armed = 1'b1;

    if (armed) begin
      if (SOURCE_IS_DUT && $isunknown(tvalid)) begin
        violations++;
        if (violations <= 10) $display("ERROR %0t %s: tvalid is %b", $realtime, NAME, tvalid);
      end
      if (!SOURCE_IS_DUT && $isunknown(tready)) begin
        violations++;
        if (violations <= 10) $display("ERROR %0t %s: tready is %b", $realtime, NAME, tready);
      end
      if (tvalid === 1'b1 && $isunknown({tdata, tlast})) begin
        violations++;
        if (violations <= 10) $display("ERROR %0t %s: tdata or tlast unknown while tvalid (%h %b)", $realtime, NAME, tdata, tlast);
      end

      // A held beat may vanish only while the reset forces the handshake low.
      if (held_valid && !(test_mode ? low_at[0] : (low_at[2] || low_at[3]))) begin
        if (tvalid !== 1'b1) begin
          violations++;
          if (violations <= 10) $display("ERROR %0t %s: tvalid fell before the beat transferred", $realtime, NAME);
        end else if (tdata !== held_data || tlast !== held_last) begin
          violations++;
          if (violations <= 10) $display("ERROR %0t %s: beat changed while waiting, was %h last %b, now %h last %b",
                   $realtime, NAME, held_data, held_last, tdata, tlast);
        end
      end
    end

    held_valid = armed && (tvalid === 1'b1) && (tready !== 1'b1);
    held_data  = tdata;
    held_last  = tlast;
  end

endmodule
