// Gated accumulate adder

module me_lane_accumulate #(
  parameter int WIDTH = 16,
  parameter int ADDEND = 13
) (
  input  logic [WIDTH-1:0]  base,
  input  logic              keep,
  input  logic [WIDTH-1:0]  preset,
  input  logic [ADDEND-1:0] addend,
  input  logic              carry,
  output logic [WIDTH-1:0]  sum
);

`ifdef SYNTHESIS

  // Build one carry chain. Its first half only injects the carry, and each
  // bit picks the base or the preset with keep in its own LUT. The generate
  // of the low INIT bits is the addend bit, which is right whenever the
  // propagate is low, whatever C and D are.
  localparam int CELLS = (WIDTH + 2) / 2;

  logic [2*CELLS-1:0] operand_base, operand_addend, operand_preset, result;
  logic [CELLS-1:0]   chain;

  assign operand_base   = (2*CELLS)'({base, 1'b0});
  assign operand_preset = (2*CELLS)'({preset, 1'b1});
  assign operand_addend = (2*CELLS)'({{(WIDTH-ADDEND){1'b0}}, addend, carry});

  for (genvar k = 0; k < CELLS; k++) begin : slice
    CCU2C #(
      .INIT0     (k == 0 ? 16'h000C : 16'h636C),
      .INIT1     (16'h636C),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) carry_cell (
      .CIN  (k == 0 ? 1'b0 : chain[(k == 0) ? 0 : k-1]),
      .A0   (operand_base[2*k]),   .B0 (operand_addend[2*k]),   .C0 (keep), .D0 (operand_preset[2*k]),
      .A1   (operand_base[2*k+1]), .B1 (operand_addend[2*k+1]), .C1 (keep), .D1 (operand_preset[2*k+1]),
      .S0   (result[2*k]),
      .S1   (result[2*k+1]),
      .COUT (chain[k])
    );
  end

  assign sum = result[WIDTH:1];

  logic unused;
  assign unused = ^{result[0], result[2*CELLS-1:WIDTH+1]};

`else

  assign sum = (keep ? base : preset) + WIDTH'(addend) + WIDTH'(carry);

`endif

endmodule
