Time and memory of make signoff with five levels
================================================

Release 1.3's ``make signoff`` ran four levels one after the other and took 4 h 33 min, about 55 minutes a sign-off run.
With crb1k-b0 added, ``make signoff`` builds the two independent chains side by side (crb and then crb-eco1, and crb1k and then crb1k-metal1 and crb1k-b0), and a lock file per slot bounds how many sign-off runs go at once.

First attempt: two runs at once
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` at ``7af481d`` in a fresh clone, with an empty build folder, two slots of 7 cores each and the layouts at 4 threads.
Its ``signoff-time`` lines::

    signoff-time: 18:42:12 start crb build
    signoff-time: 18:42:12 start crb1k build
    signoff-time: 18:58:52 end crb build, exit 0
    signoff-time: 18:58:52 start crb sign-off
    signoff-time: 19:00:52 end crb1k build, exit 0
    signoff-time: 19:00:52 start crb1k sign-off

The two builds side by side took 16.7 and 18.7 minutes.
A sampler of ``free -m`` every 15 s read 47,006 MB in use at 19:08:57, of 48,330 MB, when both runs were in their ``rtl`` check, whose synthesis of the RTL holds about 13 GB in one process.
At 19:09 the kernel's out-of-memory killer ended the synthesis of crb's ``rtl`` check (``Out of memory: Killed process 17448 (yosys.bin)``, 12.3 GB resident), so crb's sign-off could no longer pass.
We stopped the run at 19:16.

Second setting: one run at a time
---------------------------------

The Makefile now runs one sign-off at a time on all cores (``SIGNOFF_SLOTS = 1``), while the layouts of the other chain go on beside it.
Five runs of about 55 minutes each then take about 4 h 35 min with the builds beside them, over the 4 hours asked for; the time goes to the five sign-off runs, whose longest checks (``sdc``, ``constrained``, ``clocks`` and ``exceptions``) ended 56 minutes into crb1k's run of release 1.3, by its report.
This setting was run at ``de1ffe9`` (below).

Third attempt: one run at a time, all five levels
-------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at ``de1ffe9``, in a fresh clone whose build folder was an empty folder under ``/var/cache``, with the committed setting of one sign-off run at a time on 15 cores and the layouts at 4 threads.
A sampler of ``free -m`` ran every 15 s beside it.
Beside it we ran only the power check's split by cell group, four times at 2 or 3 threads (22:10 to 22:22, 22:31 to 22:35 and 01:05 to 01:09), which needs about 3 GB.

Its ``signoff-time`` lines print a sign-off's start when it asks for the slot, so the table gives the time each run held the slot, from the end of the run before it.
crb1k-metal1 asked first, at 00:49, but crb1k-b0 took the slot when crb-eco1 freed it, since the waiting runs try the lock every 20 s and the first to try takes it.

.. list-table::
   :header-rows: 1

   * - Level
     - Build (and read-back)
     - Sign-off run
     - Project checks
     - Verdict
   * - ``crb``
     - 22:07:45 to 22:27:08, 19.4 min
     - 22:27:08 to 23:28:07, 61.0 min
     - 23:28:07 to 23:31:50
     - SIGNOFF PASS, 28 passed
   * - ``crb1k``
     - 22:07:45 to 22:29:18, 21.6 min
     - 23:28:07 to 00:32:07, 64.0 min
     - 00:32:07 to 00:38:23
     - SIGNOFF PASS, 28 passed
   * - ``crb-eco1``
     - 23:31:50 to 23:39:11, 7.4 min
     - 00:32:07 to 01:30:59, 58.9 min
     - 01:30:59 to 01:36:47
     - SIGNOFF PASS, 29 passed
   * - ``crb1k-b0``
     - 00:38:23 to 01:11:05, 32.7 min
     - 01:30:59 to 02:32:23, 61.4 min
     - 02:32:23 to 02:34:26, stopped at ``check-power`` (exit 2)
     - SIGNOFF OPEN, 27 passed; open ``frozen`` and ``goals``
   * - ``crb1k-metal1``
     - 00:38:23 to 00:49:31, 11.1 min
     - 02:32:23 to 03:22:34, 50.2 min
     - 03:22:34 to 03:23:39
     - SIGNOFF OPEN, 28 passed; open ``goals`` on its ``tool:`` row (``cells_removed``, 1 against at most 0)

The project checks of crb1k-b0 did not all run.
The power check failed as listed (37.670 mW against at most 37.166), and ``make`` then stopped, so the layout check and the census of flop inverters were never started.
We ran those two by hand on the same build at 02:44 (``make -k BLOCK=crb1k-b0 check-layout check-flop-inverters`` in the clone): the layout check passed (``check_floorplan: all passed``) and the census failed as listed (11,273 against at most 3,609).
The checks of every level now run with ``make -k`` in ``make signoff`` (``a864c5c``), which has not yet run in a whole ``make signoff``.

The whole run took 5 h 16 min, from 22:07:42 to 03:23:39.
``make`` exited with 2, because crb1k-b0's listed project checks fail.
Five sign-off runs of 50 to 64 minutes in one slot make 4 h 55 min of it, and the two builds before the first run take another 19 minutes.
The longest checks of each run are ``sdc`` and ``constrained``, which run from its start nearly to its end: 3,590 s on crb, 3,760 s on crb1k, 3,457 s on crb-eco1, 3,600 s on crb1k-b0 and 2,932 s on crb1k-metal1, by the ``sdc`` lines of the run's log.

The sampler read its highest use, 46,320 MB of 48,330 MB, at 02:42:15, ten minutes into crb1k-metal1's run, with nothing else running.
It read 45,679 MB at 00:41:37, nine minutes into crb-eco1's run, while the builds of crb1k-metal1 and crb1k-b0 went on beside it.
Each run reached 40 to 47 GB about nine or ten minutes in (44,135 MB at 23:37:48 in crb1k's run, 44,523 MB at 01:42:26 in crb1k-b0's), when its synthesis of the RTL (about 12 GB in one process), its six timing sessions (about 2.3 GB each) and the command itself (about 7.5 GB) were up together.
The kernel killed no process, but a run beside a layout has less than 3 GB to spare, so this machine has no room for a second slot.

Fourth run: all five levels with every project check
----------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at ``8152ce5``, the first with the project checks under ``make -k`` and with the power check's split by cell group, in a fresh clone whose build folder was an empty folder under ``/var/cache``, with one sign-off run at a time on 15 cores, the layouts at 4 threads and a sampler of ``free -m`` every 15 s.
Beside it we ran only the clock tree probes of *crb1k-b0: register polarity and change 2 in the RTL* (section The clock tree's leaf slew aim), from 04:29 to 04:57, at most four at a time of 2 threads and under 1 GB each, while the first two levels were built and their sign-off began.

.. list-table::
   :header-rows: 1

   * - Level
     - Build (and read-back)
     - Sign-off run (slot held)
     - Project checks
     - Verdict
   * - ``crb``
     - 04:18:26 to 04:38:14, 19.8 min
     - 04:38:14 to 05:35:03, 56.8 min
     - 05:35:03 to 05:38:53, all pass
     - SIGNOFF PASS, 28 passed
   * - ``crb1k``
     - 04:18:26 to 04:40:41, 22.3 min
     - 05:35:03 to 06:40:21, 65.3 min
     - 06:40:21 to 06:45:51, all pass
     - SIGNOFF PASS, 28 passed
   * - ``crb-eco1``
     - 05:38:53 to 05:47:57, 9.1 min
     - 06:40:21 to 07:32:26, 52.1 min
     - 07:32:26 to 07:37:10, all pass
     - SIGNOFF PASS, 29 passed
   * - ``crb1k-metal1``
     - 06:45:51 to 06:55:13, 9.4 min
     - 07:32:26 to 08:24:40, 52.2 min
     - 08:24:40 to 08:26:59, all pass
     - SIGNOFF OPEN, 28 passed; open ``goals`` on its ``tool:`` row (``cells_removed``, 1 against at most 0)
   * - ``crb1k-b0``
     - 06:45:51 to 07:15:37, 29.8 min
     - 08:24:40 to 09:24:45, 60.1 min
     - 09:24:45 to 09:26:42, all seven run; power and census fail as listed (exit 2)
     - SIGNOFF OPEN, 27 passed; open ``frozen`` and ``goals``

The verdicts, as the run printed them::

    SIGNOFF PASS crb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS crb1k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS crb-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN crb1k-metal1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN crb1k-b0 (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

crb1k-metal1 asked for the slot at 06:55:13 and crb1k-b0 at 07:15:37, and this time the first to ask took it.
With ``make -k`` every project check of crb1k-b0 ran in the one invocation: scan, reset, clock, cells and layout passed, and only the power check (37.670 mW against at most 37.166) and the census (11,273 against at most 3,609) failed, as ``signoff/pending`` lists them.
Both ``tool:`` rows were tried again in their runs and still fail, the frozen check of crb1k-b0 on ``Module `crb1k' not found!`` and crb1k-metal1's count of removed cells at 1.

