-- Lookup pipeline cycle by cycle

-- One bank. Lines 0 and 1 share set 0, lines 2 and 3 are alone in sets 1
-- and 2. Lines 2 and 3 have the tag bits of line 0, so a tag word of the
-- wrong set can make a false hit. Lookups use lines 0 to LOOKUP_LINES - 1.
const
  ENTRIES: 2;
  SLOTS: 3;
  EGRESS: 4;
  RETRY_LIMIT: 1;
  LOOKUP_LINES: 2;
  EGRESS_STALLS: false;

-- Checked bounds on data-port waits. The release read can wait for one
-- stage-3 read and then for a fill of every other entry.
const
  FILL_WAIT_LIMIT: 1;
  RELEASE_WAIT_LIMIT: ENTRIES;

-- Design rules. Each failing run in model.mk flips one of them. FAIL_HELD
-- with FILL_WINS_ITS_ENTRY is the other correct failure push: the failed
-- entry waits in a register for a cycle without a fill push.
const
  FILL_STALLS_STAGE2: true;
  BYPASS_CHECKS_SET: true;
  BYPASS_FIRST_CYCLE: true;
  FAIL_WAITS_FOR_FILL: true;
  FILL_WINS_ITS_ENTRY: false;
  FAIL_HELD: false;
  CHECK_AT_PICK: false;
  RETIRE_CLEARS_BLOCKED: true;

type
  entry_t: 0..ENTRIES - 1;
  entry_input_t: 0..ENTRIES;
  slot_t: 0..SLOTS - 1;
  count_t: 0..SLOTS;
  line_t: 0..3;
  line_input_t: 0..4;
  set_t: 0..2;
  tag_t: 0..1;
  egress_t: 0..EGRESS;
  retry_t: 0..RETRY_LIMIT;
  state_t: enum { FREE, WAIT, PEND, FILLED, FAILED };
  decision_t: enum { IDLE, STALL, JOIN, HIT, ALLOC };

  entry_r: record
    state: state_t;
    line: line_t;
    head: slot_t;
    count: count_t;
    retries: retry_t;
    due: boolean;
    blocked: boolean;
  end;

  tag_r: record
    valid: boolean;
    tag: tag_t;
  end;

  lookup_r: record
    valid: boolean;
    line: line_t;
  end;

  stage2_r: record
    valid: boolean;
    line: line_t;
    match: array [entry_t] of boolean;
    first: boolean;
    tag: tag_r;
  end;

  entry_ref_r: record
    valid: boolean;
    entry: entry_t;
  end;

  slot_ref_r: record
    valid: boolean;
    slot: slot_t;
  end;

  word_r: record
    written: boolean;
    line: line_t;
    next: slot_t;
  end;

  word_write_r: record
    valid: boolean;
    slot: slot_t;
    word: word_r;
  end;

  answer_r: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
  end;

  next_line_r: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
    head: slot_t;
    count: count_t;
    failed: boolean;
  end;

  walker_r: record
    count: count_t;
    address: slot_t;
  end;

  line_register_r: record
    valid: boolean;
    failed: boolean;
    line: line_t;
  end;

  returned_r: record
    valid: boolean;
    slot: slot_t;
    line: line_t;
  end;

  -- The state is a record of register outputs (q). Each cycle computes the
  -- register inputs (d) from q and the inputs of the cycle, then loads them.
  -- owner and walking are bookkeeping of the model, not registers. The
  -- ready flags are functions of the rest, kept to make the guards cheap.
  machine_r: record
    entry: array [entry_t] of entry_r;
    tag: array [set_t] of tag_r;
    data: array [set_t] of line_t;
    stage1: lookup_r;
    stage2: stage2_r;
    stage3: lookup_r;
    stage4: boolean;
    allocated: entry_ref_r;
    free_entry: entry_ref_r;
    free_slot: slot_ref_r;
    slot_free: array [slot_t] of boolean;
    word: array [slot_t] of word_r;
    word_write: word_write_r;
    candidate: entry_ref_r;
    candidate_owned: boolean;
    pointer: entry_t;
    handoff: answer_r;
    failed_push: entry_ref_r;
    queue: array [entry_t] of entry_t;
    queued: 0..ENTRIES;
    next_line: next_line_r;
    release_read: line_register_r;
    line_register: line_register_r;
    walker: walker_r;
    returned: returned_r;
    egress_used: egress_t;
    egress_filled: egress_t;
    fill_wait: 0..FILL_WAIT_LIMIT;
    release_wait: 0..RELEASE_WAIT_LIMIT;
    owner: array [slot_t] of entry_ref_r;
    walking: array [slot_t] of boolean;
    index_ready: boolean;
    answer_ready: boolean;
  end;

