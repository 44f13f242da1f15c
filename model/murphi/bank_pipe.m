-- Flow-tracker bank cycle by cycle, checked against a one-at-a-time reference

const
  SEQ: 8;
  HALF: 4;
  WINDOW: 2;
  CONTEXTS: 2;
  DEPTH: 2;
  STAMPS: 4;
  FLOWS: 2;
  PACKETS: 3;
  PACKETS0: 3;
  PACKETS1: 2;
  START0: 0;
  START1: 0;
  LOSSES: 1;
  RESENDS: 0;
  QUEUE: 3;
  PATIENCE: 3;

type
  way_t: 0..1;
  flow_t: 0..FLOWS-1;
  index_t: 0..PACKETS-1;
  copy_t: 0..1;
  seq_t: 0..SEQ-1;
  slot_t: 0..WINDOW-1;
  run_t: 0..WINDOW;
  context_t: 0..CONTEXTS-1;
  free_t: 0..CONTEXTS;
  stamp_t: 0..STAMPS-1;
  count_t: 0..DEPTH;

  status_t: enum { IN_ORDER, LATE, DUPLICATE, BEYOND, SET_FULL, NO_CONTEXT, NEW_FLOW };
  kind_t: enum { DELIVER, STAGE, STAGE_NEW, GAP_FILL, BEYOND_DRAIN, TIMEOUT_CMD };
  phase_t: enum { DECIDE, TEST, ROTATE, START, DRAIN };
  drain_t: enum { GAP_RUN, BEYOND_RUN, TIMEOUT_RUN };
  target_t: enum { NOBODY, TO_CB, TO_SCAN };
  fate_t: enum { SENT, LOST, DONE };

  packet_t: record
    flow: flow_t;
    index: index_t;
    copy: copy_t;
  end;

  -- a descriptor, or a timeout command with its context, way and the timestamp the scan found
  item_t: record
    valid: boolean;
    command: boolean;
    packet: packet_t;
    context: context_t;
    way: way_t;
    stamp: stamp_t;
    refstamp: stamp_t;
  end;

  entry_t: record
    valid: boolean;
    tag: flow_t;
    expected: seq_t;
    active: boolean;
    context: context_t;
  end;

  word_t: array [way_t] of entry_t;

  cword_t: record
    bitmap: array [slot_t] of boolean;
    way: way_t;
    stamp: stamp_t;
  end;

  cwrite_t: record
    valid: boolean;
    context: context_t;
    word: cword_t;
  end;

  -- CA and CB: the item, the set word it compares against, and from CA on its flags
  compare_t: record
    valid: boolean;
    item: item_t;
    word: word_t;
    may_write: boolean;
    wants: boolean;
    context: context_t;
    have: boolean;
    cword: cword_t;
    dropped: item_t;
  end;

  ctx_t: record
    valid: boolean;
    item: item_t;
    kind: kind_t;
    phase: phase_t;
    status: status_t;
    gap: boolean;
    way: way_t;
    base: seq_t;
    word: word_t;
    context: context_t;
    cword: cword_t;
    dropped: item_t;
  end;

  read_t: record
    slot: slot_t;
    gap: boolean;
  end;

  engine_t: record
    kind: drain_t;
    context: context_t;
    left: run_t;
    read: array [0..WINDOW-1] of read_t;
    flight: boolean;
    data: packet_t;
    gap: boolean;
  end;

  scan_t: record
    stage: 0..3;
    current: boolean;
    context: context_t;
    word: cword_t;
    refstamp: stamp_t;
  end;

  bank_rec: record
    spare: item_t;
    in: item_t;
    rd: item_t;
    rdata: word_t;
    ca: compare_t;
    cb: compare_t;
    w1: boolean;
    w1word: word_t;
    macro: word_t;
    ctx: ctx_t;
    mask: array [context_t] of boolean;
    victim: way_t;
    command: item_t;
    engine: engine_t;
    fifo: count_t;
    out: boolean;
    wrc: cwrite_t;
    store: array [context_t] of cword_t;
    slots: array [context_t] of array [slot_t] of packet_t;
    target: target_t;
    rword: cword_t;
    written: array [context_t] of boolean;
    loaded: array [context_t] of boolean;
    scan: scan_t;
  end;

  output_t: record
    packet: packet_t;
    status: status_t;
    gap: boolean;
    staged: boolean;
    timeout: boolean;
  end;

  ref_context_t: record
    busy: boolean;
    way: way_t;
    stamp: stamp_t;
    full: array [slot_t] of boolean;
    slot: array [slot_t] of packet_t;
  end;

  ref_rec: record
    way: word_t;
    victim: way_t;
    context: array [context_t] of ref_context_t;
    queue: array [0..QUEUE-1] of output_t;
    count: 0..QUEUE;
  end;

var
  bank: bank_rec;

  -- one token per timestamp write stands for "timebase now"
  token: array [context_t] of stamp_t;
  occupied: array [context_t] of array [slot_t] of boolean;
  owner: array [context_t] of way_t;

  ref: ref_rec;
  reftoken: array [context_t] of stamp_t;

  fate: array [flow_t] of array [index_t] of array [copy_t] of fate_t;
  expect: array [flow_t] of seq_t;
  losses: 0..LOSSES;
  resends: 0..RESENDS;
  waiting: 0..PATIENCE;

-- sequence numbers

function SeqOf(p: packet_t): seq_t;
begin
  if p.flow = 0 then return (START0 + p.index) % SEQ; end;
  return (START1 + p.index) % SEQ;
end;

function Distance(s: seq_t; e: seq_t): seq_t;
begin
  return (s + SEQ - e) % SEQ;
end;

function Next(s: seq_t; n: 0..SEQ): seq_t;
begin
  return (s + n) % SEQ;
end;

function SlotOf(s: seq_t): slot_t;
begin
  return s % WINDOW;
end;

function Bits(c: cword_t): boolean;
begin
  return exists k: slot_t do c.bitmap[k] end;
