The first AHB edge after a fabric reset, and hold on sign-off's extraction
===========================================================================

Release 1.6 mends the last of the port defects of release 1.5 in every level, mends two flow faults at their cause, and lays out and signs off every level again.

The first edge after a fabric reset
-----------------------------------

In release 1.5 a transfer whose address phase was at the first ``clk_fab`` edge after ``rst_fab_n`` rose completed with OKAY and had no effect.
The address-phase flops loaded at that edge, but everything behind them was held by the synchronized fabric reset, which ``crb_reset_sync`` releases one edge later, and ``ahb_hreadyout`` was 1 in the data phase.
The port could not tell that transfer from bus activity in reset without reading the raw reset.

AHB-Lite releases ``HRESETn`` synchronously to ``HCLK``, so ``rst_fab_n`` is now specified that way, within the north inputs' 1.25 ns after an edge, and the functional constraints time its release into the port's flops as recovery and removal.
The address-phase flops (``data_phase_q``, ``read_q``, ``base_write_q``, and ``error_first_q`` from crb1k-metal1 on) take ``rst_fab_n`` as their asynchronous reset and load only while ``ahb_hready`` is 1.
They take a transfer at the first edge, and ``ahb_hreadyout`` is 0 while ``data_phase_q`` is 1 and the synchronized reset is still asserted, which is exactly one cycle.
A transfer presented while ``rst_fab_n`` is low is not taken, as before.
On crb1k-metal1 and crb1k-b0 an unmapped transfer at the first edge gets the wait state and then the two ERROR cycles.
These flops are in no scan chain, since no ASAP7 scan flop has an asynchronous reset.

The bench's master now obeys ``ahb_hreadyout``, every ``clk_fab`` edge checks that only the data phase of a transfer taken at the first edge after a release waits, for one cycle, and ``fab_reset_first_accesses`` expects the transfers at edges 1 and 2 to be served, at release phases of 0.05, 0.3, 0.55, 0.8, 1.05 and 1.25 ns after an edge.
``rst_fab_n`` is released only in that window.

The new bench on the release 1.5 RTL of crb (``tb/run +test=resets``) failed with 21 lines, the first of them::

    BENCH FAIL at 774.682 ns: ahb_hreadyout is 1, expected 0
    BENCH FAIL at 784.682 ns: an ID read at clk_fab edge 1 after the fabric reset, released 0.58 ns after an edge gave 00000000, expected 43524201

On the mended RTL all twelve runs of every level's bench pass (``tb/run`` on each level's copy), with ``link_mbps`` 68,013 and ``latency_cycles`` 11 unchanged.

Sign-off's crossings check takes ``rst_fab_n`` as a synchronous input of ``clk_fab`` now, and the reset entry names ``rst_core_n`` alone; the check passed on crb (5 of 5).
It searches the functional mode only ("mode shift only shifts scan chains, and was not searched").

Hold on sign-off's extraction
-----------------------------

Release 1.5's crb1k-metal1 missed hold by 1.5 ps in the shift mode at FF from ``ahb_haddr[3]``, after the ECO had repaired that path to 5 ps in the flow's own timing.
The first layout of this release showed the same gap on crb, with the ECO's margin at 8 ps:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ``ahb_haddr[2]`` to ``u_regs.read_index_q[0]``, shift, FF
     - Constraints
     - Hold slack
   * - sign-off (``--only slack``)
     - ``crb_shift.sdc``
     - +3.1 ps
   * - the flow's SPEF of the same layout
     - ``crb_shift.sdc``
     - +10.4 ps

With the same constraints and the same layout, the difference lies in the wires.
The layout tool's own extraction gave ``clknet_leaf_2__017363_``, a leaf of the ``clk_fab`` tree on this path, 5.09 fF and 1,862 ohm, against 4.32 fF and 1,901 ohm in sign-off's SPEF.
OpenROAD's extraction, with the same rules and the platform's via resistances on the cut layers, reproduced sign-off's values exactly.
Setting the cut layers' resistance in the layout tool left its SPEF and the slack (+10.4 ps) unchanged.

The ECO (``flow/eco.tcl``) now writes a DEF of the routed block, extracts it with OpenROAD (``flow/extract.tcl``), reads the constraints again so that the port budgets follow the extracted tree, and repairs hold to 8 ps, the margin of the earlier stages.
On the next layout of crb the ECO found 4 endpoints below the margin and inserted 137 hold buffers, and sign-off read hold +8.5 ps and setup +47.1 ps.

Port buffers at their pins
--------------------------

Release 1.5's crb1k-b0 views read 4.1 ps off flat timing on ``hdr_ready``'s hold.
The flow had moved the port's buffer (``rebuffer14142``) next to the pin before repair, and the databases of that build show the rest: after the resize stage the pin drove it at 1.6 um, and a slew-repair buffer (``load_slew15632``) followed at 38.5 um; after the tree's setup repair the port buffer was gone and the pin drove ``load_slew15632``, grown to ``BUFx6f``, 45 um away.
After the tree's repair the port buffers are now moved to their pins again and kept from later repair (``flow/post_cts.tcl``, ``flow/port_buffers.tcl``), and every level takes the same setting.

Layouts and project checks
--------------------------

