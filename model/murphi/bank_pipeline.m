-- Bank bucket pipeline, B0 to B6, cycle by cycle

-- An epoch is scaled from 128 ticks to 2, so the drain interval's reset
-- value of 127 becomes 1. At most IN_FLIGHT_LIMIT requests are in the
-- pipeline at once, because the full arrival rate does not finish in five
-- minutes. The model starts two epochs after reset, so age 3 counts as idle.
const
  IN_FLIGHT_LIMIT: 3;
  EPOCH_TICKS: 2;
  DRAIN: EPOCH_TICKS - 1;
  ELAPSED_LIMIT: DRAIN + 1;

-- Only the watched bucket holds data. Requests to the other bucket are
-- lookups that pass through every stage and compare and always write, and
-- their values are left undefined because a correct pipeline never gives
-- them to the watched bucket.
type
  bucket_t: enum { WATCHED, OTHER };
  member_t: enum { FIRST_MEMBER, SECOND_MEMBER };
  phase_t: 0..EPOCH_TICKS - 1;
  elapsed_t: 0..ELAPSED_LIMIT;
  age_t: 0..3;
  status_t: enum { CLEAN, UNCORRECTABLE };
  op_t: enum { LOOKUP, SET_PENDING, BUCKET_WRITE, BUCKET_READ };

  -- Elapsed stands for the last-hit tick: it counts the ticks since the hit
  -- and stops where the idle test no longer changes, so that states which
  -- differ only in the tick's value merge.
  bucket_value_t: record
    current: member_t;
    pending: member_t;
    pending_valid: boolean;
    force: boolean;
    elapsed: elapsed_t;
  end;

  -- Status is what the stored check bits give on a read
  word_t: record
    value: bucket_value_t;
    status: status_t;
  end;

  entry_t: record
    word: word_t;
    age: age_t;
  end;

  -- Data is the set-pending merge or the full-write value, mask the status
  -- that a full write's flip mask leaves
  request_t: record
    valid: boolean;
    op: op_t;
    index: bucket_t;
    data: bucket_value_t;
    mask: status_t;
  end;

  read_stage_t: record
    request: request_t;
    read: entry_t;
  end;

  -- Near is an index match with the request one ahead, far the newest
  -- will-write match two to four ahead, both found in B2
  update_stage_t: record
    request: request_t;
    read: entry_t;
    near: boolean;
    far_hit: boolean;
    far: entry_t;
  end;

  write_stage_t: record
    valid: boolean;
    index: bucket_t;
    will_write: boolean;
    update: entry_t;
  end;

var
  phase: phase_t;
  memory: word_t;
  age: age_t;
  reference: entry_t;
  b0: request_t;
  b1: read_stage_t;
  b2: read_stage_t;
  b3: update_stage_t;
  b4: write_stage_t;
  b5: write_stage_t;
  b6: write_stage_t;

-- Bucket update

function Idle(entry: entry_t): boolean;
begin
  return entry.age >= 2 | entry.word.value.elapsed > DRAIN;
end;

function WillWrite(request: request_t; old: entry_t): boolean;
begin
  if request.index = OTHER then
    return true;
  end;
  switch request.op
  case BUCKET_WRITE:
    return true;
  case BUCKET_READ:
    return false;
  else
    return old.word.status != UNCORRECTABLE;
  end;
end;

-- An uncorrectable word still yields an update from its raw bits, as the
-- hardware builds one, and only the will-write bit keeps it out of memory.
-- A read passes its entry on unchanged for the response.
function Update(request: request_t; old: entry_t): entry_t;
var
  new: entry_t;
begin
  if request.op = BUCKET_WRITE then
    new.word.value := request.data;
    new.word.value.elapsed := 0;
    new.word.status := request.mask;
    new.age := 0;
    return new;
  end;

  new := old;
  if request.op = LOOKUP then
    if old.word.value.pending_valid & (old.word.value.force | Idle(old)) then
      new.word.value.current := old.word.value.pending;
      new.word.value.pending_valid := false;
      new.word.value.force := false;
    end;
    new.word.value.elapsed := 0;
    new.word.status := CLEAN;
    new.age := 0;
  elsif request.op = SET_PENDING then
    new.word.value.pending := request.data.pending;
    new.word.value.pending_valid := request.data.pending_valid;
    new.word.value.force := request.data.force;
    new.word.status := CLEAN;
  end;
  return new;
