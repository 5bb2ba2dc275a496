First synthesis and the tag window
==================================

The RTL was synthesized at ``TAG_WINDOW`` = 1024 with ``make synth`` (slow corner, RVT, LVT and SLVT, registers kept as written), then placed with ``make place``.
The tag window is to be set, within 512 to 1024, nearest 50,000 placed cells, so the same RTL was also synthesized at four smaller windows.

.. list-table::
   :header-rows: 1

   * - ``TAG_WINDOW``
     - Cells after synthesis
     - Registers
     - Area with macros (um2)
     - Timing by the synthesis estimate
   * - 512
     - 62,362
     - 15,109
     - 32,358.0
     - met by 4 ps
   * - 640
     - 62,903
     - 15,353
     - 32,509.1
     - missed by 2 ps
   * - 768
     - 63,603
     - 15,609
     - 32,691.9
     - met by 1 ps
   * - 896
     - 65,655
     - 15,872
     - 32,865.3
     - missed by 0 ps
   * - 1024
     - 66,229
     - 16,121
     - 33,041.6
     - met by 4 ps

The 1024 netlist gave 74,552 placed cells (taps and end caps not counted): placement adds 646 input and 753 output buffers, the ``scan_en`` tree and repair buffers to the synthesized cells.
Halving the window removes about 1,000 registers and 3,900 cells, 6% of the design, because most of the logic is in the 512-bit completion and release datapaths, whose size does not depend on the window.
At 512 we expect about 70,000 placed cells.
No window in the accepted range comes near 50,000, and 512 is the nearest.

The macros take 23,748.5 um2 at every window.
SLVT cells were 2.4% of the 1024 netlist, against the 32% limit.

The table is of the first complete RTL.
The next RTL change, which sizes each kind of part ahead of the release choice, took the 1024 netlist to 68,145 cells and 76,986 placed cells.

Not checked: placement at the smaller windows, which was estimated from the synthesized counts.
