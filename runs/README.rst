Runs
====

Each row is one run of the flow on the RTL of its time, at the slow corner with 5% derates.
Slacks before the clock tree are with ideal clocks.
Cell area excludes the macros (23,748.5 um2) and the taps.
Runs that decided something have a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - clk_core WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Grid on a netlist of ports and macros
     - floorplan
     - 
     - 
     - 
     - 
     - not run
     - 
     - ``grid_bridges.rst``
   * - TAG_WINDOW 512 to 1024, first complete RTL
     - synthesis
     - +4 (estimate, 1024)
     - 
     - 
     - 
     - 
     - 9,293 (1024)
     - ``first_synthesis.rst``
   * - TAG_WINDOW 1024, first complete RTL
     - placement
     - -1.6
     - -1.6
     - +20.3
     - 0.100 (placement)
     - not run
     - 11,478
     - ``first_synthesis.rst``
   * - TAG_WINDOW 1024, parts sized ahead of the release choice
     - placement
     - +0.2
     - 0
     - +19.7
     - 0.099 (placement), 1 edge (trial route)
     - not run
     - 11,664
     - ``first_placement.rst``
   * - TAG_WINDOW 1024, scan ports given a delay, RTL edits to the realigner, release and allocator under way
     - placement
     - -32.0
     - -141.7
     - +20.3
     - 
     - not run
     - 11,712
     - ``first_placement.rst``
   * - TAG_WINDOW 512, first clock tree and route, sign-off of every check
     - GDS
     - -9.8 (sign-off, scan_in[4])
     - -15.3
     - -398 (shift, SS); +8.1 (func, FF)
     - none
     - 0 (router), deck passes
     - 11,930
     - ``first_route.rst``, ``signoff_first.rst``
   * - SRAM branches sized again on extracted wires by the ECO
     - GDS
     - +3.8 (flow, SS)
     - 0
     - -22.0 (flow, FF, scan_in[15])
     - none
     - 0 (router)
     - 11,928
     - ``first_route.rst``
   * - Scan and shift port delays from the mean clock arrival, on copies of the constraints
     - GDS, sign-off of slack, sdc, electrical and clocks
     - +58.6 (sign-off)
     - 0
     - -15.5 (shift, FF, 10 endpoints); func met
     - none
     - 0 (router)
     - 11,869
     - ``signoff_first.rst``
   * - Shift port delays also in the flow's constraints, on copies of the constraints
     - GDS, sign-off of slack
     - +36.4 (sign-off)
     - 0
     - +7.8 (all modes and corners)
     - none
     - 0 (router)
     - 11,873
     - ``signoff_first.rst``
   * - Clean rebuild and sign-off of every check, recorded in ``signoff.csv``
     - GDS, views, sign-off
     - +4.3 (sign-off)
     - 0
     - -398 (shift, SS, pending); +7.6 (func, FF)
     - none
     - 0 (router), deck passes
     - 11,928
     - ``signoff_first.rst``
   * - Scan and shift port delays from the mean clock arrival in the committed constraints; clean rebuild by ``make signoff``, recorded in ``signoff.csv``
     - GDS, views, sign-off: PASS
     - +36.4 (sign-off)
     - 0
     - +7.8 (func and shift, FF)
     - none
     - 0 (router), deck passes
     - 11,873
     - ``signoff_pass.rst``
   * - North macro row flipped; chains ordered in 4 ps bins of clock arrival after the tree; single-step ECO of the SRAM branches
     - GDS
     - +35.0 (flow)
     - 0
     - +9.3 (flow, FF); 13,648 endpoints to repair after the tree
     - none
     - 0 (router)
     - 
     - ``hold_buffers.rst``, ``sram_schedule.rst``
   * - Chains made of whole leaves, from the latest-clocked to the earliest
     - GDS
     - +38.3 (flow)
     - 0
     - +9.5 (flow, FF); 3,660 hold buffers
     - none
     - 0 (router)
     - 
     - ``hold_buffers.rst``
   * - ECO sets each SRAM branch by a full search; sign-off of every check on this database
     - GDS, views, sign-off: all checks pass but ``record``, which compares with the earlier build
     - +39.5 (sign-off)
     - 0
     - +11.9 (func, FF), +5.8 (shift, FF)
     - none
     - 0 (router), deck passes
     - 11,370
     - ``sram_schedule.rst``, ``hold_buffers.rst``
   * - Tree built with a skew bound of 15 ps (dropped)
     - GDS
     - +49.6 (flow)
     - 0
     - +11.3 (flow, FF); about 3,080 hold buffers
     - none
     - 0 (router)
     - 11,406
     - ``hold_buffers.rst``
   * - Synthesis with a register policy that may store complements (dropped)
     - GDS, sign-off of design, rtl and equiv
     - -51.7 (placement)
     - -148.8 (placement)
     - +1.9 (flow, FF)
     - none
     - 
     - 11,955
     - ``flop_inverters.rst``
   * - Clean rebuild of ``3dac30e`` in a fresh checkout by ``make signoff``, recorded in ``signoff.csv``
     - GDS, views, sign-off: PASS, project checks pass
     - +39.5 (sign-off)
     - 0
     - +36.5 (SS), +11.9 (func, FF), +5.8 (shift, FF)
     - none
     - 0 (router), deck passes
     - 11,370
     - ``closure.rst``, ``worst_paths.rst``
   * - Release 1.1 ECO, first trial: cones of the changed parser registers copied whole, no repair for setup
     - GDS
     - -482.4 (flow)
     - -10,720 (flow)
     - +9.3 (flow, FF)
     - none
     - 0 (router)
     - 
     - ``eco1.rst``
   * - Release 1.1 ECO: the parser's registers patched on the existing accept term, new flops spread over leaves, routed gates taken by name
     - GDS, sign-off of slack, electrical, frozen, equiv: equiv failed on 11 registers
     - +39.2 (sign-off)
     - 0
     - +9.3 (flow, FF)
     - none
     - 0 (router)
     - 
     - ``eco1.rst``
   * - Release 1.1 ECO in the clean rebuild of ``db89a92`` by ``make signoff``, recorded in ``signoff.csv``
     - GDS, views, sign-off of ``crb-eco1``: PASS, project checks pass
     - +38.9 (sign-off)
     - 0
     - +36.5 (SS), +11.9 (func, FF), +6.5 (shift, FF)
     - none
     - 0 (router), deck passes
     - 11,448
     - ``eco1.rst``
   * - Release 1.1 bench at ``ceb1be4``, sign-off of lock, design, bench and mutants of ``crb-eco1``
     - sign-off of the bench: all groups pass, control mutant 90 survives
     - 
     - 
     - 
     - 
     - 
     - 
     - ``short_reads.rst``
   * - Bench with short reads, the window define, every window left and the drain case, at ``d4a8590``, sign-off of lock, design, bench, coverage and mutants of ``crb-eco1`` and ``crb1k``
     - sign-off of the bench: all groups pass, ``crb1k`` survivor 17
     - 
     - 
     - 
     - 
     - 
     - 
     - ``short_reads.rst``
   * - Bench with error bits over a lap, at ``f8be9f2``, the same sign-off of both
     - sign-off of the bench: all groups pass, 30 of 30 and 20 of 20 mutants for both
     - 
     - 
     - 
     - 
     - 
     - 
     - ``short_reads.rst``
   * - crb1k trial: release 1.1's RTL at 1,024 tags in a scratch clone, no spare cells
     - routing
     - +39.1 (4_cts)
     - 0
     - +30.9 (4_cts)
     - none
     - not run
     - 12,194 (4_cts)
     - ``crb1k_placement.rst``
   * - crb1k, first build: 84 spare groups, same scripts as crb; sign-off of every check
     - GDS, views, sign-off: layout checks pass, bench, port allow lists and record fail
     - +56.0 (sign-off)
     - 0
     - +30.9 (SS), +10.6 (FF)
     - none
     - 0 (router), deck passes
     - 12,382
     - ``crb1k_placement.rst``, ``crb1k_layout.rst``
   * - crb1k with the output buffers over 40 um from their pins moved to them
     - GDS, views, sign-off of placement, slack, electrical, lvs, routing, drc and ir
     - +18.1 (4_cts), +28.1 (flow)
     - 0
     - +8.0 (flow, FF)
     - none
     - 0 (router)
     - 
     - ``crb1k_layout.rst``
   * - Release 1.2: clean rebuild of ``2e3201c`` in a fresh checkout by ``make signoff``, all three levels, recorded in ``signoff.csv``
     - GDS, views, sign-off of ``crb``, ``crb-eco1`` and ``crb1k``: PASS, project checks pass on all three
     - +29.8 (``crb1k``, sign-off)
     - 0
     - +30.0 (SS), +11.0 (func, FF), +2.7 (shift, FF)
     - none
     - 0 (router), deck passes
     - 12,365
     - ``crb1k_layout.rst``
   * - crb1k-metal1, first ECO run: spare flops on the nearest ``u_regs`` leaf
     - ECO and finish, sign-off of slack
     - -885 (the register crossing's maximum delay, spare flops on ``clk_core``)
     - 
     - 
     - none
     - 0 (router)
     - 12,365
     - ``crb1k_metal1.rst``
   * - crb1k-metal1, second and third ECO runs: every leaf of the 40 worst hold endpoints avoided
     - ECO and finish, views read back in both modes
     - 
     - 
     - 
     - none
     - 0 (router)
     - 12,365
     - ``crb1k_metal1.rst``
   * - crb1k-metal1, fourth ECO run at ``dcf2e9f``: decode NOR2 beside its NAND2, tie-high cell on the ID gates
     - GDS, views read back in both modes, sign-off of every check but bench, power and IR
     - +28.7 (sign-off)
     - 0
     - +30.0 (SS), +11.0 (func, FF), +1.6 (shift, FF)
     - none
     - 0 (router), deck passes
     - 12,365
     - ``crb1k_metal1.rst``
   * - crb1k-metal1 rebuilt at ``3da346f`` on a new machine, same layout as ``dcf2e9f``; whole sign-off of ``crb1k-metal1`` beside the bench's mutant runs
     - GDS, views read back, project checks pass; sign-off FAIL on ``rtl`` (its synthesis was killed when memory ran out) and on the missing record, OPEN on ``cells_removed``, every other check passes
     - +28.7 (sign-off)
     - 0
     - +30.0 (SS), +11.0 (func, FF), +1.6 (shift, FF)
     - none
     - 0 (router), deck passes
     - 12,365
     - ``crb1k_metal1.rst``
   * - Release 1.3: clean rebuild of ``8ab6ca1`` in a fresh checkout by ``make signoff``, all four levels, recorded in ``signoff.csv``
     - GDS, views, sign-off: PASS for ``crb``, ``crb-eco1`` and ``crb1k``, OPEN for ``crb1k-metal1`` on ``cells_removed`` only; project checks pass on all four
     - +28.7 (``crb1k-metal1``, sign-off)
     - 0
     - +30.0 (SS), +11.0 (func, FF), +1.6 (shift, FF)
     - none
     - 0 (router), deck passes
     - 12,365
     - ``crb1k_metal1.rst``
   * - crb1k-b0, seven trial syntheses of the register choice (variants A to G3)
     - synthesis
     - -17 to +3 (estimate)
     - 
     - 
     - 
     - 
     - 9,466 to 9,684 (synthesis)
     - ``crb1k_b0.rst``
   * - crb1k-b0, variant G at ``ded3e2d``: line-queue entries 0 and 2 complemented
     - GDS, sign-off ``slack`` and ``electrical`` (``build/signoff/b0-try1``)
     - +18.5 (sign-off)
     - 0
     - +7.2 (FF)
     - not read
     - not read
     - 12,319
     - ``crb1k_b0.rst``
   * - crb1k-b0, variant D in a scratch build: parity turned through the realigner, bank entry 0 complemented
     - GDS
     - +21.8 (flow)
     - 0
     - +9.5 (FF, flow)
     - not read
     - not read
     - 12,535
     - ``crb1k_b0.rst``
   * - crb1k-b0, variant G2 at ``8eaf905``: the line queue kept true
     - GDS, sign-off ``slack`` and ``electrical`` (``build/signoff/b0-try2``)
     - +47.3 (sign-off)
     - 0
     - +38.7 (SS), +12.4 (func, FF), +10.6 (shift, FF)
     - not read
     - not read
     - 12,416
     - ``crb1k_b0.rst``
   * - crb1k-b0, variant G3 in a scratch build: G2 with the skid and header queues kept true
     - GDS
     - +34.3 (flow)
     - 0
     - +11.9 (FF, flow)
     - not read
     - not read
     - 12,383
     - ``crb1k_b0.rst``
   * - Five levels by ``make signoff`` at ``7af481d`` in a fresh clone, two sign-off runs at once on 7 cores each
     - builds of crb and crb1k to views; stopped after the out-of-memory killer ended crb's rtl synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``signoff_time.rst``
   * - crb1k-b0 at ``8eaf905``, whole sign-off, views read back and project checks in ``build/crb1k-b0``
     - GDS, views, sign-off FAIL on the power goal (131.59 mW) and the frozen check, with the cell-area goal open; project checks pass but power and census
     - +47.3 (sign-off)
     - 0
     - +38.7 (SS), +12.4 (func, FF), +10.6 (shift, FF)
     - none
     - 0 (sign-off), deck passes
     - 12,416
     - ``crb1k_b0.rst``
   * - Five levels by ``make signoff SIGNOFF_ARGS=--record`` at ``de1ffe9`` in a fresh clone, one sign-off run at a time on 15 cores
     - GDS, views and sign-off of all five: PASS for ``crb``, ``crb-eco1`` and ``crb1k``, OPEN for ``crb1k-metal1`` on its tool row, OPEN for ``crb1k-b0`` on its five rows; project checks pass on the first four, and on crb1k-b0 fail on power and census as listed
     - +47.3 (``crb1k-b0``, sign-off)
     - 0
     - +38.7 (SS), +12.4 (func, FF), +10.6 (shift, FF) (``crb1k-b0``)
     - none
     - 0 (sign-off), deck passes
     - 12,416 (``crb1k-b0``)
     - ``signoff_time.rst``
   * - Power by cell group on the routed crb1k and crb1k-b0 of that run, ``scripts/check_power`` of ``883f65a``
     - report
     - 
     - 
     - 
     - 
     - 
     - 12,365 and 12,416
     - ``crb1k_b0.rst``
   * - Five levels by ``make signoff SIGNOFF_ARGS=--record`` at ``8152ce5`` in a fresh clone, one sign-off run at a time on 15 cores, every project check under ``make -k``
     - GDS, views and sign-off of all five, verdicts as at ``de1ffe9``; every project check ran on every level, and only crb1k-b0's power and census failed, as listed
     - +47.3 (``crb1k-b0``, sign-off)
     - 0
     - +38.7 (SS), +12.4 (func, FF), +10.6 (shift, FF) (``crb1k-b0``)
     - none
     - 0 (sign-off), deck passes
     - 12,416 (``crb1k-b0``)
     - ``signoff_time.rst``
   * - Power by cell group on all five levels of that run; ECO levels' checks again with the census read against the base level's synthesis
     - report
     - 
     - 
     - 
     - 
     - 
     - 
     - ``power_groups.rst``
   * - Clock tree of crb1k and crb1k-b0 built again in memory on their placed databases (``make cts-aim``), with threshold swaps and clock slew limits
     - clock tree, not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - ``crb1k_b0.rst``
   * - ``make checks-cases`` on crb's routed database of the ``8152ce5`` run, before and after the SLVT case's fix
     - bad inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - ``signoff_time.rst``
   * - Release 1.5: crb with the mends at the ports, whole sign-off (``fd3719d`` layout)
     - sign-off, SIGNOFF PASS
     - +32.6
     - 0
     - +1.4 (shift, FF)
     - 0
     - 0, deck passes
     - 11,376
     - ``port_mends.rst``
   * - Release 1.5: crb-eco1 laid out in full on crb's die and pins, project checks
     - GDS and checks
     - +39.4 (flow's report)
     - 0
     - +5.4 (flow's report)
     - 
     - not run
     - 11,764
     - ``port_mends.rst``
   * - Release 1.5: crb1k, first layout; views 12.3 ps off on ``req_addr[7]``, chain walk broken at a CKINVDC cell
     - checks
     - 
     - 
     - 
     - 
     - not run
     - 13,185
     - ``port_mends.rst``
   * - Release 1.5: crb1k with input buffers at their pins, whole sign-off; ``rtl`` ended by the out-of-memory killer
     - sign-off, SIGNOFF FAIL (27 passed)
     - +22.7
     - 0
     - +11.3
     - 0
     - 0, deck passes
     - 13,188
     - ``port_mends.rst``
   * - Release 1.5: crb1k-metal1 laid out in full, first sign-off stopped after one hold miss (-2.4 ps, shift, FF)
     - sign-off, stopped
     - 
     - 
     - -2.4
     - 
     - 
     - 13,279
     - ``port_mends.rst``
   * - Release 1.5: crb1k-b0, project checks
     - GDS and checks
     - +30.5 (flow's report)
     - 0
     - +6.3 (flow's report)
     - 
     - not run
     - 13,253
     - ``port_mends.rst``
   * - Release 1.6: crb with the first AHB edge served, whole sign-off in ``make signoff`` at ``002e790``
     - sign-off, SIGNOFF PASS (28)
     - +42.3
     - 0
     - +11.1
     - 0
     - 0, deck passes
     - 11,281
     - ``first_edge.rst``
   * - Release 1.6: crb-eco1, whole sign-off in the same run; shift models 10.5 ps off on ``ahb_hrdata[9]``
     - sign-off, SIGNOFF PASS (29)
     - +36.0
     - 0
     - +8.9 (shift, FF)
     - 0
     - 0, deck passes
     - 11,704
     - ``first_edge.rst``
   * - Release 1.6: crb1k, whole sign-off in the same run, ``rtl`` passed on 8 cores; skew 90.7 ps
     - sign-off, SIGNOFF PASS (28)
     - +42.8
     - 0
     - +8.8 (shift, FF)
     - 0
     - 0, deck passes
     - 13,200
     - ``first_edge.rst``
   * - Release 1.6: crb1k-metal1, whole sign-off in the same run
     - sign-off, SIGNOFF PASS (29)
     - +35.0
     - 0
     - +9.0 (shift, FF)
     - 0
     - 0, deck passes
     - 13,351
     - ``first_edge.rst``
   * - Release 1.6's crb-eco1 views read back on their own extraction of the routed DEF (before the mend)
     - views read-back
     - 
     - 
     - 
     - 
     - not run
     - 
     - ``handoff_extraction.rst``
   * - crb1k trial: release 1.6's placement, SRAM branches kept off the taps of the latest registers, sign-off's extraction in the finish
     - GDS and clock check
     - +24.8 (flow's report)
     - 0
     - +10.1 (flow's report)
     - 
     - not run
     - 
     - ``handoff_extraction.rst``
   * - Release 1.7: crb, whole sign-off in ``make signoff`` at ``2646409``
     - sign-off, SIGNOFF PASS (28)
     - +50.8
     - 0
     - +11.0
     - 0
     - 0, deck passes
     - 11,212
     - ``handoff_extraction.rst``
   * - Release 1.7: crb-eco1, whole sign-off in the same run; shift models read back
     - sign-off, SIGNOFF PASS (29)
     - +52.9
     - 0
     - +9.6 (shift, FF)
     - 0
     - 0, deck passes
     - 11,711
     - ``handoff_extraction.rst``
   * - Release 1.7: crb1k, whole sign-off in the same run; skew 77.9 ps
     - sign-off, SIGNOFF PASS (28)
     - +26.7
     - 0
     - +10.7 (shift, FF)
     - 0
     - 0, deck passes
     - 13,278
     - ``handoff_extraction.rst``
   * - Release 1.7: crb1k-metal1, whole sign-off in the same run
     - sign-off, SIGNOFF PASS (29)
     - +31.1
     - 0
     - +8.8 (shift, FF)
     - 0
     - 0, deck passes
     - 13,309
     - ``handoff_extraction.rst``
   * - Release 1.7: crb1k-b0, whole sign-off in the same run
     - sign-off, SIGNOFF OPEN (27 passed; frozen, goals)
     - +56.7
     - 0
     - +11.3
     - 0
     - 0, deck passes
     - 13,258
     - ``handoff_extraction.rst``
