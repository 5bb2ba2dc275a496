Project checks
==============

Sign-off measures timing, layout, power grid and the testbench, but not every target of the block.
We cover the rest with scripts of our own, run by ``make checks``.
Each prints one verdict line (``check NAME: pass ...`` or ``check NAME: FAIL reason``) and exits non-zero on a failure, and its figures stand in lines that begin with ``figure``.
A check that cannot run fails: a missing file or tool, an unparsed line, a crash or a time-out never passes.
The whole output of each check stays in ``build/checks/NAME.txt``.

The checks read one stage of the flow, chosen by ``CHECK_STAGE``: ``6_final`` by default, or ``3_place`` before the block is routed.
The clock check reads the clock tree's database until the block is routed.
``make checks-cases`` runs every bad input in ``tests/cases/scripts``, each of which must make its check fail.
Each check first runs on the clean input, and a case whose verdict is the same as the clean one's counts as unseen, so a check that already fails still has to see the damage.
A case whose edit stops the check's session before its verdict fails too, since the check was never reached.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Check
     - Target
     - Reads
     - Bad inputs
   * - ``scan``
     - every chain shifts
     - stitched netlist
     - an open scan input, a scan enable tied low
   * - ``reset``
     - no control output unknown after reset
     - RTL and synthesized netlist
     - the header count without its reset
   * - ``clock``
     - insertion, skew and the clock schedule
     - clock tree or routed database
     - an SRAM clock pin on the clock port
   * - ``cells``
     - hold buffers, SLVT share, utilization, outline
     - placed or routed database
     - added hold buffers, half the RVT cells on SLVT
   * - ``power``
     - idle power within 15% of full load; the power split by cell group
     - routed netlist and database
     - 20 pF on the ``clk_core`` mux output; a flop inverter renamed
   * - ``layout``
     - the CI floorplan and scan rules on the routed block
     - routed DEF
     - the floorplan cases (a cell in a channel, a macro turned, a die a tenth too short)
   * - ``views``
     - the hand-off views agree with each other, the SPEF files with sign-off's extraction, and the models with flat timing on it
     - ``build/flow/views`` and the routed DEF
     - a pin moved to the wrong edge, M8 blocked, the slow model as the fast one, a tap in the netlist, clock nets a sixth heavier in the SPEF

Layout rules and views
----------------------

``make check-layout`` runs the CI's floorplan and scan rules (``scripts/check_floorplan``) on the routed DEF, because the chains are ordered again along the clock tree after placement, which CI does not reach.
The floorplan check also holds the die area to the ``die_area_um2`` goal of the block's sign-off configuration (``SIGNOFF_CONFIG``, ``signoff/crb.toml`` or ``signoff/crb1k.toml``), and requires every spare flop to be off the chains with all its inputs on a tie cell, unless a metal-only ECO has taken it into a chain.
The same targets run on the other levels in their own build folders, with the reset check on the level's copy of the RTL: ``make eco1-checks`` (with the shift models read back), ``make crb1k-checks``, ``make crb1k-metal1-checks`` and ``make crb1k-b0-checks``, the last on its top module ``crb1k``.
``make crb1k-metal1-readback`` and ``make crb1k-b0-readback`` read those levels' views back in both modes.

crb-eco1 keeps crb's die, core and pins, and crb1k-metal1 and crb1k-b0 keep crb1k's, so that each can take the earlier level's place at the top level.
Their floorplan stops when the die, the core or a pin comes out other than in the table read from the earlier level's routed database (``flow/frozen_pins.tcl``).
``make crb1k-b0-check-frozen`` (or ``crb-eco1-check-frozen``, ``crb1k-metal1-check-frozen``) then compares the placed DEF (``FROZEN_STAGE=6_final`` once it is routed) with that routed DEF: the die, the extent of the rows, every pin's direction, layer, shape, place and status, and the order of the signal pins along each edge (``scripts/check_frozen``).
``make crb1k-b0-check-frozen-cases`` widens the die, swaps the places of two address pins and draws ``scan_en`` on M3, and the comparison must refuse each.
``make views-readback`` reads the hand-off views as the top level does and fails on any disagreement (``runs/views_readback.rst``); ``make views-readback-cases`` runs its bad inputs.
Its timing part extracts the routed DEF as sign-off does (``flow/extract.tcl``) and times the flat netlist on that, not on the SPEF among the views, so views made from another extraction fail it.
Each SPEF file must hold the same nets as that extraction, each within 0.01 fF of total capacitance.

``make hold-classes`` and ``make worst-paths`` are reports, not checks: the hold buffers by the path they serve, and the worst paths of a sign-off output (``runs/hold_buffers.rst``, ``runs/worst_paths.rst``).

Scan shift
----------

``scripts/check_scan`` traces the 16 chains in the netlist itself, from each ``scan_in`` through the SI and QN pins of the SDFH flops to its ``scan_out``, across any buffers, delay cells and inverters that repair has added.
A chain breaks when a net reaches no next flop or more than one, when it ends at another chain's output, or when a flop sits in two chains.
The trace gives each chain's length and whether its output is inverted, since every SDFH inverts (it has only QN).

The netlist then runs in the simulator with the kit's cell models, from all flops unknown, with ``scan_mode`` and ``scan_en`` at 1 and ``clk_scan`` at 5 ns.
Each chain is given its own pattern, 64 bits longer than the longest chain: a single one that moves on with a growing gap, then the same as a zero among ones.
Every bit must come out of ``scan_out`` after exactly the chain's length in shifts, with the chain's inversion, and the output must stay unknown until the chain is full.
A lost or added flop therefore moves every later bit.

