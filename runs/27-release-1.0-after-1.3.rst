Run 27: release 1.0 after release 1.3
=====================================

Release 1.3 adds files that only the speed grade reads (its RTL patch,
``flow/partition_recover.tcl``, ``flow/gate_enable_timing.tcl``,
``flow/power_estimate.tcl``, ``flow/spare_second_clock.tcl``) and a
simulator macro in ``tools/tools.mk``, and changes no script that release
1.0 reads. ``make signoff`` on a fresh clone of commit ff227bc with an empty
build folder built both revisions of release 1.0 and ran every own check and
a whole sign-off of each level, in 74 minutes (a CI run and release 1.3's
checks ran beside it):

.. code-block:: text

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS crosstalk: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS chautauqua: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lane-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chautauqua-final: 31 passed; not applicable: antenna, rebuilt, faults

Each run's record check passed (16 of 16 items), its figures within 2% of
``runs/signoff.csv``. The routed DEFs of ``lane``, ``crosstalk``,
``chautauqua`` and the final revision's lane and top are identical, byte for
byte, to those of run 23, which were run 13's. Flat timing is +9.8 ps setup
(base) and +5.6 ps (final), and the loop +389.2 and +341.6 ps, as in
run 13.
