Four mends at the ports, and every level laid out in full
=========================================================

Four defects were found at the ports after release 1.4, each with an input that shows it at the ports.
The same RTL of the units concerned is in several levels, so each mend went into every level that has it, and every level was laid out again (release 1.5).

Defects and mends
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Defect
     - Levels
     - Cause
     - Mend
   * - A poisoned part's last line read before its write lands
     - crb-eco1 on
     - The release drained a part without written bits once it had its done and error bits. A poisoned completion set the error bit at its header beat, and the header beat of the last completion set the done bit, so the later beats of that completion were not among the writes that the drain waited for.
     - A per-tag failed bit, set with the done bit only when the ending completion has an error status, starts the drain. A poisoned part waits for its lines like a good one.
   * - Requests waiting for a tag when the last window is left never answered
     - all
     - The allocator's send condition held ``!exhausted``, so parts in the skid and the part register stayed there.
     - Such parts take their index and lines without a header, the release reads them without written bits and flags their beats, and the parser drops every completion from then on.
   * - Unaligned packets of as many beats as lines released below one line a cycle
     - all
     - A line of the output realigner's queue that closed one beat and opened another stayed at the head a second cycle.
     - The beat it opens waits in the previous-line register (``waiting``), and the head moves on.
   * - An AHB transfer at the first or second ``clk_fab`` edge after ``rst_fab_n`` rises completed with OKAY and no effect
     - all
     - The address-phase flops were cleared by the synchronized fabric reset, released at the second edge.
     - The address-phase flops have no reset, so the second edge is served. The first edge cannot be told from reset without reading the synchronizer's first stage, so it stays open (below).

Each mend has a bench test that failed on the unmended RTL with the defect's own symptom:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Test
     - Run
     - Line on the unmended RTL
   * - ``poison_gap``
     - ``test=errors,poisoned,drain``
     - ``request 0: the packet's last beat left while its last completion's last beat was held at the port``, and a lap later ``request 129 ... beat 0 byte 0: 00, expected 6b`` (crb-eco1 and crb1k-b0)
   * - ``waiting_at_exhaustion`` in ``test_errors``
     - ``test=errors``
     - ``N requests accepted before the last window was left still lack their packet after 5000 cycles`` (crb, crb-eco1, crb1k-b0)
   * - ``held_release``
     - ``test=latency``
     - ``held_release: 190 lines released in 284 cycles, more than 193`` (crb, crb1k-b0)
   * - ``fab_reset_first_accesses`` in the resets run
     - ``test=resets``
     - ``WINDOW_BASE reads 00000000 after transfers ... at the first two clk_fab edges after the fabric reset ... expected 0000001b`` (crb), and on crb1k-metal1 ``transfer 3473 ( read b1d ... ) ended with OKAY``

After the mends every run of every level's bench passes, with ``held_release`` at 190 cycles for the 190 lines and the figures of the workload, latency and short reads unchanged (``link_mbps`` 68,013, ``latency_cycles`` 11).
The runs of the tests on the unmended RTL were made with each level's bench on the level's copy before the mend, and on the levels named only.

The first edge after a fabric reset
-----------------------------------

A transfer at the first ``clk_fab`` edge after ``rst_fab_n`` rises still completes with OKAY and no effect.
Between that edge and the next, a reset released just before the edge and one released just after it differ only in the first stage of the reset synchronizer.
The logic may read only the synchronizer's last stage, so the port cannot tell a transfer taken out of reset from bus activity while the fabric was still in reset, which it must not take, and it must answer both alike.
Serving that edge would need the synchronizer's first stage or the raw reset in logic, and a fabric reset released synchronously to ``clk_fab``, as AHB asks of HRESETn but the interface does not.
The interface now says that the fabric must not address the block at that edge, and the bench checks the second edge on.

Mutants of the failed bits
--------------------------

CI's mutant check of crb1k and crb1k-metal1 then caught 25 of 30, where 26 are needed.
Four survivors sat in the failed bits of particular banks and groups (``u_release.g_tag_flags[3].u_failed.g_group[4].set_hit`` stuck at 1, ``set_member[19]`` inverted, ``g_group[3].set_here[0]`` stuck at 1, and the done bank's ``set_address[0]`` stuck at 1 in the failed bank's member decode), and crb-eco1 had two of the same kind among its survivors.
A failed bit set where it should not be matters only on a poisoned part, which then drains early, and one missing matters only on a part ended by an error status, which then waits for lines that never come.
The bench's ``failed_spread`` and ``tail_first`` tests in the split run now put both kinds of part on tags in every bank and group, and the mutant checks of crb1k and crb1k-b0 pass (``signoff run --only lock,design,bench,mutants``).

Layouts
-------

The layouts of all five levels were made again from the mended sources.
Three faults of the flow showed on the way, each mended at its cause:

