Releases
========

The reorder buffer is delivered as one level a release, and each level has a sign-off configuration of its own in ``signoff/``.
Up to release 1.4 a new level left the earlier ones as they were. Release 1.5 mends all five, and every release build rebuilds them all.

.. list-table::
   :header-rows: 1
   :widths: 10 18 52 20

   * - Release
     - Level
     - Change
     - Configuration
   * - 1.0
     - ``crb``
     - the block at 512 tags
     - ``signoff/crb.toml``
   * - 1.1
     - ``crb-eco1``
     - poisoned completions, a functional ECO on the routed database of release 1.0
     - ``signoff/crb_eco1.toml``
   * - 1.2
     - ``crb1k``
     - a block of its own at 1,024 tags, laid out from release 1.1's RTL with spare cells
     - ``signoff/crb1k.toml``
   * - 1.3
     - ``crb1k-metal1``
     - the ERROR response at unmapped addresses, a metal-only ECO in crb1k's spare cells
     - ``signoff/crb1k_metal1.toml``
   * - 1.4
     - ``crb1k-b0``
     - the ERROR response in the RTL and the register polarity of the QN-only flops, all layers
     - ``signoff/crb1k_b0.toml``
   * - 1.5
     - all five
     - four mends at the ports in every level that has them, and crb-eco1 and crb1k-metal1 laid out in full
     - the five above
   * - 1.6
     - all five
     - a transfer at the first ``clk_fab`` edge after a fabric reset served with one wait state, and hold repaired on sign-off's extraction
     - the five above
   * - 1.7
     - all five
     - the hand-off views and the project's figures on sign-off's extraction, the SRAM clock branches kept off the taps of the latest registers, and the timing models written as sign-off times joined inputs
     - the five above

A release's figures come from one ``make signoff`` in a fresh clone with an empty build folder, which rebuilds every level to GDS and views.
Its release run, ``signoff run CONFIG --release`` on that build, allows nothing open.
The landed history holds commits only, and no tag marks a release.
The recorded sign-off figures are in ``runs/signoff.csv``, and *Runs* lists every run with its record.

Release 1.0
-----------

``crb`` was signed off on the clean rebuild of commit ``3dac30e`` in a fresh checkout by ``make signoff``, with SIGNOFF PASS and every project check passing, and its release run at ``82c9957`` passed with nothing open.
The routed database is ``build/flow/orfs/results/asap7/crb/base``.

The RTL is frozen at commit ``ad69942`` (*Plan of the completion reorder buffer*, section RTL freeze).
``TAG_WINDOW`` is 512, the accepted size nearest 50,000 placed cells, since synthesis gave 62,362 cells at 512 and 66,229 at 1,024 (*First synthesis and the tag window*).
The routed block has 76,516 placed standard cells, and the plan takes that size: 15,146 scan flops, 14,535 inverters behind them (the ASAP7 scan flops have only an inverted output), 3,658 hold buffers, 8,438 port and repair buffers and resized gates, 1,147 clock tree cells and gates, and 33,592 other logic cells (*Inverters behind the QN-only flops*).

Delivered figures of that build:

- Schedule: the plan's schedule table (*Plan of the completion reorder buffer*, section Clock tree and schedule) lists the twelve SRAM clock pins by instance and bank and the groups held at nominal, each with its reason, its target and its achieved arrival at SS and FF, written by ``scripts/check_clock`` from this build.
- Hold-buffer share: 3,658 hold buffers, 308.7 um2, 2.72% of the 11,369.9 um2 of standard cells (taps, fill and macros left out), by ``check cells`` on the routed database.
  *Hold buffers and the hold margin* gives them by class.
- Idle-to-full power ratio: 6.1%, by ``check power``.
  The bench runs on the routed netlist, and its windows are the runs' own: ``test=idle`` from 495 to 2,377 ns with ``clk_core`` running and nothing outstanding, and ``test=workload`` from 827 to 3,650 ns.
  Power is computed at TT on the routed database's extracted parasitics, with 100% of pins annotated, and counts the clock tree in both (1.382 mW idle, 4.774 mW at full load).
