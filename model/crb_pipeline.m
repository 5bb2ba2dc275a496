-- SIZES
-- Two data banks and two context banks are the fewest at which both kinds of
-- bank conflict occur. Four tags and four lines let the ring and the tag
-- window wrap while the previous occupant of an index or a line is still
-- being released. Six lines, which hold three parts of two lines, take about
-- ten times as long and are run on their own.
const
  TAGS: 4;                    -- tag window
  CBANKS: 2;                  -- tag-context banks, tag bit 0
  LINES: 4;                   -- ring lines
  BANKS: 2;                   -- data banks, line bit 0
  MAXLEN: 2;                  -- longest part in lines
  QDEPTH: 2;                  -- write queue of a data bank
  SKID: 2;                    -- input skid in beats
  PREFETCH: 2;                -- context queue of the release engine
  WAITS: 2;                   -- errors waiting for earlier writes

-- RULES UNDER TEST
-- Each can be turned off to reproduce the counterexample that it closes.
const
  RULE_PREFETCH_LANDED: true;     -- the prefetch reads only contexts that have landed
  RULE_WRITE_OVER_PREFETCH: true; -- the allocator write ranks above the prefetch
  RULE_ERROR_WAIT: true;          -- an error waits for the earlier writes of its part
  RULE_HEADER_AFTER_CONTEXT: true; -- a header leaves once its context has landed
  RULE_SPLIT_BIT: true;           -- tlast comes from the head's own split bit

-- CHECKING
const
  INTERNAL_CHECKS: true;      -- off to let a trace run on to what the ports show
  CANONICAL: true;            -- rotate tags and lines so that the head is at 0

-- LEFT OUT
-- The controller here sends only completions that pass the tag check, so the
-- done bit, which serves that check alone, is not modelled; the message model
-- covers drops, windows and the error flag. rel_tready stays 1, so the read
-- mux, line queue and output register are a fixed delay and are left out. A
-- completion is taken in the beat that finishes its lines, and its lookup is
-- issued as it leaves stage A rather than from the skid head.

type
  Tag: 0..TAGS-1;
  TagOrNone: 0..TAGS;
  Line: 0..LINES-1;
  Bank: 0..BANKS-1;
  Length: 1..MAXLEN;
  Count: 0..MAXLEN;
  Offset: 0..MAXLEN-1;
  SlotIndex: 0..1;
  WaitIndex: 0..WAITS-1;
  Seq: 0..TAGS-1;
  Kind: 0..2;                 -- completion of one line, of two, or error status

  -- A completion after the parser: its tag and the lines it finishes.
  Completion: record
    valid: boolean;
    tag: Tag;
    first: Offset;            -- first line within its part
    count: Length;
    err: boolean;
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
    cont: boolean;            -- second part of a split request
    split: boolean;           -- first part of a split request
    fresh: boolean;           -- ghost, written for the part that holds the index now
  end;

  Part: record
    used: boolean;
    start: Line;
    lines: Length;
    cont: boolean;
    split: boolean;
    seq: Seq;                 -- ghost, request number after the head's
    err: boolean;             -- error bit
    owed: boolean;            -- the header has left and data is owed
    sent: Count;
  end;

  -- An error holds, per bank, the writes queued ahead of it.
  Wait: record
    valid: boolean;
    tag: Tag;
    ahead: array [Bank] of 0..QDEPTH;
  end;

  LineState: record
    written: boolean;
    data: TagOrNone;          -- ghost, the part whose data is in the macro
    owner: TagOrNone;         -- ghost, the part that holds the line
  end;

