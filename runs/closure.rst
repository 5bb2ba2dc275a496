Closure by class
================

The build of commit ``785f82b`` passed sign-off, but four of its results were reached by repair rather than at their cause, or sat at the edge of a target.
We took them class by class, each where it arises, and closed again from a clean checkout and an empty build folder.
The RTL stayed frozen and no target was relaxed.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Class
     - Cause
     - Fix, and its record
   * - hold buffers on scan links
     - chains stitched by location before the tree, so links launched on an early leaf and captured on a late one
     - chains made again from whole leaves after the tree, from the latest-clocked leaf to the earliest (``hold_buffers.rst``)
   * - SRAM clock offsets at FF
     - the north row's clock pins at the far end of 86 um channels, and an ECO search that stopped after single steps
     - north row turned upside down, and a full search of each branch's cells on extracted wires (``sram_schedule.rst``)
   * - inverters behind the QN-only flops
     - ASAP7's scan flops have only QN, and synthesis keeps registers true-valued
     - one synthesis trial with a register policy that may store complements; it took off 48 inverters and gave a larger block, so it was not kept, and the plan takes the measured size (``flop_inverters.rst``)
   * - the flow's 8 ps hold margin
     - reviewed against sign-off at FF
     - kept: sign-off less the flow reached -7.1 ps near the margin, and flat timing at the top needs a few ps more (``hold_buffers.rst``)

The worst paths of the new build are in ``worst_paths.rst``, and the views read back in ``views_readback.rst``.
Two trials were dropped: a skew bound on the tree (insertion delay over 350 ps) and the register policy above.

The clean rebuild
-----------------

``make signoff SIGNOFF_ARGS=--record`` ran at commit ``3dac30e`` in a fresh clone with an empty build folder, on eight threads.
It rebuilt the block to GDS and views, ran the sign-off command in both modes and then the project's checks.
The flow's stages gave the same figures as the development build of the same inputs, to the picosecond.

It took 32 minutes for the flow and the sign-off command, and the project's checks followed::

    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  sdc          22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS crb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check scan: pass 16 chains, 15142 flops, 98 to 1026 long, 1090 bits through each at 5 ns
    check clock: pass insertion 322.2 ps at SS, skew 31.1 ps at SS and 20.0 at FF, ...
    check cells: pass hold buffers 2.72% of standard-cell area, SLVT 1.30% of cells, utilization 54.0%, outline 1.495
    check power: pass idle 2.271 mW over workload 36.971 mW of standard cells, 6.1%
    check_floorplan: all passed
    check views: pass layout and timing read back without a disagreement

The four-state reset check passed on the RTL and the netlist, with the first tag known.
The worst setup path is now an east port path (``rel_tready`` into the output realigner), whose capture register is clocked 46 ps before the mean arrival that the port budget counts from (*Worst paths of the signed-off build*).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``785f82b``
     - ``3dac30e``
   * - setup, func, SS
     - +36.4 ps
     - +39.5 ps
   * - hold, func, SS / FF
     - +32.0 / +7.8 ps
     - +36.5 / +11.9 ps
   * - hold, shift, SS / FF
     - +32.0 / +7.8 ps
     - +36.5 / +5.8 ps
   * - hold buffers, share of cell area
     - 10,488, 7.34%
     - 3,658, 2.72%
   * - scan-link hold buffers
     - 7,567
     - 181
   * - SRAM offsets, SS / FF (target -35 ps)
     - -48.6 to -39.0 / -24.6 to -12.8 ps
     - -45.6 to -37.7 / -30.3 to -23.1 ps
   * - largest SRAM deviation from the target
     - 22.2 ps
     - 11.9 ps
   * - insertion delay at SS, skew SS / FF
     - 317.2 ps, 30.6 / 23.0 ps
     - 322.2 ps, 31.1 / 20.0 ps
   * - placed standard cells, area
     - 83,127, 11,873 um2
     - 76,516, 11,370 um2
   * - die area (goal 64,500 to 68,400 um2)
     - 66,409 um2
     - 66,409 um2
   * - idle over full-load power
     - 6.6% (2.476 / 37.405 mW)
     - 6.1% (2.271 / 36.971 mW)
   * - static IR drop
     - 2.68%
     - 2.69%
   * - SLVT share
     - 1.09%
     - 1.30%

The release run
---------------

``signoff run signoff/crb.toml --release`` then ran on the same build folder at commit ``82c9957``, whose build inputs are those of ``3dac30e`` (only records and documents changed), with ``signoff/pending`` and ``tb/pending`` empty.
It took 20 minutes, and its figures equal those of the rebuild, so ``record`` compared them with ``signoff.csv`` and passed::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS crb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

- The DRC deck ran on 141 of the die's 704 windows, as sign-off samples them.
- Every figure that rests on the SRAM macros (setup and hold at the macros, the schedule, power, IR drop) is an estimate, since they have a typical timing view only.
- ASAP7 has no antenna rules, and the project lists no faults, so those checks had nothing to judge.
- 888 hold buffers on two functional groups come mostly from the global route's estimate of a 40 ps gated-branch skew, and keep +44 ps at sign-off; we did not change the stage at which hold is repaired.
