-- ---------------------------------------------------------------------------
-- bank_pipeline.m    One bin bank with chained issue, cycle by cycle
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

-- A chunk holds one entry and its link, so every append below the threshold
-- allocates. Two slice chunks let two bins of one word allocate in
-- consecutive cycles and a third bin find the slice empty.
const
  WORD_COUNT        : 2;
  BINS_PER_WORD     : 2;
  QUEUE_DEPTH       : 2;
  FIFO_DEPTH        : 3;
  UPDATE_LIMIT      : 6;
  THRESHOLD         : 2;
  CHUNK_ENTRIES     : 1;
  SLICE_CHUNKS      : 2;
  LANDING_CYCLES    : 5;

  -- Each switch set to false brings back one hazard that the pipeline rules
  -- remove: a forward by bin, a room rule that ignores the read stage, a
  -- chained result that waits for a write edge, a forward from the register
  -- as it stood before the edge, and chunk registers that move one cycle
  -- after the allocation.
  FORWARD_BY_WORD   : true;
  ROOM_COUNTS_STAGE : true;
  LOAD_AT_READ_EDGE : true;
  FORWARD_NEWEST    : true;
  CHUNK_SAME_EDGE   : true;

type
  WordId      : 0 .. WORD_COUNT - 1;
  FieldId     : 0 .. BINS_PER_WORD - 1;
  BinId       : 0 .. WORD_COUNT * BINS_PER_WORD - 1;
  BinChoice   : 0 .. WORD_COUNT * BINS_PER_WORD;
  Count       : 0 .. THRESHOLD;
  Updates     : 0 .. UPDATE_LIMIT;
  Age         : 0 .. LANDING_CYCLES + 1;
  ChunkId     : 0 .. SLICE_CHUNKS + 1;
  Mode        : enum { LIST, DIRECT };

  Field : record
    count : Count;
    mode  : Mode;
  end;
  Word : array [FieldId] of Field;

  QueueEntry : record
    bin      : BinId;
    sameWord : boolean;
  end;

  Stage : record
    valid   : boolean;
    bin     : BinId;
    forward : boolean;
    age     : Age;
  end;

  Result : record
    valid : boolean;
    word  : WordId;
    bin   : BinId;
    data  : Word;
    age   : Age;
  end;

  AppendEntry : record
    bin   : BinId;
    count : Count;
    close : boolean;
  end;

  RecordEntry : record
    bin   : BinId;
    close : boolean;
  end;

var
  -- bank queue and its same-word compare
  queue          : array [0 .. QUEUE_DEPTH - 1] of QueueEntry;
  queueCount     : 0 .. QUEUE_DEPTH;
  lastWord       : WordId;
  headAge        : Age;
  stalled        : boolean;

  -- SRAM and pipeline
  sram           : array [WordId] of Word;
  readEdge       : boolean;
  stage          : Stage;
  dout           : Word;
  result         : Result;

  -- output FIFOs
  appendFifo     : array [0 .. FIFO_DEPTH - 1] of AppendEntry;
  appendCount    : 0 .. FIFO_DEPTH;
  recordFifo     : array [0 .. FIFO_DEPTH - 1] of RecordEntry;
  recordCount    : 0 .. FIFO_DEPTH;

  -- chunk allocation
  nextChunk      : ChunkId;
  followingChunk : ChunkId;
  chunksLeft     : 0 .. SLICE_CHUNKS;
  chunkMoveDue   : boolean;

  -- checks
  pushed         : Updates;
  expected       : array [BinId] of Field;
  outstanding    : array [BinId] of Updates;
  appended       : array [BinId] of Count;
  allocated      : 0 .. SLICE_CHUNKS;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function wordOf(b : BinId) : WordId;
begin
  return b / BINS_PER_WORD;
end;

function fieldOf(b : BinId) : FieldId;
begin
  return b % BINS_PER_WORD;
end;

