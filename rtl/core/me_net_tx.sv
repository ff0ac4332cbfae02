// Transmit arbiter and header builder

module me_net_tx #(
  parameter logic [47:0] BOARD_MAC = 48'h02_00_00_4D_45_01
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] board_ip,

  input  logic        arp_valid,
  output logic        arp_ready,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  input  logic [31:0] arp_to_ip,

  input  logic        reply_valid,
  output logic        reply_ready,
  input  logic [15:0] reply_data,
  input  logic        reply_last,
  input  logic [15:0] reply_length,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [31:0] reply_from_ip,
  input  logic [15:0] reply_port,

  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [15:0] vec_data,
  input  logic        vec_last,
  input  logic [15:0] vec_length,
  input  logic [47:0] vec_mac,
  input  logic [31:0] vec_ip,
  input  logic [15:0] vec_port,

  output logic        mtx_valid,
  input  logic        mtx_ready,
  output logic [15:0] mtx_data,
  output logic        mtx_last,
  output logic        mtx_odd
);

  localparam logic [15:0] REGISTER_PORT = 16'hC000;
  localparam logic [15:0] VECTOR_PORT   = 16'hC001;
  localparam int          HEADER_WORDS  = 21;

  typedef enum logic [1:0] {IDLE, CHECKSUM, HEADER, PAYLOAD} state_t;
  typedef enum logic [1:0] {ARP, REPLY, VECTOR} source_t;

  state_t      state;
  source_t     source;
  logic [4:0]  index;
  logic [47:0] dest_mac;
  logic [31:0] dest_ip;
  logic [15:0] dest_port;
  logic [15:0] src_port;
  logic [15:0] length;
  logic [31:0] own_ip;
  logic [15:0] ident;
  logic [19:0] sum;
  logic [15:0] sum_word;
  logic [15:0] checksum;

  // Output register, loaded whenever it is empty or being taken
  logic advance;
  assign advance = !mtx_valid || mtx_ready;

  // Header word of the current packet
  logic [15:0] header_word;
  logic [15:0] ip_length;
  logic [15:0] udp_length;

  assign udp_length = length + 16'd8;
  assign ip_length  = length + 16'd28;

  always_comb begin
    header_word = 16'h0000;
    case (index)
      5'd0:  header_word = dest_mac[47:32];
      5'd1:  header_word = dest_mac[31:16];
      5'd2:  header_word = dest_mac[15:0];
      5'd3:  header_word = BOARD_MAC[47:32];
      5'd4:  header_word = BOARD_MAC[31:16];
      5'd5:  header_word = BOARD_MAC[15:0];
      default: ;
    endcase

    if (source == ARP)
      case (index)
        5'd6:  header_word = 16'h0806;
        5'd7:  header_word = 16'h0001;
        5'd8:  header_word = 16'h0800;
        5'd9:  header_word = 16'h0604;
        5'd10: header_word = 16'h0002;
        5'd11: header_word = BOARD_MAC[47:32];
        5'd12: header_word = BOARD_MAC[31:16];
        5'd13: header_word = BOARD_MAC[15:0];
        5'd14: header_word = own_ip[31:16];
        5'd15: header_word = own_ip[15:0];
        5'd16: header_word = dest_mac[47:32];
        5'd17: header_word = dest_mac[31:16];
        5'd18: header_word = dest_mac[15:0];
        5'd19: header_word = dest_ip[31:16];
        5'd20: header_word = dest_ip[15:0];
        default: ;
      endcase
    else
      case (index)
        5'd6:  header_word = 16'h0800;
        5'd7:  header_word = 16'h4500;
        5'd8:  header_word = ip_length;
        5'd9:  header_word = ident;
        5'd10: header_word = 16'h4000;
        5'd11: header_word = 16'h4011;
        5'd12: header_word = checksum;
        5'd13: header_word = own_ip[31:16];
        5'd14: header_word = own_ip[15:0];
        5'd15: header_word = dest_ip[31:16];
        5'd16: header_word = dest_ip[15:0];
        5'd17: header_word = src_port;
        5'd18: header_word = dest_port;
        5'd19: header_word = udp_length;
        default: ;
      endcase
  end

  // Payload from the chosen source
  logic        payload_valid;
  logic [15:0] payload_data;
  logic        payload_last;

  always_comb begin
    payload_valid = source == VECTOR ? vec_valid : reply_valid;
    payload_data  = source == VECTOR ? vec_data : reply_data;
    payload_last  = source == VECTOR ? vec_last : reply_last;
    reply_ready   = state == PAYLOAD && source == REPLY && advance;
    vec_ready     = state == PAYLOAD && source == VECTOR && advance;
  end

  // Fold the ones' complement sum of the IPv4 header
  logic [16:0] sum_fold;
  assign sum_fold = 17'(sum[15:0]) + 17'(sum[19:16]);

  always_ff @(posedge clk) begin
    arp_ready <= 1'b0;
    if (mtx_valid && mtx_ready)
      mtx_valid <= 1'b0;

    case (state)
      // Take ARP replies first, then register replies, then vector packets
      IDLE: begin
        // Answer from the address the request was sent to, which a write of BOARD_IP may
        // have changed since.
        index  <= '0;
        own_ip <= board_ip;
        if (arp_valid) begin
          source    <= ARP;
          own_ip    <= arp_to_ip;
          dest_mac  <= arp_mac;
          dest_ip   <= arp_ip;
          arp_ready <= 1'b1;
          state     <= HEADER;
        end else if (reply_valid) begin
          source    <= REPLY;
          own_ip    <= reply_from_ip;
          dest_mac  <= reply_mac;
          dest_ip   <= reply_ip;
          dest_port <= reply_port;
          src_port  <= REGISTER_PORT;
          length    <= reply_length;
          index     <= 5'd7;
          sum       <= '0;
          checksum  <= '0;
          state     <= CHECKSUM;
        end else if (vec_valid) begin
          source    <= VECTOR;
          dest_mac  <= vec_mac;
          dest_ip   <= vec_ip;
          dest_port <= vec_port;
          src_port  <= VECTOR_PORT;
          length    <= vec_length;
          index     <= 5'd7;
          sum       <= '0;
          checksum  <= '0;
          state     <= CHECKSUM;
        end
      end

      // Add each header word a cycle after it is looked up
      CHECKSUM: begin
        sum_word <= header_word;
        index    <= index + 1'b1;
        if (index > 5'd7 && index < 5'd18)
          sum <= sum + 20'(sum_word);
        if (index == 5'd18) begin
          checksum <= ~(sum_fold[15:0] + 16'(sum_fold[16]));
          index    <= '0;
          state    <= HEADER;
        end
      end

      HEADER:
        if (advance) begin
          mtx_valid <= 1'b1;
          mtx_data  <= header_word;
          mtx_last  <= source == ARP && index == 5'(HEADER_WORDS - 1);
          mtx_odd   <= 1'b0;
          index     <= index + 1'b1;
          if (index == 5'(HEADER_WORDS - 1) && source == ARP)
            state <= IDLE;
          else if (index == 5'(HEADER_WORDS - 1)) begin
            state <= PAYLOAD;
            ident <= ident + 1'b1;
          end
        end

      PAYLOAD:
        if (advance && payload_valid) begin
          mtx_valid <= 1'b1;
          mtx_data  <= payload_data;
          mtx_last  <= payload_last;
          mtx_odd   <= payload_last && length[0];
          if (payload_last)
            state <= IDLE;
        end

      default: state <= IDLE;
    endcase

    if (rst) begin
      state     <= IDLE;
      mtx_valid <= 1'b0;
      arp_ready <= 1'b0;
      ident     <= '0;
    end
  end

endmodule