end;

function Packets(f: flow_t): index_t;
begin
  if f = 0 then return PACKETS0 - 1; end;
  return PACKETS1 - 1;
end;

------------------------------------------------------------------------------
-- reference: the interface rules, one descriptor or command at a time
------------------------------------------------------------------------------

procedure Expect(p: packet_t; status: status_t; gap: boolean; staged: boolean; timeout: boolean);
var s: seq_t;
begin
  s := SeqOf(p);
  assert "a delivered descriptor was sent and not yet delivered" fate[p.flow][p.index][p.copy] = SENT;
  fate[p.flow][p.index][p.copy] := DONE;

  if status = IN_ORDER then
    if gap then
      assert "a gap descriptor is ahead" Distance(s, expect[p.flow]) >= 1 & Distance(s, expect[p.flow]) < HALF;
    else
      assert "an in-order descriptor is the next number" s = expect[p.flow];
    end;
  end;
  if status = IN_ORDER | status = BEYOND | status = NO_CONTEXT | status = NEW_FLOW then
    expect[p.flow] := Next(s, 1);
  end;

  assert "expected queue overflow" ref.count < QUEUE;
  ref.queue[ref.count].packet := p;
  ref.queue[ref.count].status := status;
  ref.queue[ref.count].gap := gap;
  ref.queue[ref.count].staged := staged;
  ref.queue[ref.count].timeout := timeout;
  ref.count := ref.count + 1;
end;

procedure RefFree(w: way_t; x: context_t);
begin
  ref.context[x].busy := false;
  undefine ref.context[x].way;
  undefine ref.context[x].stamp;
  ref.way[w].active := false;
  undefine ref.way[w].context;
end;

procedure RefStamp(x: context_t);
begin
  reftoken[x] := (reftoken[x] + 1) % STAMPS;
  ref.context[x].stamp := reftoken[x];
end;

procedure RefRelease(x: context_t; k: slot_t; gap: boolean; timeout: boolean);
var p: packet_t;
begin
  p := ref.context[x].slot[k];
  ref.context[x].full[k] := false;
  undefine ref.context[x].slot[k];
  Expect(p, IN_ORDER, gap, true, timeout);
end;

-- consecutive staged numbers from E on, then free or restamp
procedure RefRun(w: way_t; timeout: boolean);
var x: context_t;
begin
  x := ref.way[w].context;
  while ref.context[x].full[SlotOf(ref.way[w].expected)] do
    RefRelease(x, SlotOf(ref.way[w].expected), false, timeout);
    ref.way[w].expected := Next(ref.way[w].expected, 1);
  end;
  if exists k: slot_t do ref.context[x].full[k] end then
    RefStamp(x);
  else
    RefFree(w, x);
  end;
end;

function RefVoid(c: item_t): boolean;
begin
  return !ref.way[c.way].valid | !ref.way[c.way].active
    | ref.way[c.way].context != c.context
    | isundefined(c.refstamp) | ref.context[c.context].stamp != c.refstamp;
end;

procedure RefCommand(c: item_t);
var e: seq_t;
var n: 1..WINDOW;
begin
  if RefVoid(c) then return; end;
  e := ref.way[c.way].expected;
  n := 1;
  while !ref.context[c.context].full[SlotOf(Next(e, n))] do
    n := n + 1;
  end;
  RefRelease(c.context, SlotOf(Next(e, n)), true, true);
  ref.way[c.way].expected := Next(e, n + 1);
  RefRun(c.way, true);
end;

procedure RefPacket(p: packet_t);
var s: seq_t;
var w: 0..2;
var e: seq_t;
var d: seq_t;
var x: free_t;
var hole: boolean;
begin
  s := SeqOf(p);
  w := 2;
  for v: way_t do
    if ref.way[v].valid & ref.way[v].tag = p.flow then w := v; end;
  end;

  if w = 2 then
    if !ref.way[0].valid then
      w := 0;
    elsif !ref.way[1].valid then
      w := 1;
    elsif ref.way[0].active & ref.way[1].active then
      Expect(p, SET_FULL, false, false, false);
      return;
    elsif !ref.way[0].active & !ref.way[1].active then
      w := ref.victim;
      ref.victim := 1 - ref.victim;
    elsif ref.way[0].active then
      w := 1;
    else
      w := 0;
    end;
    ref.way[w].valid := true;
    ref.way[w].tag := p.flow;
    ref.way[w].active := false;
    undefine ref.way[w].context;
    expect[p.flow] := 0;
    if s > WINDOW then
      ref.way[w].expected := Next(s, 1);
      Expect(p, NEW_FLOW, false, false, false);
      return;
    end;
    ref.way[w].expected := 0;
  end;

  e := ref.way[w].expected;
  d := Distance(s, e);

  if d = 0 then
    Expect(p, IN_ORDER, false, false, false);
    ref.way[w].expected := Next(s, 1);
    if ref.way[w].active then
      RefRun(w, false);
    end;

  elsif d <= WINDOW then
    if ref.way[w].active then
      x := ref.way[w].context;
      if ref.context[x].full[SlotOf(s)] then
        Expect(p, DUPLICATE, false, false, false);
      else
        ref.context[x].full[SlotOf(s)] := true;
        ref.context[x].slot[SlotOf(s)] := p;
      end;
    else
      x := CONTEXTS;
      for c: context_t do
        if x = CONTEXTS & !ref.context[c].busy then x := c; end;
      end;
      if x = CONTEXTS then
        Expect(p, NO_CONTEXT, false, false, false);
        ref.way[w].expected := Next(s, 1);
      else
        ref.context[x].busy := true;
        ref.context[x].way := w;
        RefStamp(x);
        ref.way[w].active := true;
        ref.way[w].context := x;
        ref.context[x].full[SlotOf(s)] := true;
        ref.context[x].slot[SlotOf(s)] := p;
      end;
    end;

  elsif d < HALF then
    if ref.way[w].active then
      x := ref.way[w].context;
      hole := true;
      for n := 1 to WINDOW do
        if ref.context[x].full[SlotOf(Next(e, n))] then
          RefRelease(x, SlotOf(Next(e, n)), hole, false);
          hole := false;
        else
          hole := true;
        end;
      end;
      RefFree(w, x);
    end;
    Expect(p, BEYOND, true, false, false);
    ref.way[w].expected := Next(s, 1);

  else
    Expect(p, LATE, false, false, false);
  end;
