// Reset copy

module me_reset_copy (
  input  logic clk,
  input  logic rst,
  input  logic prst,
  output logic q
);

`ifdef SYNTHESIS
  // Take the domain reset on the flip-flop's synchronous set, so the OR of the
  // two resets needs no gate. Synthesis would share that gate among the copies
  // of every SRAM controller and place it by one bank only, and it names such a
  // gate after the reset controller, which misleads the floorplan.
  (* keep *)
  TRELLIS_FF #(
    .GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
    .SRMODE("LSR_OVER_CE"), .REGSET("SET"), .LSRMODE("LSR")
  ) copy (
    .CLK(clk), .LSR(rst), .DI(prst), .Q(q)
  );
`else
  initial q = 1'b1;

  always_ff @(posedge clk) q <= rst || prst;
`endif

endmodule
