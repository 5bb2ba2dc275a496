Short reads at a 1 us round trip, release 1.1 and crb1k
=========================================================

Aligned 64-byte reads are descriptor fetches, and behind a switch or retimers the host answers them about 1 us later.
Each read then holds a tag, a ring line and a part of the completion port for a whole round trip, so the number of reads in flight sets the rate.
The bench of release 1.1 (the bench part of ``eco/eco1.patch``) now measures this on release 1.1's copy and on crb1k, which is the same copy at 1,024 tags.
This note derives the bounds, gives the figures of both sizes and records the other bench changes that came with them, among them the case that catches control mutant 90.

Bounds
------

A 64-byte completion is a four-doubleword header and 16 doublewords of payload.
A header starts only at doubleword 0 or 8, so completion A fills beat n and doublewords 0 to 3 of beat n+1, B starts at doubleword 8 of beat n+1 and ends at doubleword 11 of beat n+2, and C waits for beat n+3.
The port therefore takes two such completions every three beats, whatever the number of tags.

A read holds its tag from its header to the release of its packet, about 1,076 cycles (a 1,062-cycle round trip, 3 cycles in the allocator and 11 from the last beat to the release).
We measured 1,075 cycles for the first read of each run.
The tags allow ``TAG_WINDOW`` reads in that time, and the ring allows 1,016 one-line reads, since a request is taken only with nine lines free.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Bound
     - Derivation
     - crb1k
     - release 1.1 (512)
   * - completion port
     - 2 x 64 B in 3 x 0.941 ns
     - 45.3 GB/s
     - 45.3 GB/s
   * - ring, one line a read
     - 1,016 x 64 B in 1,076 x 0.941 ns
     - 64.2 GB/s
     - 64.2 GB/s
   * - tags
     - ``TAG_WINDOW`` x 64 B in 1,076 x 0.941 ns
     - 64.7 GB/s
     - 32.3 GB/s
   * - release, one line a cycle
     - 64 B in 0.941 ns
     - 68.0 GB/s
     - 68.0 GB/s

crb1k is held by the completion port and release 1.1 by its tags.
The goal of crb1k is 95% of the port's bound, 43,000 MB/s on ``short_read_mbps``.

A read at a nonzero offset takes two ring lines, so the ring holds about 508 of them and gives 32.1 GB/s at both sizes.
At 512 tags the tag bound is nearly the same.
Only aligned short reads gain from the larger window.

How the bench measures
----------------------

The runs are ``test=short_read`` and ``test=short_unaligned``, made after ``test=latency`` in one run, so the bench keeps its twelve runs.

- Requests are 64-byte reads at random 64-byte aligned addresses, or at a random offset from 1 to 63, offered in every cycle.
- The host answers each header 1,063 cycles later (1,000 ns at 0.941 ns) with one completion, in the order the answers fall due.
  A random pick from a backlog would hold the head behind a late answer, and the release in request order would then measure the bench.
  A first version that picked at random among the answers due gave 30,882 MB/s at 512 tags, and at 1,024 it released 5% fewer packets in the window than it took completions.
- A completion starts at doubleword 8 whenever the first half of the beat has room, and no beat starts with an empty half.
  With the stream offered in every cycle of the window, fewer than two completions every three beats fails the run as a bench fault.
- The window starts two round trips after the first request and lasts three lifetimes of the first read's tag.
  Where the tags or the ring bind, the reads come back in one burst per lifetime, and a window of another length would take in part of a burst too many or too few.
  A first version with a window of three round trips gave 32,737 MB/s at 512 tags, 1.2% above the tag bound, for that reason.
- The figure is the payload released on ``rel_``, the ones of ``rel_tkeep`` summed over the window, in MB/s.

Figures
-------

