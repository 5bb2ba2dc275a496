-- SIZES
-- Two data banks and two context banks are the fewest at which both kinds of
-- bank conflict occur. Four tags and six lines hold three parts of two lines,
-- and let the ring and the tag window wrap while the previous occupant of an
-- index or a line is still being released.
const
  TAGS: 4;                    -- tag window
  CBANKS: 2;                  -- tag-context banks, tag bit 0
  LINES: 6;                   -- ring lines
  BANKS: 2;                   -- data banks, line bit 0
  MAXLEN: 2;                  -- longest part in lines
  QDEPTH: 2;                  -- write queue of a data bank
  INPUT: 3;                   -- input register and two-beat skid
  PREFETCH: 2;                -- context prefetch queue
  LOOKAHEAD: 3;               -- done bits looked up: head and the next two

-- RULES UNDER TEST
const
  RULE_PREFETCH_LANDED: true;     -- prefetch reads only contexts whose write landed
  RULE_WRITE_OVER_PREFETCH: true; -- the allocator write ranks above the prefetch
  RULE_DONE_AFTER_LANDING: true;  -- done needs every write of the tag landed
  RULE_HEADER_AFTER_CONTEXT: true; -- a header leaves once its context has landed
  RULE_TLAST_WAITS: true;         -- a part's last line waits for the next context

-- CHECKING
const
  INTERNAL_CHECKS: true;      -- off to let a trace run on to what the ports show
  CANONICAL: true;            -- rotate tags and lines so that the head is at 0

-- LEFT OUT
-- The controller here sends only completions that pass the tag check, and
-- rel_tready stays 1, so the read data, output realigner and output registers
-- are a fixed delay and are not modelled. A completion is taken in the beat
-- that finishes its lines. A written bit is seen one edge earlier than in the
-- pipeline budget. The message model covers drops, windows and the error flag.

type
  Tag: 0..TAGS-1;
  TagOrNone: 0..TAGS;
  Line: 0..LINES-1;
  Bank: 0..BANKS-1;
  Length: 1..MAXLEN;
  Count: 0..MAXLEN;
  Offset: 0..MAXLEN-1;
  SlotIndex: 0..1;
  Seq: 0..TAGS-1;
  Kind: 0..2;                 -- completion of one line, of two, or error status

  -- A completion as it leaves the parser: its tag and the lines it finishes.
  Completion: record
    valid: boolean;
    tag: Tag;
    first: Offset;            -- first line within its part
    count: Length;            -- lines it finishes
    err: boolean;
    ends: boolean;            -- carries the last byte or an error status
  end;

  Beat: array [SlotIndex] of Completion;

  -- After the context read the first line is known.
  Located: record
    valid: boolean;
    tag: Tag;
    line: Line;
    count: Length;
    err: boolean;
  end;

  Write: record
    valid: boolean;
    line: Line;
    tag: Tag;
  end;

  Context: record
    start: Line;
    lines: Length;
    cont: boolean;
    fresh: boolean;           -- ghost, written for the part that holds the index now
  end;

  Part: record
    used: boolean;
    start: Line;
    lines: Length;
    cont: boolean;
    seq: Seq;                 -- ghost, request number after the head's
    ended: boolean;           -- done bit: the ending completion has been parsed
    err: boolean;             -- error bit
    owed: boolean;            -- the header has left and data is owed
    sent: Count;
  end;

  LineState: record
    written: boolean;
    data: TagOrNone;          -- ghost, the part that wrote it
    owner: TagOrNone;         -- ghost, the part that holds it
  end;

  Flag: record
    done: boolean;
    err: boolean;
  end;

