-- ---------------------------------------------------------------------------
-- list_protocol.m    List close, write response and tail-token messages
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

-- A line has 2 slots and a chunk 2 lines, so a chunk holds 3 entries and the
-- link, and its second line is full with one entry and the link. This keeps
-- the 15-entry chunk's line structure at a fifth of the entries. Bins 0 and
-- 2 share bank 0 and its one pool chunk, so one of them links and the other
-- closes on exhaustion.
const
  BANK_COUNT       : 2;
  BIN_COUNT        : 3;
  THRESHOLD        : 4;
  PRIMITIVE_LIMIT  : 6;
  CHUNK_ENTRIES    : 3;
  SLICE_CHUNKS     : 1;
  WCB_LINES        : 4;
  OUTSTANDING      : 2;
  REQUEST_QUEUE    : 1;
  PATH_QUEUE       : 1;
  PENDING_BINS     : 2;
  HOLD_RECORDS     : 2;
  SEQUENCE_LIMIT   : 15;

  -- A number waits only while its placeholder is on the one-slot path, so
  -- one FIFO entry a bank would do. The second lets the shared-FIFO fault
  -- hold a number of each bank.
  SEQUENCE_DEPTH   : 2;

  -- With false the close line's sequence number must find its pending entry
  -- on arrival, as in the first plan, and with one shared FIFO the numbers of
  -- both banks queue together.
  SEQUENCE_FIFO    : true;
  FIFO_PER_BANK    : true;

type
  BankId      : 0 .. BANK_COUNT - 1;
  BinId       : 0 .. BIN_COUNT - 1;
  EntryIndex  : 0 .. THRESHOLD - 1;
  EntryCount  : 0 .. THRESHOLD;
  DirectIndex : 0 .. PRIMITIVE_LIMIT - 1;
  DirectCount : 0 .. PRIMITIVE_LIMIT;
  PrimCount   : 0 .. PRIMITIVE_LIMIT;
  LinkCount   : 0 .. THRESHOLD;
  Sequence    : 0 .. SEQUENCE_LIMIT;
  SliceCount  : 0 .. SLICE_CHUNKS;
  SlotId      : 0 .. PENDING_BINS - 1;
  SlotChoice  : 0 .. PENDING_BINS;

  RequestKind : enum { APPEND, CLOSE };
  Request : record
    kind  : RequestKind;
    bin   : BinId;
    entry : EntryIndex;
    link  : boolean;
  end;
  RequestQueue : record
    item  : array [0 .. REQUEST_QUEUE - 1] of Request;
    count : 0 .. REQUEST_QUEUE;
  end;

  Line : record
    bin      : BinId;
    first    : EntryIndex;
    last     : EntryIndex;
    link     : boolean;
    sequence : Sequence;
  end;

  PathKind : enum { PLACEHOLDER, DIRECT };
  PathItem : record
    kind  : PathKind;
    bin   : BinId;
    index : DirectIndex;
  end;
  PathQueue : record
    item  : array [0 .. PATH_QUEUE - 1] of PathItem;
    count : 0 .. PATH_QUEUE;
  end;

  -- The bin of a number is kept only to check the pairing.
  Number : record
    bin      : BinId;
    sequence : Sequence;
    written  : boolean;
  end;
  NumberQueue : record
    item  : array [0 .. SEQUENCE_DEPTH - 1] of Number;
    count : 0 .. SEQUENCE_DEPTH;
  end;
  SlotQueue : record
    item  : array [0 .. PENDING_BINS - 1] of SlotId;
    count : 0 .. PENDING_BINS;
  end;

  Pending : record
    valid    : boolean;
    bin      : BinId;
    numbered : boolean;
    sequence : Sequence;
    written  : boolean;
    tailSent : boolean;
  end;
  Held : record
    bin   : BinId;
    index : DirectIndex;
  end;
  HoldQueue : record
    item  : array [0 .. HOLD_RECORDS - 1] of Held;
    count : 0 .. HOLD_RECORDS;
  end;