end;

------------------------------------------------------------------------------
-- bank pipeline
------------------------------------------------------------------------------

-- A write into the output FIFO must be the reference's next output.
procedure Push(p: packet_t; status: status_t; gap: boolean; staged: boolean; timeout: boolean);
begin
  assert "bank output without an expected descriptor" ref.count > 0;
  assert "bank output is the reference's next descriptor"
    ref.queue[0].packet.flow = p.flow & ref.queue[0].packet.index = p.index
    & ref.queue[0].packet.copy = p.copy;
  assert "bank output has the reference's status" ref.queue[0].status = status;
  assert "bank output has the reference's gap bit" ref.queue[0].gap = gap;
  assert "bank output has the reference's staged bit" ref.queue[0].staged = staged;
  assert "bank output has the reference's timeout bit" ref.queue[0].timeout = timeout;
  for k := 0 to QUEUE - 2 do
    ref.queue[k] := ref.queue[k + 1];
  end;
  undefine ref.queue[QUEUE - 1];
  ref.count := ref.count - 1;

  assert "bank FIFO overflow" bank.fifo < DEPTH;
  bank.fifo := bank.fifo + 1;

  cover "in order" status = IN_ORDER & !staged;
  cover "gap-fill run" status = IN_ORDER & staged & !gap & !timeout;
  cover "timeout run" LOSSES = 0 | timeout;
  cover "beyond run" PACKETS0 < WINDOW + 2 | (status = IN_ORDER & staged & gap & !timeout);
  cover "late" status = LATE;
  cover "new flow" (START0 <= WINDOW & START1 <= WINDOW) | status = NEW_FLOW;
  cover "duplicate" RESENDS = 0 | status = DUPLICATE;
end;

procedure ClearItem(var c: item_t);
begin
  c.valid := false;
  c.command := false;
  undefine c.packet;
  undefine c.context;
  undefine c.way;
  undefine c.stamp;
  undefine c.refstamp;
end;

procedure ClearCompare(var c: compare_t);
begin
  c.valid := false;
  undefine c.item;
  undefine c.word;
  undefine c.may_write;
  c.wants := false;
  undefine c.context;
  c.have := false;
  undefine c.cword;
  ClearItem(c.dropped);
end;

procedure ClearCtx(var c: ctx_t);
begin
  c.valid := false;
  undefine c.item;
  undefine c.kind;
  undefine c.phase;
  undefine c.status;
  undefine c.gap;
  undefine c.way;
  undefine c.base;
  undefine c.word;
  undefine c.context;
  undefine c.cword;
  ClearItem(c.dropped);
end;

procedure ClearCwrite(var c: cwrite_t);
begin
  c.valid := false;
  undefine c.context;
  undefine c.word;
end;

procedure ClearScan(var c: scan_t);
begin
  c.stage := 0;
  undefine c.current;
  undefine c.context;
  undefine c.word;
  undefine c.refstamp;
end;

function CommandOut(): boolean;
begin
  return bank.command.valid | bank.scan.stage > 0
    | (bank.spare.valid & bank.spare.command)
    | (bank.in.valid & bank.in.command)
    | (bank.rd.valid & bank.rd.command)
    | (bank.ca.valid & bank.ca.item.command)
    | (bank.cb.valid & bank.cb.item.command)
    | (bank.ctx.valid & bank.ctx.item.command);
end;

-- Stamps only matter against a command or a scan in flight, so with none they are renumbered.
procedure Renumber();
begin
  for x: context_t do
    token[x] := 0;
    reftoken[x] := 0;
    if !isundefined(bank.store[x].stamp) then bank.store[x].stamp := 0; end;
    if ref.context[x].busy then ref.context[x].stamp := 0; end;
  end;
  if bank.wrc.valid then bank.wrc.word.stamp := 0; end;
  if bank.cb.valid & !isundefined(bank.cb.cword.stamp) then bank.cb.cword.stamp := 0; end;
  if bank.ctx.valid & !isundefined(bank.ctx.cword.stamp) then bank.ctx.cword.stamp := 0; end;
  if bank.target = TO_CB & !isundefined(bank.rword.stamp) then bank.rword.stamp := 0; end;
end;

-- A flow entry after a run: E moved past the run, the context kept only if slots remain.
function Committed(c: ctx_t; e: seq_t; remain: boolean): word_t;
var word: word_t;
begin
  word := c.word;
  word[c.way].expected := e;
  if !remain then
    word[c.way].active := false;
    undefine word[c.way].context;
  end;
  return word;
end;

-- whether the item in CTX takes its decision this cycle, from its needs
function Decides(c: ctx_t; room1: boolean; room2: boolean; port_free: boolean; read_room: boolean): boolean;
begin
  switch c.phase
  case DECIDE:
    switch c.kind
    case DELIVER:
      return room1;
    case STAGE:
      if c.cword.bitmap[SlotOf(SeqOf(c.item.packet))] then return room1; end;
      return port_free;
    case STAGE_NEW:
      return port_free;
    case GAP_FILL:
      if c.cword.bitmap[SlotOf(Next(SeqOf(c.item.packet), 1))] then return room2 & port_free; end;
      return room1 & port_free;
    case BEYOND_DRAIN:
      return true;
    else
      return false;
    end;
  case START:
    if c.cword.stamp = c.item.stamp & Bits(c.cword) then return port_free & read_room; end;
    return true;
  else
    return false;
  end;
end;

