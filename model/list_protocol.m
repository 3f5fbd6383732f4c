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
  PRIMITIVE_LIMIT  : 5;
  LONE_BIN_LIMIT   : 4;
  CHUNK_ENTRIES    : 3;
  SLICE_CHUNKS     : 1;
  WCB_LINES        : 3;
  SPARE_LINES      : 2;
  OUTSTANDING      : 3;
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

  -- Each false setting brings back a list writer or port hazard.
  TAKEN_LINE_REOPENS  : true;
  RELEASE_NEEDS_TAKE  : true;
  STAGING_PORT_RESET  : true;

type
  BankId      : 0 .. BANK_COUNT - 1;
  BankChoice  : 0 .. BANK_COUNT;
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
  LineId      : 0 .. WCB_LINES - 1;
  LineChoice  : 0 .. WCB_LINES;
  PortCount   : 0 .. OUTSTANDING;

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

  LineState : enum { FREE, OPEN, QUEUED };
  Line : record
    state    : LineState;
    bin      : BinId;
    first    : EntryIndex;
    last     : EntryIndex;
    link     : boolean;
    sequence : Sequence;
  end;
  Write : record
    bin      : BinId;
    first    : EntryIndex;
    last     : EntryIndex;
    link     : boolean;
    sequence : Sequence;
  end;

  -- one cycle of the list writer and the port's take
  Cycle : record
    valid    : boolean;
    take     : boolean;
    pick     : LineChoice;
    head     : LineChoice;
    go       : array [BankId] of boolean;
    hit      : array [BankId] of LineChoice;
    allocate : array [BankId] of boolean;
    shared   : boolean;
    evict    : boolean;
    oldest   : LineChoice;
  end;
  Opened : array [BankId] of LineChoice;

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

  -- list writer, lines kept open oldest first, then queued in FIFO order,
  -- then free
  writerClosed : array [BinId] of boolean;
  appended     : array [BinId] of EntryCount;
  lines        : array [LineId] of Line;
  fifo         : array [0 .. WCB_LINES - 1] of LineId;
  fifoCount    : LineChoice;
  nextSequence : Sequence;

  -- AXI4 port, taken writes oldest first: those accepted by the L2, then
  -- the presented write, then the staged one
  port         : array [0 .. OUTSTANDING - 1] of Write;
  portCount    : PortCount;
  accepted     : PortCount;
  outstanding  : PortCount;
  sentWrites   : Sequence;

  -- memory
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

  -- frame end and core reset
  ending       : boolean;
  walked       : array [BinId] of boolean;
  done         : boolean;
  resetSeen    : boolean;
  clearing     : boolean;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function bankOf(b : BinId) : BankId;
begin
  return b % BANK_COUNT;
end;

-- Bin 1 is alone in bank 1 and gets no direct record.
function primitiveLimit(b : BinId) : PrimCount;
begin
  if bankOf(b) = 1 then
    return LONE_BIN_LIMIT;
  endif;
  return PRIMITIVE_LIMIT;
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

function openLine(b : BinId) : LineChoice;
begin
  for i : LineId do
    if lines[i].state = OPEN then
      if lines[i].bin = b then
        return i;
      endif;
    endif;
  endfor;
  return WCB_LINES;
end;

-- open lines sit oldest first at the low indices
function oldestOpen() : LineChoice;
begin
  for i : LineId do
    if lines[i].state = OPEN then
      return i;
    endif;
  endfor;
  return WCB_LINES;
end;

function openCount() : LineChoice;
var n : LineChoice;
begin
  n := 0;
  for i : LineId do
    if lines[i].state = OPEN then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function freeCount() : LineChoice;
var n : LineChoice;
begin
  n := 0;
  for i : LineId do
    if lines[i].state = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function firstFree() : LineChoice;
begin
  for i : LineId do
    if lines[i].state = FREE then
      return i;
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

