Inverters behind the QN-only flops
==================================

Synthesis maps the registers of ``crb`` to ``DFFHQNx1`` and ``DFFHQNx2``, and the flow then swaps each of them for the scan flop ``SDFH`` of the same drive (the four reset synchronizer flops are ``DFFASRHQNx1`` and stay).
All these cells have only the inverted output QN, and the synthesis script keeps every register true-valued and under its own name, so that sign-off's register checks and the equivalence check can pair registers with the RTL.
Wherever the true value is read, an inverter stands behind the QN pin.
We counted these inverters in the signed-off netlist, sorted them by what they drive, and made one attempt to take them off in synthesis.

Where the inverters are
-----------------------

The synthesized netlist of the signed-off build (``785f82b``) has 14,594 inverters on QN nets, 639.7 um2 of cell area.
They sit behind 14,593 of the 15,146 flops.
The other 553 flops are read only from QN, and 2,350 flops feed logic from QN directly beside their inverter.

Nine in ten inverters drive logic alone, nearly all of it AO and OA gates.
These are mostly ``AO32x1`` cells with A2 and A3 on one net, which make a two-input AND-OR multiplexer in a cell smaller than ``AO22x1``.
The rest drive output ports (710, the registered outputs), the D pins of other flops (442, nearly all of them the completion parser's skid buffer words), SRAM pins (7), or a mix of these (250).
An inverter that drives a port, a macro pin or the D pin of a true-valued flop cannot go, because those pins need the true value.

.. list-table::
   :header-rows: 1

   * - Inverter on a QN pin drives
     - signed-off: count (um2)
     - attempt: count (um2)
   * - logic
     - 13,185 (578.0)
     - 13,132 (575.5)
   * - logic: AND, NAND, OR, NOR
     - 13 (0.6)
     - 23 (1.0)
   * - logic: AO, OA
     - 12,873 (563.1)
     - 12,826 (561.1)
   * - logic: adder, majority
     - 9 (0.4)
     - 6 (0.3)
   * - logic: buffer
     - 1 (0.0)
     - 0 (0.0)
   * - logic: several families
     - 289 (13.9)
     - 277 (13.2)
   * - flop D
     - 442 (19.3)
     - 441 (19.3)
   * - macro pin
     - 7 (0.3)
     - 6 (0.3)
   * - output port
     - 710 (31.1)
     - 710 (31.1)
   * - several
     - 250 (10.9)
     - 257 (11.8)
   * - several: flop D + logic
     - 225 (9.9)
     - 231 (10.6)
   * - several: flop D + logic + macro pin
     - 16 (0.7)
     - 16 (0.7)
   * - several: logic + macro pin
     - 9 (0.4)
     - 10 (0.4)
   * - all flop inverters
     - 14,594 (639.7)
     - 14,546 (637.9)

.. list-table::
   :header-rows: 1

   * - Figure
     - signed-off
     - attempt
   * - flops with QN used through an inverter only
     - 12,243
     - 12,559
   * - flops with QN used directly only
     - 553
     - 600
   * - flops with QN used both ways
     - 2,350
     - 1,987
   * - flops with QN unread
     - 0
     - 0
   * - logic inverters with a whole gate among their readers
     - 102
     - 120
   * - AO32 cells that are two-input multiplexers
     - 21,149 of 22,625
     - 20,836 of 21,911

A gate could take the inverted value only if the library had its twin with that input inverted.
The platform bars the fractional drives (``*xp*``), which leaves ``AOI21``, ``AOI22``, ``AOI211``, ``AOI221``, ``OAI21`` and ``OAI22`` as the only inverting complex gates, and no cell with one inverted input.
An AND-OR multiplexer with an inverted data input therefore has no cell of its own.
``AOI22x1`` can take both data inputs inverted only where the two selects are complements, which the netlist does not show, and only 102 inverters have a reader whose inputs all come from flop inverters.

What synthesis offers
---------------------

We read the synthesis tool's manual for a way to keep registers true-valued and named and still drop the inversion.
No setting of the flop mapping names the inverted output, and none asks for logic optimization after the flops are mapped.
The manual describes building the logic of a netlist anew in a second run, which it says often comes out worse than a build from the source, and which the one synthesis run of ``make synth`` does not make.
It would still be held to the same cells.

A register kept as written holds what the RTL says.
Only the free register policy lets synthesis store a register's complement, and with it the inverter could move from the QN side to the D side, where an inverting gate can absorb it (``AOI22x1`` in place of ``AO32x1`` and its inverter, before a flop loaded through a multiplexer).
The stages that synthesis writes for the equivalence check give each register's output pin and polarity, and the check compares registers unpaired.
Sign-off has no setting that takes such a record, so a complemented register would have to pass its register-by-register proof as it is.

The attempt
-----------

We changed the synthesis script to the free register policy, still with every register kept under its own name, and without the guard against complemented registers (the tools note gives the settings).
Dropping the guard alone gave the same netlist byte for byte.
Each build ran ``make synth``, ``make place``, ``make equivalence``, ``make report`` and ``make check-power CHECK_STAGE=3_place``, all with ``THREADS=4`` (synthesis itself runs on the eight threads that its script sets), in a build folder of their own.
For sign-off's ``rtl`` and ``equiv`` checks, which read the final DEF, the attempt was also taken through ``make finish``, and then ``signoff run signoff/crb.toml --only design,rtl,equiv`` ran on it.
The figures before the change come from the unchanged script, whose netlist was the signed-off one byte for byte, and for the routed block from the signed-off build itself.

Synthesis stored no register complemented.
Its register record still reads all 15,146 registers from QN, and only 48 flop inverters went.
The netlist changed elsewhere.
Synthesis read the reset and enable of 59 registers otherwise (the head, tail, line and prefetch pointers, the pending error counts and two AHB flags), so their cells carry other suffixes, and 1,278 more gates took LVT cells, most of them in place of RVT ones.
Placement then needed 1,114 fewer repair cells, and the setup TNS before the clock tree fell from -10.4 ns to -0.15 ns::

    summary: 3_place clk_core setup worst slack -51.7 ps
    summary: 3_place 71867 placed cells, 10827 um2, 2.6% SLVT, 4586 taps and end caps, 12 macros, utilization 53.2%
    summary: 3_place setup TNS -148.8 ps

The equivalence check proved the placed netlist equal to the RTL with exit 0, and sign-off passed::

    PASS  design       14 of 14 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 38 s
    PASS  rtl          6 of 6 items passed, 447 s

The routed block gave the gain back.
The tree took 170 more clock buffers, and the block came out 40 cells smaller but 82 um2 larger, with 2.2% more standard-cell power in the workload and 5.7 ps less hold slack at FF in the flow's own timing::

    final: slow setup worst slack 33.7 ps
    final: fast hold worst slack 1.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Attempt
   * - synthesized cells, with the 12 macros
     - 63,926
     - 63,721
   * - synthesized area with macros
     - 32,487.9 um2
     - 32,479.8 um2
   * - flop inverters after synthesis
     - 14,594 (639.7 um2)
     - 14,546 (637.9 um2)
   * - registers stored complemented
     - 0
     - 0
   * - synthesis timing estimate
     - missed by 1 ps
     - met by 4 ps
   * - placed cells and cell area (``make report``)
     - 73,189, 10,882 um2
     - 71,867, 10,827 um2
   * - flop inverters at placement, on a QN net and behind a repair buffer
     - 14,458 and 97
     - 14,382 and 71
   * - repair cells at placement
     - 8,142
     - 7,028
   * - SLVT share at placement
     - 7.5%
     - 2.6%
   * - clk_core setup WNS and TNS at placement, ideal clocks
     - -54.3 ps, -10,413.5 ps
     - -51.7 ps, -148.8 ps
   * - clk_core hold WNS at placement
     - +20.3 ps
     - +19.9 ps
   * - standard-cell power at placement, workload and idle (``check power``)
     - 45.324 mW, 5.465 mW
     - 44.147 mW, 5.430 mW
   * - standard-cell power at placement by the flow's report, SS, default activity
     - 13.89 mW
     - 14.34 mW
   * - equivalence of the placed netlist with the RTL
     - proved, exit 0
     - proved, exit 0
   * - sign-off ``rtl``
     - pass, 15,145 of 15,146 registers proved, one on random runs
     - pass, all 15,146 proved
   * - sign-off ``equiv`` and ``design``
     - pass
     - pass
   * - routed cells and cell area
     - 83,127, 11,872.8 um2
     - 83,087, 11,954.9 um2
   * - flop inverters in the routed block
     - 14,537
     - 14,445
   * - hold buffers, clock tree buffers
     - 10,488, 836
     - 10,365, 1,006
   * - setup and hold WNS after routing, flow (SS setup, SS hold, FF hold)
     - +30.2, +33.4, +7.6 ps
     - +33.7, +29.0, +1.9 ps
   * - standard-cell power of the routed block, workload and idle (``check power``)
     - 37.405 mW, 2.476 mW
     - 38.242 mW, 2.394 mW

The power check at placement runs the bench's workload and idle windows on the placed netlist, with parasitics estimated from the placement and no clock tree.
The flow's own estimate at placement rests on a default switching activity at the slow corner, also without a tree.
The two disagree in sign.
On the routed block, with extracted parasitics and the built tree, the power check finds the attempt 2.2% higher.
On the attempt's routed block the project's checks all passed (scan, reset, clock, cells and power).

Verdict
-------

The change does not pay, and the synthesis script is back to keeping registers as written.
It leaves the inverters where they are, because synthesis found no register worth storing complemented.
What it gained at placement came from other gates and from repair, and routing took it back with a larger and more power-hungry block and a thinner hold margin at FF.
With the inverters' readers mostly AND-OR multiplexers and the library's inverting gates limited by the platform's bars, we see no setting of this synthesis that keeps registers true-valued and takes the inverters off.
The inverters on ports, macro pins and flop inputs (1,159, and 250 more that also drive logic) need the true value in any case.

Cells of the signed-off build
-----------------------------

The routed block of ``785f82b`` has 83,127 placed standard cells.
Hold buffers are the instances named ``hold<N>``, port buffers ``input<N>`` and ``output<N>``, repair cells ``rebuffer<N>``, ``load_slew<N>`` and ``remap<N>`` (remapped gates among them), and the clock tree's buffers ``clkbuf_*``.
A flop inverter drives from a QN net, or was one in the synthesized netlist and now sits behind a repair buffer.

.. list-table::
   :header-rows: 1

   * - Cell group
     - Cells
     - Share (%)
     - Area (um2)
     - Share of area (%)
   * - registers
     - 15,146
     - 18.2
     - 5,522.5
     - 46.5
   * - flop inverters
     - 14,393
     - 17.3
     - 635.9
     - 5.4
   * - flop inverters behind a repair buffer
     - 144
     - 0.2
     - 6.9
     - 0.1
   * - hold buffers
     - 10,488
     - 12.6
     - 871.4
     - 7.3
   * - port buffers
     - 1,392
     - 1.7
     - 103.0
     - 0.9
   * - repair buffers, inverters and remapped gates
     - 6,996
     - 8.4
     - 569.6
     - 4.8
   * - clock tree buffers
     - 836
     - 1.0
     - 172.6
     - 1.5
   * - clock gates
     - 93
     - 0.1
     - 25.8
     - 0.2
   * - other logic
     - 33,639
     - 40.5
     - 3,965.3
     - 33.4
   * - placed standard cells
     - 83,127
     - 100.0
     - 11,872.8
     - 100.0
   * - macros, not counted
     - 12
     -
     - 23,748.5
     -
   * - taps and end caps, not counted
     - 4,586
     -
     -
     -
   * - fill and decap, not counted
     - 118,515
     -
     -
     -


Registers and their inverters are 35.7% of the placed cells and 51.9% of the cell area, and the hold buffers another 12.6% of the cells.
Of the 14,594 inverters of the synthesized netlist, 14,537 are still there, and repair removed or replaced the other 57.

The class and cell tables were generated by ``scripts/flop_inverters.py``::

    scripts/flop_inverters.py synth signed-off=RESULTS/1_2_yosys.v attempt=build/flow/synth/crb.v
    scripts/flop_inverters.py placed RESULTS/6_final.v RESULTS/6_final.def RESULTS/1_2_yosys.v

with ``RESULTS`` the results folder of the signed-off build, and the attempt's netlist from a build of the changed script.
The other figures are from ``make report``, the flow's placement and final logs, ``make check-power``, ``make checks`` and sign-off's report of each build.

Not checked
-----------

- Sign-off's timing, crossings, power and gate-level simulation did not run on the attempt, so its hold margin at FF is the flow's figure only.
- No register was stored complemented, so whether sign-off's register proof can pair a complemented register went untested.
- The inverters were classed by the cells that they drive, one level deep. Whether a deeper rewrite could absorb more, for instance with selects proved complementary, was not studied.
- The equivalence job ran from a copy of its script set to four threads, to share the build machine with other runs. The job was otherwise the committed one.
- Every figure that rests on the SRAM macros is an estimate, because they have a typical timing view only.
