-- eyre-phu slot, record and commit messages between lanes, one slice and the shader

const
  SLOTS: 2;
  LANES: 2;
  DEPTH: 1;
  RESETS: 2;
  DUPLICATES: 1;
  GENERATIONS: 2;
  MAX_DISTANCE: 1;
  OUTBOX: 3;
  COMMIT_QUEUE: 1;
  HELD_RECORDS: 2;
  RECORD_QUEUE: 2;

  -- Switches for the failing runs. The passing run keeps all three true.
  ACCEPT_DUPLICATE_RACE: true;
  SHADER_ANSWERS_BEFORE_LOAD: true;
  PULSES_LAND_BEFORE_LOAD: true;

type
  Slot: scalarset(SLOTS);
  Lane: scalarset(LANES);
  Generation: 0 .. GENERATIONS - 1;
  Distance: 0 .. MAX_DISTANCE;
  Epoch: 0 .. 1;

  SlotState: enum { Free, Awaiting, Checked };
  LaneState: enum { Running, Suspended };
  PacketKind: enum { LaneCommit, CreditLoad };

  Commit: record
    kind: PacketKind;
    slot: Slot;
    epoch: Epoch;
    no_hit: boolean;
    distance: Distance;
    owner: Lane;
    generation: Generation;
    duplicate: boolean;
  end;

  LaneRecord: record
    slot: Slot;
    epoch: Epoch;
    owner: Lane;
    generation: Generation;
    t_max: Distance;
  end;

  SlotEntry: record
    state: SlotState;
    owner: Lane;
    generation: Generation;
    t_max: Distance;
    by_duplicate: boolean;
  end;

  ResumeEntry: record
    owner: Lane;
    generation: Generation;
    t_max: Distance;
    by_duplicate: boolean;
  end;

  LaneEntry: record
    state: LaneState;
    generation: Generation;
    t_max: Distance;
    answered: boolean;
    answer_no_hit: boolean;
    answer_distance: Distance;
  end;

var
  -- unit
  epoch: Epoch;
  loaded: boolean;
  credits: 0 .. DEPTH;
  slots: array [Slot] of SlotEntry;
  record_queue: array [0 .. RECORD_QUEUE - 1] of LaneRecord;
  record_count: 0 .. RECORD_QUEUE;
  commit_queue: array [0 .. COMMIT_QUEUE - 1] of Commit;
  commit_count: 0 .. COMMIT_QUEUE;
  resume_queue: array [0 .. SLOTS - 1] of ResumeEntry;
  resume_count: 0 .. SLOTS;

  -- lanes
  lanes: array [Lane] of LaneEntry;
  robbed: array [Lane] of array [Generation] of boolean;

  -- shader
  buffers_used: 0 .. DEPTH;
  held: array [0 .. HELD_RECORDS - 1] of LaneRecord;
  held_count: 0 .. HELD_RECORDS;
  outbox: array [0 .. OUTBOX - 1] of Commit;
  outbox_count: 0 .. OUTBOX;
  pulses: 0 .. DEPTH;
  must_load: boolean;
  last_answer: Commit;
  duplicates_left: 0 .. DUPLICATES;

  -- environment
  resets_left: 0 .. RESETS;

-- queue helpers

procedure pop_record_queue();
begin
  for i: 0 .. RECORD_QUEUE - 1 do
    if i + 1 < record_count then
      record_queue[i] := record_queue[i + 1];
    end;
  end;
  record_count := record_count - 1;
  undefine record_queue[record_count];
end;

procedure pop_commit_queue();
begin
  for i: 0 .. COMMIT_QUEUE - 1 do
    if i + 1 < commit_count then
      commit_queue[i] := commit_queue[i + 1];
    end;
  end;
  commit_count := commit_count - 1;
  undefine commit_queue[commit_count];
end;

procedure pop_resume_queue();
begin
  for i: 0 .. SLOTS - 1 do
    if i + 1 < resume_count then
      resume_queue[i] := resume_queue[i + 1];
    end;
  end;
  resume_count := resume_count - 1;
  undefine resume_queue[resume_count];
end;

procedure pop_outbox();
begin
  for i: 0 .. OUTBOX - 1 do
    if i + 1 < outbox_count then
      outbox[i] := outbox[i + 1];
    end;
  end;
  outbox_count := outbox_count - 1;
  undefine outbox[outbox_count];
end;

procedure remove_held(index: 0 .. HELD_RECORDS - 1);
begin
  for i: 0 .. HELD_RECORDS - 1 do
    if i >= index & i + 1 < held_count then
      held[i] := held[i + 1];
    end;
  end;
  held_count := held_count - 1;
  undefine held[held_count];
end;

function load_in_outbox(): boolean;
begin
  for i: 0 .. OUTBOX - 1 do
    if i < outbox_count then
      if outbox[i].kind = CreditLoad then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure send(packet: Commit);
begin
  assert outbox_count < OUTBOX "model bound: shader outbox";
  outbox[outbox_count] := packet;
  outbox_count := outbox_count + 1;
