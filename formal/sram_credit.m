-- SRAM controller credit and return pipeline

const
  COMMAND_DEPTH: 2;
  RETURN_DEPTH: 4;
  TABLE_DEPTH: COMMAND_DEPTH + RETURN_DEPTH;
  MAX_BEATS: 2;
  PIPELINE: 3;
  TAGS: 2;
  SRAM_RESETS: 1;
  SYNC_STAGES: 2;
  LAST: SYNC_STAGES-1;

type
  command_pointer_t: 0..2*COMMAND_DEPTH-1;
  return_pointer_t: 0..2*RETURN_DEPTH-1;
  command_slot_t: 0..COMMAND_DEPTH-1;
  return_slot_t: 0..RETURN_DEPTH-1;
  length_t: 1..MAX_BEATS;
  beat_t: 0..MAX_BEATS-1;
  tag_t: 0..TAGS-1;
  epoch_t: 0..SRAM_RESETS;
  stage_t: 0..PIPELINE-1;
  sync_t: 0..SYNC_STAGES-1;

  controller_phase_t: enum { IDLE, CLOSE_CORE_PORT, RESET_SRAM, RELEASE_SRAM, OPEN_CORE_PORT };
  push_t: enum { NOTHING, READ, WRITE };

  command_t: record
    write: boolean;
    length: length_t;
    tag: tag_t;
    epoch: epoch_t;
  end;

  beat_record_t: record
    tag: tag_t;
    beat: beat_t;
    epoch: epoch_t;
  end;

  read_t: record
    tag: tag_t;
    length: length_t;
  end;

var
  -- command FIFO, core writes, SRAM reads
  command_memory: array [command_slot_t] of command_t;
  command_live: array [command_slot_t] of boolean;
  command_write_pointer: command_pointer_t;
  command_read_pointer: command_pointer_t;
  command_read_sync: array [sync_t] of command_pointer_t;
  command_write_sync: array [sync_t] of command_pointer_t;

  -- return FIFO, SRAM writes, core reads
  return_memory: array [return_slot_t] of beat_record_t;
  return_live: array [return_slot_t] of boolean;
  return_write_pointer: return_pointer_t;
  return_read_pointer: return_pointer_t;
  return_read_sync: array [sync_t] of return_pointer_t;
  return_write_sync: array [sync_t] of return_pointer_t;

  -- core side: outstanding reads, abort drain, epoch
  table: array [0..TABLE_DEPTH-1] of read_t;
  table_count: 0..TABLE_DEPTH;
  table_beat: beat_t;
  next_tag: tag_t;
  epoch: epoch_t;
  core_port_reset: array [sync_t] of boolean;
  draining: boolean;
  port_open: boolean;

  -- SRAM side: issue stage, credit, read pipeline
  sram_reset: array [sync_t] of boolean;
  busy: boolean;
  burst: command_t;
  burst_beat: beat_t;
  credit: 0..RETURN_DEPTH;
  pipeline: array [stage_t] of beat_record_t;
  pipeline_valid: array [stage_t] of boolean;

  -- reset controller
  phase: controller_phase_t;
  port_reset_request: boolean;
  sram_reset_request: boolean;
  sram_resets: 0..SRAM_RESETS;

-- FIFO and pipeline counts

function command_used(write_pointer: command_pointer_t; read_pointer: command_pointer_t): 0..2*COMMAND_DEPTH-1;
begin
  return (write_pointer - read_pointer + 2*COMMAND_DEPTH) % (2*COMMAND_DEPTH);
end;

function return_used(write_pointer: return_pointer_t; read_pointer: return_pointer_t): 0..2*RETURN_DEPTH-1;
begin
  return (write_pointer - read_pointer + 2*RETURN_DEPTH) % (2*RETURN_DEPTH);
end;

function in_flight(): 0..RETURN_DEPTH+MAX_BEATS+PIPELINE;
var count: 0..RETURN_DEPTH+MAX_BEATS+PIPELINE;
begin
  count := 0;
  if busy & !burst.write then
    count := count + burst.length - burst_beat;
  end;
  for stage: stage_t do
    if pipeline_valid[stage] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Core drain checks each beat against the oldest outstanding read

procedure take_beat(tag: tag_t; beat: beat_t; beat_epoch: epoch_t; abort: boolean);
begin
  if table_count = 0 then
    error "beat with no read outstanding";
  end;
  if tag != table[0].tag | beat != table_beat then
    error "beat lost, repeated or out of order";
  end;
  if !abort & beat_epoch != epoch then
    error "data beat of an older epoch";
  end;
  if table_beat = table[0].length - 1 then
    for i: 0..TABLE_DEPTH-2 do
      table[i] := table[i+1];
    end;
    undefine table[TABLE_DEPTH-1];
    table_count := table_count - 1;
    table_beat := 0;
  else
    table_beat := table_beat + 1;
  end;
