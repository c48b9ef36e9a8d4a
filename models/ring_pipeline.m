const
  -- planted fault for make check-mutants, 0 in the checked model
  FAULT: 0;

  SLOTS: 2;
  RESUME_LOW: 2;
  RESUME_HIGH: SLOTS;
  BURSTS: 2;
  MODULUS: 4;
  WRITER_QUEUE: 1;

type
  slot_t: 0..SLOTS-1;
  slots_t: 0..SLOTS;
  level_t: 1..SLOTS;
  burst_t: 0..BURSTS-1;
  bursts_t: 0..BURSTS;
  count_t: 0..MODULUS-1;
  data_t: 0..MODULUS;
  writer_depth_t: 0..WRITER_QUEUE;

  slot_state_t: enum { FREE, WRITTEN, COMMITTED, READ };
  kind_t: enum { TAKE, WRITE, FINISH, ABORT };
  writer_phase_t: enum { HUNT, WAIT, WRITING, DROP };
  lane_phase_t: enum { IDLE, READING };
  reset_phase_t: enum { RUNNING, ASSERTED, SEEN, ENDED };

  writer_message_t: record
    kind: kind_t;
    slot: slot_t;
    burst: burst_t;
    count: count_t;
  end;

  burst_request_t: record
    slot: slot_t;
    burst: burst_t;
    count: count_t;
  end;

  offer_t: record
    valid: boolean;
    slot: slot_t;
    count: count_t;
    missed: count_t;
  end;

  op_kind_t: enum { OP_TAKE, OP_WRITE, OP_FINISH, OP_ABORT, OP_RECLAIM, OP_OFFER, OP_RELEASE, OP_READ };

  stage_t: record
    valid: boolean;
    kind: op_kind_t;
    slot: slot_t;
    burst: burst_t;
    count: count_t;
  end;

  snapshot_t: record
    write_pointer: slot_t;
    read_pointer: slot_t;
    free: slots_t;
    committed: slots_t;
    paused: boolean;
    missed: count_t;
    lost: count_t;
    write_state: slot_state_t;
    read_state: slot_state_t;
    read_count: count_t;
    read_missed: count_t;
  end;

  result_t: record
    write_pointer: slot_t;
    read_pointer: slot_t;
    free: slots_t;
    committed: slots_t;
    paused: boolean;
    missed: count_t;
    lost: count_t;
    slot_write: boolean;
    slot: slot_t;
    state: slot_state_t;
    descriptor_write: boolean;
    descriptor_missed: count_t;
    answer: boolean;
    granted: boolean;
    offer: boolean;
    offer_count: count_t;
    offer_missed: count_t;
    clear_hold: boolean;
    delivered: boolean;
  end;

var
  resume: level_t;

  -- pipeline registers
  read_stage: stage_t;
  decide_stage: stage_t;
  snapshot: snapshot_t;
  write_stage: stage_t;
  result: result_t;

  -- capture writer
  writer_phase: writer_phase_t;
  writer_slot: slot_t;
  writer_burst: bursts_t;
  writer_count: count_t;
  writer_queue: array [0..WRITER_QUEUE-1] of writer_message_t;
  writer_queue_length: writer_depth_t;
  answer_valid: boolean;
  answer_granted: boolean;
  answer_slot: slot_t;

  -- ring tables
  slot_state: array [slot_t] of slot_state_t;
  slot_count: array [slot_t] of count_t;
  slot_missed: array [slot_t] of count_t;
  write_pointer: slot_t;
  read_pointer: slot_t;
  free: slots_t;
  committed: slots_t;
  paused: boolean;
  missed: count_t;
  lost: count_t;
  hold: boolean;
  writes_open: bursts_t;
  reads_open: bursts_t;

  -- sdram controller, in order per requester
  write_queue: array [burst_t] of burst_request_t;
  write_queue_length: bursts_t;
  read_queue: array [burst_t] of burst_request_t;
  read_queue_length: bursts_t;
  memory: array [slot_t] of array [burst_t] of data_t;

  -- lane and its crossings
  offer: offer_t;
  release_valid: boolean;
  release_slot: slot_t;
  request_queue: array [burst_t] of burst_request_t;
  request_queue_length: bursts_t;
  data_queue: array [burst_t] of data_t;
  data_queue_length: bursts_t;
  lane_phase: lane_phase_t;
  lane_slot: slot_t;
  lane_count: count_t;
  lane_requested: bursts_t;
  lane_received: bursts_t;

  core_reset: reset_phase_t;
  memory_reset: reset_phase_t;
  resets_enabled: boolean;

  -- checker state
  owner: array [slot_t] of count_t;
  offered_missed: count_t;
  last_delivered: count_t;
  last_valid: boolean;

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