end;

-- lanes

ruleset lane: Lane; slot: Slot do
  rule "suspend"
    lanes[lane].state = Running & slots[slot].state = Free
    & record_count < RECORD_QUEUE
  ==>
  var generation: Generation;
  begin
    generation := (lanes[lane].generation + 1) % GENERATIONS;
    lanes[lane].state := Suspended;
    lanes[lane].generation := generation;
    lanes[lane].answered := false;
    undefine lanes[lane].answer_no_hit;
    undefine lanes[lane].answer_distance;

    slots[slot].state := Awaiting;
    slots[slot].owner := lane;
    slots[slot].generation := generation;
    slots[slot].t_max := lanes[lane].t_max;
    slots[slot].by_duplicate := false;

    record_queue[record_count].slot := slot;
    record_queue[record_count].owner := lane;
    record_queue[record_count].generation := generation;
    record_queue[record_count].t_max := lanes[lane].t_max;
    record_count := record_count + 1;
  end;
endruleset;

-- record port

rule "send record"
  record_count > 0 & loaded & credits > 0 & held_count < HELD_RECORDS
==>
var sent: LaneRecord;
begin
  sent := record_queue[0];
  sent.epoch := epoch;
  pop_record_queue();
  credits := credits - 1;

  if buffers_used = DEPTH then
    error "record arrived with every shader buffer in use";
  end;
  buffers_used := buffers_used + 1;

  held[held_count] := sent;
  held_count := held_count + 1;
end;

rule "credit pulse"
  pulses > 0
==>
begin
  pulses := pulses - 1;
  if loaded then
    if credits = DEPTH then
      error "record credit count above the shader's depth";
    end;
    credits := credits + 1;
  end;
end;

-- shader

ruleset index: 0 .. HELD_RECORDS - 1; no_hit: boolean; distance: Distance do
  rule "shader commit"
    index < held_count & outbox_count < OUTBOX
    & (no_hit -> distance = 0)
  ==>
  var packet: Commit;
  var answered: LaneRecord;
  begin
    answered := held[index];
    packet.kind := LaneCommit;
    packet.slot := answered.slot;
    packet.epoch := answered.epoch;
    packet.no_hit := no_hit;
    packet.distance := distance;
    packet.owner := answered.owner;
    packet.generation := answered.generation;
    packet.duplicate := false;
    send(packet);
    remove_held(index);

    if lanes[answered.owner].state = Suspended
       & lanes[answered.owner].generation = answered.generation then
      lanes[answered.owner].answered := true;
      lanes[answered.owner].answer_no_hit := no_hit;
      lanes[answered.owner].answer_distance := distance;
    end;

    if duplicates_left > 0 then
      last_answer := packet;
    end;
  end;
endruleset;

rule "shader duplicate commit"
  duplicates_left > 0 & !isundefined(last_answer.kind) & outbox_count < OUTBOX
==>
var packet: Commit;
begin
  packet := last_answer;
  packet.duplicate := true;
  send(packet);
  duplicates_left := duplicates_left - 1;
  undefine last_answer;
end;

-- A buffer is freed only once its record has been answered, so at most DEPTH records
-- are held. The failing run lets the shader copy a record out and free its buffer first.
rule "shader frees a buffer"
  buffers_used > held_count | (buffers_used > 0 & !SHADER_ANSWERS_BEFORE_LOAD)
==>
begin
  buffers_used := buffers_used - 1;
  pulses := pulses + 1;
end;

-- The shader writes the full depth only with its buffers empty and every old record
-- answered. A load still waiting in the outbox at a reset serves the new epoch, since no
-- record can reach the shader between the load's issue and its effect.
rule "shader loads credits"
  must_load & buffers_used = 0 & outbox_count < OUTBOX
  & (held_count = 0 | !SHADER_ANSWERS_BEFORE_LOAD)
==>
var packet: Commit;
begin
  undefine packet;
  packet.kind := CreditLoad;
  send(packet);
  must_load := false;
end;

-- commit port and interval port

rule "accept load"
  outbox_count > 0 & outbox[0].kind = CreditLoad
  & (pulses = 0 | !PULSES_LAND_BEFORE_LOAD)
==>
begin
  pop_outbox();
  loaded := true;
  credits := DEPTH;
end;

rule "accept commit"
  outbox_count > 0 & outbox[0].kind = LaneCommit
  & commit_count < COMMIT_QUEUE
==>
var packet: Commit;
begin
  packet := outbox[0];
  pop_outbox();
  if packet.epoch = epoch & loaded then
    commit_queue[commit_count] := packet;
    commit_count := commit_count + 1;
  end;
end;

rule "grant commit"
  commit_count > 0
