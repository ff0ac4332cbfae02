// Absolute difference pair adder testbench

module tb_absadd;

  localparam int RANDOM_VECTORS = 4_000_000;
  localparam int IGNORED_BASES = 50_000;
  localparam int IGNORED_CHANGES = 8;
  localparam int REPORT_LIMIT = 4;

`ifdef SYNTHESIS
  localparam string IMPLEMENTATION = "carry";
`else
  localparam string IMPLEMENTATION = "behavioural";
`endif

  typedef struct packed {
    logic [7:0] a0;
    logic [7:0] b0;
    logic [7:0] a1;
    logic [7:0] b1;
    logic [7:0] reference;
    logic       take_a;
  } operands_t;

  typedef logic [7:0] byte_t;
  localparam byte_t CORNERS [6] = '{8'd0, 8'd1, 8'd127, 8'd128, 8'd254, 8'd255};

  // one instance per SELECT value, each with its own operands
  operands_t  operands [2];
  logic [8:0] sum [2];
  logic       borrow [2];

  for (genvar select = 0; select < 2; select++) begin : dut
    me_lane_absadd #(.SELECT(select == 1)) absadd (
      .a0        (operands[select].a0),
      .b0        (operands[select].b0),
      .a1        (operands[select].a1),
      .b1        (operands[select].b1),
      .reference (operands[select].reference),
      .take_a    (operands[select].take_a),
      .sum       (sum[select]),
      .borrow    (borrow[select])
    );
  end

  string  case_name;
  longint case_vectors;
  int     errors [2];
  int     cases_failed = 0;
  int     cases_run = 0;

  // expected {borrow, sum}
  function automatic logic [9:0] model(int select, operands_t op);
    int x0, x1, difference0, difference1, total;
    bit late_borrow;
    x0 = (select == 1 && !op.take_a) ? int'(op.reference) : int'(op.a0);
    x1 = (select == 1 && !op.take_a) ? int'(op.reference) : int'(op.a1);
    difference0 = x0 - int'(op.b0);
    difference1 = x1 - int'(op.b1);
    late_borrow = x1 < int'(op.b1);
    total = (difference0 < 0 ? -difference0 : difference0) + (difference1 < 0 ? -difference1 : difference1)
            - int'(late_borrow);
    return {late_borrow, 9'(total)};
  endfunction

  function automatic operands_t random_operands();
    operands_t op;
    {op.a0, op.b0, op.a1, op.b1} = $urandom();
    {op.reference, op.take_a} = 9'($urandom());
    return op;
  endfunction

  function automatic string describe(operands_t op);
    return $sformatf("a0 %0d b0 %0d a1 %0d b1 %0d reference %0d take_a %0d", op.a0, op.b0, op.a1, op.b1,
                     op.reference, op.take_a);
  endfunction

  function automatic void report(int select, string message);
    errors[select]++;
    if (errors[select] <= REPORT_LIMIT)
      $display("absadd %s select %0d: MISMATCH in %s, %s", IMPLEMENTATION, select, case_name, message);
  endfunction

  // drive both instances, let the inputs settle and compare with the model
  task automatic apply(operands_t first, operands_t second);
    operands[0] = first;
    operands[1] = second;
    #1;
    case_vectors++;
    for (int select = 0; select < 2; select++) begin
      logic [9:0] want;
      want = model(select, operands[select]);
      if ({borrow[select], sum[select]} !== want)
        report(select, $sformatf("%s gives sum %0d borrow %0d, expected sum %0d borrow %0d",
                                 describe(operands[select]), sum[select], borrow[select], want[8:0], want[9]));
    end
  endtask

  task automatic begin_case(string name);
    case_name = name;
    case_vectors = 0;
    errors = '{0, 0};
  endtask

  task automatic end_case();
    for (int select = 0; select < 2; select++) begin
      cases_run++;
      if (errors[select] == 0) begin
        $display("absadd %s select %0d: case %s passed (%0d vectors)", IMPLEMENTATION, select, case_name,
                 case_vectors);
      end else begin
        cases_failed++;
        $display("absadd %s select %0d: case %s FAILED (%0d of %0d vectors)", IMPLEMENTATION, select,
                 case_name, errors[select], case_vectors);
      end
    end
  endtask

  // set one operand pair, feeding x through reference where SELECT 1 takes it from there
  function automatic operands_t with_pair(int select, int pair, int x, int b, bit take_a);
    operands_t op;
    op = random_operands();
    op.take_a = take_a;
    if (pair == 0) op.b0 = 8'(b);
    else op.b1 = 8'(b);
    if (select == 1 && !take_a) op.reference = 8'(x);
    else if (pair == 0) op.a0 = 8'(x);
    else op.a1 = 8'(x);
    return op;
  endfunction

  // change only the inputs that the specification says have no effect
  function automatic operands_t change_ignored(int select, operands_t op, int change);
    byte_t value;
    case (change)
      0: value = 8'd0;
      1: value = 8'd255;
      2: value = ~op.reference;
      default: value = 8'($urandom());
    endcase
    if (select == 0) begin
      op.reference = value;
      op.take_a = op.take_a ^ change[0];
    end else if (op.take_a) begin
      op.reference = value;
    end else begin
      op.a0 = value;
      op.a1 = change == 2 ? ~op.a1 : 8'($urandom());
    end
    return op;
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("absadd %s: seed %0d, SELECT 0 and 1", IMPLEMENTATION, seed);

    // apply every combination of corner values
    begin_case("corners");
    foreach (CORNERS[p]) foreach (CORNERS[q]) foreach (CORNERS[r]) foreach (CORNERS[s]) foreach (CORNERS[t])
      for (int take_a = 0; take_a < 2; take_a++) begin
        operands_t op;
        op = '{a0: CORNERS[p], b0: CORNERS[q], a1: CORNERS[r], b1: CORNERS[s], reference: CORNERS[t],
               take_a: 1'(take_a)};
        apply(op, op);
      end
    end_case();

    // sweep each operand pair with the other pair random
    for (int pair = 0; pair < 2; pair++) begin
      begin_case(pair == 0 ? "first_pair" : "second_pair");
      for (int x = 0; x < 256; x++)
        for (int b = 0; b < 256; b++)
          for (int take_a = 0; take_a < 2; take_a++)
            apply(with_pair(0, pair, x, b, 1'(take_a)), with_pair(1, pair, x, b, 1'(take_a)));
      end_case();
    end

    // check that the unused operands leave the result alone
    begin_case("ignored");
    for (int base = 0; base < IGNORED_BASES; base++) begin
      operands_t   op [2];
      logic [9:0]  first [2];
      op[0] = random_operands();
      op[1] = random_operands();
      apply(op[0], op[1]);
      for (int select = 0; select < 2; select++) first[select] = {borrow[select], sum[select]};
      for (int change = 0; change < IGNORED_CHANGES; change++) begin
        apply(change_ignored(0, op[0], change), change_ignored(1, op[1], change));
        for (int select = 0; select < 2; select++)
          if ({borrow[select], sum[select]} !== first[select])
            report(select, $sformatf("%s gives sum %0d borrow %0d, but %s gave sum %0d borrow %0d",
                                     describe(operands[select]), sum[select], borrow[select],
                                     describe(op[select]), first[select][8:0], first[select][9]));
      end
    end
    end_case();

    // run random vectors
    begin_case("random");
    for (int vector = 0; vector < RANDOM_VECTORS; vector++) begin
      apply(random_operands(), random_operands());
      if ((vector + 1) % 1_000_000 == 0)
        $display("absadd %s: %0d random vectors", IMPLEMENTATION, vector + 1);
    end
    end_case();

    $display("absadd %s: %0d cases run, %0d failed", IMPLEMENTATION, cases_run, cases_failed);
    $finish;
  end

endmodule
