// Motion-estimation front end, device top

module me_top #(
  parameter logic [7:0] VARIANT = 8'h0A,
  parameter int TOP_W = 1920,
  parameter int TOP_H = 1080
) (
  input  logic        osc_25m,
  input  logic        rst_n,
  output logic        led,

  input  logic        vid_pclk,
  input  logic [19:0] vid_d,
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
  output logic        eth_rst_n
);

  // core-side bundle
  logic        core_clk, core_rst;
  logic        vid_valid, vid_ready, vid_sof, vid_eol, vid_eof, vid_abort;
  logic [15:0] vid_data;
  logic [2:0]        sram_cmd_valid, sram_cmd_ready, sram_cmd_write;
  logic [2:0][19:0]  sram_cmd_addr;
  logic [2:0][4:0]   sram_cmd_len;
  logic [2:0][15:0]  sram_cmd_tag;
  logic [2:0]        sram_wr_valid, sram_wr_ready;
  logic [2:0][63:0]  sram_wr_data;
  logic [2:0]        sram_rd_valid, sram_rd_last, sram_rd_perr, sram_rd_abort;
  logic [2:0][63:0]  sram_rd_data;
  logic [2:0][15:0]  sram_rd_tag;
  logic [2:0][3:0]   sram_rd_beat;
  logic [2:0]        sram_ready;
  logic [2:0]        sram_epoch;
  logic        mtx_valid, mtx_ready, mtx_last, mtx_odd;
  logic [15:0] mtx_data;
  logic        mrx_valid, mrx_ready, mrx_last, mrx_odd, mrx_error;
  logic [15:0] mrx_data;
  logic        mdc, mdio_o, mdio_oe, mdio_i;
  logic        stat_lock, stat_pix_running, stat_pll1_locked, stat_pll2_locked, stat_sram_ready;
  logic [4:0]  reset_request;
  logic        phy_reset_n;

  me_shell #(.TOP_W(TOP_W), .TOP_H(TOP_H)) shell (.*);

  me_core #(.VARIANT(VARIANT), .TOP_W(TOP_W), .TOP_H(TOP_H)) core (.*);

endmodule
