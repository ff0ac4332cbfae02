// Motion-estimation core

module me_core
  import me_pkg::*;
#(
  parameter logic [7:0] VARIANT = 8'h0A,
  parameter int         TOP_W   = 1920,
  parameter int         TOP_H   = 1080
) (
  input  logic             core_clk,
  input  logic             core_rst,

  input  logic             vid_valid,
  output logic             vid_ready,
  input  logic [15:0]      vid_data,
  input  logic             vid_sof,
  input  logic             vid_eol,
  input  logic             vid_eof,
  input  logic             vid_abort,

  output logic [2:0]       sram_cmd_valid,
  input  logic [2:0]       sram_cmd_ready,
  output logic [2:0]       sram_cmd_write,
  output logic [2:0][19:0] sram_cmd_addr,
  output logic [2:0][4:0]  sram_cmd_len,
  output logic [2:0][15:0] sram_cmd_tag,
  output logic [2:0]       sram_wr_valid,
  input  logic [2:0]       sram_wr_ready,
  output logic [2:0][63:0] sram_wr_data,
  input  logic [2:0]       sram_rd_valid,
  input  logic [2:0][63:0] sram_rd_data,
  input  logic [2:0][15:0] sram_rd_tag,
  input  logic [2:0][3:0]  sram_rd_beat,
  input  logic [2:0]       sram_rd_last,
  input  logic [2:0]       sram_rd_perr,
  input  logic [2:0]       sram_rd_abort,
  input  logic [2:0]       sram_ready,
  input  logic [2:0]       sram_epoch,

  output logic             mtx_valid,
  input  logic             mtx_ready,
  output logic [15:0]      mtx_data,
  output logic             mtx_last,
  output logic             mtx_odd,

  input  logic             mrx_valid,
  output logic             mrx_ready,
  input  logic [15:0]      mrx_data,
  input  logic             mrx_last,
  input  logic             mrx_odd,
  input  logic             mrx_error,

  output logic             mdc,
  output logic             mdio_o,
  output logic             mdio_oe,
  input  logic             mdio_i,

  input  logic             stat_lock,
  input  logic             stat_pix_running,
  input  logic             stat_pll1_locked,
  input  logic             stat_pll2_locked,
  input  logic             stat_sram_ready,

  output logic [4:0]       reset_request,
  output logic             phy_reset_n
);

  localparam int LANES   = 10;
  localparam int READERS = LANES + 1;
  localparam int WRITERS = 3;

  logic clk, rst;
  assign clk = core_clk;

  // Register the core reset once more for each unit, so that each copy can sit near its own
  // loads. The copies are kept, because synthesis would otherwise merge them back into one
  // flip-flop that has to reach every unit of the core in one cycle.
  typedef enum int {
    RESET_GLUE, RESET_INPUT, RESET_PAD, RESET_SCALER, RESET_PYRAMID = RESET_SCALER + 3, RESET_WRITERS,
    RESET_SCHED, RESET_STORE, RESET_COARSE, RESET_DISPATCH, RESET_COLLECT, RESET_HOST, RESET_LANE
  } reset_group_t;
  localparam int RESETS = RESET_LANE + LANES;

  logic [RESETS-1:0] unit_rst;

  me_copy_reg #(.WIDTH(RESETS), .INIT(1'b1)) reset_copies (
    .clk, .rst(1'b0), .d({RESETS{core_rst}}), .q(unit_rst)
  );

  assign rst = unit_rst[RESET_GLUE];

  // The core takes every video entry, so the shell FIFO only overflows on a stalled core clock.
  assign vid_ready = 1'b1;

  // Register the video entries as they arrive from the shell, so no core path starts at the shell's
  // crossing FIFO on the far side of the device.
  logic        video_valid, video_sof, video_eol, video_eof, video_abort;
  logic [15:0] video_data;

  /* verilator lint_off PINCONNECTEMPTY */
  me_skid #(.WIDTH(20), .SKID(1'b0)) video_stage (
    .clk, .rst(unit_rst[RESET_INPUT]), .clear(1'b0),
    .in_valid(vid_valid), .in_ready(), .in_data({vid_data, vid_sof, vid_eol, vid_eof, vid_abort}),
    .out_valid(video_valid), .out_ready(1'b1), .out_data({video_data, video_sof, video_eol, video_eof, video_abort})
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // frame control
  logic        s_valid, s_sof, s_eol, s_eof, s_abort;
  logic [15:0] frame_now, frame_newest;
  logic        wr_buf;
  logic        fs_valid;
  logic [31:0] fs_frame;
  logic        act_start, act_valid, act_ref_buf, act_search, act_ended, act_broken, act_noref;
  logic [15:0] act_frame;
  logic [23:0] act_latency;
  logic        close_req, close_cut, close_done;
  logic [6:0]  close_rows;
  logic        search_enable;
  logic        pipe_overrun;

  me_frame_ctl #(.TOP_W(TOP_W), .TOP_H(TOP_H)) frame_ctl (
    .clk, .rst(unit_rst[RESET_INPUT]),
    .vid_valid(video_valid), .vid_sof(video_sof), .vid_eol(video_eol), .vid_eof(video_eof), .vid_abort(video_abort),
    .s_valid, .s_sof, .s_eol, .s_eof, .s_abort, .frame_now, .frame_newest,
    .stat_lock, .stat_pix_running, .pixel_reset(reset_request[0]), .pipe_overrun,
    .sram_ready, .sram_epoch(sram_epoch[1:0]), .search_enable,
    .wr_buf, .fs_valid, .fs_frame,
    .act_start, .act_valid, .act_frame, .act_ref_buf, .act_search, .act_ended, .act_broken, .act_noref,
    .act_latency, .close_done
  );

  // Register the checked stream together with its frame number. This keeps the frame checks out of
  // the pad's synchronous reset, and the store still pairs each beat with the same frame number.
  logic        checked_valid, checked_sof, checked_eol, checked_eof, checked_abort;
  logic [15:0] checked_data, checked_frame;

  /* verilator lint_off PINCONNECTEMPTY */
  me_skid #(.WIDTH(36), .SKID(1'b0)) checked_stage (
    .clk, .rst(unit_rst[RESET_INPUT]), .clear(1'b0),
    .in_valid(s_valid), .in_ready(), .in_data({video_data, frame_now, s_sof, s_eol, s_eof, s_abort}),
    .out_valid(checked_valid), .out_ready(1'b1),
    .out_data({checked_data, checked_frame, checked_sof, checked_eol, checked_eof, checked_abort})
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // picture streams: padded top, pyramid levels, lower rungs
  logic        top_valid, top_sof, top_eol, top_eof, top_abort;
  logic [15:0] top_data;
  logic        l1_valid, l1_sof, l1_eol, l1_eof, l1_abort;
  logic [15:0] l1_data;
  logic        l2_valid, l2_sof, l2_eol, l2_eof, l2_abort;
  logic [15:0] l2_data;
  logic [3:1]       rung_valid, rung_sof, rung_eol, rung_eof, rung_abort;
  logic [3:1][15:0] rung_data;
  logic [3:1]       staged_valid, staged_sof, staged_eol, staged_eof, staged_abort;
  logic [3:1][15:0] staged_data;
  logic             pad_overrun;
  logic [3:1]       scaler_overrun;

  me_pad #(.TOP_W(TOP_W), .TOP_H(TOP_H)) pad (
    .clk, .rst(unit_rst[RESET_PAD]),
    .in_valid(checked_valid), .in_data(checked_data), .in_sof(checked_sof), .in_eol(checked_eol),
    .in_eof(checked_eof), .in_abort(checked_abort),
    .out_valid(top_valid), .out_data(top_data), .out_sof(top_sof), .out_eol(top_eol), .out_eof(top_eof),
    .out_abort(top_abort), .overrun(pad_overrun)
  );

  for (genvar r = 1; r <= 3; r++) begin : g_scaler
    me_scaler #(.TOP_W(TOP_W), .TOP_H(TOP_H), .RATIO(r)) scaler (
      .clk, .rst(unit_rst[RESET_SCALER + r - 1]),
      .in_valid(checked_valid), .in_data(checked_data), .in_sof(checked_sof), .in_eol(checked_eol),
      .in_eof(checked_eof), .in_abort(checked_abort),
      .out_valid(rung_valid[r]), .out_data(rung_data[r]), .out_sof(rung_sof[r]), .out_eol(rung_eol[r]),
      .out_eof(rung_eof[r]), .out_abort(rung_abort[r]), .overrun(scaler_overrun[r])
    );

    // Register each rung once on its way to the rung writer, because the scalers sit by the
    // video input and the writer by the SRAM ports, and the valid went straight into the
    // writer's FIFO pointers.
    /* verilator lint_off PINCONNECTEMPTY */
    me_skid #(.WIDTH(20), .SKID(1'b0)) rung_stage (
      .clk, .rst(unit_rst[RESET_SCALER + r - 1]), .clear(1'b0),
      .in_valid(rung_valid[r]), .in_ready(),
      .in_data({rung_data[r], rung_sof[r], rung_eol[r], rung_eof[r], rung_abort[r]}),
      .out_valid(staged_valid[r]), .out_ready(1'b1),
      .out_data({staged_data[r], staged_sof[r], staged_eol[r], staged_eof[r], staged_abort[r]})
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  me_pyramid #(.TOP_W(TOP_W), .TOP_H(TOP_H)) pyramid (
    .clk, .rst(unit_rst[RESET_PYRAMID]),
    .in_valid(top_valid), .in_data(top_data), .in_sof(top_sof), .in_eol(top_eol), .in_eof(top_eof),
    .in_abort(top_abort),
    .l1_valid, .l1_data, .l1_sof, .l1_eol, .l1_eof, .l1_abort,
    .l2_valid, .l2_data, .l2_sof, .l2_eol, .l2_eof, .l2_abort
  );

  // SRAM writers: top, pyramid, rungs
  logic [WRITERS-1:0]        wrq_valid, wrq_ready, wd_valid, wd_ready;
  write_req_t [WRITERS-1:0]  wrq;
  logic [WRITERS-1:0][63:0]  wd_data;
  logic [5:0]                writer_overrun;

  me_pic_writer #(.STREAMS(1), .FIRST_PICTURE(PIC_TOP)) top_writer (
    .clk, .rst(unit_rst[RESET_WRITERS]),
    .in_valid(top_valid), .in_data(top_data), .in_sof(top_sof), .in_eol(top_eol), .in_eof(top_eof),
    .in_abort(top_abort),
    .wrq_valid(wrq_valid[0]), .wrq_ready(wrq_ready[0]), .wrq(wrq[0]),
    .wd_valid(wd_valid[0]), .wd_ready(wd_ready[0]), .wd_data(wd_data[0]), .overrun(writer_overrun[0])
  );

  me_pic_writer #(.STREAMS(2), .FIRST_PICTURE(PIC_L1)) pyramid_writer (
    .clk, .rst(unit_rst[RESET_WRITERS]),
    .in_valid({l2_valid, l1_valid}), .in_data({l2_data, l1_data}), .in_sof({l2_sof, l1_sof}),
    .in_eol({l2_eol, l1_eol}), .in_eof({l2_eof, l1_eof}), .in_abort({l2_abort, l1_abort}),
    .wrq_valid(wrq_valid[1]), .wrq_ready(wrq_ready[1]), .wrq(wrq[1]),
    .wd_valid(wd_valid[1]), .wd_ready(wd_ready[1]), .wd_data(wd_data[1]), .overrun(writer_overrun[2:1])
  );

  me_pic_writer #(.STREAMS(3), .FIRST_PICTURE(PIC_RUNG1)) rung_writer (
    .clk, .rst(unit_rst[RESET_WRITERS]),
    .in_valid(staged_valid), .in_data(staged_data), .in_sof(staged_sof), .in_eol(staged_eol),
    .in_eof(staged_eof), .in_abort(staged_abort),
    .wrq_valid(wrq_valid[2]), .wrq_ready(wrq_ready[2]), .wrq(wrq[2]),
    .wd_valid(wd_valid[2]), .wd_ready(wd_ready[2]), .wd_data(wd_data[2]), .overrun(writer_overrun[5:3])
  );

  // A stream that lost beats breaks the frame like a video overflow. The flags come from
  // units all over the core, so they meet in a register before frame control's break logic.
  always_ff @(posedge clk) begin
    if (unit_rst[RESET_INPUT]) pipe_overrun <= 1'b0;
    else pipe_overrun <= pad_overrun || |scaler_overrun || |writer_overrun;
  end

  // window scheduler: lanes 0..9, coarse reader 10
  logic [READERS-1:0]        wreq_valid, wreq_ready, wret_valid;
  window_req_t [READERS-1:0] wreq;
  logic [READERS-1:0][4:0]   wret_row;
  logic [READERS-1:0][5:0]   wret_beat;
  logic [READERS-1:0][63:0]  wret_data;
  logic [READERS-1:0][1:0]   wret_err;

  me_sched #(.TOP_W(TOP_W), .TOP_H(TOP_H)) sched (
    .clk, .rst(unit_rst[RESET_SCHED]), .wr_buf,
    .wreq_valid, .wreq_ready, .wreq, .wret_valid, .wret_row, .wret_beat, .wret_data, .wret_err,
    .wrq_valid, .wrq_ready, .wrq, .wd_valid, .wd_ready, .wd_data,
    .sram_cmd_valid, .sram_cmd_ready, .sram_cmd_write, .sram_cmd_addr, .sram_cmd_len, .sram_cmd_tag,
    .sram_wr_valid, .sram_wr_ready, .sram_wr_data,
    .sram_rd_valid, .sram_rd_data, .sram_rd_tag, .sram_rd_beat, .sram_rd_last, .sram_rd_perr, .sram_rd_abort,
    .sram_ready, .sram_epoch
  );

  // block-row store
  logic [15:0]      query_frame;
  logic [3:0][6:0]  query_rows;
  logic [3:0]       query_final, query_lost;
  logic             rd_valid, rd_ready, rd_mean, rd_resp_valid, rd_resp_hit;
  logic [1:0]       rd_pic;
  logic [15:0]      rd_frame;
  logic [6:0]       rd_brow, rd_bcol;
  logic             row_valid, row_last;
  logic [3:0]       row_index;
  logic [127:0]     row_data;
  logic             chk_valid;
  logic [1:0]       chk_pic;
  logic [15:0]      chk_frame;
  logic [6:0]       chk_brow;
  // The sticky flag and count stay for the full-length testbench, which reads them through the hierarchy.
  /* verilator lint_off UNUSEDSIGNAL */
  logic             overwrite_flag;
  logic [15:0]      overwrite_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             overwrite;

  me_store #(.TOP_W(TOP_W), .TOP_H(TOP_H)) store (
    .clk, .rst(unit_rst[RESET_STORE]), .frame_in(checked_frame),
    .s_valid({rung_valid, top_valid}), .s_data({rung_data, top_data}), .s_sof({rung_sof, top_sof}),
    .s_eol({rung_eol, top_eol}), .s_eof({rung_eof, top_eof}), .s_abort({rung_abort, top_abort}),
    .query_frame, .query_rows, .query_final, .query_lost,
    .rd_valid, .rd_ready, .rd_pic, .rd_frame, .rd_brow, .rd_bcol, .rd_mean, .rd_resp_valid, .rd_resp_hit,
    .row_valid, .row_index, .row_data, .row_last,
    .chk_valid, .chk_pic, .chk_frame, .chk_brow, .overwrite, .overwrite_flag, .overwrite_count
  );

  // coarse search
  logic           cb_ready, cb_valid, cb_ref_buf;
  logic [3:0]     cb_row;
  logic [127:0]   cb_data;
  logic [6:0]     cb_bcol, cb_brow;
  logic [15:0]    cb_frame;
  logic           cv_valid, cv_ready;
  coarse_result_t cv;

  me_coarse #(.TOP_W(TOP_W), .TOP_H(TOP_H)) coarse (
    .clk, .rst(unit_rst[RESET_COARSE]),
    .cur_valid(cb_valid), .cur_ready(cb_ready), .cur_row(cb_row), .cur_data(cb_data), .cur_bcol(cb_bcol),
    .cur_brow(cb_brow), .cur_frame(cb_frame), .cur_ref_buf(cb_ref_buf),
    .rreq_valid(wreq_valid[10]), .rreq_ready(wreq_ready[10]), .rreq(wreq[10]),
    .rret_valid(wret_valid[10]), .rret_row(wret_row[10]), .rret_beat(wret_beat[10]),
    .rret_data(wret_data[10]), .rret_err(wret_err[10]),
    .cv_valid, .cv_ready, .cv
  );

  // refinement lanes
  logic [LANES-1:0]         job_ready, job_valid, cur_valid, res_valid, res_ready;
  lane_job_t [LANES-1:0]    job;
  logic [LANES-1:0][3:0]    cur_row;
  logic [LANES-1:0][127:0]  cur_data;
  lane_result_t [LANES-1:0] res;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    me_lane #(.VARIANT(VARIANT)) lane (
      .clk, .rst(unit_rst[RESET_LANE + k]),
      .job_valid(job_valid[k]), .job_ready(job_ready[k]), .job(job[k]),
      .cur_valid(cur_valid[k]), .cur_row(cur_row[k]), .cur_data(cur_data[k]),
      .wreq_valid(wreq_valid[k]), .wreq_ready(wreq_ready[k]), .wreq(wreq[k]),
      .wret_valid(wret_valid[k]), .wret_row(wret_row[k]), .wret_beat(wret_beat[k]),
      .wret_data(wret_data[k]), .wret_err(wret_err[k]),
      .res_valid(res_valid[k]), .res_ready(res_ready[k]), .res(res[k])
    );
  end

  // dispatch and broadcast
  logic         ev_valid;
  lane_result_t ev;

  me_dispatch #(.TOP_W(TOP_W), .TOP_H(TOP_H), .LANES(LANES)) dispatch (
    .clk, .rst(unit_rst[RESET_DISPATCH]),
    .act_start, .act_valid, .act_frame, .act_ref_buf, .act_search, .act_noref, .act_ended, .frame_newest,
    .close_req, .close_rows, .close_cut, .close_done,
    .query_frame, .query_rows, .query_final, .query_lost,
    .rd_valid, .rd_ready, .rd_pic, .rd_frame, .rd_brow, .rd_bcol, .rd_mean, .rd_resp_valid, .rd_resp_hit,
    .row_valid, .row_index, .row_data, .row_last,
    .chk_valid, .chk_pic, .chk_frame, .chk_brow,
    .cb_ready, .cb_valid, .cb_row, .cb_data, .cb_bcol, .cb_brow, .cb_frame, .cb_ref_buf,
    .cv_valid, .cv_ready, .cv,
    .ev_valid, .ev,
    .job_ready, .job_valid, .job, .cur_valid, .cur_row, .cur_data
  );

  // records
  logic        rec_valid, rec_ready;
  logic [63:0] rec;
  logic        parity_error;
  logic [2:0]  records_lost;

  me_collect #(.VARIANT(VARIANT), .LANES(LANES), .TOP_W(TOP_W), .TOP_H(TOP_H)) collect (
    .clk, .rst(unit_rst[RESET_COLLECT]),
    .res_valid, .res_ready, .res,
    .ev_valid, .ev, .frame_newest,
    .coarse_valid(cv_valid && cv_ready), .coarse_bcol(cv.bcol), .coarse_brow(cv.brow[3:0]), .coarse_err(cv.err),
    .overwrite,
    .close_req, .close_rows, .close_cut, .close_broken(act_broken), .close_noref(act_noref),
    .close_latency(act_latency), .close_done,
    .rec_valid, .rec_ready, .rec,
    .parity_error, .records_lost
  );

