// Lane unit testbench

module tb_lane;
  import me_pkg::*;

  parameter logic [7:0] VARIANT = 8'h0A;

  localparam int MAX_JOBS = 1024;
  localparam int JOB_COLUMNS = 21;
  localparam int EXPECT_COLUMNS = 16;
  localparam int WINDOW_ROWS = 24;
  localparam int ROW_BEATS = 4;
  localparam int MAX_GROUPS = 32;
  localparam int FULL_CYCLES = 692;
  localparam int MID_CYCLES = 168;
  localparam int STALL_LIMIT = 20_000;

  // job table columns
  localparam int JOB_GROUP = 0, JOB_MODE = 1, JOB_STEP = 2, JOB_RUNG = 3, JOB_BCOL = 4, JOB_BROW = 5;
  localparam int JOB_CC_X = 6, JOB_CC_Y = 7, JOB_C_X = 8, JOB_C_Y = 9, JOB_WORD = 10, JOB_SHIFT = 11, JOB_WIN_Y = 12;
  localparam int JOB_FRAME = 13, JOB_REF_BUF = 14, JOB_ERRORS = 15;

  // job modes
  localparam int RANDOM = 0, TIMED = 1, TIMED_FROM_IDLE = 2;

  // expected table columns
  localparam int EXPECT_VX = 0, EXPECT_VY = 1, EXPECT_SAD = 2, EXPECT_ERR = 3, EXPECT_QVX = 4, EXPECT_QVY = 8, EXPECT_QSAD = 12;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic         job_valid = 1'b0;
  logic         job_ready;
  lane_job_t    job = '0;
  logic         cur_valid = 1'b0;
  logic [3:0]   cur_row = '0;
  logic [127:0] cur_data = '0;
  logic         wreq_valid;
  logic         wreq_ready = 1'b0;
  window_req_t  wreq;
  logic         wret_valid = 1'b0;
  logic [4:0]   wret_row = '0;
  logic [5:0]   wret_beat = '0;
  logic [63:0]  wret_data = '0;
  logic [1:0]   wret_err = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  lane_result_t res;

  me_lane #(.VARIANT(VARIANT)) dut (.*);

  // case tables
  logic [31:0]  job_table [MAX_JOBS * JOB_COLUMNS];
  logic [31:0]  expect_table [MAX_JOBS * EXPECT_COLUMNS];
  logic [127:0] current_table [MAX_JOBS * 16];
  logic [63:0]  window_table [MAX_JOBS * WINDOW_ROWS * ROW_BEATS];
  string        group_names [MAX_GROUPS];
  int           group_count = 0;
  int           job_count = 0;
  string        variant_name;

  function automatic int field(int index, int column);
    return int'(job_table[index * JOB_COLUMNS + column]);
  endfunction

  function automatic int expected(int index, int column);
    return int'(expect_table[index * EXPECT_COLUMNS + column]);
  endfunction

  function automatic bit is_mid(int index);
    return field(index, JOB_STEP) == int'(STEP_MID);
  endfunction

  function automatic int job_cycles(int index);
    return is_mid(index) ? MID_CYCLES : FULL_CYCLES;
  endfunction

  function automatic lane_job_t make_job(int index);
    lane_job_t value;
    value.step       = 2'(field(index, JOB_STEP));
    value.rung       = 2'(field(index, JOB_RUNG));
    value.bcol       = 7'(field(index, JOB_BCOL));
    value.brow       = 7'(field(index, JOB_BROW));
    value.cc_x       = 10'(field(index, JOB_CC_X));
    value.cc_y       = 10'(field(index, JOB_CC_Y));
    value.c_x        = 10'(field(index, JOB_C_X));
    value.c_y        = 10'(field(index, JOB_C_Y));
    value.win_x_word = 9'(field(index, JOB_WORD));
    value.win_shift  = 2'(field(index, JOB_SHIFT));
    value.win_y      = 11'(field(index, JOB_WIN_Y));
    value.frame      = 16'(field(index, JOB_FRAME));
    value.ref_buf    = 1'(field(index, JOB_REF_BUF));
    return value;
  endfunction

  // cycle stamps and counts
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  longint accepted_at [MAX_JOBS];
  longint current_done_at [MAX_JOBS];
  longint window_done_at [MAX_JOBS];
  longint presented_at [MAX_JOBS];
  longint stalls_at_accept [MAX_JOBS];
  longint stalls_at_present [MAX_JOBS];
  longint stall_count = 0;
  int     accepted_count = 0;
  int     presented_count = 0;
  int     transferred_count = 0;
  int     request_count = 0;
  int     group_failures [MAX_GROUPS];
  int     group_jobs [MAX_GROUPS];
  int     timing_failures = 0;
  int     protocol_failures = 0;
  bit     timed_phase = 1'b0;

  // load the cases
  initial begin
    string folder, line;
    int handle;
    if (!$value$plusargs("cases=%s", folder)) $fatal(1, "lane: no +cases=<folder> given");
    variant_name = (VARIANT == 8'h0B) ? "B" : "A";

    handle = $fopen({folder, "/groups.txt"}, "r");
    if (handle == 0) $fatal(1, "lane: cannot open %s/groups.txt", folder);
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      group_names[group_count++] = line.substr(0, line.len() - 2);
    end
    $fclose(handle);

    foreach (job_table[index]) job_table[index] = '1;
    $readmemh({folder, "/jobs.hex"}, job_table);
    $readmemh({folder, "/expect.hex"}, expect_table);
    $readmemh({folder, "/current.hex"}, current_table);
    $readmemh({folder, "/window.hex"}, window_table);
    while (job_count < MAX_JOBS && job_table[job_count * JOB_COLUMNS] != '1) job_count++;
    if (job_count == 0 || group_count == 0) $fatal(1, "lane: no cases found in %s", folder);
    foreach (group_failures[index]) begin
      group_failures[index] = 0;
      group_jobs[index] = 0;
    end
    for (int index = 0; index < job_count; index++) group_jobs[field(index, JOB_GROUP)]++;
    $display("lane %s: %0d jobs in %0d groups from %s", variant_name, job_count, group_count, folder);
  end

  // seed and release the reset
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    rst <= 1'b0;
  end

  // Every check and every driver sits in one clocked block, so that all of them sample the
  // lane's outputs before the edge. A process resumed by the edge would see them after it.
  typedef enum {DRIVE_WAIT, DRIVE_OFFER, DRIVE_ROWS} drive_state_t;

  drive_state_t drive_state = DRIVE_WAIT;
  int drive_index = 0;
  int drive_delay = 3;
  int drive_row = 0;
  bit presenting = 1'b0;
  bit serving = 1'b0;
  int serve_index = 0;
  int serve_rows, serve_beats, serve_left, serve_delay;
  int next_beat [WINDOW_ROWS];

  always @(posedge clk) begin
    if (!rst) begin
      res_ready <= timed_phase ? 1'b1 : ($urandom_range(3) != 0);
      wreq_ready <= timed_phase ? 1'b1 : ($urandom_range(3) != 0);
      wret_valid <= 1'b0;
      wret_data <= 'x;
      wret_err <= '0;

      // take and compare results
      if (res_valid && !presenting) begin
        presented_at[presented_count] = cycle;
        stalls_at_present[presented_count] = stall_count;
        presented_count++;
        presenting = 1'b1;
      end
      if (res_valid && res_ready) begin
        check_result(transferred_count);
        transferred_count++;
        presenting = 1'b0;
      end

      // stamp job acceptance
      if (res_valid && !res_ready) stall_count++;
      if (job_valid && job_ready) begin
        accepted_at[accepted_count] = cycle;
        stalls_at_accept[accepted_count] = stall_count;
        accepted_count++;
      end

      // offer jobs, send current rows
      cur_valid <= 1'b0;
      case (drive_state)
        DRIVE_WAIT: begin
          if (drive_delay > 0) begin
            drive_delay--;
          end else if (drive_index < job_count) begin
            if (field(drive_index, JOB_MODE) != TIMED_FROM_IDLE || (presented_count == drive_index && transferred_count == drive_index))
            begin
              if (field(drive_index, JOB_MODE) == TIMED_FROM_IDLE) begin
                timed_phase = 1'b1;
                $display("lane %s: timed back-to-back jobs from job %0d", variant_name, drive_index);
              end
              job_valid <= 1'b1;
              job <= make_job(drive_index);
              drive_state = DRIVE_OFFER;
            end
          end
        end
        DRIVE_OFFER: begin
          if (job_valid && job_ready) begin
            job_valid <= 1'b0;
            job <= '0;
            drive_row = 0;
            drive_delay = timed_phase ? 0 : $urandom_range(3);
            drive_state = DRIVE_ROWS;
            if (drive_delay == 0) send_row();
          end
        end
        DRIVE_ROWS: begin
          if (drive_delay > 0) drive_delay--;
          else send_row();
        end
      endcase

      // serve window requests
      if (wreq_valid && wreq_ready) begin
        if (serving) begin
          $display("lane %s: ERROR window request %0d issued while request %0d is still outstanding",
                   variant_name, request_count, serve_index);
          protocol_failures++;
        end else if (request_count >= accepted_count) begin
          $display("lane %s: ERROR window request %0d before its job was accepted", variant_name, request_count);
          protocol_failures++;
        end else begin
          check_request(request_count);
          serving = 1'b1;
          serve_index = request_count;
          serve_rows = is_mid(serve_index) ? 16 : 24;
          serve_beats = is_mid(serve_index) ? 3 : 4;
          serve_left = serve_rows * serve_beats;
          serve_delay = field(serve_index, JOB_MODE) != RANDOM ? 1 : $urandom_range(12);
          foreach (next_beat[row]) next_beat[row] = 0;
        end
        request_count++;
      end else if (serving && serve_delay > 0) begin
        serve_delay--;
      end else if (serving) begin
        send_beat();
      end
    end
  end

  // send one current row
  task automatic send_row();
    cur_valid <= 1'b1;
    cur_row <= 4'(drive_row);
    cur_data <= current_table[drive_index * 16 + drive_row];
    drive_row++;
    if (drive_row == (is_mid(drive_index) ? 8 : 16)) begin
      current_done_at[drive_index] = cycle + 1;
      drive_index++;
      drive_state = DRIVE_WAIT;
      drive_delay = 0;
      if (drive_index < job_count && field(drive_index, JOB_MODE) == RANDOM) begin
        timed_phase = 1'b0;
        drive_delay = $urandom_range(3) == 0 ? $urandom_range(40) : 0;
      end
    end
  endtask

  function automatic void check_request(int index);
    window_req_t want;
    want.buffer     = 1'(field(index, JOB_REF_BUF));
    want.picture    = field(index, JOB_STEP) == int'(STEP_MID) ? PIC_L1 :
                      field(index, JOB_STEP) == int'(STEP_FULL) ? PIC_TOP : 3'(2 + field(index, JOB_RUNG));
    want.win_x_word = 9'(field(index, JOB_WORD));
    want.win_y      = 11'(field(index, JOB_WIN_Y));
    want.words      = is_mid(index) ? 9'd5 : 9'd7;
    want.rows       = is_mid(index) ? 5'd16 : 5'd24;
    if (wreq !== want) begin
      $display("lane %s: ERROR window request %0d is buffer %0d picture %0d word %0d line %0d words %0d rows %0d",
               variant_name, index, wreq.buffer, wreq.picture, wreq.win_x_word, wreq.win_y, wreq.words, wreq.rows);
      $display("  expected buffer %0d picture %0d word %0d line %0d words %0d rows %0d",
               want.buffer, want.picture, want.win_x_word, want.win_y, want.words, want.rows);
      group_failures[field(index, JOB_GROUP)]++;
    end
  endfunction

  // send one beat of a random row
  task automatic send_beat();
    int row;
    logic [1:0] error = '0;
    do row = $urandom_range(serve_rows - 1); while (next_beat[row] == serve_beats);
    for (int slot = 0; slot < 2; slot++) begin
      int base = JOB_ERRORS + 3 * slot;
      if (field(serve_index, base + 2) != 0 && field(serve_index, base) == row &&
          field(serve_index, base + 1) == next_beat[row])
        error |= 2'(field(serve_index, base + 2));
    end
    wret_valid <= 1'b1;
    wret_row <= 5'(row);
    wret_beat <= 6'(next_beat[row]);
    wret_data <= window_table[(serve_index * WINDOW_ROWS + row) * ROW_BEATS + next_beat[row]];
    wret_err <= error;
    next_beat[row]++;
    serve_left--;
    if (serve_left == 0) begin
      serving = 1'b0;
      window_done_at[serve_index] = cycle + 1;
    end else if (field(serve_index, JOB_MODE) == RANDOM && $urandom_range(4) == 0) begin
      serve_delay = $urandom_range(6);
    end
  endtask

  task automatic check_result(int index);
    lane_result_t want = '0;
    bit no_data, quadrants;
    int group;
    if (index >= job_count) begin
      $display("lane %s: ERROR result %0d with no job left", variant_name, index);
      protocol_failures++;
      return;
    end
    group = field(index, JOB_GROUP);
    no_data = expected(index, EXPECT_ERR) >= 2;
    quadrants = VARIANT == 8'h0B && !is_mid(index);
    want.step  = 2'(field(index, JOB_STEP));
    want.rung  = 2'(field(index, JOB_RUNG));
    want.bcol  = 7'(field(index, JOB_BCOL));
    want.brow  = 7'(field(index, JOB_BROW));
    want.frame = 16'(field(index, JOB_FRAME));
    want.vx    = 10'(expected(index, EXPECT_VX));
    want.vy    = 10'(expected(index, EXPECT_VY));
    want.sad   = 16'(expected(index, EXPECT_SAD));
    want.err   = 2'(expected(index, EXPECT_ERR));
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      want.qvx[quadrant]  = quadrants ? 10'(expected(index, EXPECT_QVX + quadrant)) : '0;
      want.qvy[quadrant]  = quadrants ? 10'(expected(index, EXPECT_QVY + quadrant)) : '0;
      want.qsad[quadrant] = quadrants ? 14'(expected(index, EXPECT_QSAD + quadrant)) : '0;
    end

    // Mean and activity are not compared by this testbench.
    want.mean = res.mean;
    want.activity = res.activity;

    // A beat without data leaves only the identity and err defined.
    if (no_data) begin
      want.vx = res.vx;
      want.vy = res.vy;
      want.sad = res.sad;
      want.qvx = res.qvx;
      want.qvy = res.qvy;
      want.qsad = res.qsad;
    end
    if (res !== want) begin
      group_failures[group]++;
      $display("lane %s: MISMATCH job %0d (%s, step %0d, block %0d,%0d)", variant_name, index,
               group_names[group], want.step, want.bcol, want.brow);
      $display("  got      step %0d rung %0d block %0d,%0d frame %h v %0d,%0d sad %0d err %b q %p %p %p",
               res.step, res.rung, res.bcol, res.brow, res.frame, res.vx, res.vy, res.sad, res.err,
               res.qvx, res.qvy, res.qsad);
      $display("  expected step %0d rung %0d block %0d,%0d frame %h v %0d,%0d sad %0d err %b q %p %p %p",
               want.step, want.rung, want.bcol, want.brow, want.frame, want.vx, want.vy, want.sad, want.err,
               want.qvx, want.qvy, want.qsad);
    end
  endtask

  // measure cycles per job
  longint idle_latency [2] = '{-1, -1};
  longint fastest [2] = '{-1, -1};
  longint slowest [2] = '{-1, -1};
  string  type_name [2] = '{"16x16", "mid"};

  task automatic check_timing();
    for (int index = 0; index < job_count; index++) begin
      int kind = is_mid(index) ? 1 : 0;
      longint start, taken;
      if (field(index, JOB_MODE) == RANDOM) continue;
      if (field(index, JOB_MODE) == TIMED_FROM_IDLE) begin
        start = window_done_at[index] > current_done_at[index] ? window_done_at[index] : current_done_at[index];
        idle_latency[kind] = presented_at[index] - start;
        $display("lane %s: %s job %0d from an idle lane, result %0d cycles after its last window beat",
                 variant_name, type_name[kind], index, idle_latency[kind]);
        continue;
      end
      taken = presented_at[index] - presented_at[index - 1];
      if (window_done_at[index] > presented_at[index - 1]) begin
        $display("lane %s: ERROR job %0d window complete at cycle %0d, after the previous result at %0d",
                 variant_name, index, window_done_at[index], presented_at[index - 1]);
        timing_failures++;
      end else if (taken > job_cycles(index)) begin
        $display("lane %s: ERROR %s job %0d took %0d cycles back to back, more than %0d",
                 variant_name, type_name[kind], index, taken, job_cycles(index));
        timing_failures++;
      end
      if (fastest[kind] < 0 || taken < fastest[kind]) fastest[kind] = taken;
      if (slowest[kind] < 0 || taken > slowest[kind]) slowest[kind] = taken;
    end

    for (int kind = 0; kind < 2; kind++) begin
      if (slowest[kind] < 0 || idle_latency[kind] < 0) begin
        $display("lane %s: ERROR no back-to-back measurement of %s jobs", variant_name, type_name[kind]);
        timing_failures++;
      end else begin
        $display("lane %s: %s jobs back to back every %0d to %0d cycles (specification %0d)", variant_name,
                 type_name[kind], fastest[kind], slowest[kind], kind == 1 ? MID_CYCLES : FULL_CYCLES);
      end
    end
  endtask

  // A job's buffer is free once its last candidate has been read, which is at the latest the
  // pipeline drain (idle latency less the job time) before its result shows. Acceptances are
  // judged only where no result stall could have held a finished result back.
  task automatic check_buffers();
    int judged = 0;
    for (int index = 2; index < job_count; index++) begin
      int kind = is_mid(index - 2) ? 1 : 0;
      longint drain = idle_latency[kind] - fastest[kind];
      longint early = presented_at[index - 2] - accepted_at[index];
      if (early <= 0 || stalls_at_present[index - 2] != stalls_at_accept[index]) continue;
      judged++;
      if (slowest[kind] < 0 || idle_latency[kind] < 0) begin
        $display("lane %s: ERROR job %0d accepted %0d cycles before the result of job %0d, with no drain measured",
                 variant_name, index, early, index - 2);
        protocol_failures++;
      end else if (early > drain) begin
        $display("lane %s: ERROR job %0d accepted %0d cycles before the result of job %0d (drain %0d), so both window buffers were busy",
                 variant_name, index, early, index - 2, drain);
        protocol_failures++;
      end
    end
    $display("lane %s: %0d acceptances with two jobs in the lane judged against the buffer rule", variant_name, judged);
  endtask

  // wait for the results, give verdicts
  initial begin
    int failed = 0, reported = 0;
    longint progress_at = 0;
    @(negedge rst);

    // stop on the last result or a stall
    while (transferred_count < job_count && cycle - progress_at < STALL_LIMIT) begin
      @(posedge clk);
      if (accepted_count + request_count + transferred_count != reported) begin
        reported = accepted_count + request_count + transferred_count;
        progress_at = cycle;
      end
      if (cycle % 20000 == 0)
        $display("lane %s: %0d of %0d results at cycle %0d", variant_name, transferred_count, job_count, cycle);
    end
    repeat (50) @(posedge clk);

    if (transferred_count < job_count) begin
      $display("lane %s: ERROR no progress by cycle %0d with %0d of %0d results (%0d accepted, %0d requests)",
               variant_name, cycle, transferred_count, job_count, accepted_count, request_count);
      protocol_failures++;
    end
    if (transferred_count > job_count || accepted_count != job_count || request_count != job_count) begin
      $display("lane %s: ERROR %0d jobs accepted, %0d window requests, %0d results for %0d jobs",
               variant_name, accepted_count, request_count, transferred_count, job_count);
      protocol_failures++;
    end
    check_timing();
    check_buffers();

    for (int group = 0; group < group_count; group++) begin
      if (group_failures[group] == 0 && transferred_count >= job_count) begin
        $display("lane %s: case %s passed (%0d jobs)", variant_name, group_names[group], group_jobs[group]);
      end else begin
        $display("lane %s: case %s FAILED (%0d of %0d jobs)", variant_name, group_names[group],
                 group_failures[group], group_jobs[group]);
        failed++;
      end
    end
    $display("lane %s: case timing %s", variant_name, timing_failures == 0 ? "passed" : "FAILED");
    $display("lane %s: case protocol %s", variant_name, protocol_failures == 0 ? "passed" : "FAILED");
    if (failed != 0 || timing_failures != 0 || protocol_failures != 0) $fatal(1, "lane %s: failed", variant_name);
    $finish;
  end

endmodule