var
  q: machine_r;

-- Address and ownership
function set_of(l: line_t): set_t;
begin
  return (l = 0 ? 0 : l - 1);
end;

function tag_of(l: line_t): tag_t;
begin
  return (l = 1 ? 1 : 0);
end;

function owns(e: entry_t): boolean;
begin
  return q.entry[e].state = PEND | q.entry[e].state = FILLED | q.entry[e].state = FAILED;
end;

function owned_by_other(e: entry_t): boolean;
begin
  return exists o: entry_t do
    o != e & owns(o) & set_of(q.entry[o].line) = set_of(q.entry[e].line)
  end;
end;

-- Data port of the bank
function fill_passes(): boolean;
begin
  return q.handoff.valid & q.entry[q.handoff.entry].state = PEND;
end;

function fill_writes(): boolean;
begin
  return fill_passes() & !q.stage3.valid;
end;

function fill_waits(): boolean;
begin
  return fill_passes() & q.stage3.valid;
end;

function walker_reads(): boolean;
begin
  return q.walker.count > 0 & !q.stage3.valid & q.egress_used < EGRESS;
end;

function release_requests(): boolean;
begin
  return q.next_line.valid & (q.walker.count = 0 | (q.walker.count = 1 & walker_reads()));
end;

function release_granted(): boolean;
begin
  return release_requests()
    & (q.next_line.failed | (!q.stage3.valid & !fill_writes()));
end;

function release_waits(): boolean;
begin
  return release_requests() & !release_granted();
end;

-- Stage 2 decision
function effective_match(e: entry_t): boolean;
begin
  if q.allocated.valid & q.allocated.entry = e then
    return q.entry[e].line = q.stage2.line;
  end;
  return q.stage2.match[e];
end;

function join_target(e: entry_t): boolean;
begin
  return effective_match(e) & (q.entry[e].state = WAIT | q.entry[e].state = PEND);
end;

function decision(): decision_t;
begin
  if !q.stage2.valid then
    return IDLE;
  end;
  if fill_writes() | (FILL_STALLS_STAGE2 & fill_waits()) | release_waits() then
    return STALL;
  end;
  if exists e: entry_t do join_target(e) end then
    return (q.free_slot.valid ? JOIN : STALL);
  end;
  if (exists e: entry_t do effective_match(e) & q.entry[e].state = FILLED end)
     | (q.stage2.tag.valid & q.stage2.tag.tag = tag_of(q.stage2.line)) then
    return (q.walker.count = 0 & EGRESS - q.egress_used >= 2 ? HIT : STALL);
  end;
  return (q.free_entry.valid & q.free_slot.valid ? ALLOC : STALL);
end;

function stage2_advances(): boolean;
var decided: decision_t;
begin
  decided := decision();
  return decided = JOIN | decided = HIT | decided = ALLOC;
end;

function stage1_advances(): boolean;
begin
  return q.stage1.valid & !fill_writes() & (!q.stage2.valid | stage2_advances());
end;

-- Request select
function eligible(e: entry_t): boolean;
begin
  return (q.entry[e].state = WAIT & !q.entry[e].blocked)
       | (q.entry[e].state = PEND & q.entry[e].due);
end;

-- Model bookkeeping
function quiet(): boolean;
begin
  return !q.stage1.valid & !q.stage2.valid & !q.stage3.valid & !q.stage4
       & q.walker.count = 0 & !q.returned.valid & q.queued = 0 & !q.next_line.valid
       & forall e: entry_t do q.entry[e].state = FREE end;
end;