function plus(a: count_t; b: count_t): count_t;
begin
  return (a + b) % MODULUS;
end;

function older(a: count_t): count_t;
begin
  return (a + MODULUS - 1) % MODULUS;
end;

function slots_in(state: slot_state_t): slots_t;
var total: slots_t;
begin
  total := 0;
  for s: slot_t do
    if slot_state[s] = state then total := total + 1; endif;
  endfor;
  return total;
end;

function memory_side_running(): boolean;
begin
  return memory_reset = RUNNING | memory_reset = ENDED;
end;

function lane_running(): boolean;
begin
  return core_reset = RUNNING & (memory_reset = RUNNING | memory_reset = ASSERTED);
end;

function lane_side_held(): boolean;
begin
  return hold | core_reset != RUNNING;
end;

procedure forget_slot(s: slot_t);
begin
  slot_state[s] := FREE;
  undefine slot_count[s];
  undefine slot_missed[s];
  undefine owner[s];
  for b: burst_t do undefine memory[s][b]; endfor;
end;

procedure clear_lane();
begin
  lane_phase := IDLE;
  undefine lane_slot;
  undefine lane_count;
  lane_requested := 0;
  lane_received := 0;
  for i: burst_t do undefine data_queue[i]; endfor;
  data_queue_length := 0;
end;

procedure clear_request_queue();
begin
  for i: burst_t do undefine request_queue[i]; endfor;
  request_queue_length := 0;
end;

procedure drop_offer();
begin
  offer.valid := false;
  undefine offer.slot;
  undefine offer.count;
  undefine offer.missed;
end;

procedure drop_release();
begin
  release_valid := false;
  undefine release_slot;
end;

procedure push_writer(kind: kind_t; slot: slot_t; burst: burst_t; count: count_t; use_slot: boolean; use_burst: boolean);
begin
  assert writer_queue_length < WRITER_QUEUE "writer queue overflow";
  writer_queue[writer_queue_length].kind := kind;
  if use_slot then writer_queue[writer_queue_length].slot := slot; endif;
  if use_burst then writer_queue[writer_queue_length].burst := burst; endif;
  writer_queue[writer_queue_length].count := count;
  writer_queue_length := writer_queue_length + 1;
end;

procedure pop_writer();
begin
  for i := 0 to WRITER_QUEUE - 1 do
    if i + 1 < writer_queue_length then
      writer_queue[i] := writer_queue[i + 1];
    else
      undefine writer_queue[i];
    endif;
  endfor;
  writer_queue_length := writer_queue_length - 1;
end;

procedure pop_request();
begin
  for i := 0 to BURSTS - 2 do
    if i + 1 < request_queue_length then request_queue[i] := request_queue[i + 1]; else undefine request_queue[i]; endif;
  endfor;
  undefine request_queue[BURSTS - 1];
  request_queue_length := request_queue_length - 1;
end;

procedure answer(granted: boolean; slot: slot_t);
begin
  assert !answer_valid "take answered twice";
  answer_valid := true;
  answer_granted := granted;
  if granted then answer_slot := slot; endif;
end;

