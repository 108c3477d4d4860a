Run 11: release runs
====================

``signoff run --release`` applies the release bars, under which nothing may
be open, and counts only the design's own bench for mutants. It was run on
run 10's databases in the same checkout (commit 0f09bd5's configurations),
one level at a time, as far as the session allowed.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Notes
   * - lane (base)
     - SIGNOFF PASS, 30 passed
     - the record check compared 16 figures with ``runs/signoff.csv``
   * - crosstalk (both revisions)
     - SIGNOFF PASS, 28 passed
     - serves both revisions
   * - lane-final
     - SIGNOFF FAIL, 29 passed, goals failed
     - the placed-cell goal (25,048 against at most 23,100), open in the
       normal run, fails under the release bars
   * - chautauqua, chautauqua-final
     - not run
     - 42 minutes each; the session ended first

Release 1.0 is not marked: the two tops have no release run, and the final
lane's placed-cell goal is open (review case E1), which the release bars do
not allow.
