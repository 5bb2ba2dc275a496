Metal-only ECO of crb1k-metal1
==============================

Release 1.3 adds the AHB-Lite ERROR response to ``crb1k`` by rewiring spare cells of its routed database (*Plan of the completion reorder buffer*, section Bus error responses on crb1k).
``make crb1k-metal1`` runs ``flow/metal1.tcl`` on a copy of crb1k's ``6_final.odb``, and ``make crb1k-metal1-views`` finishes it to GDS and views in ``build/crb1k/flow/orfs/results/asap7/crb/metal1``.
The figures below come from the build of commit ``dcf2e9f`` on this machine, whose ECO, finish and views the later commits leave as they are, and from ``signoff run signoff/crb1k_metal1.toml --only logic,timing,routing,antenna,placement,macros,grid,drc,lvs`` on it (output ``build/signoff/m1-layout``, with drc and lvs again in ``build/signoff/m1-decks`` because the first run met the GDS while it was being rewritten).

.. image:: crb1k_metal1_change.png
   :width: 360
   :alt: the changed area between the fabric registers and the north edge, with the used spares and the rewired nets by layer

Spares used
-----------

The ECO found every net it taps by query: the transfer AND3 of ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``, the unmapped OR5 after the OR3 of ``ahb_haddr[11:9]``, the fabric reset term and the not-reading OR2 of ``read_q``, and the gates that drive ``ahb_hrdata[1]`` and ``ahb_hrdata[0]``::

    metal1: transfer _027304_, unmapped _038798_, reset _043077_, not reading _047584_
    metal1: ID bit 1 after _100817_, bit 0 before _100816_

Fifteen spare cells of four groups were used, each the free one of its master nearest the cells on its nets (the distance is the Manhattan distance from that point, and 0 for the flops, which are chosen by their leaf).

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 12 30

   * - Net driven
     - Spare
     - Place (um)
     - From its point
     - Function
   * - ``metal1_error_first_n``
     - ``spare_46_11``
     - 194.0, 220.2
     - 0
     - first ERROR cycle flop
   * - ``metal1_error_second_n``
     - ``spare_41_11``
     - 170.4, 208.3
     - 0
     - second ERROR cycle flop
   * - ``metal1_error_decode_n``
     - ``spare_49_3``
     - 197.7, 274.2
     - 25.5 um
     - NAND2 of transfer and unmapped
   * - ``metal1_error_decode``
     - ``spare_49_4``
     - 197.9, 273.9
     - 0.5 um
     - NOR2 with the reset
   * - ``metal1_error_first_d1``, ``metal1_error_first_d``
     - ``spare_46_10``, ``spare_46_9``
     - 193.2, 220.2
     - 1.4 um or less
     - hold buffers on the first flop's D net
   * - ``metal1_error_second_d``
     - ``spare_46_5``
     - 191.9, 220.2
     - 13.7 um
     - NOR2, second flop's D
   * - ``metal1_ready``, ``metal1_response``
     - ``spare_46_0``, ``spare_46_6``
     - 190.3, 220.2
     - 15.1, 9.7 um
     - INV and AOI21 of the outputs
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - ``spare_49_9``, ``spare_49_10``
     - 199.6, 274.0
     - 45.2 um
     - port buffers, 45 um below the pins
   * - ``metal1_id_index_n``, ``metal1_id_select``
     - ``spare_46_3``, ``spare_46_4``
     - 191.5, 220.2
     - 23.7, 20.6 um
     - read at index 0
   * - ``metal1_id_bit1``, ``metal1_id_bit0_n``
     - ``spare_46_8``, ``spare_48_8``
     - 194.0, 219.6 and 163.2, 226.1
     - 13.0, 34.7 um
     - AO22 of each ``ID`` bit

The tie-high cell that held ``ahb_hreadyout`` now ties B2 of both AO22 gates (net ``metal1_high``), and the tie-low cell that held ``ahb_hresp`` is left in place, unloaded.
The port nets were given M5 to M7 and were routed on M5 (45.0 and 45.2 um) with short M6 stubs.

