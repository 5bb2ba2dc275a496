Sign-off's extraction for the hand-off, crb1k's skew, and joint inputs in the timing models
============================================================================================

Release 1.7 changes no RTL.
It mends three faults of release 1.6's flow at their cause, lays out every level again and signs each off.

The hand-off on sign-off's extraction
-------------------------------------

Release 1.6 moved the ECO's timing onto wires extracted as sign-off extracts them, but the finish still wrote ``6_final.spef`` with the layout tool's own extraction.
The hand-off SPEF files, the timing models written on them, the views read-back, and the clock and power checks all read that file.
The read-back timed the flat block on the same SPEF as the models, so it could not see the difference.

The finish now extracts its routed DEF with OpenROAD (``flow/extract.tcl``) into ``6_final.spef``, so the final report, the views and the checks read sign-off's wires.
The read-back extracts the routed DEF itself, holds each hand-off SPEF to that extraction net by net (0.01 fF of total capacitance), and times the flat netlist on its own extraction.
Our extraction of crb-eco1's routed DEF of release 1.6 equals the sign-off run's ``parasitics/SS.spef`` of that build on every one of its 80,552 nets.

The new read-back on release 1.6's crb-eco1 views, made from the layout tool's extraction, fails:

.. code-block:: text

    SPEF slow  80582 nets, 75502 off sign-off's extraction  206.76 against 192.60 pF in all
    FAIL crb_slow.spef: 0 nets missing, 30 not in the block's extraction (first ahb_haddr[0])
    FAIL crb_slow.spef: 75502 nets differ from sign-off's extraction by more than 0.01 fF, most _015829_ (21.631 against 17.041 fF)
    FAIL shift FF clk_scan: derated model latency 195.5 ps against the earliest flat arrival 199.0 ps
    check views: FAIL 4690 disagreements, first: crb_slow.spef: 0 nets missing, 30 not in the block's extraction (first ahb_haddr[0])

The 30 nets are input ports that nothing reads (``ahb_hwdata[31:5]``, ``ahb_haddr[1:0]``, ``ahb_htrans[0]``), which have no wire in OpenROAD's extraction.
The flat sessions' annotation report lists such ports by name alone, which the read-back now accepts when the port drives no pin.
On crb rebuilt with the three mends of this record, the read-back with the shift models passed: both SPEF files matched the extraction on all 77,927 nets.
The bad input ``views_spef_heavy_clock.sh`` raises every clock net of the SS SPEF by a sixth, as the layout tool's extraction did, and must fail the read-back.

crb1k's skew
------------

Release 1.6 gave crb1k 90.7 ps of skew at SS on the layout tool's SPEF (latest late arrival 333.0 ps less earliest early 242.3 ps) against 80.
On sign-off's extraction the same layout gives 87.7 ps (329.2 less 241.5) at SS and 52.3 ps at FF.
The flops at both ends are the same on either extraction:

- Earliest: ``u_out_align``'s 582 output flops below one clock gate, whose subtree is two levels deep (a ``BUFx12f`` on a 134 um net to 19 ``BUFx8`` leaves), 10.8 ps below the flops' mean.
- Latest: the release engine's flag registers below the 32-flop gates of the failed bits, one level deeper, reached through ``clknet_leaf_4`` and an extra buffer on a 183.6 um net, 21 ps above the mean.

``clknet_leaf_4`` also carried the heads of three SRAM clock branches (data bank 3 low, tag banks 2 and 3).
``flow/sram_clock.tcl`` hangs the macros on the tree after it is built, so the tree builder never balanced for their load, and the ECO had grown all three heads to ``BUFx12f``.
Release 1.5's layout of crb1k, rebuilt at ``fd3719d`` and extracted the same way, gives 83.0 ps; there the tag banks took taps whose registers are near the mean.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - crb1k, sign-off's extraction, SS
     - release 1.5 (``fd3719d``)
     - release 1.6
   * - mean flop arrival
     - 295.7 ps
     - 279.1 ps
   * - spread of the flops' mid arrivals
     - 33.7 ps
     - 40.5 ps
   * - skew, late less early with 5% OCV
     - 83.0 ps
     - 87.7 ps
   * - skew with every SRAM branch cut from its tap
     - 79.8 ps
     - 82.5 ps

So about 2 ps of the rise came from the branch loads on the tap above the latest flops, and the rest from the new placement's tree.
The ECO's hold repair and the move of the port buffers did not cause it: after the tree stage none of the 1,401 port buffers moved, and the ECO's 101 hold buffers are on data paths to five ``clk_fab`` endpoints.

A branch now takes a tap only where every register below the tap still arrives no later than the latest register did without the branches, trying the taps from the nearest, and the ECO refuses a size or delay choice that breaks the same rule.
On release 1.6's placement of crb1k the branches of data bank 3 low and tag banks 2 and 3 left ``clknet_leaf_4`` (4.6 to 5.7 ps late there), and the trial layout gave 77.9 ps at SS and 47.9 ps at FF on sign-off's extraction.

Joint inputs in the shift-mode models
-------------------------------------

Release 1.6's shift-mode models of crb-eco1 and crb read ``ahb_hrdata[9]``'s setup slack about 10 ps below flat timing.
The worst falling path runs from ``u_regs.read_index_q[2]`` through an inverter to an ``AO221x1`` (``_071675_``) whose A1 and B1 are on one net, and whose B2 and C also feed the next gate, an ``OA331x1``.
The layout tool times inputs that carry one signal as switching together, by default.
Flat timing adds 4.4 ps for that at ``_071675_``, and ``write_timing_model`` adds about 13 ps, so the model's late fall arc at the read-back's slew and load came out 901.9 ps against flat timing's 893.9 ps, at every load from 0.27 to 92 fF.
The read multiplexer's reset, ``read_q``'s clear arc, case analysis, clock slew and load were each ruled out by a model written without them; timing those inputs one at a time, or moving ``_071675_``'s B1 off A1's net, brought the arc within 0.3 ps.

