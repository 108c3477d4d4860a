Run 32: release 1.4, power in traffic and the port windows
==========================================================

Release 1.4 is release 1.3 with three changes, chosen from the traffic
breakdown of run 30:

- ``grade/1125-traffic.patch``: every LMS tap accumulator (12 FFE, 4 DFE
  and 24 echo taps a lane, 48 crosstalk taps) splits into bits 7 to 0, on
  the group's gate as before, and bits 19 to 8, the coefficient, on a gate
  of the tap's own. ``carry_reach`` opens that gate only when the step can
  carry or borrow into bit 8: a step of at most 2^m changes the upper bits
  only when bits 7 to m are all ones or all zeros, with m taken from the
  step register and the error's exponent (at most 2^2, at most 2^4, or
  larger). The same patch keeps the FFE's lag positions 6 to 21, which only
  the LMS updates read, in a ring of 16 words of which one loads at each
  edge.
- The partitions' clock trees with a 65 ps skew limit, the lane's input
  port registers on copies of their leaves, and the SRAM clock leaf sized
  after the tree (run 31).
- The held-value assertions of each new gate, the ring's comparison with a
  shift line, and ``carry_reach``'s check against its definition, each seen
  failing on a mutant (``make 1125-held-values``).

The ports behave as release 1.3's in every cycle: every case of the bench
passes on the new RTL with the assertions in, and equivalence of each
routed netlist to that RTL is proved.

The build
---------

A fresh clone of commit 7d3e3ac with an empty build folder ran ``make
signoff-1125 SIGNOFF_FLAGS=--record``. It built release 1.0's routed DEFs
(identical, byte for byte, to those of the b57c947 build of run 30, which
are run 13's) and the grade's three levels. Its own checks stopped twice on
faults of the checks, not of the layouts: the crosstalk partition's SLVT
share was judged on the placed DEF, before the partition's threshold
recovery (38.3% placed, 33.6% routed, limit 35%), and a held-value test
expected its assertion where the new definition check fired first. Both
were mended in the make file (commits 1310cb3 and 229f034), and the
remaining checks and the three sign-off runs ran on the same build
(``make 1125-held-values``, ``make 1125-signoff-runs
SIGNOFF_FLAGS=--record``, ``make routed-figures-1125``). The lane's first
run failed on its mutants alone (25 of 30), which now stand in
``signoff/pending``:

.. code-block:: text

   SIGNOFF OPEN lane-1125 (not signed off): 28 passed; open: mutants
   SIGNOFF PASS crosstalk-1125: 28 passed
   SIGNOFF OPEN chautauqua-1125 (not signed off): 29 passed; open: levels

Levers and their shares
-----------------------

Each estimate was made from the breakdown of run 30 before the layout was
run. The measured share is the change of the level's traffic power in
``--only power`` runs on layouts of the main working tree, with the lever
added to the ones above it; the tree's share was measured on release 1.3's
RTL (run 31).

==========================================  ================  ==========================
Lever                                       Estimate (mW)     Measured (mW)
==========================================  ================  ==========================
Upper-part gates, four lanes                2.2               1.62 (lane 20.701 to 20.297)
Upper-part gates, crosstalk partition       0.6               0.34 (24.047 to 23.704)
FFE lag ring, four lanes                    1.8               2.53 (lane 20.297 to 19.664)
Lower partition trees                       not estimated     2.04 (lane 0.436 a copy,
                                                              crosstalk 0.291)
All, in the sign-off runs                                     6.40 (75.61 to 69.21)
==========================================  ================  ==========================

The gates cut the LMS updaters' clock on unchanged edges from 0.915 to
0.419 mW a lane, but each of the 40 new gates sits on the free-running tree,
which grew from 0.623 to 0.810 mW, so the lane gained 0.40 mW of the 0.55
estimated. The ring took 256 flops of the FFE's line off the clock: the
FFE's flops fell from 1.461 to 1.063 mW internal.

Three levers were weighed and not built. A ring for the DFE's Y delay (11
words, about 0.3 mW a lane) would put the lane's utilization at the
floorplan over its 57% (54% within 3 points): it stands at 56.9% with the
gates and the FFE ring. Swapping the Booth operands of the crosstalk
filters would give 5 rows of 13 bits for 7 of 9, no fewer partial-product
bits. The crosstalk delay lines, products and sums carry new data in every
traffic cycle, and their reads follow the offset codes, so a ring would
need a 38-to-1 multiplexer at every read.

Power in traffic and over the whole run
---------------------------------------

``scripts/power_breakdown.py`` on the three sign-off runs, in the traffic
window:

.. code-block:: text

   lane-1125: power_mw 19.287, units 19.287 mW
   crosstalk-1125: power_mw 23.248, units 23.248 mW
   chautauqua-1125: power_mw 102.474, units 102.474 mW
   SRAM: 4 instances at 8.316 mW each (Liberty 6.196 + locked 2.12), 33.265 mW
   logic power 69.209 mW (102.474 - 33.265), activity window [3930.732, 7052.94] ns

