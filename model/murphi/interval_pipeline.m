-- eyre-phu slice interval port, slot bank and resume window, one rule per clock cycle

const
  SLOTS: 2;
  LANES: 2;
  WINDOW: 2;
  COMMIT_QUEUE: 2;
  PORT_CREDITS: 1;
  DUPLICATES: 1;
  SEQUENCE: 4;

  -- Cycle after the commit grant at which the slot is freed. The design frees it when
  -- the read data is registered (cycle 6, two after the grant).
  FREE_DELAY: 2;

  -- The commit grant checks the awaiting bit. False checks the busy bit instead, for
  -- the failing run.
  CHECK_AWAITING: true;

type
  Slot: 0 .. SLOTS - 1;
  Lane: 0 .. LANES - 1;
  Sequence: 0 .. SEQUENCE - 1;
  Generation: 0 .. 1;

  LaneState: enum { Running, Queued, Held, Answered, Returning };

  CommitEntry: record
    slot: Slot;
    lane: Lane;
    generation: Generation;
    duplicate: boolean;
  end;

  -- one commit in cycles 5 to 8
  Stage: record
    valid: boolean;
    slot: Slot;
    lane: Lane;
    sequence: Sequence;
  end;

  WindowEntry: record
    lane: Lane;
    sequence: Sequence;
  end;

var
  -- slot allocator and interval port
  busy: array [Slot] of boolean;
  awaiting: array [Slot] of boolean;
  owner: array [Slot] of Lane;
  generation: array [Slot] of Generation;
  last_was_commit: boolean;

  -- slot bank, with the lane written as its data
  bank: array [Slot] of Lane;
  unread: array [Slot] of boolean;

  -- suspend path, one input entry and the cycle 4 write
  suspend_input: Lane;
  suspend_input_valid: boolean;
  write_valid: boolean;
  write_slot: Slot;
  write_lane: Lane;

  -- commit path, cycles 5 to 8
  commit_queue: array [0 .. COMMIT_QUEUE - 1] of CommitEntry;
  commit_count: 0 .. COMMIT_QUEUE;
  read_stage: Stage;
  data_stage: Stage;
  syndrome_stage: Stage;
  fill_stage: Stage;
  free_pending: array [Slot] of 0 .. FREE_DELAY;

  -- resume window, kept in fill order, and the cycle 10 output
  reserved: 0 .. WINDOW;
  window: array [0 .. WINDOW - 1] of WindowEntry;
  window_count: 0 .. WINDOW;
  output_valid: boolean;
  output_lane: Lane;
  output_sequence: Sequence;
  credits: 0 .. PORT_CREDITS;

  -- environment
  lanes: array [Lane] of LaneState;
  lane_slot: array [Lane] of Slot;
  lane_generation: array [Lane] of Generation;
  next_grant: Sequence;
  next_resume: Sequence;
  duplicates_left: 0 .. DUPLICATES;
  last_commit: CommitEntry;
  robbed: array [Lane] of array [Generation] of boolean;

procedure clear_stage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

-- Environment inputs for one cycle: a lane offers a suspend, the shader sends one commit
-- (for a held lane, or a copy of the last one), a resume credit comes back, and the free
-- slot the allocator would pick.
ruleset suspend_lane: Lane; offer_suspend: boolean;
        commit_lane: Lane; commit_kind: 0 .. 2;
        credit_return: boolean; pick: Slot do
rule "cycle"
  (offer_suspend -> lanes[suspend_lane] = Running)
  & (commit_kind = 1 -> lanes[commit_lane] = Held)
  & (commit_kind = 2 -> duplicates_left > 0 & !isundefined(last_commit.slot))
  & (commit_kind = 0 -> commit_lane = 0)
  & (!offer_suspend -> suspend_lane = 0)
  & (credit_return -> credits < PORT_CREDITS)
