diff --git a/model/Makefile b/model/Makefile
index 82dde9d..12f4cdf 100644
--- a/model/Makefile
+++ b/model/Makefile
@@ -1,6 +1,6 @@
 BUILD := ../build/model
 RUMUR := rumur
-RUN := BUILD=$(BUILD) RUMUR=$(RUMUR) TIMEOUT=300 sh run.sh
+RUN := BUILD=$(BUILD) RUMUR=$(RUMUR) TIMEOUT=600 sh run.sh
 
 # Counterexamples are searched on one thread for shortest, repeatable traces,
 # with the block's own indexes and the checks at the ports only.
@@ -9,8 +9,9 @@ TRACE := INTERNAL_CHECKS=false CANONICAL=false
 PROOFS := messages pipeline pipeline_landed_only pipeline_rank_only
 COUNTEREXAMPLES := messages_error_wait messages_sticky_error \
   messages_timeout_move messages_ended_drop messages_settings_idle \
+  messages_poison_end \
   pipeline_stale_prefetch pipeline_early_error pipeline_early_header \
-  pipeline_next_context_tlast
+  pipeline_next_context_tlast pipeline_error_busy pipeline_skip_drained
 
 .NOTPARALLEL:
 .PHONY: all tools proofs counterexamples wide clean $(PROOFS) $(COUNTEREXAMPLES)
@@ -65,13 +66,18 @@ messages_settings_idle: tools
 	@$(RUN) $@ crb_messages.m 1 "deadlock" \
 	  $(TRACE) RULE_SETTINGS_IDLE=false
 
+messages_poison_end: tools
+	@$(RUN) $@ crb_messages.m 1 "index reused while a completion is owed on it" \
+	  $(TRACE) RULE_POISON_OPEN=false
+
 pipeline_stale_prefetch: tools
 	@$(RUN) $@ crb_pipeline.m 1 "prefetch read a stale context" \
 	  CANONICAL=false RULE_PREFETCH_LANDED=false RULE_WRITE_OVER_PREFETCH=false
 
+# The drain before a skip also covers the error wait, so both are turned off.
 pipeline_early_error: tools
 	@$(RUN) $@ crb_pipeline.m 1 "released data is not the request's" \
-	  $(TRACE) RULE_ERROR_WAIT=false
+	  $(TRACE) POISON=false RULE_ERROR_WAIT=false RULE_SKIP_DRAINED=false
 
 pipeline_early_header: tools
 	@$(RUN) $@ crb_pipeline.m 1 "released data is not the request's" \
@@ -81,5 +87,13 @@ pipeline_next_context_tlast: tools
 	@$(RUN) $@ crb_pipeline.m 1 "tlast on the wrong beat" \
 	  $(TRACE) RULE_SPLIT_BIT=false
 
+pipeline_error_busy: tools
+	@$(RUN) $@ crb_pipeline.m 1 "tlast error flag does not match the packet" \
+	  $(TRACE) RULE_ERROR_BUSY=false
+
+pipeline_skip_drained: tools
+	@$(RUN) $@ crb_pipeline.m 1 "line read before it was written" \
+	  CANONICAL=false RULE_SKIP_DRAINED=false
+
 clean:
 	rm -rf $(BUILD)
diff --git a/model/crb_messages.m b/model/crb_messages.m
index b37d86e..6a4f1ba 100644
--- a/model/crb_messages.m
+++ b/model/crb_messages.m
@@ -18,6 +18,7 @@ const
   RULE_TIMEOUT_MOVE: true;    -- a timeout drains and leaves the window
   RULE_ENDED_DROP: true;      -- an ended part takes no more completions
   RULE_SETTINGS_IDLE: true;   -- a new window base waits until nothing is outstanding
+  RULE_POISON_OPEN: true;     -- a poisoned completion leaves its part open
 
 -- CHECKING
 -- Counterexample runs turn both off: the first so that a trace runs on to
@@ -33,7 +34,10 @@ const
 -- covers both the 4 KB and the 128-doubleword split. A late answer after a
 -- timeout is one completion of one line, one at a time. The settings crossing
 -- is reduced to the rule that applies the held base, and a core reset is taken
--- only when no window is left. The fabric reset is not modelled.
+-- only when no window is left. The fabric reset is not modelled. The poisoned
+-- bit is read only once a completion is accepted and only beside a successful
+-- status, so drops, error statuses and late answers carry no bit here, and a
+-- poisoned part flags its beats from the step that accepts the completion.
 
 type
   Tag: 0..TAGS-1;
@@ -51,7 +55,8 @@ type
 
   Part: record
     state: PartState;
-    err: boolean;
+    err: boolean;             -- ended in error
+    poisoned: boolean;        -- took a poisoned completion
     start: Line;
     lines: Length;
     cont: boolean;            -- second part of a split request
@@ -83,11 +88,20 @@ type
     data: Writer;
   end;
 
+  -- What the controller still owes on an index after its part was released.
+  Leftover: record
+    owed: boolean;
+    window: Window;
+    lines: Length;
+    sent: Count;
+  end;
+
 var
   part: array [Tag] of Part;
   ring: array [Line] of LineState;
   flight: array [Slot] of Write;
   late: Late;
+  leftover: array [Tag] of Leftover;
 
   window: Window;             -- active window
   left: array [Window] of boolean;
