// Picture writer

module me_pic_writer
  import me_pkg::*;
#(
  parameter int         STREAMS       = 1,
  parameter logic [2:0] FIRST_PICTURE = PIC_TOP,
  parameter int         DEPTH_LOG2    = 5
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic [STREAMS-1:0]       in_valid,
  input  logic [STREAMS-1:0][15:0] in_data,
  input  logic [STREAMS-1:0]       in_sof,
  input  logic [STREAMS-1:0]       in_eol,
  input  logic [STREAMS-1:0]       in_eof,
  input  logic [STREAMS-1:0]       in_abort,

  output logic                     wrq_valid,
  input  logic                     wrq_ready,
  output write_req_t               wrq,

  output logic                     wd_valid,
  input  logic                     wd_ready,
  output logic [63:0]              wd_data,

  output logic [STREAMS-1:0]       overrun
);

  // Thirty-two beats a stream hold 48 words beyond the burst being filled, so at the fastest
  // stream rate of half a word a cycle a burst can wait about 96 cycles for the scheduler.
  localparam int DEPTH       = 2 ** DEPTH_LOG2;
  localparam int BURSTS_LOG2 = 3;
  localparam int SW          = STREAMS > 1 ? $clog2(STREAMS) : 1;

  typedef struct packed {
    logic [10:0] y;
    logic [8:0]  x_word;
    logic [4:0]  words;
  } burst_t;

  logic [STREAMS-1:0]       in_valid_q, in_sof_q, in_eol_q, in_eof_q, in_abort_q;
  logic [STREAMS-1:0][15:0] in_data_q;
  logic [STREAMS-1:0]       burst_ready;
  burst_t [STREAMS-1:0]     burst_head;
  logic [STREAMS-1:0]       burst_pop;
  logic [STREAMS-1:0][63:0] read_data;
  logic [STREAMS-1:0]       read_step;

  // Register the streams where they arrive. They come from units elsewhere on the device, and
  // the top writer's start flag ran from the pad straight into the write and commit pointers.
  always_ff @(posedge clk) begin
    if (rst) in_valid_q <= '0;
    else in_valid_q <= in_valid;
    in_data_q  <= in_data;
    in_sof_q   <= in_sof;
    in_eol_q   <= in_eol;
    in_eof_q   <= in_eof;
    in_abort_q <= in_abort;
  end

  for (genvar s = 0; s < STREAMS; s++) begin : stream

    logic [63:0]          data_memory [DEPTH];
    logic [DEPTH_LOG2:0]  write_pointer, commit_pointer, read_pointer, write_at;
    logic [3:0][15:0]     beat_pairs;
    logic                 store_q;
    logic [DEPTH_LOG2-1:0] store_address;
    logic [1:0]           pair_count, pair_at;
    logic [8:0]           word_x, burst_x, word_at, burst_x_at;
    logic [4:0]           burst_words, burst_words_at;
    logic [10:0]          line_y, line_at;
    logic                 active, overflow;
    logic                 pixel_beat, line_end, beat_done, burst_done;
    logic                 beat_room, burst_room, beat_store, burst_push;
    logic [BURSTS_LOG2:0] burst_count;
    burst_t               burst_entry;

    // place this beat, restarting at a frame start
    assign pixel_beat     = in_valid_q[s] && !in_abort_q[s] && (in_sof_q[s] || active);
    assign line_end       = pixel_beat && in_eol_q[s];
    assign pair_at        = in_sof_q[s] ? 2'd0  : pair_count;
    assign word_at        = in_sof_q[s] ? 9'd0  : word_x;
    assign burst_x_at     = in_sof_q[s] ? 9'd0  : burst_x;
    assign burst_words_at = in_sof_q[s] ? 5'd0  : burst_words;
    assign line_at        = in_sof_q[s] ? 11'd0 : line_y;
    assign write_at       = in_sof_q[s] ? commit_pointer : write_pointer;

    // close beats of four pairs and bursts of 16 words
    assign beat_done  = pixel_beat && (pair_at == 2'd3 || in_eol_q[s]);
    assign burst_done = beat_done && (in_eol_q[s] || burst_words_at == 5'd15);
    assign beat_room  = write_at - read_pointer < (DEPTH_LOG2+1)'(DEPTH);
    assign burst_room = burst_count < (BURSTS_LOG2+1)'(2 ** BURSTS_LOG2);
    assign beat_store = beat_done && beat_room && (!burst_done || burst_room);
    assign burst_push = burst_done && beat_store;
    assign overflow   = beat_done && !beat_store;

    // Collect the beat in registers and store it a cycle later, so that no multiplexer sits in
    // front of the memory. A line end clears the pairs above its last one. The late store is safe
    // because a beat is read no sooner than four cycles after its burst is queued.
    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        if (line_end && 2'(i) > pair_at) beat_pairs[i] <= '0;
        else if (pixel_beat && pair_at == 2'(i)) beat_pairs[i] <= in_data_q[s];
      end
      store_q       <= beat_store;
      store_address <= write_at[DEPTH_LOG2-1:0];
      if (store_q) data_memory[store_address] <= beat_pairs;
    end

    // Beats of an unfinished burst are withdrawn on a break, so the FIFO holds whole bursts only.
    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer  <= '0;
        commit_pointer <= '0;
        pair_count     <= '0;
        word_x         <= '0;
        burst_x        <= '0;
        burst_words    <= '0;
        line_y         <= '0;
        active         <= 1'b0;
      end else if (in_valid_q[s] && in_abort_q[s]) begin
        write_pointer <= commit_pointer;
        active        <= 1'b0;
      end else if (pixel_beat) begin
        active         <= !in_eof_q[s] && !overflow;
        pair_count     <= beat_done ? 2'd0 : pair_at + 2'd1;
        word_x         <= word_at;
        burst_x        <= burst_x_at;
        burst_words    <= burst_words_at;
        line_y         <= line_at;
        write_pointer  <= write_at;

        if (pair_at[0]) begin
          word_x      <= word_at + 9'd1;
          burst_words <= burst_words_at + 5'd1;
        end
        if (burst_done) begin
          burst_words <= 5'd0;
          burst_x     <= word_at + 9'd1;
        end
        if (line_end) begin
          word_x  <= 9'd0;
          burst_x <= 9'd0;
          line_y  <= line_at + 11'd1;
        end

        if (beat_store) write_pointer <= write_at + 1'b1;
        if (burst_push) commit_pointer <= write_at + 1'b1;
        if (overflow) write_pointer <= commit_pointer;
      end
    end

    always_ff @(posedge clk) begin
      overrun[s] <= !rst && overflow;
    end

    // queue complete bursts
    assign burst_entry = '{y: line_at, x_word: burst_x_at, words: burst_words_at + 5'd1};

    me_sched_fifo #(.WIDTH($bits(burst_t)), .DEPTH_LOG2(BURSTS_LOG2)) burst_fifo (
      .clk, .rst,
      .push(burst_push), .push_data(burst_entry),
      .pop(burst_pop[s]), .head_valid(burst_ready[s]), .head_data(burst_head[s]),
      .count(burst_count)
    );

    // read stored beats
    always_ff @(posedge clk) begin
      if (rst) read_pointer <= '0;
      else if (read_step[s]) read_pointer <= read_pointer + 1'b1;
    end

    assign read_data[s] = data_memory[read_pointer[DEPTH_LOG2-1:0]];

`ifndef SYNTHESIS
    // check the FIFO bounds
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!read_step[s] || read_pointer != commit_pointer) else $error("writer reads past its bursts");
        assert (write_pointer - read_pointer <= (DEPTH_LOG2+1)'(DEPTH)) else $error("writer FIFO overflow");
      end
    end
`endif

  end : stream

  // Bursts go out round-robin over the streams, and a request is shown only once its data is stored.
  logic [SW-1:0] last_stream, data_stream, chosen;
  logic [3:0]    beats_left;
  logic          data_phase, choose, fetch;
  logic [2:0]    out_count;

  always_comb begin
    chosen = last_stream;
    choose = 1'b0;
    for (int step = STREAMS; step >= 1; step--) begin
      for (int s = 0; s < STREAMS; s++) begin
        if ((int'(last_stream) + step) % STREAMS == s && burst_ready[s]) begin
          chosen = SW'(s);
          choose = 1'b1;
        end
      end
    end
    if (wrq_valid || data_phase) choose = 1'b0;
  end

  always_comb begin
    burst_pop = '0;
    if (choose) burst_pop[chosen] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wrq_valid   <= 1'b0;
      last_stream <= SW'(STREAMS - 1);
      data_stream <= '0;
      data_phase  <= 1'b0;
      beats_left  <= '0;
    end else begin
      if (choose) begin
        wrq_valid   <= 1'b1;
        last_stream <= chosen;
        data_stream <= chosen;
      end
      if (wrq_valid && wrq_ready) begin
        wrq_valid  <= 1'b0;
        data_phase <= 1'b1;
        beats_left <= 4'((wrq.words + 5'd1) >> 1);
      end
      if (fetch) begin
        beats_left <= beats_left - 4'd1;
        if (beats_left == 4'd1) data_phase <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      wrq <= '{picture: FIRST_PICTURE + 3'(chosen), y: burst_head[chosen].y,
               x_word: burst_head[chosen].x_word, words: burst_head[chosen].words};
    end
  end

  // send data beats through a short queue
  assign fetch = data_phase && out_count < 3'd4;

  always_comb begin
    read_step = '0;
    if (fetch) read_step[data_stream] = 1'b1;
  end

  me_sched_fifo #(.WIDTH(64), .DEPTH_LOG2(2)) out_fifo (
    .clk, .rst,
    .push(fetch), .push_data(read_data[data_stream]),
    .pop(wd_valid && wd_ready), .head_valid(wd_valid), .head_data(wd_data),
    .count(out_count)
  );

endmodule