function owned_slots(e: entry_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if q.owner[s].valid & q.owner[s].entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure free_entry(var entry: entry_r);
begin
  entry.state := FREE;
  undefine entry.line;
  undefine entry.head;
  undefine entry.count;
  undefine entry.retries;
  undefine entry.due;
  undefine entry.blocked;
end;

procedure clear_entry_ref(var ref: entry_ref_r);
begin
  ref.valid := false;
  undefine ref.entry;
end;

procedure clear_next_line(var stage: next_line_r);
begin
  stage.valid := false;
  undefine stage.entry;
  undefine stage.line;
  undefine stage.head;
  undefine stage.count;
  undefine stage.failed;
end;

procedure clear_lookup(var stage: lookup_r);
begin
  stage.valid := false;
  undefine stage.line;
end;

procedure clear_stage2(var stage: stage2_r);
begin
  stage.valid := false;
  undefine stage.line;
  undefine stage.match;
  undefine stage.first;
  undefine stage.tag;
end;

procedure clear_word(var word: word_r);
begin
  word.written := false;
  undefine word.line;
  undefine word.next;
end;

procedure set_ready_flags();
begin
  q.index_ready := !q.stage1.valid | stage1_advances();
  q.answer_ready := !q.handoff.valid | !fill_waits();
end;

-- One clock cycle
procedure cycle(line_in: line_input_t; answer_in: entry_input_t; due_in: entry_input_t; drain: boolean);
var
  d: machine_r;
  decided: decision_t;
  fill: boolean;
  granted: boolean;
  pushes: 0..3;
  egress_pushes: 0..3;
  writes: array [entry_t] of 0..3;
  found: boolean;
  e: entry_t;
  f: entry_t;
  c: entry_t;
  s: slot_t;
  a: line_t;
  set: set_t;
begin
  d := q;
  decided := decision();
  fill := fill_writes();
  granted := release_granted();
  pushes := 0;
  egress_pushes := 0;
  for i: entry_t do
    writes[i] := 0;
  end;

  -- Set replay due
  if due_in < ENTRIES then
    d.entry[due_in].due := true;
  end;

  -- Write the waiter word one edge after the decision
  if q.word_write.valid then
    d.word[q.word_write.slot] := q.word_write.word;
    d.word_write.valid := false;
    undefine d.word_write.slot;
    undefine d.word_write.word;
  end;

  -- Push the hit read one edge after stage 3
  if q.stage4 then
    egress_pushes := egress_pushes + 1;
    d.egress_filled := d.egress_filled + 1;
  end;
  d.stage4 := q.stage3.valid;

  -- Read the data macros in stage 3
  if q.stage3.valid then
    assert !isundefined(q.data[set_of(q.stage3.line)])
         & q.data[set_of(q.stage3.line)] = q.stage3.line "hit reads another line's data";
  end;
  clear_lookup(d.stage3);

  -- Push the tuple of the returned waiter word
  if q.returned.valid then
    assert q.line_register.valid "tuple without a line";
    if !q.line_register.failed then
      assert q.line_register.line = q.returned.line "tuple carries another line's data";
    end;
    d.slot_free[q.returned.slot] := true;
    clear_word(d.word[q.returned.slot]);
    egress_pushes := egress_pushes + 1;
    d.egress_filled := d.egress_filled + 1;
    d.returned.valid := false;
    undefine d.returned.slot;
    undefine d.returned.line;
  end;

  -- Load the line register from the release read
  if q.release_read.valid then
    d.line_register := q.release_read;
    d.release_read.valid := false;
    undefine d.release_read.failed;
    undefine d.release_read.line;
  end;

  -- Read one waiter word
  if walker_reads() then
    s := q.walker.address;
    assert q.word[s].written "walker reads a waiter word before its write";
    assert q.walking[s] "walker reads a slot outside its chain";
    d.walking[s] := false;
    d.returned.valid := true;
    d.returned.slot := s;
    d.returned.line := q.word[s].line;
    d.egress_used := d.egress_used + 1;
    d.walker.count := q.walker.count - 1;
    if q.walker.count > 1 then
      d.walker.address := q.word[s].next;
    else
      undefine d.walker.address;
      for x: slot_t do
        assert x = s | !q.walking[x] "waiter left out of the walk";
      end;
    end;
  end;

  -- Fill tag and data
  if fill then
    f := q.handoff.entry;
    set := set_of(q.entry[f].line);
    assert q.handoff.line = q.entry[f].line "fill with another line's data";
    for o: entry_t do
      assert !(o != f & q.entry[o].state = FILLED & set_of(q.entry[o].line) = set)
        "fill overwrites a line that release has not read";
    end;
    d.tag[set].valid := true;
    d.tag[set].tag := tag_of(q.handoff.line);
    d.data[set] := q.handoff.line;
    d.entry[f].state := FILLED;
    writes[f] := writes[f] + 1;
    pushes := pushes + 1;
    d.queue[q.queued] := f;
    d.queued := q.queued + 1;
  end;
  if q.handoff.valid & !fill_waits() then
    d.handoff.valid := false;
    undefine d.handoff.entry;
    undefine d.handoff.line;
  end;

  -- Push a failure deferred by a fill
  if q.failed_push.valid & !(FAIL_HELD & fill) then
    pushes := pushes + 1;
    assert pushes = 1 "two ready-queue pushes in one cycle";
    d.queue[d.queued] := q.failed_push.entry;
    d.queued := d.queued + 1;
    clear_entry_ref(d.failed_push);
  end;

  -- Check the registered candidate against current state
  if q.candidate.valid then
    c := q.candidate.entry;
    switch q.entry[c].state
    case WAIT:
      if (CHECK_AT_PICK ? q.candidate_owned : owned_by_other(c)) then
        if !(granted & set_of(q.next_line.line) = set_of(q.entry[c].line)) then
          d.entry[c].blocked := true;
        end;
      else
        d.entry[c].state := PEND;
        d.entry[c].due := false;
        undefine d.entry[c].blocked;
        writes[c] := writes[c] + 1;
      end;
    case PEND:
      if q.entry[c].due then
        if q.entry[c].retries < RETRY_LIMIT then
          d.entry[c].retries := q.entry[c].retries + 1;
          d.entry[c].due := false;
        elsif !(FAIL_WAITS_FOR_FILL & fill)
            & !(FILL_WINS_ITS_ENTRY & fill & q.handoff.entry = c)
            & !(FAIL_HELD & q.failed_push.valid) then
          d.entry[c].state := FAILED;
          writes[c] := writes[c] + 1;
          if fill | FAIL_HELD then
            d.failed_push.valid := true;
            d.failed_push.entry := c;
          else
            pushes := pushes + 1;
            d.queue[d.queued] := c;
            d.queued := d.queued + 1;
          end;
        end;
      end;
    else
    end;
  end;

  -- Pick the next candidate round robin
  found := false;
  clear_entry_ref(d.candidate);
  undefine d.candidate_owned;
  for i: entry_t do
    e := (q.pointer + i) % ENTRIES;
    if !found & eligible(e) & !(q.candidate.valid & q.candidate.entry = e) then
      found := true;
      d.candidate.valid := true;
      d.candidate.entry := e;
      d.pointer := (e + 1) % ENTRIES;
      if CHECK_AT_PICK & q.entry[e].state = WAIT then
        d.candidate_owned := owned_by_other(e);
      end;
    end;
  end;

  -- Grant the release line read and retire the entry
  if granted then
    e := q.next_line.entry;
    set := set_of(q.next_line.line);
    assert q.entry[e].state = (q.next_line.failed ? FAILED : FILLED) "entry changed after the next-line stage";
    assert q.entry[e].count = q.next_line.count "waiter joined after the next-line stage";
    assert owned_slots(e) = q.next_line.count "waiter count differs from the chain";
    for x: slot_t do
      if q.owner[x].valid & q.owner[x].entry = e then
        clear_entry_ref(d.owner[x]);
        d.walking[x] := true;
      end;
    end;
    d.walker.count := q.next_line.count;
    d.walker.address := q.next_line.head;
    d.release_read.valid := true;
    d.release_read.failed := q.next_line.failed;
    if !q.next_line.failed then
      d.release_read.line := q.data[set];
    else
      undefine d.release_read.line;
    end;
    free_entry(d.entry[e]);
    writes[e] := writes[e] + 1;
    for o: entry_t do
      if RETIRE_CLEARS_BLOCKED & o != e & d.entry[o].state = WAIT & set_of(d.entry[o].line) = set then
        d.entry[o].blocked := false;
      end;
    end;
    clear_next_line(d.next_line);
  end;

  -- Pop the ready queue into the next-line stage
  if q.queued > 0 & (!q.next_line.valid | granted) then
    assert q.entry[q.queue[0]].state = FILLED | q.entry[q.queue[0]].state = FAILED
      "released entry neither filled nor failed";
    e := q.queue[0];
    d.next_line.valid := true;
    d.next_line.entry := e;
    d.next_line.line := q.entry[e].line;
    d.next_line.head := q.entry[e].head;
    d.next_line.count := q.entry[e].count;
    d.next_line.failed := q.entry[e].state = FAILED;
    for i: entry_t do
      if i + 1 < d.queued then
        d.queue[i] := d.queue[i + 1];
      else
        undefine d.queue[i];
      end;
    end;
    d.queued := d.queued - 1;
  end;

  -- Apply the stage 2 decision
  if q.stage2.valid then
    a := q.stage2.line;
  end;
  switch decided
  case JOIN:
    for i: entry_t do
      if join_target(i) then
        e := i;
      end;
    end;
    assert (exists i: entry_t do i != e & join_target(i) end) = false "two join targets";
    s := q.free_slot.slot;
    d.entry[e].head := s;
    d.entry[e].count := q.entry[e].count + 1;
    d.word_write.valid := true;
    d.word_write.slot := s;
    d.word_write.word.written := true;
    d.word_write.word.line := a;
    d.word_write.word.next := q.entry[e].head;
    d.owner[s].valid := true;
    d.owner[s].entry := e;
  case ALLOC:
    e := q.free_entry.entry;
    s := q.free_slot.slot;
    assert q.entry[e].state = FREE "allocation of a busy entry";
    d.entry[e].state := WAIT;
    d.entry[e].line := a;
    d.entry[e].head := s;
    d.entry[e].count := 1;
    d.entry[e].retries := 0;
    d.entry[e].due := false;
    d.entry[e].blocked := false;
    writes[e] := writes[e] + 1;
    d.word_write.valid := true;
    d.word_write.slot := s;
    d.word_write.word.written := true;
    d.word_write.word.line := a;
    undefine d.word_write.word.next;
    d.owner[s].valid := true;
    d.owner[s].entry := e;
  case HIT:
    assert q.tag[set_of(a)].valid & q.data[set_of(a)] = a "hit on a line not in the buffer";
    d.stage3.valid := true;
    d.stage3.line := a;
    d.egress_used := d.egress_used + 1;
  case STALL:
    for i: entry_t do
      d.stage2.match[i] := effective_match(i);
    end;
    if fill & (set_of(q.handoff.line) = set_of(a) | !BYPASS_CHECKS_SET)
       & (BYPASS_FIRST_CYCLE | !q.stage2.first) then
      d.stage2.tag.valid := true;
      d.stage2.tag.tag := tag_of(q.handoff.line);
    end;
    d.stage2.first := false;
  else
  end;
  if decided = ALLOC then
    d.allocated.valid := true;
    d.allocated.entry := q.free_entry.entry;
  else
    clear_entry_ref(d.allocated);
  end;
  if decided = JOIN | decided = HIT | decided = ALLOC then
    clear_stage2(d.stage2);
  end;

  -- Advance stage 1 and compare against registered entries
  if stage1_advances() then
    a := q.stage1.line;
    d.stage2.valid := true;
    d.stage2.line := a;
    for i: entry_t do
      d.stage2.match[i] := q.entry[i].state != FREE & q.entry[i].line = a;
    end;
    d.stage2.first := true;
    d.stage2.tag := q.tag[set_of(a)];
    clear_lookup(d.stage1);
  end;

  -- Take a new index at the FIFO head
  if line_in < 4 then
    d.stage1.valid := true;
    d.stage1.line := line_in;
  end;

  -- Refill the prefetched entry and slot
  if !q.free_entry.valid | decided = ALLOC then
    found := false;
    clear_entry_ref(d.free_entry);
    for i: entry_t do
      if !found & q.entry[i].state = FREE & !(q.free_entry.valid & q.free_entry.entry = i) then
        found := true;
        d.free_entry.valid := true;
        d.free_entry.entry := i;
      end;
    end;
  end;
  if !q.free_slot.valid | decided = JOIN | decided = ALLOC then
    found := false;
    d.free_slot.valid := false;
    undefine d.free_slot.slot;
    for x: slot_t do
      if !found & q.slot_free[x] then
        found := true;
        d.free_slot.valid := true;
        d.free_slot.slot := x;
        d.slot_free[x] := false;
      end;
    end;
  end;

  -- Take an answer into the hand-off register
  if answer_in < ENTRIES then
    d.handoff.valid := true;
    d.handoff.entry := answer_in;
    d.handoff.line := q.entry[answer_in].line;
  end;

  -- Drain the egress head
  if drain then
    d.egress_filled := d.egress_filled - 1;
    d.egress_used := d.egress_used - 1;
  end;

  -- Check ports and writers
  assert pushes <= 1 "two ready-queue pushes in one cycle";
  assert egress_pushes <= 1 "two egress pushes in one cycle";
  for i: entry_t do
    assert writes[i] <= 1 "two writers of one entry state";
  end;

  -- Count waits for the data port
  if fill_waits() then
    assert q.fill_wait < FILL_WAIT_LIMIT "fill waits too long for the data port";
    d.fill_wait := q.fill_wait + 1;
  else
    d.fill_wait := 0;
  end;
  if release_waits() then
    assert q.release_wait < RELEASE_WAIT_LIMIT "release read waits too long for the data port";
    d.release_wait := q.release_wait + 1;
  else
    d.release_wait := 0;
  end;

  -- Drop fields that no later cycle reads
  for i: entry_t do
    if d.entry[i].state = FILLED | d.entry[i].state = FAILED then
      undefine d.entry[i].retries;
      undefine d.entry[i].due;
    end;
  end;
  if !d.stage2.valid then
    clear_entry_ref(d.allocated);
  end;
  if d.walker.count = 0 & !d.returned.valid & !d.release_read.valid then
    d.line_register.valid := false;
    undefine d.line_register.failed;
    undefine d.line_register.line;
  end;

  q := d;
  set_ready_flags();
end;

startstate "after sweep"
begin
  for e: entry_t do
    free_entry(q.entry[e]);
  end;
  for s: set_t do
    q.tag[s].valid := false;
    undefine q.tag[s].tag;
    undefine q.data[s];
  end;
  clear_lookup(q.stage1);
  clear_stage2(q.stage2);
  clear_lookup(q.stage3);
  q.stage4 := false;
  clear_entry_ref(q.allocated);
  clear_entry_ref(q.free_entry);
  q.free_slot.valid := false;
  undefine q.free_slot.slot;
  for s: slot_t do
    q.slot_free[s] := true;
    clear_word(q.word[s]);
    clear_entry_ref(q.owner[s]);
    q.walking[s] := false;
  end;
  q.word_write.valid := false;
  undefine q.word_write.slot;
  undefine q.word_write.word;
  clear_entry_ref(q.candidate);
  undefine q.candidate_owned;
  q.pointer := 0;
  q.handoff.valid := false;
  undefine q.handoff.entry;
  undefine q.handoff.line;
  clear_entry_ref(q.failed_push);
  undefine q.queue;
  q.queued := 0;
  clear_next_line(q.next_line);
  q.release_read.valid := false;
  undefine q.release_read.failed;
  undefine q.release_read.line;
  q.line_register.valid := false;
  undefine q.line_register.failed;
  undefine q.line_register.line;
  q.walker.count := 0;
  undefine q.walker.address;
  q.returned.valid := false;
  undefine q.returned.slot;
  undefine q.returned.line;
  q.egress_used := 0;
  q.egress_filled := 0;
  q.fill_wait := 0;
  q.release_wait := 0;
  set_ready_flags();
end;

-- Inputs of one cycle: index, answer, replay timer, egress drain
ruleset line_in: line_input_t; answer_in: entry_input_t; due_in: entry_input_t; drain: boolean do
  rule "cycle"
    (line_in = 4 | (q.index_ready & line_in < LOOKUP_LINES))
    & (answer_in = ENTRIES | (q.answer_ready & q.entry[answer_in].state = PEND))
    & (due_in = ENTRIES | (q.entry[due_in].state = PEND & !q.entry[due_in].due))
    & (EGRESS_STALLS ? (!drain | q.egress_filled > 0) : drain = (q.egress_filled > 0))
  ==>
  begin
    cycle(line_in, answer_in, due_in, drain);
  end;
end;

-- Properties
invariant "one owner per set"
  forall a: entry_t do forall b: entry_t do
    (a != b & owns(a) & owns(b)) -> set_of(q.entry[a].line) != set_of(q.entry[b].line)
  end end;

invariant "one waiting entry per line"
  forall a: entry_t do forall b: entry_t do
    (a != b & (q.entry[a].state = WAIT | q.entry[a].state = PEND)
            & (q.entry[b].state = WAIT | q.entry[b].state = PEND))
    -> q.entry[a].line != q.entry[b].line
  end end;

invariant "filled line is in the buffer"
  forall e: entry_t do
    q.entry[e].state = FILLED
    -> (q.tag[set_of(q.entry[e].line)].valid & q.tag[set_of(q.entry[e].line)].tag = tag_of(q.entry[e].line)
        & q.data[set_of(q.entry[e].line)] = q.entry[e].line)
  end;

invariant "blocked entry has an owner"
  forall e: entry_t do
    (q.entry[e].state = WAIT & q.entry[e].blocked) -> owned_by_other(e)
  end;

invariant "waiter count matches the chain"
  forall e: entry_t do
    q.entry[e].state != FREE -> owned_slots(e) = q.entry[e].count
  end;

invariant "egress within its slots"
  q.egress_filled <= q.egress_used;

liveness "every lookup done and every waiter released"
  quiet();

-- Scenarios that must be reached
cover "second miss joins through the allocation bypass"
  q.stage2.valid & q.allocated.valid & !q.stage2.match[q.allocated.entry]
  & effective_match(q.allocated.entry);

cover "join turned into a hit by a fill"
  q.stage2.valid & exists e: entry_t do effective_match(e) & q.entry[e].state = FILLED end;

cover "fill of the set in the first stage 2 cycle"
  q.stage2.valid & q.stage2.first & fill_writes()
  & set_of(q.handoff.line) = set_of(q.stage2.line) & q.stage2.line != q.handoff.line;

cover "fill waits for a hit read"
  fill_waits();

cover "release read waits for the data port"
  release_waits();

cover "hit on an old line while its set has a new owner"
  q.stage3.valid & exists e: entry_t do
    owns(e) & set_of(q.entry[e].line) = set_of(q.stage3.line) & q.entry[e].line != q.stage3.line
  end;

cover "lookup of a line whose entry failed"
  q.stage2.valid & exists e: entry_t do q.entry[e].state = FAILED & q.entry[e].line = q.stage2.line end;

cover "failure due in the cycle its fill writes"
  q.candidate.valid & fill_writes() & q.handoff.entry = q.candidate.entry
  & q.entry[q.candidate.entry].due & q.entry[q.candidate.entry].retries = RETRY_LIMIT;

cover "replay due in the cycle its fill writes"
  RETRY_LIMIT = 0
  | (q.candidate.valid & fill_writes() & q.handoff.entry = q.candidate.entry
     & q.entry[q.candidate.entry].due & q.entry[q.candidate.entry].retries < RETRY_LIMIT);

cover "set-waiting candidate checked in its owner's retire cycle"
  q.candidate.valid & q.entry[q.candidate.entry].state = WAIT & release_granted()
  & set_of(q.next_line.line) = set_of(q.entry[q.candidate.entry].line);

cover "entry blocked behind an owner"
  exists e: entry_t do q.entry[e].state = WAIT & q.entry[e].blocked end;