Clock leaves and hold
---------------------

``flow/metal1_hold.tcl`` listed the 40 worst hold endpoints of each mode at FF on crb1k's routed database (per clock group, so 80 in the functional mode), and the ECO kept off every leaf that has an endpoint under 16 ps.
That left 9 of the 13 ``clk_fab`` leaves, among them none of ``u_regs.window_base_q``, ``u_regs.read_index_q``, ``u_regs.read_q`` and the fabric reset synchronizer.

::

    metal1: spare_46_11 clocked from clknet_leaf_3__018379_, 8 pins, its driver 4.6 um away
    metal1: spare_41_11 clocked from clknet_leaf_1__018379_, 3 pins, its driver 28.4 um away

The worst hold slack of each flop on the two leaves, before (crb1k) and after, by ``flow/metal1_hold.tcl`` with ``REPORT_LEAVES`` on the routed databases and their extracted wires (ps):

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Flop
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``u_regs.copy_q[1]``
     - 80.6 / 80.5
     - 30.0 / 29.8
     - 80.6 / 80.5
     - 30.0 / 29.6
   * - ``u_regs.copy_q[4]``
     - 88.6 / 86.0
     - 34.8 / 33.0
     - 88.6 / 86.0
     - 34.8 / 33.0
   * - ``u_regs.copy_q[54]``
     - 77.4 / 77.4
     - 28.0 / 27.9
     - 77.4 / 77.4
     - 28.0 / 27.9
   * - ``u_regs.copy_q[56]``
     - 84.3 / 84.6
     - 32.1 / 32.2
     - 84.3 / 84.6
     - 30.7 / 29.4
   * - ``u_regs.copy_q[61]``
     - 121.8 / 121.8
     - 52.0 / 52.1
     - 88.5 / 86.2
     - 27.2 / 25.9
   * - ``u_regs.copy_q[62]``
     - 72.9 / 72.9
     - 25.5 / 25.4
     - 72.9 / 72.9
     - 25.5 / 25.4
   * - ``spare_46_11`` (new)
     - 91.3
     - 36.0
     - 91.3
     - 36.0
   * - ``spare_41_11`` (new)
     - 102.1
     - 41.4
     - 102.1
     - 41.4

The sign-off's worst hold stays on crb1k's endpoint, ``ahb_hwdata[0]`` into ``u_regs.window_base_q[0]`` in the shift mode at FF, and went from +2.7 to +1.6 ps.
The data path is the same to the picosecond (311.3 ps of arrival), and the capture clock at ``clknet_leaf_11__018379_`` arrives 1.2 ps later (298.5 against 297.3 ps).
That leaf was not loaded and its wires were not changed.
The shift comes from the scan clock's branch to the fabric clock mux, beside which the ECO routed ``metal1_response`` (see Coupling on the scan clock).

Coupling on the scan clock
--------------------------

The ECO routed ``metal1_response``, the net from the AOI21 in ``spare_46_6`` to the port buffer of ``ahb_hresp``, on M7 at x = 192.016 um from y = 224.3 to 273.8 um.
Two M7 tracks east of it, at x = 192.144 um from y = 220.0 to 281.6 um, runs the clk_scan net ``clknet_6_0__f_clk_scan``, which drives ``clkbuf_leaf_1_clk_scan`` and through it input B1 of ``u_fab_clock_mux``.
The track between them is empty, and in crb1k nothing ran on the two M7 tracks west of the clock wire.
The clock net's wires are the same in both DEFs, and the ECO's DEF has the two runs as::

    clknet_6_0__f_clk_scan   NEW M7 ( 192144 220048 ) ( * 281616 )
    metal1_response          NEW M7 ( 192016 224272 ) ( * 273808 )

