-- bmu window and replay messages

-- Sequence numbers are held relative to the window start, which is therefore
-- always 0. Every window advance moves all of them down by one, modulo SNMOD.
-- The rules use only differences and positions modulo WIN, and WIN divides
-- SNMOD, so this is a renaming that keeps every wrap and alias of the design.

const
  LINKS: 2;
  WIN: 2;
  SNMOD: 8;
  POOL: 3;
  MPDU_CELLS: 2;
  RETRY_LIMIT: 1;
  EVQ_DEPTH: 1;
  CPL_DEPTH: 1;

type
  Link: scalarset(LINKS);
  SeqNum: 0..SNMOD-1;
  Position: 0..WIN-1;
  Mask: 0..(1 << WIN)-1;
  Cell: scalarset(POOL);
  CellCount: 0..POOL;
  Part: 0..MPDU_CELLS-1;
  Size: 1..MPDU_CELLS;

  Pointer: record
    valid: boolean;
    cell: Cell;
  end;

  Holder: record
    valid: boolean;
    link: Link;
  end;

  CellEntry: record
    free: boolean;
    sn: SeqNum;
    part: Part;
    last: boolean;
    next: Pointer;
  end;

  EventKind: enum { EV_WAKE, EV_DOZE, EV_BA, EV_RELEASE };

  Event: record
    kind: EventKind;
    ssn: SeqNum;
    mask: Mask;
  end;

  EventQueue: record
    count: 0..EVQ_DEPTH;
    entry: array [0..EVQ_DEPTH-1] of Event;
  end;

  ContextState: enum { CTX_IDLE, CTX_CLAIM, CTX_ACTIVE, CTX_END };

  -- sn is the MPDU being read, or between MPDUs the next one
  Context: record
    state: ContextState;
    retry: boolean;
    sn: SeqNum;
    inside: boolean;
    part: Part;
    cursor: Pointer;
    acked: array [Position] of boolean;
    stop: boolean;
    released: boolean;
  end;

var
  -- frame store and chain
  store: array [Cell] of CellEntry;
  inflightHead: Pointer;
  pendingHead: Pointer;
  tail: Pointer;
  linked: CellCount;

  -- host and ingress writer
  hostNext: SeqNum;
  completionCount: 0..CPL_DEPTH;
  completion: array [0..CPL_DEPTH-1] of SeqNum;
  expected: SeqNum;
  reserved: CellCount;
  writing: boolean;
  writeSn: SeqNum;
  writeSize: Size;
  writePart: Part;

  -- window tracker
  nextSend: SeqNum;
  bitmap: array [Position] of boolean;
  owner: Holder;
  retryCount: 0..RETRY_LIMIT;
  retryReady: boolean;
  tidBusy: boolean;
  owed: CellCount;
  toFree: CellCount;
  complete: CellCount;

  -- links
  awake: array [Link] of boolean;
  macAwake: array [Link] of boolean;
  events: array [Link] of EventQueue;
  context: array [Link] of Context;

  -- station
  received: array [SeqNum] of boolean;
  assembling: array [Link] of SeqNum;

-- sequence arithmetic

function dist(a: SeqNum; b: SeqNum): SeqNum;
begin
  return (b + SNMOD - a) % SNMOD;
end;

function inWindow(s: SeqNum): boolean;
begin
  return s < nextSend;
end;

function maskBit(m: Mask; i: Position): boolean;
begin
  return (m / (1 << i)) % 2 = 1;
end;

-- oldest MPDU still linked
function firstLinked(): SeqNum;
begin
  return (SNMOD - toFree - owed) % SNMOD;
end;

function freeCells(): CellCount;
var n: CellCount;
begin
  n := 0;
  for c: Cell do
    if store[c].free then n := n + 1; end;
  end;
  return n;
end;

function chainLength(): 0..POOL+1;
var p: Pointer; n: 0..POOL+1;
begin
  p := inflightHead;
  n := 0;
  while p.valid & n <= POOL do
    n := n + 1;
    if store[p.cell].free then return POOL + 1; end;
    p := store[p.cell].next;
  end;
  return n;