function idle() : boolean;
begin
  return pushed = UPDATE_LIMIT & queueCount = 0 & !stage.valid &
         !result.valid & appendCount = 0 & recordCount = 0 & !chunkMoveDue;
end;

procedure clearStage();
begin
  undefine stage;
  stage.valid := false;
  undefine dout;
end;

procedure clearResult();
begin
  undefine result;
  result.valid := false;
end;

procedure moveChunk();
begin
  nextChunk      := followingChunk;
  followingChunk := followingChunk + 1;
  chunksLeft     := chunksLeft - 1;
end;

-- every field of the merged word must hold all updates registered so far
procedure checkBase(w : WordId; base : Word);
var b : BinId;
begin
  for f : FieldId do
    b := w * BINS_PER_WORD + f;
    if isundefined(base[f].count) then
      error "SRAM output used while unknown";
    endif;
    if base[f].count != expected[b].count | base[f].mode != expected[b].mode then
      error "update lost or applied twice";
    endif;
  endfor;
end;

procedure takeAppend();
var item : AppendEntry;
begin
  item := appendFifo[0];
  if item.count != appended[item.bin] + 1 then
    error "append lost, repeated or out of order";
  endif;
  if outstanding[item.bin] = 0 then
    error "message with no update in flight";
  endif;
  appended[item.bin]    := item.count;
  outstanding[item.bin] := outstanding[item.bin] - 1;
  for j : 0 .. FIFO_DEPTH - 2 do
    if j + 1 < appendCount then
      appendFifo[j] := appendFifo[j + 1];
    endif;
  endfor;
  appendCount := appendCount - 1;
  undefine appendFifo[appendCount];
end;

-- a close placeholder travels beside its append and is not counted
procedure takeRecord();
var item : RecordEntry;
begin
  item := recordFifo[0];
  if !item.close then
    if outstanding[item.bin] = 0 then
      error "message with no update in flight";
    endif;
    outstanding[item.bin] := outstanding[item.bin] - 1;
  endif;
  for j : 0 .. FIFO_DEPTH - 2 do
    if j + 1 < recordCount then
      recordFifo[j] := recordFifo[j + 1];
    endif;
  endfor;
  recordCount := recordCount - 1;
  undefine recordFifo[recordCount];
end;

procedure pushAppend(b : BinId; c : Count; close : boolean);
begin
  if appendCount = FIFO_DEPTH then
    error "output FIFO overflow";
  endif;
  if !close & c >= THRESHOLD then
    error "message kind does not match the count";
  endif;
  appendFifo[appendCount].bin   := b;
  appendFifo[appendCount].count := c;
  appendFifo[appendCount].close := close;
  appendCount := appendCount + 1;
end;

procedure pushRecord(b : BinId; close : boolean);
begin
  if recordCount = FIFO_DEPTH then
    error "output FIFO overflow";
  endif;
  recordFifo[recordCount].bin   := b;
  recordFifo[recordCount].close := close;
  recordCount := recordCount + 1;
end;

-- ===========================================================================
-- Bank loop
-- ===========================================================================

-- The read stage ends here. The update is merged into its word, an
-- allocating append takes its chunk, and the message is pushed into the
-- output FIFOs.
procedure bankLoop(previous : Result; var loaded : Result);
var base      : Word;
    w         : WordId;
    f         : FieldId;
    b         : BinId;
    index     : Count;
    allocates : boolean;