==>
var grant_suspend: boolean;
var grant_commit: boolean;
var head: CommitEntry;
var chosen: Slot;
var found: boolean;
var bank_accesses: 0 .. 2;
begin
  bank_accesses := 0;

  -- cycle 10: resume output taken
  if output_valid then
    if output_sequence != next_resume then
      error "resumes leave out of grant order";
    end;
    if lanes[output_lane] != Returning then
      error "resume for a lane that is not returning";
    end;
    lanes[output_lane] := Running;
    next_resume := (next_resume + 1) % SEQUENCE;
    output_valid := false;
    undefine output_lane;
    undefine output_sequence;
  end;

  -- cycle 9: oldest filled entry with a port credit, picked and cleared
  if window_count > 0 & credits > 0 then
    output_valid := true;
    output_lane := window[0].lane;
    output_sequence := window[0].sequence;
    credits := credits - 1;
    for i: 0 .. WINDOW - 1 do
      if i + 1 < window_count then
        window[i] := window[i + 1];
      end;
    end;
    window_count := window_count - 1;
    undefine window[window_count];
    reserved := reserved - 1;
  end;

  -- cycle 8: window fill
  if fill_stage.valid then
    if window_count = WINDOW then
      error "window fill without a free entry";
    end;
    window[window_count].lane := fill_stage.lane;
    window[window_count].sequence := fill_stage.sequence;
    window_count := window_count + 1;
    lanes[fill_stage.lane] := Returning;
  end;
  fill_stage := syndrome_stage;
  syndrome_stage := data_stage;

  -- cycle 6: read data registered
  data_stage := read_stage;

  -- cycle 5: slot bank read
  if read_stage.valid then
    bank_accesses := bank_accesses + 1;
    if bank[read_stage.slot] != read_stage.lane then
      error "slot bank read returns another lane's data";
    end;
    unread[read_stage.slot] := false;
  end;
  clear_stage(read_stage);

  -- cycle 4 of the suspend path: slot bank write
  if write_valid then
    bank_accesses := bank_accesses + 1;
    if unread[write_slot] then
      error "suspend overwrites a slot whose data has not been read";
    end;
    bank[write_slot] := write_lane;
    write_valid := false;
    undefine write_slot;
    undefine write_lane;
  end;
  if bank_accesses > 1 then
    error "two slot bank accesses in one cycle";
  end;

  -- interval port: suspend needs a free slot, commit a window reservation, and the two
  -- alternate while both wait
  found := false;
  for s: Slot do
    if !found & !busy[s] then
      chosen := s;
      found := true;
    end;
  end;
  if !busy[pick] then
    chosen := pick;
  end;

  grant_suspend := suspend_input_valid & found;
  grant_commit := commit_count > 0 & reserved < WINDOW;
  if grant_suspend & grant_commit then
    grant_suspend := last_was_commit;
    grant_commit := !last_was_commit;
  end;

  -- cycle 3 of the suspend path: allocate
  if grant_suspend then
    busy[chosen] := true;
    awaiting[chosen] := true;
    owner[chosen] := suspend_input;
    generation[chosen] := 1 - lane_generation[suspend_input];
    lane_generation[suspend_input] := generation[chosen];
    lane_slot[suspend_input] := chosen;
    lanes[suspend_input] := Held;
    write_valid := true;
    write_slot := chosen;
    write_lane := suspend_input;
    suspend_input_valid := false;
    undefine suspend_input;
    last_was_commit := false;
  end;

  -- cycle 4 of the commit path: awaiting check and clear, window reservation
  if grant_commit then
    head := commit_queue[0];
    for i: 0 .. COMMIT_QUEUE - 1 do
      if i + 1 < commit_count then
        commit_queue[i] := commit_queue[i + 1];
      end;
    end;
    commit_count := commit_count - 1;
    undefine commit_queue[commit_count];

    if (CHECK_AWAITING & awaiting[head.slot]) | (!CHECK_AWAITING & busy[head.slot]) then
      -- A duplicate that reaches a reused slot is taken as the new lane's commit. That
      -- lane's own commit then counts as a duplicate, and so on.
      if head.duplicate | robbed[head.lane][head.generation] then
        robbed[owner[head.slot]][generation[head.slot]] := true;
      elsif owner[head.slot] != head.lane | generation[head.slot] != head.generation then
        error "commit granted to a later lane of its slot";
      end;
      awaiting[head.slot] := false;
      unread[head.slot] := true;
      reserved := reserved + 1;
      read_stage.valid := true;
      read_stage.slot := head.slot;
      read_stage.lane := owner[head.slot];
      read_stage.sequence := next_grant;
      next_grant := (next_grant + 1) % SEQUENCE;
      free_pending[head.slot] := FREE_DELAY;
    end;
    last_was_commit := true;
  end;

  -- Slots are freed after the grants, so a slot freed in this cycle is seen by the
  -- allocator only in the next one.
  for s: Slot do
    if free_pending[s] > 0 then
      free_pending[s] := free_pending[s] - 1;
      if free_pending[s] = 0 then
        if !busy[s] then
          error "slot freed twice";
        end;
        if awaiting[s] then
          error "slot freed while awaiting a commit";
        end;
        busy[s] := false;
        undefine owner[s];
        undefine generation[s];
      end;
    end;
  end;

  -- inputs registered for the next cycle
  if offer_suspend & !suspend_input_valid then
    suspend_input_valid := true;
    suspend_input := suspend_lane;
    lanes[suspend_lane] := Queued;
  end;

  if commit_kind != 0 & commit_count < COMMIT_QUEUE then
    if commit_kind = 1 then
      commit_queue[commit_count].slot := lane_slot[commit_lane];
      commit_queue[commit_count].lane := commit_lane;
      commit_queue[commit_count].generation := lane_generation[commit_lane];
      commit_queue[commit_count].duplicate := false;
      if lanes[commit_lane] = Held then
        lanes[commit_lane] := Answered;
      end;
      if duplicates_left > 0 then
        last_commit := commit_queue[commit_count];
      end;
    else
      commit_queue[commit_count] := last_commit;
      commit_queue[commit_count].duplicate := true;
      duplicates_left := duplicates_left - 1;
      undefine last_commit;
    end;
    commit_count := commit_count + 1;
  end;

  if credit_return then
    credits := credits + 1;
  end;

  if reserved > WINDOW then
    error "window reservations exceed the window";
  end;
