-- ----------------------------------------------------------------------------
-- slot_messages.m : slot bus and status messages, arbiter and tuples
-- ----------------------------------------------------------------------------

const
  -- The arbiter pushes a direct answer into the status queue in the cycle it
  -- takes the command when this is false. That variant must fail.
  DIRECT_STATUS_IN_DELAY_LINE : true;

  SKID_ENTRIES                : 2;
  STATUS_ENTRIES              : 4;
  BUCKETS                     : 2;
  MASK_WRITE_WAIT             : 3;

type
  Tuple      : enum { TUPLE_THIS, TUPLE_OTHER };
  Answer     : enum { ANSWER_THIS, ANSWER_OTHER, ANSWER_ARBITER };
  Kind       : enum { SLOT_IDLE, SLOT_LOOKUP, SLOT_CHECK, SLOT_WRITE, SLOT_CLEAR };
  Bucket     : 0..BUCKETS - 1;
  Command    : enum { CMD_NONE, CMD_THIS_TUPLE, CMD_OTHER_TUPLE, CMD_DIRECT };

  Slot : record
    kind   : Kind;
    tuple  : Tuple;
    bucket : Bucket;
    direct : boolean;
  end;

  -- one tuple's view: its own checks by stage and the walk it has seen
  TupleState : record
    check      : array [0..4] of boolean;
    cleared    : boolean;
    walking    : boolean;
    next_clear : Bucket;
  end;

var
  -- arbiter
  cmd_ready     : boolean;
  skid          : array [0..SKID_ENTRIES - 1] of Answer;
  skid_count    : 0..SKID_ENTRIES;
  since_check   : 0..3;
  flight_tuple  : Tuple;
  walk_active   : boolean;
  walk_bucket   : Bucket;
  clear_pending : boolean;

  -- top delay line, slot register at 1 to partition output at 6
  line          : array [1..6] of Slot;

  -- status queue and command order
  queue_count   : 0..STATUS_ENTRIES;
  owed          : array [0..STATUS_ENTRIES - 1] of Answer;
  owed_count    : 0..STATUS_ENTRIES;

  -- tuples and the mask write of this tuple
  tuples        : array [Tuple] of TupleState;
  mask_request  : boolean;
  mask_wait     : 0..MASK_WRITE_WAIT + 1;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

procedure make_idle (var slot : Slot);
begin
  undefine slot;
  slot.kind := SLOT_IDLE;
  slot.direct := false;
end;

procedure power_up ();
begin
  cmd_ready := false;
  undefine skid;
  skid_count := 0;
  since_check := 3;
  undefine flight_tuple;
  walk_active := true;
  walk_bucket := 0;
  clear_pending := false;

  for stage := 1 to 6 do
    make_idle(line[stage]);
  endfor;

  queue_count := 0;
  undefine owed;
  owed_count := 0;

  for tuple : Tuple do
    for stage := 0 to 4 do
      tuples[tuple].check[stage] := false;
    endfor;
    tuples[tuple].cleared := false;
    tuples[tuple].walking := false;
    tuples[tuple].next_clear := 0;
  endfor;
  mask_request := false;
  mask_wait := 0;
end;

function answer_of (tuple : Tuple) : Answer;
begin
  if tuple = TUPLE_THIS then
    return ANSWER_THIS;
  endif;
  return ANSWER_OTHER;
end;

procedure push_status (answer : Answer);
begin
  assert queue_count < STATUS_ENTRIES "status with no free queue entry";
  assert owed_count > 0 & owed[0] = answer "status out of command order";
  for entry := 1 to STATUS_ENTRIES - 1 do
    if entry < owed_count then
      owed[entry - 1] := owed[entry];
    endif;
  endfor;
  owed_count := owed_count - 1;
  undefine owed[owed_count];
  queue_count := queue_count + 1;
end;

procedure pop_skid ();
begin
  if skid_count > 1 then
    skid[0] := skid[1];
  endif;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
end;

-- ----------------------------------------------------------------------------
-- Tuple side: every slot checked against what the tuple expects
-- ----------------------------------------------------------------------------

procedure tuple_takes (tuple : Tuple; slot : Slot);
var
  mine        : boolean;
  in_flight   : boolean;
begin
  alias state : tuples[tuple] do
    mine := (slot.kind = SLOT_CHECK | slot.kind = SLOT_WRITE) & slot.tuple = tuple;
    in_flight := state.check[0] | state.check[1] | state.check[2];

    if state.check[2] then
      assert slot.kind = SLOT_WRITE & mine "missing write slot three slots after the check";
    endif;

    switch slot.kind
    case SLOT_LOOKUP:
      assert state.cleared & !state.walking "lookup of a bucket the walk has not cleared";
    case SLOT_CHECK:
      if mine then
        assert state.cleared & !state.walking "check of a bucket the walk has not cleared";
        assert !in_flight "second check while one is in flight";
      endif;
    case SLOT_WRITE:
      if mine then
        assert state.check[2] "write slot with no pending check decision";
      endif;
    case SLOT_CLEAR:
      assert !in_flight "clear slot while a command is in flight";
      if slot.bucket = 0 then
        state.walking := true;
        state.next_clear := 0;
      endif;
      assert state.walking & slot.bucket = state.next_clear "clear slot out of walk order";
      if slot.bucket = BUCKETS - 1 then
        state.walking := false;
        state.cleared := true;
      else
        state.next_clear := slot.bucket + 1;
      endif;
    else
    endswitch;

    for stage := 4 to 1 by -1 do
      state.check[stage] := state.check[stage - 1];
    endfor;
    state.check[0] := slot.kind = SLOT_CHECK & mine;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure clock (command : Command; status_ready : boolean; ring_mask : boolean;
                 ring_clear : boolean);