var
  -- source and banks
  issued       : array [BinId] of PrimCount;
  count        : array [BinId] of PrimCount;
  direct       : array [BinId] of boolean;
  sliceLeft    : array [BankId] of SliceCount;
  entriesSent  : array [BinId] of EntryCount;
  linksSent    : array [BinId] of LinkCount;
  directSent   : array [BinId] of DirectCount;
  requests     : array [BankId] of RequestQueue;
  paths        : array [BankId] of PathQueue;

  -- list writer, open lines oldest first and queued lines in sequence order
  writerClosed : array [BinId] of boolean;
  appended     : array [BinId] of EntryCount;
  lines        : array [0 .. WCB_LINES - 1] of Line;
  lineCount    : 0 .. WCB_LINES;
  writes       : array [0 .. WCB_LINES - 1] of Line;
  writeCount   : 0 .. WCB_LINES;
  nextSequence : Sequence;

  -- AXI4 slave and memory
  inFlight     : array [0 .. OUTSTANDING - 1] of Line;
  inFlightCount: 0 .. OUTSTANDING;
  issuedWrites : Sequence;
  responses    : Sequence;
  memEntries   : array [BinId] of EntryCount;
  memLinks     : array [BinId] of LinkCount;

  -- mode unit
  numbers      : array [BankId] of NumberQueue;
  slots        : array [BankId] of SlotQueue;
  pending      : array [SlotId] of Pending;
  hold         : array [BankId] of HoldQueue;

  -- direct stream as seen by the rasterizer
  tailOut      : array [BinId] of boolean;
  directOut    : array [BinId] of DirectCount;

  -- frame end
  ending       : boolean;
  walked       : array [BinId] of boolean;
  done         : boolean;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function bankOf(b : BinId) : BankId;
begin
  return b % BANK_COUNT;
end;

function fifoOf(k : BankId) : BankId;
begin
  if FIFO_PER_BANK then
    return k;
  endif;
  return 0;
end;

function lineOf(e : EntryIndex) : 0 .. 2 * THRESHOLD;
begin
  return (e / CHUNK_ENTRIES) * 2 + (e % CHUNK_ENTRIES) / 2;
end;

-- a line is full when its last slot holds an entry or the link
function lineFull(e : EntryIndex; link : boolean) : boolean;
begin
  return (e % CHUNK_ENTRIES) % 2 = 1 | link;
end;

function residentLine(b : BinId) : 0 .. WCB_LINES;
begin
  for i : 0 .. WCB_LINES - 1 do
    if i < lineCount then
      if lines[i].bin = b then
        return i;
      endif;
    endif;
  endfor;
  return WCB_LINES;
end;

function pendingSlot(b : BinId) : SlotChoice;
begin
  for i : SlotId do
    if pending[i].valid then
      if pending[i].bin = b then
        return i;
      endif;
    endif;
  endfor;
  return PENDING_BINS;
end;

function freePendingSlot() : SlotChoice;
begin
  for i : SlotId do
    if !pending[i].valid then
      return i;
    endif;
  endfor;
  return PENDING_BINS;
end;

function heldCount(b : BinId) : 0 .. HOLD_RECORDS;
var n : 0 .. HOLD_RECORDS;
    k : BankId;
begin
  n := 0;
  k := bankOf(b);
  for i : 0 .. HOLD_RECORDS - 1 do
    if i < hold[k].count then
      if hold[k].item[i].bin = b then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure clearPending(i : SlotId);
begin
  undefine pending[i];
  pending[i].valid := false;
end;

-- The line keeps its storage until the port takes it.
procedure queueLine(i : 0 .. WCB_LINES - 1);
begin
  assert nextSequence < SEQUENCE_LIMIT "sequence range too small";
  writes[writeCount] := lines[i];
  writes[writeCount].sequence := nextSequence;
  writeCount   := writeCount + 1;
  nextSequence := nextSequence + 1;

  for j : 0 .. WCB_LINES - 1 do
    if j >= i & j + 1 < lineCount then
      lines[j] := lines[j + 1];
    endif;
  endfor;
  lineCount := lineCount - 1;
  undefine lines[lineCount];
end;

