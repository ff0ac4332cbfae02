// Falling-edge pad input register

module me_io_input_fall (
  input  logic clk,
  input  logic d,
  output logic q
);

`ifdef SYNTHESIS
  // Take the falling-edge sample of the I/O cell's DDR register, which the cell hands over
  // on the next rising edge. The rising-edge sample is left unused.
  /* verilator lint_off PINCONNECTEMPTY */
  IDDRX1F ddr (.SCLK(clk), .RST(1'b0), .D(d), .Q0(), .Q1(q));
  /* verilator lint_on PINCONNECTEMPTY */
`else
  logic fall;

  initial begin
    fall = 1'b0;
    q    = 1'b0;
  end

  always_ff @(negedge clk)
    fall <= d;

  always_ff @(posedge clk)
    q <= fall;
`endif

endmodule
