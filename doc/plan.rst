Plan of the completion reorder buffer
=====================================

The completion reorder buffer (``crb``) takes read requests from the DMA engines, tags them and forwards a header to the PCIe 6.0 x8 controller, writes the completions that return out of order into a 64 KB ring of 64-byte lines, and releases each request's data in request order.
It is one flat level on ASAP7, closed at 1.0625 GHz (941 ps) at SS (0.63 V, 100 C) with 5% OCV, with hold also at FF (0.77 V, 0 C).
What is seen at the ports and registers is specified in the interface note (*Interface of the completion reorder buffer*); this note gives the architecture, sizes, floorplan and clocking.
The units and their pipelines are described in *Units of the completion reorder buffer*.

Sizing
------

The link carries 64 GB/s in each direction.
The ring takes two line writes and gives one line read a cycle, so reads run at 64 B x 1.0625 GHz = 68 GB/s, 6% above the link.
Two line writes a cycle (136 GB/s) absorb a beat that finishes two lines, and leave room for a bank to catch up after losing a cycle to a read.

The tag window bounds the requests in flight.
By Little's law, 64-byte reads at 64 GB/s need 10^9 requests a second, so a 1 µs round trip needs 1,000 tags for full rate and 512 tags give half rate.
We plan 1,024 tags (``TAG_WINDOW``) and accept 512 to 1,024 after the first synthesis, whichever lands nearest 50,000 placed cells.
The first synthesis gave 66,229 cells at 1,024 and 62,362 at 512, so ``TAG_WINDOW`` is 512.

The planned size of about 50,000 placed cells did not hold, and the plan takes the size that the build measures.
The routed block has 76,516 standard cells (11,370 um2) besides its macros, taps and fill, made up as follows (``scripts/flop_inverters.py placed`` on the final build, *Inverters behind the QN-only flops*):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Cells
     - Count
     - Area (um2)
     - Share of area
   * - registers (scan flops)
     - 15,146
     - 5,522.5
     - 48.6%
   * - inverters behind the QN-only flops
     - 14,535
     - 643.5
     - 5.7%
   * - hold buffers
     - 3,658
     - 308.7
     - 2.7%
   * - port buffers
     - 1,393
     - 103.5
     - 0.9%
   * - repair buffers, inverters and resized gates
     - 7,045
     - 585.0
     - 5.1%
   * - clock tree buffers and clock gates
     - 1,147
     - 245.8
     - 2.2%
   * - other logic
     - 33,592
     - 3,960.9
     - 34.8%

Every ASAP7 scan flop has only an inverted output, and synthesis keeps each register's true value so that the equivalence check and sign-off pair registers by name, so each flop read through its true value drives an inverter.
Most of these inverters feed AO32 cells used as two-input multiplexers, and no cell of the allowed set takes one inverted input, so synthesis cannot absorb them; a trial of a register policy that may store complements took off 48 of them and gave a larger routed block.
Revision B0 of crb1k sets the polarity in the RTL instead (section Revision B0 of crb1k).

The ring is 64 KB (1,024 lines) at any ``TAG_WINDOW``.
At the sustained workload (512-byte reads, 0.5 µs round trip) about 32 KB are in flight, half the ring.
A request takes one to nine lines, and the allocator waits for nine free lines and two free tags, so its ready output does not depend on the request it would take.

.. list-table:: Memories
   :header-rows: 1
   :widths: 20 22 10 48

   * - Use
     - Macro
     - Count
     - Organization
   * - data ring
     - ``fakeram7_256x256``
     - 8
     - four banks (line bits [1:0]) of two halves (bytes 0 to 31 and 32 to 63), 256 lines a bank
   * - tag context
     - ``fakeram7_256x32``
     - 4
     - four banks (tag bits [1:0]): start line 10, offset 6, length 10, queue 4, continuation 1, first part of a split 1
   * - done and error bits
     - flip-flops
     - 2 x ``TAG_WINDOW``
     - set by the completion path, cleared at release
   * - written bits
     - flip-flops
     - 1,024
     - one a ring line, set at the bank write, cleared at the read

The macros are single-port, with a 218 ps clock-to-output and 50 ps setup and hold.
They have a typical timing view only, so sign-off derates them by 10%, and every figure that rests on them is an estimate.
Their area is 8 x 33.25 x 84 + 4 x 8.36 x 42 = 23,749 um2.

Data flow
---------

Requests arrive on the east edge.
The allocator gives tags in request order and a contiguous run of ring lines, so release order, tag order and ring order are the same.
A request that crosses 4 KB or spans more than 128 doublewords is split into two tags, the second with a continuation bit, and is released as one packet over the same run of lines.

