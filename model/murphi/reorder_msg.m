-- Reorder rules of one flow-tracker bank at the level of whole descriptors

const
  SEQ: 12;
  HALF: 6;
  WINDOW: 3;
  FLOWS: 2;
  CONTEXTS: 1;
  PACKETS: 4;
  START0: 0;
  START1: 10;
  START2: 4;
  DEPTH: 2;
  SPAN: 5;
  SKEW: 1;
  LIMIT: 1;
  LOSSES: 1;
  RESENDS: 1;

type
  seq_t: 0..SEQ-1;
  distance_t: 0..SEQ-1;
  flow_t: 0..FLOWS-1;
  index_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  copy_t: 0..1;
  port_t: 0..1;
  way_t: 0..1;
  slot_t: 0..WINDOW-1;
  context_t: 0..CONTEXTS-1;
  depth_t: 0..DEPTH;
  age_t: 0..LIMIT+1;

  status_t: enum { IN_ORDER, LATE, DUPLICATE, BEYOND, SET_FULL, NO_CONTEXT, NEW_FLOW };
  fate_t: enum { FLIGHT, LOST, STAGED, DELIVERED };

  descriptor_t: record
    flow: flow_t;
    index: index_t;
    copy: copy_t;
  end;

  entry_t: record
    valid: boolean;
    tag: flow_t;
    expected: seq_t;
    active: boolean;
    context: context_t;
  end;

  slot_rec: record
    full: boolean;
    item: descriptor_t;
  end;

  context_rec: record
    busy: boolean;
    owner: flow_t;
    age: age_t;
    slot: array [slot_t] of slot_rec;
  end;

  port_rec: record
    count: depth_t;
    item: array [0..DEPTH-1] of descriptor_t;
  end;

var
  way: array [way_t] of entry_t;
  victim: way_t;
  context: array [context_t] of context_rec;
  port: array [port_t] of port_rec;

  -- sender and scoreboard
  next: array [flow_t] of count_t;
  fate: array [flow_t] of array [index_t] of array [copy_t] of fate_t;
  deadline: array [flow_t] of array [index_t] of 0..SKEW;
  expect: array [flow_t] of seq_t;
  losses: 0..LOSSES;
  resends: 0..RESENDS;

-- sequence arithmetic

function Start(f: flow_t): seq_t;
begin
  if f = 0 then return START0; end;
  if f = 1 then return START1; end;
  return START2;
end;

function SeqOf(d: descriptor_t): seq_t;
begin
  return (Start(d.flow) + d.index) % SEQ;
end;

function Distance(s: seq_t; e: seq_t): distance_t;
begin
  return (s + SEQ - e) % SEQ;
end;

function Staged(f: flow_t): boolean;
begin
  return exists i: index_t do exists c: copy_t do
    !isundefined(fate[f][i][c]) & fate[f][i][c] = STAGED
  end end;
end;

function FlowsStaged(f: flow_t): 0..FLOWS;
var n: 0..FLOWS;
begin
  n := 0;
  for g: flow_t do
    if g != f & Staged(g) then n := n + 1; end;
  end;
  return n;
end;

function InFlight(f: flow_t; i: index_t; c: copy_t): boolean;
begin
  return !isundefined(fate[f][i][c]) & fate[f][i][c] = FLIGHT;
end;

-- delivery to the queue manager, with the checks that it can make