begin
  b := stage.bin;
  w := wordOf(b);
  f := fieldOf(b);
  if stage.forward then
    base := previous.data;
  else
    base := dout;
  endif;
  checkBase(w, base);

  loaded.valid := true;
  loaded.word  := w;
  loaded.bin   := b;
  loaded.data  := base;
  loaded.age   := stage.age + 1;
  allocates    := false;

  if base[f].mode = DIRECT then
    pushRecord(b, false);
  else
    index := base[f].count;
    loaded.data[f].count := index + 1;
    if index + 1 = THRESHOLD then
      loaded.data[f].mode := DIRECT;
      pushAppend(b, index + 1, true);
      pushRecord(b, true);
    elsif (index + 1) % CHUNK_ENTRIES != 0 then
      pushAppend(b, index + 1, false);
    elsif chunksLeft = 0 then
      if allocated != SLICE_CHUNKS then
        error "list closed with a chunk left in the slice";
      endif;
      loaded.data[f].mode := DIRECT;
      pushAppend(b, index + 1, true);
      pushRecord(b, true);
    else
      if nextChunk < allocated then
        error "chunk given twice";
      endif;
      if nextChunk != allocated | allocated = SLICE_CHUNKS then
        error "chunk skipped or outside the slice";
      endif;
      allocated := allocated + 1;
      allocates := true;
      pushAppend(b, index + 1, false);
    endif;
  endif;

  expected[b] := loaded.data[f];

  -- chunk registers
  if chunkMoveDue then
    moveChunk();
  endif;
  chunkMoveDue := false;
  if allocates then
    if CHUNK_SAME_EDGE then
      moveChunk();
    else
      chunkMoveDue := true;
    endif;
  endif;
end;

-- ===========================================================================
-- Clock edge
-- ===========================================================================

-- One rule firing is one rising edge. Edges alternate read and write, the
-- crossbar may push one update, and each lane may take the head of its
-- FIFO.
ruleset push : BinChoice; laneAppend : boolean; laneRecord : boolean do
  rule "clock edge"
    !idle() &
    (push = WORD_COUNT * BINS_PER_WORD | (pushed < UPDATE_LIMIT & queueCount < QUEUE_DEPTH)) &
    (!laneAppend | appendCount > 0) &
    (!laneRecord | recordCount > 0)
  ==>
  var previous  : Result;
      loaded    : Result;
      inStage   : 0 .. 1;
      room      : boolean;
      eligible  : boolean;
      issue     : boolean;
      stallEdge : boolean;
      newHead   : boolean;
      head      : BinId;
  begin
    previous := result;

    -- issue decision on registered state
    inStage := 0;
    if stage.valid & ROOM_COUNTS_STAGE then
      inStage := 1;
    endif;
    room := appendCount + inStage <= FIFO_DEPTH - 1 &
            recordCount + inStage <= FIFO_DEPTH - 1;

    if readEdge then
      eligible := queueCount > 0;
    else
      eligible := queueCount > 0 & queue[0].sameWord & stage.valid;
      if eligible & wordOf(queue[0].bin) != wordOf(stage.bin) then
        error "chained update of another word";
      endif;
    endif;
    issue     := eligible & room;
    stallEdge := eligible & !issue;

    -- With the lanes keeping up a FIFO holds at most the entry pushed at
    -- the previous edge, so a stricter rule loses the chain's throughput.
    if stallEdge & appendCount <= 1 & recordCount <= 1 then
      error "issue held while each FIFO holds at most one entry";
    endif;

    -- lanes
    if laneAppend then
      takeAppend();
    endif;
    if laneRecord then
      takeRecord();
    endif;

    -- register to the SRAM at a write edge
    if !readEdge & result.valid then
      sram[result.word] := result.data;
      if result.age + 1 > LANDING_CYCLES then
        error "update landed more than five cycles after reaching the queue head";
      endif;
      clearResult();
    endif;

    -- read stage ends
    if stage.valid then
      bankLoop(previous, loaded);
      if !readEdge then
        result := loaded;
      elsif LOAD_AT_READ_EDGE then
        if previous.valid & previous.word != loaded.word then
          error "unwritten result of another word overwritten";
        endif;
        if previous.valid & previous.age + 1 > loaded.age then
          loaded.age := previous.age + 1;
        endif;
        result := loaded;
      elsif result.valid then
        result.age := result.age + 1;
      endif;
    elsif readEdge & result.valid then
      result.age := result.age + 1;
    endif;
    clearStage();

    -- SRAM read or chained issue
    newHead := false;
    if issue then
      head := queue[0].bin;
      stage.valid := true;
      stage.bin   := head;
      stage.age   := headAge + 1;
      if !readEdge then
        stage.forward := true;
      elsif !FORWARD_NEWEST & previous.valid & previous.word = wordOf(head) then
        stage.forward := false;
        dout := previous.data;
      elsif result.valid &
            ((FORWARD_BY_WORD & result.word = wordOf(head)) |
             (!FORWARD_BY_WORD & result.bin = head)) then
        stage.forward := true;
      else
        stage.forward := false;
        dout := sram[wordOf(head)];
      endif;

      for j : 0 .. QUEUE_DEPTH - 2 do
        if j + 1 < queueCount then
          queue[j] := queue[j + 1];
        endif;
      endfor;
      queueCount := queueCount - 1;
      undefine queue[queueCount];
      newHead := queueCount > 0;
    endif;

    -- head age leaves out a held issue and the write edge after a held read
    if queueCount > 0 & !newHead then
      if !stallEdge & !stalled then
        if headAge = LANDING_CYCLES + 1 then
          error "queue head waits with no downstream stall";
        endif;
        headAge := headAge + 1;
      endif;
    endif;
    stalled := stallEdge & readEdge;

    -- crossbar push with its same-word bit
    if push < WORD_COUNT * BINS_PER_WORD then
      queue[queueCount].bin      := push;
      queue[queueCount].sameWord := wordOf(push) = lastWord;
      lastWord := wordOf(push);
      queueCount := queueCount + 1;
      pushed := pushed + 1;
      outstanding[push] := outstanding[push] + 1;
      if queueCount = 1 then
        newHead := true;
      endif;
    endif;
    if newHead then
      headAge := 0;
    endif;
    if queueCount = 0 then
      undefine headAge;
    endif;

    readEdge := !readEdge;
  end;