end;

function owns(l: Link): boolean;
begin
  return owner.valid & owner.link = l;
end;

function anyContext(): boolean;
begin
  return exists l: Link do context[l].state != CTX_IDLE end;
end;

procedure clearOwner();
begin
  undefine owner;
  owner.valid := false;
end;

-- a queued block-ack that still names an older copy of s
function claimsSn(s: SeqNum): boolean;
begin
  for l: Link do
    for k := 0 to EVQ_DEPTH-1 do
      if k < events[l].count & events[l].entry[k].kind = EV_BA then
        for i: Position do
          if maskBit(events[l].entry[k].mask, i) & (events[l].entry[k].ssn + i) % SNMOD = s then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- queues

procedure pushEvent(l: Link; kind: EventKind; ssn: SeqNum; m: Mask);
begin
  events[l].entry[events[l].count].kind := kind;
  events[l].entry[events[l].count].ssn := ssn;
  events[l].entry[events[l].count].mask := m;
  events[l].count := events[l].count + 1;
end;

procedure popEvent(l: Link);
var k: 0..EVQ_DEPTH;
begin
  k := 0;
  while k + 1 < events[l].count do
    events[l].entry[k] := events[l].entry[k+1];
    k := k + 1;
  end;
  events[l].count := events[l].count - 1;
  undefine events[l].entry[events[l].count];
end;

procedure pushCompletion(e: SeqNum);
begin
  completion[completionCount] := e;
  completionCount := completionCount + 1;
end;

procedure popCompletion();
var k: 0..CPL_DEPTH;
begin
  k := 0;
  while k + 1 < completionCount do
    completion[k] := completion[k+1];
    k := k + 1;
  end;
  completionCount := completionCount - 1;
  undefine completion[completionCount];
end;

procedure clearContext(l: Link);
begin
  undefine context[l];
  context[l].state := CTX_IDLE;
end;

-- window start advance

procedure down(var s: SeqNum);
begin
  s := (s + SNMOD - 1) % SNMOD;
end;

-- the station reports at most one window behind the window start
procedure advanceStart();
var oldest: boolean;
begin
  for p := 0 to WIN-2 do
    bitmap[p] := bitmap[p+1];
  end;
  bitmap[WIN-1] := false;

  received[SNMOD - WIN] := false;
  oldest := received[0];
  for s := 0 to SNMOD-2 do
    received[s] := received[s+1];
  end;
  received[SNMOD-1] := oldest;

  for c: Cell do
    if !store[c].free then down(store[c].sn); end;
  end;
  for l: Link do
    if context[l].state != CTX_IDLE then
      down(context[l].sn);
      if context[l].retry & context[l].state != CTX_CLAIM then
        for p := 0 to WIN-2 do
          context[l].acked[p] := context[l].acked[p+1];
        end;
        context[l].acked[WIN-1] := false;
      end;
    end;
    if !isundefined(assembling[l]) then down(assembling[l]); end;
    for k := 0 to EVQ_DEPTH-1 do
      if k < events[l].count & events[l].entry[k].kind = EV_BA then
        down(events[l].entry[k].ssn);
      end;
    end;
  end;
  for k := 0 to CPL_DEPTH-1 do
    if k < completionCount then down(completion[k]); end;
  end;
  if writing then down(writeSn); end;
  down(hostNext);
  down(expected);
  down(nextSend);
end;

-- linker

procedure enqueue(c: Cell);
begin
  if inflightHead.valid then
    store[tail.cell].next.valid := true;
    store[tail.cell].next.cell := c;
  else
    inflightHead.valid := true;
    inflightHead.cell := c;
  end;
  tail.valid := true;
  tail.cell := c;
  if !pendingHead.valid then
    pendingHead.valid := true;
    pendingHead.cell := c;
  end;
  linked := linked + 1;