Completions arrive on the west edge, up to two starting a beat.
The parser splits each beat into its completions, decodes the headers and checks the tags, and looks up each tag's context.
Each completion's line follows from its byte count (``line = start + ((offset + bytes - byte count) >> 6)``) and its doubleword shift from its lower address, so the realigner lanes rotate the payload while the context read is in flight.
The controller splits completions at 64 or 128-byte boundaries, so each ring line belongs to exactly one completion and is written once, whole, without a mask.

Each line sets its written bit one edge after it is in its bank.
The release engine releases the head request line by line as its written bits come up, so the last completion of a long request does not wait for the lines before it, and the head moves at a part's last line.
A successful part's done bit is set when its last completion is taken and serves only the tag check, which drops any later completion for the part.
An error completion sets its part's error bit only when every line write queued ahead of it has landed, and the release reads the rest of an errored part only from the edge after those writes' written bits are set, so no late write can leave a written bit behind a released line.
A ring line is free for allocation from the edge at which it is read for release.
The first part of a split request carries a split bit, and the release ends a packet at a part's last line unless that bit is set.
The release engine reads done bits for the head and the next two tags from registered indexes, so one-line requests release back to back.
It reads one line a cycle in ring order, which visits the four banks in turn.

Release loop
~~~~~~~~~~~~

The release loop is one cycle by architecture: the head pointer, the done-bit lookup across all tags, and the context that gives the next request's line count together decide the next head.
We keep it one cycle by registering the lookups of the head and the next two indexes and by prefetching contexts into a short queue ahead of the head, so the cycle that advances the head only selects among registered values.

Latency budget
~~~~~~~~~~~~~~

The requirement is 15 cycles from the edge that takes a completion's last beat to the release of the beat that carries its last byte, for a request at the head with no bank conflict.
It holds for any length because the head is released line by line.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 1
     - input register
   * - 2
     - parser register (slot split, fields)
   * - 3
     - realigner rotate; context macro read
   * - 4
     - line assembled, line index from context
   * - 5
     - bank write
   * - 6
     - written bit set
   * - 7
     - written-bit lookup register at the release engine
   * - 8
     - line read issued to the macro
   * - 9
     - read data registered after the bank mux
   * - 10
     - output realigner register
   * - 11
     - output register, ``rel_tvalid``

Four cycles are left for stages that timing adds, and the bench run ``test=latency`` checks the bound.

Throughput hazards
~~~~~~~~~~~~~~~~~~

A release read wins its bank, and a write that loses waits in its bank's queue (depth two).
Every stage of the completion path has a hold, and ``cpl_tready`` comes from a flop with a two-beat skid behind it, so beats in flight when a queue fills are kept.
Two completions in one beat that hit one bank take two cycles, and so does a beat that completes more than two lines.
Tag-context arbitration gives lookups the first slots (two lookups of one tag share a read, and two in one bank hold the second a cycle), then the allocator write, then the release prefetch, which reads only tags whose context write has landed.

Protocol models
---------------

Two Murphi models in ``model/`` check the reorder protocol (``make model``, outside CI, with the Debian package ``rumur``).
The message model has requests, split parts, completions in any order across tags, error and timeout statuses, late answers after a timeout, tag windows and the window base.
The pipeline model runs the completion path and the release engine cycle by cycle, with the input skid, both kinds of bank, the write queues, the error wait, the context prefetch and the registered lookups of the release decision.
Both check that a ring line has one owner, that a beat released without the error flag carries its own request's bytes, that packets leave in request order, and that nothing hangs, counting the DMA side as free to stop sending at any time.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Model
     - Size
     - States
     - Time
   * - messages
     - 4 tags, 4 lines, parts of 1 to 3 lines, 2 windows, 3 writes in flight
     - 2,381,662
     - 58 s
   * - pipeline
     - 4 tags in 2 context banks, 4 lines in 2 data banks, queues of 2, skid of 2
     - 486,227
     - 27 s

The models found the cases that the rules above close: an error that ends its part before an earlier write lands, an error flag that drops inside a split packet, a late answer after a timeout taken as a later request's data (also during the drain), a window base applied with requests outstanding, a prefetch of a stale context (either half of the DR-2 fix prevents it alone at this size, and we keep both), an error bit set while its part's write is still in the pipeline, a completion looked up before its context is written, and ``tlast`` decided from the next part's context.
Each rule is a constant in its model, and ``make model`` also runs each model with one rule off and requires the counterexample.
A header leaves at the edge where its part's context write lands, never before.

The models leave out the output path (``rel_tready`` stays 1), latency, the fabric reset and the settings crossing.
At their size a bank's write queue never holds more than one line and two errors never wait at once, so the queue-full hold, the overflow check and the stall for a third error are covered only by the bench (``test=conflicts``).
In the message model a part's tag, lines and header are one step, so a part accepted but not sent when a timeout arrives is left to the bench (``test=errors``).