From ``signoff run signoff/crb_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/b-eco1`` and ``signoff run signoff/crb1k.toml --only lock,design,bench,coverage,mutants --out build/signoff/b-1k`` at commit ``f8be9f2``, after ``make eco1-source`` and ``make crb1k-source``.
Both ended SIGNOFF PARTIAL with all five groups passing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release 1.1 (512)
     - crb1k (1,024)
     - bound
   * - ``short_read_mbps``
     - 32,372
     - 45,342
     - 32.3 and 45.3 GB/s
   * - packets in the window
     - 1,535 in 3,225 cycles
     - 2,150 in 3,225 cycles
     -
   * - cycles from header to last beat, mean
     - 1,075.0
     - 1,520.6
     -
   * - ``short_unaligned_mbps``
     - 32,215
     - 32,173
     - 32.1 GB/s
   * - packets in the window
     - 1,529 in 3,228 cycles
     - 1,527 in 3,228 cycles
     -

The bench log of each run has these lines::

    crb_tb: short_read: 137600 bytes in 2150 packets released in 3225 cycles, 1520.6 cycles from header to last beat (1075 for the first)
    crb_tb: short_read: 2150 completions in 3225 beats taken, the stream offered in 3225 of 3225 cycles
    FIGURE short_read_mbps 45342

We read the figures against the bounds as follows.

- crb1k takes two completions every three beats in every cycle of the window and reaches the port's bound to the last digit, which meets its goal.
  Answers wait in the host for the port, so a read is held 1,521 cycles on average, and about 1,014 reads are in flight, near the ring's 1,016.
- Release 1.1 holds 1,535 x 1,075 / 3,225, about 512 reads, in flight, which is the tag bound.
- Unaligned reads hold about 1,020 lines on average at both sizes, a little more than the 1,016 of the bound.
  The free-space test leaves out the requests in the allocator's skid, and those take the last lines as they come free.

Other bench changes
-------------------

- The bench takes the window from the bench define ``CRB_TAG_WINDOW`` in design.json (512 for release 1.1, 1,024 for crb1k through ``crb1k/crb1k.patch``) and fails when ``CONFIG.TAG_WINDOW`` differs, or when the define is missing.
  ``tb/run`` passes the bench defines to the simulator, and at ``f8be9f2`` it passed all twelve runs in both copies, with the checker that binds into the release engine.
  The bench of release 1.0 is unchanged.
- ``test=errors`` now leaves 16384 / ``TAG_WINDOW`` windows, 32 at 512 and 16 at 1,024.
  After one timeout fewer, ``TIMEOUT_COUNT`` and ``WINDOWS_EXHAUSTED`` must read that count and 0 and a request must go out in the last window.
  After the last timeout, ``WINDOWS_EXHAUSTED`` must read 1 and ``req_ready`` must stay 0 in every cycle through a base write and a fabric reset.
  After the core reset, both registers must read 0 and the next request must take window 0.
