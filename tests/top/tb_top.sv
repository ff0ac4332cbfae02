// Top-level testbench

`timescale 1ps/1ps

module tb_top;

  parameter logic [7:0] VARIANT = 8'h0A;
  parameter int TOP_W = 192;
  parameter int TOP_H = 108;

  localparam logic [15:0] REG_ID = 16'h00, REG_CONTROL = 16'h04, REG_RESET = 16'h08, REG_STATUS = 16'h0C,
                          REG_FRAME_COUNT = 16'h10, REG_BROKEN_COUNT = 16'h14, REG_PARITY_COUNT = 16'h18,
                          REG_LOSS_COUNT = 16'h1C, REG_HOST_MAC_HI = 16'h24, REG_HOST_MAC_LO = 16'h28,
                          REG_HOST_IP = 16'h2C, REG_HOST_PORT = 16'h30, REG_SCRATCH = 16'h3C,
                          REG_OVERWRITE_COUNT = 16'h40;
  localparam logic [7:0]  OP_READ = 8'h01, OP_WRITE = 8'h02;

  localparam int PIXEL = 0, SRAM = 1, ETX = 2, ERX = 3, CORE = 4;
  localparam string DOMAIN_NAMES [5] = '{"pixel", "SRAM", "Ethernet transmit", "Ethernet receive", "core"};

  // closing record flags
  localparam int FLAG_LOSS = 56, FLAG_PARITY = 57, FLAG_NO_REFERENCE = 58, FLAG_BROKEN = 59;

  localparam int ACCESS_ATTEMPTS = 5;

  typedef logic [63:0] words_t [$];
  typedef byte unsigned bytes_t [$];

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

  // Options
  // a host that restarts from sequence 0: its old number gets a stale reply, the query tells it where to go on
  task automatic restarted_host();
    byte unsigned reply[$];
    bit answered;
    logic [15:0] last = host.sequence_number - 16'd1;
    logic [31:0] value;
    host.request(8'h01, 16'd0, REG_SCRATCH, 0, reply, answered);
    check(answered && reply.size() >= 12 && reply[4] == 8'h81 && reply[5] == 8'd3
          && {reply[8], reply[9], reply[10], reply[11]} == {16'd0, last},
          $sformatf("a read with a number older than the last accepted one gets a stale reply with %0d", last));
    host.request(8'h03, 16'hBEEF, 16'h0000, 0, reply, answered);
    check(answered && reply[4] == 8'h83 && {reply[10], reply[11]} == last,
          $sformatf("sequence query answered with the last accepted number %0d", last));
    host.sequence_number = {reply[10], reply[11]} + 16'd1;
    host.read_register(REG_SCRATCH, value);
    check(value == 32'hA5C3_0F96, "register access goes on from the number the query gave");
  endtask

  string sequence_dir, cases_dir;
  int frames, cut_frame, cut_line, reset_domain, reset_frame, reset_at_us;
  int corrupt_frame, corrupt_x, corrupt_y, corrupt_bit;
  bit access_at_cut;

  function automatic string case_file(input string name);
    return name.substr(0, 0) == "/" ? name : {cases_dir, "/", name};
  endfunction

  // Expected records

  // one queue a frame, ending in its closing record
  words_t expected [$];
  words_t expected_after [$];
  logic [63:0] affected [$];

  task automatic load_records(input string file, inout words_t frames_out [$]);
    logic [63:0] words [200000];
    words_t frame;
    int handle;
    handle = $fopen(file, "r");
    if (handle == 0) $fatal(1, "top: cannot open %s", file);
    $fclose(handle);
    foreach (words[i]) words[i] = 64'hDDDD_DDDD_DDDD_DDDD;
    $readmemh(file, words);
    foreach (words[i]) begin
      if (words[i] == 64'hDDDD_DDDD_DDDD_DDDD) break;
      frame.push_back(words[i]);
      if (words[i][63:60] == 4'hF) begin
        frames_out.push_back(frame);
        frame.delete();
      end
    end
    if (frame.size() != 0) $fatal(1, "top: %s ends without a closing record", file);
    $display("top: %0d expected frames from %s", frames_out.size(), file);
  endtask

  // read the blocks whose record values may differ, each as a vector record with rung, row and column
  task automatic load_affected(input string file);
    logic [63:0] words [1024];
    int handle;
    handle = $fopen(file, "r");
    if (handle == 0) $fatal(1, "top: cannot open %s", file);
    $fclose(handle);
    foreach (words[i]) words[i] = 64'hDDDD_DDDD_DDDD_DDDD;
    $readmemh(file, words);
    foreach (words[i]) begin
      if (words[i] == 64'hDDDD_DDDD_DDDD_DDDD) break;
      affected.push_back(words[i]);
    end
    if (affected.size() == 0) $fatal(1, "top: %s lists no block", file);
    $display("top: %0d blocks read the planted error, from %s", affected.size(), file);
  endtask

  function automatic logic [15:0] block_key(input logic [63:0] record);
    return {record[59:58], record[54:41]};
  endfunction

  // An activity record reads no reference, so it is compared exactly even in an affected block.
  function automatic bit is_affected(input logic [63:0] record);
    if (record[63:60] != 4'h1) return 1'b0;
    foreach (affected[i])
      if (block_key(affected[i]) == block_key(record)) return 1'b1;
    return 1'b0;
  endfunction

  // Record comparison

  // report records of want missing from got and records of got not in want, as multisets
  task automatic compare_sets(input string label, input words_t want, input words_t got, input bit subset,
                              output int missing, output int extra);
    missing = 0;
    extra = 0;
    want.sort();
    got.sort();
    for (int i = 0, j = 0; i < want.size() || j < got.size();) begin
      if (j >= got.size() || (i < want.size() && want[i] < got[j])) begin
        if (!subset && missing < 5) $display("top: %s missing %h", label, want[i]);
        missing++;
        i++;
      end else if (i >= want.size() || got[j] < want[i]) begin
        if (extra < 5) $display("top: %s unexpected %h", label, got[j]);
        extra++;
        j++;
      end else begin
        i++;
        j++;
      end
    end
  endtask

  function automatic words_t identities(input words_t records);
    words_t keys;
    foreach (records[i]) keys.push_back({records[i][63:41], 41'd0});
    return keys;
  endfunction

  // Activity records

  localparam int PER_BLOCK = VARIANT == 8'h0B ? 6 : 2;

  // 16x16 blocks of every rung in a whole frame
  function automatic int frame_blocks();
    return TOP_W / 16 * ((TOP_H + 15) / 16) + TOP_W * 2 / 48 * ((TOP_H * 2 / 3 + 15) / 16)
           + TOP_W / 32 * ((TOP_H / 2 + 15) / 16) + TOP_W / 48 * ((TOP_H / 3 + 15) / 16);
  endfunction

  // Count the records of a frame that break the block order. A searched frame sends each block as its
  // 16x16 vector record, in variant B its four quadrant records, then its activity record. A frame
  // without a reference sends activity records alone.
  function automatic int order_faults(input words_t records, input bit no_reference);
    int faults = 0;
    int quadrants = VARIANT == 8'h0B ? 4 : 0;
    int quadrant = 0;
    bit open = 1'b0;
    logic [15:0] block;
    foreach (records[i]) begin
      logic [63:0] record = records[i];
      if (no_reference) begin
        if (record[63:60] != 4'h2) faults++;
      end else if (record[63:60] == 4'h1 && !record[57]) begin
        if (open) faults++;
        open = 1'b1;
        quadrant = 0;
        block = block_key(record);
      end else if (record[63:60] == 4'h1) begin
        if (!open || quadrant >= quadrants || record[56:55] != quadrant[1:0] || block_key(record) != block) faults++;
        quadrant++;
      end else if (record[63:60] == 4'h2) begin
        if (!open || quadrant != quadrants || block_key(record) != block) faults++;
        open = 1'b0;
      end else faults++;
    end
    return faults + open;
  endfunction

  task automatic check_order(input string label, input words_t got, input bit no_reference);
    int faults = order_faults(got, no_reference);
    string kind = no_reference ? "a frame without a reference" : "a searched frame";
    check(faults == 0, $sformatf("%s: %0d records out of block order for %s", label, faults, kind));
  endtask

  // Refuse an expected frame without its activity records, as an expected file written before they
  // existed would give.
  task automatic check_expected_activity(input string label, input words_t want, input logic [63:0] want_close);
    int vectors = 0, activities = 0;
    foreach (want[i]) begin
      if (want[i][63:60] == 4'h1 && !want[i][57]) vectors++;
      if (want[i][63:60] == 4'h2) activities++;
    end
    if (want_close[FLAG_NO_REFERENCE])
      check(vectors == 0 && (want_close[FLAG_BROKEN] || activities == frame_blocks()),
            $sformatf("%s expects %0d activity and %0d vector records without a reference, %0d blocks in a frame",
                      label, activities, vectors, frame_blocks()));
    else
      check(activities == vectors,
            $sformatf("%s expects %0d activity records for %0d blocks", label, activities, vectors));
  endtask

  // keep the records received before a core reset apart, because the frame numbers start again
  logic [63:0] received_before [int][$];

  function automatic words_t received(input int number, input bit after_core_reset);
    if (after_core_reset || reset_domain != CORE)
      return host.records.exists(number) ? host.records[number] : '{};
    return received_before.exists(number) ? received_before[number] : '{};
  endfunction

  int lines_at_reset = -1;

  task automatic compare_frame(input int video_frame);
    words_t want, got, want_parts, got_parts;
    logic [63:0] want_close, got_close;
    bit has_close, hit, after_core_reset;
    int number, missing, extra, rows_limit, domain, lines, activities;
    string label, rule;

    domain = video_frame == reset_frame ? reset_domain
           : extra_resets.exists(video_frame) ? extra_resets[video_frame] : -1;
    lines = video_frame == reset_frame ? lines_at_reset
          : extra_lines.exists(video_frame) ? extra_lines[video_frame] : 0;
    hit = domain >= 0;
    after_core_reset = reset_domain == CORE && video_frame > reset_frame;
    number = after_core_reset ? video_frame - reset_frame - 1 : video_frame;
    label = after_core_reset ? $sformatf("frame %0d (%0d after the core reset)", video_frame, number)
                             : $sformatf("frame %0d", video_frame);
    if (after_core_reset ? number >= expected_after.size() : number >= expected.size()) begin
      check(1'b0, $sformatf("%s has no expected records", label));
      return;
    end
    want = after_core_reset ? expected_after[number] : expected[number];
    got = received(number, after_core_reset);
    want_close = want.pop_back();
    has_close = got.size() != 0 && got[$][63:60] == 4'hF;
    if (has_close) got_close = got.pop_back();
    rule = "exactly";
    check_expected_activity(label, want, want_close);
    check_order(label, got, want_close[FLAG_NO_REFERENCE]);

    if (hit && domain == CORE) begin
      // lose the closing record, keep the records sent before the reset
      rule = "as a subset, no closing record";
      check(!has_close, $sformatf("%s closing record %h after a core reset", label, got_close));
      compare_sets(label, want, got, 1'b1, missing, extra);
      check(extra == 0, $sformatf("%s: %0d records, %0d not expected", label, got.size(), extra));
    end else if (!has_close) begin
      check(1'b0, $sformatf("%s has no closing record (%0d records)", label, got.size()));
      return;
    end else if (hit && (domain == PIXEL || domain == SRAM)) begin
      // break the frame where the reset hit it
      rule = "as a subset, broken";
      rows_limit = lines / 16;
      check(got_close[FLAG_BROKEN] && got_close[FLAG_NO_REFERENCE] == want_close[FLAG_NO_REFERENCE]
            && !got_close[FLAG_PARITY] && (domain == SRAM || !got_close[FLAG_LOSS]),
            $sformatf("%s closing record %h, expected the broken flag, no-reference %b, no parity%s", label,
                      got_close, want_close[FLAG_NO_REFERENCE], domain == SRAM ? "" : ", no loss"));
      check(got_close[46:24] == got.size(),
            $sformatf("%s closing record counts %0d records, %0d arrived", label, got_close[46:24], got.size()));
      check(got_close[55:49] <= want_close[55:49] && got_close[55:49] <= rows_limit,
            $sformatf("%s closing record gives %0d block rows, at most %0d can be complete after %0d lines",
                      label, got_close[55:49], rows_limit, lines));
      foreach (got[i])
        if (got[i][59:58] == 2'd0 && got[i][54:48] >= rows_limit) begin
          check(1'b0, $sformatf("%s record %h of a block row whose lines never arrived", label, got[i]));
          break;
        end
      compare_sets(label, want, got, 1'b1, missing, extra);
      check(extra == 0, $sformatf("%s: %0d records, %0d not expected", label, got.size(), extra));
    end else if (hit && domain == ETX) begin
      // allow the records of lost packets to be missing
      rule = "as a subset, not broken";
      check(got_close[59:57] == want_close[59:57] && got_close[55:49] == want_close[55:49],
            $sformatf("%s closing record %h, expected %h", label, got_close, want_close));
      check(got_close[FLAG_LOSS] ? got_close[46:24] <= want_close[46:24] : got_close[46:24] == want_close[46:24],
            $sformatf("%s closing record counts %0d records, %0d expected", label, got_close[46:24],
                      want_close[46:24]));
      check(got.size() <= got_close[46:24],
            $sformatf("%s: %0d records arrived, the closing record counts %0d", label, got.size(), got_close[46:24]));
      compare_sets(label, want, got, 1'b1, missing, extra);
      check(extra == 0, $sformatf("%s: %0d records, %0d not expected", label, got.size(), extra));
      if (missing != 0) $display("top: %s lost %0d records in flight", label, missing);
    end else if (corrupt_frame >= 0 && video_frame == corrupt_frame) begin
      // compare the blocks that read the error by identity only
      rule = "exactly except the blocks that read the error";
      check(got_close[63:24] == (want_close[63:24] | 40'(1) << (FLAG_PARITY - 24)),
            $sformatf("%s closing record %h, expected %h with the parity flag", label, got_close, want_close));
      want_parts = '{};
      got_parts = '{};
      foreach (want[i]) if (is_affected(want[i])) want_parts.push_back(want[i]);
      foreach (got[i]) if (is_affected(got[i])) got_parts.push_back(got[i]);
      compare_sets({label, " block"}, identities(want_parts), identities(got_parts), 1'b0, missing, extra);
      check(missing == 0 && extra == 0 && want_parts.size() != 0,
            $sformatf("%s: %0d records of the affected blocks, %0d missing, %0d unexpected",
                      label, got_parts.size(), missing, extra));
      foreach (want_parts[i])
        if (!(want_parts[i] inside {got_parts})) $display("top: %s affected block record changed from %h", label,
                                                          want_parts[i]);
      want_parts = '{};
      got_parts = '{};
      foreach (want[i]) if (!is_affected(want[i])) want_parts.push_back(want[i]);
      foreach (got[i]) if (!is_affected(got[i])) got_parts.push_back(got[i]);
      compare_sets(label, want_parts, got_parts, 1'b0, missing, extra);
      check(missing == 0 && extra == 0,
            $sformatf("%s: %0d other records, %0d missing, %0d unexpected", label, got_parts.size(), missing, extra));
    end else if (stall_frame >= 0 && got_close[FLAG_LOSS]) begin
      // allow whole blocks to be missing where the stalled stream filled the record buffer
      rule = "as a subset, whole blocks dropped";
      check({got_close[63:57], got_close[55:47]} == {want_close[63:57], want_close[55:47]} && !want_close[FLAG_LOSS],
            $sformatf("%s closing record %h, expected %h with the loss flag", label, got_close, want_close));
      check(got_close[46:24] == got.size(),
            $sformatf("%s closing record counts %0d records, %0d arrived", label, got_close[46:24], got.size()));
      compare_sets(label, want, got, 1'b1, missing, extra);
      check(extra == 0 && missing != 0 && missing % PER_BLOCK == 0 && partial_blocks(want, got) == 0,
            $sformatf("%s: %0d records, %0d not expected, %0d dropped, %0d blocks in part, %0d records a block", label,
                      got.size(), extra, missing, partial_blocks(want, got), PER_BLOCK));
      stall_lost += missing;
      stall_frames_hit++;
    end else if (overwrite_allowed) begin
      // let the closing record carry the store overwrite bit, the records must still match
      rule = got_close[FLAG_OVERWRITE] ? "exactly, with the store overwrite bit" : "exactly";
      check(want_close[63:24] == (got_close[63:24] & ~(40'(1) << (FLAG_OVERWRITE - 24))) && !want_close[FLAG_OVERWRITE],
            $sformatf("%s closing record %h, expected %h, the store overwrite bit allowed", label, got_close,
                      want_close));
      compare_sets(label, want, got, 1'b0, missing, extra);
      check(missing == 0 && extra == 0,
            $sformatf("%s: %0d records, %0d missing, %0d unexpected", label, got.size(), missing, extra));
    end else begin
      check(want_close[63:24] == got_close[63:24],
            $sformatf("%s closing record %h, expected %h", label, got_close, want_close));
      compare_sets(label, want, got, 1'b0, missing, extra);
      check(missing == 0 && extra == 0,
            $sformatf("%s: %0d records, %0d missing, %0d unexpected", label, got.size(), missing, extra));
    end
    activities = 0;
    foreach (got[i]) activities += got[i][63:60] == 4'h2;
    $display("top: %s compared %s, %0d records of which %0d activity, %0d expected, closing record %h", label, rule,
             got.size(), activities, want.size(), has_close ? got_close : 64'h0);
  endtask

  // count the blocks of which some records arrived but not all
  function automatic int partial_blocks(input words_t want, input words_t got);
    int wanted [logic [15:0]];
    int arrived [logic [15:0]];
    int partial = 0;
    foreach (want[i]) begin
      logic [15:0] key = block_key(want[i]);
      wanted[key] = wanted.exists(key) ? wanted[key] + 1 : 1;
    end
    foreach (got[i]) begin
      logic [15:0] key = block_key(got[i]);
      arrived[key] = arrived.exists(key) ? arrived[key] + 1 : 1;
    end
    foreach (arrived[key]) if (!wanted.exists(key) || arrived[key] != wanted[key]) partial++;
    return partial;
  endfunction

  function automatic bit closed(input int number);
    return host.records.exists(number) && host.records[number].size() > 0 && host.records[number][$][63:60] == 4'hF;
  endfunction

  // Register accesses

  // one access, retried with its sequence number until answered, checked field by field
  task automatic access(input logic [7:0] op, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] data, output bit answered, output int attempts);
    bytes_t reply;
    logic [15:0] sequence_id;
    sequence_id = host.sequence_number;
    answered = 1'b0;
    attempts = 0;
    data = 'x;
    while (!answered && attempts < ACCESS_ATTEMPTS) begin
      automatic time sent_at = $time;
      attempts++;
      host.request(op, sequence_id, address, value, reply, answered);
      if (reset_done && sent_at > reset_done_at)
        check(answered, $sformatf("request %0d sent at %0t, after the %s reset ended, got no reply", sequence_id,
                                  sent_at, DOMAIN_NAMES[watched_domain]));
    end
    host.sequence_number++;
    if (!answered) begin
      check(1'b0, $sformatf("no reply to %s of %h in %0d attempts of %0d us", op == OP_READ ? "a read" : "a write",
                            address, attempts, host.reply_timeout_us));
      return;
    end
    check(reply.size() >= (op == OP_READ ? 12 : 8) && {reply[0], reply[1]} == 16'h5242
          && {reply[2], reply[3]} == sequence_id && reply[4] == (op | 8'h80) && reply[5] == 8'd0
          && {reply[6], reply[7]} == address,
          $sformatf("reply to sequence %0d (op %h, address %h) has a wrong header", sequence_id, op, address));
    if (op == OP_READ && reply.size() >= 12) data = {reply[8], reply[9], reply[10], reply[11]};
  endtask

  function automatic logic [31:0] id_value();
    return {24'h4D4500, VARIANT};
  endfunction

  task automatic read_id(input string when);
    logic [31:0] value;
    bit answered;
    int attempts;
    access(OP_READ, REG_ID, 0, value, answered, attempts);
    if (answered) check(value == id_value(), $sformatf("ID register reads %h %s", value, when));
    if (attempts > 1) $display("top: read %s answered after %0d attempts", when, attempts);
  endtask

  task automatic set_host_address(input logic [47:0] mac = 48'h02_00_00_00_00_10,
                                  input logic [31:0] ip = 32'hC0A8_010A, input logic [15:0] port = 16'hC002);
    host.write_register(REG_HOST_MAC_HI, {16'd0, mac[47:32]});
    host.write_register(REG_HOST_MAC_LO, mac[31:0]);
    host.write_register(REG_HOST_IP, ip);
    host.write_register(REG_HOST_PORT, {16'd0, port});
  endtask

  // Monitors

  // Watch the reset controller, so that a RESET write without effect fails. A domain's reset runs from the
  // first port reset toward it until every reset of it is released.
  logic [4:0] domain_rst;
  logic [3:0] core_prst;
  assign core_prst = dut.shell.core_prst;
  assign domain_rst[PIXEL] = dut.shell.pix_rst || core_prst[PIXEL];
  assign domain_rst[SRAM]  = dut.shell.sram_rst || core_prst[SRAM];
  assign domain_rst[ETX]   = dut.shell.etx_rst || core_prst[ETX];
  assign domain_rst[ERX]   = dut.shell.erx_rst || core_prst[ERX];
  assign domain_rst[CORE]  = dut.shell.core_rst || dut.shell.pix_prst || dut.shell.sram_prst
                          || dut.shell.etx_prst || dut.shell.erx_prst;

  bit    watching = 1'b0;
  bit    reset_seen = 1'b0;
  bit    reset_done = 1'b0;
  time   reset_seen_at, reset_done_at;
  bit    request_arriving;
  bit    port_cut;
  string board_sending;

  int watched_domain = -1;

  always @(domain_rst)
    if (watching && watched_domain >= 0) begin
      if (domain_rst[watched_domain] && !reset_seen) begin
        reset_seen = 1'b1;
        reset_seen_at = $time;
        lines_at_reset = active_lines;
        request_arriving = eth_rx_ctl;
        port_cut = port_frame_open;
        board_sending = on_the_wire();
        $display("top: %s domain in reset at %0t, %0d lines of the frame sent, %s from the board",
                 DOMAIN_NAMES[watched_domain], $time, active_lines, board_sending);
        if (request_arriving) $display("top: a frame was arriving at the board");
        if (port_cut) $display("top: a frame was half handed to the MAC");
      end else if (!domain_rst[watched_domain] && reset_seen && !reset_done) begin
        reset_done = 1'b1;
        reset_done_at = $time;
        $display("top: %s domain out of reset at %0t, after %0t", DOMAIN_NAMES[watched_domain], $time,
                 reset_done_at - reset_seen_at);
      end
    end

  // name the frame the host is receiving by its UDP source port, which follows the preamble and headers
  function automatic string on_the_wire();
    if (!host.in_frame) return "nothing";
    if (host.incoming.size() < 44) return "the start of a frame";
    case ({host.incoming[42], host.incoming[43]})
      16'hC001: return "a vector packet";
      16'hC000: return "a register reply";
      default:  return "another frame";
    endcase
  endfunction

  // count the active lines of the current frame whose last sample has left the source
  int active_lines = 0;
  int active_samples = 0;
  bit in_active = 1'b0;
  bit blank_seen = 1'b1;
  logic [9:0] luma_history [3];

  always @(negedge vid_pclk) begin
    logic [9:0] luma;
    luma = vid_d[19:10];
    if (luma_history[2] == 10'h3FF && luma_history[1] == 10'h000 && luma_history[0] == 10'h000 && luma[9]) begin
      in_active = 1'b0;
      if (luma[7]) blank_seen = 1'b1;
      else if (!luma[6]) begin
        if (blank_seen) active_lines = 0;
        blank_seen = 1'b0;
        in_active = 1'b1;
        active_samples = 0;
      end
    end else if (in_active) begin
      active_samples++;
      if (active_samples == TOP_W) begin
        active_lines++;
        in_active = 1'b0;
      end
    end
    luma_history[2] = luma_history[1];
    luma_history[1] = luma_history[0];
    luma_history[0] = luma;
  end

  // follow the frames the core hands to the MAC, and mark a register reply by its source port in word 17
  bit  port_frame_open = 1'b0;
  bit  port_frame_reply;
  int  port_beat = 0;
  time port_frame_start, reply_push_start, reply_push_end;

  always @(posedge dut.core_clk)
    if (dut.mtx_valid && dut.mtx_ready) begin
      if (!port_frame_open) port_frame_start = $time;
      if (port_beat == 17) port_frame_reply = dut.mtx_data == 16'hC000;
      port_beat++;
      port_frame_open = !dut.mtx_last;
      if (dut.mtx_last) begin
        if (port_frame_reply) begin
          reply_push_start = port_frame_start;
          reply_push_end = $time;
        end
        port_beat = 0;
      end
    end

  time request_start, request_end;
  always @(posedge eth_rx_ctl) request_start = $time;
  always @(negedge eth_rx_ctl) request_end = $time;

  int lock_drops = 0;
  always @(negedge vid_lock) if (video.running) lock_drops++;

  // Fault injection

  bit reset_thread_done = 1'b1;

  // reset one domain through the RESET register, then keep the register bus busy until it is back
  task automatic reset_alone(input int frame);
    logic [31:0] value;
    bit answered;
    int attempts, requests;
    time start, pushed;
    wait (first_cycle_done);
    #(reset_at_us * 1us);
    $display("top: writing RESET bit %0d (%s) at %0t, %0d lines into frame %0d", reset_domain,
             DOMAIN_NAMES[reset_domain], $time, active_lines, frame);
    watching = 1'b1;
    access(OP_WRITE, REG_RESET, 32'(1) << reset_domain, value, answered, attempts);
    pushed = reply_push_end;

    // read at once, then again until the domain is out of reset
    read_id("right after the RESET reply");
    if (reset_domain == ERX) send_other_traffic();
    if (reset_domain == ETX) begin
      // start a long reply at the MAC port 300 ns before the reset begins, so that the reset cuts it
      start = pushed + reset_latency - reply_lead - 300ns;
      if (start > $time) #(start - $time);
      long_read(answered);
    end
    start = $time;
    requests = 1;
    while (!reset_done && $time - start < 2ms) begin
      read_id("while the reset runs");
      requests++;
    end
    check(reset_seen, $sformatf("%s domain went into reset", DOMAIN_NAMES[reset_domain]));
    if (reset_domain == ERX) check(request_arriving, "the reset cut a frame arriving at the board");
    if (reset_domain == ETX) check(port_cut, "the reset closed the MAC port in the middle of a frame");
    check(reset_done, $sformatf("%s domain came out of reset", DOMAIN_NAMES[reset_domain]));
    read_id("after the reset");
    $display("top: %0d reads answered across the reset, the last at %0t", requests + 1, $time);

    if (first_cycle >= 0) check_first_cycle(reset_domain);

    // restore the host address, which a core reset clears
    if (reset_domain == CORE && address_after_reset < 0) set_host_address();
    reset_thread_done = 1'b1;
  endtask

  // read all sixteen registers, which gives the longest reply the core hands to the MAC
  task automatic long_read(output bit answered);
    bytes_t payload;
    logic [15:0] sequence_id;
    sequence_id = host.sequence_number;
    host.sequence_number++;
    payload = '{8'h52, 8'h42, sequence_id[15:8], sequence_id[7:0], OP_READ, 8'd16, 8'h00, 8'h00};
    host.replies.delete(sequence_id);
    host.send(host.udp_frame(16'hC002, 16'hC000, payload));
    answered = 1'b0;
    for (int t = 0; t < host.reply_timeout_us && !answered; t++) begin
      #(1us);
      answered = host.replies.exists(sequence_id);
    end
  endtask

  time reply_lead, reset_latency;

  // Measure, with the board idle, the time from the start of a request on the wire to its reply at the
  // MAC port, and from the RESET reply at the port to the Ethernet transmit reset, so that a reply can be
  // placed across the reset in mid-traffic.
  task automatic time_transmit_reset();
    logic [31:0] value;
    bit answered;
    int attempts;
    time pushed;
    long_read(answered);
    check(answered, "long read answered");
    reply_lead = reply_push_start - request_start;
    watching = 1'b1;
    access(OP_WRITE, REG_RESET, 32'(1) << ETX, value, answered, attempts);
    pushed = reply_push_end;
    for (int t = 0; t < 200 && !reset_done; t++) #(1us);
    check(reset_done, "Ethernet transmit reset with the board idle");
    reset_latency = reset_seen_at - pushed;
    watching = 1'b0;
    reset_seen = 1'b0;
    reset_done = 1'b0;
    $display("top: a reply reaches the MAC port %0.3f us after its request starts", real'(reply_lead) / 1e6);
    $display("top: the reset begins %0.3f us after the RESET reply", real'(reset_latency) / 1e6);
  endtask

  // keep frames for another UDP port arriving until the reset begins, so that it cuts one
  task automatic send_other_traffic();
    bytes_t payload;
    time start;
    int count;
    for (int i = 0; i < 1000; i++) payload.push_back(8'(i));
    start = $time;
    count = 0;
    while (!reset_seen && $time - start < 200us) begin
      host.send(host.udp_frame(16'hC002, 16'h1234, payload));
      count++;
    end
    $display("top: %0d frames for another port sent until the reset began", count);
  endtask

  bit access_thread_done = 1'b1;

  // keep register accesses going back to back until lock has dropped and returned
  task automatic access_across_lock_loss();
    logic [31:0] value, written;
    bit answered;
    int attempts, drops_before, count, straddled;
    time start;
    start = $time;
    count = 0;
    straddled = 0;
    written = 32'h5A00_0000;
    while (!(lock_drops > 0 && vid_lock) && $time - start < 2ms) begin
      drops_before = lock_drops;
      if (count % 2 == 0) begin
        written++;
        access(OP_WRITE, REG_SCRATCH, written, value, answered, attempts);
      end else begin
        access(OP_READ, REG_SCRATCH, 0, value, answered, attempts);
        if (answered) check(value == written, $sformatf("scratch reads %h, %h written", value, written));
      end
      if (lock_drops != drops_before) begin
        straddled++;
        $display("top: access %0d was in flight when lock dropped, answered after %0d attempts", count, attempts);
      end
      count++;
    end
    check(lock_drops == 1 && straddled == 1,
          $sformatf("one access in flight across the lock loss (%0d drops, %0d accesses across)", lock_drops,
                    straddled));
    $display("top: %0d register accesses around the lock loss", count);
    access_thread_done = 1'b1;
  endtask

  // flip one data bit of a top-rung pixel in the reference picture of a frame
  task automatic plant_parity_error(input int frame);
    bit write_buffer;
    logic [19:0] address;
    int bit_index;
    write_buffer = 1'b0;
    for (int f = 1; f <= frame; f++)
      if (!expected[f - 1][$][FLAG_BROKEN]) write_buffer = !write_buffer;
    address = (write_buffer ? 20'h00000 : 20'h60000) + 20'((corrupt_y / 3) * (TOP_W / 4) + corrupt_x / 4);
    bit_index = 9 * (corrupt_x % 4) + corrupt_bit;
    case (corrupt_y % 3)
      0: bank_a.corrupt(address, bit_index);
      1: bank_b.corrupt(address, bit_index);
      default: bank_c.corrupt(address, bit_index);
    endcase
    $display("top: parity error planted in bank %0d word %h bit %0d, pixel (%0d, %0d) of the reference of frame %0d",
             corrupt_y % 3, address, bit_index, corrupt_x, corrupt_y, frame);
  endtask

  // Host interface scenarios

  localparam logic [15:0] REG_PACKET_COUNT = 16'h44, REG_CLOSING_COUNT = 16'h48;
  localparam logic [7:0]  OP_QUERY = 8'h03;
  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_10;
  localparam logic [31:0] HOST_IP = 32'hC0A8_010A;
  localparam logic [19:0] L1_BASE = 20'h2B000, L2_BASE = 20'h36000, RUNG1_BASE = 20'h39000, RUNG2_BASE = 20'h4C000,
                          RUNG3_BASE = 20'h57000;
  localparam int STATUS_ADDRESS_SET = 6, FLAG_OVERWRITE = 48, FLAG_NO_DATA = 47, RECORD_NO_DATA = 17;

  int    error_frame, error_x, error_y, parity_count, address_frame, address_clear_frame, address_after_reset;
  int    lose_closing, lose_packet;
  string error_picture, error_kind;
  bit    stale_run, packet_checks;
  bit    own_frames [int];
  bit    scenario_done = 1'b1;

  task automatic read_interface_options();
    if (!$value$plusargs("error_frame=%d", error_frame)) error_frame = -1;
    if (!$value$plusargs("error_picture=%s", error_picture)) error_picture = "l2";
    if (!$value$plusargs("error_x=%d", error_x)) error_x = 0;
    if (!$value$plusargs("error_y=%d", error_y)) error_y = 0;
    if (!$value$plusargs("error_kind=%s", error_kind)) error_kind = "parity";
    if (!$value$plusargs("parity_count=%d", parity_count)) parity_count = -1;
    if (!$value$plusargs("address_frame=%d", address_frame)) address_frame = -1;
    if (!$value$plusargs("address_clear_frame=%d", address_clear_frame)) address_clear_frame = -1;
    if (!$value$plusargs("address_after_reset=%d", address_after_reset)) address_after_reset = -1;
    if (!$value$plusargs("lose_closing=%d", lose_closing)) lose_closing = -1;
    if (!$value$plusargs("lose_packet=%d", lose_packet)) lose_packet = -1;
    if (!$value$plusargs("stall_frame=%d", stall_frame)) stall_frame = -1;
    if (!$value$plusargs("stall_line=%d", stall_line)) stall_line = 20;
    if (!$value$plusargs("stall_us=%d", stall_us)) stall_us = 1000;
    stale_run = $test$plusargs("stale_requests");
    if (!$value$plusargs("first_cycle=%d", first_cycle)) first_cycle = -1;
    if (first_cycle >= 0 && (reset_domain != CORE || reset_frame != first_cycle + 3 || cut_frame >= 0
                             || corrupt_frame >= 0 || error_frame >= 0))
      $fatal(1, "top: the resets from frame %0d need a core reset 3 frames later and no other fault", first_cycle);
`ifdef NETLIST
    if (first_cycle >= 0) $fatal(1, "top: the first-cycle resets force ports that the netlist does not keep");