var
  -- completion path
  skid: array [0..SKID-1] of Beat;
  skidCount: 0..SKID;
  ready: boolean;             -- cpl_tready flop
  stageA: Beat;
  stageB: array [SlotIndex] of Located;
  lineWrites: array [0..3] of Write;   -- stage C, in beat order
  lineCount: 0..4;
  errors: array [SlotIndex] of TagOrNone;   -- stage C error events
  queue: array [Bank] of array [0..QDEPTH-1] of Write;
  queueCount: array [Bank] of 0..QDEPTH;
  landed: array [Bank] of Write;       -- bank write whose written bit is set next
  waiting: array [WaitIndex] of Wait;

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
  errorBase: Tag;             -- registered index of the error-bit lookup
  errorView: array [0..1] of boolean;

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
-- True while a line write of the tag is between the parser and its written bit.
function inFlight(t: Tag): boolean;
begin
  for s: SlotIndex do
    if stageB[s].valid & stageB[s].tag = t & !stageB[s].err then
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
    if landed[b].valid & landed[b].tag = t then
      return true;
    end;
  end;
  return false;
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
-- A slot of the second kind finishes two lines, one of the third kind is an
-- error status. The second slot may follow the first for the same tag.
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
    return c;
  end;
  c.valid := true;
  c.tag := t;
  if kind = 2 then
    undefine c.first;
    undefine c.count;
    c.err := true;
  else
    c.first := part[t].sent + before;
    c.count := kind + 1;
    c.err := false;
  end;
  return c;
end;

procedure owe(t: Tag; kind: Kind);
begin
  if kind != 2 then
    part[t].sent := part[t].sent + kind + 1;
  end;
  if kind = 2 | part[t].sent = part[t].lines then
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

procedure clearWait(var w: Wait);
begin
  w.valid := false;
  undefine w.tag;
  undefine w.ahead;
end;

procedure clearContext(var c: Context);
begin
  undefine c.start;
  undefine c.lines;
  undefine c.cont;
  undefine c.split;
  c.fresh := false;
end;

procedure clearPart(t: Tag);
begin
  part[t].used := false;
  undefine part[t].start;
  undefine part[t].lines;
  undefine part[t].cont;
  undefine part[t].split;
  undefine part[t].seq;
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

procedure rotWrite(var w: Write; byTag: Tag; byLine: Line);
begin
  if w.valid then
    w.tag := rotTag(w.tag, byTag);
    w.line := rotLine(w.line, byLine);
  end;
end;

procedure canon();
var byTag: Tag;
var byLine: Line;
var parts: array [Tag] of Part;
var contexts: array [Tag] of Context;
var lines: array [Line] of LineState;
var queues: array [Bank] of array [0..QDEPTH-1] of Write;
var counts: array [Bank] of 0..QDEPTH;
var landings: array [Bank] of Write;
var ahead: array [Bank] of 0..QDEPTH;
begin
  if !CANONICAL then
    return;
  end;

  byTag := head;
  byLine := readLine;

  -- tags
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
  for i: 0..SKID-1 do
    for s: SlotIndex do
      if i < skidCount & skid[i][s].valid then
        skid[i][s].tag := rotTag(skid[i][s].tag, byTag);
      end;
    end;
  end;
  for s: SlotIndex do
    if stageA[s].valid then
      stageA[s].tag := rotTag(stageA[s].tag, byTag);
    end;
    if stageB[s].valid then
      stageB[s].tag := rotTag(stageB[s].tag, byTag);
      if !stageB[s].err then
        stageB[s].line := rotLine(stageB[s].line, byLine);
      end;
    end;
    if errors[s] != TAGS then
      errors[s] := rotTag(errors[s], byTag);
    end;
  end;
  errorBase := rotTag(errorBase, byTag);
  nextSeq := (nextSeq + TAGS - expectSeq) % TAGS;
  expectSeq := 0;
  head := 0;

  -- lines, and the banks with them
  for l: Line do
    lines[l] := ring[(l + byLine) % LINES];
  end;
  ring := lines;
  for l: Line do
    if ring[l].owner != TAGS then
      ring[l].owner := rotTag(ring[l].owner, byTag);
    end;
    if !isundefined(ring[l].data) then
      ring[l].data := rotTag(ring[l].data, byTag);
    end;
  end;
  for i: 0..3 do
    if i < lineCount then
      rotWrite(lineWrites[i], byTag, byLine);
    end;
  end;
  for b: Bank do
    queues[b] := queue[(b + byLine) % BANKS];
    counts[b] := queueCount[(b + byLine) % BANKS];
    landings[b] := landed[(b + byLine) % BANKS];
  end;
  queue := queues;
  queueCount := counts;
  landed := landings;
  for b: Bank do
    for i: 0..QDEPTH-1 do
      if i < queueCount[b] then
        rotWrite(queue[b][i], byTag, byLine);
      end;
    end;
    rotWrite(landed[b], byTag, byLine);
  end;
  for k: WaitIndex do
    if waiting[k].valid then
      waiting[k].tag := rotTag(waiting[k].tag, byTag);
      for b: Bank do
        ahead[b] := waiting[k].ahead[(b + byLine) % BANKS];
      end;
      waiting[k].ahead := ahead;
    end;
  end;
  for i: 0..PREFETCH-1 do
    if i < prefetchCount then
      prefetched[i].start := rotLine(prefetched[i].start, byLine);
    end;
  end;
  writtenBase := rotLine(writtenBase, byLine);
  tailLine := rotLine(tailLine, byLine);
  readLine := 0;
