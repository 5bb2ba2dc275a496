Bench rules for cpl_tready, reserved bits and counter saturation
================================================================

The bench now checks three rules of *Interface of the completion reorder buffer* that it had left open: the counters' saturation (Registers), reserved register bits (Registers), and ``cpl_tready`` cycle by cycle (Throughput and latency, Where requests meet, Resets).
The RTL passes every new check, so nothing is pending.

What the bench checks
---------------------

- Counters: the ``test=registers`` run drives ``DROP_TAG_COUNT`` past 0xFFFF with completions of a window that is not active, two a beat without payload, in 33,130 cycles.
  The count must stick at 0xFFFF while more arrive, survive writes of zeros and ones, read 0xFFFF again once a copy follows a fabric reset, and read 0 after a core reset and then count from there.
- Reserved bits: every AHB read in every run must have 0 outside the register's fields.
  The registers run also writes ones to every unmapped word from 0x020 to 0xFFC, to the reserved bits of ``WINDOW_BASE`` (the window taken must be the field's value), and zeros and ones to every read-only register (``SETTINGS_BUSY`` must stay 0).
- ``cpl_tready`` at every ``clk_core`` edge of every run: 0 at the first three edges after ``rst_core_n`` rises and 1 at the fourth, and 0 only within 15 edges of a beat taken.
  The probe that flips handshake inputs inside a cycle now also flips the completion data and framing.
- Directed streams at the end of ``test=conflicts``: one-line parts in tag order, two a beat with ``rel_tready`` at 0 and one a beat with ``rel_tready`` at 1, where no listed stall cause can arise and ``cpl_tready`` must hold.
  Three streams carry exactly one one-cycle cause in each beat (two lines in one data bank, two error completions, two strays in one context bank), and ``cpl_tready`` may be 0 for one edge at a time.
  The stray stream had 61 edges with a beat offered at 0, and the exact drop count shows that none of those beats was taken.

Where the interface note is silent, the bench reads it as follows:

- Reserved bits of a mapped register read 0 and ignore writes, as unmapped addresses do.
- "``cpl_tready`` is 1 from the third edge after release" means that it rises at that edge, so a beat is taken at the fourth at the earliest.
- The causes listed for a fall of ``cpl_tready`` are all the causes, and "may fall for a cycle" means one low edge per such beat.
- The note gives no bound for a full write queue or for errors waiting on writes, so the bench allows 15 edges after the last beat taken, the note's latency bound from a completion's last beat to its release.
  Over the twelve runs at seeds 1 to 7 the longest was 2.

Only ``DROP_TAG_COUNT`` is driven to saturation.
``DROP_LENGTH_COUNT`` would take as long again and ``ERROR_COUNT`` needs 65,535 parts.
``TIMEOUT_COUNT`` cannot reach 0xFFFF between core resets, because a timeout can only end a part outstanding in a window that is being left, which gives at most about 512 timeouts in each of the 32 windows.

Each check seen to fail
-----------------------

Each new check was run once against a break in a scratch copy of the RTL or the bench, with the break switched on by a plusarg, and failed as listed.
The breaks are kept as ``tests/cases/bench/rtl_breaks.patch``: applied with ``patch -p0`` in a copy of the repository, each is switched on by its plusarg beside the run's own (``tb/run test=registers +break_wrap``).

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Check
     - Break
     - First failure
   * - saturation
     - counters wrap past 0xFFFF
     - ``DROP_TAG_COUNT reads 246, expected 65535 to 65535``
   * - cleared by a core reset
     - counters without their reset
     - ``register 010 reads 0000ffff, expected 00000000``
   * - kept through a fabric reset
     - bench expects the count cleared
     - ``DROP_TAG_COUNT after a fabric reset reads 65535, expected 0 to 0``
   * - writes do not clear
     - bench expects a write to clear
     - ``DROP_TAG_COUNT reads 65535, expected 8 to 8``
   * - reserved bits read 0
     - ``STATUS`` bit 5 set
     - ``register 00c reads 00000022, with reserved bits 00000020 set``
   * - ``WINDOW_BASE`` reserved bits
     - one bit above the field stored
     - ``register 008 reads 00000023, with reserved bits 00000020 set``
   * - read-only writes
     - a ``STATUS`` write taken as a base write
     - ``SETTINGS_BUSY rose after a write to read-only register 00c``
   * - unmapped words
     - address bit 9 not decoded
     - ``unmapped address 200 reads 43524201``
   * - 0 before the fourth edge
     - ready flop reset to 1
     - ``cpl_tready is 1 at edge 3 after rst_core_n rose``
   * - 1 at the fourth edge
     - ready held one more edge after reset
     - ``cpl_tready is 0 at edge 4 after rst_core_n rose``
   * - 15 edges after a beat
     - ready forced low for 20 cycles while idle
     - ``cpl_tready is 0 with no beat taken for 1180 edges``
   * - no cause, no fall
     - ready only with an empty skid
     - ``one-line parts, two a beat: cpl_tready 0 for 1 edges in a row``
   * - one edge per cause
     - ready rises one edge late
     - ``two lines of a beat in one data bank: cpl_tready 0 for 2 edges in a row``
   * - no beat taken at 0
     - one beat taken at 0 as the skid head moves
     - ``DROP_TAG_COUNT reads 130, expected 128 to 128``
   * - stall seen in the stray stream
     - strays in two context banks
     - ``no beat was offered while cpl_tready was 0``
   * - data and framing probe
     - ready gated by an illegal ``cpl_eop``
     - ``cpl_tready followed same-cycle completion data or framing``

Results
-------

``signoff run signoff/crb.toml --only design,bench,coverage,mutants`` on the bench at commit ``f7e3549`` gave SIGNOFF PARTIAL with all four groups passing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (sign-off at ``785f82b``)
     - After
   * - line coverage
     - 99.755% (815 of 817)
     - 99.755% (815 of 817)
   * - branch coverage
     - 99.399% (331 of 333)
     - 99.700% (332 of 333)
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - ``clk_core`` cycles, twelve runs
     - 104,113
     - 146,537
   * - simulator CPU time, twelve runs, best of three
     - 1.08 s
     - 1.43 s

The CPU times were taken back to back from both benches' binaries on a shared machine, and varied by half between repeats.
The branch now covered is the saturation of the counters in ``crb_regs``.
Mutant 18 still survives, as ``runs/mutants.rst`` explains.
The registers run grows from 6 to 44 us of simulated time.
The signed-off build's gate-level logs show about 1 us a second on the routed netlist, so the sign-off's gate-level check should take roughly 40 s longer for each of the four starts of that run.
Gate-level simulation was not run here.

A weakness of the release check
-------------------------------

The reference model counts a completion's bytes as arrived only when its last beat is taken, and a beat released without the error flag before then fails.
The interface lets a line leave as soon as it lands, which for a completion that spans more than one line can come before its last beat.
At full input rate the last beat always comes first, and none of the twelve runs at seeds 1 to 7 failed this way.
With the scratch break that takes a beat only into an empty skid, which halves the input rate, ``test=conflicts`` failed on a 512-byte completion sent whole (``request 508 beat 0 left before its bytes 0 to 63 had arrived``).
A run that slows a long completion by a few cycles between its beats could therefore fail on a correct design.