@@ -103,7 +117,7 @@ var
   tailLine: Line;
 
   packetErr: boolean;         -- error flag sent in this packet so far
-  packetFailed: boolean;      -- ghost, a part of this packet ended in error
+  packetFailed: boolean;      -- ghost, a part of this packet ended in error or was poisoned
   nextSeq: Seq;               -- ghost
   expectSeq: Seq;             -- ghost
   quiet: boolean;             -- ghost, the DMA side sends no more requests
@@ -204,6 +218,7 @@ procedure canon();
 var shift: Tag;
 var anchor: Line;
 var parts: array [Tag] of Part;
+var rest: array [Tag] of Leftover;
 var lines: array [Line] of LineState;
 begin
   if !CANONICAL then
@@ -231,6 +246,10 @@ begin
     late.index := tagAfter(late.index, shift);
     late.data := tagAfter(late.data, shift);
   end;
+  for t: Tag do
+    rest[t] := leftover[(t + shift) % TAGS];
+  end;
+  leftover := rest;
   head := 0;
   tail := outstanding % TAGS;
 
@@ -264,6 +283,7 @@ procedure clearPart(t: Tag);
 begin
   part[t].state := Free;
   part[t].err := false;
+  part[t].poisoned := false;
   undefine part[t].start;
   undefine part[t].lines;
   undefine part[t].cont;
@@ -280,6 +300,7 @@ begin
   assert part[t].state = Free "index reused before release";
   part[t].state := Open;
   part[t].err := false;
+  part[t].poisoned := false;
   part[t].start := first;
   part[t].lines := lines;
   part[t].cont := cont;
@@ -321,8 +342,9 @@ end;
 -- A completion that the block drops changes nothing, so every drop is a
 -- self-loop of the state graph.
 procedure receive(w: Window; t: Tag; remaining: Remaining; count: Count;
-                  status: Status; data: Writer);
+                  status: Status; poisoned: boolean; data: Writer);
 var accepting: boolean;
+var failed: boolean;
 var first: Count;
 var l: Line;
 var placed: boolean;
@@ -336,7 +358,9 @@ begin
     return;
   end;
 
-  if status != Successful then
+  -- The poisoned bit is read only beside a successful status.
+  failed := status != Successful | (poisoned & !RULE_POISON_OPEN);
+  if failed then
     part[t].state := Ended;
     part[t].err := true;
     if status = TimedOut & RULE_TIMEOUT_MOVE then
@@ -352,6 +376,9 @@ begin
   if INTERNAL_CHECKS then
     assert data = t "completion of another request accepted";
   end;
+  if poisoned then
+    part[t].poisoned := true;
+  end;
   first := part[t].lines - remaining;
   for i: 0..MAXLEN-1 do
     if i < count then
@@ -383,7 +410,7 @@ var t: Tag;
 begin
   t := head;
 
-  packetFailed := packetFailed | part[t].err;
+  packetFailed := packetFailed | part[t].err | part[t].poisoned;
   if outstanding = 1 | !part[(t + 1) % TAGS].cont then
     assert part[t].seq = expectSeq "packet out of request order";
     expectSeq := (expectSeq + 1) % TAGS;
@@ -402,6 +429,12 @@ begin
   if late.valid & late.data = t then
     late.data := TAGS;
   end;
+  if part[t].owed then
+    leftover[t].owed := true;
+    leftover[t].window := part[t].window;
+    leftover[t].lines := part[t].lines;
+    leftover[t].sent := part[t].sent;
+  end;
   for l: Line do
     if ring[l].written & ring[l].data = t then
       ring[l].data := TAGS;
@@ -418,6 +451,14 @@ begin
 end;
 
 -- RESET
+procedure clearLeftover(t: Tag);
+begin
+  leftover[t].owed := false;
+  undefine leftover[t].window;
+  undefine leftover[t].lines;
+  undefine leftover[t].sent;
+end;
+
 procedure clearAll();
 begin
   for t: Tag do
@@ -439,6 +480,9 @@ begin
   undefine late.index;
   undefine late.remaining;
   undefine late.data;
+  for t: Tag do
+    clearLeftover(t);
+  end;
 
   window := 0;
   for w: Window do
@@ -510,9 +554,13 @@ end;
 
 -- CONTROLLER
 -- Completions of one part come in address order, each covering count lines.
-ruleset t: Tag; count: Length do
+-- A poisoned one carries a successful status and the rest is still sent.
+-- Only one part at a time takes poisoned completions. The bit acts on its own
+-- part and packet alone, and the bound cuts the state count by a third.
+ruleset t: Tag; count: Length; poisoned: boolean do
   rule "completion"
     part[t].owed & part[t].sent + count <= part[t].lines & freeSlots() >= count
+    & (!poisoned | forall u: Tag do part[u].poisoned -> u = t endforall)
   ==>
   var remaining: Length;
   var w: Window;
@@ -520,7 +568,7 @@ ruleset t: Tag; count: Length do
     remaining := part[t].lines - part[t].sent;
     w := part[t].window;
     owe(t, count);
-    receive(w, t, remaining, count, Successful, t);
+    receive(w, t, remaining, count, Successful, poisoned, t);
     canon();
   end;
 end;
@@ -535,7 +583,7 @@ ruleset t: Tag do
     remaining := part[t].lines - part[t].sent;
     w := part[t].window;
     owe(t, 0);
