Read-back of the hand-off views
===============================

We read the hand-off views of the signed-off build (``785f82b``) back as the top level will use them, each in a fresh session of its own.
The abstract was compared with the GDS, the netlist and both timing models, the models were timed in a wrapper against flat timing of the routed netlist with its SPEF, and each mode's constraints were loaded on the netlist and checked for unmatched queries, unconstrained endpoints and nets without parasitics.
Two views disagreed, and ``flow/views.tcl`` was changed for both.

What was run
------------

The final databases of ``785f82b`` were copied into the build folder, and the views were written again with the changed script by the ``views`` recipe (``make -o finish views THREADS=4``, with a finish stamp of our own).
The read-back then ran on the new views and on the bad inputs::

    make views-readback
    make views-readback-cases

It ran on the views of the signed-off build as they were too, by ``scripts/read_views`` with the same environment, into ``build/checks/views_ref785``.

``scripts/read_views`` reads the abstract with its own parser and the GDS with KLayout, and runs ``scripts/read_views.tcl`` in the layout tool for each timing session: flat timing of each mode at SS and FF, and for the functional mode at each corner two pairs of flat and model sessions on the same port constraints.
Those constraints are the views' functional SDC with each ``-reference_pin`` replaced by that pin's arrival in the flat session (late for maximum input and minimum output delays, early otherwise), and without the four lines that name the SRAM cells.
One pair keeps the SDC's driving cells and the other drops them.
A whole read-back takes about 25 seconds on four threads, and the tables below are written by it into ``build/checks/views/tables.rst``.

What disagreed and what changed
-------------------------------

The abstract blocked M8 and M9 over the whole block, because ``write_abstract_lef -bloat_occupied_layers`` blocks every layer that holds a shape, and the supply mesh occupies both.
The top level could then neither route over the block nor reach the supply pins except at their edges::

    FAIL OBS M8: 47704.4 um2 blocked where the GDS has no metal
    FAIL OBS M9: 46881.0 um2 blocked where the GDS has no supply pin

The script now takes the full M8 and M9 blockages out of the written abstract and blocks M8 by the block's own supply straps alone, read from the database.
M9 carries only the supply pins, which are the M9 straps.

The netlist held 123,101 instances of taps, fill and decap, 22 masters without a Liberty view, which flat timing links as empty boxes::

    FAIL flat_func_SS: 22 masters in the netlist without a Liberty view, such as DECAPx10_ASAP7_75t_R

``write_verilog -remove_cells`` was given ``get_lib_cells`` patterns, which match nothing for cells without Liberty, so nothing was left out.
The script now names every master that has no Liberty cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Views of ``785f82b``
     - Written again
   * - M8 open to the top level
     - 0%
     - 72%
   * - M9 open to the top level
     - 0%
     - 71%
   * - instances without a Liberty view in ``crb.v``
     - 123,101
     - 0
   * - read-back verdict
     - FAIL, 6 disagreements
     - pass

The models, the SPEF, the GDS and the constraints came out byte for byte as before, so every timing figure below holds for both.

Abstract against GDS
--------------------

Outline, pin names, layers, shapes and edges agree.
All 1,444 signal pins are in the abstract, the GDS, the netlist and both models, each as one shape on the drawn metal and the pin datatype of the GDS, labelled, on the edge that the specification gives.

.. list-table::
   :header-rows: 1

   * - Item
     - Abstract
     - GDS and specification
   * - outline
     - 210.762 x 315.09 um at 0, 0
     - the same
   * - west edge
     - 528 inputs, 130 outputs on M4
     - west
   * - east edge
     - 79 inputs, 584 outputs on M4
     - east
   * - north edge
     - 54 inputs, 34 outputs on M5
     - north
   * - south edge
     - 19 inputs, 16 outputs on M5
     - south
   * - ``VDD``, ``VSS``
     - 19 and 20 straps on M9
     - 19 and 20 pin shapes
   * - M1 to M7
     - blocked over the outline
     - signal layers
   * - M8, M9
     - 72% and 71% open
     - every GDS shape under the blockage or a supply pin

Models against flat timing
--------------------------