end;
endruleset;

startstate
begin
  for s: Slot do
    busy[s] := false;
    awaiting[s] := false;
    undefine owner[s];
    undefine generation[s];
    undefine bank[s];
    unread[s] := false;
    free_pending[s] := 0;
  end;
  last_was_commit := false;

  undefine suspend_input;
  suspend_input_valid := false;
  write_valid := false;
  undefine write_slot;
  undefine write_lane;

  undefine commit_queue;
  commit_count := 0;
  clear_stage(read_stage);
  clear_stage(data_stage);
  clear_stage(syndrome_stage);
  clear_stage(fill_stage);

  reserved := 0;
  undefine window;
  window_count := 0;
  output_valid := false;
  undefine output_lane;
  undefine output_sequence;
  credits := PORT_CREDITS;

  for l: Lane do
    lanes[l] := Running;
    undefine lane_slot[l];
    lane_generation[l] := 0;
    for g: Generation do
      robbed[l][g] := false;
    end;
  end;
  next_grant := 0;
  next_resume := 0;
  duplicates_left := DUPLICATES;
  undefine last_commit;
end;

invariant "reservations cover the window entries in use"
  window_count <= reserved & reserved <= WINDOW;

invariant "a busy slot has one owner"
  forall s: Slot do forall t: Slot do
    (s != t & busy[s] & busy[t]) -> owner[s] != owner[t]
  end end;

liveness "every suspended lane resumes"
  forall l: Lane do lanes[l] = Running end;
