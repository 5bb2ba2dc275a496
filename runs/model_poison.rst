Protocol models for poisoned completions (release 1.1)
=======================================================

Both protocol models now take poisoned completions.
In the message model (``model/crb_messages.m``) a completion can carry the poisoned bit beside a successful status.
It is written like a good one and marks its part as poisoned, and the part ends only with its last byte.
Every beat of a poisoned part from that step on carries the error flag, the release still waits for each line, and the check at tlast now asks for the flag on any packet with a poisoned part.
The bit is read only after the tag and length checks, so a dropped poisoned completion is the same self-loop as one without the bit.

What was added
--------------

Message model:

- ``RULE_POISON_OPEN`` (true in the proofs).
  Turned off, a poisoned completion ends its part like an error status, which is finding E-1.
- A ``leftover`` record per index.
  It holds what the controller still owes when a part is released before its last byte, and a rule sends the rest of that read on the same index.
  Only runs with a rule turned off can reach it.
- The invariant "index reused while a completion is owed on it": an index with a leftover must stay free.
- Only one part at a time takes poisoned completions.
  With poisoned variants of every completion and no bound the proof took 11,509,486 states in 491 s, over the 300 s limit.

Pipeline model (``model/crb_pipeline.m``):

- A fourth completion kind, a poisoned line.
  It writes its line and sends an event on the error path, which sets the error bit once the writes queued ahead of it have landed.
- ``RULE_ERROR_BUSY``: no line is read in a cycle after an error or poisoned event was waiting in stage C or in the error wait.
- ``RULE_SKIP_DRAINED``: the done bit is modelled, and a part goes without its lines only after its error and done bits are both seen, stage C holds no line and the writes then queued have landed.
  This follows the drain states of ``rtl/crb_release.sv``.
- The error flag is sticky to tlast, and at tlast it must match whether the packet had an error or poisoned completion.
  Before this change the pipeline model did not check the flag.
- An error in the error wait now takes effect a cycle after its count reaches zero, because the RTL judges that count from its flops.
  Before, the model set the bit in the same cycle.
  In a run without this change and without the bounds below, the flag counterexample had not appeared after 1.35 million states, when we stopped it.
- The bounds: a poisoned line goes in the first slot only, and only while no other part has had an error or poison.
  With poisoned lines in both slots and no bound, an earlier version of the model (the error wait still in the same cycle) took 4,236,996 states in 372 s for the proof.
- ``POISON``, true by default, is set false for ``pipeline_early_error``.
  That run also needs ``RULE_SKIP_DRAINED=false``, because the drain before a skip now covers the error wait on its own.

Runs
----

``make model`` in the worktree, with rumur 2025.02.02, the proofs on 4 threads and the counterexamples on 1.
The whole run took 25 min 4 s of wall time, and every target gave the expected result.
The 1.0 column is from the same targets on the models of commit ``0df903b``, run in a scratch folder on the same host.

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Target
     - Expected
     - 1.0 states, time
     - 1.1 states, time
   * - ``messages``
     - no error
     - 2,381,662, 63 s
     - 7,379,158, 202 s
   * - ``pipeline``
     - no error
     - 486,227, 27 s
     - 2,011,560, 178 s
   * - ``pipeline_landed_only``
     - no error
     - 486,219, 28 s
     - 2,011,546, 185 s
   * - ``pipeline_rank_only``
     - no error
     - 486,227, 27 s
     - 2,011,560, 180 s
   * - ``messages_error_wait``
     - wrong data, 12 steps
     - 886,107, 12 s
     - 2,014,465, 34 s
   * - ``messages_sticky_error``
     - flag fell, 6 steps
     - 9,796, 0 s
     - 18,958, 0 s
   * - ``messages_timeout_move``
     - wrong data, 14 steps
     - 1,605,927, 28 s
     - 4,078,831, 84 s
   * - ``messages_ended_drop``
     - wrong data, 12 steps
     - 1,007,097, 14 s
     - 2,186,144, 38 s
   * - ``messages_settings_idle``
     - deadlock, 4 steps
     - 3,533, 0 s
     - 6,026, 0 s
   * - ``messages_poison_end``
     - index reused, 8 steps
     - (new)
     - 56,899, 0 s
   * - ``pipeline_stale_prefetch``
     - stale context, 2 steps
     - 4, 0 s
     - 4, 0 s
   * - ``pipeline_early_error``
     - wrong data, 13 steps
     - 362,223, 55 s
     - 372,248, 85 s
   * - ``pipeline_early_header``
     - wrong data, 9 steps
     - 160,475, 18 s
     - 322,988, 63 s
   * - ``pipeline_next_context_tlast``
     - tlast on the wrong beat
     - 179,676, 22 s (11 steps)
     - 600,298, 143 s (12 steps)
   * - ``pipeline_error_busy``
     - flag at tlast, 12 steps
     - (new)
     - 608,411, 140 s
   * - ``pipeline_skip_drained``
     - line read unwritten, 11 steps
     - (new)
     - 392,867, 81 s

The messages proof now uses 202 s of its 300 s limit, so it can fail on a loaded host.
A few lines of the log::

   messages: no error, 7379158 states, 78157610 rules fired in 202s.
   messages_poison_end: counterexample as expected, "index reused while a completion is owed on it" after 8 steps, 56899 states, 356616 rules fired in 0s.
   pipeline_error_busy: counterexample as expected, "tlast error flag does not match the packet" after 12 steps, 608411 states, 978002 rules fired in 140s.
   pipeline_skip_drained: counterexample as expected, "line read before it was written" after 11 steps, 392867 states, 602849 rules fired in 81s.

Counterexample traces
---------------------

``messages_poison_end`` (``RULE_POISON_OPEN=false``) shows E-1 on four tags.

#. A two-line read takes index 0.
#. Its first completion, one line, is poisoned. The part ends as if in error and is done at once.
#. The release gives both lines with the flag and frees index 0, while the controller still owes the second line.
#. A split request takes indexes 1 and 2, and index 1 ends the same way and is released.
#. The next split request takes indexes 3 and 0, and the invariant fails.

With the rule on, the part stays open until its second line, so the index stays taken until the last completion has landed.

In ``pipeline_error_busy`` (``RULE_ERROR_BUSY=false``) a one-line request on tag 0 and a two-line request on tag 1, then one beat with a poisoned line for tag 0 and both lines of tag 1.
The poisoned event waits behind tag 1's queued writes, and the release reads tag 0's line once it has landed and before the error bit is set, so the packet's only beat leaves without the flag.

In ``pipeline_skip_drained`` (``RULE_SKIP_DRAINED=false``) a two-line request gets a poisoned first line, and the second line three cycles later.
The error bit is set once the first line has landed, and the release skips the second line while its write is still on its way.

Not checked
-----------

- Error and timeout completions with the bit set, and drops with the bit (finding E-2), are not sent in the message model, because the model reads the bit only after the checks that drop them.
  ``ERROR_COUNT`` and the other counters are not modelled.
- In the pipeline model a poisoned completion covers one line, and the bounds above apply.
  ``pipeline_wide`` (six lines) was not run.
- The E-1 numbers (512 tags, eight 64-byte completions) are reduced to four tags and parts of up to three lines.
- The message model's tlast check was seen to fail once on a scratch copy that left poisoned parts out of the flag (``tlast error flag does not match the packet`` after 7 steps).
  That copy is not kept and has no make target.
- After the ``make model`` run, only comments of ``model/crb_pipeline.m`` were changed.
  With the comments stripped, the committed file matches the copy that was run.
