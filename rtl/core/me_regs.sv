// Register bus

module me_regs #(
  parameter logic [7:0] VARIANT          = 8'h0A,
  parameter logic [4:0] PHY_ADDRESS      = 5'd0,
  parameter int         PHY_RESET_CYCLES = 900_000,
  parameter int         LINK_POLL_CYCLES = 8_388_608,
  parameter int         MDC_HALF_PERIOD  = 20,
  parameter int         RESET_DELAY      = 4096
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [47:0] req_mac,
  input  logic [31:0] req_ip,
  input  logic [31:0] req_to_ip,
  input  logic [15:0] req_port,
  input  logic [15:0] req_seq,
  input  logic [7:0]  req_op,
  input  logic [7:0]  req_count,
  input  logic [15:0] req_address,
  input  logic [15:0] req_length,
  output logic [3:0]  req_word_index,
  input  logic [31:0] req_word,

  output logic        reply_valid,
  input  logic        reply_ready,
  output logic [15:0] reply_data,
  output logic        reply_last,
  output logic [15:0] reply_length,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [31:0] reply_from_ip,
  output logic [15:0] reply_port,

  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i,

  input  logic        stat_lock,
  input  logic        stat_pix_running,
  input  logic        stat_pll1_locked,
  input  logic        stat_pll2_locked,
  input  logic        stat_sram_ready,

  input  logic        frame_started,
  input  logic        closing_valid,
  input  logic        closing_broken,
  input  logic [23:0] closing_latency,
  input  logic        parity_error,
  input  logic [2:0]  records_lost,
  input  logic        record_dropped,
  input  logic        overwrite,
  input  logic        packet_sent,
  input  logic        closing_sent,

  output logic        search_enable,
  output logic        stream_enable,
  output logic [47:0] host_mac,
  output logic [31:0] host_ip,
  output logic [15:0] host_port,
  output logic [31:0] board_ip,
  output logic [4:0]  reset_request,
  output logic        phy_reset_n
);

  localparam logic [7:0] OP_READ  = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_QUERY = 8'h03;

  localparam logic [7:0] STATUS_OK      = 8'd0;
  localparam logic [7:0] STATUS_ADDRESS = 8'd1;
  localparam logic [7:0] STATUS_REQUEST = 8'd2;
  localparam logic [7:0] STATUS_STALE   = 8'd3;

  localparam int REGISTERS = 19;

  // Registers
  logic [31:0] frame_count;
  logic [31:0] broken_count;
  logic [31:0] parity_count;
  logic [31:0] loss_count;
  logic [23:0] last_latency;
  logic [31:0] overwrite_count;
  logic [31:0] packet_count;
  logic [31:0] closing_count;
  logic [31:0] scratch;
  logic        link;
  logic        mdio_read;
  logic [9:0]  mdio_target;
  logic [15:0] mdio_write_data;
  logic [15:0] mdio_data;
  logic        mdio_pending;
  logic        mdio_active;
  logic [4:0]  reset_pending;

  logic        address_set;
  logic [31:0] status;
  assign address_set = host_mac != '0 && host_ip != '0;
  assign status      = {25'd0, address_set, stat_sram_ready, link, stat_pll2_locked, stat_pll1_locked,
                        stat_pix_running, stat_lock};

  function automatic logic [31:0] read_value(input logic [4:0] word);
    case (word)
      5'h00:   return {16'h4D45, 8'h00, VARIANT};
      5'h01:   return {30'd0, stream_enable, search_enable};
      5'h03:   return status;
      5'h04:   return frame_count;
      5'h05:   return broken_count;
      5'h06:   return parity_count;
      5'h07:   return loss_count;
      5'h08:   return {8'd0, last_latency};
      5'h09:   return {16'd0, host_mac[47:32]};
      5'h0A:   return host_mac[31:0];
      5'h0B:   return host_ip;
      5'h0C:   return {16'd0, host_port};
      5'h0D:   return board_ip;
      5'h0E:   return {mdio_pending || mdio_active, 15'd0, mdio_data};
      5'h0F:   return scratch;
      5'h10:   return overwrite_count;
      5'h11:   return packet_count;
      5'h12:   return closing_count;
      default: return '0;
    endcase
  endfunction

  // Request handling
  typedef enum logic [2:0] {IDLE, CHECK, EXECUTE, STORE, DONE} state_t;

  state_t      state;
  logic [15:0] seq;
  logic [7:0]  op;
  logic [7:0]  count;
  logic [15:0] address;
  logic [15:0] length;
  logic [4:0]  step;
  logic [7:0]  result;
  logic        have_last;
  logic [15:0] last_seq;
  logic        respond;
  logic        query;
  logic        stale;

  logic [15:0] stored_seq;
  logic [7:0]  stored_op;
  logic [7:0]  stored_status;
  logic [15:0] stored_address;
  logic [4:0]  stored_words;
  logic [31:0] stored_data [16];

  logic [15:0] seq_ahead;
  assign seq_ahead = req_seq - last_seq;

  // Check the whole request before any of it runs
  logic [4:0] first_word;
  logic [5:0] end_word;
  logic       request_bad;
  logic       address_bad;

  always_comb begin
    first_word  = address[6:2];
    end_word    = 6'(first_word) + count[5:0];
    request_bad = (op != OP_READ && op != OP_WRITE) || count == 0 || count > 8'd16
               || (op == OP_WRITE && 18'(length) < 18'd8 + {8'd0, count, 2'b00});
    address_bad = address[1:0] != 0 || address[15:7] != 0 || end_word > 6'(REGISTERS);
  end

  // The register word is counted beside the step, so no adder feeds the read multiplexer.
  logic [4:0] word;
  assign req_word_index = step[3:0];
  assign req_ready      = state == DONE;

  // Reply stream
  logic        reply_pending;
  logic [5:0]  reply_index;
  logic [15:0] reply_seq;
  logic [7:0]  reply_op;
  logic [7:0]  reply_status;
  logic [15:0] reply_address;
  logic [4:0]  reply_words;
  logic        reply_single;
  logic        reset_armed;

  logic        mdio_start;
  logic        mdio_busy;
  logic        mdio_done;
  logic [15:0] mdio_read_data;
  logic        poll_due;
  logic        poll_active;
  logic        take_reply;

  assign take_reply = reply_valid && reply_ready;

  always_ff @(posedge clk) begin
    case (state)
      // Apply the sequence rule, with the query answered whatever its number
      IDLE:
        if (req_valid && !reply_pending) begin
          seq        <= req_seq;
          op         <= req_op;
          count      <= req_count;
          address    <= req_address;
          length     <= req_length;
          reply_mac  <= req_mac;
          reply_ip   <= req_ip;
          reply_port <= req_port;
          reply_from_ip <= req_to_ip;
          step       <= '0;
          query      <= req_op == OP_QUERY;
          stale      <= 1'b0;
          respond    <= 1'b1;
          if (req_op == OP_QUERY)
            state <= DONE;
          else if (have_last && req_seq == last_seq)
            state <= DONE;
          else if (!have_last || seq_ahead < 16'h8000) begin
            state     <= CHECK;
            last_seq  <= req_seq;
            have_last <= 1'b1;
          end else begin
            stale <= 1'b1;
            state <= DONE;
          end
        end

      CHECK: begin
        word   <= first_word;
        result <= request_bad ? STATUS_REQUEST : address_bad ? STATUS_ADDRESS : STATUS_OK;
        if (request_bad || address_bad)
          state <= STORE;
        else
          state <= EXECUTE;
      end

      // One word a cycle, in address order
      EXECUTE: begin
        step <= step + 1'b1;
        word <= word + 1'b1;
        if (step == 5'(count) - 1'b1)
          state <= STORE;
        if (op == OP_READ)
          stored_data[step[3:0]] <= read_value(word);
      end

      STORE: begin
        stored_seq     <= seq;
        stored_op      <= op | 8'h80;
        stored_status  <= result;
        stored_address <= address;
        stored_words   <= result == STATUS_OK && op == OP_READ ? count[4:0] : '0;
        state          <= DONE;
      end

      DONE:
        state <= IDLE;

      default: state <= IDLE;
    endcase

    // Start the reply: stored for reads and writes, built here for a query or a stale request
    if (state == DONE && respond) begin
      reply_pending <= 1'b1;
      reply_index   <= '0;
      reply_single  <= query || stale;
      if (query) begin
        reply_seq     <= seq;
        reply_op      <= OP_QUERY | 8'h80;
        reply_status  <= count == 8'd1 ? STATUS_OK : STATUS_REQUEST;
        reply_address <= address;
        reply_words   <= count == 8'd1 ? 5'd1 : 5'd0;
      end else if (stale) begin
        reply_seq     <= seq;
        reply_op      <= op | 8'h80;
        reply_status  <= STATUS_STALE;
        reply_address <= address;
        reply_words   <= 5'd1;
      end else begin
        reply_seq     <= stored_seq;
        reply_op      <= stored_op;
        reply_status  <= stored_status;
        reply_address <= stored_address;
        reply_words   <= stored_words;
      end
    end

    if (take_reply) begin
      reply_index <= reply_index + 1'b1;
      if (reply_last)
        reply_pending <= 1'b0;
    end

    if (rst) begin
      state         <= IDLE;
      have_last     <= 1'b0;
      last_seq      <= '0;
      reply_pending <= 1'b0;
    end
  end

  logic [31:0] reply_value;
  assign reply_value = reply_single ? {16'd0, last_seq} : stored_data[4'((reply_index - 6'd4) >> 1)];

  always_comb begin
    reply_valid  = reply_pending;
    reply_length = 16'd8 + {9'd0, reply_words, 2'b00};
    reply_last   = reply_index == 6'd3 + {reply_words, 1'b0};
    case (reply_index)
      6'd0:    reply_data = 16'h5242;
      6'd1:    reply_data = reply_seq;
      6'd2:    reply_data = {reply_op, reply_status};
      6'd3:    reply_data = reply_address;
      default: reply_data = reply_index[0] ? reply_value[15:0] : reply_value[31:16];
    endcase
  end

  // Register writes and counters
  logic write_now;
  assign write_now = state == EXECUTE && op == OP_WRITE;

  always_ff @(posedge clk) begin
    if (frame_started)
      frame_count <= frame_count + 1'b1;
    if (closing_valid && closing_broken)
      broken_count <= broken_count + 1'b1;
    if (closing_valid)
      last_latency <= closing_latency;
    if (parity_error)
      parity_count <= parity_count + 1'b1;
    loss_count <= loss_count + 32'(records_lost) + 32'(record_dropped);
    if (overwrite)
      overwrite_count <= overwrite_count + 1'b1;
    if (packet_sent)
      packet_count <= packet_count + 1'b1;
    if (closing_sent)
      closing_count <= closing_count + 1'b1;

    if (write_now)
      case (word)
        5'h01: {stream_enable, search_enable} <= req_word[1:0];
        5'h09: host_mac[47:32] <= req_word[15:0];
        5'h0A: host_mac[31:0] <= req_word;
        5'h0B: host_ip <= req_word;
        5'h0C: host_port <= req_word[15:0];
        5'h0D: board_ip <= req_word;
        5'h0E:
          if (!(mdio_pending || mdio_active)) begin
            mdio_read       <= req_word[31];
            mdio_target     <= req_word[25:16];
            mdio_write_data <= req_word[15:0];
            mdio_pending    <= 1'b1;
          end
        5'h0F: scratch <= req_word;
        default: ;
      endcase

    if (mdio_start && mdio_pending) begin
      mdio_pending <= 1'b0;
      mdio_active  <= 1'b1;
    end
    if (mdio_done && mdio_active) begin
      mdio_active <= 1'b0;
      if (mdio_read)
        mdio_data <= mdio_read_data;
    end

    if (rst) begin
      frame_count   <= '0;
      broken_count  <= '0;
      parity_count  <= '0;
      loss_count    <= '0;
      last_latency  <= '0;
      overwrite_count <= '0;
      packet_count  <= '0;
      closing_count <= '0;
      search_enable <= 1'b1;
      stream_enable <= 1'b1;
      host_mac      <= '0;
      host_ip       <= '0;
      host_port     <= 16'hC002;
      board_ip      <= 32'hC0A8_0132;
      scratch       <= '0;
      mdio_pending  <= 1'b0;
      mdio_active   <= 1'b0;
      mdio_data     <= '0;
    end
  end

  // Delay domain resets until the reply that asked for them has left
  localparam int DELAY_WIDTH = $clog2(RESET_DELAY + 1);
  logic [DELAY_WIDTH-1:0] reset_timer;
  logic [4:0]             reset_write;

  assign reset_write = write_now && word == 5'h02 ? req_word[4:0] : '0;

  always_ff @(posedge clk) begin
    reset_request <= '0;
    reset_pending <= reset_pending | reset_write;
    if (take_reply && reply_last && reset_pending != 0)
      reset_armed <= 1'b1;

    if (reset_armed) begin
      reset_timer <= reset_timer + 1'b1;
      if (reset_timer == DELAY_WIDTH'(RESET_DELAY)) begin
        reset_request <= reset_pending;
        reset_pending <= reset_write;
        reset_armed   <= 1'b0;
        reset_timer   <= '0;
      end
    end

    if (rst) begin
      reset_request <= '0;
      reset_pending <= '0;
      reset_armed   <= 1'b0;
      reset_timer   <= '0;
    end
  end

  // Hold the PHY in reset after a core reset
  localparam int PHY_WIDTH = $clog2(PHY_RESET_CYCLES + 1);
  logic [PHY_WIDTH-1:0] phy_timer;

  always_ff @(posedge clk) begin
    if (phy_timer != PHY_WIDTH'(PHY_RESET_CYCLES))
      phy_timer <= phy_timer + 1'b1;
    phy_reset_n <= phy_timer == PHY_WIDTH'(PHY_RESET_CYCLES);
    if (rst) begin
      phy_timer   <= '0;
      phy_reset_n <= 1'b0;
    end
  end

  // Poll the PHY link bit between host accesses
  localparam int POLL_WIDTH = $clog2(LINK_POLL_CYCLES);
  logic [POLL_WIDTH-1:0] poll_timer;

  assign mdio_start = !mdio_busy && !mdio_active && !poll_active
                   && (mdio_pending || (poll_due && phy_reset_n));

  always_ff @(posedge clk) begin
    poll_timer <= poll_timer + 1'b1;
    if (poll_timer == POLL_WIDTH'(LINK_POLL_CYCLES - 1)) begin
      poll_timer <= '0;
      poll_due   <= 1'b1;
    end
    if (mdio_start && !mdio_pending) begin
      poll_due    <= 1'b0;
      poll_active <= 1'b1;
    end
    if (mdio_done && poll_active) begin
      poll_active <= 1'b0;
      link        <= mdio_read_data[2];
    end
    if (rst) begin
      poll_timer  <= '0;
      poll_due    <= 1'b0;
      poll_active <= 1'b0;
      link        <= 1'b0;
    end
  end

  me_mdio #(.HALF_PERIOD(MDC_HALF_PERIOD)) mdio (
    .clk, .rst,
    .start(mdio_start),
    .read(mdio_pending ? mdio_read : 1'b1),
    .phy(mdio_pending ? mdio_target[9:5] : PHY_ADDRESS),
    .register(mdio_pending ? mdio_target[4:0] : 5'd1),
    .write_data(mdio_write_data),
    .busy(mdio_busy),
    .done(mdio_done),
    .read_data(mdio_read_data),
    .mdc, .mdio_o, .mdio_oe, .mdio_i
  );

endmodule