The platform's models cover only the RVT cells, so the LVT and SLVT models are renamed copies written into the build folder at run time.

Reset
-----

``scripts/check_reset`` runs its own bench (``scripts/check_reset_tb.sv``) in four states, on the RTL and on the synthesized netlist.
Every flop and memory starts unknown, both resets are asserted from time zero, ``rst_core_n`` is released after 8 ``clk_core`` cycles and ``rst_fab_n`` after 4 ``clk_fab`` cycles, the minimum lengths that *Interface of the completion reorder buffer* gives under Resets.
Data inputs stay unknown whenever their valid is low.

From each release on, the bench samples every control output once a cycle of its clock:

- ``cpl_tready``, ``req_ready``, ``hdr_valid``, ``rel_tvalid``, ``rel_tlast`` and ``rel_tuser`` on ``clk_core``;
- ``ahb_hreadyout`` and ``ahb_hresp`` on ``clk_fab``.

When ``req_ready`` rises, one 64-byte request is given.
The first header must then come within 400 ``clk_fab`` cycles, with its tag (``hdr_data[95:82]``) and the rest of ``hdr_data`` known.
The check fails on any unknown sample, a missing header, or an assertion that fires in the RTL.

The bad input is a patch that takes the reset off the allocator's header count, applied to a copy of the RTL in the build folder.

Clock tree and schedule
-----------------------

``scripts/check_clock`` times the database at SS and at FF, each corner in a session of its own, with the functional constraints and propagated clocks.
Parasitics are the routed database's, extracted as sign-off extracts them, or before routing estimated from the placement with clock wires on M5, as the tree was built.
It reads the rising arrival at every ``clk_core`` register and macro clock pin.
The constraints carry the sign-off's 5% derate, so each pin has a late and an early arrival.
Offsets use each pin's arrival midway between the two, as sign-off does.
Skew takes the latest late arrival at a flop less the earliest early one, with no credit for the tree's common path, so the derate counts in full.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Rule
   * - insertion delay
     - latest late arrival at SS, at most 350 ps
   * - skew
     - latest late less earliest early arrival at the flops without a scheduled offset, at most 80 ps at SS
   * - scheduled offset
     - each pin of a group against the flops' mean arrival, within 100 ps of nominal and within 25 ps of the group's target, at SS and at FF

The schedule is a table in the script: the 12 SRAM clock pins, with a target of -35 ps.
A group that the flow adds needs a row there, with its pin count, target and reason.
The check prints the schedule table (group, target, achieved mean and range at both corners, reason), every scheduled pin's offset at both corners, and the release loop registers and all other registers as groups held at nominal.
With ``--table`` it writes these rows as the plan's schedule table (``make check-clock SCHEDULE_TABLE=doc/schedule_table.rst SCHEDULE_RUN=...``).
It also fails when the database has no clock tree.

The bad input moves one SRAM clock pin from its leaf to the ``clk_core`` port.

Cell shares and outline
-----------------------

``scripts/check_cells`` reads the database and counts standard cells without fill, decap and taps, as sign-off counts cell area.

- Hold buffers are the instances that hold repair names ``hold<N>``, and their area must stay within 10% of the standard-cell area.
- SLVT cells (masters that end in ``_SL``) must stay within 32% of the standard cells by count.
- Utilization (cells, taps and macros over the core) must lie within 4 points of 52%, the tolerance of the floorplan check, which covers the tree and the repair buffers.
- The die must be 1.5 times taller than wide, within 1%.

The bad inputs add delay cells named as hold buffers (15% of the standard-cell area), and swap every second RVT cell for its SLVT twin, passing by the cells under dont_touch.

Idle power
----------

``scripts/check_power`` runs the testbench's ``+test=idle`` and ``+test=workload`` runs on the netlist of the stage, with the kit's cell models.
The bench is the one that ``CHECK_DESIGN`` names, with its defines: ``design.json`` by default, crb-eco1's and crb1k-metal1's own, and crb1k-b0's, whose bench instantiates ``crb1k``.
A first run of each must pass and gives its window from its FIGURE lines (``idle_start_ns`` to ``idle_end_ns``, and ``workload_start_ns`` to ``workload_end_ns``).
A second run writes the switching activity of every net over that window.
The timer takes activity by pin, so each pin is given its net's, and at least 95% of the pins must have some.

Power is analysed at SS (0.63 V, 100 C), the corner of the targets, on the routed database with its parasitics extracted as sign-off extracts them.
The standard cells' power (total less macros and pads) counts the clock tree, and at idle it must stay within 15% of the workload's.
Before routing the check runs on the placed database with parasitics estimated from the placement and with no clock tree, and says so in its output.
Its ratio is then an estimate.

The standard cells' power of each window is also split by cell group, each with its count and area: flops; the clock tree's buffers, its clock gates and every other cell that drives a clock net; hold buffers (``hold<N>``); the flop inverters that the census of ``scripts/flop_inverters.py`` names in the routed netlist, with the synthesized netlist as its reference; other logic; and taps, end caps, fill and decap.
The census takes an inverter on a flop's QN net by its connection, and one that now sits behind a repair buffer by its name in the synthesized netlist.
The reference is the level's own synthesized netlist (``CENSUS_SYNTH``), or the base level's where ``RESULTS`` names an ECO's flow variant, whose cells keep the base synthesis's names.
The split is a report with no limit, but the check fails when the power session prints no line for a group, when a flop inverter of the census is not in the database, or when the groups add up to more than 0.1% away from the standard cells' power.

The bad inputs hang 20 pF on the ``clk_core`` mux output, a load that switches in both windows, and rename the first inverter on a flop's QN net in the database, which the census then cannot find.
