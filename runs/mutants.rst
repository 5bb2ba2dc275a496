Mutants
=======

The first mutant run (``signoff run signoff/crb.toml --only bench,mutants``, bench at commit ``5e58787``) caught 26 of 30 mutants over all modules and 19 of 20 in control logic, which passes the bars, and left five survivors:

.. list-table::
   :header-rows: 1
   :widths: 8 47 45

   * - Mutant
     - Change
     - Test added
   * - 7
     - ``!timeout_pending`` stuck at 1 in the allocator's header release
     - ``test=errors``: every index filled with short split parts, so a part waits for its tag when a timeout is reported, and must leave in the new window
   * - 16
     - ``clk_scan`` stuck at 1 at the core clock mux
     - ``test=registers``: both functional clocks stopped, ``clk_scan`` at 5 ns with ``scan_mode`` at 1, a register read, requests and a base write
   * - 18
     - bank 0's landing signal stuck at 1 in the error wait
     - ``test=errors``: after each queued-write error case the ring wraps onto the failed line and a new request reads it with its answer held back
   * - 21
     - error bits of tag bank 1, first group, set on every write of the bank
     - ``test=errors``: two error completions in consecutive beats for each slot of the low tag groups, then a clean lap over every index
   * - 106
     - done-bit clear of one group decoded as a clear of another
     - ``test=errors``: 156 parts ended while an older one is held, and a second answer to each must be dropped

After the tests were added (bench at commit ``f3058ca``) the same run caught 29 of 30 and 20 of 20.

Mutant 18 survives.
It counts bank 0's queued writes down once a cycle instead of once a landed write, so an error can take effect at most one cycle early.
A bank queue holds at most two writes and the release reads bank 0 at most once in four cycles, and a line's written bit is set two edges before the earliest read that an error allows, so a read one cycle early still comes after the write and its written bit.
A copy of the RTL with the mutant and a monitor for a read that meets a written-bit set showed the early count and no such read.
We found no port-visible behaviour that tells the mutant from the design, and the wrap-around case stays in as the test of design-review R2-1.
