-- SIZES
-- Four tags let a split request and a single one be outstanding together,
-- since a request needs two free tags. The ring wraps while the previous pass
-- is still being read, a completion can finish a whole request, and two
-- windows reach both a move after a timeout and the exhausted state.
const
  TAGS: 4;                    -- tag window, indexes 0 to TAGS-1
  LINES: 4;                   -- ring lines
  MAXLEN: 3;                  -- longest request in lines
  WINDOWS: 2;                 -- tag windows
  FLIGHT: 3;                  -- line writes accepted and not yet landed

-- RULES UNDER TEST
-- Each can be turned off to reproduce the counterexample that it closes.
const
  RULE_ERROR_WAIT: true;      -- an error end waits for the earlier writes of its tag
  RULE_STICKY_ERROR: true;    -- the error flag holds to tlast across a split
  RULE_TIMEOUT_MOVE: true;    -- a timeout drains and leaves the window
  RULE_ENDED_DROP: true;      -- an ended part takes no more completions
  RULE_SETTINGS_IDLE: true;   -- a new window base waits until nothing is outstanding

-- CHECKING
-- Counterexample runs turn both off: the first so that a trace runs on to
-- what the ports show, the second so that its indexes stay those of the block.
const
  INTERNAL_CHECKS: true;
  CANONICAL: true;            -- rotate tags and lines so that the head is at 0

-- LEFT OUT
-- Beats, banks and cycles are left to the pipeline model: accepted line writes
-- land in any order, and a part takes its tag, lines and header in one step,
-- so no part waits unsent across a timeout. The split point of a request is any line boundary, which
-- covers both the 4 KB and the 128-doubleword split. A late answer after a
-- timeout is one completion of one line, one at a time. The settings crossing
-- is reduced to the rule that applies the held base, and a core reset is taken
-- only when no window is left. The fabric reset is not modelled.

type
  Tag: 0..TAGS-1;
  TagOrNone: 0..TAGS;         -- TAGS means no tag
  Writer: 0..TAGS;            -- ghost data of a line, TAGS means stale
  Line: 0..LINES-1;
  Length: 1..MAXLEN;
  Count: 0..MAXLEN;
  Remaining: 1..MAXLEN + 1;   -- byte count in lines, one past the longest
  Window: 0..WINDOWS-1;
  Slot: 0..FLIGHT-1;
  Seq: 0..TAGS-1;
  Status: enum { Successful, Failed, TimedOut };
  PartState: enum { Free, Open, Ended, Done };

  Part: record
    state: PartState;
    err: boolean;
    start: Line;
    lines: Length;
    cont: boolean;            -- second part of a split request
    read: Count;              -- lines released so far
    seq: Seq;                 -- ghost, request number after the head's
    owed: boolean;            -- the controller still owes data
    sent: Count;              -- lines the controller has sent
    window: Window;           -- window the header went out in
  end;

  LineState: record
    written: boolean;
    data: Writer;             -- ghost, the part that wrote it
    owner: TagOrNone;         -- ghost, the part that holds it
  end;

  Write: record
    valid: boolean;
    line: Line;
    tag: Tag;
    data: Writer;
  end;

  Late: record
    valid: boolean;
    window: Window;
    index: Tag;
    remaining: Length;
    data: Writer;
  end;

var
  part: array [Tag] of Part;
  ring: array [Line] of LineState;
  flight: array [Slot] of Write;
  late: Late;

  window: Window;             -- active window
  left: array [Window] of boolean;
  draining: boolean;          -- a timeout was seen
  exhausted: boolean;
  held: boolean;              -- a window base waits to be applied
  heldBase: Window;
  baseWritten: boolean;       -- ghost, bounds base writes when they apply at once

  head: Tag;
  tail: Tag;
  outstanding: 0..TAGS;
  tailLine: Line;

  packetErr: boolean;         -- error flag sent in this packet so far
  packetFailed: boolean;      -- ghost, a part of this packet ended in error
  nextSeq: Seq;               -- ghost
  expectSeq: Seq;             -- ghost
  quiet: boolean;             -- ghost, the DMA side sends no more requests

-- COUNTS
function pending(t: Tag): 0..FLIGHT;
var n: 0..FLIGHT;
begin
  n := 0;
  for s: Slot do
    if flight[s].valid & flight[s].tag = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function freeSlots(): 0..FLIGHT;
var n: 0..FLIGHT;
begin
  n := 0;
  for s: Slot do
    if !flight[s].valid then
      n := n + 1;
    end;
  end;
  return n;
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
  return !exhausted & !draining & !held
       & TAGS - outstanding >= 2 & freeLines() >= MAXLEN;
end;

-- WINDOWS
function nextFree(from: Window): Window;
var w: Window;
begin
  for i: Window do
    w := (from + i) % WINDOWS;
    if !left[w] then
      return w;
    end;
  end;
  return from;
