// SRAM bank controller

module me_sram_ctrl #(
  parameter int READ_LATENCY = 5
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_prst,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [19:0] cmd_addr,
  input  logic [4:0]  cmd_len,
  input  logic [15:0] cmd_tag,

  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [63:0] wr_data,

  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic [15:0] rd_tag,
  output logic [3:0]  rd_beat,
  output logic        rd_last,
  output logic        rd_perr,
  output logic        rd_abort,
  output logic        ready_status,

  input  logic        sram_clk,
  input  logic        sram_rst,
  input  logic        sram_prst,

  output logic [19:0] pin_a,
  output logic        pin_ce_n,
  output logic        pin_we_n,
  output logic        pin_oe_n,
  output logic [35:0] pin_dq_out,
  output logic [35:0] pin_dq_hiz,
  input  logic [35:0] pin_dq_in
);

  if (READ_LATENCY < 2) begin : g_latency_check
    $error("READ_LATENCY must be at least 2");
  end

  typedef struct packed {
    logic [15:0] tag;
    logic [2:0]  last_beat;
  } read_t;

  function automatic logic [35:0] with_parity(input logic [31:0] word);
    logic [35:0] coded;
    for (int k = 0; k < 4; k++)
      coded[9*k +: 9] = {^word[8*k +: 8], word[8*k +: 8]};
    return coded;
  endfunction

  function automatic logic [31:0] data_of(input logic [35:0] coded);
    logic [31:0] word;
    for (int k = 0; k < 4; k++)
      word[8*k +: 8] = coded[9*k +: 8];
    return word;
  endfunction

  function automatic logic parity_error(input logic [35:0] coded);
    logic error;
    error = 1'b0;
    for (int k = 0; k < 4; k++)
      error = error | ^coded[9*k +: 9];
    return error;
  endfunction

  // Register the resets again here, because one synchronizer drives every
  // bank and the banks sit on three sides of the device. Each group of
  // registers takes its own copy, fed by the same expression so that every
  // copy changes in the same cycle. The copies are kept, so that synthesis
  // does not merge them back into one far-reaching register.
  logic core_rst_q;
  logic core_prst_q;
  logic core_fifo_rst;
  logic core_sequencer_rst;
  logic sram_fifo_rst;
  logic sram_sequencer_rst;
  logic sram_return_rst;
  logic sram_pins_rst;

  initial begin
    core_rst_q  = 1'b1;
    core_prst_q = 1'b1;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    core_rst_q  <= core_rst;
    core_prst_q <= core_prst;
  end

  me_reset_copy core_fifo_copy (.clk(core_clk), .rst(core_rst), .prst(core_prst), .q(core_fifo_rst));
  me_reset_copy core_sequencer_copy (.clk(core_clk), .rst(core_rst), .prst(core_prst), .q(core_sequencer_rst));

  me_reset_copy sram_fifo_copy (.clk(sram_clk), .rst(sram_rst), .prst(sram_prst), .q(sram_fifo_rst));
  me_reset_copy sram_sequencer_copy (.clk(sram_clk), .rst(sram_rst), .prst(sram_prst), .q(sram_sequencer_rst));
  me_reset_copy sram_return_copy (.clk(sram_clk), .rst(sram_rst), .prst(sram_prst), .q(sram_return_rst));
  me_reset_copy sram_pins_copy (.clk(sram_clk), .rst(sram_rst), .prst(sram_prst), .q(sram_pins_rst));

  // core side: commands and write beats share one FIFO, in order
  logic        down_w_valid;
  logic        down_w_ready;
  logic [64:0] down_w_data;
  logic [4:0]  unused_down_free;
  logic        down_r_valid;
  logic        down_r_ready;
  logic [64:0] head;

  logic       port_open;
  logic       draining;
  logic [3:0] beats_owed;
  logic       take_cmd;
  logic       take_beat;

  logic [4:0] track_in;
  logic [4:0] track_out;
  logic [5:0] track_count;
  logic       track_empty;
  logic       track_full;
  read_t      track_mem [32];
  read_t      track_head;
  logic       track_held;
  logic       refill;
  logic [2:0] beat;
  logic       track_push;
  logic       track_pop;

  assign track_empty = track_count == 0;
  assign track_full  = track_count[5];

  assign cmd_ready = port_open && down_w_ready && beats_owed == 0 && !track_full;
  assign wr_ready  = port_open && down_w_ready && beats_owed != 0;
  assign take_cmd  = cmd_valid && cmd_ready;
  assign take_beat = wr_valid && wr_ready;

  always_comb begin
    down_w_valid = take_cmd || take_beat;
    if (take_beat)
      down_w_data = {1'b1, wr_data};
    else
      down_w_data = {1'b0, 35'b0, 3'((cmd_len - 5'd1) >> 1), cmd_write, cmd_len, cmd_addr};
  end

  me_cdc_fifo #(.WIDTH(65), .DEPTH_LOG2(4)) down (
    .wclk(core_clk), .wrst(core_fifo_rst),
    .w_valid(down_w_valid), .w_ready(down_w_ready), .w_data(down_w_data), .w_free(unused_down_free),
    .rclk(sram_clk), .rrst(sram_fifo_rst),
    .r_valid(down_r_valid), .r_ready(down_r_ready), .r_data(head)
  );

  always_ff @(posedge core_clk) begin
    if (core_sequencer_rst)
      beats_owed <= '0;
    else if (take_cmd && cmd_write)
      beats_owed <= 4'((cmd_len + 5'd1) >> 1);
    else if (take_beat)
      beats_owed <= beats_owed - 1'b1;
  end

  // track reads until their last beat is back
  logic        up_r_valid;
  logic [64:0] up_r_data;
  logic        deliver;
  logic        abort_now;

  assign abort_now = draining && track_held;
  assign deliver   = abort_now || up_r_valid;

  assign track_push = take_cmd && !cmd_write;
  assign track_pop  = deliver && beat == track_head.last_beat;
  assign refill     = track_in != track_out && (!track_held || track_pop);

  // keep the oldest read in a register ahead of the memory
  always_ff @(posedge core_clk) begin
    if (track_push)
      track_mem[track_in] <= '{tag: cmd_tag, last_beat: 3'((cmd_len - 5'd1) >> 1)};
    if (refill)
      track_head <= track_mem[track_out];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_q) begin
      track_in    <= '0;
      track_out   <= '0;
      track_count <= '0;
      track_held  <= 1'b0;
      beat        <= '0;
      draining    <= 1'b0;
      port_open   <= 1'b0;
    end else begin
      if (track_push)
        track_in <= track_in + 1'b1;
      if (refill) begin
        track_out  <= track_out + 1'b1;
        track_held <= 1'b1;
      end else if (track_pop) begin
        track_held <= 1'b0;
      end
      if (track_push && !track_pop)
        track_count <= track_count + 1'b1;
      else if (track_pop && !track_push)
        track_count <= track_count - 1'b1;
      if (track_pop)
        beat <= '0;
      else if (deliver)
        beat <= beat + 1'b1;

      // Complete every outstanding read with abort beats when the SRAM
      // domain is reset, and keep the port closed until that is done.
      if (draining)
        draining <= !(track_pop && track_count == 6'd1);
      else
        draining <= core_prst_q && !track_empty;
      port_open <= !core_prst_q && !draining;
    end
  end

  // registered read beats toward the core
  always_ff @(posedge core_clk) begin
    if (core_rst_q) begin
      rd_valid <= 1'b0;
      rd_abort <= 1'b0;
    end else begin
      rd_valid <= deliver;
      rd_abort <= abort_now;
    end
    rd_tag  <= track_head.tag;
    rd_beat <= {1'b0, beat};
    rd_last <= beat == track_head.last_beat;
    rd_data <= abort_now ? 64'b0 : up_r_data[63:0];
    rd_perr <= !abort_now && up_r_data[64];
  end

  assign ready_status = port_open;

  // sram side: issue one word a cycle
  logic        busy;
  logic        busy_write;
  logic        word_high;
  logic [19:0] next_addr;
  logic [4:0]  words_left;
  logic        one_left;
  logic [31:0] high_word;
  logic [4:0]  reserved;
  logic [1:0]  reserved_recent;
  logic        credit_ok;
  logic [7:0]  room_for;
  logic        cmd_slot;
  logic        beat_slot;
  logic        word_slot;
  logic        count_slot;

  logic        up_w_valid;
  logic        unused_up_ready;
  logic [64:0] up_w_data;
  logic [4:0]  up_w_free;

  logic        head_beat;
  logic        head_write;
  logic [4:0]  head_len;
  logic [19:0] head_addr;
  logic [2:0]  head_last;
  logic        issue_read;
  logic        issue_write;
  logic        issue;
  logic        last_word;
  logic        load;
  logic        pop_beat;

  assign head_beat   = down_r_valid && head[64];
  assign head_last   = head[28:26];
  assign head_write  = head[25];
  assign head_len    = head[24:20];
  assign head_addr   = head[19:0];

  assign issue_read  = busy && !busy_write;
  assign issue_write = busy && busy_write && (word_high || head_beat);
  assign last_word   = issue && one_left;

  // A read burst hands over to the next command without a gap. A write burst
  // ends one cycle early, because its last beat still sits at the FIFO head.
  // Ready gates the clock enable of the FIFO's 65-bit output register, whose
  // bits spread along the bank's pins, so it is built from the head's type
  // bits and from flags registered a cycle ahead, without the head's valid.
  // The FIFO ignores ready while it holds no entry.
  logic cmd_taken;
  logic beat_taken;

  assign cmd_taken    = cmd_slot && !head[64] && (head_write || credit_ok);
  assign beat_taken   = beat_slot && head[64];
  assign down_r_ready = cmd_taken || beat_taken;
  assign load         = down_r_valid && cmd_taken;
  assign pop_beat     = down_r_valid && beat_taken;

  // The same as issue_read || issue_write, with fewer inputs after the head.
  assign issue = word_slot || pop_beat;

  // The word count takes its clock enable from its own copy of the word slot flag. With one
  // enable, the gate sat between the count and the address register, whose bits spread along
  // the bank's pins, and both wires to it were long.
  logic issue_count;

  assign issue_count = count_slot || pop_beat;

  // next sequencer state
  logic       busy_next;
  logic       busy_write_next;
  logic       word_high_next;
  logic [4:0] words_left_next;
  logic       one_left_next;

  always_comb begin
    busy_next       = busy;
    busy_write_next = busy_write;
    word_high_next  = word_high;
    one_left_next   = one_left;
    if (load) begin
      busy_next       = 1'b1;
      busy_write_next = head_write;
      word_high_next  = 1'b0;
      one_left_next   = head_len == 5'd1;
    end else if (issue) begin
      busy_next       = !last_word;
      word_high_next  = !word_high;
      one_left_next   = words_left == 5'd2;
    end
  end

  always_comb begin
    words_left_next = words_left;
    if (load) words_left_next = head_len;
    else if (issue_count) words_left_next = words_left - 1'b1;
  end

  always_ff @(posedge sram_clk) begin
    if (sram_sequencer_rst) begin
      busy       <= 1'b0;
      busy_write <= 1'b0;
      word_high  <= 1'b0;
      words_left <= '0;
      one_left   <= 1'b0;
      cmd_slot   <= 1'b1;
      beat_slot  <= 1'b0;
      word_slot  <= 1'b0;
    end else begin
      busy       <= busy_next;
      busy_write <= busy_write_next;
      word_high  <= word_high_next;
      words_left <= words_left_next;
      one_left   <= one_left_next;
      cmd_slot   <= !busy_next || !busy_write_next && one_left_next;
      beat_slot  <= busy_next && busy_write_next && !word_high_next;
      word_slot  <= busy_next && (!busy_write_next || word_high_next);
    end
  end

  (* keep *)
  always_ff @(posedge sram_clk) begin
    if (sram_sequencer_rst) count_slot <= 1'b0;
    else count_slot <= busy_next && (!busy_write_next || word_high_next);
  end

  always_ff @(posedge sram_clk) begin
    if (load)
      next_addr <= head_addr;
    else if (issue)
      next_addr <= next_addr + 1'b1;
    if (pop_beat)
      high_word <= head[63:32];
  end

  // reserve return FIFO space for each read burst
  logic       reserve;
  logic [4:0] reserved_now;
  logic [4:0] reserved_more;

  assign reserve       = load && !head_write;
  assign reserved_now  = reserved - 5'(up_w_valid);
  assign reserved_more = reserved_now + 5'(head_last) + 5'd1;

  // The credit check takes three register stages for timing. It trails the
  // return FIFO by three cycles, so a read waits three cycles after a
  // reservation, and one cycle after its command reaches the head. Its last
  // stage is one flag: no reservation in the last three cycles, the same head
  // as in the last cycle, and room for that head's burst.
  logic [5:0] room;

  always_ff @(posedge sram_clk) begin
    if (sram_sequencer_rst) begin
      reserved        <= '0;
      reserved_recent <= '0;
      room            <= '0;
      room_for        <= '0;
      credit_ok       <= 1'b0;
    end else begin
      reserved        <= reserve ? reserved_more : reserved_now;
      reserved_recent <= {reserved_recent[0], reserve};
      room            <= 6'(up_w_free) - 6'(reserved);
      for (int beats = 1; beats <= 8; beats++)
        room_for[beats - 1] <= room >= 6'(beats);
      credit_ok <= reserved_recent == 0 && !reserve && down_r_valid && !down_r_ready && room_for[head_last];
    end
  end

  // drive the pins, deselected from configuration on
  logic [36:0] write_stage [2];

  initial begin
    pin_ce_n       = 1'b1;
    pin_we_n       = 1'b1;
    pin_oe_n       = 1'b1;
    pin_dq_hiz     = '1;
    write_stage[0] = '0;
    write_stage[1] = '0;
  end

  always_ff @(posedge sram_clk) begin
    if (sram_pins_rst) begin
      pin_ce_n       <= 1'b1;
      pin_we_n       <= 1'b1;
      pin_oe_n       <= 1'b1;
      write_stage[0] <= '0;
    end else begin
      pin_ce_n       <= !issue;
      pin_we_n       <= !issue_write;
      pin_oe_n       <= 1'b0;
      write_stage[0] <= {issue_write, with_parity(word_high ? high_word : head[31:0])};
    end

    // Load the address in every cycle, because the SRAM ignores it while
    // deselected, and an enable would spread issue along the bank's pins.
    pin_a <= next_addr;

    // A write already on the address pins keeps its data phase through a
    // reset, or the device would store the released bus.
    write_stage[1] <= write_stage[0];
    pin_dq_hiz     <= {36{!write_stage[1][36]}};
    pin_dq_out     <= write_stage[1][35:0];
  end

  // collect read words two to a beat
  logic [READ_LATENCY-1:0] read_valid;
  logic [READ_LATENCY-1:0] read_high;
  logic [READ_LATENCY-1:0] read_last;
  logic [35:0] word_in;
  logic        in_valid;
  logic        in_high;
  logic        in_last;
  logic [35:0] word;
  logic        word_valid;
  logic        word_high_in;
  logic        word_last;
  logic [31:0] low_word;
  logic        low_perr;
  logic        word_perr;

  // The transfer register takes the capture register's word, and a second
  // register moves it away from the pins before any logic.
  always_ff @(posedge sram_clk) begin
    if (sram_return_rst) begin
      read_valid <= '0;
      in_valid   <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= {read_valid[READ_LATENCY-2:0], issue_read};
      in_valid   <= read_valid[READ_LATENCY-1];
      word_valid <= in_valid;
    end
    read_high    <= {read_high[READ_LATENCY-2:0], word_high};
    read_last    <= {read_last[READ_LATENCY-2:0], last_word};
    word_in      <= pin_dq_in;
    in_high      <= read_high[READ_LATENCY-1];
    in_last      <= read_last[READ_LATENCY-1];
    word         <= word_in;
    word_high_in <= in_high;
    word_last    <= in_last;
  end

  assign word_perr = parity_error(word);

  always_ff @(posedge sram_clk) begin
    if (sram_return_rst)
      up_w_valid <= 1'b0;
    else
      up_w_valid <= word_valid && (word_high_in || word_last);
    if (word_valid && !word_high_in) begin
      low_word <= data_of(word);
      low_perr <= word_perr;
    end
    if (word_high_in)
      up_w_data <= {low_perr | word_perr, data_of(word), low_word};
    else
      up_w_data <= {word_perr, 32'b0, data_of(word)};
  end

  // The credit check leaves room for every beat, so ready is not looked at.
  me_cdc_fifo #(.WIDTH(65), .DEPTH_LOG2(4)) up (
    .wclk(sram_clk), .wrst(sram_fifo_rst),
    .w_valid(up_w_valid), .w_ready(unused_up_ready), .w_data(up_w_data), .w_free(up_w_free),
    .rclk(core_clk), .rrst(core_fifo_rst),
    .r_valid(up_r_valid), .r_ready(1'b1), .r_data(up_r_data)
  );

endmodule