procedure sendTail(b : BinId);
begin
  assert !tailOut[b] "second tail token";
  assert memEntries[b] = entriesSent[b] "tail token before its list is in memory";
  assert memLinks[b] = linksSent[b] "tail token before its links are in memory";
  tailOut[b] := true;
end;

procedure sendDirect(b : BinId; d : DirectIndex);
begin
  assert tailOut[b] "direct record before its tail token";
  assert d = directOut[b] "direct records out of order";
  directOut[b] := directOut[b] + 1;
end;

procedure pushPath(k : BankId; kind : PathKind; b : BinId; d : DirectIndex);
begin
  paths[k].item[paths[k].count].kind := kind;
  paths[k].item[paths[k].count].bin  := b;
  if kind = DIRECT then
    paths[k].item[paths[k].count].index := d;
  endif;
  paths[k].count := paths[k].count + 1;
end;

procedure popPath(k : BankId);
begin
  for j : 0 .. PATH_QUEUE - 1 do
    if j + 1 < paths[k].count then
      paths[k].item[j] := paths[k].item[j + 1];
    endif;
  endfor;
  paths[k].count := paths[k].count - 1;
  undefine paths[k].item[paths[k].count];
end;

procedure pushRequest(k : BankId; kind : RequestKind; b : BinId; e : EntryIndex; link : boolean);
begin
  requests[k].item[requests[k].count].kind  := kind;
  requests[k].item[requests[k].count].bin   := b;
  requests[k].item[requests[k].count].entry := e;
  requests[k].item[requests[k].count].link  := link;
  requests[k].count := requests[k].count + 1;
end;

procedure popRequest(k : BankId);
begin
  for j : 0 .. REQUEST_QUEUE - 1 do
    if j + 1 < requests[k].count then
      requests[k].item[j] := requests[k].item[j + 1];
    endif;
  endfor;
  requests[k].count := requests[k].count - 1;
  undefine requests[k].item[requests[k].count];
end;

procedure pushNumber(k : BankId; b : BinId; s : Sequence);
begin
  assert numbers[k].count < SEQUENCE_DEPTH "sequence number FIFO overflow";
  numbers[k].item[numbers[k].count].bin      := b;
  numbers[k].item[numbers[k].count].sequence := s;
  numbers[k].item[numbers[k].count].written  := false;
  numbers[k].count := numbers[k].count + 1;
end;

procedure popNumber(k : BankId);
begin
  for j : 0 .. SEQUENCE_DEPTH - 1 do
    if j + 1 < numbers[k].count then
      numbers[k].item[j] := numbers[k].item[j + 1];
    endif;
  endfor;
  numbers[k].count := numbers[k].count - 1;
  undefine numbers[k].item[numbers[k].count];
end;

procedure popSlot(k : BankId);
begin
  for j : 0 .. PENDING_BINS - 1 do
    if j + 1 < slots[k].count then
      slots[k].item[j] := slots[k].item[j + 1];
    endif;
  endfor;
  slots[k].count := slots[k].count - 1;
  undefine slots[k].item[slots[k].count];
end;

-- The heads of a bank's entry and number FIFOs pair in close order, in the
-- step that makes both present.
procedure pairHeads(k : BankId);
var s : SlotId;
    m : Number;
begin
  if slots[k].count > 0 & numbers[fifoOf(k)].count > 0 then
    s := slots[k].item[0];
    m := numbers[fifoOf(k)].item[0];
    if m.bin != pending[s].bin then
      error "sequence number paired with the wrong bin";
    endif;
    pending[s].numbered := true;
    pending[s].sequence := m.sequence;
    pending[s].written  := m.written;
    popSlot(k);
    popNumber(fifoOf(k));
  endif;
end;

-- ===========================================================================
-- Source and banks
-- ===========================================================================

