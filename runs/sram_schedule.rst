SRAM clock schedule at both corners
===================================

The twelve SRAM clock pins share one target, -35 ps from the mean clock arrival at the registers without an offset.
In the signed-off build of commit ``785f82b`` they reached -48.6 to -39.0 ps at SS but -24.6 to -12.8 ps at FF, so the latest pin at FF was 22.2 ps from the target, 2.8 ps inside the 25 ps bound.
We aimed at 15 ps at both corners for every pin.

Cause
-----

An offset made of cells scales with the corner, and one made of wire does not.
The SRAM branch skips the clock gate and the leaf levels of the flop branch, so its offset is mostly cell delay and shrinks at FF, which puts the one target between the two corners.
Two things pushed the FF end further out:

- The north row's clock pins sat at the far end of their 86 um pin channels, because the macro's clock pin is at the top of its pin edge.
  That wire does not speed up at FF, so those four macros moved by 24 to 31 ps between corners, against about 20 ps in the south row.
- The ECO's search changed one thing at a time and stopped when no single step helped.
  After the first fix below, two south-row macros were left at -27.8 / -15.9 ps (data bank 2, bytes 0-31) and -33.4 / -17.0 ps (data bank 3, bytes 32-63) on the flow's extraction, 19 ps from the target at FF, because leaving out their delay buffer alone overshot at SS and a smaller head buffer alone did nothing.

Fix
---

- The north row is turned upside down (``R180`` and ``MX``), so its clock, enable and address pins sit at the channel's mouth, as in the south row, and its read data at the far end (``flow/macros.tcl``, ``flow/plan.tcl``).
  The read path kept its slack: the worst setup slack at SS on the flow's extraction went from +35.0 ps (flip only, old ECO) to +37.2 ps, and the SRAM read and write paths are not among the worst.
- The ECO now sets each branch by a full search on extracted wires (``flow/eco.tcl``): nine choices of delay buffers ahead of the head buffer (none, one or two of BUFx2 and BUFx4 in LVT or RVT), six head buffers and four channel buffers (BUFx4, BUFx8 and BUFx12f in LVT and RVT), each set judged by its worse corner.
  RVT cells slow down more than LVT ones from FF to SS, so the mix sets the ratio between the corners as well as the delay.

Results
-------

Offsets in ps from the registers' mean arrival, from ``scripts/check_clock`` on the routed database with its extracted parasitics, each corner in a session of its own.
Before is the build of commit ``785f82b``; after is the build of commit ``dc725e6`` (flow run at eight threads, 2026-12-23).

.. list-table::
   :header-rows: 1

   * - Macro
     - SS before
     - FF before
     - SS after
     - FF after
     - Worse deviation after
   * - data bank 0, bytes 0-31
     - -43.2
     - -12.8
     - -44.8
     - -23.1
     - 11.9
   * - data bank 0, bytes 32-63
     - -42.9
     - -19.3
     - -40.0
     - -27.2
     - 7.8
   * - data bank 1, bytes 0-31
     - -48.6
     - -19.3
     - -37.7
     - -25.8
     - 9.2
   * - data bank 1, bytes 32-63
     - -45.6
     - -17.0
     - -43.0
     - -27.4
     - 8.0
   * - data bank 2, bytes 0-31
     - -39.0
     - -20.7
     - -44.6
     - -26.5
     - 9.6
   * - data bank 2, bytes 32-63
     - -40.4
     - -23.2
     - -40.0
     - -30.3
     - 5.0
   * - data bank 3, bytes 0-31
     - -40.0
     - -18.3
     - -42.1
     - -26.6
     - 8.4
   * - data bank 3, bytes 32-63
     - -48.1
     - -24.6
     - -43.1
     - -25.8
     - 9.2
   * - tag-context bank 0
     - -41.2
     - -20.9
     - -42.3
     - -30.1
     - 7.3
   * - tag-context bank 1
     - -40.2
     - -20.2
     - -41.2
     - -29.7
     - 6.2
   * - tag-context bank 2
     - -41.5
     - -17.0
     - -45.5
     - -24.2
     - 11.0
   * - tag-context bank 3
     - -42.3
     - -17.5
     - -45.6
     - -24.0
     - 11.0

Every pin is now within 11.9 ps of the target at both corners, against 22.2 ps before.
Insertion delay at SS went from 317.2 to 322.2 ps and skew among the registers from 30.6 / 23.0 ps to 31.1 / 20.0 ps (SS / FF).
The schedule table in the plan is written from the final build by the same script.

Not checked: the macros have a typical timing view only, so every offset here is an estimate at both corners, and the macros' own clock-pin loading is the same at SS and FF.