Slack in ps at SS, a few ports of each side.
The first column is flat timing with the views' SDC, the others use the port constraints.

.. list-table::
   :header-rows: 1

   * - Port
     - Check
     - Flat, views SDC
     - Flat
     - Model
     - Model - flat
     - Without driver
   * - ``cpl_tvalid``
     - setup / hold
     - +85.3 / +79.0
     - +85.3 / +79.0
     - +84.6 / +80.0
     - -0.7 / +0.9
     - -0.0 / +0.0
   * - ``hdr_valid``
     - setup / hold
     - +202.1 / +175.5
     - +188.0 / +161.5
     - +187.9 / +161.3
     - -0.1 / -0.2
     - -0.0 / -0.2
   * - ``req_valid``
     - setup / hold
     - +105.8 / +97.3
     - +105.8 / +97.3
     - +105.4 / +97.6
     - -0.4 / +0.3
     - -0.0 / -0.0
   * - ``rel_tvalid``
     - setup / hold
     - +85.3 / +166.2
     - +71.2 / +152.2
     - +70.5 / +151.8
     - -0.7 / -0.4
     - -0.6 / -0.4
   * - ``ahb_hsel``
     - setup / hold
     - +836.1 / +99.1
     - +836.1 / +99.1
     - +835.9 / +99.2
     - -0.2 / +0.1
     - -0.0 / -0.0
   * - ``ahb_hrdata[0]``
     - setup / hold
     - +719.2 / +216.6
     - +699.6 / +197.0
     - +699.3 / +196.8
     - -0.3 / -0.1
     - -0.3 / -0.2
   * - ``scan_in[9]``
     - setup / hold
     - +452.0 / +109.8
     - +452.0 / +109.8
     - +445.9 / +116.9
     - -6.1 / +7.0
     - -0.0 / +0.0

Over every port, the largest model-minus-flat difference was:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS, driven
     - SS, no driver
     - FF, driven
     - FF, no driver
   * - west, east and north
     - 1.9 ps
     - 0.8 ps
     - 1.7 ps
     - 0.4 ps
   * - scan inputs
     - 7.0 ps
     - 0.0 ps
     - 7.7 ps
     - 0.0 ps
   * - scan outputs
     - 0.5 ps
     - 0.6 ps
     - 0.3 ps
     - 0.2 ps

Without a driver the models give flat timing's slack, so they carry their own corner's values, the FF model included.
With the SDC's ``BUFx2_ASAP7_75t_R`` drivers, the scan inputs differ by up to 7.7 ps.
Their nets run from the south edge far into the block (16 fF on ``scan_in[9]``), and the model's pin is a lumped capacitance, so the driver sees another load than in flat timing.
The read-back bounds the driven difference at 10 ps and the one without drivers at 2 ps.

The models agree with flat timing only when the top level's 5% derate applies to the block's arcs.
They hold delays without derate, and a first wrapper session that left the block underated gave 20 to 30 ps more slack than flat timing at the outputs.

Flat timing with the port constraints gives outputs 14.1 ps (``clk_core``) and 19.6 ps (``clk_fab``) less slack at SS than with the views' SDC, and 8.2 and 12.2 ps at FF.
The views' SDC counts from a register clock pin, so the path's clock and that pin's share a branch whose pessimism is removed, which no constraint at the ports can carry.

Three paths are not comparable and are listed, not judged.
They end under a maximum delay that ignores clock latency, and every arc of a model counts from the clock port:

.. list-table::
   :header-rows: 1

   * - Port
     - SS flat
     - SS model
     - FF flat
     - FF model
     - Path
   * - ``rst_core_n``
     - +473.3
     - +734.8
     - +716.2
     - +875.1
     - to the reset synchronizer
   * - ``rst_fab_n``
     - +906.1
     - +1058.4
     - +924.5
     - +1021.9
     - to the reset synchronizer
   * - ``scan_in[15]``
     - +227.1
     - +377.1
     - +467.9
     - +564.9
     - into ``clk_fab`` flops under a ``clk_core`` budget

Clock latency
-------------