procedure reset_memory_side();
begin
  for s: slot_t do
    slot_state[s] := FREE;
    undefine slot_count[s];
    undefine slot_missed[s];
    undefine owner[s];
    for b: burst_t do undefine memory[s][b]; endfor;
  endfor;
  write_pointer := 0;
  read_pointer := 0;
  free := SLOTS;
  committed := 0;
  paused := false;
  missed := 0;
  lost := 0;
  hold := false;
  writes_open := 0;
  reads_open := 0;
  for i: burst_t do
    undefine write_queue[i];
    undefine read_queue[i];
  endfor;
  write_queue_length := 0;
  read_queue_length := 0;
  for i := 0 to WRITER_QUEUE - 1 do undefine writer_queue[i]; endfor;
  writer_queue_length := 0;
  answer_valid := false;
  undefine answer_granted;
  undefine answer_slot;
  drop_offer();
  drop_release();
  clear_request_queue();
  undefine offered_missed;
  read_stage.valid := false;
  undefine read_stage.kind;
  undefine read_stage.slot;
  undefine read_stage.burst;
  undefine read_stage.count;
  decide_stage := read_stage;
  write_stage := read_stage;
  undefine snapshot;
  undefine result;
end;

-- picture counts are kept relative to the newest picture start, which is
-- always 0, so a start ages every count held in the model by one.
procedure age_counts();
begin
  if !isundefined(writer_count) then writer_count := older(writer_count); endif;
  for i := 0 to WRITER_QUEUE - 1 do
    if i < writer_queue_length then
      writer_queue[i].count := older(writer_queue[i].count);
    endif;
  endfor;
  for i: burst_t do
    if i < write_queue_length then write_queue[i].count := older(write_queue[i].count); endif;
    if i < data_queue_length & data_queue[i] < MODULUS then
      data_queue[i] := older(data_queue[i]);
    endif;
  endfor;
  for s: slot_t do
    if !isundefined(slot_count[s]) then slot_count[s] := older(slot_count[s]); endif;
    if !isundefined(owner[s]) then owner[s] := older(owner[s]); endif;
    for b: burst_t do
      if !isundefined(memory[s][b]) then
        if memory[s][b] < MODULUS then memory[s][b] := older(memory[s][b]); endif;
      endif;
    endfor;
  endfor;
  if offer.valid then offer.count := older(offer.count); endif;
  if lane_phase = READING then lane_count := older(lane_count); endif;
  if last_valid then last_delivered := older(last_delivered); endif;
  if !isundefined(read_stage.count) then read_stage.count := older(read_stage.count); endif;
  if !isundefined(decide_stage.count) then decide_stage.count := older(decide_stage.count); endif;
  if !isundefined(write_stage.count) then write_stage.count := older(write_stage.count); endif;
  if !isundefined(snapshot.read_count) then snapshot.read_count := older(snapshot.read_count); endif;
  if !isundefined(result.offer_count) then result.offer_count := older(result.offer_count); endif;
end;

ruleset level: RESUME_LOW..RESUME_HIGH do
  startstate "power up"
  begin
    resume := level;
    writer_phase := HUNT;
    undefine writer_slot;
    writer_burst := 0;
    undefine writer_count;
    reset_memory_side();
    clear_lane();
    core_reset := RUNNING;
    memory_reset := RUNNING;
    resets_enabled := true;
    undefine last_delivered;
    last_valid := false;
  end;
end;

-- capture writer

rule "writer start"
  memory_side_running() & writer_phase = HUNT & writer_queue_length < WRITER_QUEUE
==>
begin
  age_counts();
  writer_count := 0;
  push_writer(TAKE, 0, 0, writer_count, false, false);
  writer_phase := WAIT;
end;

rule "writer answer"
  memory_side_running() & answer_valid
==>
begin
  assert writer_phase = WAIT "take answer not expected";
  if answer_granted then
    writer_phase := WRITING;
    writer_slot := answer_slot;
    writer_burst := 0;
  else
    writer_phase := DROP;
    undefine writer_count;
  endif;
  answer_valid := false;
  undefine answer_granted;
  undefine answer_slot;
end;

rule "writer pixels"
  memory_side_running() & writer_phase = WRITING & writer_burst < BURSTS
  & writer_queue_length < WRITER_QUEUE
==>
begin
  push_writer(WRITE, writer_slot, writer_burst, writer_count, true, true);
  writer_burst := writer_burst + 1;
end;

rule "writer end"
  memory_side_running() & writer_phase = WRITING & writer_burst = BURSTS
  & writer_queue_length < WRITER_QUEUE
==>
begin
  push_writer(FINISH, 0, 0, writer_count, false, false);
  writer_phase := HUNT;
  undefine writer_slot;
  writer_burst := 0;
  undefine writer_count;
