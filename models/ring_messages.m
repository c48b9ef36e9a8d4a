const
  -- planted fault for make check-mutants, 0 in the checked model
  FAULT: 0;

  SLOTS: 2;
  RESUME_LOW: 1;
  RESUME_HIGH: SLOTS;
  BURSTS: 2;
  MODULUS: 4;
  WRITER_QUEUE: 2;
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

var
  resume: level_t;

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

-- arbiter

rule "arbiter take"
  memory_side_running() & writer_queue_length > 0 & writer_queue[0].kind = TAKE
==>
begin
  if (!paused | free >= resume) & slot_state[write_pointer] = FREE then
    paused := false;
    slot_state[write_pointer] := WRITTEN;
    free := free - 1;
    owner[write_pointer] := writer_queue[0].count;
    for b: burst_t do memory[write_pointer][b] := MODULUS; endfor;
    answer(true, write_pointer);
  else
    assert !(paused & free >= resume) "resume level reached without a free slot";
    paused := true;
    missed := plus(missed, 1);
    answer(false, 0);
  endif;
  pop_writer();
end;

rule "arbiter write"
  memory_side_running() & writer_queue_length > 0 & writer_queue[0].kind = WRITE
==>
begin
  assert writer_queue[0].slot = write_pointer & slot_state[write_pointer] = WRITTEN
    "write burst for a slot not being written";
  assert write_queue_length < BURSTS "controller write queue overflow";
  write_queue[write_queue_length].slot := writer_queue[0].slot;
  write_queue[write_queue_length].burst := writer_queue[0].burst;
  write_queue[write_queue_length].count := writer_queue[0].count;
  write_queue_length := write_queue_length + 1;
  writes_open := writes_open + 1;
  pop_writer();
end;

rule "arbiter commit"
  memory_side_running() & writer_queue_length > 0 & writer_queue[0].kind = FINISH
  & (writes_open = 0 | FAULT = 1)
==>
begin
  assert slot_state[write_pointer] = WRITTEN "end without a written slot";
  for b: burst_t do
    assert memory[write_pointer][b] = writer_queue[0].count "commit before every burst completed";
  endfor;
  slot_state[write_pointer] := COMMITTED;
  slot_count[write_pointer] := writer_queue[0].count;
  slot_missed[write_pointer] := missed;
  undefine owner[write_pointer];
  missed := 0;
  committed := committed + 1;
  write_pointer := next_slot(write_pointer);
  pop_writer();
end;

rule "arbiter abort"
  memory_side_running() & writer_queue_length > 0 & writer_queue[0].kind = ABORT
  & (writes_open = 0 | FAULT = 2)
==>
begin
  assert slot_state[write_pointer] = WRITTEN "abort without a written slot";
  forget_slot(write_pointer);
  free := free + 1;
  missed := plus(missed, 1);
  pop_writer();
end;

rule "arbiter offer"
  memory_side_running() & !hold & slot_state[read_pointer] = COMMITTED
==>
begin
  assert !offer.valid "offer cell still full";
  slot_state[read_pointer] := READ;
  committed := committed - 1;
  offer.valid := true;
  offer.slot := read_pointer;
  offer.count := slot_count[read_pointer];
  offer.missed := plus(slot_missed[read_pointer], lost);
  offered_missed := offer.missed;
  if FAULT = 3 then lost := 0; endif;
end;

rule "arbiter read"
  memory_side_running() & !hold & request_queue_length > 0
==>
begin
  assert request_queue[0].slot = read_pointer & slot_state[read_pointer] = READ
    "read burst for a slot not being read";
  assert read_queue_length < BURSTS "controller read queue overflow";
  read_queue[read_queue_length] := request_queue[0];
  read_queue_length := read_queue_length + 1;
  reads_open := reads_open + 1;
  for i := 0 to BURSTS - 2 do
    if i + 1 < request_queue_length then request_queue[i] := request_queue[i + 1]; else undefine request_queue[i]; endif;
  endfor;
  undefine request_queue[BURSTS - 1];
  request_queue_length := request_queue_length - 1;
end;

rule "arbiter release"
  memory_side_running() & !hold & release_valid
==>
begin
  assert release_slot = read_pointer & slot_state[read_pointer] = READ
    "release of a slot not being read";
  assert reads_open = 0 "release with read bursts open";
  if last_valid then
    assert plus(plus(last_delivered, 1), offered_missed) = slot_count[read_pointer]
      "picture count and missed count disagree";
  endif;
  last_delivered := slot_count[read_pointer];
  last_valid := true;
  forget_slot(read_pointer);
  lost := 0;
  undefine offered_missed;
  free := free + 1;
  read_pointer := next_slot(read_pointer);
  drop_release();
end;

rule "arbiter reclaim"
  memory_side_running() & hold & core_reset = RUNNING & (reads_open = 0 | FAULT = 4)
==>
begin
  if slot_state[read_pointer] = READ then
    if FAULT = 3 then
      lost := plus(lost, 1);
    else
      lost := plus(plus(lost, slot_missed[read_pointer]), 1);
    endif;
    forget_slot(read_pointer);
    undefine offered_missed;
    free := free + 1;
    read_pointer := next_slot(read_pointer);
  endif;
  hold := false;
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
end;

rule "ring sees core reset"
  core_reset = ASSERTED
==>
begin
  core_reset := SEEN;
  hold := true;
  if FAULT != 5 then drop_offer(); endif;
  drop_release();
  clear_request_queue();
end;

rule "ring sees core reset end"
  core_reset = SEEN
==>
begin
  core_reset := RUNNING;
end;

-- memory reset

rule "memory reset asserted"
  resets_enabled & memory_reset = RUNNING & core_reset = RUNNING
==>
begin
  memory_reset := ASSERTED;
  reset_memory_side();
  if writer_phase != HUNT then writer_phase := DROP; endif;
  undefine writer_slot;
  undefine writer_count;
  writer_burst := 0;
  last_valid := false;
  undefine last_delivered;
  for i: burst_t do undefine data_queue[i]; endfor;
  data_queue_length := 0;
end;

-- the memory side restarts only after the lane has seen the reset
rule "lane sees memory reset"
  memory_reset = ASSERTED
==>
begin
  memory_reset := ENDED;
  clear_lane();
end;

rule "lane sees memory reset end"
  memory_reset = ENDED
==>
begin
  memory_reset := RUNNING;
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