-- The line keeps its storage until the port takes it, and its index joins
-- the port's FIFO in number order.
procedure queueLine(i : LineId);
begin
  assert nextSequence < SEQUENCE_LIMIT "sequence range too small";
  lines[i].state    := QUEUED;
  lines[i].sequence := nextSequence;
  nextSequence := nextSequence + 1;
  fifo[fifoCount] := i;
  fifoCount := fifoCount + 1;
end;

procedure popFifo(j : LineId);
begin
  for m : 0 .. WCB_LINES - 2 do
    if m >= j & m + 1 < fifoCount then
      fifo[m] := fifo[m + 1];
    endif;
  endfor;
  fifoCount := fifoCount - 1;
  undefine fifo[fifoCount];
end;

-- Lines are renumbered after every cycle, open lines oldest first, then
-- queued lines in FIFO order, then free lines. A line's index means nothing
-- outside its cycle, so this only merges states that differ by a
-- permutation of the buffer.
procedure renumberLines(opened : Opened);
var next  : array [LineId] of Line;
    moved : array [LineId] of boolean;
    n     : LineChoice;
begin
  undefine next;
  for i : LineId do
    moved[i] := false;
  endfor;
  n := 0;

  -- open lines, the lines opened in this cycle last
  for i : LineId do
    if lines[i].state = OPEN & i != opened[0] & i != opened[1] then
      next[n] := lines[i];
      moved[i] := true;
      n := n + 1;
    endif;
  endfor;
  for k : BankId do
    if opened[k] < WCB_LINES then
      if lines[opened[k]].state = OPEN then
        next[n] := lines[opened[k]];
        moved[opened[k]] := true;
        n := n + 1;
      endif;
    endif;
  endfor;

  -- queued lines
  for j : 0 .. WCB_LINES - 1 do
    if j < fifoCount then
      next[n] := lines[fifo[j]];
      moved[fifo[j]] := true;
      fifo[j] := n;
      n := n + 1;
    endif;
  endfor;
  for i : LineId do
    if lines[i].state = QUEUED & !moved[i] then
      next[n] := lines[i];
      n := n + 1;
    endif;
  endfor;

  for i : LineId do
    if i >= n then
      next[i].state := FREE;
    endif;
  endfor;
  lines := next;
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

-- A tail token leaves, then the held records that it releases, then the
-- entry retires, all in the step that allows it. Held records leave from
-- the head only, so a released bin can wait behind a bin still fenced.
procedure settlePending();
var owner : SlotChoice;
begin
  for s : SlotId do
    if pending[s].valid & pending[s].numbered & pending[s].written & !pending[s].tailSent then
      sendTail(pending[s].bin);
      pending[s].tailSent := true;
    endif;
  endfor;

  for k : BankId do
    for n : 0 .. HOLD_RECORDS - 1 do
      if hold[k].count > 0 then
        owner := pendingSlot(hold[k].item[0].bin);
        if owner < PENDING_BINS then
          if pending[owner].tailSent then
            sendDirect(hold[k].item[0].bin, hold[k].item[0].index);
            for j : 0 .. HOLD_RECORDS - 2 do
              if j + 1 < hold[k].count then
                hold[k].item[j] := hold[k].item[j + 1];
              endif;
            endfor;
            hold[k].count := hold[k].count - 1;
            undefine hold[k].item[hold[k].count];
          endif;
        endif;
      endif;
    endfor;
  endfor;

  for i : SlotId do
    if pending[i].valid then
      if pending[i].tailSent & heldCount(pending[i].bin) = 0 then
        clearPending(i);
      endif;
    endif;
  endfor;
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
    pending[s].written  := m.written;
    if m.written then
      undefine pending[s].sequence;
    else
      pending[s].sequence := m.sequence;
    endif;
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
    !ending & issued[b] < primitiveLimit(b) &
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