end;

rule "writer abort"
  memory_side_running() & writer_phase = WRITING & writer_queue_length < WRITER_QUEUE
==>
begin
  push_writer(ABORT, 0, 0, writer_count, false, false);
  writer_phase := HUNT;
  undefine writer_slot;
  writer_burst := 0;
  undefine writer_count;
end;

rule "writer drops skipped picture"
  memory_side_running() & writer_phase = DROP
==>
begin
  writer_phase := HUNT;
  undefine writer_count;
end;

-- slot pipeline

function channel_op_in_flight(): boolean;
begin
  if FAULT = 1 then return read_stage.valid | decide_stage.valid; endif;
  if FAULT = 2 then return false; endif;
  return read_stage.valid | decide_stage.valid | write_stage.valid;
end;

function writes_in_flight(): bursts_t;
var total: bursts_t;
begin
  total := 0;
  if read_stage.valid & read_stage.kind = OP_WRITE then total := total + 1; endif;
  if decide_stage.valid & decide_stage.kind = OP_WRITE then total := total + 1; endif;
  if write_stage.valid & write_stage.kind = OP_WRITE then total := total + 1; endif;
  return total;
end;

function reads_in_flight(): bursts_t;
var total: bursts_t;
begin
  total := 0;
  if read_stage.valid & read_stage.kind = OP_READ then total := total + 1; endif;
  if decide_stage.valid & decide_stage.kind = OP_READ then total := total + 1; endif;
  if write_stage.valid & write_stage.kind = OP_READ then total := total + 1; endif;
  return total;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.kind;
  undefine stage.slot;
  undefine stage.burst;
  undefine stage.count;
end;

-- select stage: the highest eligible candidate of the channel
procedure select(var chosen: stage_t);
begin
  clear_stage(chosen);
  if !memory_side_running() | channel_op_in_flight() then return; endif;

  if writer_queue_length > 0 then
    alias head: writer_queue[0] do
      if head.kind = TAKE
         | (head.kind = WRITE & write_queue_length + writes_in_flight() < BURSTS)
         | ((head.kind = FINISH | head.kind = ABORT) & writes_open = 0) then
        chosen.valid := true;
        switch head.kind
          case TAKE: chosen.kind := OP_TAKE;
          case WRITE: chosen.kind := OP_WRITE; chosen.slot := head.slot; chosen.burst := head.burst;
          case FINISH: chosen.kind := OP_FINISH;
          case ABORT: chosen.kind := OP_ABORT;
        endswitch;
        chosen.count := head.count;
        pop_writer();
        return;
      endif;
    endalias;
  endif;

  if hold & core_reset = RUNNING & reads_open = 0 then
    chosen.valid := true;
    chosen.kind := OP_RECLAIM;
    return;
  endif;

  if !hold & slot_state[read_pointer] = COMMITTED then
    chosen.valid := true;
    chosen.kind := OP_OFFER;
    return;
  endif;

  if !hold & release_valid then
    chosen.valid := true;
    chosen.kind := OP_RELEASE;
    chosen.slot := release_slot;
    drop_release();
    return;
  endif;

  if !hold & request_queue_length > 0 & read_queue_length + reads_in_flight() < BURSTS then
    chosen.valid := true;
    chosen.kind := OP_READ;
    chosen.slot := request_queue[0].slot;
    chosen.burst := request_queue[0].burst;
    pop_request();
    return;
  endif;
end;

-- read stage: registers the channel entry and the descriptor at the read pointer
procedure read_tables(var seen: snapshot_t);
begin
  seen.write_pointer := write_pointer;
  seen.read_pointer := read_pointer;
  seen.free := free;
  seen.committed := committed;
  seen.paused := paused;
  seen.missed := missed;
  seen.lost := lost;
  seen.write_state := slot_state[write_pointer];
  seen.read_state := slot_state[read_pointer];
  if isundefined(slot_count[read_pointer]) then
    undefine seen.read_count;
    undefine seen.read_missed;
  else
    seen.read_count := slot_count[read_pointer];
    seen.read_missed := slot_missed[read_pointer];
  endif;
end;

