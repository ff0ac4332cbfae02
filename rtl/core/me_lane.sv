// Refinement lane

module me_lane
  import me_pkg::*;
#(
  parameter logic [7:0] VARIANT = 8'h0A
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          job_valid,
  output logic          job_ready,
  input  lane_job_t     job,

  input  logic          cur_valid,
  input  logic [3:0]    cur_row,
  input  logic [127:0]  cur_data,

  output logic          wreq_valid,
  input  logic          wreq_ready,
  output window_req_t   wreq,

  input  logic          wret_valid,
  input  logic [4:0]    wret_row,
  input  logic [5:0]    wret_beat,
  input  logic [63:0]   wret_data,
  input  logic [1:0]    wret_err,

  output logic          res_valid,
  input  logic          res_ready,
  output lane_result_t  res
);

  localparam bit QUADRANTS = VARIANT == 8'h0B;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_CURRENT,
    FILL_REQUEST,
    FILL_WINDOW
  } fill_state_t;

  typedef struct packed {
    logic       valid;
    logic       slot;
    logic       mid;
    logic       pass;
    logic       alone;
    logic [3:0] oy;
    logic [2:0] sub;
    logic       first;
    logic       final_;
    logic       last;
  } period_t;

  // Track slots from acceptance to result
  logic [1:0]  slot_queued, slot_running, slot_held, slot_free;
  logic [1:0]  slot_error [2];
  logic        slot_mid [2];
  logic        slot_alone [2];
  fill_state_t fill_state;
  logic        fill_slot;
  logic        fill_mid;
  logic [1:0]  fill_shift;
  logic [7:0]  fill_lanes;
  logic [6:0]  fill_beats;
  logic        start_slot;

  logic job_take, take_slot;

  assign slot_free = ~(slot_queued | slot_running | slot_held);
  assign job_ready = !rst && fill_state == FILL_IDLE && slot_free != 2'b00;
  assign job_take  = job_valid && job_ready;
  assign take_slot = !slot_free[0];

  // Place the unclamped centre on the candidate grid
  function automatic logic [3:0] nearest(input logic signed [9:0] centre, input logic signed [9:0] clamped);
    logic [10:0] offset;
    offset = 11'(centre) - 11'(clamped);
    if (offset[10] ? &offset[9:2] : ~|offset[9:2]) return {1'b0, !offset[10], offset[1:0]};
    return offset[10] ? 4'd0 : 4'd8;
  endfunction

  // Keep the job identity per slot. Flip-flops and a select take fewer LUT
  // sites than distributed RAM at this depth.
  (* ram_style = "logic" *) logic [1:0]  slot_step [2];
  (* ram_style = "logic" *) logic [1:0]  slot_rung [2];
  (* ram_style = "logic" *) logic [6:0]  slot_bcol [2];
  (* ram_style = "logic" *) logic [6:0]  slot_brow [2];
  (* ram_style = "logic" *) logic [15:0] slot_frame [2];

  always_ff @(posedge clk) begin
    if (job_take) begin
      slot_step[take_slot]  <= job.step;
      slot_rung[take_slot]  <= job.rung;
      slot_bcol[take_slot]  <= job.bcol;
      slot_brow[take_slot]  <= job.brow;
      slot_frame[take_slot] <= job.frame;
    end
  end

  // Register the window request
  always_ff @(posedge clk) begin
    if (job_take) begin
      wreq.buffer     <= job.ref_buf;
      wreq.win_x_word <= job.win_x_word;
      wreq.win_y      <= job.win_y;
      wreq.words      <= job.step == STEP_MID ? 9'd5 : 9'd7;
      wreq.rows       <= job.step == STEP_MID ? 5'd16 : 5'd24;
      case (job.step)
        STEP_MID:  wreq.picture <= PIC_L1;
        STEP_FULL: wreq.picture <= PIC_TOP;
        default:   wreq.picture <= PIC_RUNG1 + 3'(job.rung) - 3'd1;
      endcase
      fill_slot  <= take_slot;
      fill_mid   <= job.step == STEP_MID;
      fill_shift <= job.win_shift;
      fill_lanes <= 8'hFF >> job.win_shift;
    end
  end

  assign wreq_valid = fill_state == FILL_REQUEST;

  // Store the window and the current rows in block memory. A 16x16 window
  // row keeps words 0 and 2 in the even bank and word 1 in the odd bank. An
  // 8x8 row puts its word 0 in the bank of its own parity, so that an engine
  // loads both of its rows at once. Current rows take the upper half of both
  // banks, the low eight pixels in the even bank and the high eight in the odd
  // bank. An 8x8 job writes each pair of rows in both orders, so that the low
  // half of a read always meets the even window row.
  (* no_rw_check *) logic [63:0] even_bank [256];
  (* no_rw_check *) logic [63:0] odd_bank [256];

  logic        row_write, row_bottom;
  logic [2:0]  row_low_select, row_high_select;
  logic        beat_write;

  assign row_write       = cur_valid && fill_state == FILL_CURRENT;
  assign row_bottom      = fill_mid ? cur_row[2] : cur_row[3];
  assign row_low_select  = fill_mid ? {1'b0, cur_row[1], cur_row[0]} : cur_row[2:0];
  assign row_high_select = fill_mid ? {1'b0, cur_row[1], !cur_row[0]} : cur_row[2:0];
  assign beat_write      = wret_valid && fill_state == FILL_WINDOW;

  // Hold current rows and window beats for one cycle before their writes.
  // Each data register is cleared when it carries nothing, so that the bank
  // inputs are plain ORs folded into the rotation LUTs. An 8x8 row goes
  // through the rotation unshifted to reach both banks.
  logic        row_write_q, beat_write_q;
  logic [7:0]  row_low_address, row_high_address;
  logic [63:0] row_low_data, row_high_data, row_mid_data;
  logic [4:0]  beat_row;
  logic [1:0]  beat_word, beat_error;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_write_q  <= 1'b0;
      beat_write_q <= 1'b0;
    end else begin
      row_write_q  <= row_write;
      beat_write_q <= beat_write;
    end
    row_low_address  <= {1'b1, fill_slot, 2'b00, row_low_select, row_bottom};
    row_high_address <= {1'b1, fill_slot, 2'b00, row_high_select, row_bottom};
    row_low_data     <= row_write ? cur_data[63:0] : '0;
    row_high_data    <= row_write && !fill_mid ? cur_data[127:64] : '0;
    row_mid_data     <= row_write && fill_mid ? cur_data[63:0] : '0;
    beat_row         <= wret_row;
    beat_word        <= wret_beat[1:0];
    beat_error       <= wret_err;
    beat_data        <= beat_write ? wret_data : '0;
  end

  // Rotate by the window offset
  logic [63:0] rotated_once, rotated;

  assign rotated_once = (fill_shift[0] ? {beat_data[7:0], beat_data[63:8]} : beat_data) | row_mid_data;
  assign rotated      = fill_shift[1] && !row_write_q ? {rotated_once[15:0], rotated_once[63:16]} : rotated_once;

  // Split lanes between two words
  logic       lead_used, lag_used, lead_odd;
  logic       even_beat, odd_beat;
  logic [7:0] even_lanes, odd_lanes;

  assign lead_used  = fill_mid ? beat_word < 2'd2 : beat_word < 2'd3;
  assign lag_used   = beat_word != 2'd0 && fill_shift != 2'd0;
  assign lead_odd   = beat_word[0] ^ (fill_mid && beat_row[0]);

  assign even_beat  = beat_write_q && (lead_odd ? lag_used : lead_used);
  assign odd_beat   = beat_write_q && (lead_odd ? lead_used : lag_used);
  assign even_lanes = lead_odd ? ~fill_lanes : fill_lanes;
  assign odd_lanes  = lead_odd ? fill_lanes : ~fill_lanes;

  // Pick a current row or a window beat
  logic [7:0]  even_enable, odd_enable;
  logic [7:0]  even_write_address, odd_write_address;
  logic [63:0] even_data, odd_data;

  assign even_enable        = {8{row_write_q}} | ({8{even_beat}} & even_lanes);
  assign odd_enable         = {8{row_write_q}} | ({8{odd_beat}} & odd_lanes);
  assign even_write_address = row_write_q ? row_low_address : {1'b0, fill_slot, beat_row, !fill_mid && beat_word[1]};
  assign odd_write_address  = row_write_q ? row_high_address : {1'b0, fill_slot, beat_row, 1'b0};
  assign even_data          = rotated | row_low_data;
  assign odd_data           = rotated | row_high_data;

  logic [7:0]  even_read_address, odd_read_address;
  logic [63:0] even_word, odd_word;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (even_enable[k]) even_bank[even_write_address][8*k +: 8] <= even_data[8*k +: 8];
      if (odd_enable[k]) odd_bank[odd_write_address][8*k +: 8] <= odd_data[8*k +: 8];
    end
    even_word <= even_bank[even_read_address];
    odd_word  <= odd_bank[odd_read_address];
  end

  // Count window beats
  logic rows_done, beats_done;

  assign rows_done  = row_write && cur_row == (fill_mid ? 4'd7 : 4'd15);
  assign beats_done = beat_write && fill_beats == (fill_mid ? 7'd47 : 7'd95);

  always_ff @(posedge clk) begin
    if (job_take) begin
      fill_beats <= '0;
    end else if (beat_write) begin
      fill_beats <= fill_beats + 7'd1;
    end
  end

  // Step the nine-cycle period. The second engine runs two cycles behind the
  // first, so that the two never load from the banks in the same cycle.
  logic [8:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 9'd1;
    end else begin
      phase <= {phase[7:0], phase[8]};
    end
  end

  period_t next_period, first_period, second_period;
  logic    start, release_;
  logic    held_slot;

  // Decide the next start. A job starts only if its result will find the
  // result register or the running minimum free, so that a result waiting
  // for res_ready is never overwritten. A mid job never starts in the last
  // pass of an activity job, because that pass takes the reads that would
  // stage its first current rows.
  logic other_slot, may_start;

  assign other_slot = !start_slot;
  assign may_start  = slot_queued[start_slot] && !(fill_state != FILL_IDLE && fill_slot == start_slot) &&
                      !slot_held[other_slot] && (!res_valid || !slot_running[other_slot]);
  assign start      = phase[4] && !(first_period.valid && !first_period.last) && may_start &&
                      !(first_period.pass && slot_mid[start_slot]);

  // Advance to the next period. A 16x16 or activity job opens with four
  // pass periods (sub 0 to 3), which leave oy at zero.
  function automatic period_t advance(input period_t period);
    period_t result;
    logic    wrap;
    result = period;
    wrap   = period.pass ? period.sub[1:0] == 2'd3 : period.mid ? period.sub[0] : period.sub == 3'd7;
    result.sub    = wrap ? 3'd0 : period.sub + 3'd1;
    result.oy     = wrap && !period.pass ? period.oy + 4'd1 : period.oy;
    result.first  = wrap;
    result.final_ = period.mid ? !wrap : period.sub == 3'd6;
    result.last   = (result.final_ && result.oy == 4'd8) || (period.pass && period.alone && period.sub[1:0] == 2'd2);
    result.pass   = period.pass && !wrap;
    return result;
  endfunction

  period_t following;

  always_comb begin
    if (first_period.valid && !first_period.last) begin
      following = advance(first_period);
    end else begin
      following       = '0;
      following.valid = start;
      following.slot  = start_slot;
      following.mid   = slot_mid[start_slot];
      following.pass  = start && !slot_mid[start_slot];
      following.alone = slot_alone[start_slot];
      following.first = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_period.valid   <= 1'b0;
      next_period.pass    <= 1'b0;
      first_period.valid  <= 1'b0;
      first_period.pass   <= 1'b0;
      second_period.valid <= 1'b0;
    end else begin
      if (phase[4]) next_period <= following;
      if (phase[8]) first_period <= next_period;
      if (phase[1]) second_period <= first_period;
    end
  end

  // Find the window rows of the next period. A 16x16 period pairs block rows
  // r and r+8, an 8x8 period takes rows 2q, 2q+1 and 2q+4, 2q+5.
  logic [4:0] engine_row;
  logic [3:0] even_pair;
  logic       tail_read;
  logic [4:0] even_row, odd_row;

  always_ff @(posedge clk) begin
    if (phase[4]) begin
      engine_row <= 5'(following.oy) + (following.mid ? {3'b000, following.sub[0], 1'b0} : 5'(following.sub));
    end else if (phase[6]) begin
      engine_row <= engine_row + (next_period.mid ? 5'd4 : 5'd8);
    end
  end

  assign even_pair = engine_row[4:1] + 4'(engine_row[0]);
  assign tail_read = phase[5] || phase[7];
  assign even_row  = !next_period.mid ? engine_row : tail_read ? {engine_row[4:1], 1'b1} : {even_pair, 1'b0};
  assign odd_row   = !next_period.mid ? engine_row : tail_read ? {even_pair, 1'b0} : {engine_row[4:1], 1'b1};

  // Schedule the pass reads. A read serves next_period, which in phases 0
  // to 4 is still the running period. The three reads between the passes
  // wait for the mean, and the read before the first pass is not counted,
  // because its word arrives in the tail phase, when the first engine cannot
  // load.
  logic       line_read;
  logic [3:0] line;

  assign line_read = next_period.pass &&
                     !(phase[5] && next_period.sub[1:0] == 2'd0) && !(phase[4] && next_period.sub[1:0] == 2'd1) &&
                     !((phase[5] || phase[6]) && next_period.sub[1:0] == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      line <= '0;
    end else if (line_read) begin
      line <= line + 4'd1;
    end
  end

  // Read tails and rows for both engines, and between them the next current
  // rows. The next period is known from phase 0, except whether a new job
  // really starts, and a job can only start once its current rows are written.
  logic [2:0] current_select;

  assign current_select = following.mid ? {1'b0, following.sub[0], following.oy[0]} : following.sub;

  always_ff @(posedge clk) begin
    if (next_period.pass) begin
      even_read_address <= {1'b1, next_period.slot, 2'b00, line[2:0], line[3]};
      odd_read_address  <= {1'b1, next_period.slot, 2'b00, line[2:0], line[3]};
    end else if (phase[2] || phase[3]) begin
      even_read_address <= {1'b1, following.slot, 2'b00, current_select, phase[2]};
      odd_read_address  <= {1'b1, following.slot, 2'b00, current_select, phase[2]};
    end else begin
      even_read_address <= {1'b0, next_period.slot, even_row, !next_period.mid && tail_read};
      odd_read_address  <= {1'b0, next_period.slot, odd_row, 1'b0};
    end
  end

  // Stage each engine's current row until its load. The second pass takes
  // the reads that stage the next period's rows, so it keeps its own reads
  // of lines 0 and 8 for them. During the passes the first engine compares
  // with a reference byte instead of first_current, zero from the load that
  // opens the passes and then the mean. The engine selects it inside its
  // subtraction LUTs, so the staging registers need no set or reset and stay
  // plain enabled flip-flops beside their engine.
  logic [127:0] first_next, second_next, first_current, second_current;
  logic         second_stage, first_stage, first_hold, first_load;
  logic         current_data;
  logic [7:0]   reference;

  assign second_stage = first_period.pass ? phase[8] && first_period.sub[1:0] == 2'd2 : phase[4];
  assign first_stage  = first_period.pass ? phase[0] && first_period.sub[1:0] == 2'd2 : phase[5];
  assign first_hold   = next_period.pass && next_period.sub[1:0] != 2'd0;
  assign first_load   = phase[8] && !first_hold;

  always_ff @(posedge clk) begin
    if (second_stage) second_next <= {odd_word, even_word};
    if (first_stage) first_next <= {odd_word, even_word};
    if (first_load) begin
      first_current <= first_next;
      current_data  <= !next_period.pass;
    end
    if (phase[1]) second_current <= second_next;
  end

  // Run both engines
  logic [1:0][10:0] first_half, second_half;
  logic [1:0]       first_half_borrow, second_half_borrow;
  logic [11:0]      first_sum, second_sum;
  logic             first_sum_borrow, second_sum_borrow;

  me_lane_engine #(
    .SELECT (1'b1)
  ) first_engine (
    .clk          (clk),
    .load         (phase[8] || first_period.pass),
    .tail         (phase[7]),
    .shift        (!phase[8]),
    .mid          (first_period.mid),
    .even_word    (even_word),
    .odd_word     (odd_word),
    .current      (first_current),
    .reference    (reference),
    .take_current (current_data),
    .half_sum     (first_half),
    .half_borrow  (first_half_borrow),
    .sum          (first_sum),
    .sum_borrow   (first_sum_borrow)
  );

  me_lane_engine second_engine (
    .clk          (clk),
    .load         (phase[1]),
    .tail         (phase[0]),
    .shift        (!phase[1]),
    .mid          (second_period.mid),
    .even_word    (even_word),
    .odd_word     (odd_word),
    .current      (second_current),
    .reference    (8'h00),
    .take_current (1'b1),
    .half_sum     (second_half),
    .half_borrow  (second_half_borrow),
    .sum          (second_sum),
    .sum_borrow   (second_sum_borrow)
  );

  // Follow each line read to the first engine's sum, five cycles later.
  // The reads of a pass are back to back, so its first and last sums are
  // found at the edges of the valid bit.
  logic [5:0] line_valid;
  logic [4:0] line_second;
  logic       line_end;

  assign line_end = line_valid[4] && !line_valid[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[4:0], line_read};
    end
    line_second <= {line_second[3:0], next_period.sub[1]};
  end

  // Sum the lines of each pass. The first pass starts from 128, so that the
  // upper byte of its total is the rounded mean. One mean and one activity
  // serve both slots. A job starts only when the previous result will find
  // the result register free, so that result is loaded before the new job's
  // first pass ends.
  logic [15:0] line_total, line_total_next;
  logic        mean_done, activity_done;
  logic [7:0]  mean;
  logic [14:0] activity;

  me_lane_accumulate #(
    .WIDTH  (16),
    .ADDEND (12)
  ) line_sum (
    .base   (line_total),
    .keep   (line_valid[5]),
    .preset ({8'h00, !line_second[4], 7'h00}),
    .addend (first_sum),
    .carry  (first_sum_borrow),
    .sum    (line_total_next)
  );

  assign mean_done     = line_end && !line_second[4];
  assign activity_done = line_end && line_second[4];

  always_ff @(posedge clk) begin
    if (line_valid[4]) line_total <= line_total_next;
    if (mean_done) mean <= line_total_next[15:8];
    if (activity_done) activity <= line_total_next[14:0];
  end

  // Load the mean into the reference as it leaves the first pass, and clear
  // the reference with the first engine's next load. Both act through the
  // enable and reset of its flip-flops, so the reference takes no LUT.
  always_ff @(posedge clk) begin
    if (mean_done) begin
      reference <= line_total_next[15:8];
    end else if (first_load) begin
      reference <= 8'h00;
    end
  end

`ifndef SYNTHESIS
  // Check that the mean only ever lands on a zero reference
  always_ff @(posedge clk) begin
    if (!rst && mean_done) begin
      assert (first_load ? next_period.pass : !current_data && reference == 8'h00)
        else $error("lane: mean written while the first engine holds a current row");
    end
  end
`endif

  // Keep 15 bits of the activity. With l pixels below the rounded mean m and
  // S - 256m between -128 and 127, the activity is at most 2lm + 127 and at
  // most 2(256 - l)(255 - m) + 128. The two never both reach 32,768, because
  // l(256 - l) is at most 16,384 and m(255 - m) at most 16,256. Half a block
  // at 0 and half at 255 gives 32,640.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && activity_done) begin
      assert (!line_total_next[15])
        else $error("lane: activity of %0d does not fit 15 bits", line_total_next);
    end
  end
`endif

  // Tag each candidate beside the second engine's sums
  logic [3:0] column;
  period_t    tag_period [2];
  logic [3:0] tag_column [2];

  assign column = {phase[1], phase[6] | phase[7] | phase[8] | phase[0],
                   phase[4] | phase[5] | phase[8] | phase[0], phase[3] | phase[5] | phase[7] | phase[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_period[0].valid <= 1'b0;
      tag_period[1].valid <= 1'b0;
    end else begin
      tag_period[0] <= second_period;
      tag_period[1] <= tag_period[0];
    end
    tag_column[0] <= column;
    tag_column[1] <= tag_column[0];
  end

  logic                   done, done_slot;
  logic [15:0]            best_sad;
  logic signed [9:0]      best_vx, best_vy;
  logic [3:0][13:0]       quadrant_sad;
  logic signed [3:0][9:0] quadrant_vx, quadrant_vy;

  me_lane_score #(
    .QUADRANTS (QUADRANTS)
  ) score (
    .clk               (clk),
    .rst               (rst),
    .tag_valid         (tag_period[1].valid),
    .tag_slot          (tag_period[1].slot),
    .tag_mid           (tag_period[1].mid),
    .tag_first         (tag_period[1].first),
    .tag_final         (tag_period[1].final_),
    .tag_last          (tag_period[1].last),
    .tag_ox            (tag_column[1]),
    .tag_oy            (tag_period[1].oy),
    .early_half        (first_half),
    .early_half_borrow (first_half_borrow),
    .early_sum         (first_sum),
    .early_sum_borrow  (first_sum_borrow),
    .late_half         (second_half),
    .late_half_borrow  (second_half_borrow),
    .late_sum          (second_sum),
    .late_sum_borrow   (second_sum_borrow),
    .info_write        (job_take),
    .info_slot         (take_slot),
    .info_cc_x         (job.cc_x),
    .info_cc_y         (job.cc_y),
    .info_near_x       (nearest(job.c_x, job.cc_x)),
    .info_near_y       (nearest(job.c_y, job.cc_y)),
    .done              (done),
    .done_slot         (done_slot),
    .best_sad          (best_sad),
    .best_vx           (best_vx),
    .best_vy           (best_vy),
    .quadrant_sad      (quadrant_sad),
    .quadrant_vx       (quadrant_vx),
    .quadrant_vy       (quadrant_vy)
  );

  // Update slot states
  assign held_slot = slot_held[1];
  assign release_  = slot_held != 2'b00 && (!res_valid || res_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state   <= FILL_IDLE;
      slot_queued  <= '0;
      slot_running <= '0;
      slot_held    <= '0;
    end else begin
      if (job_take) begin
        fill_state             <= FILL_CURRENT;
        slot_queued[take_slot] <= 1'b1;
      end
      if (rows_done) fill_state <= slot_alone[fill_slot] ? FILL_IDLE : FILL_REQUEST;
      if (wreq_valid && wreq_ready) fill_state <= FILL_WINDOW;
      if (beats_done) fill_state <= FILL_IDLE;
      if (start) begin
        slot_queued[start_slot]  <= 1'b0;
        slot_running[start_slot] <= 1'b1;
      end
      if (done) begin
        slot_running[done_slot] <= 1'b0;
        slot_held[done_slot]    <= 1'b1;
      end
      if (release_) slot_held[held_slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      slot_mid[take_slot]   <= job.step == STEP_MID;
      slot_alone[take_slot] <= job.step == STEP_ACTIVITY;
      slot_error[take_slot] <= '0;
    end
    // A beat that holds no window pixel (the last word of a row whose window starts on a word
    // boundary) may lie past the end of the picture, in memory no frame writes, so its parity
    // and no-data bits are ignored.
    if (beat_write_q) slot_error[fill_slot] <= slot_error[fill_slot] | (beat_error & {2{lead_used | lag_used}});
  end

  // Start jobs in acceptance order
  always_ff @(posedge clk) begin
    if (rst) begin
      start_slot <= 1'b0;
    end else if (start) begin
      if (slot_queued[other_slot] || (job_take && take_slot == other_slot)) start_slot <= other_slot;
    end else if (job_take && !slot_queued[!take_slot]) begin
      start_slot <= take_slot;
    end
  end

  // Load the result from the minima and the pass totals
  logic held_alone;

  assign held_alone = slot_alone[held_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (release_) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end

    if (release_) begin
      res       <= '0;
      res.step  <= slot_step[held_slot];
      res.rung  <= slot_rung[held_slot];
      res.bcol  <= slot_bcol[held_slot];
      res.brow  <= slot_brow[held_slot];
      res.frame <= slot_frame[held_slot];
      res.err   <= slot_error[held_slot];
      if (!held_alone) begin
        res.vx  <= best_vx;
        res.vy  <= best_vy;
        res.sad <= best_sad;
      end
      if (QUADRANTS && !slot_mid[held_slot] && !held_alone) begin
        res.qvx  <= quadrant_vx;
        res.qvy  <= quadrant_vy;
        res.qsad <= quadrant_sad;
      end
      if (!slot_mid[held_slot]) begin
        res.mean     <= mean;
        res.activity <= 16'(activity);
      end
    end
  end

  logic unused;
  assign unused = ^{wret_beat[5:2], job.win_shift, job.c_x, job.c_y};

endmodule
