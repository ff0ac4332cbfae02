// Rung scaler

module me_scaler
  import me_pkg::*;
#(
  parameter int TOP_W = 1920,
  parameter int TOP_H = 1080,
  parameter int RATIO = 1
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  input  logic        in_abort,

  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_eof,
  output logic        out_abort,

  output logic        overrun
);

  localparam int OUT_W        = RATIO == 1 ? TOP_W * 2 / 3 : RATIO == 2 ? TOP_W / 2 : TOP_W / 3;
  localparam int OUT_ACTIVE_H = RATIO == 1 ? TOP_H * 2 / 3 : RATIO == 2 ? TOP_H / 2 : TOP_H / 3;
  localparam int OUT_H        = (OUT_ACTIVE_H + 15) / 16 * 16;
  localparam int OUT_PAIRS    = OUT_W / 2;
  localparam int Q_FIRST      = RATIO == 3 ? 4 : 3;
  localparam int PW           = $clog2(TOP_W / 2 + 1);
  localparam int XW           = $clog2(OUT_PAIRS);
  localparam int FIFO_LOG2    = 5;

  function automatic logic signed [7:0] coefficient(input logic phase, input logic [2:0] tap);
    case (RATIO)
      1:       return 8'(COEFF_R1[phase][tap]);
      2:       return 8'(COEFF_R2[tap]);
      default: return 8'(COEFF_R3[tap]);
    endcase
  endfunction

  // tell whether an output has need index q (its last tap), and its phase
  function automatic logic [1:0] produce(input logic [1:0] q_mod3, input logic q_odd, input logic q_started);
    case (RATIO)
      1:       return {q_started && q_mod3 != 2'd2, q_mod3 == 2'd1};
      2:       return {q_started && q_odd, 1'b0};
      default: return {q_started && q_mod3 == 2'd1, 1'b0};
    endcase
  endfunction

  function automatic logic [7:0] round_clamp(input logic signed [19:0] sum);
    logic signed [19:0] value;
    value = (sum + 20'sd64) >>> 7;
    if (value < 0) return 8'd0;
    if (value > 255) return 8'd255;
    return value[7:0];
  endfunction

  // buffer the input

  logic        fifo_pop, fifo_valid, dropping, fifo_push;
  logic [19:0] fifo_head;
  logic [FIFO_LOG2:0] fifo_count;
  logic        fifo_room;

  assign fifo_room = fifo_count < (FIFO_LOG2+1)'(2 ** FIFO_LOG2);
  assign fifo_push = in_valid && fifo_room && (!dropping || in_sof);

  // An overflow drops the rest of the frame, and the next frame start ends its partial output with an abort.
  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
      overrun  <= 1'b0;
    end else begin
      overrun <= in_valid && !fifo_room && !dropping;
      if (in_valid && !fifo_room) dropping <= 1'b1;
      else if (fifo_push && in_sof) dropping <= 1'b0;
    end
  end

  me_sched_fifo #(.WIDTH(20), .DEPTH_LOG2(FIFO_LOG2)) input_fifo (
    .clk, .rst,
    .push(fifo_push), .push_data({in_abort, in_eof, in_eol, in_sof, in_data}),
    .pop(fifo_pop), .head_valid(fifo_valid), .head_data(fifo_head), .count(fifo_count)
  );

  // filter horizontally, one input pair a cycle plus a replicated pair after each line

  logic          hold, flush_done;
  logic          virtual_pending, virtual_last_line, line_start;
  logic [PW-1:0] pair;
  logic [1:0]    pair_mod3;
  logic [7:0]    history [5];
  logic [7:0]    last_sample;

  logic          h0_step, h0_pixel, h0_virtual;
  logic [7:0]    h0_left, h0_right;
  logic [7:0]    h0_window [7];
  logic          h0_a_valid, h0_b_valid, h0_a_phase, h0_b_phase;

  assign fifo_pop   = fifo_valid && !virtual_pending && !hold;
  assign h0_virtual = virtual_pending;
  assign h0_pixel   = fifo_pop && !fifo_head[19];
  assign h0_step    = h0_virtual || h0_pixel;
  assign h0_left    = h0_virtual ? last_sample : fifo_head[7:0];
  assign h0_right   = h0_virtual ? last_sample : fifo_head[15:8];

  // form the window of samples 2p-5 .. 2p+1, clamped at the left edge
  always_comb begin
    logic first;
    first = h0_pixel && (line_start || fifo_head[16]);
    for (int i = 0; i < 5; i++) h0_window[i] = first ? h0_left : history[i];
    h0_window[5] = h0_left;
    h0_window[6] = h0_right;
  end

  // find outputs of slot A (need index 2p) and slot B (2p+1)
  always_comb begin
    logic [PW-1:0] p;
    logic [1:0]    mod_a, mod_b, result_a, result_b;
    p = (h0_pixel && (line_start || fifo_head[16])) ? '0 : pair;
    mod_a = (h0_pixel && (line_start || fifo_head[16])) ? 2'd0 :
            pair_mod3 == 2'd0 ? 2'd0 : pair_mod3 == 2'd1 ? 2'd2 : 2'd1;
    mod_b = mod_a == 2'd2 ? 2'd0 : mod_a + 2'd1;
    result_a = produce(mod_a, 1'b0, 32'(p) * 2 >= Q_FIRST);
    result_b = produce(mod_b, 1'b1, 32'(p) * 2 + 1 >= Q_FIRST);
    h0_a_valid = h0_step && result_a[1];
    h0_b_valid = h0_step && result_b[1];
    h0_a_phase = result_a[0];
    h0_b_phase = result_b[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      virtual_pending   <= 1'b0;
      virtual_last_line <= 1'b0;
      line_start        <= 1'b1;
      pair              <= '0;
      pair_mod3         <= '0;
      hold              <= 1'b0;
    end else begin
      if (flush_done) hold <= 1'b0;

      if (h0_virtual) begin
        virtual_pending <= 1'b0;
        line_start      <= 1'b1;
        pair            <= '0;
        pair_mod3       <= '0;
        if (virtual_last_line) hold <= 1'b1;
      end else if (fifo_pop && fifo_head[19]) begin
        line_start <= 1'b1;
        pair       <= '0;
        pair_mod3  <= '0;
      end else if (h0_pixel) begin
        line_start <= 1'b0;
        if (line_start || fifo_head[16]) begin
          pair      <= PW'(1);
          pair_mod3 <= 2'd1;
        end else begin
          pair      <= pair + 1'b1;
          pair_mod3 <= pair_mod3 == 2'd2 ? 2'd0 : pair_mod3 + 2'd1;
        end
        if (fifo_head[17]) begin
          virtual_pending   <= 1'b1;
          virtual_last_line <= fifo_head[18];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (h0_step) begin
      for (int i = 0; i < 5; i++) history[i] <= h0_window[i + 2];
      last_sample <= h0_right;
    end
  end

  // register window and slots
  logic              h1_a_valid, h1_b_valid;
  logic              h1_line_last, h1_frame_end, h1_start, h1_abort;
  logic [7:0]        h1_window [7];
  logic signed [7:0] h1_a_coefficient [6];
  logic signed [7:0] h1_b_coefficient [6];

  always_ff @(posedge clk) begin
    if (rst) begin
      h1_a_valid   <= 1'b0;
      h1_b_valid   <= 1'b0;
      h1_line_last <= 1'b0;
      h1_frame_end <= 1'b0;
      h1_start     <= 1'b0;
      h1_abort     <= 1'b0;
    end else begin
      h1_a_valid   <= h0_a_valid;
      h1_b_valid   <= h0_b_valid;
      h1_line_last <= h0_virtual;
      h1_frame_end <= h0_virtual && virtual_last_line;
      h1_start     <= h0_pixel && fifo_head[16];
      h1_abort     <= fifo_pop && fifo_head[19];
    end
    h1_window <= h0_window;

    // Register the coefficients of the phase, so a multiplier input comes straight from a
    // flip-flop. The phase select in front of the multipliers had put a LUT and a second long
    // wire on the path.
    for (int t = 0; t < 6; t++) begin
      h1_a_coefficient[t] <= coefficient(h0_a_phase, 3'(t));
      h1_b_coefficient[t] <= coefficient(h0_b_phase, 3'(t));
    end
  end

  // multiply taps
  logic                     h2_a_valid, h2_b_valid, h2_line_last, h2_frame_end, h2_start, h2_abort;
  logic signed [16:0]       h2_a_product [6];
  logic signed [16:0]       h2_b_product [6];

  always_ff @(posedge clk) begin
    if (rst) begin
      h2_a_valid   <= 1'b0;
      h2_b_valid   <= 1'b0;
      h2_line_last <= 1'b0;
      h2_frame_end <= 1'b0;
      h2_start     <= 1'b0;
      h2_abort     <= 1'b0;
    end else begin
      h2_a_valid   <= h1_a_valid;
      h2_b_valid   <= h1_b_valid;
      h2_line_last <= h1_line_last;
      h2_frame_end <= h1_frame_end;
      h2_start     <= h1_start;
      h2_abort     <= h1_abort;
    end
    for (int t = 0; t < 6; t++) begin
      h2_a_product[t] <= $signed({1'b0, h1_window[t]}) * h1_a_coefficient[t];
      h2_b_product[t] <= $signed({1'b0, h1_window[t + 1]}) * h1_b_coefficient[t];
    end
  end

  // add taps
  logic                h3_a_valid, h3_b_valid, h3_line_last, h3_frame_end, h3_start, h3_abort;
  logic signed [19:0]  h3_a_sum, h3_b_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      h3_a_valid   <= 1'b0;
      h3_b_valid   <= 1'b0;
      h3_line_last <= 1'b0;
      h3_frame_end <= 1'b0;
      h3_start     <= 1'b0;
      h3_abort     <= 1'b0;
    end else begin
      h3_a_valid   <= h2_a_valid;
      h3_b_valid   <= h2_b_valid;
      h3_line_last <= h2_line_last;
      h3_frame_end <= h2_frame_end;
      h3_start     <= h2_start;
      h3_abort     <= h2_abort;
    end
    h3_a_sum <= 20'(h2_a_product[0]) + 20'(h2_a_product[1]) + 20'(h2_a_product[2])
              + 20'(h2_a_product[3]) + 20'(h2_a_product[4]) + 20'(h2_a_product[5]);
    h3_b_sum <= 20'(h2_b_product[0]) + 20'(h2_b_product[1]) + 20'(h2_b_product[2])
              + 20'(h2_b_product[3]) + 20'(h2_b_product[4]) + 20'(h2_b_product[5]);
  end

  // pack scaled samples into pairs
  logic [7:0]    a_sample, b_sample, held_sample;
  logic          held;
  logic [XW-1:0] pack_x;
  logic          p_valid, p_line_last, p_frame_end, p_start, p_abort;
  logic [15:0]   p_data;
  logic [XW-1:0] p_x;

  assign a_sample = round_clamp(h3_a_sum);
  assign b_sample = round_clamp(h3_b_sum);

  always_ff @(posedge clk) begin
    if (rst) begin
      held        <= 1'b0;
      pack_x      <= '0;
      p_valid     <= 1'b0;
      p_line_last <= 1'b0;
      p_frame_end <= 1'b0;
      p_start     <= 1'b0;
      p_abort     <= 1'b0;
    end else begin
      p_valid     <= 1'b0;
      p_line_last <= h3_line_last;
      p_frame_end <= h3_frame_end;
      p_start     <= h3_start;
      p_abort     <= h3_abort;

      if (h3_start || h3_abort) begin
        held   <= 1'b0;
        pack_x <= '0;
      end else begin
        case ({h3_a_valid, h3_b_valid, held})
          3'b011, 3'b101: begin
            p_valid <= 1'b1;
            p_data  <= {h3_b_valid ? b_sample : a_sample, held_sample};
            held    <= 1'b0;
          end
          3'b110: begin
            p_valid <= 1'b1;
            p_data  <= {b_sample, a_sample};
          end
          3'b111: begin
            p_valid     <= 1'b1;
            p_data      <= {a_sample, held_sample};
            held_sample <= b_sample;
          end
          3'b010: begin
            held        <= 1'b1;
            held_sample <= b_sample;
          end
          3'b100: begin
            held        <= 1'b1;
            held_sample <= a_sample;
          end
          default: ;
        endcase
        if ({h3_a_valid, h3_b_valid, held} inside {3'b011, 3'b101, 3'b110, 3'b111}) begin
          pack_x <= h3_line_last || pack_x == XW'(OUT_PAIRS - 1) ? '0 : pack_x + 1'b1;
        end
        if (h3_line_last) held <= 1'b0;
      end
      p_x <= pack_x;
    end
  end

  // filter vertically over a five-line store

  (* no_rw_check *) logic [79:0] line_store [OUT_PAIRS];

  logic [10:0]   line_q, rows;
  logic [1:0]    line_mod3;
  logic          line_zero, line_started, rows_zero, rows_last, rows_done;
  logic          flushing, pass_phase, pass_write, pass_first;
  logic [XW-1:0] pass_x;

  logic          out_active, out_active_next;
  logic          v0_valid, v0_virtual, v0_write, v0_produce, v0_phase;
  logic          v0_sof, v0_eol, v0_eof, v0_first_line, v0_line_last;
  logic [XW-1:0] v0_x;
  logic [15:0]   v0_current;
  logic [1:0]    v0_result;

  // Flush passes after the last line: one at line N with write-back, then line N+1 repeated
  // until every stored row is out, because the padding rows equal the last active row.
  always_comb begin
    v0_valid     = p_valid;
    v0_virtual   = 1'b0;
    v0_write     = 1'b1;
    v0_x         = p_x;
    v0_line_last = p_line_last;
    if (flushing) begin
      v0_valid     = pass_phase;
      v0_virtual   = 1'b1;
      v0_write     = pass_write;
      v0_x         = pass_x;
      v0_line_last = pass_x == XW'(OUT_PAIRS - 1);
    end
    v0_result     = produce(line_mod3, line_q[0], line_started);
    v0_produce    = (v0_result[1] || flushing && !pass_first) && !rows_done;
    v0_phase      = v0_result[0];
    v0_first_line = line_zero;
    v0_sof        = v0_produce && rows_zero && v0_x == '0;
    v0_eol        = v0_produce && v0_x == XW'(OUT_PAIRS - 1);
    v0_eof        = v0_eol && rows_last;
    v0_current    = p_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_q     <= '0;
      line_mod3  <= '0;
      rows       <= '0;
      flushing   <= 1'b0;
      pass_phase <= 1'b0;
      pass_write <= 1'b0;
      pass_first <= 1'b0;
      pass_x     <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;

      if (p_start || p_abort) begin
        line_q    <= '0;
        line_mod3 <= '0;
        rows      <= '0;
      end else if (flushing) begin
        pass_phase <= !pass_phase;
        if (pass_phase) begin
          pass_x <= v0_line_last ? '0 : pass_x + 1'b1;
          if (v0_line_last) begin
            if (v0_produce) rows <= rows + 1'b1;
            pass_write <= 1'b0;
            pass_first <= 1'b0;
            if (pass_write) begin
              line_q    <= line_q + 1'b1;
              line_mod3 <= line_mod3 == 2'd2 ? 2'd0 : line_mod3 + 2'd1;
            end
            if (!pass_write && (rows_done || v0_produce && rows_last)) begin
              flushing   <= 1'b0;
              flush_done <= 1'b1;
            end
          end
        end
      end else if (p_valid && p_line_last) begin
        line_q    <= line_q + 1'b1;
        line_mod3 <= line_mod3 == 2'd2 ? 2'd0 : line_mod3 + 2'd1;
        if (v0_produce) rows <= rows + 1'b1;
      end

      if (p_frame_end && !flushing) begin
        flushing   <= 1'b1;
        pass_phase <= 1'b0;
        pass_write <= 1'b1;
        pass_first <= 1'b1;
        pass_x     <= '0;
      end
    end
  end

  // Keep the counter compares in registers, off the flush control path. They trail the counters
  // by a cycle, which is safe because the next pair of a line or pass comes two cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_zero    <= 1'b1;
      line_started <= 1'b0;
      rows_zero    <= 1'b1;
      rows_last    <= 1'b0;
      rows_done    <= 1'b0;
    end else begin
      line_zero    <= line_q == 11'd0;
      line_started <= line_q >= 11'(Q_FIRST);
      rows_zero    <= rows == 11'd0;
      rows_last    <= rows == 11'(OUT_H - 1);
      rows_done    <= rows >= 11'(OUT_H);
    end
  end

  // read five stored lines, with a register behind the store because of its clock-to-output
  logic          va_valid, va_virtual, va_write, va_produce, va_phase, va_first_line;
  logic          va_sof, va_eol, va_eof, va_abort;
  logic [XW-1:0] va_x;
  logic [15:0]   va_current;
  logic [79:0]   store_read;

  logic          v1_valid, v1_virtual, v1_write, v1_produce, v1_phase, v1_first_line;
  logic          v1_sof, v1_eol, v1_eof, v1_abort;
  logic [XW-1:0] v1_x;
  logic [15:0]   v1_current;
  logic [79:0]   v1_stored;

  always_ff @(posedge clk) begin
    store_read <= line_store[v0_x];
    v1_stored  <= store_read;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      va_valid <= 1'b0;
      va_abort <= 1'b0;
      v1_valid <= 1'b0;
      v1_abort <= 1'b0;
    end else begin
      va_valid <= v0_valid && !p_start && !p_abort;
      va_abort <= p_abort || p_start && out_active_next;
      v1_valid <= va_valid;
      v1_abort <= va_abort;
    end
    va_virtual    <= v0_virtual;
    va_write      <= v0_write;
    va_produce    <= v0_produce;
    va_phase      <= v0_phase;
    va_first_line <= v0_first_line;
    va_sof        <= v0_sof;
    va_eol        <= v0_eol;
    va_eof        <= v0_eof;
    va_x          <= v0_x;
    va_current    <= v0_current;
    v1_virtual    <= va_virtual;
    v1_write      <= va_write;
    v1_produce    <= va_produce;
    v1_phase      <= va_phase;
    v1_first_line <= va_first_line;
    v1_sof        <= va_sof;
    v1_eol        <= va_eol;
    v1_eof        <= va_eof;
    v1_x          <= va_x;
    v1_current    <= va_current;
  end

  // select taps on lines q-5 .. q, clamped at the top edge
  logic [15:0] v1_lines [6];

  always_comb begin
    logic [15:0] current;
    current = v1_virtual ? v1_stored[15:0] : v1_current;
    for (int t = 0; t < 5; t++) v1_lines[t] = v1_first_line ? current : v1_stored[16 * (4 - t) +: 16];
    v1_lines[5] = current;
  end

  always_ff @(posedge clk) begin
    if (v1_valid && v1_write) begin
      line_store[v1_x] <= {v1_lines[1], v1_lines[2], v1_lines[3], v1_lines[4], v1_lines[5]};
    end
  end

  // register the taps, because the store's clock-to-output leaves no time for a multiply
  logic        vt_valid, vt_phase, vt_sof, vt_eol, vt_eof, vt_abort;
  logic [15:0] vt_lines [6];

  always_ff @(posedge clk) begin
    if (rst) begin
      vt_valid <= 1'b0;
      vt_abort <= 1'b0;
    end else begin
      vt_valid <= v1_valid && v1_produce;
      vt_abort <= v1_abort;
    end
    vt_phase <= v1_phase;
    vt_sof   <= v1_sof;
    vt_eol   <= v1_eol;
    vt_eof   <= v1_eof;
    vt_lines <= v1_lines;
  end

  // Register the taps again before the multipliers and the products after them. The multipliers
  // are placed where the device has them, often far from the line store and the adders, so
  // only wire is left on those two paths.
  logic              vm_valid, vm_sof, vm_eol, vm_eof, vm_abort;
  logic signed [7:0] vm_coefficient [6];
  logic [15:0]       vm_lines [6];

  always_ff @(posedge clk) begin
    if (rst) begin
      vm_valid <= 1'b0;
      vm_abort <= 1'b0;
    end else begin
      vm_valid <= vt_valid;
      vm_abort <= vt_abort;
    end
    vm_sof   <= vt_sof;
    vm_eol   <= vt_eol;
    vm_eof   <= vt_eof;
    for (int t = 0; t < 6; t++) vm_coefficient[t] <= coefficient(vt_phase, 3'(t));
    vm_lines <= vt_lines;
  end

  // multiply taps of both pixels
  logic               v2_valid, v2_sof, v2_eol, v2_eof, v2_abort;
  logic signed [16:0] v2_product [2][6];

  always_ff @(posedge clk) begin
    if (rst) begin
      v2_valid <= 1'b0;
      v2_abort <= 1'b0;
    end else begin
      v2_valid <= vm_valid;
      v2_abort <= vm_abort;
    end
    v2_sof <= vm_sof;
    v2_eol <= vm_eol;
    v2_eof <= vm_eof;
    for (int t = 0; t < 6; t++) begin
      v2_product[0][t] <= $signed({1'b0, vm_lines[t][7:0]}) * vm_coefficient[t];
      v2_product[1][t] <= $signed({1'b0, vm_lines[t][15:8]}) * vm_coefficient[t];
    end
  end

  // carry the products to the adders
  logic               vp_valid, vp_sof, vp_eol, vp_eof, vp_abort;
  logic signed [16:0] vp_product [2][6];

  always_ff @(posedge clk) begin
    if (rst) begin
      vp_valid <= 1'b0;
      vp_abort <= 1'b0;
    end else begin
      vp_valid <= v2_valid;
      vp_abort <= v2_abort;
    end
    vp_sof     <= v2_sof;
    vp_eol     <= v2_eol;
    vp_eof     <= v2_eof;
    vp_product <= v2_product;
  end

  // add taps
  logic               v3_valid, v3_sof, v3_eol, v3_eof, v3_abort;
  logic signed [19:0] v3_sum [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      v3_valid <= 1'b0;
      v3_abort <= 1'b0;
    end else begin
      v3_valid <= vp_valid;
      v3_abort <= vp_abort;
    end
    v3_sof <= vp_sof;
    v3_eol <= vp_eol;
    v3_eof <= vp_eof;
    for (int i = 0; i < 2; i++) begin
      v3_sum[i] <= 20'(vp_product[i][0]) + 20'(vp_product[i][1]) + 20'(vp_product[i][2])
                 + 20'(vp_product[i][3]) + 20'(vp_product[i][4]) + 20'(vp_product[i][5]);
    end
  end

  // register the output

  assign out_active_next = out_active || va_valid && va_produce && va_sof
                           || v1_valid && v1_produce && v1_sof || vt_valid && vt_sof
                           || vm_valid && vm_sof || v2_valid && v2_sof || vp_valid && vp_sof
                           || v3_valid && v3_sof;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      out_abort  <= 1'b0;
      out_sof    <= 1'b0;
      out_eol    <= 1'b0;
      out_eof    <= 1'b0;
      out_active <= 1'b0;
    end else begin
      out_valid <= v3_valid || v3_abort;
      out_abort <= v3_abort;
      out_sof   <= v3_valid && v3_sof;
      out_eol   <= v3_valid && v3_eol;
      out_eof   <= v3_valid && v3_eof;
      if (v3_abort) out_active <= 1'b0;
      else if (v3_valid && v3_sof) out_active <= 1'b1;
      else if (v3_valid && v3_eof) out_active <= 1'b0;
    end
    out_data <= {round_clamp(v3_sum[1]), round_clamp(v3_sum[0])};
  end

endmodule