end;

-- station side of a TX cell
procedure deliver(l: Link; c: Cell);
begin
  if store[c].part = 0 then
    assert isundefined(assembling[l]) "station sees a header inside an MPDU";
    assembling[l] := store[c].sn;
  else
    assert !isundefined(assembling[l]) "station sees payload without a header";
    assert assembling[l] = store[c].sn "station sees payload of another MPDU";
  end;
  if store[c].last then
    received[store[c].sn] := true;
    undefine assembling[l];
  end;
end;

-- one frame-store cell read by a context
procedure readCell(l: Link; c: Cell);
var nextPointer: Pointer;
begin
  assert !store[c].free "frame-store read of a free cell";
  assert store[c].sn = context[l].sn & store[c].part = context[l].part
    "context reads a cell of another MPDU";

  deliver(l, c);

  nextPointer := store[c].next;
  if context[l].retry then
    context[l].cursor := nextPointer;
  else
    pendingHead := nextPointer;
  end;
  if store[c].last then
    context[l].inside := false;
    context[l].part := 0;
    context[l].sn := (context[l].sn + 1) % SNMOD;
  else
    context[l].inside := true;
    context[l].part := context[l].part + 1;
  end;
end;

-- window tracker operations

procedure burstEnd(l: Link);
begin
  cover "burst end frees owed MPDUs" owed > 0;
  toFree := toFree + owed;
  owed := 0;
  tidBusy := false;
  if nextSend = 0 | context[l].released then
    clearOwner();
  end;
  if context[l].released & nextSend != 0 then
    retryReady := true;
  end;
  clearContext(l);
end;

procedure blockAck(l: Link; ssn: SeqNum; m: Mask);
var s: SeqNum; advance: SeqNum; limit: SeqNum; done: SeqNum; freeNow: SeqNum;
begin
  if owns(l) then

    -- merge bits in range and window
    for i: Position do
      s := (ssn + i) % SNMOD;
      if maskBit(m, i) & inWindow(s) then
        bitmap[s % WIN] := true;
      end;
      cover "stale block-ack bit behind the window" maskBit(m, i) & s >= SNMOD - WIN;
    end;

    -- find the first hole
    advance := 0;
    for p: Position do
      if advance = p & p < nextSend then
        if bitmap[p] then advance := p + 1; end;
      end;
    end;

    -- release, holding back what a context may still read
    if advance > 0 then
      retryCount := 0;
      freeNow := advance;
      for b: Link do
        if context[b].state != CTX_IDLE then
          limit := dist(firstLinked(), context[b].sn);
          done := toFree + owed;
          if limit <= done then
            freeNow := 0;
          elsif limit < done + advance then
            freeNow := limit - done;
          end;
          if done + advance > limit then
            context[b].stop := true;
          end;
          cover "release held back for a read context" freeNow < advance;
        end;
      end;
      toFree := toFree + freeNow;
      owed := owed + advance - freeNow;
      for k := 1 to advance do
        advanceStart();
      end;
    end;

    if nextSend = 0 & !tidBusy then
      cover "full acknowledgment clears the owner" owner.valid;
      clearOwner();
    end;
    retryReady := nextSend != 0;
  else
    cover "block-ack from a link that does not own the TID" owner.valid;
  end;
end;

procedure releaseEvent(l: Link);
begin
  if owns(l) then
    if tidBusy then
      assert context[l].state != CTX_IDLE "release from the owner while another link holds the TID";
      cover "release during a burst" context[l].state = CTX_ACTIVE;
      context[l].stop := true;
      context[l].released := true;
    else
      clearOwner();
      retryReady := nextSend != 0;
    end;
  end;
end;

procedure dropWindow();
begin
  cover "unacknowledged MPDUs dropped" true;
  toFree := toFree + nextSend;
  while nextSend != 0 do
    advanceStart();
  end;
  retryCount := 0;
  retryReady := false;
  clearOwner();
end;

