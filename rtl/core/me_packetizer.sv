// Vector packetizer

module me_packetizer #(
  parameter logic [7:0] VARIANT     = 8'h0A,
  parameter int         MAX_RECORDS = VARIANT == 8'h0B ? 174 : 178,
  parameter int         WAIT_CYCLES = 2048,
  parameter int         DEPTH_LOG2  = 9
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec,
  input  logic        fs_valid,
  input  logic [31:0] fs_frame,

  input  logic        stream_enable,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port,
  input  logic        parity_error,
  input  logic [2:0]  records_lost,

  output logic        vec_valid,
  input  logic        vec_ready,
  output logic [15:0] vec_data,
  output logic        vec_last,
  output logic [15:0] vec_length,
  output logic [47:0] vec_mac,
  output logic [31:0] vec_ip,
  output logic [15:0] vec_port,

  output logic        record_dropped,
  output logic        closing_valid,
  output logic [63:0] closing,
  output logic        packet_sent,
  output logic        closing_sent
);

  localparam logic QUADRANTS  = VARIANT == 8'h0B;
  localparam int BLOCK       = QUADRANTS ? 6 : 2;
  localparam int DEPTH       = 1 << DEPTH_LOG2;
  localparam int SLOTS_LOG2  = 2;
  localparam int SLOTS       = 1 << SLOTS_LOG2;
  localparam int COUNT_WIDTH = $clog2(MAX_RECORDS + 1);
  localparam int WAIT_WIDTH  = $clog2(WAIT_CYCLES);

  typedef logic [DEPTH_LOG2:0] pointer_t;
  typedef logic [SLOTS_LOG2:0] slot_pointer_t;

  // Record buffer
  logic [63:0] buffer [DEPTH];
  logic [63:0] buffer_q;
  pointer_t    write_ptr;
  pointer_t    whole_ptr;
  pointer_t    read_ptr;
  pointer_t    read_ptr_next;
  pointer_t    fill;

  assign fill = write_ptr - read_ptr;

  // Frames between their start and the packet holding their closing record
  logic [31:0]   slot_frame     [SLOTS];
  logic          slot_enabled   [SLOTS];
  logic          slot_closed    [SLOTS];
  pointer_t      slot_close_ptr [SLOTS];
  logic [3:0]    slot_flags     [SLOTS];
  logic [47:0]   slot_mac       [SLOTS];
  logic [31:0]   slot_ip        [SLOTS];
  logic [15:0]   slot_port      [SLOTS];
  slot_pointer_t alloc_ptr;
  slot_pointer_t in_ptr;
  slot_pointer_t out_ptr;

  logic [SLOTS_LOG2-1:0] in_slot;
  logic [SLOTS_LOG2-1:0] out_slot;
  assign in_slot  = in_ptr[SLOTS_LOG2-1:0];
  assign out_slot = out_ptr[SLOTS_LOG2-1:0];

  // Accept records
  logic        accept;
  logic        is_closing;
  logic        is_activity;
  logic        block_start;
  logic        in_block;
  logic        in_open;
  logic        keep;
  logic        room;
  logic        block_room;
  logic        block_end;
  logic        stream_on;
  logic        write;
  logic [3:0]  in_flags;
  logic [23:0] in_dropped;
  logic [63:0] closing_record;

  assign rec_ready      = !fill[DEPTH_LOG2];
  assign accept         = rec_valid && rec_ready;
  assign is_closing     = rec[63:60] == me_pkg::REC_CLOSING;
  assign is_activity    = rec[63:60] == me_pkg::REC_ACTIVITY;
  assign block_start    = rec[63:60] == me_pkg::REC_VECTOR && !rec[57];
  assign in_open        = in_ptr != alloc_ptr;
  assign keep           = accept && in_open && slot_enabled[in_slot];
  assign write          = keep && room;
  assign record_dropped = keep && !write;
  assign closing_valid  = accept && is_closing;
  assign closing        = rec;
  assign stream_on      = stream_enable && host_mac != '0 && host_ip != '0;

  // Keep or drop a block whole. The decision is taken at its 16x16 record, or at an activity record
  // that stands alone, with room for the whole block besides the place kept for the closing record.
  always_comb begin
    if (is_closing)
      room = 1'b1;
    else if (block_start)
      room = fill < pointer_t'(DEPTH - BLOCK);
    else if (is_activity && !in_block)
      room = fill < pointer_t'(DEPTH - 1);
    else
      room = block_room;
    block_end = is_closing || is_activity;
  end

  // Mark the packetizer's own losses in the closing record
  always_comb begin
    closing_record        = rec;
    closing_record[59:56] = rec[59:56] | in_flags;
    closing_record[46:24] = rec[46:24] > 23'(in_dropped) ? rec[46:24] - 23'(in_dropped) : '0;
  end

  always_ff @(posedge clk) begin
    if (write) begin
      buffer[write_ptr[DEPTH_LOG2-1:0]] <= is_closing ? closing_record : rec;
      write_ptr <= write_ptr + 1'b1;
      if (block_end)
        whole_ptr <= write_ptr + 1'b1;
    end
    if (accept && block_start) begin
      block_room <= keep && fill < pointer_t'(DEPTH - BLOCK);
      in_block   <= 1'b1;
    end else if (accept && block_end) begin
      in_block   <= 1'b0;
    end

    if (record_dropped || records_lost != 0)
      in_flags[0] <= 1'b1;
    if (parity_error)
      in_flags[1] <= 1'b1;
    if (record_dropped)
      in_dropped <= in_dropped + 1'b1;

    if (accept && is_closing && in_open) begin
      slot_closed[in_slot]    <= 1'b1;
      slot_close_ptr[in_slot] <= write_ptr;
      slot_flags[in_slot]     <= closing_record[59:56];
      in_ptr                  <= in_ptr + 1'b1;
      in_flags                <= '0;
      in_dropped              <= '0;
    end

    // Open a frame at its start, with the host settings of that moment
    if (fs_valid && alloc_ptr - out_ptr != slot_pointer_t'(SLOTS)) begin
      slot_frame[alloc_ptr[SLOTS_LOG2-1:0]]   <= fs_frame;
      slot_enabled[alloc_ptr[SLOTS_LOG2-1:0]] <= stream_on;
      slot_closed[alloc_ptr[SLOTS_LOG2-1:0]]  <= 1'b0;
      slot_mac[alloc_ptr[SLOTS_LOG2-1:0]]     <= host_mac;
      slot_ip[alloc_ptr[SLOTS_LOG2-1:0]]      <= host_ip;
      slot_port[alloc_ptr[SLOTS_LOG2-1:0]]    <= host_port;
      alloc_ptr                               <= alloc_ptr + 1'b1;
    end

    if (rst) begin
      write_ptr  <= '0;
      whole_ptr  <= '0;
      block_room <= 1'b0;
      in_block   <= 1'b0;
      alloc_ptr  <= '0;
      in_ptr     <= '0;
      in_flags   <= '0;
      in_dropped <= '0;
    end
  end

  // Records of the oldest open frame that are waiting, whole blocks only
  logic     out_open;
  logic     out_closed;
  pointer_t available;

  assign out_open   = out_ptr != alloc_ptr;
  assign out_closed = out_open && slot_closed[out_slot];
  assign available  = out_closed ? slot_close_ptr[out_slot] - read_ptr + 1'b1 : whole_ptr - read_ptr;

  // Send when a packet is full, the frame has closed, or the oldest record has waited long enough
  typedef enum logic [1:0] {IDLE, HEADER, RECORDS} state_t;

  state_t                 state;
  logic [WAIT_WIDTH-1:0]  waited;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] sent;
  logic [2:0]             word;
  logic [31:0]            frame;
  logic [3:0]             flags;
  logic [15:0]            packet_index;
  logic [15:0]            packet_number;
  logic                   take;
  logic                   record_done;

  assign take        = vec_valid && vec_ready;
  assign record_done = take && state == RECORDS && word[1:0] == 2'd3;

  always_comb begin
    read_ptr_next = read_ptr + pointer_t'(record_done);
  end

  // Read a record ahead into its own register, to keep the block RAM output off the send path
  logic [DEPTH_LOG2-1:0] fetch_address;
  logic [63:0]           record;

  assign fetch_address = DEPTH_LOG2'(state == RECORDS ? read_ptr + 1'b1 : read_ptr);

  always_ff @(posedge clk) begin
    buffer_q <= buffer[fetch_address];
    if (state == HEADER || record_done)
      record <= buffer_q;
  end

  // Decide a cycle ahead, and let the decision settle for a cycle after this side moves a pointer
  logic                   due;
  logic [COUNT_WIDTH-1:0] due_count;
  logic                   settled;

  always_ff @(posedge clk) begin
    due       <= out_closed || available >= pointer_t'(MAX_RECORDS)
              || (available != 0 && waited == WAIT_WIDTH'(WAIT_CYCLES - 1));
    due_count <= available >= pointer_t'(MAX_RECORDS) ? COUNT_WIDTH'(MAX_RECORDS)
                                                       : COUNT_WIDTH'(available);
  end

  always_ff @(posedge clk) begin
    read_ptr     <= read_ptr_next;
    packet_sent  <= take && vec_last;
    closing_sent <= 1'b0;

    case (state)
      IDLE: begin
        if (fill == 0)
          waited <= '0;
        else if (waited != WAIT_WIDTH'(WAIT_CYCLES - 1))
          waited <= waited + 1'b1;

        // Skip a closed frame whose stream was off, because nothing of it is buffered
        settled <= 1'b1;
        if (out_closed && !slot_enabled[out_slot]) begin
          out_ptr <= out_ptr + 1'b1;
          settled <= 1'b0;
        end else if (settled && due) begin
          count    <= due_count;
          frame    <= slot_frame[out_slot];
          vec_mac  <= slot_mac[out_slot];
          vec_ip   <= slot_ip[out_slot];
          vec_port <= slot_port[out_slot];
          flags    <= out_closed ? slot_flags[out_slot] : in_flags;
          word     <= '0;
          sent     <= '0;
          waited   <= '0;
          state    <= HEADER;
        end
      end

      HEADER:
        if (take) begin
          word <= word + 1'b1;
          if (word == 3'd7)
            state <= RECORDS;
        end

      RECORDS:
        if (take) begin
          word <= word + 1'b1;
          if (record_done) begin
            sent <= sent + 1'b1;
            if (sent == count - 1'b1) begin
              state         <= IDLE;
              settled       <= 1'b0;
              packet_index  <= packet_index + 1'b1;
              packet_number <= packet_number + 1'b1;
              if (out_closed && read_ptr == slot_close_ptr[out_slot]) begin
                out_ptr      <= out_ptr + 1'b1;
                packet_index <= '0;
                closing_sent <= 1'b1;
              end
            end
          end
        end

      default: state <= IDLE;
    endcase

    if (rst) begin
      state         <= IDLE;
      settled       <= 1'b0;
      read_ptr      <= '0;
      out_ptr       <= '0;
      waited        <= '0;
      packet_index  <= '0;
      packet_number <= '0;
      packet_sent   <= 1'b0;
      closing_sent  <= 1'b0;
    end
  end

  // Packet words
  always_comb begin
    vec_valid  = state != IDLE;
    vec_last   = state == RECORDS && word[1:0] == 2'd3 && sent == count - 1'b1;
    vec_length = 16'd16 + 16'(count) * 16'd8;
    vec_data   = '0;
    if (state == HEADER)
      case (word)
        3'd0: vec_data = 16'h4D56;
        3'd1: vec_data = {8'h02, VARIANT};
        3'd2: vec_data = frame[31:16];
        3'd3: vec_data = frame[15:0];
        3'd4: vec_data = {4'h0, flags, 8'h00};
        3'd5: vec_data = packet_index;
        3'd6: vec_data = 16'(count);
        3'd7: vec_data = packet_number;
        default: ;
      endcase
    else
      vec_data = record[63 - 16*word[1:0] -: 16];
  end

endmodule