procedure Deliver(d: descriptor_t; status: status_t; gap: boolean; staged: boolean; timeout: boolean);
var s: seq_t;
var f: flow_t;
begin
  f := d.flow;
  s := SeqOf(d);

  if staged then
    assert "released descriptor was staged" fate[f][d.index][d.copy] = STAGED;
  else
    assert "delivered descriptor was in flight" InFlight(f, d.index, d.copy);
  end;
  fate[f][d.index][d.copy] := DELIVERED;
  assert "timeout bit only on staged descriptors" !timeout | staged;

  switch status
  case IN_ORDER:
    if gap then
      assert "gap descriptor is ahead" Distance(s, expect[f]) >= 1 & Distance(s, expect[f]) < HALF;
    else
      assert "in-order descriptor is the next number" s = expect[f];
    end;
    expect[f] := (s + 1) % SEQ;
  case LATE:
    assert "late descriptor is behind" Distance(s, expect[f]) >= HALF;
    assert "late descriptor has no gap" !gap;
  case DUPLICATE:
    assert "duplicate has a staged twin"
      !isundefined(fate[f][d.index][1 - d.copy]) & fate[f][d.index][1 - d.copy] = STAGED;
    assert "duplicate has no gap" !gap;
  case BEYOND:
    assert "beyond-window descriptor has the gap bit" gap;
    assert "beyond-window descriptor is not behind" Distance(s, expect[f]) < HALF;
    assert "beyond-window flow has nothing staged" !Staged(f);
    expect[f] := (s + 1) % SEQ;
  case SET_FULL:
    assert "set-full flow has nothing staged" !Staged(f);
    assert "set full means two other flows hold contexts" FlowsStaged(f) >= 2;
  case NO_CONTEXT:
    assert "no-context flow has nothing staged" !Staged(f);
    assert "no context means every context is held" FlowsStaged(f) = CONTEXTS;
    expect[f] := (s + 1) % SEQ;
  case NEW_FLOW:
    assert "new flow only above the window" s > WINDOW;
    assert "new flow has nothing staged" !Staged(f);
    expect[f] := (s + 1) % SEQ;
  end;

  cover "in order" status = IN_ORDER & !staged;
  cover "released by gap fill" status = IN_ORDER & staged & !timeout & !gap;
  cover "released by timeout" timeout;
  cover "timeout run longer than one" timeout & !gap;
  cover "late" status = LATE;
  cover "duplicate" RESENDS = 0 | status = DUPLICATE;
  cover "beyond window" PACKETS <= WINDOW + 1 | status = BEYOND;
  cover "flushed before beyond window" PACKETS <= WINDOW + 1 | status = IN_ORDER & staged & gap & !timeout;
  cover "set full" FLOWS < 3 | CONTEXTS < 2 | status = SET_FULL;
  cover "no context" FLOWS < 2 | CONTEXTS > 1 | status = NO_CONTEXT;
  cover "new flow" status = NEW_FLOW;
end;

-- flow table and contexts

function Lookup(f: flow_t): 0..2;
begin
  for w: way_t do
    if way[w].valid & way[w].tag = f then return w; end;
  end;
  return 2;
end;

procedure FreeContext(w: way_t);
var x: context_t;
begin
  x := way[w].context;
  for k: slot_t do
    assert "freed context is empty" !context[x].slot[k].full;
  end;
  context[x].busy := false;
  undefine context[x].owner;
  undefine context[x].age;
  way[w].active := false;
  undefine way[w].context;
end;

procedure Release(w: way_t; k: slot_t; gap: boolean; timeout: boolean);
var x: context_t;
var d: descriptor_t;
begin
  x := way[w].context;
  d := context[x].slot[k].item;
  assert "slot holds the owner's descriptor" d.flow = context[x].owner;
  assert "slot holds the number it is indexed by" SeqOf(d) % WINDOW = k;
  context[x].slot[k].full := false;
  undefine context[x].slot[k].item;
  Deliver(d, IN_ORDER, gap, true, timeout);
end;

-- Release consecutive staged numbers from E onwards. A context that keeps
-- descriptors after E has moved restarts its age.
procedure DrainRun(w: way_t; timeout: boolean);
var x: context_t;
var k: slot_t;
begin
  x := way[w].context;
  while context[x].slot[way[w].expected % WINDOW].full do
    k := way[w].expected % WINDOW;
    Release(w, k, false, timeout);
    way[w].expected := (way[w].expected + 1) % SEQ;
  end;
  if exists j: slot_t do context[x].slot[j].full end then
    context[x].age := 0;
  else
    FreeContext(w);
  end;
end;

procedure Flush(w: way_t);
var e: seq_t;
var hole: boolean;
var k: slot_t;
begin
  e := way[w].expected;
  hole := true;
  for n := 1 to WINDOW do
    k := (e + n) % WINDOW;
    if context[way[w].context].slot[k].full then
      Release(w, k, hole, false);
      hole := false;
    else
      hole := true;
    end;
  end;
  FreeContext(w);
end;

procedure Stage(w: way_t; d: descriptor_t);
var x: context_t;
var k: slot_t;
begin
  x := way[w].context;
  k := SeqOf(d) % WINDOW;
  assert "stage into a free slot" !context[x].slot[k].full;
  context[x].slot[k].full := true;
  context[x].slot[k].item := d;
  fate[d.flow][d.index][d.copy] := STAGED;
end;

-- A replaced flow is forgotten, so when it comes back the order check
-- restarts from the new entry's E like the bank's own.
procedure Install(w: way_t; f: flow_t);
begin
  way[w].valid := true;
  way[w].tag := f;
  way[w].expected := 0;
  way[w].active := false;
  undefine way[w].context;
  expect[f] := 0;
