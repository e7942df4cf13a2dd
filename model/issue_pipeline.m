-- issue stage, write slot, copy flip and compensation, cycle by cycle
-- two ports, two memories, one write slot in four

const
  PORTS: 2;
  FIFO_DEPTH: 2;
  MEMORIES: 2;
  SLOTS: 4;
  WRITE_SLOT: 3;
  WAIT_LIMIT: 2;
  -- issue edge to formatted result: one stage per memory, then formatting
  DEPTH: MEMORIES + 1;
  -- uncontended latency in this model: input, FIFO, issue, walk, compensation, output
  LATENCY: 2 + DEPTH + 1;
  SKIP_COMPENSATION_WHEN_LATE: true;
  ENGINE_WAITS_FOR_DRAIN: true;
  WRITE_OFFSET: 0;

type
  port_t: 0..PORTS-1;
  copy_t: 0..1;
  memory_t: 0..MEMORIES-1;
  slot_t: 0..SLOTS-1;
  wait_t: 0..WAIT_LIMIT;
  sequence_t: 0..1;
  count_t: 0..FIFO_DEPTH;
  stage_t: 0..DEPTH-1;
  kind_t: enum { EMPTY, LOOKUP, WRITE };
  request_t: record
    valid: boolean;
    fresh: boolean;
    waited: wait_t;
    sequence: sequence_t;
  end;
  entry_t: record
    kind: kind_t;
    port: port_t;
    waited: wait_t;
    sequence: sequence_t;
    copy: copy_t;
    memory: memory_t;
    compensated: boolean;
  end;
  update_kind_t: enum { NONE, TABLE_WRITE, COPY_FLIP };
  update_t: record
    kind: update_kind_t;
    copy: copy_t;
    memory: memory_t;
  end;

var
  input_register: array [port_t] of request_t;
  fifo: array [port_t] of array [count_t] of request_t;
  fifo_count: array [port_t] of count_t;
  accept_sequence: array [port_t] of sequence_t;
  expect_sequence: array [port_t] of sequence_t;
  last_served: port_t;
  slot: slot_t;
  buffer: update_t;
  active: copy_t;
  pipeline: array [stage_t] of entry_t;
  compensation: array [port_t] of entry_t;
  output_register: array [port_t] of entry_t;
  written: array [memory_t] of boolean;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.fresh;
  undefine r.waited;
  undefine r.sequence;
end;

procedure clear_entry(var e: entry_t);
begin
  e.kind := EMPTY;
  undefine e.port;
  undefine e.waited;
  undefine e.sequence;
  undefine e.copy;
  undefine e.memory;
  undefine e.compensated;
end;

function ready(p: port_t): boolean;
begin
  -- room for the request in the input register as well
  if input_register[p].valid then
    return fifo_count[p] + 1 < FIFO_DEPTH;
  else
    return fifo_count[p] < FIFO_DEPTH;
  endif;
end;

function old_copy_in_flight(): boolean;
begin
  for s: stage_t do
    if pipeline[s].kind = LOOKUP & pipeline[s].copy != active then
      return true;
    endif;
  endfor;
  return false;
end;

startstate
begin
  for p: port_t do
    clear_request(input_register[p]);
    for i: count_t do
      clear_request(fifo[p][i]);
    endfor;
    fifo_count[p] := 0;
    accept_sequence[p] := 0;
    expect_sequence[p] := 0;
    clear_entry(compensation[p]);
    clear_entry(output_register[p]);
  endfor;
  last_served := PORTS - 1;
  slot := 0;
  buffer.kind := NONE;
  undefine buffer.copy;
  undefine buffer.memory;
  active := 0;
  for s: stage_t do
    clear_entry(pipeline[s]);
  endfor;
  for m: memory_t do
    written[m] := false;
  endfor;
end;

-- after a flip the engine writes the new shadow copy only once the old
-- copy has drained, as sts_drained tells it
ruleset m: memory_t do
rule "offer write"
  buffer.kind = NONE & (!ENGINE_WAITS_FOR_DRAIN | !old_copy_in_flight())
==>
begin
  buffer.kind := TABLE_WRITE;
  buffer.copy := 1 - active;
  buffer.memory := m;
end;
end;

rule "offer flip"
  buffer.kind = NONE & (!ENGINE_WAITS_FOR_DRAIN | !old_copy_in_flight())
==>
begin
  buffer.kind := COPY_FLIP;
  buffer.copy := 1 - active;
  undefine buffer.memory;
end;

-- one clock edge; each port may present a request
ruleset present0: boolean; present1: boolean do
rule "clock edge"
  true
==>
var
  issued: entry_t;
  chosen: port_t;
  found: boolean;
  formatted: entry_t;
  late: boolean;