The whole run took 5 h 8 min, from 04:18:23 to 09:26:42, and ``make`` exited with 2 because of crb1k-b0's two listed checks.
The five sign-off runs held the slot for 4 h 47 min of it, 9 minutes less than at ``de1ffe9``: crb ran 4.2 minutes and crb-eco1 6.8 minutes faster, crb1k-metal1 2.0 minutes slower.
``runs/signoff.csv`` came out byte for byte unchanged for all five levels, and every project check gave the figure that the README's targets table holds.
The sampler read its highest use, 45,635 MB of 48,330 MB, at 08:31:39, seven minutes into crb1k-b0's run with nothing else running, and 45,515 MB at 06:48:48, eight minutes into crb-eco1's run beside the builds of crb1k-metal1 and crb1k-b0.

The power check's split by cell group ran on all five levels and added up on each (*Standard-cell power by cell group*).
On the two ECO levels it showed that the census read the names of repair-buffered flop inverters against the ECO's own synthesis, while the routed cells keep the names of the base level's synthesis.
The census now takes the base level's synthesized netlist there (``4f21127``), and the ECO levels' checks were run again on this build with that change, so for crb-eco1 and crb1k-metal1 the whole run is one change of the checks behind (same record).

After the run, ``make checks-cases`` ran on crb's routed database as a whole.
Its clean power run passed (``check power: pass idle 2.271 mW over workload 36.971 mW``), and every bad input failed, the renamed flop inverter with ``the database does not hold the census's 14535 flop inverters (group census 14534 of 14535)``.
One failed for the wrong reason: the SLVT swap stopped its session on a buffer of the SRAM clock branches that is under dont_touch (``Attempt to change master of dont_touch instance``), and the cases accepted that as a failure.
The case now passes by cells under dont_touch, and a case whose session stops before its check now fails (``8d29a76``).
With the old case, ``make checks-cases`` then stopped with ``the session stopped before the check, so the case tests nothing``; with the new one it passed, and the SLVT case failed on its own limit (``check cells: FAIL SLVT 46.54% of cells, limit 32%``).

The commits after ``8152ce5`` change no stage input of any level: ``git diff`` against it touches the Makefile, ``scripts/checks.mk``, the project checks' bad inputs and document, the clock tree probe ``flow/cts_aim.tcl``, ``tools/reports.mk``, ``tools/README.rst``, the reason text of crb1k-b0's power row in ``signoff/pending``, and the records.
Running the probe's make target once rebuilt crb1k's floorplan and placement in the run's build, because an earlier form of the probe had changed ``tools/tools.mk``, a floorplan input; its placed database came out byte for byte the same (sha256 ``20bc8c0a...``).
