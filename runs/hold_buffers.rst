Hold buffers and the hold margin
================================

The routed block of commit ``785f82b``, the clean rebuild recorded in *Sign-off pass*, carries 10,488 hold buffers of 871.4 um2, 7.34% of its 11,872.8 um2 of standard cells.
The flow's hold repair inserts them at FF with ``HOLD_SLACK_MARGIN = 8`` and with constraints in which ``scan_en`` and ``scan_mode`` are free, so the shift and the functional paths are repaired together.
The repair after the clock tree inserted 7,558 of them on placement parasitics and the one after global routing 2,704 on its estimate, of which 10,255 remain in the global route's database.
The other 233, all on scan links, came after it, from a step whose log is not among the saved ones.

We classified every buffer by the path it serves with ``scripts/hold_classes`` (``make hold-classes``), on the saved results of that build, at FF with the flow's extraction (``6_final.spef``) and the flow's written constraints.
The script traces each buffer forward past buffers and inverters to its endpoints and back to its start.
Where a buffer reaches endpoints of several classes (9 buffers), the endpoint with the least hold slack decides.
Where logic lies on either side (2,560 buffers, nearly all on input ports), the worst hold path through the buffer gives both ends.
The mode column gives the mode of that worst path, "both" where the two modes are within 0.1 ps, as on a scan link, which the functional mode times too.

Classes
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst in mode
     - Count
     - Area (um2)
     - Share of hold area
   * - scan link, clk_core chains 0 to 14
     - both
     - 7,562
     - 613.37
     - 70.4%
   * - scan link, clk_fab chain 15
     - 
     - 0
     - 0
     - 0
   * - input port, west
     - shift
     - 2,087
     - 185.91
     - 21.3%
   * - input port, east
     - shift
     - 360
     - 33.33
     - 3.8%
   * - input port, north
     - shift
     - 17
     - 1.50
     - 0.2%
   * - SRAM input, ``wd_in``
     - both
     - 359
     - 28.58
     - 3.3%
   * - scan port ``scan_in``, south
     - shift
     - 49
     - 4.27
     - 0.5%
   * - scan port ``scan_en``, south
     - shift
     - 16
     - 1.60
     - 0.2%
   * - flop to flop, clk_core
     - both (35), shift (3)
     - 38
     - 2.83
     - 0.3%
   * - flop to flop clk_fab, SRAM ``addr_in``, ``we_in``, ``ce_in`` and outputs, output ports, other
     - 
     - 0
     - 0
     - 0
   * - total, equal to the ``hold<N>`` instances
     - 
     - 10,488
     - 871.39
     - 100%

The scan links take 70% of the hold area, 5.2% of the standard cells.
The input ports take another quarter, and their buffers are set by the shift mode: the west ones keep at least 25.3 ps of hold slack in the functional mode but 11.7 ps in the shift mode, where the functional inputs are timed against ``clk_scan`` with a minimum delay of 0 from its mean arrival.
The limits allow no later minimum delay, and sign-off keeps the hold check of every clocked port, so only the clock can move there.
At ``cpl_tdata[91]``, for one, the skid flop's late clock comes 24 ps (functional) and 38 ps (shift) after the early clock at the port's reference pin at FF, and the whole 5% derate on that latency counts, because a port's reference pin and its register share no reconvergence credit.

Scan links
----------