-- Only the writer's cycle changes the lines, so they are checked there.
procedure checkLines();
begin
  for i : LineId do
    if lines[i].state = OPEN then
      assert !lineFull(lines[i].last, lines[i].link) "open line is never full";
      assert !writerClosed[lines[i].bin] "no open line of a closed bin";
      for j : LineId do
        if i < j & lines[j].state = OPEN then
          assert lines[i].bin != lines[j].bin "at most one open line per bin";
        endif;
      endfor;
    endif;
    if lines[i].state = QUEUED then
      assert exists j : 0 .. WCB_LINES - 1 do j < fifoCount & fifo[j] = i endexists
        "queued line missing from the index FIFO";
      for j : LineId do
        if i < j & lines[j].state = QUEUED then
          assert lines[i].sequence != lines[j].sequence "two queued lines share a number";
        endif;
      endfor;
    endif;
  endfor;
  for j : 0 .. WCB_LINES - 1 do
    if j < fifoCount then
      assert lines[fifo[j]].state = QUEUED "index FIFO names a line that is not queued";
      assert lines[fifo[j]].sequence = sentWrites + j "index FIFO out of number order";
    endif;
  endfor;
end;

function flushing() : boolean;
begin
  return ending & forall k : BankId do requests[k].count = 0 endforall;
end;

-- Take on registered state only: a queued line, an empty staging register
-- and room under the outstanding bound.
function portTakes() : boolean;
begin
  return fifoCount > 0 & portCount - accepted < 2 & outstanding < OUTSTANDING & !clearing;
end;

-- The decisions of one cycle. A lane acts whenever its append can be
-- placed, turn names the lane that gets the only free line when both miss,
-- and into the lane whose miss gets the taken line (an index choice in the
-- design). The take and the eviction follow from the state.
function plan(turn : BankId; into : BankChoice) : Cycle;
var c : Cycle;
    misses : 0 .. BANK_COUNT;
    free : LineChoice;
begin
  undefine c;
  c.valid := false;
  c.take  := portTakes();

  -- the port's head
  c.head := WCB_LINES;
  if c.take then
    c.pick := 0;
    c.head := fifo[c.pick];
  elsif !RELEASE_NEEDS_TAKE & fifoCount > 0 then
    c.head := fifo[0];
  endif;

  -- lookups
  misses := 0;
  for k : BankId do
    c.go[k] := false;
    c.hit[k] := WCB_LINES;
    c.allocate[k] := false;
    if requests[k].count > 0 then
      c.hit[k] := openLine(requests[k].item[0].bin);
      c.go[k] := c.hit[k] < WCB_LINES;
      c.allocate[k] := c.hit[k] = WCB_LINES;
      if c.allocate[k] then
        misses := misses + 1;
      endif;
    endif;
  endfor;

  -- free lines, the taken one included, and the turn on a single one
  free := freeCount();
  if c.head < WCB_LINES then
    free := free + 1;
  endif;
  c.shared := misses > free & free > 0;
  if c.shared then
    c.allocate[1 - turn] := false;
    misses := 1;
  elsif turn != 0 then
    return c;
  endif;
  if free = 0 then
    for k : BankId do
      c.allocate[k] := false;
    endfor;
    misses := 0;
  endif;
  for k : BankId do
    c.go[k] := c.go[k] | c.allocate[k];
  endfor;

  -- a miss gets the taken line by choice, or when no other line is free
  if into < BANK_COUNT then
    if c.head = WCB_LINES | !c.allocate[into] then
      return c;
    endif;
  elsif misses > freeCount() then
    return c;
  endif;

  -- early eviction counts lines that are not open, the head once
  c.oldest := oldestOpen();
  c.evict := false;
  if c.oldest < WCB_LINES & c.hit[0] != c.oldest & c.hit[1] != c.oldest then
    c.evict := WCB_LINES - openCount() < SPARE_LINES + misses | flushing();
  endif;

  c.valid := c.take | c.go[0] | c.go[1] | c.evict;
  return c;
end;

function cycleWorks(turn : BankId; into : BankChoice) : boolean;
var c : Cycle;
begin
  c := plan(turn, into);
  return c.valid;
end;