-    receive(w, t, remaining, 0, Failed, t);
+    receive(w, t, remaining, 0, Failed, false, t);
     canon();
   end;
 
@@ -543,7 +591,7 @@ ruleset t: Tag do
     part[t].owed & freeSlots() >= 1
   ==>
   begin
-    receive(part[t].window, t, part[t].lines + 1, 1, Successful, TAGS);
+    receive(part[t].window, t, part[t].lines + 1, 1, Successful, false, TAGS);
     canon();
   end;
 end;
@@ -567,7 +615,7 @@ ruleset t: Tag; answered: boolean do
       late.data := t;
     end;
     owe(t, 0);
-    receive(w, t, remaining, 0, TimedOut, t);
+    receive(w, t, remaining, 0, TimedOut, false, t);
     canon();
   end;
 end;
@@ -589,7 +637,7 @@ begin
   undefine late.index;
   undefine late.remaining;
   undefine late.data;
-  receive(w, t, remaining, 1, Successful, data);
+  receive(w, t, remaining, 1, Successful, false, data);
   canon();
 end;
 
@@ -599,7 +647,29 @@ ruleset w: Window; t: Tag do
     (w != window | part[t].state = Free) & freeSlots() >= 1
   ==>
   begin
-    receive(w, t, 1, 1, Successful, TAGS);
+    receive(w, t, 1, 1, Successful, false, TAGS);
+    canon();
+  end;
+end;
+
+-- The rest of a read whose part was released before its last byte, which
+-- only a run with a rule turned off reaches. It meets whatever part holds the
+-- index by then.
+ruleset t: Tag; count: Length do
+  rule "completion owed on a released index"
+    leftover[t].owed & leftover[t].sent + count <= leftover[t].lines
+    & freeSlots() >= count
+  ==>
+  var remaining: Length;
+  var w: Window;
+  begin
+    remaining := leftover[t].lines - leftover[t].sent;
+    w := leftover[t].window;
+    leftover[t].sent := leftover[t].sent + count;
+    if leftover[t].sent = leftover[t].lines then
+      clearLeftover(t);
+    end;
+    receive(w, t, remaining, count, Successful, false, TAGS);
     canon();
   end;
 end;
@@ -652,7 +722,8 @@ end;
 
 -- RELEASE ENGINE
 -- The head part gives one line a beat once it has landed, or at once after
--- the part ended in error.
+-- the part ended in error. A poisoned part waits for every line, but flags
+-- its beats from the completion on.
 rule "release line"
   outstanding > 0
   & part[head].read < part[head].lines
@@ -660,13 +731,13 @@ rule "release line"
      | (part[head].state = Done & part[head].err))
 ==>
 var l: Line;
-var failed: boolean;
+var flagged: boolean;
 var flag: boolean;
 var last: boolean;
 begin
   l := (part[head].start + part[head].read) % LINES;
-  failed := part[head].state = Done & part[head].err;
-  flag := failed | (RULE_STICKY_ERROR & packetErr);
+  flagged := (part[head].state = Done & part[head].err) | part[head].poisoned;
+  flag := flagged | (RULE_STICKY_ERROR & packetErr);
   last := part[head].read + 1 = part[head].lines
         & (outstanding = 1 | !part[(head + 1) % TAGS].cont);
 
@@ -675,7 +746,7 @@ begin
   end;
   assert !(packetErr & !flag) "error flag fell inside a packet";
   packetErr := packetErr | flag;
-  packetFailed := packetFailed | failed;
+  packetFailed := packetFailed | flagged;
   if last then
     assert flag = packetFailed "tlast error flag does not match the packet";
   end;
@@ -718,3 +789,8 @@ invariant "two writes in flight to one line"
   !INTERNAL_CHECKS | forall s: Slot do forall r: Slot do
     (s != r & flight[s].valid & flight[r].valid) -> flight[s].line != flight[r].line
   endforall endforall;
+
+invariant "index reused while a completion is owed on it"
+  forall t: Tag do
+    leftover[t].owed -> part[t].state = Free
+  endforall;
diff --git a/model/crb_pipeline.m b/model/crb_pipeline.m
index 2e3b930..7f19889 100644
--- a/model/crb_pipeline.m
+++ b/model/crb_pipeline.m
@@ -23,16 +23,20 @@ const
   RULE_ERROR_WAIT: true;          -- an error waits for the earlier writes of its part
   RULE_HEADER_AFTER_CONTEXT: true; -- a header leaves once its context has landed
   RULE_SPLIT_BIT: true;           -- tlast comes from the head's own split bit
+  RULE_ERROR_BUSY: true;          -- no line is read while an error is on its way to its bit
+  RULE_SKIP_DRAINED: true;        -- lines are skipped only once the part is errored, ended and drained
 
 -- CHECKING
 const
   INTERNAL_CHECKS: true;      -- off to let a trace run on to what the ports show
   CANONICAL: true;            -- rotate tags and lines so that the head is at 0
+  POISON: true;               -- poisoned lines in the input
 
 -- LEFT OUT
 -- The controller here sends only completions that pass the tag check, so the
