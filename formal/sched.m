-- Window scheduler protocol

const
  LANES: 2;
  LINES: 4;
  BANKS: 3;
  WINDOW_ROWS: 2;
  WINDOWS: 2;
  BEATS: 2;
  COMMAND_DEPTH: 8;
  STAGE_DEPTH: 2;
  -- The room flag keeps the RTL's margin of two beats (count + push < 14 of
  -- 16). The queue holds two writes and one beat more, so that the beats of two
  -- writes can still meet in it below that margin.
  DATA_DEPTH: 2 * BEATS + 1;
  ROOM_LIMIT: DATA_DEPTH - 2;
  DISCARD_DEPTH: (COMMAND_DEPTH + 1) * BEATS;
  CONTROLLER_DEPTH: 16;
  RETURN_CREDIT: 2;
  RETURN_DEPTH: CONTROLLER_DEPTH + RETURN_CREDIT;
  PENDING_DEPTH: LANES * WINDOW_ROWS;
  FRAMES: 3;
  SRAM_RESETS: 1;
  CORE_RESETS: 1;
  NEVER_WRITTEN: FRAMES;

type
  lane_t: scalarset(LANES);
  line_t: 0..LINES-1;
  window_t: 0..WINDOWS-1;
  bank_t: 0..BANKS-1;
  row_t: 0..WINDOW_ROWS-1;
  beat_t: 0..BEATS-1;
  buffer_t: 0..1;
  frame_t: 0..FRAMES-1;
  data_t: 0..NEVER_WRITTEN;
  epoch_t: 0..SRAM_RESETS;

  fetch_t: enum { IDLE, WAITING, FILLED };
  sram_phase_t: enum { SRAM_RUN, SRAM_PORT_RESET };
  core_phase_t: enum { CORE_RUN, CORE_SIDE_CLOSED, CORE_RELEASED };

  -- The epoch is the epoch at issue while the command waits in the port and
  -- the tag's epoch from the command stage on. The frame field is ghost state,
  -- the job frame of a read or the writing frame of a write.
  command_t: record
    write: boolean;
    buffer: buffer_t;
    line: line_t;
    lane: lane_t;
    row: row_t;
    epoch: epoch_t;
    frame: frame_t;
  end;

  -- Ghost state only, the write that a data beat belongs to.
  write_beat_t: record
    buffer: buffer_t;
    line: line_t;
    frame: frame_t;
    beat: beat_t;
  end;

  -- Frame, buffer, line, data and the epoch of the SRAM read are ghost state.
  burst_t: record
    lane: lane_t;
    row: row_t;
    beat: beat_t;
    epoch: epoch_t;
    abort: boolean;
    frame: frame_t;
    buffer: buffer_t;
    line: line_t;
    data: data_t;
    read_epoch: epoch_t;
  end;

  pending_t: record
    lane: lane_t;
    row: row_t;
    frame: frame_t;
  end;

  bank_state_t: record

    -- scheduler bank port
    commands: array [0..COMMAND_DEPTH-1] of command_t;
    command_count: 0..COMMAND_DEPTH;
    data: array [0..DATA_DEPTH-1] of write_beat_t;
    data_count: 0..DATA_DEPTH;
    room: boolean;
    room_seen: boolean;
    owed: 0..BEATS;
    discards: 0..DISCARD_DEPTH;
    pending: array [0..PENDING_DEPTH-1] of pending_t;
    pending_count: 0..PENDING_DEPTH;
    pending_beat: beat_t;
    bank_epoch: epoch_t;
    flushing: boolean;

    -- register stages
    stage: array [0..STAGE_DEPTH-1] of command_t;
    stage_count: 0..STAGE_DEPTH;
    write_stage: array [0..STAGE_DEPTH-1] of write_beat_t;
    write_count: 0..STAGE_DEPTH;
    returned: burst_t;
    returned_valid: boolean;

    -- SRAM controller
    fifo: array [0..CONTROLLER_DEPTH-1] of command_t;
    fifo_count: 0..CONTROLLER_DEPTH;
    fifo_owed: 0..BEATS;
    bursts: array [0..RETURN_DEPTH-1] of burst_t;
    burst_count: 0..RETURN_DEPTH;
  end;

  -- Frame and reference are ghost state.
  lane_state_t: record
    fetch: fetch_t;
    taken: boolean;
    buffer: buffer_t;
    first_line: line_t;
    frame: frame_t;
    reference: frame_t;
    beats: array [row_t] of 0..BEATS;
    received: 0..WINDOW_ROWS*BEATS;
    issuing: boolean;
    next_row: row_t;
    epoch: epoch_t;
  end;

