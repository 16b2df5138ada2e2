-- Coalescer link messages

-- One bank. Lines 0 and 1 share set 0, line 2 is alone in set 1.
const
  ENTRIES: 2;
  SLOTS: 3;
  MESSAGES: 3;
  GENERATIONS: 2;
  RETRY_LIMIT: 1;

-- Answer time of the chiplet and design rules. Each failing run in
-- model.mk flips one of them.
const
  ANSWER_BOUND: true;
  SWEEP_BOUND: true;
  FAILED_MATCHES: false;
  RELEASE_FAILED: true;

type
  entry_t: scalarset(ENTRIES);
  message_t: scalarset(MESSAGES);
  line_t: 0..2;
  set_t: 0..1;
  gen_t: 0..GENERATIONS - 1;
  retry_t: 0..RETRY_LIMIT;
  count_t: 0..SLOTS;
  state_t: enum { FREE, WAIT, PEND, FILLED, FAILED };

  entry_r: record
    state: state_t;
    line: line_t;
    gen: gen_t;
    retries: retry_t;
    count: count_t;
  end;

  -- current and before_reset are bookkeeping of the model, not frame bits
  message_r: record
    valid: boolean;
    entry: entry_t;
    gen: gen_t;
    data: line_t;
    current: boolean;
    before_reset: boolean;
  end;

  tag_r: record
    valid: boolean;
    line: line_t;
  end;

var
  entry: array [entry_t] of entry_r;
  message: array [message_t] of message_r;
  tag: array [set_t] of tag_r;
  data: array [set_t] of line_t;
  sweep: boolean;
  -- Allow one core reset. With none left, a waiter can only leave by its
  -- release, so the liveness check cannot pass by resetting.
  resets_left: 0..1;

-- Address and ownership
function set_of(l: line_t): set_t;
begin
  return (l = 2 ? 1 : 0);
end;

function waiters_used(): 0..SLOTS * ENTRIES;
var n: 0..SLOTS * ENTRIES;
begin
  n := 0;
  for e: entry_t do
    n := n + entry[e].count;
  end;
  return n;
end;

function owns_set(e: entry_t): boolean;
begin
  return entry[e].state = PEND | entry[e].state = FILLED | entry[e].state = FAILED;
end;

function set_owned_by_other(e: entry_t): boolean;
begin
  return exists o: entry_t do
    o != e & owns_set(o) & set_of(entry[o].line) = set_of(entry[e].line)
  end;
end;

-- Stage 2 decision inputs
function join_target(l: line_t): boolean;
begin
  return exists e: entry_t do
    (entry[e].state = WAIT | entry[e].state = PEND) & entry[e].line = l
  end;
end;

function filled_match(l: line_t): boolean;
begin
  return exists e: entry_t do
    (entry[e].state = FILLED | (FAILED_MATCHES & entry[e].state = FAILED)) & entry[e].line = l
  end;
end;

function tag_hit(l: line_t): boolean;
begin
  return tag[set_of(l)].valid & tag[set_of(l)].line = l;
end;

procedure clear_message(m: message_t);
begin
  message[m].valid := false;
  undefine message[m].entry;
  undefine message[m].gen;
  undefine message[m].data;
  undefine message[m].current;
  undefine message[m].before_reset;
end;

procedure send(e: entry_t; m: message_t);
begin
  assert !message[m].valid "send into a busy message slot";
  message[m].valid := true;
  message[m].entry := e;
  message[m].gen := entry[e].gen;
  message[m].data := entry[e].line;
  message[m].current := true;
  message[m].before_reset := false;
end;

procedure free_entry(e: entry_t);
begin
  entry[e].state := FREE;
  entry[e].count := 0;
  undefine entry[e].line;
  undefine entry[e].retries;
end;

startstate "after sweep"
begin
  for e: entry_t do
    entry[e].gen := 0;
    free_entry(e);
  end;
  for m: message_t do
    clear_message(m);
  end;
  for s: set_t do
    tag[s].valid := false;
    undefine tag[s].line;
    undefine data[s];
  end;
  sweep := false;
  resets_left := 1;
end;

-- Lookups
ruleset l: line_t do

  rule "lookup joins"
    !sweep & join_target(l) & waiters_used() < SLOTS
  ==>
  var found: boolean;
  begin
    found := false;
    for e: entry_t do
      if (entry[e].state = WAIT | entry[e].state = PEND) & entry[e].line = l then
        assert !found "two entries wait for one line";
        found := true;
        entry[e].count := entry[e].count + 1;
      end;
    end;
  end;

  rule "lookup hits"
    !sweep & !join_target(l) & (filled_match(l) | tag_hit(l))
  ==>
  begin
    assert !isundefined(data[set_of(l)]) & data[set_of(l)] = l "hit returns another line's data";
  end;

  ruleset e: entry_t do
    -- Hold back an allocation that would give the entry the generation of an
    -- answer still in flight. The chiplet answers long before an entry is
    -- allocated 255 more times.
    rule "lookup allocates"
      !sweep & !join_target(l) & !filled_match(l) & !tag_hit(l)
      & entry[e].state = FREE & waiters_used() < SLOTS
      & !(ANSWER_BOUND & exists m: message_t do
            message[m].valid & !message[m].before_reset & message[m].entry = e
            & message[m].gen = (entry[e].gen + 1) % GENERATIONS
          end)
    ==>
    begin
      for m: message_t do
        if message[m].valid & message[m].entry = e then
          message[m].current := false;
        end;
      end;
      entry[e].state := WAIT;
      entry[e].line := l;
      entry[e].gen := (entry[e].gen + 1) % GENERATIONS;
      entry[e].retries := 0;
      entry[e].count := 1;
    end;
  end;

