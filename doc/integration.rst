Integration notes
=================

The reorder buffer is delivered as one hardened block, ``crb``, for placement beside the PCIe 6.0 x8 controller, whose completion and header ports it abuts on its west edge.
The DMA engines connect on the east edge and the SoC fabric on the north edge.
What the ports and registers do is specified in *Interface of the completion reorder buffer*.

The figures below come from the read-back of the views of the release build (commit ``3dac30e``, rebuilt by ``make signoff``), recorded in *Read-back of the hand-off views*.
``make views-readback`` renews them on another build and fails on any disagreement between the views.
The section Release 1.1 gives what changed with poisoned completions, Release 1.2 what differs in the derivative ``crb1k``, Release 1.3 what its ERROR response changes at the ports, and Release 1.4 what its revision B0 changes at the top level.

Release 1.1
-----------

Release 1.1 is ``crb-eco1``, release 1.0 with poisoned completions: it reads the poisoned bit of the completion header (bit 19 of doubleword 0).
It is laid out in full on crb's die, core and pins, and the sign-off's frozen check holds ports, pins, pin order and outline to crb's routed DEF, so a chip takes it in crb's place.
``make crb-eco1-views crb-eco1-views-shift`` writes its views into ``build/crb-eco1/flow/views/``.

- What changes at the ports is behaviour only: a poisoned completion is written and flags its packet on ``rel_tuser[4]``, it counts in ``ERROR_COUNT``, and the release pauses for a few cycles while an error or poisoned completion reaches its part's error flag (*Interface of the completion reorder buffer*).
- Two views are added to those of release 1.0: ``crb_shift_slow.lib`` and ``crb_shift_fast.lib``, timing models of the shift mode at SS and FF written from ``crb_shift.sdc`` without its driving cells (``crb_shift_model.sdc``), each in a session of its own corner. ``make eco1-checks`` reads them back against flat timing in shift.
- The port budgets of the mode SDCs count from the register clock pin nearest the mean arrival of the level's own tree.

Release 1.2
-----------

Release 1.2 adds ``crb1k``, a block of its own laid out from release 1.1's RTL with 1,024 tags in place of 512.
It behaves as release 1.1 does, poisoned completions included, and ``crb`` of releases 1.0 and 1.1 is not changed.
``make crb1k-views`` writes its views into ``build/crb1k/flow/views/``.

The top module and the cell are still named ``crb``, and the view files keep their names.
A chip therefore uses one of the two blocks, never both.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``crb``, releases 1.0 and 1.1
     - ``crb1k``, release 1.2
   * - ports
     - as in Floorplan and pins
     - the same names, widths, edges and layers
   * - outline
     - 210.816 x 315.09 um
     - 215.568 x 322.38 um
   * - pin positions
     - as in Floorplan and pins, ``clk_core`` at the middle of the west edge
     - spread in the same way over crb1k's own band, ``clk_core`` at y = 159.57 um
   * - ``CONFIG``
     - 0x0005_0200
     - 0x0004_0400
   * - ``WINDOW_BASE``, ``STATUS.ACTIVE_WINDOW``
     - [4:0], [12:8]
     - [3:0], [11:8]
   * - tag windows
     - 32
     - 16
   * - unread inputs
     - ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:5]``
     - ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:4]``
   * - ``ahb_hrdata`` bits that are always 0
     - 19, 21, 23, 26 to 29, 31
     - 16, 19, 21, 23, 26 to 29, 31
   * - scan chains
     - as in Scan
     - 15 of about 1,050 to 1,090 ``clk_core`` flops once ordered along the tree, and one of 95 ``clk_fab`` flops; the 84 spare flops are on no chain
   * - insertion delay, port budgets' reference pin, timing models
     - as in the sections below
     - insertion 328.6 ps at SS; the functional and shift-mode models read back against flat timing without a disagreement (``make crb1k-checks crb1k-views-readback-shift``)
   * - static drop on the block's M9 pins
     - 2.69% ``VSS``, 2.52% ``VDD``
     - 2.05% ``VSS``, 1.90% ``VDD``

