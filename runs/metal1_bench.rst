Bench of the bus error responses
================================

crb1k-metal1 answers a transfer at an unmapped address with the two-cycle ERROR response of AHB-Lite, as *Interface of the completion reorder buffer*, section *Bus errors in crb1k-metal1*, describes.
The bench of the level is the bench of crb1k with the changes of ``eco/metal1.patch``.
We run its bus error test behind the registers test, as ``test=registers,bus_errors``, so the level keeps twelve runs.

The fabric around the slave
---------------------------

The AHB master of the bench sits behind a decoder and an HREADY multiplexer with a second slave, which is selected with ``ahb_hsel`` at 0 and can insert wait states or answer ERROR.
``ahb_hready`` is the ``HREADYOUT`` of the slave that owns the data phase, taken at the falling edge of ``clk_fab``, so the first ERROR cycle of the block holds the next address phase as a real fabric would.
The master can replace the held transfer by IDLE in the second ERROR cycle, per transfer.

The response is checked in every run, from the first fabric reset on:

- At every ``clk_fab`` edge, ``ahb_hreadyout`` and ``ahb_hresp`` must match the expected cycle (OKAY, first or second ERROR cycle), and ``ahb_hrdata`` must be 0 in an ERROR response and in fabric reset.
- 1 ps after ``rst_fab_n`` asserts, the outputs must already be OKAY with zero read data.
- Each transfer must end with the response it was due, and with the bus checks on, in the expected number of cycles and with the expected read data for ``ID``, ``CONFIG`` and ``WINDOW_BASE``.

The expected response follows the reset synchronizer, so transfers at the first two edges after ``rst_fab_n`` rises meet logic in reset and get OKAY, and an unmapped one at the third gets ERROR.

What test=bus_errors drives
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Traffic
   * - ID
     - ``ID`` must read 0x4352_4202.
   * - each size
     - A write of the inverted base and a read at 14 unmapped addresses, among them one with each bit of ``ahb_haddr[11:5]`` alone, at sizes 0 to 2 everywhere and 3 to 7 at every fourth address, with 0 to 2 idle cycles between. The step must count 124 ERROR responses, and ``WINDOW_BASE`` and ``STATUS`` must be unchanged.
   * - back to back
     - Four rounds of 12 unmapped transfers, a mapped read, 12 transfers mixing unmapped addresses and ``ID``, and a second mapped read. The first mapped read of each round follows an unmapped transfer, so its address phase overlaps the first ERROR cycle.
   * - held write
     - A ``WINDOW_BASE`` write held through the first ERROR cycle must be taken at the end of the second, and the settings transfer must follow it.
   * - cancelled
     - Six cases where the master drops the transfer behind an ERROR (a ``WINDOW_BASE`` write, an unmapped read, an unmapped byte write, an ``ID`` read), behind an ERROR of the block and of the other slave. The dropped transfer must have no effect.
   * - not taken
     - IDLE and BUSY at unmapped addresses must get OKAY, around a NONSEQ and a SEQ there that get ERROR. NONSEQ with ``ahb_hsel`` at 0, and transfers held by the other slave's wait states and ERROR, follow.
   * - ignored writes
     - Writes of every size but a word to ``WINDOW_BASE`` and writes of ones to the seven read-only registers, alone and right behind an unmapped transfer. They must get OKAY with no wait state and leave ``WINDOW_BASE`` and ``STATUS`` as they were.
   * - random
     - 400 random transfers back to back: mapped and unmapped, every size, every ``ahb_htrans``, the other slave with wait states and ERROR, and cancels.
   * - core reset
     - ``rst_core_n`` asserted at a random point of the first or of the second ERROR cycle, with transfers queued through the reset. The response must run on unchanged.
   * - fabric reset
     - ``rst_fab_n`` asserted in the first or the second ERROR cycle, at six points from 0.05 to 2.45 ns into the 2.5 ns cycle, and held for exactly four cycles. The cut transfer and the read behind it must end OKAY with zero data, and transfers at the first three edges after the release must be taken at those edges.

The registers run ahead of it now expects ERROR at every unmapped word from 0x020 up, two edges apart when back to back.

Breaks
------

Each check was seen to fail on a planted fault of the RTL, kept as ``tests/cases/bench/metal1_breaks.patch`` and switched on by a plusarg in a scratch copy of the level's sources.
The record *Planted breaks of the bus error responses* lists the 22 breaks and every run of them at seed 1: the twelve runs of the level and ``test=bus_errors`` alone.
``test=bus_errors`` failed on all 22 breaks, and with no break every run passed.
The other eleven runs fail only on ``break_old_id``, through their reads of ``ID``.

The bench stops a run at its 20th failure, so we ran ``test=bus_errors`` once more per break with ``+fail_limit=100000`` to see every step that fails.
The table gives, for each check, the breaks that failed in the step of that check, and the first failure there.

