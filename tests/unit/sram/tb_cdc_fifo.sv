// Crossing FIFO unit testbench

`timescale 1ps/1ps

module fifo_bench #(
  parameter string NAME = "fifo",
  parameter int DEPTH_LOG2 = 4,
  parameter real WRITE_PERIOD = 11110.0,
  parameter real READ_PERIOD = 6666.0,
  parameter real DRIFT = 0.01
) (
  input  logic start,
  output logic done,
  output int   passed,
  output int   failed
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW = DEPTH_LOG2 + 1;
  localparam int EPOCHS = 16;
  localparam real REF_PERIOD = 40000.0;
  localparam int FIRST_WRITE_LIMIT = 4;
  localparam int PRINT_LIMIT = 8;

  logic                wclk = 1'b0;
  logic                rclk = 1'b0;
  logic                wrst = 1'b1;
  logic                rrst = 1'b1;
  logic                w_valid = 1'b0;
  logic                w_ready;
  logic [31:0]         w_data = '0;
  logic [DEPTH_LOG2:0] w_free;
  logic                r_valid;
  logic                r_ready = 1'b0;
  logic [31:0]         r_data;

  me_cdc_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  // drifting clocks
  real write_half = WRITE_PERIOD / 2.0;
  real read_half = READ_PERIOD / 2.0;

  always begin
    #(write_half);
    wclk = !wclk;
  end

  always begin
    #(read_half);
    rclk = !rclk;
  end

  // Move both periods on slow sines of different rates, so the phase between the clocks
  // walks through every offset several times a case.
  initial begin
    real angle;
    angle = 0.0;
    forever begin
      #(100_000);
      angle += 0.0137;
      write_half = WRITE_PERIOD / 2.0 * (1.0 + DRIFT * $sin(angle));
      read_half = READ_PERIOD / 2.0 * (1.0 - DRIFT * $sin(1.7 * angle + 0.5));
    end
  end

  // case bookkeeping
  string case_name = "";
  int    case_failures = 0;
  int    printed = 0;

  function automatic void fail(input string message);
    case_failures++;
    if (printed < PRINT_LIMIT) $display("sram: %s %s: ERROR %s at %0t ps", NAME, case_name, message, $time);
    if (printed == PRINT_LIMIT) $display("sram: %s %s: further errors not shown", NAME, case_name);
    printed++;
  endfunction

  // Each data word carries the epoch of its write side and a sequence number.
  function automatic logic [31:0] word_of(input int epoch, input int number);
    return {8'(epoch), 24'(number)};
  endfunction

  // write side
  bit  writing = 1'b0;
  int  write_rate = 70;
  bit  write_reset_request = 1'b1;
  bit  first_write_pending = 1'b0;
  int  first_write_wait = 0;
  int  write_epoch = 0;
  int  write_sequence = 0;
  int  pushed [EPOCHS];
  longint write_cycle = 0;

  always @(posedge wclk) begin
    write_cycle++;

    // check the closed port
    if (wrst && w_ready) fail("w_ready is 1 while the write side is in reset");

    // count the handshake
    if (!wrst && w_valid && w_ready) begin
      pushed[write_epoch]++;
      write_sequence++;
      if (first_write_pending) begin
        first_write_pending = 1'b0;
        if (first_write_wait > FIRST_WRITE_LIMIT)
          fail($sformatf("first write after the reset waited %0d cycles", first_write_wait));
        else
          $display("sram: %s %s: first write after the reset waited %0d cycles", NAME, case_name, first_write_wait);
      end
    end
    if (first_write_pending) first_write_wait++;

    // start a new epoch with the reset
    if (!wrst && write_reset_request) begin
      write_epoch++;
      write_sequence = 0;
    end
    wrst <= write_reset_request;

    // Offer the next word in the same edge that releases the reset, so it is valid in the
    // first open cycle.
    if (write_reset_request) begin
      w_valid <= 1'b0;
    end else if (!w_valid || w_ready || wrst) begin
      if (writing && ($urandom_range(99) < write_rate || wrst)) begin
        w_valid <= 1'b1;
        w_data <= word_of(write_epoch, write_sequence);
        if (wrst) begin
          first_write_pending = 1'b1;
          first_write_wait = 0;
        end
      end else begin
        w_valid <= 1'b0;
      end
    end
  end

  // read side
  int  read_rate = 60;
  bit  read_reset_request = 1'b1;
  int  read_epoch = 0;
  int  read_sequence = 0;
  int  popped [EPOCHS];

  always @(posedge rclk) begin
    if (rrst && r_valid) fail("r_valid is 1 while the read side is in reset");

    // check order, loss and stale entries
    if (!rrst && r_valid && r_ready) begin
      int epoch, number;
      epoch = int'(r_data[31:24]);
      number = int'(r_data[23:0]);
      if (epoch == read_epoch && number == read_sequence) begin
        read_sequence++;
      end else if (epoch > read_epoch && number == 0) begin
        read_epoch = epoch;
        read_sequence = 1;
      end else if (epoch < read_epoch || epoch == read_epoch && number < read_sequence) begin
        fail($sformatf("stale entry %0d.%0d after %0d.%0d, %s", epoch, number, read_epoch, read_sequence - 1,
                       reset_step_names[reset_step]));
      end else begin
        fail($sformatf("entry %0d.%0d where %0d.%0d was due", epoch, number, read_epoch, read_sequence));
        read_epoch = epoch;
        read_sequence = number + 1;
      end
      if (epoch < EPOCHS) popped[epoch]++;
    end

    rrst <= read_reset_request;
    r_ready <= $urandom_range(99) < read_rate;
  end

  // Check the free count against the entries known to be inside: it may lag, never lead.
  // The read side holds one more word in its output register.
  always @(negedge wclk) begin
    if (!wrst && !rrst && write_epoch == read_epoch) begin
      int held;
      held = pushed[write_epoch] - popped[write_epoch];
      if (int'(w_free) + held > DEPTH + 1)
        fail($sformatf("w_free %0d with %0d entries in a %0d-entry FIFO", w_free, held, DEPTH));
    end
  end

  // Gray pointers

  function automatic int gray_to_binary(input logic [PW-1:0] gray);
    logic [PW-1:0] binary;
    binary[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return int'(binary);
  endfunction

  // Outside a reset a pointer moves one Gray step at a time.
  logic [PW-1:0] last_write_gray = '0;
  logic [PW-1:0] last_read_gray = '0;
  int            gray_steps = 0;

  always @(negedge wclk) begin
    if (dut.wgray != last_write_gray && !wrst && !rrst) begin
      gray_steps++;
      if ($countones(dut.wgray ^ last_write_gray) != 1
          || gray_to_binary(dut.wgray) != (gray_to_binary(last_write_gray) + 1) % (2 * DEPTH))
        fail($sformatf("write pointer moved from Gray %b to %b", last_write_gray, dut.wgray));
    end
    last_write_gray = dut.wgray;
  end

  always @(negedge rclk) begin
    if (dut.rgray != last_read_gray && !wrst && !rrst) begin
      gray_steps++;
      if ($countones(dut.rgray ^ last_read_gray) != 1
          || gray_to_binary(dut.rgray) != (gray_to_binary(last_read_gray) + 1) % (2 * DEPTH))
        fail($sformatf("read pointer moved from Gray %b to %b", last_read_gray, dut.rgray));
    end
    last_read_gray = dut.rgray;
  end

  // reset sequence steps
  int    reset_step = 0;
  string reset_step_names [5] = '{"outside a reset", "neighbour side closed", "domain in reset",
                                 "domain released", "neighbour side reopened"};

  // sequence tasks

  task automatic wait_ref(input int cycles);
    #(REF_PERIOD * cycles);
  endtask

  // Walk the reset sequence for one domain: close the neighbour's side, reset the domain,
  // release it, then reopen the neighbour. The gaps stand for the acknowledges, which cross
  // into the 25 MHz clock and back.
  task automatic reset_domain(input bit write_domain);
    reset_step = 1;
    if (write_domain) read_reset_request = 1'b1;
    else write_reset_request = 1'b1;
    wait_ref($urandom_range(3, 6));
    reset_step = 2;
    if (write_domain) write_reset_request = 1'b1;
    else read_reset_request = 1'b1;
    wait_ref($urandom_range(3, 6));
    reset_step = 3;
    if (write_domain) write_reset_request = 1'b0;
    else read_reset_request = 1'b0;
    wait_ref($urandom_range(3, 6));
    reset_step = 4;
    if (write_domain) read_reset_request = 1'b0;
    else write_reset_request = 1'b0;
  endtask

  // Wait until the read side has taken every word of the current epoch.
  task automatic drain();
    int waited;
    waited = 0;
    writing = 1'b0;
    read_rate = 100;
    while ((w_valid || pushed[write_epoch] != popped[write_epoch]) && waited < 2000) begin
      @(negedge rclk);
      waited++;
    end
    if (pushed[write_epoch] != popped[write_epoch])
      fail($sformatf("%0d of %0d words of epoch %0d never arrived", pushed[write_epoch] - popped[write_epoch],
                     pushed[write_epoch], write_epoch));
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_failures = 0;
    printed = 0;
    reset_step = 0;
    $display("sram: %s %s: running", NAME, name);
  endtask

  task automatic end_case(input string detail);
    if (case_failures == 0) begin
      passed++;
      $display("sram: %s case %s passed (%s)", NAME, case_name, detail);
    end else begin
      failed++;
      $display("sram: %s case %s FAILED (%0d errors)", NAME, case_name, case_failures);
    end
  endtask

  // cases
  initial begin
    done = 1'b0;
    passed = 0;
    failed = 0;
    foreach (pushed[epoch]) begin
      pushed[epoch] = 0;
      popped[epoch] = 0;
    end
    wait (start);

    // come out of reset together
    begin_case("stream");
    wait_ref(4);
    write_reset_request = 1'b0;
    read_reset_request = 1'b0;
    wait_ref(2);

    // stream with both sides stalling
    writing = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      write_rate = phase % 2 == 0 ? 90 : 40;
      read_rate = phase < 3 ? 35 : 95;
      wait_ref(250);
    end
    drain();
    end_case($sformatf("%0d words, %0d Gray steps", pushed[write_epoch], gray_steps));

    // reset each side alone in mid-traffic, first with a full FIFO, then with a nearly empty one
    for (int round = 0; round < 4; round++) begin
      bit write_domain;
      bit full;
      int epoch_before;
      write_domain = round % 2 == 0;
      full = round < 2;
      epoch_before = write_epoch;
      begin_case({write_domain ? string'("write_domain_reset") : string'("read_domain_reset"),
                  full ? string'("_full") : string'("_empty")});
      writing = 1'b1;
      write_rate = full ? 90 : 25;
      read_rate = full ? 25 : 95;
      wait_ref(40 + 17 * round);
      reset_domain(write_domain);
      wait_ref(60);
      drain();
      if (write_epoch != epoch_before + 1) fail($sformatf("write side went through %0d resets", write_epoch - epoch_before));
      end_case($sformatf("epoch %0d, %0d words after the reset", write_epoch, popped[write_epoch]));
    end

    done = 1'b1;
  end

endmodule

module tb_cdc_fifo;

  logic [2:0] start = '0;
  logic [2:0] done;
  int passed [3];
  int failed [3];

  // command FIFO, core to SRAM
  fifo_bench #(.NAME("command_fifo"), .DEPTH_LOG2(4), .WRITE_PERIOD(11110.0), .READ_PERIOD(6666.0)) command_bench (
    .start(start[0]), .done(done[0]), .passed(passed[0]), .failed(failed[0])
  );

  // return FIFO, SRAM to core
  fifo_bench #(.NAME("return_fifo"), .DEPTH_LOG2(4), .WRITE_PERIOD(6666.0), .READ_PERIOD(11110.0)) return_bench (
    .start(start[1]), .done(done[1]), .passed(passed[1]), .failed(failed[1])
  );

  // four entries between unrelated clocks
  fifo_bench #(.NAME("shallow_fifo"), .DEPTH_LOG2(2), .WRITE_PERIOD(6734.0), .READ_PERIOD(11111.0), .DRIFT(0.03))
    shallow_bench (.start(start[2]), .done(done[2]), .passed(passed[2]), .failed(failed[2]));

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int bench = 0; bench < 3; bench++) begin
      start[bench] = 1'b1;
      wait (done[bench]);
    end
    $display("sram: crossing FIFO benches done, %0d passed, %0d failed",
             passed[0] + passed[1] + passed[2], failed[0] + failed[1] + failed[2]);
    $finish;
  end

  initial begin
    #(500_000_000);
    $fatal(1, "sram: crossing FIFO benches timed out");
  end

endmodule