Sign-off's extraction puts 2.206 fF of coupling between the two nets over their 49.5 um side by side, which is 29% of the 7.53 fF of ``metal1_response``.
The new wire took over part of the clock wire's fringe, so the clock net's grounded capacitance fell by 1.565 fF and its total rose by only 0.664 fF.
Its resistance stayed at 1002.0 ohm.
The extractor lumps the whole coupling at the leaf-buffer end of the net's 770.6 ohm M7 segment, where the node's capacitance rose from 3.740 to 5.173 fF, while the node at the driver end fell from 3.786 to 3.003 fF.
Sign-off's timing counts a coupling capacitance as grounded, so this moves load behind the M7 resistance.
The wire delay to ``clkbuf_leaf_1_clk_scan/A`` grew by 0.90 ps, the slower edge added 0.27 ps in the leaf buffer, and the driver gained 0.14 ps.

In the shift mode every clk_fab register is clocked through ``u_fab_clock_mux`` from this net, so the whole fabric tree arrives about 1.0 ps later.
A register-to-register path moves at both ends, but a port's input budget is taken at the clk_scan register nearest the tree's mean arrival, which lies in the core tree and moved by 0.1 ps or less in sign-off.
So the ports into the fabric registers lose the full amount, and each of the five worst shift-mode hold paths at FF in sign-off's report (``ahb_hwdata[0]``, ``[3]`` and ``[2]`` into ``window_base_q``, ``ahb_haddr[3]`` and ``[2]`` into ``read_index_q``) lost 1.1 or 1.2 ps.
In the functional mode the mux selects ``clk_fab``, and the hold at FF stayed +11.0 ps.

The rest of the path hardly moved.
The data nets changed by 0.002 fF or less.
The capture leaf ``clknet_leaf_11__018379_`` lost 0.013 fF, because the rerouted fabric reset net ``_043077_`` no longer couples to it.
The two branch nets above that leaf gained 0.092 and 0.159 fF in all, from coupling to rerouted nets of the ECO (the ``read_index_q`` QN nets ``_011135_`` and ``_011134_``, the loaded leaf ``clknet_leaf_3__018379_`` and the not-reading net ``_047584_``), worth about 0.1 ps at the capture pin.
The extraction itself did not change. Sign-off ran the same rules and via resistances on both databases, and one extraction serves FF, SS and TT.
Of the 84,460 nets outside the ECO's 33 rerouted and 14 new nets, none changed resistance, 992 changed capacitance by 0.001 fF or more, and ``clknet_6_0__f_clk_scan`` has the largest change of them all.

