-- ----------------------------------------------------------------------------
-- slot_pipeline.m : one tuple's slot pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

const
  -- The write slot hashes its own key with the mask of its own cycle when
  -- this is true. That variant writes the wrong bucket and must fail.
  WRITE_RECOMPUTES_BUCKET : false;

  -- stages in which a check of the tuple holds off a mask or enable write
  HOLD_STAGE_A            : false;
  HOLD_READ               : true;
  HOLD_READ_DATA          : true;
  HOLD_DECISION           : true;
  MASK_WRITE_WAIT         : 3;

type
  Key        : 0..3;
  CommandKey : 2..3;
  Mask       : 0..1;
  Bucket     : 0..1;
  Way        : 0..1;
  Action     : scalarset(2);
  Ring       : enum { RING_NONE, RING_MASK_0, RING_MASK_1, RING_ENABLE_0, RING_ENABLE_1 };
  Kind       : enum { SLOT_IDLE, SLOT_LOOKUP, SLOT_CHECK, SLOT_WRITE, SLOT_CLEAR };
  Op         : enum { OP_INSERT, OP_DELETE };
  Status     : enum { STATUS_INSERTED, STATUS_UPDATED, STATUS_DELETED,
                      STATUS_NOT_FOUND, STATUS_BUCKET_FULL, STATUS_TUPLE_DISABLED };

  Entry : record
    valid  : boolean;
    action : Action;
  end;

  Word : array [Way] of Entry;

  Row : record
    keys : array [Way] of Key;
    word : Word;
  end;

  Slot : record
    kind          : Kind;
    key           : Key;
    bucket        : Bucket;
    enable        : boolean;
    op            : Op;
    action        : Action;
    row           : Row;
    spec_key      : Key;
    spec_enable   : boolean;
    expect_hit    : boolean;
    expect_action : Action;
    expect_status : Status;
  end;

  Decision : record
    pending   : boolean;
    write     : boolean;
    bucket    : Bucket;
    key       : Key;
    key_write : array [Way] of boolean;
    word      : Word;
    spec_key  : Key;
    outcome   : Status;
    action    : Action;
  end;

  Request : record
    valid        : boolean;
    enable_write : boolean;
    value        : 0..1;
  end;

var
  -- macros and configuration
  memory      : array [Bucket] of Row;
  mask        : Mask;
  enable      : boolean;
  request     : Request;
  hold_cycles : 0..MASK_WRITE_WAIT + 1;

  -- stage registers
  ingress     : Slot;
  stage_a     : Slot;
  read_stage  : Slot;
  read_data   : Slot;
  decision    : Decision;

  -- arbiter and top bookkeeping
  walk_bucket : 0..2;
  since_check : 0..3;
  command_key : Key;
  top_kind    : array [1..4] of Kind;

  -- reference table, indexed by masked key
  reference   : array [Key] of Entry;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

-- Mask bit 1 covers key bit 1 and key bit 0 is always kept.
function masked (key : Key; mask : Mask) : Key;
begin
  if mask = 1 then
    return key;
  endif;
  return key % 2;
end;

-- Only masked key 3 lands in bucket 1, so bucket 0 can be offered three
-- masked keys and fill up.
function bucket_of (key : Key) : Bucket;
begin
  if key = 3 then
    return 1;
  endif;
  return 0;
end;

procedure make_idle (var slot : Slot);
begin
  undefine slot;
  slot.kind := SLOT_IDLE;
end;

procedure make_invalid (var entry : Entry);
begin
  undefine entry;
  entry.valid := false;
end;

function expected_status (slot : Slot) : Status;
var
  used : 0..4;
begin
  if !slot.spec_enable then
    return STATUS_TUPLE_DISABLED;
  endif;

  if slot.op = OP_DELETE then
    if reference[slot.spec_key].valid then
      return STATUS_DELETED;
    endif;
    return STATUS_NOT_FOUND;
  endif;

  if reference[slot.spec_key].valid then
    return STATUS_UPDATED;
  endif;

  used := 0;
  for key : Key do
    if reference[key].valid & bucket_of(key) = bucket_of(slot.spec_key) then
      used := used + 1;
    endif;
  endfor;
  if used >= 2 then
    return STATUS_BUCKET_FULL;
  endif;
  return STATUS_INSERTED;