end;

-- Forwarding

function Writes(stage: write_stage_t): boolean;
begin
  return stage.valid & stage.will_write & stage.index = WATCHED;
end;

-- Index compare in B2 against a stage two to four requests ahead
function Forwards(stage: write_stage_t): boolean;
begin
  return Writes(stage);
end;

-- The request one ahead is still in B3 during the B2 compare, so its
-- will-write bit is taken from B4 here.
function UpdateInput(): entry_t;
begin
  if b3.near & b4.will_write then
    return b4.update;
  end;
  if b3.far_hit then
    return b3.far;
  end;
  return b3.read;
end;

-- The verifier cannot take a record-valued call inside an invariant, so the
-- comparison is made here.
function InputMatches(): boolean;
var
  input: entry_t;
begin
  input := UpdateInput();
  return input = reference;
end;

procedure StepAge(var value: age_t);
begin
  if !isundefined(value) & value < 2 then
    value := value + 1;
  end;
end;

procedure StepElapsed(var value: elapsed_t);
begin
  if !isundefined(value) & value < ELAPSED_LIMIT then
    value := value + 1;
  end;
end;

-- One clock edge

procedure Clock(incoming: request_t; advance: boolean);
var
  boundary: boolean;
  input: entry_t;
  next_b1: read_stage_t;
  next_b3: update_stage_t;
  next_b4: write_stage_t;
begin
  boundary := advance & phase = EPOCH_TICKS - 1;

  -- B3 update
  undefine next_b4;
  next_b4.valid := b3.request.valid;
  if b3.request.valid then
    undefine input;
    if b3.request.index = WATCHED & b3.request.op != BUCKET_WRITE then
      input := UpdateInput();
    end;
    next_b4.index := b3.request.index;
    next_b4.will_write := WillWrite(b3.request, input);
    if b3.request.index = WATCHED then
      next_b4.update := Update(b3.request, input);
    end;
  end;

  -- Reference, one request at a time in arrival order
  if b3.request.valid & b3.request.index = WATCHED then
    if WillWrite(b3.request, reference) then
      reference := Update(b3.request, reference);
    end;
  end;

  -- B2 index compares, newest first
  undefine next_b3;
  next_b3.request := b2.request;
  next_b3.read := b2.read;
  if b2.request.valid & b2.request.index = WATCHED & b2.request.op != BUCKET_WRITE then
    next_b3.near := b3.request.valid & b3.request.index = WATCHED;
    next_b3.far_hit := true;
    if Forwards(b4) then
      next_b3.far := b4.update;
    elsif Forwards(b5) then
      next_b3.far := b5.update;
    elsif Forwards(b6) then
      next_b3.far := b6.update;
    else
      next_b3.far_hit := false;
    end;
  end;

  -- Bucket and age read at the B1 edge see none of this edge's writes
  undefine next_b1;
  next_b1.request := b0;
  if b0.valid & b0.index = WATCHED & b0.op != BUCKET_WRITE then
    next_b1.read.word := memory;
    next_b1.read.age := age;
  end;

  -- Bucket write from B4, age write from B3
  if Writes(b4) then
    memory := b4.update.word;
  end;
  if Writes(next_b4) & (b3.request.op = LOOKUP | b3.request.op = BUCKET_WRITE) then
    age := 0;
  end;

  -- Shift
  b6 := b5;
  b5 := b4;
  b4 := next_b4;
  b3 := next_b3;
  b2 := b1;
  b1 := next_b1;
  b0 := incoming;

  -- An epoch boundary steps every age, those in flight included
  if boundary then
    StepAge(age);
    StepAge(reference.age);
    StepAge(b1.read.age);
    StepAge(b2.read.age);
    StepAge(b3.read.age);
    StepAge(b3.far.age);
    StepAge(b4.update.age);
    StepAge(b5.update.age);
    StepAge(b6.update.age);
  end;
  if advance then
    StepElapsed(memory.value.elapsed);
    StepElapsed(reference.word.value.elapsed);
    StepElapsed(b1.read.word.value.elapsed);
    StepElapsed(b2.read.word.value.elapsed);
    StepElapsed(b3.read.word.value.elapsed);
    StepElapsed(b3.far.word.value.elapsed);
    StepElapsed(b4.update.word.value.elapsed);
    StepElapsed(b5.update.word.value.elapsed);
    StepElapsed(b6.update.word.value.elapsed);
    phase := (phase + 1) % EPOCH_TICKS;
  end;