Errors, timeouts and settings
-----------------------------

A completion for a tag that is not outstanding, or with a byte count over its request's length, is dropped and counted.
An error completion ends its request with the error flag, and the release sends the rest of the request at once, with the flag set from then on through ``tlast``.

A completion timeout stops the allocator until nothing is outstanding.
The core then moves to the next tag window that it has not left since its reset, and drops completions of old windows, because the host can still answer a timed-out read late.
A window left is not used again until a core reset, and with none left the allocator stays stopped.
There are ``16384 / TAG_WINDOW`` windows.

The tag window base is the only setting read per request.
It crosses from ``clk_fab`` through a transfer register that only changes while its handshake is idle, into a holding register in the core, and is applied only when nothing is outstanding, so a reset of either side in any cycle leaves the core with a whole value.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Period
     - Edge
     - Use
   * - ``clk_core``
     - 941 ps
     - west, middle
     - the controller's user clock, main domain
   * - ``clk_fab``
     - 2.5 ns
     - north
     - AHB-Lite registers, asynchronous to ``clk_core``
   * - ``clk_scan``
     - 5 ns
     - south
     - scan shift only

Setup uncertainty is 3% of each period (28.3 ps, 75 ps and 150 ps) and hold uncertainty 10 ps.
``crb_clock_mux`` selects ``clk_scan`` for both domains when ``scan_mode`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``clk_fab``
   * - ``shift``
     - 1
     - 1
     - ``clk_scan`` through both muxes

Each reset is asserted asynchronously and released through ``crb_reset_sync`` in its own domain.
``rst_fab_n`` is released synchronously to ``clk_fab``, as AHB-Lite requires, so the AHB port's address-phase flops take it directly and serve a transfer at the first edge after the release with one wait state, while the registers behind them follow the synchronizer.
Every other control flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
Data registers that are read only under a valid flag of their own have no reset, which saves a gate on every datapath bit, and the four-state reset run checks that no control output is unknown after reset.
The handshake outputs are gated after their flops by the synchronized reset, so they fall when the reset asserts.
The reset lengths and what each reset does alone are given in the interface note.

Clock gates (``crb_clock_gate``, the ASAP7 ICG with its test enable on ``scan_en``) sit on every wide register group, high enough in the tree that the ungated part is small, because the 15% idle limit counts the clock tree itself.

Scan
~~~~

Sixteen chains: fifteen on ``clk_core`` flops and one on ``clk_fab`` flops, so no chain changes domain.
Flops are swapped to scan flops after the floorplan and stitched by location after the first global placement, and the chains are ordered again along the clock tree once it stands (see *Hold repair*).
The scan ports stand in the RTL with their outputs tied, and sign-off lists them as inserted.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Edge
     - Ports
     - Budget
   * - west
     - ``cpl_``, ``hdr_``
     - 380 ps in and out
   * - east
     - ``req_``, ``rel_``
     - 470 ps in, 500 ps out
   * - north
     - ``ahb_``
     - 1.25 ns in and out

Budgets count from the mean clock arrival at the registers, with minimum delays of zero.
Every port has a register directly behind it, so a 941 ps cycle leaves 561 ps (west) or 441 ps (east, outputs) for the pin, the wire and the register.

Floorplan
---------

The outline is 1.5 times taller than wide at 52% utilization with macros, so the wide buses get the long west and east edges and data runs west to east across the middle.
Utilization here means the floorplan's: the synthesized netlist's cells, each flop counted at the size of the scan flop that replaces it, plus the macros, over the core, before the clock tree and hold repair add their cells.
``flow/outline.tcl`` divides that area by 0.52, takes a core 1.5 times taller than wide snapped to whole sites and rows, and adds four rows on every side for the supply mesh and the pins.
For the frozen netlist this gives 10,201 um2 of cells and 23,749 um2 of macros, a core of 208.6 x 312.9 um at 52.0%, and a die of 210.8 x 315.1 um (66,410 um2), inside the limits' goal of 64,500 to 68,400 um2, which is 50.5% to 53.5% with the same margin.
At the end the clock tree, hold and repair buffers raise the core's utilization to about 54% (``check cells``).
The floorplan script derives every size below from the outline.

- Two macro rows: banks 0 and 1 along the north edge, banks 2 and 3 along the south edge.
  In a bank the two 256x256 macros face each other across a channel of about 24 um, so their pin edges share it and it opens onto the logic band.
  The south row stands as ``MY`` (west half) and ``R0`` (east half), and the north row is turned upside down (``R180`` and ``MX``), so that in both rows the clock, enable and address pins, at one end of the pin edge, sit at the channel's mouth and the read data at its far end.
  A bank has 1,046 signal pins on M4 and the macros block M1 to M4, so the channel is kept for routing, with no cells and no straps.
- The logic band in the middle: parser and realigner lanes in the west third, bank queues and the read mux under the channel mouths, tag-context macros, done bits and release engine in the centre, output realigner, request input and allocator in the east third.
  The header register sits at the west edge.
- The AHB registers sit in a corner of the band under the north edge's margin, beside their pins.
- Halos around the macros, soft blockages in the channels' far ends, and pins spread over the band's height on each long edge.

A port's buffer that global placement leaves more than 40 um from its pin is moved next to it, before repair and again after the tree's repair, which can take a port buffer out.
From then on the port buffers are kept from repair, so that each port's first cell stays at its pin and the timing models, which lump the port net, agree with flat timing.

Signals use M1 to M7.

Clock tree and schedule
-----------------------

The ``clk_core`` tree is built from the west-edge port with ``set_wire_rc -clock`` on M5 and a strong buffer.
Its insertion delay must stay within 350 ps at SS, to balance with the controller's tree across the west interface, and skew among flops without a scheduled offset within 80 ps.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Group
     - Planned offset
     - Reason
   * - SRAM clock pins, all 12
     - about -35 ps
     - 50 ps input hold at every corner on about 2,300 pins, and the 218 ps read access
   * - release loop registers
     - 0 until a report asks
     - the loop is one cycle by architecture

The SRAMs take their clock from a tree level above the clock gates, which gives the early arrival.
Their clock pins leave the net while the tree is built, and each then gets a branch of its own from the nearest tap that arrives early enough: a strong buffer beside the tap, delay buffers behind it, and a channel buffer at the mouth of the macro's pin channel.
The branch's first buffer loads its tap, which the tree was not balanced for, so a tap is taken only where every register below it still arrives no later than the latest register did without the branches; on crb1k three branches on the tap above the release engine's flag registers had set the latest arrival and widened the skew by about 2 ps.
A structural offset scales with the corner (cells run about twice as fast at FF, a wire not at all), so the one target sits between what SS and FF give.
After routing, the ECO sets each branch on extracted wires to the delay buffers and the sizes and thresholds (LVT or RVT) of its head and channel buffers that bring the pin nearest the target at the worse corner, because RVT cells slow down more than LVT ones from FF to SS and so set the ratio between the corners.
It refuses a choice that makes a register below the tap arrive after the latest register does, by the same rule.
Every offset stays within 100 ps of nominal and is reached within 25 ps of its target at SS and at FF, and we aim at 15 ps.

The schedule table gives every scheduled clock pin and the groups held at nominal, with the achieved arrival relative to the mean arrival at the registers without an offset, at SS and FF on the routed database's extracted parasitics, each corner in a session of its own.
Its rows are written by ``scripts/check_clock`` (``make check-clock SCHEDULE_TABLE=doc/schedule_table.rst SCHEDULE_RUN=...``), and its first line names the run.

.. include:: schedule_table.rst

Hold repair
~~~~~~~~~~~

The flow repairs hold at FF with a margin of 8 ps after the tree, after global routing and in the ECO on the routed block.
The ECO, the final report, the hand-off views and the project's clock and power checks time the routed block on wires extracted as sign-off extracts them (``flow/extract.tcl``), since the layout tool's own extraction read the shift-mode hold paths from the north inputs up to 7 ps better than sign-off.
The margin covers the move from the global route's estimate to the extraction (1.9 ps) and leaves about 4 ps for timing the block flat inside the top level, where hold has been seen 4 to 6 ps worse than for the block alone.
The derates and the 10 ps hold uncertainty are in the flow's constraints already.
``runs/hold_buffers.rst`` gives the figures.

After the tree is built, the scan chains are made again from whole leaves of the tree (``flow/scan_order.tcl``), before hold repair.
Each chain visits its leaves from the latest-clocked to the earliest at FF, so a link inside a leaf shares its clock path up to the leaf buffer and a link between leaves launches no earlier than it captures.

Power
-----

Rails on M1 and M2, straps on M5 and M6 over cells and macros (the macros' supply pins are M4 stripes), and an M8 and M9 mesh with the block's supply pins on M9.
M7 carries signals.
Static drop stays within 3% on each rail at the workload's power, with 6 mW per 256x256 macro and 1.5 mW per 256x32 macro (54 mW for the twelve).
Cells are RVT and LVT, with SLVT only on paths that need it (at most 32% of cells).
Idle standard-cell power, with ``clk_core`` running and nothing outstanding, must stay within 15% of the sustained workload's.

RTL freeze
----------

The RTL is frozen at commit ``ad69942``, which set ``TAG_WINDOW`` to 512.
At that commit the bench covers 99.8% of the RTL's lines and 99.4% of its branches, and CI checks coverage from then on.
A later change to the RTL needs a reason from a report, a review or a failing test, and is recorded in ``runs/``.

Hierarchy
---------

The block is one flat level, so flat timing across a hierarchy has nothing to judge here.
At about 50,000 cells and 12 macros the whole block lays out in minutes, and a partition would only add boundary budgets.

Levels and their layouts
------------------------

Each release adds a level, and every level is laid out in full from its own copy of the sources, which make patches from the level before it.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Level
     - Sources
     - Die, core and pins
   * - ``crb``
     - ``rtl/``, ``tb/`` and ``model/``
     - its own, from ``flow/outline.tcl``
   * - ``crb-eco1``
     - crb's with ``eco/eco1.patch``
     - crb's
   * - ``crb1k``
     - crb-eco1's with ``crb1k/crb1k.patch``
     - its own, from ``flow/outline.tcl``
   * - ``crb1k-metal1``
     - crb1k's with ``eco/metal1.patch``
     - crb1k's
   * - ``crb1k-b0``
     - crb1k-metal1's with ``crb1k/b0.patch``
     - crb1k's

A level that takes an earlier level's place at the top level keeps that level's die, core and every signal pin.
``flow/frozen_read.tcl`` reads them from the earlier level's routed database, so make builds that level to its finish first, and the floorplan places them in place of its own outline and pins.
The ``[frozen]`` table of the level's sign-off configuration holds ports, pins, pin order and outline against the earlier level's routed DEF.
Macros, grid, clock schedule, scan and spare cells come from the same scripts on every level.

crb-eco1 and crb1k-metal1 were first built as changes to the routed databases of crb and crb1k, a gate ECO and a metal-only ECO in spare cells.
The mends of release 1.5 reach logic that those changes did not touch, so both levels are now laid out in full.
The ECO scripts (``flow/eco1.tcl``, ``scripts/eco_patch.py``, ``flow/metal1.tcl``, ``flow/metal1_hold.tcl`` and the cases in ``tests/cases/metal1``) stay in the tree outside the build, and they run at commit ``114cfef`` (``make eco1-finish``, ``make crb1k-metal1-finish``).

Derivative crb1k
----------------

At 512 tags, aligned 64-byte reads at a 1 µs round trip are held to about 32 GB/s by the tags, because each tag stays taken for the whole round trip.
Systems behind a switch or retimers see round trips near 1 µs, and descriptor fetches are aligned 64-byte reads.
Release 1.2 therefore adds ``crb1k``, a block of its own with ``TAG_WINDOW`` at 1,024, the value the parameter was planned with.
Releases 1.0 and 1.1 of ``crb`` are left as they are.

The RTL of crb1k is release 1.1's (release 1.0 with the patch for poisoned completions) with ``TAG_WINDOW`` set to 1,024.
``make crb1k-source`` applies ``crb1k/crb1k.patch`` to release 1.1's copy of the sources, and every target of the flow runs on it as ``make crb1k-TARGET``, in ``build/crb1k``.
An RTL change that closure calls for is a further patch on that copy, recorded with the report that calls for it.

Sizes
~~~~~

The table gives what changes with the window, and in its last rows the written bits, ring and macros, which do not.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - crb (512 tags)
     - crb1k (1,024 tags)
   * - tag index
     - 9 bits
     - 10 bits
   * - window field of the tag, ``WINDOW_BASE``, ``ACTIVE_WINDOW``
     - 5 bits
     - 4 bits
   * - tag windows
     - 32
     - 16
   * - done and error bits
     - 2 x 512 flops
     - 2 x 1,024 flops
   * - done and error lookups (parser and release)
     - 512-way
     - 1,024-way
   * - tag-context words used in each 256x32 macro
     - 128
     - 256
   * - written bits
     - 1,024
     - 1,024
   * - ring
     - 64 KB, 1,024 lines
     - 64 KB, 1,024 lines
   * - macros
     - 12
     - 12

With 16 windows, crb1k stops taking requests once it has left 16 windows after completion timeouts, where crb stops after 32 (*Interface of the completion reorder buffer*, section Tag window sizes).

A trial synthesis and placement of release 1.1's RTL at 1,024 tags gave these figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - synthesis
     - 69,545 cells, 16,175 registers, 33,314 um2 of cell area with the macros
   * - placement
     - 80,048 placed cells (11,848 um2), utilization 53.3%

For the routed block we expect about 83,000 cells.
Release 1.1 has 77,177 placed cells, the first synthesis grew by 6.2% from 512 to 1,024 tags (66,229 against 62,362 cells), and the spare cells add about 1%.
The cell ceiling of crb1k stays at 100,000, as for crb.

Throughput of short reads
~~~~~~~~~~~~~~~~~~~~~~~~~

We bound aligned 64-byte reads at a 1 µs round trip, 1,062 cycles of ``clk_core``.
A tag is held for about 1,077 cycles, made up of the round trip, 3 cycles in the allocator and at most 12 from the last beat to the release.
The allocator takes a request only while two tags and nine lines are free, so at most ``TAG_WINDOW`` - 1 tags and about 1,016 lines are held.

A completion of 64 bytes is a header of four doublewords and 16 of payload, and a header starts only at doubleword 0 or 8.
The first completion therefore fills beat n and doublewords 0 to 3 of beat n+1, the second starts at doubleword 8 of beat n+1 and ends at doubleword 11 of beat n+2, and the third waits for beat n+3.
The completion port takes two completions every three beats.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Bound
     - Arithmetic
     - crb1k
     - crb (512)
   * - completion port
     - 2 x 64 B per 3 cycles
     - 45.3 GB/s
     - 45.3 GB/s
   * - ring
     - 1,016 x 64 B per 1,077 cycles
     - 64.2 GB/s
     - 64.2 GB/s
   * - tags
     - 1,023 (511) x 64 B per 1,077 cycles
     - 64.6 GB/s
     - 32.3 GB/s
   * - release
     - 64 B per cycle
     - 68.0 GB/s
     - 68.0 GB/s

Each bound is taken at 1.0625 GHz.
crb1k is held by its completion port and crb by its tags.

The bench counts this case as ``short_read_mbps``, the payload bytes released on ``rel_`` over the run's window.
``link_mbps`` cannot serve, because it counts accepted beats at 64 bytes each and reads about 68,000 MB/s at any tag count.
The target on crb1k is 95% of the port's bound, 43,000 MB/s, and release 1.1 is held near its tag bound, about 32,300 MB/s.
A figure short of its bound is first compared with this table, before anything is changed.

Unaligned short reads do not gain.
A 64-byte read at a nonzero offset takes two lines, so the ring holds 508 of them, and 508 x 64 B per 1,077 cycles is about 32.1 GB/s at either size.
The bench records this case as ``short_unaligned_mbps``, without a target.
The same holds for every read that spans two or more lines, since the ring binds before the tags for all of them.

Timing of the lookups
~~~~~~~~~~~~~~~~~~~~~

The release loop and the lookups are the block's named timing risk.
At 1,024 tags each done and error lookup has one more 2:1 level, and every slot bit of a tag index drives twice as many inputs.
In this block that costs about one cell and one buffer stage, some 60 ps, against the +38.9 ps with which release 1.1 closed.
Paths here average about 30 ps a cell, and the worst path of release 1.0 already has a 58.9 ps ``BUFx3`` stage at a fanout of 27 (*Worst paths of the signed-off build*), so we expect about -21 ps.
Earlier placements of the first RTL at 1,024 tags ran from +0.2 to -32 ps (*First placement at TAG_WINDOW 1024*).

Release 1.1's RTL is therefore placed at 1,024 before any change, with scan flops, clock gates, OCV and uncertainty, and the record of that placement reports the parser's and the release's lookups.
A path that misses by more than 5% of the period (47 ps) is fixed in an RTL patch, not by the flow.
The fallback registers the bank-level result of the lookup, where tag bits [1:0] select the bank as they do for the context macros, and moves the final select to the next stage where the pipeline has one.
In the parser that is stage B.
The release decision stays one cycle.
A registered bank-level bit is a cycle older than its flag, so the patch must also cover a bit set in that cycle, as the tag check already does with its compare against stage B.

Scan chains
~~~~~~~~~~~

The 16 chains keep one domain each.
The ``clk_fab`` chain has about 95 flops, three fewer than in release 1.0, because ``WINDOW_BASE``, its transfer register and the fabric's copy of ``ACTIVE_WINDOW`` each lose a bit.
Of the trial synthesis's 16,175 registers, the four flops of the reset synchronizers have no scan twin and stay off the chains.
The 15 ``clk_core`` chains therefore take about (16,175 - 4 - 95) / 15 = 1,072 flops each, and the final lengths come from the stitched netlist.
Spare scan flops have their inputs tied and are not stitched.

Spare cells
~~~~~~~~~~~

A new base is the place to add spare cells, so that later fixes can be made in metal only.
About 1% of the standard-cell area is placed in groups of inverters, NAND2, NOR2, AOI, 2:1 mux, buffer and scan flop cells.
The library has no 2:1 mux cell, so an AO22 with one of the group's inverters on its select stands in for one.
``flow/spares.tcl`` creates the groups after global placement and sizes their number from the standard-cell area that global placement leaves (11,845.8 um2 in the crb1k build), so 84 groups take 118.8 um2, 1.00%.
Three fifths of them (50) are spread evenly over the free points of a 6 um grid on the core, outside the macros, their halos and the pin channels.
The other 34 stand among the cells of the completion parser and the release engine (17 each), where fixes are likeliest.
Each group has its own tie cell, which holds every input low, clock and scan pins of the flop included.
The gates and ties are kept from repair (dont_touch), and the flops are not, because a dont_touch flop stops the tree builder.
Spare flops are not stitched into the chains.
They are counted in every cell figure.

.. list-table:: Spare cells of crb1k
   :header-rows: 1

   * - Kind
     - Master
     - Per group
     - Total
     - Area (um2)
   * - inverter
     - ``INVx2_ASAP7_75t_R``
     - 2
     - 168
     - 9.80
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 168
     - 14.70
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 168
     - 14.70
   * - AOI
     - ``AOI21x1_ASAP7_75t_R``, ``AOI22x1_ASAP7_75t_R``
     - 1 + 1
     - 168
     - 22.05
   * - 2:1 mux (AO22)
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 84
     - 11.02
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - 168
     - 12.25
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 84
     - 30.62
   * - tie low
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 84
     - 3.67
   * - all
     -
     - 13
     - 1,092
     - 118.80

Floorplan of crb1k
~~~~~~~~~~~~~~~~~~

The topology is crb's, with completions and headers west, requests and release east, AHB north and the data banks in the two macro rows by bank.
The outline is derived as crb's, by ``flow/outline.tcl`` from crb1k's own synthesized netlist.

- Floorplan area: 11,102.3 um2 of cells, each flop counted at the size of its scan flop, and 23,748.5 um2 of macros.
- Core: (11,102.3 + 23,748.5) / 0.52 = 67,021 um2, a width of sqrt(67,021 / 1.5) snapped to whole sites, 211.356 um, and a height of 1.5 times that on whole rows, 316.980 um.
- Die: four rows (1.08 um) more on every side, 213.516 x 319.140 um (68,141 um2).

Those are the figures of release 1.2. The failed bits of release 1.5 add 1,024 flops and their lookups, and the same derivation then gives a die of 215.568 x 322.380 um (69,494 um2), still inside the goal band below.

The plan had expected about 67,800 um2, crb's 66,410 um2 raised by the 2.1% that the first synthesis gained in area with macros from 512 to 1,024 tags, and the floorplan of the crb1k build gave 68,141 um2 (2.6% over crb).
The goal band for ``die_area_um2`` is taken as crb's was, from the same floorplan area at 53.5% and 50.5% with the same margin, which gives 66,271 to 70,173 um2.
The goal in crb1k's sign-off configuration is 66,200 to 70,200 um2, rounded outwards as crb's was, since crb1k's locked limits carry no outline goal.
The CI floorplan check holds the die to it.

Clocks, modes, the SRAM schedule rule and the insertion limit are those of crb.
Standard-cell power rises by about 6% with the cells, which at the same macro powers would move the static drop from 2.69% to about 2.76%, and the grid is checked at placement.
crb1k is signed off as its own level from ``signoff/crb1k.toml``, with locked limits of its own in ``signoff/crb1k.limits.toml``.

Bus error responses on crb1k
----------------------------

Release 1.3, ``crb1k-metal1``, answers a transfer at an unmapped address with the two-cycle AHB-Lite ERROR response, so that the fabric's error logging sees a driver's stray access (*Interface of the completion reorder buffer*, section Bus errors in crb1k-metal1).
The logic is two ``clk_fab`` flops and a handful of gates in ``crb_regs``, and ``ID`` reads 0x4352_4202.
``make metal1-source`` applies ``eco/metal1.patch`` to crb1k's copy of the sources, and the copy is laid out in full, as ``make crb1k-metal1-TARGET`` in ``build/crb1k-metal1``, on crb1k's die, core and pins (section Levels and their layouts).

Revision B0 of crb1k
--------------------

Release 1.4, ``crb1k-b0``, is the next tape-out of the 1,024-tag block after crb1k-metal1.
It is the first new base since release 1.0 in which the area that the library's flops cost can be won back.

Every flop that the flow may use (``DFFHQN*``, ``SDFH*``) has only the inverted output QN, and synthesis keeps each register true-valued under its own name, so an inverter stands behind nearly every flop.
crb has 14,594 of them after synthesis (*Inverters behind the QN-only flops*), and crb1k about as many, some 18% of its cells and 5% of its standard-cell area.
Most of them drive the data inputs of the ``AO32x1`` cells, with A2 and A3 joined, that serve as 2:1 multiplexers in the 512-bit pipelines.
The free register policy of synthesis stored no register complemented, so B0 chooses the stored polarity of each data register in the RTL.
The rule, and which registers it changes, are given in *Units of the completion reorder buffer*, section Register polarity of crb1k-b0.

Level and sources
~~~~~~~~~~~~~~~~~

- The level is ``crb1k-b0``, signed off from ``signoff/crb1k_b0.toml``, which includes crb1k's locked limits.
- Its top module, GDS top cell, LEF macro and Liberty cell are ``crb1k``, so that a chip can hold views of both blocks.
- The RTL is crb1k-metal1's patched copy (release 1.1's RTL at ``TAG_WINDOW`` = 1,024 with the ERROR response) with one more patch, ``crb1k/b0.patch``, which make applies to a copy in a build folder of its own.
- The patch changes RTL only, and in the bench only the line that names the module under test. The bench's reference model does not change.
- ``ID`` stays 0x4352_4202, because B0 is register-compatible with crb1k-metal1, and software that tells crb1k-metal1 from crb1k needs nothing more.
- B0 is checked by crb1k-metal1's bench, runs and figures.

Size and goals
~~~~~~~~~~~~~~

We expect about 12,500 flop inverters to go and about 1,000 to stay, for the registers kept true-valued and for one inverter a bit where a data path reaches a port in the wrong polarity.
An inverter is 0.044 um2 (639.7 um2 for crb's 14,594), so B0 saves about 550 um2, 4.4% of crb1k's 12,365.2 um2 of standard cells, and some 12,500 cells, about 15% of crb1k's 82,546.
Each inverter that goes takes a stage off a clock-to-Q path, and the min paths at FF become about 8 ps shorter.
Some hold buffers will therefore come back on the other 512-bit buses, and the first placement and a trial route at FF show how many before the layout is taken further.
crb1k has 2.12% SLVT cells, 1.81% of its area in hold buffers and an idle ratio of 6.6%, and a block about 15% smaller in cells and 4% in area stays well inside those limits.

These estimates did not hold.
Synthesis keeps an inverter on every QN net with a wide fanout as its buffer, and where the register behind it is complemented it adds one before D, so the inverters of the realigner's 512-bit stages stay whatever their polarity.
Two-entry queues whose head also takes the source directly need the source in both polarities.
The registers taken off the hold-critical queues brought hold buffers back, and a complemented entry of the output line queue cost setup on the SRAM read path.
The committed revision saves 3,163 flop inverters and is 50.6 um2 larger than crb1k in its routed layout, with better setup and hold (*crb1k-b0: register polarity and change 2 in the RTL*, in the runs).

The goals of ``signoff/crb1k_b0.toml`` are measured at sign-off against crb1k's figures of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Goal
     - Bound
     - crb1k, release 1.2
   * - flop inverters, the inverters on a flop's QN net by the census
     - at most 25% of crb1k's count
     - crb1k's census
   * - ``cell_area_um2``, spare cells included
     - at most 11,994 um2 (97%)
     - 12,365.2 um2
   * - standard-cell power of the workload (``check power``)
     - at most 37.166 mW
     - 37.166 mW
   * - idle over full-load standard-cell power
     - 15%
     - 6.6%
   * - every other limit and goal of crb1k, the short-read goal included
     - as for crb1k
     - as in its sign-off

Setup at SS and hold at FF are not traded for area.
A slack below crb1k's is explained in the record by the path that sets it.

Floorplan and hand-off
~~~~~~~~~~~~~~~~~~~~~~

B0 takes the place of crb1k-metal1 at the top level, with the same outline, pins, pin order and ports as crb1k (section Levels and their layouts).
crb1k's scripts derive the outline from the synthesized area (section Floorplan of crb1k), and with 550 um2 less they would give B0 an outline about 1.5 um narrower and 2 um shorter.
Its utilization falls by about 0.8 points (550 um2 of the 66,995.6 um2 core), inside the floorplan check's band.
Macros, grid, clock schedule, scan (16 chains, one domain each) and spare cells are laid out from crb1k's scripts, so the figures of the two levels compare one for one.
The views, the schedule table, the hold-buffer share and the idle ratio are delivered as for crb1k.

Run time
~~~~~~~~

Five levels signed off one after another would outlast a working session, since the four of release 1.3 took 4 h 33 min in its ``make signoff``.
``make signoff`` therefore builds the independent chains side by side:

- ``crb``, then ``crb-eco1``;
- ``crb1k``, then ``crb1k-metal1`` and ``crb1k-b0`` beside each other.

Thread counts are pinned so that the runs together fit the machine's cores and memory, and the record gives each level's build and sign-off time.
