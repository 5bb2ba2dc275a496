Shift-mode timing models
========================

The top level times the scan ports in shift, so the block now has a Liberty model of the shift mode at SS and FF beside the functional ones.
Each is written in a session of its own from ``crb_shift.sdc`` without its ``set_driving_cell`` line, as the functional models are from ``crb_func.sdc``.
The read-back compares them with flat timing of the routed netlist in shift, in the same way and to the same tolerances as the functional models.
Neither runs unless asked for, so ``make views`` and ``make views-readback`` give what they gave for release 1.0.

How it is called
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Writes
   * - ``make views-shift``
     - ``$(RESULTS)/6_final.odb``, ``constraints/crb_shift.sdc``
     - ``crb_shift_slow.lib``, ``crb_shift_fast.lib``, ``crb_shift_model.sdc``, ``shift_slow.log``, ``shift_fast.log`` and ``shift.stamp`` in ``$(VIEWS)``
   * - ``make views-readback-shift``
     - the views of ``make views`` and the two shift models in ``$(VIEWS)``
     - ``build/checks/views_shift.txt`` and ``build/checks/views_shift/tables.rst``
   * - ``make views-readback-shift-cases``
     - the same, and ``tests/cases/scripts/shift_views_*.sh``
     - ``build/checks/cases/shift/``

``views-shift`` is a stage like the others, and its stamp hashes the routed database itself, so a build with its results in another folder runs it with ``RESULTS=`` and ``VIEWS=`` and gets its own stamp.
The read-back target runs ``scripts/read_views --shift-models``, which does everything the plain read-back does and then the shift comparison.
With the option and without either shift model, it fails on the missing file.

What was run
------------

The release 1.0 build (``3dac30e``) was copied into the build folder of this branch, and every stage stamp up to ``finish`` was found up to date, so no stage of the flow ran again.
We then ran, with four threads for every read-back::

    make views-shift THREADS=4
    make views
    make views-readback
    make views-readback-cases
    make views-readback-shift
    make views-readback-shift-cases

``make views`` ran its four sessions again, because ``flow/views.tcl`` changed, and ran them with the Makefile's eight threads as release 1.0 did.
``make views-shift`` took 20 seconds and the shift read-back 45 seconds.

Release 1.0 output
------------------

Every file that ``make views`` writes came out byte for byte as in the release build: ``crb.gds``, ``crb.lef``, ``crb.v``, both models, both SPEF files, ``crb_model.sdc`` and both mode SDCs.
Only the stamp and the session logs differ, the stamp by the new hash of ``flow/views.tcl`` and the logs by the folder they name.

``make views-readback`` printed the same output as the read-back code of ``8d7bbb7`` did on the same views, line for line, and every session log, table and port SDC in ``build/checks/views`` was identical.
The verdict stays ``check views: pass layout and timing read back without a disagreement``.
The four bad inputs of ``make views-readback-cases`` fail with the same first fault and count as under the read-back code of ``8d7bbb7`` (5,562 disagreements for the SS model given as the FF one).

Shift models against flat timing
--------------------------------

The read-back with ``--shift-models`` passed: ``check views: pass layout, timing and shift models read back without a disagreement``.
Both shift models hold all 1,444 signal pins.
Each corner has 2,888 port checks, and 92 of them have no path in either flat timing or the model: the clocks, ``scan_mode`` and ``scan_en`` under case analysis, the 30 unread inputs, ten AHB outputs that no timed path reaches, and reset hold, which is a false path.
Two more are excepted below, and the other 2,794 were compared with drivers and without.

.. list-table:: Largest model-minus-flat slack difference over the compared ports (ps)
   :header-rows: 1

   * - Ports
     - SS, driven
     - SS, no driver
     - FF, driven
     - FF, no driver
   * - scan inputs
     - +8.3 (``scan_in[9]`` hold)
     - 0.0
     - -6.1 (``scan_in[9]`` setup)
     - 0.0
   * - scan outputs
     - -2.3
     - -0.7
     - -2.1
     - -0.3
   * - functional inputs
     - -1.6
     - -0.5
     - -1.8
     - -0.2
   * - functional outputs
     - -2.8 (``rel_tdata[30]``)
     - -1.1
     - -2.3
     - -0.5
   * - tolerance
     - 10
     - 2
     - 10
     - 2