end;

-- slot schedule: walk first, write three slots after its check, one command
-- in flight, no clear while a command is in flight
function slot_allowed (kind : Kind; bucket : Bucket) : boolean;
begin
  if walk_bucket < 2 then
    return kind = SLOT_CLEAR & bucket = walk_bucket;
  endif;
  if since_check = 2 then
    return kind = SLOT_WRITE;
  endif;
  switch kind
  case SLOT_WRITE:
    return false;
  case SLOT_CHECK, SLOT_CLEAR:
    return since_check = 3;
  else
    return true;
  endswitch;
end;

function ring_allowed (ring : Ring) : boolean;
begin
  return ring = RING_NONE | !request.valid;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure clock (slot : Slot; ring : Ring);
var
  hold       : boolean;
  grant      : boolean;
  next_read  : Slot;
  next_stage : Slot;
  row        : Row;
  target     : Bucket;
  match      : array [Way] of boolean;
  hit_way    : Way;
  hit        : boolean;
  hit_action : Action;
  status     : Status;
begin
  -- mask write grant from the stages before the edge
  hold := (HOLD_STAGE_A & stage_a.kind = SLOT_CHECK)
        | (HOLD_READ & read_stage.kind = SLOT_CHECK)
        | (HOLD_READ_DATA & read_data.kind = SLOT_CHECK)
        | (HOLD_DECISION & decision.pending);
  grant := request.valid & !hold;
  if hold then
    hold_cycles := hold_cycles + 1;
  else
    hold_cycles := 0;
  endif;

  -- macro port
  make_idle(next_read);
  switch stage_a.kind
  case SLOT_LOOKUP, SLOT_CHECK:
    next_read := stage_a;
    next_read.row := memory[stage_a.bucket];
    if stage_a.kind = SLOT_LOOKUP then
      next_read.expect_hit := stage_a.spec_enable & reference[stage_a.spec_key].valid;
      if next_read.expect_hit then
        next_read.expect_action := reference[stage_a.spec_key].action;
      endif;
    else
      next_read.expect_status := expected_status(stage_a);
    endif;
    undefine next_read.spec_enable;

  case SLOT_CLEAR:
    for way : Way do
      make_invalid(memory[stage_a.bucket].word[way]);
      undefine memory[stage_a.bucket].keys[way];
    endfor;
    for masked_key : Key do
      if bucket_of(masked_key) = stage_a.bucket then
        make_invalid(reference[masked_key]);
      endif;
    endfor;

  case SLOT_WRITE:
    assert decision.pending "write slot without a pending check decision";
    if decision.write then
      if WRITE_RECOMPUTES_BUCKET then
        target := stage_a.bucket;
      else
        target := decision.bucket;
      endif;
      memory[target].word := decision.word;
      for way : Way do
        if decision.key_write[way] then
          memory[target].keys[way] := decision.key;
        endif;
      endfor;

      -- The stale key of an invalid way can never match, so it is dropped.
      for way : Way do
        if !memory[target].word[way].valid then
          undefine memory[target].keys[way];
        else
          assert !isundefined(memory[target].keys[way])
            "data: valid entry without a key written for it";
        endif;
      endfor;
    endif;

    switch decision.outcome
    case STATUS_INSERTED, STATUS_UPDATED:
      reference[decision.spec_key].valid := true;
      reference[decision.spec_key].action := decision.action;
    case STATUS_DELETED:
      make_invalid(reference[decision.spec_key]);
    else
    endswitch;

    undefine decision;
    decision.pending := false;
  else
  endswitch;

  -- decision stage
  assert (read_data.kind = SLOT_LOOKUP) = (top_kind[4] = SLOT_LOOKUP)
    "order: lookup result out of step with the top's delay line";
  assert (read_data.kind = SLOT_CHECK) = (top_kind[4] = SLOT_CHECK)
    "order: status out of step with the top's delay line";

  row := read_data.row;
  switch read_data.kind
  case SLOT_LOOKUP:
    for way : Way do
      match[way] := read_data.enable & row.word[way].valid
                  & row.keys[way] = read_data.key;
    endfor;
    hit := match[0] | match[1];
    if match[0] then
      hit_action := row.word[0].action;
    elsif match[1] then
      hit_action := row.word[1].action;
    endif;

    assert hit = read_data.expect_hit
      "data: lookup hit differs from the table before or after the write";
    if hit then
      assert hit_action = read_data.expect_action
        "data: lookup action is not the one written with its key";
    endif;

  case SLOT_CHECK:
    assert !decision.pending "check decision overwrites a pending one";
    for way : Way do
      match[way] := row.word[way].valid & row.keys[way] = read_data.key;
    endfor;

    undefine decision;
    decision.pending := true;
    decision.write := false;
    decision.bucket := read_data.bucket;
    decision.key := read_data.key;
    decision.word := row.word;
    decision.key_write[0] := false;
    decision.key_write[1] := false;
    decision.spec_key := read_data.spec_key;
    decision.outcome := read_data.expect_status;
    if read_data.op = OP_INSERT then
      decision.action := read_data.action;
    endif;

    if !read_data.enable then
      status := STATUS_TUPLE_DISABLED;
    elsif match[0] | match[1] then
      if match[0] then
        hit_way := 0;
      else
        hit_way := 1;
      endif;
      decision.write := true;
      if read_data.op = OP_INSERT then
        status := STATUS_UPDATED;
        decision.word[hit_way].action := read_data.action;
      else
        status := STATUS_DELETED;
        make_invalid(decision.word[hit_way]);
      endif;
    elsif read_data.op = OP_DELETE then
      status := STATUS_NOT_FOUND;
    elsif !row.word[0].valid | !row.word[1].valid then
      if !row.word[0].valid then
        hit_way := 0;
      else
        hit_way := 1;
      endif;
      status := STATUS_INSERTED;
      decision.write := true;
      decision.key_write[hit_way] := true;
      decision.word[hit_way].valid := true;
      decision.word[hit_way].action := read_data.action;
    else
      status := STATUS_BUCKET_FULL;
    endif;
    assert status = read_data.expect_status "status differs from the command's outcome";

    if !decision.write then
      undefine decision;
      decision.pending := true;
      decision.write := false;
      decision.outcome := status;
    endif;
  else
  endswitch;

  -- read data registered, macro read captured
  read_data := read_stage;
  read_stage := next_read;

  -- stage A, with the mask before this edge
  make_idle(next_stage);
  switch ingress.kind
  case SLOT_LOOKUP, SLOT_CHECK:
    next_stage := ingress;
    next_stage.key := masked(ingress.key, mask);
    next_stage.bucket := bucket_of(next_stage.key);
    next_stage.enable := enable;
    next_stage.spec_key := masked(ingress.key, mask);
    next_stage.spec_enable := enable;
  case SLOT_CLEAR:
    next_stage.kind := SLOT_CLEAR;
    next_stage.bucket := ingress.bucket;
  case SLOT_WRITE:
    next_stage.kind := SLOT_WRITE;
    if WRITE_RECOMPUTES_BUCKET then
      next_stage.bucket := bucket_of(masked(ingress.key, mask));
    endif;
  else
  endswitch;
  stage_a := next_stage;

  -- ingress from the slot register
  ingress := slot;
  if WRITE_RECOMPUTES_BUCKET then
    if slot.kind = SLOT_CHECK then
      command_key := slot.key;
    elsif slot.kind = SLOT_WRITE then
      ingress.key := command_key;
      undefine command_key;
    endif;
  endif;

  -- arbiter and top bookkeeping
  if slot.kind = SLOT_CLEAR & walk_bucket < 2 then
    walk_bucket := walk_bucket + 1;
  endif;
  if slot.kind = SLOT_CHECK then
    since_check := 0;
  elsif since_check < 3 then
    since_check := since_check + 1;
  endif;
  for stage := 4 to 2 by -1 do
    top_kind[stage] := top_kind[stage - 1];
  endfor;
  top_kind[1] := slot.kind;

  -- mask and enable registers
  if grant then
    if request.enable_write then
      enable := request.value = 1;
    else
      mask := request.value;
    endif;
    undefine request;
    request.valid := false;
  endif;

  if ring != RING_NONE then
    request.valid := true;
    request.enable_write := ring = RING_ENABLE_0 | ring = RING_ENABLE_1;
    if ring = RING_MASK_1 | ring = RING_ENABLE_1 then
      request.value := 1;
    else
      request.value := 0;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Slots