end;

-- Core clock edge

procedure core_edge(push: push_t; length: length_t);
var
  stage: sync_t;
  closed: boolean;
  command: command_t;
  slot: return_slot_t;
begin
  closed := core_port_reset[LAST];

  -- Raise the epoch in the cycle the port closes. A data beat delivered after
  -- the increment would be taken as stale while its read still waits for it.
  if closed then
    if !draining then
      draining := true;
      epoch := epoch + 1;
    end;

    -- close the port and send one abort beat a cycle
    port_open := false;
    if table_count > 0 then
      take_beat(table[0].tag, table_beat, epoch, true);
    end;
  else

    -- finish the aborts before reopening
    if draining & table_count > 0 then
      take_beat(table[0].tag, table_beat, epoch, true);
    else
      draining := false;

      -- drain one return beat
      if port_open & return_read_pointer != return_write_sync[LAST] then
        slot := return_read_pointer % RETURN_DEPTH;
        if !return_live[slot] then
          error "stale entry read from the return FIFO";
        end;
        take_beat(return_memory[slot].tag, return_memory[slot].beat,
                  return_memory[slot].epoch, false);
        return_live[slot] := false;
        undefine return_memory[slot];
        return_read_pointer := (return_read_pointer + 1) % (2*RETURN_DEPTH);
      end;

      -- accept one command
      if port_open & push != NOTHING &
         command_used(command_write_pointer, command_read_sync[LAST]) < COMMAND_DEPTH then
        undefine command;
        command.write := push = WRITE;
        command.length := length;
        command.epoch := epoch;
        if push = READ then
          if table_count = TABLE_DEPTH then
            error "outstanding read table overflow";
          end;
          command.tag := next_tag;
          table[table_count].tag := next_tag;
          table[table_count].length := length;
          table_count := table_count + 1;
          next_tag := (next_tag + 1) % TAGS;
        end;
        command_memory[command_write_pointer % COMMAND_DEPTH] := command;
        command_live[command_write_pointer % COMMAND_DEPTH] := true;
        command_write_pointer := (command_write_pointer + 1) % (2*COMMAND_DEPTH);
      end;

      port_open := true;
    end;
  end;

  -- synchronizers
  stage := LAST;
  while stage > 0 do
    return_write_sync[stage] := return_write_sync[stage-1];
    command_read_sync[stage] := command_read_sync[stage-1];
    core_port_reset[stage] := core_port_reset[stage-1];
    stage := stage - 1;
  end;
  return_write_sync[0] := return_write_pointer;
  command_read_sync[0] := command_read_pointer;
  core_port_reset[0] := port_reset_request;
end;

-- SRAM clock edge

procedure sram_edge();
var
  head: command_slot_t;
  stage: sync_t;
  in_reset: boolean;
  read_seen: return_pointer_t;
  record_out: beat_record_t;
  valid_out: boolean;