var
  -- completion path
  input: array [0..INPUT-1] of Beat;
  inputCount: 0..INPUT;
  ready: boolean;             -- cpl_tready flop
  parsed: Beat;               -- edge 2
  located: array [SlotIndex] of Located;   -- edge 3
  lineWrites: array [0..3] of Write;       -- edge 4, in beat order
  lineCount: 0..4;
  queue: array [Bank] of array [0..QDEPTH-1] of Write;
  queueCount: array [Bank] of 0..QDEPTH;

  -- tables
  context: array [Tag] of Context;
  part: array [Tag] of Part;
  ring: array [Line] of LineState;

  -- allocator
  tailLine: Line;
  contextWaiting: 0..2;       -- newest parts whose context write has not landed

  -- release engine
  head: Tag;
  outstanding: 0..TAGS;
  readLine: Line;             -- next ring line to read
  readDone: Count;            -- lines of the head part already read
  prefetched: array [0..PREFETCH-1] of Context;
  prefetchCount: 0..PREFETCH;
  writtenBase: Line;          -- registered index of the written-bit lookup
  writtenView: array [0..1] of boolean;
  doneBase: Tag;              -- registered index of the done-bit lookup
  doneView: array [0..LOOKAHEAD-1] of Flag;

  nextSeq: Seq;               -- ghost
  expectSeq: Seq;             -- ghost
  quiet: boolean;             -- ghost, the DMA side sends no more requests

-- INDEXES
function tagAt(k: 0..TAGS): Tag;
begin
  return (head + k) % TAGS;
end;

function tail(): Tag;
begin
  return (head + outstanding) % TAGS;
end;

function bankOf(l: Line): Bank;
begin
  return l % BANKS;
end;

function contextBank(t: Tag): 0..CBANKS-1;
begin
  return t % CBANKS;
end;

