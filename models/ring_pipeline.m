const
  -- planted fault for make check-mutants, 0 in the checked model
  FAULT: 0;

  SLOTS: 2;
  RESUME_LOW: 2;
  RESUME_HIGH: SLOTS;
  BURSTS: 2;
  MODULUS: 4;
  WRITER_QUEUE: 1;
  -- 0 checks safety only, without the states that exist only to judge progress
  PROGRESS: 1;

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
  group_t: 0..4;

  winner_t: record
    capture: boolean;
    ring: boolean;
    reclaim: boolean;
    release: boolean;
    release_slot: slot_t;
    read: boolean;
    read_slot: slot_t;
    read_burst: burst_t;
  end;

  stage_t: record
    valid: boolean;
    kind: op_kind_t;
    slot: slot_t;
    burst: burst_t;
    count: count_t;
    grant: boolean;
  end;

  snapshot_t: record
    write_pointer: slot_t;
    read_pointer: slot_t;
    free: slots_t;
    committed: slots_t;
    paused: boolean;
    missed: count_t;
    lost: count_t;
    reading: boolean;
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
    set_write_state: boolean;
    set_read_state: boolean;
    slot: slot_t;
    state: slot_state_t;
    descriptor_write: boolean;
    descriptor_missed: count_t;
    answer: boolean;
    granted: boolean;
    offer: boolean;
    offer_count: count_t;
    offer_missed: count_t;
    delivered: boolean;
  end;

var
  resume: level_t;

  -- pipeline registers, named after the stage that holds them
  winner: winner_t;
  select_stage: stage_t;
  read_stage: stage_t;
  snapshot: snapshot_t;
  decide_stage: stage_t;
  decision: result_t;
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
  writes_open: bursts_t;
  reads_open: bursts_t;
  writing: boolean;
  reading: boolean;
  has_committed: boolean;

  -- core reset as the memory side sees it
  reset_seen: boolean;
  hold: boolean;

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

-- every lane-facing cell keeps its memory side in reset while its core side is, so the
-- cells empty when the core reset starts, before the ring has seen it. A read requester
-- keeps offering the head it has already loaded until hold resets it, so requests stay.
-- The cells follow hold a cycle late, which no offer or burst can see, because none
-- reaches W within a cycle of hold changing.
function cells_reset(): boolean;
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

procedure flush_cells();
begin
  drop_offer();
  drop_release();
  clear_request_queue();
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

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.kind;
  undefine stage.slot;
  undefine stage.burst;
  undefine stage.count;
  undefine stage.grant;
end;

procedure clear_winner(var next: winner_t);
begin
  undefine next;
  next.capture := false;
  next.ring := false;
  next.release := false;
  next.read := false;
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
  writes_open := 0;
  reads_open := 0;
  writing := false;
  reading := false;
  has_committed := false;
  reset_seen := false;
  hold := false;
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
  flush_cells();
  undefine offered_missed;
  clear_winner(winner);
  clear_stage(select_stage);
  read_stage := select_stage;
  decide_stage := select_stage;
  write_stage := select_stage;
  undefine snapshot;
  undefine decision;
  undefine result;
end;

-- picture counts are kept relative to the newest picture start, which is
-- always 0, so a start ages every count held in the model by one.
procedure age_stage(var stage: stage_t);
begin
  if !isundefined(stage.count) then stage.count := older(stage.count); endif;
end;

procedure age_result(var out: result_t);
begin
  if !isundefined(out.offer_count) then out.offer_count := older(out.offer_count); endif;
end;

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
  age_stage(select_stage);
  age_stage(read_stage);
  age_stage(decide_stage);
  age_stage(write_stage);
  if !isundefined(snapshot.read_count) then snapshot.read_count := older(snapshot.read_count); endif;
  age_result(decision);
  age_result(result);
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
    -- the memory side leaves its reset as if a core reset were seen, so the first reclaim clears hold
    reset_seen := true;
    hold := true;
    core_reset := SEEN;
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

function winner_named(): boolean;
begin
  return winner.capture | winner.ring | winner.release | winner.read;
end;

-- channel interlock, with the winners that S chooses from in this cycle
function channel_busy(): boolean;
begin
  if FAULT = 2 then return false; endif;
  if FAULT = 1 then return select_stage.valid | read_stage.valid | decide_stage.valid | winner_named(); endif;
  if FAULT = 4 then return select_stage.valid | read_stage.valid | decide_stage.valid | write_stage.valid; endif;
  return select_stage.valid | read_stage.valid | decide_stage.valid | write_stage.valid | winner_named();
end;

function kind_in_flight(kind: op_kind_t): bursts_t;
var total: bursts_t;
begin
  total := 0;
  if select_stage.valid & select_stage.kind = kind then total := total + 1; endif;
  if read_stage.valid & read_stage.kind = kind then total := total + 1; endif;
  if decide_stage.valid & decide_stage.kind = kind then total := total + 1; endif;
  if write_stage.valid & write_stage.kind = kind then total := total + 1; endif;
  return total;