The port budgets, clocks, resets and supply pins are specified as for crb.
Software tells the two apart by ``CONFIG``, and a driver that takes the window width from its bits [19:16] serves both.
With 16 windows, crb1k stops taking requests after it has left 16 windows to completion timeouts, and only a core reset starts it again (*Interface of the completion reorder buffer*, section Tag window sizes).

Only reads that lie within one 64-byte line gain from crb1k, descriptor fetches among them.
At a 1 µs round trip, aligned 64-byte reads are held by the completion port at 45.3 GB/s on crb1k, where crb holds them at about 32 GB/s by its tags.
A 64-byte read at a nonzero offset takes two ring lines, and every longer read takes at least two, so the ring binds before the tags on both blocks, and unaligned short reads stay near 32 GB/s.
The bench gives 45,342 MB/s for aligned and 32,173 MB/s for unaligned short reads on crb1k, and 32,372 and 32,215 MB/s on release 1.1 (*Plan of the completion reorder buffer*, section Derivative crb1k).

Release 1.3
-----------

Release 1.3 is ``crb1k-metal1``: ``crb1k`` with the AHB-Lite ERROR response to an access outside the register map.
It is laid out in full on crb1k's die, core and pins, which the sign-off's frozen check holds to crb1k's routed DEF (*Plan of the completion reorder buffer*, section Levels and their layouts).
``make crb1k-metal1-views crb1k-metal1-views-shift`` writes the views into ``build/crb1k-metal1/flow/views/``, the same set as ``crb1k``'s with the shift-mode models.

What the top level must change:

- ``ahb_hreadyout`` and ``ahb_hresp`` now switch, both driven from ``clk_fab`` flops through a port buffer, and must go to the fabric's response multiplexer with the other slaves' outputs, in place of a tie to OKAY.
  The functional models have ``clk_fab`` arcs to both, and the port budgets are those of the other north outputs.
- A transfer at ``ahb_haddr[11:5]`` not 0 takes two cycles, with the first at ``ahb_hreadyout`` = 0, so the fabric must feed its multiplexed HREADY back into ``ahb_hready``, as AHB-Lite requires.
- ``ID`` reads 0x4352_4202, where ``crb`` and ``crb1k`` read 0x4352_4201, so a driver can tell the revision that answers ERROR.

Pins, pin order and outline are crb1k's, so a chip laid out with ``crb1k`` takes ``crb1k-metal1`` in the same place, and only the two outputs' connections at the top level change.

Release 1.4
-----------

Release 1.4 is ``crb1k-b0``, crb1k-metal1 with register polarity for the QN-only flops (*Plan of the completion reorder buffer*, section Revision B0 of crb1k).
Its ports and registers are those of crb1k-metal1 (*Interface of the completion reorder buffer*, section Revision B0), so the top level's changes for release 1.3 stand.

B0 replaces crb1k-metal1 in the same place, with the same pins and outline.
Its outline, pins, pin order and ports are taken from crb1k's routed database, and the sign-off's frozen check holds them to crb1k's.
At the top level only the master of the instance changes, from ``crb`` to ``crb1k``.

The top module, GDS top cell, LEF macro and Liberty cell of B0 are named ``crb1k``, so a chip can hold views of both ``crb`` and ``crb1k-b0``.
Its views are delivered as for crb1k, with the shift-mode models.

Views
-----

``make views`` builds every view from the final routed database into ``build/flow/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - View
   * - ``crb.gds``
     - layout, pins on their drawn metal as well as on the pin datatype
   * - ``crb.lef``
     - abstract, with M1 to M7 blocked over the whole block, M8 under the supply straps only and M9 free but for the supply pins
   * - ``crb.v``
     - routed netlist without taps, fill and decap
   * - ``crb_slow.lib``, ``crb_fast.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written in a session of its own corner
   * - ``crb_slow.spef``, ``crb_fast.spef``
     - extracted parasitics, the same wires in both, since the kit has one set of extraction rules; extracted as sign-off extracts them, and the timing models are written on them
   * - ``crb_func.sdc``, ``crb_shift.sdc``
     - the constraints of the two modes
   * - ``crb_model.sdc``
     - the functional constraints without driving cells, from which the models are written

