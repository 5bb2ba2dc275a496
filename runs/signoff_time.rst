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