-- ----------------------------------------------------------------------------

ruleset ring : Ring do

  ruleset key : CommandKey do
    rule "lookup"
      slot_allowed(SLOT_LOOKUP, 0) & ring_allowed(ring)
    ==>
    var
      slot : Slot;
    begin
      make_idle(slot);
      slot.kind := SLOT_LOOKUP;
      slot.key := key;
      clock(slot, ring);
    end;

    rule "check delete"
      slot_allowed(SLOT_CHECK, 0) & ring_allowed(ring)
    ==>
    var
      slot : Slot;
    begin
      make_idle(slot);
      slot.kind := SLOT_CHECK;
      slot.key := key;
      slot.op := OP_DELETE;
      clock(slot, ring);
    end;

    ruleset action : Action do
      rule "check insert"
        slot_allowed(SLOT_CHECK, 0) & ring_allowed(ring)
      ==>
      var
        slot : Slot;
      begin
        make_idle(slot);
        slot.kind := SLOT_CHECK;
        slot.key := key;
        slot.op := OP_INSERT;
        slot.action := action;
        clock(slot, ring);
      end;
    endruleset;
  endruleset;

  rule "write"
    slot_allowed(SLOT_WRITE, 0) & ring_allowed(ring)
  ==>
  var
    slot : Slot;
  begin
    make_idle(slot);
    slot.kind := SLOT_WRITE;
    clock(slot, ring);
  end;

  ruleset bucket : Bucket do
    rule "clear"
      slot_allowed(SLOT_CLEAR, bucket) & ring_allowed(ring)
    ==>
    var
      slot : Slot;
    begin
      make_idle(slot);
      slot.kind := SLOT_CLEAR;
      slot.bucket := bucket;
      clock(slot, ring);
    end;
  endruleset;

endruleset;

-- ----------------------------------------------------------------------------
-- Power-up
-- ----------------------------------------------------------------------------

startstate "power-up"
begin
  -- macro content is random until the walk clears the action words
  undefine memory;
  mask := 0;
  enable := false;
  undefine request;
  request.valid := false;
  hold_cycles := 0;

  make_idle(ingress);
  make_idle(stage_a);
  make_idle(read_stage);
  make_idle(read_data);
  undefine decision;
  decision.pending := false;

  walk_bucket := 0;
  since_check := 3;
  undefine command_key;
  for stage := 1 to 4 do
    top_kind[stage] := SLOT_IDLE;
  endfor;

  for key : Key do
    make_invalid(reference[key]);
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ownership: one valid entry per masked key in a bucket"
  forall bucket : Bucket do
    isundefined(memory[bucket].word[0].valid)
    | !(memory[bucket].word[0].valid & memory[bucket].word[1].valid
        & memory[bucket].keys[0] = memory[bucket].keys[1])
  endforall;

invariant "deadlock: mask or enable write waits at most three cycles"
  hold_cycles <= MASK_WRITE_WAIT;

invariant "deadlock: check decision taken by its own write slot"
  !decision.pending | stage_a.kind = SLOT_WRITE;