The scan input figures are those of the functional model, since ``scan_in[9]`` has a long net whose RC the model's lumped pin capacitance cannot carry.
Outputs differ a little more than in the functional mode (2.8 against 0.9 ps with drivers at SS), because every clock-to-output arc now starts at ``clk_scan``, whose pin carries 11.07 fF against 0.63 fF on ``clk_core``.

.. list-table:: Slack in shift at SS, port constraints with drivers (ps)
   :header-rows: 1

   * - Port
     - Check
     - Flat
     - Model
   * - ``scan_in[0]``
     - setup / hold
     - +3517.8 / +106.5
     - +3517.2 / +107.0
   * - ``scan_in[15]``
     - setup / hold
     - +3528.6 / +138.6
     - +3530.0 / +137.0
   * - ``scan_out[0]``
     - setup / hold
     - +3578.4 / +103.4
     - +3576.3 / +104.5
   * - ``scan_out[15]``
     - setup / hold
     - +3532.5 / +146.9
     - +3530.3 / +148.0

``scan_in[15]`` is compared in shift, where its chain's flops are on ``clk_scan`` like all the others.
The resets are not, for the same reason as in the functional mode: their paths end under a maximum delay without clock latency, while the model counts from the clock port.

.. list-table:: Ports the shift model cannot time as flat, setup (ps)
   :header-rows: 1

   * - Port
     - SS flat
     - SS model
     - FF flat
     - FF model
   * - ``rst_core_n``
     - +627.4
     - +1026.7
     - +790.6
     - +1030.1
   * - ``rst_fab_n``
     - +893.6
     - +1265.2
     - +918.3
     - +1150.2

Clock latency of ``clk_scan``
-----------------------------

The first read-back of the shift models failed on the clock latency alone::

    FAIL shift SS clk_scan: derated model latency 522.6 ps against the latest flat arrival 518.9 ps
    FAIL shift FF clk_scan: derated model latency 300.6 ps against the latest flat arrival 297.9 ps

The layout tool's latency report gives the top's port driver delay already derated and the model's clock tree delay without derate.
The read-back multiplies the whole figure by the SDC's derate, so the driver is derated twice.
On ``clk_core`` the driver adds about 4 ps and the error is about 0.2 ps, but the ``BUFx2_ASAP7_75t_R`` driving the 11 fF of ``clk_scan`` adds about 45 ps at SS, which puts about 2.4 ps on the latest arrival and -2.2 ps on the earliest.
The rest, 1.3 and 1.9 ps, is the driver's delay into the lumped pin capacitance against the RC of the net, as on the scan inputs.
Without a driver the model and flat timing agree to within 0.1 ps at both ends and both corners, so the shift comparison now takes the latency from the sessions without a driver.
The functional comparison keeps the driven sessions, to leave the 1.0 figures as they were.

.. list-table:: ``clk_scan`` latency, derated model against flat (ps)
   :header-rows: 1

   * - Corner
     - Sessions
     - Earliest, flat / model
     - Latest, flat / model
   * - SS
     - with drivers
     - 397.0 / 396.7
     - 518.9 / 522.6
   * - SS
     - without drivers
     - 345.3 / 345.3
     - 461.3 / 461.3
   * - FF
     - with drivers
     - 225.3 / 226.2
     - 297.9 / 300.6
   * - FF
     - without drivers
     - 206.3 / 206.3
     - 276.7 / 276.7

Bad inputs
----------

Each case damages a linked copy of the views, and each made the shift read-back fail while the clean views passed.

.. list-table::
   :header-rows: 1

   * - Case
     - First fault
   * - ``shift_views_arc.sh``: the late clock-to-output arc of ``scan_out[0]`` 30 ps slower in the SS shift model
     - ``shift SS driven scan_out[0] max: model +3544.8 ps against flat +3578.4 ps``, and the same port without drivers
   * - ``shift_views_func_model.sh``: the functional SS model given as the shift one
     - ``model_shift_bare_SS: no rising latency for clk_scan``
   * - ``shift_views_missing.sh``: no FF shift model
     - ``no crb_shift_fast.lib``

Not checked
-----------

- The shift models were compared on the release 1.0 build only, not on an ECO build.
- ``make views`` still reads its database through the flow's own results folder and not through ``RESULTS``, so a build elsewhere must set ``BUILD`` for it, or the rule must pass ``RESULTS_DIR`` as ``views-shift`` does.
- The functional latency comparison still derates the port driver twice. At 0.2 ps it was left as it was.
- The ``func_model`` case stops at the missing ``clk_scan`` latency, so its port slacks were not compared.
- The shift models' power and pin limits were not compared, as for the functional ones.
