Runs
====

Each run that decided something has a record here. Figures are at SS
(0.63 V, 100 C) with 5% derates and 28 ps of setup uncertainty. Hold,
overflow and DRC are given once a run reaches the clock tree, global route
and detailed route. Area is the placed cell area of the level's own cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - lane, 16 taps
     - placement
     - -1.4
     - -1.8
     - not run
     - not run
     - not run
     - 2,263 (synthesis)
   * - 01
     - lane, 20 taps
     - placement
     - -23.7
     - not recorded
     - not run
     - not run
     - not run
     - 2,553 (synthesis)
   * - 02
     - crosstalk
     - placement
     - +18.6
     - 0
     - not run
     - not run
     - not run
     - 5,201 (synthesis)
   * - 02
     - chautauqua, equal slots
     - placement
     - -233.7
     - -11,710
     - not run
     - not run
     - not run
     - 274 (synthesis, own logic)
   * - 03
     - lane
     - placement
     - +0.1
     - 0
     - not run
     - not run
     - not run
     - 2,467 (synthesis, with SRAM)
   * - 03
     - crosstalk
     - placement
     - +16.5
     - 0
     - not run
     - not run
     - not run
     - 5,201 (synthesis)
   * - 03
     - chautauqua, sized slots
     - placement
     - +48.1
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 293 (synthesis, own logic)
   * - 06
     - lane
     - GDS, sign-off
     - +23.9
     - 0
     - +7.4 (FF)
     - 0
     - 0 router; drc passes (stock-rule markers not judged)
     - 2,722 (placed, with SRAM)
   * - 06
     - crosstalk
     - GDS
     - +9.1
     - 0
     - +6.0 (FF)
     - 3 edges, free tracks
     - 0 router
     - 5,773 (placed)
   * - 07
     - chautauqua
     - GDS, flat timing
     - +62.3 (own), +9.8 (flat)
     - 0
     - +15.6 (own), +13.8 (flat)
     - 2 edges, free tracks
     - 0 router
     - 761.5 (placed, own logic)
   * - 09
     - lane
     - whole sign-off from a clean checkout
     - +23.9
     - 0
     - +7.4 (FF)
     - 0
     - 0 router; drc passes
     - 2,722 (placed, with SRAM)
   * - 09
     - crosstalk
     - whole sign-off from a clean checkout
     - +13.8
     - 0
     - +3.2 (FF)
     - 1 edge, one track, free tracks
     - 0 router; drc passes
     - 5,763 (placed)
   * - 09
     - chautauqua
     - whole sign-off from a clean checkout, flat timing
     - +101.7 (own), +9.8 (flat)
     - 0
     - +13.7 (own), +13.7 (flat)
     - 0
     - 0 router; drc passes
     - 718 (placed, own logic)
   * - 10
     - lane, final revision
     - whole sign-off (OPEN: placed-cell goal)
     - +8.6
     - 0
     - +10.7 (FF)
     - 1 edge, one track, free tracks
     - 0 router; drc passes
     - 3,630 (placed, with SRAM)
   * - 10
     - chautauqua, final revision
     - whole sign-off, flat timing
     - +83.5 (own), +9.9 (flat)
     - 0
     - +4.2 (own), +8.0 (flat)
     - 0 (base top's routes)
     - 0 router; drc passes
     - 718 (placed, own logic, as the base)
   * - 12
     - lane, final revision, 12 FFE taps
     - GDS, partial sign-off
     - +11.5
     - 0
     - +12.3 (FF)
     - 12 edges, free tracks
     - 0 router
     - 3,000 (placed, with SRAM)
   * - 13
     - lane, crosstalk, chautauqua
     - whole sign-off of both revisions from one clean checkout
     - +23.9, +13.8, +101.7 (own)
     - 0
     - +7.4, +3.2, +13.7 (own)
     - as run 09
     - 0 router; drc passes
     - as run 09
   * - 13
     - lane, final revision
     - whole sign-off of both revisions from one clean checkout
     - +11.5
     - 0
     - +12.3 (FF)
     - 12 edges, free tracks
     - 0 router; drc passes
     - 3,000 (placed, with SRAM)
   * - 13
     - chautauqua, final revision
     - whole sign-off, flat timing
     - +14.1 (own), +5.6 (flat)
     - 0
     - +13.7 (own), +13.7 (flat)
     - 0 (base top's routes)
     - 0 router; drc passes
     - 718 (placed, own logic, as the base)
   * - 16
     - lane, crosstalk, chautauqua at 888.889 ps
     - layout attempts, partial sign-off
     - lane +7.5 to +9.5; crosstalk -5.0 to +8.8; top -68.4 to +35.6 (own)
     - not recorded
     - lane +0.8 to +4.4, crosstalk +3.4 to +6.7
     - not recorded
     - 0 router
     - lane 2,869 synthesized at 888.889 ps (the kept layouts: run 17)
   * - 17
     - lane-1125, crosstalk-1125, chautauqua-1125
     - whole sign-off from one clean checkout, flat timing
     - +8.7, +6.1, +37.6 (own), +3.1 (flat)
     - 0
     - +1.1, +5.3, +11.8 (own), +12.2 (flat)
     - 0; one edge one track over; two edges (free tracks)
     - 0 router; drc passes
     - 3,033 (lane, with SRAM), 5,864 (crosstalk), 785 (top, own logic)
   * - 18
     - lane-1125, crosstalk-1125, chautauqua-1125
     - release runs on run 17's build, release 1.1
     - as run 17
     - 0
     - as run 17
     - as run 17
     - as run 17
     - as run 17
   * - 19
     - lane-1125-rehearsal
     - metal-only change on release 1.2's routed lane, sign-off without coverage, mutants and gate simulation (not released)
     - +10.3
     - 0
     - +8.8
     - not reported (incremental)
     - 0 router; drc passes
     - 3,098 (lane with SRAM and spares, unchanged)
   * - 20
     - lane-1125, crosstalk-1125, chautauqua-1125
     - bench, coverage and mutants with the new cases, run-by-mutant trial
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 21
     - lane, crosstalk, chautauqua at 888.889 ps, with spare cells
     - layout attempts, partial sign-off
     - lane +6.6 to +10.1; crosstalk +9.4; top +66.5 (own), -11.6 to +10.9 (flat)
     - not recorded
     - lane +1.9 to +9.6; crosstalk +6.3; top +15.1 (own)
     - lane 0; crosstalk 7 to 0; top 1 to 0
     - 0 router; drc passes
     - 3,101 (lane, with SRAM and spares), 5,984 (crosstalk), 840 (top, own logic)
   * - 22
     - lane-1125, crosstalk-1125, chautauqua-1125
     - whole sign-off from one clean checkout, flat timing, release runs, release 1.2
     - +10.1, +9.4, +71.3 (own), +10.9 (flat)
     - 0
     - +8.8, +6.3, +12.0 (own), +12.1 (flat)
     - 0, 0, 0
     - 0 router; drc passes
     - 3,101 (lane, with SRAM and spares), 5,984 (crosstalk), 840 (top, own logic)
   * - 23
     - lane, crosstalk, chautauqua, lane-final, chautauqua-final
     - release 1.0 from one clean checkout after release 1.2
     - as run 13
     - 0
     - as run 13
     - as run 13
     - as run 13
     - as run 13
   * - 24
     - lane-1125, crosstalk-1125, chautauqua-1125
     - power breakdown of run 22's sign-off runs (logic power 44.75 mW)
     - as run 22
     - 0
     - as run 22
     - as run 22
     - as run 22
     - as run 22
   * - 25
     - lane-1125, crosstalk-1125 with release 1.3's clock gates
     - levers estimated, judged at global route, measured on routed partitions
     - lane +0.1; crosstalk +4.4 to +5.4
     - 0
     - lane +7.3; crosstalk +2.0 to +4.1
     - lane 0; crosstalk 3 at 0.54, 0 at 0.52
     - 0 router
     - 3,117 (lane, with SRAM and spares), 6,103 (crosstalk)
   * - 26
     - lane-1125, crosstalk-1125, chautauqua-1125
     - whole sign-off from one clean checkout, flat timing, release runs, release 1.3
     - +0.1, +1.4, +53.8 (own), +23.7 (flat)
     - 0
     - +7.3, +3.1, +13.2 (own), +12.6 (flat)
     - 0, 0, 0
     - 0 router; drc passes
     - 3,117 (lane, with SRAM and spares), 6,102 (crosstalk), 843 (top, own logic)
   * - 27
     - lane, crosstalk, chautauqua, lane-final, chautauqua-final
     - release 1.0 from one clean checkout after release 1.3
     - as run 13
     - 0
     - as run 13
     - as run 13
     - as run 13
     - as run 13
   * - 28
     - lane-1125-rehearsal
     - metal-only change on release 1.3's routed lane, --only sign-off runs (not released)
     - +0.1
     - 0
     - +7.3
     - not reported (incremental)
     - 0 router; drc passes
     - 3,117 (lane with SRAM and spares, unchanged)
   * - 30
     - lane-1125, crosstalk-1125, chautauqua-1125 (release 1.3, b57c947)
     - whole sign-off runs in the traffic window
     - +0.1, +1.4, +53.8 (own)
     - 0
     - +7.3, +3.1, +13.2 (own)
     - 0, 0, 0
     - drc passes
     - as run 26
   * - 31
     - lane-1125, crosstalk-1125
     - routed partitions with release 1.4's clock trees on release 1.3's RTL, --only timing sign-off runs
     - +2.2, +3.6
     - 0
     - +5.2, +4.7
     - 0, 0
     - not run
     - 3,210 (lane), 6,138 (crosstalk), the router's design area
   * - 32
     - lane-1125, crosstalk-1125, chautauqua-1125
     - whole sign-off from one clean checkout, release 1.4 (not released)
     - +3.4, +3.1, +20.8 (own), +1.8 (flat)
     - 0
     - +13.6, +5.5, +12.5 (own), +12.8 (flat)
     - 0, 0, 0
     - drc passes
     - 3,181 (lane, with SRAM and spares), 6,156 (crosstalk), 863 (top, own logic)

   * - 33
     - chautauqua, chautauqua-final, chautauqua-1125
     - whole sign-off and release bars (1.0.1), whole sign-off (grade), top laid out again with the alignment search mended
     - +52.5, +39.5, +74.1 (own); +9.8, +14.2, +20.0 (flat)
     - 0
     - +11.6, +11.6, +12.1 (own); +10.4, +10.4, +11.8 (flat)
     - 0, 0, 0
     - drc passes
     - 759 (top, release 1.0.1), 812 (top, grade)

Records:

- ``01-first-synthesis.rst``: cell counts and the choice of 20 FFE taps.
- ``02-equal-slots.rst``: the plan's six equal slots, which broke the channel
  limit and missed timing by 234 ps.
- ``03-revised-floorplan.rst``: slots sized from the measured areas; every
  level meets setup at placement.
- ``04-verification.rst``: testbench, coverage and mutant runs.
- ``05-own-checks.rst``: scan shift, four-state reset and adaptation bound.
- ``06-routed-partitions.rst``: clock trees, routing and GDS of the partitions.
- ``07-routed-top.rst``: the top on the routed partitions, and flat timing.
- ``08-signoff.rst``: whole sign-off runs of every level.
- ``09-closing-run.rst``: the base revision from a clean checkout, SIGNOFF PASS
  at every level, and the notch corner's routing.
- ``10-final-revision.rst``: the final revision with the echo canceller, its
  review, layout, ECO on the base top, own checks and sign-off runs.
- ``11-release-runs.rst``: release runs of the partitions.
- ``12-final-lane-size.rst``: three attempts at the final lane's size, the
  final lane with 12 FFE taps, and better tests for the final revision.
- ``13-both-revisions.rst``: both revisions from one clean ``make signoff``,
  SIGNOFF PASS at every level of each.
- ``14-release-runs.rst``: release runs of every level of both revisions,
  release 1.0.
- ``15-echo-rails.rst``: every echo tap driven to both rails, which catches
  run 13's last mutant survivor.
- ``16-speed-grade-layout.rst``: the speed grade's layout attempts at each
  level, and what each one changed.
- ``17-speed-grade-signoff.rst``: the speed grade from one clean ``make
  signoff-1125``, with the worst paths, flat timing, loop, power, drop and
  SLVT shares of every level.
- ``18-speed-grade-release.rst``: release runs of the speed grade, release
  1.1.
- ``19-metal-only-rehearsal.rst``: one change made on the spare cells of
  release 1.2's lane by the metal-only procedure, with its sign-off.
- ``20-release-1.2-bench.rst``: the bench's open gaps in the speed grade: three
  cases in the place of released runs, mutants with and without the proof's
  replacement, the negative rail and the enable rule.
- ``21-spare-cells.rst``: the speed grade laid out again with spare cells,
  the global route's overflow and the lane's upstream ports.
- ``22-release-1.2-signoff.rst``: release 1.2 from one clean ``make
  signoff-1125``, its release runs, worst paths, flat timing, power, drop,
  SLVT and spares.
- ``23-release-1.0-after-1.2.rst``: release 1.0 of both revisions from a clean
  ``make signoff`` after release 1.2, identical to run 13.
- ``24-power-breakdown-1.2.rst``: release 1.2's power by unit, threshold
  class and clock gate, its logic power (44.75 mW) and the levers for
  release 1.3.
- ``25-power-levers.rst``: release 1.3's levers, each with its estimate
  before it was built and its measured share, the attempts judged at global
  route, and what limits the next cut.
- ``26-release-1.3.rst``: release 1.3 from one clean ``make signoff-1125``,
  its breakdown beside release 1.2's, and its release runs.
- ``27-release-1.0-after-1.3.rst``: release 1.0 of both revisions from a
  clean ``make signoff`` after release 1.3, identical to run 13.
- ``28-metal-rehearsal-1.3.rst``: the metal-only rehearsal made again on
  release 1.3's lane, its change file derived anew, and its sign-off.
- ``29-traffic-window.rst``: the traffic window of the workload, its duty
  check, and release 1.3's power in traffic and over the whole run.
- ``30-traffic-breakdown-1.3.rst``: release 1.3's power in traffic by unit,
  clock branch, master and repair kind, from whole sign-off runs of a
  rebuild of b57c947 (75.61 mW of logic power).
- ``31-partition-clock-trees.rst``: release 1.4's partition clock trees,
  the port windows they give back (lane 19.7 ps, crosstalk 22.0 ps), the
  SRAM clock leaf and the clock buffers before and after.
- ``32-release-1.4.rst``: release 1.4's levers with their estimates and
  measured shares, its clean sign-off build, the traffic breakdown beside
  release 1.3's, the whole-run power, and what limits the next cut.
- ``33-alignment-search.rst``: the alignment search mended, its bench, release
  1.0.1 of both revisions with the top laid out again and its upstream wires
  held, the grade's top on the mended RTL, the write-data allowances and the
  skew between the clock pins.
