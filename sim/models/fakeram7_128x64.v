// ============================================================================
// fakeram7_128x64.v : behavioural model of the 128 x 64 SRAM macro
// ============================================================================

module fakeram7_128x64 (
  output reg  [63:0]       rd_out,
  input  wire [6:0]        addr_in,
  input  wire              we_in,
  input  wire [63:0]       wd_in,
  input  wire              clk,
  input  wire              ce_in
);

  reg [63:0] mem [0:127];

  // rd_out goes unknown on a write and on a clock edge without ce_in, so a
  // read result is only ever taken from a read cycle.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= {64{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