- At 1,024 tags the ring fills before every index is held, because every part holds a line and a request is taken only with nine lines free.
  The two cases that need a part waiting for an index (the timeout over parts waiting for their tags, and the request behind a poisoned read's index of review finding E-1) now check instead that the request port stopped on the lines.
  At 512 they run as before.
- A timeout is now also reported while ``hdr_ready`` holds five requests back, two of them tagged in the header output.
  Only those two may leave in the old window.
  At 1,024 tags this case stands in for the one above against mutants of the allocator's header release.
- ``test=drain``, in the errors run, is the case for mutant 90 (below).
- ``test=error_groups``, in the conflicts run, holds the head at the first index of each odd flag group while the rest of the window, round past the top index, ends in error.
  The first crb1k mutant run (at commit ``d4a8590``) left survivor 17, the error bits of tag bank 3, group 4 cleared by the head at group 5.
  This case catches it in the round that starts at index 640.

The simulator time of all twelve runs was 2.28 s for release 1.1 and 3.65 s for crb1k.
The longest run is the errors run, 57 us of simulated time at 1,024 tags against a watchdog of 100 us.

Control mutant 90
-----------------

Mutant 90 of crb-eco1 sets ``land[bank] && drain_pending[bank] != 2'd0`` to 0 in the drain of the release engine, so a count taken from a bank queue never falls.
The drain takes its counts once the head part is both errored and ended, and the head then waits for them to reach zero before its missing lines may go.
A stuck count hangs the release only when a write waits in that bank's queue as the count is taken, and only for a part that ended with an error status and so still lacks lines.
``signoff run signoff/crb_eco1.toml --only lock,design,bench,mutants --out build/signoff/m-eco1`` at commit ``ceb1be4`` left it as the only survivor.
At seed 1 the bench of that commit took a nonzero count six times, in banks 0, 1 and 2, and none of them hung the mutant.

``test=drain`` makes the case happen in every round.

1. A 512-byte part is answered but for its last line, so it holds the head.
2. The 512-byte part behind it gets 4 or 5 good lines and then an error completion for the rest, and its error bit is set while it waits.
3. The older part's last line then arrives, followed by one-line parts of later requests two a beat, one of each beat in one bank.
   The release reads the errored part's good lines one a cycle, a read wins its bank, and the bank that takes a line every cycle keeps writes in its queue as the drain takes its counts.

The eight rounds take each bank twice.
A monitor bound into a scratch copy showed counts of 1 in banks 0 and 2, then 1 and 3, in turn.

The sign-off names the expression in the loop over the banks but not the bank.
We put the change into a scratch copy of release 1.1's RTL for each bank alone and for all four, switched on by a plusarg, and ran ``test=errors,poisoned,drain`` at seed 1 with the final bench::

    -      if (land[bank] && drain_pending[bank] != 2'd0) begin
    +      if (land[bank] && drain_pending[bank] != 2'd0 && break_drain_bank != bank && break_drain_bank != 4) begin

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Change
     - First failure
   * - none
     - passes
   * - bank 0, bank 2
     - ``BENCH FAIL at 52648.479 ns: request 6358 not released after 5000 cycles``, in ``test=drain``
   * - bank 1, all four
     - ``BENCH FAIL at 30199.983 ns: request 4102 not released after 5000 cycles``, in ``test=poison_status``
   * - bank 3
     - ``BENCH FAIL at 31305.658 ns: request 4442 not released after 5000 cycles``, in ``test=poison_status``

The sign-off at ``f8be9f2`` caught mutant 90 in ``test=errors,poisoned,drain`` with the same line as banks 0 and 2, so the drawn mutant is one of those two::

    BENCH FAIL at 52648.479 ns: request 6358 not released after 5000 cycles

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - crb-eco1
     - crb1k
   * - lines
     - 99.765% (849 of 851)
     - 99.765% (849 of 851)
   * - branches
     - 99.713% (347 of 348)
     - 99.713% (347 of 348)
   * - mutants, all
     - 30 of 30
     - 30 of 30
   * - mutants, control
     - 20 of 20
     - 20 of 20

The lines and the branch not reached are the same at both sizes, in the realigner (lines 169 to 172 of ``crb_dw_align``).
Before these changes crb-eco1 caught 30 of 30 and 19 of 20 (run ``m-eco1`` above).
The first crb1k run, at ``d4a8590`` without ``test=error_groups``, caught 29 of 30 and 20 of 20.

What was not run
----------------

- Gate-level simulation was not run, so the new runs have not been seen on netlists.
  They add about 30 us of simulated time at 1,024 tags to each start, most of it in ``test=error_groups``.
- The sign-off's ``goals`` check was not run. The goal of 43,000 MB/s is met by 45,342 by reading.
- crb1k has its own port allow lists, with read-data bit 16 and write-data bit 4 added to those of release 1.1.
  The ``design`` check does not judge ports, and the ``structure`` check, which does, needs crb1k's netlists, which were not built.
  A read of crb1k's RTL in Yosys gave exactly these bits as constant outputs and unread inputs, besides the constant header bits that release 1.1 has as well.
- ``runs/eco1.rst`` still says that mutant 90 survives, as it did at that run.