--- done bit, which serves that check alone, is not modelled; the message model
--- covers drops, windows and the error flag. rel_tready stays 1, so the read
+-- done bit serves only the skip of an errored part. The message model covers
+-- drops and windows, and here the error flag is checked at tlast only. A
+-- poisoned completion covers one line. rel_tready stays 1, so the read
 -- mux, line queue and output register are a fixed delay and are left out. A
 -- completion is taken in the beat that finishes its lines, and its lookup is
 -- issued as it leaves stage A rather than from the skid head.
@@ -48,7 +52,8 @@ type
   SlotIndex: 0..1;
   WaitIndex: 0..WAITS-1;
   Seq: 0..TAGS-1;
-  Kind: 0..2;                 -- completion of one line, of two, or error status
+  Kind: 0..3;                 -- one line, two lines, error status, poisoned line
+  DrainState: enum { DrainIdle, DrainClear, DrainCount };
 
   -- A completion after the parser: its tag and the lines it finishes.
   Completion: record
@@ -57,6 +62,7 @@ type
     first: Offset;            -- first line within its part
     count: Length;
     err: boolean;
+    poisoned: boolean;
   end;
 
   Beat: array [SlotIndex] of Completion;
@@ -68,6 +74,8 @@ type
     line: Line;
     count: Length;
     err: boolean;
+    poisoned: boolean;
+    ends: boolean;            -- takes the part's last line, or an error
   end;
 
   Write: record
@@ -92,6 +100,8 @@ type
     split: boolean;
     seq: Seq;                 -- ghost, request number after the head's
     err: boolean;             -- error bit
+    done: boolean;            -- done bit, the part has ended
+    bad: boolean;             -- ghost, an error or poisoned completion was sent
     owed: boolean;            -- the header has left and data is owed
     sent: Count;
   end;
@@ -144,6 +154,13 @@ var
   writtenView: array [0..1] of boolean;
   errorBase: Tag;             -- registered index of the error-bit lookup
   errorView: array [0..1] of boolean;
+  doneView: array [0..1] of boolean;
+  busy: boolean;              -- an error was on its way last cycle
+  drain: DrainState;
+  drainPending: array [Bank] of 0..QDEPTH;
+  skip: boolean;              -- the head part may go without its lines
+  packetFlag: boolean;        -- error flag sent in this packet so far
+  packetBad: boolean;         -- ghost, a part of this packet took an error or poison
 
   nextSeq: Seq;               -- ghost
   expectSeq: Seq;             -- ghost
@@ -216,7 +233,16 @@ end;
 
 -- CONTROLLER
 -- A slot of the second kind finishes two lines, one of the third kind is an
--- error status. The second slot may follow the first for the same tag.
+-- error status, and one of the fourth a poisoned line with a successful
+-- status. The second slot may follow the first for the same tag.
+function linesOf(kind: Kind): Count;
+begin
+  if kind = 2 then
+    return 0;
+  end;
+  return (kind = 1) ? 2 : 1;
+end;
+
 function slotLegal(t: TagOrNone; kind: Kind; before: Count; beforeEnds: boolean): boolean;
 begin
   if t = TAGS then
@@ -228,7 +254,7 @@ begin
   if kind = 2 then
     return true;
   end;
-  return part[t].sent + before + kind + 1 <= part[t].lines;
+  return part[t].sent + before + linesOf(kind) <= part[t].lines;
 end;
 
 function makeSlot(t: TagOrNone; kind: Kind; before: Count): Completion;
@@ -240,17 +266,19 @@ begin
     undefine c.first;
     undefine c.count;
     undefine c.err;
+    undefine c.poisoned;
     return c;
   end;
   c.valid := true;
   c.tag := t;
+  c.poisoned := kind = 3;
   if kind = 2 then
     undefine c.first;
     undefine c.count;
     c.err := true;
   else
     c.first := part[t].sent + before;
-    c.count := kind + 1;
+    c.count := linesOf(kind);
     c.err := false;
   end;
   return c;
@@ -258,8 +286,11 @@ end;
 
 procedure owe(t: Tag; kind: Kind);
 begin
+  if kind >= 2 then
+    part[t].bad := true;
+  end;
   if kind != 2 then
-    part[t].sent := part[t].sent + kind + 1;
+    part[t].sent := part[t].sent + linesOf(kind);
   end;
   if kind = 2 | part[t].sent = part[t].lines then
     part[t].owed := false;
@@ -275,6 +306,7 @@ begin
   undefine c.first;
   undefine c.count;
   undefine c.err;
+  undefine c.poisoned;
 end;
 
 procedure clearLocated(var c: Located);
@@ -284,6 +316,8 @@ begin
   undefine c.line;
   undefine c.count;
   undefine c.err;
+  undefine c.poisoned;
+  undefine c.ends;
 end;
 
 procedure clearWrite(var w: Write);
@@ -318,6 +352,8 @@ begin
   undefine part[t].split;
   undefine part[t].seq;
   part[t].err := false;
+  part[t].done := false;
+  part[t].bad := false;
   part[t].owed := false;
   undefine part[t].sent;
 end;
@@ -447,6 +483,10 @@ begin
       waiting[k].ahead := ahead;
     end;
   end;
+  for b: Bank do
+    ahead[b] := drainPending[(b + byLine) % BANKS];
+  end;
+  drainPending := ahead;
   for i: 0..PREFETCH-1 do
     if i < prefetchCount then
       prefetched[i].start := rotLine(prefetched[i].start, byLine);