end;

function take_granted(): boolean;
begin
  return !writing & free != 0 & (!paused | free >= resume);
end;

-- group winners of the next cycle, from the tables and sources of this one
procedure form_winners(picked: boolean; hold_after: boolean; var next: winner_t);
var
  busy: boolean;
  reclaim_ready: boolean;
begin
  clear_winner(next);
  busy := channel_busy() | !picked;

  if writer_queue_length > 0 & !busy then
    switch writer_queue[0].kind
      case TAKE, WRITE: next.capture := true;
      case FINISH, ABORT: next.capture := writes_open = 0;
    endswitch;
  endif;

  reclaim_ready := hold & !reset_seen & core_reset != SEEN & reads_open = 0 & (reading | FAULT != 5);
  if !busy & (reclaim_ready | (!hold_after & !offer.valid & !cells_reset() & has_committed & !reading)) then
    next.ring := true;
    next.reclaim := reclaim_ready;
  endif;

  if release_valid & !hold_after & !busy then
    next.release := true;
    next.release_slot := release_slot;
  endif;

  if request_queue_length > 0 & !hold_after & !busy then
    next.read := true;
    next.read_slot := request_queue[0].slot;
    next.read_burst := request_queue[0].burst;
  endif;
end;

-- select stage: the winner of one group, checked only against the controller queue
procedure select(group: group_t; var chosen: stage_t);
begin
  clear_stage(chosen);

  if group = 1 & winner.capture & writer_queue_length > 0 then
    alias head: writer_queue[0] do
      if head.kind != WRITE | write_queue_length + kind_in_flight(OP_WRITE) < BURSTS then
        chosen.valid := true;
        switch head.kind
          case TAKE: chosen.kind := OP_TAKE; chosen.grant := take_granted();
          case WRITE: chosen.kind := OP_WRITE; chosen.slot := head.slot; chosen.burst := head.burst;
          case FINISH: chosen.kind := OP_FINISH;
          case ABORT: chosen.kind := OP_ABORT;
        endswitch;
        chosen.count := head.count;
        pop_writer();
      endif;
    endalias;
  endif;

  if group = 2 & winner.ring then
    chosen.valid := true;
    if winner.reclaim then chosen.kind := OP_RECLAIM; else chosen.kind := OP_OFFER; endif;
  endif;

  -- the winner keeps the slot, because a core reset may already have emptied the cell
  if group = 3 & winner.release then
    chosen.valid := true;
    chosen.kind := OP_RELEASE;
    chosen.slot := winner.release_slot;
    if release_valid then drop_release(); endif;
  endif;

  if group = 4 & winner.read & read_queue_length + kind_in_flight(OP_READ) < BURSTS then
    chosen.valid := true;
    chosen.kind := OP_READ;
    chosen.slot := winner.read_slot;
    chosen.burst := winner.read_burst;
    if request_queue_length > 0 then pop_request(); endif;
  endif;
end;

-- read stage: the channel entry, both flags and the descriptor at the read pointer
procedure read_tables(var seen: snapshot_t);
begin
  seen.write_pointer := write_pointer;
  seen.read_pointer := read_pointer;
  seen.free := free;
  seen.committed := committed;
  seen.paused := paused;
  seen.missed := missed;
  seen.lost := lost;
  seen.reading := reading;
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
  out.set_write_state := false;
  out.set_read_state := false;
  out.answer := false;
  out.offer := false;
  out.descriptor_write := false;
  out.delivered := false;

  switch op.kind
  case OP_TAKE:
    out.answer := true;
    out.granted := op.grant;
    if op.grant then
      out.paused := false;
      out.free := seen.free - 1;
      out.set_write_state := true;
      out.slot := seen.write_pointer;
      out.state := WRITTEN;
    else
      out.paused := true;
      out.missed := plus(seen.missed, 1);
    endif;

  case OP_FINISH:
    out.set_write_state := true;
    out.slot := seen.write_pointer;
    out.state := COMMITTED;
    out.descriptor_write := true;
    out.descriptor_missed := seen.missed;
    out.missed := 0;
    out.committed := seen.committed + 1;
    out.write_pointer := next_slot(seen.write_pointer);

  case OP_ABORT:
    out.set_write_state := true;
    out.slot := seen.write_pointer;
    out.state := FREE;
    out.free := seen.free + 1;
    out.missed := plus(seen.missed, 1);

  case OP_OFFER:
    out.set_read_state := true;
    out.slot := seen.read_pointer;
    out.state := READ;
    out.committed := seen.committed - 1;
    out.offer := true;
    if !isundefined(seen.read_count) then
      out.offer_count := seen.read_count;
      out.offer_missed := plus(seen.read_missed, seen.lost);
    endif;

  case OP_RELEASE:
    out.set_read_state := true;
    out.slot := seen.read_pointer;
    out.state := FREE;
    out.free := seen.free + 1;
    out.lost := 0;
    out.read_pointer := next_slot(seen.read_pointer);
    out.delivered := true;
    if !isundefined(seen.read_count) then out.offer_count := seen.read_count; endif;

  case OP_RECLAIM:
    if seen.reading then
      out.set_read_state := true;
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
    assert slot_state[out.slot] = COMMITTED "stale table write: slot offered twice";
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
  endif;

  if op.kind = OP_READ then
    read_queue[read_queue_length].slot := op.slot;
    read_queue[read_queue_length].burst := op.burst;
    undefine read_queue[read_queue_length].count;
    read_queue_length := read_queue_length + 1;
    reads_open := reads_open + 1;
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

  if op.kind = OP_RECLAIM & out.set_read_state then undefine offered_missed; endif;

  write_pointer := out.write_pointer;
  read_pointer := out.read_pointer;
  free := out.free;
  committed := out.committed;
  paused := out.paused;
  missed := out.missed;
  lost := out.lost;
  has_committed := out.committed != 0;

  if out.set_write_state then writing := out.state = WRITTEN; endif;
  if out.set_read_state then reading := out.state = READ; endif;

  if out.set_write_state | out.set_read_state then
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

  -- an offer into a cell held in reset is lost, and its slot stays read until the reclaim
  if out.offer then
    offered_missed := out.offer_missed;
    if !cells_reset() | FAULT = 3 then
      assert !offer.valid "offer cell still full";
      offer.valid := true;
      offer.slot := out.slot;
      offer.count := out.offer_count;
      offer.missed := out.offer_missed;
    endif;
  endif;