end;

procedure Handle(d: descriptor_t);
var f: flow_t;
var s: seq_t;
var w: 0..2;
var e: seq_t;
var dist: distance_t;
var x: 0..CONTEXTS;
var replaced: boolean;
var alternated: boolean;
begin
  f := d.flow;
  s := SeqOf(d);
  replaced := false;
  alternated := false;

  -- skew bound: every original sent before this one is now at most SKEW ticks away
  for i: index_t do
    if i < d.index & InFlight(f, i, 0) & isundefined(deadline[f][i]) then
      deadline[f][i] := SKEW;
    end;
  end;
  if d.copy = 0 then
    undefine deadline[f][d.index];
  end;

  -- set lookup and replacement
  w := Lookup(f);
  if w = 2 then
    if !way[0].valid then
      w := 0;
    elsif !way[1].valid then
      w := 1;
    elsif way[0].active & way[1].active then
      Deliver(d, SET_FULL, false, false, false);
      return;
    elsif !way[0].active & !way[1].active then
      w := victim;
      victim := 1 - victim;
      alternated := true;
    elsif way[0].active then
      w := 1;
    else
      w := 0;
    end;
    replaced := way[w].valid;
    Install(w, f);
    if s > WINDOW then
      way[w].expected := (s + 1) % SEQ;
      Deliver(d, NEW_FLOW, false, false, false);
      return;
    end;
  end;

  cover "replacement" FLOWS < 3 | replaced;
  cover "replacement by alternation" FLOWS < 3 | alternated;

  e := way[w].expected;
  dist := Distance(s, e);

  if dist = 0 then
    Deliver(d, IN_ORDER, false, false, false);
    way[w].expected := (s + 1) % SEQ;
    if way[w].active then
      DrainRun(w, false);
    end;

  elsif dist <= WINDOW then
    if way[w].active then
      if context[way[w].context].slot[s % WINDOW].full then
        Deliver(d, DUPLICATE, false, false, false);
      else
        Stage(w, d);
      end;
    else
      x := CONTEXTS;
      for c: context_t do
        if x = CONTEXTS & !context[c].busy then x := c; end;
      end;
      if x = CONTEXTS then
        Deliver(d, NO_CONTEXT, false, false, false);
        way[w].expected := (s + 1) % SEQ;
      else
        context[x].busy := true;
        context[x].owner := f;
        context[x].age := 0;
        way[w].active := true;
        way[w].context := x;
        Stage(w, d);
      end;
    end;

  elsif dist < HALF then
    if way[w].active then
      Flush(w);
    end;
    Deliver(d, BEYOND, true, false, false);
    way[w].expected := (s + 1) % SEQ;

  else
    Deliver(d, LATE, false, false, false);
  end;
end;

procedure Push(p: port_t; d: descriptor_t);
begin
  port[p].item[port[p].count] := d;
  port[p].count := port[p].count + 1;
end;

function SpanOpen(f: flow_t; n: count_t): boolean;
begin
  return forall i: index_t do forall c: copy_t do
    !InFlight(f, i, c) | i + SPAN > n
  end end;
end;

startstate
begin
  for w: way_t do
    way[w].valid := false;
    undefine way[w].tag;
    undefine way[w].expected;
    way[w].active := false;
    undefine way[w].context;
  end;
  victim := 0;
  for x: context_t do
    context[x].busy := false;
    undefine context[x].owner;
    undefine context[x].age;
    for k: slot_t do
      context[x].slot[k].full := false;
      undefine context[x].slot[k].item;
    end;
  end;
  for p: port_t do
    port[p].count := 0;
    undefine port[p].item;
  end;
  for f: flow_t do
    next[f] := 0;
    expect[f] := 0;
  end;
  undefine fate;
  undefine deadline;
  losses := 0;
  resends := 0;
end;

-- senders

ruleset f: flow_t; p: port_t do
  rule "send"
    next[f] < PACKETS & port[p].count < DEPTH & SpanOpen(f, next[f])
  ==>
  var d: descriptor_t;
  begin
    d.flow := f;
    d.index := next[f];
    d.copy := 0;
    Push(p, d);
    fate[f][next[f]][0] := FLIGHT;
    next[f] := next[f] + 1;
  end;
end;

ruleset f: flow_t do
  rule "lose"
    next[f] < PACKETS & losses < LOSSES & SpanOpen(f, next[f])
  ==>
  begin
    fate[f][next[f]][0] := LOST;
    next[f] := next[f] + 1;
    losses := losses + 1;
  end;