@@ -463,7 +503,13 @@ end;
 procedure cycle(request: 0..3; beat: Beat);
 var nextWritten: array [0..1] of boolean;
 var nextError: array [0..1] of boolean;
+var nextDone: array [0..1] of boolean;
+var nextBusy: boolean;
+var fire: array [WaitIndex] of boolean;
+var drained: boolean;
 var headError: boolean;
+var headDone: boolean;
+var flag: boolean;
 var readNow: boolean;
 var readBank: Bank;
 var readAt: Line;
@@ -494,19 +540,28 @@ begin
   for k: 0..1 do
     nextWritten[k] := ring[(readLine + k) % LINES].written;
     nextError[k] := part[tagAt(k)].used & part[tagAt(k)].err;
+    nextDone[k] := part[tagAt(k)].used & part[tagAt(k)].done;
+  end;
+  nextBusy := errors[0] != TAGS | exists k: WaitIndex do waiting[k].valid endexists;
+  for k: WaitIndex do
+    fire[k] := waiting[k].valid & forall b: Bank do waiting[k].ahead[b] = 0 endforall;
   end;
+  drained := forall b: Bank do drainPending[b] = 0 endforall;
 
   -- RELEASE DECISION
   readNow := false;
   retire := false;
   headError := false;
+  headDone := false;
   if outstanding > 0 & prefetchCount > 0 then
     if (head + TAGS - errorBase) % TAGS < 2 then
       headError := errorView[(head + TAGS - errorBase) % TAGS];
+      headDone := doneView[(head + TAGS - errorBase) % TAGS];
     end;
-    if headError
-       | ((readLine + LINES - writtenBase) % LINES < 2
-          & writtenView[(readLine + LINES - writtenBase) % LINES]) then
+    if ((RULE_SKIP_DRAINED & skip) | (!RULE_SKIP_DRAINED & headError)
+        | ((readLine + LINES - writtenBase) % LINES < 2
+           & writtenView[(readLine + LINES - writtenBase) % LINES]))
+       & !(RULE_ERROR_BUSY & busy) then
       readNow := true;
     end;
   end;
@@ -518,9 +573,11 @@ begin
       assert ring[readAt].owner = head "release reads a line its head part does not hold";
       assert ring[readAt].written | (part[head].err & !inFlight(head)) "line read before it was written";
     end;
-    if !headError then
+    flag := headError | packetFlag;
+    if !flag then
       assert ring[readAt].written & ring[readAt].data = head "released data is not the request's";
     end;
+    packetFlag := flag;
 
     if readDone + 1 = prefetched[0].lines then
       if RULE_SPLIT_BIT then
@@ -632,30 +689,69 @@ begin
     errors[1] := TAGS;
   end;
 
+  -- An error takes effect a cycle after its count reached zero, because the
+  -- count is judged from its flops.
   for k: WaitIndex do
-    if waiting[k].valid & forall b: Bank do waiting[k].ahead[b] = 0 endforall then
+    if fire[k] then
       part[waiting[k].tag].err := true;
       clearWait(waiting[k]);
     end;
   end;
 
+  -- DRAIN of an errored and ended head part, counted like an error wait
+  if retire then
+    drain := DrainIdle;
+    skip := false;
+    for b: Bank do
+      drainPending[b] := 0;
+    end;
+  else
+    switch drain
+    case DrainIdle:
+      if headError & headDone then
+        drain := DrainClear;
+      end;
+    case DrainClear:
+      if lineCount = 0 then
+        for b: Bank do
+          drainPending[b] := queueCount[b];
+        end;
+        drain := DrainCount;
+      end;
+    case DrainCount:
+      for b: Bank do
+        if wrote[b] & drainPending[b] > 0 then
+          drainPending[b] := drainPending[b] - 1;
+        end;
+      end;
+      if drained then
+        skip := true;
+      end;
+    end;
+  end;
+
   -- STAGE B into stage C
   stageBFree := !stageB[0].valid & !stageB[1].valid;
   if !stageBFree & lineCount = 0 & errors[0] = TAGS then
     n := 0;
     for s: SlotIndex do
       if stageB[s].valid then
-        if stageB[s].err then
+        t := stageB[s].tag;
+        if stageB[s].err | stageB[s].poisoned then
           if RULE_ERROR_WAIT then
             if errors[0] = TAGS then
-              errors[0] := stageB[s].tag;
+              errors[0] := t;
             else
-              errors[1] := stageB[s].tag;
+              errors[1] := t;
             end;
           else
-            part[stageB[s].tag].err := true;
+            part[t].err := true;
           end;
-        else
+        end;
+        if stageB[s].ends then
+          part[t].done := true;
+        end;
+        if !stageB[s].err then
           for i: 0..MAXLEN-1 do
             if i < stageB[s].count then
               lineWrites[n].valid := true;
@@ -694,9 +790,12 @@ begin
         stageB[s].valid := true;
         stageB[s].tag := t;
         stageB[s].err := stageA[s].err;
+        stageB[s].poisoned := stageA[s].poisoned;
+        stageB[s].ends := stageA[s].err;
         if !stageA[s].err then
           stageB[s].line := (context[t].start + stageA[s].first) % LINES;
           stageB[s].count := stageA[s].count;
+          stageB[s].ends := stageA[s].first + stageA[s].count = context[t].lines;
         end;
         clearCompletion(stageA[s]);
       end;
