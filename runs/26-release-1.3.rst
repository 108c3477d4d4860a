Run 26: release 1.3
===================

Release 1.3 is the speed grade with its logic power on ``echo_workload`` cut
by clock gates that stop a delay line or a pipeline stage in the cycles in
which it would load its own value (``grade/1125-power.patch``, run 25). One
``make signoff-1125 SIGNOFF_FLAGS=--record`` on a fresh clone of commit
b57c947 with an empty build folder built the three levels, ran every own
check, flat timing at every corner, the loop timing and a whole sign-off run
of each level, in 51 minutes:

.. code-block:: text

   SIGNOFF PASS lane-1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crosstalk-1125: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chautauqua-1125: 30 passed; not applicable: antenna, rebuilt, faults, record
   logic power 36.126 mW (69.387 - 33.261)
   PASS worst sum 1.026% (at most 3%)

Three earlier attempts of this build failed, and each cause was fixed
before the next. The first (commit 7cfd7f1) failed lane-1125's gate
simulation on a held-value assertion that ran before reset (run 25). The
second (c1388cb) failed crosstalk-1125's electrical check: 15 inputs of the
scan enable tree, which the new gates' test enables widened, at up to 335 ps
against 320 ps at SS; the scan enable repair that the lane runs now runs in
the crosstalk partition too. The third (b9f8953) gave SIGNOFF PASS at every
level, but 35.5% of the crosstalk partition's cells were SLVT, over the 35%
limit; threshold recovery before detailed routing
(``flow/partition_recover.tcl``) brought it to 29.3%.

Logic power
-----------

=========================================  ===========  ===========  ============
Figure (mW at TT on ``echo_workload``)     Release 1.2  Release 1.3  Change
=========================================  ===========  ===========  ============
``lane-1125``, one copy                    15.699       14.339       -1.360
``crosstalk-1125``                         13.352       10.203       -3.149
``chautauqua-1125``, the top's own cells   1.858        1.828        -0.030
``chautauqua-1125``, whole block           78.007       69.387       -8.620
SRAM as counted, four instances            33.261       33.261       0
Logic power                                44.746       36.126       -8.620
=========================================  ===========  ===========  ============

Logic power is 80.7% of release 1.2's (at most 90%). Release 1.2's figures
are run 24's, from run 22's sign-off runs; release 1.3's come from this
build through the same script (``make 1125-power-breakdown``).

By unit, one lane and the crosstalk partition (``scripts/power_breakdown.py``):

==========================  ===========  ===========
Lane unit                   Release 1.2  Release 1.3
==========================  ===========  ===========
SRAM, as counted            8.315        8.315
Clock tree buffers          1.625        1.151
FFE                         1.558        0.894
LMS updaters                1.402        1.392
DFE and slicer              1.140        1.012
Echo canceller              0.670        0.555
Repair and hold buffers     0.408        0.437
Deskew FIFO logic           0.226        0.222
Monitor                     0.123        0.122
Register bank               0.098        0.098
Clock gates                 0.015        0.020
Spares                      0.044        0.044
==========================  ===========  ===========

==========================  ===========  ===========
Crosstalk unit              Release 1.2  Release 1.3
==========================  ===========  ===========
Filters                     4.217        3.158
Update path                 3.085        3.283
Clock tree buffers          2.869        1.508
Delay lines                 2.312        1.272
Repair and hold buffers     0.646        0.735
Clock gates                 0.054        0.079
Register bank               0.079        0.076
Spares                      0.088        0.088
==========================  ===========  ===========

The command's own split: lane internal 9.799, switching 2.225, leakage
0.195; clock 1.170, sequential 2.305, combinational 2.549, macro 8.315 mW
(release 1.2: clock 1.638, sequential 3.186, combinational 2.560). Crosstalk
internal 5.854, switching 4.187, leakage 0.162; clock 1.585, sequential
2.799, combinational 5.818 mW (release 1.2: 2.920, 4.832, 5.600).

Leakage of the routed partitions at the typical and fast corners, from
``make 1125-power-estimate STAGE=6_final POWER_CORNER=...`` on the same
activity (the lane's includes its SRAM's 0.13 mW; the fast corner is at 0 C,
so it leaks less than the typical one at 25 C):

==========  ===========  ===========  ===========  ===========
Level       1.2 TT (mW)  1.3 TT (mW)  1.2 FF (mW)  1.3 FF (mW)
==========  ===========  ===========  ===========  ===========
Lane        0.200        0.195        0.174        0.171
Crosstalk   0.157        0.183        0.099        0.115
==========  ===========  ===========  ===========  ===========

The crosstalk figures are of the layout before its threshold recovery; the
sign-off run reads 0.162 mW at TT after it.

Timing
------

