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
This setting has not yet been run for the five levels.
