-- Window scheduler protocol

const
  LANES: 2;
  LINES: 4;
  BANKS: 3;
  WINDOW_ROWS: 2;
  WINDOWS: 2;
  BEATS: 2;
  COMMAND_DEPTH: 2;
  RETURN_CREDIT: 2;
  RETURN_DEPTH: 4;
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

  -- The frame field is ghost state, the job frame of a read or the writing frame of a write.
  command_t: record
    write: boolean;
    buffer: buffer_t;
    line: line_t;
    lane: lane_t;
    row: row_t;
    epoch: epoch_t;
    frame: frame_t;
  end;

  -- Frame, buffer, line and data are ghost state for the checks at the lane.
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
  end;

  bank_state_t: record
    commands: array [0..COMMAND_DEPTH-1] of command_t;
    command_count: 0..COMMAND_DEPTH;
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
  for i: 0..COMMAND_DEPTH-2 do
    bank[b].commands[i] := bank[b].commands[i+1];
  end;
  undefine bank[b].commands[COMMAND_DEPTH-1];
  bank[b].command_count := bank[b].command_count - 1;
end;

procedure push_burst(b: bank_t; burst: burst_t);
begin
  assert bank[b].burst_count < RETURN_DEPTH "return queue overflow";
  bank[b].bursts[bank[b].burst_count] := burst;
  bank[b].burst_count := bank[b].burst_count + 1;
end;

procedure pop_burst(b: bank_t);
begin
  for i: 0..RETURN_DEPTH-2 do
    bank[b].bursts[i] := bank[b].bursts[i+1];
  end;
  undefine bank[b].bursts[RETURN_DEPTH-1];
  bank[b].burst_count := bank[b].burst_count - 1;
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

startstate
begin
  for buffer: buffer_t do
    for line: line_t do
      memory[buffer][line] := NEVER_WRITTEN;
    end;
  end;
  undefine bank;
  for b: bank_t do
    bank[b].command_count := 0;
    bank[b].burst_count := 0;
  end;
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
rule "frame start"
  (next_line = LINES | broken) & frames_started < FRAMES &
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
  started & next_line < LINES & !broken
==>
begin
  broken := true;
end;

-- Writer

rule "writer issues a line"
  started & next_line < LINES & !broken & port_open() &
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
  next_line := next_line + 1;
end;

-- Lanes take and start jobs

ruleset l: lane_t; window: window_t do
  rule "lane takes a job"
    started & has_reference & !lane[l].taken & lane[l].fetch = IDLE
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
    lane[l].fetch = FILLED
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
    lane[l].issuing &
    (lane[l].epoch != epoch |
     guarded(lane[l].buffer, lane[l].first_line + lane[l].next_row) |
     port_open() &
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
      for beat: beat_t do
        receive(l, row, beat, true, lane[l].frame, lane[l].buffer, line, NEVER_WRITTEN);
      end;
    else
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

-- SRAM side executes commands

ruleset b: bank_t do
  rule "bank executes a command"
    port_open() & bank[b].command_count > 0 &
    (bank[b].commands[0].write | bank[b].burst_count < RETURN_CREDIT)
  ==>
  var
    command: command_t;
    burst: burst_t;
  begin
    command := bank[b].commands[0];
    pop_command(b);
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
      push_burst(b, burst);
    end;
  end;
end;

-- Core side takes returned beats

ruleset b: bank_t do
  rule "bank returns a beat"
    bank[b].burst_count > 0
  ==>
  begin
    alias burst: bank[b].bursts[0] do
      if burst.epoch != epoch & !burst.abort then
        error "data beat of an older epoch";
      end;
      if burst.abort then
        receive(burst.lane, burst.row, burst.beat, true, burst.frame, burst.buffer, burst.line, NEVER_WRITTEN);
      else
        receive(burst.lane, burst.row, burst.beat, false, burst.frame, burst.buffer, burst.line, burst.data);
      end;
      if burst.beat = BEATS-1 then
        pop_burst(b);
      else
        burst.beat := burst.beat + 1;
      end;
    end;
  end;
end;

-- SRAM domain reset

rule "SRAM reset begins"
  sram_phase = SRAM_RUN & core_phase = CORE_RUN & sram_resets < SRAM_RESETS
==>
var
  command: command_t;
  burst: burst_t;
begin
  sram_resets := sram_resets + 1;
  epoch := epoch + 1;
  sram_phase := SRAM_PORT_RESET;

  -- break the frame and drop the reference, whose last writes may be lost
  broken := true;
  has_reference := false;
  undefine reference;

  -- turn every outstanding read into abort beats and drop queued writes
  for b: bank_t do
    for i: 0..RETURN_DEPTH-1 do
      if i < bank[b].burst_count then
        bank[b].bursts[i].abort := true;
        bank[b].bursts[i].data := NEVER_WRITTEN;
      end;
    end;
    while bank[b].command_count > 0 do
      command := bank[b].commands[0];
      pop_command(b);
      if !command.write then
        burst.lane := command.lane;
        burst.row := command.row;
        burst.beat := 0;
        burst.epoch := command.epoch;
        burst.abort := true;
        burst.frame := command.frame;
        burst.buffer := command.buffer;
        burst.line := command.line;
        burst.data := NEVER_WRITTEN;
        push_burst(b, burst);
      end;
    end;
  end;
end;

rule "SRAM reset ends"
  sram_phase = SRAM_PORT_RESET
==>
begin
  sram_phase := SRAM_RUN;
end;

-- Core domain reset

rule "core reset closes the SRAM side"
  core_phase = CORE_RUN & sram_phase = SRAM_RUN & core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  core_phase := CORE_SIDE_CLOSED;
end;

rule "core reset clears the core"
  core_phase = CORE_SIDE_CLOSED
==>
begin

  -- clear both FIFO sides and every core register
  for b: bank_t do
    undefine bank[b];
    bank[b].command_count := 0;
    bank[b].burst_count := 0;
  end;
  for l: lane_t do
    lane[l].taken := false;
    clear_lane(l);
  end;
  started := false;
  write_buffer := 0;
  has_reference := false;
  undefine reference;
  next_line := LINES;
  broken := true;
  core_phase := CORE_RELEASED;
end;

rule "core reset opens the SRAM side"
  core_phase = CORE_RELEASED
==>
begin
  core_phase := CORE_RUN;
end;

-- End of the run

rule "run complete"
  frames_started = FRAMES & (next_line = LINES | broken) &
  sram_phase = SRAM_RUN & core_phase = CORE_RUN &
  (forall l: lane_t do lane[l].fetch = IDLE endforall) &
  (forall b: bank_t do bank[b].command_count = 0 & bank[b].burst_count = 0 endforall)
==>
begin
end;

liveness "every request completes"
  forall l: lane_t do lane[l].fetch != WAITING endforall;