end;

-- Requests and replays
ruleset e: entry_t; m: message_t do

  rule "request sent"
    entry[e].state = WAIT & !set_owned_by_other(e) & !message[m].valid
  ==>
  begin
    entry[e].state := PEND;
    send(e, m);
  end;

  rule "replay sent"
    entry[e].state = PEND & entry[e].retries < RETRY_LIMIT & !message[m].valid
  ==>
  begin
    entry[e].retries := entry[e].retries + 1;
    send(e, m);
  end;

end;

ruleset e: entry_t do

  rule "retries exhausted"
    entry[e].state = PEND & entry[e].retries = RETRY_LIMIT
  ==>
  begin
    entry[e].state := FAILED;
  end;

  -- Release reads the line once, then every waiter gets a tuple
  rule "entry released"
    entry[e].state = FILLED | (RELEASE_FAILED & entry[e].state = FAILED)
  ==>
  begin
    if entry[e].state = FILLED then
      assert tag_hit(entry[e].line) "released line missing from the tag";
      assert data[set_of(entry[e].line)] = entry[e].line "release reads another line's data";
    end;
    free_entry(e);
  end;

end;

-- Answers
ruleset m: message_t do

  rule "frame bad or lost"
    message[m].valid
  ==>
  begin
    clear_message(m);
  end;

  rule "frame good"
    message[m].valid
  ==>
  var e: entry_t;
  var s: set_t;
  begin
    e := message[m].entry;
    if sweep then
      -- Drop every frame during the sweep
      assert message[m].before_reset "frame of a request sent during the sweep";
    elsif entry[e].state = PEND & entry[e].gen = message[m].gen then
      assert message[m].current "fill with another allocation's answer";
      assert message[m].data = entry[e].line "fill with another line's data";
      s := set_of(entry[e].line);
      for o: entry_t do
        assert !(o != e & owns_set(o) & set_of(entry[o].line) = s) "fill of a set owned by another entry";
      end;
      entry[e].state := FILLED;
      tag[s].valid := true;
      tag[s].line := entry[e].line;
      data[s] := entry[e].line;
    else
      -- Drop a stale frame and check that it is stale
      switch entry[e].state
      case FILLED:
        assert !message[m].current | message[m].gen = entry[e].gen "duplicate with a wrong generation";
      case FAILED:
        assert !message[m].current | message[m].gen = entry[e].gen "late answer with a wrong generation";
      case PEND:
        assert !message[m].current "answer of the pending request dropped";
      case WAIT:
        assert !message[m].current "answer to a request not yet sent";
        assert message[m].gen != entry[e].gen "old answer carries the new generation";
      case FREE:
      end;
    end;
    clear_message(m);
  end;

end;

-- Core reset
rule "core reset"
  resets_left > 0
==>
begin
  for e: entry_t do
    entry[e].gen := 0;
    free_entry(e);
  end;
  for m: message_t do
    if message[m].valid then
      message[m].before_reset := true;
      message[m].current := false;
    end;
  end;
  for s: set_t do
    tag[s].valid := false;
    undefine tag[s].line;
  end;
  sweep := true;
  resets_left := 0;
end;

-- End the sweep only when every answer to a request sent before the reset
-- has arrived. The chiplet answers every request within the sweep.
rule "sweep done"
  sweep & !(SWEEP_BOUND & exists m: message_t do message[m].valid & message[m].before_reset end)
==>
begin
  sweep := false;
end;

-- Properties
invariant "one owner per set"
  forall a: entry_t do forall b: entry_t do
    (a != b & owns_set(a) & owns_set(b)) -> set_of(entry[a].line) != set_of(entry[b].line)
  end end;

invariant "one waiting entry per line"
  forall a: entry_t do forall b: entry_t do
    (a != b & (entry[a].state = WAIT | entry[a].state = PEND)
            & (entry[b].state = WAIT | entry[b].state = PEND))
    -> entry[a].line != entry[b].line
  end end;

invariant "filled entry line is in the buffer"
  forall e: entry_t do
    entry[e].state = FILLED -> (tag_hit(entry[e].line) & data[set_of(entry[e].line)] = entry[e].line)
  end;

invariant "waiters within the slots"
  waiters_used() <= SLOTS;

invariant "no waiters on a free entry"
  forall e: entry_t do entry[e].state = FREE -> entry[e].count = 0 end;

liveness "every waiter released"
  forall e: entry_t do entry[e].state = FREE end;

-- Scenarios that must be reached
cover "late answer while the entry is reused"
  exists m: message_t do
    message[m].valid & !message[m].current & !message[m].before_reset
    & entry[message[m].entry].state = PEND
  end;

cover "duplicate answer after the fill"
  exists m: message_t do
    message[m].valid & message[m].current & entry[message[m].entry].state = FILLED
  end;

cover "answer in flight when its entry fails"
  exists m: message_t do
    message[m].valid & message[m].current & entry[message[m].entry].state = FAILED
  end;

cover "answer across a core reset"
  exists m: message_t do message[m].valid & message[m].before_reset end;

cover "set-waiting entry"
  exists e: entry_t do entry[e].state = WAIT & set_owned_by_other(e) end;

cover "waiters released with error"
  exists e: entry_t do entry[e].state = FAILED & entry[e].count > 1 end;