The sign-off figures below come from the shift-mode FF hold reports of the release 1.3 sign-off run (``make signoff`` at ``8ab6ca1``), which give 0.1 ps.
The layout tool's figures come from ``make BLOCK=crb1k metal1-coupling`` at ``510e1b3`` (what ``make crb1k-metal1-coupling`` runs after the source copy), with ``THREADS=4`` and with ``ORFS_HOME`` and ``METAL1_SIGNOFF`` pointed at the build and output of that sign-off run, whose DEF hashes match the run's report.
It reads the routed databases of crb1k and crb1k-metal1 through ``scripts/read_corner.tcl`` with sign-off's own FF SPEF of each and ``constraints/crb_shift.sdc``, and compares the path arc by arc and the SPEF net by net.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Hold path ``ahb_hwdata[0]`` to ``u_regs.window_base_q[0]/D``, shift mode at FF (ps)
     - sign-off, crb1k
     - sign-off, crb1k-metal1
     - layout tool, crb1k
     - layout tool, crb1k-metal1
   * - clock at the budget's register
     - 254.2
     - 254.3
     - 254.31
     - 254.50
   * - data arrival at D
     - 311.3
     - 311.3
     - 311.33
     - 311.53
   * - ``clkbuf_6_0__f_clk_scan``
     - 17.6 with its input wire
     - 17.4
     - 13.07
     - 12.93
   * - wire of ``clknet_6_0__f_clk_scan``
     - in the next row
     - in the next row
     - 5.83
     - 6.73
   * - ``clkbuf_leaf_1_clk_scan``
     - 19.0 with its input wire
     - 20.1
     - 13.14
     - 13.41
   * - capture clock at CLK
     - 297.3
     - 298.5
     - 296.99
     - 298.17
   * - library hold time
     - 1.2
     - 1.2
     - 1.23
     - 1.23
   * - slack
     - +2.7
     - +1.6
     - +3.12
     - +2.13

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 16 12 12

   * - Net (sign-off FF SPEF)
     - total (fF)
     - grounded (fF)
     - coupled (fF)
     - resistance (ohm)
     - largest new neighbour
   * - ``clknet_6_0__f_clk_scan``
     - 8.222 / 8.886
     - 8.010 / 6.445
     - 0.212 / 2.441
     - 1002.0 / 1002.0
     - ``metal1_response``, 2.206 fF
   * - ``clknet_2_0_0__018379_``
     - 13.575 / 13.667
     - 13.354 / 13.213
     - 0.221 / 0.454
     - 1657.3 / 1657.3
     - ``_011135_``, 0.221 fF
   * - ``clknet_3_1__f__018379_``
     - 5.419 / 5.578
     - 4.228 / 4.053
     - 1.191 / 1.526
     - 1671.9 / 1671.9
     - ``_011134_``, 0.194 fF
   * - ``clknet_leaf_11__018379_`` (capture leaf)
     - 0.947 / 0.934
     - 0.865 / 0.896
     - 0.082 / 0.038
     - 678.3 / 678.3
     - none
   * - ``ahb_hwdata[0]``
     - 6.393 / 6.394
     - 6.393 / 6.394
     - 0 / 0
     - 1515.5 / 1515.5
     - none

The lines of sign-off's reports that changed, crb1k first::

     1   10.9328    0.0091    0.0176    0.1656 ^ clkbuf_6_0__f_clk_scan/Y (BUFx12f_ASAP7_75t_L)
     1    5.7492    0.0070    0.0190    0.1846 ^ clkbuf_leaf_1_clk_scan/Y (BUFx12f_ASAP7_75t_L)
                    0.0074    0.0003    0.2973 ^ u_regs.window_base_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                        0.0027   slack (MET)

     1   11.5971    0.0089    0.0174    0.1655 ^ clkbuf_6_0__f_clk_scan/Y (BUFx12f_ASAP7_75t_L)
     1    5.7492    0.0070    0.0201    0.1856 ^ clkbuf_leaf_1_clk_scan/Y (BUFx12f_ASAP7_75t_L)
                    0.0074    0.0003    0.2985 ^ u_regs.window_base_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                        0.0016   slack (MET)

and of ``make crb1k-metal1-coupling``::

    capture clock  clkbuf_6_0__f_clk_scan/Y (BUFx12f_ASAP7_75t_L)             13.07     12.93    -0.14
    capture clock  wire clknet_6_0__f_clk_scan to clkbuf_leaf_1_clk_scan/A     5.83      6.73    +0.90
    capture clock  clkbuf_leaf_1_clk_scan/Y (BUFx12f_ASAP7_75t_L)             13.14     13.41    +0.27
    capture clock  wire clknet_2_0_0__018379_ to clkbuf_3_1__f__018379_/A      6.29      6.36    +0.07
    compare_path: capture clock 296.99 -> 298.17 ps (+1.18)
    compare_path: slack 3.12 -> 2.13 ps (-0.98)
    clknet_6_0__f_clk_scan                  8.222    8.886    8.010    6.445    0.212    2.441  1002.0  1002.0
        to metal1_response new                               0.000    2.206   +2.206
    compare_spef: 14 new nets, 33 listed as routed again, 84460 others, of which 0 changed resistance and 992 capacitance by 0.001 fF or more

