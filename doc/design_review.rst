Design review
=============

The plan was reviewed against the requirements before the RTL was written, by readers who had no part in it and were given only the requirements and the plan.
Each finding below came with a concrete failing case, and the plan was changed as the table says.
A second reading of the plan added findings R2-1 to R2-4.
The last column names the bench run, model or flow step that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 512-byte read at the head whose last completion arrives last: with done-based release the eight lines were read at edges 8 to 15 and the last beat left at edge 18 (19 for nine lines), against the 15-cycle bound.
     - high
     - Per-line written bits. The head request is released line by line as its lines land; done bits still move the head.
     - bench ``test=latency``: 1, 8 and 9-line requests at offsets 0 and 1, as one completion and as four 128-byte completions with the last held back
   * - DR-2
     - The allocator's context write for a reused index lost its bank to a lookup. The prefetch, ranked above the retried write, read the old entry and released eight stale lines.
     - high
     - The allocator write ranks above the prefetch, and the prefetch reads only tags whose context write has landed.
     - release-pipeline model; bench ``test=conflicts`` (reused index under lookups)
   * - DR-3
     - Alternating 16-byte and 192-byte reads put two lines a cycle into one bank's depth-two queue while a registered ``cpl_tready`` fell one edge late with up to five beats in flight, so a line was lost.
     - high
     - A hold on every completion stage, and a registered ``cpl_tready`` with a two-beat skid.
     - bench ``test=conflicts`` with the alternating sequence; queue overflow assertions in the RTL
   * - DR-4
     - Completions of 16 bytes for tags 0 and 4 in one beat, or two of tag 5, need one single-port context macro at the same edge.
     - high
     - One shared read for the same tag, otherwise the second slot holds a cycle.
     - bench ``test=conflicts``: beats with tags (0, 4) and a same-tag pair
   * - DR-5
     - A 72-byte completion from doubleword 0 finishes two lines in its second beat while a 16-byte completion at doubleword 8 finishes a third, against two writes a cycle.
     - medium
     - Such a beat takes two cycles, by the hold of DR-3.
     - bench ``test=random`` mixing 65 to 112-byte and 16-byte completions; per-beat write count assertion in the RTL
   * - DR-6
     - A window-base write with 300 requests outstanding made the next completions fail the tag check. They were dropped, no timeout followed, and the head stopped.
     - high
     - The base reaches the core only when nothing is outstanding, and ``req_ready`` is held low until the head meets the tail.
     - bench ``test=settings``: a base write with about 1,000 requests outstanding, every request answered, no completion dropped
   * - DR-7
     - A rejected request had no done-bit writer and stopped the head. A 512-byte read at ``a[1:0]`` = 2 spans 129 doublewords and was answered with an error.
     - high
     - ``req_len`` holds the length less one, so every encoding is legal. A request across 4 KB or over 128 doublewords is split into two tags with a continuation bit and released as one packet.
     - bench ``test=split``: 512-byte reads at offsets 1, 2, 3, 61 and 63 and reads across a 4 KB boundary
   * - DR-8
     - The reset falls 100 ps after an edge; ``req_ready``, a synchronously reset flop, stays high until the next edge, where a request is taken and lost. With the clock stopped it stays high through the reset.
     - medium
     - Handshake outputs are gated after their flops by the synchronized reset, which asserts asynchronously.
     - bench ``test=resets``: each reset at ten phases of a cycle, clock running and stopped
   * - DR-9
     - At power-on nothing loaded the core's copy of the settings, so the first header carried an unknown base. A fabric reset in mid-write could look like a new write.
     - medium
     - After every core reset the core loads the settings by a level request and acknowledge before ``req_ready`` rises.
     - four-state reset run (first header's tag known); bench ``test=resets`` with a fabric reset in each cycle of a write and a write during a core reset
   * - DR-10
     - A -60 ps SRAM clock offset built by skipping the gate and leaf levels is only about -30 ps at FF, 30 ps off its target.
     - high
     - One target a group between what SS and FF give (about -35 ps for the SRAMs), with the SRAM branch built of the flop branch's cell types.
     - clock figures script at SS and FF after the clock tree; FF hold on the SRAM inputs
   * - DR-11
     - A 16 um bank channel gave about 755 usable tracks for a bank's 1,046 signal pins (139%).
     - medium
     - Channels of about 24 um, kept for routing only, with the queues and read mux at the mouth.
     - global route after the first placement, congestion map over the channels
   * - DR-12
     - Macro rows of 84 um and a 130 um band fill a 298 um outline with no room for halos, and the cell area was low.
     - low
     - The floorplan script derives the band from the synthesized outline less macro rows, halos and margins.
     - CI floorplan check (utilization, keep-outs)
   * - R2-1
     - One beat ends the good completion for line 40 and carries an error completion for the rest. Line 40's write waits in its bank queue, the error sets done, release reads line 40 and clears its written bit, and the write then sets it again. After the ring wraps, a later request that owns line 40 is released with the old bytes and no error.
     - high
     - A part's end, by its last completion or by an error, takes effect only when every line write accepted earlier for that tag has landed.
     - message model; bench ``test=errors``
   * - R2-2
     - A split 512-byte read at 0xF00 whose first part fails and second part succeeds had the error flag only on its first four beats, so the DMA engine, which judges a packet at ``tlast``, took 256 stale bytes.
     - high
     - The error flag holds from the first failing beat through ``tlast``, across the continuation tag, and the ``tlast`` flag is decisive.
     - message model; bench ``test=errors``
   * - R2-3
     - After a completion timeout the tag is reused about 1,500 cycles later, and the host's late completion for the old read passes both tag checks and is released as the new request's data.
     - high
     - A timeout has its own status. The allocator stops, the core drains, moves to another tag window and drops completions of old windows. A window left is used again only after a core reset.
     - message model (with the rule switched off it shows the fault); bench ``test=errors``
   * - R2-4
     - A fabric reset as the core takes a new window base: the registers go to zero while the core's synchronizer still shows the request, and a base going from 0101 to 0000 can load as 0100. No reset length covers a handshake held over a drain.
     - medium
     - A transfer register that reset does not clear and that changes only while the handshake is idle. The core copies it at once into a holding register and applies it after the drain.
     - register unit bench; bench ``test=resets`` (fabric reset in each cycle of a transfer)

Poisoned completions
--------------------

Release 1.1 reads the poisoned bit of the completion header, as a functional ECO on the routed database of release 1.0.
The plan of that change was reviewed in the same way before the RTL patch was written (E-1, E-2).
Two more faults, E-3 and E-4, were found by reasoning while the release engine's part of the patch was written, and the patch closes them too.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - A 512-byte read answered by eight 64-byte completions at a full 512-tag window, the second poisoned with status 000. Handled as an error, it ends the part, the release sends the rest without waiting and frees the index, and a waiting 64-byte request is sent on the same tag. The third to seventh completions of the old read are dropped for length, and the eighth (byte count 64) lands in the new request's line and is released as its data with the flag at 0.
     - high
     - A poisoned completion does not end its part. It is written like a good one and sets the tag's error bit through the error queue but not its done bit, and the release skips waiting only for a part that is errored and ended.
     - message model (``messages``, and ``messages_poison_end`` with the rule off); bench ``test=poison_window``, ``test=poison_multi``
   * - E-2
     - A 128-byte part is outstanding and a poisoned completion arrives with status 000 and byte count 256. Folded into the status as an error code, it skips the length check, is accepted, ends the part and counts in ``ERROR_COUNT``, where the same completion without the bit is dropped and counted in ``DROP_LENGTH_COUNT``.
     - medium
     - The bit travels in its own flops beside the status through both header stages, and a poisoned completion is checked as a good one.
     - bench ``test=poison_drop`` (counters read over AHB)
   * - E-3
     - A poisoned part whose error bit is set by its second completion, and whose last completion then ends it while that completion's lines still wait in their bank queues. With "errored and ended" taken from the error and done bits alone, the release skips the lines still on their way, reads stale lines, and their late writes leave written bits set for the next pass of the ring.
     - high
     - The release skips lines only once the part is errored and ended and every line write accepted before that has landed: it waits for stage C to clear, takes the bank queues' counts and lets them drain.
     - pipeline model (``pipeline``, and ``pipeline_skip_drained`` with the rule off); bench ``test=poison_random``
   * - E-4
     - A poisoned last completion of the part at the head. Its lines land at once, and the release reads the last line three cycles later, one cycle before the error bit, which waits for the same writes in the error queue, reaches the release. The packet leaves with the flag at 0.
     - high
     - No line is read while an error or poisoned completion is on its way to its error bit, in stage C or in the error queue, and in the cycle after.
     - pipeline model (``pipeline_error_busy`` with the rule off); bench assertion on every run and ``test=poison_head``