- Throughput: ``FIGURE link_mbps 68013`` from ``test=workload`` (512-byte reads at 64-byte alignment, completions split at random 64 or 128-byte boundaries, 0.5 us round trip), the accepted beats times 64 bytes over the window.
- Latency: 11 cycles from ``test=latency``, from the edge that takes a completion's last beat to the release of the beat that carries its last byte.

Release 1.1
-----------

``crb-eco1`` is release 1.0's routed block with the ECO for poisoned completions (*ECO of release 1.1 on the routed database of release 1.0*).
Its change to the RTL, bench and models is ``eco/eco1.patch``, which make applies to a copy in ``build/crb-eco1/source``.
The ECO adds 661 cells to the routed block (77,177 placed cells): 515 gates copied from the resynthesized netlist, 17 registers, 16 gates that join them to the logic of release 1.0, and 115 repair buffers.

Its figures come from ``make signoff`` at ``db89a92``, and its release run at ``630cee4`` passed with nothing open.
That ``make signoff`` ended with an error, because a sign-off run of an earlier, stopped attempt still held the folder of ``crb`` (*Sign-off folders held by a live run*).
``signoff run signoff/crb.toml --record`` on the same build then passed.
The ECO ran on ``build/flow/orfs/results/asap7/crb/eco1`` at commit ``114cfef``, where its scripts still run. The routed database that make now builds is ``build/crb-eco1/flow/orfs/results/asap7/crb/base``.

Release 1.2
-----------

``crb1k`` is a second block, laid out from release 1.1's RTL at 1,024 tags with spare cells, and ``crb`` of releases 1.0 and 1.1 stays as it was (*Plan of the completion reorder buffer*, section Derivative crb1k).
``make signoff SIGNOFF_ARGS=--record`` at commit ``2e3201c``, in a fresh clone with an empty build folder, rebuilt release 1.0, release 1.1 and crb1k to GDS and views in one invocation.
The sign-off command ended with SIGNOFF PASS for ``crb``, ``crb-eco1`` and ``crb1k`` in both modes, and every project check passed on the three databases (*crb1k from placement to GDS*).
The run renewed the record of ``crb-eco1`` with its new bench, and the figures of ``crb`` came out as release 1.0's.
``signoff run signoff/crb1k.toml --release`` on the same build at commit ``2edf7df`` then passed with nothing open, 29 passed and the record 23 of 23 (*crb1k from placement to GDS*).
The routed database is ``build/crb1k/flow/orfs/results/asap7/crb/base``.

crb1k synthesizes to 69,533 cells with 16,175 registers, and its routed block has 82,546 placed cells, 1,092 of them spare cells in 84 groups (*crb1k from placement to GDS*, and *Plan of the completion reorder buffer*, section Derivative crb1k).

Delivered figures of that build, in ``build/crb1k/``:

- Hold-buffer share: 1.81% of the standard-cell area, by ``check cells``.
- Idle-to-full power ratio: 6.6% (2.443 of 37.166 mW), by ``check power`` from crb1k's own ``test=idle`` and ``test=workload`` runs.
- Views: GDS, LEF, Liberty at SS and FF for both modes, netlist, SPEF and constraints in ``build/crb1k/flow/views/``, read back without a disagreement (``make crb1k-checks crb1k-views-readback-shift``).
- Short reads: ``FIGURE short_read_mbps`` 45,342 and ``short_unaligned_mbps`` 32,173 (*Short reads at a 1 us round trip, release 1.1 and crb1k*).
- Schedule: the table below, written by ``scripts/check_clock`` from that build, lists the twelve SRAM clock pins with their targets and arrivals at SS and FF.

.. include:: schedule_table_crb1k.rst

Release 1.3
-----------

``crb1k-metal1`` adds the ERROR response of the AHB-Lite slave at unmapped addresses, written into spare cells of crb1k's routed database as a metal-only ECO (*Metal-only ECO of crb1k-metal1*).
``make signoff SIGNOFF_ARGS=--record`` at commit ``8ab6ca1``, in a fresh clone with an empty build folder, rebuilt all four levels to GDS and views in one invocation.
The sign-off command ended with SIGNOFF PASS for ``crb``, ``crb-eco1`` and ``crb1k``, and with SIGNOFF OPEN for ``crb1k-metal1``, whose only open item is the goal of 0 removed cells, because the command counts the unloaded tie-low cell as removed (see Open items).
Every project check passed on the four databases.
crb1k-metal1 is therefore not signed off, and its release run, which allows nothing open, was not made.
The ECO ran on ``build/crb1k/flow/orfs/results/asap7/crb/metal1`` at commit ``114cfef``, where its scripts still run. The routed database that make now builds is ``build/crb1k-metal1/flow/orfs/results/asap7/crb/base``.

