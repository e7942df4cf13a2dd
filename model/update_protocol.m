-- copy flip and replay between one update channel and one partition
-- smallest colliding size: two commands, two memories, lookups every cycle

const
  COMMANDS: 2;
  MEMORIES: 2;
  SLOTS: 4;
  WRITE_SLOT: 3;
  DEPTH: 3;
  REPLAY_WAITS_FOR_DRAIN: true;
  FLIP_IN_WRITE_SLOT: true;

type
  copy_t: 0..1;
  version_t: 0..COMMANDS;
  memory_t: 0..MEMORIES-1;
  stage_t: 0..DEPTH-1;
  slot_t: 0..SLOTS-1;
  phase_t: enum { IDLE, FIRST_PASS, SEND_FLIP, WAIT_DRAIN, REPLAY, FINISHED };
  entry_kind_t: enum { EMPTY, LOOKUP, WRITE, FLIP };
  entry_t: record
    kind: entry_kind_t;
    copy: copy_t;
    memory: memory_t;
    version: version_t;
  end;

var
  tables: array [copy_t] of array [memory_t] of version_t;
  active: copy_t;
  slot: slot_t;
  buffer: entry_t;
  pipeline: array [stage_t] of entry_t;
  phase: phase_t;
  command: version_t;
  next_write: memory_t;
  flipped_version: version_t;

function drained(): boolean;
begin
  for s: stage_t do
    if pipeline[s].kind = LOOKUP & pipeline[s].copy != active then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_entry(var e: entry_t);
begin
  e.kind := EMPTY;
  undefine e.copy;
  undefine e.memory;
  undefine e.version;
end;

startstate
begin
  for c: copy_t do
    for m: memory_t do
      tables[c][m] := 0;
    endfor;
  endfor;
  active := 0;
  slot := 0;
  clear_entry(buffer);
  for s: stage_t do
    clear_entry(pipeline[s]);
  endfor;
  phase := IDLE;
  command := 0;
  next_write := 0;
  flipped_version := 0;
end;

-- engine: start a command
rule "start command"
  phase = IDLE & command < COMMANDS
==>
begin
  command := command + 1;
  next_write := 0;
  phase := FIRST_PASS;
end;

-- engine: offer one write of the current pass
rule "offer write"
  (phase = FIRST_PASS | phase = REPLAY) & buffer.kind = EMPTY
==>
begin
  buffer.kind := WRITE;
  buffer.copy := 1 - active;
  buffer.memory := next_write;
  buffer.version := command;
  if next_write = MEMORIES - 1 then
    if phase = FIRST_PASS then
      phase := SEND_FLIP;
    else
      phase := FINISHED;
    endif;
  else
    next_write := next_write + 1;
  endif;
end;

rule "offer flip"
  phase = SEND_FLIP & buffer.kind = EMPTY
==>
begin
  if FLIP_IN_WRITE_SLOT then
    buffer.kind := FLIP;
    buffer.copy := 1 - active;
    undefine buffer.memory;
    undefine buffer.version;
  else
    active := 1 - active;
    flipped_version := command;
  endif;
  phase := WAIT_DRAIN;
end;

-- engine: replay once the new copy is active and the old one drained
rule "start replay"
  phase = WAIT_DRAIN & buffer.kind = EMPTY & flipped_version = command
  & (drained() | !REPLAY_WAITS_FOR_DRAIN)
==>
begin
  next_write := 0;
  phase := REPLAY;
end;

rule "end command"
  phase = FINISHED & buffer.kind = EMPTY
==>
begin
  phase := IDLE;
end;

-- partition: one clock edge, with or without a new lookup
ruleset arrives: boolean do
rule "clock edge"
  true
==>
var
  issued: entry_t;
begin
  -- memory access at each stage
  for s: stage_t do
    if s >= 1 then
      if pipeline[s].kind = WRITE & pipeline[s].memory = s - 1 then
        tables[pipeline[s].copy][s - 1] := pipeline[s].version;
      endif;
      if pipeline[s].kind = LOOKUP then
        if s = 1 then
          pipeline[s].version := tables[pipeline[s].copy][0];
        else
          assert tables[pipeline[s].copy][s - 1] = pipeline[s].version "lookup mixes table versions";
        endif;
      endif;
    endif;
  endfor;

  -- advance
  for s: stage_t do
    if s < DEPTH - 1 then
      pipeline[DEPTH - 1 - s] := pipeline[DEPTH - 2 - s];
    endif;
  endfor;

  -- issue: the write slot takes the buffer, other slots a lookup
  clear_entry(issued);
  if slot = WRITE_SLOT then
    if buffer.kind = WRITE then
      issued := buffer;
      clear_entry(buffer);
    elsif buffer.kind = FLIP then
      active := buffer.copy;
      flipped_version := command;
      clear_entry(buffer);
    endif;
  elsif arrives then
    issued.kind := LOOKUP;
    issued.copy := active;
    undefine issued.memory;
    undefine issued.version;
    assert tables[active][0] = flipped_version & tables[active][MEMORIES - 1] = flipped_version
      "lookup issued on an incomplete or stale copy";
  endif;
  pipeline[0] := issued;

  slot := (slot + 1) % SLOTS;
end;
end;

invariant "shadow never active during a pass"
  (phase = FIRST_PASS | phase = REPLAY) -> buffer.kind != FLIP;

-- a command ends when its last write is accepted, so that write may still be
-- on its way down the pipeline; it lands before any later entry
invariant "both copies equal once the writes have landed"
  (phase = IDLE & buffer.kind = EMPTY
   & forall s: stage_t do pipeline[s].kind != WRITE endforall)
  -> forall m: memory_t do tables[0][m] = tables[1][m] endforall;

liveness "every command ends"
  phase = IDLE;