endruleset;

-- ===========================================================================
-- Start and properties
-- ===========================================================================

startstate
begin
  undefine queue;
  queueCount := 0;
  lastWord   := 0;
  undefine headAge;
  stalled    := false;
  for w : WordId do
    for f : FieldId do
      sram[w][f].count := 0;
      sram[w][f].mode  := LIST;
    endfor;
  endfor;
  readEdge := true;
  clearStage();
  clearResult();
  undefine appendFifo;
  appendCount := 0;
  undefine recordFifo;
  recordCount := 0;
  nextChunk      := 0;
  followingChunk := 1;
  chunksLeft     := SLICE_CHUNKS;
  chunkMoveDue   := false;
  pushed := 0;
  for b : BinId do
    expected[b].count := 0;
    expected[b].mode  := LIST;
    outstanding[b]    := 0;
    appended[b]       := 0;
  endfor;
  allocated := 0;
end;

invariant "every update lands and leaves once"
  idle() ->
    forall b : BinId do
      sram[wordOf(b)][fieldOf(b)].count = expected[b].count &
      sram[wordOf(b)][fieldOf(b)].mode = expected[b].mode &
      outstanding[b] = 0
    endforall;

liveness "bank drains"
  idle();

-- The cases that the fixes of the chained issue rely on must stay reachable.
cover "output FIFO full"
  appendCount = FIFO_DEPTH | recordCount = FIFO_DEPTH;

cover "chained update allocates after its word's allocation"
  readEdge & stage.valid & result.valid & result.bin != stage.bin &
  result.data[fieldOf(result.bin)].count = 1 &
  result.data[fieldOf(result.bin)].mode = LIST &
  expected[stage.bin].count = 0 & chunksLeft > 0;

cover "chained update finds the slice just emptied"
  readEdge & stage.valid & result.valid & result.bin != stage.bin &
  result.data[fieldOf(result.bin)].count = 1 &
  result.data[fieldOf(result.bin)].mode = LIST &
  expected[stage.bin].count = 0 & chunksLeft = 0;