-- initial state

startstate "reset"
begin
  for c: Cell do
    undefine store[c];
    store[c].free := true;
  end;
  undefine inflightHead;
  inflightHead.valid := false;
  undefine pendingHead;
  pendingHead.valid := false;
  undefine tail;
  tail.valid := false;
  linked := 0;

  hostNext := 0;
  completionCount := 0;
  undefine completion;
  expected := 0;
  reserved := 0;
  writing := false;
  undefine writeSn;
  undefine writeSize;
  undefine writePart;

  nextSend := 0;
  for p: Position do bitmap[p] := false; end;
  clearOwner();
  retryCount := 0;
  retryReady := false;
  tidBusy := false;
  owed := 0;
  toFree := 0;
  complete := 0;

  for l: Link do
    awake[l] := false;
    macAwake[l] := false;
    events[l].count := 0;
    undefine events[l].entry;
    clearContext(l);
    undefine assembling[l];
  end;
  for s: SeqNum do received[s] := false; end;
end;

-- host and ingress writer

-- The host runs at most one MPDU ahead of admission and resumes at the
-- expected sequence number that a discard completion returns. A discard
-- completion equal to the last one queued is not queued again, because the
-- host does the same for both.
ruleset size: Size do
  rule "ingress admits MPDU"
    !writing
    & (dist(expected, hostNext) <= 1 | dist(hostNext, expected) <= POOL)
    & hostNext = expected
    & freeCells() - reserved >= size
    & !claimsSn(hostNext)
  ==>
  begin
    writing := true;
    writeSn := hostNext;
    writeSize := size;
    writePart := 0;
    reserved := size;
    expected := (expected + 1) % SNMOD;
    received[hostNext] := false;
    hostNext := (hostNext + 1) % SNMOD;
  end;

  rule "ingress discards MPDU"
    !writing
    & (dist(expected, hostNext) <= 1 | dist(hostNext, expected) <= POOL)
    & !(hostNext = expected & freeCells() - reserved >= size)
    & (completionCount < CPL_DEPTH | completion[completionCount-1] = expected)
  ==>
  begin
    cover "MPDU discarded for space" hostNext = expected;
    cover "MPDU discarded out of sequence" hostNext != expected;
    if completionCount = 0 | completion[completionCount-1] != expected then
      pushCompletion(expected);
    end;
    hostNext := (hostNext + 1) % SNMOD;
  end;
endruleset;

rule "host takes discard completion"
  completionCount > 0
==>
begin
  hostNext := completion[0];
  popCompletion();
end;

ruleset c: Cell do
  rule "ingress writes and enqueues cell"
    writing & store[c].free & reserved > 0
  ==>
  begin
    store[c].free := false;
    store[c].sn := writeSn;
    store[c].part := writePart;
    store[c].last := writePart = writeSize - 1;
    store[c].next.valid := false;
    enqueue(c);
    reserved := reserved - 1;
    if writePart = writeSize - 1 then
      writing := false;
      undefine writeSn;
      undefine writeSize;
      undefine writePart;
      complete := complete + 1;
    else
      writePart := writePart + 1;
    end;
  end;
endruleset;

-- linker release, one cell per step

rule "linker frees in-flight head"
  toFree > 0
==>
var c: Cell; wasLast: boolean;
begin
  assert inflightHead.valid "release with an empty chain";
  c := inflightHead.cell;
  assert !(pendingHead.valid & pendingHead.cell = c) "release reaches the pending part";
  for l: Link do
    assert !(context[l].state = CTX_ACTIVE & context[l].retry & context[l].cursor.valid
             & context[l].cursor.cell = c) "cell freed while a context points at it";
  end;
  wasLast := store[c].last;
  inflightHead := store[c].next;
  undefine store[c];
  store[c].free := true;
  linked := linked - 1;
  if !inflightHead.valid then
    assert !pendingHead.valid "pending part left without a chain";
    undefine inflightHead;
    inflightHead.valid := false;
    undefine tail;
    tail.valid := false;
  end;
  if wasLast then
    toFree := toFree - 1;
  end;
