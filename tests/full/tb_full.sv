// Full-length 1080p60 testbench

`timescale 1ps/1ps

module tb_full;

  parameter logic [7:0] VARIANT = 8'h0A;
  parameter int TOP_W = 1920;
  parameter int TOP_H = 1080;
  parameter int LINE_BLANK = 280;
  parameter int FRAME_BLANK = 45;
  parameter int PIXEL_PERIOD = 6734;

  localparam int LANES = 10;
  localparam int MAX_FRAMES = 16;
  localparam int CORE_MHZ = 90;
  localparam longint LATENCY_LIMIT = 360_000;
  localparam longint LATENCY_TARGET = 180_000;
  localparam time WIRE_LIMIT = 4ms;

  // Preamble and SFD, Ethernet, IP and UDP headers, packet header, FCS and the gap take 82 bytes of line
  // time a packet besides its records.
  localparam int PACKET_OVERHEAD = 8 + 14 + 20 + 8 + 16 + 4 + 12;
  localparam real NS_PER_BYTE = 8.0;

  localparam logic [15:0] REG_ID = 16'h00, REG_STATUS = 16'h0C, REG_FRAME_COUNT = 16'h10,
                          REG_BROKEN_COUNT = 16'h14, REG_PARITY_COUNT = 16'h18, REG_LOSS_COUNT = 16'h1C,
                          REG_LAST_LATENCY = 16'h20, REG_HOST_MAC_HI = 16'h24, REG_HOST_MAC_LO = 16'h28,
                          REG_HOST_IP = 16'h2C, REG_HOST_PORT = 16'h30, REG_OVERWRITE_COUNT = 16'h40;
  localparam logic [3:0] TYPE_ACTIVITY = 4'h2;

  typedef logic [63:0] words_t [$];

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

  // Run the oscillator 50 ppm slow, so the core has slightly less time for each frame than nominal.
  always #(20_001) osc_25m = !osc_25m;

  me_top #(.VARIANT(VARIANT), .TOP_W(TOP_W), .TOP_H(TOP_H)) dut (.*);

  video_source #(.TOP_W(TOP_W), .TOP_H(TOP_H), .LINE_BLANK(LINE_BLANK), .FRAME_BLANK(FRAME_BLANK),
                 .PERIOD(PIXEL_PERIOD)) video (.pclk(vid_pclk), .d(vid_d), .lock(vid_lock));

  zbt_sram #(.NAME("A")) bank_a (.clk(sa_clk), .a(sa_a), .dq(sa_dq), .ce_n(sa_ce_n), .we_n(sa_we_n),
                                 .oe_n(sa_oe_n), .adv_n(sa_adv_n), .cen_n(sa_cen_n), .bw_n(sa_bw_n));
  zbt_sram #(.NAME("B")) bank_b (.clk(sb_clk), .a(sb_a), .dq(sb_dq), .ce_n(sb_ce_n), .we_n(sb_we_n),
                                 .oe_n(sb_oe_n), .adv_n(sb_adv_n), .cen_n(sb_cen_n), .bw_n(sb_bw_n));
  zbt_sram #(.NAME("C")) bank_c (.clk(sc_clk), .a(sc_a), .dq(sc_dq), .ce_n(sc_ce_n), .we_n(sc_we_n),
                                 .oe_n(sc_oe_n), .adv_n(sc_adv_n), .cen_n(sc_cen_n), .bw_n(sc_bw_n));

  rgmii_host host (.rxc(eth_rxc), .rxd(eth_rxd), .rx_ctl(eth_rx_ctl),
                   .txc(eth_txc), .txd(eth_txd), .tx_ctl(eth_tx_ctl));

  full_probes #(.LANES(LANES), .TOP_BW(TOP_W / 16), .FRAMES(MAX_FRAMES)) probes (
    .clk(dut.core_clk), .rst(dut.core_rst),
    .vid_valid(dut.core.vid_valid), .vid_sof(dut.core.vid_sof), .vid_eof(dut.core.vid_eof),
    .vid_abort(dut.core.vid_abort),
    .job_valid(dut.core.job_valid), .job_ready(dut.core.job_ready),
    .res_valid(dut.core.res_valid), .res_ready(dut.core.res_ready),
    .cmd_valid(dut.core.sram_cmd_valid), .cmd_ready(dut.core.sram_cmd_ready),
    .cmd_write(dut.core.sram_cmd_write), .cmd_len(dut.core.sram_cmd_len),
    .cb_valid(dut.core.cb_valid), .cb_ready(dut.core.cb_ready), .cb_row(dut.core.cb_row),
    .cb_bcol(dut.core.cb_bcol), .cb_brow(dut.core.cb_brow),
    .cv_valid(dut.core.cv_valid), .cv_ready(dut.core.cv_ready), .cv(dut.core.cv),
    .rec_valid(dut.core.rec_valid), .rec_ready(dut.core.rec_ready), .rec(dut.core.rec),
    .overwrite_flag(dut.core.overwrite_flag), .overwrite_count(dut.core.overwrite_count),
    .sram_clk({sc_clk, sb_clk, sa_clk}),
    .sram_words({32'(bank_c.reads + bank_c.writes), 32'(bank_b.reads + bank_b.writes),
                 32'(bank_a.reads + bank_a.writes)})
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("full: FAIL %s", what);
    end
  endtask

  function automatic string milliseconds(input time span);
    return $sformatf("%0.3f ms", real'(span) / 1e9);
  endfunction

  // Expected records

  words_t expected [$];

  // Read the model's records line by line, because a variant B run is too long for a fixed array.
  task automatic load_expected(input string file);
    words_t frame;
    logic [63:0] word;
    int handle, count;
    handle = $fopen(file, "r");
    if (handle == 0) $fatal(1, "full: cannot open %s", file);
    count = 0;
    while ($fscanf(handle, "%h", word) == 1) begin
      frame.push_back(word);
      count++;
      if (word[63:60] == 4'hF) begin
        expected.push_back(frame);
        frame.delete();
      end
    end
    $fclose(handle);
    if (frame.size() != 0) $fatal(1, "full: %s ends without a closing record", file);
    $display("full: %0d expected records in %0d frames from %s", count, expected.size(), file);
  endtask

  // Comparison

  function automatic int closings(input words_t records);
    int count = 0;
    foreach (records[i]) if (records[i][63:60] == 4'hF) count++;
    return count;
  endfunction

  function automatic bit closed(input int number);
    return host.records.exists(number) && host.records[number].size() > 0 && host.records[number][$][63:60] == 4'hF;
  endfunction

  task automatic compare_frame(input int number);
    words_t want, got;
    logic [63:0] want_close, got_close;
    int missing, extra;
    want = expected[number];
    got = host.records.exists(number) ? host.records[number] : '{};
    want_close = want.pop_back();
    if (got.size() == 0 || got[$][63:60] != 4'hF) begin
      check(1'b0, $sformatf("frame %0d has no closing record (%0d records)", number, got.size()));
      return;
    end
    check(closings(got) == 1, $sformatf("frame %0d carries %0d closing records", number, closings(got)));
    got_close = got.pop_back();
    check(got_close[63:24] == want_close[63:24],
          $sformatf("frame %0d closing record %h, expected %h", number, got_close, want_close));

    // compare as multisets, because blocks arrive in completion order
    want.sort();
    got.sort();
    missing = 0;
    extra = 0;
    for (int i = 0, j = 0; i < want.size() || j < got.size();) begin
      if (j >= got.size() || (i < want.size() && want[i] < got[j])) begin
        if (missing + extra < 5) $display("full: frame %0d missing %h", number, want[i]);
        missing++;
        i++;
      end else if (i >= want.size() || got[j] < want[i]) begin
        if (missing + extra < 5) $display("full: frame %0d unexpected %h", number, got[j]);
        extra++;
        j++;
      end else begin
        i++;
        j++;
      end
    end
    check(missing == 0 && extra == 0,
          $sformatf("frame %0d: %0d records, %0d missing, %0d unexpected", number, got.size(), missing, extra));
    $display("full: frame %0d compared, %0d records, %0d expected, closing record %h", number, got.size(),
             want.size(), got_close);
  endtask

  // Stream figures

  function automatic int activity_records(input words_t records);
    int count = 0;
    foreach (records[i]) if (records[i][63:60] == TYPE_ACTIVITY) count++;
    return count;
  endfunction

  // count the packets of a frame and the line time they take
  task automatic stream_figures(input int number, output int packets, output longint record_bytes,
                                output longint wire_bytes);
    packets = 0;
    wire_bytes = 0;
    foreach (host.packets[i])
      if (int'(host.packets[i].frame) == number) begin
        packets++;
        wire_bytes += PACKET_OVERHEAD + 8 * longint'(host.packets[i].count);
      end
    record_bytes = host.records.exists(number) ? 8 * longint'(host.records[number].size()) : 0;
  endtask

  // Source timing

  // note when the last active sample of each frame leaves the source
  time last_line_at [MAX_FRAMES];
  int  frames_out = 0;
  int  lines_out = 0;
  int  samples = 0;
  bit  sampling = 1'b0;
  logic [29:0] preamble = '0;

  always @(negedge vid_pclk) begin
    logic [9:0] luma;
    luma = vid_d[19:10];
    if (sampling) begin
      samples++;
      if (samples == TOP_W) begin
        sampling = 1'b0;
        lines_out++;
        if (lines_out == TOP_H) begin
          if (frames_out < MAX_FRAMES) last_line_at[frames_out] = $time;
          frames_out++;
          lines_out = 0;
        end
      end
    end else if (preamble == {10'h3FF, 10'h000, 10'h000} && luma[9]) begin
      sampling = !luma[7] && !luma[6];
      samples = 0;
    end
    preamble = {preamble[19:0], luma};
  end

  // Host timing

  // note when the packet with each frame's closing record has arrived whole
  time closed_at [MAX_FRAMES];
  int  frames_closed = 0;

  always @(negedge host.in_frame) begin
    // let the host parse the frame first
    #1;
    while (frames_closed < MAX_FRAMES && closed(frames_closed)) begin
      closed_at[frames_closed] = $time;
      $display("full: frame %0d closing record received at %0t, %0d records, latency field %0d cycles",
               frames_closed, $time, host.records[frames_closed].size(),
               host.records[frames_closed][$][23:0]);
      frames_closed++;
    end
  end

  // Progress

  initial
    forever begin
      #(2ms);
      begin
        automatic int received = 0;
        foreach (host.records[number]) received += host.records[number].size();
        $display("full: %0d us, frame %0d line %0d out, %0d records received", $time / 1us, frames_out, lines_out,
                 received);
      end
    end

  // Run

  string sequence_dir, file;
  int frames;

  initial begin
    logic [31:0] value;
    longint field, measured, worst_field;
    time delivery, worst_delivery;
    int packets, activity, overwrites;
    longint record_bytes, wire_bytes, worst_record_bytes, worst_wire_bytes;
    real load, lowest_load, highest_load;
    string activity_list = "";

    if (!$value$plusargs("seq=%s", sequence_dir)) $fatal(1, "full: +seq=<dir> is required");
    if (!$value$plusargs("expected=%s", file)) $fatal(1, "full: +expected=<file> is required");
    if (!$value$plusargs("frames=%d", frames)) frames = 5;
    if (frames < 2 || frames > MAX_FRAMES) $fatal(1, "full: %0d frames is outside 2..%0d", frames, MAX_FRAMES);
    load_expected(file);
    if (expected.size() < frames) $fatal(1, "full: %0d expected frames for %0d frames", expected.size(), frames);
    probes.last_interval = frames - 1;
    $display("full: variant %s, %0dx%0d, %0d samples a line, %0d lines a frame, pixel clock %0.2f MHz, %0d frames",
             VARIANT == 8'h0B ? "B" : "A", TOP_W, TOP_H, TOP_W + LINE_BLANK, TOP_H + FRAME_BLANK,
             1e6 / PIXEL_PERIOD, frames);

    // reset and wait for the PLLs and the reset sequence
    #(1us);
    rst_n = 1'b1;
    #(50us);

    // set up the host address before any video
    host.read_register(REG_ID, value);
    check(value == {24'h4D4500, VARIANT}, $sformatf("ID register reads %h", value));
    host.write_register(REG_HOST_MAC_HI, 32'h0000_0200);
    host.write_register(REG_HOST_MAC_LO, 32'h0000_0010);
    host.write_register(REG_HOST_IP, 32'hC0A8_010A);
    host.write_register(REG_HOST_PORT, 32'h0000_C002);

    // wait for lock on blank lines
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

    // send the frames back to back
    for (int f = 0; f < frames; f++) begin
      video.load($sformatf("%s/frame_%02d.hex", sequence_dir, f));
      $display("full: frame %0d starts at %0t", f, $time);
      video.frame();
    end

    // wait for the last closing record and a whole last frame interval
    fork
      video.blank_lines(1000);
    join_none
    for (int t = 0; t < 10000 && !(closed(frames - 1) && probes.finished()); t++) #(1us);

    // read the counters
    host.read_register(REG_FRAME_COUNT, value);
    check(value == frames, $sformatf("frame counter %0d, %0d frames sent", value, frames));
    host.read_register(REG_BROKEN_COUNT, value);
    check(value == 0, $sformatf("broken-frame counter %0d", value));
    host.read_register(REG_PARITY_COUNT, value);
    check(value == 0, $sformatf("parity counter %0d", value));
    host.read_register(REG_LOSS_COUNT, value);
    check(value == 0, $sformatf("loss counter %0d", value));
    host.read_register(REG_OVERWRITE_COUNT, value);
    overwrites = int'(value);
    check(value == 0, $sformatf("OVERWRITE_COUNT %0d", value));
    host.read_register(REG_LAST_LATENCY, value);
    if (closed(frames - 1))
      check(value == 32'(host.records[frames - 1][$][23:0]),
            $sformatf("LAST_LATENCY %0d, last closing record %0d", value, host.records[frames - 1][$][23:0]));
    check(host.bad_frames == 0 && host.other_frames == 0,
          $sformatf("%0d frames with a bad FCS, %0d unknown frames", host.bad_frames, host.other_frames));

    // compare the records and keep them for a look after a failure
    for (int f = 0; f < frames; f++) compare_frame(f);
    if ($value$plusargs("received=%s", file)) begin
      automatic int handle = $fopen(file, "w");
      if (handle == 0) $fatal(1, "full: cannot write %s", file);
      for (int f = 0; f < frames; f++)
        if (host.records.exists(f)) foreach (host.records[f][i]) $fdisplay(handle, "%h", host.records[f][i]);
      $fclose(handle);
    end
    check(host.records.size() == frames, $sformatf("records of %0d frames, %0d sent", host.records.size(), frames));

    // check latency and the store
    worst_field = 0;
    worst_delivery = 0;
    for (int f = 0; f < frames; f++) begin
      if (!closed(f) || f >= frames_closed) continue;
      field = longint'(host.records[f][$][23:0]);
      measured = probes.latency(f);
      delivery = closed_at[f] - last_line_at[f];
      if (field > worst_field) worst_field = field;
      if (delivery > worst_delivery) worst_delivery = delivery;
      $display("full: frame %0d latency field %0d cycles (%0.3f ms), probe %0d, last packet on the wire %s after the last active line",
               f, field, real'(field) / (CORE_MHZ * 1e3), measured, milliseconds(delivery));
      check(field <= LATENCY_LIMIT, $sformatf("frame %0d latency %0d cycles, limit %0d", f, field, LATENCY_LIMIT));
      check(delivery <= WIRE_LIMIT, $sformatf("frame %0d last packet %s after the last active line", f,
                                          milliseconds(delivery)));
      check(measured >= 0 && (measured - field <= 2 && field - measured <= 2),
            $sformatf("frame %0d latency field %0d, %0d cycles between the last pair and the hand-over", f, field,
                      measured));
      check(!probes.overwrite_at_close[f] && probes.overwrites_at_close[f] == 0,
            $sformatf("frame %0d store overwrite flag %b, count %0d at its closing record", f,
                      probes.overwrite_at_close[f], probes.overwrites_at_close[f]));
    end
    check(frames_closed == frames, $sformatf("closing-record arrival timed for %0d of %0d frames", frames_closed,
                                             frames));
    check(!dut.core.overwrite_flag && dut.core.overwrite_count == 0,
          $sformatf("store overwrite flag %b, count %0d at the end", dut.core.overwrite_flag,
                    dut.core.overwrite_count));

    // count the activity records and the line time of every frame
    worst_record_bytes = 0;
    worst_wire_bytes = 0;
    for (int f = 0; f < frames; f++) begin
      stream_figures(f, packets, record_bytes, wire_bytes);
      activity = host.records.exists(f) ? activity_records(host.records[f]) : 0;
      check(activity == activity_records(expected[f]),
            $sformatf("frame %0d: %0d activity records, %0d expected", f, activity, activity_records(expected[f])));
      activity_list = {activity_list, $sformatf(" %0d", activity)};
      if (record_bytes > worst_record_bytes) worst_record_bytes = record_bytes;
      if (wire_bytes > worst_wire_bytes) worst_wire_bytes = wire_bytes;
      $display("full: frame %0d stream %0d packets, %0d records of which %0d activity, %0d record bytes, %0d bytes on the wire, line time %0.3f ms at 1 Gb/s",
               f, packets, record_bytes / 8, activity, record_bytes, wire_bytes, real'(wire_bytes) * NS_PER_BYTE / 1e6);
    end

    // print the figures
    lowest_load = 1.0;
    highest_load = 0.0;
    for (int f = 0; f < frames; f++) begin
      probes.report(f, "full:");
      load = probes.lane_load(f);
      if (load < lowest_load) lowest_load = load;
      if (load > highest_load) highest_load = load;
    end
    $display("full: worst latency field %0d cycles (%0.3f ms), target %0d, limit %0d, worst wire time %s",
             worst_field, real'(worst_field) / (CORE_MHZ * 1e3), LATENCY_TARGET, LATENCY_LIMIT,
             milliseconds(worst_delivery));

    // one line for each figure of the summary
    $display("full: summary lane load %0.1f%% to %0.1f%% of the lane cycles a frame", 100.0 * lowest_load,
             100.0 * highest_load);
    $display("full: summary worst latency %0.3f ms after the last active line (field %0d cycles), last packet %s",
             real'(worst_field) / (CORE_MHZ * 1e3), worst_field, milliseconds(worst_delivery));
    $display("full: summary stream at most %0d record bytes and %0d bytes on the wire a frame, line time %0.3f ms at 1 Gb/s",
             worst_record_bytes, worst_wire_bytes, real'(worst_wire_bytes) * NS_PER_BYTE / 1e6);
    $display("full: summary activity records a frame%s", activity_list);
    $display("full: summary store overwrites %0d (OVERWRITE_COUNT)", overwrites);
    $display("full: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "full: failed");
    $display("full: passed");
    $finish;
  end

  // stop two frame periods after the last frame
  initial begin
    #(1us);
    repeat (frames + 2) #(17ms);
    #(10ms);
    $fatal(1, "full: time-out");
  end

endmodule
