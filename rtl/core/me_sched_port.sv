// Scheduler bank port

module me_sched_port (
  input  logic        clk,
  input  logic        rst,

  // reservations made by the arbiter one cycle after the grant
  input  logic        grant_read,
  input  logic        grant_write,
  input  logic        trim_read,
  input  logic [3:0]  trim_beats,
  output logic        read_ok,
  output logic        write_ok,

  // bursts from the address pipeline
  input  logic        issue_valid,
  input  logic        issue_local,
  input  logic [44:0] issue_bits,

  // write data from the write bus
  input  logic        data_push,
  input  logic [63:0] data_in,
  output logic        data_ok,

  // returns towards the requesters
  output logic        return_valid,
  output logic [82:0] return_bits,
  input  logic        return_pop,

  // SRAM controller core port, through the register stages
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [19:0] cmd_addr,
  output logic [4:0]  cmd_len,
  output logic [15:0] cmd_tag,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [63:0] wr_data,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic [15:0] rd_tag,
  input  logic [3:0]  rd_beat,
  input  logic        rd_last,
  input  logic        rd_perr,
  input  logic        rd_abort,
  input  logic        ready,
  input  logic [2:0]  epoch,
  output logic        flushing
);

  localparam int CMD_LOG2    = 3;
  localparam int LOCAL_LOG2  = 2;
  localparam int RETURN_LOG2 = 5;
  localparam int RETURN_CAP  = 2 ** RETURN_LOG2;

  // keep these records identical in me_sched
  typedef struct packed {
    logic [2:0]  epoch;
    logic        write;
    logic [19:0] addr;
    logic [4:0]  len;
    logic [3:0]  requester;
    logic [4:0]  row;
    logic [2:0]  burst;
    logic [3:0]  beats;
  } issue_t;

  typedef struct packed {
    logic [3:0] requester;
    logic [4:0] row;
    logic [2:0] burst;
    logic [3:0] beats;
  } pending_t;

  typedef struct packed {
    logic [3:0]  requester;
    logic [4:0]  row;
    logic [5:0]  beat;
    logic [1:0]  err;
    logic        last;
    logic        blank;
    logic [63:0] data;
  } return_t;

  issue_t  issue;
  return_t return_head;

  assign issue       = issue_bits;
  assign return_bits = return_head;

  logic [2:0]           epoch_seen, bank_epoch;
  logic                 ready_seen, old_head, drain_read, drain_write;
  logic [2:0]           flush_age;
  logic                 cmd_head_valid, cmd_pop, discarding;
  issue_t               cmd_head;
  logic [CMD_LOG2:0]    cmd_count, cmd_reserved;
  logic [3:0]           owed;
  logic                 data_head_valid, data_pop;
  logic [63:0]          data_head;
  logic [4:0]           data_count;
  logic                 pending_valid, pending_pop;
  pending_t             pending_head, sent_burst, local_burst;
  logic [5:0]           pending_count, reads_issued, reads_done;
  logic [3:0]           pending_beat, local_beat;
  logic                 local_valid, local_pop, local_turn;
  logic [21:0]          local_head;
  logic [LOCAL_LOG2:0]  local_count, local_reserved;
  logic                 returned_valid, returned_last, returned_perr, returned_abort;
  logic [63:0]          returned_data;
  logic [15:0]          returned_tag;
  logic [3:0]           returned_beat;
  logic                 accept, flush_turn, return_push;
  return_t              return_entry;
  logic [RETURN_LOG2:0] return_count, beats_reserved;

  // register epoch and ready
  logic [2:0] bank_epoch_next;

  // An SRAM reset shows up as a new epoch, and every burst still out in the old one is answered
  // here. The flag is registered from the next epoch, so it equals the compare of the registers.
  // The flush lasts at least eight cycles, so bursts of the old epoch still in the address
  // pipeline reach the command queue and are drained with the others.
  assign bank_epoch_next = flushing && !pending_valid && !old_head && flush_age == 3'd7
                           ? epoch_seen : bank_epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_seen <= '0;
      bank_epoch <= '0;
      ready_seen <= 1'b0;
      flushing   <= 1'b0;
      flush_age  <= '0;
    end else begin
      epoch_seen <= epoch;
      ready_seen <= ready;
      bank_epoch <= bank_epoch_next;
      flushing   <= epoch != bank_epoch_next;
      flush_age  <= !flushing ? 3'd0 : flush_age == 3'd7 ? flush_age : flush_age + 3'd1;
    end
  end

  // queue commands

  me_sched_fifo #(.WIDTH($bits(issue_t)), .DEPTH_LOG2(CMD_LOG2)) cmd_fifo (
    .clk, .rst,
    .push(issue_valid && !issue_local), .push_data(issue),
    .pop(cmd_pop), .head_valid(cmd_head_valid), .head_data(cmd_head), .count(cmd_count)
  );

  // A command waits until the previous write has sent all its data beats. During a flush the
  // commands of the old epoch are taken out unsent: reads join the bursts being answered, and
  // writes are dropped with their data.
  assign cmd_valid   = cmd_head_valid && !flushing && owed == '0;
  assign old_head    = cmd_head_valid && cmd_head.epoch != epoch_seen;
  assign drain_read  = flushing && old_head && !cmd_head.write;
  assign drain_write = flushing && old_head && cmd_head.write && owed == '0;
  assign cmd_pop     = cmd_valid && cmd_ready || drain_read || drain_write;
  assign cmd_write = cmd_head.write;
  assign cmd_addr  = cmd_head.addr;
  assign cmd_len   = cmd_head.len;
  assign cmd_tag   = {bank_epoch[1:0], cmd_head.requester, cmd_head.row, 2'b00, cmd_head.burst};

  // queue write data

  me_sched_fifo #(.WIDTH(64), .DEPTH_LOG2(4)) data_fifo (
    .clk, .rst,
    .push(data_push), .push_data(data_in),
    .pop(data_pop), .head_valid(data_head_valid), .head_data(data_head), .count(data_count)
  );

  // The write bus reaches the port through a register, and me_sched registers this flag once
  // more beside its bus logic. Two beats can therefore still arrive after the count and the
  // beat in the register reach 14, so the flag falls there and not at 15.
  always_ff @(posedge clk) begin
    if (rst) data_ok <= 1'b1;
    else data_ok <= data_count + 5'(data_push) < 5'd14;
  end

  assign wr_valid = data_head_valid && owed != '0 && !discarding;
  assign wr_data  = data_head;
  assign data_pop = data_head_valid && owed != '0 && (discarding || wr_ready);

  // Data of a write cut by an SRAM reset is thrown away, so it cannot join a later command.
  always_ff @(posedge clk) begin
    if (rst) begin
      owed       <= '0;
      discarding <= 1'b0;
    end else begin
      if (cmd_pop && cmd_head.write) begin
        owed       <= cmd_head.beats;
        discarding <= drain_write;
      end else if (data_pop) begin
        owed <= owed - 4'd1;
      end
      if (flushing && owed != '0) discarding <= 1'b1;
    end
  end

  // track bursts awaiting data
  assign sent_burst = '{requester: cmd_head.requester, row: cmd_head.row, burst: cmd_head.burst,
                        beats: cmd_head.beats};


  me_sched_fifo #(.WIDTH($bits(pending_t)), .DEPTH_LOG2(5)) pending_fifo (
    .clk, .rst,
    .push(cmd_pop && !cmd_head.write), .push_data(sent_burst),
    .pop(pending_pop), .head_valid(pending_valid), .head_data(pending_head), .count(pending_count)
  );

  // queue bursts stopped by the row guard

  me_sched_fifo #(.WIDTH(22), .DEPTH_LOG2(LOCAL_LOG2)) local_fifo (
    .clk, .rst,
    .push(issue_valid && issue_local),
    .push_data({reads_issued, issue.requester, issue.row, issue.burst, issue.beats}),
    .pop(local_pop), .head_valid(local_valid), .head_data(local_head), .count(local_count)
  );

  assign local_burst = local_head[15:0];

  // register read returns

  always_ff @(posedge clk) begin
    if (rst) returned_valid <= 1'b0;
    else returned_valid <= rd_valid;
    returned_data  <= rd_data;
    returned_tag   <= rd_tag;
    returned_beat  <= rd_beat;
    returned_last  <= rd_last;
    returned_perr  <= rd_perr;
    returned_abort <= rd_abort;
  end

  // Returns of an older epoch are dropped, because their bursts were already answered.
  assign accept      = returned_valid && !flushing && returned_tag[15:14] == bank_epoch[1:0];
  assign flush_turn  = flushing && pending_valid;
  // Guard answers wait for the reads issued before them. At most 32 reads are out, so the
  // wrapped difference shows whether the completed count has reached the entry.
  assign local_turn  = !accept && !flush_turn && local_valid && 6'(reads_done - local_head[21:16]) < 6'd32;
  assign pending_pop = accept && returned_last
                       || flush_turn && pending_beat == pending_head.beats - 4'd1;
  assign local_pop   = local_turn && local_beat == local_burst.beats - 4'd1;

  // Answers without data carry whatever the return register holds and are marked blank. The
  // crossbar in me_sched sends zeros for them, which saves a gate on every data bit here.
  always_comb begin
    return_push  = accept || flush_turn || local_turn;
    return_entry = '{requester: returned_tag[13:10], row: returned_tag[9:5],
                     beat: {returned_tag[2:0], returned_beat[2:0]},
                     err: {returned_abort, returned_perr}, last: returned_last,
                     blank: 1'b0, data: returned_data};
    if (flush_turn) begin
      return_entry = '{requester: pending_head.requester, row: pending_head.row,
                       beat: {pending_head.burst, pending_beat[2:0]}, err: 2'b10,
                       last: pending_pop, blank: 1'b1, data: returned_data};
    end else if (local_turn) begin
      return_entry = '{requester: local_burst.requester, row: local_burst.row,
                       beat: {local_burst.burst, local_beat[2:0]}, err: 2'b10,
                       last: local_pop, blank: 1'b1, data: returned_data};
    end
  end

  me_sched_fifo #(.WIDTH($bits(return_t)), .DEPTH_LOG2(RETURN_LOG2)) return_fifo (
    .clk, .rst,
    .push(return_push), .push_data(return_entry),
    .pop(return_pop), .head_valid(return_valid), .head_data(return_head), .count(return_count)
  );

