// Coarse search

module me_coarse
  import me_pkg::*;
#(
  parameter int TOP_W = 1920,
  parameter int TOP_H = 1080
) (
  input  logic           clk,
  input  logic           rst,

  input  logic           cur_valid,
  output logic           cur_ready,
  input  logic [3:0]     cur_row,
  input  logic [127:0]   cur_data,
  input  logic [6:0]     cur_bcol,
  input  logic [6:0]     cur_brow,
  input  logic [15:0]    cur_frame,
  input  logic           cur_ref_buf,

  output logic           rreq_valid,
  input  logic           rreq_ready,
  output window_req_t    rreq,

  input  logic           rret_valid,
  input  logic [4:0]     rret_row,
  input  logic [5:0]     rret_beat,
  input  logic [63:0]    rret_data,
  input  logic [1:0]     rret_err,

  output logic           cv_valid,
  input  logic           cv_ready,
  output coarse_result_t cv
);

  localparam int TOP_HP   = (TOP_H + 15) / 16 * 16;
  localparam int L2_W     = TOP_W / 4;
  localparam int L2_H     = TOP_HP / 4;
  localparam int L2_WORDS = L2_W / 4;
  localparam int BLOCKS_H = TOP_HP / 16;

  // Ring geometry: line l sits in bank l mod 9, slot (l / 9) mod 8
  localparam int BANKS = 9;

  // Band buffer geometry: two row sets of five bands, 40 pixel pairs each
  localparam int PAIRS = 40;
  localparam int BAND_WORDS = 5 * PAIRS;

  // Sweep: five bands of 34 slides, less the last slide of band 4, which
  // holds no valid candidate
  localparam int SLIDES = 169;
  localparam int SLIDE_LAG = 4;

  // Exact for every value below 512: value * 57 / 512. The product is
  // built as (8 value - value) 8 + value in two adders, because yosys maps a
  // sum of four terms to full adders in LUTs ahead of the carry chain.
  function automatic logic [8:0] divide9(input logic [8:0] value);
    logic [11:0] seven;
    logic [14:0] product;
    seven   = {value, 3'b000} - {3'b000, value};
    product = {seven, 3'b000} + {6'b000000, value};
    return 9'(product >> 9);
  endfunction

  // Look up the small products of a band number
  function automatic logic [6:0] times13(input logic [2:0] value);
    case (value)
      3'd0:    return 7'd0;
      3'd1:    return 7'd13;
      3'd2:    return 7'd26;
      3'd3:    return 7'd39;
      3'd4:    return 7'd52;
      3'd5:    return 7'd65;
      3'd6:    return 7'd78;
      default: return 7'd91;
    endcase
  endfunction

  // First candidate row of a band, relative to the block
  function automatic logic signed [10:0] band_top(input logic [2:0] band);
    return $signed({4'b0000, times13(band)}) - 11'sd32;
  endfunction

  function automatic logic [8:0] times9(input logic [8:0] value);
    return {value[5:0], 3'b000} + value;
  endfunction

  // Block input: derive the 4x4 L2 block from the 16 top rows
  typedef struct packed {
    logic [127:0] pixels;
    logic [6:0]   bcol;
    logic [6:0]   brow;
    logic [15:0]  frame;
    logic         ref_buf;
  } block_t;

  // Round the mean of four pixels, one rounding half entering each pair sum
  // below a one. The sums stay three two-input adders, because yosys maps a
  // sum of five terms to full adders in LUTs ahead of the carry chain.
  function automatic logic [7:0] mean4(input logic [7:0] a, input logic [7:0] b,
                                       input logic [7:0] c, input logic [7:0] d);
    logic [8:0] left, right;
    left  = 9'(({1'b0, a, 1'b1} + {1'b0, b, 1'b1}) >> 1);
    right = 9'(({1'b0, c, 1'b1} + {1'b0, d, 1'b1}) >> 1);
    return 8'(({1'b0, left} + {1'b0, right}) >> 2);
  endfunction

  block_t [1:0] queue;
  logic [1:0] queue_count;
  logic       queue_pop;
  logic       building;
  logic       block_push;
  block_t     block_built;
  block_t     block_finished;
  logic [1:0] blocks_unpushed;

  // Row 0 of a block needs a queue entry that no other block has claimed.
  // The ready flag is registered from the next state of its counters.
  logic       accept_row;
  logic [1:0] unpushed_next, queue_count_next;

  assign unpushed_next    = blocks_unpushed + 2'(accept_row && cur_row == 4'd0) - 2'(block_push);
  assign queue_count_next = queue_count + 2'(block_push) - 2'(queue_pop);

  // Only the last row of a block can turn the flag off, so the count test
  // is formed from internal state and the ports select it at the end.
  logic room_left;
  assign room_left = queue_count_next + blocks_unpushed - 2'(block_push) < 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_ready <= 1'b0;
    end else if (accept_row) begin
      cur_ready <= cur_row != 4'd15 || room_left;
    end else begin
      cur_ready <= building || room_left;
    end
  end

  logic [127:0] top_previous;
  logic [63:0]  l1_row, l1_previous;
  logic         l1_valid;
  logic [2:0]   l1_index;
  logic [31:0]  l2_rows [4];

  assign accept_row = cur_valid && cur_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      building        <= 1'b0;
      l1_valid        <= 1'b0;
      blocks_unpushed <= '0;
    end else begin
      l1_valid <= accept_row && cur_row[0];
      if (accept_row) begin
        building <= cur_row != 4'd15;
      end
      blocks_unpushed <= unpushed_next;
    end
    if (accept_row && cur_row == 4'd15) begin
      block_finished <= block_built;
    end

    // Pair the top rows into an L1 row
    if (accept_row) begin
      if (!cur_row[0]) begin
        top_previous <= cur_data;
      end else begin
        for (int x = 0; x < 8; x++) begin
          l1_row[8*x +: 8] <= mean4(top_previous[16*x +: 8], top_previous[16*x+8 +: 8],
                                    cur_data[16*x +: 8], cur_data[16*x+8 +: 8]);
        end
        l1_index <= cur_row[3:1];
      end
      if (cur_row == 4'd0) begin
        block_built.pixels  <= '0;
        block_built.bcol    <= cur_bcol;
        block_built.brow    <= cur_brow;
        block_built.frame   <= cur_frame;
        block_built.ref_buf <= cur_ref_buf;
      end
    end

    // Pair the L1 rows into an L2 row
    if (l1_valid) begin
      if (!l1_index[0]) begin
        l1_previous <= l1_row;
      end else begin
        for (int x = 0; x < 4; x++) begin
          l2_rows[l1_index[2:1]][8*x +: 8] <= mean4(l1_previous[16*x +: 8], l1_previous[16*x+8 +: 8],
                                                    l1_row[16*x +: 8], l1_row[16*x+8 +: 8]);
        end
      end
    end
  end

  // The last L2 row is complete two cycles after the last top row
  logic push_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= l1_valid && l1_index == 3'd7;
    end
  end

  assign block_push = push_pending;

  block_t block_built_full;

  always_comb begin
    block_built_full        = block_finished;
    block_built_full.pixels = {l2_rows[3], l2_rows[2], l2_rows[1], l2_rows[0]};
  end

  // Two-entry block queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue[0] <= queue[1];
      end
      if (block_push) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
          queue[0] <= block_built_full;
        end else begin
          queue[1] <= block_built_full;
        end
      end
      queue_count <= queue_count_next;
    end
  end

  block_t head;
  logic   head_valid;
  logic   head_settled;

  assign head       = queue[0];
  assign head_valid = queue_count != 2'd0;

  // Count how long the head has stayed, the start test needs three cycles
  logic [1:0] head_age;

  always_ff @(posedge clk) begin
    if (rst || !head_valid || queue_pop || (block_push && queue_count == 2'd0)) begin
      head_age <= '0;
    end else if (head_age != 2'd3) begin
      head_age <= head_age + 2'd1;
    end
  end

  assign head_settled = head_age == 2'd3;

  // Predictor row memory: vector of the block above
  // The memories below are never read and written at one address in the
  // same cycle, so synthesis is told not to build read-before-write logic.
  (* no_rw_check *) logic [15:0] predictor_memory [128];
  logic [15:0] predictor_read;
  logic        predictor_write;
  logic [6:0]  predictor_column;
  logic [15:0] predictor_value;

  always_ff @(posedge clk) begin
    if (predictor_write) begin
      predictor_memory[predictor_column] <= predictor_value;
    end
    predictor_read <= predictor_memory[head.bcol];
  end

  // Frame tracking and ring fill requests
  logic       ring_valid;
  logic [15:0] ring_frame;
  logic       ring_buffer;
  logic [8:0] lines_done;
  logic [8:0] lines_target;
  logic       request_open;
  logic [5:0] beats_seen;
  logic       new_frame;
  logic       block_start;

  // Registered, so it can stay high one cycle after the ring restarts,
  // which only repeats the same restart.
  always_ff @(posedge clk) begin
    new_frame <= !rst && head_valid && head.brow == 7'd0 &&
                 (!ring_valid || head.frame != ring_frame);
  end

  function automatic logic [8:0] line_limit(input int value);
    return 9'((value < L2_H) ? value : L2_H);
  endfunction

  // Line of the open request, its bank and slot
  logic [8:0] request_line;
  logic [8:0] request_quotient;
  logic [3:0] request_bank;
  logic [2:0] request_slot;

  // Bank and slot are registered, no return arrives in the cycle after a
  // request is issued
  assign request_quotient = divide9(request_line);

  always_ff @(posedge clk) begin
    request_bank <= 4'(request_line - times9(request_quotient));
    request_slot <= request_quotient[2:0];
  end

  // Register each return beat once before it is written into the ring. Both words of a beat keep
  // the beat's error bits in their spare memory bits.
  logic        ring_write;
  logic [5:0]  ring_write_beat;
  logic [63:0] ring_write_data;
  logic [1:0]  ring_write_error;

  always_ff @(posedge clk) begin
    ring_write       <= !rst && request_open && rret_valid;
    ring_write_beat  <= rret_beat;
    ring_write_data  <= rret_data;
    ring_write_error <= rret_err;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_valid   <= 1'b0;
      lines_done   <= '0;
      lines_target <= '0;
      request_open <= 1'b0;
      rreq_valid   <= 1'b0;
    end else begin

      // Restart the ring for a new frame once no return is pending
      if (new_frame && !request_open && !rreq_valid) begin
        ring_valid   <= 1'b1;
        ring_frame   <= head.frame;
        ring_buffer  <= head.ref_buf;
        lines_done   <= '0;
        lines_target <= line_limit(36);
      end else begin

        // Fetch the next row's four lines once a row begins
        if (block_start && head.bcol == 7'd0) begin
          lines_target <= line_limit(4 * int'(head.brow) + 40);
        end

        if (!request_open && !rreq_valid && lines_done < lines_target) begin
          rreq_valid   <= 1'b1;
          request_line <= lines_done;
        end
        if (rreq_valid && rreq_ready) begin
          rreq_valid   <= 1'b0;
          request_open <= 1'b1;
          beats_seen   <= '0;
        end
        if (request_open && rret_valid) begin
          beats_seen <= beats_seen + 6'd1;
          if (beats_seen == 6'(L2_WORDS / 2 - 1)) begin
            request_open <= 1'b0;
            lines_done   <= lines_done + 9'd1;
          end
        end
      end
    end
  end

  always_comb begin
    rreq            = '0;
    rreq.buffer     = ring_buffer;
    rreq.picture    = PIC_L2;
    rreq.win_x_word = '0;
    rreq.win_y      = 11'(request_line);
    rreq.words      = 9'(L2_WORDS);
    rreq.rows       = 5'd1;
  end

  // Ring memories: even and odd words of each bank, with the error bits above the pixels
  logic [33:0] ring_data [BANKS][2];
  logic [8:0]  ring_read_address, ring_read_address_q;
  logic [3:0]  ring_read_bank;
  logic        ring_read_parity;
  logic [1:0]  ring_read_pick_q [BANKS];
  logic [33:0] ring_word;

  for (genvar bank = 0; bank < BANKS; bank++) begin : ring_bank
    for (genvar parity = 0; parity < 2; parity++) begin : ring_half
      (* no_rw_check *) logic [33:0] memory [512];
      logic [33:0] read_data;

      // Clear the output of every memory but the addressed one with the
      // read port reset, so that the readout is an OR and not a multiplexer
      always_ff @(posedge clk) begin
        if (ring_write && request_bank == 4'(bank)) begin
          memory[{request_slot, ring_write_beat}] <= {ring_write_error, ring_write_data[32*parity +: 32]};
        end
        if (ring_read_pick_q[bank][parity]) begin
          read_data <= memory[ring_read_address_q];
        end else begin
          read_data <= '0;
        end
      end

      assign ring_data[bank][parity] = read_data;
    end
  end

  // Merge the 18 outputs in two steps, four to a LUT and then the five
  // partial words. Only the addressed memory gives a word that is not zero.
  logic [33:0] ring_group [5];

  always_ff @(posedge clk) begin
    for (int group = 0; group < 5; group++) begin
      logic [33:0] merged;
      merged = '0;
      for (int member = 4 * group; member < 4 * group + 4 && member < 2 * BANKS; member++) begin
        merged = merged | ring_data[member / 2][member % 2];
      end
      ring_group[group] <= merged;
    end
  end

  assign ring_word = ring_group[0] | ring_group[1] | ring_group[2] | ring_group[3] | ring_group[4];

  // Band buffer fill. Each band line of a row set takes one ring word,
  // split into two pixel pairs. Rows alternate between two sets.
  logic       set_valid [2];
  logic [6:0] set_row [2];
  logic [6:0] set_words [2];
  logic [5:0] set_pair [2];

  // Rows the fill serves: the next block to start, or the running one
  typedef enum logic [0:0] {
    SWEEP_IDLE,
    SWEEP_RUN
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic [6:0]   sweep_row;
  logic [6:0]   sweep_column;
  logic         demand_valid;
  logic [6:0]   demand_row;
  logic [6:0]   demand_column;

  // The demand and the line counts it needs are registered. The fill
  // choice may then act on a demand one cycle old, which is harmless because
  // every choice only advances the current or the following row.
  logic       sweep_busy;
  logic [6:0] sweep_busy_row;
  logic [8:0] demand_lines, next_lines;
  logic [6:0] demand_words;
  logic       next_exists;

  always_ff @(posedge clk) begin
    demand_valid   <= !rst && ((head_valid && !new_frame) || sweep_state == SWEEP_RUN);
    demand_row     <= (head_valid && !new_frame) ? head.brow : sweep_row;
    demand_column  <= (head_valid && !new_frame) ? head.bcol : sweep_column;
    sweep_busy     <= sweep_state == SWEEP_RUN;
    sweep_busy_row <= sweep_row;
  end

  always_ff @(posedge clk) begin
    demand_lines <= line_limit(4 * int'(demand_row) + 36);
    next_lines   <= line_limit(4 * int'(demand_row) + 40);
    demand_words <= (int'(demand_column) + 10 < L2_WORDS) ? demand_column + 7'd10 : 7'(L2_WORDS);
    next_exists  <= int'(demand_row) + 1 < BLOCKS_H;
  end

  function automatic logic holds(input logic valid, input logic [6:0] row, input logic [6:0] wanted);
    return valid && row == wanted;
  endfunction

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_RUN,
    FILL_SETTLE
  } fill_state_t;

  fill_state_t fill_state;
  logic        fill_set;
  logic [6:0]  fill_row;
  logic [6:0]  fill_word;
  logic [5:0]  fill_pair;
  logic [2:0]  fill_band;
  logic [3:0]  fill_step;
  logic [3:0]  fill_position;
  logic        fill_choose;
  logic        fill_choose_set;
  logic [6:0]  fill_choose_row;
  logic        fill_choose_open;
  logic        chosen;
  logic        chosen_set;
  logic [6:0]  chosen_row;
  logic        chosen_open;

  // The choice is registered and acted on a cycle later. A settle cycle
  // after every fill lets it see the updated set records.
  always_ff @(posedge clk) begin
    chosen      <= !rst && fill_choose && !new_frame;
    chosen_set  <= fill_choose_set;
    chosen_row  <= fill_choose_row;
    chosen_open <= fill_choose_open;
  end

  // Visit rows 0, 2, ..., 14, 1, 3, ..., 15 so that consecutive reads
  // target different band memories and their two writes never collide.
  assign fill_position = {fill_step[2:0], fill_step[3]};

  always_comb begin
    logic       demand_set, next_set, set_busy;
    logic [6:0] next_row;

    fill_choose      = 1'b0;
    fill_choose_set  = 1'b0;
    fill_choose_row  = '0;
    fill_choose_open = 1'b0;
    set_busy         = 1'b0;
    demand_set       = demand_row[0];
    next_row         = demand_row + 7'd1;
    next_set         = next_row[0];

    if (demand_valid) begin
      // Keep the demanded row one block ahead
      if (!holds(set_valid[demand_set], set_row[demand_set], demand_row)) begin
        set_busy = sweep_busy && sweep_busy_row[0] == demand_set && sweep_busy_row != demand_row;
        if (!set_busy && lines_done >= demand_lines) begin
          fill_choose      = 1'b1;
          fill_choose_set  = demand_set;
          fill_choose_row  = demand_row;
          fill_choose_open = 1'b1;
        end
      end else if (set_words[demand_set] < demand_words) begin
        fill_choose     = 1'b1;
        fill_choose_set = demand_set;
        fill_choose_row = demand_row;

      // Then prepare the first blocks of the following row
      end else if (next_exists) begin
        set_busy = sweep_busy && sweep_busy_row[0] == next_set && sweep_busy_row != next_row;
        if (!holds(set_valid[next_set], set_row[next_set], next_row)) begin
          if (!set_busy && lines_done >= next_lines) begin
            fill_choose      = 1'b1;
            fill_choose_set  = next_set;
            fill_choose_row  = next_row;
            fill_choose_open = 1'b1;
          end
        end else if (int'(set_words[next_set]) < ((9 < L2_WORDS) ? 9 : L2_WORDS)) begin
          fill_choose     = 1'b1;
          fill_choose_set = next_set;
          fill_choose_row = next_row;
        end
      end
    end
  end

  // Line of the band line being filled
  logic signed [10:0] fill_line;
  logic               fill_line_inside;
  logic [8:0]         fill_quotient;

  assign fill_line = $signed({2'b00, fill_row, 2'b00}) + band_top(fill_band) +
                     $signed({7'b0000000, fill_position});
  assign fill_line_inside = fill_line >= 0 && fill_line < 11'(L2_H);

  logic fill_read;
  assign fill_read = fill_state == FILL_RUN && fill_line_inside;

  // Register the line, then split it into bank and slot
  logic [8:0] line_q;
  logic [6:0] line_word;

  always_ff @(posedge clk) begin
    line_q    <= 9'(fill_line);
    line_word <= fill_word;
  end

  assign fill_quotient     = divide9(line_q);
  assign ring_read_bank    = 4'(line_q - times9(fill_quotient));
  assign ring_read_parity  = line_word[0];
  assign ring_read_address = {fill_quotient[2:0], line_word[6:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state   <= FILL_IDLE;
      set_valid[0] <= 1'b0;
      set_valid[1] <= 1'b0;
    end else begin
      if (new_frame) begin
        set_valid[0] <= 1'b0;
        set_valid[1] <= 1'b0;
      end

      case (fill_state)
        FILL_IDLE: begin
          if (chosen && !new_frame) begin
            fill_state <= FILL_RUN;
            fill_set   <= chosen_set;
            fill_row   <= chosen_row;
            fill_band  <= '0;
            fill_step  <= '0;
            if (chosen_open) begin
              set_valid[chosen_set] <= 1'b1;
              set_row[chosen_set]   <= chosen_row;
              set_words[chosen_set] <= '0;
              set_pair[chosen_set]  <= '0;
              fill_word             <= '0;
              fill_pair             <= '0;
            end else begin
              fill_word <= set_words[chosen_set];
              fill_pair <= set_pair[chosen_set];
            end
          end
        end
        FILL_SETTLE: begin
          fill_state <= FILL_IDLE;
        end
        default: begin
          fill_step <= fill_step + 4'd1;
          if (fill_step == 4'd15) begin
            fill_band <= fill_band + 3'd1;
            if (fill_band == 3'd4) begin
              fill_state          <= FILL_SETTLE;
              set_words[fill_set] <= fill_word + 7'd1;
              set_pair[fill_set]  <= (fill_pair == 6'(PAIRS - 2)) ? 6'd0 : fill_pair + 6'd2;
            end
          end
        end
      endcase
    end
  end

  // Write pipeline: ring data one cycle after the read, then the low pair
  // and one cycle later the high pair of the same ring word
  typedef struct packed {
    logic       valid;
    logic [2:0] memory;
    logic       half;
    logic [8:0] address;
  } band_write_t;

  band_write_t line_info, read_info, data_info, write_info, low_write, high_write;
  logic [15:0] low_data, high_data;
  logic [15:0] high_pending;

  // Error bits of each filled word column of both row sets. The first read of a fill pass
  // replaces the column's bits and the others add to them, so nothing needs clearing when a
  // set is opened. Lines outside the picture are not read and add nothing.
  typedef struct packed {
    logic       start;
    logic       set;
    logic [4:0] column;
  } error_tag_t;

  error_tag_t  line_tag, read_tag, data_tag, write_tag, low_tag;
  logic [1:0]  low_error;
  logic [1:0]  column_error [2][20];

  always_ff @(posedge clk) begin
    if (rst) begin
      line_tag.start  <= 1'b0;
      read_tag.start  <= 1'b0;
      data_tag.start  <= 1'b0;
      write_tag.start <= 1'b0;
      low_tag.start   <= 1'b0;
    end else begin
      line_tag.start  <= fill_state == FILL_RUN && fill_band == 3'd0 && fill_step == 4'd0;
      read_tag.start  <= line_tag.start;
      data_tag.start  <= read_tag.start;
      write_tag.start <= data_tag.start;
      low_tag.start   <= write_tag.start;
    end
    line_tag.set     <= fill_set;
    line_tag.column  <= fill_pair[5:1];
    read_tag.set     <= line_tag.set;
    read_tag.column  <= line_tag.column;
    data_tag.set     <= read_tag.set;
    data_tag.column  <= read_tag.column;
    write_tag.set    <= data_tag.set;
    write_tag.column <= data_tag.column;
    low_tag.set      <= write_tag.set;
    low_tag.column   <= write_tag.column;
    low_error        <= ring_word[33:32];

    if (low_tag.start)
      column_error[low_tag.set][low_tag.column] <= low_write.valid ? low_error : 2'b00;
    else if (low_write.valid)
      column_error[low_tag.set][low_tag.column] <= column_error[low_tag.set][low_tag.column] | low_error;
  end

  // Register the ring address first to keep the line arithmetic off the
  // memory path
  always_ff @(posedge clk) begin
    ring_read_address_q <= ring_read_address;
    for (int bank = 0; bank < BANKS; bank++) begin
      ring_read_pick_q[bank] <= (ring_read_bank == 4'(bank)) ? 2'(1 << ring_read_parity) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_info  <= '0;
      read_info  <= '0;
      data_info  <= '0;
      write_info <= '0;
      low_write  <= '0;
      high_write <= '0;
    end else begin
      line_info.valid  <= fill_read;
      read_info.valid  <= line_info.valid;
      data_info.valid  <= read_info.valid;
      write_info.valid <= data_info.valid;
      low_write.valid  <= write_info.valid;
      high_write.valid <= low_write.valid;
    end
    line_info.memory   <= fill_position[3:1];
    line_info.half     <= fill_position[0];
    line_info.address  <= 9'(fill_set ? BAND_WORDS : 0) + {fill_band, 5'b00000} +
                          {3'b000, fill_band, 3'b000} + 9'(fill_pair);
    read_info.memory   <= line_info.memory;
    read_info.half     <= line_info.half;
    read_info.address  <= line_info.address;
    data_info.memory   <= read_info.memory;
    data_info.half     <= read_info.half;
    data_info.address  <= read_info.address;
    write_info.memory  <= data_info.memory;
    write_info.half    <= data_info.half;
    write_info.address <= data_info.address;
    low_write.memory   <= write_info.memory;
    low_write.half     <= write_info.half;
    low_write.address  <= write_info.address;
    low_data           <= ring_word[15:0];
    high_pending       <= ring_word[31:16];
    high_write.memory  <= low_write.memory;
    high_write.half    <= low_write.half;
    high_write.address <= low_write.address + 9'd1;
    high_data          <= high_pending;
  end

  // Sweep sequencer: 169 slides a block, all band memories in step.
  // Reads run one pair ahead of the slides. Pair 0 of band 0 is not read,
  // because it is pair 2 of band 0 of the block before, which the patch keeps.
  // The first block of a row has no valid candidate on that pair.
  logic [7:0]   sweep_pair;
  logic [2:0]   sweep_band;
  logic [5:0]   sweep_offset;
  logic [2:0]   read_band;
  logic [5:0]   read_offset;
  logic         sweep_set;
  logic [5:0]   sweep_base;
  logic [4:0]   sweep_low, sweep_high;
  logic [1:0]   blocks_in_flight;
  logic         block_done;
  logic [1:0]   output_count;
  logic         may_start;
  logic         band_ready;
  logic         sweep_end;
  logic [5:0]   head_base;

  logic         sweep_free;

  // Registered flags: the last pair of a block, and no block being read
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_end  <= 1'b0;
      sweep_free <= 1'b1;
    end else begin
      sweep_end  <= sweep_state == SWEEP_RUN && sweep_pair == 8'(SLIDES - 2);
      sweep_free <= !block_start && (sweep_end || sweep_state == SWEEP_IDLE);
    end
  end
  // Words the head block needs in its set, then the test, both registered
  logic [6:0] head_need;

  always_ff @(posedge clk) begin
    head_need  <= (int'(head.bcol) + 9 < L2_WORDS) ? head.bcol + 7'd9 : 7'(L2_WORDS);
    band_ready <= holds(set_valid[head.brow[0]], set_row[head.brow[0]], head.brow) &&
                  set_words[head.brow[0]] >= head_need;
  end
  assign may_start  = output_count + blocks_in_flight <= 2'd1;
  // The start conditions are registered. They cannot turn false while the
  // same block stays at the head, which head_settled confirms, except at a
  // new frame, which block_start checks directly.
  logic head_startable;

  always_ff @(posedge clk) begin
    head_startable <= !rst && head_valid && !new_frame && ring_valid &&
                      head.frame == ring_frame && band_ready && may_start;
  end

  assign block_start = head_settled && head_startable && !new_frame &&
                       (sweep_free || sweep_end);

  // Pop the started block a cycle late to keep the start test off the queue.
  // The block cannot start twice, because the sweep is busy by then.
  always_ff @(posedge clk) begin
    queue_pop <= !rst && block_start;
  end

  // Copy the head's column once beside the sweep before the window terms are formed, because the
  // queue sits by the array and a compare between the two crossed the device. The terms are then
  // ready two cycles after the head changes, and a block starts only at a head age of three.
  logic [6:0] head_column;

  always_ff @(posedge clk) begin
    head_column <= head.bcol;
  end

`ifndef SYNTHESIS
  // The sweep takes the window terms at a start, so the copy must have caught up by then
  logic [6:0] head_column_q;

  always_ff @(posedge clk) begin
    head_column_q <= head_column;
    if (!rst && block_start) begin
      assert (head_column == head.bcol && head_column_q == head.bcol)
        else $error("coarse: block %0d started before its window terms were formed", head.bcol);
    end
  end
`endif

  // The window of block bx starts at pixel pair 2bx - 16, kept modulo 40,
  // which is 8((bx / 4 + 3) mod 5) + 2(bx mod 4). Look the first term up by
  // column group, because a modulo would be a divider.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 32; group++) begin
      if (head_column[6:2] == 5'(group)) begin
        head_base <= {3'((group + 3) % 5), head_column[1:0], 1'b0};
      end
    end
  end

  // The window's words bcol - 8 to bcol + 8 sit at distances 0 to 16 from the base column.
  // Keep the distances of the words inside the picture, for the error check.
  logic [4:0] head_low, head_high;

  always_ff @(posedge clk) begin
    head_low  <= head_column < 7'd8 ? 5'(7'd8 - head_column) : 5'd0;
    head_high <= int'(head_column) + 9 > L2_WORDS ? 5'(7'(L2_WORDS + 7) - head_column) : 5'd16;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_state <= SWEEP_IDLE;
    end else if (block_start) begin
      sweep_state <= SWEEP_RUN;
    end else if (sweep_end) begin
      sweep_state <= SWEEP_IDLE;
    end
  end

  // Restart the counters in the last slide and while idle, and load the
  // head whenever the sweep can take a block, so that the start test only
  // drives the state. A block that does not start is loaded again.
  always_ff @(posedge clk) begin
    if (sweep_end || sweep_state == SWEEP_IDLE) begin
      sweep_pair   <= '0;
      sweep_band   <= '0;
      sweep_offset <= '0;
      read_band    <= '0;
      read_offset  <= 6'd1;
    end else begin
      sweep_pair <= sweep_pair + 8'd1;
      if (sweep_offset == 6'd33) begin
        sweep_offset <= '0;
        sweep_band   <= sweep_band + 3'd1;
      end else begin
        sweep_offset <= sweep_offset + 6'd1;
      end
      if (read_offset == 6'd33) begin
        read_offset <= '0;
        read_band   <= read_band + 3'd1;
      end else begin
        read_offset <= read_offset + 6'd1;
      end
    end
    if (sweep_free || sweep_end) begin
      sweep_set    <= head.brow[0];
      sweep_row    <= head.brow;
      sweep_column <= head.bcol;
      sweep_base   <= head_base;
      sweep_low    <= head_low;
      sweep_high   <= head_high;
    end
  end

  // Read address of the pair: set, band, then pair within the window
  logic [6:0] window_pair;
  logic [8:0] band_read_address, band_read_address_q;

  // Register the address once before it fans out to the eight memories
  always_ff @(posedge clk) begin
    band_read_address_q <= band_read_address;
  end

  assign window_pair       = 7'(sweep_base) + 7'(read_offset);
  assign band_read_address = 9'(sweep_set ? BAND_WORDS : 0) + {read_band, 5'b00000} +
                             {3'b000, read_band, 3'b000} +
                             {2'b00, (window_pair >= 7'(PAIRS)) ? window_pair - 7'(PAIRS) : window_pair};

  // Band memories, rows 2k and 2k+1 of every band line pair
  logic [31:0] band_data [8];

  for (genvar memory_index = 0; memory_index < 8; memory_index++) begin : band_memory
    (* no_rw_check *) logic [31:0] memory [BAND_WORDS * 2];
    logic        write_enable, write_half;
    logic [8:0]  write_address;
    logic [15:0] write_data;

    always_comb begin
      if (high_write.valid && high_write.memory == 3'(memory_index)) begin
        write_enable  = 1'b1;
        write_half    = high_write.half;
        write_address = high_write.address;
        write_data    = high_data;
      end else begin
        write_enable  = low_write.valid && low_write.memory == 3'(memory_index);
        write_half    = low_write.half;
        write_address = low_write.address;
        write_data    = low_data;
      end
    end

    logic [31:0] read_data;

    always_ff @(posedge clk) begin
      if (write_enable) begin
        if (write_half) begin
          memory[write_address][31:16] <= write_data;
        end else begin
          memory[write_address][15:0] <= write_data;
        end
      end
      read_data <= memory[band_read_address_q];
    end

    assign band_data[memory_index] = read_data;
  end

  // Mark the read of pair 2 of band 0 until its data arrives
  logic [1:0] carry_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_read <= '0;
    end else begin
      carry_read <= {carry_read[0], sweep_state == SWEEP_RUN && read_band == 3'd0 && read_offset == 6'd2};
    end
  end

  // Patch: 16 rows of six pixels shifting two pixels a cycle. When pair 2
  // of band 0 arrives, the oldest pair is replaced by the kept pair 0, and
  // the new pair is kept for the next block.
  logic [47:0]  patch_row [16];
  logic [15:0]  carry [16];
  logic [639:0] patch;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 16; row++) begin
      if (carry_read[1]) begin
        patch_row[row] <= {band_data[row / 2][16*(row % 2) +: 16], patch_row[row][47:32], carry[row]};
        carry[row]     <= band_data[row / 2][16*(row % 2) +: 16];
      end else begin
        patch_row[row] <= {band_data[row / 2][16*(row % 2) +: 16], patch_row[row][47:16]};
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 16; row++) begin
      patch[40*row +: 40] = patch_row[row][39:0];
    end
  end

  // Per-slide geometry, formed on the sweep side from the block being read
  // and carried along with the slide: top line and column of the first
  // candidate row and column, and their offsets from the predictor.
  typedef struct packed {
    logic               first;
    logic               last;
    logic [2:0]         band;
    logic [5:0]         offset;
    logic signed [10:0] top;
    logic signed [10:0] left;
    logic signed [8:0]  row_offset;
    logic signed [8:0]  column_offset;
  } slide_info_t;

  block_t      sweep_block;
  logic [13:0] sweep_predictor;
  logic [1:0]  sweep_predictor_error;
  slide_info_t sweep_info;

  always_ff @(posedge clk) begin
    if (sweep_free || sweep_end) begin
      sweep_block           <= head;
      sweep_predictor       <= (head.brow == 7'd0) ? 14'd0 : predictor_read[13:0];
      sweep_predictor_error <= (head.brow == 7'd0) ? 2'd0 : predictor_read[15:14];
    end
  end

  // Error bits of the block being swept: its window's word columns, taken two cycles after the
  // start, and the bits of its predictor. A column is in the window when its distance from the
  // base column lies between the picture limits.
  logic        evaluate_mask, evaluate_error;
  logic [19:0] window_mask;
  logic        window_set;
  logic [1:0]  sweep_error, ending_error, result_error;

  always_ff @(posedge clk) begin
    evaluate_mask  <= !rst && block_start;
    evaluate_error <= !rst && evaluate_mask;

    if (evaluate_mask) begin
      for (int column = 0; column < 20; column++) begin
        logic [5:0] distance;
        distance = 6'(column) - 6'(sweep_base[5:1]);
        if (distance[5]) distance = distance + 6'd20;
        window_mask[column] <= distance[4:0] >= sweep_low && distance[4:0] <= sweep_high;
      end
      window_set <= sweep_set;
    end

    if (evaluate_error) begin
      logic [1:0] merged;
      merged = sweep_predictor_error;
      for (int column = 0; column < 20; column++)
        merged = merged | (column_error[window_set][column] & {2{window_mask[column]}});
      sweep_error <= merged;
    end

    if (sweep_end)
      ending_error <= sweep_error;
  end

`ifndef SYNTHESIS
  // Check that every block but the first of a row follows its left neighbour
  logic        swept;
  logic [6:0]  started_bcol, started_brow;
  logic [15:0] started_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      swept <= 1'b0;
    end else if (block_start) begin
      swept         <= 1'b1;
      started_bcol  <= head.bcol;
      started_brow  <= head.brow;
      started_frame <= head.frame;
      if (head.bcol != 7'd0)
        assert (swept && head.bcol == started_bcol + 7'd1 && head.brow == started_brow &&
                head.frame == started_frame)
        else $error("coarse block %0d,%0d of frame %0d does not follow block %0d,%0d of frame %0d",
                    head.bcol, head.brow, head.frame, started_bcol, started_brow, started_frame);
    end
  end
`endif

  always_comb begin
    logic signed [10:0] band_rows, pair_columns;
    band_rows    = band_top(sweep_band);
    pair_columns = $signed({4'b0000, sweep_offset, 1'b0}) - 11'sd32;

    sweep_info.first         = sweep_pair == 8'd0;
    sweep_info.last          = sweep_end;
    sweep_info.band          = sweep_band;
    sweep_info.offset        = sweep_offset;
    sweep_info.top           = $signed({2'b00, sweep_block.brow, 2'b00}) + band_rows;
    sweep_info.left          = $signed({2'b00, sweep_block.bcol, 2'b00}) + pair_columns;
    sweep_info.row_offset    = 9'(band_rows) - 9'(signed'(sweep_predictor[6:0]));
    sweep_info.column_offset = 9'(pair_columns) - 9'(signed'(sweep_predictor[13:7]));
  end

  // Slide side: the block whose candidates meet the patch now
  logic [SLIDE_LAG-1:0] lag_valid;
  slide_info_t [SLIDE_LAG-1:0] lag_info;
  block_t               slide_block;

  // Hold a second copy of the current pixels for the lower candidate rows,
  // because one register driving all 26 candidates set the clock limit.
  // Only the copy is reset, which stops synthesis from merging the two.
  // No slide uses either copy before its block loads them.
  logic [127:0] slide_pixels_lower;

  always_ff @(posedge clk) begin
    if (rst) begin
      lag_valid          <= '0;
      slide_pixels_lower <= '0;
    end else begin
      lag_valid <= {lag_valid[SLIDE_LAG-2:0], sweep_state == SWEEP_RUN};
      if (lag_valid[SLIDE_LAG-2] && lag_info[SLIDE_LAG-2].first) begin
        slide_pixels_lower <= sweep_block.pixels;
      end
    end
    lag_info[0] <= sweep_info;
    for (int stage = 1; stage < SLIDE_LAG; stage++) begin
      lag_info[stage] <= lag_info[stage-1];
    end
    if (lag_valid[SLIDE_LAG-2] && lag_info[SLIDE_LAG-2].first) begin
      slide_block <= sweep_block;
    end
  end

  logic        slide_valid;
  slide_info_t slide_info;

  assign slide_valid = lag_valid[SLIDE_LAG-1];
  assign slide_info  = lag_info[SLIDE_LAG-1];

  // Candidate validity and distance to the predictor
  logic [12:0] row_ok;
  logic [1:0]  column_ok;
  logic [12:0] row_sign;
  logic [90:0] row_distance;
  logic [13:0] column_distance;

  // Row i is valid when top + i lies in 0 to L2_H - 4. Both limits are
  // masks over the 13 rows from a 4-bit shift, because 13 compares of the
  // full line number would each take a carry chain.
  logic [12:0]        low_mask, high_mask;
  logic signed [10:0] high_gap;

  always_comb begin
    if (!slide_info.top[10]) begin
      low_mask = '1;
    end else if (slide_info.top[9:4] != 6'b111111) begin
      low_mask = '0;
    end else begin
      low_mask = 13'((29'h1FFF << 16) >> slide_info.top[3:0]);
    end

    high_gap = 11'(L2_H - 4) - slide_info.top;
    if (high_gap[10]) begin
      high_mask = '0;
    end else if (high_gap[9:4] != 6'd0) begin
      high_mask = '1;
    end else begin
      high_mask = ~(13'h1FFE << high_gap[3:0]);
    end
  end

  assign row_ok = low_mask & high_mask;

  // Hand each row distance over in ones' complement with its sign, which
  // the array adds as a carry, to avoid a negation per row
  always_comb begin
    for (int i = 0; i < 13; i++) begin
      logic signed [8:0] offset;
      offset = slide_info.row_offset + 9'(i);
      row_sign[i] = offset[8];
      row_distance[7*i +: 7] = 7'(offset[7:0] ^ {8{offset[8]}});
    end
    for (int j = 0; j < 2; j++) begin
      logic signed [10:0] left;
      logic signed [8:0]  offset;
      left   = slide_info.left + 11'(j);
      offset = slide_info.column_offset + 9'(j);
      column_ok[j] = {slide_info.offset, 1'(j)} <= 7'd64 && left >= 0 && left <= 11'(L2_W - 4);
      column_distance[7*j +: 7] = 7'(offset[8] ? -offset : offset);
    end
  end

  logic        best_valid;
  logic [11:0] best_sad;
  logic [6:0]  best_dx, best_dy;

  me_coarse_array array (
    .clk             (clk),
    .rst             (rst),
    .slide_valid     (slide_valid),
    .slide_first     (slide_info.first),
    .slide_last      (slide_info.last),
    .current         (slide_block.pixels),
    .current_lower   (slide_pixels_lower),
    .patch           (patch),
    .row_ok          (row_ok),
    .column_ok       (column_ok),
    .row_sign        (row_sign),
    .row_distance    (row_distance),
    .column_distance (column_distance),
    .row_base        (times13(slide_info.band)),
    .column_base     ({slide_info.offset, 1'b0}),
    .best_valid      (best_valid),
    .best_sad        (best_sad),
    .best_dx         (best_dx),
    .best_dy         (best_dy)
  );

  // Identity of the block whose result comes out of the array
  logic [6:0]  result_bcol, result_brow;
  logic [15:0] result_frame;

  always_ff @(posedge clk) begin
    if (slide_valid && slide_info.last) begin
      result_bcol  <= slide_block.bcol;
      result_brow  <= slide_block.brow;
      result_frame <= slide_block.frame;
      result_error <= ending_error;
    end
  end

  assign block_done       = best_valid;
  assign predictor_write  = best_valid;
  assign predictor_column = result_bcol;
  assign predictor_value  = {result_error, best_dx, best_dy};

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_in_flight <= '0;
    end else begin
      blocks_in_flight <= blocks_in_flight + 2'(block_start) - 2'(block_done);
    end
  end

  // Two-entry result queue
  coarse_result_t result_next, result_spare;
  logic           spare_valid;

  always_comb begin
    result_next       = '0;
    result_next.bcol  = result_bcol;
    result_next.brow  = result_brow;
    result_next.frame = result_frame;
    result_next.vx    = best_dx;
    result_next.vy    = best_dy;
    result_next.sad   = best_sad;
    result_next.err   = result_error;
  end

  assign output_count = 2'(cv_valid) + 2'(spare_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      cv_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (cv_valid && cv_ready) begin
        cv_valid <= 1'b0;
        if (spare_valid) begin
          cv_valid    <= 1'b1;
          cv          <= result_spare;
          spare_valid <= 1'b0;
        end
      end
      if (block_done) begin
        if (!cv_valid || (cv_ready && !spare_valid)) begin
          cv_valid <= 1'b1;
          cv       <= result_next;
        end else begin
          spare_valid  <= 1'b1;
          result_spare <= result_next;
        end
      end
    end
  end

  logic unused;
  assign unused = ^{rret_row, slide_block.ref_buf};

endmodule
