// RGMII input DDR cell

module me_mac_iddr #(
  // The model never uses it, so only synthesis sees the choice.
  /* verilator lint_off UNUSEDPARAM */
  parameter bit IO_CELL = 1'b1
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic d,
  output logic q0,
  output logic q1
);

`ifdef SYNTHESIS
  if (IO_CELL) begin : g_cell
    IDDRX1F ddr (.SCLK(clk), .RST(1'b0), .D(d), .Q0(q0), .Q1(q1));
  end else begin : g_register
    // Stand in with registers for out-of-context runs, where nextpnr cannot place the DDR cell
    always_ff @(posedge clk) begin
      q0 <= d;
      q1 <= !d;
    end
  end
`else
  logic rise;
  logic fall;

  always_ff @(posedge clk)
    rise <= d;

  always_ff @(negedge clk)
    fall <= d;

  always_ff @(posedge clk) begin
    q0 <= rise;
    q1 <= fall;
  end
`endif

endmodule
