// PLL

module me_pll #(
  parameter int IN_MHZ = 25,
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter int CLKOP_DIV = 1,
  parameter int CLKOS_DIV = 0,
  parameter int CLKOS2_DIV = 0,
  parameter int CLKOS2_PHASE = 0
) (
  input  logic clk_in,
  output logic clk_op,
  output logic clk_os,
  output logic clk_os2,
  output logic locked
);

  // CLKOS2 is shifted in eighths of a VCO cycle. A divider of 0 leaves an
  // output off.
  localparam int STEPS = CLKOS2_PHASE * CLKOS2_DIV * 8 / 360;

  if (STEPS * 360 != CLKOS2_PHASE * CLKOS2_DIV * 8) begin : g_phase_check
    $error("CLKOS2_PHASE must be a multiple of 45 / CLKOS2_DIV degrees");
  end

`ifdef SYNTHESIS
  // Every output counts its phase from the same coarse step as CLKOP.
  localparam int BASE_CPHASE = CLKOP_DIV / 2;

  // loop filter settings as ecppll gives them
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .FEEDBK_PATH("CLKOP"),
    .CLKI_DIV(CLKI_DIV),
    .CLKFB_DIV(CLKFB_DIV),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(CLKOP_DIV),
    .CLKOP_CPHASE(BASE_CPHASE),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE(CLKOS_DIV != 0 ? "ENABLED" : "DISABLED"),
    .CLKOS_DIV(CLKOS_DIV != 0 ? CLKOS_DIV : 1),
    .CLKOS_CPHASE(BASE_CPHASE),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE(CLKOS2_DIV != 0 ? "ENABLED" : "DISABLED"),
    .CLKOS2_DIV(CLKOS2_DIV != 0 ? CLKOS2_DIV : 1),
    .CLKOS2_CPHASE(BASE_CPHASE + STEPS / 8),
    .CLKOS2_FPHASE(STEPS % 8)
  ) pll (
    .CLKI(clk_in),
    .CLKFB(clk_op),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_op),
    .CLKOS(clk_os),
    .CLKOS2(clk_os2),
    .CLKOS3(),
    .LOCK(locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );
`else
  // Delays are in picoseconds, which is Verilator's default time unit. Under
  // Icarus the testbench's 1ps/1ps timescale must be compiled ahead of this.
  // Every output starts on the same edge once locked, CLKOS2 later by its phase.
  localparam real STEP_PS = 1.0e6 * CLKI_DIV / (8.0 * IN_MHZ * CLKFB_DIV * CLKOP_DIV);
  localparam int LOCK_EDGES = 64;

  int edges;

  initial edges = 0;

  always @(posedge clk_in)
    if (edges < LOCK_EDGES)
      edges <= edges + 1;

  assign locked = edges == LOCK_EDGES;

  initial begin
    clk_op = 1'b0;
    wait (locked);
    forever #(STEP_PS * 4 * CLKOP_DIV) clk_op = !clk_op;
  end

  initial begin
    clk_os = 1'b0;
    if (CLKOS_DIV != 0) begin
      wait (locked);
      forever #(STEP_PS * 4 * CLKOS_DIV) clk_os = !clk_os;
    end
  end

  initial begin
    clk_os2 = 1'b0;
    if (CLKOS2_DIV != 0) begin
      wait (locked);
      #(STEP_PS * STEPS);
      forever #(STEP_PS * 4 * CLKOS2_DIV) clk_os2 = !clk_os2;
    end
  end
`endif

endmodule
