Standard-cell power by cell group
=================================

The power check splits the standard cells' power of each window into cell groups (*Project checks*, section Idle power).
The table gives the workload window of all five levels, from the check logs of the five-level ``make signoff SIGNOFF_ARGS=--record`` at ``8152ce5`` (*Time and memory of make signoff with five levels*, fourth run), at TT with the extracted parasitics of each routed level.
Each cell holds the group's cell count and its power in mW.

.. list-table::
   :header-rows: 1

   * - Cell group
     - ``crb``
     - ``crb-eco1``
     - ``crb1k``
     - ``crb1k-metal1``
     - ``crb1k-b0``
   * - flops
     - 15,146, 11.468
     - 15,163, 11.496
     - 16,259, 11.464
     - 16,259, 11.465
     - 16,260, 11.602
   * - clock-tree buffers and clock gates
     - 1,174, 4.774
     - 1,174, 4.789
     - 1,108, 4.506
     - 1,108, 4.507
     - 1,333, 4.845
   * - hold buffers
     - 3,658, 1.357
     - 3,664, 1.359
     - 2,423, 0.940
     - 2,423, 0.940
     - 3,546, 1.061
   * - flop inverters (census)
     - 14,535, 2.111
     - 14,640, 2.114
     - 14,436, 2.278
     - 14,538, 2.264
     - 11,273, 1.999
   * - other logic
     - 42,003, 17.261
     - 42,536, 17.347
     - 48,320, 17.978
     - 48,218, 17.992
     - 50,036, 18.162
   * - taps, end caps, fill and decap
     - 121,999, 0.000
     - 121,779, 0.000
     - 130,037, 0.000
     - 130,037, 0.000
     - 129,056, 0.000
   * - standard cells
     - 36.971
     - 37.105
     - 37.166
     - 37.168
     - 37.670

The groups add up to the report's standard-cell power on every level, and the check passed on all but crb1k-b0, which fails on its listed workload goal of 37.166 mW.
The clock group also holds the cells that the check finds by the clock net they drive (the two clock multiplexers and the SRAM clock branches' buffers): 27 on crb and crb-eco1, 29 on crb1k and crb1k-metal1, and 26 on crb1k-b0.
What crb1k-b0 adds over crb1k is discussed in *crb1k-b0: register polarity and change 2 in the RTL*, section Power by cell group.

Cells that synthesis never made
-------------------------------

The routed netlists of the two ECO levels hold cells that their synthesized reference does not.
crb-eco1 has 661 cells that release 1.0's routed netlist lacks: 529 gates named by the ECO (``eco1_*``), 17 new flops, 109 repair buffers (``rebuffer*``) and 6 hold buffers.
crb1k-metal1 adds none, since its ECO rewires crb1k's spare cells, so its groups equal crb1k's but for the census and the power that the changed wiring moves.

The check groups these cells as it groups every other cell.
Flops go by their cell, hold buffers by their name (``hold<N>``), the clock group by name (``clkbuf_*``), by clock gate cell or by the clock net that a cell drives, and taps and fill by their cell.
The census takes an inverter whose input is a flop's QN net by that connection alone, so 29 of crb-eco1's ECO gates count as flop inverters.
The other 500 ECO gates and the 109 repair buffers fall into other logic, and the new flops and hold buffers into their own groups.

The census also takes an inverter that now sits behind a repair buffer when its name is a QN inverter's name in the synthesized netlist.
In the run, the ECO levels gave the census their own synthesized netlist as that reference, while their routed cells keep the names of the base level's synthesis.
The names then pointed at other cells: on crb-eco1 97 inverters were counted by a name that a flop inverter holds in the ECO's synthesis and 21 real ones were missed, and on crb1k-metal1 132 were counted and 30 missed, which took its census to 14,538 where crb1k's census of the same cells gives 14,436.
The power of those cells only moved between the census and other logic, so each level's sum was right, but the two groups were not.

The census now reads the base level's synthesized netlist wherever the checks run on an ECO's flow variant (``4f21127``; *Project checks*, section Idle power).
We ran the checks of both ECO levels again on the run's build with it (``make -k eco1-checks`` and ``make -k crb1k-metal1-checks``), and every check passed again with the figures of the README.
Their census and other logic moved as follows, with every other group and the sums unchanged:

.. list-table::
   :header-rows: 1

   * - Level
     - Census in the run: cells, mW
     - Census now: cells, mW
     - Other logic in the run
     - Other logic now
   * - ``crb-eco1``
     - 14,640, 2.114
     - 14,564, 2.118
     - 42,536, 17.347
     - 42,612, 17.343
   * - ``crb1k-metal1``
     - 14,538, 2.264
     - 14,436, 2.278
     - 48,218, 17.992
     - 48,320, 17.978

crb1k-metal1's groups now hold as many cells as crb1k's, and its 0.002 mW above crb1k lies in the flops and the clock group (0.001 mW each).
On crb-eco1, 76 more inverters than in the run stand in other logic, and the census holds exactly release 1.0's 14,535 and 29 of the ECO's gates.
The checks of crb, crb1k and crb1k-b0 read their own synthesized netlist as before, so their figures stand as the run gave them.
