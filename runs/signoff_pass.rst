Sign-off pass
=============

The constraints of the second trial in ``signoff_first.rst`` were committed (``8ec554f``): the scan ports in the functional mode and every port in the shift mode now count from the registers' mean clock arrival, and the flow's constraints carry the shift mode's port delays too, so hold repair sees those paths.
The pending list was emptied (``785f82b``), and ``make signoff SIGNOFF_ARGS=--record`` rebuilt the block from a clean build folder and ran every check in both modes, then the project's checks.
It took 30 minutes on the build machine::

    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  sdc          22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS crb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``3af85d3``)
     - After (``785f82b``)
   * - setup, func, SS
     - +4.3 ps
     - +36.4 ps
   * - hold, func, FF
     - +7.6 ps
     - +7.8 ps
   * - hold, shift, SS / FF
     - -398 / -255 ps
     - +32.0 / +7.8 ps
   * - sdc
     - 4 items open
     - pass
   * - placed cells, cell area
     - 84,470, 11,928 um2
     - 83,127, 11,873 um2
   * - static IR drop
     - 2.69%
     - 2.68%
   * - hold buffers, SLVT
     - 7.21%, 1.43%
     - 7.34%, 1.09%
   * - mutants caught, all and control
     - 86.7%, 95%
     - 96.7%, 100%

The project's checks on the same build all passed: 16 scan chains shift (98 to 1,003 flops), no control output is unknown after reset, insertion 317.2 ps at SS with 30.6 ps of skew (23.0 ps at FF), the SRAM clock pins at -48.6 to -39.0 ps at SS and -24.6 to -12.8 ps at FF against the -35 ps target, and idle power 6.6% of the workload's (2.476 of 37.405 mW of standard cells, at TT).
The mutant figures moved with the bench (``f3058ca``), not with this change.

Not checked
-----------

- The DRC deck ran on 141 of the die's 704 windows, as sign-off samples them, and 85,243 markers in rules that stock blocks break too were not judged.
- ASAP7 has no antenna rules, and the list of project faults is empty, so those checks had nothing to judge.
- Every figure that rests on the SRAM macros is an estimate, because they have a typical timing view only.
