// Bidirectional pad

module me_io_bidir (
  input  logic out,
  input  logic hiz,
  output logic in,
  inout  wire  pad
);

`ifdef SYNTHESIS
  // Instantiate the pad buffer, because an inferred tristate reaches the pad's
  // T input through two inverter LUTs that the placer may put anywhere.
  BB buffer (.I(out), .T(hiz), .O(in), .B(pad));
`else
  assign pad = hiz ? 1'bz : out;
  assign in  = pad;
`endif

endmodule
