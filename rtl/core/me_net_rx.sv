// Received frame parser

module me_net_rx #(
  parameter logic [47:0] BOARD_MAC = 48'h02_00_00_4D_45_01
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] board_ip,

  input  logic        mrx_valid,
  output logic        mrx_ready,
  input  logic [15:0] mrx_data,
  input  logic        mrx_last,
  input  logic        mrx_odd,
  input  logic        mrx_error,

  output logic        arp_valid,
  input  logic        arp_ready,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,
  output logic [31:0] arp_to_ip,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [47:0] req_mac,
  output logic [31:0] req_ip,
  output logic [31:0] req_to_ip,
  output logic [15:0] req_port,
  output logic [15:0] req_seq,
  output logic [7:0]  req_op,
  output logic [7:0]  req_count,
  output logic [15:0] req_address,
  output logic [15:0] req_length,
  input  logic [3:0]  req_word_index,
  output logic [31:0] req_word
);

  localparam logic [15:0] REGISTER_PORT = 16'hC000;
  localparam logic [15:0] REQUEST_MAGIC = 16'h5242;
  localparam int          FIRST_HEADER  = 3;
  localparam int          LAST_HEADER   = 24;
  localparam int          FIRST_DATA    = 25;

  // Frame words, indexed from the destination MAC
  logic [10:0] index;
  logic [15:0] head [FIRST_HEADER:LAST_HEADER];
  logic        to_board;
  logic        to_broadcast;
  logic [19:0] checksum;
  logic [16:0] checksum_fold;
  logic        checksum_good;
  logic [15:0] data_high [16];
  logic [15:0] data_low  [16];

  logic        take;
  logic        frame_done;
  logic        decode;
  logic [11:0] frame_bytes;

  // Hold the last beat while a decoded request or ARP reply is still waiting
  assign mrx_ready  = !req_valid && !(arp_valid && mrx_last);
  assign take       = mrx_valid && mrx_ready;
  assign frame_done = take && mrx_last;

  // Capture destination, header words and write data
  logic [10:0] data_offset;
  assign data_offset   = index - 11'(FIRST_DATA);
  assign checksum_fold = 17'(checksum[15:0]) + 17'(checksum[19:16]);

  always_ff @(posedge clk) begin
    if (take) begin
      index <= mrx_last ? '0 : (index == '1 ? index : index + 1'b1);

      if (index < 3) begin
        to_board     <= (index == 0 || to_board) && mrx_data == BOARD_MAC[47 - 16*index[1:0] -: 16];
        to_broadcast <= (index == 0 || to_broadcast) && mrx_data == 16'hFFFF;
      end

      if (index >= 11'(FIRST_HEADER) && index <= 11'(LAST_HEADER))
        head[index[4:0]] <= mrx_data;

      // Sum the IPv4 header words 7 to 16, and check the sum on the next word
      if (index == 7)
        checksum <= 20'(mrx_data);
      else if (index > 7 && index <= 16)
        checksum <= checksum + 20'(mrx_data);
      checksum_good <= index == 17 ? checksum_fold[15:0] + 16'(checksum_fold[16]) == 16'hFFFF
                                   : checksum_good && index != 0;

      if (index >= 11'(FIRST_DATA) && data_offset < 11'd32) begin
        if (data_offset[0])
          data_low[data_offset[4:1]] <= mrx_data;
        else
          data_high[data_offset[4:1]] <= mrx_data;
      end
    end

    if (rst)
      index <= '0;
  end

  assign req_word = {data_high[req_word_index], data_low[req_word_index]};

  // Decode a cycle after the last beat, once every captured word is in
  always_ff @(posedge clk) begin
    decode <= frame_done && !mrx_error;
    if (frame_done)
      frame_bytes <= {index, 1'b0} + 12'd2 - 12'(mrx_odd);
    if (rst)
      decode <= 1'b0;
  end

  // Decode ARP requests for the board address
  logic arp_match;
  always_comb begin
    arp_match = (to_broadcast || to_board)
             && head[6] == 16'h0806 && head[7] == 16'h0001 && head[8] == 16'h0800
             && head[9] == 16'h0604 && head[10] == 16'h0001
             && {head[19], head[20]} == board_ip
             && frame_bytes >= 12'd42;
  end

  // Decode IPv4 and UDP to the register port
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic        request_match;

  always_comb begin
    ip_length     = head[8];
    udp_length    = head[19];
    request_match = to_board
                 && head[6] == 16'h0800 && head[7][15:8] == 8'h45
                 && head[10][13:0] == '0 && head[11][7:0] == 8'd17
                 && checksum_good
                 && {head[15], head[16]} == board_ip
                 && head[18] == REGISTER_PORT
                 && ip_length >= 16'd36 && udp_length == ip_length - 16'd20
                 && 16'(frame_bytes) >= ip_length + 16'd14
                 && head[21] == REQUEST_MAGIC;
  end

  // Post the decoded frame a cycle later, while the next frame cannot yet reach the header words
  logic arp_hit;
  logic request_hit;

  always_ff @(posedge clk) begin
    arp_hit     <= decode && arp_match;
    request_hit <= decode && request_match;

    if (arp_valid && arp_ready)
      arp_valid <= 1'b0;
    if (req_valid && req_ready)
      req_valid <= 1'b0;

    if (arp_hit) begin
      arp_valid <= 1'b1;
      arp_mac   <= {head[11], head[12], head[13]};
      arp_ip    <= {head[14], head[15]};
      arp_to_ip <= {head[19], head[20]};
    end

    if (request_hit) begin
      req_valid   <= 1'b1;
      req_mac     <= {head[3], head[4], head[5]};
      req_ip      <= {head[13], head[14]};
      req_to_ip   <= {head[15], head[16]};
      req_port    <= head[17];
      req_seq     <= head[22];
      req_op      <= head[23][15:8];
      req_count   <= head[23][7:0];
      req_address <= head[24];
      req_length  <= udp_length - 16'd8;
    end

    if (rst) begin
      arp_hit     <= 1'b0;
      request_hit <= 1'b0;
      arp_valid   <= 1'b0;
      req_valid   <= 1'b0;
    end
  end

endmodule