@@ -781,9 +880,13 @@ begin
   -- HEAD MOVES at the last line of its part
   if retire then
     t := head;
+    packetBad := packetBad | part[t].bad;
     if !part[t].split then
       assert part[t].seq = expectSeq "packet out of request order";
       expectSeq := (expectSeq + 1) % TAGS;
+      assert packetFlag = packetBad "tlast error flag does not match the packet";
+      packetFlag := false;
+      packetBad := false;
     end;
     if INTERNAL_CHECKS then
       assert !inFlight(t) "part released with a line write in flight";
@@ -859,6 +962,8 @@ begin
   landed := landing;
   errorBase := (head + TAGS - (retire ? 1 : 0)) % TAGS;
   errorView := nextError;
+  doneView := nextDone;
+  busy := nextBusy;
   writtenBase := (readLine + LINES - (readNow ? 1 : 0)) % LINES;
   writtenView := nextWritten;
   ready := skidCount <= 1;
@@ -928,7 +1033,16 @@ begin
   for k: 0..1 do
     writtenView[k] := false;
     errorView[k] := false;
+    doneView[k] := false;
+  end;
+  busy := false;
+  drain := DrainIdle;
+  for b: Bank do
+    drainPending[b] := 0;
   end;
+  skip := false;
+  packetFlag := false;
+  packetBad := false;
   nextSeq := 0;
   expectSeq := 0;
   quiet := false;
@@ -942,22 +1056,25 @@ end;
 -- CLOCK
 -- One rule is one clock edge. The parameters are the inputs of that cycle: a
 -- request, and a beat of up to two completions (tag TAGS leaves a slot empty).
+-- A poisoned line goes in the first slot only, and only while no other part
+-- has had an error or poison, which keeps the proof within the time limit.
 ruleset request: 0..3; tag0: TagOrNone; kind0: Kind; tag1: TagOrNone; kind1: Kind do
   rule "cycle"
     (tag0 != TAGS | (tag1 = TAGS & kind0 = 0 & kind1 = 0))
     & (tag1 != TAGS | kind1 = 0)
+    & kind1 != 3
+    & (kind0 != 3 | (POISON & forall u: Tag do part[u].bad -> u = tag0 endforall))
     & (tag0 = TAGS | ready)
     & (request = 0 | (!quiet & requestReady()))
     & slotLegal(tag0, kind0, 0, false)
-    & slotLegal(tag1, kind1,
-                (tag0 != TAGS & tag0 = tag1 & kind0 < 2) ? kind0 + 1 : 0,
+    & slotLegal(tag1, kind1, (tag0 != TAGS & tag0 = tag1) ? linesOf(kind0) : 0,
                 tag0 != TAGS & tag0 = tag1
-                & (kind0 = 2 | part[tag0].sent + kind0 + 1 = part[tag0].lines))
+                & (kind0 = 2 | part[tag0].sent + linesOf(kind0) = part[tag0].lines))
   ==>
   var beat: Beat;
   begin
     beat[0] := makeSlot(tag0, kind0, 0);
-    beat[1] := makeSlot(tag1, kind1, (tag0 != TAGS & tag0 = tag1 & kind0 < 2) ? kind0 + 1 : 0);
+    beat[1] := makeSlot(tag1, kind1, (tag0 != TAGS & tag0 = tag1) ? linesOf(kind0) : 0);
     if tag0 != TAGS then
       owe(tag0, kind0);
     end;
diff --git a/rtl/crb.sv b/rtl/crb.sv
index 9a17caa..819620f 100644
--- a/rtl/crb.sv
+++ b/rtl/crb.sv
@@ -126,6 +126,7 @@ module crb #(
   logic error_valid;
   logic [TAG_BITS-1:0] error_index;
   logic error_space;
+  logic error_pending;
 
   logic [511:0] beat_data;
   logic [1:0] lane_active;
@@ -291,6 +292,7 @@ module crb #(
     .error_valid       (error_valid),
     .error_index       (error_index),
     .error_space       (error_space),
+    .error_pending     (error_pending),
     .timeout           (timeout),
     .count_drop_tag    (count_drop_tag),
     .count_drop_length (count_drop_length),
@@ -360,6 +362,8 @@ module crb #(
     .error_valid      (error_valid),
     .error_index      (error_index),
     .error_space      (error_space),
+    .error_pending    (error_pending),
+    .lines_clear      (lines_clear),
     .land             (land),
     .land_address     (land_address),
     .queue_count_next (queue_count_next),
diff --git a/rtl/crb_cpl_parse.sv b/rtl/crb_cpl_parse.sv
index 4d6e12b..e625098 100644
--- a/rtl/crb_cpl_parse.sv
+++ b/rtl/crb_cpl_parse.sv
@@ -44,6 +44,7 @@ module crb_cpl_parse #(
   output logic                                  error_valid,
   output logic [$clog2(TAG_WINDOW)-1:0]         error_index,
   input  logic                                  error_space,
+  output logic                                  error_pending,
   output logic                                  timeout,
   output logic [1:0]                            count_drop_tag,
   output logic [1:0]                            count_drop_length,
@@ -190,6 +191,7 @@ module crb_cpl_parse #(
   logic [1:0] lane_port_next;
   logic [1:0][13:0] lane_tag_next;
   logic [1:0][2:0] lane_status_next;
