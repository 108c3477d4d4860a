Run 23: release 1.0 after release 1.2
=====================================

Release 1.2 changed one file that release 1.0's top reads: the top's clock
tree script (``flow/chautauqua/clock_tree.tcl``) hangs spare flops on the
nearest register group's tap, and does nothing where there is no spare
cell. Its stamp made ``make signoff`` lay out release 1.0's top again.

``make signoff`` on a fresh clone of commit a5c6ae8 with an empty build
folder built both revisions of release 1.0 and ran every own check and a
whole sign-off of each level, in 49 minutes:

.. code-block:: text

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS crosstalk: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS chautauqua: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lane-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chautauqua-final: 31 passed; not applicable: antenna, rebuilt, faults

Each run's record check found its figures within 2% of ``runs/signoff.csv``.
The routed DEFs of ``lane``, ``crosstalk`` and ``chautauqua`` are identical,
byte for byte, to those of release 1.1's clean build (run 17), which were
run 13's. Flat timing is +9.8 ps setup and +13.7 ps hold (base) and +5.6 ps
setup (final), the loop +389.2 and +341.6 ps, and the worst rail sums 1.02%
and 0.99%, as in run 13.
