Run 14: release runs of both revisions
======================================

``signoff run --release`` applies the release bars, under which nothing may be
open, counts only the design's own bench for mutants, and compares the run's
figures with ``runs/signoff.csv``. Each level ran alone, into
``build/release/LEVEL``.

The base levels ran on a clean checkout of commit 9b62b41 while the final
revision was being changed (run 12). That checkout's routed DEFs, timing
views, LEFs and netlists of all three base levels are identical, file for
file, to those of run 13's clean build of 97c26c6 (the only base input that
changed between the two commits is a comment in ``flow/lane/config.mk``), and
the record check found every compared figure equal to the record. The final levels ran on run 13's build,
after its ``make signoff`` had ended, with the figures that it had recorded.

.. list-table::
   :header-rows: 1

   * - Level
     - Build
     - Verdict
     - Minutes
   * - lane
     - 9b62b41
     - SIGNOFF PASS, 30 passed
     - 11
   * - crosstalk (both revisions)
     - 9b62b41
     - SIGNOFF PASS, 28 passed
     - 15
   * - chautauqua
     - 9b62b41
     - SIGNOFF PASS, 30 passed
     - 40
   * - lane-final
     - 97c26c6 (run 13)
     - SIGNOFF PASS, 30 passed
     - 15
   * - chautauqua-final
     - 97c26c6 (run 13)
     - SIGNOFF PASS, 31 passed
     - 31

.. code-block:: text

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS crosstalk: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS chautauqua: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lane-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chautauqua-final: 31 passed; not applicable: antenna, rebuilt, faults

Under the release bars the mutant figures count the design's own bench alone:
lane 86.7% and 95%, crosstalk 86.7% and 100%, chautauqua 96.7% and 85%
(all and control) in the base revision, and 90% and 90% at both final
levels.

Every level of both revisions passes the release bars, so release 1.0 is
marked on the build of commit 97c26c6.
