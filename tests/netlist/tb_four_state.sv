// Four-state run of the netlist

`timescale 1ps/1ps

module tb_four_state;

  parameter logic [7:0] VARIANT = 8'h0A;
  parameter int IDLE_US = 5;
  parameter int PIXEL_WAIT_US = 200;

  localparam logic [47:0] BOARD_MAC = 48'h02_00_00_4D_45_01;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_10;
  localparam logic [31:0] BOARD_IP  = 32'hC0A80132;
  localparam logic [31:0] HOST_IP   = 32'hC0A8010A;

  logic osc_25m = 1'b0;
  logic rst_n = 1'b0;
  logic vid_pclk = 1'b0;
  logic vid_lock = 1'b1;
  logic [19:0] vid_d = 20'h04200;
  logic eth_rxc = 1'b0;
  logic [3:0] eth_rxd = 4'h0;
  logic eth_rx_ctl = 1'b0;

  wire        led;
  wire        sa_clk, sb_clk, sc_clk;
  wire [19:0] sa_a, sb_a, sc_a;
  wire [35:0] sa_dq, sb_dq, sc_dq;
  wire        sa_ce_n, sa_we_n, sa_oe_n, sa_adv_n, sa_cen_n;
  wire        sb_ce_n, sb_we_n, sb_oe_n, sb_adv_n, sb_cen_n;
  wire        sc_ce_n, sc_we_n, sc_oe_n, sc_adv_n, sc_cen_n;
  wire [3:0]  sa_bw_n, sb_bw_n, sc_bw_n;
  wire        eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
  wire [3:0]  eth_txd;
  wire        eth_mdio;

  pullup (eth_mdio);

  me_top dut (.*);

  // clocks: 25 MHz oscillator, 148.5 MHz video, 125 MHz receive clock
  always #20000 osc_25m = !osc_25m;
  always #3367 vid_pclk = !vid_pclk;
  always #4000 eth_rxc = !eth_rxc;

  // Control outputs

  // every pin except the SRAM data buses, which may float
  wire [99:0] control = {led, sa_clk, sa_a, sa_ce_n, sa_we_n, sa_oe_n, sa_adv_n, sa_cen_n, sa_bw_n,
                         sb_clk, sb_a, sb_ce_n, sb_we_n, sb_oe_n, sb_adv_n, sb_cen_n, sb_bw_n,
                         sc_clk, sc_a, sc_ce_n, sc_we_n, sc_oe_n, sc_adv_n, sc_cen_n, sc_bw_n,
                         eth_txc, eth_txd, eth_tx_ctl, eth_mdc, eth_mdio, eth_rst_n};

  bit watching = 1'b0;
  int unknown_events = 0;
  int checks = 0;

  // name the first unknown bits, then count the rest quietly
  task automatic check_pins(input string when);
    checks++;
    if ($isunknown(control)) begin
      unknown_events++;
      if (unknown_events <= 10)
        $display("four-state: FAIL control pins unknown %s at %0t ps", when, $time);
      report_pins();
    end
    for (int i = 0; i < 36; i++)
      if (sa_dq[i] === 1'bx || sb_dq[i] === 1'bx || sc_dq[i] === 1'bx) begin
        unknown_events++;
        if (unknown_events <= 10)
          $display("four-state: FAIL SRAM data bit %0d driven unknown %s at %0t ps (%b %b %b)", i, when, $time,
                   sa_dq[i], sb_dq[i], sc_dq[i]);
        break;
      end
  endtask

  task automatic report_pins();
    if (unknown_events > 10) return;
    if ($isunknown(led)) $display("four-state:   led %b", led);
    if ($isunknown({sa_clk, sa_a, sa_ce_n, sa_we_n, sa_oe_n, sa_adv_n, sa_cen_n, sa_bw_n}))
      $display("four-state:   bank A clk %b a %h ce_n %b we_n %b oe_n %b adv_n %b cen_n %b bw_n %b", sa_clk, sa_a,
               sa_ce_n, sa_we_n, sa_oe_n, sa_adv_n, sa_cen_n, sa_bw_n);
    if ($isunknown({sb_clk, sb_a, sb_ce_n, sb_we_n, sb_oe_n, sb_adv_n, sb_cen_n, sb_bw_n}))
      $display("four-state:   bank B clk %b a %h ce_n %b we_n %b oe_n %b adv_n %b cen_n %b bw_n %b", sb_clk, sb_a,
               sb_ce_n, sb_we_n, sb_oe_n, sb_adv_n, sb_cen_n, sb_bw_n);
    if ($isunknown({sc_clk, sc_a, sc_ce_n, sc_we_n, sc_oe_n, sc_adv_n, sc_cen_n, sc_bw_n}))
      $display("four-state:   bank C clk %b a %h ce_n %b we_n %b oe_n %b adv_n %b cen_n %b bw_n %b", sc_clk, sc_a,
               sc_ce_n, sc_we_n, sc_oe_n, sc_adv_n, sc_cen_n, sc_bw_n);
    if ($isunknown({eth_txc, eth_txd, eth_tx_ctl, eth_mdc, eth_mdio, eth_rst_n}))
      $display("four-state:   eth txc %b txd %b tx_ctl %b mdc %b mdio %b rst_n %b", eth_txc, eth_txd, eth_tx_ctl,
               eth_mdc, eth_mdio, eth_rst_n);
  endtask

  always @(control or sa_dq or sb_dq or sc_dq)
    if (watching) check_pins("after reset");

  // Reset sequence

  // The pixel domain waits 4,096 oscillator cycles (164 us) of steady video
  // clock after the pin reset, so it leaves reset long after the others.
  wire in_reset = dut.shell.core_rst || dut.shell.sram_rst || dut.shell.etx_rst || dut.shell.erx_rst
               || dut.shell.sram_prst || dut.shell.etx_prst || dut.shell.erx_prst || |dut.shell.core_prst[3:1];
  wire pixel_in_reset = dut.shell.pix_rst || dut.shell.pix_prst || dut.shell.core_prst[0];

  localparam int RESETS = 13;

  wire [RESETS-1:0] resets = {dut.shell.core_rst, dut.shell.sram_rst, dut.shell.sram_prst, dut.shell.core_prst[1],
                              dut.shell.etx_rst, dut.shell.etx_prst, dut.shell.core_prst[2], dut.shell.erx_rst,
                              dut.shell.erx_prst, dut.shell.core_prst[3], dut.shell.pix_rst, dut.shell.pix_prst,
                              dut.shell.core_prst[0]};

  function automatic string reset_name(input int i);
    case (i)
      0:       return "core";
      1:       return "SRAM";
      2:       return "SRAM port";
      3:       return "core port from SRAM";
      4:       return "Ethernet transmit";
      5:       return "Ethernet transmit port";
      6:       return "core port from Ethernet transmit";
      7:       return "Ethernet receive";
      8:       return "Ethernet receive port";
      9:       return "core port from Ethernet receive";
      10:      return "pixel";
      11:      return "pixel port";
      default: return "core port from pixel";
    endcase
  endfunction

  // time at which each reset was last seen to end
  time reset_ended [RESETS];

  initial
    for (int i = 0; i < RESETS; i++) reset_ended[i] = 0;

  for (genvar i = 0; i < RESETS; i++) begin : g_reset_watch
    always @(resets[RESETS-1-i])
      if (resets[RESETS-1-i] === 1'b0) reset_ended[i] = $time;
  end

  // name every reset that is not low, and count them
  function automatic int resets_held();
    int held = 0;
    for (int i = 0; i < RESETS; i++)
      if (resets[RESETS-1-i] !== 1'b0) begin
        held++;
        $display("four-state: FAIL %s reset is %b at %0t ps", reset_name(i), resets[RESETS-1-i], $time);
      end
    return held;
  endfunction

  // Register request

  localparam int FRAME_BYTES = 60;

  logic [7:0] request [0:FRAME_BYTES + 3];
  logic [7:0] header [0:19];

  // Ethernet FCS over the request bytes
  function automatic logic [31:0] request_crc();
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < FRAME_BYTES; i++) begin
      crc ^= 32'(request[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // one register request from the host's port 0xC002, padded to the minimum frame
  task automatic send_request(input logic [7:0] op, input logic [15:0] sequence_id, input logic [15:0] address,
                              input logic [31:0] data);
    logic [31:0] fcs, sum;
    logic [7:0] value;
    logic [15:0] length;
    length = op == 8'h02 ? 16'd12 : 16'd8;
    for (int i = 0; i < FRAME_BYTES; i++) request[i] = 8'h00;
    for (int i = 0; i < 6; i++) begin
      request[i] = BOARD_MAC[8*(5-i) +: 8];
      request[6 + i] = HOST_MAC[8*(5-i) +: 8];
    end
    request[12] = 8'h08;
    request[13] = 8'h00;

    // IPv4 header with its sum
    header[0] = 8'h45;
    header[1] = 8'h00;
    header[2] = 8'h00;
    header[3] = 8'(length + 16'd28);
    header[4] = 8'h12;
    header[5] = 8'h34;
    header[6] = 8'h40;
    header[7] = 8'h00;
    header[8] = 8'd64;
    header[9] = 8'd17;
    header[10] = 8'h00;
    header[11] = 8'h00;
    for (int i = 0; i < 4; i++) begin
      header[12 + i] = HOST_IP[8*(3-i) +: 8];
      header[16 + i] = BOARD_IP[8*(3-i) +: 8];
    end
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {header[i], header[i + 1]};
    sum = sum[15:0] + sum[31:16];
    sum = ~(sum[15:0] + sum[31:16]);
    header[10] = sum[15:8];
    header[11] = sum[7:0];
    for (int i = 0; i < 20; i++) request[14 + i] = header[i];

    // UDP header and the request: magic, sequence number, operation, one word
    {request[34], request[35], request[36], request[37], request[38], request[39]} = {16'hC002, 16'hC000,
                                                                                     length + 16'd8};
    {request[42], request[43], request[44], request[45]} = {16'h5242, sequence_id};
    {request[46], request[47], request[48], request[49]} = {op, 8'h01, address};
    if (op == 8'h02) {request[50], request[51], request[52], request[53]} = data;
    fcs = request_crc();
    for (int i = 0; i < 4; i++) request[FRAME_BYTES + i] = fcs[8*i +: 8];

    // Send the preamble, the SFD and the frame, each byte low nibble first.
    // Data change 2 ns ahead of the edge that samples them, as behind a PHY
    // with its receive clock delayed.
    for (int i = 0; i < 8 + FRAME_BYTES + 4; i++) begin
      value = i < 7 ? 8'h55 : i == 7 ? 8'hD5 : request[i - 8];
      @(negedge eth_rxc);
      #2000;
      eth_rxd = value[3:0];
      eth_rx_ctl = 1'b1;
      @(posedge eth_rxc);
      #2000;
      eth_rxd = value[7:4];
    end
    @(negedge eth_rxc);
    #2000;
    eth_rx_ctl = 1'b0;
    eth_rxd = 4'h0;
  endtask

  // collect what the board sends, sampled 2 ns after each edge
  localparam int CAPTURE_BYTES = 2048;

  logic [7:0] reply [0:CAPTURE_BYTES - 1];
  int reply_bytes = 0;
  bit reply_done = 1'b0;
  logic [3:0] low_nibble;

  always @(posedge eth_txc) begin
    #2000;
    low_nibble = eth_txd;
    if (!eth_tx_ctl && reply_bytes > 0) reply_done = 1'b1;
  end

  always @(negedge eth_txc) begin
    #2000;
    if (eth_tx_ctl && !reply_done && reply_bytes < CAPTURE_BYTES) begin
      reply[reply_bytes] = {eth_txd, low_nibble};
      reply_bytes++;
    end
  end

  // Activity-only jobs

  // write a register and wait for its reply
  task automatic write_register(input logic [15:0] sequence_id, input logic [15:0] address, input logic [31:0] value,
                                inout int failures);
    reply_bytes = 0;
    reply_done = 1'b0;
    send_request(8'h02, sequence_id, address, value);
    fork
      wait (reply_done);
      #(20us);
    join_any
    disable fork;
    if (!reply_done) begin
      $display("four-state: FAIL no reply to the write of register %h", address);
      failures++;
    end
  endtask

  // TRS video as the receiver model of the top-level testbench sends it, with a textured picture. The
  // horizontal blanking is cut to 32 samples, far below the 280 of the top-level runs, to shorten the run.
  localparam int LINE_BLANK = 32;

  task automatic video_word(input logic [9:0] y, input logic [9:0] c);
    @(posedge vid_pclk);
    vid_d <= {y, c};
  endtask

  task automatic video_trs(input bit v, input bit h);
    logic [9:0] xyz;
    xyz = {1'b1, 1'b0, v, h, v ^ h, h, v, v ^ h, 2'b00};
    video_word(10'h3FF, 10'h3FF);
    video_word(10'h000, 10'h000);
    video_word(10'h000, 10'h000);
    video_word(xyz, xyz);
  endtask

  task automatic video_line(input int number, input bit vertical_blank, input int row);
    video_trs(vertical_blank, 1'b1);
    video_word(10'h200 | 10'(number[6:0]) << 2, 10'h200 | 10'(number[6:0]) << 2);
    video_word(10'h200 | 10'(number[10:7]) << 2, 10'h200 | 10'(number[10:7]) << 2);
    video_word(10'h000, 10'h000);
    video_word(10'h000, 10'h000);
    for (int i = 0; i < LINE_BLANK - 12; i++) video_word(10'h040, 10'h200);
    video_trs(vertical_blank, 1'b0);
    for (int x = 0; x < 192; x++)
      video_word(vertical_blank ? 10'h040 : 10'(64 + (x * 37 + row * 11) % 880), 10'h200);
  endtask

  // Send the first lines of a frame, which has no reference, so every block row that arrives whole gets
  // activity-only jobs. The frame then ends short as a broken frame, whose closing record sends the packet.
  localparam int ACTIVE_LINES = 40;

  task automatic send_short_frame();
    for (int y = 0; y < 4; y++) video_line(1, 1'b1, 0);
    for (int y = 0; y < ACTIVE_LINES; y++) video_line(y + 42, 1'b0, y);
    for (int y = 0; y < 8; y++) video_line(ACTIVE_LINES + 42 + y, 1'b1, 0);
  endtask

  // Take frames from the wire until a vector packet, then check its header and records
  task automatic check_activity_packet(inout int failures);
    int start, count, activities;
    bit found;
    logic [7:0] payload [0:15];
    found = 1'b0;
    for (int f = 0; f < 8 && !found; f++) begin
      reply_bytes = 0;
      reply_done = 1'b0;
      fork
        wait (reply_done);
        #(400us);
      join_any
      disable fork;
      if (!reply_done) break;
      start = 0;
      while (start < reply_bytes - 1 && reply[start] !== 8'hD5) start++;
      start++;
      found = {reply[start + 34], reply[start + 35]} === 16'hC001;
    end
    if (!found) begin
      $display("four-state: FAIL no vector packet within 400 us of the frame start");
      failures++;
      return;
    end
    for (int i = 0; i < 16; i++) payload[i] = reply[start + 42 + i];
    count = {payload[12], payload[13]};
    activities = 0;
    for (int r = 0; r < count && start + 58 + 8 * r < reply_bytes; r++)
      if (reply[start + 58 + 8 * r][7:4] === 4'h2) activities++;
    if ($isunknown({payload[0], payload[1], payload[2], payload[3], payload[12], payload[13]})
        || {payload[0], payload[1]} !== 16'h4D56 || payload[2] !== 8'd2 || payload[3] !== VARIANT
        || activities == 0) begin
      $display("four-state: FAIL vector packet with magic %h, version %h, variant %h, %0d records, %0d activity",
               {payload[0], payload[1]}, payload[2], payload[3], count, activities);
      failures++;
    end else begin
      $display("four-state: vector packet of %0d records, %0d activity records", count, activities);
    end
    for (int i = start; i < start + 58 + 8 * count && i < reply_bytes; i++)
      if ($isunknown(reply[i])) begin
        $display("four-state: FAIL vector packet byte %0d unknown", i - start);
        failures++;
        break;
      end
  endtask

  // Run

  // report progress, the gate-level run being slow
  initial
    forever begin
      #(10us);
      $display("four-state: %0d us simulated", $time / 1us);
    end

  // Send a read of the ID register and check the reply.
  task automatic read_id(input logic [15:0] sequence_id, inout int failures);
    int start;
    logic [31:0] id;
    reply_bytes = 0;
    reply_done = 1'b0;
    send_request(8'h01, sequence_id, 16'h0000, 32'h0);
    fork
      wait (reply_done);
      #(20us);
    join_any
    disable fork;
    if (!reply_done) begin
      $display("four-state: FAIL no reply within 20 us");
      failures++;
      return;
    end

    // skip the preamble up to the SFD, then read the UDP payload
    start = 0;
    while (start < reply_bytes - 1 && reply[start] !== 8'hD5) start++;
    start++;
    id = {reply[start + 50], reply[start + 51], reply[start + 52], reply[start + 53]};
    if (reply_bytes < start + 54 || {reply[start + 42], reply[start + 43]} !== 16'h5242
        || reply[start + 46] !== 8'h81 || reply[start + 47] !== 8'h00 || id !== {24'h4D4500, VARIANT}) begin
      $display("four-state: FAIL reply of %0d bytes: magic %h op %h status %h data %h", reply_bytes,
               {reply[start + 42], reply[start + 43]}, reply[start + 46], reply[start + 47], id);
      failures++;
    end else begin
      $display("four-state: reply of %0d bytes at %0t ps reads ID %h", reply_bytes, $time, id);
    end
  endtask

  initial begin
    time released, pin_released;
    int failures, pixel_wait_us;
    failures = 0;

    // A shorter wait (+pixel_wait_us=20) shows the reset check failing.
    if (!$value$plusargs("pixel_wait_us=%d", pixel_wait_us)) pixel_wait_us = PIXEL_WAIT_US;

    $display("four-state: variant %s, reset pulse", VARIANT == 8'h0B ? "B" : "A");
    fork
      wait (in_reset === 1'b1);
      #(20us);
    join_any
    disable fork;
    if (in_reset !== 1'b1) begin
      $display("four-state: FAIL no domain in reset while the pin reset is held (%b)", in_reset);
      $fatal(1, "four-state: failed");
    end
    #(2us);
    rst_n = 1'b1;
    pin_released = $time;

    // wait for the reset controller
    fork
      wait (in_reset === 1'b0);
      #(100us);
    join_any
    disable fork;
    if (in_reset !== 1'b0) begin
      $display("four-state: FAIL reset sequence still running at %0t ps (%b)", $time, in_reset);
      $fatal(1, "four-state: failed");
    end
    released = $time;
    $display("four-state: reset sequence ended at %0t ps", released);
    watching = 1'b1;
    check_pins("at the end of reset");

    // idle, then one register read with the pixel domain still in reset
    #(IDLE_US * 1us);
    $display("four-state: %0d us idle, sending a read of the ID register at %0t ps", IDLE_US, $time);
    read_id(16'd1, failures);

    // set the host address while the pixel domain waits
    write_register(16'd2, 16'h24, {16'd0, HOST_MAC[47:32]}, failures);
    write_register(16'd3, 16'h28, HOST_MAC[31:0], failures);
    write_register(16'd4, 16'h2C, HOST_IP, failures);
    write_register(16'd5, 16'h30, 32'h0000_C002, failures);
    $display("four-state: host address set at %0t ps", $time);

    // wait for the pixel domain and its port into the core
    $display("four-state: waiting for the pixel domain, %0d us at most after the pin reset", pixel_wait_us);
    fork
      wait (pixel_in_reset === 1'b0);
      #(pin_released + pixel_wait_us * 1us - $time);
    join_any
    disable fork;
    if (pixel_in_reset !== 1'b0) begin
      $display("four-state: FAIL pixel domain still in reset at %0t ps (%b)", $time, pixel_in_reset);
      failures++;
    end else begin
      $display("four-state: pixel domain out of reset at %0t ps, %0t ps after the pin reset", $time,
               $time - pin_released);
    end

    // The LED shows that every domain has reached its run state.
    fork
      wait (led === 1'b1);
      #(10us);
    join_any
    disable fork;
    if (led !== 1'b1) begin
      $display("four-state: FAIL LED %b, not every domain running at %0t ps", led, $time);
      failures++;
    end else begin
      $display("four-state: every domain running at %0t ps", $time);
    end

    // read again with every domain running
    #(IDLE_US * 1us);
    $display("four-state: sending a read of the ID register at %0t ps", $time);
    read_id(16'd6, failures);

    // send a frame whose block rows get activity-only jobs
    $display("four-state: sending %0d lines of a frame at %0t ps", ACTIVE_LINES, $time);
    fork
      send_short_frame();
      check_activity_packet(failures);
    join
    #(2us);
    check_pins("at the end");

    // every reset must have ended
    failures += resets_held();
    for (int i = 0; i < RESETS; i++)
      if (resets[RESETS-1-i] === 1'b0)
        $display("four-state: %s reset ended at %0t ps", reset_name(i), reset_ended[i]);

    $display("four-state: %0d pin changes checked in the %0t ps after reset, %0d with unknown values", checks,
             $time - released, unknown_events);
    if (unknown_events != 0 || failures != 0) $fatal(1, "four-state: failed");
    $display("four-state: passed");
    $finish;
  end

endmodule