ruleset turn : BankId; into : BankChoice do
  rule "list writer cycle"
    (into = BANK_COUNT | requests[into].count > 0) &
    (turn = 0 | (requests[0].count > 0 & requests[1].count > 0)) &
    cycleWorks(turn, into)
  ==>
  var c : Cycle;
      r : Request;
      i : LineChoice;
      h : LineChoice;
      opened : Opened;
      firstNumber : Sequence;
      s : SlotChoice;
  begin
    c := plan(turn, into);
    h := c.head;
    firstNumber := nextSequence;

    -- port takes its head
    if c.take then
      if lines[h].sequence != sentWrites then
        error "write leaves out of sequence order";
      endif;
      port[portCount].bin      := lines[h].bin;
      port[portCount].first    := lines[h].first;
      port[portCount].last     := lines[h].last;
      port[portCount].link     := lines[h].link;
      port[portCount].sequence := lines[h].sequence;
      portCount   := portCount + 1;
      outstanding := outstanding + 1;
      sentWrites  := sentWrites + 1;
      popFifo(c.pick);
    endif;

    -- lanes, lane 0 first
    for k : BankId do
      opened[k] := WCB_LINES;
      if c.go[k] then
        r := requests[k].item[0];
        popRequest(k);
        if writerClosed[r.bin] then
          error "append for a closed bin";
        endif;
        if r.entry != appended[r.bin] then
          error "entry out of order at the list writer";
        endif;
        appended[r.bin] := appended[r.bin] + 1;

        -- merge into the open line or allocate
        if c.hit[k] < WCB_LINES then
          i := c.hit[k];
          if lineOf(r.entry) != lineOf(lines[i].first) | r.entry != lines[i].last + 1 then
            error "entry outside the open line";
          endif;
          lines[i].last := r.entry;
          lines[i].link := r.link;
        else
          if into = k then
            i := h;
            if !c.take then
              error "allocation into a line that the port has not taken";
            endif;
          else
            i := firstFree();
          endif;
          if TAKEN_LINE_REOPENS | i != h then
            undefine lines[i];
            lines[i].state := OPEN;
          endif;
          lines[i].bin   := r.bin;
          lines[i].first := r.entry;
          lines[i].last  := r.entry;
          lines[i].link  := r.link;
          opened[k] := i;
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
      endif;
    endfor;

    -- release at the take, unless a lane allocated the line
    if c.take & opened[0] != h & opened[1] != h then
      undefine lines[h];
      lines[h].state := FREE;
    endif;

    -- the line given to a miss as the port takes it
    if h < WCB_LINES then
      if opened[0] = h | opened[1] = h then
        if lines[h].state = QUEUED & lines[h].sequence < firstNumber then
          error "allocation into the taken line left it queued under its old number";
        endif;
        cover "a miss gets the line that the port takes" lines[h].state = OPEN;
        cover "a miss gets the taken line and queues it again" lines[h].state = QUEUED;
      endif;
    endif;
    cover "both lanes miss with one free line" c.shared;

    -- early eviction and the frame-end flush
    if c.evict then
      queueLine(c.oldest);
    endif;

    settlePending();
    renumberLines(opened);
    checkLines();
  end;
endruleset;

-- ===========================================================================
-- AXI4 write channel
-- ===========================================================================

-- AW and W of the presented write are accepted together here, which the
-- L2 may do in any order. The staged write then becomes the presented one.
rule "write accepted"
  portCount > accepted
==>
begin
  accepted := accepted + 1;
end;

-- Numbers are kept relative to the oldest unanswered write, so runs that
-- differ only in how many lines were written before meet in one state. A
-- waiting number that its response passed unmarked would never release.
procedure shiftNumbers();
begin
  for i : LineId do
    if lines[i].state = QUEUED then
      lines[i].sequence := lines[i].sequence - 1;
    endif;
  endfor;
  for j : 0 .. OUTSTANDING - 1 do
    if j < portCount then
      port[j].sequence := port[j].sequence - 1;
    endif;
  endfor;

  for k : BankId do
    for j : 0 .. SEQUENCE_DEPTH - 1 do
      if j < numbers[k].count then
        if numbers[k].item[j].written then
          undefine numbers[k].item[j].sequence;
        elsif numbers[k].item[j].sequence = 0 then
          error "response passed a waiting number";
        else
          numbers[k].item[j].sequence := numbers[k].item[j].sequence - 1;
        endif;
      endif;
    endfor;
  endfor;
  for s : SlotId do
    if pending[s].valid then
      if pending[s].numbered then
        if pending[s].written then
          undefine pending[s].sequence;
        elsif pending[s].sequence = 0 then
          error "response passed a waiting number";
        else
          pending[s].sequence := pending[s].sequence - 1;
        endif;
      endif;
    endif;
  endfor;

  nextSequence := nextSequence - 1;
  sentWrites   := sentWrites - 1;