-- LOOKUPS
-- True while a line write of the tag is between the parser and its bank.
function inFlight(t: Tag): boolean;
begin
  for s: SlotIndex do
    if located[s].valid & located[s].tag = t & !located[s].err then
      return true;
    end;
  end;
  for i: 0..3 do
    if i < lineCount & lineWrites[i].tag = t then
      return true;
    end;
  end;
  for b: Bank do
    for i: 0..QDEPTH-1 do
      if i < queueCount[b] & queue[b][i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function doneNow(t: Tag): boolean;
begin
  if !part[t].used | !part[t].ended then
    return false;
  end;
  return !RULE_DONE_AFTER_LANDING | !inFlight(t);
end;

function freeLines(): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: Line do
    if ring[l].owner = TAGS then
      n := n + 1;
    end;
  end;
  return n;
end;

function requestReady(): boolean;
begin
  return TAGS - outstanding >= 2 & freeLines() >= MAXLEN & contextWaiting = 0;
end;

-- CONTROLLER
-- kind is 0 for a completion finishing one line, 1 for two, 2 for an error
-- status; the second slot may follow the first for the same tag.
function slotLegal(t: TagOrNone; kind: Kind; before: Count; beforeEnds: boolean): boolean;
begin
  if t = TAGS then
    return true;
  end;
  if !part[t].used | !part[t].owed | beforeEnds then
    return false;
  end;
  if kind = 2 then
    return true;
  end;
  return part[t].sent + before + kind + 1 <= part[t].lines;
end;

function makeSlot(t: TagOrNone; kind: Kind; before: Count): Completion;
var c: Completion;
begin
  if t = TAGS then
    c.valid := false;
    undefine c.tag;
    undefine c.first;
    undefine c.count;
    undefine c.err;
    undefine c.ends;
    return c;
  end;
  c.valid := true;
  c.tag := t;
  if kind = 2 then
    undefine c.first;
    undefine c.count;
    c.err := true;
    c.ends := true;
  else
    c.first := part[t].sent + before;
    c.count := kind + 1;
    c.err := false;
    c.ends := part[t].sent + before + kind + 1 = part[t].lines;
  end;
  return c;
end;

procedure owe(t: Tag; kind: Kind);
begin
  if kind = 2 then
    part[t].owed := false;
    undefine part[t].sent;
    return;
  end;
  part[t].sent := part[t].sent + kind + 1;
  if part[t].sent = part[t].lines then
    part[t].owed := false;
    undefine part[t].sent;
  end;
end;

-- CLEARING
procedure clearCompletion(var c: Completion);
begin
  c.valid := false;
  undefine c.tag;
  undefine c.first;
  undefine c.count;
  undefine c.err;
  undefine c.ends;
end;

procedure clearLocated(var c: Located);
begin
  c.valid := false;
  undefine c.tag;
  undefine c.line;
  undefine c.count;
  undefine c.err;
end;

procedure clearWrite(var w: Write);
begin
  w.valid := false;
  undefine w.line;
  undefine w.tag;
end;

procedure clearContext(var c: Context);
begin
  undefine c.start;
  undefine c.lines;
  undefine c.cont;
  c.fresh := false;
end;

procedure clearPart(t: Tag);
begin
  part[t].used := false;
  undefine part[t].start;
  undefine part[t].lines;
  undefine part[t].cont;
  undefine part[t].seq;
  part[t].ended := false;
  part[t].err := false;
  part[t].owed := false;
  undefine part[t].sent;
end;

-- CANONICAL FORM
-- The block does not depend on where the head stands, as long as banks are
-- renamed with the rotation, so every state is stored with the head tag, the
-- next line to read and the head's request number at zero.
function rotTag(t: Tag; shift: Tag): Tag;
begin
  return (t + TAGS - shift) % TAGS;
end;

function rotLine(l: Line; shift: Line): Line;
begin
  return (l + LINES - shift) % LINES;
end;

procedure canon();
var byTag: Tag;
var byLine: Line;
var parts: array [Tag] of Part;
var contexts: array [Tag] of Context;
var lines: array [Line] of LineState;
var queues: array [Bank] of array [0..QDEPTH-1] of Write;
var counts: array [Bank] of 0..QDEPTH;
begin
  if !CANONICAL then
    return;
  end;

  byTag := head;
  byLine := readLine;

  for t: Tag do
    parts[t] := part[(t + byTag) % TAGS];
    contexts[t] := context[(t + byTag) % TAGS];
  end;
  part := parts;
  context := contexts;
  for t: Tag do
    if part[t].used then
      part[t].start := rotLine(part[t].start, byLine);
      part[t].seq := (part[t].seq + TAGS - expectSeq) % TAGS;
    end;
    if !isundefined(context[t].start) then
      context[t].start := rotLine(context[t].start, byLine);
    end;
  end;

  for l: Line do
    lines[l] := ring[(l + byLine) % LINES];
  end;
  ring := lines;
  for l: Line do
    if ring[l].owner != TAGS then
      ring[l].owner := rotTag(ring[l].owner, byTag);
    end;
    if ring[l].written then
      ring[l].data := rotTag(ring[l].data, byTag);
    end;
  end;

  for i: 0..INPUT-1 do
    for s: SlotIndex do
      if i < inputCount & input[i][s].valid then
        input[i][s].tag := rotTag(input[i][s].tag, byTag);
      end;
    end;
  end;
  for s: SlotIndex do
    if parsed[s].valid then
      parsed[s].tag := rotTag(parsed[s].tag, byTag);
    end;
    if located[s].valid then
      located[s].tag := rotTag(located[s].tag, byTag);
      if !located[s].err then
        located[s].line := rotLine(located[s].line, byLine);
      end;
    end;
  end;
  for i: 0..3 do
    if i < lineCount then
      lineWrites[i].tag := rotTag(lineWrites[i].tag, byTag);
      lineWrites[i].line := rotLine(lineWrites[i].line, byLine);
    end;
  end;
  for b: Bank do
    queues[b] := queue[(b + byLine) % BANKS];
    counts[b] := queueCount[(b + byLine) % BANKS];
  end;
  queue := queues;
  queueCount := counts;
  for b: Bank do
    for i: 0..QDEPTH-1 do
      if i < queueCount[b] then
        queue[b][i].tag := rotTag(queue[b][i].tag, byTag);
        queue[b][i].line := rotLine(queue[b][i].line, byLine);
      end;
    end;
  end;

  for i: 0..PREFETCH-1 do
    if i < prefetchCount then
      prefetched[i].start := rotLine(prefetched[i].start, byLine);
    end;
  end;
  writtenBase := rotLine(writtenBase, byLine);
  doneBase := rotTag(doneBase, byTag);
  tailLine := rotLine(tailLine, byLine);
  readLine := 0;
  head := 0;
  nextSeq := (nextSeq + TAGS - expectSeq) % TAGS;
  expectSeq := 0;
end;

-- ONE CYCLE
-- Every decision below reads the registers as they stand at the start of the
-- cycle, as the hardware does, and the new values are written at the end.
procedure cycle(request: 0..3; beat: Beat);
var nextDone: array [0..LOOKAHEAD-1] of Flag;
var nextWritten: array [0..1] of boolean;
var headDone: Flag;
var headLines: Length;
var readNow: boolean;
var readBank: Bank;
var retire: boolean;
var lastKnown: boolean;
var tlast: boolean;
var packetEnds: boolean;
var incoming: array [Bank] of Write;
var dispatched: 0..4;
var stop: boolean;
var w: Write;
var lineStageFree: boolean;
var locatedFree: boolean;
var parsedMoves: boolean;
var holdSecond: boolean;
var bankBusy: array [0..CBANKS-1] of boolean;
var writeTag: Tag;
var writeWins: boolean;
var prefetchTag: Tag;
var prefetchWants: boolean;
var prefetchWins: boolean;
var fetched: Context;
var n: 0..4;
var t: Tag;
var l: Line;
var first: Tag;
begin
  -- REGISTERED LOOKUPS, taken from the current state
  for k: 0..LOOKAHEAD-1 do
    nextDone[k].done := doneNow(tagAt(k));
    nextDone[k].err := part[tagAt(k)].used & part[tagAt(k)].err;
  end;
  for k: 0..1 do
    nextWritten[k] := ring[(readLine + k) % LINES].written;
  end;

  -- RELEASE ENGINE
  readNow := false;
  retire := false;
  headDone.done := false;
  headDone.err := false;
  if outstanding > 0 & prefetchCount > 0 then
    if (head + TAGS - doneBase) % TAGS < LOOKAHEAD then
      headDone := doneView[(head + TAGS - doneBase) % TAGS];
    end;
    headLines := prefetched[0].lines;

    -- tlast needs to know whether the next tag continues this packet
    lastKnown := !RULE_TLAST_WAITS
               | readDone + 1 < headLines | outstanding = 1 | prefetchCount >= 2;

    if readDone < headLines & lastKnown then
      if (headDone.done & headDone.err)
         | ((readLine + LINES - writtenBase) % LINES < 2
            & writtenView[(readLine + LINES - writtenBase) % LINES]) then
        readNow := true;
      end;
    end;

    if readNow then
      l := readLine;
      readBank := bankOf(l);
      if INTERNAL_CHECKS then
        assert ring[l].owner = head "release reads a line its head part does not hold";
        assert ring[l].written | (part[head].err & doneNow(head)) "line read before it was written";
      end;
      if !(headDone.done & headDone.err) then
        assert ring[l].written & ring[l].data = head "released data is not the request's";
      end;
      if readDone + 1 = headLines then
        tlast := !(prefetchCount >= 2 & prefetched[1].cont);
        assert tlast = !(outstanding >= 2 & part[tagAt(1)].cont) "tlast on the wrong beat";
      end;
      ring[l].written := false;
      undefine ring[l].data;
      ring[l].owner := TAGS;
      readLine := (readLine + 1) % LINES;
      readDone := readDone + 1;
    end;

    if readDone = headLines & headDone.done then
      retire := true;
    end;
  end;

  -- LINE STAGE, at most two writes a cycle, one a bank, in beat order
  for b: Bank do
    clearWrite(incoming[b]);
  end;
  dispatched := 0;
  stop := false;
  for i: 0..3 do
    if !stop & i < lineCount & dispatched < 2 then
      w := lineWrites[i];
      if incoming[bankOf(w.line)].valid | queueCount[bankOf(w.line)] = QDEPTH then
        stop := true;
      else
        incoming[bankOf(w.line)] := w;
        dispatched := dispatched + 1;
      end;
    end;
  end;

  -- BANKS, the release read wins its bank, an empty queue is bypassed
  for b: Bank do
    if !(readNow & readBank = b) then
      if queueCount[b] > 0 then
        w := queue[b][0];
        for i: 0..QDEPTH-1 do
          if i + 1 < QDEPTH then
            queue[b][i] := queue[b][i + 1];
          end;
        end;
        clearWrite(queue[b][QDEPTH-1]);
        queueCount[b] := queueCount[b] - 1;
      else
        w := incoming[b];
        clearWrite(incoming[b]);
      end;
      if w.valid then
        if INTERNAL_CHECKS then
          assert ring[w.line].owner = w.tag "write landed in a line its part does not hold";
          assert !ring[w.line].written "line written twice";
        end;
        ring[w.line].written := true;
        ring[w.line].data := w.tag;
      end;
    end;
    if incoming[b].valid then
      assert queueCount[b] < QDEPTH "write queue overflow";
      queue[b][queueCount[b]] := incoming[b];
      queueCount[b] := queueCount[b] + 1;
    end;
  end;

  n := 0;
  for i: 0..3 do
    if i + dispatched < lineCount then
      lineWrites[i] := lineWrites[i + dispatched];
      n := n + 1;
    end;
  end;
  for i: 0..3 do
    if i >= n then
      clearWrite(lineWrites[i]);
    end;
  end;
  lineCount := n;
  lineStageFree := lineCount = 0;

  -- CONTEXT STAGE, line indexes into the line stage
  locatedFree := !located[0].valid & !located[1].valid;
  if !locatedFree & lineStageFree then
    n := 0;
    for s: SlotIndex do
      if located[s].valid & !located[s].err then
        for i: 0..MAXLEN-1 do
          if i < located[s].count then
            lineWrites[n].valid := true;
            lineWrites[n].line := (located[s].line + i) % LINES;
            lineWrites[n].tag := located[s].tag;
            n := n + 1;
          end;
        end;
      end;
    end;
    lineCount := n;
    clearLocated(located[0]);
    clearLocated(located[1]);
    locatedFree := true;
  end;

  -- CONTEXT BANKS: lookups, then the allocator write, then the prefetch
  for c: 0..CBANKS-1 do
    bankBusy[c] := false;
  end;
  parsedMoves := (parsed[0].valid | parsed[1].valid) & locatedFree;
  holdSecond := false;
  if parsedMoves then
    if parsed[0].valid & parsed[1].valid & parsed[0].tag != parsed[1].tag
       & contextBank(parsed[0].tag) = contextBank(parsed[1].tag) then
      holdSecond := true;
    end;
    for s: SlotIndex do
      if parsed[s].valid & !(s = 1 & holdSecond) then
        t := parsed[s].tag;
        bankBusy[contextBank(t)] := true;
        if INTERNAL_CHECKS then
          assert context[t].fresh "lookup read a stale context";
        end;
        if parsed[s].ends then
          part[t].ended := true;
          part[t].err := parsed[s].err;
        end;
        located[s].valid := true;
        located[s].tag := t;
        located[s].err := parsed[s].err;
        if !parsed[s].err then
          located[s].line := (context[t].start + parsed[s].first) % LINES;
          located[s].count := parsed[s].count;
        end;
        clearCompletion(parsed[s]);
      end;
    end;
    -- the held slot goes first next cycle, behind the one that went now
    if holdSecond then
      parsed[0] := parsed[1];
      clearCompletion(parsed[1]);
    end;
  end;

  writeWins := false;
  prefetchWins := false;
  if contextWaiting > 0 then
    writeTag := tagAt(outstanding - contextWaiting);
  end;
  prefetchWants := prefetchCount < PREFETCH & prefetchCount < outstanding
                 & (!RULE_PREFETCH_LANDED | prefetchCount < outstanding - contextWaiting);
  if prefetchWants then
    prefetchTag := tagAt(prefetchCount);
  end;

  if RULE_WRITE_OVER_PREFETCH then
    if contextWaiting > 0 & !bankBusy[contextBank(writeTag)] then
      writeWins := true;
      bankBusy[contextBank(writeTag)] := true;
    end;
    if prefetchWants & !bankBusy[contextBank(prefetchTag)] then
      prefetchWins := true;
      bankBusy[contextBank(prefetchTag)] := true;
    end;
  else
    if prefetchWants & !bankBusy[contextBank(prefetchTag)] then
      prefetchWins := true;
      bankBusy[contextBank(prefetchTag)] := true;
    end;
    if contextWaiting > 0 & !bankBusy[contextBank(writeTag)] then
      writeWins := true;
      bankBusy[contextBank(writeTag)] := true;
    end;
  end;

  -- a read and a write of one address in one cycle return the old entry
  if prefetchWins then
    fetched := context[prefetchTag];
    if INTERNAL_CHECKS then
      assert fetched.fresh "prefetch read a stale context";
    end;
  end;
  if writeWins then
    context[writeTag].start := part[writeTag].start;
    context[writeTag].lines := part[writeTag].lines;
    context[writeTag].cont := part[writeTag].cont;
    context[writeTag].fresh := true;
    if RULE_HEADER_AFTER_CONTEXT then
      part[writeTag].owed := true;
      part[writeTag].sent := 0;
    end;
    contextWaiting := contextWaiting - 1;
  end;

  -- PARSER AND INPUT
  if !parsed[0].valid & !parsed[1].valid & inputCount > 0 then
    parsed := input[0];
    for i: 0..INPUT-2 do
      input[i] := input[i + 1];
    end;
    for s: SlotIndex do
      clearCompletion(input[INPUT-1][s]);
    end;
    inputCount := inputCount - 1;
  end;
  if beat[0].valid | beat[1].valid then
    assert ready "beat sent while cpl_tready was low";
    assert inputCount < INPUT "input skid overflow";
    input[inputCount] := beat;
    inputCount := inputCount + 1;
  end;

  -- RETIRE THE HEAD
  if retire then
    t := head;
    packetEnds := !(prefetchCount >= 2 & prefetched[1].cont);
    if packetEnds then
      assert part[t].seq = expectSeq "packet out of request order";
      expectSeq := (expectSeq + 1) % TAGS;
    end;
    if INTERNAL_CHECKS then
      assert !inFlight(t) "part released with a line write in flight";
    end;
    clearPart(t);
    if INTERNAL_CHECKS then
      clearContext(context[t]);
    else
      context[t].fresh := false;
    end;
    for i: 0..PREFETCH-2 do
      prefetched[i] := prefetched[i + 1];
    end;
    clearContext(prefetched[PREFETCH-1]);
    prefetchCount := prefetchCount - 1;
    head := (head + 1) % TAGS;
    outstanding := outstanding - 1;
    readDone := 0;
    if outstanding = 0 then
      quiet := false;
    end;
  end;
  if prefetchWins then
    prefetched[prefetchCount] := fetched;
    prefetchCount := prefetchCount + 1;
  end;

  -- ALLOCATOR, requests of one line, two lines, or one line split in two
  if request > 0 then
    first := tail();
    if request < 3 then
      part[first].used := true;
      part[first].start := tailLine;
      part[first].lines := request;
      part[first].cont := false;
      part[first].seq := nextSeq;
      if !RULE_HEADER_AFTER_CONTEXT then
        part[first].owed := true;
        part[first].sent := 0;
      end;
      for i: 0..MAXLEN-1 do
        if i < request then
          assert ring[(tailLine + i) % LINES].owner = TAGS "ring line owned by two parts";
          ring[(tailLine + i) % LINES].owner := first;
        end;
      end;
      outstanding := outstanding + 1;
      contextWaiting := 1;
      tailLine := (tailLine + request) % LINES;
    else
      for k: 0..1 do
        t := (first + k) % TAGS;
        part[t].used := true;
        part[t].start := (tailLine + k) % LINES;
        part[t].lines := 1;
        part[t].cont := k = 1;
        part[t].seq := nextSeq;
        if !RULE_HEADER_AFTER_CONTEXT then
          part[t].owed := true;
          part[t].sent := 0;
        end;
        assert ring[(tailLine + k) % LINES].owner = TAGS "ring line owned by two parts";
        ring[(tailLine + k) % LINES].owner := t;
      end;
      outstanding := outstanding + 2;
      contextWaiting := 2;
      tailLine := (tailLine + 2) % LINES;
    end;
    nextSeq := (nextSeq + 1) % TAGS;
  end;

  -- REGISTERS
  doneBase := (head + TAGS - (retire ? 1 : 0)) % TAGS;
  doneView := nextDone;
  writtenBase := (readLine + LINES - (readNow ? 1 : 0)) % LINES;
  writtenView := nextWritten;
  ready := inputCount <= 1;

  canon();
end;

-- RESET
procedure clearAll();
begin
  for i: 0..INPUT-1 do
    for s: SlotIndex do
      clearCompletion(input[i][s]);
    end;
  end;
  inputCount := 0;
  ready := true;
  for s: SlotIndex do
    clearCompletion(parsed[s]);
    clearLocated(located[s]);
  end;
  for i: 0..3 do
    clearWrite(lineWrites[i]);
  end;
  lineCount := 0;
  for b: Bank do
    for i: 0..QDEPTH-1 do
      clearWrite(queue[b][i]);
    end;
    queueCount[b] := 0;
  end;
  -- A trace that runs on to the ports needs some content in every entry.
  for t: Tag do
    clearContext(context[t]);
    if !INTERNAL_CHECKS then
      context[t].start := 0;
      context[t].lines := MAXLEN;
      context[t].cont := false;
    end;
    clearPart(t);
  end;
  for l: Line do
    ring[l].written := false;
    undefine ring[l].data;
    ring[l].owner := TAGS;
  end;
  tailLine := 0;
  contextWaiting := 0;
  head := 0;
  outstanding := 0;
  readLine := 0;
  readDone := 0;
  for i: 0..PREFETCH-1 do
    clearContext(prefetched[i]);
  end;
  prefetchCount := 0;
  writtenBase := 0;
  for k: 0..1 do
    writtenView[k] := false;
  end;
  doneBase := 0;
  for k: 0..LOOKAHEAD-1 do
    doneView[k].done := false;
    doneView[k].err := false;
  end;
  nextSeq := 0;
  expectSeq := 0;
  quiet := false;
end;

startstate "reset"
begin
  clearAll();
end;

-- CLOCK
-- One rule is one clock edge. The parameters are the inputs of that cycle: a
-- request, and a beat of up to two completions (tag TAGS leaves a slot empty).
ruleset request: 0..3; tag0: TagOrNone; kind0: Kind; tag1: TagOrNone; kind1: Kind do
  rule "cycle"
    (tag0 != TAGS | (tag1 = TAGS & kind0 = 0 & kind1 = 0))
    & (tag1 != TAGS | kind1 = 0)
    & (tag0 = TAGS | ready)
    & (request = 0 | (!quiet & requestReady()))
    & slotLegal(tag0, kind0, 0, false)
    & slotLegal(tag1, kind1,
                (tag0 != TAGS & tag0 = tag1 & kind0 < 2) ? kind0 + 1 : 0,
                tag0 != TAGS & tag0 = tag1
                & (kind0 = 2 | part[tag0].sent + kind0 + 1 = part[tag0].lines))
  ==>
  var beat: Beat;
  begin
    beat[0] := makeSlot(tag0, kind0, 0);
    beat[1] := makeSlot(tag1, kind1, (tag0 != TAGS & tag0 = tag1 & kind0 < 2) ? kind0 + 1 : 0);
    if tag0 != TAGS then
      owe(tag0, kind0);
    end;
    if tag1 != TAGS then
      owe(tag1, kind1);
    end;
    cycle(request, beat);
  end;
end;

-- A hang that a further request would clear is still a hang, so the DMA side
-- can stop at any point, after which the deadlock check sees it.
rule "requests stop"
  !quiet & outstanding > 0
==>
begin
  quiet := true;
end;

-- PROPERTIES
invariant "written bit left on a free line"
  !INTERNAL_CHECKS | forall l: Line do
    ring[l].written -> ring[l].owner != TAGS
  endforall;

invariant "ring line held by a released part"
  forall l: Line do
    ring[l].owner != TAGS -> part[ring[l].owner].used
  endforall;