The layout tool's timing reads 0.4 ps more slack than sign-off's on crb1k, mostly because it gives the clock mux a faster output edge (10.5 against 12.3 ps).
Its copy of the port-budget procedure also picks other registers, whose clock moved by 0.19 ps against 0.1 ps in sign-off, so it shows a loss of 0.98 ps where sign-off shows 1.1 ps.
Both see the capture clock 1.18 ps later.
OpenROAD's timing on sign-off's own exported databases, with sign-off's Liberty list and the same SDC, run once by hand outside the repository, gave +2.75 and +1.60 ps and the same capture arcs as the layout tool (-0.14, +0.90 and +0.27 ps).

Not checked:

- Crosstalk. Sign-off's timing runs no noise analysis, and neither the delta delay nor a glitch that ``metal1_response`` could put on the scan clock was estimated.
- The SS corner and the functional mode of this path, beyond sign-off's own figures, and any shift-mode path outside the five in sign-off's hold report.
- The ECO's own extraction (``metal1.spef``), which was not compared with sign-off's.
- The timing of the paths through the other 991 nets whose capacitance changed, such as ``_016136_`` (+0.638 fF).
- A fix. Keeping ``metal1_response`` off the tracks beside the clock wire, for example on the port nets' M5, would need another ECO run and sign-off, and crb1k-metal1 is left as it is.

New paths
---------

Worst slack into each new endpoint and out of each changed output, by ``flow/metal1_hold.tcl`` with ``REPORT_TO`` (ps).
The first flop's hold in shift at FF is +58.4 ps, against the need of about 47 ps that the plan derives; its data path from ``ahb_haddr[6]`` passes the input buffer, the AND3 or OR5 of crb1k, the NAND2 and NOR2 in group 49, 54 um of wire and the two spare buffers.

.. list-table::
   :header-rows: 1
   :widths: 26 8 16 16 17 17

   * - Endpoint
     - Check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``spare_46_11/D``
     - setup
     - +761.6
     - +980.2
     - +3,386.1
     - +3,637.2
   * - ``spare_46_11/D``
     - hold
     - +184.5
     - +80.2
     - +166.0
     - +58.4
   * - ``spare_41_11/D``
     - hold
     - +182.7
     - +75.4
     - +183.1
     - +75.4
   * - ``spare_46_11/SI``, ``spare_41_11/SI``
     - hold
     - +91.3, +102.1
     - +36.0, +41.4
     - +91.3, +102.1
     - +36.0, +41.4
   * - ``u_regs.snapshot_ack_q/SI`` (after the second spare)
     - hold
     - +101.3
     - +42.6
     - +101.3
     - +42.6
   * - ``ahb_hreadyout``
     - setup
     - +776.0
     - +978.3
     - +3,453.2
     - +3,653.6
   * - ``ahb_hreadyout``
     - hold
     - +290.5
     - +127.6
     - +233.3
     - +104.6
   * - ``ahb_hresp``
     - setup
     - +818.3
     - +997.2
     - +3,502.0
     - +3,676.0
   * - ``ahb_hresp``
     - hold
     - +243.2
     - +109.3
     - +195.0
     - +90.1
   * - ``ahb_hrdata[0]``
     - setup, hold
     - +475.4, +323.1
     - +840.8, +148.2
     - +3,129.5, +265.8
     - +3,491.8, +125.3
   * - ``ahb_hrdata[1]``
     - setup, hold
     - +566.6, +282.7
     - +895.6, +132.4
     - +3,220.8, +225.5
     - +3,546.6, +109.5

Routing and masks
-----------------

33 nets were routed again, and the sign-off's frozen check counts the same 33 rerouted nets: the 14 new nets, 13 nets of crb1k whose pins changed (the transfer, unmapped, reset and not-reading nets, the three ``read_index_q`` QN nets, the two read-data nets in front of the ``ID`` gates, the scan data of ``u_regs.copy_q[4]``, the scan enable ``net7126`` and the two clock leaves), the two port nets and the tie nets of the four groups.
The router moved no other net.
``flow/changed_layers.py`` compares the routing of both DEFs layer by layer::

    changed_layers: 33 nets with changed wiring
    M5	25	...
    V6	5	_011134_ _011135_ metal1_ready metal1_response net7126
    M7	5	_011134_ _011135_ metal1_ready metal1_response net7126
    V7	0
    changed_layers: masks to recut: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

