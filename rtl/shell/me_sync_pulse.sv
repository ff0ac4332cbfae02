// Pulse synchronizer

module me_sync_pulse (
  input  logic src_clk,
  input  logic src_pulse,
  input  logic dst_clk,
  output logic dst_pulse
);

  // Neither side has a reset, because resetting a toggle that is high would
  // send a false pulse. Pulses must be at least three destination cycles apart.
  logic toggle;
  logic [2:0] seen;

  initial begin
    toggle    = 1'b0;
    seen      = '0;
    dst_pulse = 1'b0;
  end

  always_ff @(posedge src_clk)
    if (src_pulse)
      toggle <= !toggle;

  always_ff @(posedge dst_clk) begin
    seen      <= {seen[1:0], toggle};
    dst_pulse <= seen[2] != seen[1];
  end

endmodule
