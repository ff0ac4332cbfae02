// Absolute difference pair adder

`ifdef SYNTHESIS

// Declare the ECP5 carry cell for the front end, synthesis supplies the cell itself
(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0     = 16'h0000,
  parameter logic [15:0] INIT1     = 16'h0000,
  parameter string       INJECT1_0 = "YES",
  parameter string       INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0, A1, B1, C1, D1,
  output logic S0, S1,
  output logic COUT
);
endmodule

`endif

module me_lane_absadd #(
  parameter bit SELECT = 1'b0
) (
  input  logic [7:0] a0,
  input  logic [7:0] b0,
  input  logic [7:0] a1,
  input  logic [7:0] b1,
  input  logic [7:0] reference,
  input  logic       take_a,
  output logic [8:0] sum,
  output logic       borrow
);

  // The result is |a0-b0| + |a1-b1| - borrow, so the caller must add borrow
  // as the carry-in of its next adder. With SELECT set and take_a low,
  // reference stands in for both a0 and a1.

`ifdef SYNTHESIS

  // Place both subtractions in one carry chain. The half between them hands
  // out the first borrow inverted and restarts the carry at one.
  logic [17:0] first_sum;
  logic [8:0]  first_carry;

  // Select the reference inside the subtraction LUTs. C carries the
  // reference bit and D take_a, and a bit half computes (D ? A : C) XNOR B.
  // The carry cell generates from INIT[3:0], the LUT at C = D = 0, where the
  // selected operand is zero, so generate is NOT B. That is exact, because
  // generate only counts when A' differs from B.
  localparam logic [15:0] SUBTRACT        = SELECT ? 16'h99C3 : 16'h96AA;
  localparam logic [15:0] SUBTRACT_BRIDGE = 16'h000F;
  localparam logic [15:0] SUBTRACT_END    = 16'hF000;

  for (genvar slice = 0; slice < 9; slice++) begin : subtract
    logic low_a, low_b, low_c, high_a, high_b, high_c;
    logic low_d, high_d;
    logic carry_in;

    if (slice < 4) begin : first
      assign low_a  = a0[2*slice];
      assign low_b  = b0[2*slice];
      assign low_c  = SELECT ? reference[2*slice] : 1'b1;
      assign high_a = a0[2*slice+1];
      assign high_b = b0[2*slice+1];
      assign high_c = SELECT ? reference[2*slice+1] : 1'b1;
      assign low_d  = SELECT ? take_a : 1'b1;
      assign high_d = SELECT ? take_a : 1'b1;
    end else if (slice == 4) begin : bridge
      assign low_a  = 1'b0;
      assign low_b  = 1'b0;
      assign low_c  = 1'b1;
      assign low_d  = 1'b1;
      assign high_a = a1[0];
      assign high_b = b1[0];
      assign high_c = SELECT ? reference[0] : 1'b1;
      assign high_d = SELECT ? take_a : 1'b1;
    end else begin : second
      assign low_a  = a1[2*slice-9];
      assign low_b  = b1[2*slice-9];
      assign low_c  = SELECT ? reference[2*slice-9] : 1'b1;
      assign low_d  = SELECT ? take_a : 1'b1;
      assign high_a = (slice == 8) ? 1'b0 : a1[2*slice-8];
      assign high_b = (slice == 8) ? 1'b0 : b1[2*slice-8];
      assign high_c = (slice == 8 || !SELECT) ? 1'b1 : reference[2*slice-8];
      assign high_d = (slice == 8 || !SELECT) ? 1'b1 : take_a;
    end

    assign carry_in = (slice == 0) ? 1'b1 : first_carry[slice-1];

    CCU2C #(
      .INIT0     ((slice == 4) ? SUBTRACT_BRIDGE : SUBTRACT),
      .INIT1     ((slice == 8) ? SUBTRACT_END : SUBTRACT),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) carry_cell (
      .CIN  (carry_in),
      .A0   (low_a),  .B0 (low_b),  .C0 (low_c),  .D0 (low_d),
      .A1   (high_a), .B1 (high_b), .C1 (high_c), .D1 (high_d),
      .S0   (first_sum[2*slice]),
      .S1   (first_sum[2*slice+1]),
      .COUT (first_carry[slice])
    );
  end

  logic [7:0] difference0, difference1;
  logic       no_borrow0, borrow1;

  assign difference0 = first_sum[7:0];
  assign no_borrow0  = first_sum[8];
  assign difference1 = first_sum[16:9];
  assign borrow1     = first_sum[17];

  // Fold both absolute values into the pair adder. Each bit sees the two
  // differences and their signs, and the first sign enters as the carry.
  logic [9:0] second_sum;
  logic [4:0] second_carry;

  for (genvar slice = 0; slice < 5; slice++) begin : fold
    logic low_a, low_b, low_c, low_d, high_a, high_b, high_c, high_d;
    logic carry_in;

    assign carry_in = (slice == 0) ? 1'b0 : second_carry[(slice == 0) ? 0 : slice-1];

    if (slice == 0) begin : inject
      assign low_a = no_borrow0;
      assign low_b = 1'b0;
      assign low_c = 1'b1;
      assign low_d = 1'b1;
    end else begin : body_low
      assign low_a = difference0[2*slice-1];
      assign low_b = no_borrow0;
      assign low_c = difference1[2*slice-1];
      assign low_d = borrow1;
    end

    if (slice == 4) begin : extract
      assign high_a = 1'b0;
      assign high_b = 1'b0;
      assign high_c = 1'b1;
      assign high_d = 1'b1;
    end else begin : body_high
      assign high_a = difference0[2*slice];
      assign high_b = no_borrow0;
      assign high_c = difference1[2*slice];
      assign high_d = borrow1;
    end

    CCU2C #(
      .INIT0     ((slice == 0) ? 16'h0005 : 16'h9669),
      .INIT1     ((slice == 4) ? 16'h0000 : 16'h9669),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) carry_cell (
      .CIN  (carry_in),
      .A0   (low_a),  .B0 (low_b),  .C0 (low_c),  .D0 (low_d),
      .A1   (high_a), .B1 (high_b), .C1 (high_c), .D1 (high_d),
      .S0   (second_sum[2*slice]),
      .S1   (second_sum[2*slice+1]),
      .COUT (second_carry[slice])
    );
  end

  assign sum    = second_sum[9:1];
  assign borrow = borrow1;

`else

  logic [7:0] operand0, operand1;
  logic [8:0] difference0, difference1;
  logic [7:0] magnitude0, magnitude1;

  assign operand0    = (SELECT && !take_a) ? reference : a0;
  assign operand1    = (SELECT && !take_a) ? reference : a1;
  assign difference0 = {1'b0, operand0} - {1'b0, b0};
  assign difference1 = {1'b0, operand1} - {1'b0, b1};
  assign magnitude0  = difference0[7:0] ^ {8{difference0[8]}};
  assign magnitude1  = difference1[7:0] ^ {8{difference1[8]}};
  assign sum         = {1'b0, magnitude0} + {1'b0, magnitude1} + 9'(difference0[8]);
  assign borrow      = difference1[8];

`endif

endmodule
