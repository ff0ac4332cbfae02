// UDP/IP and ARP

module me_net #(
  parameter logic [47:0] BOARD_MAC = 48'h02_00_00_4D_45_01
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] board_ip,

  output logic        mtx_valid,
  input  logic        mtx_ready,
  output logic [15:0] mtx_data,
  output logic        mtx_last,
  output logic        mtx_odd,

  input  logic        mrx_valid,
  output logic        mrx_ready,
  input  logic [15:0] mrx_data,
  input  logic        mrx_last,
  input  logic        mrx_odd,
  input  logic        mrx_error,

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
  output logic [31:0] req_word,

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
  input  logic [15:0] vec_port
);

  logic        arp_valid;
  logic        arp_ready;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic [31:0] arp_to_ip;

  // Register the received words as they leave the shell's crossing FIFO. Its output is placed by
  // the MAC on the far side of the device, and without this stage it fed the header registers of
  // the parser through their enables in one cycle.
  logic        word_valid;
  logic        word_ready;
  logic [15:0] word_data;
  logic        word_last;
  logic        word_odd;
  logic        word_error;

  me_skid #(.WIDTH(19)) receive_stage (
    .clk, .rst, .clear(1'b0),
    .in_valid(mrx_valid), .in_ready(mrx_ready), .in_data({mrx_data, mrx_last, mrx_odd, mrx_error}),
    .out_valid(word_valid), .out_ready(word_ready), .out_data({word_data, word_last, word_odd, word_error})
  );

  me_net_rx #(.BOARD_MAC(BOARD_MAC)) receive (
    .clk, .rst, .board_ip,
    .mrx_valid(word_valid), .mrx_ready(word_ready), .mrx_data(word_data), .mrx_last(word_last),
    .mrx_odd(word_odd), .mrx_error(word_error),
    .arp_valid, .arp_ready, .arp_mac, .arp_ip, .arp_to_ip,
    .req_valid, .req_ready, .req_mac, .req_ip, .req_to_ip, .req_port, .req_seq, .req_op, .req_count,
    .req_address, .req_length, .req_word_index, .req_word
  );

  me_net_tx #(.BOARD_MAC(BOARD_MAC)) transmit (
    .clk, .rst, .board_ip,
    .arp_valid, .arp_ready, .arp_mac, .arp_ip, .arp_to_ip,
    .reply_valid, .reply_ready, .reply_data, .reply_last, .reply_length,
    .reply_mac, .reply_ip, .reply_from_ip, .reply_port,
    .vec_valid, .vec_ready, .vec_data, .vec_last, .vec_length, .vec_mac, .vec_ip, .vec_port,
    .mtx_valid, .mtx_ready, .mtx_data, .mtx_last, .mtx_odd
  );

endmodule
