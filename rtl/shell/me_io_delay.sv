// Input delay element

module me_io_delay #(
  // The model has no delay, so the taps only reach DELAYG in synthesis.
  /* verilator lint_off UNUSEDPARAM */
  parameter int TAPS = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic pad,
  output logic delayed
);

`ifdef SYNTHESIS
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TAPS)) delay (.A(pad), .Z(delayed));
`else
  assign delayed = pad;
`endif

endmodule