==================================  =====================  =====================
Figure                              Release 1.2 (run 22)   Release 1.3
==================================  =====================  =====================
Setup at SS, lane / crosstalk /     +10.1 / +9.4 / +71.3   +0.1 / +1.4 / +53.8
top's own (ps)
Hold, worst corner (ps)             +8.8 / +6.3 / +12.0    +7.3 / +3.1 / +13.2
Flat setup at SS / hold (ps)        +10.9 / +12.1          +23.7 / +12.6
Narrowest port window, lane /       19.7 / 19.9            10.8 / 12.7
crosstalk (ps)
LMS accumulators, own run (ps)      FFE +61.7, crosstalk   FFE +37.0, DFE +45.7,
                                    +42.6                  echo +46.5, crosstalk
                                                           +41.1
DFE tap-1 loop at SS (ps)           +339.5                 +321.9
==================================  =====================  =====================

The partitions' worst setup paths are their budgeted port paths, which the
port windows judge (setup and hold together at least 10 ps). Five worst
setup paths at SS and hold paths at FF:

.. code-block:: text

   lane-1125 setup: reg_write_data[13], [18], [19] -> write_data: +0.1, +0.2, +0.3 ps;
                    crosstalk_correction[6] -> correction[6]: +0.3; upstream_symbol[0]: +0.5
   lane-1125 hold:  reg_write_data[11], [2], [0], [14] -> write_data: +7.3, +8.2, +9.7, +10.3;
                    upstream_symbol[0]: +10.3
   crosstalk-1125 setup: lane3_sample_valid: +1.4; reg_write_data[12]: +3.3; lane1_error[1]: +3.3;
                    reg_write_data[14]: +3.4; lane0_sample[7]: +3.5
   crosstalk-1125 hold: reg_write_data[10], [11]: +3.1, +3.4; lane3_sample[1], [2]: +4.4, +4.5;
                    lane0_sample[6]: +5.5

The windows narrowed because the new gates clock a third of the lane's
registers and two thirds of the crosstalk partition's later than the
free-running port registers, and the
port budgets count from the registers' mean clock arrival. The lane's own
slack at its FFE accumulators fell from +61.7 to +37.0 ps while flat timing
rose from +10.9 to +23.7 ps, so the gap between them that review case P2
guards is no longer spent: flat timing was read after every step (run 25).

Every clock gate's enable is timed against its own clock pin at SS
(``make 1125-gate-enable-timing``): the worst enable setup is +107.9 ps
(lane) and +106.8 ps (crosstalk), the worst hold +173.0 and +161.5 ps.

Other targets
-------------

- Throughput 1.0 with the canceller on; bench 12 runs at every level.
- Mutants: lane 27 of 30 and 18 of 20, crosstalk 26 of 30 and 16 of 20, top
  29 of 30 and 18 of 20. Coverage: lines 100% at every level, branches
  99.4%, 98.4% and 99.7%.
- Equivalence, scan (22 chains through the scan shift simulation), reset
  (four-state), adaptation within 6 cycles (3), outline, pins and pin order
  (frozen, 0 changes): pass (``make 1125-checks``).
- SLVT 28.6%, 29.3% and 11.9% of cells. Drop: lane 0.69%, crosstalk 0.17%,
  top 0.36%; worst rail sum 1.03%. Global route: no edge over its adjusted
  capacity at any level. DRC and LVS pass.
- Spares: 304, 608 and 660 cells (31 clusters and 4 gate-only groups at the
  top); every cell within 20 um of a complete cluster, every spare flop on
  a free-running leaf, every ``cfg_clk`` register within 20 um of a
  ``cfg_clk`` spare flop (the new one, ``spare_5_16``, is 14.9 and 15.4 um
  from the reset synchronizer's two registers). Spare power 0.30%, 0.86% and
  0.13% of each level.

Release runs
------------

``make release-1125`` on the same build ran ``signoff run --release`` at each level
(nothing open, the design's own bench alone for mutants, figures compared
with the record just written):

.. code-block:: text

   SIGNOFF PASS lane-1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstalk-1125: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS chautauqua-1125: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.3 is marked on this build of commit b57c947. ``make
pictures-1125 handoff-1125`` on it drew the routed levels beside the
records and wrote the views and spare lists (30 files in the manifest).

Not checked
-----------

- The cut comes from the 69% of the workload in which no valid word arrives;
  while words arrive the gates stay open (run 25).
- The crosstalk partition's mutants at 26 of 30 sit on the bar; one of its
  four survivors is a constant of ``line_hold`` that only keeps a gate open
  longer, which no test at the ports can see and the command's proof did not
  decide. The lane's control survivor 102 and the top's 102 (a coefficient or
  tap steadiness term) show only with a constant non-zero input word while
  taps adapt, which no released case drives.