Rising arrival at every register and SRAM clock pin, in ps, from flat timing with the views' SDC, against the models' clock tree delays in the wrapper.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Flat earliest
     - Flat mean
     - Flat latest
     - Model min
     - Model max
     - Model, derated
   * - ``clk_core``, SS
     - 213.5
     - 278.2
     - 317.2
     - 224.7
     - 302.3
     - 213.4 to 317.4
   * - ``clk_core``, FF
     - 133.0
     - 167.4
     - 191.0
     - 140.0
     - 182.0
     - 133.0 to 191.1
   * - ``clk_fab``, SS
     - 152.4
     - 167.0
     - 180.6
     - 160.3
     - 172.2
     - 152.3 to 180.8
   * - ``clk_fab``, FF
     - 97.4
     - 105.9
     - 114.5
     - 102.5
     - 109.2
     - 97.4 to 114.6

The models' figures carry no derate, and the layout tool's latency report does not derate them, so the read-back applies the SDC's 0.95 and 1.05 before it compares.

Constraints on the netlist
--------------------------

``crb_func.sdc`` and ``crb_shift.sdc`` loaded on the netlist and SPEF at SS and FF without a single warning, so no query matched nothing.
Every net is annotated but for nine full-adder outputs that drive nothing and have no wire.
``check_setup`` listed only items of these kinds, which the read-back accepts by name:

- ``clk_scan`` has no input delay in the functional mode, and ``clk_core`` and ``clk_fab`` none in the shift mode, where the clock muxes deselect them.
- Thirty inputs are endpoints without a check, because nothing loads them: ``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:5]``.

No port path starts or ends at an SRAM.
Flat timing of the views gave a worst setup slack of +30.2 ps and hold of +33.4 ps at SS, and +7.6 ps of hold at FF.

Bad inputs
----------

``make views-readback-cases`` runs each script in ``tests/cases/scripts/views_*.sh`` on a linked copy of the views, and each made the read-back fail:

.. list-table::
   :header-rows: 1

   * - Case
     - First fault
   * - ``cpl_tvalid`` and ``req_valid`` swapped in the abstract
     - ``cpl_tvalid`` on the east edge, the GDS on the west
   * - M8 blocked over the outline
     - 47,704 um2 blocked where the GDS has no metal
   * - the SS model given as the FF one
     - 5,560 port checks off at FF, ``cpl_tready`` setup +84.1 against +351.6 ps
   * - a tap cell in the netlist
     - a master without a Liberty view, in all four flat sessions

On the release build
--------------------

``make views-readback``, run by ``make checks`` within ``make signoff`` on the release build (commit ``3dac30e``), passed: ``check views: pass layout and timing read back without a disagreement``.
On that build's netlist one full adder's carry output has no net at all, which the script counted as driving -1 pins and failed on; it now counts such a pin as driving none, as it does the nine unloaded sum outputs, and the cases still fail as they should.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``785f82b``
     - ``3dac30e``
   * - ``clk_core`` mean insertion, SS / FF
     - 278.2 / 167.4 ps
     - 284.8 / 167.0 ps
   * - ``clk_core`` latest arrival, SS / FF
     - 317.2 / 191.0 ps
     - 322.2 / 188.7 ps
   * - model against flat, with drivers, largest outside the scan inputs
     - 1.9 ps
     - 1.5 ps
   * - model against flat on ``scan_in[9]`` hold, SS / FF
     - 7.0 / 6.9 ps
     - 9.9 / 6.9 ps
   * - model against flat, without drivers, largest
     - 0.8 ps
     - 0.6 ps

Not checked
-----------

- The models cover the functional mode only. No shift-mode model was written or read.
- The abstract was read by the read-back's parser and once by the layout tool's ``read_lef``, but no top level was routed against it.
- The GDS was compared at its top cell for pins, labels, outline and M8 and M9 metal, and not for the content of M1 to M7, which the abstract blocks whole.
- Flat timing of the views gave +30.2 ps of setup at SS where sign-off gave +36.4 ps on its own extraction. The 6.2 ps were not traced.
- Both SPEF files hold the same wires, since the kit has one set of extraction rules.
- The models' power and pin limits were not compared.
