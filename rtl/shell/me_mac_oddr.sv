// RGMII output DDR cell

module me_mac_oddr (
  input  logic clk,
  input  logic d0,
  input  logic d1,
  output logic q
);

`ifdef SYNTHESIS
  ODDRX1F ddr (.SCLK(clk), .RST(1'b0), .D0(d0), .D1(d1), .Q(q));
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
