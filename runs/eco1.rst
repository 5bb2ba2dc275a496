ECO of release 1.1 on the routed database of release 1.0
=========================================================

Release 1.1 reads the poisoned bit of the completion header (*Interface of the completion reorder buffer*, sections Completion stream and Completion handling).
The RTL change is ``eco/eco1.patch``, applied by make to a copy of the sources in ``build/eco1/source``.
``flow/eco1.tcl`` makes the same change in gates on the routed database of release 1.0 and hands it to the flow's finish, GDS and views.
The figures below come from ``make signoff SIGNOFF_ARGS=--record`` at commit ``db89a92`` in a fresh clone with an empty build folder, which rebuilt release 1.0 and then the ECO.

.. image:: crb_eco1_route.png
   :width: 240
   :alt: routed layout of release 1.1

The change in gates
-------------------

The copy's RTL is synthesized with the settings of release 1.0 as the equivalence reference.
It has 64,480 cells against 63,914 for release 1.0, and 17 more registers: the poisoned bit of each lane in both header stages (4), and in the release engine the done bit of the head, the busy flag, the skip flag and the ten flops of the drain.
Synthesis restructures the logic around a change, so the reference is not a copy of release 1.0 plus the new cells, and the ECO is built from registers outward.

- ``scripts/eco_patch.py`` copies the fan-in cone of each new register from the reference down to register, port and macro outputs, which it finds in the routed netlist by name.
  A gate that matches one of the synthesized netlist of release 1.0 is taken from the routed netlist instead, where its inputs there are the expected nets.
  Layout repair keeps gate names but moves inversions across gates, and a first version that trusted the names alone failed the sign-off's ``equiv`` on 11 registers.
  It now copies 515 gates and takes 36 from the routed netlist, most of the copies being the done-bit lookup of the head (a 512-way multiplexer).
- Four registers of release 1.0 change their next state (``event_valid`` and ``count_error`` of the parser).
  Their cones in the reference held the whole tag and length check, about 300 gates, and copies of them missed setup by 480 ps.
  The script instead finds the term that already loads ``keep_lines`` for each lane (the beat finishes, the lane holds a new completion and it is accepted without an error status), and adds the lane's poisoned bit to the two event flops and to the two-bit error count in 12 gates.
- The release decision of release 1.0 is one gate fed by the written and error flops. Three gates put the skip flop in place of the error flop and gate both with the busy flop.
- One inverter restores ``scan_mode`` behind the port's buffer, which repair had made an inverter.

The new cells start at the mean of their neighbours and the detailed placer puts them in free sites with every cell of release 1.0 locked.
Each new flop takes the least loaded clock leaf among the ten nearest flops of its own tree, so the done-bit and drain flops spread over six leaves of the release area.
A first trial left them all on the leaf of ``error_current``, whose slew rose to 86 ps, and the busy flop's path to ``written_current`` came out at +1.2 ps.
Changed nets lose their wires and are routed again in an incremental session, the result is extracted, and two rounds of repair on the new cells (with 20 ps of setup in hand) and incremental routing follow.
Fill goes back last.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Cells
     - Count
   * - copied from the reference
     - 515
   * - new registers
     - 17
   * - event, count and release-decision gates, port inverter
     - 16
   * - hold buffers, repair
     - 6
   * - setup buffers, repair
     - 109
   * - added (sign-off ``frozen``)
     - 661
   * - removed, resized, moved
     - 0, 0, 0
   * - nets routed again (sign-off ``frozen``)
     - 2,189

The goals in ``signoff/crb_eco1.toml`` allow 700 added cells and none removed or moved.
The old cones of the four changed registers stay in place, unloaded at their last gate, since removing them would move nothing and only count against the frozen placement.

Before and after
----------------

Release 1.0 figures are those of its clean rebuild, which this run reproduced exactly.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0
     - 1.1
     - Source
   * - setup at SS
     - +39.5 ps
     - +38.9 ps
     - sign-off ``slack``
   * - hold at SS, FF func, FF shift
     - +36.5, +11.9, +5.8 ps
     - +36.5, +11.9, +6.5 ps
     - sign-off ``slack``
   * - clk_core insertion at SS, FF
     - 322.2, 188.7 ps
     - 323.7, 189.1 ps
     - ``check clock``
   * - skew at SS, FF
     - 31.1, 20.0 ps
     - 32.8, 20.5 ps
     - ``check clock``
   * - SRAM clock offsets at SS, FF
     - -45.6 to -37.7, -30.3 to -23.1 ps
     - -45.9 to -37.6, -30.5 to -23.3 ps
     - ``check clock``
   * - hold-buffer share
     - 2.72%
     - 2.70%
     - ``check cells``
   * - SLVT cells
     - 1.30%
     - 1.56%
     - ``check cells``
   * - utilization
     - 54.0%
     - 54.1%
     - ``check cells``
   * - idle over full load
     - 6.1% (2.271 of 36.971 mW)
     - 6.2% (2.304 of 37.105 mW)
     - ``check power``
   * - static IR drop, worst rail
     - 2.69%
     - 2.69%
     - sign-off ``ir``
   * - placed standard cells
     - 76,516
     - 77,177
     - sign-off ``placement``

Sign-off
--------

``signoff run signoff/crb_eco1.toml --record`` in that run::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  goals        7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS crb-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks on the ECO database passed (scan shift, four-state reset, clock and schedule, cells, power, floorplan and scan rules, views read back, with the shift-mode models).
The sign-off of release 1.0 in the same ``make signoff`` refused to start, because a run of an earlier, stopped attempt had left its folder marked busy, so ``make signoff`` ended with an error.
It was run again on the same build right after, with ``--record``, and gave the figures of release 1.0's clean rebuild to the last digit::

    SIGNOFF PASS crb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What is not covered
-------------------

- The 17 new registers are plain flops, outside the scan chains, so scan does not test them (17 of 15,163 registers).
  Stitching them in would reroute a chain segment of the routed block for little coverage.
- Control mutant 90 (the drain's count never counting a landed write) survives at the sign-off's seed; the bench catches it at seed 2 and with the break in ``tests/cases/bench/poison_breaks.patch`` (``runs/poison_bench_breaks.txt``).
- The bench assertion that the error bit is set before the release reads a poisoned part's last line runs in ``tb/run`` on the RTL only, since sign-off's bench also runs on netlists.

Release run
-----------

``signoff run signoff/crb_eco1.toml --release`` on the same build, at commit ``630cee4`` (the build inputs of ``db89a92``, with ``runs/signoff.csv`` recorded), passed with nothing open, in 26 minutes::

    PASS  frozen       5 of 5 items passed
    PASS  goals        7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS crb-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