Release 1.4
-----------

``crb1k-b0`` is the next all-layer revision of crb1k.
It takes the ERROR response of crb1k-metal1 into the RTL and stores data registers in the polarity that saves the inverters behind the QN-only flops (*Plan of the completion reorder buffer*, section Revision B0 of crb1k).
Its top module and cell are named ``crb1k``, so a chip can hold views of both blocks (*Integration notes*, section Release 1.4).
Releases 1.0 to 1.3 stay as they are.
Its RTL is crb1k-metal1's copy of the sources with ``crb1k/b0.patch``, in ``build/crb1k-b0/source``, and its die, core and pins are crb1k's.
The routed database is ``build/crb1k-b0/flow/orfs/results/asap7/crb/base``.

The layout of ``8eaf905`` has 82,448 placed standard cells and 12,415.8 um2 of cell area, 50.6 um2 more than crb1k, and 11,273 flop inverters against crb1k's 14,436.
Its sign-off ``slack`` gives +47.3 ps of setup at SS and +10.6 ps of hold at FF (shift mode), both above crb1k's (*crb1k-b0: register polarity and change 2 in the RTL*).
Its whole sign-off (``signoff run signoff/crb1k_b0.toml --record`` at ``ecd3b55``, 63 minutes) ended SIGNOFF OPEN: it passed 27 checks, among them the bench, coverage (99.76% of lines, 99.71% of branches), mutants (100%), equivalence, DRC, LVS, routing and IR drop (2.06%).
Its project checks passed for scan, reset, clock, cells (hold buffers 2.33%, SLVT 0.93%), layout and both read-backs of the views.
Four goals are missed and stand in ``signoff/pending``, so the level is not signed off: the cell area of at most 11,994 um2, the census of at most 3,609 flop inverters, the power of at most 130.876 mW (131.59 mW), and the workload's standard-cell power of at most 37.166 mW (37.670 mW, idle ratio 6.4%).
Split by cell group, the clock tree takes +0.339 mW of the +0.504 mW that the workload's standard cells gain over crb1k, and the hold buffers +0.121 mW (*crb1k-b0: register polarity and change 2 in the RTL*, section Power by cell group).
The sign-off's frozen check cannot read crb1k's routed DEF as the start of this level, whose top module is ``crb1k``, and stays open as a ``tool:`` row; the project's comparison of die, rows and pins with crb1k's routed DEF stands in and passes.
The release run was not made, since it allows nothing open.

``make signoff SIGNOFF_ARGS=--record`` at ``de1ffe9``, in a fresh clone with an empty build folder, then rebuilt all five levels in one invocation in 5 h 16 min, one sign-off run at a time (*Time and memory of make signoff with five levels*).
It ended with SIGNOFF PASS for ``crb``, ``crb-eco1`` and ``crb1k``, SIGNOFF OPEN for ``crb1k-metal1`` on its one ``tool:`` row, and SIGNOFF OPEN for ``crb1k-b0`` on exactly its five rows in ``signoff/pending``, and every recorded figure in ``runs/signoff.csv`` came out unchanged.
Both ``tool:`` rows were tried again in that run, and the command still fails them as before.
The project checks passed on the first four levels.
On crb1k-b0 the power check failed as listed and stopped ``make``, so its layout check and census were run by hand on that build: the layout check passed and the census failed as listed.
``make signoff SIGNOFF_ARGS=--record`` ran again at ``8152ce5``, with each level's project checks under ``make -k``, in 5 h 8 min.
It gave the same verdicts and an unchanged ``runs/signoff.csv``, and all seven project checks of crb1k-b0 ran: five passed, and the power check and the census failed as listed.