==>
var packet: Commit;
var slot: Slot;
var exempt: boolean;
begin
  packet := commit_queue[0];
  pop_commit_queue();
  slot := packet.slot;

  if slots[slot].state = Awaiting then
    -- A duplicate, or the commit of a record whose slot a duplicate took, may land on
    -- another lane. The interface does not tell these apart, and the lane they land on
    -- becomes a victim in turn. The mark is kept, since generations wrap.
    exempt := packet.duplicate | robbed[packet.owner][packet.generation];
    if packet.owner != slots[slot].owner
       | packet.generation != slots[slot].generation then
      if !ACCEPT_DUPLICATE_RACE | !exempt then
        error "lane granted another record's commit";
      end;
    end;
    if exempt then
      robbed[slots[slot].owner][slots[slot].generation] := true;
    end;
    slots[slot].by_duplicate := exempt;

    slots[slot].state := Checked;
    if !packet.no_hit & packet.distance <= slots[slot].t_max then
      slots[slot].t_max := packet.distance;
    end;
  end;
end;

ruleset slot: Slot do
  rule "free slot"
    slots[slot].state = Checked & resume_count < SLOTS
  ==>
  begin
    resume_queue[resume_count].owner := slots[slot].owner;
    resume_queue[resume_count].generation := slots[slot].generation;
    resume_queue[resume_count].t_max := slots[slot].t_max;
    resume_queue[resume_count].by_duplicate := slots[slot].by_duplicate;
    resume_count := resume_count + 1;
    undefine slots[slot];
    slots[slot].state := Free;
  end;
endruleset;

-- resume port

rule "resume"
  resume_count > 0
==>
var entry: ResumeEntry;
var lane: Lane;
var expected: Distance;
begin
  entry := resume_queue[0];
  pop_resume_queue();
  lane := entry.owner;

  if lanes[lane].state != Suspended then
    error "resume for a lane that is not suspended";
  end;
  if lanes[lane].generation != entry.generation then
    error "resume from an earlier suspend of the lane";
  end;

  if !entry.by_duplicate then
    if !lanes[lane].answered then
      error "lane resumed before the shader answered its record";
    end;
    expected := lanes[lane].t_max;
    if !lanes[lane].answer_no_hit & lanes[lane].answer_distance <= expected then
      expected := lanes[lane].answer_distance;
    end;
    if entry.t_max != expected then
      error "resumed t_max is neither the accepted distance nor unchanged";
    end;
  end;

  lanes[lane].state := Running;
  lanes[lane].t_max := entry.t_max;
  lanes[lane].answered := false;
  undefine lanes[lane].answer_no_hit;
  undefine lanes[lane].answer_distance;
end;

-- reset

rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  epoch := 1 - epoch;
  loaded := false;
  credits := 0;

  for s: Slot do
    undefine slots[s];
    slots[s].state := Free;
  end;
  undefine record_queue;
  record_count := 0;
  undefine commit_queue;
  commit_count := 0;
  undefine resume_queue;
  resume_count := 0;

  for l: Lane do
    if lanes[l].state = Suspended then
      lanes[l].state := Running;
      lanes[l].answered := false;
      undefine lanes[l].answer_no_hit;
      undefine lanes[l].answer_distance;
    end;
  end;

  must_load := !load_in_outbox();
end;

-- Dropping the remaining resets lets the liveness checks see runs that end without one.
rule "no more resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

startstate
begin
  epoch := 0;
  loaded := false;
  credits := 0;
  for s: Slot do
    undefine slots[s];
    slots[s].state := Free;
  end;
  undefine record_queue;
  record_count := 0;
  undefine commit_queue;
  commit_count := 0;
  undefine resume_queue;
  resume_count := 0;

  for l: Lane do
    lanes[l].state := Running;
    lanes[l].generation := 0;
    lanes[l].t_max := MAX_DISTANCE;
    lanes[l].answered := false;
    undefine lanes[l].answer_no_hit;
    undefine lanes[l].answer_distance;
    for g: Generation do
      robbed[l][g] := false;
    end;
  end;

  buffers_used := 0;
  undefine held;
  held_count := 0;
  undefine outbox;
  outbox_count := 0;
  pulses := 0;
  must_load := true;
  undefine last_answer;
  duplicates_left := DUPLICATES;
  resets_left := RESETS;
end;

-- ownership

invariant "a suspended lane is in exactly one slot or resume entry"
  forall l: Lane do
    (lanes[l].state = Suspended ->
       (exists s: Slot do
          slots[s].state != Free & slots[s].owner = l
          & slots[s].generation = lanes[l].generation end)
       | (exists i: 0 .. SLOTS - 1 do
          i < resume_count & resume_queue[i].owner = l
          & resume_queue[i].generation = lanes[l].generation end))
    & (forall s: Slot do forall t: Slot do
         (s != t & slots[s].state != Free & slots[t].state != Free)
         -> slots[s].owner != slots[t].owner end end)
    & (forall s: Slot do
         slots[s].state != Free -> lanes[slots[s].owner].state = Suspended end)
  end;

invariant "credits within the shader's depth"
  credits + buffers_used + pulses <= DEPTH | !loaded;

-- deadlock

liveness "every suspended lane resumes"
  forall l: Lane do lanes[l].state = Running end;