-- decide stage: every new field from the registered entry
procedure decide(op: stage_t; seen: snapshot_t; var out: result_t);
begin
  undefine out;
  out.write_pointer := seen.write_pointer;
  out.read_pointer := seen.read_pointer;
  out.free := seen.free;
  out.committed := seen.committed;
  out.paused := seen.paused;
  out.missed := seen.missed;
  out.lost := seen.lost;
  out.slot_write := false;
  out.answer := false;
  out.offer := false;
  out.descriptor_write := false;
  out.clear_hold := false;
  out.delivered := false;

  switch op.kind
  case OP_TAKE:
    out.answer := true;
    if (!seen.paused | seen.free >= resume) & seen.write_state = FREE then
      out.paused := false;
      out.free := seen.free - 1;
      out.slot_write := true;
      out.slot := seen.write_pointer;
      out.state := WRITTEN;
      out.granted := true;
    else
      out.paused := true;
      out.missed := plus(seen.missed, 1);
      out.granted := false;
    endif;

  case OP_FINISH:
    out.slot_write := true;
    out.slot := seen.write_pointer;
    out.state := COMMITTED;
    out.descriptor_write := true;
    out.descriptor_missed := seen.missed;
    out.missed := 0;
    out.committed := seen.committed + 1;
    out.write_pointer := next_slot(seen.write_pointer);

  case OP_ABORT:
    out.slot_write := true;
    out.slot := seen.write_pointer;
    out.state := FREE;
    out.free := seen.free + 1;
    out.missed := plus(seen.missed, 1);

  case OP_OFFER:
    if seen.read_state = COMMITTED then
      out.slot_write := true;
      out.slot := seen.read_pointer;
      out.state := READ;
      out.committed := seen.committed - 1;
      out.offer := true;
      out.offer_count := seen.read_count;
      out.offer_missed := plus(seen.read_missed, seen.lost);
    endif;

  case OP_RELEASE:
    out.slot_write := true;
    out.slot := seen.read_pointer;
    out.state := FREE;
    out.free := seen.free + 1;
    out.lost := 0;
    out.read_pointer := next_slot(seen.read_pointer);
    out.delivered := true;
    out.offer_count := seen.read_count;

  case OP_RECLAIM:
    out.clear_hold := true;
    if seen.read_state = READ then
      out.slot_write := true;
      out.slot := seen.read_pointer;
      out.state := FREE;
      out.free := seen.free + 1;
      out.lost := plus(plus(seen.lost, seen.read_missed), 1);
      out.read_pointer := next_slot(seen.read_pointer);
    endif;

  endswitch;
end;

