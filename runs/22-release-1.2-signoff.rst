Run 22: release 1.2 from one clean build
========================================

One ``make signoff-1125 SIGNOFF_FLAGS=--record`` on a fresh clone of commit
49f0540 with an empty build folder built release 1.0's routed DEFs, the
grade's three levels with spare cells, the own checks and flat timing, ran a
whole sign-off of each level and the routed figures, and took 43 minutes.
Its routed DEFs are identical, byte for byte, to those of the attempts of
run 21 at the same settings and thread counts.

.. code-block:: text

   SIGNOFF PASS lane-1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crosstalk-1125: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chautauqua-1125: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs
------------

``make release-1125`` on the same build (``signoff run --release``: nothing
may be open, the design's own bench alone counts for mutants and coverage,
every recorded figure is compared with ``runs/signoff.csv``) took 28 minutes:

.. code-block:: text

   SIGNOFF PASS lane-1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstalk-1125: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS chautauqua-1125: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level, release run
     - All mutants, with / without the proof's replacement
     - Control
   * - ``lane-1125``
     - 27 / 26 of 30 (mutant 22 proved equivalent)
     - 18 of 20
   * - ``crosstalk-1125``
     - 28 / 27 of 30 (mutant 17 proved equivalent)
     - 20 of 20
   * - ``chautauqua-1125``
     - 28 / 27 of 30, own bench alone (mutant 17 proved equivalent)
     - 18 of 20 (2 proved equivalent)

In the crosstalk partition's release run the survivors are mutants 9 and 16,
which no chip output shows (run 20). Without the replacement of mutant 17 it
catches 27 of 30, one over the bar, so the release no longer rests on that
proof finishing. Release 1.2 is the build of commit 49f0540.

Worst paths
-----------

Five worst setup paths at SS and hold paths at FF of each level's own run
(``scripts/worst_paths.py``), in ps:

.. code-block:: text

   lane-1125 setup: 10.1 upstream_symbol[0] -> upstream_symbol_port[0]; 10.3 reg_write_data[16] -> write_data[16];
                    10.8 reg_write_data[20]; 11.3 reg_write_data[6]; 11.8 upstream_symbol[1] -> upstream_symbol_port[1]
   lane-1125 hold:   8.8 upstream_symbol[1] (func and shift); 9.6 upstream_symbol[0] (func and shift); 10.1 reg_address[5]
   crosstalk-1125 setup: 9.4 lane1_sample[7] -> g_aggressor[1].u_delay_line.samples[7]; 11.2 lane0_sample[7];
                    12.1 lane3_error[4]; 12.5 lane1_freeze; 12.7 lane3_error[1]
   crosstalk-1125 hold:  6.3 lane2_error[0] (func and shift); 6.5 reg_write_data[17] (func and shift); 6.6 reg_write_data[4]
   chautauqua-1125 setup: 71.3 scan_in[14] -> u_lane3; 75.0 scan_in[15]; 79.3 scan_in[13]; 79.8 adc3_data[13]; 80.1 adc3_valid
   chautauqua-1125 hold:  12.0 u_search.recorded[1] -> u_search.lead_count[6] (func and shift);
                    13.6 u_master.partition_read_data_port[136] -> [138] (func and shift); 14.0 u_search.popped[9]

Every level's worst paths are its ports. What limits the next picosecond is
the partition ports' budgets (194 ps inside a partition after the
uncertainty) and, flat, the lane's FFE accumulator behind the top's trunk.

Flat timing, loop and windows
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Release 1.1 (run 17)
   * - Flat setup, SS (worst end)
     - +10.9 ps (``u_lane3/u_ffe.accumulator[217]``)
     - +3.1 ps (the same end)
   * - Flat hold, FF (worst end)
     - +12.1 ps (``u_search.lead_count[6]`` scan input)
     - +12.2 ps
   * - Flat, typical corner, setup / hold
     - +148.2 / +23.7 ps
     - not recorded
   * - DFE tap-1 loop at SS
     - +339.5 ps
     - +343.2 ps
   * - Narrowest port window, lane
     - 19.7 ps (``upstream_symbol[0]``, registers at their pins)
     - 15.4 ps, ``upstream_symbol[1]`` hold +1.1 ps
   * - Narrowest port window, crosstalk
     - 19.9 ps (``lane1_sample[7]``)
     - 18.2 ps
   * - LMS accumulators, SS
     - lane FFE +61.7, DFE +42.6, echo +79.6; crosstalk +44.1 ps
     - +38.3, +49.9, +54.5; +37.4 ps
   * - Global route, edges over the adjusted capacity
     - 0, 0, 0
     - 0, 1, 2

Power, drop, SLVT and spares
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Power at TT (mW)
     - Spare cells' share
     - Drop, VDD / VSS
     - SLVT
     - Placed cells
   * - lane-1125
     - 15.70
     - 43.7 uW (0.28%), all in the 32 spare flops
     - 0.62% / 0.69%
     - 29.0%
     - 21,613
   * - crosstalk-1125
     - 13.35
     - 87.9 uW (0.66%)
     - 0.11% / 0.13%
     - 30.2%
     - 45,864
   * - chautauqua-1125
     - 78.01 for the whole block (77.54 in run 17)
     - 86.3 uW in the top's own spares; 0.35 mW (0.45%) with the four lanes' and
       the crosstalk partition's
     - 0.39% / 0.37%
     - 12.0%
     - 7,122 (own)

The worst rail sum is VSS through a lane, 0.691% + 0.367% = 1.06% against 3%.
The spare gates' inputs are tied, so their power is leakage only; the spare
flops' clock pins take the rest.

Spares and scan
---------------

.. code-block:: text

   spares of lane: 16 clusters, 0 gate-only groups, 304 cells, 37.09 um2
   reach: 21309 cells, the farthest 17.5 um from a complete cluster, 0 beyond 20 um
   spares of crosstalk: 32 clusters, 0 gate-only groups, 608 cells, 74.18 um2
   reach: 45256 cells, the farthest 18.1 um from a complete cluster, 0 beyond 20 um
   spares of chautauqua: 31 clusters, 4 gate-only groups, 659 cells, 78.95 um2
   reach: 6463 cells, the farthest 19.8 um from a complete cluster (94 in rows too short for a scan flop served by gate-only groups), 0 beyond 20 um
   note  2 of 85 registers on cfg_clk lie beyond 20 um of a spare flop of their clock, the farthest 84.5 um at (143.5, 81.1)
   PASS the reach check fails on the lane without cluster 0

The scan shift check shifts every pattern through each of the 22 chains after
exactly its length (lane chains of 673 and 674 flops, crosstalk 942 and 943,
top 651 on ``core_clk`` and 87 on ``cfg_clk``), and the floorplan check finds
every flop on a chain. Utilization at the floorplan is 54.9% (lane) and 50.5%
(crosstalk) of synthesized cells, with the spares' 37.1 and 74.2 um2 beside
it.

Own checks
----------

``make 1125-checks`` passed: scan shift, four-state reset (no control output
unknown), the adaptation bound (3 cycles of 6), the floorplan and scan
targets of each level, the negative-rail mutants, and the spares' reach.
``make routed-figures-1125`` passed: global route overflow, port windows,
accumulators, the drop sums, SLVT and the spares' power.

Not run: release 1.0's ``make signoff`` is run 23.
