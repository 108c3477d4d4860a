Run 18: release runs of the speed grade, release 1.1
===================================================

``make release-1125`` ran ``signoff run --release`` at each level of the
grade, each alone and into ``build/release/LEVEL``, on run 17's clean build
of commit 53bb01e, after its ``make signoff-1125`` had ended and with the
figures that it had recorded. The release bars leave nothing open, count the
design's own bench alone for mutants and compare the run's figures with
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Minutes
   * - lane-1125
     - SIGNOFF PASS, 30 passed
     - 12
   * - crosstalk-1125
     - SIGNOFF PASS, 29 passed
     - 13
   * - chautauqua-1125
     - SIGNOFF PASS, 31 passed
     - 14

.. code-block:: text

   SIGNOFF PASS lane-1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstalk-1125: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS chautauqua-1125: 31 passed; not applicable: antenna, rebuilt, faults

The record check found every compared figure equal to run 17's. Under the
release bars the mutant figures count the design's own bench alone: lane
27 of 30 and 18 of 20, crosstalk 26 of 30 (one replaced as proved equivalent) and
20 of 20, chautauqua 28 of 30 and 18 of 20.

The crosstalk partition's mutant check passed here because the proof that
one Booth survivor changes no output finished (7 s), as in run 17; in three
of the eight runs of the same inputs so far it was cut off, and the check
read 25 of 30 (run 17, README).

Every level of the grade passes the release bars, so release 1.1 is marked on
the build of commit 53bb01e.

Release 1.0 after the grade
---------------------------

``make signoff`` then ran on a clean checkout whose build had been made at
bab5b2b and which was updated to 53bb01e (the grade's pending list only, no
input of release 1.0). It rebuilt both revisions of release 1.0, ran their
own checks, flat and loop timing, and a whole sign-off run of each of the
five levels, in 70 minutes of sign-off runs:

.. code-block:: text

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS crosstalk: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS chautauqua: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lane-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chautauqua-final: 31 passed; not applicable: antenna, rebuilt, faults
   WORST func slow max 9.8 ps / WORST func fast min 13.7 ps    (flat timing, base)
   WORST func slow max 5.6 ps / WORST func fast min 13.7 ps    (flat timing, final)

Each run's record check found its 16 figures equal to run 13's, and the
loop timing read +389.2 ps (base) and +341.6 ps (final), as in run 13.