-- write stage: the whole channel entry, one slot state, bursts and answers
procedure write_back(op: stage_t; out: result_t);
begin
  switch op.kind
  case OP_TAKE:
    assert out.granted -> slot_state[out.slot] = FREE "stale table write: take of a busy slot";
  case OP_WRITE:
    assert op.slot = write_pointer & slot_state[write_pointer] = WRITTEN
      "write burst for a slot not being written";
  case OP_FINISH:
    assert slot_state[out.slot] = WRITTEN "end without a written slot";
    for b: burst_t do
      assert memory[out.slot][b] = op.count "commit before every burst completed";
    endfor;
  case OP_ABORT:
    assert slot_state[out.slot] = WRITTEN "abort without a written slot";
  case OP_OFFER:
    assert out.slot_write -> slot_state[out.slot] = COMMITTED "stale table write: slot offered twice";
  case OP_RELEASE:
    assert op.slot = read_pointer & slot_state[read_pointer] = READ "release of a slot not being read";
    assert reads_open = 0 "release with read bursts open";
  case OP_READ:
    assert op.slot = read_pointer & slot_state[read_pointer] = READ "read burst for a slot not being read";
  case OP_RECLAIM:
    assert reads_open = 0 "slot reclaimed with read bursts open";
  endswitch;

  if op.kind = OP_WRITE then
    write_queue[write_queue_length].slot := op.slot;
    write_queue[write_queue_length].burst := op.burst;
    write_queue[write_queue_length].count := op.count;
    write_queue_length := write_queue_length + 1;
    writes_open := writes_open + 1;
    return;
  endif;

  if op.kind = OP_READ then
    read_queue[read_queue_length].slot := op.slot;
    read_queue[read_queue_length].burst := op.burst;
    undefine read_queue[read_queue_length].count;
    read_queue_length := read_queue_length + 1;
    reads_open := reads_open + 1;
    return;
  endif;

  if out.delivered then
    if last_valid then
      assert plus(plus(last_delivered, 1), offered_missed) = out.offer_count
        "picture count and missed count disagree";
    endif;
    last_delivered := out.offer_count;
    last_valid := true;
    undefine offered_missed;
  endif;

  if op.kind = OP_RECLAIM & out.slot_write then undefine offered_missed; endif;

  write_pointer := out.write_pointer;
  read_pointer := out.read_pointer;
  free := out.free;
  committed := out.committed;
  paused := out.paused;
  missed := out.missed;
  lost := out.lost;

  if out.slot_write then
    if out.state = FREE then
      forget_slot(out.slot);
    else
      slot_state[out.slot] := out.state;
    endif;
    if out.state = WRITTEN then
      owner[out.slot] := op.count;
      for b: burst_t do memory[out.slot][b] := MODULUS; endfor;
    endif;
  endif;

  if out.descriptor_write then
    slot_count[out.slot] := op.count;
    slot_missed[out.slot] := out.descriptor_missed;
    undefine owner[out.slot];
  endif;

  if out.answer then
    if out.granted then answer(true, out.slot); else answer(false, 0); endif;
  endif;

  -- the offer is lost when the cell's memory side is already held
  if out.offer then
    offered_missed := out.offer_missed;
    if !hold | FAULT = 3 then
      assert !offer.valid "offer cell still full";
      offer.valid := true;
      offer.slot := out.slot;
      offer.count := out.offer_count;
      offer.missed := out.offer_missed;
    endif;
  endif;

  -- a core reset seen again meanwhile keeps the hold
  if out.clear_hold & core_reset = RUNNING then hold := false; endif;
end;

ruleset bubble: boolean do
  rule "clock"
    memory_side_running()
  ==>
  var
    chosen: stage_t;
    seen: snapshot_t;
    out: result_t;
  begin
    -- select and read sample the tables before this edge's write-back
    if bubble then
      clear_stage(chosen);
    else
      select(chosen);
    endif;
    if read_stage.valid then
      read_tables(seen);
    else
      undefine seen;
    endif;

    if write_stage.valid then write_back(write_stage, result); endif;

    if decide_stage.valid then
      decide(decide_stage, snapshot, out);
      write_stage := decide_stage;
      result := out;
    else
      clear_stage(write_stage);
      undefine result;
    endif;

    decide_stage := read_stage;
    snapshot := seen;
    read_stage := chosen;
  end;
end;

-- sdram controller

rule "write completes"
  memory_side_running() & write_queue_length > 0
==>
begin
  alias head: write_queue[0] do
    assert slot_state[head.slot] = WRITTEN & owner[head.slot] = head.count
      "slot written by two pictures";
    memory[head.slot][head.burst] := head.count;
  endalias;
  for i := 0 to BURSTS - 2 do
    if i + 1 < write_queue_length then write_queue[i] := write_queue[i + 1]; else undefine write_queue[i]; endif;
  endfor;
  undefine write_queue[BURSTS - 1];
  write_queue_length := write_queue_length - 1;
  writes_open := writes_open - 1;
end;

rule "read completes"
  memory_side_running() & read_queue_length > 0
==>
begin
  alias head: read_queue[0] do
    assert slot_state[head.slot] = READ "slot read while not held by the lane";
    if !lane_side_held() then
      assert data_queue_length < BURSTS "read data queue overflow";
      data_queue[data_queue_length] := memory[head.slot][head.burst];
      data_queue_length := data_queue_length + 1;
    endif;
  endalias;
  for i := 0 to BURSTS - 2 do
    if i + 1 < read_queue_length then read_queue[i] := read_queue[i + 1]; else undefine read_queue[i]; endif;
  endfor;
  undefine read_queue[BURSTS - 1];
  read_queue_length := read_queue_length - 1;
  reads_open := reads_open - 1;
end;

-- lane

rule "lane takes offer"
  lane_running() & memory_reset = RUNNING & offer.valid