`endif
    packet_checks = $test$plusargs("packet_checks");
    if (error_frame >= 0 && (error_frame < 1 || error_frame >= frames || picture_width() == 0
                             || !(error_kind == "parity" ? error_picture inside {"l2", "l1", "top", "rung1", "rung2",
                                                                                 "rung3"}
                                                         : error_picture inside {"l2", "mid_job", "full_job"})
                             || error_x >= picture_width() || error_y >= picture_height()))
      $fatal(1, "top: %s error in %s pixel (%0d, %0d) of frame %0d does not fit the run", error_kind, error_picture,
             error_x, error_y, error_frame);
    if (address_frame >= 0 && (address_frame < 2 || address_frame >= frames
                               || (address_clear_frame >= 0 && address_clear_frame < address_frame)))
      $fatal(1, "top: host address set for frame %0d and cleared in frame %0d does not fit the run", address_frame,
             address_clear_frame);
    if (address_after_reset >= 0 && (reset_domain != CORE || address_after_reset < reset_frame + 2
                                     || address_after_reset >= frames - 1 || address_frame >= 0))
      $fatal(1, "top: host address written again in frame %0d does not fit the run", address_after_reset);
    if (lose_closing >= 0 && (lose_closing < 2 || lose_closing >= frames - 1 || address_frame >= 0
                              || reset_domain >= 0))
      $fatal(1, "top: the closing record of frame %0d cannot be lost in this run", lose_closing);
    if (lose_packet >= 0 && (lose_packet < 2 || lose_packet >= frames || lose_closing >= 0 || address_frame >= 0
                             || address_after_reset >= 0 || reset_domain >= 0))
      $fatal(1, "top: a packet of frame %0d cannot be lost in this run", lose_packet);
    if (stall_frame >= 0 && (stall_frame < 1 || stall_frame >= frames - 1 || lose_packet >= 0 || lose_closing >= 0
                             || address_frame >= 0 || address_after_reset >= 0 || reset_domain >= 0))
      $fatal(1, "top: the stream cannot be stalled in frame %0d of this run", stall_frame);

    // take these frames from compare_frame, they are checked here
    if (error_frame >= 0 && error_kind == "nodata" && error_picture == "l2") own_frames[error_frame] = 1'b1;
    if (address_frame >= 0)
      for (int f = 0; f < frames; f++)
        if (f < address_frame || (address_clear_frame >= 0 && f > address_clear_frame)) own_frames[f] = 1'b1;
    for (int f = reset_frame + 1; f <= address_after_reset; f++) own_frames[f] = 1'b1;
    if (lose_packet >= 0) own_frames[lose_packet] = 1'b1;
    if (lose_closing >= 0) begin
      own_frames[lose_closing - 1] = 1'b1;
      own_frames[lose_closing] = 1'b1;
    end
    read_stall_options();
    read_blanking_options();
    read_destination_options();
  endtask

  task automatic write_checked(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit answered;
    int attempts;
    access(OP_WRITE, address, value, data, answered, attempts);
  endtask

  task automatic read_checked(input logic [15:0] address, output logic [31:0] value);
    bit answered;
    int attempts;
    access(OP_READ, address, 0, value, answered, attempts);
  endtask

  // wait for the end of an active line of a frame, lines counted from 1
  task automatic wait_line(input int frame, input int line);
    wait (video.frames_sent == frame);
    wait (active_lines < line);
    wait (active_lines == line);
  endtask

  // Monitors for the scenarios

  int  handover_beat = 0;
  bit  handover_vector;
  time vector_handed [$];
  time vector_started [$];
  time handover_start;
  time first_line_at [int];
  time last_line_at [int];
  time etx_reset_at = 0;

  always @(posedge dut.core_clk)
    if (dut.mtx_valid && dut.mtx_ready) begin
      if (handover_beat == 0) handover_start = $time;
      if (handover_beat == 17) handover_vector = dut.mtx_data == 16'hC001;
      handover_beat = dut.mtx_last ? 0 : handover_beat + 1;
      if (dut.mtx_last && handover_vector) begin
        vector_handed.push_back($time);
        vector_started.push_back(handover_start);
      end
    end

  always @(active_lines) begin
    if (active_lines == 1) first_line_at[video.frames_sent] = $time;
    if (active_lines == TOP_H) last_line_at[video.frames_sent] = $time;
  end

  always @(posedge domain_rst[ETX]) etx_reset_at = $time;

  // Coarse error bits

  bit nodata_armed = 1'b0;
  bit nodata_request = 1'b0;
  bit nodata_forced = 1'b0;
  bit nodata_buffer;
  int nodata_beats = 0;

  function automatic bit reference_buffer(input int frame);
    bit write_buffer = 1'b0;
    for (int f = 1; f <= frame; f++)
      if (!expected[f - 1][$][FLAG_BROKEN]) write_buffer = !write_buffer;
    return !write_buffer;
  endfunction

  // Force the no-data bit of the first window beat of one mid or full job, on the lane that took the job
  bit lane_armed = 1'b0;
  int lane_target = -1;
  int lane_forced = -1;
  int lane_beats = 0;

`ifndef NETLIST
  for (genvar k = 0; k < 10; k++) begin : g_lane_error
    always @(posedge dut.core_clk)
      if (lane_armed && dut.core.g_lane[k].lane.job_valid && dut.core.g_lane[k].lane.job_ready
          && dut.core.g_lane[k].lane.job.step == 2'(error_picture == "full_job")
          && dut.core.g_lane[k].lane.job.rung == 2'd0
          && dut.core.g_lane[k].lane.job.bcol == 7'(error_x) && dut.core.g_lane[k].lane.job.brow == 7'(error_y)
          && dut.core.g_lane[k].lane.job.frame == 16'(error_frame)) begin
        lane_armed = 1'b0;
        lane_target = k;
        $display("top: lane %0d takes the %s of block (%0d, %0d) at %0t", k, error_picture, error_x, error_y, $time);
      end

    always @(negedge dut.core_clk)
      if (lane_forced == k) begin
        release dut.core.g_lane[k].lane.wret_err;
        lane_forced = -1;
      end else if (lane_target == k && dut.core.g_lane[k].lane.wret_valid && dut.core.g_lane[k].lane.wret_row == 5'd0
                   && dut.core.g_lane[k].lane.wret_beat == 6'd0) begin
        force dut.core.g_lane[k].lane.wret_err = 2'b10;
        lane_forced = k;
        lane_target = -1;
        lane_beats++;
      end
  end
`endif

  function automatic int picture_width();
    case (error_picture)
      "top": return TOP_W;
      "l1": return TOP_W / 2;
      "l2": return TOP_W / 4;
      "rung1": return TOP_W * 2 / 3;
      "rung2": return TOP_W / 2;
      "rung3": return TOP_W / 3;
      "mid_job", "full_job": return TOP_W / 16;
      default: return 0;
    endcase
  endfunction

  function automatic int picture_height();
    case (error_picture)
      "rung1": return (TOP_H * 2 / 3 + 15) / 16 * 16;
      "rung2": return (TOP_H / 2 + 15) / 16 * 16;
      "rung3": return (TOP_H / 3 + 15) / 16 * 16;
      default: return (TOP_H + 15) / 16 * 16 * picture_width() / TOP_W;
    endcase
  endfunction

  // flip the parity bit of a pixel in the reference of a frame, or arm a no-data beat
  task automatic plant_error(input int frame);
    bit buffer = reference_buffer(frame);
    logic [19:0] base = error_picture == "l2" ? L2_BASE : error_picture == "l1" ? L1_BASE
                        : error_picture == "rung1" ? RUNG1_BASE : error_picture == "rung2" ? RUNG2_BASE
                        : error_picture == "rung3" ? RUNG3_BASE : 20'h00000;
    logic [19:0] address = (buffer ? 20'h60000 : 20'h00000) + base
                           + 20'((error_y / 3) * (picture_width() / 4) + error_x / 4);
    int bit_index = 9 * (error_x % 4) + 8;
    if (error_picture inside {"mid_job", "full_job"}) begin
      lane_armed = 1'b1;
      $display("top: the first window beat of the %s of block (%0d, %0d) will return no data in frame %0d",
               error_picture, error_x, error_y, frame);
    end else if (error_kind == "parity") begin
      case (error_y % 3)
        0: bank_a.corrupt(address, bit_index);
        1: bank_b.corrupt(address, bit_index);
        default: bank_c.corrupt(address, bit_index);
      endcase
      $display("top: parity bit %0d of bank %0d word %h flipped, %s pixel (%0d, %0d) of the reference of frame %0d",
               bit_index, error_y % 3, address, error_picture, error_x, error_y, frame);
    end else begin
      nodata_buffer = buffer;
      nodata_armed = 1'b1;
      $display("top: beat %0d of L2 line %0d in buffer set %0d will return no data in frame %0d", error_x / 8,
               error_y, buffer, frame);
    end
  endtask

`ifndef NETLIST
  always @(posedge dut.core_clk)
    if (dut.core.coarse.rreq_valid && dut.core.coarse.rreq_ready)
      nodata_request = nodata_armed && dut.core.coarse.rreq.picture == 3'd2
                       && dut.core.coarse.rreq.win_y == 11'(error_y) && dut.core.coarse.rreq.buffer == nodata_buffer;

  // Force the no-data bit of one ring fill beat at the coarse unit for one core cycle, because no SRAM
  // input makes a beat without data in a clean frame (only the row guard and an SRAM reset do).
  always @(negedge dut.core_clk)
    if (nodata_forced) begin
      release dut.core.coarse.rret_err;
      nodata_forced = 1'b0;
    end else if (nodata_request && dut.core.coarse.rret_valid && dut.core.coarse.rret_row == 5'd0
                 && dut.core.coarse.rret_beat == 6'(error_x / 8)) begin
      force dut.core.coarse.rret_err = 2'b10;
      nodata_forced = 1'b1;
      nodata_armed = 1'b0;
      nodata_request = 1'b0;
      nodata_beats++;
      $display("top: no data forced on beat %0d of L2 line %0d at %0t", error_x / 8, error_y, $time);
    end
`endif

  // compare the records that carry the no-data bit by identity and error bits, the others exactly
  task automatic compare_error_frame(input int frame);
    logic [63:0] keep = 64'hFFFF_FE00_0003_0000;
    words_t want, got, want_marked, got_marked, want_other, got_other;
    logic [63:0] want_close, got_close;
    bit marked [logic [22:0]];
    int missing, extra;
    want = expected[frame];
    got = host.records.exists(frame) ? host.records[frame] : '{};
    want_close = want.pop_back();
    if (got.size() == 0 || got[$][63:60] != 4'hF) begin
      check(1'b0, $sformatf("frame %0d has no closing record (%0d records)", frame, got.size()));
      return;
    end
    got_close = got.pop_back();
    check(got_close[63:24] == want_close[63:24],
          $sformatf("frame %0d closing record %h, expected %h", frame, got_close, want_close));
    check_expected_activity($sformatf("frame %0d", frame), want, want_close);
    check_order($sformatf("frame %0d", frame), got, want_close[FLAG_NO_REFERENCE]);

    foreach (want[i]) if (want[i][RECORD_NO_DATA]) marked[want[i][63:41]] = 1'b1;
    foreach (want[i])
      if (marked.exists(want[i][63:41])) want_marked.push_back(want[i] & keep);
      else want_other.push_back(want[i]);
    foreach (got[i])
      if (marked.exists(got[i][63:41])) begin
        if (got_marked.size() < 5) $display("top: frame %0d no-data record %h", frame, got[i]);
        got_marked.push_back(got[i] & keep);
      end else got_other.push_back(got[i]);
    compare_sets($sformatf("frame %0d no-data", frame), want_marked, got_marked, 1'b0, missing, extra);
    check(missing == 0 && extra == 0 && want_marked.size() != 0,
          $sformatf("frame %0d: %0d records with the no-data bit, %0d missing, %0d unexpected", frame,
                    got_marked.size(), missing, extra));
    compare_sets($sformatf("frame %0d", frame), want_other, got_other, 1'b0, missing, extra);
    check(missing == 0 && extra == 0,
          $sformatf("frame %0d: %0d other records, %0d missing, %0d unexpected", frame, got_other.size(), missing,
                    extra));
    $display("top: frame %0d compared exactly but for the vectors and costs of %0d no-data records, closing %h",
             frame, want_marked.size(), got_close);
  endtask

  // Stream opening

  // read the registers a host finds after reset, before it sets its address
  task automatic check_reset_values();
    logic [31:0] value;
    logic [15:0] cleared [6] = '{REG_HOST_MAC_HI, REG_HOST_MAC_LO, REG_HOST_IP, REG_OVERWRITE_COUNT,
                                 REG_PACKET_COUNT, REG_CLOSING_COUNT};
    read_checked(REG_STATUS, value);
    check(!value[STATUS_ADDRESS_SET], $sformatf("status %h shows no host address after reset", value));
    foreach (cleared[i]) begin
      read_checked(cleared[i], value);
      check(value == 0, $sformatf("register %h reads %h after reset, 0 expected", cleared[i], value));
    end
  endtask

  // set the MAC address in one frame and the IP address in the next, then clear the IP address
  task automatic open_stream_late();
    logic [31:0] value;
    wait_line(address_frame - 2, 40);
    $display("top: host MAC address written in frame %0d", address_frame - 2);
    write_checked(REG_HOST_MAC_HI, {16'd0, HOST_MAC[47:32]});
    write_checked(REG_HOST_MAC_LO, HOST_MAC[31:0]);
    read_checked(REG_STATUS, value);
    check(!value[STATUS_ADDRESS_SET], $sformatf("status %h shows no host address with the MAC address alone", value));

    wait_line(address_frame - 1, 40);
    check(host.packets.size() == 0,
          $sformatf("%0d vector packets before the host address was set", host.packets.size()));
    $display("top: host IP address written in frame %0d", address_frame - 1);
    write_checked(REG_HOST_IP, HOST_IP);
    read_checked(REG_STATUS, value);
    check(value[STATUS_ADDRESS_SET], $sformatf("status %h shows the host address set", value));

    if (address_clear_frame >= 0) begin
      wait_line(address_clear_frame, 40);
      $display("top: host IP address cleared in frame %0d", address_clear_frame);
      write_checked(REG_HOST_IP, 32'd0);
      read_checked(REG_STATUS, value);
      check(!value[STATUS_ADDRESS_SET], $sformatf("status %h shows no host address after clearing it", value));
    end
    scenario_done = 1'b1;
  endtask

  task automatic check_stream_opening();
    for (int f = 0; f < frames; f++)
      if (own_frames.exists(f))
        check(!host.packets_seen.exists(f),
              $sformatf("frame %0d, started without a host address, sent %0d packets", f,
                        host.packets_seen.exists(f) ? host.packets_seen[f] : 0));
  endtask

  time address_set_at;

  // leave the host address clear after a core reset, then set the MAC address in one frame and the IP in the next
  task automatic open_stream_after_reset();
    logic [31:0] value;
    wait_line(address_after_reset - 1, 40);
    read_checked(REG_STATUS, value);
    check(!value[STATUS_ADDRESS_SET], $sformatf("status %h shows no host address after the core reset", value));
    $display("top: host MAC address written in frame %0d", address_after_reset - 1);
    write_checked(REG_HOST_MAC_HI, {16'd0, HOST_MAC[47:32]});
    write_checked(REG_HOST_MAC_LO, HOST_MAC[31:0]);

    wait_line(address_after_reset, 40);
    $display("top: host IP address written in frame %0d", address_after_reset);
    address_set_at = $time;
    write_checked(REG_HOST_IP, HOST_IP);
    read_checked(REG_STATUS, value);
    check(value[STATUS_ADDRESS_SET], $sformatf("status %h shows the host address set", value));
    scenario_done = 1'b1;
  endtask

  task automatic check_stream_after_reset();
    int early = 0;
    check(reset_done, "core came out of reset");
    foreach (host.packets[i])
      if (host.packets[i].arrival > reset_done_at && host.packets[i].arrival < address_set_at) early++;
    check(early == 0, $sformatf("%0d vector packets between the core reset and the host address", early));
    for (int f = reset_frame + 1; f <= address_after_reset; f++)
      check(!host.records.exists(f - reset_frame - 1),
            $sformatf("frame %0d (%0d after the core reset), started without a host address, sent %0d records", f,
                      f - reset_frame - 1, host.records.exists(f - reset_frame - 1) ?
                      host.records[f - reset_frame - 1].size() : 0));
  endtask

  // Check that every vector packet goes to the destination that its frame latched at its start, and that
  // it comes from the board address.
  task automatic check_destinations();
    int misaddressed = 0;
    int wrong_source = 0;
    foreach (host.packets[i]) begin
      if (!destination_allowed(i)) begin
        if (misaddressed < 5)
          $display("top: packet %0d of frame %0d went to %h, %h, port %h, %s", host.packets[i].index,
                   host.packets[i].frame, host.packets[i].mac, host.packets[i].ip, host.packets[i].port,
                   destination_text(video_frame_of(i)));
        misaddressed++;
      end
      if (host.packets[i].source_ip != host.board_ip) begin
        if (wrong_source < 5)
          $display("top: packet %0d of frame %0d came from %h, the board address is %h", host.packets[i].index,
                   host.packets[i].frame, host.packets[i].source_ip, host.board_ip);
        wrong_source++;
      end
    end
    check(misaddressed == 0, $sformatf("%0d vector packets to another destination than their frame's", misaddressed));
    check(wrong_source == 0, $sformatf("%0d vector packets from another address than BOARD_IP", wrong_source));
    check(host.misaddressed_replies == 0,
          $sformatf("%0d register replies from another address than their request went to",
                    host.misaddressed_replies));
    check(host.misaddressed_arp_replies == 0,
          $sformatf("%0d ARP replies for another address than their request asked for",
                    host.misaddressed_arp_replies));
  endtask

  // check the header of every vector packet, its record count and that it holds whole blocks
  task automatic check_packet_format();
    int wrong = 0;
    int largest = 0;
    foreach (host.packets[i]) begin
      if (host.packets[i].count > largest) largest = host.packets[i].count;
      if (host.packets[i].version != 8'd2 || host.packets[i].variant != VARIANT || !host.packets[i].whole_blocks) begin
        if (wrong < 5)
          $display("top: packet %0d of frame %0d has version %0d, variant %h, %0d records%s", host.packets[i].index,
                   host.packets[i].frame, host.packets[i].version, host.packets[i].variant, host.packets[i].count,
                   host.packets[i].whole_blocks ? "" : ", not whole blocks or over the limit");
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%0d vector packets of %0d not in format version 2 with whole blocks", wrong,
                                host.packets.size()));
    $display("top: %0d vector packets checked for version 2 and whole blocks, the largest of %0d records",
             host.packets.size(), largest);
  endtask

  // check the flags byte of each packet against the closing record, which only the last packet of a frame holds
  task automatic check_packet_flags();
    int wrong = 0;
    logic [3:0] so_far = 4'h0;
    foreach (host.packets[i]) begin
      if (host.packets[i].index == 0) so_far = 4'h0;
      so_far |= host.packets[i].flags;
      if (host.packets[i].closing ? host.packets[i].flags != host.packets[i].closing_flags
                                    || (so_far & ~host.packets[i].closing_flags) != 0
                                  : host.packets[i].flags[3:2] != 2'b00) begin
        if (wrong < 5)
          $display("top: packet %0d of frame %0d has flags %b, %b so far, its closing record %b",
                   host.packets[i].index, host.packets[i].frame, host.packets[i].flags, so_far,
                   host.packets[i].closing_flags);
        wrong++;
      end
      if (host.packets[i].closing) so_far = 4'h0;
    end
    check(wrong == 0, $sformatf("%0d packets whose flags byte disagrees with the frame", wrong));
  endtask

  // Lost closing record

  time reset_lead, reset_reply_lead;

  // measure from the start of a RESET request on the wire to the Ethernet transmit reset, with the board idle
  task automatic time_reset_lead();
    time sent;
    write_checked(REG_RESET, 32'(1) << ETX);
    sent = request_start;
    for (int t = 0; t < 200 && etx_reset_at < sent; t++) #(1us);
    check(etx_reset_at > sent, "Ethernet transmit reset with the board idle");
    reset_lead = etx_reset_at - sent;
    reset_reply_lead = reply_push_end - sent;
    wait (!domain_rst[ETX]);
    $display("top: the transmit reset begins %0.3f us after the start of its request", real'(reset_lead) / 1e6);
  endtask

  // Turn the search off for the two frames before the target, so that each sends one closing packet at a
  // fixed delay after its last line, and time the RESET write from the first of them.
  task automatic lose_closing_packet();
    int frame = lose_closing;
    int handed_before, arrived_before;
    time aim, send_at;
    wait_line(frame - 2, 40);
    write_checked(REG_CONTROL, 32'h2);

    wait_line(frame - 1, TOP_H);
    handed_before = vector_handed.size();
    arrived_before = host.packets.size();
    for (int t = 0; t < 400 && (vector_handed.size() == handed_before || host.packets.size() == arrived_before); t++)
      #(1us);
    if (host.packets.size() == arrived_before || vector_handed.size() == handed_before) begin
      check(1'b0, $sformatf("no closing packet of frame %0d within 400 us", frame - 1));
      scenario_done = 1'b1;
      return;
    end
    check(host.packets[arrived_before].frame == frame - 1 && host.packets[arrived_before].count == 1
          && host.packets[arrived_before].closing,
          $sformatf("frame %0d without search sends one packet with its closing record alone", frame - 1));
    aim = (vector_handed[handed_before] + time'(host.packets[arrived_before].arrival)) / 2 - last_line_at[frame - 1];
    $display("top: the closing packet of frame %0d reaches the MAC %0.3f us and the host %0.3f us after the last line",
             frame - 1, real'(vector_handed[handed_before] - last_line_at[frame - 1]) / 1e6,
             real'(time'(host.packets[arrived_before].arrival) - last_line_at[frame - 1]) / 1e6);

    wait_line(frame, 40);
    write_checked(REG_CONTROL, 32'h3);

    // frames are evenly spaced, so the last line of this frame comes one frame period after the last
    send_at = 2 * last_line_at[frame - 1] - last_line_at[frame - 2] + aim - reset_lead;
    if (send_at <= $time) begin
      check(1'b0, $sformatf("the RESET write was due at %0t, before %0t", send_at, $time));
      scenario_done = 1'b1;
      return;
    end
    #(send_at - $time);
    handed_before = vector_handed.size();
    $display("top: writing RESET bit %0d at %0t for the closing packet of frame %0d", ETX, $time, frame);
    write_checked(REG_RESET, 32'(1) << ETX);
    for (int t = 0; t < 200 && etx_reset_at < send_at; t++) #(1us);
    check(etx_reset_at > send_at, "Ethernet transmit reset in the stream");
    check(vector_handed.size() == handed_before + 1 && vector_handed[$] < etx_reset_at,
          $sformatf("the closing packet of frame %0d was handed to the MAC before the reset at %0t", frame,
                    etx_reset_at));
    if (vector_handed.size() > handed_before)
      $display("top: the transmit reset began %0.3f us after the closing packet of frame %0d was handed over",
               real'(etx_reset_at - vector_handed[handed_before]) / 1e6, frame);
    wait (!domain_rst[ETX]);
    scenario_done = 1'b1;
  endtask

  // Lost vector packet

  // Pick a packet of the frame before the target whose time leaves the port free for the RESET reply and
  // no other packet in flight, then reset the transmit domain under the same packet of the target frame.
  // Both frames are searched on the same pictures, so their packets leave at the same times.
  task automatic lose_packet_in_search();
    int frame = lose_packet;
    int first = -1, last = -1, chosen = -1;
    time aim, reply_at, send_at, period;
    time arrivals [$];
    bit free;
    wait_line(frame - 1, TOP_H);
    for (int t = 0; t < 600 && !closed(frame - 1); t++) #(1us);
    foreach (host.packets[i]) begin
      arrivals.push_back(time'(host.packets[i].arrival));
      if (host.packets[i].frame == frame - 1) begin
        if (first < 0) first = i;
        last = i;
      end
    end
    if (first < 0 || vector_handed.size() != host.packets.size() || !first_line_at.exists(frame - 2)) begin
      check(1'b0, $sformatf("frame %0d gave no packets to time the reset by (%0d handed, %0d arrived)", frame - 1,
                            vector_handed.size(), host.packets.size()));
      scenario_done = 1'b1;
      return;
    end

    // frames are evenly spaced, so the target frame starts one frame period after the last
    period = first_line_at[frame - 1] - first_line_at[frame - 2];
    for (int k = first; k < last && chosen < 0; k++) begin
      aim = (vector_handed[k] + arrivals[k]) / 2;
      reply_at = aim - (reset_lead - reset_reply_lead);
      free = aim + period - reset_lead > $time + 5 * 1us && arrivals[k] + 1us < vector_started[k + 1]
             && (k == first || arrivals[k - 1] + 1us < vector_started[k]);
      for (int j = first; j <= last; j++)
        if (reply_at + 2us > vector_started[j] && reply_at < vector_handed[j] + 2us) free = 1'b0;
      if (free) chosen = k;
    end
    if (chosen < 0) begin
      check(1'b0, $sformatf("no packet of frame %0d leaves room for the RESET reply", frame - 1));
      scenario_done = 1'b1;
      return;
    end
    $display("top: packet %0d of frame %0d leaves the port %0.3f us and reaches the host %0.3f us after its first line",
             host.packets[chosen].index, frame - 1, real'(vector_handed[chosen] - first_line_at[frame - 1]) / 1e6,
             real'(arrivals[chosen] - first_line_at[frame - 1]) / 1e6);

    aim = (vector_handed[chosen] + arrivals[chosen]) / 2 + period;
    send_at = aim - reset_lead;
    #(send_at - $time);
    $display("top: writing RESET bit %0d at %0t for packet %0d of frame %0d", ETX, $time,
             host.packets[chosen].index, frame);
    write_checked(REG_RESET, 32'(1) << ETX);
    for (int t = 0; t < 200 && etx_reset_at < send_at; t++) #(1us);
    check(etx_reset_at > send_at, "Ethernet transmit reset in the stream");
    $display("top: the transmit reset began %0.3f us after the last packet was handed over",
             real'(etx_reset_at - vector_handed[$]) / 1e6);
    wait (!domain_rst[ETX]);
    lost_index = host.packets[chosen].index;
    scenario_done = 1'b1;
  endtask

  int lost_index = -1;

  // compare the target frame as a subset, with one packet index missing and the closing record exact
  task automatic check_lost_packet();
    words_t want, got;
    logic [63:0] want_close, got_close;
    bit indices [int];
    int missing, extra, largest;
    want = expected[lose_packet];
    got = host.records.exists(lose_packet) ? host.records[lose_packet] : '{};
    want_close = want.pop_back();
    got_close = got.size() != 0 ? got.pop_back() : 64'h0;
    check(got_close[63:24] == want_close[63:24],
          $sformatf("frame %0d closing record %h, expected %h", lose_packet, got_close, want_close));
    check_expected_activity($sformatf("frame %0d", lose_packet), want, want_close);
    check_order($sformatf("frame %0d", lose_packet), got, want_close[FLAG_NO_REFERENCE]);
    compare_sets($sformatf("frame %0d", lose_packet), want, got, 1'b1, missing, extra);
    check(extra == 0 && missing != 0 && got.size() + missing == got_close[46:24],
          $sformatf("frame %0d: %0d records, %0d not expected, %0d lost, the closing record counts %0d", lose_packet,
                    got.size(), extra, missing, got_close[46:24]));
    foreach (host.packets[i]) if (host.packets[i].frame == lose_packet) indices[host.packets[i].index] = 1'b1;
    void'(indices.last(largest));
    check(!indices.exists(lost_index) && indices.exists(lost_index + 1) && indices.size() == largest,
          $sformatf("frame %0d: packet %0d alone missing of %0d", lose_packet, lost_index, indices.size() + 1));
    $display("top: frame %0d compared as a subset, %0d records lost with packet %0d, closing record %h", lose_packet,
             missing, lost_index, got_close);
  endtask

  task automatic check_lost_closing();
    words_t got;
    logic [63:0] closing;
    got = host.records.exists(lose_closing - 1) ? host.records[lose_closing - 1] : '{};
    closing = got.size() != 0 ? got[$] : 64'h0;
    $display("top: frame %0d without search sent %0d records, closing record %h", lose_closing - 1, got.size(),
             closing);
    check(got.size() == 1 && closing[63:60] == 4'hF && closing[46:24] == 0 && !closing[FLAG_BROKEN]
          && !closing[FLAG_PARITY] && !closing[FLAG_LOSS] && !closing[FLAG_OVERWRITE] && !closing[FLAG_NO_DATA],
          $sformatf("frame %0d without search: %0d records, closing record %h", lose_closing - 1, got.size(),
                    closing));
    check(!host.packets_seen.exists(lose_closing),
          $sformatf("the closing packet of frame %0d, cut by the transmit reset, reached the host", lose_closing));
  endtask

  // Stalled stream

  int stall_frame, stall_line, stall_us;
  int stall_lost = 0;
  int stall_frames_hit = 0;
  logic [31:0] loss_count;

  // Hold the MAC port shut, as a MAC whose transmit FIFO stays full would, so that the record buffer fills
  // and drops whole blocks. The netlist build leaves the force out, and no netlist run stalls the stream.
  task automatic stall_stream();
    wait_line(stall_frame, stall_line);
    $display("top: MAC port held shut at %0t for %0d us, from line %0d of frame %0d", $time, stall_us, stall_line,
             stall_frame);
`ifndef NETLIST
    force dut.mtx_ready = 1'b0;
    #(stall_us * 1us);
    release dut.mtx_ready;
`endif
    $display("top: MAC port open again at %0t, %0d lines into frame %0d", $time, active_lines, video.frames_sent);
    scenario_done = 1'b1;
  endtask

  task automatic check_stall_loss();
    check(stall_frames_hit != 0 && loss_count == stall_lost,
          $sformatf("%0d records dropped in %0d frames behind the stalled stream, LOSS_COUNT %0d", stall_lost,
                    stall_frames_hit, loss_count));
  endtask

  // Packet numbers and counters

  // check the packet numbers, the whole blocks of variant B and the counters against what arrived
  task automatic check_packets(input int lost);
    logic [31:0] value;
    int missing, closings, split, step, disordered;
    if (host.packets.size() == 0) begin
      check(1'b0, "no vector packet to check");
      return;
    end
    missing = host.packets[0].number;
    closings = host.packets[0].closing;
    split = !host.packets[0].whole_blocks;
    disordered = 0;
    for (int i = 1; i < host.packets.size(); i++) begin
      step = 16'(host.packets[i].number - host.packets[i - 1].number);
      if (step == 0 || step > 32767) begin
        if (disordered < 5)
          $display("top: packet number %0d after %0d", host.packets[i].number, host.packets[i - 1].number);
        disordered++;
      end else missing += step - 1;
      if (step > 1) $display("top: packet numbers %0d to %0d missing, before packet %0d of frame %0d",
                             host.packets[i - 1].number + 1, host.packets[i].number - 1, host.packets[i].index,
                             host.packets[i].frame);
      closings += host.packets[i].closing;
      split += !host.packets[i].whole_blocks;
    end
    check(disordered == 0, $sformatf("%0d packets numbered out of order", disordered));
    check(missing == lost, $sformatf("%0d packet numbers missing, %0d packets lost", missing, lost));
    check(split == 0, $sformatf("%0d packets of %0d with a split block or too many records", split,
                                host.packets.size()));
    read_checked(REG_PACKET_COUNT, value);
    check(value == host.packets.size() + missing && value[15:0] == host.packets[$].number + 16'd1,
          $sformatf("packet counter %0d, %0d packets arrived, the last numbered %0d", value, host.packets.size(),
                    host.packets[$].number));
    read_checked(REG_CLOSING_COUNT, value);
    check(value == closings + (lose_closing >= 0),
          $sformatf("closing record counter %0d, %0d closing records arrived", value, closings));
    $display("top: %0d vector packets, numbers %0d to %0d, %0d closing records", host.packets.size(),
             host.packets[0].number, host.packets[$].number, closings);
  endtask

  // Stale requests

  function automatic bytes_t request_payload(input logic [15:0] sequence_id, input logic [7:0] op,
                                             input logic [7:0] count, input logic [15:0] address,
                                             input logic [31:0] data [$]);
    bytes_t payload = '{8'h52, 8'h42, sequence_id[15:8], sequence_id[7:0], op, count, address[15:8], address[7:0]};
    foreach (data[i]) for (int b = 3; b >= 0; b--) payload.push_back(data[i][8*b +: 8]);
    return payload;
  endfunction

  task automatic send_payload(input bytes_t payload);
    if (payload.size() >= 4) host.replies.delete({payload[2], payload[3]});
    host.send(host.udp_frame(16'hC002, 16'hC000, payload));
  endtask

  task automatic await_reply(input logic [15:0] sequence_id, input int timeout_us, output bytes_t reply,
                             output bit answered);
    answered = 1'b0;
    for (int t = 0; t < timeout_us && !answered; t++) begin
      #(1us);
      answered = host.replies.exists(sequence_id);
    end
    reply = answered ? host.replies[sequence_id] : '{};
  endtask

  function automatic bit is_reply(input bytes_t reply, input logic [15:0] sequence_id, input logic [7:0] op,
                                  input logic [7:0] status, input logic [15:0] address);
    return reply.size() >= 8 && {reply[0], reply[1]} == 16'h5242 && {reply[2], reply[3]} == sequence_id
           && reply[4] == (op | 8'h80) && reply[5] == status && {reply[6], reply[7]} == address;
  endfunction

  // send one request and expect a stale reply that gives the last accepted number
  task automatic expect_stale(input string what, input bytes_t payload, input logic [15:0] last);
    bytes_t reply;
    bit answered;
    logic [15:0] sequence_id = {payload[2], payload[3]};
    send_payload(payload);
    await_reply(sequence_id, 100, reply, answered);
    check(answered && is_reply(reply, sequence_id, payload[4], 8'd3, {payload[6], payload[7]}) && reply.size() == 12
          && {reply[8], reply[9], reply[10], reply[11]} == {16'd0, last},
          $sformatf("%s: stale reply with last accepted number %0d, got %p", what, last, reply));
  endtask

  function automatic bit same_bytes(input bytes_t left, input bytes_t right);
    if (left.size() != right.size()) return 1'b0;
    foreach (left[i]) if (left[i] != right[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic expect_silence(input string what, input bytes_t payload);
    bytes_t reply;
    bit answered;
    send_payload(payload);
    await_reply({payload[2], payload[3]}, 50, reply, answered);
    check(!answered, $sformatf("%s: no reply, got %p", what, reply));
  endtask

  task automatic stale_requests();
    bytes_t reply, stored;
    bit answered;
    logic [15:0] first, last;
    logic [31:0] value;

    // send two writes, the later one first
    first = host.sequence_number;
    $display("top: two writes in flight, number %0d arriving before %0d", first + 16'd1, first);
    send_payload(request_payload(first + 16'd1, OP_WRITE, 8'd1, REG_SCRATCH, '{32'h5151_0001}));
    send_payload(request_payload(first, OP_WRITE, 8'd1, REG_SCRATCH, '{32'h5151_0000}));
    await_reply(first + 16'd1, 100, reply, answered);
    check(answered && is_reply(reply, first + 16'd1, OP_WRITE, 8'd0, REG_SCRATCH) && reply.size() == 8,
          $sformatf("the later write is executed, reply %p", reply));
    await_reply(first, 100, reply, answered);
    check(answered && is_reply(reply, first, OP_WRITE, 8'd3, REG_SCRATCH) && reply.size() == 12
          && {reply[8], reply[9], reply[10], reply[11]} == {16'd0, first + 16'd1},
          $sformatf("the earlier write gets a stale reply with number %0d, reply %p", first + 16'd1, reply));
    host.sequence_number = first + 16'd2;
    read_checked(REG_SCRATCH, value);
    check(value == 32'h5151_0001, $sformatf("scratch reads %h, the earlier write was not executed", value));

    // send two writes and lose the reply of the first
    first = host.sequence_number;
    $display("top: two writes in flight, numbers %0d and %0d, the reply of %0d lost", first, first + 16'd1, first);
    host.lose_reply[first] = 1'b1;
    send_payload(request_payload(first, OP_WRITE, 8'd1, REG_SCRATCH, '{32'h5252_0000}));
    send_payload(request_payload(first + 16'd1, OP_WRITE, 8'd1, REG_SCRATCH, '{32'h5252_0001}));
    await_reply(first + 16'd1, 100, reply, answered);
    check(answered && is_reply(reply, first + 16'd1, OP_WRITE, 8'd0, REG_SCRATCH),
          $sformatf("the second write is executed, reply %p", reply));
    check(host.lost_replies == 1 && !host.lose_reply.exists(first), "the reply of the first write was lost");
    expect_stale("the repeated first write", request_payload(first, OP_WRITE, 8'd1, REG_SCRATCH, '{32'h5252_0000}),
                 first + 16'd1);
    host.sequence_number = first + 16'd2;
    read_checked(REG_SCRATCH, value);
    check(value == 32'h5252_0001, $sformatf("scratch reads %h, the repeated write was not executed", value));

    // repeat the last accepted request, whose stored reply the stale replies leave alone
    last = first + 16'd2;
    stored = host.replies[last];
    send_payload(request_payload(last, OP_READ, 8'd1, REG_SCRATCH, '{}));
    await_reply(last, 100, reply, answered);
    check(answered && same_bytes(reply, stored), $sformatf("a repeat of number %0d gets its stored reply %p, got %p", last,
                                                 stored, reply));

    // send malformed stale requests, which the stale check answers first
    expect_stale("a stale request with op 7", request_payload(last - 16'd3, 8'h07, 8'd1, REG_SCRATCH, '{}), last);
    expect_stale("a stale read of 0 words", request_payload(last - 16'd3, OP_READ, 8'd0, REG_SCRATCH, '{}), last);
    expect_stale("a stale read of 17 words", request_payload(last - 16'd3, OP_READ, 8'd17, REG_ID, '{}), last);
    expect_stale("a stale read past 0x48", request_payload(last - 16'd3, OP_READ, 8'd1, 16'h004C, '{}), last);
    expect_stale("a stale read of an odd address", request_payload(last - 16'd3, OP_READ, 8'd1, 16'h0002, '{}),
                 last);
    expect_stale("a stale write short of its count",
                 request_payload(last - 16'd3, OP_WRITE, 8'd2, REG_SCRATCH, '{32'h5353_0000}), last);
    expect_silence("a stale request of 6 bytes", '{8'h52, 8'h42, 8'((last - 16'd3) >> 8), 8'(last - 16'd3),
                                                   OP_READ, 8'd1});
    expect_silence("a stale request with another magic",
                   '{8'h52, 8'h43, 8'((last - 16'd3) >> 8), 8'(last - 16'd3), OP_READ, 8'd1, 8'h00, 8'h3C});

    // step half the sequence space ahead, which is stale, then one less, which is new
    expect_stale("a read 32768 numbers ahead", request_payload(last + 16'd32768, OP_READ, 8'd1, REG_SCRATCH, '{}),
                 last);
    host.sequence_number = last + 16'd32767;
    read_checked(REG_SCRATCH, value);
    check(value == 32'h5252_0001, $sformatf("a read 32767 numbers ahead is executed and reads %h", value));
    send_payload(request_payload(16'h1234, OP_QUERY, 8'd1, 16'h0000, '{}));
    await_reply(16'h1234, 100, reply, answered);
    check(answered && reply.size() == 12 && reply[4] == 8'h83
          && {reply[8], reply[9], reply[10], reply[11]} == {16'd0, last + 16'd32767},
          $sformatf("query gives the last accepted number %0d, reply %p", last + 16'd32767, reply));
    read_checked(REG_SCRATCH, value);
    check(value == 32'h5252_0001, "register access goes on after the stale requests");
  endtask

  // First cycle after a reset

  // Reset the pixel domain in the first frame of the schedule, the SRAM domain in the next, the Ethernet
  // receive and then the transmit domain in the one after, and the core (through +reset_domain) in the
  // last. All but the core's fall in frames without a reference, whose records are all activity records.
  //
  // Before each of the first four resets, vector packets are kept from the transmitter until one is due,
  // and an activity record offered by the collector is held by forcing rec_ready low. The RESET reply then
  // leaves first, the due packet follows it, and its first activity word is held at the MAC port by forcing
  // mtx_ready low. The core issues the reset 4,096 cycles after the reply, so both holds are in place when
  // it begins. Both are released ahead of the first core clock edge after the reset ends, where each must
  // be taken. After the Ethernet transmit reset the MAC port takes the word into the drop of the packet
  // the reset cut, so that packet is lost at the host. A core reset empties the collector and the
  // packetizer, so in the first cycle after it neither hand-over may offer anything.
  int  first_cycle = -1;
  int  extra_resets [int];
  int  extra_lines [int];
  bit  first_cycle_done = 1'b1;
  bit  first_cycle_seen = 1'b0;
  bit  record_taken, port_taken, port_activity, handovers_idle;
  int  port_word = 0;
  bit  reset_write_done = 1'b1;
  time port_held_at = 0;

  // first word of the first record at the MAC port, after 21 words of frame headers and 8 of the packet header
  localparam int FIRST_RECORD_WORD = 29;

  task automatic first_cycle_resets();
    extra_resets[first_cycle] = PIXEL;
    extra_resets[first_cycle + 1] = SRAM;
    extra_resets[first_cycle + 2] = ETX;
    first_cycle_reset(PIXEL, first_cycle, 60);
    first_cycle_reset(SRAM, first_cycle + 1, 60);
    first_cycle_reset(ERX, first_cycle + 2, 30);
    first_cycle_reset(ETX, first_cycle + 2, 70);
    watched_domain = reset_domain;
    watching = 1'b0;
    reset_seen = 1'b0;
    reset_done = 1'b0;
    first_cycle_seen = 1'b0;
    first_cycle_done = 1'b1;
  endtask

  task automatic write_reset(input int domain);
    logic [31:0] value;
    bit answered;
    int attempts;
    access(OP_WRITE, REG_RESET, 32'(1) << domain, value, answered, attempts);
    reset_write_done = 1'b1;
  endtask

  task automatic first_cycle_reset(input int domain, input int frame, input int line);
    if (video.frames_sent > frame || (video.frames_sent == frame && active_lines >= line)) begin
      check(1'b0, $sformatf("the %s reset was due at line %0d of frame %0d, which has passed", DOMAIN_NAMES[domain],
                            line, frame));
      return;
    end
    wait_line(frame, line);
    watched_domain = domain;
    watching = 1'b1;
    reset_seen = 1'b0;
    reset_done = 1'b0;
    first_cycle_seen = 1'b0;
    hold_for_reset();
    $display("top: writing RESET bit %0d (%s) at %0t, %0d lines into frame %0d, with the hand-overs held",
             domain, DOMAIN_NAMES[domain], $time, active_lines, frame);
    reset_write_done = 1'b0;
    fork
      write_reset(domain);
    join_none
    for (int t = 0; t < 500 && !first_cycle_seen; t++) #(1us);
    release_holds();
    wait (reset_write_done);
    extra_lines[frame] = lines_at_reset;
    check(reset_seen && reset_done, $sformatf("%s domain went into reset and came out", DOMAIN_NAMES[domain]));
    check_first_cycle(domain);
  endtask

  task automatic check_first_cycle(input int domain);
    string record = record_taken ? "taken" : "not taken";
    string port = !port_taken ? "takes nothing" : port_activity ? "takes a word of an activity record" : "takes a word";
    check(first_cycle_seen, $sformatf("first core cycle after the %s reset seen", DOMAIN_NAMES[domain]));
    if (!first_cycle_seen) return;
    $display("top: first cycle after the %s reset at %0t: activity record at the collector %s, MAC port %s",
             DOMAIN_NAMES[domain], reset_done_at, record, port);
    if (port_activity)
      $display("top: the activity word waited at the MAC port from %0.3f us after the RESET reply",
               real'(port_held_at - reply_push_end) / 1e6);
    if (domain == CORE)
      check(handovers_idle, "no record offered at either hand-over in the first cycle after the core reset");
    else begin
      check(record_taken, $sformatf("the packetizer takes an activity record in the first cycle after the %s reset",
                                    DOMAIN_NAMES[domain]));
      check(port_taken && port_activity,
            $sformatf("the MAC port takes a word of an activity record in the first cycle after the %s reset",
                      DOMAIN_NAMES[domain]));
    end
  endtask

`ifndef NETLIST
  bit hide_armed = 1'b0, packets_hidden = 1'b0, show_due = 1'b0;
  bit record_armed = 1'b0, record_held = 1'b0, port_armed = 1'b0, port_held = 1'b0;
  bit first_cycle_due = 1'b0;
  bit port_vector = 1'b0;
  logic [3:0] port_record_type;

  function automatic bit port_offers_activity();
    if (!dut.mtx_valid || !port_vector || port_word < FIRST_RECORD_WORD) return 1'b0;
    return (port_word - FIRST_RECORD_WORD) % 4 == 0 ? dut.mtx_data[15:12] == 4'h2 : port_record_type == 4'h2;
  endfunction

  // Force each hold at a falling edge, where the handshake signals are steady until the next rising edge
  always @(negedge dut.core_clk) begin
    if (hide_armed && dut.core.host.net.transmit.state == 2'd0) begin
      force dut.core.host.net.transmit.vec_valid = 1'b0;
      hide_armed = 1'b0;
      packets_hidden = 1'b1;
    end
    if (show_due) begin
      release dut.core.host.net.transmit.vec_valid;
      show_due = 1'b0;
      packets_hidden = 1'b0;
      port_armed = 1'b1;
    end
    if (record_armed && dut.core.rec_valid && dut.core.rec[63:60] == 4'h2) begin
      force dut.core.rec_ready = 1'b0;
      record_armed = 1'b0;
      record_held = 1'b1;
    end
    if (port_armed && port_offers_activity()) begin
      force dut.mtx_ready = 1'b0;
      port_armed = 1'b0;
      port_held = 1'b1;
      port_held_at = $time;
    end
  end

  // let the vector packets go once the RESET reply has been taken
  always @(posedge dut.core_clk)
    if (packets_hidden && dut.core.host.regs.reset_armed) show_due = 1'b1;

  // release the holds ahead of the first rising edge after the reset ends
  always @(posedge reset_done)
    if (first_cycle >= 0) begin
      if (dut.core_clk) @(negedge dut.core_clk);
      if (record_held) release dut.core.rec_ready;
      if (port_held) release dut.mtx_ready;
      record_held = 1'b0;
      port_held = 1'b0;
      first_cycle_due = 1'b1;
    end

  // follow the words at the MAC port, and note what both hand-overs do in the first cycle
  always @(posedge dut.core_clk) begin
    if (first_cycle_due) begin
      first_cycle_due = 1'b0;
      first_cycle_seen = 1'b1;
      record_taken = dut.core.rec_valid && dut.core.rec_ready && dut.core.rec[63:60] == 4'h2;
      port_taken = dut.mtx_valid && dut.mtx_ready;
      port_activity = port_offers_activity();
      handovers_idle = !dut.core.rec_valid && !dut.mtx_valid;
    end
    if (dut.shell.core_rst) port_word = 0;
    else if (dut.mtx_valid && dut.mtx_ready) begin
      if (port_word == 17) port_vector = dut.mtx_data == 16'hC001;
      if (port_word >= FIRST_RECORD_WORD && (port_word - FIRST_RECORD_WORD) % 4 == 0)
        port_record_type = dut.mtx_data[15:12];
      port_word = dut.mtx_last ? 0 : port_word + 1;
    end
  end
`endif

  // hold vector packets back until one is due, then an activity record at the collector
  task automatic hold_for_reset();
`ifndef NETLIST
    int t;
    hide_armed = 1'b1;
    for (t = 0; t < 100 && !(packets_hidden && dut.core.host.packetizer.state != 2'd0); t++) #(1us);
    check(t < 100, $sformatf("a vector packet due within 100 us before the %s reset", DOMAIN_NAMES[watched_domain]));
    record_armed = 1'b1;
    for (t = 0; t < 100 && !record_held; t++) #(1us);
    check(record_held, $sformatf("an activity record held at the collector before the %s reset",
                                 DOMAIN_NAMES[watched_domain]));
`endif
  endtask

  task automatic release_holds();
`ifndef NETLIST
    hide_armed = 1'b0;
    record_armed = 1'b0;
    port_armed = 1'b0;
    if (packets_hidden) release dut.core.host.net.transmit.vec_valid;
    if (record_held) release dut.core.rec_ready;
    if (port_held) release dut.mtx_ready;
    packets_hidden = 1'b0;
    record_held = 1'b0;
    port_held = 1'b0;
`endif
  endtask

  // Bank stall and store overwrite

  int bank_stall_frame, stall_bank, bank_release_frame, bank_release_line;
  int overwrite_frame, overwrite_rung, overwrite_x, overwrite_y, overwrite_hold_us;

  task automatic read_stall_options();
    if (!$value$plusargs("bank_stall_frame=%d", bank_stall_frame)) bank_stall_frame = -1;
    if (!$value$plusargs("stall_bank=%d", stall_bank)) stall_bank = 1;
    if (!$value$plusargs("bank_release_frame=%d", bank_release_frame)) bank_release_frame = bank_stall_frame + 2;
    if (!$value$plusargs("bank_release_line=%d", bank_release_line)) bank_release_line = 20;
    if (!$value$plusargs("overwrite_frame=%d", overwrite_frame)) overwrite_frame = -1;
    if (!$value$plusargs("overwrite_rung=%d", overwrite_rung)) overwrite_rung = 3;
    if (!$value$plusargs("overwrite_x=%d", overwrite_x)) overwrite_x = 1;
    if (!$value$plusargs("overwrite_y=%d", overwrite_y)) overwrite_y = 0;
    if (!$value$plusargs("overwrite_hold_us=%d", overwrite_hold_us)) overwrite_hold_us = -1;
    if (bank_stall_frame >= 0 && (bank_stall_frame < 1 || bank_stall_frame + 3 >= frames || stall_bank < 0 || stall_bank > 2
                             || bank_release_frame <= bank_stall_frame || bank_release_frame >= frames
                             || reset_domain >= 0 || cut_frame >= 0 || error_frame >= 0))
      $fatal(1, "top: a stall of bank %0d from frame %0d to frame %0d does not fit the run", stall_bank, bank_stall_frame,
             bank_release_frame);
    if (overwrite_frame >= 0 && (overwrite_frame < 1 || overwrite_frame >= frames || overwrite_rung < 1
                                 || overwrite_rung > 3 || reset_domain >= 0 || cut_frame >= 0 || error_frame >= 0
                                 || bank_stall_frame >= 0))
      $fatal(1, "top: a store overwrite of rung %0d in frame %0d does not fit the run", overwrite_rung,
             overwrite_frame);

    // take these frames from compare_frame, they are checked here
    if (bank_stall_frame >= 0) own_frames[bank_stall_frame] = 1'b1;
    if (overwrite_frame >= 0) own_frames[overwrite_frame] = 1'b1;
  endtask

  function automatic int planted_overwrites();
    return overwrite_frame >= 0 ? 1 : 0;
  endfunction

  time stall_at = 0, stall_released_at = 0, late_start_at = 0, stalled_close_at = 0;
  bit  stall_in_flight = 1'b0;
  int  stalled_dropped = 0, late_dropped = 0, late_passed = 0;
  logic [15:0] newest_at_sort = '0;

`ifndef NETLIST
  // note when frame N + 2 reaches frame control, and each result of frame N as the collector sorted it
  always @(posedge dut.core_clk)
    if (bank_stall_frame >= 0) begin
      if (dut.core.frame_ctl.start && dut.core.frame_ctl.count == 32'(bank_stall_frame + 2) && late_start_at == 0) begin
        late_start_at = $time;
        $display("top: frame %0d starts at the core at %0t", bank_stall_frame + 2, $time);
      end
      if (dut.core.collect.ev_valid && dut.core.collect.ev.frame == 16'(bank_stall_frame)) begin
        if (dut.core.collect.ev.err[1]) stalled_dropped++;
        if (16'(newest_at_sort - 16'(bank_stall_frame)) >= 16'd2) begin
          if (dut.core.collect.ev.err[1]) late_dropped++;
          else late_passed++;
        end
      end
      if (dut.core.close_done && dut.core.act_frame == 16'(bank_stall_frame)) stalled_close_at = $time;
      newest_at_sort = dut.core.frame_newest;
    end

  // Hold the core port of one SRAM bank. Its ready is forced inside the controller, so the controller and
  // the core both see it low and no command is taken twice.
  task automatic hold_bank(input bit hold);
    case (stall_bank)
      0: if (hold) force dut.shell.g_bank[0].ctrl.cmd_ready = 1'b0; else release dut.shell.g_bank[0].ctrl.cmd_ready;
      1: if (hold) force dut.shell.g_bank[1].ctrl.cmd_ready = 1'b0; else release dut.shell.g_bank[1].ctrl.cmd_ready;
      default: if (hold) force dut.shell.g_bank[2].ctrl.cmd_ready = 1'b0;
               else release dut.shell.g_bank[2].ctrl.cmd_ready;
    endcase
  endtask

  // Stall the bank in the tail of frame N and keep it stalled until frame N + 2 has started. The stall waits
  // until every picture of frame N has been handed to the scheduler, because frame N + 3 is searched against
  // frame N and a write held back with the writers' FIFOs full would be lost.
  task automatic stall_bank_across_starts();
    int idle = 0;
    wait_line(bank_stall_frame, TOP_H);
    while (idle < 500) begin
      @(posedge dut.core_clk);
      if (|dut.core.wrq_valid || |dut.core.wd_valid || dut.core.store.g_stream[0].open
          || dut.core.store.g_stream[1].open || dut.core.store.g_stream[2].open || dut.core.store.g_stream[3].open)
        idle = 0;
      else idle++;
    end
    stall_in_flight = dut.core.act_frame == 16'(bank_stall_frame) && dut.core.dispatch.jobs_open != 0;
    hold_bank(1'b1);
    stall_at = $time;
    $display("top: bank %0d held at %0t, %0.3f us after the last line of frame %0d, %0d jobs in flight", stall_bank,
             $time, real'($time - last_line_at[bank_stall_frame]) / 1e6, bank_stall_frame, dut.core.dispatch.jobs_open);

    wait_line(bank_release_frame, bank_release_line);
    hold_bank(1'b0);
    stall_released_at = $time;
    $display("top: bank %0d released at %0t, line %0d of frame %0d", stall_bank, $time, bank_release_line,
             bank_release_frame);
  endtask

  initial begin
    wait (video.running);
    if (bank_stall_frame >= 0) stall_bank_across_starts();
  end
`endif

  // Frame N lost its tail jobs when frame N + 2 started: its records are a subset of the model's by value,
  // its closing record carries the record-loss flag, and every late result was dropped and counted.
  task automatic check_bank_stall();
    words_t want, got;
    logic [63:0] want_close, got_close;
    logic [31:0] value;
    int missing, extra, per_block;
    check(stall_at != 0 && stall_in_flight,
          $sformatf("bank %0d held while jobs of frame %0d were in flight", stall_bank, bank_stall_frame));
    check(stall_released_at > late_start_at && late_start_at != 0,
          $sformatf("bank %0d held across the start of frame %0d", stall_bank, bank_stall_frame + 2));
    check(stalled_close_at > late_start_at,
          $sformatf("frame %0d closed at %0t, after frame %0d started at %0t", bank_stall_frame, stalled_close_at,
                    bank_stall_frame + 2, late_start_at));
    check(late_dropped > 0 && late_passed == 0,
          $sformatf("frame %0d: %0d results after frame %0d started, %0d of them passed on", bank_stall_frame,
                    late_dropped + late_passed, bank_stall_frame + 2, late_passed));

    want = expected[bank_stall_frame];
    got = host.records.exists(bank_stall_frame) ? host.records[bank_stall_frame] : '{};
    want_close = want.pop_back();
    if (got.size() == 0 || got[$][63:60] != 4'hF) begin
      check(1'b0, $sformatf("frame %0d has no closing record (%0d records)", bank_stall_frame, got.size()));
      return;
    end
    got_close = got.pop_back();
    check(got_close[63:56] == (want_close[63:56] | 8'(1) << (FLAG_LOSS - 56)) && !got_close[FLAG_OVERWRITE]
          && !got_close[FLAG_NO_DATA] && got_close[55:49] <= want_close[55:49] && got_close[46:24] == got.size(),
          $sformatf("frame %0d closing record %h, expected %h with the record-loss flag and %0d records", bank_stall_frame,
                    got_close, want_close, got.size()));
    compare_sets($sformatf("frame %0d", bank_stall_frame), want, got, 1'b1, missing, extra);
    check(extra == 0 && missing != 0,
          $sformatf("frame %0d: %0d records, %0d not expected, %0d of the model's missing", bank_stall_frame, got.size(),
                    extra, missing));

    // count a dropped result as every record of its block, as many as the model gives one block
    per_block = 0;
    foreach (want[i]) per_block += block_key(want[i]) == block_key(want[0]);
    read_checked(REG_LOSS_COUNT, value);
    check(value == per_block * stalled_dropped,
          $sformatf("loss counter %0d, %0d results of frame %0d dropped", value, stalled_dropped, bank_stall_frame));
    $display("top: frame %0d compared as a subset, %0d of %0d records sent, %0d results dropped (%0d late), closing %h",
             bank_stall_frame, got.size(), want.size(), stalled_dropped, late_dropped, got_close);
  endtask

  int  hold_lane = -1;
  time hold_from = 0, slot_lost_at = 0, hold_released_at = 0, held_result_at = 0;
  int  overwrite_pulses = 0;

  function automatic bit row_in_store(input int picture, input int frame, input int row);
`ifndef NETLIST
    for (int s = 0; s < 3; s++)
      if (dut.core.store.tag_valid[3 * picture + s]
          && dut.core.store.tag_frame[16 * (3 * picture + s) +: 16] == 16'(frame)
          && dut.core.store.tag_brow[7 * (3 * picture + s) +: 7] == 7'(row))
        return 1'b1;
`endif
    return 1'b0;
  endfunction

`ifndef NETLIST
  // Hold the window request of one lower-rung job, so that its block row leaves the store while the job
  // has its current rows but has not ended. Forcing the lane's request, a plain decode of its state, keeps
  // the lane and the scheduler in step.
  for (genvar k = 0; k < 10; k++) begin : g_lane_hold
    always @(posedge dut.core_clk) begin
      if (overwrite_frame >= 0 && hold_lane < 0 && dut.core.g_lane[k].lane.job_valid
          && dut.core.g_lane[k].lane.job_ready && dut.core.g_lane[k].lane.job.step == 2'd2
          && dut.core.g_lane[k].lane.job.rung == 2'(overwrite_rung)
          && dut.core.g_lane[k].lane.job.bcol == 7'(overwrite_x) && dut.core.g_lane[k].lane.job.brow == 7'(overwrite_y)
          && dut.core.g_lane[k].lane.job.frame == 16'(overwrite_frame)) begin
        force dut.core.g_lane[k].lane.wreq_valid = 1'b0;
        hold_lane = k;
        hold_from = $time;
        $display("top: lane %0d takes rung-%0d block (%0d, %0d) of frame %0d at %0t, %0d lines in, its window held",
                 k, overwrite_rung, overwrite_x, overwrite_y, overwrite_frame, $time, active_lines);
      end
      if (hold_lane == k && hold_released_at == 0
          && (overwrite_hold_us >= 0 ? $time - hold_from >= overwrite_hold_us * 1us
                                     : slot_lost_at != 0 && $time - slot_lost_at >= 1us)) begin
        release dut.core.g_lane[k].lane.wreq_valid;
        hold_released_at = $time;
        $display("top: window of lane %0d released at %0t, %0d lines in", k, $time, active_lines);
      end
      if (hold_lane == k && held_result_at == 0 && dut.core.g_lane[k].lane.res_valid
          && dut.core.g_lane[k].lane.res_ready)
        held_result_at = $time;
    end
  end

  always @(posedge dut.core_clk) begin
    if (hold_lane >= 0 && slot_lost_at == 0 && !row_in_store(overwrite_rung, overwrite_frame, overwrite_y)) begin
      slot_lost_at = $time;
      $display("top: rung-%0d block row %0d of frame %0d left the store at %0t, %0d lines in", overwrite_rung,
               overwrite_y, overwrite_frame, $time, active_lines);
    end
    if (dut.core.overwrite) begin
      overwrite_pulses++;
      $display("top: store overwrite counted at %0t", $time);
    end
  end
`endif

  // The held block's records are compared by identity, since its job may have read another block row.
  // Every other record of the frame must match the model, and its closing record gains bit 48 alone.
  task automatic check_store_overwrite();
    words_t want, got, want_parts, got_parts;
    logic [63:0] want_close, got_close;
    logic [15:0] held;
    int missing, extra;
    check(hold_lane >= 0, $sformatf("a lane took rung-%0d block (%0d, %0d) of frame %0d", overwrite_rung, overwrite_x,
                                    overwrite_y, overwrite_frame));
    check(slot_lost_at > hold_from && held_result_at > slot_lost_at && hold_released_at > slot_lost_at,
          $sformatf("block row left the store at %0t, while the job held from %0t ended at %0t", slot_lost_at,
                    hold_from, held_result_at));
    check(overwrite_pulses == 1, $sformatf("%0d store overwrites counted, 1 expected", overwrite_pulses));

    want = expected[overwrite_frame];
    got = host.records.exists(overwrite_frame) ? host.records[overwrite_frame] : '{};
    want_close = want.pop_back();
    if (got.size() == 0 || got[$][63:60] != 4'hF) begin
      check(1'b0, $sformatf("frame %0d has no closing record (%0d records)", overwrite_frame, got.size()));
      return;
    end
    got_close = got.pop_back();
    check(got_close[63:24] == (want_close[63:24] | 40'(1) << (FLAG_OVERWRITE - 24)),
          $sformatf("frame %0d closing record %h, expected %h with the store overwrite bit", overwrite_frame,
                    got_close, want_close));

    held = {2'(overwrite_rung), 7'(overwrite_y), 7'(overwrite_x)};
    foreach (want[i]) if (block_key(want[i]) == held) want_parts.push_back(want[i]);
    foreach (got[i]) if (block_key(got[i]) == held) got_parts.push_back(got[i]);
    compare_sets($sformatf("frame %0d held block", overwrite_frame), identities(want_parts), identities(got_parts),
                 1'b0, missing, extra);
    check(missing == 0 && extra == 0 && want_parts.size() != 0,
          $sformatf("frame %0d: %0d records of the held block, %0d missing, %0d unexpected", overwrite_frame,
                    got_parts.size(), missing, extra));
    compare_sets($sformatf("frame %0d held block by value", overwrite_frame), want_parts, got_parts, 1'b1, missing,
                 extra);
    if (missing == 0 && extra == 0) $display("top: the held block's records match the model by value");
    else $display("top: the held block's records differ from the model by value");

    want_parts = '{};
    got_parts = '{};
    foreach (want[i]) if (block_key(want[i]) != held) want_parts.push_back(want[i]);
    foreach (got[i]) if (block_key(got[i]) != held) got_parts.push_back(got[i]);
    compare_sets($sformatf("frame %0d", overwrite_frame), want_parts, got_parts, 1'b0, missing, extra);
    check(missing == 0 && extra == 0,
          $sformatf("frame %0d: %0d other records, %0d missing, %0d unexpected", overwrite_frame, got_parts.size(),
                    missing, extra));
    $display("top: frame %0d compared exactly but for the %0d records of the held block, closing %h",
             overwrite_frame, want.size() - want_parts.size(), got_close);
  endtask

  // Destination kept with its frame

  localparam logic [47:0] FIRST_HOST_MAC = 48'h02_48_4F_53_54_01, SECOND_HOST_MAC = 48'h02_48_4F_53_54_02;
  localparam logic [31:0] FIRST_HOST_IP = 32'hC0A8_010A, SECOND_HOST_IP = 32'hC0A8_010B;
  localparam logic [15:0] FIRST_HOST_PORT = 16'hC002, SECOND_HOST_PORT = 16'hC003;
  localparam int DESTINATION_LINE = 60;

  int  new_host_frame, host_clear_frame;
  time frame_started_at [int];

  // a core reset clears the host address and sets the port back to 0xC002
  always @(posedge dut.shell.core_rst)
    if ($time > 0) host.destinations.push_back('{$time, $time, 48'd0, 32'd0, 16'hC002});

  task automatic start_frame(input int frame);
    frame_started_at[frame] = $time;
    video.frame_blank = blanking_after(frame);
  endtask

  // the video frame of a packet, whose frame number starts again after a core reset
  function automatic int video_frame_of(input int packet);
    if (reset_domain == CORE && reset_done && time'(host.packets[packet].arrival) > reset_done_at)
      return host.packets[packet].frame + reset_frame + 1;
    return host.packets[packet].frame;
  endfunction

  // The stream latches its destination at the frame start that the core announces, somewhere between the
  // start of the frame's video and its first packet or the closing packet of the frame before. A write
  // that runs in that window leaves either value possible. The choices index host.destinations.
  function automatic void destination_choices(input int frame, output int choices [$]);
    time earliest, latest;
    choices = '{};
    if (!frame_started_at.exists(frame)) return;
    earliest = frame_started_at[frame];
    latest = 0;
    foreach (host.packets[i]) begin
      automatic int number = video_frame_of(i);
      automatic time arrival = time'(host.packets[i].arrival);
      if ((number == frame || number == frame - 1 && host.packets[i].closing) && (latest == 0 || arrival < latest))
        latest = arrival;
    end
    if (latest < earliest) latest = earliest;
    foreach (host.destinations[i])
      if (host.destinations[i].answered <= earliest) choices = '{i};
      else if (host.destinations[i].sent <= latest) choices.push_back(i);
  endfunction

  function automatic bit destination_allowed(input int packet);
    int choices [$];
    destination_choices(video_frame_of(packet), choices);
    foreach (choices[i])
      if (host.destinations[choices[i]].mac != '0 && host.destinations[choices[i]].ip != '0
          && host.destinations[choices[i]].mac == host.packets[packet].mac
          && host.destinations[choices[i]].ip == host.packets[packet].ip
          && host.destinations[choices[i]].port == host.packets[packet].port)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic read_destination_options();
    int frame;
    if (!$value$plusargs("new_host_frame=%d", new_host_frame)) new_host_frame = -1;
    if (!$value$plusargs("host_clear_frame=%d", host_clear_frame)) host_clear_frame = -1;
    board_ip_change = $test$plusargs("board_ip_change");
    if (new_host_frame < 0 && host_clear_frame < 0) return;
    frame = new_host_frame >= 0 ? new_host_frame : host_clear_frame;
    if ((new_host_frame >= 0 && host_clear_frame >= 0) || frame < 1 || frame >= frames - 1 || address_frame >= 0
        || address_after_reset >= 0 || reset_domain >= 0 || lose_closing >= 0 || lose_packet >= 0 || stall_frame >= 0)
      $fatal(1, "top: a destination written in frame %0d does not fit the run", frame);
    if (host_clear_frame >= 0)
      for (int f = host_clear_frame + 1; f < frames; f++) own_frames[f] = 1'b1;
  endtask

  // write consecutive registers in one request, retried with its sequence number until answered
  task automatic write_words(input logic [15:0] address, input logic [31:0] data [$], output bit answered);
    bytes_t reply;
    logic [15:0] sequence_id = host.sequence_number;
    answered = 1'b0;
    for (int attempt = 0; attempt < ACCESS_ATTEMPTS && !answered; attempt++) begin
      send_payload(request_payload(sequence_id, OP_WRITE, 8'(data.size()), address, data));
      await_reply(sequence_id, host.reply_timeout_us, reply, answered);
    end
    host.sequence_number++;
    check(answered && is_reply(reply, sequence_id, OP_WRITE, 8'd0, address),
          $sformatf("write of %0d words from %h answered with status 0, reply %p", data.size(), address, reply));
  endtask

  // In the middle of a frame write the second host's MAC, IP and port in one request, or clear the MAC and IP.
  task automatic move_destination();
    bit answered;
    int frame = new_host_frame >= 0 ? new_host_frame : host_clear_frame;
    wait_line(frame, DESTINATION_LINE);
    if (new_host_frame >= 0) begin
      $display("top: second host address written in frame %0d at %0t", frame, $time);
      write_words(REG_HOST_MAC_HI, '{{16'd0, SECOND_HOST_MAC[47:32]}, SECOND_HOST_MAC[31:0], SECOND_HOST_IP,
                                     {16'd0, SECOND_HOST_PORT}}, answered);
    end else begin
      $display("top: host address cleared in frame %0d at %0t", frame, $time);
      write_words(REG_HOST_MAC_HI, '{32'd0, 32'd0, 32'd0}, answered);
    end
    scenario_done = 1'b1;
  endtask

  // Frame N must have latched the first host alone and sent its closing packet after frame N + 1 started,
  // which is the case this run is for. After a clear no later frame sends a packet.
  task automatic check_moved_destination();
    int frame = new_host_frame >= 0 ? new_host_frame : host_clear_frame;
    int choices [$];
    time closed_at = 0;
    destination_choices(frame, choices);
    check(choices.size() == 1 && host.destinations[choices[0]].mac == FIRST_HOST_MAC
          && host.destinations[choices[0]].ip == FIRST_HOST_IP,
          $sformatf("frame %0d latched the first host alone, %s", frame, destination_text(frame)));
    destination_choices(frame + 1, choices);
    if (new_host_frame >= 0)
      check(choices.size() == 1 && host.destinations[choices[0]].mac == SECOND_HOST_MAC,
            $sformatf("frame %0d latched the second host alone, %s", frame + 1, destination_text(frame + 1)));
    foreach (host.packets[i])
      if (host.packets[i].frame == frame && host.packets[i].closing) closed_at = time'(host.packets[i].arrival);
    check(closed_at > frame_started_at[frame + 1],
          $sformatf("the closing packet of frame %0d arrived at %0t, after frame %0d started at %0t", frame, closed_at,
                    frame + 1, frame_started_at[frame + 1]));
    if (closed_at != 0 && first_line_at.exists(frame + 1))
      $display("top: the closing packet of frame %0d arrived %0.3f us after the first line of frame %0d", frame,
               real'(closed_at - first_line_at[frame + 1]) / 1e6, frame + 1);
    if (host_clear_frame >= 0)
      for (int f = host_clear_frame + 1; f < frames; f++)
        check(!host.packets_seen.exists(f),
              $sformatf("frame %0d, started after the host address was cleared, sent %0d packets", f,
                        host.packets_seen.exists(f) ? host.packets_seen[f] : 0));
  endtask

  function automatic string destination_text(input int frame);
    int choices [$];
    string text = "";
    destination_choices(frame, choices);
    foreach (choices[i])
      text = {text, i == 0 ? "" : " or ", $sformatf("%h, %h, port %h", host.destinations[choices[i]].mac,
                                                    host.destinations[choices[i]].ip,
                                                    host.destinations[choices[i]].port)};
    return {"its frame latched ", choices.size() == 0 ? "nothing" : text};
  endfunction

  // Board address change

  localparam logic [15:0] REG_BOARD_IP = 16'h34;
  localparam logic [31:0] FIRST_BOARD_IP = 32'hC0A8_0132, SECOND_BOARD_IP = 32'hC0A8_014D, THIRD_BOARD_IP = 32'hC0A8_014E;

  bit board_ip_change;

  // Move the board from 192.168.1.50 to .77 with a write of BOARD_IP alone, then to .78 with the write sent
  // right behind an ARP request for .77 and a long read. Each reply must come from the address its request
  // went to, and the ARP reply from the address it asked for.
  task automatic change_board_ip();
    logic [31:0] value;
    bytes_t reply;
    bit answered;
    int attempts, arp_before;
    logic [15:0] sequence_id;

    // write BOARD_IP alone
    sequence_id = host.sequence_number;
    $display("top: BOARD_IP written with %h in a request to %h", SECOND_BOARD_IP, host.board_ip);
    access(OP_WRITE, REG_BOARD_IP, SECOND_BOARD_IP, value, answered, attempts);
    check(answered && host.reply_source.exists(sequence_id) && host.reply_source[sequence_id] == FIRST_BOARD_IP,
          $sformatf("the reply to the write of BOARD_IP came from %h, the request went to %h",
                    host.reply_source.exists(sequence_id) ? host.reply_source[sequence_id] : 32'h0, FIRST_BOARD_IP));
    host.board_ip = SECOND_BOARD_IP;
    read_checked(REG_BOARD_IP, value);
    check(value == SECOND_BOARD_IP, $sformatf("BOARD_IP reads %h at the new address", value));

    // send a long read, an ARP request and a write of BOARD_IP back to back
    sequence_id = host.sequence_number;
    arp_before = host.arp_replies;
    $display("top: BOARD_IP written with %h right behind an ARP request for %h", THIRD_BOARD_IP, host.board_ip);
    send_payload(request_payload(sequence_id, OP_READ, 8'd16, REG_ID, '{}));
    host.send_arp_request(SECOND_BOARD_IP);
    send_payload(request_payload(sequence_id + 16'd1, OP_WRITE, 8'd1, REG_BOARD_IP, '{THIRD_BOARD_IP}));
    await_reply(sequence_id, 100, reply, answered);
    check(answered && host.reply_source[sequence_id] == SECOND_BOARD_IP,
          $sformatf("the long read was answered from %h", SECOND_BOARD_IP));
    await_reply(sequence_id + 16'd1, 100, reply, answered);
    check(answered && is_reply(reply, sequence_id + 16'd1, OP_WRITE, 8'd0, REG_BOARD_IP)
          && host.reply_source[sequence_id + 16'd1] == SECOND_BOARD_IP,
          $sformatf("the reply to the second write of BOARD_IP came from %h, the request went to %h",
                    host.reply_source.exists(sequence_id + 16'd1) ? host.reply_source[sequence_id + 16'd1] : 32'h0,
                    SECOND_BOARD_IP));
    #(20us);
    check(host.arp_replies == arp_before + 1 && host.misaddressed_arp_replies == 0,
          $sformatf("the ARP request for %h was answered once for that address (%0d replies, %0d for another)",
                    SECOND_BOARD_IP, host.arp_replies - arp_before, host.misaddressed_arp_replies));
    host.sequence_number = sequence_id + 16'd2;
    host.board_ip = THIRD_BOARD_IP;

    // answer ARP for the new address only
    arp_before = host.arp_replies;
    host.send_arp_request(SECOND_BOARD_IP);
    #(20us);
    check(host.arp_replies == arp_before && host.misaddressed_arp_replies == 0,
          $sformatf("an ARP request for the old address %h got no reply", SECOND_BOARD_IP));
    host.send_arp_request(THIRD_BOARD_IP);
    #(20us);
    check(host.arp_replies == arp_before + 1, $sformatf("an ARP request for %h was answered", THIRD_BOARD_IP));
    read_checked(REG_BOARD_IP, value);
    check(value == THIRD_BOARD_IP, $sformatf("BOARD_IP reads %h at the new address", value));
  endtask

  // Short vertical blanking

  int frame_blanks [$];
  bit overwrite_allowed;
  int tails_across_start = 0;
  int guarded_bursts = 0;

  // read the blanking lines after each frame, the last value standing for the frames after it
  task automatic read_blanking_options();
    string list;
    int value, digits;
    overwrite_allowed = $test$plusargs("overwrite_allowed");
    if (!$value$plusargs("frame_blank=%s", list)) return;
    value = 0;
    digits = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i < list.len() && list[i] inside {["0":"9"]}) begin
        value = 10 * value + (list[i] - "0");
        digits++;
      end else if (digits != 0 && (i == list.len() || list[i] == ",")) begin
        frame_blanks.push_back(value);
        value = 0;
        digits = 0;
      end else $fatal(1, "top: +frame_blank=%s is not a list of line counts", list);
    if (frame_blanks.size() == 0) $fatal(1, "top: +frame_blank=%s gives no line count", list);
    $display("top: vertical blanking of %p lines after the frames", frame_blanks);
  endtask

  // take the pictures of a sequence again from its first frame once a run has sent all of them
  function automatic string frame_file(input int frame);
    int count = 0;
    int handle;
    forever begin
      handle = $fopen($sformatf("%s/frame_%02d.hex", sequence_dir, count), "r");
      if (handle == 0) break;
      $fclose(handle);
      count++;
    end
    if (count == 0) $fatal(1, "top: %s holds no frame", sequence_dir);
    return $sformatf("%s/frame_%02d.hex", sequence_dir, frame % count);
  endfunction

  function automatic int blanking_after(input int frame);
    if (frame_blanks.size() == 0) return video.FRAME_BLANK;
    return frame_blanks[frame < frame_blanks.size() ? frame : frame_blanks.size() - 1];
  endfunction

  function automatic int flagged_overwrites();
    int flagged = 0;
    foreach (host.records[f])
      foreach (host.records[f][i])
        if (host.records[f][i][63:60] == 4'hF && host.records[f][i][FLAG_OVERWRITE]) flagged++;
    return flagged;
  endfunction

  // Each overwrite adds 1 to OVERWRITE_COUNT, and the closing record after it carries the flag.
  task automatic check_overwrite_count(input logic [31:0] value);
    int flagged = flagged_overwrites();
    check(value >= flagged && (value == 0) == (flagged == 0),
          $sformatf("OVERWRITE_COUNT %0d with %0d closing records flagged", value, flagged));
`ifndef NETLIST
    check(value == overwrite_pulses, $sformatf("OVERWRITE_COUNT %0d, %0d store overwrites counted", value,
                                               overwrite_pulses));
`endif
  endtask

`ifndef NETLIST
  // Note the jobs of the frame before that are still open when wr_buf changes, and the read bursts that the
  // row guard answers without data.
  logic wr_buf_before = 1'b0;

  always @(posedge dut.core_clk) begin
    if (frame_blanks.size() != 0 && !dut.shell.core_rst && dut.core.wr_buf != wr_buf_before) begin
      if (dut.core.frame_ctl.queued != 0) begin
        tails_across_start++;
        $display("top: wr_buf changes at %0t with %0d jobs of frame %0d open", $time, dut.core.dispatch.jobs_open,
                 dut.core.act_frame);
      end
    end
    wr_buf_before = dut.core.wr_buf;
    if (frame_blanks.size() != 0 && dut.core.sched.c_valid && !dut.core.sched.c_write && dut.core.sched.c_guard) begin
      if (guarded_bursts < 5)
        $display("top: row guard answers a read of buffer %0d line %0d of picture %0d at %0t without data",
                 dut.core.sched.c_buffer, dut.core.sched.c_y, dut.core.sched.c_picture, $time);
      guarded_bursts++;
    end
  end
`endif

  task automatic check_blanking();
    if (frame_blanks.size() == 0) return;
    $display("top: %0d frame starts met the tail of the frame before, %0d read bursts answered by the row guard",
             tails_across_start, guarded_bursts);
`ifndef NETLIST
    check(tails_across_start != 0, "the tail of a frame still ran when the next frame started");
`endif
  endtask

  // Hooks of the run

  // Run each step in a process of its own and wait for it, so that the main initial block stays small.
  // A large block is split into several functions by the simulator, and the split loses its wait fork's state.
  localparam int BEFORE_VIDEO = 1, CHECKS = 2;
  int step_asked = 0;

  task automatic run_step(input int step);
    step_asked = step;
    wait (step_asked == 0);
  endtask

  task automatic interface_before_video();
    run_step(BEFORE_VIDEO);
  endtask

  task automatic interface_checks();
    run_step(CHECKS);
  endtask

  initial forever begin
    wait (step_asked != 0);
    if (step_asked == BEFORE_VIDEO) begin
      if (stale_run) stale_requests();
      if (board_ip_change) change_board_ip();
      if (address_frame >= 0) check_reset_values();
      else if (new_host_frame >= 0 || host_clear_frame >= 0)
        set_host_address(FIRST_HOST_MAC, FIRST_HOST_IP, FIRST_HOST_PORT);
      else set_host_address();
      if (lose_closing >= 0 || lose_packet >= 0) time_reset_lead();
    end else check_interface();
    step_asked = 0;
  end

  bit scenario_started = 1'b0;

  task automatic start_interface_scenario();
    if (address_frame < 0 && address_after_reset < 0 && lose_closing < 0 && lose_packet < 0 && stall_frame < 0
        && new_host_frame < 0 && host_clear_frame < 0)
      return;
    scenario_done = 1'b0;
    scenario_started = 1'b1;
  endtask

  initial begin
    wait (scenario_started);
    if (address_frame >= 0) open_stream_late();
    else if (address_after_reset >= 0) open_stream_after_reset();
    else if (lose_packet >= 0) lose_packet_in_search();
    else if (stall_frame >= 0) stall_stream();
    else if (new_host_frame >= 0 || host_clear_frame >= 0) move_destination();
    else lose_closing_packet();
  end

  task automatic check_interface();
    int overwritten = 0;
    wait (scenario_done);
    if (error_frame >= 0 && error_picture inside {"mid_job", "full_job"})
      check(lane_beats == 1, $sformatf("%0d lane beats forced to return no data, 1 expected", lane_beats));
    if (error_frame >= 0 && error_picture == "l2" && error_kind == "nodata")
      check(nodata_beats == 1, $sformatf("%0d L2 beats forced to return no data, 1 expected", nodata_beats));
    if (error_frame >= 0 && own_frames.exists(error_frame)) compare_error_frame(error_frame);
    if (address_frame >= 0) check_stream_opening();
    if (address_after_reset >= 0) check_stream_after_reset();
    if (lose_closing >= 0) check_lost_closing();
    if (lose_packet >= 0) check_lost_packet();
    if (packet_checks) check_packets(lose_closing >= 0 || lose_packet >= 0);
    if (bank_stall_frame >= 0) check_bank_stall();
    if (overwrite_frame >= 0) check_store_overwrite();
    if (new_host_frame >= 0 || host_clear_frame >= 0) check_moved_destination();
    check_destinations();
    check_packet_format();
    check_packet_flags();

    check_blanking();

    // check that no closing record shows a store overwrite, unless the run lets the store be overwritten
    overwritten = flagged_overwrites();
    if (overwrite_allowed)
      $display("top: %0d closing records with the store overwrite flag", overwritten);
    else
      check(overwritten == planted_overwrites(),
            $sformatf("%0d closing records with the store overwrite flag, %0d expected", overwritten,
                      planted_overwrites()));
  endtask

  // Run

  initial begin
    logic [31:0] value;
    string file;
    int last_number, broken_frames, bad_frames_allowed;
    bit loss_flagged;

    if (!$value$plusargs("seq=%s", sequence_dir)) $fatal(1, "top: +seq=<dir> is required");
    cases_dir = {sequence_dir, "/../.."};
    if (!$value$plusargs("frames=%d", frames)) frames = 4;
    if (!$value$plusargs("cut_frame=%d", cut_frame)) cut_frame = -1;
    if (!$value$plusargs("cut_line=%d", cut_line)) cut_line = 50;
    if (!$value$plusargs("reset_domain=%d", reset_domain)) reset_domain = -1;
    if (!$value$plusargs("reset_frame=%d", reset_frame)) reset_frame = 2;
    if (!$value$plusargs("reset_at_us=%d", reset_at_us)) reset_at_us = 200;
    if (!$value$plusargs("corrupt_frame=%d", corrupt_frame)) corrupt_frame = -1;
    if (!$value$plusargs("corrupt_x=%d", corrupt_x)) corrupt_x = 0;
    if (!$value$plusargs("corrupt_y=%d", corrupt_y)) corrupt_y = 0;
    if (!$value$plusargs("corrupt_bit=%d", corrupt_bit)) corrupt_bit = 7;
    access_at_cut = $test$plusargs("access_at_cut");
    read_interface_options();
    if (reset_domain > CORE || (reset_domain >= 0 && (reset_frame < 0 || reset_frame >= frames)))
      $fatal(1, "top: reset of domain %0d in frame %0d is outside the run", reset_domain, reset_frame);
    watched_domain = reset_domain;

    if ($value$plusargs("expected=%s", file)) file = case_file(file);
    else file = {sequence_dir, $sformatf("/expected_%s.hex", VARIANT == 8'h0B ? "B" : "A")};
    load_records(file, expected);
    if (reset_domain == CORE) begin
      if (!$value$plusargs("expected_after=%s", file)) $fatal(1, "top: a core reset needs +expected_after=<file>");
      load_records(case_file(file), expected_after);
    end
    if (corrupt_frame >= 0) begin
      if (!$value$plusargs("affected=%s", file)) $fatal(1, "top: a parity error needs +affected=<file>");
      load_affected(case_file(file));
    end

    // reset and wait for the PLLs and the reset sequence
    #(1us);
    rst_n = 1'b1;
    #(50us);

    // host interface before any video
    host.send_arp_request();
    #(20us);
    check(host.arp_replies == 1, "ARP request answered once");
    host.read_register(REG_ID, value);
    check(value == id_value(), $sformatf("ID register reads %h", value));
    host.write_register(REG_SCRATCH, 32'hA5C3_0F96);
    host.read_register(REG_SCRATCH, value);
    check(value == 32'hA5C3_0F96, $sformatf("scratch register reads back %h", value));
    restarted_host();
    interface_before_video();
    if (reset_domain == ETX) time_transmit_reset();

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
    start_interface_scenario();
    for (int f = 0; f < frames; f++) begin
      video.load(frame_file(f));
      if (f == cut_frame) begin
        video.cut_line = cut_line;
        video.cut_lock = $test$plusargs("cut_lock");
        if (access_at_cut) begin
          access_thread_done = 1'b0;
          fork
            access_across_lock_loss();
          join_none
        end
      end
      if (f == reset_frame && reset_domain >= 0) begin
        reset_thread_done = 1'b0;
        fork
          reset_alone(f);
        join_none
      end
      if (f == first_cycle) begin
        first_cycle_done = 1'b0;
        fork
          first_cycle_resets();
        join_none
      end
      if (f == corrupt_frame) plant_parity_error(f);
      if (f == error_frame) plant_error(f);

      // set aside the records from before a core reset
      if (reset_domain == CORE && f == reset_frame + 1) begin
        wait (reset_thread_done);
        received_before = host.records;
        host.records.delete();
      end
      $display("top: frame %0d starts at %0t", f, $time);
      start_frame(f);
      video.frame();
    end

    // wait for the last closing record sent, at most 2 ms
    fork
      video.blank_lines(1000);
    join_none
    last_number = reset_domain == CORE ? frames - reset_frame - 2 : frames - 1;
    for (int t = 0; t < 2000 && !closed(host_clear_frame >= 0 ? host_clear_frame : last_number); t++) #(1us);
    wait (reset_thread_done && access_thread_done && first_cycle_done);

    // counters since the last core reset
    broken_frames = 0;
    loss_flagged = 1'b0;
    for (int f = reset_domain == CORE ? reset_frame + 1 : 0; f < frames; f++) begin
      automatic int number = reset_domain == CORE ? f - reset_frame - 1 : f;
      automatic words_t want = reset_domain == CORE ? expected_after[number] : expected[number];
      automatic words_t got = host.records.exists(number) ? host.records[number] : '{};
      broken_frames += want[$][FLAG_BROKEN];
      if (got.size() != 0 && got[$][63:60] == 4'hF) loss_flagged |= got[$][FLAG_LOSS];
    end
    host.read_register(REG_FRAME_COUNT, value);
    check(value == last_number + 1, $sformatf("frame counter %0d, %0d frames sent", value, last_number + 1));
    host.read_register(REG_BROKEN_COUNT, value);
    check(value == broken_frames, $sformatf("broken-frame counter %0d, %0d expected", value, broken_frames));
    host.read_register(REG_PARITY_COUNT, value);
    if (parity_count >= 0) check(value == parity_count, $sformatf("parity counter %0d, %0d expected", value, parity_count));
    else check(corrupt_frame >= 0 ? value != 0 : value == 0, $sformatf("parity counter %0d", value));
    host.read_register(REG_LOSS_COUNT, value);
    loss_count = value;
    check((value != 0) == loss_flagged,
          $sformatf("loss counter %0d, loss flag %s", value, loss_flagged ? "set" : "clear"));

    // store slots must never be rewritten under a block still being searched
    host.read_register(REG_OVERWRITE_COUNT, value);
    $display("top: store overwrite count register reads %0d", value);
    if (overwrite_allowed) check_overwrite_count(value);
    else
      check(value == planted_overwrites(),
            $sformatf("block-row store overwrote %0d blocks before their jobs ended, %0d planted", value,
                      planted_overwrites()));

    // a cut Ethernet frame fails its FCS at the host
    bad_frames_allowed = (reset_domain == ETX || reset_domain == CORE || lose_closing >= 0 || lose_packet >= 0)
                         + (first_cycle >= 0);
    $display("top: %0d bad Ethernet frames, %0d other", host.bad_frames, host.other_frames);
    check(host.bad_frames <= bad_frames_allowed,
          $sformatf("%0d Ethernet frames with a bad FCS, %0d allowed", host.bad_frames, bad_frames_allowed));
    check(host.other_frames == 0, $sformatf("%0d frames from the board that are neither ARP, reply nor vector packet",
                                            host.other_frames));
    $display("top: %0d gaps between frames from the board, the least %0d bytes (%0d times)", host.gaps,
             host.min_gap, host.min_gap_count);
    check(host.short_gaps == 0, $sformatf("%0d gaps between frames from the board shorter than %0d bytes",
                                          host.short_gaps, host.GAP_BYTES));

    if (expected.size() < (reset_domain == CORE ? reset_frame + 1 : frames))
      check(1'b0, $sformatf("%0d expected frames for %0d frames sent", expected.size(), frames));
    interface_checks();
    for (int f = 0; f < frames; f++) if (!own_frames.exists(f)) compare_frame(f);
    if (stall_frame >= 0) check_stall_loss();
    $display("top: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "top: failed");
    $finish;
  end

`ifdef TRACE
  // dump the DUT from a given time, for a build with --trace-fst
  initial begin
    string file;
    int from_us;
    if ($value$plusargs("fst=%s", file)) begin
      if (!$value$plusargs("fst_from_us=%d", from_us)) from_us = 0;
      #(from_us * 1us);
      $dumpfile(file);
      $dumpvars(0, tb_top);
      $display("top: dumping to %s from %0t", file, $time);
    end
  end
`endif

  // time-out
  initial begin
    #(100ms);
    $fatal(1, "top: time-out");
  end

endmodule