=========================  =============  =============
Unit (mW)                  Release 1.3    Release 1.4
=========================  =============  =============
Lane: LMS updaters         2.925          2.343
Lane: FFE                  2.653          2.254
Lane: DFE and slicer       1.718          1.697
Lane: echo canceller       1.529          1.552
Lane: clock tree buffers   1.879          1.465
Lane: repair, hold         1.028          0.952
Lane: clock gates          0.027          0.084
Lane: all logic            12.385         10.971
Crosstalk: filters         9.483          9.445
Crosstalk: update path     6.276          5.641
Crosstalk: delay lines     3.389          3.642
Crosstalk: clock tree      2.834          2.482
Crosstalk: repair, hold    1.759          1.653
Crosstalk: all             24.047         23.248
Top's own cells            2.023          2.078
Logic power                75.61          69.21
=========================  =============  =============

Logic power in traffic is **69.21 mW, 91.5% of release 1.3's**. The lane's
logic fell by 1.41 mW a copy, the crosstalk partition's by 0.80 mW; the
crosstalk delay lines rose by 0.25 mW in this layout. The valid duty inside
the window is 1.000000 (lane) and 0.999573 (crosstalk), as in run 29.

The goal, at most 90% of release 1.3's 75.61 mW (68.05 mW), is missed
after three different attempts (the gates, the ring, the trees), and stands
in ``signoff/pending`` with this figure. What limits the next tenth of a
milliwatt: the crosstalk partition's filters, update path and delay lines
(9.45, 5.64 and 3.64 mW) compute new values in every traffic cycle; the lane's LMS
updaters still clock their low bytes in nine cycles of ten (0.42 mW a
lane on unchanged edges); the DFE ring is held back by the lane's
utilization; and the repair buffers on the sample and symbol lines' fanout
(0.80 mW a lane) serve timing.

Over the whole run the three levels' ``--only power`` runs
(``make 1125-power-whole``) give lane 13.867, crosstalk 10.038 and the
top's own cells 1.878 mW, so logic power is **34.12 mW**, under release
1.3's 36.13 mW. ``scripts/power_sum.py`` adds them as the top counts its
partitions, because the top counts a partition by its own run only when
that run is a whole sign-off; it fails on a crosstalk run of the traffic
window against the top's whole run (seen once).

Timing, ports and the rest
--------------------------

=========================================  =============  =============
Figure                                     Release 1.3    Release 1.4
=========================================  =============  =============
Setup at SS: lane, crosstalk, top's own    +0.1, +1.4,    +3.4, +3.1,
                                           +53.8 ps       +20.8 ps
Hold: lane, crosstalk, top's own           +7.3, +3.1,    +13.6, +5.5,
                                           +13.2 ps       +12.5 ps
Flat setup and hold                        +23.7, +12.6   +1.8, +12.8 ps
Narrowest port window: lane, crosstalk     10.8, 12.7 ps  18.5, 12.2 ps
LMS accumulators, worst                    +37.0 ps       +31.5 ps (FFE)
DFE tap-1 loop                             +321.9 ps      +334.4 ps
Static drop, worst rail sum                1.03%          1.14% (lane VSS)
SLVT: lane, crosstalk, top                 28.6, 29.3,    23.4, 33.6,
                                           11.9%          16.3%
Utilization at the floorplan               55.1, 51.8%    56.9, 51.7%
Mutants: lane, crosstalk, top              27, 26, 29     25, 26, 28
Spare cells' share of power                -              0.23, 0.38,
                                                          0.08%
=========================================  =============  =============

Global route leaves no edge over its adjusted capacity at any level. The
clock gates' enables keep +57.5 ps of setup at SS against their own clock
pins (``u_ffe``'s upper-part gates), and every spare cell is within reach.
The crosstalk partition's narrowest window, 12.2 ps at
``lane1_sample_valid`` (setup +5.0, hold +7.3 ps), is under the 15 ps goal;
the same tree gave it 22.0 ps on release 1.3's RTL (run 31), so the new
taps' gates moved its port paths, and no further attempt was made. Flat
setup is +1.8 ps at ``u_lane3``'s ADC port registers, whose clock now comes
about 36 ps earlier against the top's unchanged taps.

Not run
-------

- Release runs (``signoff run --release``): the lane's mutants are open,
  and a release run admits nothing open.
- The metal-only rehearsal on release 1.4's lane, and ``make
  handoff-1125``.
- ``make signoff`` of release 1.0. Its routed DEFs, built by this build's
  ``1125-released``, are identical to run 13's, and no script that it reads
  changed (``tools/tools.mk`` gained a variable that only the grade passes
  on).
- The top's clock taps were not balanced again for the lanes' earlier
  tree; flat setup is +1.8 ps at ``u_lane3``'s ADC port registers, from the
  top's ADC pins 230 um away.
