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

Derivative crb1k
----------------

The plan of the derivative ``crb1k`` (1,024 tags, release 1.2) was reviewed, and findings D-1 to D-6 changed it as the table says.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D-1
     - Aligned 64-byte reads at a 1 µs round trip. A completion is 20 doublewords and a header starts only at doubleword 0 or 8, so the first completion fills beat n and doublewords 0 to 3 of beat n+1, the second runs from doubleword 8 of beat n+1 to doubleword 11 of beat n+2, and the third waits for beat n+3. The port takes two completions every three beats, 45.3 GB/s of payload, so the first target of 60,800 MB/s, set against the tag bound of 64.7 GB/s, could never be met. A figure counted in accepted beats, as ``link_mbps`` is, reads about 68,000 MB/s at any tag count.
     - high
     - ``short_read_mbps`` counts the payload bytes released on ``rel_``. The plan tables the bounds (port 45.3, ring 64.2, tags 64.7, release 68.0 GB/s), and the target is 95% of the port's bound, 43,000 MB/s, against about 32,300 for release 1.1.
     - the bench's short-read run on crb1k (``FIGURE short_read_mbps``, goal ``bench_short_read_mbps`` of at least 43,000) and on release 1.1's copy
   * - D-2
     - A 64-byte read at a nonzero offset takes two lines, so the ring's 1,016 usable lines hold 508 reads, 32.1 GB/s at 1 µs, no better than 512 tags.
     - medium
     - The plan and the integration notes say that only aligned short reads gain. The bench records ``short_unaligned_mbps`` without a target.
     - the bench's unaligned short-read run on crb1k and on release 1.1's copy
   * - D-3
     - The extra 2:1 level of each lookup was priced at 15 ps against release 1.1's +38.9 ps. Paths in this block average about 30 ps a cell, the doubled fanout of each index bit adds a buffer stage (the worst path already has a 58.9 ps ``BUFx3`` stage at a fanout of 27), and earlier 1,024-tag placements ran to -32 ps. About -21 ps is the likelier outcome.
     - medium
     - Release 1.1's RTL is placed at 1,024 first and the parser's and release's lookups are reported. The named fallback registers the bank-level result and moves the final select to the next stage, with the release decision kept to one cycle.
     - the timing record of crb1k's first placement, within 5% of the period before routing
   * - D-4
     - A ceiling of 162,000 cells was planned for crb1k, which relaxes a locked limit. crb's ceiling of 100,000 is already twice the 50,000 cells that were planned at 1,024 tags, and the estimate for crb1k, 77,177 x 1.062 plus 1% of spare cells, is about 83,000.
     - medium
     - The ceiling of crb1k is 100,000.
     - crb1k's locked limits and the sign-off's cell count
   * - D-5
     - There are 16,384 / ``TAG_WINDOW`` windows, and each completion timeout leaves one, once its drain ends, until a core reset, so crb stops taking requests after 32 timeouts and crb1k after 16. The plan did not list this, and it said that the window compare doubles, where the index grows from 9 to 10 bits and the window field shrinks from 5 to 4.
     - medium
     - The plan lists the window count, the register widths and the stop after 16 windows, and the bench's error run uses up all 16.
     - the bench's error run on crb1k, with ``WINDOWS_EXHAUSTED`` and ``req_ready`` checked
   * - D-6
     - Chains of about 1,000 flops were planned. No chain changes domain and the ``clk_fab`` chain has fewer than 100 flops, so the 15 ``clk_core`` chains must take all the other scan flops, well over 1,000 each.
     - low
     - The plan states the split, about 1,072 ``clk_core`` flops a chain by the trial synthesis's register count.
     - the scan shift simulation through every chain, and the CI scan check

The covering runs stand as follows, with the bench figures from ``signoff run --only lock,design,bench,coverage,mutants`` on each level at commit ``f8be9f2``.