Sign-off times such inputs one at a time.
The views and the read-back's flat sessions now do the same, by a hook of the layout tool's own (``tools/views_timing.tcl``).
With both changed, crb-eco1's release 1.6 models of ``ahb_hrdata[9]`` agreed within 1.2 ps without a driving cell at SS; with only the models changed, 86 port checks disagreed, up to 17.3 ps on ``cpl_tdata[4]``'s hold, which joint inputs had read as faster.
On crb1k, crb1k-metal1 and crb1k-b0 every ``ahb_hrdata`` port already agreed within 1.4 ps, since their read multiplexers came out of synthesis without that sharing, but any new netlist could have it.

Layouts and project checks
--------------------------

Every level was laid out in one ``make signoff SIGNOFF_ARGS=--record`` at ``2646409`` from an empty build folder in ``/var/cache`` (linked by hand), on 4 threads each, and the project's checks ran on each database after its sign-off in the same run.
Every check read the routed block's wires as sign-off extracts them.
crb1k's layout came out the same as the trial's, to the figure.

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
     - 325.1, 74.0, 49.1
     - 313.8, 75.5, 47.4
     - 320.4, 77.9, 47.9
     - 319.5, 74.7, 43.2
     - 314.6, 69.6, 47.4
   * - SRAM offsets at SS, at FF (ps)
     - -46.6 to -35.5, -27.7 to -19.1
     - -48.7 to -39.2, -32.4 to -21.7
     - -46.5 to -29.1, -31.4 to -13.6
     - -48.8 to -34.1, -28.1 to -22.9
     - -49.0 to -35.9, -27.4 to -14.4
   * - standard cells (um2), hold buffers, SLVT
     - 11,211.8, 2.05%, 2.97%
     - 11,711.2, 2.05%, 4.26%
     - 13,278.3, 2.75%, 2.25%
     - 13,309.2, 2.44%, 1.54%
     - 13,257.8, 2.34%, 1.95%
   * - idle and workload power at SS (mW), ratio
     - 2.379, 29.142, 8.2%
     - 2.444, 29.843, 8.2%
     - 2.374, 29.848, 8.0%
     - 2.513, 30.626, 8.2%
     - 2.626, **30.682**, 8.6%
   * - views read back, functional and shift models
     - pass, not in crb's checks
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass
   * - scan, reset, floorplan
     - pass
     - pass
     - pass
     - pass
     - pass, with flop inverters **12,204** against 3,609

Sign-off
--------

The same run ran each level's whole sign-off after its layout, one run at a time on 8 cores, and renewed ``runs/signoff.csv``:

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
     - +50.8 ps
     - +11.0 ps, FF
     - 2.68%
     - 29
   * - crb-eco1
     - SIGNOFF PASS, 29 checks
     - +52.9 ps
     - +9.6 ps, shift, FF
     - 2.69%
     - 33
   * - crb1k
     - SIGNOFF PASS, 28 checks
     - +26.7 ps
     - +10.7 ps, shift, FF
     - 1.96%
     - 35
   * - crb1k-metal1
     - SIGNOFF PASS, 29 checks
     - +31.1 ps
     - +8.8 ps, shift, FF
     - 1.97%
     - 39
   * - crb1k-b0
     - SIGNOFF OPEN, 27 passed; open ``frozen`` and ``goals``
     - +56.7 ps
     - +11.3 ps, FF
     - 1.96%
     - 39

crb1k's setup slack fell from +42.8 to +26.7 ps.
Its worst path runs from ``rel_tready`` into ``u_out_align.count[1]``, one of the earliest flops, whose clock arrives at 258.3 ps against 301.5 ps at the register that the east budgets count from, and whose D input carries two hold buffers (``hold19513``, ``hold19841``, 83 ps at SS) that the repair at FF put there; release 1.6's worst path ended at ``u_release.credit[1]``.
The slack is positive, and no limit counts it.

crb1k-b0 is open on exactly its three rows in ``signoff/pending``: the frozen check, tried again and still stopped by ``ERROR: Module `crb1k' not found!``, and the goals of cell area (13,257.8 against 11,994 um2) and power (132.80 against 130.876 mW).
Its project checks miss the flop inverters (12,204 against 3,609) and the workload power (30.682 mW against the goal of 30.205, crb1k's figure of release 1.6 on the layout tool's extraction; crb1k of this build reads 29.848 mW on sign-off's), as before.
The whole run took 3 h 7 min, from 09:24 to 12:31 UTC, and ``make signoff`` ended with exit 2 on crb1k-b0's checks.

What else was tried, and what was not run
-----------------------------------------

A second trial layout of crb1k built the clock tree with the routed clock nets' measured resistance and capacitance (``set_wire_rc -clock`` at 42.5 ohm and 0.153 fF a micron, in place of M5's values); its tree stage gave the same tree to the figure, since the layout tool prices clock trunks by the layers it will route them on, and it was stopped.
The routed clock nets lie 9.5% on M5 and 26% on M6, 22% on M3 and 20% on M4, against the M5 that the tree is estimated on; nothing in this release changes that.
The bad inputs of the views read-back (``make views-readback-cases`` and ``views-readback-shift-cases``) ran on crb laid out with the three mends, before the run above, and each failed as it should; they did not run on the build of the run.
The joint-input experiments ran on crb-eco1's views of release 1.6, and the models of the other levels were only read back.
