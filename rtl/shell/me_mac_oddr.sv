// RGMII output DDR cell

module me_mac_oddr #(
  // The model never uses it, so only synthesis sees the choice.
  /* verilator lint_off UNUSEDPARAM */
  parameter bit IO_CELL = 1'b1
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic d0,
  input  logic d1,
  output logic q
);

`ifdef SYNTHESIS
  if (IO_CELL) begin : g_cell
    ODDRX1F ddr (.SCLK(clk), .RST(1'b0), .D0(d0), .D1(d1), .Q(q));
  end else begin : g_register
    // Stand in with a register for out-of-context runs, where nextpnr cannot place the DDR cell
    // away from a pin. Both inputs are kept so their logic is timed too.
    always_ff @(posedge clk)
      q <= d0 ^ d1;
  end
`else
  logic rise;
  logic fall;

  always_ff @(posedge clk) begin
    rise <= d0;
    fall <= d1;
  end

  assign q = clk ? rise : fall;
`endif

endmodule