end;

-- Both the move after a timeout and a new window base wait for this point.
procedure applyIdle();
begin
  if outstanding != 0 then
    return;
  end;

  if draining then
    left[window] := true;
    draining := false;
    if exists w: Window do !left[w] endexists then
      window := nextFree((window + 1) % WINDOWS);
    else
      exhausted := true;
    end;
  end;

  if held & !exhausted then
    window := nextFree(heldBase);
    held := false;
    undefine heldBase;
  end;
end;

-- CANONICAL FORM
-- Nothing in the block depends on where the head stands, so every state is
-- stored rotated to put the head tag, its next line and its request number at
-- zero. This cuts the state count by about the product of the three sizes.
function tagAfter(t: TagOrNone; shift: Tag): TagOrNone;
begin
  if t = TAGS then
    return TAGS;
  end;
  return (t + TAGS - shift) % TAGS;
end;

procedure canon();
var shift: Tag;
var anchor: Line;
var parts: array [Tag] of Part;
var lines: array [Line] of LineState;
begin
  if !CANONICAL then
    return;
  end;

  shift := head;
  for t: Tag do
    parts[t] := part[(t + shift) % TAGS];
  end;
  part := parts;
  for l: Line do
    ring[l].owner := tagAfter(ring[l].owner, shift);
    if ring[l].written then
      ring[l].data := tagAfter(ring[l].data, shift);
    end;
  end;
  for s: Slot do
    if flight[s].valid then
      flight[s].tag := tagAfter(flight[s].tag, shift);
      flight[s].data := tagAfter(flight[s].data, shift);
    end;
  end;
  if late.valid then
    late.index := tagAfter(late.index, shift);
    late.data := tagAfter(late.data, shift);
  end;
  head := 0;
  tail := outstanding % TAGS;

  if outstanding > 0 then
    anchor := (part[0].start + part[0].read) % LINES;
  else
    anchor := tailLine;
  end;
  for l: Line do
    lines[l] := ring[(l + anchor) % LINES];
  end;
  ring := lines;
  for t: Tag do
    if part[t].state != Free then
      part[t].start := (part[t].start + LINES - anchor) % LINES;
      part[t].seq := (part[t].seq + TAGS - expectSeq) % TAGS;
    end;
  end;
  for s: Slot do
    if flight[s].valid then
      flight[s].line := (flight[s].line + LINES - anchor) % LINES;
    end;
  end;
  tailLine := (tailLine + LINES - anchor) % LINES;
  nextSeq := (nextSeq + TAGS - expectSeq) % TAGS;
  expectSeq := 0;
end;

-- PARTS
procedure clearPart(t: Tag);
begin
  part[t].state := Free;
  part[t].err := false;
  undefine part[t].start;
  undefine part[t].lines;
  undefine part[t].cont;
  undefine part[t].read;
  undefine part[t].seq;
  part[t].owed := false;
  undefine part[t].sent;
  undefine part[t].window;
end;

procedure allocate(t: Tag; first: Line; lines: Length; cont: boolean; seq: Seq);
var l: Line;
begin
  assert part[t].state = Free "index reused before release";
  part[t].state := Open;
  part[t].err := false;
  part[t].start := first;
  part[t].lines := lines;
  part[t].cont := cont;
  part[t].read := 0;
  part[t].seq := seq;
  part[t].owed := true;
  part[t].sent := 0;
  part[t].window := window;

  for i: 0..MAXLEN-1 do
    if i < lines then
      l := (first + i) % LINES;
      assert ring[l].owner = TAGS "ring line owned by two requests";
      ring[l].owner := t;
    end;
  end;
end;

-- The end of a part takes effect only once its tag has no line write in flight.
procedure tryEnd(t: Tag);
begin
  if part[t].state = Ended & pending(t) = 0 then
    part[t].state := Done;
  end;
end;

-- Taking the controller's side of the part: what it owes after this completion.
procedure owe(t: Tag; count: Count);
begin
  part[t].sent := part[t].sent + count;
  if count = 0 | part[t].sent = part[t].lines then
    part[t].owed := false;
    undefine part[t].sent;
    undefine part[t].window;
  end;
end;

-- COMPLETION INPUT
-- A completion that the block drops changes nothing, so every drop is a
-- self-loop of the state graph.
procedure receive(w: Window; t: Tag; remaining: Remaining; count: Count;
                  status: Status; data: Writer);