+  logic [1:0] lane_poisoned_next;
   logic [1:0][12:0] lane_count_next;
   logic [1:0][6:0] lane_lower_next;
   logic [1:0][9:0] lane_length_next;
@@ -208,6 +210,7 @@ module crb_cpl_parse #(
       lane_port_next[lane] = !is_first;
       lane_tag_next[lane] = header_word0[!is_first][13:0];
       lane_status_next[lane] = header_word0[!is_first][18:16];
+      lane_poisoned_next[lane] = header_word0[!is_first][19];
       lane_count_next[lane] = header_word1[!is_first][12:0];
       lane_lower_next[lane] = header_word1[!is_first][22:16];
       lane_length_next[lane] = header_word2[!is_first][9:0];
@@ -265,6 +268,7 @@ module crb_cpl_parse #(
 
   // STAGE A
   logic [1:0][2:0] a_status;
+  logic [1:0] a_poisoned;
   logic [1:0][12:0] a_count;
   logic [1:0][1:0] a_lower;
   logic [1:0][9:0] a_length;
@@ -283,6 +287,7 @@ module crb_cpl_parse #(
     lane_shift <= lane_shift_next;
     a_tag <= lane_tag_next;
     a_status <= lane_status_next;
+    a_poisoned <= lane_poisoned_next;
     a_count <= lane_count_next;
     for (int lane = 0; lane < 2; lane++) begin
       a_lower[lane] <= lane_lower_next[lane][1:0];
@@ -373,6 +378,7 @@ module crb_cpl_parse #(
   logic [1:0] b_check;
   logic [1:0] b_carries_last;
   logic [1:0][2:0] b_status;
+  logic [1:0] b_poisoned;
   logic [1:0][12:0] b_count;
   logic [1:0][25:0] b_context;
   logic b_first;
@@ -390,6 +396,7 @@ module crb_cpl_parse #(
     b_check <= check_next;
     b_carries_last <= carries_last_next;
     b_status <= a_status;
+    b_poisoned <= a_poisoned;
     b_count <= a_count;
     for (int lane = 0; lane < 2; lane++) begin
       b_context[lane] <= a_held[lane] ? a_context[lane] : lookup_data[a_port[lane]][25:0];
@@ -416,6 +423,7 @@ module crb_cpl_parse #(
   logic [1:0] accept;
   logic [1:0] is_error;
   logic [1:0] is_timeout;
+  logic [1:0] is_poisoned;
   logic [1:0] length_ok;
   logic [1:0] check_final;
   logic [1:0] keep_lines;
@@ -435,6 +443,9 @@ module crb_cpl_parse #(
       lane_second_line[lane] = 10'((part_end + 16'd64 - {3'd0, b_count[lane]}) >> 6);
       is_error[lane] = b_status[lane] != 3'b000;
       is_timeout[lane] = b_status[lane] == 3'b111;
+      // The poisoned bit counts only beside a successful status. A poisoned completion is
+      // checked and written like a good one and ends its part only with its last byte.
+      is_poisoned[lane] = b_poisoned[lane] && b_status[lane] == 3'b000;
       length_ok[lane] = b_count[lane] != 13'd0 && b_count[lane] <= {3'd0, b_context[lane][25:16]};
     end
   end
@@ -484,7 +495,8 @@ module crb_cpl_parse #(
 
   // STAGE C EVENTS
   // An error waits here until the lines of its beat have been taken by the buffer, so the
-  // release engine counts them among the writes ahead of it.
+  // release engine counts them among the writes ahead of it. An accepted poisoned
+  // completion sends its tag the same way, to set the error bit without ending the part.
   logic [1:0] event_valid;
   logic [1:0][TAG_BITS-1:0] event_index;
   logic event_push;
@@ -494,12 +506,13 @@ module crb_cpl_parse #(
   assign c_free = lines_clear && events_clear;
   assign error_valid = event_push;
   assign error_index = event_valid[0] ? event_index[0] : event_index[1];
+  assign error_pending = event_valid != 2'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       event_valid <= 2'd0;
     end else if (b_finish) begin
-      event_valid <= b_ends & is_error;
+      event_valid <= (b_ends & is_error) | (accept & is_poisoned);
     end else if (event_push) begin
       if (event_valid[0]) begin
         event_valid[0] <= 1'b0;
@@ -524,7 +537,7 @@ module crb_cpl_parse #(
 
   assign drop_tag = b_new & ~check_final;
   assign drop_length = b_new & check_final & ~is_error & ~length_ok;
-  assign error_seen = accept & is_error & ~is_timeout;
+  assign error_seen = accept & ((is_error & ~is_timeout) | is_poisoned);
   assign timeout_seen = accept & is_timeout;
 
   always_ff @(posedge clk) begin
diff --git a/rtl/crb_release.sv b/rtl/crb_release.sv
index 6a3a4ca..565c2ee 100644
--- a/rtl/crb_release.sv
+++ b/rtl/crb_release.sv
@@ -22,6 +22,8 @@ module crb_release #(
   input  logic                               error_valid,
   input  logic [$clog2(TAG_WINDOW)-1:0]      error_index,
   output logic                               error_space,