.. list-table::
   :header-rows: 1
   :widths: 7 43 20 30

   * - Item
     - Run
     - State
     - Result
   * - D-1
     - bench, short-read run on crb1k
     - run
     - ``short_read_mbps`` 45,342, at the completion port's bound, against the goal of 43,000
   * - D-1
     - bench, short-read run on release 1.1's copy
     - run
     - ``short_read_mbps`` 32,372, held by the 512 tags
   * - D-2
     - bench, unaligned short-read run on crb1k and on release 1.1's copy
     - run
     - ``short_unaligned_mbps`` 32,173 on crb1k, 32,215 on release 1.1
   * - D-3
     - first placement of crb1k, timing record (*Timing record of crb1k's first placement*)
     - run
     - after the tree and setup repair, worst ``clk_core`` slack +33.7 ps, parser lookups +223.6 ps, release lookups +309.7 ps, so the fallback was not needed
   * - D-4
     - locked limits of crb1k
     - read
     - ``cells = 100000`` in ``signoff/crb1k.limits.toml``
   * - D-4
     - sign-off cell count of crb1k
     - run
     - 82,546 placed cells, 1,092 of them spare cells, under the ceiling of 100,000
   * - D-5
     - bench, error run on crb1k
     - run
     - pass, all 16 windows left to timeouts, then ``WINDOWS_EXHAUSTED`` at 1 and ``req_ready`` at 0 until a core reset
   * - D-6
     - scan shift simulation of crb1k's routed netlist (``check scan``)
     - run
     - pass, 16 chains of 95 to 1,083 flops, 16,171 flops, 1,147 bits through each
   * - D-6
     - CI floorplan and scan rules on crb1k's placement (``make crb1k-check-floorplan``)
     - run
     - pass, chain 15 of 95 ``clk_fab`` flops and 15 ``clk_core`` chains of 1,071 or 1,072, the 84 spare flops off the chains with their inputs tied

The error run of the bench takes the window from a bench define, checks it against ``CONFIG``, and leaves windows until ``WINDOWS_EXHAUSTED`` reads 1, then checks that no request is taken before a core reset, on both sizes.

Bus error responses
-------------------

The plan of release 1.3, the ERROR response at unmapped addresses made as a metal-only ECO on ``crb1k`` (``crb1k-metal1``), was reviewed against the requirements, and findings M-1 to M-4 changed it as the table says.
The AHB sequences, the fabric reset in each cycle of the response, the scan links and the spare count were worked through and held.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - The north inputs are timed in shift against the mean ``clk_scan`` arrival with a minimum delay of 0, and the fabric flops capture about 36 ps after it at FF, so a new input path needs about 47 ps of data delay. A decode of the input buffer, one NAND2 and the last gate gives 30 to 40 ps, which meets the functional mode and misses shift hold by 10 to 17 ps.
     - high
     - The need is taken from the shift mode, and two spare buffers go on the first-cycle flop's D net after the last gate, where every input meets.
     - sign-off's hold in shift at FF on crb1k-metal1, and the new paths of the ECO record in both modes
   * - M-2
     - Sign-off wants a buffer at every digital port. ``ahb_hreadyout`` and ``ahb_hresp`` were constant in crb1k and had none, so driven straight from the output gates both fail the electrical check.
     - high
     - A spare buffer behind each output gate is its port buffer.
     - sign-off's electrical check on crb1k-metal1
   * - M-3
     - Gates near the fabric registers sit about 100 um below the north pins. In crb1k a port buffer 82 um from its pin read 6.5 ps worse in the shift model than in flat timing, against 2 ps allowed, and cells cannot move in a metal-only change.
     - medium
     - The port buffers come from the spare group nearest the pins (about 45 um away), the port nets run on M5 to M7, and make reads the views back in both modes before sign-off.
     - the views read-back of crb1k-metal1 in both modes
   * - M-4
     - A spare flop's clock pin loads its ``clk_fab`` leaf and delays the leaf's other flops. If crb1k's worst shift-hold endpoint (+2.7 ps at FF) is on that leaf, it can go negative.
     - low
     - The leaf is chosen after the worst hold endpoints of both modes at FF are listed, and none with an endpoint under 16 ps is taken.
     - sign-off's hold in both modes at FF, and the ECO record's leaf table

The covering runs stand as follows.
The sign-off figures come from ``make signoff`` at commit ``8ab6ca1`` in a fresh clone (``runs/signoff.csv``), and the read-back and the ECO record from the same layout, which every build since ``dcf2e9f`` has given byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 7 43 20 30

   * - Item
     - Run
     - State
     - Result
   * - M-1
     - sign-off ``slack`` of crb1k-metal1, hold in both modes at SS and FF
     - run
     - pass, worst +1.6 ps in shift at FF, on crb1k's endpoint ``u_regs.window_base_q[0]`` (+2.7 ps on crb1k)
   * - M-1
     - new paths of the ECO record (*Metal-only ECO of crb1k-metal1*, section New paths)
     - run
     - the first-cycle flop's D holds +58.4 ps in shift at FF and +80.2 ps in the functional mode at FF, against the need of about 47 ps
   * - M-2
     - sign-off ``electrical`` of crb1k-metal1
     - run
     - pass, 13 of 13 items, ``ahb_hreadyout`` and ``ahb_hresp`` each behind a spare ``BUFx2`` 45 um from its pin
   * - M-3
     - views read-back of crb1k-metal1 in both modes (``make crb1k-metal1-readback``)
     - run
     - pass, the north outputs within 2.9 ps of flat timing with their port buffers and within 1.7 ps without, at SS and FF in both modes
   * - M-4
     - sign-off ``slack`` of crb1k-metal1, hold at FF in both modes
     - run
     - pass, +11.0 ps in the functional mode and +1.6 ps in shift
   * - M-4
     - leaf table of the ECO record (section Clock leaves and hold)
     - run
     - the spare flops on ``clk_fab`` leaves 3 and 1, whose flops lost at most 2.6 ps of hold and keep +25.4 ps or more at FF

Revision B0
-----------

The plan of release 1.4, ``crb1k-b0`` with change 2 in the RTL and each data register's stored polarity chosen in the RTL, was reviewed against the requirements, and findings B-1 to B-5 changed it as the table says.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-1
     - With the done, error and written bits true (3,072 flops with their inverters), one inverter a bit where the data path's parity comes out wrong at ``rel_tdata`` and some hundreds of control registers, about 27% of crb1k's 14,500 flop inverters stay, against a goal of 25%.
     - high
     - Those bits are stored complemented too.
     - the census after B0's synthesis and at sign-off
   * - B-2
     - crb1k's floorplan derives the outline from the synthesized area, so B0's smaller netlist would get a die about 1.5 um narrower and 2 um shorter and every pin would move, failing the frozen outline, pins and pin order. Built as a chain of its own, B0's sign-off could also start before crb1k's routed database exists.
     - high
     - B0 takes its die, core and pins from crb1k's routed database, and make builds it after crb1k's finish.
     - the frozen check of crb1k-b0 in ``make signoff``
   * - B-3
     - Paths into the SRAM data pins are among the shortest at FF. Taking an inverter off them brings a hold buffer back, about 90 to 120 um2 over the write-data pins against a margin of about 110 um2 to the area goal.
     - medium
     - A register whose path into an SRAM pin is hold-critical at FF keeps its inverter.
     - the hold buffers and cell area at B0's trial layouts and sign-off
   * - B-4
     - B0's cell is ``crb1k`` and A1's is ``crb``, so with B0's views the top level's instance does not link until its master changes.
     - low
     - The integration notes say that only the instance's master changes.
     - the integration notes and the views read-back of crb1k-b0
   * - B-5
     - With about 12,500 fewer cells and 4% less area, the SLVT share, the hold-buffer share and the idle ratio rise with no path changed.
     - low
     - The plan gives crb1k's figures (2.12% SLVT, 1.81% hold buffers, 6.6% idle), far inside their limits at B0's size.
     - the project's cell and power checks on crb1k-b0

The covering runs stand as follows.
The sign-off figures come from ``signoff run signoff/crb1k_b0.toml`` on the layout of ``8eaf905`` (``runs/signoff.csv``), and the census, trial layouts and project checks from the record *crb1k-b0: register polarity and change 2 in the RTL*.
``make signoff`` of all five levels has not passed, so B-2 is covered by the level's own runs only.

.. list-table::
   :header-rows: 1
   :widths: 7 43 20 30

   * - Item
     - Run
     - State
     - Result
   * - B-1
     - census after B0's synthesis and on its routed netlist (``make crb1k-b0-checks``)
     - run
     - fail: 11,360 after synthesis and 11,273 routed, against at most 3,609; the flags went from 1,626 inverters on QN nets to 28, though 1,912 inverters now stand before their D pins, and the 512-bit realigner stages keep theirs as fanout buffers
   * - B-2
     - the floorplan's own check of die, core and pins, ``make crb1k-b0-check-frozen FROZEN_STAGE=6_final``, and sign-off's frozen check
     - run
     - pass for the project's check (die, rows and 1,446 pins as crb1k's); sign-off's frozen check cannot read crb1k's DEF under the top ``crb1k`` (``tool:`` row)
   * - B-3
     - trial layout D, with write-queue entry 0 complemented, against G2, with the queues as they were
     - run
     - D had 120 um2 more hold buffers than crb1k, as the finding estimated; G2 keeps the queues and still has 66 um2 more, mostly on the parser's skid, ``beat_data`` and the header queue
   * - B-4
     - views read-back of crb1k-b0 in both modes (``make crb1k-b0-readback``), and the integration notes
     - run
     - pass, the views name the cell ``crb1k``; the notes say that only the instance's master changes
   * - B-5
     - ``check cells`` and ``check power`` on crb1k-b0
     - run
     - pass for the shares (hold buffers 2.33%, SLVT 0.93%, idle ratio 6.4%); the block did not shrink, so the shares did not rise as feared

