// Window scheduler

module me_sched
  import me_pkg::*;
#(
  parameter int  TOP_W   = 1920,
  parameter int  TOP_H   = 1080,
  localparam int READERS = 11,
  localparam int WRITERS = 3,
  localparam int BANKS   = 3
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       wr_buf,

  // read requesters: lanes 0..9, coarse reader 10
  input  logic [READERS-1:0]         wreq_valid,
  output logic [READERS-1:0]         wreq_ready,
  input  window_req_t [READERS-1:0]  wreq,
  output logic [READERS-1:0]         wret_valid,
  output logic [READERS-1:0][4:0]    wret_row,
  output logic [READERS-1:0][5:0]    wret_beat,
  output logic [READERS-1:0][63:0]   wret_data,
  output logic [READERS-1:0][1:0]    wret_err,

  // writers: top 0, pyramid 1, rung 2
  input  logic [WRITERS-1:0]         wrq_valid,
  output logic [WRITERS-1:0]         wrq_ready,
  input  write_req_t [WRITERS-1:0]   wrq,
  input  logic [WRITERS-1:0]         wd_valid,
  output logic [WRITERS-1:0]         wd_ready,
  input  logic [WRITERS-1:0][63:0]   wd_data,

  // SRAM controller core ports
  output logic [BANKS-1:0]           sram_cmd_valid,
  input  logic [BANKS-1:0]           sram_cmd_ready,
  output logic [BANKS-1:0]           sram_cmd_write,
  output logic [BANKS-1:0][19:0]     sram_cmd_addr,
  output logic [BANKS-1:0][4:0]      sram_cmd_len,
  output logic [BANKS-1:0][15:0]     sram_cmd_tag,
  output logic [BANKS-1:0]           sram_wr_valid,
  input  logic [BANKS-1:0]           sram_wr_ready,
  output logic [BANKS-1:0][63:0]     sram_wr_data,
  input  logic [BANKS-1:0]           sram_rd_valid,
  input  logic [BANKS-1:0][63:0]     sram_rd_data,
  input  logic [BANKS-1:0][15:0]     sram_rd_tag,
  input  logic [BANKS-1:0][3:0]      sram_rd_beat,
  input  logic [BANKS-1:0]           sram_rd_last,
  input  logic [BANKS-1:0]           sram_rd_perr,
  input  logic [BANKS-1:0]           sram_rd_abort,
  input  logic [BANKS-1:0]           sram_ready,
  input  logic [2:0]                 sram_epoch
);

  localparam int TOP_HP  = (TOP_H + 15) / 16 * 16;

  // keep these records identical in me_sched_port
  typedef struct packed {
    logic [2:0]  epoch;
    logic        write;
    logic [19:0] addr;
    logic [4:0]  len;
    logic [3:0]  requester;
    logic [4:0]  row;
    logic [2:0]  burst;
    logic [3:0]  beats;
  } issue_t;

  typedef struct packed {
    logic [3:0]  requester;
    logic [4:0]  row;
    logic [5:0]  beat;
    logic [1:0]  err;
    logic        last;
    logic        blank;
    logic [63:0] data;
  } return_t;
  localparam int LANES   = READERS - 1;
  localparam int COARSE  = READERS - 1;

  function automatic int words_per_line(input int picture);
    case (picture)
      0:       return TOP_W / 4;
      1:       return TOP_W / 8;
      2:       return TOP_W / 16;
      3:       return TOP_W / 6;
      4:       return TOP_W / 8;
      default: return TOP_W / 12;
    endcase
  endfunction

  function automatic int picture_height(input int picture);
    case (picture)
      0:       return TOP_HP;
      1:       return TOP_HP / 2;
      2:       return TOP_HP / 4;
      3:       return (TOP_H * 2 / 3 + 15) / 16 * 16;
      4:       return (TOP_H / 2 + 15) / 16 * 16;
      default: return (TOP_H / 3 + 15) / 16 * 16;
    endcase
  endfunction

  // SRAM epoch and the write buffer as seen here
  logic [2:0] epoch_now;
  logic       wr_buf_seen;

  // track read requesters
  logic [READERS-1:0]       head_valid, head_buffer, head_row_end, head_last_row;
  logic [READERS-1:0][1:0]  head_bank;
  logic [READERS-1:0][2:0]  head_picture, head_epoch;
  logic [READERS-1:0][10:0] head_first_y;
  logic [READERS-1:0][8:0]  head_first_x, head_words;
  logic [READERS-1:0][4:0]  head_rows, head_row, head_sent;
  logic [READERS-1:0]       read_grant, advance, burst_done;
  logic [4:0]               next_row, next_sent;
  logic                     next_row_end, next_last_row;

  for (genvar r = 0; r < READERS; r++) begin : reader
    me_sched_reader requester (
      .clk, .rst, .epoch(epoch_now),
      .req_valid(wreq_valid[r]), .req_ready(wreq_ready[r]), .req(wreq[r]),
      .head_valid(head_valid[r]), .head_bank(head_bank[r]), .head_buffer(head_buffer[r]),
      .head_picture(head_picture[r]), .head_epoch(head_epoch[r]), .head_first_y(head_first_y[r]),
      .head_first_x(head_first_x[r]), .head_words(head_words[r]), .head_rows(head_rows[r]),
      .head_row(head_row[r]), .head_sent(head_sent[r]), .head_row_end(head_row_end[r]),
      .head_last_row(head_last_row[r]),
      .grant(read_grant[r]), .advance(advance[r]), .next_row, .next_sent, .next_row_end,
      .next_last_row, .burst_done(burst_done[r])
    );
  end

  // connect bank ports
  logic [BANKS-1:0]         read_ok, write_ok, data_ok, data_room;
  logic [BANKS-1:0]         grant_read, grant_write, trim_read;
  logic [3:0]               trim_beats;
  logic [BANKS-1:0]         issue_valid;
  logic                     issue_local;
  issue_t                   issue;
  logic [BANKS-1:0]         data_push, data_push_q;
  logic [63:0]              bus_data, bus_data_q;
  logic [BANKS-1:0]         return_valid, return_pop, head_advance, next_valid;
  return_t [BANKS-1:0]      return_head, next_head;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic        cmd_valid, cmd_ready, cmd_write, wr_valid, wr_ready, flushing;
    logic [19:0] cmd_addr;
    logic [4:0]  cmd_len;
    logic [15:0] cmd_tag, rd_tag;
    logic [63:0] wr_data, rd_data;
    logic        rd_valid, rd_last, rd_perr, rd_abort;
    logic [3:0]  rd_beat;
    logic        port_return_valid, port_return_pop;
    return_t     port_return_head;

    me_sched_port port (
      .clk, .rst,
      .grant_read(grant_read[b]), .grant_write(grant_write[b]),
      .trim_read(trim_read[b]), .trim_beats,
      .read_ok(read_ok[b]), .write_ok(write_ok[b]),
      .issue_valid(issue_valid[b]), .issue_local, .issue_bits(issue),
      .data_push(data_push_q[b]), .data_in(bus_data_q), .data_ok(data_ok[b]),
      .return_valid(port_return_valid), .return_bits(port_return_head), .return_pop(port_return_pop),
      .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_len, .cmd_tag,
      .wr_valid, .wr_ready, .wr_data,
      .rd_valid, .rd_data, .rd_tag, .rd_beat, .rd_last, .rd_perr, .rd_abort,
      .ready(sram_ready[b]), .epoch(sram_epoch), .flushing
    );

    // Add one register stage each way, because the controller sits by its SRAM bank on a side
    // of the device. The flush empties the command and write stages as the port reset empties
    // the controller's FIFO. It starts a cycle after the epoch moves, which is safe because the
    // controller closes in that same cycle. An old return is dropped by its tag.
    me_skid #(.WIDTH(42)) command_stage (
      .clk, .rst, .clear(flushing),
      .in_valid(cmd_valid), .in_ready(cmd_ready), .in_data({cmd_write, cmd_addr, cmd_len, cmd_tag}),
      .out_valid(sram_cmd_valid[b]), .out_ready(sram_cmd_ready[b]),
      .out_data({sram_cmd_write[b], sram_cmd_addr[b], sram_cmd_len[b], sram_cmd_tag[b]})
    );

    me_skid #(.WIDTH(64)) data_stage (
      .clk, .rst, .clear(flushing),
      .in_valid(wr_valid), .in_ready(wr_ready), .in_data(wr_data),
      .out_valid(sram_wr_valid[b]), .out_ready(sram_wr_ready[b]), .out_data(sram_wr_data[b])
    );

    // Hold each bank's return head in a register stage with a spare entry, so the pop into the
    // port's queue comes from a flip-flop. The stage is written out here because the take logic
    // needs its next head.
    logic    spare_valid;
    return_t spare_head;

    assign port_return_pop = !spare_valid;
    assign head_advance[b] = !return_valid[b] || return_pop[b];
    assign next_valid[b]   = head_advance[b] ? spare_valid || port_return_valid : return_valid[b];
    assign next_head[b]    = head_advance[b] ? (spare_valid ? spare_head : port_return_head) : return_head[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        return_valid[b] <= 1'b0;
        spare_valid     <= 1'b0;
      end else if (head_advance[b]) begin
        return_valid[b] <= next_valid[b];
        spare_valid     <= 1'b0;
      end else if (port_return_valid) begin
        spare_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (head_advance[b]) return_head[b] <= next_head[b];
      if (!spare_valid) spare_head <= port_return_head;
    end

    /* verilator lint_off PINCONNECTEMPTY */
    me_skid #(.WIDTH(87), .SKID(1'b0)) return_stage (
      .clk, .rst, .clear(1'b0),
      .in_valid(sram_rd_valid[b]), .in_ready(),
      .in_data({sram_rd_data[b], sram_rd_tag[b], sram_rd_beat[b], sram_rd_last[b], sram_rd_perr[b], sram_rd_abort[b]}),
      .out_valid(rd_valid), .out_ready(1'b1), .out_data({rd_data, rd_tag, rd_beat, rd_last, rd_perr, rd_abort})
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_now   <= '0;
      wr_buf_seen <= 1'b0;
    end else begin
      epoch_now   <= sram_epoch;
      wr_buf_seen <= wr_buf;
    end
  end

  // granted burst
  logic        g_valid, g_write, g_buffer;
  logic [2:0]  g_epoch;
  logic [3:0]  g_requester;
  logic [1:0]  g_bank;
  logic [2:0]  g_picture, g_burst;
  logic [10:0] g_y;
  logic [8:0]  g_x;
  logic [4:0]  g_len, g_row;
  logic [3:0]  g_beats;

  // burst of the registered grant
  logic [2:0]  select_picture;
  logic [10:0] select_y, select_first_y;
  logic [8:0]  select_x, select_first_x, select_words;
  logic [4:0]  select_len, select_row, select_rows, select_sent;
  logic [3:0]  select_requester;
  logic [2:0]  select_epoch;
  logic        select_buffer, select_row_end, select_last_row;

  // position of the requester granted a cycle earlier
  logic [4:0]  g_rows, g_sent;
  logic [8:0]  g_words;
  logic        g_row_end, g_last_row;

  // Grant writers in order, then the coarse reader, then lanes round-robin. The grant is
  // registered, so its owner is masked for one cycle and the ports reserve with a margin of one.
  logic [WRITERS-1:0][1:0] writer_bank;
  logic [WRITERS-1:0]      writer_ready;
  logic [READERS-1:0]      reader_ready;
  logic [LANES-1:0]        lane_mask, lane_masked, lane_low, lane_first;
  logic [READERS+WRITERS-1:0] grant, grant_q;
  logic                    bus_busy, write_q, read_q;
  logic [1:0]              bus_writer, bus_bank, bank_q;
  logic [3:0]              bus_left;

  always_comb begin
    for (int w = 0; w < WRITERS; w++) begin
      writer_bank[w]  = line_bank(wrq[w].y);
      writer_ready[w] = wrq_valid[w] && write_ok[writer_bank[w]] && !bus_busy && !write_q;
    end
    for (int r = 0; r < READERS; r++) begin
      reader_ready[r] = head_valid[r] && read_ok[head_bank[r]] && !grant_q[r];
    end
  end

  // Take the lowest ready lane at or above the pointer, else the lowest ready lane. Both lowest
  // bits are found at once and the choice comes last, to keep the slowest path of the unit short.
  always_comb begin
    lane_masked = reader_ready[LANES-1:0] & lane_mask;
    lane_low    = reader_ready[LANES-1:0] & (~reader_ready[LANES-1:0] + 1'b1);
    lane_first  = |lane_masked ? lane_masked & (~lane_masked + 1'b1) : lane_low;
  end

  always_comb begin
    grant = '0;
    if (writer_ready[0]) grant[READERS] = 1'b1;
    else if (writer_ready[1]) grant[READERS + 1] = 1'b1;
    else if (writer_ready[2]) grant[READERS + 2] = 1'b1;
    else if (reader_ready[COARSE]) grant[COARSE] = 1'b1;
    else grant[LANES-1:0] = lane_first;

  end

  // bank of the registered grant, whose owner still shows the same burst
  always_comb begin
    bank_q = '0;
    for (int r = 0; r < READERS; r++) bank_q |= {2{grant_q[r]}} & head_bank[r];
    for (int w = 0; w < WRITERS; w++) bank_q |= {2{grant_q[READERS + w]}} & writer_bank[w];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q   <= '0;
      write_q   <= 1'b0;
      read_q    <= 1'b0;
      lane_mask <= '1;
    end else begin
      grant_q <= grant;
      write_q <= |writer_ready;
      read_q  <= !(|writer_ready) && |reader_ready;
      // the lanes above the granted one come first, one cycle late
      if (|grant_q[LANES-1:0]) lane_mask <= ~((grant_q[LANES-1:0] << 1) - 1'b1);
    end
  end

  assign read_grant = grant_q[READERS-1:0];
  assign wrq_ready  = grant_q[READERS +: WRITERS];

  always_comb begin
    grant_read  = '0;
    grant_write = '0;
    trim_read   = '0;
    if (read_q) grant_read[bank_q] = 1'b1;
    if (write_q) grant_write[bank_q] = 1'b1;
    if (g_valid && !g_write) trim_read[g_bank] = 1'b1;
    trim_beats = 4'd8 - g_beats;
  end

  // move one write burst at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_busy   <= 1'b0;
      bus_writer <= '0;
      bus_bank   <= '0;
      bus_left   <= '0;
    end else if (write_q) begin
      bus_busy <= 1'b1;
      bus_bank <= bank_q;
      bus_left <= 4'((select_len + 5'd1) >> 1);
      for (int w = 0; w < WRITERS; w++) begin
        if (grant_q[READERS + w]) bus_writer <= 2'(w);
      end
    end else if (|data_push) begin
      bus_left <= bus_left - 4'd1;
      if (bus_left == 4'd1) bus_busy <= 1'b0;
    end
  end

  // Take the room flags through a register beside the bus logic. The ports sit by their banks,
  // and the flag's wire, the bus select and the writer's ready did not fit one cycle.
  always_ff @(posedge clk) begin
    if (rst) data_room <= '1;
    else data_room <= data_ok;
  end

  always_comb begin
    wd_ready  = '0;
    data_push = '0;
    if (bus_busy && data_room[bus_bank]) wd_ready[bus_writer] = 1'b1;
    if (bus_busy && data_room[bus_bank] && wd_valid[bus_writer]) data_push[bus_bank] = 1'b1;
    bus_data = wd_data[bus_writer];
  end

  // Register the write bus, because the ports sit toward their SRAM banks and the data queue's
  // count would otherwise feed its own push through the writer select.
  always_ff @(posedge clk) begin
    if (rst) data_push_q <= '0;
    else data_push_q <= data_push;
    bus_data_q <= bus_data;
  end

  // select the granted burst as an AND-OR of one-hot terms
  always_comb begin
    select_requester = '0;
    select_picture   = '0;
    select_epoch     = '0;
    select_buffer    = 1'b0;
    select_first_y   = '0;
    select_first_x   = '0;
    select_words     = '0;
    select_rows      = '0;
    select_row       = '0;
    select_sent      = '0;
    select_row_end   = 1'b0;
    select_last_row  = 1'b0;
    for (int r = 0; r < READERS; r++) begin
      select_requester |= {4{grant_q[r]}} & 4'(r);
      select_picture   |= {3{grant_q[r]}} & head_picture[r];
      select_epoch     |= {3{grant_q[r]}} & head_epoch[r];
      select_buffer    |= grant_q[r] & head_buffer[r];
      select_first_y   |= {11{grant_q[r]}} & head_first_y[r];
      select_first_x   |= {9{grant_q[r]}} & head_first_x[r];
      select_words     |= {9{grant_q[r]}} & head_words[r];
      select_rows      |= {5{grant_q[r]}} & head_rows[r];
      select_row       |= {5{grant_q[r]}} & head_row[r];
      select_sent      |= {5{grant_q[r]}} & head_sent[r];
      select_row_end   |= grant_q[r] & head_row_end[r];
      select_last_row  |= grant_q[r] & head_last_row[r];
    end

    // A read moves 16 words a burst and one line a row. Its length is the words left at the
    // end of a row, else 16, and only bit 4 of the words left differs from the request.
    select_y = select_first_y + 11'(select_row);
    select_x = {select_first_x[8:4] + select_sent, select_first_x[3:0]};
    if (select_row_end) select_len = {select_words[4] ^ select_sent[0], select_words[3:0]};
    else select_len = {read_q, 4'd0};

    for (int w = 0; w < WRITERS; w++) begin
      select_requester |= {4{grant_q[READERS + w]}} & 4'(READERS + w);
      select_picture   |= {3{grant_q[READERS + w]}} & wrq[w].picture;
      select_y         |= {11{grant_q[READERS + w]}} & wrq[w].y;
      select_x         |= {9{grant_q[READERS + w]}} & wrq[w].x_word;
      select_len       |= {5{grant_q[READERS + w]}} & wrq[w].words;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) g_valid <= 1'b0;
    else g_valid <= read_q || write_q;
    g_write     <= write_q;
    g_bank      <= bank_q;
    g_requester <= select_requester;
    g_picture   <= select_picture;
    g_y         <= select_y;
    g_x         <= select_x;
    g_len       <= select_len;
    g_beats     <= 4'((select_len + 5'd1) >> 1);
    g_row       <= select_row;
    g_burst     <= select_sent[2:0];
    g_epoch     <= write_q ? epoch_now : select_epoch;
    g_buffer    <= select_buffer;
    g_sent      <= select_sent;
    g_words     <= select_words;
    g_rows      <= select_rows;
    g_row_end   <= select_row_end;
    g_last_row  <= select_last_row;
  end

  // Work out the next burst of the read granted a cycle earlier and hand it back to its
  // requester.
  always_ff @(posedge clk) begin
    if (rst) advance <= '0;
    else advance <= read_grant;
  end

  always_comb begin
    logic [4:0] left_high;
    left_high     = g_words[8:4] - g_sent;
    next_row      = g_row;
    next_sent     = g_sent + 5'd1;
    next_row_end  = left_high[4:2] == '0 && (!left_high[1] || !left_high[0] && g_words[3:0] == '0);
    next_last_row = g_last_row;
    if (g_row_end) begin
      next_row      = g_row + 5'd1;
      next_sent     = '0;
      next_row_end  = fits_burst(g_words);
      next_last_row = g_row + 5'd2 == g_rows;
    end
  end

  // pick the buffer and the writer's mark, divide the line by three
  logic [5:0][10:0] mark;
  logic [5:0]       write_buffer;
  logic             b_buffer, b_first;
  logic [10:0]      b_mark;
  logic             c_valid, c_write, c_buffer;
  logic [19:0]      c_base;
  logic [10:0]      c_y, c_mark;
  logic [8:0]       c_group, c_words, c_x;
  logic [1:0]       c_bank;
  logic [3:0]       c_requester, c_beats;
  logic [4:0]       c_len, c_row;
  logic [2:0]       c_burst, c_picture, c_epoch;
  logic [21:0]      y_times;
  logic             c_passes;

  // A write takes the buffer set that wr_buf names at the first burst of its picture, so a
  // picture still being finished after the next frame start stays in its own set.
  assign b_first  = g_y == '0 && g_x == '0;
  assign b_buffer = !g_write ? g_buffer : b_first ? wr_buf_seen : write_buffer[g_picture];
  // Line / 3 is taken as (y * 683) >> 11, which is exact for every line below 2046.
  assign y_times  = 22'(g_y) * 22'd683;

  // The mark moves when the first burst of a line passes this point, in issue order with reads.
  // In the cycle in which wr_buf changes the next stage compares against the new buffer, so the
  // mark it takes is the new buffer's zero, not the old buffer's mark.
  assign c_passes = c_valid && c_write && c_x == '0 && c_buffer == wr_buf_seen;
  assign b_mark   = c_passes && c_picture == g_picture ? c_y + 11'd1 : mark[g_picture];

  always_ff @(posedge clk) begin
    if (rst) begin
      mark         <= '0;
      write_buffer <= '0;
    end else begin
      if (g_valid && g_write && b_first) write_buffer[g_picture] <= wr_buf_seen;
      if (c_passes) mark[c_picture] <= c_y + 11'd1;
      if (wr_buf != wr_buf_seen) mark <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) c_valid <= 1'b0;
    else c_valid <= g_valid;
    c_base      <= BUF_BASE[b_buffer] + PIC_BASE[g_picture];
    c_group     <= 9'(y_times >> 11);
    c_words     <= 9'(words_per_line(int'(g_picture)));
    c_mark      <= wr_buf != wr_buf_seen ? '0 : b_mark;
    c_buffer    <= b_buffer;
    c_picture   <= g_picture;
    c_epoch     <= g_epoch;
    c_y         <= g_y;
    c_x         <= g_x;
    c_write     <= g_write;
    c_bank      <= g_bank;
    c_requester <= g_requester;
    c_beats     <= g_beats;
    c_len       <= g_len;
    c_row       <= g_row;
    c_burst     <= g_burst;
  end

  // A read of the write buffer below the writer's mark is answered with error beats, and so is
  // the rest of its row, so no data beat of a row follows an error beat. So are the bursts of a
  // request taken before an SRAM reset, because the lines it reads may have lost their writes.
  logic               c_guard;
  logic [READERS-1:0] row_failed;

  assign c_guard = !c_write && (c_buffer == wr_buf_seen && c_y < c_mark || c_epoch != epoch_now
                                || c_burst != '0 && row_failed[c_requester]);

  always_ff @(posedge clk) begin
    if (rst) row_failed <= '0;
    else if (c_valid && !c_write) row_failed[c_requester] <= c_guard;
  end

  // multiply the line group by the line length
  logic        d_valid, d_local, d_write;
  logic [19:0] d_base, d_offset;
  logic [1:0]  d_bank;
  logic [3:0]  d_requester, d_beats;
  logic [4:0]  d_len, d_row;
  logic [2:0]  d_burst, d_epoch;

  always_ff @(posedge clk) begin
    if (rst) d_valid <= 1'b0;
    else d_valid <= c_valid;
    d_offset    <= 20'(c_group * c_words);
    d_base      <= c_base + 20'(c_x);
    d_local     <= c_guard;
    d_write     <= c_write;
    d_bank      <= c_bank;
    d_requester <= c_requester;
    d_beats     <= c_beats;
    d_len       <= c_len;
    d_row       <= c_row;
    d_burst     <= c_burst;
    d_epoch     <= c_write ? epoch_now : c_epoch;
  end

  // push into the bank queue
  always_comb begin
    issue_valid         = '0;
    issue_valid[d_bank] = d_valid;
    issue_local         = d_local;
    issue = '{epoch: d_epoch, write: d_write, addr: d_base + d_offset, len: d_len,
              requester: d_requester, row: d_row, burst: d_burst, beats: d_beats};
  end

  // Return beats, bank 0 first when two banks hold beats for one requester. The requester
  // match of each bank pair is registered from the next heads, because comparing the heads
  // themselves put three crossings of the device into one cycle: a head register by its port,
  // the compare and the pop back into the far stage.
  logic [BANKS-1:0]            take;
  logic [BANKS-1:0][BANKS-1:0] same_requester;

  always_ff @(posedge clk) begin
    same_requester <= '0;
    for (int later = 1; later < BANKS; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        same_requester[earlier][later] <= !rst && next_valid[earlier] && next_valid[later] &&
                                          next_head[earlier].requester == next_head[later].requester;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      take[b] = return_valid[b];
      for (int earlier = 0; earlier < b; earlier++) begin
        if (same_requester[earlier][b]) take[b] = 1'b0;
      end
    end
    return_pop = take;
  end

`ifndef SYNTHESIS
  // check each match register against the heads it stands for
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int later = 1; later < BANKS; later++) begin
        for (int earlier = 0; earlier < later; earlier++) begin
          assert (same_requester[earlier][later] == (return_valid[earlier] && return_valid[later] &&
                  return_head[earlier].requester == return_head[later].requester))
            else $error("sched: requester match of banks %0d and %0d is stale", earlier, later);
        end
      end
    end
  end
`endif

  // Taken beats are registered once before they fan out, because the take decision, the pops
  // and the per-requester selection do not fit one cycle. The selects are registered one-hot,
  // so each requester needs only an AND-OR of the three banks, and a blank beat has its data
  // select cleared, so its data goes out as zeros.
  return_t [BANKS-1:0]             taken_beat;
  logic [BANKS-1:0][READERS-1:0]   taken_for, taken_data;
  logic [READERS-1:0]              wret_last;

  always_ff @(posedge clk) begin
    taken_beat <= return_head;
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < READERS; r++) begin
        logic hit;
        hit = !rst && take[b] && return_head[b].requester == 4'(r);
        taken_for[b][r]  <= hit;
        taken_data[b][r] <= hit && !return_head[b].blank;
      end
    end
  end

  // send each taken beat to its requester
  always_ff @(posedge clk) begin
    for (int r = 0; r < READERS; r++) begin
      logic        found;
      return_t     beat;
      logic [63:0] data;
      found = 1'b0;
      beat  = '0;
      data  = '0;
      for (int b = 0; b < BANKS; b++) begin
        found |= taken_for[b][r];
        beat  |= {$bits(return_t){taken_for[b][r]}} & taken_beat[b];
        data  |= {64{taken_data[b][r]}} & taken_beat[b].data;
      end
      if (found) begin
        wret_row[r]  <= beat.row;
        wret_beat[r] <= beat.beat;
        wret_data[r] <= data;
        wret_err[r]  <= beat.err;
        wret_last[r] <= beat.last;
      end
      wret_valid[r] <= !rst && found;
    end
  end

  assign burst_done = wret_valid & wret_last;

endmodule