M1 and V1 change only by the pin access of the spare cells' pins.
M8, M9 and the supply grid are untouched, and every base layer is as crb1k's, as the frozen check's ``base_layers`` item finds.
A fab would recut the 13 masks from M1 to M7.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - crb1k
     - crb1k-metal1
   * - setup at SS, functional
     - +29.8 ps
     - +28.7 ps
   * - hold: SS, FF functional, FF shift
     - +30.0, +11.0, +2.7 ps
     - +30.0, +11.0, +1.6 ps
   * - cells added, removed, moved, resized
     - 
     - 0, 1, 0, 0 (the removed one is the unloaded tie cell, see below)
   * - registers
     - 16,175
     - 16,177
   * - wire length
     - 1,220,493 um
     - 1,221,415 um
   * - vias
     - 991,929
     - 992,156
   * - ``clk_fab`` mean arrival at SS
     - 164.3 ps
     - 164.6 ps
   * - equivalence with the patched copy's synthesis
     - 
     - pass
   * - DRC, LVS
     - pass
     - pass

What failed on the way
----------------------

- The first run took the nearest leaf among all ``u_regs`` flops, and two of those are ``clk_core`` leaves (the core side of the register crossings). The flops then sat on ``clk_core``, and the crossing's ``set_max_delay`` gave -885 ps. The leaves are now those whose tree starts at ``read_q``'s clock gate.
- The next two runs avoided every leaf of the 40 worst endpoints, which left 3 of 13 ``clk_fab`` leaves and put the second flop in ``spare_0``, 200 um south. The ECO now avoids only endpoints under 16 ps and weighs a flop's distance to the fabric registers with twice its distance to the leaf.
- With the ID select's NOR2 in group 49, the not-reading net carried a 54 um branch, and the shift model's hold of ``ahb_hrdata[0]`` read 4.7 ps below flat timing at SS against the read-back's 2 ps. Tying the AO22 gates' B2 pins high in place of a second data pin made it 7.1 ps at SS and 2.9 ps at FF. Moving the error decode's NOR2 into group 49 beside its NAND2, which leaves group 46's NOR2 to the ID select beside the read data gates, brought both modes within the read-back's bounds; this is the build above.
- The sign-off's frozen check counts cells with no connection as removed: 2 while both tie cells were unloaded, and 1 since the tie-high cell ties the AO22 gates. The goal of 0 removed cells fails on the tie-low cell, which stays in the DEF and the netlist at its place; it stands in ``signoff/pending`` with a reason that starts with 'tool:', and the ECO's own check of every cell's master, place and orientation stands in for it.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` at commit ``8ab6ca1``, in a fresh clone with an empty build folder, rebuilt crb1k and this ECO from the sources, byte for byte the layout above, and ran every check on it (``runs/signoff.csv``)::

    OPEN  goals        8 of 9 items passed, 0 s
            fail cells_removed: 1 (at most 0) [open: tool: the frozen check counts a cell with no connection as removed, ...]
    SIGNOFF OPEN crb1k-metal1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passed but one goal.
The frozen check reads the final netlist, in which the unloaded tie-low cell ``_124290_`` is written with no connection (``TIELOx1_ASAP7_75t_L _124290_ ();``), and counts it as removed, while the same cell stands at (199.53, 317.79) in the placement that its ``base_layers`` item compares.
The goal ``cells_removed`` therefore reads 1 against 0 and stays open as a fault of the command.
The bench, its break runs, coverage and mutants of the patched copy are recorded in *Bench of the bus error responses*.