-- A bank checks room only in its own request and record queues.
ruleset b : BinId do
  rule "bank applies update"
    !ending & issued[b] < PRIMITIVE_LIMIT &
    requests[bankOf(b)].count < REQUEST_QUEUE & paths[bankOf(b)].count < PATH_QUEUE
  ==>
  var k : BankId;
      e : EntryIndex;
      chunkEnd : boolean;
  begin
    k := bankOf(b);
    issued[b] := issued[b] + 1;

    -- direct bin
    if direct[b] then
      pushPath(k, DIRECT, b, directSent[b]);
      directSent[b] := directSent[b] + 1;
      count[b] := count[b] + 1;
      return;
    endif;

    -- list bin
    e := count[b];
    chunkEnd := e % CHUNK_ENTRIES = CHUNK_ENTRIES - 1;
    count[b] := count[b] + 1;
    entriesSent[b] := entriesSent[b] + 1;

    -- a close goes to the list writer and its placeholder down the path
    if e + 1 = THRESHOLD | (chunkEnd & sliceLeft[k] = 0) then
      pushRequest(k, CLOSE, b, e, false);
      pushPath(k, PLACEHOLDER, b, 0);
      direct[b] := true;
    elsif chunkEnd then
      sliceLeft[k] := sliceLeft[k] - 1;
      linksSent[b] := linksSent[b] + 1;
      pushRequest(k, APPEND, b, e, true);
    else
      pushRequest(k, APPEND, b, e, false);
    endif;
  end;
endruleset;

-- ===========================================================================
-- List writer
-- ===========================================================================

ruleset k : BankId do
  rule "list writer takes request"
    requests[k].count > 0 &
    (residentLine(requests[k].item[0].bin) < WCB_LINES | lineCount + writeCount < WCB_LINES)
  ==>
  var r : Request;
      i : 0 .. WCB_LINES;
      s : SlotChoice;
  begin
    r := requests[k].item[0];
    popRequest(k);

    -- unexpected requests
    if writerClosed[r.bin] then
      error "append for a closed bin";
    endif;
    if r.entry != appended[r.bin] then
      error "entry out of order at the list writer";
    endif;
    appended[r.bin] := appended[r.bin] + 1;

    -- merge into the bin's line or take a free one
    i := residentLine(r.bin);
    if i < WCB_LINES then
      if lineOf(r.entry) != lineOf(lines[i].first) | r.entry != lines[i].last + 1 then
        error "entry outside the resident line";
      endif;
      lines[i].last := r.entry;
      lines[i].link := r.link;
    else
      i := lineCount;
      lines[i].bin   := r.bin;
      lines[i].first := r.entry;
      lines[i].last  := r.entry;
      lines[i].link  := r.link;
      lineCount := lineCount + 1;
    endif;

    -- the close line's number goes straight to the mode unit
    if r.kind = CLOSE then
      if SEQUENCE_FIFO then
        pushNumber(fifoOf(k), r.bin, nextSequence);
        for j : BankId do
          pairHeads(j);
        endfor;
      else
        s := pendingSlot(r.bin);
        if s = PENDING_BINS then
          error "sequence number for a bin with no pending entry";
        endif;
        pending[s].numbered := true;
        pending[s].sequence := nextSequence;
        pending[s].written  := false;
      endif;
      writerClosed[r.bin] := true;
      queueLine(i);
    elsif lineFull(r.entry, r.link) then
      queueLine(i);
    endif;
  end;
endruleset;

-- The oldest open line is queued early, so that at most WCB_LINES - 2 lines
-- stay open, and every open line is queued at the frame end.
rule "list writer queues oldest line"
  lineCount > 0 &
  (lineCount > WCB_LINES - 2 |
   (ending & forall k : BankId do requests[k].count = 0 endforall))
==>
begin
  queueLine(0);
end;

-- ===========================================================================
-- AXI4 write channel
-- ===========================================================================

rule "write issued"
  writeCount > 0 & inFlightCount < OUTSTANDING
==>
begin
  if writes[0].sequence != issuedWrites then
    error "write leaves out of sequence order";
  endif;
  inFlight[inFlightCount] := writes[0];
  inFlightCount := inFlightCount + 1;
  issuedWrites := issuedWrites + 1;

  for j : 0 .. WCB_LINES - 1 do
    if j + 1 < writeCount then
      writes[j] := writes[j + 1];
    endif;
  endfor;
  writeCount := writeCount - 1;
  undefine writes[writeCount];