Floorplan and pins
------------------

The outline is 210.816 um wide and 315.09 um tall in the release 1.5 build, with its origin at the lower left corner.
Every signal pin is a single shape on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 36 12 10 14 14

   * - Ports
     - Edge
     - Layer
     - Inputs
     - Outputs
   * - ``cpl_``, ``hdr_``, ``clk_core``, ``rst_core_n``
     - west
     - M4
     - 528
     - 130
   * - ``req_``, ``rel_``
     - east
     - M4
     - 79
     - 584
   * - ``ahb_``, ``clk_fab``, ``rst_fab_n``
     - north
     - M5
     - 54
     - 34
   * - ``scan_``, ``clk_scan``
     - south
     - M5
     - 19
     - 16

``cpl_`` and ``hdr_`` pins are spread over the logic band's height, with ``clk_core`` at the middle of the west edge, and the north pins stand in the north-east corner.
Signals use M1 to M7.
The supply pins are the block's M9 straps, 19 for ``VDD`` and 20 for ``VSS``, 1.6 um wide at a pitch of 10.8 um, which the top level must join.
The top level can route over the block on M8 between the block's 1.6 um M8 straps (72% of the area is open) and on M9 between the supply pins (71% open).

The block does not read ``ahb_haddr[1:0]``, ``ahb_htrans[0]`` or ``ahb_hwdata[31:5]``, and drives ``ahb_hreadyout`` from a tie cell at 1, and ``ahb_hresp`` and ``ahb_hrdata`` bits 19, 21, 23, 26 to 29 and 31 from tie cells at 0.
These ports have no arc in the timing models.

Clocks and insertion delay
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Clock
     - Period
     - Notes
   * - ``clk_core``
     - 941 ps
     - to be balanced with the controller's tree across the west interface
   * - ``clk_fab``
     - 2.5 ns
     - asynchronous to ``clk_core``, every crossing synchronized inside the block
   * - ``clk_scan``
     - 5 ns
     - scan shift only, through the block's clock muxes when ``scan_mode`` is 1

The insertion delay is the rising arrival at the block's register and SRAM clock pins, from the clock port, with the sign-off's 5% derate.
The top level balances its own tree against the mean.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 18

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Latest
   * - ``clk_core``
     - SS
     - 221.7 ps
     - 284.8 ps
     - 322.2 ps
   * - ``clk_core``
     - FF
     - 127.7 ps
     - 167.0 ps
     - 188.7 ps
   * - ``clk_fab``
     - SS
     - 159.6 ps
     - 172.6 ps
     - 185.7 ps
   * - ``clk_fab``
     - FF
     - 99.8 ps
     - 108.0 ps
     - 116.3 ps