var
  memory: array [buffer_t] of array [line_t] of data_t;
  bank: array [bank_t] of bank_state_t;
  lane: array [lane_t] of lane_state_t;

  frame: frame_t;
  frames_started: 0..FRAMES;
  started: boolean;
  write_buffer: buffer_t;
  has_reference: boolean;
  reference: frame_t;
  next_line: 0..LINES;
  broken: boolean;

  -- write bus and its register
  bus_busy: boolean;
  bus_bank: bank_t;
  bus_beat: write_beat_t;
  pushed: boolean;
  pushed_bank: bank_t;
  pushed_beat: write_beat_t;

  epoch: epoch_t;
  sram_phase: sram_phase_t;
  sram_resets: 0..SRAM_RESETS;
  core_phase: core_phase_t;
  core_resets: 0..CORE_RESETS;

-- Queues and lookups

function bank_of(line: line_t): bank_t;
begin
  return line % BANKS;
end;

function port_open(): boolean;
begin
  return sram_phase = SRAM_RUN & core_phase = CORE_RUN;
end;

-- Steps taken in the next cycle

-- A stage passes an entry on as soon as the far side is ready, the port takes
-- each read beat a cycle after the read stage and the flush starts a cycle
-- after the epoch moves. When a bank executes is seen only through its own
-- queues. These steps go before every other rule, and only the SRAM reset can
-- fall between them, as it can in the RTL. The write bus cycles next, and the
-- writer can issue its next line between two of its cycles, so beats of two
-- writes can follow each other as the beats of one burst do in the RTL.

function flush_due(b: bank_t): boolean;
begin
  return bank[b].bank_epoch != epoch & !bank[b].flushing;
end;

function can_send(b: bank_t): boolean;
begin
  return bank[b].command_count > 0 & !bank[b].flushing & bank[b].owed = 0 &
         bank[b].discards = 0 & bank[b].stage_count < STAGE_DEPTH;
end;

function can_send_beat(b: bank_t): boolean;
begin
  return bank[b].owed > 0 & !bank[b].flushing & bank[b].data_count > 0 &
         bank[b].write_count < STAGE_DEPTH;
end;

function can_discard(b: bank_t): boolean;
begin
  return bank[b].discards > 0 & bank[b].data_count > 0;
end;

function can_take_command(b: bank_t): boolean;
begin
  return port_open() & bank[b].stage_count > 0 & bank[b].fifo_owed = 0 &
         bank[b].fifo_count < CONTROLLER_DEPTH;
end;

function can_take_beat(b: bank_t): boolean;
begin
  return port_open() & bank[b].fifo_owed > 0 & bank[b].write_count > 0;
end;

function can_execute(b: bank_t): boolean;
begin
  return port_open() & bank[b].fifo_count > 0 & !(bank[b].fifo_owed > 0 & bank[b].fifo_count = 1) &
         (bank[b].fifo[0].write | bank[b].burst_count < RETURN_CREDIT);
end;

function ports_settled(): boolean;
begin
  return forall b: bank_t do
    !bank[b].returned_valid & !flush_due(b) & !can_send(b) & !can_send_beat(b) &
    !can_discard(b) & !can_take_command(b) & !can_take_beat(b) & !can_execute(b)
  endforall;
end;

function room_next(b: bank_t): boolean;
begin
  return bank[b].data_count + (pushed & pushed_bank = b ? 1 : 0) < ROOM_LIMIT;
end;

function bus_moves(): boolean;
begin
  return bus_busy & bank[bus_bank].room_seen;
end;

function bus_due(): boolean;
begin
  return pushed | bus_moves() |
         exists b: bank_t do bank[b].room != room_next(b) | bank[b].room_seen != bank[b].room endexists;
end;

function settled(): boolean;
begin
  return ports_settled() & !bus_due();
end;

function guarded(buffer: buffer_t; line: line_t): boolean;
begin
  return buffer = write_buffer & line < next_line;
end;

procedure push_command(b: bank_t; command: command_t);
begin
  assert bank[b].command_count < COMMAND_DEPTH "command queue overflow";
  bank[b].commands[bank[b].command_count] := command;
  bank[b].command_count := bank[b].command_count + 1;
end;

