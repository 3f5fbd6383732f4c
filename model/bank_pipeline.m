-- ---------------------------------------------------------------------------
-- bank_pipeline.m    One bin bank, cycle by cycle
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  WORD_COUNT      : 2;
  BINS_PER_WORD   : 4;
  QUEUE_DEPTH     : 2;
  UPDATE_LIMIT    : 6;
  THRESHOLD       : 2;
  LANDING_CYCLES  : 5;

  -- With false the forward compares bins and the read ignores the result
  -- register, which reproduces the two hazards the pipeline rules remove.
  FORWARD_BY_WORD : true;
  READ_WHEN_FREE  : true;

type
  WordId      : 0 .. WORD_COUNT - 1;
  FieldId     : 0 .. BINS_PER_WORD - 1;
  BinId       : 0 .. WORD_COUNT * BINS_PER_WORD - 1;
  BinChoice   : 0 .. WORD_COUNT * BINS_PER_WORD;
  Count       : 0 .. UPDATE_LIMIT;
  Age         : 0 .. LANDING_CYCLES + 1;
  Mode        : enum { LIST, DIRECT };
  MessageKind : enum { APPEND, CLOSE, DIRECT_RECORD };

  Field : record
    count : Count;
    mode  : Mode;
  end;
  Word : array [FieldId] of Field;

  Result : record
    valid   : boolean;
    bin     : BinId;
    word    : Word;
    written : boolean;
    waiting : boolean;
    kind    : MessageKind;
    count   : Count;
    age     : Age;
  end;

var
  -- bank queue
  queue      : array [0 .. QUEUE_DEPTH - 1] of BinId;
  queueCount : 0 .. QUEUE_DEPTH;
  headAge    : Age;
  stalled    : boolean;

  -- SRAM and pipeline
  sram       : array [WordId] of Word;
  readEdge   : boolean;
  readValid  : boolean;
  readBin    : BinId;
  readAge    : Age;
  dout       : Word;
  result     : Result;

  -- checks
  pushed     : 0 .. UPDATE_LIMIT;
  issued     : array [BinId] of Count;
  landed     : array [BinId] of Count;
  delivered  : array [BinId] of Count;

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
  return pushed = UPDATE_LIMIT & queueCount = 0 & !readValid & !result.valid;
end;

procedure clearResult();
begin
  undefine result;
  result.valid := false;
end;

procedure deliver();
var b : BinId;
begin
  b := result.bin;
  if result.count != delivered[b] + 1 then
    error "update message lost, repeated or out of order";
  endif;
  if (result.count < THRESHOLD & result.kind != APPEND) |
     (result.count = THRESHOLD & result.kind != CLOSE) |
     (result.count > THRESHOLD & result.kind != DIRECT_RECORD) then
    error "message kind does not match the count";
  endif;
  delivered[b] := result.count;
  result.waiting := false;
end;

-- every field of the word holds exactly the updates that landed
procedure writeResult();
var w : WordId;
    b : BinId;
begin
  w := wordOf(result.bin);
  sram[w] := result.word;
  result.written := true;
  landed[result.bin] := landed[result.bin] + 1;
  if result.age + 1 > LANDING_CYCLES then
    error "update landed more than five cycles after reaching the queue head";
  endif;
  for f : FieldId do
    b := w * BINS_PER_WORD + f;
    if sram[w][f].count != landed[b] then
      error "update lost or applied twice";
    endif;
  endfor;
end;

-- ===========================================================================
-- Clock edge
-- ===========================================================================

