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
  WCB_LINES        : 2;
  WRITE_QUEUE      : 2;
  OUTSTANDING      : 2;
  REQUEST_QUEUE    : 1;
  PATH_QUEUE       : 1;
  PENDING_BINS     : 2;
  HOLD_RECORDS     : 2;
  SEQUENCE_LIMIT   : 15;

  -- The bank writes the pending-table entry in the cycle it issues the close.
  -- With false the placeholder makes the entry when it reaches the mode unit.
  PENDING_AT_ISSUE : true;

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
    bin   : BinId;
    first : EntryIndex;
    last  : EntryIndex;
    link  : boolean;
  end;
  Write : record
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

  SequenceMessage : record
    bin      : BinId;
    sequence : Sequence;
  end;

  Pending : record
    valid    : boolean;
    bin      : BinId;
    known    : boolean;
    sequence : Sequence;
    tailSent : boolean;
  end;
  Held : record
    bin   : BinId;
    index : DirectIndex;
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

  -- list writer
  writerClosed : array [BinId] of boolean;
  appended     : array [BinId] of EntryCount;
  lines        : array [0 .. WCB_LINES - 1] of Line;
  lineCount    : 0 .. WCB_LINES;
  writes       : array [0 .. WRITE_QUEUE - 1] of Write;
  writeCount   : 0 .. WRITE_QUEUE;
  nextSequence : Sequence;
  sequences    : array [0 .. BIN_COUNT - 1] of SequenceMessage;
  sequenceCount: 0 .. BIN_COUNT;

  -- AXI4 slave and memory
  inFlight     : array [0 .. OUTSTANDING - 1] of Write;
  inFlightCount: 0 .. OUTSTANDING;
  issuedWrites : Sequence;
  responses    : Sequence;
  memEntries   : array [BinId] of EntryCount;
  memLinks     : array [BinId] of LinkCount;

  -- mode unit
  pending      : array [0 .. PENDING_BINS - 1] of Pending;
  hold         : array [0 .. HOLD_RECORDS - 1] of Held;
  holdCount    : 0 .. HOLD_RECORDS;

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

function pendingSlot(b : BinId) : 0 .. PENDING_BINS;
begin
  for i : 0 .. PENDING_BINS - 1 do
    if pending[i].valid then
      if pending[i].bin = b then
        return i;
      endif;
    endif;
  endfor;
  return PENDING_BINS;
end;

function freePendingSlot() : 0 .. PENDING_BINS;
begin
  for i : 0 .. PENDING_BINS - 1 do
    if !pending[i].valid then
      return i;
    endif;
  endfor;
  return PENDING_BINS;
end;

function heldCount(b : BinId) : 0 .. HOLD_RECORDS;
var n : 0 .. HOLD_RECORDS;
begin
  n := 0;
  for i : 0 .. HOLD_RECORDS - 1 do
    if i < holdCount then
      if hold[i].bin = b then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure clearPending(i : 0 .. PENDING_BINS - 1);
begin
  undefine pending[i];
  pending[i].valid := false;
end;

-- writes that the list writer must queue to take request r
function writesNeeded(r : Request) : 0 .. 2;
var n : 0 .. 2;
begin
  n := 0;
  if residentLine(r.bin) = WCB_LINES & lineCount = WCB_LINES then
    n := n + 1;
  endif;
  if r.kind = CLOSE | lineFull(r.entry, r.link) then
    n := n + 1;
  endif;
  return n;
end;

procedure queueLine(i : 0 .. WCB_LINES - 1);
begin
  assert writeCount < WRITE_QUEUE "write queue overflow";
  assert nextSequence < SEQUENCE_LIMIT "sequence range too small";
  writes[writeCount].bin      := lines[i].bin;
  writes[writeCount].first    := lines[i].first;
  writes[writeCount].last     := lines[i].last;
  writes[writeCount].link     := lines[i].link;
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

-- ===========================================================================
-- Source and banks
-- ===========================================================================

-- a closing update needs a request slot and a table slot, or a path slot
function bankCanTake(b : BinId) : boolean;
var k : BankId;
begin
  k := bankOf(b);
  if direct[b] then
    return paths[k].count < PATH_QUEUE;
  endif;
  if requests[k].count = REQUEST_QUEUE then
    return false;
  endif;
  if count[b] + 1 = THRESHOLD | (count[b] % CHUNK_ENTRIES = CHUNK_ENTRIES - 1 & sliceLeft[k] = 0) then
    if PENDING_AT_ISSUE then
      return freePendingSlot() < PENDING_BINS;
    else
      return paths[k].count < PATH_QUEUE;
    endif;
  endif;
  return true;
end;

ruleset b : BinId do
  rule "bank applies update"
    !ending & issued[b] < PRIMITIVE_LIMIT & bankCanTake(b)
  ==>
  var k : BankId;
      e : EntryIndex;
      chunkEnd : boolean;
      s : 0 .. PENDING_BINS;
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

    if e + 1 = THRESHOLD | (chunkEnd & sliceLeft[k] = 0) then
      pushRequest(k, CLOSE, b, e, false);
      direct[b] := true;
      if PENDING_AT_ISSUE then
        s := freePendingSlot();
        pending[s].valid    := true;
        pending[s].bin      := b;
        pending[s].known    := false;
        pending[s].tailSent := false;
      else
        pushPath(k, PLACEHOLDER, b, 0);
      endif;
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
    writeCount + writesNeeded(requests[k].item[0]) <= WRITE_QUEUE
  ==>
  var r : Request;
      i : 0 .. WCB_LINES;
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

    -- merge into the bin's line or take a new one
    i := residentLine(r.bin);
    if i < WCB_LINES then
      if lineOf(r.entry) != lineOf(lines[i].first) | r.entry != lines[i].last + 1 then
        error "entry outside the resident line";
      endif;
      lines[i].last := r.entry;
      lines[i].link := r.link;
    else
      if lineCount = WCB_LINES then
        queueLine(0);
      endif;
      i := lineCount;
      lines[i].bin   := r.bin;
      lines[i].first := r.entry;
      lines[i].last  := r.entry;
      lines[i].link  := r.link;
      lineCount := lineCount + 1;
    endif;

    -- queue full and closing lines
    if r.kind = CLOSE then
      sequences[sequenceCount].bin      := r.bin;
      sequences[sequenceCount].sequence := nextSequence;
      sequenceCount := sequenceCount + 1;
      writerClosed[r.bin] := true;
      queueLine(i);
    elsif lineFull(r.entry, r.link) then
      queueLine(i);
    endif;
  end;
