// Shell

module me_shell #(
  // The shell is the same in both variants, so VARIANT only keeps the three
  // top-level parts on one parameter list.
  /* verilator lint_off UNUSEDPARAM */
  parameter logic [7:0] VARIANT = 8'h0A,
  /* verilator lint_on UNUSEDPARAM */
  parameter int TOP_W = 1920,
  parameter int TOP_H = 1080,
  // The I/O budget sets these for the board. The read latency counts SRAM
  // cycles from the controller's issue register to its transfer register, the
  // clock phase is that of the forwarded SRAM clocks in degrees after
  // sram_clk, and the taps delay each video and RGMII receive input.
  parameter int SRAM_READ_LATENCY = 5,
  parameter int SRAM_CLOCK_PHASE = 180,
  parameter int VID_DELAY_TAPS = 65,
  parameter int ETH_RX_DELAY_TAPS = 78
) (
  // pins
  input  logic        osc_25m,
  input  logic        rst_n,
  output logic        led,

  input  logic        vid_pclk,
  // Chroma (vid_d[9:0]) is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] vid_d,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        vid_lock,

  output logic        sa_clk,
  output logic [19:0] sa_a,
  inout  wire  [35:0] sa_dq,
  output logic        sa_ce_n, sa_we_n, sa_oe_n, sa_adv_n, sa_cen_n,
  output logic [3:0]  sa_bw_n,

  output logic        sb_clk,
  output logic [19:0] sb_a,
  inout  wire  [35:0] sb_dq,
  output logic        sb_ce_n, sb_we_n, sb_oe_n, sb_adv_n, sb_cen_n,
  output logic [3:0]  sb_bw_n,

  output logic        sc_clk,
  output logic [19:0] sc_a,
  inout  wire  [35:0] sc_dq,
  output logic        sc_ce_n, sc_we_n, sc_oe_n, sc_adv_n, sc_cen_n,
  output logic [3:0]  sc_bw_n,

  output logic        eth_txc,
  output logic [3:0]  eth_txd,
  output logic        eth_tx_ctl,
  input  logic        eth_rxc,
  input  logic [3:0]  eth_rxd,
  input  logic        eth_rx_ctl,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n,

  // core side, all on core_clk
  output logic             core_clk,
  output logic             core_rst,

  output logic             vid_valid,
  input  logic             vid_ready,
  output logic [15:0]      vid_data,
  output logic             vid_sof,
  output logic             vid_eol,
  output logic             vid_eof,
  output logic             vid_abort,

  input  logic [2:0]       sram_cmd_valid,
  output logic [2:0]       sram_cmd_ready,
  input  logic [2:0]       sram_cmd_write,
  input  logic [2:0][19:0] sram_cmd_addr,
  input  logic [2:0][4:0]  sram_cmd_len,
  input  logic [2:0][15:0] sram_cmd_tag,
  input  logic [2:0]       sram_wr_valid,
  output logic [2:0]       sram_wr_ready,
  input  logic [2:0][63:0] sram_wr_data,
  output logic [2:0]       sram_rd_valid,
  output logic [2:0][63:0] sram_rd_data,
  output logic [2:0][15:0] sram_rd_tag,
  output logic [2:0][3:0]  sram_rd_beat,
  output logic [2:0]       sram_rd_last,
  output logic [2:0]       sram_rd_perr,
  output logic [2:0]       sram_rd_abort,
  output logic [2:0]       sram_ready,
  output logic [2:0]       sram_epoch,

  input  logic             mtx_valid,
  output logic             mtx_ready,
  input  logic [15:0]      mtx_data,
  input  logic             mtx_last,
  input  logic             mtx_odd,
  output logic             mrx_valid,
  input  logic             mrx_ready,
  output logic [15:0]      mrx_data,
  output logic             mrx_last,
  output logic             mrx_odd,
  output logic             mrx_error,

  input  logic             mdc,
  input  logic             mdio_o,
  input  logic             mdio_oe,
  output logic             mdio_i,

  output logic             stat_lock,
  output logic             stat_pix_running,
  output logic             stat_pll1_locked,
  output logic             stat_pll2_locked,
  output logic             stat_sram_ready,
  input  logic [4:0]       reset_request,
  input  logic             phy_reset_n
);

  localparam int PIX  = 0;
  localparam int SRAM = 1;
  localparam int ETX  = 2;
  localparam int ERX  = 3;

  // clocks
  logic ref_clk;
  logic pix_clk;
  logic sram_clk;
  logic sram_forward_clk;
  logic etx_clk;
  logic erx_clk;
  logic pll1_locked;
  logic pll2_locked;
  logic unused_etx_os;
  logic unused_etx_os2;

  assign ref_clk = osc_25m;
  assign pix_clk = vid_pclk;
  assign erx_clk = eth_rxc;

  // VCO 450 MHz: core 90, SRAM 150, forwarded SRAM clock 150 at its own phase
  me_pll #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(5),
    .CLKOS_DIV(3), .CLKOS2_DIV(3), .CLKOS2_PHASE(SRAM_CLOCK_PHASE)
  ) pll1 (
    .clk_in(ref_clk), .clk_op(core_clk), .clk_os(sram_clk), .clk_os2(sram_forward_clk), .locked(pll1_locked)
  );

  // VCO 625 MHz: Ethernet transmit 125
  me_pll #(.CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5)) pll2 (
    .clk_in(ref_clk), .clk_op(etx_clk), .clk_os(unused_etx_os), .clk_os2(unused_etx_os2), .locked(pll2_locked)
  );

  // resets
  logic       pix_rst;
  logic       pix_prst;
  logic       sram_rst;
  logic       sram_prst;
  logic       etx_rst;
  logic       etx_prst;
  logic       erx_rst;
  logic       erx_prst;
  logic [3:0] core_prst;
  logic [4:0] clock_running;
  logic       all_running;

  me_reset_ctrl resets (
    .ref_clk, .pin_rst_n(rst_n), .pll1_locked, .pll2_locked, .vid_lock,
    .pix_clk, .sram_clk, .etx_clk, .erx_clk, .core_clk,
    .reset_request,
    .pix_rst, .pix_prst, .sram_rst, .sram_prst, .etx_rst, .etx_prst, .erx_rst, .erx_prst,
    .core_rst, .core_prst,
    .clock_running, .all_running
  );

  assign led = all_running;

  // Capture the luma bits on the falling edge behind the delay elements. The pixel clock reaches
  // its global buffer through fabric routing, and that delay leaves no rising-edge tap setting.
  logic [9:0] luma_delayed;
  logic [9:0] luma_q;

  for (genvar i = 0; i < 10; i++) begin : g_luma
    me_io_delay #(.TAPS(VID_DELAY_TAPS)) delay (.pad(vid_d[10 + i]), .delayed(luma_delayed[i]));
    me_io_input_fall capture (.clk(pix_clk), .d(luma_delayed[i]), .q(luma_q[i]));
  end

  me_video_in #(.TOP_W(TOP_W), .TOP_H(TOP_H)) video (
    .pix_clk, .pix_rst, .pix_prst, .pix_luma(luma_q),
    .core_clk, .core_rst, .core_prst(core_prst[PIX]),
    .vid_valid, .vid_ready, .vid_data, .vid_sof, .vid_eol, .vid_eof, .vid_abort
  );

  // SRAM banks
  logic [2:0][19:0] bank_a;
  logic [2:0]       bank_ce_n;
  logic [2:0]       bank_we_n;
  logic [2:0]       bank_oe_n;
  logic [2:0][35:0] bank_dq_out;
  logic [2:0][35:0] bank_dq_hiz;
  logic [2:0][35:0] bank_dq_in;

  for (genvar b = 0; b < 3; b++) begin : g_bank
    me_sram_ctrl #(.READ_LATENCY(SRAM_READ_LATENCY)) ctrl (
      .core_clk, .core_rst, .core_prst(core_prst[SRAM]),
      .cmd_valid(sram_cmd_valid[b]), .cmd_ready(sram_cmd_ready[b]), .cmd_write(sram_cmd_write[b]),
      .cmd_addr(sram_cmd_addr[b]), .cmd_len(sram_cmd_len[b]), .cmd_tag(sram_cmd_tag[b]),
      .wr_valid(sram_wr_valid[b]), .wr_ready(sram_wr_ready[b]), .wr_data(sram_wr_data[b]),
      .rd_valid(sram_rd_valid[b]), .rd_data(sram_rd_data[b]), .rd_tag(sram_rd_tag[b]),
      .rd_beat(sram_rd_beat[b]), .rd_last(sram_rd_last[b]), .rd_perr(sram_rd_perr[b]),
      .rd_abort(sram_rd_abort[b]), .ready_status(sram_ready[b]),
      .sram_clk, .sram_rst, .sram_prst,
      .pin_a(bank_a[b]), .pin_ce_n(bank_ce_n[b]), .pin_we_n(bank_we_n[b]), .pin_oe_n(bank_oe_n[b]),
      .pin_dq_out(bank_dq_out[b]), .pin_dq_hiz(bank_dq_hiz[b]), .pin_dq_in(bank_dq_in[b])
    );
  end

  me_sram_io bank_a_pins (
    .sram_clk, .forward_clk(sram_forward_clk),
    .a(bank_a[0]), .ce_n(bank_ce_n[0]), .we_n(bank_we_n[0]), .oe_n(bank_oe_n[0]),
    .dq_out(bank_dq_out[0]), .dq_hiz(bank_dq_hiz[0]), .dq_in(bank_dq_in[0]),
    .pad_clk(sa_clk), .pad_a(sa_a), .pad_ce_n(sa_ce_n), .pad_we_n(sa_we_n), .pad_oe_n(sa_oe_n),
    .pad_adv_n(sa_adv_n), .pad_cen_n(sa_cen_n), .pad_bw_n(sa_bw_n), .pad_dq(sa_dq)
  );

  me_sram_io bank_b_pins (
    .sram_clk, .forward_clk(sram_forward_clk),
    .a(bank_a[1]), .ce_n(bank_ce_n[1]), .we_n(bank_we_n[1]), .oe_n(bank_oe_n[1]),
    .dq_out(bank_dq_out[1]), .dq_hiz(bank_dq_hiz[1]), .dq_in(bank_dq_in[1]),
    .pad_clk(sb_clk), .pad_a(sb_a), .pad_ce_n(sb_ce_n), .pad_we_n(sb_we_n), .pad_oe_n(sb_oe_n),
    .pad_adv_n(sb_adv_n), .pad_cen_n(sb_cen_n), .pad_bw_n(sb_bw_n), .pad_dq(sb_dq)
  );

  me_sram_io bank_c_pins (
    .sram_clk, .forward_clk(sram_forward_clk),
    .a(bank_a[2]), .ce_n(bank_ce_n[2]), .we_n(bank_we_n[2]), .oe_n(bank_oe_n[2]),
    .dq_out(bank_dq_out[2]), .dq_hiz(bank_dq_hiz[2]), .dq_in(bank_dq_in[2]),
    .pad_clk(sc_clk), .pad_a(sc_a), .pad_ce_n(sc_ce_n), .pad_we_n(sc_we_n), .pad_oe_n(sc_oe_n),
    .pad_adv_n(sc_adv_n), .pad_cen_n(sc_cen_n), .pad_bw_n(sc_bw_n), .pad_dq(sc_dq)
  );

  // count SRAM resets as they begin, not one still running at a core reset
  logic sram_closed;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sram_epoch  <= '0;
      sram_closed <= 1'b1;
    end else begin
      sram_closed <= core_prst[SRAM];
      if (core_prst[SRAM] && !sram_closed)
        sram_epoch <= sram_epoch + 1'b1;
    end
  end

  // Ethernet, receive inputs delayed to centre the capture edges
  logic [3:0] eth_rxd_delayed;
  logic       eth_rx_ctl_delayed;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    me_io_delay #(.TAPS(ETH_RX_DELAY_TAPS)) delay (.pad(eth_rxd[i]), .delayed(eth_rxd_delayed[i]));
  end

  me_io_delay #(.TAPS(ETH_RX_DELAY_TAPS)) rx_ctl_delay (.pad(eth_rx_ctl), .delayed(eth_rx_ctl_delayed));

  me_mac mac (
    .core_clk, .core_rst, .core_prst_etx(core_prst[ETX]), .core_prst_erx(core_prst[ERX]),
    .mtx_valid, .mtx_ready, .mtx_data, .mtx_last, .mtx_odd,
    .mrx_valid, .mrx_ready, .mrx_data, .mrx_last, .mrx_odd, .mrx_error,
    .etx_clk, .etx_rst, .etx_prst, .erx_clk, .erx_rst, .erx_prst,
    .eth_txc, .eth_txd, .eth_tx_ctl, .eth_rxd(eth_rxd_delayed), .eth_rx_ctl(eth_rx_ctl_delayed)
  );

  // MDIO and PHY reset from I/O registers, quiet while the core is in reset
  (* syn_useioff *) logic mdc_q;
  (* syn_useioff *) logic mdio_o_q;
  (* syn_useioff *) logic mdio_i_q;
  (* syn_useioff *) logic phy_reset_n_q;
  logic mdio_hiz_q;
  logic mdio_pad_in;

  // The MDIO data registers have no reset, because they share the pin's I/O
  // logic, whose registers must all use the same reset.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mdc_q         <= 1'b0;
      mdio_hiz_q    <= 1'b1;
      phy_reset_n_q <= 1'b0;
    end else begin
      mdc_q         <= mdc;
      mdio_hiz_q    <= !mdio_oe;
      phy_reset_n_q <= phy_reset_n;
    end
    mdio_o_q <= mdio_o;
    mdio_i_q <= mdio_pad_in;
    mdio_i   <= mdio_i_q;
  end

  me_io_bidir mdio_pin (.out(mdio_o_q), .hiz(mdio_hiz_q), .in(mdio_pad_in), .pad(eth_mdio));

  assign eth_mdc   = mdc_q;
  assign eth_rst_n = phy_reset_n_q;

  // status toward the core
  logic sram_all_ready;

  me_sync #(.WIDTH(4)) status_sync (
    .clk(core_clk),
    .d({vid_lock, clock_running[PIX], pll1_locked, pll2_locked}),
    .q({stat_lock, stat_pix_running, stat_pll1_locked, stat_pll2_locked})
  );

  always_ff @(posedge core_clk)
    sram_all_ready <= &sram_ready;

  assign stat_sram_ready = sram_all_ready;

endmodule
