// RGMII Ethernet MAC

module me_mac #(
  parameter int TX_DEPTH_LOG2 = 10,
  parameter int RX_DEPTH_LOG2 = 9,
  parameter bit IO_CELLS      = 1'b1
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_prst_etx,
  input  logic        core_prst_erx,

  input  logic        mtx_valid,
  output logic        mtx_ready,
  input  logic [15:0] mtx_data,
  input  logic        mtx_last,
  input  logic        mtx_odd,

  output logic        mrx_valid,
  input  logic        mrx_ready,
  output logic [15:0] mrx_data,
  output logic        mrx_last,
  output logic        mrx_odd,
  output logic        mrx_error,

  input  logic        etx_clk,
  input  logic        etx_rst,
  input  logic        etx_prst,
  input  logic        erx_clk,
  input  logic        erx_rst,
  input  logic        erx_prst,

  output logic        eth_txc,
  output logic [3:0]  eth_txd,
  output logic        eth_tx_ctl,
  input  logic [3:0]  eth_rxd,
  input  logic        eth_rx_ctl
);

  // Reset each FIFO side with its own domain and the port toward its neighbour
  logic core_tx_rst;
  logic core_rx_rst;
  logic etx_side_rst;
  logic erx_side_rst;

  assign core_tx_rst  = core_rst | core_prst_etx;
  assign core_rx_rst  = core_rst | core_prst_erx;
  assign etx_side_rst = etx_rst | etx_prst;
  assign erx_side_rst = erx_rst | erx_prst;

  // Transmit frame FIFO
  logic        word_push;
  logic        word_space;
  logic        token_space;
  logic        word_valid;
  logic        word_ready;
  logic [17:0] word_entry;
  logic        frame_valid;
  logic        frame_ready;
  logic        unused_token;
  logic [TX_DEPTH_LOG2:0] unused_word_free;
  logic [4:0]  unused_token_free;
  logic        tx_open;
  logic        tx_drop;

  // Queue a token with each last word, so the sender starts only on a whole frame. The token can
  // cross a cycle ahead of the last word on its own synchronizer, and the preamble covers that.
  // A frame must fit in the word FIFO (1,024 words hold the 757 of a 1,514-byte frame).
  // Take the rest of a frame cut by a port reset from the core and drop it, because the reset
  // flushed the frame's head and its tail would otherwise leave as a frame of its own.
  assign mtx_ready = !core_tx_rst && (tx_drop || (word_space && token_space));
  assign word_push = mtx_valid && mtx_ready && !tx_drop;

  // Follow the frame handed over
  always_ff @(posedge core_clk) begin
    if (word_push)
      tx_open <= !mtx_last;
    if (tx_drop && mtx_valid && mtx_ready && mtx_last)
      tx_drop <= 1'b0;
    if (core_prst_etx && tx_open) begin
      tx_open <= 1'b0;
      tx_drop <= 1'b1;
    end
    if (core_rst) begin
      tx_open <= 1'b0;
      tx_drop <= 1'b0;
    end
  end

  me_cdc_fifo #(.WIDTH(18), .DEPTH_LOG2(TX_DEPTH_LOG2)) tx_words (
    .wclk(core_clk), .wrst(core_tx_rst),
    .w_valid(word_push), .w_ready(word_space), .w_data({mtx_last, mtx_odd, mtx_data}),
    .w_free(unused_word_free),
    .rclk(etx_clk), .rrst(etx_side_rst),
    .r_valid(word_valid), .r_ready(word_ready), .r_data(word_entry)
  );

  me_cdc_fifo #(.WIDTH(1), .DEPTH_LOG2(4)) tx_frames (
    .wclk(core_clk), .wrst(core_tx_rst),
    .w_valid(word_push && mtx_last), .w_ready(token_space), .w_data(1'b1),
    .w_free(unused_token_free),
    .rclk(etx_clk), .rrst(etx_side_rst),
    .r_valid(frame_valid), .r_ready(frame_valid && frame_ready), .r_data(unused_token)
  );

  // Transmitter
  logic [3:0] txd_rise;
  logic [3:0] txd_fall;
  logic       tx_ctl_rise;
  logic       tx_ctl_fall;

  me_mac_tx transmitter (
    .clk(etx_clk), .rst(etx_side_rst),
    .frame_valid, .frame_ready,
    .word_valid, .word_ready,
    .word_data(word_entry[15:0]), .word_last(word_entry[17]), .word_odd(word_entry[16]),
    .txd_rise, .txd_fall, .ctl_rise(tx_ctl_rise), .ctl_fall(tx_ctl_fall)
  );

  // Transmit pins
  for (genvar i = 0; i < 4; i++) begin : g_txd
    me_mac_oddr #(.IO_CELL(IO_CELLS)) ddr (.clk(etx_clk), .d0(txd_rise[i]), .d1(txd_fall[i]), .q(eth_txd[i]));
  end

  me_mac_oddr #(.IO_CELL(IO_CELLS)) tx_ctl_cell (.clk(etx_clk), .d0(tx_ctl_rise), .d1(tx_ctl_fall), .q(eth_tx_ctl));

  // Forward TXC edge-aligned with the data. The PHY must run with its internal TXC and RXC
  // delays (RGMII-ID), which centre each clock on its data.
  me_mac_oddr #(.IO_CELL(IO_CELLS)) txc_cell (.clk(etx_clk), .d0(1'b1), .d1(1'b0), .q(eth_txc));

  // Receive pins
  logic [3:0] rxd_rise;
  logic [3:0] rxd_fall;
  logic       rx_ctl_rise;
  logic       rx_ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    me_mac_iddr #(.IO_CELL(IO_CELLS)) ddr (.clk(erx_clk), .d(eth_rxd[i]), .q0(rxd_rise[i]), .q1(rxd_fall[i]));
  end

  me_mac_iddr #(.IO_CELL(IO_CELLS)) rx_ctl_cell (.clk(erx_clk), .d(eth_rx_ctl), .q0(rx_ctl_rise), .q1(rx_ctl_fall));

  // Receiver
  logic        rx_valid;
  logic        rx_ready;
  logic [15:0] rx_data;
  logic        rx_last;
  logic        rx_odd;
  logic        rx_error;
  logic [RX_DEPTH_LOG2:0] unused_rx_free;

  me_mac_rx receiver (
    .clk(erx_clk), .rst(erx_side_rst),
    .rxd_rise, .rxd_fall, .ctl_rise(rx_ctl_rise), .ctl_fall(rx_ctl_fall),
    .out_valid(rx_valid), .out_ready(rx_ready), .out_data(rx_data),
    .out_last(rx_last), .out_odd(rx_odd), .out_error(rx_error)
  );

  // Receive frame FIFO
  logic queued_valid;
  logic queued_ready;
  logic queued_last;
  logic queued_odd;
  logic queued_error;

  me_cdc_fifo #(.WIDTH(19), .DEPTH_LOG2(RX_DEPTH_LOG2)) rx_words (
    .wclk(erx_clk), .wrst(erx_side_rst),
    .w_valid(rx_valid && rx_ready), .w_ready(rx_ready), .w_data({rx_error, rx_last, rx_odd, rx_data}),
    .w_free(unused_rx_free),
    .rclk(core_clk), .rrst(core_rx_rst),
    .r_valid(queued_valid), .r_ready(queued_ready), .r_data({queued_error, queued_last, queued_odd, mrx_data})
  );

  // Close a frame cut by a port reset
  logic rx_open;
  logic rx_close;

  // Offer an error beat first when the port reopens after cutting a frame that the core had partly
  // taken. The parser counts words from the start of a frame and never sees the port reset, and the
  // error beat makes it drop that frame and start the next one at word 0.
  assign mrx_valid    = queued_valid || (rx_close && !core_rx_rst);
  assign queued_ready = mrx_ready && !rx_close;
  assign mrx_last     = queued_last || rx_close;
  assign mrx_odd      = queued_odd && !rx_close;
  assign mrx_error    = queued_error || rx_close;

  always_ff @(posedge core_clk) begin
    if (mrx_valid && mrx_ready) begin
      rx_open  <= !mrx_last;
      rx_close <= 1'b0;
    end
    if (core_prst_erx && rx_open) begin
      rx_open  <= 1'b0;
      rx_close <= 1'b1;
    end
    if (core_rst) begin
      rx_open  <= 1'b0;
      rx_close <= 1'b0;
    end
  end

endmodule