end;

-- Requests that stay in the pipeline after this edge, as B6 leaves
function InFlight(): 0..6;
var
  count: 0..6;
begin
  count := 0;
  if b0.valid then count := count + 1; end;
  if b1.request.valid then count := count + 1; end;
  if b2.request.valid then count := count + 1; end;
  if b3.request.valid then count := count + 1; end;
  if b4.valid then count := count + 1; end;
  if b5.valid then count := count + 1; end;
  return count;
end;

function Request(op: op_t; index: bucket_t): request_t;
var
  request: request_t;
begin
  undefine request;
  request.valid := true;
  request.op := op;
  request.index := index;
  return request;
end;

-- Memories are not cleared by reset, so the bucket may start uncorrectable

ruleset initial_status: status_t do
  startstate "start"
  begin
    phase := 0;
    memory.value.current := FIRST_MEMBER;
    memory.value.pending := FIRST_MEMBER;
    memory.value.pending_valid := false;
    memory.value.force := false;
    memory.value.elapsed := 0;
    memory.status := initial_status;
    age := 3;
    reference.word := memory;
    reference.age := age;
    undefine b0;
    undefine b1;
    undefine b2;
    undefine b3;
    undefine b4;
    undefine b5;
    undefine b6;
    b0.valid := false;
    b1.request.valid := false;
    b2.request.valid := false;
    b3.request.valid := false;
    b4.valid := false;
    b5.valid := false;
    b6.valid := false;
  end;
end;

-- One rule a cycle: the tick advances or not, and at most one request arrives

ruleset advance: boolean do

  rule "no request"
  var
    incoming: request_t;
  begin
    undefine incoming;
    incoming.valid := false;
    Clock(incoming, advance);
  end;

  rule "lookup"
    InFlight() < IN_FLIGHT_LIMIT
  ==>
  begin
    Clock(Request(LOOKUP, WATCHED), advance);
  end;

  rule "bucket read"
    InFlight() < IN_FLIGHT_LIMIT
  ==>
  begin
    Clock(Request(BUCKET_READ, WATCHED), advance);
  end;

  ruleset force: boolean do
    rule "set pending"
      InFlight() < IN_FLIGHT_LIMIT
    ==>
    var
      incoming: request_t;
    begin
      incoming := Request(SET_PENDING, WATCHED);
      incoming.data.pending := SECOND_MEMBER;
      incoming.data.pending_valid := true;
      incoming.data.force := force;
      Clock(incoming, advance);
    end;
  end;

  ruleset mask: status_t do
    rule "bucket write"
      InFlight() < IN_FLIGHT_LIMIT
    ==>
    var
      incoming: request_t;
    begin
      incoming := Request(BUCKET_WRITE, WATCHED);
      incoming.data.current := FIRST_MEMBER;
      incoming.data.pending := FIRST_MEMBER;
      incoming.data.pending_valid := false;
      incoming.data.force := false;
      incoming.mask := mask;
      Clock(incoming, advance);
    end;
  end;

  rule "other bucket"
    InFlight() < IN_FLIGHT_LIMIT
  ==>
  begin
    Clock(Request(LOOKUP, OTHER), advance);
  end;

end;

-- Data

invariant "B3 input matches the reference"
  b3.request.valid & b3.request.index = WATCHED & b3.request.op != BUCKET_WRITE
  -> InputMatches();

-- Order

invariant "B4 writes the newest value"
  Writes(b4) -> b4.update = reference;

invariant "memory matches the reference"
  age = reference.age & (Writes(b4) | memory = reference.word);

-- Deadlock

liveness "pipeline drains"
  !b0.valid & !b1.request.valid & !b2.request.valid & !b3.request.valid
  & !b4.valid & !b5.valid & !b6.valid;