procedure pop_command(b: bank_t);
begin
  for i: 0..COMMAND_DEPTH-1 do
    if i < COMMAND_DEPTH-1 then
      bank[b].commands[i] := bank[b].commands[i+1];
    end;
  end;
  undefine bank[b].commands[COMMAND_DEPTH-1];
  bank[b].command_count := bank[b].command_count - 1;
end;

procedure pop_stage(b: bank_t);
begin
  for i: 0..STAGE_DEPTH-1 do
    if i < STAGE_DEPTH-1 then
      bank[b].stage[i] := bank[b].stage[i+1];
    end;
  end;
  undefine bank[b].stage[STAGE_DEPTH-1];
  bank[b].stage_count := bank[b].stage_count - 1;
end;

procedure pop_write_stage(b: bank_t);
begin
  for i: 0..STAGE_DEPTH-1 do
    if i < STAGE_DEPTH-1 then
      bank[b].write_stage[i] := bank[b].write_stage[i+1];
    end;
  end;
  undefine bank[b].write_stage[STAGE_DEPTH-1];
  bank[b].write_count := bank[b].write_count - 1;
end;

procedure pop_data(b: bank_t);
begin
  for i: 0..DATA_DEPTH-1 do
    if i < DATA_DEPTH-1 then
      bank[b].data[i] := bank[b].data[i+1];
    end;
  end;
  undefine bank[b].data[DATA_DEPTH-1];
  bank[b].data_count := bank[b].data_count - 1;
end;

procedure pop_fifo(b: bank_t);
begin
  for i: 0..CONTROLLER_DEPTH-1 do
    if i < CONTROLLER_DEPTH-1 then
      bank[b].fifo[i] := bank[b].fifo[i+1];
    end;
  end;
  undefine bank[b].fifo[CONTROLLER_DEPTH-1];
  bank[b].fifo_count := bank[b].fifo_count - 1;
end;

procedure push_burst(b: bank_t; burst: burst_t);
begin
  assert bank[b].burst_count < RETURN_DEPTH "return queue overflow";
  bank[b].bursts[bank[b].burst_count] := burst;
  bank[b].burst_count := bank[b].burst_count + 1;
end;

procedure pop_burst(b: bank_t);
begin
  for i: 0..RETURN_DEPTH-1 do
    if i < RETURN_DEPTH-1 then
      bank[b].bursts[i] := bank[b].bursts[i+1];
    end;
  end;
  undefine bank[b].bursts[RETURN_DEPTH-1];
  bank[b].burst_count := bank[b].burst_count - 1;
end;

procedure push_pending(b: bank_t; lane: lane_t; row: row_t; frame: frame_t);
begin
  assert bank[b].pending_count < PENDING_DEPTH "pending queue overflow";
  alias entry: bank[b].pending[bank[b].pending_count] do
    entry.lane := lane;
    entry.row := row;
    entry.frame := frame;
  end;
  bank[b].pending_count := bank[b].pending_count + 1;
end;

procedure pop_pending(b: bank_t);
begin
  for i: 0..PENDING_DEPTH-1 do
    if i < PENDING_DEPTH-1 then
      bank[b].pending[i] := bank[b].pending[i+1];
    end;
  end;
  undefine bank[b].pending[PENDING_DEPTH-1];
  bank[b].pending_count := bank[b].pending_count - 1;
  bank[b].pending_beat := 0;
end;

procedure clear_stages(b: bank_t);
begin
  undefine bank[b].stage;
  bank[b].stage_count := 0;
  undefine bank[b].write_stage;
  bank[b].write_count := 0;
end;

procedure clear_bank(b: bank_t);
begin
  undefine bank[b];
  bank[b].command_count := 0;
  bank[b].data_count := 0;
  bank[b].room := true;
  bank[b].room_seen := true;
  bank[b].owed := 0;
  bank[b].discards := 0;
  bank[b].pending_count := 0;
  bank[b].pending_beat := 0;
  bank[b].bank_epoch := 0;
  bank[b].flushing := false;
  clear_stages(b);
  bank[b].returned_valid := false;
  bank[b].fifo_count := 0;
  bank[b].fifo_owed := 0;
  bank[b].burst_count := 0;
end;

procedure clear_bus();
begin
  bus_busy := false;
  undefine bus_bank;
  undefine bus_beat;
  pushed := false;
  undefine pushed_bank;
  undefine pushed_beat;
end;