var accepting: boolean;
var first: Count;
var l: Line;
var placed: boolean;
begin
  accepting := part[t].state = Open
             | (!RULE_ENDED_DROP & (part[t].state = Ended | part[t].state = Done));
  if w != window | !accepting then
    return;
  end;
  if remaining > part[t].lines then
    return;
  end;

  if status != Successful then
    part[t].state := Ended;
    part[t].err := true;
    if status = TimedOut & RULE_TIMEOUT_MOVE then
      draining := true;
    end;
    if !RULE_ERROR_WAIT then
      part[t].state := Done;
    end;
    tryEnd(t);
    return;
  end;

  if INTERNAL_CHECKS then
    assert data = t "completion of another request accepted";
  end;
  first := part[t].lines - remaining;
  for i: 0..MAXLEN-1 do
    if i < count then
      l := (part[t].start + first + i) % LINES;
      placed := false;
      for s: Slot do
        if !placed & !flight[s].valid then
          flight[s].valid := true;
          flight[s].line := l;
          flight[s].tag := t;
          flight[s].data := data;
          placed := true;
        end;
      end;
      assert placed "line write with no room";
    end;
  end;
  if remaining = count & part[t].state = Open then
    part[t].state := Ended;
  end;
  tryEnd(t);
end;

-- RELEASE
-- A part leaves when its last line is read and its end has taken effect.
-- Whatever still names its index from then on is stale.
procedure releasePart();
var t: Tag;
begin
  t := head;

  packetFailed := packetFailed | part[t].err;
  if outstanding = 1 | !part[(t + 1) % TAGS].cont then
    assert part[t].seq = expectSeq "packet out of request order";
    expectSeq := (expectSeq + 1) % TAGS;
    packetErr := false;
    packetFailed := false;
  end;

  for s: Slot do
    if flight[s].valid & flight[s].tag = t then
      if INTERNAL_CHECKS then
        error "line write still in flight at release";
      end;
      flight[s].data := TAGS;
    end;
  end;
  if late.valid & late.data = t then
    late.data := TAGS;
  end;
  for l: Line do
    if ring[l].written & ring[l].data = t then
      ring[l].data := TAGS;
    end;
  end;

  clearPart(t);
  head := (head + 1) % TAGS;
  outstanding := outstanding - 1;
  if outstanding = 0 then
    quiet := false;
  end;
  applyIdle();
end;

-- RESET
procedure clearAll();
begin
  for t: Tag do
    clearPart(t);
  end;
  for l: Line do
    ring[l].written := false;
    undefine ring[l].data;
    ring[l].owner := TAGS;
  end;
  for s: Slot do
    flight[s].valid := false;
    undefine flight[s].line;
    undefine flight[s].tag;
    undefine flight[s].data;
  end;
  late.valid := false;
  undefine late.window;
  undefine late.index;
  undefine late.remaining;
  undefine late.data;

  window := 0;
  for w: Window do
    left[w] := false;
  end;
  draining := false;
  exhausted := false;
  held := false;
  undefine heldBase;
  baseWritten := false;

  head := 0;
  tail := 0;
  outstanding := 0;
  tailLine := 0;
  packetErr := false;
  packetFailed := false;
  nextSeq := 0;
  expectSeq := 0;
  quiet := false;
end;

startstate "reset"
begin
  clearAll();
end;

-- Only an exhausted core is reset, so that a reset never hides a hang.
rule "core reset"
  exhausted
==>
begin
  assert outstanding = 0 "exhausted with requests outstanding";
  clearAll();
end;

-- DMA SIDE
-- A request of length lines is split after split lines, or not at all for 0.
ruleset length: Length; split: Count do
  rule "request"
    !quiet & requestReady() & split < length
  ==>
  begin
    if split = 0 then
      allocate(tail, tailLine, length, false, nextSeq);
      tail := (tail + 1) % TAGS;
      outstanding := outstanding + 1;
    else
      allocate(tail, tailLine, split, false, nextSeq);
      allocate((tail + 1) % TAGS, (tailLine + split) % LINES, length - split,
               true, nextSeq);
      tail := (tail + 2) % TAGS;
      outstanding := outstanding + 2;
    end;
    tailLine := (tailLine + length) % LINES;
    nextSeq := (nextSeq + 1) % TAGS;
    canon();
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

-- CONTROLLER
-- Completions of one part come in address order, each covering count lines.
ruleset t: Tag; count: Length do
  rule "completion"
    part[t].owed & part[t].sent + count <= part[t].lines & freeSlots() >= count
  ==>
  var remaining: Length;
  var w: Window;
  begin
    remaining := part[t].lines - part[t].sent;
    w := part[t].window;
    owe(t, count);
    receive(w, t, remaining, count, Successful, t);
    canon();
  end;
end;

ruleset t: Tag do
  rule "error completion"
    part[t].owed
  ==>
  var remaining: Length;
  var w: Window;
  begin
    remaining := part[t].lines - part[t].sent;
    w := part[t].window;
    owe(t, 0);
    receive(w, t, remaining, 0, Failed, t);
    canon();
  end;

  rule "completion over its part's length"
    part[t].owed & freeSlots() >= 1
  ==>
  begin
    receive(part[t].window, t, part[t].lines + 1, 1, Successful, TAGS);
    canon();
  end;
