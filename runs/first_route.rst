First clock tree and route at TAG_WINDOW 512
============================================

The RTL with ``TAG_WINDOW`` = 512 went through ``make views``: placement, the clock tree with the SRAM branches, repair at both corners, global and detailed routing, the ECO on the routed database, fill, extraction and the GDS.
A whole run takes about four minutes on eight threads.
Figures below are from the flow's own reports on extracted parasitics unless they say sign-off.

Clock tree
----------

``clk_core`` has 15,046 registers, most of them behind 93 clock gates.
The tree builder balances the gated branches against the registers on the ungated part of the tree.
Our first try built the tree from RVT buffers and missed the insertion target:

.. list-table::
   :header-rows: 1

   * - Try
     - Tree
     - Insertion at SS (estimate)
     - Skew (estimate)
   * - 1
     - RVT BUFx4, x8, x12f; clock mux where placement left it, 125 um from the port
     - 380 to 406 ps
     - 26 ps
   * - 2
     - LVT BUFx4, x8, x12f; clock mux moved beside the west-edge port
     - 281 to 306 ps
     - 25 ps

The mux sat in the middle of the die, so the port drove a buffer and a long wire to it, and the mux took 59 ps.
Beside the port it takes 25 ps, and LVT cut every level by about a quarter.
Both tries were at TAG_WINDOW 1024, on the same placement.
The tree has nine levels.
``clk_fab`` got its own small tree from its mux in the north-east corner, and ``clk_scan`` one that reaches both muxes.

After routing and extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - clk_core insertion, mean of the registers
     - 273 ps
     - 162 ps
   * - clk_core insertion, latest pin with the 5% derate
     - 317 ps
     - 191 ps
   * - clk_core skew among registers without an offset
     - 32 ps
     - 25 ps
   * - clk_fab skew
     - 4 ps
     - 8 ps

SRAM branches
-------------

The tree builder would have given the twelve macros a tree of their own, so their clock pins are taken off the net before the tree is built.
Afterwards each macro hangs on the nearest net of the tree that leads to clock gates and arrives early enough, through a strong buffer beside that net, a second one at the mouth of the macro's pin channel, and delay buffers ahead of the first.
The branch is sized on estimated wires for the schedule's -35 ps at the worse of SS and FF.

Routing showed that the estimate was far off for the north row, whose clock pins sit at the far end of 86 um pin channels (the pin carries 25 fF):

.. list-table::
   :header-rows: 1

   * - Macro
     - Estimate SS / FF
     - Extracted SS / FF
     - After the ECO SS / FF
   * - u_data_buf.u_bank0.u_high (north)
     - -12 / +20 ps
     - -52 / -19 ps
     - -52 / -19 ps
   * - u_data_buf.u_bank1.u_high (north)
     - -15 / +22 ps
     - -60 / -21 ps
     - -52 / -19 ps
   * - u_data_buf.u_bank3.u_high (south)
     - -56 / -29 ps
     - -58 / -31 ps
     - -43 / -26 ps
   * - u_tag_ctx.u_bank0
     - -49 / -18 ps
     - -67 / -36 ps
     - -39 / -22 ps
   * - u_tag_ctx.u_bank3
     - -50 / -14 ps
     - -68 / -32 ps
     - -37 / -17 ps

The ECO now sizes every branch again on the extracted wires, one change at a time: a delay buffer ahead of the head buffer, one taken out, or an RVT head or channel buffer.
A branch whose channel wire does not scale with the corner arrives relatively later at FF, and an RVT buffer, which slows down more from FF to SS than an LVT one, evens that out.
With a delay buffer alone the best that ``u_data_buf.u_bank1.u_high`` could reach was 25.1 ps from the target at SS.
A try with a double-width rule on the twelve channel wires (on the second constraints trial of ``signoff_first.rst``) left ``u_data_buf.u_bank0.u_low`` at -42 ps at SS and -12 ps at FF, the same 30 ps apart as without it.
The wire's resistance is not what makes the north row's branches scale less than the registers' tree, so the rule was not kept.
After the ECO all twelve pins lie between -52 and -34 ps at SS and between -26 and -17 ps at FF, at most 18 ps from the target at either corner, as the clock check reads them.

Hold buffers
------------

Repair left 10,761 hold buffers, 7.2% of the standard-cell area (the limit is 10%).
8,283 of them sit on scan chain links, where a flop's output goes straight to the next flop's scan input.
The chains are ordered by place, so neighbours in a chain often hang on different clock gates, and the skew between those branches at FF with the 5% derate exceeds a bare clock-to-output.
Ordering each chain by clock branch would save most of them.

Routing
-------

Global routing ended without overflow: 13 to 23 gcell edges went over the capacity that the layer adjustment leaves, all with free tracks.
Detailed routing converged to no markers in six iterations, and the ECO's incremental route again in five.
The routed layout is ``crb_route.png``.

Not checked
-----------

- The SRAM offsets rest on the macros' typical-only view, so they are estimates.
- The ECO does not see the shift mode's port constraints, which the flow's SDC leaves out.