-- One clock cycle. Every decision reads the registers as they were at its start (cur). The
-- pair bank, or a forced scan, may take the store's read port first, and the pair bank may
-- win the write port.
procedure Clock(arrival: item_t; steal_read: boolean; steal_write: boolean; ready: boolean;
                scan: boolean; scan_context: context_t);
var cur: bank_rec;
var granted: boolean;
var port_free: boolean;
var room1: boolean;
var room2: boolean;
var read_room: boolean;
var data_now: boolean;
var engine_read: boolean;
var last_read: boolean;
var leaves: boolean;
var decided: boolean;
var commit_due: boolean;
var hazard: boolean;
var ctx_takes: boolean;
var cb_moves: boolean;
var cb_takes: boolean;
var ca_moves: boolean;
var ca_takes: boolean;
var rd_moves: boolean;
var rd_takes: boolean;
var in_moves: boolean;
var in_takes: boolean;
var request: boolean;
var retry: boolean;
var winner: target_t;
var wcontext: context_t;
var flow_write: boolean;
var fword: word_t;
var wrote: boolean;
var newc: cwrite_t;
var slot_busy: boolean;
var pushes: 0..2;
var freed: array [context_t] of boolean;
var cword: cword_t;
var word: word_t;
var entry: entry_t;
var hit: 0..2;
var w: way_t;
var s: seq_t;
var d: seq_t;
var x: free_t;
var c: context_t;
var k: slot_t;
var n: run_t;
var run: run_t;
var hole: boolean;
var next: ctx_t;
var ca: compare_t;
var grant: item_t;
var command: item_t;
var moved: boolean;
var run_start: boolean;
var merge: boolean;
begin
  cur := bank;
  for y: context_t do
    freed[y] := false;
  end;

  -- write port, FIFO room and the context word due now, from flops
  granted := cur.wrc.valid & !steal_write;
  port_free := !cur.wrc.valid | granted;
  room1 := cur.fifo < DEPTH & !cur.engine.flight;
  room2 := cur.fifo <= DEPTH - 2 & !cur.engine.flight;
  read_room := cur.fifo + (cur.engine.flight ? 1 : 0) <= DEPTH - 1;
  data_now := cur.target = TO_CB;
  if granted then ClearCwrite(bank.wrc); end;
  cover "the pair bank wins the write port" cur.wrc.valid & steal_write;
  wrote := false;
  ClearCwrite(newc);
  flow_write := false;
  undefine fword;
  slot_busy := false;
  pushes := 0;

  -- drain engine: the read in flight enters the FIFO, the next read is issued
  if cur.engine.flight then
    Push(cur.engine.data, IN_ORDER, cur.engine.gap, true, cur.engine.kind = TIMEOUT_RUN);
    pushes := pushes + 1;
    bank.engine.flight := false;
    undefine bank.engine.data;
    undefine bank.engine.gap;
  end;
  engine_read := cur.engine.left > 0 & read_room;
  last_read := engine_read & cur.engine.left = 1;
  if engine_read then
    slot_busy := true;
    c := cur.engine.context;
    k := cur.engine.read[0].slot;
    assert "a drain reads a staged slot" occupied[c][k];
    occupied[c][k] := false;
    bank.engine.flight := true;
    bank.engine.data := cur.slots[c][k];
    bank.engine.gap := cur.engine.read[0].gap;
    undefine bank.slots[c][k];
    for j := 0 to WINDOW - 2 do
      bank.engine.read[j] := cur.engine.read[j + 1];
    end;
    undefine bank.engine.read[WINDOW - 1];
    bank.engine.left := cur.engine.left - 1;
  end;

  -- CTX decides from flops in phases, and the reference takes the same item first
  leaves := false;
  decided := false;
  commit_due := false;
  run_start := false;
  if cur.ctx.valid then
    if isundefined(cur.ctx.context) then
      undefine c;
    else
      c := cur.ctx.context;
    end;
    cword := cur.ctx.cword;
    decided := Decides(cur.ctx, room1, room2, port_free, read_room);
    if decided then
      if cur.ctx.item.command then
        RefCommand(cur.ctx.item);
      else
        RefPacket(cur.ctx.item.packet);
      end;
      if cur.ctx.dropped.valid then
        assert "the reference also finds the dropped command void" RefVoid(cur.ctx.dropped);
        ClearItem(bank.ctx.dropped);
      end;
      if cur.ctx.kind != DELIVER then
        assert "the context belongs to the flow's way" !isundefined(owner[c]) & owner[c] = cur.ctx.way;
      end;
    end;
    switch cur.ctx.phase
    case DECIDE:
      switch cur.ctx.kind
      case DELIVER:
        if decided then
          leaves := true;
          Push(cur.ctx.item.packet, cur.ctx.status, cur.ctx.gap, false, false);
          pushes := pushes + 1;
        end;

      case STAGE:
        k := SlotOf(SeqOf(cur.ctx.item.packet));
        if cword.bitmap[k] then
          if decided then
            leaves := true;
            Push(cur.ctx.item.packet, DUPLICATE, false, false, false);
            pushes := pushes + 1;
          end;
        elsif decided then
          leaves := true;
          assert "the slot macro has one port" !slot_busy;
          slot_busy := true;
          assert "a slot holds one descriptor" !occupied[c][k];
          occupied[c][k] := true;
          bank.slots[c][k] := cur.ctx.item.packet;
          cword.bitmap[k] := true;
          wrote := true;
          cover "stage into a context" true;
        end;

      case STAGE_NEW:
        if decided then
          leaves := true;
          k := SlotOf(SeqOf(cur.ctx.item.packet));
          assert "the slot macro has one port" !slot_busy;
          slot_busy := true;
          assert "a slot holds one descriptor" !occupied[c][k];
          occupied[c][k] := true;
          bank.slots[c][k] := cur.ctx.item.packet;
          for j: slot_t do cword.bitmap[j] := (j = k); end;
          cword.way := cur.ctx.way;
          token[c] := (token[c] + 1) % STAMPS;
          cword.stamp := token[c];
          wrote := true;
        end;

      case GAP_FILL:
        s := SeqOf(cur.ctx.item.packet);
        assert "a gap fill finds a staged descriptor" Bits(cword);
        if !cword.bitmap[SlotOf(Next(s, 1))] then
          if decided then
            leaves := true;
            Push(cur.ctx.item.packet, IN_ORDER, false, false, false);
            pushes := pushes + 1;
            token[c] := (token[c] + 1) % STAMPS;
            cword.stamp := token[c];
            wrote := true;
            cover "gap fill without a run" true;
          end;
        else
          commit_due := true;
          if decided then
            Push(cur.ctx.item.packet, IN_ORDER, false, false, false);
            pushes := pushes + 1;
            run := 0;
            while run < WINDOW & cword.bitmap[SlotOf(Next(s, run + 1))] do
              run := run + 1;
            end;
            -- the first slot is read with the decision, the engine reads the rest
            assert "the slot macro has one port" !slot_busy;
            slot_busy := true;
            assert "the drain engine is idle" !bank.engine.flight & bank.engine.left = 0;
            k := SlotOf(Next(s, 1));
            assert "a drain reads a staged slot" occupied[c][k];
            occupied[c][k] := false;
            bank.engine.kind := GAP_RUN;
            bank.engine.context := c;
            bank.engine.flight := true;
            bank.engine.data := cur.slots[c][k];
            bank.engine.gap := false;
            undefine bank.slots[c][k];
            bank.engine.left := run - 1;
            for j := 2 to WINDOW do
              if j <= run then
                bank.engine.read[j - 2].slot := SlotOf(Next(s, j));
                bank.engine.read[j - 2].gap := false;
              end;
            end;
            for j := 1 to WINDOW do
              if j <= run then cword.bitmap[SlotOf(Next(s, j))] := false; end;
            end;
            run_start := true;
            flow_write := true;
            fword := Committed(cur.ctx, Next(s, run + 1), Bits(cword));
            if Bits(cword) then
              token[c] := (token[c] + 1) % STAMPS;
              cword.stamp := token[c];
              wrote := true;
            else
              freed[c] := true;
            end;
            bank.ctx.phase := DRAIN;
            cover "gap fill with a run" true;
          end;
        end;

      case BEYOND_DRAIN:
        -- every staged slot in sequence order from the old E, the gap bit after each hole
        assert "a beyond drain finds a staged descriptor" Bits(cword);
        assert "the drain engine is idle" !bank.engine.flight & bank.engine.left = 0;
        run := 0;
        hole := true;
        for j := 1 to WINDOW do
          k := SlotOf(Next(cur.ctx.base, j));
          if cword.bitmap[k] then
            bank.engine.read[run].slot := k;
            bank.engine.read[run].gap := hole;
            run := run + 1;
            hole := false;
          else
            hole := true;
          end;
        end;
        bank.engine.kind := BEYOND_RUN;
        bank.engine.context := c;
        bank.engine.left := run;
        run_start := true;
        freed[c] := true;
        bank.ctx.phase := DRAIN;

      case TIMEOUT_CMD:
        error "a command decides only in its third cycle";
      end;

    case TEST:
      bank.ctx.phase := ROTATE;
      commit_due := true;
    case ROTATE:
      bank.ctx.phase := START;
      commit_due := true;

    case START:
      commit_due := true;
      if cword.stamp = cur.ctx.item.stamp & Bits(cword) then
        if decided then
          n := 1;
          while !cword.bitmap[SlotOf(Next(cur.ctx.base, n))] do
            n := n + 1;
          end;
          run := 0;
          while n + run <= WINDOW & cword.bitmap[SlotOf(Next(cur.ctx.base, n + run))] do
            k := SlotOf(Next(cur.ctx.base, n + run));
            if run > 0 then
              bank.engine.read[run - 1].slot := k;
              bank.engine.read[run - 1].gap := false;
            end;
            cword.bitmap[k] := false;
            run := run + 1;
          end;
          assert "the slot macro has one port" !slot_busy;
          slot_busy := true;
          assert "the drain engine is idle" !bank.engine.flight & bank.engine.left = 0;
          k := SlotOf(Next(cur.ctx.base, n));
          assert "a drain reads a staged slot" occupied[c][k];
          occupied[c][k] := false;
          bank.engine.kind := TIMEOUT_RUN;
          bank.engine.context := c;
          bank.engine.flight := true;
          bank.engine.data := cur.slots[c][k];
          bank.engine.gap := true;
          undefine bank.slots[c][k];
          bank.engine.left := run - 1;
          run_start := true;
          flow_write := true;
          fword := Committed(cur.ctx, Next(cur.ctx.base, n + run), Bits(cword));
          if Bits(cword) then
            token[c] := (token[c] + 1) % STAMPS;
            cword.stamp := token[c];
            wrote := true;
          else
            freed[c] := true;
          end;
          bank.ctx.phase := DRAIN;
          cover "timeout drain" true;
        end;
      else
        leaves := true;
        cover "timeout command ends on a younger stamp" true;
      end;

    case DRAIN:
      if cur.ctx.kind = BEYOND_DRAIN then
        -- the descriptor goes last, once the run's last read is in the FIFO
        if cur.engine.left = 0 & !cur.engine.flight & room1 then
          leaves := true;
          Push(cur.ctx.item.packet, BEYOND, true, false, false);
          pushes := pushes + 1;
        end;
      else
        leaves := cur.engine.left = 0 | last_read;
      end;
    end;

    if run_start then
      assert "no item in CB wants the context of a run that starts"
        !(cur.cb.valid & cur.cb.wants & cur.cb.context = c);
    end;
    if wrote then
      newc.valid := true;
      newc.context := c;
      newc.word := cword;
      assert "WRC is free when CTX writes it" port_free;
      bank.wrc := newc;
    end;
    if leaves then
      ClearCtx(bank.ctx);
    end;
  end;
  assert "one FIFO write a cycle" pushes <= 1;
  if !bank.engine.flight & bank.engine.left = 0 then
    undefine bank.engine.kind;
    undefine bank.engine.context;
    undefine bank.engine.read;
  end;
  for y: context_t do
    if freed[y] then
      bank.mask[y] := false;
      undefine owner[y];
    end;
  end;

  -- CB into CTX: classification, allocation and the flow-table write at this edge
  merge := wrote & !run_start & cur.cb.valid & cur.cb.wants & cur.cb.context = newc.context;
  ctx_takes := !cur.ctx.valid | leaves;
  cb_moves := cur.cb.valid & ctx_takes & (!cur.cb.wants | cur.cb.have | data_now);
  if cur.cb.valid then
    if cur.cb.have then
      bank.cb.cword := cur.cb.cword;
    elsif data_now then
      bank.cb.cword := cur.rword;
      bank.cb.have := true;
    end;
    if merge then
      bank.cb.cword := newc.word;
      bank.cb.have := true;
      cover "a CTX write merged into CB's word" true;
      cover "a CTX write merged into a CB word not yet read" !cur.cb.have & !data_now;
    end;
  end;
  if cb_moves then
    assert "CB moves only into a CTX that does not commit" !flow_write;
    ClearCtx(next);
    next.valid := true;
    next.item := cur.cb.item;
    next.phase := DECIDE;
    next.cword := bank.cb.cword;
    next.dropped := cur.cb.dropped;
    word := cur.cb.word;
    hit := 2;

    if cur.cb.item.command then
      next.kind := TIMEOUT_CMD;
      next.phase := TEST;
      next.way := cur.cb.item.way;
      next.context := cur.cb.item.context;
      next.base := word[cur.cb.item.way].expected;

    else
      s := SeqOf(cur.cb.item.packet);
      for v: way_t do
        if word[v].valid & word[v].tag = cur.cb.item.packet.flow then hit := v; end;
      end;

      -- miss: a free way, the pointer, the way without a context, or set full
      if hit = 2 then
        if !word[0].valid then
          hit := 0;
        elsif !word[1].valid then
          hit := 1;
        elsif word[0].active & word[1].active then
          next.kind := DELIVER;
          next.status := SET_FULL;
          next.gap := false;
        elsif !word[0].active & !word[1].active then
          hit := cur.victim;
          bank.victim := 1 - cur.victim;
        elsif word[0].active then
          hit := 1;
        else
          hit := 0;
        end;
        if hit != 2 then
          word[hit].valid := true;
          word[hit].tag := cur.cb.item.packet.flow;
          word[hit].active := false;
          undefine word[hit].context;
          flow_write := true;
          if s > WINDOW then
            word[hit].expected := Next(s, 1);
            next.kind := DELIVER;
            next.status := NEW_FLOW;
            next.gap := false;
          else
            word[hit].expected := 0;
          end;
        end;
      end;

      if hit != 2 & isundefined(next.kind) then
        w := hit;
        entry := word[w];
        d := Distance(s, entry.expected);
        next.way := w;
        next.base := entry.expected;
        if entry.active then
          next.context := entry.context;
        end;

        if d = 0 then
          word[w].expected := Next(s, 1);
          flow_write := true;
          if entry.active then
            next.kind := GAP_FILL;
          else
            next.kind := DELIVER;
            next.status := IN_ORDER;
            next.gap := false;
          end;

        elsif d <= WINDOW then
          if entry.active then
            next.kind := STAGE;
          else
            x := CONTEXTS;
            for y: context_t do
              if x = CONTEXTS & !bank.mask[y] then x := y; end;
            end;
            if x = CONTEXTS then
              word[w].expected := Next(s, 1);
              flow_write := true;
              next.kind := DELIVER;
              next.status := NO_CONTEXT;
              next.gap := false;
            else
              assert "an allocated context has no owner" isundefined(owner[x]);
              owner[x] := w;
              bank.mask[x] := true;
              word[w].active := true;
              word[w].context := x;
              flow_write := true;
              next.context := x;
              next.kind := STAGE_NEW;
            end;
          end;

        elsif d < HALF then
          word[w].expected := Next(s, 1);
          flow_write := true;
          if entry.active then
            word[w].active := false;
            undefine word[w].context;
            next.kind := BEYOND_DRAIN;
          else
            next.kind := DELIVER;
            next.status := BEYOND;
            next.gap := true;
          end;

        else
          next.kind := DELIVER;
          next.status := LATE;
          next.gap := false;
        end;
      end;
    end;
    if flow_write then
      fword := word;
    end;
    next.word := word;
    bank.ctx := next;
    ClearCompare(bank.cb);
  end;

  -- CA into CB, unless a writer of its set is ahead
  cb_takes := !cur.cb.valid | cb_moves;
  hazard := (cur.cb.valid & cur.cb.may_write) | commit_due;
  ca_moves := cur.ca.valid & cb_takes & !hazard;
  cover "CA waits on its set" cur.ca.valid & cb_takes & hazard;
  request := false;
  if ca_moves then
    ClearCompare(ca);
    ca.valid := true;
    ca.item := cur.ca.item;
    ca.word := cur.ca.word;
    word := cur.ca.word;
    if cur.ca.item.command then
      w := cur.ca.item.way;
      if word[w].valid & word[w].active & word[w].context = cur.ca.item.context then
        ca.may_write := true;
        ca.wants := true;
        ca.context := cur.ca.item.context;
      else
        -- dropped as it leaves CA, and the reference sees it after the items ahead
        ca.valid := false;
        ClearCompare(ca);
        if bank.cb.valid then
          bank.cb.dropped := cur.ca.item;
        elsif bank.ctx.valid & (bank.ctx.phase = DECIDE | bank.ctx.phase = TEST
                                | bank.ctx.phase = ROTATE | bank.ctx.phase = START) then
          bank.ctx.dropped := cur.ca.item;
        else
          assert "the reference also finds the dropped command void" RefVoid(cur.ca.item);
        end;
        cover "command dropped in CA" true;
      end;
    else
      s := SeqOf(cur.ca.item.packet);
      hit := 2;
      for v: way_t do
        if word[v].valid & word[v].tag = cur.ca.item.packet.flow then hit := v; end;
      end;
      if hit = 2 then
        ca.may_write := true;
      else
        d := Distance(s, word[hit].expected);
        ca.may_write := !((word[hit].active & d >= 1 & d <= WINDOW) | d >= HALF);
        if word[hit].active then
          ca.wants := true;
          ca.context := word[hit].context;
        end;
      end;
    end;
    request := ca.valid & ca.wants;
    bank.cb := ca;
  end;

  -- RD into CA, with the set word from W1 or the macro
  ca_takes := !cur.ca.valid | ca_moves;
  rd_moves := cur.rd.valid & ca_takes & !hazard;
  if rd_moves then
    assert "no flow-table write at the edge where RD moves on" !flow_write;
    bank.ca.valid := true;
    bank.ca.item := cur.rd;
    if cur.w1 then
      bank.ca.word := cur.w1word;
      cover "set word from W1" true;
    else
      bank.ca.word := cur.rdata;
    end;
  elsif ca_moves then
    ClearCompare(bank.ca);
  elsif cur.ca.valid & flow_write then
    bank.ca.word := fword;
    cover "write forwarded into CA's set word" true;
  end;

  -- IN into RD, the spare entry or the arbiter into IN
  rd_takes := !cur.rd.valid | rd_moves;
  in_moves := cur.in.valid & rd_takes;
  if in_moves then
    bank.rd := cur.in;
  elsif rd_moves then
    ClearItem(bank.rd);
  end;
  in_takes := !cur.in.valid | in_moves;
  ClearItem(grant);
  if !cur.spare.valid then
    if cur.command.valid then
      grant := cur.command;
      ClearItem(bank.command);
    elsif arrival.valid then
      grant := arrival;
      fate[arrival.packet.flow][arrival.packet.index][arrival.packet.copy] := SENT;
      if arrival.packet.copy = 1 then resends := resends + 1; end;
    end;
  end;
  if in_takes then
    if cur.spare.valid then
      bank.in := cur.spare;
      ClearItem(bank.spare);
    elsif grant.valid then
      bank.in := grant;
    else
      ClearItem(bank.in);
    end;
  elsif grant.valid then
    bank.spare := grant;
  end;

  -- flow macro: the write of this edge, and the read for RD's next item
  if flow_write then
    bank.macro := fword;
    bank.w1 := true;
    bank.w1word := fword;
  else
    bank.w1 := false;
    undefine bank.w1word;
  end;
  if (cur.rd.valid & !rd_moves) | in_moves then
    if flow_write then
      undefine bank.rdata;
      cover "flow set read during its write" true;
    else
      bank.rdata := cur.macro;
    end;
  else
    undefine bank.rdata;
  end;

  -- context store: the granted write lands, and the read port goes to the pair bank or a forced
  -- scan, then CB's retry, then CA's request, then a free scan
  if granted then
    bank.store[cur.wrc.context] := cur.wrc.word;
  end;
  retry := cur.cb.valid & cur.cb.wants & !cur.cb.have & !data_now;
  winner := NOBODY;
  undefine wcontext;
  if steal_read then
    if scan then
      winner := TO_SCAN;
      wcontext := scan_context;
    end;
  elsif retry then
    winner := TO_CB;
    wcontext := cur.cb.context;
  elsif request then
    winner := TO_CB;
    wcontext := bank.cb.context;
  elsif scan then
    winner := TO_SCAN;
    wcontext := scan_context;
  end;
  cover "context read lost" request & winner != TO_CB;
  cover "CB retry granted" retry & winner = TO_CB;
  cover "CB retry lost" retry & winner != TO_CB;
  bank.target := winner;
  if winner = NOBODY then
    undefine bank.rword;
  elsif bank.wrc.valid & bank.wrc.context = wcontext then
    bank.rword := bank.wrc.word;
    cover "context read bypassed from WRC" true;
    cover "context read of a WRC loaded at its edge" wrote & newc.context = wcontext;
  elsif granted & cur.wrc.context = wcontext then
    bank.rword := cur.wrc.word;
    cover "context read bypassed from WRCL" true;
  else
    bank.rword := cur.store[wcontext];
  end;
  for y: context_t do
    bank.written[y] := (cur.written[y] | cur.loaded[y]) & cur.mask[y];
    bank.loaded[y] := wrote & newc.context = y;
  end;
  for y: context_t do
    if freed[y] then undefine bank.store[y]; end;
  end;

  -- scan: data, check, low half, high half and the command
  switch cur.scan.stage
  case 1:
    bank.scan.word := cur.rword;
    bank.scan.current := cur.written[cur.scan.context] & cur.mask[cur.scan.context];
    bank.scan.stage := 2;
    cover "scan finds a context not yet written" cur.mask[cur.scan.context] & !cur.written[cur.scan.context];
  case 2:
    bank.scan.current := cur.scan.current & cur.written[cur.scan.context] & cur.mask[cur.scan.context];
    bank.scan.stage := 3;
  case 3:
    if cur.scan.current & cur.written[cur.scan.context] & cur.mask[cur.scan.context]
       & !bank.command.valid then
      if Bits(cur.scan.word) then
        ClearItem(command);
        command.valid := true;
        command.command := true;
        command.context := cur.scan.context;
        command.way := cur.scan.word.way;
        command.stamp := cur.scan.word.stamp;
        if !isundefined(cur.scan.refstamp) then command.refstamp := cur.scan.refstamp; end;
        bank.command := command;
      end;
    end;
    ClearScan(bank.scan);
  else
  end;
  if winner = TO_SCAN then
    bank.scan.stage := 1;
    bank.scan.context := wcontext;
    undefine bank.scan.word;
    -- the read returns what CTX loaded at this edge, so the reference is taken after it
    if ref.context[wcontext].busy then
      bank.scan.refstamp := ref.context[wcontext].stamp;
    else
      undefine bank.scan.refstamp;
    end;
  end;

  -- qm_merge output register
  if cur.out & ready then
    bank.out := false;
  end;
  if (!cur.out | ready) & cur.fifo > 0 then
    bank.fifo := bank.fifo - 1;
    bank.out := true;
  end;

  -- Progress: with the queue manager ready and the store to itself, a bank with work
  -- must move within PATIENCE cycles.
  moved := pushes > 0 | (cur.out & ready) | decided | leaves | cb_moves | ca_moves | rd_moves
    | in_moves | engine_read | (data_now & cur.cb.valid)
    | (cur.ctx.valid & bank.ctx.valid & cur.ctx.phase != bank.ctx.phase);
  if ready & !steal_read & !steal_write & !moved
     & (cur.spare.valid | cur.in.valid | cur.rd.valid | cur.ca.valid | cur.cb.valid
        | cur.ctx.valid | cur.engine.left > 0 | cur.engine.flight | cur.fifo > 0 | cur.out
        | cur.wrc.valid) then
    assert "the bank makes progress" waiting < PATIENCE;
    waiting := waiting + 1;
    cover "a cycle without progress" true;
  else
    waiting := 0;
  end;

  if !CommandOut() then Renumber(); end;