Delivered with it: the views named ``crb1k`` in ``build/crb1k-b0/flow/views/``, read back in both modes; the hold-buffer share, 2.33%; the idle-to-full power ratio, 6.4% (2.428 of 37.670 mW) from its own ``test=idle`` and ``test=workload`` runs; and the schedule below.

The schedule below was written by ``scripts/check_clock`` from that layout (``make crb1k-b0-check-clock``).

.. include:: schedule_table_crb1k_b0.rst

Release 1.5
-----------

Four defects at the ports were mended in every level that has them (*Four mends at the ports, and every level laid out in full*): a poisoned part read before its last line landed (crb-eco1 on), requests stranded when the last tag window is left, unaligned packets released below one line a cycle, and AHB transfers lost at the first two ``clk_fab`` edges after a fabric reset (all levels).
The mends reach logic that the ECOs of crb-eco1 and crb1k-metal1 did not touch, so those two levels are now laid out in full on the die, core and pins of crb and crb1k (*Plan of the completion reorder buffer*, section Levels and their layouts).
The ECO scripts stay in the tree and run at commit ``114cfef``.
The project's clock check now takes skew with the 5% derate, and its power check runs at SS.

The five levels were laid out at ``fd3719d``, and their project checks ran on those databases (*Four mends at the ports, and every level laid out in full*).
crb's whole sign-off (``signoff run signoff/crb.toml --record``, 37 minutes) ended SIGNOFF PASS with 28 checks: setup +32.6 ps at SS, hold +1.4 ps in the shift mode at FF, IR drop 2.69%, coverage 99.8% of lines and 99.7% of branches, mutants 93.3% and 100%.
Its layout was rebuilt at ``fd3719d`` with the same DEF.
crb1k's whole sign-off passed 27 checks (setup +22.7 ps, hold +11.3 ps, IR drop 1.96%, mutants 100% and 100%) and failed on ``rtl`` alone, whose synthesis the kernel's out-of-memory killer ended while the machine held 46.8 GB, with other jobs beside the run, so that check was never judged.
crb1k-metal1's first whole sign-off found one hold miss (-2.4 ps in the shift mode at FF), and after the ECO's hold margin of 5 ps and a new layout its second run still read -1.5 ps on the same endpoint and lost its ``rtl`` check to the out-of-memory killer with nothing else running; both runs were stopped. ``rtl`` alone passed on crb1k.
crb-eco1 and crb1k-b0 had no whole sign-off run on this build. Their project checks and CI's checks of their sources, bench and mutants ran, and the figures stand in the README.
The project's checks found one more miss that is new: crb1k's skew, taken with the 5% derate, is 83.1 ps at SS against 80 (``signoff/pending``).
crb1k-b0 keeps its misses of cell area, flop inverters and power, and its views read 4.1 ps from flat timing on ``hdr_ready``'s hold without a driving cell.
Delivered with it: the schedule tables and figures of each level from ``make check-clock``, and the idle-to-full ratios of the README.

Release 1.6
-----------

A transfer at the first ``clk_fab`` edge after a fabric reset is now served with one wait state, in every level: ``rst_fab_n`` is released synchronously to ``clk_fab``, as AHB-Lite requires, and the port's address-phase flops take it directly (*The first AHB edge after a fabric reset, and hold on sign-off's extraction*).
Two flow faults were mended at their cause.
The ECO now times hold on wires extracted as sign-off extracts them, with the earlier stages' margin of 8 ps, since the layout tool's own extraction read the north-input hold paths in the shift mode up to 7 ps better than sign-off.
Port buffers, and inverters that timing repair put at a port, are moved to their pins after the tree's repair and kept from later repair, since the global route's repair had left ``hdr_ready`` on crb1k-b0 on an inverter 38 um inside.