- crb1k-metal1's clock tree step stopped with ``chain 1 breaks after 384 flops``: placement's repair had put a ``CKINVDCx20`` on the path from a flop's QN to the next scan input, and the step's chain walk passed buffers and inverters named ``BUF`` and ``INV`` only. It now passes clock inverters too, as the scan check already did, and so does the CI floorplan check, which failed the same way on crb1k's ``scan_in[14]``.
- crb1k's timing models read 12.3 ps from flat timing on ``req_addr[7]`` with the driving cell (10 allowed), because its input buffer sat 88 um from the pin. Input buffers now move to within 40 um of their pins as output buffers did, on every level after crb, and crb-eco1, whose shift models missed by 10.9 ps on ``ahb_hrdata[9]``, takes the same setting.
- crb1k-metal1's sign-off found one hold miss, -2.4 ps in the shift mode at FF from ``ahb_haddr[3]`` to ``u_regs.read_index_q[1]``, which the ECO step of the flow had repaired to 0 in its own timing. That path lost its reset gate with the AHB mend. The levels after crb now repair hold on the routed block to 5 ps. crb, signed off at +1.4 ps, keeps its layout.

The layouts of the five levels at ``fd3719d``, by the project's checks on the routed databases (``make -k checks`` and the level targets) and the flow's final report:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - ``crb``
     - ``crb-eco1``
     - ``crb1k``
     - ``crb1k-metal1``
     - ``crb1k-b0``
     - Limit
   * - standard-cell area (um2)
     - 11,376.4
     - 11,763.5
     - 13,188.4
     - 13,279.1
     - 13,252.8
     - 
   * - hold buffers
     - 2.78%
     - 2.66%
     - 2.11%
     - 2.41%
     - 2.05%
     - 10%
   * - SLVT cells
     - 2.37%
     - 2.60%
     - 1.01%
     - 1.47%
     - 0.94%
     - 32%
   * - insertion at SS (ps)
     - 320.5
     - 315.9
     - 341.2
     - 326.2
     - 322.0
     - 350
   * - skew at SS, late less early (ps)
     - 71.5
     - 72.1
     - 83.1
     - 72.4
     - 79.2
     - 80
   * - idle over workload at SS
     - 7.7%
     - 7.9%
     - 7.9%
     - 7.8%
     - 7.7%
     - 15%
   * - workload power of the standard cells at SS (mW)
     - 29.924
     - 30.067
     - 30.304
     - 31.072
     - 31.192
     - 
   * - flop inverters (census)
     - 14,599
     - 13,825
     - 14,136
     - 14,358
     - 12,543
     - 3,609 on crb1k-b0
   * - views read back, both modes where delivered
     - pass (functional)
     - pass
     - pass
     - pass
     - 2 disagreements on ``hdr_ready``
     - 

Every other project check passed on every level: scan through all 16 chains, the four-state reset check on RTL and netlist, the SRAM schedule at both corners, and the floorplan and scan rules on the routed DEF.
crb1k-b0's die, rows and 1,446 pins match crb1k's routed DEF (``make crb1k-b0-check-frozen FROZEN_STAGE=6_final``).


Clock skew with OCV and power at SS
-----------------------------------

The project's clock check took each flop's arrival midway between early and late, so the 5% derate fell out of its skew, and its power check ran at TT.
It now takes skew as the latest late arrival at a flop less the earliest early one, and it runs both power windows at SS.
On crb's layout at ``114cfef`` (the build of release 1.4's sources), the same database gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Midpoints, TT
     - Late less early, SS
   * - skew at SS
     - 31.1 ps
     - 74.4 ps
   * - skew at FF
     - 20.0 ps
     - 44.5 ps
   * - idle over workload power
     - 6.1% (2.271 of 36.971 mW)
     - 7.2% (2.146 of 29.731 mW)

The midpoint and TT figures are those of the README at ``8152ce5``, from the same scripts on a build of the same sources.
Leakage at SS and 100 C adds little to the idle window here, because the clock tree's switching dominates it, while the workload's switching power falls with the supply.

Sign-off
--------

Each whole sign-off ran alone on 15 cores, with ``--record``; a sampler of ``free -m`` every 15 s ran beside them.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Level
     - Run
     - Verdict
   * - ``crb``
     - 20:16 to 20:53, 37 min
     - ``SIGNOFF PASS crb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``crb1k``
     - 22:31 to 23:06, 35 min
     - ``SIGNOFF FAIL crb1k (not signed off): 27 passed; failed: rtl``. The check's synthesis ended with ``yosys exited with -9`` at 22:37, when the sampler read 46,765 MB of 48,330 in use, with the bench builds of the mutant tests still running beside the run. The check's second reader then stopped on a construct it does not read (``Failed to detect width of signal access``), so ``rtl`` was never judged.
   * - ``crb1k-metal1``
     - 22:01 and 23:12, stopped
     - The first run found a hold miss of -2.4 ps in the shift mode at FF (``ahb_haddr[3]`` to ``u_regs.read_index_q[1]``) and was stopped; the ECO's hold margin of 5 ps followed. The second, with nothing else on the machine, lost its ``rtl`` check to the out-of-memory killer (``Killed process 10025 (yosys.bin) ... anon-rss:13109120kB``) and still found the same endpoint at -1.5 ps, and was stopped at 23:20.

crb1k's recorded figures (setup +22.7 ps, hold +11.3 ps, power 131.81 mW, cell area 13,188 um2) are in ``runs/signoff.csv`` with crb's.
``signoff run signoff/crb1k.toml --only rtl`` alone on the same build then passed 6 of 6 in 502 s, at 15.4 GB in use, so the check holds when it is not beside the rest of a whole run.
The flow's ECO reads the north-input hold path about 6.5 ps better than sign-off, so a margin of 5 ps was not enough; both stay in ``signoff/pending``.
crb-eco1 and crb1k-b0 had no whole run on this build.