end;

------------------------------------------------------------------------------
-- start, environment and properties
------------------------------------------------------------------------------

startstate
begin
  ClearItem(bank.spare);
  ClearItem(bank.in);
  ClearItem(bank.rd);
  undefine bank.rdata;
  ClearCompare(bank.ca);
  ClearCompare(bank.cb);
  bank.w1 := false;
  undefine bank.w1word;
  for v: way_t do
    bank.macro[v].valid := false;
    undefine bank.macro[v].tag;
    undefine bank.macro[v].expected;
    bank.macro[v].active := false;
    undefine bank.macro[v].context;
  end;
  ClearCtx(bank.ctx);
  for x: context_t do
    bank.mask[x] := false;
  end;
  bank.victim := 0;
  ClearItem(bank.command);
  undefine bank.engine;
  bank.engine.left := 0;
  bank.engine.flight := false;
  bank.fifo := 0;
  bank.out := false;
  ClearCwrite(bank.wrc);
  undefine bank.store;
  undefine bank.slots;
  bank.target := NOBODY;
  undefine bank.rword;
  for x: context_t do
    bank.written[x] := false;
    bank.loaded[x] := false;
  end;
  ClearScan(bank.scan);

  for v: way_t do
    ref.way[v].valid := false;
    undefine ref.way[v].tag;
    undefine ref.way[v].expected;
    ref.way[v].active := false;
    undefine ref.way[v].context;
  end;
  ref.victim := 0;
  for x: context_t do
    ref.context[x].busy := false;
    undefine ref.context[x].way;
    undefine ref.context[x].stamp;
    for k: slot_t do
      ref.context[x].full[k] := false;
      undefine ref.context[x].slot[k];
      occupied[x][k] := false;
    end;
    token[x] := 0;
    reftoken[x] := 0;
    undefine owner[x];
  end;
  undefine ref.queue;
  ref.count := 0;

  undefine fate;
  for f: flow_t do expect[f] := 0; end;
  losses := 0;
  resends := 0;
  waiting := 0;
