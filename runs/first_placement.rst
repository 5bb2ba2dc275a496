First placement at TAG_WINDOW 1024
==================================

The RTL with ``TAG_WINDOW`` = 1024 went through ``make place``: synthesis, the floorplan script, scan swap, grid, a first global placement, scan stitching, placement, repair of slew and capacitance, and detailed placement.
Clocks are ideal at this stage, at the slow corner with 5% derates and the setup uncertainty of the limits.

Outline
-------

``flow/outline.tcl`` counts each DFFHQN at the size of its SDFH twin, which replaces it right after the floorplan::

    outline: cells 11008.9 um2 with scan flops, macros 23748.5 um2, core 211.086 x 316.710 um,
             die 213.246 x 318.870 um, utilization 51.99%

- Core area: (11,008.9 + 23,748.5) / 0.52 = 66,841 um2, so the width is sqrt(66,841 / 1.5) = 211.09 um and the height 316.71 um, on whole sites and rows.
- The die adds four rows (1.08 um) on each side for the supply mesh and the pins.
- A bank is two 33.25 um macros and a 24 um channel, 90.5 um wide; a macro row is two banks and two 2 um halos between them, 185.0 um.
  That leaves a strip of 26.1 um at the east end of each row.
- The north row stands at y = 233.57 um, flush with the core's top edge on the row grid, and the south row at y = 1.10 um.
  The logic band between the halos runs from y = 87.1 to 231.6 um, 144.5 um tall.
- The tag-context block is two facing pairs of 8.36 um macros with 8 um channels, 53.4 um wide and 42 um tall, centred at x = 106.6 and y = 159.2 um.
- Pins: 658 on the west edge and 663 on the east edge, on M4 over the band's height (about 0.22 um apart), with ``clk_core`` at y = 159.4 um, the middle of the west edge.
  The 88 AHB, ``clk_fab`` and ``rst_fab_n`` pins stand on M5 over the north-east strip, and the 35 scan pins on M5 along the south edge, each chain's input beside its output.
- Hard blockages cover the four bank channels and the two tag channels, out to the edge of the halos.
  Soft blockages cover the far half of each east strip.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (taps and end caps not counted)
     - 76,986 (11,664 um2)
   * - Taps and end caps
     - 4,664
   * - Utilization (cells, taps and macros over the core)
     - 53.2%
   * - SLVT share of the placed cells
     - 6.4%
   * - clk_core setup, worst and total
     - +0.2 ps, 0 ps
   * - clk_fab and clk_scan setup, worst
     - +631.6 ps, +2,375.2 ps
   * - Hold, worst (ideal clocks)
     - +19.7 ps (clk_core)
   * - Global placement overflow
     - 0.099
   * - Trial global route: overflow, use
     - 1 edge on M4, 25.2% of the resources (M2 to M7)
   * - Scan chains
     - 15 of 1,070 or 1,071 clk_core flops, 1 of 95 clk_fab flops; 79 flops that take data from the other domain, none at a chain's end

The latest paths all start at the read-bank select of the data buffer and end in the output realigner's entries, 18 cells deep with the select's buffer tree::

    critical:    0.2 ps  u_data_buf.read_bank[0]$_SDFFE_PP0P_/QN -> u_out_align.g_entry[0].entry_q[149]$_DFF_P_/D, 18 cells
    critical:    2.0 ps  u_data_buf.read_bank[0]$_SDFFE_PP0P_/QN -> u_out_align.g_entry[0].entry_q[341]$_DFF_P_/D, 18 cells

The first complete RTL, before the change that sizes each part ahead of the release choice, gave -1.6 ps from ``rel_tready`` through eleven cells to ``u_out_align.entry_offset[2]``.
That input has no register behind it, though the plan gives every port one.

The trial route, and the picture ``crb_place.png``, show the pin channels empty of cells and of M5 to M7 straps, and no congestion at the channel mouths.
The CI checks passed: no unconstrained endpoint and no unmatched query in the ``func``, ``shift`` and flow constraints, legal macros, both supplies connected, the floorplan rules and 16 chains, and the placed netlist equal to the RTL by the equivalence check.

Later run
---------

The same flow on the next working RTL, with edits to the realigner, the release engine and the allocator under way, and with the scan ports given a fifth of their clock's period in the functional mode, placed 77,855 cells (11,712 um2, 5.8% SLVT).
clk_core missed by 32.0 ps (TNS -141.7 ps), inside the 47 ps allowed at this stage.
Two groups of paths are late::

    critical:  -32.0 ps  u_dw_align.g_slot[1].index_q[0]$_DFF_P_/QN -> u_data_buf.u_bank1.u_low.u_macro/wd_in[188], 18 cells
    critical:  -30.8 ps  u_release.error_current$_SDFF_PP0_/QN -> u_release.error_entry_pending[13]$_SDFFE_PP0P_/D, 17 cells

The first runs from a realigner slot's index through the lane mux to the write data of a north-row macro, and pays for the wire to the channel as well as the SRAM's 10% derate.
The second stays inside the release engine.
The CI checks and the equivalence check passed again.

Not checked
-----------

- With the scan ports' delays, the early sign-off run passes lock, taps, exceptions, constraint coverage and ``sdc`` when the sign-off configuration adds ``[[timing.port]]`` entries for the ports that the limits give no budget (tried on a copy of the configuration in the build folder).
  Without them its ``sdc`` check fails on the scan ports in ``func``, every functional port in ``shift``, and the drivers of the clocks, resets and scan controls.
- Hold and the port budgets with a real clock tree, the fast corner, routing, DRC and the static drop come with the later stages.
