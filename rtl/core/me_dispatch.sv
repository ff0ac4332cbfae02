// Job dispatch and vector broadcast

module me_dispatch
  import me_pkg::*;
#(
  parameter int TOP_W = 1920,
  parameter int TOP_H = 1080,
  parameter int LANES = 10,
  parameter int GROUP = 2
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     act_start,
  input  logic                     act_valid,
  input  logic [15:0]              act_frame,
  input  logic                     act_ref_buf,
  input  logic                     act_search,
  input  logic                     act_noref,
  input  logic                     act_ended,
  input  logic [15:0]              frame_newest,
  output logic                     close_req,
  output logic [6:0]               close_rows,
  output logic                     close_cut,
  input  logic                     close_done,

  output logic [15:0]              query_frame,
  input  logic [3:0][6:0]          query_rows,
  input  logic [3:0]               query_final,
  input  logic [3:0]               query_lost,

  output logic                     rd_valid,
  input  logic                     rd_ready,
  output logic [1:0]               rd_pic,
  output logic [15:0]              rd_frame,
  output logic [6:0]               rd_brow,
  output logic [6:0]               rd_bcol,
  output logic                     rd_mean,
  input  logic                     rd_resp_valid,
  input  logic                     rd_resp_hit,
  input  logic                     row_valid,
  input  logic [3:0]               row_index,
  input  logic [127:0]             row_data,
  input  logic                     row_last,

  output logic                     chk_valid,
  output logic [1:0]               chk_pic,
  output logic [15:0]              chk_frame,
  output logic [6:0]               chk_brow,

  input  logic                     cb_ready,
  output logic                     cb_valid,
  output logic [3:0]               cb_row,
  output logic [127:0]             cb_data,
  output logic [6:0]               cb_bcol,
  output logic [6:0]               cb_brow,
  output logic [15:0]              cb_frame,
  output logic                     cb_ref_buf,

  input  logic                     cv_valid,
  output logic                     cv_ready,
  input  coarse_result_t           cv,

  input  logic                     ev_valid,
  // the costs and quadrant vectors of a result are the collector's business
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_result_t             ev,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [LANES-1:0]         job_ready,
  output logic [LANES-1:0]         job_valid,
  output lane_job_t [LANES-1:0]    job,
  output logic [LANES-1:0]         cur_valid,
  output logic [LANES-1:0][3:0]    cur_row,
  output logic [LANES-1:0][127:0]  cur_data
);

  function automatic int ceil16(input int value);
    return (value + 15) / 16 * 16;
  endfunction

  localparam int TOP_HP = ceil16(TOP_H);
  localparam int TBW    = TOP_W / 16;
  localparam int TBH    = TOP_HP / 16;

  // picture geometry: 0 L1 for mid jobs, 1 the top rung, 2 to 4 the lower rungs
  function automatic int width_of(input int pic);
    case (pic)
      0:       return TOP_W / 2;
      1:       return TOP_W;
      2:       return TOP_W * 2 / 3;
      3:       return TOP_W / 2;
      default: return TOP_W / 3;
    endcase
  endfunction

  function automatic int height_of(input int pic);
    case (pic)
      0:       return TOP_HP / 2;
      1:       return TOP_HP;
      2:       return ceil16(TOP_H * 2 / 3);
      3:       return ceil16(TOP_H / 2);
      default: return ceil16(TOP_H / 3);
    endcase
  endfunction

  // block columns and rows of rung r, 0 being the top rung
  function automatic logic [6:0] rung_columns(input logic [1:0] rung);
    return 7'(width_of(int'(rung) + 1) / 16);
  endfunction

  function automatic logic [6:0] rung_rows(input logic [1:0] rung);
    return 7'(height_of(int'(rung) + 1) / 16);
  endfunction

  localparam int FIFO_DEPTH = 32;
  localparam int GROUPS = (LANES + GROUP - 1) / GROUP;
  localparam int LW = LANES > 1 ? $clog2(LANES) : 1;

  function automatic logic [6:0] source_index(input logic [1:0] rung, input logic [6:0] index, input int limit);
    logic [12:0] position;
    case (rung)
      2'd1:    position = ({1'b0, index, 5'd0} + {2'b0, index, 4'd0} + 13'd24) >> 5;
      2'd2:    position = {5'd0, index, 1'b1};
      2'd3:    position = ({1'b0, index, 5'd0} + {2'b0, index, 4'd0} + 13'd24) >> 4;
      default: position = 13'(index);
    endcase
    return int'(position) > limit - 1 ? 7'(limit - 1) : 7'(position);
  endfunction

  // age of a lower-rung block row: the top-rung line at its bottom edge, 16·(j + 1)·d/n
  function automatic logic [8:0] rung_age_of(input logic [1:0] rung, input logic [6:0] row);
    logic [8:0] next;
    next = 9'(row) + 9'd1;
    case (rung)
      2'd1:    return (next << 4) + (next << 3);
      2'd2:    return next << 5;
      default: return (next << 5) + (next << 4);
    endcase
  endfunction

  // numerator of the rounded scaling: 4|v| + 3 for 2/3, |v| + 1 for 1/2, 2|v| + 3 for 1/3
  function automatic logic [11:0] scale_numerator(input logic [1:0] rung, input logic signed [9:0] v);
    logic [9:0] magnitude;
    magnitude = v < 0 ? 10'(-v) : 10'(v);
    case (rung)
      2'd1:    return {magnitude, 2'b00} + 12'd3;
      2'd2:    return 12'(magnitude) + 12'd1;
      default: return {1'b0, magnitude, 1'b0} + 12'd3;
    endcase
  endfunction

  // floor(x / 6) for x below 2,052 is a multiply by 2731 / 16384
  function automatic logic [9:0] scale_magnitude(input logic [1:0] rung, input logic [11:0] numerator);
    return rung == 2'd2 ? 10'(numerator >> 1) : 10'((26'(numerator) * 26'd2731) >> 14);
  endfunction

  // frame state
  logic        cut;
  logic        closed;
  logic [2:0]  settle;
  logic        running;
  logic        quiet;
  logic        complete;
  logic        stale;

  assign query_frame = act_frame;
  assign running     = act_valid && act_search && !cut && !closed && settle == 3'd0;

  // top-rung progress: rows fed to the coarse unit or to activity-only jobs, rows whose last steps all ended
  logic [6:0]      feed_row, feed_col;
  logic [6:0]      top_done;
  logic [3:0][6:0] row_count;
  logic [7:0]      coarse_open;
  logic [5:0]      jobs_open;
  logic [5:0]      mid_open;

  // lower-rung progress; the derived state is registered in three steps and lags the pointers
  logic [3:1][6:0] rung_row, rung_col;
  logic [3:1][6:0] rung_source, rung_source_col;
  logic [3:1]      rung_ready, rung_finished;
  logic [3:1][8:0] rung_age;
  logic [6:0]      source_floor;
  logic            top_finished;

  assign top_finished = query_final[0] && feed_row == query_rows[0] && top_done == query_rows[0];

  always_ff @(posedge clk) begin
    logic [6:0] floor_now;
    floor_now = 7'd127;
    for (int r = 1; r < 4; r++) begin
      rung_source[r]     <= source_index(2'(r), rung_row[r], TBH);
      rung_source_col[r] <= source_index(2'(r), rung_col[r], TBW);
      rung_age[r]        <= rung_age_of(2'(r), rung_row[r]);
      rung_ready[r]      <= rung_row[r] < rung_rows(2'(r)) && rung_row[r] < query_rows[r] && top_done > rung_source[r];
      rung_finished[r]   <= rung_row[r] == rung_rows(2'(r)) || (query_final[r] && rung_row[r] == query_rows[r])
                         || (top_finished && rung_source[r] >= top_done);
      if (!rung_finished[r] && rung_source[r] < floor_now) floor_now = rung_source[r];
    end
    source_floor <= floor_now;
  end

  // full-job queue, filled by mid results
  typedef struct packed {
    logic [6:0]        bcol;
    logic [6:0]        brow;
    logic signed [9:0] c_x;
    logic signed [9:0] c_y;
  } pending_t;

  pending_t    fifo [FIFO_DEPTH];
  logic [4:0]  fifo_head, fifo_tail;
  logic [5:0]  fifo_count;
  logic        fifo_push, fifo_pop;
  pending_t    fifo_in, fifo_out;

  always_ff @(posedge clk) begin
    if (fifo_push) fifo[fifo_tail] <= fifo_in;
  end

  assign fifo_out = fifo[fifo_head];

  // held coarse result and held rung job
  logic           cv_held;
  // the coarse cost and frame tag are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  coarse_result_t cv_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic           rung_held;
  logic [1:0]     rung_pick, rung_read_rung;
  logic [6:0]     rung_read_col, rung_read_row;
  logic [1:0]     rung_q;
  logic [6:0]     rung_q_col, rung_q_row;
  logic signed [9:0] rung_q_cx, rung_q_cy;

  // vector table: one full-step vector per top block of the last eight block rows
  logic [19:0] vtab [8 * 128];
  logic        vtab_we;
  logic [9:0]  vtab_waddr, vtab_raddr;
  logic [19:0] vtab_wdata, vtab_rdata;

  always_ff @(posedge clk) begin
    if (vtab_we) vtab[vtab_waddr] <= vtab_wdata;
    vtab_rdata <= vtab[vtab_raddr];
  end

  // pick the oldest ready lower-rung block row, ties to the lower rung
  always_ff @(posedge clk) begin
    logic first, second;
    first  = rung_ready[1] && (!rung_ready[2] || rung_age[1] <= rung_age[2])
                           && (!rung_ready[3] || rung_age[1] <= rung_age[3]);
    second = rung_ready[2] && !first && (!rung_ready[3] || rung_age[2] <= rung_age[3]);
    rung_pick <= first ? 2'd1 : second ? 2'd2 : rung_ready[3] ? 2'd3 : 2'd0;
  end

  // engine
  typedef enum logic [2:0] {IDLE, BUILD, PLACE, READ, RESPONSE, STREAM} state_t;
  typedef enum logic [2:0] {SOURCE_FULL, SOURCE_MID, SOURCE_RUNG, SOURCE_COARSE, SOURCE_MEASURE} source_t;

  state_t      state;
  source_t     source;
  logic [LW-1:0] lane_pick, lane_q;
  logic        lane_free_any;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] ready_q;
  lane_job_t   job_q;
  logic [2:0]  pic_q;
  logic [6:0]  block_col, block_row;
  logic signed [12:0] low_x, high_x, low_y, high_y, origin_x, origin_y;
  logic signed [9:0]  centre_x, centre_y;
  logic        to_coarse, to_lane;
  logic        coarse_due, full_due, mid_due, rung_due, measure_due;

  always_ff @(posedge clk) ready_q <= job_ready;

  // Take the lowest free lane. Its ready is seen a register late and the job reaches it two
  // stages later, which is safe because job words leave at least 20 cycles apart.
  always_comb begin
    lane_free     = ready_q;
    lane_free_any = |lane_free;
    lane_pick     = '0;
    for (int k = LANES - 1; k >= 0; k--)
      if (lane_free[k]) lane_pick = LW'(k);
  end

  logic feed_open;

  // A frame without a reference walks the top rung with activity-only jobs in place of the coarse feed.
  assign coarse_due  = running && !act_noref && cb_ready && feed_open;
  assign full_due    = running && fifo_count != 6'd0;
  assign mid_due     = running && cv_held && 7'(fifo_count) + 7'(mid_open) < 7'(FIFO_DEPTH);
  assign rung_due    = running && rung_held;
  assign measure_due = running && act_noref && feed_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      rd_valid  <= 1'b0;
      to_coarse <= 1'b0;
      to_lane   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (coarse_due) begin
            source    <= SOURCE_COARSE;
            rd_pic    <= 2'd0;
            rd_brow   <= feed_row;
            rd_bcol   <= feed_col;
            rd_mean   <= 1'b0;
            rd_valid  <= 1'b1;
            state     <= READ;
          end else if (lane_free_any && (full_due || mid_due || measure_due || rung_due)) begin
            lane_q    <= lane_pick;
            if (full_due) begin
              source    <= SOURCE_FULL;
              pic_q     <= 3'd1;
              block_col <= fifo_out.bcol;
              block_row <= fifo_out.brow;
              centre_x  <= fifo_out.c_x;
              centre_y  <= fifo_out.c_y;
            end else if (mid_due) begin
              source    <= SOURCE_MID;
              pic_q     <= 3'd0;
              block_col <= cv_q.bcol;
              block_row <= cv_q.brow;
              centre_x  <= 10'(cv_q.vx) <<< 1;
              centre_y  <= 10'(cv_q.vy) <<< 1;
            end else if (measure_due) begin
              source    <= SOURCE_MEASURE;
              pic_q     <= 3'd1;
              block_col <= feed_col;
              block_row <= feed_row;
              centre_x  <= '0;
              centre_y  <= '0;
            end else begin
              source    <= SOURCE_RUNG;
              pic_q     <= 3'(rung_q) + 3'd1;
              block_col <= rung_q_col;
              block_row <= rung_q_row;
              centre_x  <= rung_q_cx;
              centre_y  <= rung_q_cy;
            end
            state <= BUILD;
          end
        end

        // clamp bounds of the centre, then the window origin
        BUILD: begin
          origin_x <= pic_q == 3'd0 ? 13'(8 * int'(block_col)) : 13'(16 * int'(block_col));
          origin_y <= pic_q == 3'd0 ? 13'(8 * int'(block_row)) : 13'(16 * int'(block_row));
          low_x    <= pic_q == 3'd0 ? 13'(4 - 8 * int'(block_col)) : 13'(4 - 16 * int'(block_col));
          low_y    <= pic_q == 3'd0 ? 13'(4 - 8 * int'(block_row)) : 13'(4 - 16 * int'(block_row));
          high_x   <= 13'(width_of(int'(pic_q)) - (pic_q == 3'd0 ? 12 + 8 * int'(block_col) : 20 + 16 * int'(block_col)));
          high_y   <= 13'(height_of(int'(pic_q)) - (pic_q == 3'd0 ? 12 + 8 * int'(block_row) : 20 + 16 * int'(block_row)));
          state    <= PLACE;
        end

        PLACE: begin
          logic signed [12:0] clamped_x, clamped_y, corner_x;
          clamped_x = 13'(centre_x) < low_x ? low_x : 13'(centre_x) > high_x ? high_x : 13'(centre_x);
          clamped_y = 13'(centre_y) < low_y ? low_y : 13'(centre_y) > high_y ? high_y : 13'(centre_y);
          corner_x  = origin_x + clamped_x - 13'sd4;
          job_q.step       <= act_noref ? STEP_ACTIVITY : pic_q == 3'd0 ? STEP_MID : pic_q == 3'd1 ? STEP_FULL : STEP_RUNG;
          job_q.rung       <= pic_q >= 3'd2 ? 2'(pic_q - 3'd1) : 2'd0;
          job_q.bcol       <= block_col;
          job_q.brow       <= block_row;
          job_q.cc_x       <= 10'(clamped_x);
          job_q.cc_y       <= 10'(clamped_y);
          job_q.c_x        <= centre_x;
          job_q.c_y        <= centre_y;
          job_q.win_x_word <= 9'(corner_x >>> 2);
          job_q.win_shift  <= corner_x[1:0];
          job_q.win_y      <= 11'(origin_y + clamped_y - 13'sd4);
          job_q.frame      <= act_frame;
          job_q.ref_buf    <= act_ref_buf;
          rd_pic   <= pic_q >= 3'd2 ? 2'(pic_q - 3'd1) : 2'd0;
          rd_brow  <= block_row;
          rd_bcol  <= block_col;
          rd_mean  <= pic_q == 3'd0;
          rd_valid <= 1'b1;
          state    <= READ;
        end

        READ: if (rd_ready) begin
          rd_valid <= 1'b0;
          state    <= RESPONSE;
        end

        RESPONSE: if (rd_resp_valid) begin
          to_coarse <= rd_resp_hit && source == SOURCE_COARSE && !cut;
          to_lane   <= rd_resp_hit && source != SOURCE_COARSE && !cut;
          if (rd_resp_hit) state <= STREAM;
          else state <= IDLE;
        end

        STREAM: if (row_valid && row_last) begin
          to_coarse <= 1'b0;
          to_lane   <= 1'b0;
          state     <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign rd_frame = act_frame;

  logic accepted, refused, feed_taken;
  assign accepted   = state == RESPONSE && rd_resp_valid && rd_resp_hit && !cut;
  assign feed_taken = accepted && (source == SOURCE_COARSE || source == SOURCE_MEASURE);

  // Compare the coarse feed's next row with its bounds a cycle ahead, so the three comparisons
  // leave the engine's decision. The bounds only grow within a frame, so one a cycle late is safe.
  logic [6:0] feed_row_next;

  assign feed_row_next = rst || act_start ? 7'd0
                       : feed_taken && int'(feed_col) == TBW - 1 ? feed_row + 7'd1
                       : feed_row;

  always_ff @(posedge clk)
    feed_open <= feed_row_next < query_rows[0] && feed_row_next < top_done + 7'd4
                 && 8'(feed_row_next) < 8'(source_floor) + 8'd8;
  assign refused  = state == RESPONSE && rd_resp_valid && !rd_resp_hit;

  // The coarse unit stays ready through a block once it takes row 0, and row 0 is only sent
  // after its ready was seen, so the rows need no handshake of their own.
  assign cb_valid   = to_coarse && row_valid;
  assign cb_row     = row_index;
  assign cb_data    = row_data;
  assign cb_bcol    = rd_bcol;
  assign cb_brow    = rd_brow;
  assign cb_frame   = act_frame;
  assign cb_ref_buf = act_ref_buf;

  // rung job: read the source vector, register it, then scale it in three steps
  logic [2:0]  rung_wait;
  logic [19:0] vtab_q;
  logic [11:0] numerator_x, numerator_y;
  logic [9:0]  magnitude_x, magnitude_y;
  logic        negative_x, negative_y;
  logic        rung_pick_now;

  assign rung_pick_now = rung_wait == 3'd0 && running && !rung_held && rung_pick != 2'd0;

  always_ff @(posedge clk) begin
    if (rst || act_start) begin
      rung_row <= '0;
      rung_col <= '0;
    end else if (rung_pick_now) begin
      if (rung_col[rung_pick] == rung_columns(rung_pick) - 7'd1) begin
        rung_col[rung_pick] <= '0;
        rung_row[rung_pick] <= rung_row[rung_pick] + 7'd1;
      end else begin
        rung_col[rung_pick] <= rung_col[rung_pick] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || act_start || cut) begin
      rung_held <= 1'b0;
      rung_wait <= 3'd0;
    end else begin
      if (rung_pick_now) begin
        rung_wait      <= 3'd5;
        rung_read_rung <= rung_pick;
        rung_read_col  <= rung_col[rung_pick];
        rung_read_row  <= rung_row[rung_pick];
        vtab_raddr     <= {3'(rung_source[rung_pick]), rung_source_col[rung_pick]};
      end
      if (rung_wait != 3'd0) rung_wait <= rung_wait - 3'd1;
      if (rung_wait == 3'd4) vtab_q <= vtab_rdata;
      if (rung_wait == 3'd3) begin
        numerator_x <= scale_numerator(rung_read_rung, vtab_q[19:10]);
        numerator_y <= scale_numerator(rung_read_rung, vtab_q[9:0]);
        negative_x  <= vtab_q[19];
        negative_y  <= vtab_q[9];
      end
      if (rung_wait == 3'd2) begin
        magnitude_x <= scale_magnitude(rung_read_rung, numerator_x);
        magnitude_y <= scale_magnitude(rung_read_rung, numerator_y);
      end
      if (rung_wait == 3'd1) begin
        rung_held  <= 1'b1;
        rung_q     <= rung_read_rung;
        rung_q_col <= rung_read_col;
        rung_q_row <= rung_read_row;
        rung_q_cx  <= negative_x ? -$signed(magnitude_x) : $signed(magnitude_x);
        rung_q_cy  <= negative_y ? -$signed(magnitude_y) : $signed(magnitude_y);
      end
      if ((accepted || refused) && source == SOURCE_RUNG) rung_held <= 1'b0;
    end
  end

  // coarse results wait here as mid jobs
  assign cv_ready = !cv_held;

  always_ff @(posedge clk) begin
    if (rst || act_start) begin
      cv_held <= 1'b0;
    end else begin
      if (cv_valid && cv_ready && running) begin
        cv_held <= 1'b1;
        cv_q    <= cv;
      end
      if ((accepted || refused) && source == SOURCE_MID) cv_held <= 1'b0;
      if (cut) cv_held <= 1'b0;
    end
  end

  // results coming back
  logic        skip_full;
  assign skip_full = ev_valid && ev.step == STEP_MID && ev.err[1];

  assign fifo_push = ev_valid && ev.step == STEP_MID && !ev.err[1] && !cut;
  assign fifo_in   = {ev.bcol, ev.brow, ev.vx <<< 1, ev.vy <<< 1};
  assign fifo_pop  = (accepted || refused) && source == SOURCE_FULL;

  assign vtab_we    = ev_valid && (ev.step == STEP_FULL || skip_full);
  assign vtab_waddr = {ev.brow[2:0], ev.bcol};
  assign vtab_wdata = ev.err[1] ? 20'd0 : {ev.vx, ev.vy};

  // check the store after a block's last job: full, lower-rung or activity-only
  always_ff @(posedge clk) begin
    if (rst) begin
      chk_valid <= 1'b0;
    end else begin
      chk_valid <= ev_valid && ev.step != STEP_MID;
      chk_pic   <= ev.step == STEP_FULL ? 2'd0 : ev.rung;
      chk_frame <= ev.frame;
      chk_brow  <= ev.brow;
    end
  end

  // The reference buffer can hold lines of a newer frame, which the row guard no longer covers, once
  // the frame two after this one has started. The rest of the search is then dropped.
  assign stale = 16'(frame_newest - act_frame) >= 16'd2;

  // per-frame bookkeeping
  logic row_event;
  assign row_event = ev_valid && (ev.step == STEP_FULL || skip_full || (ev.step == STEP_ACTIVITY && ev.rung == 2'd0));

  always_ff @(posedge clk) begin
    if (rst || act_start) begin
      cut         <= 1'b0;
      closed      <= 1'b0;
      settle      <= 3'd5;
      feed_row    <= '0;
      feed_col    <= '0;
      top_done    <= '0;
      row_count   <= '0;
      fifo_head   <= '0;
      fifo_tail   <= '0;
      fifo_count  <= '0;
    end else begin
      if (settle != 3'd0) settle <= settle - 3'd1;

      // stop the search when a row it needs is gone from the store
      if (act_valid && act_search && !closed && settle == 3'd0) begin
        if (refused) cut <= 1'b1;
        if (stale && !complete) cut <= 1'b1;
        if (query_lost[0] && !top_finished) cut <= 1'b1;
        for (int r = 1; r < 4; r++)
          if (query_lost[r] && !rung_finished[r]) cut <= 1'b1;
      end

      if (feed_taken) begin
        if (int'(feed_col) == TBW - 1) begin
          feed_col <= '0;
          feed_row <= feed_row + 7'd1;
        end else begin
          feed_col <= feed_col + 7'd1;
        end
      end

      if (row_event) row_count[ev.brow[1:0]] <= row_count[ev.brow[1:0]] + 7'd1;
      if (int'(row_count[top_done[1:0]]) == TBW) begin
        row_count[top_done[1:0]] <= '0;
        top_done <= top_done + 7'd1;
      end

      if (cut) begin
        fifo_head  <= '0;
        fifo_tail  <= '0;
        fifo_count <= '0;
      end else begin
        if (fifo_push) fifo_tail <= fifo_tail + 5'd1;
        if (fifo_pop) fifo_head <= fifo_head + 5'd1;
        fifo_count <= fifo_count + 6'(fifo_push) - 6'(fifo_pop);
      end

      if (close_done) closed <= 1'b1;
    end
  end

  // work in flight: coarse blocks, lane jobs, mid jobs
  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_open <= '0;
      jobs_open   <= '0;
      mid_open    <= '0;
    end else begin
      coarse_open <= coarse_open + 8'(accepted && source == SOURCE_COARSE) - 8'(cv_valid && cv_ready);
      jobs_open   <= jobs_open + 6'(accepted && source != SOURCE_COARSE) - 6'(ev_valid);
      mid_open    <= mid_open + 6'(accepted && source == SOURCE_MID) - 6'(ev_valid && ev.step == STEP_MID);
    end
  end

  // close the frame when nothing is left to do
  assign quiet    = state == IDLE && !cv_held && !rung_held && rung_wait == 3'd0 && fifo_count == 6'd0
                 && jobs_open == 6'd0 && coarse_open == 8'd0;
  assign complete = quiet && top_finished && &rung_finished;

  logic close_now;

  assign close_now = act_valid && act_ended && !closed && settle == 3'd0 && quiet
                  && (!act_search || cut || complete);

  // Register the request, because the collector's closing logic lies across the core. It drops
  // in the cycle of close_done, so the collector never sees it twice. A frame that can close
  // starts no job, so the request is never a cycle early.
  always_ff @(posedge clk) begin
    if (rst || act_start) close_req <= 1'b0;
    else close_req <= close_now && !close_done;
  end

  assign close_rows = top_done;
  assign close_cut  = cut;

  // broadcast tree: a root register, then one register per group of lanes
  typedef struct packed {
    logic          is_job;
    logic          is_row;
    logic [LW-1:0] lane;
    logic [3:0]    row;
    logic [127:0]  payload;
  } bus_t;

  bus_t root;

  always_ff @(posedge clk) begin
    if (rst) begin
      root.is_job <= 1'b0;
      root.is_row <= 1'b0;
    end else begin
      root.is_job <= accepted && source != SOURCE_COARSE;
      root.is_row <= to_lane && row_valid;
    end
    root.lane    <= lane_q;
    root.row     <= row_index;
    root.payload <= accepted ? 128'(job_q) : row_data;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    bus_t leaf;

    me_copy_reg #(.WIDTH(2), .CLEAR(1'b1)) leaf_flags (
      .clk, .rst, .d({root.is_job, root.is_row}), .q({leaf.is_job, leaf.is_row})
    );

    me_copy_reg #(.WIDTH($bits(bus_t) - 2)) leaf_data (
      .clk, .rst, .d({root.lane, root.row, root.payload}), .q({leaf.lane, leaf.row, leaf.payload})
    );

    for (genvar k = g * GROUP; k < (g + 1) * GROUP && k < LANES; k++) begin : g_lane
      assign job_valid[k] = leaf.is_job && int'(leaf.lane) == k;
      assign job[k]       = lane_job_t'(leaf.payload[$bits(lane_job_t)-1:0]);
      assign cur_valid[k] = leaf.is_row && int'(leaf.lane) == k;
      assign cur_row[k]   = leaf.row;
      assign cur_data[k]  = leaf.payload;
    end
  end

endmodule