end;

function Offer(f: flow_t; i: index_t; c: copy_t): boolean;
begin
  return i <= Packets(f) & isundefined(fate[f][i][c])
    & (c = 0 | (resends < RESENDS & !isundefined(fate[f][i][0])));
end;

-- One cycle. The arbiter may grant a packet (a0 = 0 is none) while the spare entry is empty
-- and no command waits. The pair bank, or a forced scan, may take the store's read port and
-- the pair bank its write port. The queue manager's ready is free while it matters, and the
-- scan may read a context (scan 1 or 2) when it has nothing in flight.
ruleset a0: 0..2 * FLOWS * PACKETS; steal_read: boolean; steal_write: boolean;
        ready: boolean; scan: 0..2 do
  rule "cycle"
    (a0 > 0 -> Offer((a0 - 1) / (2 * PACKETS), ((a0 - 1) / 2) % PACKETS, (a0 - 1) % 2)
               & !bank.spare.valid & !bank.command.valid)
    & (steal_read -> bank.ca.valid | bank.cb.valid | scan >= 1)
    & (steal_write -> bank.wrc.valid)
    & (!bank.out -> ready)
    & (scan >= 1 -> !CommandOut() & bank.mask[scan - 1])
  ==>
  var arrival: item_t;
  begin
    ClearItem(arrival);
    if a0 > 0 then
      arrival.valid := true;
      arrival.packet.flow := (a0 - 1) / (2 * PACKETS);
      arrival.packet.index := ((a0 - 1) / 2) % PACKETS;
      arrival.packet.copy := (a0 - 1) % 2;
    end;
    Clock(arrival, steal_read, steal_write, ready, scan >= 1, (scan + 1) % 2);
  end;
end;

ruleset f: flow_t; i: index_t do
  rule "lose"
    losses < LOSSES & i <= Packets(f) & isundefined(fate[f][i][0])
  ==>
  begin
    fate[f][i][0] := LOST;
    losses := losses + 1;
  end;
end;

invariant "an active context has exactly one owner way"
  forall x: context_t do
    bank.mask[x] = !isundefined(owner[x])
  end;

invariant "the bank's active contexts are the reference's between items"
  !bank.ctx.valid & !bank.cb.valid & !bank.engine.flight & bank.engine.left = 0 ->
    forall x: context_t do bank.mask[x] = ref.context[x].busy end;

invariant "an idle bank has delivered all that the reference has"
  !bank.ca.valid & !bank.cb.valid & !bank.ctx.valid & !bank.engine.flight
  & bank.engine.left = 0 -> ref.count = 0;