+  input  logic                               error_pending,   // an error waits in the parser
+  input  logic                               lines_clear,     // no line write waits for the buffer
   input  logic [3:0]                         land,
   input  logic [3:0][7:0]                    land_address,
   input  logic [3:0][1:0]                    queue_count_next,
@@ -53,7 +55,10 @@ module crb_release #(
   logic [1:0] credit;
   logic [5:0] packet_offset;
   logic written_current;                     // the line at the read pointer has landed
-  logic error_current;                       // the head part has ended in error
+  logic error_current;                       // the head part has its error bit
+  logic done_current;                        // the head part has ended
+  logic skip_current;                        // the head part may go without its lines
+  logic error_busy;                          // an error is on its way to its bit
 
   // CONTEXT QUEUE
   logic [3:0][3:0] context_lines;            // lines less one
@@ -67,7 +72,8 @@ module crb_release #(
 
   // RELEASE DECISION
   // Every term is a flop or a registered lookup, so the cycle that moves the head only
-  // selects among stored values.
+  // selects among stored values. No line is read while an error is on its way to its bit,
+  // so the bit is in place when the last line of its part is read.
   logic [1:0] line_bank;
   logic [1:0] head_bank;
   logic context_valid;
@@ -79,7 +85,7 @@ module crb_release #(
   assign line_bank = line_pointer[1:0];
   assign head_bank = head_pointer[1:0];
   assign context_valid = context_count != 3'd0;
-  assign line_ready = written_current || error_current;
+  assign line_ready = (written_current || skip_current) && !error_busy;
   assign read = context_valid && credit != 2'd0 && line_ready;
   assign last_in_part = line_in_part == context_lines[0];
   assign advance = read && last_in_part;
@@ -204,8 +210,9 @@ module crb_release #(
   end
 
   // DONE AND ERROR BITS
-  // Done marks a part that has ended, for the completion checks. Error lets the rest of a
-  // part go without its lines, so it is set only after the part's earlier writes landed.
+  // Done marks a part that has ended, for the completion checks. Error flags the part's
+  // packet, from an error that ended it or from a poisoned completion, and is set only after
+  // the part's earlier writes landed.
   logic [3:0][SLOTS-1:0] done;
   logic [3:0][SLOTS-1:0] error;
   logic error_fire;
@@ -262,6 +269,7 @@ module crb_release #(
   logic written_after;
   logic error_here;
   logic error_after;
+  logic done_here;
 
   assign next_line_bank = line_bank + 2'd1;
   assign next_head_bank = head_bank + 2'd1;
@@ -269,14 +277,73 @@ module crb_release #(
   assign written_after = written[next_line_bank][bank_pointer[next_line_bank]];
   assign error_here = error[head_bank][error_pointer[head_bank]];
   assign error_after = error[next_head_bank][error_pointer[next_head_bank]];
+  assign done_here = done[head_bank][error_pointer[head_bank]];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       written_current <= 1'b0;
       error_current <= 1'b0;
+      done_current <= 1'b0;
     end else begin
       written_current <= read ? written_after : written_here;
       error_current <= advance ? error_after : error_here;
+      done_current <= !advance && done_here;
+    end
+  end
+
+  // ERRORED AND ENDED
+  // A part that is errored and ended goes without the lines it still lacks, once every
+  // line write taken before that has landed. A poisoned part can be errored before it
+  // ends, and its last lines can then still be on their way. A part that ended in error
+  // writes nothing more, so for it this only adds a few cycles, as does looking up the
+  // done bit of a new head a cycle late.
+  typedef enum logic [1:0] {
+    DRAIN_IDLE,
+    DRAIN_CLEAR,
+    DRAIN_COUNT
+  } drain_state_t;
+
+  drain_state_t drain_state;
+  logic [3:0][1:0] drain_pending;
+  logic [3:0][1:0] drain_left;
+
+  always_comb begin
+    for (int bank = 0; bank < 4; bank++) begin
+      drain_left[bank] = drain_pending[bank];
+      if (land[bank] && drain_pending[bank] != 2'd0) begin
+        drain_left[bank] = drain_pending[bank] - 2'd1;
+      end
+    end
+  end
+
+  // The count is judged from its flops, so the last line written lands a cycle before the
+  // first read that goes without waiting, and its written bit is set before that read
+  // clears it.
+  always_ff @(posedge clk) begin
+    if (!rst_n || advance) begin
+      drain_state <= DRAIN_IDLE;
+      drain_pending <= '0;
+      skip_current <= 1'b0;
+    end else begin
+      case (drain_state)
+        DRAIN_IDLE: begin
+          if (error_current && done_current) begin
+            drain_state <= DRAIN_CLEAR;
+          end
+        end
+        DRAIN_CLEAR: begin
+          if (lines_clear) begin
+            drain_pending <= queue_count_next;
+            drain_state <= DRAIN_COUNT;
+          end
+        end
+        default: begin
+          drain_pending <= drain_left;
+          if (drain_pending == '0) begin
+            skip_current <= 1'b1;
+          end
+        end
+      endcase
     end
   end
 
@@ -317,6 +384,16 @@ module crb_release #(
     end
   end
 
+  // An error is on its way while it waits in the parser or here, and for the cycle in
+  // which its bit is set.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_busy <= 1'b0;
+    end else begin
+      error_busy <= error_pending || error_count != 2'd0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (error_fire) begin
       error_entry_index[0] <= error_entry_index[1];