end;

-- Memory takes the line when its response returns, so a tail token released
-- early finds the entries missing. The response carries its sequence number,
-- and the mode unit marks the waiting number or pending entry that equals it.
rule "write response"
  inFlightCount > 0
==>
var w : Line;
begin
  w := inFlight[0];
  if responses >= issuedWrites then
    error "write response with no outstanding write";
  endif;
  if w.sequence != responses then
    error "write responses out of order";
  endif;
  if w.first != memEntries[w.bin] then
    error "list entry written out of order or twice";
  endif;
  memEntries[w.bin] := w.last + 1;
  if w.link then
    memLinks[w.bin] := memLinks[w.bin] + 1;
  endif;

  for k : BankId do
    for j : 0 .. SEQUENCE_DEPTH - 1 do
      if j < numbers[k].count then
        if numbers[k].item[j].sequence = w.sequence then
          numbers[k].item[j].written := true;
        endif;
      endif;
    endfor;
  endfor;
  for s : SlotId do
    if pending[s].valid then
      if pending[s].numbered & pending[s].sequence = w.sequence then
        pending[s].written := true;
      endif;
    endif;
  endfor;
  responses := responses + 1;

  for j : 0 .. OUTSTANDING - 1 do
    if j + 1 < inFlightCount then
      inFlight[j] := inFlight[j + 1];
    endif;
  endfor;
  inFlightCount := inFlightCount - 1;
  undefine inFlight[inFlightCount];
end;

-- ===========================================================================
-- Mode unit
-- ===========================================================================

-- A placeholder waits for a free entry, and a held record for hold room.
function pathCanMove(k : BankId) : boolean;
var p : PathItem;
begin
  p := paths[k].item[0];
  if p.kind = PLACEHOLDER then
    return pendingSlot(p.bin) < PENDING_BINS | freePendingSlot() < PENDING_BINS;
  endif;
  if pendingSlot(p.bin) < PENDING_BINS then
    return hold[k].count < HOLD_RECORDS;
  endif;
  return true;
end;

ruleset k : BankId do
  rule "mode unit takes path record"
    paths[k].count > 0 & pathCanMove(k)
  ==>
  var p : PathItem;
      s : SlotChoice;
  begin
    p := paths[k].item[0];
    popPath(k);
    s := pendingSlot(p.bin);

    if p.kind = PLACEHOLDER then
      if s < PENDING_BINS then
        error "second placeholder for a pending bin";
      endif;
      s := freePendingSlot();
      pending[s].valid    := true;
      pending[s].bin      := p.bin;
      pending[s].numbered := false;
      pending[s].written  := false;
      pending[s].tailSent := false;
      slots[k].item[slots[k].count] := s;
      slots[k].count := slots[k].count + 1;
      pairHeads(k);
    elsif s < PENDING_BINS then
      hold[k].item[hold[k].count].bin   := p.bin;
      hold[k].item[hold[k].count].index := p.index;
      hold[k].count := hold[k].count + 1;
    else
      sendDirect(p.bin, p.index);
    endif;
  end;

  -- Held records leave from the head only, so a released bin can wait
  -- behind a bin that is still fenced.
  rule "held record leaves"
    hold[k].count > 0 &
    pendingSlot(hold[k].item[0].bin) < PENDING_BINS &
    pending[pendingSlot(hold[k].item[0].bin)].tailSent
  ==>
  begin
    sendDirect(hold[k].item[0].bin, hold[k].item[0].index);
    for j : 0 .. HOLD_RECORDS - 1 do
      if j + 1 < hold[k].count then
        hold[k].item[j] := hold[k].item[j + 1];
      endif;
    endfor;
    hold[k].count := hold[k].count - 1;
    undefine hold[k].item[hold[k].count];
  end;
endruleset;

ruleset s : SlotId do
  rule "tail token leaves"
    pending[s].valid & pending[s].numbered & pending[s].written & !pending[s].tailSent
  ==>
  begin
    sendTail(pending[s].bin);
    pending[s].tailSent := true;
  end;

  rule "pending entry retires"
    pending[s].valid & pending[s].tailSent & heldCount(pending[s].bin) = 0
  ==>
  begin
    clearPending(s);
  end;
