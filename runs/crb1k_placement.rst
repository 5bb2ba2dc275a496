Timing record of crb1k's first placement
========================================

Release 1.1's RTL at ``TAG_WINDOW`` = 1,024 was placed with scan flops, clock gates, 5% derates and the setup uncertainty of the limits at SS, before any change to the RTL, and the parser's and release engine's lookups were reported with ``make crb1k-report`` (``flow/report_place.tcl``).

Two builds were read:

- a trial, release 1.1's RTL with the parameter edited in a scratch clone, without spare cells;
- the crb1k build itself, ``make crb1k-views`` on the copy that ``make crb1k-source`` makes, with its 84 spare groups.

crb was read at the same stages for comparison.

Stage
-----

The flow repairs setup only once the clock tree stands (``flow/post_cts.tcl``), so the placed database before the tree still carries the synthesized netlist's long select trees.
Its worst ``clk_core`` slack reads -598.1 ps on crb1k and -874.7 ps on crb, on the data buffer's read-bank select into the output realigner, with ideal clocks and no repair.
We therefore judge the placement after the tree and the setup repair (``REPORT_STAGE=4_cts``), which is still before routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (4_cts, SS, estimated wires)
     - crb (512)
     - trial (1,024, no spares)
     - crb1k (1,024)
   * - ``clk_core`` setup, worst
     - +30.1 ps
     - +39.1 ps
     - +33.7 ps
   * - setup TNS
     - 0
     - 0
     - 0
   * - parser done-bit lookup, worst
     - +155.3 ps, 13 cells
     - +226.1 ps, 10 cells
     - +223.6 ps, 10 cells
   * - release error-bit lookup, worst
     - +349.7 ps, 8 cells
     - +349.8 ps, 8 cells
     - +309.7 ps, 11 cells
   * - placed cells
     - 75,008
     - 81,487
     - 82,083
   * - utilization
     - 53.8%
     - 53.9%
     - 53.9%

The latest lookup paths of crb1k::

    lookup: done  223.6 ps  u_release.g_tag_flags[3].u_done.g_group[4].flags_q[19]$_SDFF_PP0_/QN -> u_cpl_parse.b_check[0]$_DFF_P_/D, 10 cells
    lookup: error  309.7 ps  u_release.g_tag_flags[0].u_error.g_group[0].flags_q[8]$_SDFF_PP0_/QN -> u_release.error_current$_SDFF_PP0_/D, 11 cells

Both lookups are far from critical at 1,024: the done-bit lookup has a whole stage to the parser's check register and the error-bit lookup ends in the release engine's error register.
The worst paths of crb1k are the ports ``rel_tready`` and ``hdr_ready`` into clock-gate enables and the allocator's skid count into ``active_window``, as in crb.
The placed design meets the clock, where a miss of up to 5% of the period (47 ps) was allowed before routing, so the fallback of registering the bank-level result was not needed and the RTL of release 1.1 stands unchanged at 1,024.

Later, crb1k's output buffers that global placement leaves over 40 um from their pins were moved to the pins (*crb1k from placement to GDS*, section Shift-mode model at one output).
The same report on that build gives +18.1 ps at 4_cts, on ``rel_tready`` into the output realigner's clock-gate enables, with the done-bit lookup at +221.1 ps and the error-bit lookup at +317.7 ps.

Of the first build, after routing and the closure stage, the flow's own final report of the crb1k build gave +47.7 ps of setup and +31.3 ps of hold at SS and +10.7 ps of hold at FF.

Not checked here: the lookups on extracted wires, which the sign-off's slack check covers as part of all paths.
