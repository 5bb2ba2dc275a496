crb1k-b0: register polarity and change 2 in the RTL
===================================================

crb1k-b0 is crb1k-metal1's RTL with ``crb1k/b0.patch`` on top: the top module is renamed ``crb1k``, and some data registers are stored complemented through the wrapper ``crb_inverted_reg``, so that a flop with only a QN pin gives the true value without an inverter behind it.
This record gives the census that chose the registers, the trial syntheses that tested the choice, and the layout and sign-off of the chosen patch.

Census of crb1k
---------------

``scripts/flop_inverters.py`` on crb1k's synthesized netlist of the release 1.2 build (``build/crb1k/flow/synth/crb.v``) counts 14,504 inverters on QN nets behind 14,502 of 16,175 flops.
Its routed netlist has 14,334 on QN nets and 102 more that now sit behind a repair buffer, 14,436 in all, which is the count that the goal of 25% refers to (at most 3,609).
Nine in ten drive AO32 cells used as two-input multiplexers.
By unit (``flop_inverters.py units``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Flop inverters
     - Registers that hold most of them
   * - ``u_data_buf``
     - 4,170
     - 4,167
     - the two write-queue entries of each bank (4,096), whose paths end at the SRAM data pins
   * - ``u_dw_align``
     - 3,168
     - 3,162
     - ``rotated_q``, ``accumulated_q`` and the stage C ``data_q`` of both lanes (3,071)
   * - ``u_out_align``
     - 2,696
     - 2,683
     - the three line-queue entries (1,585), ``previous`` (511), ``rel_tdata`` and ``rel_tkeep`` (575)
   * - ``u_release``
     - 3,383
     - 1,927
     - the written, error and done flags (1,003, 447 and 176)
   * - ``u_cpl_parse``
     - 1,922
     - 1,803
     - the completion skid (1,038) and ``beat_data`` (512)
   * - ``u_req_alloc``
     - 576
     - 527
     - the header output queue (231) and the request skid (151)
   * - ``u_regs``
     - 249
     - 228
     - the crossing registers (140) and the status counters (64)
   * - other
     - 11
     - 7
     - reset synchronizers and the tag-context bank bits

Registers chosen
----------------

The patch stores these registers complemented:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers stored complemented
     - Why these
   * - ``u_out_align``
     - ``rel_tdata``, ``rel_tkeep``, ``rel_tlast``, ``rel_tuser``
     - They drive their ports from QN.
   * - ``u_cpl_parse``
     - completion skid entry 0 (the head)
     - The head takes entry 1 or the port, and entry 1 stays true.
   * - ``u_req_alloc``
     - header output entry 0
     - It drives ``hdr_data``, and entry 1 stays true.
   * - ``u_release``
     - every written, error and done flag (3,072 bits)
     - A lookup is a multiplexer tree and passes either polarity.

Everything else keeps its polarity: state, counters and pointers, registers read by adders or comparators, the crossings and synchronizers.
The data-buffer write queues stay as they are because their paths end at the SRAM data pins, which are hold-critical at FF.
The output realigner's line queue stays as it is too, because a complemented entry puts an inversion on the SRAM read path, which sets setup (trial layouts below).
The realigner's ``rotated_q``, ``accumulated_q`` and stage C ``data_q`` also stay true: the trials below show that synthesis keeps an inverter on those QN nets as the buffer of their wide fanout whatever their polarity.

Trial syntheses
---------------

Each row is one synthesis of the whole copy with the project's synthesis script (top ``crb1k``, 20 s each), on variants of the patch made while choosing.
Only variant G2 is committed.
"Flop inverters" is the census on QN nets, "before D" counts inverters, not on a QN net, whose output drives a flop's D pin.
Area includes the macros (23,748.5 um2).

.. list-table::
   :header-rows: 1

   * - Variant
     - Stored complemented
     - Flop inverters
     - Before D
     - All inverters
     - Cells
     - Area (um2)
     - Estimated clock slack
   * - crb1k-metal1 (reference netlist)
     - none
     - 14,314
     - 269
     - 15,731
     - 69,261
     - 33,305.3
     - -17 ps
   * - A: the rule as planned
     - as G, with ``rotated_q``, ``accumulated_q`` and bank entry 1
     - 7,233
     - 7,572
     - 15,721
     - 70,240
     - 33,413.4
     - +3 ps
   * - B: bank entry 0 instead of 1
     - as A, bank entry 0
     - 6,441
     - 7,006
     - 14,489
     - 68,184
     - 33,300.4
     - -3 ps
   * - D: parity flipped through the realigner
     - as B, with ``beat_data``, stage C ``data_q`` and skid entry 1 in place of ``rotated_q``, ``accumulated_q`` and the skid head
     - 2,825
     - 7,191
     - 11,525
     - 67,608
     - 33,432.1
     - 0 ps
   * - H: D with the write queues as they were
     - as D, without bank entries
     - 5,156
     - 6,895
     - 14,869
     - 68,918
     - 33,397.3
     - +3 ps
   * - E: only the short-fanout stages
     - as G, with bank entry 0
     - 7,321
     - 5,570
     - 13,681
     - 67,116
     - 33,221.8
     - -8 ps
   * - G: E with the write queues as they were
     - G2, with line-queue entries 0 and 2
     - 9,459
     - 3,599
     - 13,831
     - 67,235
     - 33,214.7
     - 0 ps
   * - G2: G with the line queue as it was
     - the registers above
     - 11,360
     - 2,693
     - 14,871
     - 68,114
     - 33,262.7
     - -11 ps
   * - G3: G2 with the skid and header queues as they were
     - output registers and flags
     - 12,116
     - 2,278
     - 15,196
     - 68,464
     - 33,271.4
     - -2 ps

What the trials show:

- Synthesis does cancel an inverter pair across a multiplexer where the complemented register reads another register's QN pin directly (a 64-bit trial of a rotation between two registers came out with no data inverter).
  Where a QN pin drives a wide fanout, as ``beat_data`` and ``rotated_q`` do (32 multiplexer inputs a bit), it keeps an inverter there as the buffer and, for a complemented register behind it, puts a second inverter before D.
  So variant A moved 7,053 inverters from QN nets to D pins and saved nothing, and D, which meets the census, is the largest netlist of all.
- The flags of the written and error banks get an inverter before D (2,013 in all), because the library's inverting gates of the allowed drives are no smaller than a non-inverting gate and an inverter; they are still smaller as a whole than with the flags true (variant F, not listed, 33,248.5 um2).
- A two-entry queue whose head also takes the source directly needs its source in both polarities, so each such queue keeps one inverter per bit at the source or at the entry.
- G is the smallest netlist (99.7 um2 below crb1k's own synthesis, 33,314.4 um2) and keeps the SRAM-side queues as the plan asks, but its census is 9,459, 65% of crb1k's synthesized count, far above the goal of 25%. G2, the committed patch, gives up the line queue for setup (below) and is 51.7 um2 below crb1k's synthesis.
  The variants that come nearer the census goal do it by moving inverters before D, which is not what the goal stands for, and make the block larger.

Trial layouts
-------------

Four variants went through the whole flow to GDS (``make crb1k-b0-finish`` at 8 threads, 4 for D), on crb1k's frozen outline and pins, and two through sign-off's ``slack`` and ``electrical`` checks.
Cell area and counts are those of ``flop_inverters.py placed`` on the routed netlist, which gives crb1k's 12,365.2 um2 exactly as sign-off does.

.. list-table::
   :header-rows: 1

   * - Figure
     - crb1k (release 1.2)
     - G
     - D
     - G2
     - G3
   * - placed standard cells
     - 82,546
     - 80,790
     - 81,529
     - 82,448
     - 82,234
   * - cell area (um2)
     - 12,365.2
     - 12,319.4
     - 12,534.6
     - 12,415.8
     - 12,383.1
   * - flop inverters (census)
     - 14,436
     - 9,295
     - 2,774
     - 11,273
     - 11,992
   * - hold buffers (um2)
     - 2,423 (223.6)
     - 2,766 (246.3)
     - 4,225 (343.8)
     - 3,546 (289.8)
     - 3,451 (298.8)
   * - setup at SS, flow's final report
     - +47.7 ps
     - +18.9 ps
     - +21.8 ps
     - +41.0 ps
     - +34.3 ps
   * - hold at FF, flow's final report
     - +10.7 ps
     - +6.7 ps
     - +9.5 ps
     - +13.2 ps
     - +11.9 ps
   * - setup and hold, sign-off ``slack``
     - +29.8 ps, +2.7 ps
     - +18.5 ps, +7.2 ps
     - not run
     - +47.3 ps, +10.6 ps
     - not run

G2 is G with the output realigner's line queue left as it was, and G3 is G2 with the skid and header queues left as they were too. G and G2 were built in ``build/crb1k-b0``, D and G3 in a scratch build folder of the same commit with their own patch.
Sign-off outputs: ``build/signoff/b0-try1`` (G) and ``build/signoff/b0-try2`` (G2).

- G loses 11 ps of setup on one path, from an SRAM's read data through the coarse rotation into line-queue entry 0, which G stores complemented::

      u_data_buf.u_bank0.u_high.u_macro/rd_out[34] -> AO32x2 -> INVx2 -> INVx2 -> AO221x1 -> AO32x1 x3
          -> INVx2 -> OR2x2 -> OA21x2 -> u_out_align.g_entry[0].g_inverted.entry_q.stored_n[290]/D   slack +18.5 ps

  Every entry of the queue takes the read data, so whichever entry is stored complemented puts an inversion on that path.
  Setup is not traded for area, so the queue stays as it was (G2).
- D meets the census at 2,774 but is 169 um2 larger than crb1k. Its write-queue entry 0 is stored complemented, and the hold buffers on the SRAM data pins grow by 120 um2, as the review expected.
- The hold buffers follow the stages whose inverter went. Against crb1k, G2 has 299 hold buffers on ``beat_data`` (32 on crb1k), behind the complemented skid head, and 145 on the header queue (32). The parser's skid and the header queue are among the depth-two queues whose gated clock branches differ at FF (release 1.2's record), so a stage taken off their paths comes back as hold buffers, which are larger than the inverter.
- G3 takes back the skid and header queues and still has 3,451 hold buffers, so about 60 um2 of the hold-buffer area moves from one layout to the next without a change that explains it. The four layouts lie within 170 um2 of crb1k's cell area, and none comes near the goal of 11,994 um2.

We build on G2, which is the only variant whose setup and hold at sign-off are both above crb1k's.

Release layout against crb1k
----------------------------

The committed patch (G2) was built at ``8eaf905`` in ``build/crb1k-b0``, with its views written and read back in both modes, the project's checks run (``make crb1k-b0-checks``, ``make crb1k-b0-readback``) and the whole sign-off run (``signoff run signoff/crb1k_b0.toml --record``, output ``build/signoff/crb1k-b0``, 63 minutes at 12 cores).
crb1k's figures are those of release 1.2.

.. image:: crb1k-b0_route.png
   :width: 240
   :alt: routed layout of crb1k-b0

.. list-table::
   :header-rows: 1

   * - Figure
     - crb1k
     - crb1k-b0
     - Source
   * - placed standard cells
     - 82,546
     - 82,448
     - sign-off
   * - flop inverters (census)
     - 14,436
     - 11,273
     - ``check-flop-inverters``
   * - cell area
     - 12,365.2 um2
     - 12,415.8 um2
     - sign-off ``goals``
   * - hold buffers, share of cell area
     - 2,423, 1.81%
     - 3,546, 2.33%
     - ``check cells``
   * - SLVT share of cells
     - 2.12%
     - 0.93%
     - ``check cells``
   * - setup at SS
     - +29.8 ps
     - +47.3 ps
     - sign-off ``slack``
   * - hold at SS; at FF in the functional and shift modes
     - +30.0; +11.0, +2.7 ps
     - +38.7; +12.4, +10.6 ps
     - sign-off ``slack``
   * - clk_core insertion at SS; skew at SS and FF
     - 328.6 ps; 30.5, 20.3 ps
     - 323.4 ps; 26.9, 19.8 ps
     - ``check clock``
   * - SRAM clock pins at SS; at FF (target -35 ps)
     - -47.3 to -38.9; -32.8 to -20.7 ps
     - -46.3 to -39.6; -30.0 to -24.2 ps
     - ``check clock``
   * - static IR drop, worst rail
     - 2.05%
     - 2.06%
     - sign-off ``ir``
   * - standard-cell power, workload and idle
     - 37.166, 2.443 mW (6.6%)
     - 37.670, 2.428 mW (6.4%)
     - ``check power``
   * - power, sign-off
     - 130.876 mW
     - 131.59 mW
     - sign-off ``goals``
   * - coverage, lines and branches; mutants, all and control
     - 99.8%, 99.7%; 100%, 100%
     - 99.76%, 99.71%; 100%, 100%
     - sign-off
   * - short reads, workload
     - 45,342, 68,013 MB/s
     - 45,342, 68,013 MB/s
     - sign-off ``bench``

Setup and hold are both above crb1k's.
The worst setup path runs from the input port ``rel_tready`` to the clock gate of line-queue entry 1 (+47.3 ps), and the worst hold paths are ``u_dw_align.g_slot[1].data_q[115]`` into ``u_dw_align.g_rotated[0].rotated_q[117]`` in the functional mode at FF (+12.4 ps) and the port ``ahb_hwrite`` into ``u_regs.read_q`` in the shift mode at FF (+10.6 ps).
The hold-buffer sinks are listed above; most of the 1,123 hold buffers beyond crb1k's sit on the parser's skid and ``beat_data``, on the header queue and on the request skid.

Power by cell group
-------------------

The power check splits the standard cells' power of the workload window into cell groups (``scripts/check_power --census-synth``, *Project checks*, section Idle power).
We ran it on the routed databases of crb1k and crb1k-b0 that the five-level ``make signoff`` of ``de1ffe9`` built (*Time and memory of make signoff with five levels*), with ``scripts/check_power`` of ``883f65a``, at TT with the extracted parasitics, as the check runs.
The clock group holds the tree's buffers (``clkbuf_*``), the 125 clock gates, the two clock multiplexers and the buffers of the SRAM clock branches (27 on crb1k, 24 on crb1k-b0), which the check finds by the clock net that they drive.

.. list-table::
   :header-rows: 1

   * - Cell group
     - crb1k: cells, um2
     - crb1k: mW
     - crb1k-b0: cells, um2
     - crb1k-b0: mW
     - Difference, mW
   * - flops
     - 16,259, 5,926.7
     - 11.464
     - 16,260, 5,927.1
     - 11.602
     - +0.138
   * - clock-tree buffers and clock gates
     - 1,108, 240.7
     - 4.506
     - 1,333, 282.0
     - 4.845
     - +0.339
   * - hold buffers
     - 2,423, 223.6
     - 0.940
     - 3,546, 289.8
     - 1.061
     - +0.121
   * - flop inverters (census)
     - 14,436, 638.4
     - 2.278
     - 11,273, 499.6
     - 1.999
     - -0.279
   * - other logic
     - 48,320, 5,335.8
     - 17.978
     - 50,036, 5,417.3
     - 18.162
     - +0.184
   * - standard cells
     - 82,546, 12,365.2
     - 37.166
     - 82,448, 12,415.8
     - 37.670
     - +0.504

The groups add up to the report's standard-cell power in both windows, and the flops and the clock group equal its ``Sequential`` and ``Clock`` rows.
The five-level run at ``8152ce5`` gave the same figures for both levels, beside those of the other three (*Standard-cell power by cell group*).
Taps, end caps, fill and decap take 0.000 mW.

The clock tree is the largest part of the rise, +0.339 mW of the +0.504 mW, with 225 more cells.
The clock tree synthesis of both levels ran the same command, but on crb1k-b0 it aimed at a leaf slew of 33.1 ps at the registers against crb1k's 37.5 ps, by the line of its log that gives the aim (*Tools*, section Settings), and built 941 leaf buffers for the 16,078 ``clk_core`` sinks against 743, so about 17 sinks per leaf against 22.
What sets that aim, and how much of the tree it explains, is in the next section.
The hold buffers add +0.121 mW, a quarter of the rise, so the 1,123 extra hold buffers are not its main cause.
Other logic adds +0.184 mW with 1,716 more cells.
Among them are 2,677 inverters in front of a flop's D pin against crb1k's 248, where synthesis moved the inverter of a complemented register, so the 0.279 mW saved on the census's inverters partly returns there.
The flops take +0.138 mW with one flop more, which we did not split further.

The clock tree's leaf slew aim
------------------------------

The flow gives the tree synthesis no slew limit on the clock paths, so it takes its aim from the libraries, as its log line says.
Its help does not say how.
We read the clock tree step's logs of crb1k and crb1k-b0 from the five-level ``make signoff`` of ``de1ffe9`` and its inputs, and then built the tree again in memory on both placed databases with edits (``make cts-aim``, with ``flow/cts_aim.tcl`` of ``41d57d3``, whose later changes are in its comments only, at 2 threads on the placed databases of that build). The five-level run at ``8152ce5`` placed both levels again into byte-identical databases.

We read these and ruled them out:

- The two logs run the same tree command with the same cell list, barred cells, clock wire layer and pre-tree edits. The flow sets no slew limit on the clock paths, neither as an option of the tree command nor by ``set_max_transition -clock_path``.
- The two levels' placed SDC files differ only in ``current_design`` (``crb`` against ``crb1k``).
- Both trees have 16,078 ``clk_core`` sinks. The placed netlists hold 16,259 and 16,260 flops of the same four cells (``SDFHx1``, ``SDFHx2``, ``SDFHx3``, ``DFFASRHQNx1``), 121 and 122 of them at L and 14 and 12 at SL, and the same 125 clock gates. By the pin capacitances of the SS Liberty their clock pins load 7,289.7 and 7,290.1 fF, 0.45 fF per flop on both.
- The step prints no buffer characterization, only the aim, the fanout that a leaf drives (64 on both) and each tree's result.
- With the tree built without looking at the data paths (the option is in *Tools*, section Settings) the aims stay 37.5 and 33.1 ps, so the data paths' slack does not set them.

What moves it is the mix of threshold voltages in the netlist, also away from the clock.
Each row below is one build of the tree on the named level's placed database, with the threshold swap that ``CTS_AIM_SWAP`` gives before the tree (every cell of a threshold, or every tenth or twentieth, takes the same cell at another threshold).
The script ran with the environment that ``make cts-aim`` gives it; ``make crb1k-cts-aim THREADS=2 CTS_AIM_SWAP='SL R 10 all' CTS_AIM_NAME=sl10`` makes the third row again.

.. list-table::
   :header-rows: 1

   * - Level
     - Edit before the tree
     - Cells R, L, SL after it
     - Leaf aim
     - Leaf buffers
     - Largest slew at a register
   * - crb1k
     - none
     - 74,040, 5,478, 6,375
     - 37.5 ps
     - 743
     - 45.8 ps
   * - crb1k
     - every 20th SL cell to R (318)
     - 74,358, 5,478, 6,057
     - 37.5 ps
     - 743
     - 45.8 ps
   * - crb1k
     - every 10th SL cell to R (637)
     - 74,677, 5,478, 5,738
     - 33.1 ps
     - 895
     - 33.4 ps
   * - crb1k
     - the 121 L flops to R
     - 74,161, 5,357, 6,375
     - 33.1 ps
     - 906
     - 33.3 ps
   * - crb1k
     - all SL and L cells to R
     - 85,893, 0, 0
     - 33.1 ps
     - 770
     - 39.8 ps
   * - crb1k
     - 52,232 R logic cells to SL
     - 21,808, 5,478, 58,607
     - 37.5 ps
     - 769
     - 37.7 ps
   * - crb1k-b0
     - none
     - 72,532, 5,193, 6,322
     - 33.1 ps
     - 941
     - 33.2 ps
   * - crb1k-b0
     - all SL and L cells to R
     - 84,047, 0, 0
     - 33.1 ps
     - 833
     - 33.2 ps
   * - crb1k-b0
     - every 10th R logic cell to SL (5,073)
     - 67,459, 5,193, 11,395
     - 33.1 ps
     - 901
     - 33.2 ps

The aim took only these two values, and no share of one threshold orders the rows: swapping 637 SL cells to R or 121 L flops to R turns crb1k's aim into crb1k-b0's, and so does taking every cell to R, but taking most cells to SL leaves it.
crb1k-b0's netlist, whose synthesis picked other cells around the complemented registers, falls on the sharper side.
How the libraries' pace is drawn from the netlist we did not find.

The aim does not explain the leaf count alone.
crb1k's tree missed its aim where it could (45.8 ps at its worst register), and crb1k-b0's met it (33.2 ps).
Built without timing, the trees have 679 leaf buffers on crb1k and 1,126 on crb1k-b0.
With a slew limit on the clock paths (``CTS_AIM_SLEW``) the tree aims at 0.77 of the limit and meets it at every register, and the leaf count then moves without order:

.. list-table::
   :header-rows: 1

   * - Limit on the clock paths
     - Aim
     - crb1k: leaf buffers
     - crb1k-b0: leaf buffers
   * - none (the flow)
     - 37.5 and 33.1 ps
     - 743
     - 941
   * - 48.7 ps
     - 37.5 ps
     - 796
     - 1,110
   * - 48.7 ps, without timing
     - 37.5 ps
     - 1,056
     - 1,031
   * - 43.0 ps
     - 33.1 ps
     - not built
     - 801
   * - 37.5 ps
     - 28.9 ps
     - not built
     - 940
   * - 37.5 ps, without timing
     - 28.9 ps
     - 1,244
     - 1,303
   * - 33.1 ps
     - 25.5 ps
     - 1,347
     - not built

So the difference between the two trees starts at a setting that the flow does not make: the leaf aim is inferred from the netlist and fell on the other of its two values for crb1k-b0.
The build then spreads the leaf count by up to about 300 between netlists and settings at the same aim: 770 to 941 at 33.1 ps with no limit, and 796 against 1,110 at 37.5 ps under a limit of 48.7 ps.
Pinning the clock slew in the flow's constraints would give both levels one aim.
This job changed no layout; the power of a tree built at a pinned aim was not measured, and which limit to pin is left to a later revision (*Open items*, in the README).

What failed
-----------

- The cell-area goal (at most 11,994 um2) is missed by 421.8 um2, and the block is 50.6 um2 larger than crb1k.
- The census goal (at most 3,609) is missed with 11,273. Variant D met it at 2,774 and was 169 um2 larger.
- The power goal (at most 130.876 mW) is missed with 131.59 mW, and the project's workload power (at most 37.166 mW) with 37.670 mW. By cell group (above), the clock tree takes +0.339 mW of the +0.504 mW, other logic +0.184, the flops +0.138 and the hold buffers +0.121, while the flop inverters save 0.279.
- Sign-off's frozen check cannot read crb1k's routed DEF as the start of a level whose top module is ``crb1k`` (``ERROR: Module `crb1k' not found!``). ``make crb1k-b0-check-frozen FROZEN_STAGE=6_final`` stands in and finds the die, the rows and all 1,446 pins in the same order as crb1k's.
- A first ``make signoff`` of all five levels ran two sign-off runs at once and ran out of memory (*Time and memory of make signoff with five levels*); the five-level run has not been made again.

The first four stand in ``signoff/pending``, the power as two rows and the frozen check as a row whose reason starts with ``tool:``.
The whole sign-off, run again at ``ecd3b55`` with these rows in place, ended::

    OPEN  frozen       0 of 1 items passed, 537 s
    OPEN  goals        5 of 7 items passed, 0 s
    SIGNOFF OPEN crb1k-b0 (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

The release run (``--release``) was not made, since it allows nothing open.