==>
begin
  assert lane_phase = IDLE "offer while the lane holds a picture";
  lane_phase := READING;
  lane_slot := offer.slot;
  lane_count := offer.count;
  lane_requested := 0;
  lane_received := 0;
  drop_offer();
end;

rule "lane requests burst"
  lane_running() & lane_phase = READING & lane_requested < BURSTS
==>
begin
  if memory_reset = RUNNING then
    assert request_queue_length < BURSTS "request queue overflow";
    request_queue[request_queue_length].slot := lane_slot;
    request_queue[request_queue_length].burst := lane_requested;
    undefine request_queue[request_queue_length].count;
    request_queue_length := request_queue_length + 1;
  endif;
  lane_requested := lane_requested + 1;
end;

rule "lane receives data"
  lane_running() & data_queue_length > 0
==>
begin
  assert lane_phase = READING & lane_received < lane_requested "read data not expected";
  assert data_queue[0] = lane_count "lane read another picture than offered";
  lane_received := lane_received + 1;
  for i := 0 to BURSTS - 2 do
    if i + 1 < data_queue_length then data_queue[i] := data_queue[i + 1]; else undefine data_queue[i]; endif;
  endfor;
  undefine data_queue[BURSTS - 1];
  data_queue_length := data_queue_length - 1;
end;

rule "lane releases"
  lane_running() & lane_phase = READING & lane_received = BURSTS & !release_valid
==>
begin
  if memory_reset = RUNNING then
    release_valid := true;
    release_slot := lane_slot;
  endif;
  clear_lane();
end;

-- core reset

-- progress is judged in states where no further reset will start, otherwise a
-- reset would always rescue a stuck ring and hide the deadlock.
rule "no further resets"
  resets_enabled
==>
begin
  resets_enabled := false;
end;

rule "core reset asserted"
  resets_enabled & core_reset = RUNNING & memory_reset = RUNNING
==>
begin
  core_reset := ASSERTED;
  clear_lane();
end;

rule "ring sees core reset"
  core_reset = ASSERTED
==>
begin
  core_reset := SEEN;
  hold := true;
  drop_offer();
  drop_release();
  clear_request_queue();
end;

rule "ring sees core reset end"
  core_reset = SEEN
==>
begin
  core_reset := RUNNING;
end;

-- tables

invariant "free count matches slot states"
  free = slots_in(FREE);

invariant "committed count matches slot states"
  committed = slots_in(COMMITTED);

invariant "one written and one read slot at most"
  (forall s: slot_t do forall t: slot_t do
     (s != t & slot_state[s] = WRITTEN -> slot_state[t] != WRITTEN)
     & (s != t & slot_state[s] = READ -> slot_state[t] != READ)
   endforall endforall);

invariant "written slot sits at the write pointer"
  forall s: slot_t do slot_state[s] = WRITTEN -> s = write_pointer endforall;

invariant "read slot sits at the read pointer"
  forall s: slot_t do slot_state[s] = READ -> s = read_pointer endforall;

invariant "burst counters match the controller"
  writes_open = write_queue_length & reads_open = read_queue_length;

invariant "writes only to the slot at the write pointer"
  forall i: burst_t do i < write_queue_length -> write_queue[i].slot = write_pointer endforall;

invariant "lane holds a read slot"
  (lane_phase = READING & memory_reset = RUNNING)
    -> (slot_state[lane_slot] = READ & lane_slot = read_pointer & !hold);

invariant "offer only outside a hold"
  offer.valid -> (!hold & slot_state[offer.slot] = READ);

-- progress

liveness "ring drains"
  memory_reset = RUNNING & core_reset = RUNNING & !hold
  & (forall s: slot_t do slot_state[s] = FREE endforall)
  & writer_queue_length = 0 & writes_open = 0 & reads_open = 0
  & lane_phase = IDLE & !offer.valid & !release_valid;

liveness "lane finishes a picture"
  memory_reset = RUNNING & core_reset = RUNNING
  & lane_phase = READING & lane_received = BURSTS;

liveness "capture commits a picture"
  memory_side_running() & writer_queue_length > 0 & writer_queue[0].kind = FINISH
  & writes_open = 0;
