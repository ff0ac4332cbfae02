// Video input

module me_video_in #(
  parameter int TOP_W = 1920,
  parameter int TOP_H = 1080
) (
  input  logic        pix_clk,
  input  logic        pix_rst,
  input  logic        pix_prst,
  input  logic [9:0]  pix_luma,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_prst,
  output logic        vid_valid,
  input  logic        vid_ready,
  output logic [15:0] vid_data,
  output logic        vid_sof,
  output logic        vid_eol,
  output logic        vid_eof,
  output logic        vid_abort
);

  localparam int XW = $clog2(TOP_W + 1);
  localparam int YW = $clog2(TOP_H + 1);

  localparam logic [2:0] WAIT_BLANK = 3'd0;
  localparam logic [2:0] WAIT_START = 3'd1;
  localparam logic [2:0] LINE       = 3'd2;
  localparam logic [2:0] GAP        = 3'd3;
  localparam logic [2:0] TAIL       = 3'd4;

  typedef struct packed {
    logic        aborted;
    logic        sof;
    logic        eol;
    logic        eof;
    logic [15:0] pair;
  } entry_t;

  // Register the resets again near their loads, one copy for each group of registers, all fed by the
  // same expression so that they change in the same cycle. The copies are kept, to avoid synthesis
  // merging them with each other or with the reset copies of other shell units.
  logic pix_timing_rst;
  logic pix_entry_rst;
  logic pix_fifo_rst;
  logic core_rst_q;
  logic core_prst_q;
  logic core_fifo_rst;

  initial begin
    core_rst_q  = 1'b1;
    core_prst_q = 1'b1;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    core_rst_q  <= core_rst;
    core_prst_q <= core_prst;
  end

  me_reset_copy pix_timing_copy (.clk(pix_clk), .rst(pix_rst), .prst(pix_prst), .q(pix_timing_rst));
  me_reset_copy pix_entry_copy (.clk(pix_clk), .rst(pix_rst), .prst(pix_prst), .q(pix_entry_rst));
  me_reset_copy pix_fifo_copy (.clk(pix_clk), .rst(pix_rst), .prst(pix_prst), .q(pix_fifo_rst));
  me_reset_copy core_fifo_copy (.clk(core_clk), .rst(core_rst), .prst(core_prst), .q(core_fifo_rst));

  // luma history for TRS search
  logic [9:0] luma [4];
  logic       trs_ahead;

  always_ff @(posedge pix_clk) begin
    luma[0]   <= pix_luma;
    luma[1]   <= luma[0];
    luma[2]   <= luma[1];
    luma[3]   <= luma[2];
    trs_ahead <= luma[2] == 10'h3FF && luma[1] == 10'h000 && luma[0] == 10'h000 && pix_luma[9];
  end

  // decode TRS at the oldest word
  logic       trs;
  logic       trs_v;
  logic       trs_h;
  logic [1:0] skip;

  assign trs   = trs_ahead && skip == 0;
  assign trs_v = luma[0][7];
  assign trs_h = luma[0][6];

  // round to 8 bits
  logic [8:0] rounded;
  logic [7:0] pixel;

  assign rounded = 9'(({1'b0, luma[3]} + 11'd2) >> 2);
  assign pixel   = rounded[8] ? 8'd255 : rounded[7:0];

  // line and frame timing
  logic [2:0]    mode;
  logic [XW-1:0] column;
  logic [YW-1:0] row;
  logic          at_last;
  logic          at_full;
  logic          last_row;
  logic          sof_due;
  logic          abort_due;
  logic          overflow_seen;
  logic [7:0]    left;
  logic [15:0]   last_pair;

  logic   emit_valid;
  entry_t emit;
  logic   w_valid;
  logic   w_ready;
  entry_t w_data;

  logic sample;
  logic pair_due;
  logic frame_end;
  logic broken;
  logic [2:0] broken_mode;

  // Hold the last pair of a frame until blanking confirms the line count, so
  // that a frame with an extra line ends in an abort instead of a clean end.
  assign sample   = skip == 0 && !trs_ahead && mode == LINE;
  assign pair_due = sample && column[0] && !(last_row && at_last);

  always_comb begin
    frame_end   = 1'b0;
    broken      = 1'b0;
    broken_mode = WAIT_BLANK;
    if (trs) begin
      case (mode)
        LINE: begin
          broken_mode = trs_v ? WAIT_START : WAIT_BLANK;
          if (!trs_h || !at_full)
            broken = 1'b1;
          else if (!last_row && trs_v)
            broken = 1'b1;
          else if (last_row && trs_v)
            frame_end = 1'b1;
        end
        GAP: begin
          broken_mode = WAIT_START;
          broken = trs_v;
        end
        TAIL: begin
          broken_mode = WAIT_BLANK;
          if (trs_v)
            frame_end = 1'b1;
          else if (!trs_h)
            broken = 1'b1;
        end
        default: ;
      endcase
    end else if (sample && at_full) begin
      broken = 1'b1;
    end
    if (overflow_seen) begin
      broken      = 1'b1;
      broken_mode = WAIT_BLANK;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (pix_timing_rst) begin
      skip      <= '0;
      mode      <= WAIT_BLANK;
      column    <= '0;
      row       <= '0;
      at_last   <= 1'b0;
      at_full   <= 1'b0;
      last_row  <= 1'b0;
      sof_due   <= 1'b0;
      abort_due <= 1'b0;
    end else begin
      if (trs)
        skip <= 2'd3;
      else if (skip != 0)
        skip <= skip - 1'b1;

      // step the line and frame state
      if (broken) begin
        mode      <= broken_mode;
        abort_due <= 1'b1;
      end else if (frame_end) begin
        mode <= WAIT_START;
      end else if (trs) begin
        case (mode)
          WAIT_BLANK: if (trs_v) mode <= WAIT_START;
          WAIT_START:
            if (!trs_h && !trs_v) begin
              if (abort_due) begin
                mode <= WAIT_BLANK;
              end else begin
                mode     <= LINE;
                row      <= YW'(1);
                last_row <= TOP_H == 1;
                sof_due  <= 1'b1;
              end
            end
          LINE: mode <= last_row ? TAIL : GAP;
          GAP:
            if (!trs_h) begin
              mode     <= LINE;
              row      <= row + 1'b1;
              last_row <= row == YW'(TOP_H - 1);
            end
          default: ;
        endcase
      end

      // count samples of the line
      if (trs) begin
        column  <= '0;
        at_last <= 1'b0;
        at_full <= 1'b0;
      end else if (sample) begin
        column  <= column + 1'b1;
        at_last <= column == XW'(TOP_W - 2);
        at_full <= at_last;
      end

      if (pair_due)
        sof_due <= 1'b0;
      if (abort_due && !emit_valid && w_ready)
        abort_due <= 1'b0;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (sample && !column[0])
      left <= pixel;
    if (sample && column[0])
      last_pair <= {pixel, left};
  end

  // register each entry before the FIFO
  always_ff @(posedge pix_clk) begin
    if (pix_entry_rst) begin
      emit_valid    <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      emit_valid    <= (pair_due || frame_end) && !broken;
      overflow_seen <= emit_valid && !w_ready;
    end
    emit <= '0;
    if (frame_end) begin
      emit.eol  <= 1'b1;
      emit.eof  <= 1'b1;
      emit.pair <= last_pair;
    end else begin
      emit.sof  <= sof_due;
      emit.eol  <= at_last;
      emit.pair <= {pixel, left};
    end
  end

  always_comb begin
    w_valid = emit_valid || abort_due;
    w_data  = emit;
    if (!emit_valid) begin
      w_data         = '0;
      w_data.aborted = 1'b1;
    end
  end

  // cross to the core
  logic       r_valid;
  entry_t     r_data;
  logic [4:0] unused_free;

  me_cdc_fifo #(.WIDTH(20), .DEPTH_LOG2(4)) crossing (
    .wclk(pix_clk), .wrst(pix_fifo_rst),
    .w_valid, .w_ready, .w_data, .w_free(unused_free),
    .rclk(core_clk), .rrst(core_fifo_rst),
    .r_valid, .r_ready(vid_ready), .r_data
  );

  // close a frame left open by a pixel-side reset
  logic frame_open;
  logic cut;

  assign cut = core_prst_q && frame_open;

  always_ff @(posedge core_clk) begin
    if (core_rst_q)
      frame_open <= 1'b0;
    else if (vid_valid && vid_ready)
      frame_open <= cut ? 1'b0 : (vid_sof || frame_open) && !vid_eof && !vid_abort;
  end

  assign vid_valid = r_valid || cut;
  assign vid_data  = cut ? 16'h0000 : r_data.pair;
  assign vid_sof   = !cut && r_data.sof;
  assign vid_eol   = !cut && r_data.eol;
  assign vid_eof   = !cut && r_data.eof;
  assign vid_abort = cut || r_data.aborted;

endmodule