begin
  -- results leave the output registers
  for p: port_t do
    if output_register[p].kind = LOOKUP then
      assert output_register[p].sequence = expect_sequence[p] "results out of order";
      if output_register[p].waited <= 1 then
        assert 2 + output_register[p].waited + DEPTH + (output_register[p].compensated ? 1 : 0) = LATENCY
          "uncontended latency differs";
      endif;
      expect_sequence[p] := (expect_sequence[p] + 1) % 2;
    endif;
  endfor;

  -- memory stages: a write reaches memory m at stage m + WRITE_OFFSET, and
  -- never meets the lookup that reads memory m at stage m
  for m: memory_t do
    written[m] := m + WRITE_OFFSET < DEPTH
      & pipeline[m + WRITE_OFFSET].kind = WRITE & pipeline[m + WRITE_OFFSET].memory = m;
    assert !(written[m] & pipeline[m].kind = LOOKUP) "write meets lookup";
  endfor;

  -- output side: compensation register, then the output register
  formatted := pipeline[DEPTH - 1];
  for p: port_t do
    clear_entry(output_register[p]);
    if compensation[p].kind = LOOKUP then
      output_register[p] := compensation[p];
      clear_entry(compensation[p]);
    endif;
  endfor;
  if formatted.kind = LOOKUP then
    late := formatted.waited > 0 & SKIP_COMPENSATION_WHEN_LATE;
    if late then
      assert output_register[formatted.port].kind = EMPTY "two results of one port in one cycle";
      output_register[formatted.port] := formatted;
      output_register[formatted.port].compensated := false;
    else
      assert compensation[formatted.port].kind = EMPTY "compensation register overrun";
      compensation[formatted.port] := formatted;
      compensation[formatted.port].compensated := true;
    endif;
  endif;

  -- pipeline advances
  for i: stage_t do
    if i < DEPTH - 1 then
      pipeline[DEPTH - 1 - i] := pipeline[DEPTH - 2 - i];
    endif;
  endfor;

  -- issue: round robin in slots 0 to 2, the update buffer in the write slot
  clear_entry(issued);
  if slot = WRITE_SLOT then
    if buffer.kind = TABLE_WRITE then
      issued.kind := WRITE;
      issued.copy := buffer.copy;
      issued.memory := buffer.memory;
      undefine issued.port;
      undefine issued.waited;
      undefine issued.sequence;
      assert buffer.copy != active "write into the active copy";
      buffer.kind := NONE;
      undefine buffer.copy;
      undefine buffer.memory;
    elsif buffer.kind = COPY_FLIP then
      active := buffer.copy;
      buffer.kind := NONE;
      undefine buffer.copy;
      undefine buffer.memory;
    endif;
  else
    found := false;
    chosen := (last_served + 1) % PORTS;
    for k: port_t do
      if !found & fifo_count[(last_served + 1 + k) % PORTS] > 0 then
        chosen := (last_served + 1 + k) % PORTS;
        found := true;
      endif;
    endfor;
    if found then
      issued.kind := LOOKUP;
      issued.port := chosen;
      issued.copy := active;
      issued.sequence := fifo[chosen][0].sequence;
      if fifo[chosen][0].fresh then
        issued.waited := 0;
      else
        issued.waited := fifo[chosen][0].waited;
      endif;
      undefine issued.memory;
      last_served := chosen;
      for i: count_t do
        if i < FIFO_DEPTH then
          fifo[chosen][i] := fifo[chosen][i + 1];
        endif;
      endfor;
      clear_request(fifo[chosen][FIFO_DEPTH]);
      fifo_count[chosen] := fifo_count[chosen] - 1;
    endif;
  endif;
  pipeline[0] := issued;

  -- requests left in the FIFOs have waited one more cycle
  for p: port_t do
    for i: count_t do
      if fifo[p][i].valid then
        if fifo[p][i].fresh then
          fifo[p][i].fresh := false;
          fifo[p][i].waited := 1;
        elsif fifo[p][i].waited < WAIT_LIMIT then
          fifo[p][i].waited := fifo[p][i].waited + 1;
        endif;
      endif;
    endfor;
  endfor;

  -- input register into the FIFO, then new requests
  for p: port_t do
    if input_register[p].valid then
      fifo[p][fifo_count[p]] := input_register[p];
      fifo[p][fifo_count[p]].fresh := true;
      undefine fifo[p][fifo_count[p]].waited;
      fifo_count[p] := fifo_count[p] + 1;
      clear_request(input_register[p]);
    endif;
  endfor;
  if present0 & ready(0) then
    input_register[0].valid := true;
    input_register[0].sequence := accept_sequence[0];
    accept_sequence[0] := (accept_sequence[0] + 1) % 2;
  endif;
  if present1 & ready(1) then
    input_register[1].valid := true;
    input_register[1].sequence := accept_sequence[1];
    accept_sequence[1] := (accept_sequence[1] + 1) % 2;
  endif;

  slot := (slot + 1) % SLOTS;
end;
end;

-- copies in flight change only once, from older to younger lookups
invariant "lookups issued after a flip read the new copy"
  forall s: stage_t do forall t: stage_t do
    (s < t & pipeline[s].kind = LOOKUP & pipeline[t].kind = LOOKUP & pipeline[t].copy = active)
      -> pipeline[s].copy = active
  endforall endforall;

liveness "old copy drains"
  !old_copy_in_flight();