end;

-- The host may still answer after a timeout, here with the first line that
-- was owed.
ruleset t: Tag; answered: boolean do
  rule "completion timeout"
    part[t].owed & !(answered & late.valid)
  ==>
  var remaining: Length;
  var w: Window;
  begin
    remaining := part[t].lines - part[t].sent;
    w := part[t].window;
    if answered then
      late.valid := true;
      late.window := w;
      late.index := t;
      late.remaining := remaining;
      late.data := t;
    end;
    owe(t, 0);
    receive(w, t, remaining, 0, TimedOut, t);
    canon();
  end;
end;

rule "late completion"
  late.valid & freeSlots() >= 1
==>
var w: Window;
var t: Tag;
var remaining: Length;
var data: Writer;
begin
  w := late.window;
  t := late.index;
  remaining := late.remaining;
  data := late.data;
  late.valid := false;
  undefine late.window;
  undefine late.index;
  undefine late.remaining;
  undefine late.data;
  receive(w, t, remaining, 1, Successful, data);
  canon();
end;

-- Completions for an index not in use, or for the other window.
ruleset w: Window; t: Tag do
  rule "completion for a tag not outstanding"
    (w != window | part[t].state = Free) & freeSlots() >= 1
  ==>
  begin
    receive(w, t, 1, 1, Successful, TAGS);
    canon();
  end;
end;

-- SOFTWARE
-- Where a base applies at once, software writes it only once, because window
-- writes back and forth would otherwise hide the hang from the deadlock check.
ruleset base: Window do
  rule "window base write"
    !held & !exhausted & (RULE_SETTINGS_IDLE | !baseWritten)
  ==>
  begin
    if RULE_SETTINGS_IDLE then
      held := true;
      heldBase := base;
      applyIdle();
    else
      window := nextFree(base);
      baseWritten := true;
    end;
    canon();
  end;
end;

-- BANK WRITES
-- Line writes land in any order, which covers every bank interleaving.
ruleset s: Slot do
  rule "line write lands"
    flight[s].valid
  ==>
  var l: Line;
  var t: Tag;
  begin
    l := flight[s].line;
    t := flight[s].tag;
    if INTERNAL_CHECKS then
      assert ring[l].owner != TAGS "write landed in a free line";
      assert !ring[l].written "line written twice";
    end;
    ring[l].written := true;
    ring[l].data := flight[s].data;
    flight[s].valid := false;
    undefine flight[s].line;
    undefine flight[s].tag;
    undefine flight[s].data;
    tryEnd(t);
    canon();
  end;
end;

-- RELEASE ENGINE
-- The head part gives one line a beat once it has landed, or at once after
-- the part ended in error.
rule "release line"
  outstanding > 0
  & part[head].read < part[head].lines
  & (ring[(part[head].start + part[head].read) % LINES].written
     | (part[head].state = Done & part[head].err))
==>
var l: Line;
var failed: boolean;
var flag: boolean;
var last: boolean;
begin
  l := (part[head].start + part[head].read) % LINES;
  failed := part[head].state = Done & part[head].err;
  flag := failed | (RULE_STICKY_ERROR & packetErr);
  last := part[head].read + 1 = part[head].lines
        & (outstanding = 1 | !part[(head + 1) % TAGS].cont);

  if !flag then
    assert ring[l].written & ring[l].data = head "beat without the error flag carries wrong data";
  end;
  assert !(packetErr & !flag) "error flag fell inside a packet";
  packetErr := packetErr | flag;
  packetFailed := packetFailed | failed;
  if last then
    assert flag = packetFailed "tlast error flag does not match the packet";
  end;

  ring[l].written := false;
  undefine ring[l].data;
  ring[l].owner := TAGS;
  part[head].read := part[head].read + 1;

  if part[head].read = part[head].lines & part[head].state = Done then
    releasePart();
  end;
  canon();
end;

-- Only a run with a rule turned off reads a part's last line before its end.
rule "release part"
  outstanding > 0
  & part[head].read = part[head].lines
  & part[head].state = Done
==>
begin
  assert !INTERNAL_CHECKS "last line read before the part's end took effect";
  releasePart();
  canon();
end;

-- PROPERTIES
invariant "ring line held by a released part"
  forall l: Line do
    ring[l].owner != TAGS -> part[ring[l].owner].state != Free
  endforall;

invariant "written bit left on a free line"
  !INTERNAL_CHECKS | forall l: Line do
    ring[l].written -> ring[l].owner != TAGS
  endforall;

invariant "two writes in flight to one line"
  !INTERNAL_CHECKS | forall s: Slot do forall r: Slot do
    (s != r & flight[s].valid & flight[r].valid) -> flight[s].line != flight[r].line
  endforall endforall;
