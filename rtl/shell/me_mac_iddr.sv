// RGMII input DDR cell

module me_mac_iddr (
  input  logic clk,
  input  logic d,
  output logic q0,
  output logic q1
);

`ifdef SYNTHESIS
  IDDRX1F ddr (.SCLK(clk), .RST(1'b0), .D(d), .Q0(q0), .Q1(q1));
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