endruleset;

rule "list writer flushes at frame end"
  ending & lineCount > 0 & writeCount < WRITE_QUEUE &
  forall k : BankId do requests[k].count = 0 endforall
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
    error "write leaves out of queue order";
  endif;
  inFlight[inFlightCount] := writes[0];
  inFlightCount := inFlightCount + 1;
  issuedWrites := issuedWrites + 1;

  for j : 0 .. WRITE_QUEUE - 1 do
    if j + 1 < writeCount then
      writes[j] := writes[j + 1];
    endif;
  endfor;
  writeCount := writeCount - 1;
  undefine writes[writeCount];
end;

-- Memory takes the line when its response returns, so a tail token released
-- early finds the entries missing.
rule "write response"
  inFlightCount > 0
==>
var w : Write;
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

rule "mode unit takes sequence number"
  sequenceCount > 0
==>
var m : SequenceMessage;
    s : 0 .. PENDING_BINS;
begin
  m := sequences[0];
  s := pendingSlot(m.bin);
  if s = PENDING_BINS then
    error "sequence number for a bin with no pending entry";
  endif;
  if pending[s].known then
    error "second sequence number for a pending bin";
  endif;
  pending[s].known    := true;
  pending[s].sequence := m.sequence;

  for j : 0 .. BIN_COUNT - 1 do
    if j + 1 < sequenceCount then
      sequences[j] := sequences[j + 1];
    endif;
  endfor;
  sequenceCount := sequenceCount - 1;
  undefine sequences[sequenceCount];
end;

-- only the bank whose record cannot be placed waits
function pathCanMove(k : BankId) : boolean;
var p : PathItem;
begin
  p := paths[k].item[0];
  if p.kind = PLACEHOLDER then
    return pendingSlot(p.bin) < PENDING_BINS | freePendingSlot() < PENDING_BINS;
  endif;
  if pendingSlot(p.bin) < PENDING_BINS then
    return holdCount < HOLD_RECORDS;
  endif;
  return true;
end;

ruleset k : BankId do
  rule "mode unit takes path record"
    paths[k].count > 0 & pathCanMove(k)
  ==>
  var p : PathItem;
      s : 0 .. PENDING_BINS;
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
      pending[s].known    := false;
      pending[s].tailSent := false;
    elsif s < PENDING_BINS then
      hold[holdCount].bin   := p.bin;
      hold[holdCount].index := p.index;
      holdCount := holdCount + 1;
    else
      sendDirect(p.bin, p.index);
    endif;
  end;
endruleset;

ruleset s : 0 .. PENDING_BINS - 1 do
  rule "tail token leaves"
    pending[s].valid & pending[s].known & !pending[s].tailSent &
    responses > pending[s].sequence
  ==>
  begin
    sendTail(pending[s].bin);
    pending[s].tailSent := true;
  end;

  rule "held record leaves"
    pending[s].valid & pending[s].tailSent & heldCount(pending[s].bin) > 0
  ==>
  var i : 0 .. HOLD_RECORDS;
  begin
    -- oldest record of this bin
    i := HOLD_RECORDS;
    for j : 0 .. HOLD_RECORDS - 1 do
      if i = HOLD_RECORDS & j < holdCount then
        if hold[j].bin = pending[s].bin then
          i := j;
        endif;
      endif;
    endfor;
    sendDirect(hold[i].bin, hold[i].index);

    for j : 0 .. HOLD_RECORDS - 1 do
      if j >= i & j + 1 < holdCount then
        hold[j] := hold[j + 1];
      endif;
    endfor;
    holdCount := holdCount - 1;
    undefine hold[holdCount];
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
  drained() & !done & holdCount = 0 & sequenceCount = 0 &
  forall b : BinId do walked[b] endforall &
  forall k : BankId do paths[k].count = 0 endforall &
  forall s : 0 .. PENDING_BINS - 1 do !pending[s].valid endforall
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
  endfor;
  undefine lines;
  lineCount := 0;
  undefine writes;
  writeCount := 0;
  nextSequence := 0;
  undefine sequences;
  sequenceCount := 0;
  undefine inFlight;
  inFlightCount := 0;
  issuedWrites := 0;
  responses := 0;
  for s : 0 .. PENDING_BINS - 1 do
    clearPending(s);
  endfor;
  undefine hold;
  holdCount := 0;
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

invariant "a pending bin is a closed bin"
  forall s : 0 .. PENDING_BINS - 1 do
    pending[s].valid -> direct[pending[s].bin]
  endforall;

invariant "held records belong to pending bins"
  forall i : 0 .. HOLD_RECORDS - 1 do
    i < holdCount -> pendingSlot(hold[i].bin) < PENDING_BINS
  endforall;

-- Every rule moves some count forward, so the graph has no cycle, and a
-- stuck state other than the closed frame is a deadlock.
rule "frame closed"
  done
==>
begin
end;