end;

-- ONE CYCLE
-- Every decision below reads the registers as they stand at the start of the
-- cycle, as the hardware does, and the new values are written at the end.
procedure cycle(request: 0..3; beat: Beat);
var nextWritten: array [0..1] of boolean;
var nextError: array [0..1] of boolean;
var headError: boolean;
var readNow: boolean;
var readBank: Bank;
var readAt: Line;
var retire: boolean;
var tlast: boolean;
var incoming: array [Bank] of Write;
var wrote: array [Bank] of boolean;
var landing: array [Bank] of Write;
var dispatched: 0..4;
var stop: boolean;
var w: Write;
var stageBFree: boolean;
var stageAMoves: boolean;
var holdSecond: boolean;
var bankBusy: array [0..CBANKS-1] of boolean;
var writeTag: Tag;
var writeWins: boolean;
var prefetchTag: Tag;
var prefetchWants: boolean;
var prefetchWins: boolean;
var fetched: Context;
var arrived: boolean;
var n: 0..4;
var t: Tag;
var first: Tag;
begin
  -- REGISTERED LOOKUPS, for both outcomes of this cycle's decision
  for k: 0..1 do
    nextWritten[k] := ring[(readLine + k) % LINES].written;
    nextError[k] := part[tagAt(k)].used & part[tagAt(k)].err;
  end;

  -- RELEASE DECISION
  readNow := false;
  retire := false;
  headError := false;
  if outstanding > 0 & prefetchCount > 0 then
    if (head + TAGS - errorBase) % TAGS < 2 then
      headError := errorView[(head + TAGS - errorBase) % TAGS];
    end;
    if headError
       | ((readLine + LINES - writtenBase) % LINES < 2
          & writtenView[(readLine + LINES - writtenBase) % LINES]) then
      readNow := true;
    end;
  end;

  if readNow then
    readAt := readLine;
    readBank := bankOf(readAt);
    if INTERNAL_CHECKS then
      assert ring[readAt].owner = head "release reads a line its head part does not hold";
      assert ring[readAt].written | (part[head].err & !inFlight(head)) "line read before it was written";
    end;
    if !headError then
      assert ring[readAt].written & ring[readAt].data = head "released data is not the request's";
    end;

    if readDone + 1 = prefetched[0].lines then
      if RULE_SPLIT_BIT then
        tlast := !prefetched[0].split;
      else
        tlast := !(prefetchCount >= 2 & prefetched[1].cont);
      end;
      assert tlast = !part[head].split "tlast on the wrong beat";
      retire := true;
    end;

    ring[readAt].written := false;
    ring[readAt].owner := TAGS;
    readLine := (readLine + 1) % LINES;
    readDone := readDone + 1;
  end;

  -- STAGE C, at most two lines a cycle and one a bank, in beat order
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

  -- BANKS, the release read wins its bank and an empty queue is bypassed
  for b: Bank do
    wrote[b] := false;
    clearWrite(landing[b]);
    if !(readNow & readBank = b) then
      if queueCount[b] > 0 then
        landing[b] := queue[b][0];
        for i: 0..QDEPTH-1 do
          if i + 1 < QDEPTH then
            queue[b][i] := queue[b][i + 1];
          end;
        end;
        clearWrite(queue[b][QDEPTH-1]);
        queueCount[b] := queueCount[b] - 1;
        wrote[b] := true;
      else
        landing[b] := incoming[b];
        clearWrite(incoming[b]);
      end;
      if landing[b].valid then
        if INTERNAL_CHECKS then
          assert ring[landing[b].line].owner = landing[b].tag "write landed in a line its part does not hold";
          assert !ring[landing[b].line].written "line written twice";
        end;
        ring[landing[b].line].data := landing[b].tag;
      end;
    end;
    if incoming[b].valid then
      assert queueCount[b] < QDEPTH "write queue overflow";
      queue[b][queueCount[b]] := incoming[b];
      queueCount[b] := queueCount[b] + 1;
    end;
  end;

  -- writes queued ahead of a waiting error
  for k: WaitIndex do
    if waiting[k].valid then
      for b: Bank do
        if wrote[b] then
          waiting[k].ahead[b] := waiting[k].ahead[b] - 1;
        end;
      end;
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

  -- once the lines of its beat are taken, one error a cycle starts to wait
  if lineCount = 0 & errors[0] != TAGS & exists k: WaitIndex do !waiting[k].valid endexists then
    arrived := false;
    for k: WaitIndex do
      if !arrived & !waiting[k].valid then
        waiting[k].valid := true;
        waiting[k].tag := errors[0];
        for b: Bank do
          waiting[k].ahead[b] := queueCount[b];
        end;
        arrived := true;
      end;
    end;
    errors[0] := errors[1];
    errors[1] := TAGS;
  end;

  for k: WaitIndex do
    if waiting[k].valid & forall b: Bank do waiting[k].ahead[b] = 0 endforall then
      part[waiting[k].tag].err := true;
      clearWait(waiting[k]);
    end;
  end;

  -- STAGE B into stage C
  stageBFree := !stageB[0].valid & !stageB[1].valid;
  if !stageBFree & lineCount = 0 & errors[0] = TAGS then
    n := 0;
    for s: SlotIndex do
      if stageB[s].valid then
        if stageB[s].err then
          if RULE_ERROR_WAIT then
            if errors[0] = TAGS then
              errors[0] := stageB[s].tag;
            else
              errors[1] := stageB[s].tag;
            end;
          else
            part[stageB[s].tag].err := true;
          end;
        else
          for i: 0..MAXLEN-1 do
            if i < stageB[s].count then
              lineWrites[n].valid := true;
              lineWrites[n].line := (stageB[s].line + i) % LINES;
              lineWrites[n].tag := stageB[s].tag;
              n := n + 1;
            end;
          end;
        end;
      end;
    end;
    lineCount := n;
    clearLocated(stageB[0]);
    clearLocated(stageB[1]);
    stageBFree := true;
  end;

  -- CONTEXT BANKS: lookups, then the allocator write, then the prefetch
  for c: 0..CBANKS-1 do
    bankBusy[c] := false;
  end;
  stageAMoves := (stageA[0].valid | stageA[1].valid) & stageBFree;
  holdSecond := false;
  if stageAMoves then
    if stageA[0].valid & stageA[1].valid & stageA[0].tag != stageA[1].tag
       & contextBank(stageA[0].tag) = contextBank(stageA[1].tag) then
      holdSecond := true;
    end;
    for s: SlotIndex do
      if stageA[s].valid & !(s = 1 & holdSecond) then
        t := stageA[s].tag;
        bankBusy[contextBank(t)] := true;
        if INTERNAL_CHECKS then
          assert context[t].fresh "lookup read a stale context";
        end;
        stageB[s].valid := true;
        stageB[s].tag := t;
        stageB[s].err := stageA[s].err;
        if !stageA[s].err then
          stageB[s].line := (context[t].start + stageA[s].first) % LINES;
          stageB[s].count := stageA[s].count;
        end;
        clearCompletion(stageA[s]);
      end;
    end;
    -- the held slot is looked up next cycle, behind the one that went now
    if holdSecond then
      stageA[0] := stageA[1];
      clearCompletion(stageA[1]);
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
    context[writeTag].split := part[writeTag].split;
    context[writeTag].fresh := true;
    if RULE_HEADER_AFTER_CONTEXT then
      part[writeTag].owed := true;
      part[writeTag].sent := 0;
    end;
    contextWaiting := contextWaiting - 1;
  end;

  -- SKID INTO STAGE A
  if !stageA[0].valid & !stageA[1].valid & skidCount > 0 then
    stageA := skid[0];
    for i: 0..SKID-1 do
      if i + 1 < SKID then
        skid[i] := skid[i + 1];
      end;
    end;
    for s: SlotIndex do
      clearCompletion(skid[SKID-1][s]);
    end;
    skidCount := skidCount - 1;
  end;
  if beat[0].valid | beat[1].valid then
    assert ready "beat sent while cpl_tready was low";
    assert skidCount < SKID "input skid overflow";
    skid[skidCount] := beat;
    skidCount := skidCount + 1;
  end;

  -- HEAD MOVES at the last line of its part
  if retire then
    t := head;
    if !part[t].split then
      assert part[t].seq = expectSeq "packet out of request order";
      expectSeq := (expectSeq + 1) % TAGS;
    end;
    if INTERNAL_CHECKS then
      assert !inFlight(t) "part released with a line write in flight";
      assert !exists k: WaitIndex do waiting[k].valid & waiting[k].tag = t endexists
        "part released with its error still waiting";
    end;
    clearPart(t);
    if INTERNAL_CHECKS then
      clearContext(context[t]);
    else
      context[t].fresh := false;
    end;
    for i: 0..PREFETCH-1 do
      if i + 1 < PREFETCH then
        prefetched[i] := prefetched[i + 1];
      end;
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
    for k: 0..1 do
      if k = 0 | request = 3 then
        t := (first + k) % TAGS;
        part[t].used := true;
        part[t].start := (tailLine + k) % LINES;
        part[t].lines := (request = 2) ? 2 : 1;
        part[t].cont := request = 3 & k = 1;
        part[t].split := request = 3 & k = 0;
        part[t].seq := nextSeq;
        if !RULE_HEADER_AFTER_CONTEXT then
          part[t].owed := true;
          part[t].sent := 0;
        end;
        outstanding := outstanding + 1;
        contextWaiting := contextWaiting + 1;
      end;
    end;
    for i: 0..MAXLEN-1 do
      if i < ((request = 1) ? 1 : 2) then
        assert ring[(tailLine + i) % LINES].owner = TAGS "ring line owned by two parts";
        ring[(tailLine + i) % LINES].owner := (request = 3) ? (first + i) % TAGS : first;
      end;
    end;
    tailLine := (tailLine + ((request = 1) ? 1 : 2)) % LINES;
    nextSeq := (nextSeq + 1) % TAGS;
  end;

  -- REGISTERS
  -- The written bit follows the bank write by one edge. Where it meets the
  -- read of its own line, the set is kept, which is the worse of the two.
  for b: Bank do
    if landed[b].valid then
      ring[landed[b].line].written := true;
    end;
  end;
  if readNow & !ring[readAt].written then
    undefine ring[readAt].data;
  end;
  landed := landing;
  errorBase := (head + TAGS - (retire ? 1 : 0)) % TAGS;
  errorView := nextError;
  writtenBase := (readLine + LINES - (readNow ? 1 : 0)) % LINES;
  writtenView := nextWritten;
  ready := skidCount <= 1;

  canon();
end;

-- RESET
procedure clearAll();
begin
  for i: 0..SKID-1 do
    for s: SlotIndex do
      clearCompletion(skid[i][s]);
    end;
  end;
  skidCount := 0;
  ready := true;
  for s: SlotIndex do
    clearCompletion(stageA[s]);
    clearLocated(stageB[s]);
    errors[s] := TAGS;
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
    clearWrite(landed[b]);
  end;
  for k: WaitIndex do
    clearWait(waiting[k]);
  end;

  -- A trace that runs on to the ports needs some content in every entry.
  for t: Tag do
    clearContext(context[t]);
    if !INTERNAL_CHECKS then
      context[t].start := 0;
      context[t].lines := MAXLEN;
      context[t].cont := false;
      context[t].split := false;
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
  errorBase := 0;
  for k: 0..1 do
    writtenView[k] := false;
    errorView[k] := false;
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

invariant "error waits on more writes than are queued"
  forall k: WaitIndex do
    waiting[k].valid -> forall b: Bank do waiting[k].ahead[b] <= queueCount[b] endforall
  endforall;