``make signoff SIGNOFF_ARGS=--record`` ran at ``002e790`` from an empty build folder, 03:51 to 07:37 UTC (3 h 46 min): the five layouts on 4 threads each, and the whole sign-off of each level one run at a time on 8 cores, with its project checks on the same database after it.
crb ended SIGNOFF PASS with 28 checks in 36 minutes: setup +42.3 ps at SS, hold +11.1 ps at FF in both modes, IR drop 2.68%, coverage 99.8% of lines and 99.7% of branches, mutants 93.3% and 100%.
crb-eco1 ended SIGNOFF PASS with 29 checks in 41 minutes: setup +36.0 ps, hold +8.9 ps in the shift mode at FF, IR drop 2.69%, mutants 100% and 100%.
crb1k ended SIGNOFF PASS with 28 checks in 51 minutes, its ``rtl`` check among them: setup +42.8 ps, hold +8.8 ps in the shift mode at FF, IR drop 1.96%, mutants 100% and 100%.
crb1k-metal1 ended SIGNOFF PASS with 29 checks in 44 minutes, its ``rtl`` check among them: setup +35.0 ps, hold +9.0 ps in the shift mode at FF, IR drop 1.97%, mutants 100% and 100%.
crb1k-b0 ended SIGNOFF OPEN with 27 checks passed in 41 minutes, open on exactly its three rows in ``signoff/pending``: the frozen check, which still cannot read a renamed top (``tool:``), and its goals of cell area (13,319.1 against 11,994 um2) and power (133.07 against 130.876 mW); setup +38.5 ps, hold +9.4 ps in the shift mode at FF, IR drop 1.96%, mutants 100% and 100%, and its views read back in both modes, ``hdr_ready`` among them.
The project checks pass on crb and crb1k-metal1. They miss crb1k's skew (90.7 ps at SS against 80) and crb-eco1's shift-mode models (``ahb_hrdata[9]``'s setup slack 10.5 ps below flat timing, against 2 ps), and crb1k-b0's flop inverters (12,207 against 3,609) and workload power (31.466 against crb1k's 30.205 mW), as ``signoff/pending`` lists.
Delivered with it: the schedule tables and figures of each level from ``make check-clock``, and the idle-to-full ratios of the README.

Release 1.7
-----------

The RTL is that of release 1.6. Three flow faults were mended at their cause (*Sign-off's extraction for the hand-off, crb1k's skew, and joint inputs in the timing models*).
The finish extracts the routed block as sign-off does, so the hand-off SPEF files, the timing models, the final report and the project's clock and power checks read sign-off's wires; the views read-back extracts the routed DEF itself and times the flat block on that.
SRAM clock branches take a tap only where the registers below it stay within the latest arrival, at the tree and in the ECO, which brings crb1k's skew from 87.7 ps (on sign-off's extraction of release 1.6's layout) to 77.9 ps.
The timing models and the read-back's flat timing take inputs that carry one signal one at a time, as sign-off does, which mends the shift-mode models of ``ahb_hrdata[9]`` on crb and crb-eco1.

``make signoff SIGNOFF_ARGS=--record`` ran at ``2646409`` from an empty build folder, 09:24 to 12:31 UTC (3 h 7 min): the five layouts on 4 threads each, and the whole sign-off of each level one run at a time on 8 cores, with its project checks on the same database after it.
crb ended SIGNOFF PASS with 28 checks in 29 minutes: setup +50.8 ps at SS, hold +11.0 ps at FF in both modes, IR drop 2.68%, coverage 99.8% of lines and 99.7% of branches, mutants 93.3% and 100%.
crb-eco1 ended SIGNOFF PASS with 29 checks in 33 minutes: setup +52.9 ps, hold +9.6 ps in the shift mode at FF, IR drop 2.69%, mutants 100% and 100%.
crb1k ended SIGNOFF PASS with 28 checks in 35 minutes: setup +26.7 ps, hold +10.7 ps in the shift mode at FF, IR drop 1.96%, mutants 100% and 100%.
Its setup path runs from ``rel_tready`` to ``u_out_align.count[1]``, whose clock arrives 43 ps before the register that the east budgets count from and whose D input carries two hold buffers (83 ps at SS) from the repair at FF.
crb1k-metal1 ended SIGNOFF PASS with 29 checks in 39 minutes: setup +31.1 ps, hold +8.8 ps in the shift mode at FF, IR drop 1.97%, mutants 100% and 100%.
crb1k-b0 ended SIGNOFF OPEN with 27 checks passed in 39 minutes, open on exactly its three rows in ``signoff/pending``: the frozen check, which still cannot read a renamed top (``tool:``, tried again with the same error), and its goals of cell area (13,257.8 against 11,994 um2) and power (132.80 against 130.876 mW, where crb1k of the same build reads 132.90 mW); setup +56.7 ps, hold +11.3 ps at FF in both modes, IR drop 1.96%, mutants 100% and 100%.
The project's checks pass on crb, crb-eco1, crb1k and crb1k-metal1, with the views read back in both modes on all but crb, whose checks read the functional models only. On crb1k-b0 they miss the flop inverters (12,204 against 3,609) and the workload power (30.682 against 30.205 mW, where crb1k of the same build reads 29.848 mW), and its views read back in both modes.
Delivered with it: the schedule tables and figures of each level from ``make check-clock``, and the idle-to-full ratios of the README.

Open items
----------

Of the release 1.7 build, crb, crb-eco1, crb1k and crb1k-metal1 are signed off: SIGNOFF PASS and every project check passing on the same database. crb1k-b0 is not: its sign-off is open on the frozen check (a ``tool:`` row) and its goals of cell area and power, and its project checks miss the flop inverters and the workload power, as ``signoff/pending`` lists.
These weaknesses are known and stay as they are:

- The block is about 53% larger in cells than the planned 50,000, mainly from the flop inverters, which synthesis cannot fold into the multiplexers that read the flops (*Inverters behind the QN-only flops*).
- Hold buffers stay where pairs of gated clock branches differ at FF, on crb on two functional groups and on crb1k on the write queues of data banks 1 and 3 and the parser's skid (*Hold buffers and the hold margin*, *crb1k from placement to GDS*). The flow has no step that balances a pair of gated branches.
- The smallest hold slack is in the shift mode at FF on the north inputs, about the ECO's margin of 8 ps, and timing the block flat inside a top level has been seen 4 to 6 ps worse than alone (*Hold buffers and the hold margin*).
- The AHB port's address-phase flops take ``rst_fab_n`` as an asynchronous reset and are in no scan chain.
- The DRC deck runs on 141 of the die's 704 windows, as sign-off samples them.
- The SRAM macros have a typical timing view only, so the setup and hold at the macros, the SRAM schedule, the power and the IR drop are estimates.
- ASAP7 has no antenna rules, and the project lists no faults for the sign-off's fault check.
- Release 1.0's timing models cover the functional mode only, and the later levels add the shift mode.
- Of the four status counters, only ``DROP_TAG_COUNT`` is driven to saturation by the bench, and one mutant survives, for a reason given in *Mutants*.
- The power grid has sparse M7 bridge straps between M6 and M8 (*Power grid: M6 to the M8 and M9 mesh*).
- The break patches in ``tests/cases/bench`` were written for the RTL before release 1.5 and were not applied again.

From release 1.1 on:

- ``test=poison_drop`` passes on the release 1.0 RTL too, since release 1.0 drops poisoned completions as it should. Its checks were seen to fail on planted breaks instead.
- The assertions that a poisoned part's error bit is set before its last line is read, and that no line write lands after its line was read, run in ``tb/run`` on the RTL only, since the sign-off's bench also runs on netlists.
- While an error or poisoned completion is on its way to its error bit, the release pauses for a few cycles, and a part ended by an error status waits for earlier writes to land before it skips its missing lines.

crb1k and the levels built on it:

- The spare scan flops are on no chain, and no spare cell is tested by scan.
- At 1,024 tags the ring fills before a part can wait for its index, so the bench's timeout over parts waiting for an index, and the case of review finding E-1, check instead that the request port stops on the lines. E-1 itself cannot be reached on crb1k (*Short reads at a 1 us round trip, release 1.1 and crb1k*).
- The reference model accepts headers in an old window until the timed-out request is released, so the limit of two such headers is checked by the test itself.
- crb1k's module and cell are still named ``crb``, so a chip takes one of the two blocks. crb1k-b0's are ``crb1k``.
- crb1k-b0's clock tree aims at a leaf slew that its synthesis infers from the netlist's mix of threshold voltages, because the flow gives the tree no clock slew limit (*crb1k-b0: register polarity and change 2 in the RTL*, section The clock tree's leaf slew aim).