Each scan flop's SI was traced back to the flop before it, which gives all 15,126 flop-to-flop links of the 16 chains.
For each link the script takes the worst hold path in the capture flop's functional clock and the skew that its hold check sees: the capture clock late, less the reconvergence credit, less the launch clock early.
The shift mode adds the common ``clk_scan`` trunk, which the credit removes again (sign-off's worst link: +8.7 ps net in the functional mode, +8.6 ps in the shift mode).

.. list-table::
   :header-rows: 1

   * - Net skew at FF (ps)
     - Links
     - On one leaf net
     - With hold buffers
     - Hold buffers
     - Per buffered link
   * - -5 to 0
     - 376
     - 336
     - 0
     - 0
     - 
   * - 0 to 5
     - 5,177
     - 4,521
     - 4
     - 4
     - 1.00
   * - 5 to 10
     - 2,534
     - 0
     - 468
     - 469
     - 1.00
   * - 10 to 15
     - 3,902
     - 0
     - 2,818
     - 2,832
     - 1.00
   * - 15 to 20
     - 2,372
     - 0
     - 2,237
     - 2,710
     - 1.21
   * - 20 to 25
     - 562
     - 0
     - 531
     - 1,038
     - 1.95
   * - 25 to 30
     - 177
     - 0
     - 174
     - 443
     - 2.55
   * - 30 to 40
     - 26
     - 0
     - 26
     - 71
     - 2.73

Capture later than launch causes them.
A bare link has the flop's QN delay (33.5 ps at FF) less its hold time (7.1 ps) and the 10 ps uncertainty, about 16 ps, against the net skew, and repair asks for 8 ps more, so a link with more than about 8 ps of net skew gets a buffer, and one more for every 16 ps beyond.
The 4,857 links whose two flops hang on one leaf net have no hold buffer at all, and the 6,258 buffered links, with 7,567 buffers, all cross leaf nets.
Chain 15 has none, since ``clk_fab`` has 1.9 ps of skew at FF.
Five of the 7,567 buffers also drive a data input with less slack and count as flop to flop in the class table.

For the reorder this means keeping the flops of each leaf net together in the chain and visiting the leaf groups in order of falling clock arrival, so that no link captures more than a few ps after it launches.
From the table, links under +5 ps carry 4 buffers among 5,553, so the reorder could remove most of the 613 um2, and the hold share would fall from 7.34% to about 2.2% if they all went.
That is an estimate from this build's skews, not a run.

The hold margin
---------------

The flow's final report gives ``final: fast hold worst slack 7.6 ps``, and sign-off gives +7.8 ps at FF in both modes, on the same scan link.
Sign-off's hold reports end, for that link::

    0.0100    0.1982   clock uncertainty
   -0.0226    0.1756   clock reconvergence pessimism
    0.0071    0.1827   library hold time
              0.0078   slack (MET)

.. list-table::
   :header-rows: 1

   * - Endpoint (SI) at FF
     - Flow (ps)
     - Sign-off func (ps)
     - Sign-off shift (ps)
   * - ``u_release.context_end[10]``
     - 7.55
     - 7.76
     - 7.76
   * - ``u_cpl_parse.g_skid[1].word_q[340]``
     - 8.51
     - 8.28
     - 8.28
   * - ``u_release.context_lines[8]``
     - 8.50
     - 8.42
     - 8.42
   * - ``u_out_align.g_entry[0].entry_q[433]``
     - 10.20
     - 8.50
     - 8.50
   * - ``u_out_align.g_entry[2].entry_q[224]``
     - 10.11
     - 8.61
     - 8.61
   * - ``u_data_buf.u_bank3.g_entry[1].data_q[414]``
     - 9.17
     - 8.72
     - 8.72
   * - ``u_cpl_parse.event_index[4]``
     - 9.12
     - 9.21
     - 9.21
   * - ``u_regs.base_write_q`` (clk_fab)
     - 19.17
     - 19.03
     - 19.03

The flow column is the script's endpoint table, which reproduces the final report's five worst endpoints of each clock within 0.05 ps.
Over all 33,401 endpoints that sign-off checks at FF, sign-off less the flow has a median of -0.47 ps, and its low tail grows with the path's slack, because longer wires differ more between the two extractions.

.. list-table::
   :header-rows: 1

   * - Flow hold slack (ps)
     - Endpoints
     - Sign-off less flow, least (ps)
     - 1% (ps)
     - Median (ps)
   * - below 12
     - 347
     - -2.19
     - -1.63
     - -0.50
   * - 12 to 16
     - 1,481
     - -2.36
     - -1.84
     - -0.42
   * - 16 to 20
     - 5,990
     - -3.57
     - -1.57
     - -0.37
   * - 20 to 40
     - 13,355
     - -7.49
     - -3.84
     - -0.56
   * - 40 and more
     - 12,228
     - -10.17
     - -6.57
     - -0.49

The SRAM inputs differ most (``wd_in``: median -2.85 ps, least -10.17 ps), but their least hold slack at sign-off is +18.5 ps.
From the global route's estimate, on which the second repair worked, to the final extraction, endpoints that the global route left below 12 ps moved by -1.86 ps at worst and +1.0 ps in the median (``make hold-classes HOLD_STAGE=5_1_grt``, then the final run with ``HOLD_COMPARE``).
The 233 scan-link buffers added after the global route sit on links whose net skew grew by a median 3.6 ps and up to 9.0 ps from the estimate to the extraction.

The margin must therefore cover two things:

- the difference between the flow's extraction and sign-off's, -2.4 ps at worst on endpoints within 8 ps of the margin;
- the move from the global route's estimate to the extraction, -1.9 ps at worst on the endpoints near the margin, though more on the clock branches that routing lengthened.

It need not cover the derates.
The flow's constraints carry the same 5% early and late derates on cells and wires as sign-off's, 10% on the macros, and the 10 ps hold uncertainty that the limits ask for, so these are in both slacks already.
Nor is a margin for all endpoints the right place for the SRAM's typical-only view: its 50 ps input hold is checked at every corner from that view, and the macro inputs keep 18.5 ps or more at sign-off, mostly from the -35 ps clock schedule.

A lower margin would cut some of the buffers that remain, but it would also spend the margin that timing the block flat inside the top level needs, where hold has been seen 4 to 6 ps worse than for the block alone.
The margin therefore stays at 8 ps, which covers the two differences above (4.3 ps together) and most of that, and the ECO keeps repairing to 0 ps on the extracted wires.
The script's estimate for the scan links, from each link's slack without its buffers and its delay per buffer, gave these counts on this build:

.. list-table::
   :header-rows: 1

   * - Margin (ps)
     - 0
     - 2
     - 4
     - 6
     - 8
     - 10
   * - Scan-link hold buffers, estimate
     - 1,535
     - 2,389
     - 3,394
     - 4,660
     - 5,813
     - 6,439

The estimate gives 5,813 at 8 ps where the build has 7,567, because the earlier repairs worked on their own estimates and whole buffers, so only its ratios count.
The margin is not the cause: with the chains ordered along the tree, most links need no buffer at any margin.

Chains along the tree
---------------------

``flow/scan_order.tcl`` now makes the chains again once the tree stands, before the repair after the tree.
The leaves of each domain are dealt to the chains from west to east, each chain visits its leaves from the latest-clocked to the earliest at FF, and the flops of one leaf follow each other nearest first.
A first attempt kept each chain's flops and visited them in 4 ps bins of arrival, up and down the stripe in each bin.
It raised the endpoints with hold violations after the tree from 10,637 to 13,648, because consecutive flops of one bin mostly hang on different leaves and lose the reconvergence credit, so it was dropped.
The order by whole leaves took the buffers that the repair after the tree inserts from 7,558 to 2,290.

We also tried bounding the tree's skew (``clock_tree_synthesis -max_skew 15``).
It saved about 580 hold buffers but raised the insertion delay at SS from 323.5 to 361.3 ps on the flow's estimate, over the 350 ps limit, while the skew among the registers at SS stayed at 30 ps, so it was dropped.

Before and after
----------------

After is the build of commit ``dc725e6`` (north row flipped, chains ordered along the tree, the ECO's full search of the SRAM branches), with sign-off run on its database, and the same figures from the clean rebuild are in *Closure by class*.

.. list-table::
   :header-rows: 1

   * - Class
     - Count before
     - Count after
     - Area after (um2)
   * - scan link, clk_core chains
     - 7,562
     - 181
     - 14.08
   * - input port, west, east, north (shift)
     - 2,087, 360, 17
     - 1,983, 410, 10
     - 168.18, 36.54, 0.99
   * - SRAM input, ``wd_in``, ``addr_in``, ``we_in``, ``ce_in``
     - 359, 0, 0, 0
     - 145, 1, 1, 1
     - 10.89, 0.07, 0.07, 0.07
   * - scan port ``scan_in``, ``scan_en``
     - 49, 16
     - 22, 16
     - 1.90, 1.60
   * - flop to flop, clk_core
     - 38
     - 888
     - 74.33
   * - total
     - 10,488
     - 3,658
     - 308.73

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``785f82b``)
     - After (``dc725e6``)
   * - hold buffers
     - 10,488
     - 3,658
   * - hold-buffer area, share of standard cells
     - 871.4 um2, 7.34%
     - 308.7 um2, 2.72%
   * - scan-link hold buffers (links buffered of 15,126)
     - 7,567 (6,258)
     - 181 (160)
   * - flow's final hold slack at FF
     - +7.6 ps
     - +9.3 ps
   * - sign-off hold slack at FF, func and shift
     - +7.8 ps, +7.8 ps
     - +11.9 ps, +5.8 ps
   * - sign-off less flow, least on endpoints below 16 ps
     - -2.36 ps
     - -7.08 ps
   * - sign-off setup slack at SS
     - +36.4 ps
     - +39.5 ps

The scan-link class fell by 97.6%, and all hold buffers by 65%.
The remaining scan-link buffers sit on the 816 links that join two leaves, where the later leaf's clock still comes 10 to 25 ps after the earlier one's once the reconvergence credit is gone.

The functional class rose from 38 to 888, on two groups: the depth-two write queue of data bank 3 (496, ``g_entry[1]`` into ``g_entry[0]``) and the completion parser's skid into ``beat_data`` (355).
In this build the gate of bank 3's ``g_entry[0]`` hangs one tree level lower than that of ``g_entry[1]``, so the queue's shift path captures 32 ps after it launches at FF, against a data path of two cells.
The global route's estimate put that skew at 40 ps, and after its setup repair had resized 7,099 cells the hold repair at that stage added up to two buffers on each bit; on the extracted wires these paths keep +44 ps of hold slack, so most of the 888 come from the estimate rather than from sign-off.
The tree's balance between gated branches varies from build to build, which is why the signed-off build of ``785f82b`` had none there.

The worst hold endpoint at sign-off is now a shift-mode port path (``ahb_hwdata[1]`` into ``u_regs.window_base_q[1]``, +5.8 ps), on which the flow's timer gave +12.0 ps.
Sign-off less flow on endpoints below 16 ps reached -7.1 ps on this build, more than the -2.4 ps of the earlier one, so a smaller margin than 8 ps would have left these near zero; this confirms that the margin stays.

Runs and what was not checked
-----------------------------

The runs, on the saved build of ``785f82b``, at four threads:

- ``make hold-classes RESULTS=/var/cache/crb-build/ref785/results HOLD_STAGE=5_1_grt``: 10,255 buffers classified on the global route's estimate;
- ``make hold-classes RESULTS=/var/cache/crb-build/ref785/results HOLD_SIGNOFF=/var/cache/crb-build/ref785/signoff HOLD_COMPARE=build/checks/hold/5_1_grt/endpoints.tsv``: the tables above, in ``build/checks/hold/6_final/``;
- ``make hold-classes-cases RESULTS=/var/cache/crb-build/ref785/results``: the added buffer with nothing on its output (``tests/cases/scripts/hold_loose_buffer.tcl``) fails as it should, ``classes add up to 10488 buffers and 871.39 um2, but the database has 10489 hold buffers``;
- ``make worst-paths RESULTS=/var/cache/crb-build/ref785/results WORST_SIGNOFF=/var/cache/crb-build/ref785/signoff``: the record *Worst paths of the signed-off build*, and with a folder that holds no sign-off output it fails with ``no .../report.json``;
- ``make hold-classes`` on an empty build folder fails with ``no file build/flow/orfs/results/asap7/crb/base/6_final.odb``, and a cut SPEF file fails the session's parasitics read.

Not checked:

- which step added the 233 buffers after the global route, and with which margin, since the ECO's log is not saved with the build;
- the buffer counts at other margins, which come from the estimate above and not from a flow run;
- the global-route comparison is made after those 233 buffers, so it understates the move on the links they repaired;
- the flow's constraints name the slow library in ``set_driving_cell``, and the script's copy names the fast one, as sign-off's FF timing does;
- the SRAM's behaviour at FF, for which there is no view.