Fabric reset release
--------------------

Release 1.6 serves an AHB transfer at the first ``clk_fab`` edge after a fabric reset, with one wait state, by releasing ``rst_fab_n`` synchronously to ``clk_fab`` and letting the port's address-phase flops take it directly (*Interface of the completion reorder buffer*, section Resets).
The change was reviewed in the same way, from the requirements and the interface only, and findings R-1 to R-5 were weighed against the design as the table says.
Back-to-back transfers at the first two edges, write data held across the wait state, IDLE and BUSY transfers at the first edge, another slave's wait states, a reset during the wait state or an ERROR response, and a core reset at the same time were worked through and held.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - An unmapped transfer at the first edge on crb1k-metal1: if the ERROR machine is held by the synchronized reset at the second edge and only the address flops hold, the wait state ends with OKAY and the ERROR response is lost or lands on the next transfer.
     - high
     - None needed: ``error_first_q`` is an address-phase flop on ``rst_fab_n`` that holds through the wait state, and ``error_second_q`` follows it after the release, so the wait state is followed by both ERROR cycles.
     - ``test=registers,bus_errors`` and ``test=resets`` of crb1k-metal1 and crb1k-b0 (unmapped transfers at the first edge)
   * - R-2
     - If the synchronizer's reset pins were left untimed, a release early or late in the window would give zero or two wait states.
     - medium
     - None needed: the release is timed into the port's flops and the synchronizer alike, with a minimum input delay of 0 from the mean clock arrival, so recovery and removal hold at both.
     - sign-off's ``slack`` check (recovery and removal items)
   * - R-3
     - A metal-only or frozen-netlist revision cannot swap scan flops for flops with an asynchronous reset.
     - medium
     - None needed: every level is laid out in full from its RTL since release 1.5.
     - each level's whole sign-off
   * - R-4
     - A top level that tied the ``HREADY`` multiplexer's input from crb, crb-eco1 or crb1k high, since their ``ahb_hreadyout`` was constant, loses the first transfer after a fabric reset.
     - low
     - The integration notes ask for ``ahb_hreadyout`` at the multiplexer in every revision, and for ``rst_fab_n`` to be timed as a north input with its minimum.
     - *Integration notes*, section Resets
   * - R-5
     - If the release missed its budget, the address-phase flops could leave reset at different edges and split a transfer's address from its valid flag.
     - low
     - Not changed: the case is outside the interface's timing, and ``read_index_q`` already has no reset.
     - none
