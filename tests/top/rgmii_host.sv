// Ethernet host on the far side of the RGMII PHY

`timescale 1ps/1ps

module rgmii_host #(
  parameter int PERIOD = 8001,
  parameter int RX_CLOCK_DELAY = 2000,
  parameter int TX_SAMPLE_DELAY = 2000
) (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl
);

  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_10;
  localparam logic [47:0] BOARD_MAC = 48'h02_00_00_4D_45_01;
  localparam logic [31:0] HOST_IP   = 32'hC0A8010A;
  localparam logic [31:0] BOARD_IP  = 32'hC0A80132;
  localparam logic [15:0] HOST_PORT = 16'hC002;
  localparam logic [15:0] REG_PORT  = 16'hC000;
  // least gap between frames in bytes, both ways (interface, section Ethernet)
  localparam int          GAP_BYTES = 12;

  typedef byte unsigned bytes_t[$];

  logic clock = 1'b0;

  // received traffic
  logic [63:0] records [int][$];
  int          packets_seen [int];
  logic [7:0]  packet_flags [int];
  bytes_t      replies [int];
  int          arp_replies = 0;
  int          bad_frames = 0;
  int          other_frames = 0;
  logic [15:0] sequence_number = 16'd1;
  int          reply_timeout_us = 200;

  // the board address that requests go to, and where each request and ARP request went
  logic [31:0] board_ip = BOARD_IP;
  logic [31:0] request_target [logic [15:0]];
  logic [31:0] reply_source [logic [15:0]];
  logic [31:0] arp_target = BOARD_IP;
  int          misaddressed_replies = 0;
  int          misaddressed_arp_replies = 0;

  // Every value that the destination registers took through this host's writes, with the time the
  // request was first sent and the time its reply came
  typedef struct {
    time         sent;
    time         answered;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  } destination_t;

  destination_t destinations [$] = '{'{0, 0, 48'd0, 32'd0, HOST_PORT}};
  bytes_t       writes_waiting [logic [15:0]];
  time          writes_sent [logic [15:0]];

  // vector packets in arrival order, and replies the host is to lose
  typedef struct {
    logic [31:0] frame;
    logic [7:0]  version;
    logic [7:0]  variant;
    logic [15:0] index;
    logic [15:0] count;
    logic [15:0] number;
    logic        closing;
    logic [3:0]  flags;
    logic [3:0]  closing_flags;
    logic        whole_blocks;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    logic [31:0] source_ip;
    logic [63:0] arrival;
  } packet_t;
  packet_t     packets [$];
  bit          lose_reply [logic [15:0]];
  int          lost_replies = 0;

  initial begin
    rxd = 4'h0;
    rx_ctl = 1'b0;
    forever #(PERIOD / 2) clock = !clock;
  end

  // PHY receive side: data change on the host clock, the clock arrives delayed
  always @(clock) rxc <= #(RX_CLOCK_DELAY) clock;

  function automatic logic [31:0] crc32(input bytes_t frame);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (frame[i]) begin
      crc ^= 32'(frame[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] checksum(input bytes_t header);
    logic [31:0] sum = 0;
    for (int i = 0; i + 1 < header.size(); i += 2) sum += {header[i], header[i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // send one frame to the board: preamble, SFD, frame, FCS
  task automatic send(input bytes_t frame);
    bytes_t wire_bytes;
    logic [31:0] fcs;
    if (frame.size() >= 50 && {frame[12], frame[13]} == 16'h0800 && {frame[36], frame[37]} == REG_PORT) begin
      logic [15:0] sequence_id = {frame[44], frame[45]};
      request_target[sequence_id] = {frame[30], frame[31], frame[32], frame[33]};
      if (frame[46] == 8'h02) begin
        if (!writes_waiting.exists(sequence_id)) writes_sent[sequence_id] = $time;
        writes_waiting[sequence_id] = frame[42:$];
      end
    end
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    repeat (7) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
    foreach (wire_bytes[i]) begin
      @(posedge clock);
      rxd <= wire_bytes[i][3:0];
      rx_ctl <= 1'b1;
      @(negedge clock);
      rxd <= wire_bytes[i][7:4];
    end
    @(posedge clock);
    rxd <= 4'h0;
    rx_ctl <= 1'b0;
    repeat (GAP_BYTES) @(posedge clock);
  endtask

  function automatic bytes_t udp_frame(input logic [15:0] source_port, input logic [15:0] destination_port,
                                       input bytes_t payload);
    bytes_t frame, ip;
    int length = 28 + payload.size();
    for (int i = 5; i >= 0; i--) frame.push_back(BOARD_MAC[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(HOST_MAC[8*i +: 8]);
    frame.push_back(8'h08); frame.push_back(8'h00);
    ip = '{8'h45, 8'h00, 8'(length >> 8), 8'(length), 8'h12, 8'h34, 8'h40, 8'h00, 8'd64, 8'd17, 8'h00, 8'h00};
    for (int i = 3; i >= 0; i--) ip.push_back(HOST_IP[8*i +: 8]);
    for (int i = 3; i >= 0; i--) ip.push_back(board_ip[8*i +: 8]);
    {ip[10], ip[11]} = checksum(ip);
    foreach (ip[i]) frame.push_back(ip[i]);
    frame.push_back(source_port[15:8]); frame.push_back(source_port[7:0]);
    frame.push_back(destination_port[15:8]); frame.push_back(destination_port[7:0]);
    frame.push_back(8'((length - 20) >> 8)); frame.push_back(8'(length - 20));
    frame.push_back(8'h00); frame.push_back(8'h00);
    foreach (payload[i]) frame.push_back(payload[i]);
    return frame;
  endfunction

  task automatic send_arp_request(input logic [31:0] target = board_ip);
    bytes_t frame;
    arp_target = target;
    for (int i = 0; i < 6; i++) frame.push_back(8'hFF);
    for (int i = 5; i >= 0; i--) frame.push_back(HOST_MAC[8*i +: 8]);
    frame.push_back(8'h08); frame.push_back(8'h06);
    frame = {frame, 8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01};
    for (int i = 5; i >= 0; i--) frame.push_back(HOST_MAC[8*i +: 8]);
    for (int i = 3; i >= 0; i--) frame.push_back(HOST_IP[8*i +: 8]);
    for (int i = 0; i < 6; i++) frame.push_back(8'h00);
    for (int i = 3; i >= 0; i--) frame.push_back(target[8*i +: 8]);
    send(frame);
  endtask

  // register request with its own sequence number; one reply expected
  task automatic request(input logic [7:0] op, input logic [15:0] sequence_id, input logic [15:0] address,
                         input logic [31:0] value, output bytes_t reply, output bit answered);
    bytes_t payload = '{8'h52, 8'h42, sequence_id[15:8], sequence_id[7:0], op, 8'd1, address[15:8], address[7:0]};
    if (op == 8'h02) for (int i = 3; i >= 0; i--) payload.push_back(value[8*i +: 8]);
    replies.delete(sequence_id);
    send(udp_frame(HOST_PORT, REG_PORT, payload));
    answered = 1'b0;
    for (int t = 0; t < reply_timeout_us && !answered; t++) begin
      #1us;
      if (replies.exists(sequence_id)) begin
        reply = replies[sequence_id];
        answered = 1'b1;
      end
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    bytes_t reply;
    bit answered;
    for (int attempt = 0; attempt < 5; attempt++) begin
      request(8'h02, sequence_number, address, value, reply, answered);
      if (answered) break;
    end
    if (!answered) $fatal(1, "host: no reply to a write of %h", address);
    if (reply[5] != 0) $fatal(1, "host: write of %h answered with status %0d", address, reply[5]);
    sequence_number++;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bytes_t reply;
    bit answered;
    for (int attempt = 0; attempt < 5; attempt++) begin
      request(8'h01, sequence_number, address, 0, reply, answered);
      if (answered) break;
    end
    if (!answered) $fatal(1, "host: no reply to a read of %h", address);
    if (reply[5] != 0) $fatal(1, "host: read of %h answered with status %0d", address, reply[5]);
    value = {reply[8], reply[9], reply[10], reply[11]};
    sequence_number++;
  endtask

  // receive: sample the DDR data a fixed delay after each edge of the forwarded clock
  bytes_t incoming;
  bit     in_frame = 1'b0;
  logic [3:0] low_nibble;

  // Gap between frames from the board: the byte times with TX_CTL low on the rising edge from the end of
  // one frame to the start of the next.
  int gap = -1;
  int gaps = 0;
  int min_gap = -1;
  int min_gap_count = 0;
  int short_gaps = 0;

  task automatic note_gap(input int bytes);
    gaps++;
    if (min_gap < 0 || bytes < min_gap) begin
      min_gap = bytes;
      min_gap_count = 0;
    end
    if (bytes == min_gap) min_gap_count++;
    if (bytes < GAP_BYTES) begin
      short_gaps++;
      $display("host: gap of %0d bytes before the frame at %0t, %0d is the least", bytes, $time, GAP_BYTES);
    end
  endtask

  always @(posedge txc) begin
    #(TX_SAMPLE_DELAY);
    low_nibble = txd;
    if (tx_ctl) begin
      if (!in_frame && gap >= 0) note_gap(gap);
      in_frame = 1'b1;
    end else if (in_frame) begin
      in_frame = 1'b0;
      gap = 1;
      take(incoming);
      incoming.delete();
    end else if (gap >= 0) gap++;
  end

  always @(negedge txc) begin
    #(TX_SAMPLE_DELAY);
    if (in_frame) incoming.push_back({txd, low_nibble});
  end

  task automatic take(input bytes_t wire_bytes);
    bytes_t frame;
    int start = 0;
    int last;
    logic [31:0] fcs;
    while (start < wire_bytes.size() && wire_bytes[start] == 8'h55) start++;
    if (start >= wire_bytes.size() || wire_bytes[start] != 8'hD5 || wire_bytes.size() - start < 65) begin
      bad_frames++;
      $display("host: malformed frame of %0d bytes", wire_bytes.size());
      return;
    end
    for (int i = start + 1; i < wire_bytes.size() - 4; i++) frame.push_back(wire_bytes[i]);
    last = wire_bytes.size() - 1;
    fcs = {wire_bytes[last], wire_bytes[last - 1], wire_bytes[last - 2], wire_bytes[last - 3]};
    if (crc32(frame) != fcs) begin
      bad_frames++;
      $display("host: frame with a bad FCS");
      return;
    end
    parse(frame);
  endtask

  task automatic parse(input bytes_t frame);
    logic [15:0] ethertype = {frame[12], frame[13]};
    if (ethertype == 16'h0806) begin
      if ({frame[20], frame[21]} != 16'h0002) other_frames++;
      else if ({frame[28], frame[29], frame[30], frame[31]} == arp_target) arp_replies++;
      else begin
        misaddressed_arp_replies++;
        $display("host: ARP reply for %h, the request asked for %h", {frame[28], frame[29], frame[30], frame[31]},
                 arp_target);
      end
      return;
    end
    if (ethertype != 16'h0800 || frame[23] != 8'd17) begin
      other_frames++;
      return;
    end
    begin
      bytes_t payload;
      logic [15:0] source_port = {frame[34], frame[35]};
      int udp_length = {frame[38], frame[39]};
      for (int i = 42; i < 34 + udp_length; i++) payload.push_back(frame[i]);
      if (source_port == REG_PORT) begin
        logic [15:0] sequence_id = {payload[2], payload[3]};
        logic [31:0] source = {frame[26], frame[27], frame[28], frame[29]};
        reply_source[sequence_id] = source;
        if (request_target.exists(sequence_id) && source != request_target[sequence_id]) begin
          misaddressed_replies++;
          $display("host: reply to request %0d from %h, the request was sent to %h", sequence_id, source,
                   request_target[sequence_id]);
        end
        if (writes_waiting.exists(sequence_id) && payload.size() >= 6 && payload[4] == 8'h82 && payload[5] == 8'd0)
          note_destination(writes_waiting[sequence_id], writes_sent[sequence_id]);
        writes_waiting.delete(sequence_id);
        if (lose_reply.exists({payload[2], payload[3]})) begin
          lose_reply.delete({payload[2], payload[3]});
          lost_replies++;
        end else replies[{payload[2], payload[3]}] = payload;
      end else if ({payload[0], payload[1]} == 16'h4D56) begin
        int number = {payload[4], payload[5], payload[6], payload[7]};
        int count = {payload[12], payload[13]};
        note_packet(frame, payload);
        packets_seen[number] = packets_seen.exists(number) ? packets_seen[number] + 1 : 1;
        packet_flags[number] = payload[8];
        for (int r = 0; r < count; r++) begin
          logic [63:0] record;
          for (int i = 0; i < 8; i++) record = {record[55:0], payload[16 + 8*r + i]};
          records[number].push_back(record);
        end
      end else begin
        other_frames++;
      end
    end
  endtask

  // apply an executed write to the destination registers (HOST_MAC_HI at 0x24 to HOST_PORT at 0x30)
  task automatic note_destination(input bytes_t request, input time sent);
    destination_t value = destinations[$];
    bit changed = 1'b0;
    for (int w = 0; w < request[5] && 12 + 4 * w <= request.size(); w++) begin
      logic [15:0] address = {request[6], request[7]} + 16'(4 * w);
      logic [31:0] word = {request[8 + 4*w], request[9 + 4*w], request[10 + 4*w], request[11 + 4*w]};
      changed |= address inside {16'h24, 16'h28, 16'h2C, 16'h30};
      case (address)
        16'h24: value.mac[47:32] = word[15:0];
        16'h28: value.mac[31:0] = word;
        16'h2C: value.ip = word;
        16'h30: value.port = word[15:0];
        default: ;
      endcase
    end
    value.sent = sent;
    value.answered = $time;
    if (changed) destinations.push_back(value);
  endtask

  // Keep the header and destination of a vector packet, and whether it holds whole blocks. A block is a
  // 16x16 vector record, in variant B its four quadrant records, then its activity record; an activity
  // record outside a block is a block of its own.
  task automatic note_packet(input bytes_t frame, input bytes_t payload);
    packet_t packet;
    logic [63:0] record;
    logic [15:0] block;
    int limit = payload[3] == 8'h0B ? 174 : 178;
    int quadrants = payload[3] == 8'h0B ? 4 : 0;
    int quadrant = 0;
    bit open = 1'b0;
    packet.frame = {payload[4], payload[5], payload[6], payload[7]};
    packet.version = payload[2];
    packet.variant = payload[3];
    packet.index = {payload[10], payload[11]};
    packet.count = {payload[12], payload[13]};
    packet.number = {payload[14], payload[15]};
    packet.mac = {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]};
    packet.ip = {frame[30], frame[31], frame[32], frame[33]};
    packet.port = {frame[36], frame[37]};
    packet.source_ip = {frame[26], frame[27], frame[28], frame[29]};
    packet.arrival = $time;
    packet.closing = 1'b0;
    packet.flags = payload[8][3:0];
    packet.closing_flags = 4'h0;
    packet.whole_blocks = packet.count >= 1 && packet.count <= limit && payload.size() == 16 + 8 * packet.count;
    for (int r = 0; r < packet.count && 16 + 8 * r + 7 < payload.size(); r++) begin
      for (int i = 0; i < 8; i++) record = {record[55:0], payload[16 + 8*r + i]};
      case (record[63:60])
        4'hF: begin
          packet.closing = 1'b1;
          packet.closing_flags = record[59:56];
          if (r != packet.count - 1 || open) packet.whole_blocks = 1'b0;
        end
        4'h1:
          if (!record[57]) begin
            if (open) packet.whole_blocks = 1'b0;
            open = 1'b1;
            quadrant = 0;
            block = {record[59:58], record[54:41]};
          end else begin
            if (!open || quadrant >= quadrants || record[56:55] != quadrant[1:0]
                || {record[59:58], record[54:41]} != block)
              packet.whole_blocks = 1'b0;
            quadrant++;
          end
        4'h2:
          if (open) begin
            if (quadrant != quadrants || {record[59:58], record[54:41]} != block) packet.whole_blocks = 1'b0;
            open = 1'b0;
          end
        default: packet.whole_blocks = 1'b0;
      endcase
    end
    if (open) packet.whole_blocks = 1'b0;
    packets.push_back(packet);
  endtask

endmodule