`ifndef SYNTHESIS
  // check queue bounds and return tags
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (return_count <= (RETURN_LOG2+1)'(RETURN_CAP)) else $error("return queue overflow");
      assert (pending_count <= 6'd32) else $error("pending queue overflow");
      assert (cmd_count <= (CMD_LOG2+1)'(2 ** CMD_LOG2)) else $error("command queue overflow");
      assert (local_count <= (LOCAL_LOG2+1)'(2 ** LOCAL_LOG2)) else $error("guard queue overflow");
      assert (!accept || returned_tag[4:3] == 2'b00 && !returned_beat[3]) else $error("bad return tag");
    end
  end
`endif

  // count beats and completed reads
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_beat <= '0;
      local_beat   <= '0;
      reads_issued <= '0;
      reads_done   <= '0;
    end else begin
      if (pending_pop) pending_beat <= '0;
      else if (accept || flush_turn) pending_beat <= pending_beat + 4'd1;
      if (local_pop) local_beat <= '0;
      else if (local_turn) local_beat <= local_beat + 4'd1;
      if (issue_valid && !issue_local && !issue.write) reads_issued <= reads_issued + 6'd1;
      if (pending_pop) reads_done <= reads_done + 6'd1;
    end
  end

  // A read reserves a command slot, a guard slot and eight return beats when it is granted, and
  // gives back the beats it does not need a cycle later.
  logic [CMD_LOG2:0]    cmd_base;
  logic [LOCAL_LOG2:0]  local_base;
  logic [RETURN_LOG2:0] beats_base;
  logic                 return_taken, local_taken, cmd_taken;
  logic                 open_none, open_write, open_read;

  always_comb begin
    cmd_base   = cmd_reserved - (CMD_LOG2+1)'(issue_valid && issue_local) - (CMD_LOG2+1)'(cmd_taken);
    local_base = local_reserved - (LOCAL_LOG2+1)'(issue_valid && !issue_local && !issue.write)
               - (LOCAL_LOG2+1)'(local_taken);
    beats_base = beats_reserved - (trim_read ? (RETURN_LOG2+1)'(trim_beats) : '0)
               - (RETURN_LOG2+1)'(return_taken);
  end

  // The flags are registered from the next counts, so they miss only the grant now on its way.
  // They are worked out for every kind of grant first, so the grant itself only selects.
  // Slots and beats taken out free their credit a cycle late, which is safe and keeps the
  // crossbar and the bank handshake off this path.
  assign open_none  = cmd_base < (CMD_LOG2+1)'(2 ** CMD_LOG2 - 1);
  assign open_write = cmd_base < (CMD_LOG2+1)'(2 ** CMD_LOG2 - 2);
  assign open_read  = open_write && local_base < (LOCAL_LOG2+1)'(2 ** LOCAL_LOG2 - 2)
                      && beats_base <= (RETURN_LOG2+1)'(RETURN_CAP - 24);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_reserved   <= '0;
      local_reserved <= '0;
      beats_reserved <= '0;
      return_taken   <= 1'b0;
      local_taken    <= 1'b0;
      cmd_taken      <= 1'b0;
      write_ok       <= 1'b0;
      read_ok        <= 1'b0;
    end else begin
      cmd_reserved   <= cmd_base + (CMD_LOG2+1)'(grant_read || grant_write);
      local_reserved <= local_base + (LOCAL_LOG2+1)'(grant_read);
      beats_reserved <= beats_base + (grant_read ? (RETURN_LOG2+1)'(8) : '0);
      return_taken   <= return_pop && return_valid;
      local_taken    <= local_pop;
      cmd_taken      <= cmd_pop;
      write_ok <= grant_read || grant_write ? open_write : open_none;
      read_ok  <= (grant_read ? open_read : grant_write ? open_write && local_base < (LOCAL_LOG2+1)'(2 ** LOCAL_LOG2 - 1)
                                                        && beats_base <= (RETURN_LOG2+1)'(RETURN_CAP - 16)
                                          : open_none && local_base < (LOCAL_LOG2+1)'(2 ** LOCAL_LOG2 - 1)
                                                        && beats_base <= (RETURN_LOG2+1)'(RETURN_CAP - 16))
                  && ready_seen && !flushing;
    end
  end

endmodule