procedure clear_lane(l: lane_t);
var taken: boolean;
begin
  taken := lane[l].taken;
  undefine lane[l];
  lane[l].fetch := IDLE;
  lane[l].taken := taken;
  lane[l].issuing := false;
end;

-- Lane receives a beat

procedure receive(l: lane_t; row: row_t; beat: beat_t; no_data: boolean;
                  frame: frame_t; buffer: buffer_t; line: line_t; data: data_t);
begin
  alias state: lane[l] do

    -- check ownership and order
    if state.fetch != WAITING then
      error "return for a lane with no request outstanding";
    end;
    if frame != state.frame then
      error "return of another request";
    end;
    if state.beats[row] != beat then
      error "beat lost, repeated or out of order";
    end;

    -- check data
    if !no_data then
      if buffer != state.buffer | line != state.first_line + row then
        error "data from the wrong buffer or line";
      end;
      if data = NEVER_WRITTEN then
        error "data never written returned as valid";
      end;
      if data != state.reference then
        error "data of another frame returned as valid";
      end;
    end;

    -- count the beat and close the window after the last one
    state.beats[row] := state.beats[row] + 1;
    state.received := state.received + 1;
    if state.received = WINDOW_ROWS * BEATS then
      state.fetch := FILLED;
    end;
  end;
end;

-- answer the rest of a burst without data
procedure answer(l: lane_t; row: row_t; first: beat_t; frame: frame_t);
begin
  for beat: beat_t do
    if beat >= first then
      receive(l, row, beat, true, frame, 0, 0, NEVER_WRITTEN);
    end;
  end;
end;

startstate
begin
  for buffer: buffer_t do
    for line: line_t do
      memory[buffer][line] := NEVER_WRITTEN;
    end;
  end;
  for b: bank_t do
    clear_bank(b);
  end;
  clear_bus();
  for l: lane_t do
    lane[l].taken := false;
    clear_lane(l);
  end;
  undefine frame;
  frames_started := 0;
  started := false;
  write_buffer := 0;
  has_reference := false;
  undefine reference;
  next_line := LINES;
  broken := true;
  epoch := 0;
  sram_phase := SRAM_RUN;
  sram_resets := 0;
  core_phase := CORE_RUN;
  core_resets := 0;
end;

-- Frame control

-- Hold a frame start while a request of the frame before is outstanding.
-- Frame N+2 writes over frame N's reference, and no row guard can see it.
-- The bus need not be idle, so the first write of a frame can follow the
-- last write of the frame before on the bus without a gap.
rule "frame start"
  ports_settled() & (next_line = LINES | broken) & frames_started < FRAMES &
  (forall l: lane_t do !(lane[l].fetch = WAITING & lane[l].frame != frame) endforall)
==>
begin
  if started & next_line = LINES & !broken then
    reference := frame;
    has_reference := true;
    write_buffer := 1 - write_buffer;
  end;
  frame := frames_started;
  frames_started := frames_started + 1;
  started := true;
  next_line := 0;
  broken := false;
  for l: lane_t do
    lane[l].taken := false;
  end;
end;

rule "frame breaks"
  settled() & started & next_line < LINES & !broken
==>
begin
  broken := true;
end;

-- Writer

-- The writer waits while the controllers are closed, which write_ok in the
-- RTL does not, but never for a flush, so its beats can still fill the data
-- queue of a port that cannot send.
rule "writer issues a line"
  ports_settled() & started & next_line < LINES & !broken & port_open() & !bus_busy &
  bank[bank_of(next_line)].command_count < COMMAND_DEPTH
==>
var command: command_t;
begin
  undefine command;
  command.write := true;
  command.buffer := write_buffer;
  command.line := next_line;
  command.epoch := epoch;
  command.frame := frame;
  push_command(bank_of(next_line), command);

  -- put its data beats on the bus
  bus_busy := true;
  bus_bank := bank_of(next_line);
  bus_beat.buffer := write_buffer;
  bus_beat.line := next_line;
  bus_beat.frame := frame;
  bus_beat.beat := 0;
  next_line := next_line + 1;
end;

-- Write bus

-- The rule is one core cycle of the bus, its register and the room flags of
-- all three ports. The flags are taken after the ports' own steps of the
-- cycle, which only lowers the count they see. The bus reads each flag through
-- a second register, as me_sched does beside its bus logic.
rule "write bus cycle"
  ports_settled() & bus_due()
