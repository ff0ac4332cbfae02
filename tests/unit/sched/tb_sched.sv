// Window scheduler unit testbench

module tb_sched;
  import me_pkg::*;

  parameter int TOP_W = 1920;
  parameter int TOP_H = 1080;

  localparam int READERS = 11;
  localparam int LANES = 10;
  localparam int COARSE = 10;
  localparam int WRITERS = 3;
  localparam int BANKS = 3;
  localparam int MAX_ROWS = 24;
  localparam int MAX_BEATS = 64;
  localparam int MAX_BURSTS = 8;
  localparam int BANK_QUEUE = 8;
  localparam int EXPECT_SLOTS = 64;
  localparam int RETURN_SLOTS = 512;
  localparam int PLAN_SLOTS = 128;
  localparam int WRITE_SLOTS = 4096;
  localparam int IDLE_LIMIT = 200_000;
  localparam int PRINT_LIMIT = 12;
  localparam int TOP_WRITER_LIMIT = 12;
  localparam int COARSE_RIVAL_LIMIT = 16;
  localparam int FAIRNESS_WINDOW = 12000;
  // Old-epoch data already in the return path may arrive this late after an SRAM reset. The
  // return head stage in front of the take logic adds one cycle to it.
  localparam int EPOCH_DRAIN = 21;
  localparam int TOP_HP = (TOP_H + 15) / 16 * 16;

  // SRAM map
  localparam int BUFFER_BASE [2] = '{'h00000, 'h60000};
  localparam int PICTURE_BASE [6] = '{'h00000, 'h2B000, 'h36000, 'h39000, 'h4C000, 'h57000};

  function automatic int ceil16(input int value);
    return (value + 15) / 16 * 16;
  endfunction

  function automatic int picture_width(input int picture);
    case (picture)
      0:       return TOP_W;
      1:       return TOP_W / 2;
      2:       return TOP_W / 4;
      3:       return TOP_W * 2 / 3;
      4:       return TOP_W / 2;
      default: return TOP_W / 3;
    endcase
  endfunction

  function automatic int picture_height(input int picture);
    case (picture)
      0:       return TOP_HP;
      1:       return TOP_HP / 2;
      2:       return TOP_HP / 4;
      3:       return ceil16(TOP_H * 2 / 3);
      4:       return ceil16(TOP_H / 2);
      default: return ceil16(TOP_H / 3);
    endcase
  endfunction

  function automatic int words_per_line(input int picture);
    return picture_width(picture) / 4;
  endfunction

  function automatic int word_address(input int buffer, input int picture, input int line, input int word);
    return BUFFER_BASE[buffer] + PICTURE_BASE[picture] + (line / 3) * words_per_line(picture) + word;
  endfunction

  // Every bank word starts out distinct, so a read from a wrong bank or address shows.
  function automatic logic [31:0] initial_word(input int bank, input int address);
    return 32'(address) * 32'h9E37_79B1 + 32'(bank) * 32'h5555_5555 + 32'h0123_4567;
  endfunction

  function automatic int bank_key(input int bank, input int address);
    return bank << 20 | address;
  endfunction

  function automatic int picture_key(input int buffer, input int picture, input int line, input int word);
    return buffer << 23 | picture << 20 | line << 9 | word;
  endfunction

  // clock, reset and the scheduler
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic                              wr_buf = 1'b0;
  logic [READERS-1:0]                wreq_valid = '0;
  logic [READERS-1:0]                wreq_ready;
  window_req_t [READERS-1:0]         wreq = '0;
  logic [READERS-1:0]                wret_valid;
  logic [READERS-1:0][4:0]           wret_row;
  logic [READERS-1:0][5:0]           wret_beat;
  logic [READERS-1:0][63:0]          wret_data;
  logic [READERS-1:0][1:0]           wret_err;
  logic [WRITERS-1:0]                wrq_valid = '0;
  logic [WRITERS-1:0]                wrq_ready;
  write_req_t [WRITERS-1:0]          wrq = '0;
  logic [WRITERS-1:0]                wd_valid = '0;
  logic [WRITERS-1:0]                wd_ready;
  logic [WRITERS-1:0][63:0]          wd_data = '0;
  logic [BANKS-1:0]                  sram_cmd_valid;
  logic [BANKS-1:0]                  sram_cmd_ready = '0;
  logic [BANKS-1:0]                  sram_cmd_write;
  logic [BANKS-1:0][19:0]            sram_cmd_addr;
  logic [BANKS-1:0][4:0]             sram_cmd_len;
  logic [BANKS-1:0][15:0]            sram_cmd_tag;
  logic [BANKS-1:0]                  sram_wr_valid;
  logic [BANKS-1:0]                  sram_wr_ready = '0;
  logic [BANKS-1:0][63:0]            sram_wr_data;
  logic [BANKS-1:0]                  sram_rd_valid = '0;
  logic [BANKS-1:0][63:0]            sram_rd_data = '0;
  logic [BANKS-1:0][15:0]            sram_rd_tag = '0;
  logic [BANKS-1:0][3:0]             sram_rd_beat = '0;
  logic [BANKS-1:0]                  sram_rd_last = '0;
  logic [BANKS-1:0]                  sram_rd_perr = '0;
  logic [BANKS-1:0]                  sram_rd_abort = '0;
  logic [BANKS-1:0]                  sram_ready = '0;
  logic [1:0]                        sram_epoch = '0;

  me_sched #(.TOP_W(TOP_W), .TOP_H(TOP_H)) dut (.*);

  // case bookkeeping
  string case_name = "";
  int    case_failures = 0;
  int    printed = 0;
  int    passed = 0;
  int    failed = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    case_failures++;
    if (printed < PRINT_LIMIT) $display("sched: %s: ERROR %s at cycle %0d", case_name, message, cycle);
    if (printed == PRINT_LIMIT) $display("sched: %s: further errors not shown", case_name);
    printed++;
  endfunction

  // Reference memories: the banks by address, and the pictures by buffer, line and word.
  logic [31:0] bank_memory [int];
  logic [31:0] picture_memory [int];
  bit          parity_marks [int];

  function automatic logic [31:0] bank_word(input int bank, input int address);
    int key = bank_key(bank, address);
    return bank_memory.exists(key) ? bank_memory[key] : initial_word(bank, address);
  endfunction

  function automatic logic [31:0] picture_word(input int buffer, input int picture, input int line, input int word);
    int key = picture_key(buffer, picture, line, word);
    if (picture_memory.exists(key)) return picture_memory[key];
    return initial_word(line % 3, word_address(buffer, picture, line, word));
  endfunction

  // The row guard as the writer leaves it: per picture, the next line it will write in wr_buf.
  int mark [6];

  function automatic bit guarded(input int buffer, input int picture, input int line);
    return buffer == int'(wr_buf) && line < mark[picture];
  endfunction

  // epochs, counted without wrapping
  int     epoch_count = 0;
  longint epoch_changed_at = 0;

  // bank model

  typedef struct packed {
    logic              write;
    logic [19:0]       addr;
    logic [4:0]        len;
    logic [15:0]       tag;
    logic [4:0]        beats_taken;
    logic [15:0][31:0] words;
  } bank_command_t;

  typedef struct packed {
    longint      ready_at;
    logic [15:0] tag;
    logic [3:0]  beat;
    logic        last;
    logic [63:0] data;
    logic        perr;
    logic        no_data;
  } return_beat_t;

  // Queues are rings of fixed arrays, because this Verilator mishandles a queue picked from
  // an array by a variable index.
  bank_command_t bank_slots [BANKS][BANK_QUEUE];
  int            bank_head [BANKS];
  int            bank_count [BANKS];
  bank_command_t expected_slots [BANKS][EXPECT_SLOTS];
  int            expected_head [BANKS];
  int            expected_count [BANKS];
  int            expected_epoch [BANKS][EXPECT_SLOTS];
  int            dropped_writes = 0;
  return_beat_t  return_slots [BANKS][RETURN_SLOTS];
  int            return_head [BANKS];
  int            return_count [BANKS];
  int            bank_busy [BANKS];
  int            command_rate [BANKS];
  int            beat_rate [BANKS];
  bit            hold_commands [BANKS];
  bit            hold_returns [BANKS];
  bit            bank_open [BANKS];
  int            latency_min = 4;
  int            latency_max = 20;
  int            read_commands = 0;
  int            write_commands = 0;

  // read requester state
  typedef struct packed {
    window_req_t       request;
    logic              known;
    logic              frozen;
    logic [MAX_ROWS-1:0] guard;
  } plan_t;

  plan_t       plan_slots [READERS][PLAN_SLOTS];
  int          plan_head [READERS];
  int          plan_count [READERS];
  bit          busy [READERS];
  window_req_t current [READERS];
  bit          guard_known [READERS];
  bit          frozen [READERS];
  logic [31:0] snapshot [READERS][MAX_ROWS][128];
  logic [MAX_ROWS-1:0] guard_rows [READERS];
  int          accept_epoch [READERS];
  int          beats_left [READERS];
  int          bursts_left [READERS];
  longint      accepted_at [READERS];
  bit          beat_seen [READERS][MAX_ROWS][MAX_BEATS];
  int          next_beat [READERS][MAX_ROWS];
  int          burst_epoch [READERS][MAX_ROWS][MAX_BURSTS];
  int          pause [READERS];
  int          reader_rate = 100;
  int          requests_done [READERS];
  int          error_beats = 0;
  int          late_rows = 0;
  int          parity_beats = 0;
  longint      longest_request = 0;

  // writer state
  write_req_t  write_slots [WRITERS][WRITE_SLOTS];
  int          write_head [WRITERS];
  int          write_count [WRITERS];
  bit          withhold [WRITERS];
  int          beats_to_send [WRITERS];
  int          beat_sent [WRITERS];
  logic [15:0][31:0] write_words [WRITERS];
  longint      offered_at [WRITERS];
  longint      longest_write_wait [WRITERS];

  // arbitration measures
  bit          priority_check = 1'b0;
  int          lane_bursts_during_coarse = 0;
  int          most_lane_bursts_during_coarse = 0;
  longint      request_cycles [READERS];
  longint      longest_lane_request = 0;

  // write data queues of the bank ports, which hold 16 beats
  localparam int DATA_QUEUE = 16;

  logic [BANKS-1:0][4:0] port_data_count;
  bit          watch_data = 1'b0;
  int          data_peak = 0;
  int          bus_held = 0;

  assign port_data_count[0] = dut.bank[0].port.data_count;
  assign port_data_count[1] = dut.bank[1].port.data_count;
  assign port_data_count[2] = dut.bank[2].port.data_count;

  always @(posedge clk)
    if (watch_data) begin
      for (int bank = 0; bank < BANKS; bank++)
        if (int'(port_data_count[bank]) > data_peak) data_peak = int'(port_data_count[bank]);
      if (dut.bus_busy && !dut.data_room[dut.bus_bank]) bus_held++;
    end

  function automatic int row_beats(input window_req_t request);
    return (int'(request.words) + 1) / 2;
  endfunction

  function automatic int row_bursts(input window_req_t request);
    return (int'(request.words) + 15) / 16;
  endfunction

  // ring access

  function automatic int bank_index(input int bank, input int position);
    return (bank_head[bank] + position) % BANK_QUEUE;
  endfunction

  function automatic void push_command(input int bank, input bank_command_t command);
    bank_slots[bank][bank_index(bank, bank_count[bank])] = command;
    bank_count[bank]++;
  endfunction

  function automatic void pop_command(input int bank);
    bank_head[bank] = (bank_head[bank] + 1) % BANK_QUEUE;
    bank_count[bank]--;
  endfunction

  function automatic void push_expected(input int bank, input bank_command_t command);
    if (expected_count[bank] == EXPECT_SLOTS) $fatal(1, "sched: expected write ring full");
    expected_slots[bank][(expected_head[bank] + expected_count[bank]) % EXPECT_SLOTS] = command;
    expected_epoch[bank][(expected_head[bank] + expected_count[bank]) % EXPECT_SLOTS] = epoch_count;
    expected_count[bank]++;
  endfunction

  function automatic bank_command_t pop_expected(input int bank);
    bank_command_t command = expected_slots[bank][expected_head[bank]];
    expected_head[bank] = (expected_head[bank] + 1) % EXPECT_SLOTS;
    expected_count[bank]--;
    return command;
  endfunction

  function automatic int return_index(input int bank, input int position);
    return (return_head[bank] + position) % RETURN_SLOTS;
  endfunction

  function automatic void push_return(input int bank, input return_beat_t beat);
    if (return_count[bank] == RETURN_SLOTS) $fatal(1, "sched: return ring full");
    return_slots[bank][return_index(bank, return_count[bank])] = beat;
    return_count[bank]++;
  endfunction

  function automatic return_beat_t pop_return(input int bank);
    return_beat_t beat = return_slots[bank][return_head[bank]];
    return_head[bank] = (return_head[bank] + 1) % RETURN_SLOTS;
    return_count[bank]--;
    return beat;
  endfunction

  function automatic void push_plan(input int requester, input plan_t plan);
    if (plan_count[requester] == PLAN_SLOTS) $fatal(1, "sched: request ring full");
    plan_slots[requester][(plan_head[requester] + plan_count[requester]) % PLAN_SLOTS] = plan;
    plan_count[requester]++;
  endfunction

  function automatic plan_t pop_plan(input int requester);
    plan_t plan = plan_slots[requester][plan_head[requester]];
    plan_head[requester] = (plan_head[requester] + 1) % PLAN_SLOTS;
    plan_count[requester]--;
    return plan;
  endfunction

  function automatic void push_write(input int writer, input write_req_t request);
    if (write_count[writer] == WRITE_SLOTS) $fatal(1, "sched: write ring full");
    write_slots[writer][(write_head[writer] + write_count[writer]) % WRITE_SLOTS] = request;
    write_count[writer]++;
  endfunction

  function automatic write_req_t pop_write(input int writer);
    write_req_t request = write_slots[writer][write_head[writer]];
    write_head[writer] = (write_head[writer] + 1) % WRITE_SLOTS;
    write_count[writer]--;
    return request;
  endfunction

  // check a command offered to a bank
  function automatic void take_command(input int bank);
    bank_command_t command;
    command.write = sram_cmd_write[bank];
    command.addr = sram_cmd_addr[bank];
    command.len = sram_cmd_len[bank];
    command.tag = sram_cmd_tag[bank];
    command.beats_taken = '0;
    command.words = '0;
    if (command.write) begin
      write_commands++;
      if (expected_count[bank] == 0) begin
        fail($sformatf("bank %0d write at %h with no write due", bank, command.addr));
      end else begin
        bank_command_t want;

        // A write granted before an SRAM reset may have been dropped by the flush with its beats.
        while (expected_count[bank] > 1 && expected_epoch[bank][expected_head[bank]] != epoch_count
               && expected_slots[bank][expected_head[bank]].addr != command.addr) begin
          void'(pop_expected(bank));
          dropped_writes++;
        end
        want = pop_expected(bank);
        if (command.addr != want.addr || command.len != want.len)
          fail($sformatf("bank %0d write at %h of %0d words, expected %h of %0d", bank, command.addr, command.len,
                         want.addr, want.len));
        command.words = want.words;
      end
    end else begin
      read_commands++;
      check_read_command(bank, command);
    end
    push_command(bank, command);
  endfunction

  // Check a read burst against the request it claims to serve: bank, address, length, tag.
  function automatic void check_read_command(input int bank, input bank_command_t command);
    int requester = int'(command.tag[13:10]);
    int row = int'(command.tag[9:5]);
    int burst = int'(command.tag[4:0]);
    window_req_t request;
    int line, word, len;
    if (requester >= READERS || !busy[requester]) begin
      fail($sformatf("bank %0d read tag %h for requester %0d with no request", bank, command.tag, requester));
      return;
    end
    request = current[requester];
    if (row >= int'(request.rows) || burst >= row_bursts(request)) begin
      fail($sformatf("bank %0d read tag %h outside the request of requester %0d", bank, command.tag, requester));
      return;
    end
    if (burst_epoch[requester][row][burst] >= 0)
      fail($sformatf("requester %0d row %0d burst %0d sent twice", requester, row, burst));
    line = int'(request.win_y) + row;
    word = int'(request.win_x_word) + 16 * burst;
    len = int'(request.words) - 16 * burst > 16 ? 16 : int'(request.words) - 16 * burst;
    if (bank != line % 3 || int'(command.addr) != word_address(int'(request.buffer), int'(request.picture), line, word)
        || int'(command.len) != len)
      fail($sformatf("requester %0d row %0d burst %0d: bank %0d address %h length %0d, expected bank %0d %h %0d",
                     requester, row, burst, bank, command.addr, command.len, line % 3,
                     word_address(int'(request.buffer), int'(request.picture), line, word), len));
    if (int'(command.tag[15:14]) != epoch_count % 4)
      fail($sformatf("tag %h carries epoch %0d, expected %0d", command.tag, command.tag[15:14], epoch_count % 4));
    if (guard_known[requester] && guard_rows[requester][row])
      fail($sformatf("requester %0d row %0d (line %0d) sent to the SRAM below the writer's mark", requester, row, line));
    if (accept_epoch[requester] != epoch_count) late_rows++;
    burst_epoch[requester][row][burst] = epoch_count;
    bursts_left[requester]--;
    count_coarse_rivals(bank, requester);
  endfunction

  // Count the lane bursts that reach the coarse reader's bank while it still has bursts to send.
  function automatic void count_coarse_rivals(input int bank, input int requester);
    if (requester < LANES) begin
      if (busy[COARSE] && bursts_left[COARSE] > 0 && bank == int'(current[COARSE].win_y) % 3)
        lane_bursts_during_coarse++;
    end else if (requester == COARSE && bursts_left[COARSE] == 0) begin
      if (lane_bursts_during_coarse > most_lane_bursts_during_coarse)
        most_lane_bursts_during_coarse = lane_bursts_during_coarse;
    end
  endfunction

  // the oldest write command of a bank still owed data beats
  function automatic int waiting_write(input int bank);
    for (int position = 0; position < bank_count[bank]; position++) begin
      int index = bank_index(bank, position);
      if (bank_slots[bank][index].write && int'(bank_slots[bank][index].beats_taken) < (int'(bank_slots[bank][index].len) + 1) / 2)
        return index;
    end
    return -1;
  endfunction

  // run one bank for a cycle: execute in order, then return beats
  function automatic void run_bank(input int bank);
    if (bank_busy[bank] > 0) bank_busy[bank]--;
    if (bank_busy[bank] == 0 && bank_count[bank] > 0) begin
      bank_command_t command = bank_slots[bank][bank_head[bank]];
      int beats = (int'(command.len) + 1) / 2;
      if (!command.write || int'(command.beats_taken) == beats) begin
        pop_command(bank);
        bank_busy[bank] = (3 * int'(command.len) + 4) / 5;
        if (command.write) begin
          for (int i = 0; i < int'(command.len); i++) begin
            bank_memory[bank_key(bank, int'(command.addr) + i)] = command.words[i];
            parity_marks.delete(bank_key(bank, int'(command.addr) + i));
          end
        end else begin
          longint ready = cycle + $urandom_range(latency_min, latency_max);
          for (int k = 0; k < beats; k++) begin
            return_beat_t beat;
            int first = int'(command.addr) + 2 * k;
            bit two = 2 * k + 1 < int'(command.len);
            beat.ready_at = ready + k;
            beat.tag = command.tag;
            beat.beat = 4'(k);
            beat.last = k == beats - 1;
            beat.data = {two ? bank_word(bank, first + 1) : 32'hBAD0_BAD0, bank_word(bank, first)};
            beat.perr = parity_marks.exists(bank_key(bank, first)) || two && parity_marks.exists(bank_key(bank, first + 1));
            beat.no_data = 1'b0;
            push_return(bank, beat);
          end
        end
      end
    end
  endfunction

  // Check one return beat against the request, the reference pictures and what the bank did.
  function automatic void check_return(input int requester);
    int row = int'(wret_row[requester]);
    int beat = int'(wret_beat[requester]);
    window_req_t request;
    int burst, line, word;
    if (!busy[requester]) begin
      fail($sformatf("requester %0d got a beat with no request outstanding", requester));
      return;
    end
    request = current[requester];
    if (row >= int'(request.rows) || beat >= row_beats(request)) begin
      fail($sformatf("requester %0d got row %0d beat %0d outside its request", requester, row, beat));
      return;
    end
    if (beat_seen[requester][row][beat]) begin
      fail($sformatf("requester %0d got row %0d beat %0d twice", requester, row, beat));
      return;
    end
    if (beat != next_beat[requester][row])
      fail($sformatf("requester %0d row %0d: beat %0d before beat %0d", requester, row, beat, next_beat[requester][row]));
    beat_seen[requester][row][beat] = 1'b1;
    next_beat[requester][row] = beat + 1;
    burst = beat / 8;
    line = int'(request.win_y) + row;
    word = int'(request.win_x_word) + 2 * beat;

    if (wret_err[requester][1]) begin
      // no data: guarded, or cut by an epoch change
      bit issued = burst_epoch[requester][row][burst] >= 0;
      bit expected_guard = guard_known[requester] && guard_rows[requester][row];
      bit allowed = !issued && (expected_guard || accept_epoch[requester] != epoch_count)
                    || issued && burst_epoch[requester][row][burst] != epoch_count;
      error_beats++;
      if (!allowed)
        fail($sformatf("requester %0d picture %0d buffer %0d line %0d beat %0d has no data, though %s", requester,
                       request.picture, request.buffer, line, beat, issued ? string'("its burst was sent in this epoch")
                                                                           : string'("it was never guarded")));
    end else begin
      logic [31:0] low = frozen[requester] ? snapshot[requester][row][2 * beat]
                                           : picture_word(int'(request.buffer), int'(request.picture), line, word);
      logic [31:0] high = frozen[requester] ? snapshot[requester][row][2 * beat + 1]
                                            : picture_word(int'(request.buffer), int'(request.picture), line, word + 1);
      bit two = 2 * beat + 1 < int'(request.words);
      int address = word_address(int'(request.buffer), int'(request.picture), line, word);
      bit perr = parity_marks.exists(bank_key(line % 3, address)) || two && parity_marks.exists(bank_key(line % 3, address + 1));
      if (burst_epoch[requester][row][burst] < 0)
        fail($sformatf("requester %0d row %0d beat %0d carries data though its burst was never sent", requester, row, beat));
      else if (burst_epoch[requester][row][burst] != epoch_count && cycle > epoch_changed_at + EPOCH_DRAIN)
        fail($sformatf("requester %0d row %0d beat %0d carries data of an older epoch", requester, row, beat));
      if (guard_known[requester] && guard_rows[requester][row])
        fail($sformatf("requester %0d row %0d (line %0d) returned data below the writer's mark", requester, row, line));
      if (wret_data[requester][31:0] != low || two && wret_data[requester][63:32] != high)
        fail($sformatf("requester %0d picture %0d buffer %0d line %0d word %0d reads %h, expected %h", requester,
                       request.picture, request.buffer, line, word, two ? wret_data[requester] : {32'h0, wret_data[requester][31:0]},
                       two ? {high, low} : {32'h0, low}));
      if (wret_err[requester][0] != perr)
        fail($sformatf("requester %0d row %0d beat %0d parity flag %0d, expected %0d", requester, row, beat,
                       wret_err[requester][0], perr));
      if (perr) parity_beats++;
    end

    beats_left[requester]--;
    if (beats_left[requester] == 0) begin
      busy[requester] = 1'b0;
      requests_done[requester]++;
      request_cycles[requester] += cycle - accepted_at[requester];
      if (cycle - accepted_at[requester] > longest_request) longest_request = cycle - accepted_at[requester];
      if (requester < LANES && cycle - accepted_at[requester] > longest_lane_request)
        longest_lane_request = cycle - accepted_at[requester];
    end
  endfunction

  // take a request into the requester state
  function automatic void accept_request(input int requester);
    plan_t plan = pop_plan(requester);
    busy[requester] = 1'b1;
    current[requester] = plan.request;
    guard_known[requester] = plan.known;
    frozen[requester] = plan.frozen;
    if (plan.frozen)
      for (int row = 0; row < int'(plan.request.rows); row++)
        for (int word = 0; word < int'(plan.request.words) + 1; word++)
          snapshot[requester][row][word] = picture_word(int'(plan.request.buffer), int'(plan.request.picture),
                                                        int'(plan.request.win_y) + row, int'(plan.request.win_x_word) + word);
    guard_rows[requester] = plan.guard;
    accept_epoch[requester] = epoch_count;
    beats_left[requester] = int'(plan.request.rows) * row_beats(plan.request);
    bursts_left[requester] = int'(plan.request.rows) * row_bursts(plan.request);
    accepted_at[requester] = cycle;
    for (int row = 0; row < MAX_ROWS; row++) begin
      next_beat[requester][row] = 0;
      for (int beat = 0; beat < MAX_BEATS; beat++) beat_seen[requester][row][beat] = 1'b0;
      for (int burst = 0; burst < MAX_BURSTS; burst++) burst_epoch[requester][row][burst] = -1;
    end
    if (requester == COARSE) lane_bursts_during_coarse = 0;
  endfunction

  // A writer's burst goes to wr_buf: expect it on its bank and move the reference picture.
  function automatic void accept_write(input int writer);
    write_req_t request = pop_write(writer);
    int buffer = int'(wr_buf);
    int picture = int'(request.picture);
    int line = int'(request.y);
    bank_command_t want;
    want.write = 1'b1;
    want.addr = 20'(word_address(buffer, picture, line, int'(request.x_word)));
    want.len = request.words;
    want.tag = '0;
    want.beats_taken = '0;
    for (int i = 0; i < 16; i++) begin
      want.words[i] = i < int'(request.words) ? $urandom() : 32'h0;
      if (i < int'(request.words)) picture_memory[picture_key(buffer, picture, line, int'(request.x_word) + i)] = want.words[i];
    end
    push_expected(line % 3, want);
    write_words[writer] = want.words;
    beats_to_send[writer] = (int'(request.words) + 1) / 2;
    beat_sent[writer] = 0;
    if (request.x_word == '0) mark[picture] = line + 1;
    if (cycle - offered_at[writer] > longest_write_wait[writer]) longest_write_wait[writer] = cycle - offered_at[writer];
  endfunction

  // Drive and check everything in one clocked block, so every check sees the scheduler's
  // outputs from before the edge.
  always @(posedge clk) begin
    cycle++;
    if (!rst) begin

      // banks: commands, write beats, execution, returns
      for (int bank = 0; bank < BANKS; bank++) begin
        if (sram_cmd_valid[bank] && sram_cmd_ready[bank]) take_command(bank);
        if (sram_wr_valid[bank] && sram_wr_ready[bank]) begin
          int index;
          index = waiting_write(bank);
          if (index < 0) begin
            fail($sformatf("bank %0d write beat with no write command waiting", bank));
          end else begin
            int first;
            first = 2 * int'(bank_slots[bank][index].beats_taken);
            if (sram_wr_data[bank][31:0] != bank_slots[bank][index].words[first]
                || first + 1 < int'(bank_slots[bank][index].len) && sram_wr_data[bank][63:32] != bank_slots[bank][index].words[first + 1])
              fail($sformatf("bank %0d write at %h beat %0d carries %h", bank, bank_slots[bank][index].addr,
                             bank_slots[bank][index].beats_taken, sram_wr_data[bank]));
            bank_slots[bank][index].beats_taken = bank_slots[bank][index].beats_taken + 5'd1;
          end
        end
        run_bank(bank);

        if (return_count[bank] > 0 && return_slots[bank][return_head[bank]].ready_at <= cycle && !hold_returns[bank]) begin
          return_beat_t beat;
          beat = pop_return(bank);
          sram_rd_valid[bank] <= 1'b1;
          sram_rd_data[bank] <= beat.data;
          sram_rd_tag[bank] <= beat.tag;
          sram_rd_beat[bank] <= beat.beat;
          sram_rd_last[bank] <= beat.last;
          sram_rd_perr[bank] <= beat.perr;
          sram_rd_abort[bank] <= beat.no_data;
        end else begin
          sram_rd_valid[bank] <= 1'b0;
        end

        sram_cmd_ready[bank] <= bank_open[bank] && !hold_commands[bank] && bank_count[bank] < BANK_QUEUE - 1
                                && $urandom_range(99) < command_rate[bank];
        sram_wr_ready[bank] <= bank_open[bank] && waiting_write(bank) >= 0 && $urandom_range(99) < beat_rate[bank];
        sram_ready[bank] <= bank_open[bank];
      end

      // requesters: returns, handshakes, next requests
      for (int requester = 0; requester < READERS; requester++) begin
        if (wret_valid[requester]) check_return(requester);
        if (wreq_valid[requester] && wreq_ready[requester]) begin
          if (busy[requester]) fail($sformatf("requester %0d request taken while one is outstanding", requester));
          accept_request(requester);
          wreq_valid[requester] <= 1'b0;
          pause[requester] = $urandom_range(0, 6);
        end else if (!wreq_valid[requester] && !busy[requester] && plan_count[requester] > 0) begin
          if (pause[requester] > 0) begin
            pause[requester]--;
          end else if ($urandom_range(99) < reader_rate) begin
            wreq_valid[requester] <= 1'b1;
            wreq[requester] <= plan_slots[requester][plan_head[requester]].request;
          end
        end
      end

      // writers: strict order check, handshakes, data beats
      for (int writer = 0; writer < WRITERS; writer++) begin
        if (wrq_valid[writer] && wrq_ready[writer]) begin
          if (priority_check)
            for (int higher = 0; higher < writer; higher++)
              if (wrq_valid[higher]) fail($sformatf("writer %0d taken while writer %0d waits", writer, higher));
          accept_write(writer);
          wrq_valid[writer] <= 1'b0;
        end
        if (wd_valid[writer] && wd_ready[writer]) beat_sent[writer]++;
        if (beat_sent[writer] < beats_to_send[writer] && !withhold[writer]) begin
          wd_valid[writer] <= 1'b1;
          wd_data[writer] <= {write_words[writer][2 * beat_sent[writer] + 1 < 16 ? 2 * beat_sent[writer] + 1 : 15],
                              write_words[writer][2 * beat_sent[writer]]};
        end else begin
          wd_valid[writer] <= 1'b0;
        end
        if (!wrq_valid[writer] && beat_sent[writer] >= beats_to_send[writer] && write_count[writer] > 0) begin
          wrq_valid[writer] <= 1'b1;
          wrq[writer] <= write_slots[writer][write_head[writer]];
          offered_at[writer] = cycle + 1;
        end
      end
    end
  end

  // scenario tasks

  task automatic begin_case(input string name);
    case_name = name;
    case_failures = 0;
    printed = 0;
    error_beats = 0;
    late_rows = 0;
    parity_beats = 0;
    read_commands = 0;
    write_commands = 0;
    longest_request = 0;
    foreach (requests_done[requester]) begin
      requests_done[requester] = 0;
      request_cycles[requester] = 0;
    end
    longest_lane_request = 0;
    foreach (longest_write_wait[writer]) longest_write_wait[writer] = 0;
    most_lane_bursts_during_coarse = 0;
    $display("sched: %s: running", name);
  endtask

  task automatic end_case(input string detail);
    if (late_rows > 0)
      $display("sched: %s: %0d rows of requests taken before an epoch change were sent after it", case_name, late_rows);
    if (case_failures == 0) begin
      passed++;
      $display("sched: case %s passed (%s)", case_name, detail);
    end else begin
      failed++;
      $display("sched: case %s FAILED (%0d errors)", case_name, case_failures);
    end
  endtask

  function automatic bit idle();
    for (int requester = 0; requester < READERS; requester++)
      if (busy[requester] || wreq_valid[requester] || plan_count[requester] > 0) return 1'b0;
    for (int writer = 0; writer < WRITERS; writer++)
      if (wrq_valid[writer] || write_count[writer] > 0 || beat_sent[writer] < beats_to_send[writer]) return 1'b0;
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_count[bank] > 0 || return_count[bank] > 0 || expected_count[bank] > 0) return 1'b0;
    return 1'b1;
  endfunction

  // Wait until every request has completed and every bank is empty.
  task automatic wait_idle();
    int waited = 0;
    while (!idle() && waited < IDLE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= IDLE_LIMIT) begin
      string stuck = "";
      for (int requester = 0; requester < READERS; requester++)
        if (busy[requester])
          stuck = {stuck, $sformatf(" %0d(%0d beats, %0d bursts left)", requester, beats_left[requester], bursts_left[requester])};
      fail($sformatf("not idle after %0d cycles, requesters waiting:%s", waited, stuck));
    end
    repeat (10) @(negedge clk);
  endtask

  task automatic set_banks(input int commands, input int beats, input int shortest, input int longest);
    for (int bank = 0; bank < BANKS; bank++) begin
      command_rate[bank] = commands;
      beat_rate[bank] = beats;
    end
    latency_min = shortest;
    latency_max = longest;
  endtask

  // Queue a request, with the guard the current mark gives each of its rows.
  function automatic void plan_request(input int requester, input window_req_t request);
    plan_t plan;
    plan.request = request;
    plan.known = 1'b1;
    plan.frozen = 1'b0;
    plan.guard = '0;
    for (int row = 0; row < int'(request.rows); row++)
      plan.guard[row] = guarded(int'(request.buffer), int'(request.picture), int'(request.win_y) + row);
    push_plan(requester, plan);
  endfunction

  // Queue a request whose data are taken when it is accepted, for reads racing a write.
  function automatic void plan_frozen(input int requester, input window_req_t request);
    plan_request(requester, request);
    plan_slots[requester][(plan_head[requester] + plan_count[requester] - 1) % PLAN_SLOTS].frozen = 1'b1;
  endfunction

  function automatic window_req_t window(input int buffer, input int picture, input int word, input int line,
                                         input int words, input int rows);
    window_req_t request;
    request.buffer = 1'(buffer);
    request.picture = 3'(picture);
    request.win_x_word = 9'(word);
    request.win_y = 11'(line);
    request.words = 9'(words);
    request.rows = 5'(rows);
    return request;
  endfunction

  // A lane reads a top, L1 or lower-rung window, the coarse reader a whole L2 line.
  function automatic window_req_t random_window(input int requester, input int buffer);
    int picture, words, rows;
    if (requester == COARSE) begin
      picture = 2;
      words = words_per_line(2);
      rows = 1;
    end else begin
      int choice = $urandom_range(4);
      picture = choice < 2 ? choice : choice + 1;
      words = picture == 1 ? 5 : 7;
      rows = picture == 1 ? 16 : 24;
    end
    return window(buffer, picture, $urandom_range(words_per_line(picture) - words),
                  $urandom_range(picture_height(picture) - rows), words, rows);
  endfunction

  // Plant a parity error on one word of the window now and then.
  function automatic void plant_parity(input window_req_t request);
    int line = int'(request.win_y) + $urandom_range(int'(request.rows) - 1);
    int word = int'(request.win_x_word) + $urandom_range(int'(request.words) - 1);
    parity_marks[bank_key(line % 3, word_address(int'(request.buffer), int'(request.picture), line, word))] = 1'b1;
  endfunction

  function automatic void plan_random(input int requester, input int count, input int buffer, input int parity_percent);
    for (int i = 0; i < count; i++) begin
      window_req_t request = random_window(requester, buffer);
      if ($urandom_range(99) < parity_percent) plant_parity(request);
      plan_request(requester, request);
    end
  endfunction

  // Queue whole lines of a picture in bursts of at most 16 words, left to right.
  function automatic void plan_lines(input int writer, input int picture, input int first, input int last);
    for (int line = first; line <= last; line++)
      for (int word = 0; word < words_per_line(picture); word += 16) begin
        write_req_t request;
        request.picture = 3'(picture);
        request.y = 11'(line);
        request.x_word = 9'(word);
        request.words = 5'(words_per_line(picture) - word > 16 ? 16 : words_per_line(picture) - word);
        push_write(writer, request);
      end
  endfunction

  // Queue one write burst of a line.
  function automatic void plan_burst(input int writer, input int picture, input int line, input int word,
                                     input int words);
    write_req_t request;
    request.picture = 3'(picture);
    request.y = 11'(line);
    request.x_word = 9'(word);
    request.words = 5'(words);
    push_write(writer, request);
  endfunction

  function automatic int writer_of(input int picture);
    return picture == 0 ? 0 : picture <= 2 ? 1 : 2;
  endfunction

  // A frame start with a swap: the writers start again at line 0 of the other buffer.
  task automatic swap_buffers();
    @(negedge clk);
    wr_buf = !wr_buf;
    foreach (mark[picture]) mark[picture] = 0;
    repeat (4) @(negedge clk);
  endtask

  // An SRAM reset as the scheduler sees it: the bank ports close, the epoch moves, every read
  // still in a bank turns into abort beats of the old epoch, and the ports reopen.
  task automatic sram_reset(input int closed_cycles);
    @(negedge clk);
    foreach (bank_open[bank]) bank_open[bank] = 1'b0;
    repeat (2) @(negedge clk);
    epoch_count++;
    epoch_changed_at = cycle;
    sram_epoch = 2'(epoch_count);
    abort_bank_reads();
    $display("sched: %s: epoch %0d at cycle %0d", case_name, epoch_count % 4, cycle);
    repeat (closed_cycles) @(negedge clk);
    foreach (bank_open[bank]) bank_open[bank] = 1'b1;
  endtask

  function automatic int guarded_rows(input int requester);
    int rows = 0;
    for (int row = 0; row < MAX_ROWS; row++) rows += int'(plan_slots[requester][(plan_head[requester] + plan_count[requester] - 1) % PLAN_SLOTS].guard[row]);
    return rows;
  endfunction

  // Turn every read still in a bank into abort beats of the old epoch, as the controller
  // does when the SRAM domain is reset.
  function automatic void abort_bank_reads();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int position = 0; position < return_count[bank]; position++) begin
        int index = return_index(bank, position);
        return_slots[bank][index].no_data = 1'b1;
        return_slots[bank][index].perr = 1'b0;
        return_slots[bank][index].data = '0;
      end
      while (bank_count[bank] > 0) begin
        bank_command_t command = bank_slots[bank][bank_head[bank]];
        pop_command(bank);
        if (!command.write)
          for (int k = 0; k < (int'(command.len) + 1) / 2; k++)
            push_return(bank, '{ready_at: cycle + 4 + k, tag: command.tag, beat: 4'(k),
                                last: k == (int'(command.len) + 1) / 2 - 1, data: '0, perr: 1'b0, no_data: 1'b1});
      end
      bank_busy[bank] = 0;
    end
  endfunction

  // cases
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    foreach (mark[picture]) mark[picture] = 0;
    foreach (bank_open[bank]) begin
      bank_head[bank] = 0;
      bank_count[bank] = 0;
      expected_head[bank] = 0;
      expected_count[bank] = 0;
      return_head[bank] = 0;
      return_count[bank] = 0;
      bank_open[bank] = 1'b1;
      hold_commands[bank] = 1'b0;
      hold_returns[bank] = 1'b0;
      bank_busy[bank] = 0;
    end
    foreach (busy[requester]) begin
      plan_head[requester] = 0;
      plan_count[requester] = 0;
      busy[requester] = 1'b0;
      pause[requester] = 0;
    end
    foreach (withhold[writer]) begin
      write_head[writer] = 0;
      write_count[writer] = 0;
      withhold[writer] = 1'b0;
      beats_to_send[writer] = 0;
      beat_sent[writer] = 0;
    end
    set_banks(100, 100, 4, 20);
    $display("sched: picture size %0dx%0d", TOP_W, TOP_H);
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // every requester at once against stalling banks, reads of the reference buffer
    begin_case("all_requesters");
    set_banks(70, 70, 4, 20);
    for (int requester = 0; requester < READERS; requester++) plan_random(requester, 30, 1, 10);
    for (int picture = 0; picture < 6; picture++) plan_lines(writer_of(picture), picture, 0, 20);
    wait_idle();
    end_case($sformatf("%0d read and %0d write bursts, %0d beats with a parity error", read_commands, write_commands,
                       parity_beats));

    // writers first, top before pyramid before rung, while every reader presses
    begin_case("writer_priority");
    set_banks(100, 100, 4, 8);
    priority_check = 1'b1;
    for (int requester = 0; requester < READERS; requester++) plan_random(requester, 40, 1, 0);
    for (int picture = 0; picture < 6; picture++) plan_lines(writer_of(picture), picture, 21, 60);
    wait_idle();
    priority_check = 1'b0;
    if (longest_write_wait[0] > TOP_WRITER_LIMIT)
      fail($sformatf("the top writer waited %0d cycles", longest_write_wait[0]));
    end_case($sformatf("longest writer waits %0d, %0d and %0d cycles", longest_write_wait[0], longest_write_wait[1],
                       longest_write_wait[2]));

    // the coarse reader ahead of the lanes
    begin_case("coarse_priority");
    set_banks(100, 100, 4, 12);
    plan_random(COARSE, 60, 1, 0);
    for (int lane = 0; lane < LANES; lane++) plan_random(lane, 60, 1, 0);
    wait_idle();
    if (most_lane_bursts_during_coarse > COARSE_RIVAL_LIMIT)
      fail($sformatf("%0d lane bursts reached the coarse reader's bank while it waited", most_lane_bursts_during_coarse));
    end_case($sformatf("at most %0d lane bursts on the coarse reader's bank while it waited", most_lane_bursts_during_coarse));

    // Ten lanes saturate the banks. Round-robin must keep every lane moving at about the
    // same pace, and no request may take far longer than the average.
    begin_case("lane_fairness");
    set_banks(70, 100, 4, 12);
    for (int lane = 0; lane < LANES; lane++) plan_random(lane, 60, 1, 0);
    repeat (FAIRNESS_WINDOW) @(negedge clk);
    begin
      automatic int fewest = requests_done[0];
      automatic int most = requests_done[0];
      automatic longint total_cycles = 0;
      automatic int total_requests = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (requests_done[lane] < fewest) fewest = requests_done[lane];
        if (requests_done[lane] > most) most = requests_done[lane];
        total_cycles += request_cycles[lane];
        total_requests += requests_done[lane];
      end
      if (4 * fewest < 3 * most) fail($sformatf("lanes finished between %0d and %0d requests in the same time", fewest, most));
      wait_idle();
      total_cycles = 0;
      total_requests = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        total_cycles += request_cycles[lane];
        total_requests += requests_done[lane];
      end
      if (longest_lane_request * total_requests > 3 * total_cycles)
        fail($sformatf("a lane request took %0d cycles, the average %0d", longest_lane_request, total_cycles / total_requests));
      end_case($sformatf("%0d to %0d requests a lane in %0d cycles, longest %0d cycles, average %0d", fewest, most,
                         FAIRNESS_WINDOW, longest_lane_request, total_cycles / total_requests));
    end

    // SRAM reset with reads in the banks and returns held: every outstanding beat completes
    // once without data, the late aborts of the old epoch change nothing, and the next
    // requests read normally.
    begin_case("epoch_outstanding");
    set_banks(100, 100, 10, 30);
    for (int round = 0; round < 3; round++) begin
      foreach (hold_returns[bank]) hold_returns[bank] = round == 0;
      for (int requester = 0; requester < READERS; requester += 2) plan_random(requester, 1, 1 - int'(wr_buf), 0);
      repeat (round == 2 ? 100 : 60) @(negedge clk);
      foreach (hold_returns[bank]) hold_returns[bank] = round != 2;
      repeat (40) @(negedge clk);
      sram_reset(30);
      repeat (20) @(negedge clk);
      foreach (hold_returns[bank]) hold_returns[bank] = 1'b0;
      wait_idle();
      for (int requester = 1; requester < READERS; requester += 2) plan_random(requester, 2, 1 - int'(wr_buf), 0);
      wait_idle();
    end
    end_case($sformatf("%0d beats completed without data", error_beats));

    // SRAM reset while a request still has rows waiting for a bank that does not take
    // commands: those rows complete without data and never reach the bank.
    begin_case("epoch_unissued");
    set_banks(100, 100, 4, 8);
    hold_commands[1] = 1'b1;
    plan_request(0, window(1 - int'(wr_buf), 0, 10, 30, 7, 24));
    plan_request(1, window(1 - int'(wr_buf), 3, 10, 31, 7, 24));
    repeat (200) @(negedge clk);
    sram_reset(20);
    hold_commands[1] = 1'b0;
    wait_idle();

    // Fail on any such row here, because the line it reads may have lost its write in the reset.
    if (late_rows > 0) fail($sformatf("%0d rows of requests taken before the epoch change were sent after it", late_rows));
    plan_random(0, 3, 1 - int'(wr_buf), 0);
    wait_idle();
    end_case($sformatf("%0d beats completed without data", error_beats));

    // Five resets in mid-traffic, so the two-bit epoch in the tag wraps.
    begin_case("epoch_wrap");
    set_banks(80, 80, 4, 20);
    for (int round = 0; round < 5; round++) begin
      for (int requester = 0; requester < READERS; requester++) plan_random(requester, 4, 1 - int'(wr_buf), 5);
      repeat ($urandom_range(100, 400)) @(negedge clk);
      sram_reset($urandom_range(5, 40));
      wait_idle();
    end
    end_case($sformatf("epoch at %0d, %0d beats completed without data", epoch_count % 4, error_beats));

    // Reads of the write buffer just below and above the writer's mark, and the same lines
    // of the other buffer, for every picture.
    begin_case("row_guard");
    set_banks(80, 80, 4, 12);
    begin
      automatic int guarded_total = 0;
      for (int picture = 0; picture < 6; picture++) begin
        automatic int written = picture_height(picture) / 2 < 30 ? picture_height(picture) / 2 : 30;
        automatic int buffer;
        swap_buffers();
        buffer = int'(wr_buf);
        plan_lines(writer_of(picture), picture, 0, written - 1);
        wait_idle();
        if (picture == 2) begin
          for (int line = written - 2; line <= written + 1; line++) begin
            plan_request(COARSE, window(buffer, 2, 0, line, words_per_line(2), 1));
            guarded_total += guarded_rows(COARSE);
          end
          plan_request(COARSE, window(1 - buffer, 2, 0, written - 2, words_per_line(2), 1));
        end else begin
          automatic int rows = picture == 1 ? 16 : 24;
          automatic int words = picture == 1 ? 5 : 7;
          plan_request(0, window(buffer, picture, 3, written - rows / 2, words, rows));
          guarded_total += guarded_rows(0);
          plan_request(1, window(1 - buffer, picture, 3, written - rows / 2, words, rows));
        end
        wait_idle();
      end
      end_case($sformatf("%0d rows below the mark answered without data, none sent", guarded_total));
    end

    // A picture written to its last line keeps its mark at the height until the next frame
    // start. After the swap the same buffer is the reference and reads normally, and so does
    // the new write buffer before its first line.
    begin_case("guard_after_last_line");
    foreach (parity_marks[key]) parity_marks.delete(key);
    for (int choice = 0; choice < 2; choice++) begin
      automatic int picture = choice == 0 ? 2 : 5;
      automatic int height = picture_height(picture);
      automatic int reader = picture == 2 ? COARSE : 0;
      automatic int words = picture == 2 ? words_per_line(2) : 7;
      automatic int rows = picture == 2 ? 1 : 24;
      automatic int buffer;
      swap_buffers();
      buffer = int'(wr_buf);
      plan_lines(writer_of(picture), picture, 0, height - 1);
      wait_idle();
      plan_request(reader, window(buffer, picture, 0, height / 2, words, rows));
      plan_request(reader, window(buffer, picture, 0, height - rows, words, rows));
      wait_idle();
      swap_buffers();
      plan_request(reader, window(buffer, picture, 0, height / 2, words, rows));
      plan_request(reader, window(1 - buffer, picture, 0, 0, words, rows));
      wait_idle();
    end
    end_case("rows of a finished picture without data until the swap, valid after it");

    // A read granted while the first write burst of its line still waits for the data bus is
    // ahead of that write, so it returns the old line.
    begin_case("guard_before_write_grant");
    begin
      automatic int line = 30;
      automatic int buffer;
      swap_buffers();
      buffer = int'(wr_buf);
      plan_lines(1, 1, 0, line - 1);
      wait_idle();
      withhold[0] = 1'b1;
      plan_lines(0, 0, 0, 0);
      while (beats_to_send[0] == 0) @(negedge clk);
      plan_lines(1, 1, line, line);
      repeat (20) @(negedge clk);
      if (!wrq_valid[1]) fail("the pyramid writer's line was taken while the data bus was held");
      plan_frozen(0, window(buffer, 1, 0, line - 4, 5, 16));
      repeat (300) @(negedge clk);
      withhold[0] = 1'b0;
      wait_idle();
    end
    end_case("four rows below the mark without data, the line not yet written read as before");

    // The write bus is registered and the room flag twice, so two more beats can land after the
    // queue and the bus register reach 14. Bank 0 takes no command, and its write stage holds
    // two beats. Bursts of 8 and 7 beats leave 13 in its data queue, so the next burst of 8
    // must fill the queue to the 16 beats and no further, with the bus then held by the flag.
    // Every beat must reach the bank unchanged.
    begin_case("data_queue_full");
    set_banks(100, 100, 4, 8);
    hold_commands[0] = 1'b1;
    data_peak = 0;
    bus_held = 0;
    watch_data = 1'b1;
    plan_burst(0, 0, 60, 0, 16);
    plan_burst(0, 0, 60, 16, 14);
    plan_burst(0, 0, 60, 30, 16);
    plan_burst(0, 0, 60, 46, 2);
    for (int line = 63; line <= 66; line += 3) plan_lines(0, 0, line, line);
    repeat (400) @(negedge clk);
    hold_commands[0] = 1'b0;
    wait_idle();
    watch_data = 1'b0;
    if (data_peak > DATA_QUEUE) fail($sformatf("a data queue held %0d beats", data_peak));
    if (data_peak < DATA_QUEUE) fail($sformatf("the data queue of bank 0 never filled, %0d beats at most", data_peak));
    if (bus_held == 0) fail("the room flag never held the write bus");
    end_case($sformatf("data queue at most %0d beats, bus held by the room flag for %0d cycles", data_peak, bus_held));

    // An SRAM reset while bank 0 takes no command and its data queue is full. The port drops
    // the queued writes of the old epoch and throws their beats away, also those still on the
    // bus, and the writes granted after the reset reach the bank with their own data.
    begin_case("flush_drops_writes");
    set_banks(100, 100, 4, 8);
    dropped_writes = 0;
    hold_commands[0] = 1'b1;
    for (int line = 60; line <= 66; line += 3) plan_lines(0, 0, line, line);
    repeat (200) @(negedge clk);
    sram_reset(20);
    hold_commands[0] = 1'b0;
    for (int line = 69; line <= 75; line += 3) plan_lines(0, 0, line, line);
    wait_idle();
    if (dropped_writes == 0) fail("no write was dropped by the flush");
    end_case($sformatf("%0d writes dropped by the flush, %0d written", dropped_writes, write_commands));

    $display("sched: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(100_000_000);
    $fatal(1, "sched: time-out");
  end

endmodule