var
  slot      : Slot;
  expected  : boolean;
  hold      : boolean;
begin
  -- merge register: statuses at edge 7 against the top's delay line
  for tuple : Tuple do
    expected := line[6].kind = SLOT_CHECK & line[6].tuple = tuple;
    assert tuples[tuple].check[4] = expected "status out of step with the top's delay line";
  endfor;
  if status_ready & queue_count > 0 then
    queue_count := queue_count - 1;
  endif;
  if line[6].kind = SLOT_CHECK then
    push_status(answer_of(line[6].tuple));
  endif;
  if line[6].direct then
    push_status(ANSWER_ARBITER);
  endif;

  -- mask write of this tuple, held by its checks in read, read data and decision
  hold := tuples[TUPLE_THIS].check[2] | tuples[TUPLE_THIS].check[3]
        | tuples[TUPLE_THIS].check[4];
  if mask_request then
    if hold then
      mask_wait := mask_wait + 1;
    else
      mask_request := false;
      mask_wait := 0;
    endif;
  elsif ring_mask then
    mask_request := true;
  endif;

  -- partitions take the slot register
  for tuple : Tuple do
    tuple_takes(tuple, line[1]);
  endfor;
  for stage := 6 to 2 by -1 do
    line[stage] := line[stage - 1];
  endfor;

  -- arbiter: next slot
  make_idle(slot);
  if walk_active then
    slot.kind := SLOT_CLEAR;
    slot.bucket := walk_bucket;
    if walk_bucket = BUCKETS - 1 then
      walk_active := false;
      undefine walk_bucket;
    else
      walk_bucket := walk_bucket + 1;
    endif;
  elsif since_check = 2 then
    slot.kind := SLOT_WRITE;
    slot.tuple := flight_tuple;
    undefine flight_tuple;
  elsif skid_count > 0 & skid[0] = ANSWER_ARBITER then
    slot.kind := SLOT_LOOKUP;
    if DIRECT_STATUS_IN_DELAY_LINE then
      slot.direct := true;
    else
      push_status(ANSWER_ARBITER);
    endif;
    pop_skid();
  elsif skid_count > 0 & since_check = 3 then
    slot.kind := SLOT_CHECK;
    if skid[0] = ANSWER_THIS then
      slot.tuple := TUPLE_THIS;
    else
      slot.tuple := TUPLE_OTHER;
    endif;
    flight_tuple := slot.tuple;
    pop_skid();
  elsif clear_pending & skid_count = 0 & since_check = 3 then
    slot.kind := SLOT_CLEAR;
    slot.bucket := 0;
    clear_pending := false;
    walk_active := true;
    walk_bucket := 1;
  else
    slot.kind := SLOT_LOOKUP;
  endif;
  line[1] := slot;

  if slot.kind = SLOT_CHECK then
    since_check := 0;
  elsif since_check < 3 then
    since_check := since_check + 1;
  endif;

  -- command accepted against the ready of the last edge
  if command != CMD_NONE & cmd_ready then
    assert skid_count < SKID_ENTRIES "command with no skid entry";
    assert owed_count + queue_count < STATUS_ENTRIES "command with no status credit";
    switch command
    case CMD_THIS_TUPLE:
      skid[skid_count] := ANSWER_THIS;
    case CMD_OTHER_TUPLE:
      skid[skid_count] := ANSWER_OTHER;
    else
      skid[skid_count] := ANSWER_ARBITER;
    endswitch;
    owed[owed_count] := skid[skid_count];
    skid_count := skid_count + 1;
    owed_count := owed_count + 1;
  endif;

  -- CONTROL.CLEAR from the ring
  if ring_clear & !walk_active then
    clear_pending := true;
  endif;

  cmd_ready := !walk_active & !clear_pending & skid_count < SKID_ENTRIES
             & owed_count + queue_count < STATUS_ENTRIES;
end;

-- ----------------------------------------------------------------------------
-- Edges and power-up
-- ----------------------------------------------------------------------------

ruleset command : Command; status_ready : boolean; ring_mask : boolean;
        ring_clear : boolean do
  rule "edge"
    !(ring_mask & mask_request) & !(ring_clear & (clear_pending | walk_active))
  ==>
  begin
    clock(command, status_ready, ring_mask, ring_clear);
  end;
endruleset;

startstate "power-up"
begin
  power_up();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "status credits cover every command owed"
  owed_count + queue_count <= STATUS_ENTRIES;

invariant "deadlock: mask write waits at most three cycles"
  mask_wait <= MASK_WRITE_WAIT;

invariant "deadlock: accepted commands are owed a status"
  skid_count <= owed_count;

liveness "deadlock: every command gets its status"
  owed_count = 0;

liveness "deadlock: the arbiter takes commands again"
  cmd_ready;