end;

-- Memory takes the line when its response returns, so a tail token released
-- early finds the entries missing. The response carries its sequence number,
-- and the mode unit marks the waiting number or pending entry that equals it.
rule "write response"
  accepted > 0
==>
var w : Write;
begin
  w := port[0];
  for j : 0 .. OUTSTANDING - 2 do
    if j + 1 < portCount then
      port[j] := port[j + 1];
    endif;
  endfor;
  portCount   := portCount - 1;
  undefine port[portCount];
  accepted    := accepted - 1;
  outstanding := outstanding - 1;

  -- dropped during the reset clear
  if clearing then
    return;
  endif;

  if w.sequence != 0 then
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
        if !numbers[k].item[j].written & numbers[k].item[j].sequence = w.sequence then
          numbers[k].item[j].written := true;
        endif;
      endif;
    endfor;
  endfor;
  for s : SlotId do
    if pending[s].valid then
      if pending[s].numbered & !pending[s].written & pending[s].sequence = w.sequence then
        pending[s].written := true;
      endif;
    endif;
  endfor;
  settlePending();
  shiftNumbers();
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
      settlePending();
    elsif s < PENDING_BINS then
      hold[k].item[hold[k].count].bin   := p.bin;
      hold[k].item[hold[k].count].index := p.index;
      hold[k].count := hold[k].count + 1;
    else
      sendDirect(p.bin, p.index);
    endif;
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
  return ending & !clearing & fifoCount = 0 & outstanding = 0 &
         forall i : LineId do
           lines[i].state = FREE
         endforall &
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
-- Core reset
-- ===========================================================================

procedure clearCore();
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
  for i : LineId do
    lines[i].state := FREE;
  endfor;
  undefine fifo;
  fifoCount := 0;
  nextSequence := 0;
  sentWrites := 0;
  for s : SlotId do
    clearPending(s);
  endfor;
end;

-- The core reset may come at any point of the frame and ends it. The port
-- keeps its presented and staged writes and its count, and the clear waits
-- until every response has been taken and dropped.
rule "core reset"
  !resetSeen & !done & portCount > accepted
==>
begin
  if !STAGING_PORT_RESET & portCount - accepted = 2 then
    portCount := portCount - 1;
  endif;
  for j : 0 .. OUTSTANDING - 1 do
    undefine port[j];
  endfor;
  clearCore();
  ending    := true;
  clearing  := true;
  resetSeen := true;
end;

rule "reset clear ends"
  clearing & outstanding = 0
==>
begin
  assert portCount = 0 "write left in the port after the clear";
  clearing := false;
  done := true;
end;

-- ===========================================================================
-- Start and properties
-- ===========================================================================

startstate
begin
  clearCore();
  undefine port;
  portCount   := 0;
  accepted    := 0;
  outstanding := 0;
  ending      := false;
  done        := false;
  resetSeen   := false;
  clearing    := false;
end;

invariant "at most one write presented and one staged"
  portCount - accepted <= 2;

invariant "every write taken and not answered is staged, presented or accepted"
  outstanding = portCount;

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

cover "a write staged behind the presented one"
  portCount - accepted = 2;

cover "a staged write across a core reset"
  clearing & portCount - accepted = 2;

-- Every rule moves some count forward, so the graph has no cycle, and a
-- stuck state other than the closed frame is a deadlock.
rule "frame closed"
  done
==>
begin
end;
