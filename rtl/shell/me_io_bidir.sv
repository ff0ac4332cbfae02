// Bidirectional pad

module me_io_bidir (
  input  logic out,
  input  logic hiz,
  output logic in,
  inout  wire  pad
);

  // Both flows infer the tristate, because slang has no declaration of BB.
  // synth_ecp5 maps it onto a bidirectional pad at the top-level port.
  assign pad = hiz ? 1'bz : out;
  assign in  = pad;

endmodule