begin
  in_reset := sram_reset[LAST];
  read_seen := return_read_sync[LAST];

  -- Follow the core's pointers while in reset, so the FIFOs are empty at release.
  -- Clearing them instead would show the running side a jump of its pointer.
  if in_reset then
    command_read_pointer := command_write_sync[LAST];
    return_write_pointer := return_read_sync[LAST];
    for slot: command_slot_t do
      command_live[slot] := false;
      undefine command_memory[slot];
    end;
    for slot: return_slot_t do
      return_live[slot] := false;
      undefine return_memory[slot];
    end;
    busy := false;
    undefine burst;
    undefine burst_beat;
    credit := RETURN_DEPTH;
    for stage: stage_t do
      pipeline_valid[stage] := false;
      undefine pipeline[stage];
    end;
  else

    -- write the capture register into the return FIFO
    valid_out := pipeline_valid[PIPELINE-1];
    record_out := pipeline[PIPELINE-1];
    if valid_out then
      if return_used(return_write_pointer, return_read_pointer) = RETURN_DEPTH |
         return_live[return_write_pointer % RETURN_DEPTH] then
        error "return FIFO overflow";
      end;
      return_memory[return_write_pointer % RETURN_DEPTH] := record_out;
      return_live[return_write_pointer % RETURN_DEPTH] := true;
      return_write_pointer := (return_write_pointer + 1) % (2*RETURN_DEPTH);
    end;

    -- advance the read latency and capture stages
    for stage := PIPELINE-1 to 1 by -1 do
      pipeline[stage] := pipeline[stage-1];
      pipeline_valid[stage] := pipeline_valid[stage-1];
    end;
    pipeline_valid[0] := false;
    undefine pipeline[0];

    -- load the next command when the credit covers the whole read
    if !busy & command_read_pointer != command_write_sync[LAST] then
      head := command_read_pointer % COMMAND_DEPTH;
      if !command_live[head] then
        error "stale command read from the command FIFO";
      end;
      if command_memory[head].write | command_memory[head].length <= credit then
        busy := true;
        burst := command_memory[head];
        burst_beat := 0;
        if !burst.write then
          credit := credit - burst.length;
        end;
        command_live[head] := false;
        undefine command_memory[head];
        command_read_pointer := (command_read_pointer + 1) % (2*COMMAND_DEPTH);
      end;
    end;

    -- issue one beat
    if busy then
      if !burst.write then
        pipeline[0].tag := burst.tag;
        pipeline[0].beat := burst_beat;
        pipeline[0].epoch := burst.epoch;
        pipeline_valid[0] := true;
      end;
      if burst_beat = burst.length - 1 then
        busy := false;
        undefine burst;
        undefine burst_beat;
      else
        burst_beat := burst_beat + 1;
      end;
    end;
  end;

  -- synchronizers
  stage := LAST;
  while stage > 0 do
    command_write_sync[stage] := command_write_sync[stage-1];
    return_read_sync[stage] := return_read_sync[stage-1];
    sram_reset[stage] := sram_reset[stage-1];
    stage := stage - 1;
  end;
  command_write_sync[0] := command_write_pointer;
  return_read_sync[0] := return_read_pointer;
  sram_reset[0] := sram_reset_request;

  -- return credit for entries the core has read
  if !in_reset then
    credit := credit + return_used(return_read_sync[LAST], read_seen);
  end;
end;

startstate
begin
  undefine command_memory;
  undefine return_memory;
  for slot: command_slot_t do
    command_live[slot] := false;
  end;
  for slot: return_slot_t do
    return_live[slot] := false;
  end;
  command_write_pointer := 0;
  command_read_pointer := 0;
  return_write_pointer := 0;
  return_read_pointer := 0;
  for i: sync_t do
    command_read_sync[i] := 0;
    command_write_sync[i] := 0;
    return_read_sync[i] := 0;
    return_write_sync[i] := 0;
    core_port_reset[i] := false;
    sram_reset[i] := false;
  end;

  undefine table;
  table_count := 0;
  table_beat := 0;
  next_tag := 0;
  epoch := 0;
  draining := false;
  port_open := true;
  busy := false;
  undefine burst;
  undefine burst_beat;
  credit := RETURN_DEPTH;
  undefine pipeline;
  for stage: stage_t do
    pipeline_valid[stage] := false;
  end;
  phase := IDLE;
  port_reset_request := false;
  sram_reset_request := false;
  sram_resets := 0;
end;

-- Clocks

ruleset push: push_t; length: length_t do
  rule "core clock edge"
    push = READ | length = 1
  ==>
  begin
    core_edge(push, length);
  end;
end;

rule "SRAM clock edge"
  true
==>
begin
  sram_edge();
end;

-- Reset controller, one step per acknowledge

rule "SRAM reset requested"
  phase = IDLE & sram_resets < SRAM_RESETS
==>
begin
  sram_resets := sram_resets + 1;
  port_reset_request := true;
  phase := CLOSE_CORE_PORT;
end;

rule "reset controller step"
  phase = CLOSE_CORE_PORT & draining |
  phase = RESET_SRAM & sram_reset[LAST] |
  phase = RELEASE_SRAM & !sram_reset[LAST] |
  phase = OPEN_CORE_PORT & !core_port_reset[LAST]
==>
begin
  switch phase
  case CLOSE_CORE_PORT:
    sram_reset_request := true;
    phase := RESET_SRAM;
  case RESET_SRAM:
    sram_reset_request := false;
    phase := RELEASE_SRAM;
  case RELEASE_SRAM:
    port_reset_request := false;
    phase := OPEN_CORE_PORT;
  case OPEN_CORE_PORT:
    phase := IDLE;
  end;
end;

-- Credit bookkeeping

invariant "credits conserved"
  sram_reset[LAST] |
  credit + in_flight() + return_used(return_write_pointer, return_read_sync[LAST]) = RETURN_DEPTH;

invariant "return FIFO within its depth"
  return_used(return_write_pointer, return_read_pointer) <= RETURN_DEPTH;

liveness "every read completes and the port reopens"
  table_count = 0 & port_open;