==>
var room: array [bank_t] of boolean;
begin

  -- register the flags, then move the register into its data queue
  for b: bank_t do
    room[b] := room_next(b);
  end;
  if pushed then
    alias queue: bank[pushed_bank] do
      if queue.data_count = DATA_DEPTH then
        error "write data queue overflow";
      end;
      queue.data[queue.data_count] := pushed_beat;
      queue.data_count := queue.data_count + 1;
    end;
  end;

  -- take the bus beat into the register while its port shows room
  if bus_moves() then
    pushed := true;
    pushed_bank := bus_bank;
    pushed_beat := bus_beat;
    if bus_beat.beat = BEATS-1 then
      bus_busy := false;
      undefine bus_bank;
      undefine bus_beat;
    else
      bus_beat.beat := bus_beat.beat + 1;
    end;
  else
    pushed := false;
    undefine pushed_bank;
    undefine pushed_beat;
  end;

  for b: bank_t do
    bank[b].room_seen := bank[b].room;
    bank[b].room := room[b];
  end;
end;

-- Lanes take and start jobs

ruleset l: lane_t; window: window_t do
  rule "lane takes a job"
    settled() & started & has_reference & !lane[l].taken & lane[l].fetch = IDLE
  ==>
  begin
    alias state: lane[l] do
      state.fetch := WAITING;
      state.taken := true;
      state.buffer := 1 - write_buffer;
      state.first_line := window * WINDOW_ROWS;
      state.frame := frame;
      state.reference := reference;
      for row: row_t do
        state.beats[row] := 0;
      end;
      state.received := 0;
      state.issuing := true;
      state.next_row := 0;
      state.epoch := epoch;
    end;
  end;
end;

ruleset l: lane_t do
  rule "lane starts its job"
    settled() & lane[l].fetch = FILLED
  ==>
  begin
    if exists row: row_t do lane[l].beats[row] != BEATS endexists then
      error "job starts with a missing row";
    end;
    clear_lane(l);
  end;
end;

-- Scheduler issues rows

ruleset l: lane_t do
  rule "scheduler issues a row"
    settled() & lane[l].issuing &
    (lane[l].epoch != epoch |
     guarded(lane[l].buffer, lane[l].first_line + lane[l].next_row) |
     port_open() &
       !bank[bank_of(lane[l].first_line + lane[l].next_row)].flushing &
       bank[bank_of(lane[l].first_line + lane[l].next_row)].command_count < COMMAND_DEPTH)
  ==>
  var
    row: row_t;
    line: line_t;
    command: command_t;
  begin
    row := lane[l].next_row;
    line := lane[l].first_line + row;

    -- answer without data a row of an older epoch or one the writer has passed
    if lane[l].epoch != epoch | guarded(lane[l].buffer, line) then
      answer(l, row, 0, lane[l].frame);
    else
      undefine command;
      command.write := false;
      command.buffer := lane[l].buffer;
      command.line := line;
      command.lane := l;
      command.row := row;
      command.epoch := epoch;
      command.frame := lane[l].frame;
      push_command(bank_of(line), command);
    end;

    -- retire the request after its last row
    if row = WINDOW_ROWS-1 then
      lane[l].issuing := false;
      undefine lane[l].next_row;
      undefine lane[l].epoch;
    else
      lane[l].next_row := row + 1;
    end;
  end;
end;

-- Bank port feeds its stages

-- The port waits for neither the controller's ready nor the epoch, so a
-- command can still enter the stage after the epoch moves and before the
-- flush begins. Its tag then carries the old epoch.
ruleset b: bank_t do
  rule "port sends a command"
    can_send(b)
  ==>
  var command: command_t;
  begin
    command := bank[b].commands[0];
    pop_command(b);
    command.epoch := bank[b].bank_epoch;
    bank[b].stage[bank[b].stage_count] := command;
    bank[b].stage_count := bank[b].stage_count + 1;

    -- owe the data beats of a write, record a read until it is answered
    if command.write then
      bank[b].owed := BEATS;
    else
      push_pending(b, command.lane, command.row, command.frame);
    end;
  end;
end;

ruleset b: bank_t do
  rule "port sends a write beat"
    can_send_beat(b)
  ==>
  begin
    bank[b].write_stage[bank[b].write_count] := bank[b].data[0];
    bank[b].write_count := bank[b].write_count + 1;
    pop_data(b);
    bank[b].owed := bank[b].owed - 1;
  end;
