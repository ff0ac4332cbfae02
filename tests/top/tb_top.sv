// Top-level testbench

`timescale 1ps/1ps

module tb_top;

  parameter logic [7:0] VARIANT = 8'h0A;
  parameter int TOP_W = 192;
  parameter int TOP_H = 108;

  localparam logic [15:0] REG_ID = 16'h00, REG_CONTROL = 16'h04, REG_RESET = 16'h08, REG_STATUS = 16'h0C,
                          REG_FRAME_COUNT = 16'h10, REG_HOST_MAC_HI = 16'h24, REG_HOST_MAC_LO = 16'h28,
                          REG_HOST_IP = 16'h2C, REG_HOST_PORT = 16'h30, REG_SCRATCH = 16'h3C;

  logic osc_25m = 1'b0;
  logic rst_n = 1'b0;
  logic led;
  logic vid_pclk, vid_lock;
  logic [19:0] vid_d;
  logic sa_clk, sb_clk, sc_clk;
  logic [19:0] sa_a, sb_a, sc_a;
  wire  [35:0] sa_dq, sb_dq, sc_dq;
  logic sa_ce_n, sa_we_n, sa_oe_n, sa_adv_n, sa_cen_n;
  logic sb_ce_n, sb_we_n, sb_oe_n, sb_adv_n, sb_cen_n;
  logic sc_ce_n, sc_we_n, sc_oe_n, sc_adv_n, sc_cen_n;
  logic [3:0] sa_bw_n, sb_bw_n, sc_bw_n;
  logic eth_txc, eth_tx_ctl, eth_rxc, eth_rx_ctl, eth_mdc, eth_rst_n;
  logic [3:0] eth_txd, eth_rxd;
  wire  eth_mdio;

  pullup (eth_mdio);

  // oscillator a little off nominal, so every clock drifts against every other
  always #(20_001) osc_25m = !osc_25m;

  me_top #(.VARIANT(VARIANT), .TOP_W(TOP_W), .TOP_H(TOP_H)) dut (.*);

  video_source #(.TOP_W(TOP_W), .TOP_H(TOP_H), .PERIOD(6735)) video (.pclk(vid_pclk), .d(vid_d), .lock(vid_lock));

  zbt_sram #(.NAME("A")) bank_a (.clk(sa_clk), .a(sa_a), .dq(sa_dq), .ce_n(sa_ce_n), .we_n(sa_we_n),
                                 .oe_n(sa_oe_n), .adv_n(sa_adv_n), .cen_n(sa_cen_n), .bw_n(sa_bw_n));
  zbt_sram #(.NAME("B")) bank_b (.clk(sb_clk), .a(sb_a), .dq(sb_dq), .ce_n(sb_ce_n), .we_n(sb_we_n),
                                 .oe_n(sb_oe_n), .adv_n(sb_adv_n), .cen_n(sb_cen_n), .bw_n(sb_bw_n));
  zbt_sram #(.NAME("C")) bank_c (.clk(sc_clk), .a(sc_a), .dq(sc_dq), .ce_n(sc_ce_n), .we_n(sc_we_n),
                                 .oe_n(sc_oe_n), .adv_n(sc_adv_n), .cen_n(sc_cen_n), .bw_n(sc_bw_n));

  rgmii_host host (.rxc(eth_rxc), .rxd(eth_rxd), .rx_ctl(eth_rx_ctl),
                   .txc(eth_txc), .txd(eth_txd), .tx_ctl(eth_tx_ctl));

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("top: FAIL %s", what);
    end
  endtask

  // expected records, frame by frame, each frame ending in its closing record
  logic [63:0] expected [$][$];

  task automatic load_expected(input string file);
    logic [63:0] words [200000];
    logic [63:0] frame [$];
    foreach (words[i]) words[i] = 64'hDDDD_DDDD_DDDD_DDDD;
    $readmemh(file, words);
    foreach (words[i]) begin
      if (words[i] == 64'hDDDD_DDDD_DDDD_DDDD) break;
      frame.push_back(words[i]);
      if (words[i][63:60] == 4'hF) begin
        expected.push_back(frame);
        frame.delete();
      end
    end
    $display("top: %0d expected frames from %s", expected.size(), file);
  endtask

  // compare one frame as a multiset; the closing record without its latency field
  task automatic compare_frame(input int number);
    logic [63:0] want [$], got [$];
    logic [63:0] want_close, got_close;
    int missing = 0, extra = 0;
    want = expected[number];
    got = host.records.exists(number) ? host.records[number] : '{};
    want_close = want.pop_back();
    if (got.size() == 0 || got[$][63:60] != 4'hF) begin
      check(1'b0, $sformatf("frame %0d has no closing record (%0d records)", number, got.size()));
      return;
    end
    got_close = got.pop_back();
    check(want_close[63:24] == got_close[63:24],
          $sformatf("frame %0d closing record %h, expected %h", number, got_close, want_close));
    want.sort();
    got.sort();
    for (int i = 0, j = 0; i < want.size() || j < got.size();) begin
      if (j >= got.size() || (i < want.size() && want[i] < got[j])) begin
        if (missing < 5) $display("top: frame %0d missing %h", number, want[i]);
        missing++; i++;
      end else if (i >= want.size() || got[j] < want[i]) begin
        if (extra < 5) $display("top: frame %0d unexpected %h", number, got[j]);
        extra++; j++;
      end else begin
        i++; j++;
      end
    end
    check(missing == 0 && extra == 0,
          $sformatf("frame %0d: %0d records, %0d missing, %0d unexpected", number, got.size(), missing, extra));
    $display("top: frame %0d compared, %0d records", number, want.size());
  endtask

  function automatic bit closed(input int number);
    return host.records.exists(number) && host.records[number].size() > 0 && host.records[number][$][63:60] == 4'hF;
  endfunction

  string sequence_dir, expected_file, reset_name;
  int frames, cut_frame, cut_line, reset_frame, reset_domain, first_checked;

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("seq=%s", sequence_dir)) $fatal(1, "top: +seq=<dir> is required");
    if (!$value$plusargs("frames=%d", frames)) frames = 4;
    if (!$value$plusargs("cut_frame=%d", cut_frame)) cut_frame = -1;
    if (!$value$plusargs("cut_line=%d", cut_line)) cut_line = 50;
    if (!$value$plusargs("reset_domain=%d", reset_domain)) reset_domain = -1;
    if (!$value$plusargs("reset_frame=%d", reset_frame)) reset_frame = 2;
    if (!$value$plusargs("first_checked=%d", first_checked)) first_checked = 0;
    if (!$value$plusargs("expected=%s", expected_file))
      expected_file = {sequence_dir, $sformatf("/expected_%s.hex", VARIANT == 8'h0B ? "B" : "A")};
    load_expected(expected_file);

    // reset and wait for the PLLs and the reset sequence
    #(1us);
    rst_n = 1'b1;
    #(50us);

    // host interface before any video
    host.send_arp_request();
    #(20us);
    check(host.arp_replies == 1, "ARP request answered once");
    host.read_register(REG_ID, value);
    check(value == {24'h4D4500, VARIANT}, $sformatf("ID register reads %h", value));
    host.write_register(REG_SCRATCH, 32'hA5C3_0F96);
    host.read_register(REG_SCRATCH, value);
    check(value == 32'hA5C3_0F96, $sformatf("scratch register reads back %h", value));
    host.write_register(REG_HOST_MAC_HI, 32'h0000_0200);
    host.write_register(REG_HOST_MAC_LO, 32'h0000_0010);
    host.write_register(REG_HOST_IP, 32'hC0A8_010A);
    host.write_register(REG_HOST_PORT, 32'h0000_C002);

    // video
    // the pixel domain leaves reset only after its clock has run steadily for a while
    video.start();
    fork
      video.blank_lines(80);
    join_none
    for (int t = 0; t < 50; t++) begin
      host.read_register(REG_STATUS, value);
      if (value[1:0] == 2'b11) break;
    end
    check(value[1:0] == 2'b11, $sformatf("status shows lock and a running pixel clock (%h)", value));
    wait fork;
    for (int f = 0; f < frames; f++) begin
      video.load($sformatf("%s/frame_%02d.hex", sequence_dir, f));
      if (f == cut_frame) begin
        video.cut_line = cut_line;
        video.cut_lock = $test$plusargs("cut_lock");
      end
      if (f == reset_frame && reset_domain >= 0)
        fork
          begin
            #(200us);
            $display("top: resetting domain %0d during frame %0d", reset_domain, f);
            host.write_register(REG_RESET, 32'(1) << reset_domain);
          end
        join_none
      $display("top: frame %0d starts at %0t", f, $time);
      video.frame();
    end
    // wait for the last closing record, at most 2 ms
    fork
      video.blank_lines(1000);
    join_none
    for (int t = 0; t < 2000 && !closed(frames - 1); t++) #(1us);

    // results
    host.read_register(REG_FRAME_COUNT, value);
    $display("top: frame counter %0d, %0d bad Ethernet frames, %0d other", value, host.bad_frames, host.other_frames);
    check(host.bad_frames == 0, "no Ethernet frame with a bad FCS");
    for (int f = first_checked; f < frames && f < expected.size(); f++) compare_frame(f);
    $display("top: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "top: failed");
    $finish;
  end

  // time-out
  initial begin
    #(100ms);
    $fatal(1, "top: time-out");
  end

endmodule