-- One rule firing is one rising edge. Edges alternate read and write, the
-- upstream may push one update, the downstream ready may drop on any edge,
-- and room reserved downstream for a new result may be missing at a read.
ruleset push : BinChoice; ready : boolean; room : boolean do
  rule "clock edge"
    !idle() &
    (push = WORD_COUNT * BINS_PER_WORD | (pushed < UPDATE_LIMIT & queueCount < QUEUE_DEPTH))
  ==>
  var accepted  : boolean;
      canRead   : boolean;
      stallEdge : boolean;
      newHead   : boolean;
      base      : Word;
      f         : FieldId;
      loaded    : Result;
  begin
    -- downstream handshake
    accepted := result.valid & result.waiting & ready;
    if accepted then
      deliver();
    endif;

    stallEdge := false;
    newHead   := false;

    if readEdge then
      -- read edge
      canRead := queueCount > 0 & room &
                 (!READ_WHEN_FREE | !result.valid | !result.waiting);
      stallEdge := queueCount > 0 & !canRead;

      if result.valid & result.written & !result.waiting then
        clearResult();
      elsif result.valid & !result.written then
        result.age := result.age + 1;
      endif;

      if canRead then
        readValid := true;
        readBin   := queue[0];
        readAge   := headAge;
        dout      := sram[wordOf(queue[0])];
        for j : 0 .. QUEUE_DEPTH - 1 do
          if j + 1 < queueCount then
            queue[j] := queue[j + 1];
          endif;
        endfor;
        queueCount := queueCount - 1;
        undefine queue[queueCount];
        newHead := queueCount > 0;
      endif;

    else
      -- write edge: held result to the SRAM, new result from the bank loop
      if result.valid & !result.written then
        writeResult();
      endif;

      if readValid then
        if result.valid &
           ((FORWARD_BY_WORD & wordOf(result.bin) = wordOf(readBin)) |
            (!FORWARD_BY_WORD & result.bin = readBin)) then
          base := result.word;
        else
          if isundefined(dout[0].count) then
            error "SRAM output used while unknown";
          endif;
          base := dout;
        endif;

        if result.valid & result.waiting then
          error "result register overwritten while its message waits";
        endif;

        f := fieldOf(readBin);
        loaded.valid   := true;
        loaded.bin     := readBin;
        loaded.word    := base;
        loaded.written := false;
        loaded.waiting := true;
        if base[f].count = UPDATE_LIMIT then
          error "count range too small";
        endif;
        loaded.word[f].count := base[f].count + 1;
        loaded.count := base[f].count + 1;
        if base[f].mode = DIRECT then
          loaded.kind := DIRECT_RECORD;
        elsif loaded.count = THRESHOLD then
          loaded.kind := CLOSE;
          loaded.word[f].mode := DIRECT;
        else
          loaded.kind := APPEND;
        endif;
        loaded.age := readAge + 1;
        result := loaded;
      elsif result.valid & result.written & !result.waiting then
        clearResult();
      endif;

      readValid := false;
      undefine readBin;
      undefine readAge;
      undefine dout;
    endif;

    -- read stage and result ages
    if readValid then
      readAge := readAge + 1;
    endif;

    -- head age leaves out a stalled read edge and the write edge after it
    if queueCount > 0 & !newHead then
      if !stallEdge & !stalled then
        if headAge = LANDING_CYCLES + 1 then
          error "queue head waits with no downstream stall";
        endif;
        headAge := headAge + 1;
      endif;
    endif;
    stalled := stallEdge;

    -- upstream push
    if push < WORD_COUNT * BINS_PER_WORD then
      queue[queueCount] := push;
      queueCount := queueCount + 1;
      pushed := pushed + 1;
      issued[push] := issued[push] + 1;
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
  undefine headAge;
  stalled := false;
  for w : WordId do
    for f : FieldId do
      sram[w][f].count := 0;
      sram[w][f].mode  := LIST;
    endfor;
  endfor;
  readEdge  := true;
  readValid := false;
  undefine readBin;
  undefine readAge;
  undefine dout;
  clearResult();
  pushed := 0;
  for b : BinId do
    issued[b]    := 0;
    landed[b]    := 0;
    delivered[b] := 0;
  endfor;
end;

invariant "every update lands and leaves once"
  idle() ->
    forall b : BinId do
      sram[wordOf(b)][fieldOf(b)].count = issued[b] &
      landed[b] = issued[b] &
      delivered[b] = issued[b]
    endforall;

liveness "bank drains"
  idle();