end;

-- link MACs

ruleset l: Link do
  rule "mac sends wake"
    !macAwake[l] & events[l].count < EVQ_DEPTH
  ==>
  begin
    pushEvent(l, EV_WAKE, 0, 0);
    macAwake[l] := true;
  end;

  rule "mac sends doze"
    macAwake[l] & events[l].count < EVQ_DEPTH
  ==>
  begin
    pushEvent(l, EV_DOZE, 0, 0);
    macAwake[l] := false;
  end;

  rule "mac sends release"
    events[l].count < EVQ_DEPTH
  ==>
  begin
    pushEvent(l, EV_RELEASE, 0, 0);
  end;

  -- any subset of what the station holds, starting at its first set bit
  ruleset ssn: SeqNum; m: Mask do
    rule "mac sends block-ack"
      macAwake[l] & events[l].count < EVQ_DEPTH
      & (maskBit(m, 0) | (m = 0 & ssn = 0))
      & forall i: Position do !maskBit(m, i) | received[(ssn + i) % SNMOD] end
    ==>
    begin
      pushEvent(l, EV_BA, ssn, m);
    end;
  endruleset;
endruleset;

-- event receivers

ruleset l: Link do
  rule "event receiver takes event"
    events[l].count > 0
  ==>
  var e: Event;
  begin
    e := events[l].entry[0];
    popEvent(l);
    switch e.kind
    case EV_WAKE:
      assert !awake[l] "wake for a station already awake";
      awake[l] := true;
    case EV_DOZE:
      assert awake[l] "doze for a station already dozing";
      awake[l] := false;
    case EV_BA:
      blockAck(l, e.ssn, e.mask);
    case EV_RELEASE:
      releaseEvent(l);
    end;
  end;
endruleset;

-- wake steering and claim

ruleset l: Link do
  rule "steering chooses TID"
    context[l].state = CTX_IDLE & awake[l] & !tidBusy
    & (!owner.valid | owns(l))
    & toFree = 0 & owed = 0
    & ((retryReady & nextSend != 0) | (complete > 0 & nextSend < WIN))
  ==>
  begin
    if retryReady & nextSend != 0 then
      if retryCount = RETRY_LIMIT then
        dropWindow();
      else
        context[l].state := CTX_CLAIM;
        context[l].retry := true;
        context[l].sn := 0;
        context[l].stop := false;
        context[l].released := false;
        tidBusy := true;
      end;
    else
      context[l].state := CTX_CLAIM;
      context[l].retry := false;
      context[l].sn := nextSend;
      context[l].stop := false;
      context[l].released := false;
      tidBusy := true;
    end;
  end;

  rule "window tracker records claim"
    context[l].state = CTX_CLAIM
  ==>
  begin
    cover "retry claimed after the owner let go" context[l].retry & !owner.valid;
    owner.valid := true;
    owner.link := l;
    context[l].state := CTX_ACTIVE;
    context[l].inside := false;
    context[l].part := 0;
    if context[l].retry then
      assert inflightHead.valid "retry claim with an empty chain";
      retryCount := retryCount + 1;
      retryReady := false;
      context[l].acked := bitmap;
      context[l].cursor := inflightHead;
    end;
  end;
endruleset;

-- read contexts