endruleset;

-- ===========================================================================
-- Frame end
-- ===========================================================================

rule "frame end accepted"
  !ending
==>
begin
  ending := true;
end;

function drained() : boolean;
begin
  return ending & lineCount = 0 & writeCount = 0 & inFlightCount = 0 &
         forall k : BankId do
           requests[k].count = 0
         endforall;
end;

ruleset b : BinId do
  rule "frame-end walk sends tail token"
    drained() & !walked[b]
  ==>
  begin
    if !direct[b] & count[b] > 0 then
      sendTail(b);
    endif;
    walked[b] := true;
  end;
endruleset;

rule "frame-end marker"
  drained() & !done &
  forall b : BinId do walked[b] endforall &
  forall k : BankId do
    paths[k].count = 0 & hold[k].count = 0 & numbers[k].count = 0 & slots[k].count = 0
  endforall &
  forall s : SlotId do !pending[s].valid endforall
==>
begin
  for b : BinId do
    assert directOut[b] = directSent[b] "direct record lost";
    assert tailOut[b] = (count[b] > 0) "tail token lost";
  endfor;
  done := true;
end;

-- ===========================================================================
-- Start and properties
-- ===========================================================================

startstate
begin
  for b : BinId do
    issued[b]       := 0;
    count[b]        := 0;
    direct[b]       := false;
    entriesSent[b]  := 0;
    linksSent[b]    := 0;
    directSent[b]   := 0;
    writerClosed[b] := false;
    appended[b]     := 0;
    memEntries[b]   := 0;
    memLinks[b]     := 0;
    tailOut[b]      := false;
    directOut[b]    := 0;
    walked[b]       := false;
  endfor;
  for k : BankId do
    sliceLeft[k] := SLICE_CHUNKS;
    undefine requests[k];
    requests[k].count := 0;
    undefine paths[k];
    paths[k].count := 0;
    undefine numbers[k];
    numbers[k].count := 0;
    undefine slots[k];
    slots[k].count := 0;
    undefine hold[k];
    hold[k].count := 0;
  endfor;
  undefine lines;
  lineCount := 0;
  undefine writes;
  writeCount := 0;
  nextSequence := 0;
  undefine inFlight;
  inFlightCount := 0;
  issuedWrites := 0;
  responses := 0;
  for s : SlotId do
    clearPending(s);
  endfor;
  ending := false;
  done := false;
end;

invariant "at most one resident line per bin"
  forall i : 0 .. WCB_LINES - 1 do
    forall j : 0 .. WCB_LINES - 1 do
      (i < j & j < lineCount) -> lines[i].bin != lines[j].bin
    endforall
  endforall;

invariant "resident line is never full"
  forall i : 0 .. WCB_LINES - 1 do
    i < lineCount -> !lineFull(lines[i].last, lines[i].link)
  endforall;

invariant "no resident line of a closed bin"
  forall i : 0 .. WCB_LINES - 1 do
    i < lineCount -> !writerClosed[lines[i].bin]
  endforall;

invariant "line storage holds open and queued lines"
  lineCount + writeCount <= WCB_LINES;

invariant "a pending bin is a closed bin"
  forall s : SlotId do
    pending[s].valid -> direct[pending[s].bin]
  endforall;

invariant "held records belong to pending bins"
  forall k : BankId do
    forall i : 0 .. HOLD_RECORDS - 1 do
      i < hold[k].count -> pendingSlot(hold[k].item[i].bin) < PENDING_BINS
    endforall
  endforall;

-- The scenario of the first plan's counterexample must stay reachable.
cover "sequence number before its placeholder"
  exists k : BankId do
    numbers[k].count > 0 & slots[k].count = 0
  endexists;

-- Every rule moves some count forward, so the graph has no cycle, and a
-- stuck state other than the closed frame is a deadlock.
rule "frame closed"
  done
==>
begin
end;
