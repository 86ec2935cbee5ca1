-- bmu steering, release loop and linker pipeline

-- One firing of "clock edge" is one clk_core cycle. Its parameters are the
-- inputs that arrive at the edge (host, at most one link event, TX room, and
-- a step of the burst of another TID in link SECOND_LINK's second record).
-- Every unit computes its next state from the registers as they stand (c)
-- into n, and the edge commits n.
--
-- Sequence numbers are held relative to the window start, which is therefore
-- always 0 at an edge. This is a renaming that keeps every wrap and alias,
-- because WIN divides SNMOD.

const
  LINKS: 2;
  WIN: 2;
  SNMOD: 8;
  POOL: 4;
  MPDU_CELLS: 2;
  NONE: LINKS;
  EVENTS: 3 + 2 * WIN;
  -- the link whose second record can hold a burst of another TID, and
  -- whether it does; with it the model runs past five minutes
  SECOND_LINK: 0;
  SECOND_RECORD: false;

type
  Link: 0..LINKS-1;
  OwnerId: 0..LINKS;
  SeqNum: 0..SNMOD-1;
  Position: 0..WIN-1;
  Mask: 0..(1 << WIN)-1;
  Cell: scalarset(POOL);
  CellCount: 0..POOL;
  Part: 0..MPDU_CELLS-1;
  Size: 1..MPDU_CELLS;
  EventChoice: 0..EVENTS;
  LinkEvent: 0..LINKS * EVENTS;
  HostChoice: 0..3;
  -- none, end a burst of the other TID, or let its stop reach this TID's
  -- context on the same link
  OtherChoice: 0..2;

  Pointer: record
    valid: boolean;
    cell: Cell;
  end;

  -- frame-store cell contents as written by the ingress
  Frame: record
    sn: SeqNum;
    part: Part;
    last: boolean;
  end;

  -- next-pointer word, unwritten for the tail and the free-list tail
  NextWord: record
    written: boolean;
    next: Cell;
    last: boolean;
  end;

  EventKind: enum { EV_NONE, EV_WAKE, EV_DOZE, EV_BA, EV_RELEASE, EV_OTHER };

  Event: record
    kind: EventKind;
    ssn: SeqNum;
    mask: Mask;
  end;

  -- OP_OTHER is an event of another TID, OP_SIDE the burst end of the other
  -- TID
  OpKind: enum { OP_CLAIM, OP_END, OP_BA, OP_RELEASE, OP_OTHER, OP_SIDE };

  WindowRow: record
    start: SeqNum;
    owner: OwnerId;
    bitmap: array [Position] of boolean;
    owed: CellCount;
  end;

  LoopOp: record
    kind: OpKind;
    link: Link;
    ssn: SeqNum;
    mask: Mask;
    row: WindowRow;
  end;

  ContextState: enum { CTX_IDLE, CTX_CHOSEN, CTX_ACTIVE, CTX_ENDING };


  -- sn is the MPDU being read, or between MPDUs the next one
  Context: record
    state: ContextState;
    retry: boolean;
    first: boolean;
    sn: SeqNum;
    inside: boolean;
    part: Part;
    cursor: Pointer;
    acked: array [Position] of boolean;
    claimRequest: boolean;
    claimed: boolean;
    stop: boolean;
    released: boolean;
    dequeueWait: boolean;
    dequeueCell: Cell;
  end;

  State: record
    -- frame store and pointer memories
    frame: array [Cell] of Frame;
    nextWord: array [Cell] of NextWord;
    inflightHead: Cell;
    tail: Cell;
    tailLast: boolean;
    count: CellCount;
    pendingHead: Pointer;
    freeHead: Cell;
    freeTail: Cell;
    freeCount: CellCount;
    phase: 0..1;

    -- ingress
    writing: boolean;
    writeSn: SeqNum;
    writeSize: Size;
    writePart: Part;
    reserved: CellCount;
    enqueueRequest: boolean;

    -- window tracker tables, shadows and flags
    row: WindowRow;
    startShadow: SeqNum;
    ownerShadow: OwnerId;
    nextSend: SeqNum;
    retryReady: boolean;
    tidBusy: boolean;
    toFree: CellCount;
    complete: CellCount;
    loopWrite: boolean;
    op: LoopOp;
    eventTurn: Link;
    -- burst end of the other TID waiting for the loop
    otherEnd: boolean;


    -- links
    event: array [Link] of Event;
    awake: array [Link] of boolean;
    macAwake: array [Link] of boolean;
    context: array [Link] of Context;
  end;

var
  cur: State;

-- functions

function dist(a: SeqNum; b: SeqNum): SeqNum;
begin
  return (b + SNMOD - a) % SNMOD;
end;

function maskBit(m: Mask; i: Position): boolean;
begin
  return (m / (1 << i)) % 2 = 1;
end;

-- the station holds every MPDU in the window but one still being sent
-- for the first time
function received(var s: State; sn: SeqNum): boolean;
begin
  if dist(s.startShadow, sn) >= dist(s.startShadow, s.nextSend) then
    return false;
  end;
  return !exists l: Link do
    s.context[l].state = CTX_ACTIVE & !s.context[l].retry & s.context[l].inside
    & (sn + 1) % SNMOD = s.nextSend
  end;
end;

function isTail(var s: State; c: Cell): boolean;
begin
  return s.count > 0 & s.tail = c;
end;

-- last-cell flag of a linked cell, from the tails word for the tail
function lastOf(var s: State; c: Cell): boolean;
begin
  if isTail(s, c) then
    return s.tailLast;
  end;
  assert s.nextWord[c].written "read of an unwritten next pointer";
  return s.nextWord[c].last;
end;

function nextOf(var s: State; c: Cell): Cell;
begin
  assert !isTail(s, c) "walk past the tail";
  assert s.nextWord[c].written "read of an unwritten next pointer";
  return s.nextWord[c].next;
end;

function chainOk(var s: State): boolean;
var c: Cell; pendingSeen: boolean;
begin
  pendingSeen := !s.pendingHead.valid;
  if s.count = 0 then
    return !s.pendingHead.valid;
  end;
  if isundefined(s.inflightHead) | isundefined(s.tail) then
    return false;
  end;
  c := s.inflightHead;
  for k := 1 to s.count do
    if isundefined(s.frame[c].sn) then return false; end;
    if s.pendingHead.valid & s.pendingHead.cell = c then pendingSeen := true; end;
    if k < s.count then
      if c = s.tail | !s.nextWord[c].written then return false; end;
      c := s.nextWord[c].next;
    end;
  end;
  return c = s.tail & pendingSeen;
end;

function freeListOk(var s: State): boolean;
var c: Cell;
begin
  if s.freeCount = 0 then
    return true;
  end;
  if isundefined(s.freeHead) | isundefined(s.freeTail) then
    return false;
  end;
  c := s.freeHead;
  for k := 1 to s.freeCount do
    if !isundefined(s.frame[c].sn) then return false; end;
    if k < s.freeCount then
      if !s.nextWord[c].written then return false; end;
      c := s.nextWord[c].next;
    end;
  end;
  return c = s.freeTail;
end;

-- inputs at an edge

-- per link: none, wake or doze, release, an event for another TID, or a
-- block-ack with one or two bits from a window position
function eventValid(var s: State; l: Link; v: EventChoice): boolean;
var ssn: SeqNum; m: Mask;
begin
  if v = 0 then return true; end;
  if s.event[l].kind != EV_NONE then return false; end;
  if v <= 3 then return true; end;
  ssn := (v - 4) / 2;
  m := ((v - 4) % 2 = 0) ? 1 : 3;
  return s.macAwake[l] & forall i: Position do !maskBit(m, i) | received(s, (ssn + i) % SNMOD) end;
end;

procedure applyEvent(var s: State; l: Link; v: EventChoice);
begin
  if v = 1 then
    s.event[l].kind := s.macAwake[l] ? EV_DOZE : EV_WAKE;
    s.macAwake[l] := !s.macAwake[l];
  elsif v = 2 then
    s.event[l].kind := EV_RELEASE;
  elsif v = 3 then
    s.event[l].kind := EV_OTHER;
  elsif v >= 4 then
    s.event[l].kind := EV_BA;
    s.event[l].ssn := (v - 4) / 2;
    s.event[l].mask := ((v - 4) % 2 = 0) ? 1 : 3;
  end;
end;

-- host: none, start a one-cell or two-cell MPDU, or offer the next cell
function hostValid(var s: State; v: HostChoice): boolean;
begin
  switch v
  case 0: return true;
  case 1, 2: return v <= MPDU_CELLS & !s.writing & s.freeCount - s.reserved >= v;
  else return s.writing & !s.enqueueRequest;
  end;
end;

procedure applyHost(var s: State; v: HostChoice);
begin
  if v = 1 | v = 2 then
    s.writing := true;
    s.writeSn := (s.nextSend + s.complete) % SNMOD;
    s.writeSize := v;
    s.writePart := 0;
    s.reserved := v;
  elsif v = 3 then
    s.enqueueRequest := true;
  end;
end;

-- one link event an edge, numbered link by link after 0 for none
function eventLink(v: LinkEvent): Link;
begin
  return (v - 1) / EVENTS;
end;

function eventOf(v: LinkEvent): EventChoice;
begin
  return (v - 1) % EVENTS + 1;
end;

-- A burst of the other TID ends on a link whose reader this TID leaves
-- free, and the stop of the ended burst reaches this TID's context chosen
-- on the same link. The other burst takes no time on the reader.
function otherValid(var s: State; v: OtherChoice): boolean;
begin
  switch v
  case 0: return true;
  case 1:
    return SECOND_RECORD & !s.otherEnd
      & (s.context[SECOND_LINK].state = CTX_IDLE | s.context[SECOND_LINK].state = CTX_ENDING);
  else
    return s.otherEnd & s.context[SECOND_LINK].state = CTX_CHOSEN & !s.context[SECOND_LINK].stop;
  end;
end;

procedure applyOther(var s: State; v: OtherChoice);
begin
  if v = 1 then
    s.otherEnd := true;
  elsif v = 2 then
    s.context[SECOND_LINK].stop := true;
  end;
end;

-- TX staging room for one more cell this cycle
function roomValid(var s: State; room: boolean): boolean;
begin
  return !room | exists l: Link do s.context[l].state = CTX_ACTIVE end;
end;

-- clock edge

procedure clearEvent(var n: State; l: Link);
begin
  undefine n.event[l];
  n.event[l].kind := EV_NONE;
end;

procedure clearContext(var n: State; l: Link);
begin
  undefine n.context[l];
  n.context[l].state := CTX_IDLE;
end;

function isOperation(e: Event): boolean;
begin
  return e.kind = EV_BA | e.kind = EV_RELEASE | e.kind = EV_OTHER;
end;

-- write cycle of the release loop
procedure loopWriteCycle(var c: State; var n: State; var freeInc: CellCount);
var r: WindowRow; l: Link; s: SeqNum; advance: SeqNum; limit: SeqNum; done: SeqNum;
    freeNow: SeqNum; first: SeqNum;
begin
  r := c.op.row;
  l := c.op.link;
  switch c.op.kind
  case OP_CLAIM:
    assert r.owner = NONE | r.owner = l "claim finds another owner";
    r.owner := l;
    n.context[l].claimed := true;
    if c.context[l].retry then
      n.retryReady := false;
      n.context[l].acked := r.bitmap;
    end;

  case OP_END:
    cover "burst end frees owed MPDUs" r.owed > 0;
    freeInc := freeInc + r.owed;
    r.owed := 0;
    n.tidBusy := false;
    if c.nextSend = r.start | c.context[l].released then
      r.owner := NONE;
    end;
    if c.context[l].released & c.nextSend != r.start then
      n.retryReady := true;
    end;
    clearContext(n, l);

  case OP_BA:
    if r.owner = l then
      -- merge bits in range and window
      for i: Position do
        s := (c.op.ssn + i) % SNMOD;
        if maskBit(c.op.mask, i) & dist(r.start, s) < dist(r.start, c.nextSend) then
          r.bitmap[s % WIN] := true;
        end;
      end;

      -- advance and split the release against the context
      first := (r.start + SNMOD - c.toFree - r.owed) % SNMOD;
      advance := 0;
      while advance < dist(r.start, c.nextSend) & r.bitmap[(r.start + advance) % WIN] do
        r.bitmap[(r.start + advance) % WIN] := false;
        advance := advance + 1;
      end;
      if advance > 0 then
        freeNow := advance;
        done := dist(first, r.start);
        for b: Link do
          if c.context[b].state != CTX_IDLE then
            if done + advance > dist(first, c.context[b].sn) then
              n.context[b].stop := true;
            end;
            -- an MPDU is held until its dequeue has been applied
            limit := dist(first, c.context[b].sn);
            if c.context[b].dequeueWait then
              limit := limit - 1;
            end;
            if limit <= done then
              freeNow := 0;
            elsif limit < done + advance then
              freeNow := limit - done;
            end;
            cover "release held back for a read context" freeNow < advance;
          end;
        end;
        r.start := (r.start + advance) % SNMOD;
        freeInc := freeInc + freeNow;
        r.owed := r.owed + advance - freeNow;
      end;
      if r.start = c.nextSend & !c.tidBusy then
        cover "full acknowledgment clears the owner" r.owner != NONE;
        r.owner := NONE;
      end;
      n.retryReady := r.start != c.nextSend;
    end;

  case OP_OTHER, OP_SIDE:

  case OP_RELEASE:
    if r.owner = l then
      if c.tidBusy then
        assert c.context[l].state != CTX_IDLE "release from the owner while another link holds the TID";
        cover "release during a burst" c.context[l].state = CTX_ACTIVE;
        n.context[l].stop := true;
        n.context[l].released := true;
      else
        r.owner := NONE;
        n.retryReady := r.start != c.nextSend;
      end;
    end;
  end;

  n.row := r;
  n.startShadow := r.start;
  n.ownerShadow := r.owner;
  n.loopWrite := false;
  undefine n.op;
end;

-- read cycle: claims, then burst ends, both in link order, then events in turn
procedure loopArbiter(var c: State; var n: State; var admitted: boolean; var eventTaken: boolean;
                      var eventLink: Link);
var chosen: boolean; l: Link;
begin
  chosen := false;
  eventTaken := false;
  for l: Link do
    if !chosen & c.context[l].state != CTX_IDLE & c.context[l].claimRequest then
      chosen := true;
      n.op.kind := OP_CLAIM;
      n.op.link := l;
      n.context[l].claimRequest := false;
    end;
  end;
  for l: Link do
    if !chosen & c.context[l].state = CTX_ENDING then
      chosen := true;
      n.op.kind := OP_END;
      n.op.link := l;
    elsif !chosen & c.otherEnd & l = SECOND_LINK then
      chosen := true;
      n.op.kind := OP_SIDE;
      n.op.link := l;
      n.otherEnd := false;
    end;
  end;
  for k: Link do
    l := (c.eventTurn + k) % LINKS;
    if !chosen & isOperation(c.event[l]) then
      chosen := true;
      eventTaken := true;
      eventLink := l;
      n.eventTurn := (l + 1) % LINKS;
      n.op.link := l;
      if c.event[l].kind = EV_BA then
        n.op.kind := OP_BA;
        n.op.ssn := c.event[l].ssn;
        n.op.mask := c.event[l].mask;
      elsif c.event[l].kind = EV_RELEASE then
        n.op.kind := OP_RELEASE;
      else
        n.op.kind := OP_OTHER;
      end;
      clearEvent(n, l);
    end;
  end;
  if chosen then
    assert c.row.start = c.startShadow & c.row.owner = c.ownerShadow "window row differs from its shadows";
    n.op.row := c.row;
    n.loopWrite := true;
  end;
  admitted := chosen;
end;

-- TID choice in link order, from flags and shadows only
procedure steering(var c: State; var n: State; loopBusy: boolean);
var taken: boolean; retryWork: boolean; newWork: boolean;
begin
  taken := c.tidBusy;
  retryWork := c.retryReady & c.nextSend != c.startShadow;
  newWork := c.complete > 0 & dist(c.startShadow, c.nextSend) < WIN;
  for l: Link do
    cover "choice held back by the loop" c.awake[l] & c.context[l].state = CTX_IDLE & !c.tidBusy
      & c.toFree = 0 & loopBusy & (retryWork | newWork);
    cover "second link loses a same-cycle choice" c.awake[l] & c.context[l].state = CTX_IDLE
      & taken & !c.tidBusy;
    if c.awake[l] & c.context[l].state = CTX_IDLE & !taken
       & (c.ownerShadow = NONE | c.ownerShadow = l)
       & c.toFree = 0 & !loopBusy
       & (retryWork | newWork) then
      taken := true;
      n.tidBusy := true;
      n.context[l].state := CTX_CHOSEN;
      n.context[l].retry := retryWork;
      n.context[l].first := true;
      n.context[l].sn := retryWork ? c.startShadow : c.nextSend;
      n.context[l].claimRequest := true;
      n.context[l].claimed := false;
      n.context[l].stop := false;
      n.context[l].released := false;
      n.context[l].dequeueWait := false;
    end;
  end;
end;

-- link reader, one cell a cycle per link with a free staging entry
procedure reader(var c: State; var n: State; l: Link; room: boolean; var started: boolean);
var x: Context; cell: Cell;
begin
  x := c.context[l];
  started := false;
  switch x.state
  case CTX_CHOSEN:
    -- pointer read in the reserved cycle
    x.state := CTX_ACTIVE;
    x.inside := false;
    x.part := 0;
    if x.retry then
      assert c.count > 0 "retry chosen on an empty chain";
      x.cursor.valid := true;
      x.cursor.cell := c.inflightHead;
    else
      x.cursor.valid := false;
    end;

  case CTX_ACTIVE:
    if !x.inside then
      if x.stop | !c.awake[l]
         | (x.retry & x.sn = c.nextSend)
         | (!x.retry & !x.dequeueWait & (c.complete = 0 | dist(c.startShadow, c.nextSend) = WIN)) then
        -- the link's earlier burst end goes to the loop first
        if !x.dequeueWait & !(c.otherEnd & l = SECOND_LINK) then
          x.state := CTX_ENDING;
        end;
      elsif x.retry & !x.first & !x.claimed then
        -- bitmap row not delivered yet
      elsif x.retry & !x.first & x.acked[x.sn % WIN] then
        -- skip an acknowledged MPDU on pointers only
        cell := x.cursor.cell;
        assert !isundefined(c.frame[cell].sn) "retry walk follows a free cell";
        assert c.frame[cell].sn = x.sn & c.frame[cell].part = 0 "retry walk is not at an MPDU start";
        while !lastOf(c, cell) do
          cell := nextOf(c, cell);
        end;
        if isTail(c, cell) then
          x.cursor.valid := false;
          undefine x.cursor.cell;
        else
          x.cursor.cell := nextOf(c, cell);
        end;
        x.sn := (x.sn + 1) % SNMOD;
        cover "retry skips an acknowledged MPDU" true;
      elsif room & !x.retry & !x.dequeueWait then
        assert c.pendingHead.valid "new MPDU with an empty pending part";
        assert x.sn = c.nextSend "new MPDU does not take the next sequence number";
        started := true;
        x.cursor := c.pendingHead;
        x.inside := true;
      elsif room & x.retry then
        assert x.cursor.valid "retry walk leaves the chain inside the window";
        x.inside := true;
      end;
    end;

    if x.inside & room then
      cell := x.cursor.cell;
      assert !isundefined(c.frame[cell].sn) "frame-store read of a free cell";
      assert c.frame[cell].sn = x.sn & c.frame[cell].part = x.part "context reads a cell of another MPDU";
      if lastOf(c, cell) then
        assert c.frame[cell].last "last-cell flag differs between frame and pointer";
        x.inside := false;
        x.first := false;
        x.part := 0;
        x.sn := (x.sn + 1) % SNMOD;
        if x.retry then
          if isTail(c, cell) then
            x.cursor.valid := false;
            undefine x.cursor.cell;
          else
            x.cursor.cell := nextOf(c, cell);
          end;
        else
          x.dequeueWait := true;
          x.dequeueCell := cell;
          x.cursor.valid := false;
          undefine x.cursor.cell;
        end;
      else
        x.part := x.part + 1;
        x.cursor.cell := nextOf(c, cell);
      end;
    end;

  case CTX_IDLE, CTX_ENDING:
  end;

  -- merge what the loop and the claim wrote this cycle
  if c.context[l].state = CTX_CHOSEN | c.context[l].state = CTX_ACTIVE then
    x.stop := x.stop | n.context[l].stop;
    x.released := x.released | n.context[l].released;
    x.claimed := x.claimed | n.context[l].claimed;
    x.claimRequest := n.context[l].claimRequest;
    if !isundefined(n.context[l].acked[0]) then
      x.acked := n.context[l].acked;
    end;
    n.context[l] := x;
  end;
end;

-- linker slot, applied at the second edge of the slot
procedure linkerSlot(var c: State; var n: State; var freeDec: CellCount; var completeInc: CellCount);
var doEnqueue: boolean; doDequeue: boolean; doRelease: boolean;
    x: Cell; h: Cell; z: Cell; dl: Link; lastCell: boolean; freeAfterAlloc: CellCount;
begin
  doEnqueue := c.enqueueRequest;
  doRelease := c.toFree > 0;
  doDequeue := false;
  for l: Link do
    if !doDequeue & c.context[l].state != CTX_IDLE & !isundefined(c.context[l].dequeueWait) then
      if c.context[l].dequeueWait then
        doDequeue := true;
        dl := l;
      end;
    end;
  end;

  cover "enqueue and release, pending part empty" doEnqueue & doRelease & !c.pendingHead.valid;
  cover "enqueue, dequeue and release, pending part one cell"
    doEnqueue & doDequeue & doRelease & c.pendingHead.valid & isTail(c, c.pendingHead.cell);
  cover "enqueue, dequeue and release, pending part longer"
    doEnqueue & doDequeue & doRelease & c.pendingHead.valid & !isTail(c, c.pendingHead.cell);

  -- allocate from the free list
  if doEnqueue then
    assert c.freeCount > 0 "enqueue with an empty free list";
    x := c.freeHead;
    if c.freeCount > 1 then
      assert c.nextWord[x].written "read of an unwritten next pointer";
      n.freeHead := c.nextWord[x].next;
    else
      undefine n.freeHead;
      undefine n.freeTail;
    end;
  end;

  -- release the in-flight head
  if doRelease then
    assert c.count > 0 "release with an empty chain";
    h := c.inflightHead;
    assert !(c.pendingHead.valid & c.pendingHead.cell = h) "release reaches the pending part";
    for l: Link do
      if c.context[l].state = CTX_ACTIVE then
        assert !(c.context[l].cursor.valid & c.context[l].cursor.cell = h) "cell freed while a context points at it";
      end;
    end;
    lastCell := lastOf(c, h);
    if isTail(c, h) then
      cover "release frees the tail in an enqueue slot" doEnqueue;
      if doEnqueue then
        n.inflightHead := x;
      else
        undefine n.inflightHead;
      end;
    else
      n.inflightHead := nextOf(c, h);
    end;
    if lastCell then
      freeDec := 1;
    end;
  end;

  -- pending head after a dequeue
  if doDequeue then
    z := c.context[dl].dequeueCell;
    if isTail(c, z) then
      cover "dequeue reaches the tail in an enqueue slot" doEnqueue;
      if doEnqueue then
        n.pendingHead.valid := true;
        n.pendingHead.cell := x;
      else
        undefine n.pendingHead;
        n.pendingHead.valid := false;
      end;
    else
      n.pendingHead.valid := true;
      n.pendingHead.cell := nextOf(c, z);
    end;
    n.context[dl].dequeueWait := false;
    undefine n.context[dl].dequeueCell;
  end;

  -- link the new cell
  if doEnqueue then
    n.frame[x].sn := c.writeSn;
    n.frame[x].part := c.writePart;
    n.frame[x].last := c.writePart = c.writeSize - 1;
    undefine n.nextWord[x];
    n.nextWord[x].written := false;
    if c.count > 0 then
      n.nextWord[c.tail].written := true;
      n.nextWord[c.tail].next := x;
      n.nextWord[c.tail].last := c.tailLast;
    else
      n.inflightHead := x;
    end;
    n.tail := x;
    n.tailLast := c.writePart = c.writeSize - 1;
    if !c.pendingHead.valid then
      n.pendingHead.valid := true;
      n.pendingHead.cell := x;
    end;
    n.enqueueRequest := false;
    n.reserved := c.reserved - 1;
    if c.writePart = c.writeSize - 1 then
      n.writing := false;
      undefine n.writeSn;
      undefine n.writeSize;
      undefine n.writePart;
      completeInc := 1;
    else
      n.writePart := c.writePart + 1;
    end;
  end;

  -- append the released cell to the free list
  if doRelease then
    undefine n.frame[h];
    undefine n.nextWord[h];
    n.nextWord[h].written := false;
    if doEnqueue then
      freeAfterAlloc := c.freeCount - 1;
    else
      freeAfterAlloc := c.freeCount;
    end;
    if freeAfterAlloc = 0 then
      cover "released cell meets the last free cell" doEnqueue;
      n.freeHead := h;
    else
      n.nextWord[c.freeTail].written := true;
      n.nextWord[c.freeTail].next := h;
    end;
    n.freeTail := h;
  end;

  n.count := c.count + (doEnqueue ? 1 : 0) - (doRelease ? 1 : 0);
  n.freeCount := c.freeCount - (doEnqueue ? 1 : 0) + (doRelease ? 1 : 0);
  if n.count = 0 then
    undefine n.tail;
    undefine n.tailLast;
    undefine n.inflightHead;
  end;
end;

-- move every sequence number down by k so that the window starts at 0
procedure rebase(var n: State; k: SeqNum);
var bits: array [Position] of boolean;
begin
  for c: Cell do
    if !isundefined(n.frame[c].sn) then
      n.frame[c].sn := (n.frame[c].sn + SNMOD - k) % SNMOD;
    end;
  end;
  for l: Link do
    if n.context[l].state != CTX_IDLE then
      n.context[l].sn := (n.context[l].sn + SNMOD - k) % SNMOD;
      if !isundefined(n.context[l].acked[0]) then
        bits := n.context[l].acked;
        for p: Position do
          n.context[l].acked[p] := bits[(p + k) % WIN];
        end;
      end;
    end;
    if n.event[l].kind = EV_BA then
      n.event[l].ssn := (n.event[l].ssn + SNMOD - k) % SNMOD;
    end;
  end;
  bits := n.row.bitmap;
  for p: Position do
    n.row.bitmap[p] := bits[(p + k) % WIN];
  end;
  if n.writing then
    n.writeSn := (n.writeSn + SNMOD - k) % SNMOD;
  end;
  n.nextSend := (n.nextSend + SNMOD - k) % SNMOD;
  n.row.start := 0;
  n.startShadow := 0;
end;

ruleset host: HostChoice; event: LinkEvent; room: boolean; side: OtherChoice do
rule "clock edge"
  hostValid(cur, host) & roomValid(cur, room)
  & (event = 0 | eventValid(cur, eventLink(event), eventOf(event)))
  & otherValid(cur, side)
==>
var c: State; n: State; admitted: boolean; loopBusy: boolean; started: boolean; anyStart: boolean;
    freeInc: CellCount; freeDec: CellCount; completeInc: CellCount;
    eventTaken: boolean; taken: Link;
begin
  -- inputs arriving at this edge
  c := cur;
  applyHost(c, host);
  if event != 0 then
    applyEvent(c, eventLink(event), eventOf(event));
  end;
  applyOther(c, side);

  n := c;
  freeInc := 0;
  freeDec := 0;
  completeInc := 0;
  anyStart := false;

  -- event receivers: wake and doze
  for l: Link do
    if c.event[l].kind = EV_WAKE then
      assert !c.awake[l] "wake for a station already awake";
      n.awake[l] := true;
      clearEvent(n, l);
    elsif c.event[l].kind = EV_DOZE then
      assert c.awake[l] "doze for a station already dozing";
      n.awake[l] := false;
      clearEvent(n, l);
    end;
  end;

  -- release loop
  admitted := false;
  eventTaken := false;
  if c.loopWrite then
    loopWriteCycle(c, n, freeInc);
  else
    loopArbiter(c, n, admitted, eventTaken, taken);
  end;

  -- An event that has the turn is never passed by another link's event, and
  -- every event admitted passes the turn to the next link. A waiting event
  -- therefore sees at most one event of the other link admitted ahead of it,
  -- and with two edges per loop operation it waits at most three edges that
  -- claims and burst ends leave free.
  if eventTaken then
    for l: Link do
      if l != taken & isOperation(c.event[l]) then
        assert c.eventTurn != l "event passed while it has the turn";
        cover "an event waits behind the other link's event" true;
      end;
    end;
    assert n.eventTurn = (taken + 1) % LINKS "turn not passed on";
  end;
  cover "this TID runs while the other TID's burst end waits"
    !SECOND_RECORD | (c.otherEnd & c.context[SECOND_LINK].state = CTX_ACTIVE);
  cover "stop of the other record reaches this TID's context" !SECOND_RECORD | side = 2;

  -- steering sees the loop busy with this TID in either cycle
  loopBusy := (c.loopWrite & c.op.kind != OP_OTHER & c.op.kind != OP_SIDE)
              | (admitted & n.op.kind != OP_OTHER & n.op.kind != OP_SIDE);
  steering(c, n, loopBusy);

  -- readers
  for l: Link do
    reader(c, n, l, room, started);
    anyStart := anyStart | started;
  end;
  if anyStart then
    n.nextSend := (c.nextSend + 1) % SNMOD;
  end;

  -- linker
  if c.phase = 1 then
    linkerSlot(c, n, freeDec, completeInc);
  end;
  n.phase := 1 - c.phase;

  n.toFree := c.toFree + freeInc - freeDec;
  n.complete := c.complete + completeInc - (anyStart ? 1 : 0);
  if n.row.start != 0 then
    rebase(n, n.row.start);
  end;
  cur := n;
end;
endruleset;

startstate "reset"
var prev: Pointer;
begin
  undefine cur;
  prev.valid := false;
  for c: Cell do
    undefine cur.frame[c];
    cur.nextWord[c].written := false;
    if prev.valid then
      cur.nextWord[prev.cell].written := true;
      cur.nextWord[prev.cell].next := c;
    else
      cur.freeHead := c;
    end;
    prev.valid := true;
    prev.cell := c;
  end;
  cur.freeTail := prev.cell;
  cur.freeCount := POOL;
  cur.count := 0;
  cur.pendingHead.valid := false;
  cur.phase := 0;

  cur.writing := false;
  cur.reserved := 0;
  cur.enqueueRequest := false;

  cur.row.start := 0;
  cur.row.owner := NONE;
  for p: Position do cur.row.bitmap[p] := false; end;
  cur.row.owed := 0;
  cur.startShadow := 0;
  cur.ownerShadow := NONE;
  cur.nextSend := 0;
  cur.retryReady := false;
  cur.tidBusy := false;
  cur.toFree := 0;
  cur.complete := 0;
  cur.loopWrite := false;
  cur.eventTurn := 0;
  cur.otherEnd := false;

  for l: Link do
    cur.event[l].kind := EV_NONE;
    cur.awake[l] := false;
    cur.macAwake[l] := false;
    cur.context[l].state := CTX_IDLE;
  end;
end;

-- ownership and claims

invariant "one link holds the TID"
  forall a: Link do forall b: Link do
    a = b | cur.context[a].state = CTX_IDLE | cur.context[b].state = CTX_IDLE
  end end;

invariant "claim flag matches contexts"
  cur.tidBusy = exists l: Link do cur.context[l].state != CTX_IDLE end;

invariant "claimed context belongs to the owner"
  forall l: Link do
    cur.context[l].state = CTX_IDLE | !cur.context[l].claimed | cur.ownerShadow = l
  end;

invariant "shadows match the window row"
  cur.row.start = cur.startShadow & cur.row.owner = cur.ownerShadow;

invariant "full acknowledgment leaves no owner"
  cur.tidBusy | cur.nextSend != cur.startShadow | cur.ownerShadow = NONE;

-- cells

invariant "no cell lost or leaked"
  cur.freeCount + cur.count = POOL & cur.reserved <= cur.freeCount
  & chainOk(cur) & freeListOk(cur);