The models give the clock latency without derate (233.3 to 307.1 ps for ``clk_core`` at SS, 134.4 to 179.8 ps at FF), and with the top level's 0.95 and 1.05 derates applied they give the figures above within 0.2 ps.
The SRAM clock pins are scheduled 35 ps ahead of the registers (the plan's schedule table), and the mean above is that of the registers alone.

Port budgets
------------

Each budget is the time the logic outside the block may take, counted from the mean clock arrival at the block's registers, which is the mean insertion delay above.
The views' constraints express this with a ``-reference_pin`` on one register clock pin at that mean.
Minimum delays are zero throughout.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Ports
     - Clock
     - Input, max
     - Output, max
   * - west (``cpl_``, ``hdr_``)
     - ``clk_core``
     - 380 ps
     - 380 ps
   * - east (``req_``, ``rel_``)
     - ``clk_core``
     - 470 ps
     - 500 ps
   * - north (``ahb_``, and the release of ``rst_fab_n``)
     - ``clk_fab``
     - 1,250 ps
     - 1,250 ps
   * - ``scan_in``, ``scan_out[14:0]``, functional mode
     - ``clk_core``
     - 188.2 ps
     - 188.2 ps
   * - ``scan_out[15]``, functional mode
     - ``clk_fab``
     -
     - 500 ps
   * - every port, shift mode
     - ``clk_scan``
     - 1,000 ps
     - 1,000 ps

Timing by the models
--------------------

The models hold delays without derate, so the top level applies its own derate to the block as to its cells.
Timed so, against flat timing of the routed netlist with its SPEF and the same port constraints, they agreed within 0.8 ps at every port without a driving cell, at SS and FF.
With a ``BUFx2_ASAP7_75t_R`` driving each input they agreed within 1.5 ps, except on the scan inputs.
Their nets run far into the block, and the model's pin is a lumped capacitance, so the driver sees another load than in flat timing.
The model's hold slack on ``scan_in[9]`` was 9.9 ps better than flat timing's at SS and 6.9 ps at FF, and a top level that times the scan inputs by the models should keep that margin.

Two paths end under a maximum delay that ignores clock latency, which a model cannot carry, since its arcs count from the clock port.
The models show their setup slack larger by about the capture latency (up to 262 ps at SS).

- ``rst_core_n`` is asynchronous, and the block bounds the wire to its synchronizer itself, so the top level gives it a false path.
- ``scan_in[15]`` feeds ``clk_fab`` flops under a ``clk_core`` budget in the functional mode, where the chain is idle.

The models cover the functional mode only.
The shift mode is timed by the block's own sign-off against the budgets of ``crb_shift.sdc``.
No port path starts or ends at an SRAM, so no arc of the models rests on the SRAMs' timing views.

Resets
------

Both resets are active low and asserted asynchronously.
``rst_core_n`` may be released at any time and is synchronized inside the block.
``rst_fab_n`` is the fabric's ``HRESETn`` and must be released synchronously to ``clk_fab`` within the north budget, since the AHB port's flops take its release directly, and the top level times it as a north input, with its minimum delay too.
``ahb_hreadyout`` must reach the fabric's ``HREADY`` multiplexer in every revision, since the first transfer after a fabric reset has a wait state.
The DMA engines and the controller's user logic are reset with ``rst_core_n``, because a core reset abandons packets and headers in flight.
The lengths and first accesses below are those of *Interface of the completion reorder buffer*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Minimum length
     - First access after release
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles, with ``clk_core`` running
     - ``cpl_tready`` rises at the third ``clk_core`` edge, so the first beat can be taken at the fourth, and a completion taken then is checked and dropped.
       ``req_ready`` rises once the core has its settings, within 40 ``clk_fab`` cycles with the fabric out of reset.
   * - ``rst_fab_n``
     - 4 ``clk_fab`` cycles, with ``clk_fab`` running
     - A transfer with its address phase at the first ``clk_fab`` edge is served after one wait state, and later ones without.

Scan
----

``scan_mode`` and ``scan_en`` are 0 in functional operation.
The block has sixteen scan chains, fifteen on ``clk_core`` flops and one on ``clk_fab`` flops.
Every flop inverts, because the ASAP7 scan flops have only an inverted output, so a chain's output after a shift is the pattern inverted once for each flop and inverter on the chain.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Flops
     - Length
     - Output
   * - 0, 1, 3, 4, 7, 8, 11
     - ``clk_core``
     - 1,004, 1,012, 1,020, 982, 1,004, 1,026, 1,016
     - true
   * - 2, 5, 6, 9, 10, 12, 13, 14
     - ``clk_core``
     - 999, 1,001, 1,005, 995, 991, 985, 1,025, 979
     - inverted
   * - 15
     - ``clk_fab``
     - 98
     - true

The chains are ordered along the clock tree, each visiting whole leaves from the latest-clocked to the earliest, so their lengths differ by a few flops.

Supply
------

The sign-off's static analysis of the release build, with ideal supplies on the block's own M9 pins, gave a drop of 2.69% on ``VSS`` and 2.52% on ``VDD``.
This is the block's own share of the 3% allowed per rail.
The drop in the top level's grid down to those pins adds to it, so the top level has 0.31% of ``VSS`` and 0.48% of ``VDD`` left above the block.

Estimates
---------

The SRAM macros have a typical timing view only.
The figures that rest on them are estimates: the block's setup and hold at the macros, the SRAM clock schedule, the block's power, and the static drop, whose worst point is at a tag-context macro.
The models' port arcs and the insertion delays above do not rest on the macros' views.