end;

-- one memory clock. Every stage works from the registers as they were before the edge, and
-- the write stage changes the tables last. The other channels and requesters are left out,
-- so the choice is free where they would decide it. picked is false when the round-robin
-- of every group names another channel, and group is the winner S takes (0 for none), as
-- the winners of the other channels can be of a higher group or held back by the queue.
ruleset picked: boolean; group: 0..4 do
  rule "clock"
    memory_side_running()
    & (group = 0 | (group = 1 & winner.capture) | (group = 2 & winner.ring)
       | (group = 3 & winner.release) | (group = 4 & winner.read))
  ==>
  var
    hold_after: boolean;
    next_winner: winner_t;
    chosen: stage_t;
    seen: snapshot_t;
    out: result_t;
  begin
    hold_after := reset_seen | (hold & !(write_stage.valid & write_stage.kind = OP_RECLAIM));
    form_winners(picked, hold_after, next_winner);
    select(group, chosen);

    if select_stage.valid then
      read_tables(seen);
    else
      undefine seen;
    endif;

    if read_stage.valid then
      decide(read_stage, snapshot, out);
    else
      undefine out;
    endif;

    if write_stage.valid then write_back(write_stage, result); endif;

    write_stage := decide_stage;
    result := decision;
    decide_stage := read_stage;
    decision := out;
    read_stage := select_stage;
    snapshot := seen;
    select_stage := chosen;
    winner := next_winner;

    -- reset registers
    hold := hold_after;
    reset_seen := core_reset = SEEN;
    if hold then
      if FAULT != 3 then drop_offer(); endif;
      drop_release();
      clear_request_queue();
    endif;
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
    if !cells_reset() then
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
  PROGRESS = 1 & resets_enabled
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
  drop_offer();
  drop_release();
end;

rule "ring sees core reset"
  core_reset = ASSERTED
==>
begin
  core_reset := SEEN;
end;

-- the reset lasts hundreds of memory cycles, so it ends only after hold is set
rule "ring sees core reset end"
  core_reset = SEEN & hold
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

invariant "written flag matches the slot table"
  writing = (slot_state[write_pointer] = WRITTEN);

invariant "read flag matches the slot table"
  reading = (slot_state[read_pointer] = READ);

invariant "flags give the free slot at the write pointer"
  (!writing & free != 0) = (slot_state[write_pointer] = FREE);

invariant "flags give the committed slot at the read pointer"
  (!reading & has_committed) = (slot_state[read_pointer] = COMMITTED);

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
  PROGRESS = 0 | memory_reset = RUNNING & core_reset = RUNNING & !hold
  & (forall s: slot_t do slot_state[s] = FREE endforall)
  & writer_queue_length = 0 & writes_open = 0 & reads_open = 0
  & lane_phase = IDLE & !offer.valid & !release_valid;

liveness "lane finishes a picture"
  PROGRESS = 0 | memory_reset = RUNNING & core_reset = RUNNING
  & lane_phase = READING & lane_received = BURSTS;

liveness "capture commits a picture"
  PROGRESS = 0 | memory_side_running() & writer_queue_length > 0 & writer_queue[0].kind = FINISH
  & writes_open = 0;