end;

-- The beats of a write dropped by a flush are thrown away as they arrive, so
-- that none of them is sent with a later command.
ruleset b: bank_t do
  rule "port discards a write beat"
    can_discard(b)
  ==>
  begin
    pop_data(b);
    bank[b].discards := bank[b].discards - 1;
  end;
end;

-- Controller takes commands and write beats

ruleset b: bank_t do
  rule "controller takes a command"
    can_take_command(b)
  ==>
  begin
    bank[b].fifo[bank[b].fifo_count] := bank[b].stage[0];
    bank[b].fifo_count := bank[b].fifo_count + 1;
    bank[b].fifo_owed := bank[b].stage[0].write ? BEATS : 0;
    pop_stage(b);
  end;
end;

ruleset b: bank_t do
  rule "controller takes a write beat"
    can_take_beat(b)
  ==>
  begin
    alias command: bank[b].fifo[bank[b].fifo_count-1]; beat: bank[b].write_stage[0] do
      if beat.buffer != command.buffer | beat.line != command.line | beat.frame != command.frame |
         beat.beat != BEATS - bank[b].fifo_owed then
        error "write beat of another command";
      end;
    end;
    pop_write_stage(b);
    bank[b].fifo_owed := bank[b].fifo_owed - 1;
  end;
end;

-- SRAM side executes commands

ruleset b: bank_t do
  rule "bank executes a command"
    can_execute(b)
  ==>
  var
    command: command_t;
    burst: burst_t;
  begin
    command := bank[b].fifo[0];
    pop_fifo(b);
    if command.write then
      memory[command.buffer][command.line] := command.frame;
    else
      burst.lane := command.lane;
      burst.row := command.row;
      burst.beat := 0;
      burst.epoch := command.epoch;
      burst.abort := false;
      burst.frame := command.frame;
      burst.buffer := command.buffer;
      burst.line := command.line;
      burst.data := memory[command.buffer][command.line];
      burst.read_epoch := epoch;
      push_burst(b, burst);
    end;
  end;
end;

-- Read beats cross the read stage

ruleset b: bank_t do
  rule "controller returns a beat"
    settled() & bank[b].burst_count > 0
  ==>
  begin
    bank[b].returned := bank[b].bursts[0];
    bank[b].returned_valid := true;
    if bank[b].bursts[0].beat = BEATS-1 then
      pop_burst(b);
    else
      bank[b].bursts[0].beat := bank[b].bursts[0].beat + 1;
    end;
  end;
end;

-- Drop every return during the flush and every return of an older epoch,
-- because the port answers those bursts from its own record.
ruleset b: bank_t do
  rule "port takes a returned beat"
    bank[b].returned_valid
  ==>
  begin
    alias beat: bank[b].returned; head: bank[b].pending[0] do
      if !bank[b].flushing & beat.epoch = bank[b].bank_epoch then
        if bank[b].pending_count = 0 then
          error "return with no burst outstanding at the port";
        end;
        if beat.lane != head.lane | beat.row != head.row | beat.beat != bank[b].pending_beat then
          error "return does not match the oldest burst sent";
        end;
        if beat.abort then
          receive(beat.lane, beat.row, beat.beat, true, beat.frame, 0, 0, NEVER_WRITTEN);
        else
          if beat.read_epoch != beat.epoch then
            error "data beat of an older epoch";
          end;
          receive(beat.lane, beat.row, beat.beat, false, beat.frame, beat.buffer, beat.line, beat.data);
        end;
        if beat.beat = BEATS-1 then
          pop_pending(b);
        else
          bank[b].pending_beat := bank[b].pending_beat + 1;
        end;
      end;
    end;
    undefine bank[b].returned;
    bank[b].returned_valid := false;
  end;
end;

-- SRAM domain reset

-- The epoch moves in the step in which the controllers close their core
-- ports, so nothing leaves a stage between the epoch change and the flush.
rule "SRAM reset begins"
  sram_phase = SRAM_RUN & core_phase = CORE_RUN & sram_resets < SRAM_RESETS
