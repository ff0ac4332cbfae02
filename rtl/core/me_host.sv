// Host interface

module me_host #(
  parameter logic [7:0]  VARIANT          = 8'h0A,
  parameter logic [47:0] BOARD_MAC        = 48'h02_00_00_4D_45_01,
  parameter logic [4:0]  PHY_ADDRESS      = 5'd0,
  parameter int          PHY_RESET_CYCLES = 900_000,
  parameter int          LINK_POLL_CYCLES = 8_388_608
) (
  input  logic        clk,
  input  logic        rst,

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

  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec,
  input  logic        fs_valid,
  input  logic [31:0] fs_frame,

  input  logic        parity_error,
  input  logic [2:0]  records_lost,
  input  logic        overwrite,

  input  logic        stat_lock,
  input  logic        stat_pix_running,
  input  logic        stat_pll1_locked,
  input  logic        stat_pll2_locked,
  input  logic        stat_sram_ready,

  output logic        search_enable,
  output logic        stream_enable,
  output logic [47:0] host_mac,
  output logic [31:0] host_ip,
  output logic [15:0] host_port,
  output logic [31:0] board_ip,
  output logic [4:0]  reset_request,
  output logic        phy_reset_n
);

  logic        req_valid;
  logic        req_ready;
  logic [47:0] req_mac;
  logic [31:0] req_ip;
  logic [31:0] req_to_ip;
  logic [15:0] req_port;
  logic [15:0] req_seq;
  logic [7:0]  req_op;
  logic [7:0]  req_count;
  logic [15:0] req_address;
  logic [15:0] req_length;
  logic [3:0]  req_word_index;
  logic [31:0] req_word;

  logic        reply_valid;
  logic        reply_ready;
  logic [15:0] reply_data;
  logic        reply_last;
  logic [15:0] reply_length;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [31:0] reply_from_ip;
  logic [15:0] reply_port;

  logic        vec_valid;
  logic        vec_ready;
  logic [15:0] vec_data;
  logic        vec_last;
  logic [15:0] vec_length;
  logic [47:0] vec_mac;
  logic [31:0] vec_ip;
  logic [15:0] vec_port;

  logic        record_dropped;
  logic        packet_sent;
  logic        closing_sent;
  logic        closing_valid;
  logic [63:0] closing;
  logic        unused_closing;

  assign unused_closing = ^{closing[63:60], closing[58:24]};

  me_net #(.BOARD_MAC(BOARD_MAC)) net (
    .clk, .rst, .board_ip,
    .mtx_valid, .mtx_ready, .mtx_data, .mtx_last, .mtx_odd,
    .mrx_valid, .mrx_ready, .mrx_data, .mrx_last, .mrx_odd, .mrx_error,
    .req_valid, .req_ready, .req_mac, .req_ip, .req_to_ip, .req_port, .req_seq, .req_op, .req_count,
    .req_address, .req_length, .req_word_index, .req_word,
    .reply_valid, .reply_ready, .reply_data, .reply_last, .reply_length,
    .reply_mac, .reply_ip, .reply_from_ip, .reply_port,
    .vec_valid, .vec_ready, .vec_data, .vec_last, .vec_length, .vec_mac, .vec_ip, .vec_port
  );

  me_packetizer #(.VARIANT(VARIANT)) packetizer (
    .clk, .rst,
    .rec_valid, .rec_ready, .rec, .fs_valid, .fs_frame,
    .stream_enable, .host_mac, .host_ip, .host_port,
    .parity_error, .records_lost,
    .vec_valid, .vec_ready, .vec_data, .vec_last, .vec_length, .vec_mac, .vec_ip, .vec_port,
    .record_dropped, .closing_valid, .closing, .packet_sent, .closing_sent
  );

  me_regs #(
    .VARIANT(VARIANT),
    .PHY_ADDRESS(PHY_ADDRESS),
    .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
    .LINK_POLL_CYCLES(LINK_POLL_CYCLES)
  ) regs (
    .clk, .rst,
    .req_valid, .req_ready, .req_mac, .req_ip, .req_to_ip, .req_port, .req_seq, .req_op, .req_count,
    .req_address, .req_length, .req_word_index, .req_word,
    .reply_valid, .reply_ready, .reply_data, .reply_last, .reply_length,
    .reply_mac, .reply_ip, .reply_from_ip, .reply_port,
    .mdc, .mdio_o, .mdio_oe, .mdio_i,
    .stat_lock, .stat_pix_running, .stat_pll1_locked, .stat_pll2_locked, .stat_sram_ready,
    .frame_started(fs_valid), .closing_valid,
    .closing_broken(closing[59]), .closing_latency(closing[23:0]), .parity_error, .records_lost, .record_dropped,
    .overwrite, .packet_sent, .closing_sent,
    .search_enable, .stream_enable, .host_mac, .host_ip, .host_port, .board_ip,
    .reset_request, .phy_reset_n
  );

endmodule
