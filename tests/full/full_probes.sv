// Full-run probes

`timescale 1ps/1ps

module full_probes
  import me_pkg::*;
#(
  parameter int LANES = 10,
  parameter int TOP_BW = 120,
  parameter int FRAMES = 16,
  parameter int PEAK_SPAN = 15_000
) (
  input logic                  clk,
  input logic                  rst,

  input logic                  vid_valid,
  input logic                  vid_sof,
  input logic                  vid_eof,
  input logic                  vid_abort,

  input logic [LANES-1:0]      job_valid,
  input logic [LANES-1:0]      job_ready,
  input logic [LANES-1:0]      res_valid,
  input logic [LANES-1:0]      res_ready,

  input logic [2:0]            cmd_valid,
  input logic [2:0]            cmd_ready,
  input logic [2:0]            cmd_write,
  input logic [2:0][4:0]       cmd_len,

  input logic                  cb_valid,
  input logic                  cb_ready,
  input logic [3:0]            cb_row,
  input logic [6:0]            cb_bcol,
  input logic [6:0]            cb_brow,
  input logic                  cv_valid,
  input logic                  cv_ready,
  input coarse_result_t        cv,

  input logic                  rec_valid,
  input logic                  rec_ready,
  input logic [63:0]           rec,

  input logic                  overwrite_flag,
  input logic [15:0]           overwrite_count,

  input logic [2:0]            sram_clk,
  input logic [2:0][31:0]      sram_words
);

  // Every figure is kept per frame interval, from the core's start of one frame to the start of the
  // next. The last interval is closed after as many core cycles as the one before it.
  int     interval = -1;
  int     last_interval = FRAMES - 1;
  bit     closed = 1'b0;
  longint cycle = 0;

  longint cycles [FRAMES];
  longint lane_busy [FRAMES][LANES];
  longint command_cycles [FRAMES][3];
  longint read_words [FRAMES][3];
  longint write_words [FRAMES][3];

  longint eof_cycle [FRAMES];
  longint closing_cycle [FRAMES];
  int     closing_seen = 0;
  int     overwrites_at_close [FRAMES];
  bit     overwrite_at_close [FRAMES];

  longint row_start [128];
  int     coarse_rows [FRAMES];
  longint coarse_sum [FRAMES];
  longint coarse_min [FRAMES];
  longint coarse_max [FRAMES];
  int     coarse_max_row [FRAMES];
  longint coarse_max_later [FRAMES];

  int     jobs [LANES];

  initial begin
    foreach (cycles[f]) begin
      cycles[f] = 0;
      eof_cycle[f] = -1;
      closing_cycle[f] = -1;
      coarse_rows[f] = 0;
      coarse_sum[f] = 0;
      coarse_min[f] = 0;
      coarse_max[f] = 0;
      coarse_max_row[f] = 0;
      coarse_max_later[f] = 0;
      for (int k = 0; k < LANES; k++) lane_busy[f][k] = 0;
      for (int b = 0; b < 3; b++) begin
        command_cycles[f][b] = 0;
        read_words[f][b] = 0;
        write_words[f][b] = 0;
      end
    end
    foreach (jobs[k]) jobs[k] = 0;
  end

  function automatic bit counting();
    return interval >= 0 && interval < FRAMES && !closed;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // advance the frame interval
    if (!rst && vid_valid && vid_sof && !vid_abort && interval < FRAMES - 1) begin
      interval++;
      if (interval > last_interval) closed = 1'b1;
    end
    if (counting() && interval == last_interval && interval > 0 && cycles[interval] >= cycles[interval - 1])
      closed = 1'b1;

    if (counting()) begin
      cycles[interval]++;

      // count lanes holding a job
      for (int k = 0; k < LANES; k++)
        if (jobs[k] > 0 || (job_valid[k] && job_ready[k])) lane_busy[interval][k]++;

      // count bank commands and their words
      for (int b = 0; b < 3; b++)
        if (cmd_valid[b] && cmd_ready[b]) begin
          command_cycles[interval][b]++;
          if (cmd_write[b]) write_words[interval][b] += longint'(cmd_len[b]);
          else read_words[interval][b] += longint'(cmd_len[b]);
        end
    end

    for (int k = 0; k < LANES; k++) begin
      if (rst) jobs[k] = 0;
      else jobs[k] += int'(job_valid[k] && job_ready[k]) - int'(res_valid[k] && res_ready[k]);
    end

    // note both ends of the latency
    if (!rst && vid_valid && vid_eof && !vid_abort && interval >= 0 && interval < FRAMES)
      eof_cycle[interval] = cycle;
    if (!rst && rec_valid && rec_ready && rec[63:60] == REC_CLOSING && closing_seen < FRAMES) begin
      closing_cycle[closing_seen] = cycle;
      overwrites_at_close[closing_seen] = int'(overwrite_count);
      overwrite_at_close[closing_seen] = overwrite_flag;
      closing_seen++;
    end

    // time each coarse block row from row 0 of its first block to its last vector
    if (!rst && cb_valid && cb_ready && cb_row == 4'd0 && cb_bcol == 7'd0) row_start[cb_brow] = cycle;
    if (!rst && cv_valid && cv_ready && int'(cv.bcol) == TOP_BW - 1 && int'(cv.frame) < FRAMES) begin
      automatic int f = int'(cv.frame);
      automatic longint span = cycle - row_start[cv.brow];
      coarse_sum[f] += span;
      if (coarse_rows[f] == 0 || span < coarse_min[f]) coarse_min[f] = span;
      if (span > coarse_max[f]) begin
        coarse_max[f] = span;
        coarse_max_row[f] = int'(cv.brow);
      end
      if (cv.brow != 7'd0 && span > coarse_max_later[f]) coarse_max_later[f] = span;
      coarse_rows[f]++;
    end
  end

  // count words at the SRAM pins on each bank's own clock
  longint sram_cycles [FRAMES][3];
  longint sram_moved [FRAMES][3];
  longint sram_peak [FRAMES][3];

  initial
    foreach (sram_cycles[f])
      for (int b = 0; b < 3; b++) begin
        sram_cycles[f][b] = 0;
        sram_moved[f][b] = 0;
        sram_peak[f][b] = 0;
      end

  for (genvar b = 0; b < 3; b++) begin : g_bank
    longint    span_cycles = 0;
    bit [31:0] words_before = 0;
    bit [31:0] span_start = 0;

    always @(posedge sram_clk[b]) begin
      if (counting()) begin
        sram_cycles[interval][b]++;
        sram_moved[interval][b] += longint'(sram_words[b] - words_before);
        span_cycles++;
        if (span_cycles == PEAK_SPAN) begin
          if (longint'(sram_words[b] - span_start) > sram_peak[interval][b])
            sram_peak[interval][b] = longint'(sram_words[b] - span_start);
          span_cycles = 0;
          span_start = sram_words[b];
        end
      end else begin
        span_cycles = 0;
        span_start = sram_words[b];
      end
      words_before = sram_words[b];
    end
  end

  function automatic longint latency(input int frame);
    if (eof_cycle[frame] < 0 || closing_cycle[frame] < 0) return -1;
    return closing_cycle[frame] - eof_cycle[frame];
  endfunction

  function automatic bit finished();
    return closed;
  endfunction

  function automatic real lane_load(input int frame);
    longint total = 0;
    for (int k = 0; k < LANES; k++) total += lane_busy[frame][k];
    return cycles[frame] == 0 ? 0.0 : real'(total) / real'(cycles[frame] * LANES);
  endfunction

  function automatic string percent(input longint part, input longint whole);
    return whole == 0 ? "-" : $sformatf("%0.1f%%", 100.0 * real'(part) / real'(whole));
  endfunction

  // print one frame interval
  task automatic report(input int frame, input string prefix);
    longint lane_total, lane_low, lane_high;
    string lanes;
    lane_total = 0;
    lane_low = cycles[frame];
    lane_high = 0;
    lanes = "";
    for (int k = 0; k < LANES; k++) begin
      lane_total += lane_busy[frame][k];
      if (lane_busy[frame][k] < lane_low) lane_low = lane_busy[frame][k];
      if (lane_busy[frame][k] > lane_high) lane_high = lane_busy[frame][k];
      lanes = {lanes, " ", percent(lane_busy[frame][k], cycles[frame])};
    end
    $display("%s frame %0d interval %0d core cycles", prefix, frame, cycles[frame]);
    $display("%s frame %0d lanes busy %0d of %0d lane cycles (%s), per lane%s", prefix, frame, lane_total,
             cycles[frame] * LANES, percent(lane_total, cycles[frame] * LANES), lanes);
    for (int b = 0; b < 3; b++)
      $display("%s frame %0d bank %0d commands %0d, words read %0d written %0d, at the pins %0d of %0d cycles (%s), peak %s",
               prefix, frame, b, command_cycles[frame][b], read_words[frame][b], write_words[frame][b],
               sram_moved[frame][b], sram_cycles[frame][b], percent(sram_moved[frame][b], sram_cycles[frame][b]),
               percent(sram_peak[frame][b], PEAK_SPAN));
    if (coarse_rows[frame] > 0)
      $display("%s frame %0d coarse %0d block rows, cycles a row min %0d mean %0d max %0d (row %0d), max after row 0 %0d",
               prefix, frame, coarse_rows[frame], coarse_min[frame], coarse_sum[frame] / coarse_rows[frame],
               coarse_max[frame], coarse_max_row[frame], coarse_max_later[frame]);
    else
      $display("%s frame %0d coarse no block row", prefix, frame);
  endtask

endmodule