==>
var burst: burst_t;
begin
  sram_resets := sram_resets + 1;
  epoch := epoch + 1;
  sram_phase := SRAM_PORT_RESET;

  -- break the frame and drop the reference, whose last writes may be lost
  broken := true;
  has_reference := false;
  undefine reference;

  -- turn every read in a controller into abort beats and drop its writes
  for b: bank_t do
    for i: 0..RETURN_DEPTH-1 do
      if i < bank[b].burst_count then
        bank[b].bursts[i].abort := true;
        undefine bank[b].bursts[i].buffer;
        undefine bank[b].bursts[i].line;
        undefine bank[b].bursts[i].data;
        undefine bank[b].bursts[i].read_epoch;
      end;
    end;
    while bank[b].fifo_count > 0 do
      if !bank[b].fifo[0].write then
        undefine burst;
        burst.lane := bank[b].fifo[0].lane;
        burst.row := bank[b].fifo[0].row;
        burst.beat := 0;
        burst.epoch := bank[b].fifo[0].epoch;
        burst.abort := true;
        burst.frame := bank[b].fifo[0].frame;
        push_burst(b, burst);
      end;
      pop_fifo(b);
    end;
    bank[b].fifo_owed := 0;
  end;
end;

ruleset b: bank_t do
  rule "port flush begins"
    flush_due(b)
  ==>
  begin
    bank[b].flushing := true;
    clear_stages(b);

    -- throw away the beats still owed by a write already sent
    bank[b].discards := bank[b].discards + bank[b].owed;
    bank[b].owed := 0;
  end;
end;

ruleset b: bank_t do
  rule "port flush ends"
    settled() & bank[b].flushing
  ==>
  var command: command_t;
  begin

    -- answer every read sent, then every read of the old epoch still queued
    while bank[b].pending_count > 0 do
      alias head: bank[b].pending[0] do
        answer(head.lane, head.row, bank[b].pending_beat, head.frame);
      end;
      pop_pending(b);
    end;
    while bank[b].command_count > 0 & bank[b].commands[0].epoch != epoch do
      command := bank[b].commands[0];
      pop_command(b);
      if command.write then
        bank[b].discards := bank[b].discards + BEATS;
      else
        answer(command.lane, command.row, 0, command.frame);
      end;
    end;
    if exists i: 0..COMMAND_DEPTH-1 do
         i < bank[b].command_count & bank[b].commands[i].epoch != epoch
       endexists then
      error "command of the old epoch left after the flush";
    end;

    bank[b].bank_epoch := epoch;
    bank[b].flushing := false;
  end;
end;

-- Reopen once the abort beats are out and every port has begun its flush.
rule "SRAM reset ends"
  settled() & sram_phase = SRAM_PORT_RESET &
  (forall b: bank_t do
     bank[b].burst_count = 0 & (bank[b].flushing | bank[b].bank_epoch = epoch)
   endforall)
==>
begin
  sram_phase := SRAM_RUN;
end;

-- Core domain reset

rule "core reset closes the SRAM side"
  settled() & core_phase = CORE_RUN & sram_phase = SRAM_RUN & core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  core_phase := CORE_SIDE_CLOSED;
end;

-- The epoch count lives in the core domain and restarts at 0.
rule "core reset clears the core"
  settled() & core_phase = CORE_SIDE_CLOSED
==>
begin

  -- clear the ports, their stages, both FIFO sides and every core register
  epoch := 0;
  for b: bank_t do
    clear_bank(b);
  end;
  for l: lane_t do
    lane[l].taken := false;
    clear_lane(l);
  end;
  started := false;
  write_buffer := 0;
  has_reference := false;
  undefine reference;
  clear_bus();
  next_line := LINES;
  broken := true;
  core_phase := CORE_RELEASED;
end;

rule "core reset opens the SRAM side"
  settled() & core_phase = CORE_RELEASED
==>
begin
  core_phase := CORE_RUN;
end;

-- End of the run

rule "run complete"
  frames_started = FRAMES & (next_line = LINES | broken) &
  sram_phase = SRAM_RUN & core_phase = CORE_RUN &
  (forall l: lane_t do lane[l].fetch = IDLE endforall) &
  !bus_busy & !pushed &
  (forall b: bank_t do
     bank[b].command_count = 0 & bank[b].data_count = 0 & bank[b].owed = 0 &
     bank[b].discards = 0 & bank[b].pending_count = 0 & !bank[b].flushing &
     bank[b].stage_count = 0 & bank[b].write_count = 0 & !bank[b].returned_valid &
     bank[b].fifo_count = 0 & bank[b].burst_count = 0 & bank[b].room & bank[b].room_seen
   endforall)
==>
begin
end;

liveness "every request completes"
  forall l: lane_t do lane[l].fetch != WAITING endforall;