Every level was laid out in one ``make signoff SIGNOFF_ARGS=--record`` at ``002e790``, whose layout inputs are those of ``e43fa4d``, from an empty build folder in ``/var/cache`` (linked by hand), on 4 threads each, and the project's checks ran on each database after its sign-off in the same run (``make -k checks``, ``make -k eco1-checks``, ``make -k crb1k-checks crb1k-views-readback-shift``, ``make crb1k-metal1-readback`` and ``make -k crb1k-metal1-checks``, ``make crb1k-b0-readback`` and ``make -k crb1k-b0-checks``).
The table gives the figures of this run.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 16

   * - Check
     - crb
     - crb-eco1
     - crb1k
     - crb1k-metal1
     - crb1k-b0
   * - insertion at SS, skew at SS and FF (ps)
     - 325.7, 74.8, 47.7
     - 315.3, 76.4, 48.0
     - 333.0, **90.7**, 53.8
     - 318.6, 73.2, 42.0
     - 321.4, 75.7, 44.2
   * - SRAM offsets at SS, at FF (ps)
     - -48.8 to -39.6, -29.3 to -22.2
     - -50.8 to -42.4, -31.9 to -21.9
     - -47.7 to -35.7, -31.2 to -22.1
     - -48.4 to -38.0, -30.4 to -23.1
     - -50.9 to -41.0, -29.5 to -19.8
   * - standard cells (um2), hold buffers, SLVT
     - 11,281.0, 2.32%, 0.87%
     - 11,704.2, 1.83%, 1.33%
     - 13,199.5, 2.28%, 2.40%
     - 13,350.9, 2.50%, 0.88%
     - 13,319.1, 2.61%, 1.62%
   * - idle and workload power at SS (mW), ratio
     - 2.237, 29.575, 7.6%
     - 2.279, 29.739, 7.7%
     - 2.362, 30.205, 7.8%
     - 2.450, 30.981, 7.9%
     - 2.607, **31.466**, 8.3%
   * - views read back, functional and shift models
     - pass, not in crb's checks
     - pass, **fail** (``ahb_hrdata[9]``)
     - pass, pass
     - pass, pass
     - pass, pass
   * - scan, reset, floorplan
     - pass
     - pass
     - pass
     - pass
     - pass, with flop inverters **12,207** against 3,609

crb1k's skew rose from 83.1 to 90.7 ps with this layout, and stays open.
crb1k-b0's workload power is over crb1k's of the same build (30.205 mW), and its flop inverters over the goal, as before.

crb-eco1's shift-mode models read ``ahb_hrdata[9]``'s setup slack 10.5 ps below flat timing at SS with a driving cell (model +3,302.4 ps, flat +3,312.9 ps), 8.9 ps without, and 4.1 ps at FF, against 2 ps allowed; every other port agrees within 1.3 ps.
crb's shift models, which crb's checks do not read back, show the same (model +3,289.5 ps, flat +3,300.3 ps), while release 1.5's crb-eco1 models agreed within 1.3 ps on this port.
The port's output buffer sits 3.7 um from its pin on crb, and the flat path runs from ``u_regs.read_index_q[2]`` through the read multiplexer, so the port net is not the cause.

A probe on crb's views of the release build (``make views-shift`` into a copy of the views folder, then ``make views-readback-shift`` on it) gave the same three figures, and timing reports of the read-back's own constraints showed where the difference lies.
At SS with the driver, flat timing reaches ``ahb_hrdata[9]`` falling 939.7 ps after the ``clk_scan`` pin, and the model's arc gives 947.9 ps, with 2.6 ps more at the pin since the model's lumped capacitance takes no wire resistance; ``ahb_hrdata[8]``'s arc agrees within 0.5 ps.
Flat timing's six worst falling paths to the port all start at ``u_regs.read_index_q[0]`` to ``[2]``, and on the worst a repair buffer drives 8.9 fF of wire to the port buffer at the pin.
The model holds two arcs from ``clk_scan`` to the port, and neither table, read by hand at the session's slew and load, gives the reported delay, so how the timer composes it was not traced, and the cause was not found in this release.
The difference makes the model pessimistic by about 10 ps on a shift-mode setup path with 3.3 ns of slack, and the top level's hold is not affected.

Sign-off
--------

The same ``make signoff SIGNOFF_ARGS=--record`` ran each level's whole sign-off after its layout, one run at a time on 8 cores (``SIGNOFF_CORES``), from 03:51 to 07:37 UTC, and renewed ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 22 12 16

   * - Level
     - Verdict
     - Setup at SS
     - Hold, worst
     - IR drop
     - Minutes
   * - crb
     - SIGNOFF PASS, 28 checks
     - +42.3 ps
     - +11.1 ps, FF
     - 2.68%
     - 36
   * - crb-eco1
     - SIGNOFF PASS, 29 checks
     - +36.0 ps
     - +8.9 ps, shift, FF
     - 2.69%
     - 41
   * - crb1k
     - SIGNOFF PASS, 28 checks
     - +42.8 ps
     - +8.8 ps, shift, FF
     - 1.96%
     - 51
   * - crb1k-metal1
     - SIGNOFF PASS, 29 checks
     - +35.0 ps
     - +9.0 ps, shift, FF
     - 1.97%
     - 44
   * - crb1k-b0
     - SIGNOFF OPEN, 27 passed; open ``frozen`` and ``goals``
     - +38.5 ps
     - +9.4 ps, shift, FF
     - 1.96%
     - 41

Every ``rtl`` check passed in its whole run on 8 cores; release 1.5 had lost it to the out-of-memory killer on crb1k and crb1k-metal1 on 15.
crb1k-b0 is open on exactly its three rows in ``signoff/pending``: the frozen check, tried again and still stopped by ``ERROR: Module `crb1k' not found!``, and the goals of cell area (13,319.1 against 11,994 um2) and power (133.07 against 130.876 mW).
The hold miss of release 1.5 on crb1k-metal1 (-1.5 ps from ``ahb_haddr[3]``) is gone: its worst hold is +9.0 ps, and its views read back in both modes.
crb1k-b0's views read back in both modes too, ``hdr_ready`` within the 2 ps allowed.
