crb1k from placement to GDS
===========================

The first full build of crb1k, ``make crb1k-views`` at eight threads on the sources of commit ``ceb1be4`` with the flow scripts as committed in ``0e081a9``, went from synthesis to GDS without a change to the RTL or to a flow setting.
The same scripts built crb in the same session, and its routed DEF and netlist and those of release 1.1 came out byte for byte as the build of ``22c1db6`` (``sha256sum`` of ``6_final.def`` and ``6_final.v`` at both levels), so the block-specific parts (the outline, the spare cells, the check folders) leave crb as it was.

.. image:: crb1k_route.png
   :width: 240
   :alt: routed layout of crb1k

Build
-----

- Synthesis: 69,545 cells, 16,175 of them registers (sign-off counts 69,533 cells).
- Outline: 213.516 x 319.14 um (68,141 um2) from its own floorplan area, as the plan derives it.
- Spare cells: 84 groups of 13 cells after global placement, 118.8 um2, 1.00% of the standard-cell area::

      spares: 84 groups of 13 cells, 118.8 um2, 1.00% of 11845.8 um2 of standard cells, 50 on the grid, 34 in the parser and release engine

- Scan: 16 chains, 95 ``clk_fab`` flops on chain 15 and 1,050 to 1,091 ``clk_core`` flops on each of the others once ordered along the tree; the spare flops are on no chain.
- Clock tree at SS: insertion 326.5 ps, skew 31.9 ps; at FF 193.4 ps and 22.8 ps.
  The twelve SRAM clock pins are -35.0 to -46.3 ps early at SS and -23.9 to -29.8 ps at FF, each within 11.3 ps of the -35 ps target.
- The flow's final report: setup +47.7 ps, hold +31.3 ps at SS and +10.7 ps at FF.

Sign-off of the layout
----------------------

``signoff run signoff/crb1k.toml`` on this build (output ``build/signoff/crb1k-try1``) passed every layout check, and failed only the bench, the checks that run it, the port allow lists and the missing record, which the next commits address::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       13 of 13 items passed
    FAIL  structure    5 of 7 items passed
            fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": ahb_hrdata[16]
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_hwdata[4]

.. list-table::
   :header-rows: 1

   * - Figure
     - crb1k
     - crb, release 1.0
   * - setup at SS
     - +56.0 ps
     - +39.5 ps
   * - hold, worst (FF)
     - +10.6 ps
     - +5.8 ps
   * - placed cells
     - 83,296
     - 76,516
   * - utilization, routed
     - 54.1%
     - 54.0%
   * - static drop, VSS and VDD
     - 2.05%, 1.90%
     - 2.69%, 2.52%
   * - hold buffers
     - 2,861, 2.05% of cell area
     - 3,658, 2.72%
   * - idle over full-load standard-cell power
     - 6.6% (2.451 of 37.218 mW)
     - 6.1%

The project's checks on this database passed (scan, reset, clock, cells, power, the floorplan rules and the functional views read back), except the shift-mode views.

Shift-mode model at one output
------------------------------

The shift-mode Liberty model of the SS corner gives ``ahb_hrdata[3]`` 6.5 ps less setup slack than flat timing, against the 2 ps allowed without drivers, and 3.0 ps at FF, so ``make crb1k-views-readback-shift`` fails::

    FAIL shift SS bare ahb_hrdata[3] max: model +3426.8 ps against flat +3433.3 ps

Every other port agrees within 1.2 ps, and so does this port in the functional models.
The output buffer of ``ahb_hrdata[3]`` stands 82 um below its pin in the north-east strip, and its net has 25.3 ps of wire delay at SS.
The model's arc for that port is a table over the external load, and the interpolation between its points misses the RC of this long net: at the same 13.95 fF the flat path reads 842.8 ps and the model's arc 849.1 ps.
The model errs on the safe side, on a shift-mode path with 3.4 ns of slack, but the check stays as it is and the item stays open.
The cause is the buffer's place, so a placement hook of crb1k (``flow/port_buffers.tcl``, before the repair after global placement) now moves every output buffer that global placement left over 40 um from its pin to the pin, inside the core, where no macro or channel lies there::

    port_buffers: 99 of 753 output buffers moved to within 40 um of their pins, 13 left where a macro or channel lies at the pin

The 13 left are scan outputs on the south edge, under the south macro row.
On that build both views checks pass (``check views: pass layout, timing and shift models read back without a disagreement``).
The flow's final report gave +28.1 ps of setup at SS and +8.0 ps of hold at FF, because the moved buffers lengthen the nets into them, and the sign-off's placement, slack, electrical, lvs, routing and drc checks passed on it (output ``build/signoff/crb1k-v2``).
The project's checks passed on it too: hold buffers 1.81% of the cell area, idle over full load 6.6% (2.443 of 37.166 mW), insertion 328.6 ps and skew 30.5 ps at SS.
crb keeps its own placement, since the hook runs only for crb1k.

Release build
-------------

``make signoff SIGNOFF_ARGS=--record`` at commit ``2e3201c`` in a fresh clone rebuilt this layout with the same figures, and the whole sign-off passed::

    SIGNOFF PASS crb1k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... bench_short_read_mbps=45342 bench_short_unaligned_mbps=32173 synth_cells=69533 die_area_um2=68141 ...
             setup_slack_ns=0.029773 hold_slack_ns=0.002749

Its worst hold, +2.7 ps, is in the shift mode at FF; the functional mode keeps +11.0 ps at FF and +30.0 ps at SS.
The project's checks passed on it: 16 chains of 95 to 1,083 flops, insertion 328.6 ps and skew 30.5 ps at SS (20.3 ps at FF), the SRAM pins -47.3 to -38.9 ps at SS and -32.8 to -20.7 ps at FF, hold buffers 1.81% and SLVT 2.12%, idle over full load 6.6%, and both views checks.

Known causes in crb
-------------------

- Functional hold buffers on the depth-two write queues, whose two gated clock branches can differ at FF: crb1k has 521 hold buffers of that class (38.1 um2, 0.31% of the cell area), 256 on data bank 3 and 168 on bank 1 from ``g_entry[1]`` into ``g_entry[0]``, and 57 on the parser's skid into ``beat_data``, against 888 in release 1.0 (``make crb1k-hold-classes``).
  The tree builder decides which gate hangs lower, and the flow has no step that balances a pair of gated branches, so the cause stays in this build.
- Sparse M7 bridge straps: ASAP7's M6 and M8 both run east to west, so the grid can join them only through M7, which is also the top signal layer and the pin channels' third layer.
  The straps take about 5% of the M7 tracks outside the channels, and the static drop of crb1k is 2.05% against the 3% limit, so they were kept as in crb.

Not run on this build: the release run, and the shift-mode views' cases of bad input, which run on release 1.1's build.

``signoff run signoff/crb1k.toml --release`` on the same build at commit ``2edf7df``, with ``runs/signoff.csv`` committed, then passed with nothing open::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS crb1k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