end;

ruleset f: flow_t; i: index_t; p: port_t do
  rule "resend"
    resends < RESENDS & i < next[f] & i + SPAN > next[f] & isundefined(fate[f][i][1])
    & port[p].count < DEPTH
  ==>
  var d: descriptor_t;
  begin
    d.flow := f;
    d.index := i;
    d.copy := 1;
    Push(p, d);
    fate[f][i][1] := FLIGHT;
    resends := resends + 1;
  end;
end;

-- bank

ruleset p: port_t do
  rule "take"
    port[p].count > 0
  ==>
  var d: descriptor_t;
  begin
    d := port[p].item[0];
    for k := 0 to DEPTH - 2 do
      port[p].item[k] := port[p].item[k + 1];
    end;
    undefine port[p].item[DEPTH - 1];
    port[p].count := port[p].count - 1;
    Handle(d);
  end;
end;

ruleset x: context_t do
  rule "timeout"
    context[x].busy & context[x].age = LIMIT + 1
  ==>
  var w: 0..2;
  var f: flow_t;
  var e: seq_t;
  var n: 1..WINDOW;
  begin
    f := context[x].owner;
    w := Lookup(f);
    assert "busy context has an owner in the table" w != 2;
    assert "owner points at the context" way[w].active & way[w].context = x;
    e := way[w].expected;

    -- a timeout is false while the hole's own packet is still on its way
    for i: index_t do
      if (Start(f) + i) % SEQ = e then
        assert "no timeout while the missing packet is in flight" !InFlight(f, i, 0);
      end;
    end;

    n := 1;
    while !context[x].slot[(e + n) % WINDOW].full do
      assert "busy context holds a descriptor" n < WINDOW;
      n := n + 1;
    end;
    Release(w, (e + n) % WINDOW, true, true);
    way[w].expected := (e + n + 1) % SEQ;
    DrainRun(w, true);
  end;
end;

-- time advances only when no packet is due
rule "tick"
  forall f: flow_t do forall i: index_t do
    isundefined(deadline[f][i]) | deadline[f][i] > 0
  end end
==>
begin
  for f: flow_t do
    for i: index_t do
      if !isundefined(deadline[f][i]) then
        deadline[f][i] := deadline[f][i] - 1;
      end;
    end;
  end;
  for x: context_t do
    if context[x].busy & context[x].age <= LIMIT then
      context[x].age := context[x].age + 1;
    end;
  end;
end;

-- ownership

invariant "a flow holds at most one way"
  way[0].valid & way[1].valid -> way[0].tag != way[1].tag;

invariant "an active way owns a busy context"
  forall w: way_t do
    way[w].valid & way[w].active ->
      context[way[w].context].busy & context[way[w].context].owner = way[w].tag
  end;

invariant "a busy context belongs to exactly one way"
  forall x: context_t do
    context[x].busy ->
      (exists w: way_t do way[w].valid & way[w].active & way[w].context = x end)
      & !(way[0].valid & way[0].active & way[0].context = x
          & way[1].valid & way[1].active & way[1].context = x)
  end;

invariant "a busy context holds a descriptor"
  forall x: context_t do
    context[x].busy -> exists k: slot_t do context[x].slot[k].full end
  end;

invariant "a free context holds nothing"
  forall x: context_t do
    !context[x].busy -> forall k: slot_t do !context[x].slot[k].full end
  end;

invariant "a staged descriptor sits in a slot"
  forall f: flow_t do forall i: index_t do forall c: copy_t do
    (!isundefined(fate[f][i][c]) & fate[f][i][c] = STAGED) ->
      exists x: context_t do exists k: slot_t do
        context[x].slot[k].full & context[x].slot[k].item.flow = f
        & context[x].slot[k].item.index = i & context[x].slot[k].item.copy = c
      end end
  end end end;

invariant "a staged descriptor is inside its window"
  forall x: context_t do forall k: slot_t do
    context[x].slot[k].full ->
      exists w: way_t do
        way[w].valid & way[w].active & way[w].context = x
        & Distance(SeqOf(context[x].slot[k].item), way[w].expected) >= 1
        & Distance(SeqOf(context[x].slot[k].item), way[w].expected) <= WINDOW
      end
  end end;

-- progress: from every state the run can end with nothing staged or in flight

liveness "every descriptor leaves"
  forall f: flow_t do
    next[f] = PACKETS & port[0].count = 0 & port[1].count = 0 & !Staged(f)
  end;