`ifndef SYNTHESIS
  // Check that no result is passed on once the frame two after its own has started. The
  // collector registers each sorted result once, so the count is compared as it stood in the
  // sorting cycle.
  logic [15:0] started, started_at_sort;

  always_ff @(posedge clk) begin
    if (rst) started <= '1;
    else if (video_valid && video_sof && !video_abort) started <= started + 16'd1;
    started_at_sort <= started;
  end

  always_ff @(posedge clk) begin
    if (!rst && ev_valid && !ev.err[1])
      assert (16'(started_at_sort - ev.frame) < 16'd2)
      else $error("result of frame %0d passed on after frame %0d started", ev.frame, started_at_sort);
  end
`endif

  // Ethernet protocols, packets and registers; the host block latches its own stream settings
  /* verilator lint_off UNUSEDSIGNAL */
  logic        stream_enable;
  logic [47:0] host_mac;
  logic [31:0] host_ip, board_ip;
  logic [15:0] host_port;
  /* verilator lint_on UNUSEDSIGNAL */

  me_host #(.VARIANT(VARIANT)) host (
    .clk, .rst(unit_rst[RESET_HOST]),
    .mtx_valid, .mtx_ready, .mtx_data, .mtx_last, .mtx_odd,
    .mrx_valid, .mrx_ready, .mrx_data, .mrx_last, .mrx_odd, .mrx_error,
    .mdc, .mdio_o, .mdio_oe, .mdio_i,
    .rec_valid, .rec_ready, .rec, .fs_valid, .fs_frame,
    .parity_error, .records_lost, .overwrite,
    .stat_lock, .stat_pix_running, .stat_pll1_locked, .stat_pll2_locked, .stat_sram_ready,
    .search_enable, .stream_enable, .host_mac, .host_ip, .host_port, .board_ip,
    .reset_request, .phy_reset_n
  );

endmodule
