// Frame control

module me_frame_ctl
  import me_pkg::*;
#(
  parameter int TOP_W = 1920,
  parameter int TOP_H = 1080
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        vid_valid,
  input  logic        vid_sof,
  input  logic        vid_eol,
  input  logic        vid_eof,
  input  logic        vid_abort,

  output logic        s_valid,
  output logic        s_sof,
  output logic        s_eol,
  output logic        s_eof,
  output logic        s_abort,
  output logic [15:0] frame_now,
  output logic [15:0] frame_newest,

  input  logic        stat_lock,
  input  logic        stat_pix_running,
  input  logic        pixel_reset,
  input  logic        pipe_overrun,
  input  logic [2:0]  sram_ready,
  input  logic [1:0]  sram_epoch,
  input  logic        search_enable,

  output logic        wr_buf,

  output logic        fs_valid,
  output logic [31:0] fs_frame,

  output logic        act_start,
  output logic        act_valid,
  output logic [15:0] act_frame,
  output logic        act_ref_buf,
  output logic        act_search,
  output logic        act_ended,
  output logic        act_broken,
  output logic        act_noref,
  output logic [23:0] act_latency,
  input  logic        close_done
);

  localparam int PAIRS = TOP_W / 2;
  localparam int QUEUE = 4;

  // frame being received
  logic        in_active;
  logic        in_doomed;
  logic [31:0] in_frame;
  logic        in_ref_buf;
  logic        in_has_ref;
  logic        in_search;
  logic [9:0]  in_col;
  logic [10:0] in_line;
  logic [31:0] count;
  logic        last_clean;
  logic        seen_clean;
  logic [31:0] now;

  // breaks that the video stream does not carry
  logic [1:0]  epoch_q;
  logic        sram_reset;
  logic        outside_break;

  always_ff @(posedge clk) epoch_q <= sram_epoch;

  assign sram_reset = !(&sram_ready) || sram_epoch != epoch_q;

  // These inputs come from the shell's strips at the edges of the device. Combine them in one
  // register, so a break takes effect one cycle later and their long wire stays out of the path
  // into the closing queue.
  always_ff @(posedge clk) begin
    if (rst) outside_break <= 1'b1;
    else     outside_break <= !stat_lock || !stat_pix_running || pixel_reset || pipe_overrun || sram_reset;
  end

  // stream check: exactly TOP_H lines of TOP_W samples
  logic        start, in_frame_now, pass, pixel, last_pair, last_line, bad_beat, brk, old_end, old_clean;
  logic [9:0]  col_now;
  logic [10:0] line_now;

  assign start        = vid_valid && vid_sof && !vid_abort;
  assign in_frame_now = in_active || start;
  assign pass         = vid_valid && in_frame_now;
  assign pixel        = pass && !vid_abort;
  assign col_now      = start ? 10'd0 : in_col;
  assign line_now     = start ? 11'd0 : in_line;
  assign last_pair    = int'(col_now) == PAIRS - 1;
  assign last_line    = int'(line_now) == TOP_H - 1;
  assign bad_beat     = pixel && (vid_eol != last_pair || vid_eof != (last_pair && last_line));
  assign brk          = in_frame_now && (outside_break || bad_beat || in_doomed) && !(vid_valid && vid_abort);

  // A start inside a frame ends that frame as broken, so it never becomes a reference.
  assign old_end   = in_active && (start || brk || (pass && vid_abort) || (pixel && vid_eof));
  assign old_clean = in_active && !start && pixel && vid_eof && !brk;

  // Replace the beat with an abort entry on a break, so every consumer drops the frame.
  assign s_valid   = pass || brk;
  assign s_abort   = brk || (pass && vid_abort);
  assign s_sof     = pixel && vid_sof && !brk;
  assign s_eol     = pixel && vid_eol && !brk;
  assign s_eof     = pixel && vid_eof && !brk;
  assign frame_now    = start ? count[15:0] : in_frame[15:0];
  assign frame_newest = in_frame[15:0];

  // frames that ended and wait for their closing record
  typedef struct packed {
    logic [31:0] frame;
    logic        ref_buf;
    logic        search;
    logic        noref;
    logic        broken;
    logic [31:0] stamp;
  } ended_t;

  ended_t      queue [QUEUE];
  logic [1:0]  head, tail;
  logic [2:0]  queued;
  logic        push, pop;
  ended_t      push_entry;

  assign push       = old_end && queued != 3'(QUEUE);
  assign pop        = close_done && queued != 3'd0;
  assign push_entry = {in_frame, in_ref_buf, in_search, !in_has_ref, !old_clean, now};

  always_ff @(posedge clk) begin
    if (push) queue[tail] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_active  <= 1'b0;
      in_doomed  <= 1'b0;
      in_frame   <= '0;
      in_ref_buf <= 1'b1;
      in_has_ref <= 1'b0;
      in_search  <= 1'b0;
      in_col     <= '0;
      in_line    <= '0;
      count      <= '0;
      last_clean <= 1'b0;
      seen_clean <= 1'b0;
      wr_buf     <= 1'b0;
      head       <= '0;
      tail       <= '0;
      queued     <= '0;
      now        <= '0;
    end else begin
      now <= now + 32'd1;

      // close the frame in progress
      if (old_end) begin
        in_active  <= 1'b0;
        in_doomed  <= 1'b0;
        last_clean <= old_clean;
        if (old_clean) seen_clean <= 1'b1;
      end

      // An SRAM reset can flush writes still queued for the newest clean frame, so it leaves no
      // reference. The next frame is searched without one and keeps the same write buffer.
      if (sram_reset) begin
        last_clean <= 1'b0;
        seen_clean <= 1'b0;
      end

      // open the next, swapping buffers only after a clean frame
      if (start) begin
        in_active <= 1'b1;
        in_doomed <= brk;
        in_frame  <= count;
        in_search <= search_enable;
        count     <= count + 32'd1;
        if (!in_active && last_clean) begin
          wr_buf     <= !wr_buf;
          in_ref_buf <= wr_buf;
          in_has_ref <= 1'b1;
        end else begin
          in_ref_buf <= !wr_buf;
          in_has_ref <= seen_clean;
        end
      end

      // track the position for the size check
      if (pixel && !brk) begin
        in_col  <= vid_eol ? 10'd0 : col_now + 10'd1;
        in_line <= vid_eol ? line_now + 11'd1 : line_now;
      end

      if (push) tail <= tail + 2'd1;
      if (pop) head <= head + 2'd1;
      queued <= queued + 3'(push) - 3'(pop);
    end
  end

  // active frame: the oldest ended frame, else the one being received
  ended_t     entry;
  logic       head_valid;
  logic [31:0] head_frame;
  logic        open_q;
  logic [31:0] open_frame;

  assign entry      = queue[head];
  assign head_valid = queued != 3'd0 || in_active;
  assign head_frame = queued != 3'd0 ? entry.frame : in_frame;

  always_comb begin
    act_valid   = head_valid && open_q;
    act_frame   = open_frame[15:0];
    act_ref_buf = queued != 3'd0 ? entry.ref_buf : in_ref_buf;
    act_search  = queued != 3'd0 ? entry.search : in_search;
    act_ended   = queued != 3'd0;
    act_broken  = queued != 3'd0 && entry.broken;
    act_noref   = queued != 3'd0 ? entry.noref : !in_has_ref;
  end

  // announce each frame once when it becomes active
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q     <= 1'b0;
      open_frame <= '0;
      act_start  <= 1'b0;
      fs_valid   <= 1'b0;
    end else begin
      act_start <= 1'b0;
      fs_valid  <= 1'b0;
      if (pop) begin
        open_q <= 1'b0;
      end else if (head_valid && !open_q) begin
        open_q     <= 1'b1;
        open_frame <= head_frame;
        act_start  <= 1'b1;
        fs_valid   <= 1'b1;
      end
    end
  end

  assign fs_frame = open_frame;

  // The latency counts core cycles from the cycle in which the core takes the frame's last pair, or the
  // break, to the cycle in which me_host takes the closing record. It adds one cycle for the core's input
  // register ahead of this unit and one because the collector registers the value into the record.
  logic [31:0] elapsed;
  assign elapsed     = now + 32'd2 - entry.stamp;
  assign act_latency = queued == 3'd0 ? 24'd0 : elapsed > 32'h00FF_FFFF ? 24'hFF_FFFF : elapsed[23:0];

endmodule
