// Current block-row store

module me_store
  import me_pkg::*;
#(
  parameter int TOP_W = 1920,
  parameter int TOP_H = 1080
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [15:0]       frame_in,

  input  logic [3:0]        s_valid,
  input  logic [3:0][15:0]  s_data,
  input  logic [3:0]        s_sof,
  input  logic [3:0]        s_eol,
  input  logic [3:0]        s_eof,
  input  logic [3:0]        s_abort,

  input  logic [15:0]       query_frame,
  output logic [3:0][6:0]   query_rows,
  output logic [3:0]        query_final,
  output logic [3:0]        query_lost,

  input  logic              rd_valid,
  output logic              rd_ready,
  input  logic [1:0]        rd_pic,
  input  logic [15:0]       rd_frame,
  input  logic [6:0]        rd_brow,
  input  logic [6:0]        rd_bcol,
  input  logic              rd_mean,
  output logic              rd_resp_valid,
  output logic              rd_resp_hit,
  output logic              row_valid,
  output logic [3:0]        row_index,
  output logic [127:0]      row_data,
  output logic              row_last,

  input  logic              chk_valid,
  input  logic [1:0]        chk_pic,
  input  logic [15:0]       chk_frame,
  input  logic [6:0]        chk_brow,
  output logic              overwrite,
  output logic              overwrite_flag,
  output logic [15:0]       overwrite_count
);

  // geometry of the four stored pictures
  function automatic int ceil16(input int value);
    return (value + 15) / 16 * 16;
  endfunction

  // 0 is the top rung, 1 to 3 the lower rungs
  function automatic int width_of(input int pic);
    case (pic)
      0:       return TOP_W;
      1:       return TOP_W * 2 / 3;
      2:       return TOP_W / 2;
      default: return TOP_W / 3;
    endcase
  endfunction

  function automatic int height_of(input int pic);
    case (pic)
      0:       return ceil16(TOP_H);
      1:       return ceil16(TOP_H * 2 / 3);
      2:       return ceil16(TOP_H / 2);
      default: return ceil16(TOP_H / 3);
    endcase
  endfunction

  function automatic int slots_of(input int pic);
    return pic < 2 ? 3 : 2;
  endfunction

  // first word of a slot: pictures follow each other, slots of one block row each
  function automatic int base_of(input int pic, input int slot);
    int base;
    base = 16 * slot * (width_of(pic) / 16);
    for (int q = 0; q < 3; q++)
      if (q < pic) base = base + 16 * slots_of(q) * (width_of(q) / 16);
    return base;
  endfunction

  function automatic logic [191:0] slot_bases();
    logic [191:0] bases;
    bases = '0;
    for (int q = 0; q < 4; q++)
      for (int t = 0; t < slots_of(q); t++)
        bases[16 * (3 * q + t) +: 16] = 16'(base_of(q, t));
    return bases;
  endfunction

  localparam int DEPTH = base_of(3, 2);
  localparam int AW = $clog2(DEPTH);
  localparam logic [191:0] BASES = slot_bases();

  if (TOP_W % 96 != 0 || TOP_W / 16 > 127) begin : g_width_check
    $error("me_store: TOP_W must be a multiple of 96 and at most 2032");
  end

  // line memory in banks of 2,048 words, each with a register after its block RAM
  localparam int BANK  = 2048;
  localparam int BANKS = (DEPTH + BANK - 1) / BANK;
  localparam int SW    = BANKS > 1 ? $clog2(BANKS) : 1;

  logic                    mem_we, write_q;
  logic [AW-1:0]           write_addr;
  logic [127:0]            write_data;
  logic [3:0][AW+127:0]    offer;
  logic [AW-1:0]           mem_raddr;
  logic [BANKS-1:0][127:0] bank_q;
  logic [SW-1:0]           select_d1;

  // A register on the write port keeps the fan-out to every block RAM off the arbiter's path.
  always_ff @(posedge clk) begin
    write_q    <= mem_we && !rst;
    select_d1  <= SW'(int'(mem_raddr) / BANK);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int SIZE = b == BANKS - 1 ? DEPTH - BANK * b : BANK;
    localparam int IW   = $clog2(SIZE);

    // A read never meets a write to its own word unless the slot was taken over under the read,
    // which the overwrite check counts, so the collision bypass is left out.
    (* no_rw_check *) logic [127:0] cells [SIZE];
    logic [127:0] read_data;

    // The bank register is cleared unless its bank was read, so the banks merge through an OR.
    always_ff @(posedge clk) begin
      if (write_q && int'(write_addr) / BANK == b) cells[write_addr[IW-1:0]] <= write_data;
      read_data <= cells[mem_raddr[IW-1:0]];
      bank_q[b] <= int'(select_d1) == b ? read_data : '0;
    end
  end

  logic [127:0] bank_or;

  always_comb begin
    bank_or = '0;
    for (int b = 0; b < BANKS; b++) bank_or = bank_or | bank_q[b];
  end

  // slot tags: the frame and block row whose lines a slot holds, three slots a picture
  logic [11:0]  tag_valid;
  logic [191:0] tag_frame;
  logic [83:0]  tag_brow;

  function automatic logic [2:0] tag_match(input logic [1:0] pic, input logic [15:0] frame,
                                           input logic [6:0] brow);
    logic [2:0] match;
    match = '0;
    for (int q = 0; q < 4; q++)
      for (int s = 0; s < slots_of(q); s++)
        if (int'(pic) == q)
          match[s] = tag_valid[3 * q + s] && tag_frame[16 * (3 * q + s) +: 16] == frame
                  && tag_brow[7 * (3 * q + s) +: 7] == brow;
    return match;
  endfunction

  // Register the four streams and the frame number where they arrive. The scalers and the pad
  // sit by the video input, and a start flag ran from there into a stream's line and slot logic.
  logic [3:0]       s_valid_q, s_sof_q, s_eol_q, s_eof_q, s_abort_q;
  logic [3:0][15:0] s_data_q;
  logic [15:0]      frame_in_q;

  always_ff @(posedge clk) begin
    if (rst) s_valid_q <= '0;
    else s_valid_q <= s_valid;
    s_data_q   <= s_data;
    s_sof_q    <= s_sof;
    s_eol_q    <= s_eol;
    s_eof_q    <= s_eof;
    s_abort_q  <= s_abort;
    frame_in_q <= frame_in;
  end

  // one finished 16-pixel word per stream waits for the write port, top stream first
  logic [3:0]          pend_valid;
  logic [3:0][127:0]   pend_data;
  logic [3:0][AW-1:0]  pend_addr;
  logic [3:0]          grant;

  always_comb begin
    grant = '0;
    for (int p = 3; p >= 0; p--)
      if (pend_valid[p]) grant = 4'(1 << p);
  end

  assign mem_we = |grant;

  // The write address and data register is one per stream and cleared unless granted, so an OR
  // merges them.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) offer[p] <= grant[p] ? {pend_addr[p], pend_data[p]} : '0;
  end

  assign {write_addr, write_data} = offer[0] | offer[1] | offer[2] | offer[3];

  for (genvar p = 0; p < 4; p++) begin : g_stream
    localparam int PAIRS  = width_of(p) / 2;
    localparam int HEIGHT = height_of(p);
    localparam int SLOTS  = slots_of(p);
    localparam int BW     = width_of(p) / 16;
    localparam int BASE0  = base_of(p, 0), BASE1 = base_of(p, 1), BASE2 = base_of(p, 2);

    logic           open, gen, word_valid, word_last, word_gen;
    logic [9:0]     col;
    logic [10:0]    line;
    logic [1:0]     slot, next_slot;
    logic [111:0]   gather;
    logic [127:0]   word;
    logic [AW-1:0]  word_addr;
    logic [2:0]     valid;
    logic [2:0][15:0] frame;
    logic [2:0][6:0]  brow;

    // frame history: the open or latest frame and the one before
    logic           cur_valid, cur_term, prev_valid, orphan_valid;
    logic [15:0]    cur_frame, prev_frame, orphan_frame;
    logic [6:0]     cur_rows, prev_rows;

    logic        beat, start, in_frame, take, row_start, word_done, count_cur, count_prev;
    logic [9:0]  x;
    logic [10:0] y;
    logic [15:0] label;

    assign beat       = s_valid_q[p] && !s_abort_q[p];
    assign start      = beat && s_sof_q[p];
    assign in_frame   = start || open;
    assign x          = start ? 10'd0 : col;
    assign y          = start ? 11'd0 : line;
    assign take       = beat && in_frame && int'(y) < HEIGHT && int'(x) < PAIRS;
    assign label      = start ? frame_in_q : cur_frame;
    assign row_start  = take && x == 10'd0 && y[3:0] == 4'd0;
    assign word_done  = take && x[2:0] == 3'd7;
    assign count_cur  = grant[p] && word_last && word_gen == gen;
    assign count_prev = grant[p] && word_last && word_gen != gen;

    assign pend_valid[p] = word_valid;
    assign pend_data[p]  = word;
    assign pend_addr[p]  = word_addr;
    assign tag_valid[3 * p +: 3]  = valid;
    assign tag_frame[48 * p +: 48] = frame;
    assign tag_brow[21 * p +: 21]  = brow;

    always_ff @(posedge clk) begin
      if (rst) begin
        open         <= 1'b0;
        col          <= '0;
        line         <= '0;
        slot         <= '0;
        next_slot    <= '0;
        word_valid   <= 1'b0;
        gen          <= 1'b0;
        cur_valid    <= 1'b0;
        cur_frame    <= '0;
        cur_term     <= 1'b0;
        cur_rows     <= '0;
        prev_valid   <= 1'b0;
        prev_frame   <= '0;
        prev_rows    <= '0;
        orphan_valid <= 1'b0;
        orphan_frame <= '0;
        valid        <= '0;
      end else begin
        // open a frame, keeping the one before for late queries
        if (start) begin
          open       <= 1'b1;
          gen        <= !gen;
          prev_valid <= cur_valid;
          prev_frame <= cur_frame;
          prev_rows  <= cur_rows + 7'(count_cur);
          cur_valid  <= 1'b1;
          cur_frame  <= frame_in_q;
          cur_rows   <= '0;
          cur_term   <= 1'b0;
        end else begin
          if (count_cur) cur_rows <= cur_rows + 7'd1;
          if (count_prev) prev_rows <= prev_rows + 7'd1;
        end

        // claim the next slot at the first beat of a block row
        if (row_start) begin
          slot             <= next_slot;
          next_slot        <= int'(next_slot) == SLOTS - 1 ? 2'd0 : next_slot + 2'd1;
          valid[next_slot] <= 1'b1;
          frame[next_slot] <= label;
          brow[next_slot]  <= 7'(y >> 4);
        end

        // gather eight pairs into one 16-pixel word
        for (int i = 0; i < 7; i++)
          if (take && x[2:0] == 3'(i)) gather[16 * i +: 16] <= s_data_q[p];
        if (grant[p]) word_valid <= 1'b0;

        // Take the base from slot, because a word never ends in the cycle that claims a slot.
        if (word_done) begin
          word_valid <= 1'b1;
          word       <= {s_data_q[p], gather};
          word_addr  <= {(AW-4)'((slot == 2'd0 ? BASE0 : slot == 2'd1 ? BASE1 : BASE2) / 16) + (AW-4)'(x[9:3]),
                         y[3:0]};
          word_last  <= y[3:0] == 4'd15 && int'(x[9:3]) == BW - 1;
          word_gen   <= start ? !gen : gen;
        end

        // step along the line
        if (beat && in_frame) begin
          col  <= s_eol_q[p] ? 10'd0 : x + 10'd1;
          line <= s_eol_q[p] ? y + 11'd1 : y;
        end

        // close the frame at its end or at a break; a partial block row gives its slot back
        if (s_valid_q[p] && (s_abort_q[p] || s_eof_q[p])) begin
          if (in_frame) begin
            open     <= 1'b0;
            cur_term <= 1'b1;
            if (s_abort_q[p] && (line[3:0] != 4'd0 || col != 10'd0)) begin
              next_slot   <= slot;
              valid[slot] <= 1'b0;
            end
          end else begin
            orphan_valid <= 1'b1;
            orphan_frame <= frame_in_q;
          end
        end
      end
    end

    // answer the dispatcher's question about its frame, one subtraction for equal and newer
    logic [15:0] cur_ahead, prev_ahead;
    logic        cur_same, prev_same, cur_newer, prev_newer;

    assign cur_ahead  = cur_frame - query_frame;
    assign prev_ahead = prev_frame - query_frame;
    assign cur_same   = cur_ahead == 16'd0;
    assign prev_same  = prev_ahead == 16'd0;
    assign cur_newer  = !cur_ahead[15] && !cur_same;
    assign prev_newer = !prev_ahead[15] && !prev_same;

    always_ff @(posedge clk) begin
      if (rst) begin
        query_rows[p]  <= '0;
        query_final[p] <= 1'b0;
        query_lost[p]  <= 1'b0;
      end else begin
        query_rows[p]  <= '0;
        query_final[p] <= 1'b0;
        query_lost[p]  <= 1'b0;
        if (cur_valid && cur_same) begin
          query_rows[p]  <= cur_rows;
          query_final[p] <= cur_term && !(word_valid && word_last);
        end else if (prev_valid && prev_same) begin
          query_rows[p]  <= prev_rows;
          query_final[p] <= !(word_valid && word_last);
        end else if (orphan_valid && orphan_frame == query_frame) begin
          query_final[p] <= 1'b1;
        end else if (cur_valid && cur_newer) begin
          // the stream never opened the frame, or its rows are no longer known
          if (prev_valid && !prev_newer) query_final[p] <= 1'b1;
          else query_lost[p] <= 1'b1;
        end
      end
    end
  end

  // read engine: look up the slot, then one address a cycle for the block's 16 lines
  logic          rd_busy, rd_lookup;
  logic [3:0]    rd_count;
  logic          rd_is_mean;
  logic [1:0]    rd_pic_q;
  logic [6:0]    rd_bcol_q;
  logic [2:0]    rd_match, rd_match_q;
  logic [AW-5:0] rd_base;
  logic          mem_issue;
  logic          rd_accept;

  // slot base in blocks of 16 words
  function automatic logic [AW-5:0] read_base(input logic [1:0] pic, input logic [2:0] match);
    logic [AW-5:0] base;
    base = '0;
    for (int q = 0; q < 4; q++)
      for (int t = 0; t < 3; t++)
        if (int'(pic) == q && match[t]) base = (AW-4)'(BASES[16 * (3 * q + t) +: 16] >> 4);
    return base;
  endfunction

  assign rd_ready  = !rd_busy && !rd_lookup;
  assign rd_accept = rd_valid && rd_ready;
  assign rd_match  = tag_match(rd_pic, rd_frame, rd_brow);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_busy       <= 1'b0;
      rd_lookup     <= 1'b0;
      rd_count      <= '0;
      rd_resp_valid <= 1'b0;
      rd_resp_hit   <= 1'b0;
      mem_issue     <= 1'b0;
      mem_raddr     <= '0;
    end else begin
      rd_resp_valid <= rd_accept;
      rd_resp_hit   <= rd_accept && |rd_match;
      rd_lookup     <= rd_accept;
      mem_issue     <= 1'b0;
      if (rd_accept) begin
        rd_is_mean <= rd_mean;
        rd_pic_q   <= rd_pic;
        rd_bcol_q  <= rd_bcol;
        rd_match_q <= rd_match;
      end
      if (rd_lookup) begin
        rd_busy  <= |rd_match_q;
        rd_base  <= read_base(rd_pic_q, rd_match_q) + (AW-4)'(rd_bcol_q);
        rd_count <= '0;
      end else if (rd_busy) begin
        mem_raddr <= {rd_base, rd_count};
        mem_issue <= 1'b1;
        rd_count  <= rd_count + 4'd1;
        if (rd_count == 4'd15) rd_busy <= 1'b0;
      end
    end
  end

  // line pipeline: block RAM, bank register, then a register after the bank OR
  logic         line_valid, bank_valid, line_q_valid, line_mean, bank_mean, line_q_mean;
  logic [3:0]   line_index, bank_index, line_q_index;
  logic [127:0] line_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid   <= 1'b0;
      bank_valid   <= 1'b0;
      line_q_valid <= 1'b0;
    end else begin
      line_valid   <= mem_issue;
      bank_valid   <= line_valid;
      line_q_valid <= bank_valid;
    end
    line_index   <= rd_count - 4'd1;
    line_mean    <= rd_is_mean;
    bank_index   <= line_index;
    bank_mean    <= line_mean;
    line_q       <= bank_or;
    line_q_index <= bank_index;
    line_q_mean  <= bank_mean;
  end

  // Average line pairs for the L1 block of a mid job. Each line's pixel pairs are summed once with
  // a carry of 1, so the two lines' sums carry the rounding 2 between them.
  logic [7:0][8:0] pair_sums, upper_sums;
  logic [63:0]     mean_line;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pair_sums[k]          = 9'(line_q[16 * k +: 8]) + 9'(line_q[16 * k + 8 +: 8]) + 9'd1;
      mean_line[8 * k +: 8] = 8'((10'(upper_sums[k]) + 10'(pair_sums[k])) >> 2);
    end
  end

  // The lanes want one row a cycle, so the eight L1 rows collect here and leave together.
  logic [63:0]  mean_rows [8];
  logic         draining;
  logic [2:0]   drain_index;

  always_ff @(posedge clk) begin
    if (line_q_valid && !line_q_index[0]) upper_sums <= pair_sums;
    if (line_q_valid && line_q_mean && line_q_index[0]) mean_rows[line_q_index[3:1]] <= mean_line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draining    <= 1'b0;
      drain_index <= '0;
    end else if (line_q_valid && line_q_mean && line_q_index == 4'd9) begin
      draining    <= 1'b1;
      drain_index <= '0;
    end else if (draining) begin
      drain_index <= drain_index + 3'd1;
      if (drain_index == 3'd7) draining <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_last  <= 1'b0;
    end else begin
      row_valid <= (line_q_valid && !line_q_mean) || draining;
      row_last  <= (line_q_valid && !line_q_mean && line_q_index == 4'd15) || (draining && drain_index == 3'd7);
    end
    row_index <= draining ? {1'b0, drain_index} : line_q_index;
    row_data  <= draining ? {64'd0, mean_rows[drain_index]} : line_q;
  end

  // overwrite check at the end of a block's last job, the lookup registered before the count
  logic chk_miss;

  assign overwrite = chk_miss;

  always_ff @(posedge clk) begin
    if (rst) begin
      chk_miss        <= 1'b0;
      overwrite_flag  <= 1'b0;
      overwrite_count <= '0;
    end else begin
      chk_miss <= chk_valid && tag_match(chk_pic, chk_frame, chk_brow) == 3'd0;
      if (chk_miss) begin
        overwrite_flag <= 1'b1;
        if (overwrite_count != 16'hFFFF) overwrite_count <= overwrite_count + 16'd1;
      end
    end
  end

endmodule