ruleset l: Link do
  rule "context ends burst"
    context[l].state = CTX_ACTIVE & !context[l].inside
    & (context[l].stop | !awake[l]
       | (context[l].retry & context[l].sn = nextSend)
       | (!context[l].retry & (complete = 0 | nextSend = WIN)))
  ==>
  begin
    context[l].state := CTX_END;
  end;

  rule "context starts new MPDU"
    context[l].state = CTX_ACTIVE & !context[l].inside & !context[l].retry
    & !context[l].stop & awake[l]
    & complete > 0 & nextSend < WIN
  ==>
  begin
    assert context[l].sn = nextSend "new MPDU does not take the next sequence number";
    assert pendingHead.valid "new MPDU with an empty pending part";
    complete := complete - 1;
    nextSend := nextSend + 1;
    readCell(l, pendingHead.cell);
  end;

  rule "context starts retry"
    context[l].state = CTX_ACTIVE & !context[l].inside & context[l].retry
    & !context[l].stop & awake[l] & context[l].sn != nextSend
    & !context[l].acked[context[l].sn % WIN]
  ==>
  begin
    assert context[l].cursor.valid "retry walk leaves the chain inside the window";
    readCell(l, context[l].cursor.cell);
  end;

  rule "context skips acknowledged MPDU"
    context[l].state = CTX_ACTIVE & !context[l].inside & context[l].retry
    & !context[l].stop & awake[l] & context[l].sn != nextSend
    & context[l].acked[context[l].sn % WIN]
  ==>
  var c: Cell;
  begin
    assert context[l].cursor.valid "retry walk leaves the chain inside the window";
    c := context[l].cursor.cell;
    assert !store[c].free "retry walk follows a free cell";
    assert store[c].sn = context[l].sn & store[c].part = 0 "retry walk is not at an MPDU start";
    while !store[c].last do
      assert store[c].next.valid "retry walk leaves the chain inside an MPDU";
      c := store[c].next.cell;
      assert !store[c].free "retry walk follows a free cell";
    end;
    context[l].cursor := store[c].next;
    context[l].sn := (context[l].sn + 1) % SNMOD;
    cover "retry skips an acknowledged MPDU" true;
  end;

  rule "context reads next cell"
    context[l].state = CTX_ACTIVE & context[l].inside
  ==>
  begin
    if context[l].retry then
      assert context[l].cursor.valid "retry walk leaves the chain inside an MPDU";
      readCell(l, context[l].cursor.cell);
    else
      assert pendingHead.valid "new burst leaves the chain inside an MPDU";
      readCell(l, pendingHead.cell);
    end;
  end;

  -- The reader sees only whether its link is stopped, so the stop of another
  -- TID's burst whose end still waits in the link's other record can end
  -- this burst at its next MPDU boundary.
  rule "context stopped by the link's other record"
    (context[l].state = CTX_CLAIM | context[l].state = CTX_ACTIVE) & !context[l].stop
  ==>
  begin
    cover "burst stopped by the link's other record" context[l].state = CTX_ACTIVE;
    context[l].stop := true;
  end;

  rule "window tracker records burst end"
    context[l].state = CTX_END
  ==>
  begin
    burstEnd(l);
  end;
endruleset;

-- ownership

invariant "one link holds the TID"
  forall a: Link do forall b: Link do
    a = b | context[a].state = CTX_IDLE | context[b].state = CTX_IDLE
  end end;

invariant "claim flag matches contexts"
  tidBusy = anyContext();

invariant "active context belongs to the owner"
  forall l: Link do
    (context[l].state != CTX_ACTIVE & context[l].state != CTX_END) | owns(l)
  end;

invariant "full acknowledgment leaves no owner"
  tidBusy | nextSend != 0 | !owner.valid;

-- data

invariant "no cell leaked"
  freeCells() + linked = POOL & chainLength() = linked & reserved <= freeCells();

invariant "acknowledged only what the station holds"
  forall p: Position do
    !bitmap[p] | (inWindow(p) & received[p])
  end;

invariant "window within bounds"
  nextSend <= WIN & nextSend + toFree + owed <= POOL;

-- reach

cover "both links hold a station awake with a window in flight"
  forall l: Link do awake[l] end & nextSend = WIN;

cover "new MPDU read while the next one is written"
  exists l: Link do context[l].state = CTX_ACTIVE & !context[l].retry end & writing;

-- progress

liveness "everything can drain"
  !tidBusy & !owner.valid & toFree = 0 & owed = 0 & !writing & linked = 0;
