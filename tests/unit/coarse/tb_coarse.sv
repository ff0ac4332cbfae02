// Coarse unit testbench

module tb_coarse;
  import me_pkg::*;

  parameter int TOP_W = 192;
  parameter int TOP_H = 108;

  localparam int TOP_HP = (TOP_H + 15) / 16 * 16;
  localparam int COLUMNS = TOP_W / 16;
  localparam int L2_H = TOP_HP / 4;
  localparam int LINE_WORDS = TOP_W / 16;
  localparam int LINE_BEATS = (LINE_WORDS + 1) / 2;
  localparam int BLOCK_CYCLES = 169;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_BLOCKS = 2048;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_GROUPS = 32;
  localparam int FRAME_COLUMNS = 6;
  localparam int STALL_LIMIT = 100_000;

  // frame table columns
  localparam int FRAME_GROUP = 0, FRAME_MODE = 1, FRAME_NUMBER = 2, FRAME_REF_BUF = 3, FRAME_BLOCK_ROWS = 4, FRAME_STORED = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic           cur_valid = 1'b0;
  logic           cur_ready;
  logic [3:0]     cur_row = '0;
  logic [127:0]   cur_data = '0;
  logic [6:0]     cur_bcol = '0;
  logic [6:0]     cur_brow = '0;
  logic [15:0]    cur_frame = '0;
  logic           cur_ref_buf = 1'b0;
  logic           rreq_valid;
  logic           rreq_ready = 1'b0;
  window_req_t    rreq;
  logic           rret_valid = 1'b0;
  logic [4:0]     rret_row = '0;
  logic [5:0]     rret_beat = '0;
  logic [63:0]    rret_data = '0;
  logic [1:0]     rret_err = '0;
  logic           cv_valid;
  logic           cv_ready = 1'b0;
  coarse_result_t cv;

  me_coarse #(.TOP_W(TOP_W), .TOP_H(TOP_H)) dut (.*);

  // case tables
  logic [31:0]  frame_table [MAX_FRAMES * FRAME_COLUMNS];
  logic [127:0] current_table [MAX_BLOCKS * 16];
  logic [63:0]  reference_table [MAX_BEATS];
  logic [31:0]  expect_table [MAX_BLOCKS * 3];
  string        group_names [MAX_GROUPS];
  int           group_count = 0;
  int           frame_count = 0;
  int           block_count = 0;
  int           block_frame [MAX_BLOCKS];
  int           frame_first_block [MAX_FRAMES + 1];
  int           frame_first_beat [MAX_FRAMES];
  string        size_name;

  function automatic int field(int frame, int column);
    return int'(frame_table[frame * FRAME_COLUMNS + column]);
  endfunction

  function automatic int expected(int block, int column);
    return int'(expect_table[block * 3 + column]);
  endfunction

  function automatic bit timed(int block);
    return field(block_frame[block], FRAME_MODE) != 0;
  endfunction

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  longint block_done_at [MAX_BLOCKS];
  longint presented_at [MAX_BLOCKS];
  int     accepted_count = 0;
  int     presented_count = 0;
  int     transferred_count = 0;
  int     request_count = 0;
  int     group_failures [MAX_GROUPS];
  int     group_blocks [MAX_GROUPS];
  int     timing_failures = 0;
  int     protocol_failures = 0;
  bit     timed_phase = 1'b0;

  // load the cases
  initial begin
    string folder, line;
    int handle, beats, group;
    if (!$value$plusargs("cases=%s", folder)) $fatal(1, "coarse: no +cases=<folder> given");
    size_name = $sformatf("%0dx%0d", TOP_W, TOP_H);

    handle = $fopen({folder, "/groups.txt"}, "r");
    if (handle == 0) $fatal(1, "coarse: cannot open %s/groups.txt", folder);
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      group_names[group_count++] = line.substr(0, line.len() - 2);
    end
    $fclose(handle);

    foreach (frame_table[index]) frame_table[index] = '1;
    $readmemh({folder, "/frames.hex"}, frame_table);
    $readmemh({folder, "/current.hex"}, current_table);
    $readmemh({folder, "/reference.hex"}, reference_table);
    $readmemh({folder, "/expect.hex"}, expect_table);
    while (frame_count < MAX_FRAMES && frame_table[frame_count * FRAME_COLUMNS] != '1) frame_count++;
    if (frame_count == 0 || group_count == 0) $fatal(1, "coarse: no cases found in %s", folder);

    // index blocks and reference lines by frame
    foreach (group_failures[index]) begin
      group_failures[index] = 0;
      group_blocks[index] = 0;
    end
    beats = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      frame_first_block[frame] = block_count;
      frame_first_beat[frame] = beats;
      for (int block = 0; block < field(frame, FRAME_BLOCK_ROWS) * COLUMNS; block++) block_frame[block_count++] = frame;
      group = field(frame, FRAME_GROUP);
      group_blocks[group] += field(frame, FRAME_BLOCK_ROWS) * COLUMNS;
      beats += field(frame, FRAME_STORED) * LINE_BEATS;
    end
    frame_first_block[frame_count] = block_count;
    if (block_count > MAX_BLOCKS || beats > MAX_BEATS) $fatal(1, "coarse: cases exceed the tables");
    $display("coarse %s: %0d frames, %0d blocks in %0d groups from %s", size_name, frame_count, block_count,
             group_count, folder);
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
  // unit's outputs before the edge. A process resumed by the edge would see them after it.
  int drive_block = 0;
  int drive_row = 0;
  int drive_delay = 3;
  bit presenting = 1'b0;
  bit serving = 1'b0;
  int serve_frame, serve_line, serve_beat, serve_delay;
  longint stall_count = 0;

  always @(posedge clk) begin
    if (!rst) begin
      cv_ready <= timed_phase ? 1'b1 : ($urandom_range(3) != 0);
      rreq_ready <= timed_phase ? 1'b1 : ($urandom_range(3) != 0);
      rret_valid <= 1'b0;
      rret_data <= 'x;

      // take and compare results
      if (cv_valid && !presenting) begin
        if (presented_count < MAX_BLOCKS) presented_at[presented_count] = cycle;
        presented_count++;
        presenting = 1'b1;
      end
      if (cv_valid && cv_ready) begin
        check_result(transferred_count);
        transferred_count++;
        presenting = 1'b0;
      end
      if (cv_valid && !cv_ready) stall_count++;

      // send current block rows
      if (cur_valid && cur_ready) begin
        drive_row++;
        if (drive_row == 16) begin
          block_done_at[drive_block] = cycle;
          drive_block++;
          drive_row = 0;
          drive_delay = 0;
          if (drive_block < block_count && !timed(drive_block)) begin
            timed_phase = 1'b0;
            drive_delay = $urandom_range(3) == 0 ? $urandom_range(60) : 0;
          end
        end else if (!timed(drive_block) && $urandom_range(5) == 0) begin
          drive_delay = $urandom_range(4);
        end
      end
      cur_valid <= 1'b0;
      if (drive_block < block_count) begin
        if (drive_delay > 0) begin
          drive_delay--;
        end else if (drive_row != 0 || !timed(drive_block) || timed_phase) begin
          send_row();
        end else if (presented_count == drive_block && transferred_count == drive_block) begin
          timed_phase = 1'b1;
          $display("coarse %s: timed frame from block %0d", size_name, drive_block);
          send_row();
        end
      end

      // serve reference line requests
      if (rreq_valid && rreq_ready) begin
        if (serving) begin
          $display("coarse %s: ERROR line request %0d issued while request %0d is still outstanding", size_name,
                   request_count, request_count - 1);
          protocol_failures++;
        end else begin
          start_request();
        end
        request_count++;
      end else if (serving && serve_delay > 0) begin
        serve_delay--;
      end else if (serving) begin
        send_beat();
      end
    end
  end

  task automatic send_row();
    int frame = block_frame[drive_block];
    int index = drive_block - frame_first_block[frame];
    cur_valid <= 1'b1;
    cur_row <= 4'(drive_row);
    cur_data <= current_table[drive_block * 16 + drive_row];
    cur_bcol <= 7'(index % COLUMNS);
    cur_brow <= 7'(index / COLUMNS);
    cur_frame <= 16'(field(frame, FRAME_NUMBER));
    cur_ref_buf <= 1'(field(frame, FRAME_REF_BUF));
  endtask

  // A request reads the reference of the oldest frame still open that uses its buffer.
  task automatic start_request();
    int open = transferred_count < block_count ? block_frame[transferred_count] : frame_count - 1;
    serve_frame = -1;
    for (int frame = open; frame < frame_count; frame++) begin
      if (field(frame, FRAME_REF_BUF) == int'(rreq.buffer)) begin
        serve_frame = frame;
        break;
      end
    end
    if (rreq.picture != PIC_L2 || rreq.rows != 5'd1 || rreq.win_x_word != 9'd0 ||
        int'(rreq.words) != LINE_WORDS || int'(rreq.win_y) >= L2_H || serve_frame < 0) begin
      $display("coarse %s: ERROR line request %0d is buffer %0d picture %0d word %0d line %0d words %0d rows %0d",
               size_name, request_count, rreq.buffer, rreq.picture, rreq.win_x_word, rreq.win_y, rreq.words,
               rreq.rows);
      protocol_failures++;
      return;
    end
    serving = 1'b1;
    serve_line = int'(rreq.win_y);
    serve_beat = 0;
    serve_delay = timed_phase ? 1 : $urandom_range(10);
  endtask

  // Lines the cases do not store lie beyond every candidate of the fed rows, so noise will do.
  task automatic send_beat();
    rret_valid <= 1'b1;
    rret_row <= '0;
    rret_beat <= 6'(serve_beat);
    rret_err <= '0;
    if (serve_line < field(serve_frame, FRAME_STORED))
      rret_data <= reference_table[frame_first_beat[serve_frame] + serve_line * LINE_BEATS + serve_beat];
    else
      rret_data <= {$urandom, $urandom};
    serve_beat++;
    if (serve_beat == LINE_BEATS) serving = 1'b0;
    else if (!timed_phase && $urandom_range(5) == 0) serve_delay = $urandom_range(5);
  endtask

  task automatic check_result(int block);
    coarse_result_t want;
    int frame, index, group;
    if (block >= block_count) begin
      $display("coarse %s: ERROR result %0d with no block left", size_name, block);
      protocol_failures++;
      return;
    end
    frame = block_frame[block];
    index = block - frame_first_block[frame];
    group = field(frame, FRAME_GROUP);
    want.bcol  = 7'(index % COLUMNS);
    want.brow  = 7'(index / COLUMNS);
    want.frame = 16'(field(frame, FRAME_NUMBER));
    want.vx    = 7'(expected(block, 0));
    want.vy    = 7'(expected(block, 1));
    want.sad   = 12'(expected(block, 2));
    if (cv !== want) begin
      group_failures[group]++;
      $display("coarse %s: MISMATCH block %0d (%s, frame %h, block %0d,%0d): got %0d,%0d sad %0d block %0d,%0d frame %h, expected %0d,%0d sad %0d",
               size_name, block, group_names[group], want.frame, want.bcol, want.brow, cv.vx, cv.vy, cv.sad,
               cv.bcol, cv.brow, cv.frame, want.vx, want.vy, want.sad);
    end
  endtask

  // measure cycles per block and block row
  task automatic check_timing();
    longint fastest = -1, slowest = -1;
    int measured_rows = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      int first = frame_first_block[frame];
      longint previous_row_end = -1;
      if (field(frame, FRAME_MODE) == 0) continue;
      $display("coarse %s: frame %0d, first result %0d cycles after its block's last row", size_name, frame,
               presented_at[first] - block_done_at[first]);
      for (int row = 0; row < field(frame, FRAME_BLOCK_ROWS); row++) begin
        int start = first + row * COLUMNS;
        longint span = presented_at[start + COLUMNS - 1] - presented_at[start];
        longint row_fastest = -1, row_slowest = -1, limit;
        string verdict, measure;
        for (int block = start + 1; block < start + COLUMNS; block++) begin
          longint taken = presented_at[block] - presented_at[block - 1];
          if (row_fastest < 0 || taken < row_fastest) row_fastest = taken;
          if (row_slowest < 0 || taken > row_slowest) row_slowest = taken;
        end
        if (fastest < 0 || row_fastest < fastest) fastest = row_fastest;
        if (row_slowest > slowest) slowest = row_slowest;

        // judge the row
        measure = "first to last result";
        if (previous_row_end < 0) begin
          limit = (COLUMNS - 1) * BLOCK_CYCLES;
        end else begin
          measure = "from the row before";
          span = presented_at[start + COLUMNS - 1] - previous_row_end;
          limit = COLUMNS * BLOCK_CYCLES;
        end
        verdict = (row_slowest <= BLOCK_CYCLES && span <= limit) ? "" : "ERROR ";
        if (verdict != "") timing_failures++;
        $display("coarse %s: %sblock row %0d, %0d cycles %s, results every %0d to %0d (specification %0d and %0d)",
                 size_name, verdict, row, span, measure,
                 row_fastest, row_slowest, limit, BLOCK_CYCLES);
        previous_row_end = presented_at[start + COLUMNS - 1];
        measured_rows++;
      end
    end
    if (measured_rows == 0) begin
      $display("coarse %s: ERROR no timed block row", size_name);
      timing_failures++;
    end else begin
      $display("coarse %s: results every %0d to %0d cycles within a timed block row (specification %0d)", size_name,
               fastest, slowest, BLOCK_CYCLES);
    end
  endtask

  // wait for the results, give verdicts
  initial begin
    int failed = 0, reported = 0;
    longint progress_at = 0;
    @(negedge rst);

    // stop on the last result or a stall
    while (transferred_count < block_count && cycle - progress_at < STALL_LIMIT) begin
      @(posedge clk);
      if (drive_block + request_count + transferred_count != reported) begin
        reported = drive_block + request_count + transferred_count;
        progress_at = cycle;
      end
      if (cycle % 50000 == 0)
        $display("coarse %s: %0d of %0d results at cycle %0d", size_name, transferred_count, block_count, cycle);
    end
    repeat (200) @(posedge clk);

    if (transferred_count != block_count || presented_count != block_count) begin
      $display("coarse %s: ERROR %0d results for %0d blocks (%0d blocks fed, %0d line requests) at cycle %0d",
               size_name, transferred_count, block_count, drive_block, request_count, cycle);
      protocol_failures++;
    end else begin
      check_timing();
    end

    for (int group = 0; group < group_count; group++) begin
      if (group_failures[group] == 0 && transferred_count == block_count) begin
        $display("coarse %s: case %s passed (%0d blocks)", size_name, group_names[group], group_blocks[group]);
      end else begin
        $display("coarse %s: case %s FAILED (%0d of %0d blocks)", size_name, group_names[group],
                 group_failures[group], group_blocks[group]);
        failed++;
      end
    end
    $display("coarse %s: case timing %s", size_name, timing_failures == 0 ? "passed" : "FAILED");
    $display("coarse %s: case protocol %s", size_name, protocol_failures == 0 ? "passed" : "FAILED");
    if (failed != 0 || timing_failures != 0 || protocol_failures != 0) $fatal(1, "coarse %s: failed", size_name);
    $finish;
  end

endmodule