.. list-table::
   :header-rows: 1
   :widths: 27 33 40

   * - Check
     - Breaks
     - First failure in that step
   * - unmapped reads and writes of each size
     - ``word_only``, ``write_only``, ``address_bit``, ``unmapped_read``, ``unmapped_write``, ``one_cycle``, ``no_wait``
     - ``transfer 7 (write 020, size 0, htrans 10, hsel 1) ended with OKAY`` (``word_only``)
   * - back to back
     - ``back_to_back``
     - ``transfer 134 (write 5a3, size 2, htrans 10, hsel 1) ended with OKAY``
   * - mapped read held through the first ERROR cycle
     - ``held_read``, ``hready``
     - ``the read 145 at 008 gave 00000000, expected 00000005`` (``held_read``)
   * - cancelled with IDLE
     - ``cancel``
     - ``the read 245 at 008 gave 00000008, expected 00000006``
   * - IDLE and BUSY get OKAY
     - ``idle``
     - ``transfer 268 (read 087, size 2, htrans 00, hsel 1) ended with ERROR``
   * - wrong-size and read-only writes get OKAY
     - ``wrong_size``, ``read_only``
     - ``transfer 311 (write 009, size 0, htrans 10, hsel 1) ended with ERROR`` (``wrong_size``)
   * - wrong-size and read-only writes are ignored
     - ``size_ignored``, ``base_decode``
     - ``the read 331 at 008 gave 00000009, expected 00000006`` (``size_ignored``)
   * - fabric reset in each ERROR cycle
     - ``reset_outputs``, ``resume``, ``reset_edges``
     - ``as rst_fab_n asserts: ahb_hreadyout 0 ahb_hresp 1, expected 1 0 (OKAY)`` (``reset_outputs``)
   * - first transfer served after a fabric reset
     - ``reset_late``
     - ``transfer 804 (read 1db, size 2, htrans 10, hsel 1) ended with OKAY``
   * - core reset during a response
     - ``core_reset``
     - ``transfer 778 (read 864, size 2, htrans 10, hsel 1) ended with OKAY``
   * - ID
     - ``old_id``
     - ``ID reads 43524201, expected 43524202``

``reset_outputs`` failed in both cycles, with ``ahb_hresp`` still 1 as the reset asserted in the second.
``resume`` failed after a reset in either cycle.
``hready`` restarts the response at every edge while the address phase is held, so the run with the raised limit ended at the watchdog.
We added four breaks to the set that came with the bench (``back_to_back``, ``reset_late``, ``size_ignored`` and ``base_decode``), so that back-to-back responses, the first transfer served after a fabric reset and the ignored writes each have a fault aimed at them.
No break got through, so no test had to be strengthened.
The only bench change is ``+fail_limit=N``, which raises the stop at 20 failures for runs like these.

Sign-off figures
----------------

``signoff run signoff/crb1k_metal1.toml -j 4 --only lock,design,bench,coverage,mutants``, after ``make metal1-source``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``build/signoff/h-metal1``, commit ``3da346f``
     - ``build/signoff/h-metal1-2``, commit ``4777020``
   * - verdict
     - SIGNOFF PARTIAL, all five groups passed
     - SIGNOFF PARTIAL, all five groups passed
   * - bench
     - 12 of 12 runs passed
     - 12 of 12 runs passed
   * - lines
     - 99.77% (856 of 858)
     - 99.77% (856 of 858)
   * - branches
     - 99.71% (349 of 350)
     - 99.71% (349 of 350)
   * - mutants, all
     - 30 of 30 (2 proved equivalent, 1 set aside)
     - 30 of 30 (2 proved equivalent, 1 set aside)
   * - mutants, control
     - 20 of 20 (1 proved equivalent)
     - 20 of 20 (1 proved equivalent)
   * - survivors
     - none
     - none

The bars are 90% of lines and branches, and 85% of all mutants and 70% of control mutants.
The two benches differ only by the ``+fail_limit`` plusarg, which no sign-off run passes, and the runs gave the same figures and the same mutant verdicts.
Each took about 14 minutes on four cores.
The lines and the branch not reached are in the realigner (the ``else`` at line 169 of ``crb_dw_align`` and the two lines under it), the same as on crb1k in *Short reads at a 1 us round trip, release 1.1 and crb1k*, section *Coverage and mutants*.
Every line and branch of the register block, the ERROR response among them, is covered.

With no survivor there was nothing to answer with a new test.
The draw put two mutants in the response logic: mutant 28 (``error_first_q`` inverted in the logic of ``error_second_q``) and mutant 92 (``ahb_hsel && ahb_htrans[1]`` stuck at 0 in ``access``).
Both were caught.
Mutants 20, 30 and 102 were proved equivalent and mutant 2 was set aside by rule, all outside the response logic.

What was not run
----------------

- Gate-level simulation, synthesis, the ECO and layout of crb1k-metal1, and every sign-off group but these five. The verdict is therefore PARTIAL.
- Seeds other than 1, for the breaks and for the bench. Sign-off runs each plusarg entry at the bench's default seed.
- Another mutant draw (``--seed``).
- Breaks in the bench itself. Every break is in the RTL.
- The break runs used the simulator, and sign-off builds the bench with Verilator.
  The break runs with no break also passed, so both agree on the clean sources.
