Integration notes
=================

The reorder buffer is delivered as one hardened block, ``crb``, for placement beside the PCIe 6.0 x8 controller, whose completion and header ports it abuts on its west edge.
The DMA engines connect on the east edge and the SoC fabric on the north edge.
What the ports and registers do is specified in *Interface of the completion reorder buffer*.

Views
-----

``make views`` builds every view from the committed sources into ``build/flow/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - View
   * - ``crb.gds``
     - layout, pins on their drawn metal as well as on the pin datatype
   * - ``crb.lef``
     - abstract, with the occupied layers blocked
   * - ``crb.v``
     - routed netlist without taps, fill and decap
   * - ``crb_slow.lib``, ``crb_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written in a session of its own corner
   * - ``crb_slow.spef``, ``crb_fast.spef``
     - extracted parasitics at each corner
   * - ``crb_func.sdc``, ``crb_shift.sdc``
     - the constraints of the two modes

The timing models are written from the functional constraints without their driving cells, so that no arc carries the delay of a port driver that the top level supplies itself.
The SRAM macros have a typical timing view only, so every figure that rests on them, the models' arcs into and out of the macros among them, is an estimate.

Floorplan and pins
------------------

The outline is 1.5 times taller than wide, with the wide buses on the long edges.
``cpl_`` and ``hdr_`` pins are spread over the logic band's height on the west edge, with ``clk_core`` at the middle of that edge.
``req_`` and ``rel_`` pins take the same band on the east edge.
``ahb_``, ``clk_fab`` and ``rst_fab_n`` stand in the north-east corner, and the scan ports on the south edge.
Signals use M1 to M7, and the supply pins are on M9, so the top level can route over the block only on M8 and M9 and must join the block's M9 mesh.
The static drop within the block is part of the 3% budget per rail and adds to the top level's own drop.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Clock
     - Period
     - Notes
   * - ``clk_core``
     - 941 ps
     - insertion delay at most 350 ps at SS, to be balanced with the controller's tree across the west interface
   * - ``clk_fab``
     - 2.5 ns
     - asynchronous to ``clk_core``, every crossing synchronized inside the block
   * - ``clk_scan``
     - 5 ns
     - scan shift only, through the block's clock muxes when ``scan_mode`` is 1

Port budgets count from the mean clock arrival at the block's registers: west ports 380 ps in and out, east ports 470 ps in and 500 ps out, AHB ports 1.25 ns in and out, with minimum delays of zero.
A top level that times the block by its timing models gets these arrivals from the models' clock latency, and must balance its own tree against the block's insertion delay.

Resets and test
---------------

``rst_core_n`` and ``rst_fab_n`` are asynchronous and active low, and each is synchronized inside the block.
``rst_core_n`` must stay low for at least 8 ``clk_core`` cycles and ``rst_fab_n`` for at least 4 ``clk_fab`` cycles, with the clocks running.
The DMA engines and the controller's user logic are reset with ``rst_core_n``, because a core reset abandons packets and headers in flight.
The AHB master must not expect the first two ``clk_fab`` edges after ``rst_fab_n`` rises to serve a transfer.

``scan_mode`` and ``scan_en`` are 0 in functional operation.
The block has sixteen scan chains, fifteen on ``clk_core`` flops and one (``scan_in[15]`` to ``scan_out[15]``) on ``clk_fab`` flops.
Every chain inverts at each flop, because the ASAP7 scan flops have only an inverted output, so a chain's output after a shift is the pattern inverted once for each flop on the chain.
