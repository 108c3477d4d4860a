Release history
===============

The speed grade is the final revision laid out again at every level for a
2.25 GS/s ADC, with ``core_clk`` at 1.125 GHz (888.889 ps) and ``cfg_clk`` at
562.5 MHz, in release 1.0's outline, pins and layers. Its levels are
``lane-1125``, ``crosstalk-1125`` and ``chautauqua-1125``, built by ``make
signoff-1125`` into ``build/1125/``. Release 1.1 was its first layout, and
release 1.2 added spare cells at every level and closed the bench's gaps.
Release 1.3 cut the grade's logic power on the workload with clock gates.
All three are closed. All three carry the two faults of the alignment
search that release 1.0.1 mends. The grade's configurations now build release 1.4, so
each of these releases is rebuilt from a checkout of its own commit.
Release 1.0 and release 1.4 are described in the README.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Figures
     - Release runs
     - Other runs
   * - 1.1
     - 53bb01e
     - one clean ``make signoff-1125`` (run 17)
     - run 18
     - layout attempts on commits af1fe53 to 4bd3565 and the working trees
       between them (run 16); release 1.0's ``make signoff`` on 53bb01e
       (run 18)
   * - 1.2
     - 49f0540
     - one clean ``make signoff-1125`` (run 22)
     - run 22
     - the rehearsal of a metal-only change on that build's lane (run 19);
       bench runs on commit 92b03b2's tree (run 20); layout attempts on the
       working trees between 92b03b2 and 49f0540 (run 21); release 1.0's
       ``make signoff`` on a clean checkout of a5c6ae8 (run 23)
   * - 1.3
     - b57c947
     - one clean ``make signoff-1125`` (run 26)
     - run 26
     - the power breakdown and levers (runs 24, 25); release 1.0 after it
       (run 27); the metal-only rehearsal (run 28); the traffic window and
       release 1.3 in traffic, rebuilt from b57c947 (runs 29, 30)

Release 1.1
-----------

The final revision was laid out again at every level at ``core_clk``
888.889 ps and ``cfg_clk`` 1,777.778 ps, from the final revision's RTL with
no change of its own. One ``make signoff-1125 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 53bb01e built it, ran its own checks, flat timing at
every corner (+3.1 ps setup, +12.2 ps hold), the loop timing (+343.2 ps), the
port windows (15.4 ps or more) and the accumulators' slack (+37.4 ps or
more), and gave SIGNOFF PASS at all three levels (run 17). Its routed DEFs
are identical to those of the clean builds of 00c2c7f, 4fa274e and bab5b2b.
Its views (``make handoff-1125``) were built from that build's databases.

Release runs (``make release-1125``: nothing open, the design's own bench
alone for mutants, figures compared with the record) give SIGNOFF PASS at
``lane-1125``, ``crosstalk-1125`` and ``chautauqua-1125`` (run 18). Release
1.0 was left unchanged. The grade has build folders, stamps, constraints and
configurations of its own, and ``make signoff`` on a clean checkout of
53bb01e rebuilt both revisions and gave SIGNOFF PASS at all five levels, each
with every recorded figure equal to run 13's (flat +9.8 and +5.6 ps, loop
+389.2 and +341.6 ps, run 18). **Release 1.1 is the build of commit
53bb01e.**

Open at release 1.1, and what release 1.2 made of it:

- The crosstalk partition's mutant check was at its bar. It read 26 of 30
  when the sign-off command's proof that one Booth sign mutant changes no
  output finished, and 25 of 30 when that proof was cut off, which happened
  in three of eight runs of the same inputs (runs 17 and 18). Two survivors
  change an output that no locked case showed (victim 0's
  ``correction_valid`` reset value, and a delay-line valid bit that only skew
  and valid gaps together reach). Release 1.2's cases raise the partition to
  27 of 30 without the proof's replacement, so that release no longer rests
  on the proof (runs 20 and 22).
- Flat timing kept +3.1 ps at ``u_lane3``'s FFE accumulator, which kept
  +38.3 ps or more in the lane's own run (review case G1). The top's trunk,
  and ``u_lane3``'s tap held 17 ps behind for the top's inputs into that
  lane, took the rest. One more LMS stage was the fix held in reserve, and
  the lane's own run did not call for it (run 17). Release 1.2 reads
  +10.9 ps there (run 22).
- The lane's upstream port registers stood 22 to 29 um from their pins, and
  ``upstream_symbol[1]`` kept +1.1 ps of hold at FF (a window of 19.6 ps
  with its setup). Release 1.2 fences them at their pins, with SLVT hold
  padding, and the narrowest lane window is 19.7 ps (runs 21 and 22).
- Global route left one gcell edge of the crosstalk partition and two of the
  top one or two tracks over the adjusted capacity, each with free tracks.
  Release 1.2 ends global route with no edge over it at any level (run 22).
- The top's routed repair counts port delays from the register that was at
  the mean clock arrival after the tree, and read the wire from
  ``scan_in[15]`` to ``u_lane3`` 20 ps better than sign-off in attempt 7, so
  it aims at 45 ps (run 16). In release 1.2, holding 20% of the top's M2 and
  M3 instead of 25%, tried against one gcell edge of overflow, cost that
  path 22 ps in flat timing and was taken back (run 21).

Release 1.2
-----------

Release 1.2 is the speed grade with spare cells at every level and the
bench's gaps closed, but for two crosstalk survivors that no chip output
shows. One ``make signoff-1125 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 49f0540 (43 minutes) gave SIGNOFF PASS at ``lane-1125`` (29
passed), ``crosstalk-1125`` (28) and ``chautauqua-1125`` (30), with every own
check passing (run 22). Its routed DEFs are identical to those of run 21's
last attempts. Release runs (``make release-1125``: nothing open, the
design's own bench alone for mutants, figures compared with the record) on
that build give SIGNOFF PASS at all three levels (30, 29 and 31 passed). The
crosstalk partition's release run catches 28 of 30 mutants, and 27 without
the proof's replacement. **Release 1.2 is the build of commit 49f0540**
(run 22).

- Spare clusters: 16 in each lane, 32 in the crosstalk partition, 31 and 4
  gate-only groups in the top, every cell within 20 um of one
  (doc/integration.rst, "Spare cells").
- Three cases replace released runs in the grade, each repeating the run it
  replaces: ``skew_sweep``, ``overflow_rails`` (every LMS accumulator at the
  negative rail) and ``enable_timing`` (enable writes with updates in
  flight, whose rule the specification now gives) (run 20).
- The metal-only procedure (``eco/metal.mk``) was rehearsed on release 1.2's
  lane: one spare flop and eight spare gates, 18 nets rerouted, no cell
  added, removed or moved, and the rehearsal's sign-off passed every check
  it ran (run 19).
- ``make signoff`` on a clean checkout of a5c6ae8 laid release 1.0 out again
  and gave SIGNOFF PASS at all five levels, its routed DEFs identical to
  run 13's and its figures within the record (run 23).

Open at release 1.2:

- Two of the crosstalk partition's survivors that the plan asked cases for
  cannot be shown at the chip's outputs, so no case of the chip-level bench
  can catch them. Victim 0's ``correction_valid`` reset value (mutant 9)
  changes only the cycle after reset, when lane 0's window valid flags are
  still low. An inner window place's valid bit (mutant 16, and 8 at the
  top) changes one word's ``wv``, which every five-word ``dv`` holding it
  also holds with a valid neighbour. The sign-off command's proof sees them
  at the partition's own ports. A bench of the partition alone would show
  them, but it would count only as an extra bench, not at a release. The
  partition reads 27 of 30 without the proof's replacement of the Booth
  sign mutant, and 28 with it (runs 20 and 22).
- ``lane-1125`` reads exactly 26 of 30 without the proof's replacement of
  its carry-save mutant (27 with it), and its other survivors change no chip
  output either (run 20). At the top, one mutant (a crosstalk reset term) is
  caught only by an extra bench, which does not count at a release, as in
  release 1.1.
- A DFE update at the negative rail is one LSB, so a rail constant wrong in
  its lowest bit is undone by the next update and shows only in a DFE tap
  whose last update clipped (7 of 16 when every tap has it). The FFE, echo
  and crosstalk updates clip at every step and are covered in full (run 20).
- The specification says that an adaptation enable bit is read when an
  update is written to its tap, as the RTL does, so a cleared tap no longer
  changes once the write's response has come back. The model follows it and
  writes every released case unchanged. The case ``enable_timing`` (in place
  of ``tap_enable`` at every level of the grade) writes each enable register
  while updates are in flight. Its first update that a cleared bit must stop
  is written 34 to 37 cycles after the write's action, just past the 32-cycle
  access bound of the cases. The bench's writes answer 10 to 14 cycles after
  their action, so those updates come 20 to 27 cycles after the response. An
  enable held back 24 cycles fails the case, and one that lets updates
  through for less than about 20 cycles after the response passes it
  (run 20).
- The top needed 31 spare clusters and 4 gate-only groups, against the
  plan's 16 to 20, because a cell of a 10.8 um channel is within 20 um of a
  centre only up to about 14 um along it. The west margin's cells are served
  by gate-only groups, with the nearest ``core_clk`` spare flops 36 to 79 um
  away, and two ``cfg_clk`` registers of the row channel near (144, 81) lie
  about 85 um from the nearest ``cfg_clk`` spare flop (run 21).
- The picture rule's outlines draw nothing, because the batch layout viewer
  accepts no selection. The spare pictures (``runs/*-1125-spares.png``)
  leave every other cell and wire out instead.
- The metal-only rehearsal is not released. Coverage, mutants and gate
  simulation were not run on it, and the specification does not describe
  its STATUS bit (run 19).
- The top's spare flops hang on the nearest register group's tap in
  ``flow/chautauqua/clock_tree.tcl``, which release 1.0's top also reads, so
  release 1.0's top stamp changed. Run 23 shows release 1.0 unchanged.
- Flat timing keeps +10.9 ps at ``u_lane3``'s FFE accumulator, which keeps
  +61.7 ps or more in the lane's own run (review case G1). One more LMS
  stage is still the fix held in reserve, and no run called for it (runs 17
  and 22).

Release 1.3
-----------

Release 1.3 is the build of commit b57c947. One clean ``make signoff-1125
SIGNOFF_FLAGS=--record`` built the grade's three levels, ran the own checks
and gave SIGNOFF PASS at ``lane-1125``, ``crosstalk-1125`` and
``chautauqua-1125``, and its release runs passed (run 26). Logic power at TT
on ``echo_workload`` was 36.13 mW over the whole run, 80.7% of release 1.2's
44.75 mW (runs 24, 26). Clock gates stop the FFE's sample line and tree
stages, the DFE's Y delay, the echo symbol line and the crosstalk
partition's delay lines, products and sums in the cycles in which they would
load their own value (``grade/1125-power.patch``, run 25), so the ports
behave as release 1.2's in every cycle. The metal-only rehearsal was made
on its lane (run 28, not released), and ``make signoff`` after it rebuilt
release 1.0 with run 13's routed DEFs (run 27).

Open at release 1.3, and what release 1.4 made of it:

- The cut came from the 69% of the workload in which no ADC word arrives.
  In traffic the gates stay open, and logic power is 75.61 mW, measured in
  the traffic window from whole sign-off runs of a rebuild of b57c947 (run
  30). Release 1.4 cuts it with RTL levers and a lower clock tree.
- The gated leaves clock later than the free-running port registers, and
  the port windows fell to 10.8 ps (lane) and 12.7 ps (crosstalk). The
  cause was the 5% derate on the longer tree, not skew (run 31); release
  1.4's tree gives them back.
- ``crosstalk-1125`` caught exactly 26 of 30 mutants; the lane's and the
  top's control survivors 102 show only with a constant non-zero input word
  while taps adapt, which no released case drives (run 26).

Figures
-------

Each figure names its run. Release 1.0's columns and release 1.4's are in
the README's table.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Release 1.1, 1,125 MHz
     - Release 1.2, spare cells
     - Release 1.3, clock gates
   * - ``core_clk`` setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty
     - slack >= 0
     - lane +8.7 ps, crosstalk +6.1 ps, top's own +37.6 ps; flat +3.1 ps (run
       17)
     - lane +10.1 ps, crosstalk +9.4 ps, top's own +71.3 ps; flat +10.9 ps (run
       22)
     - lane +0.1 ps (a budgeted port path), crosstalk +1.4 ps, top's own
       +53.8 ps; flat +23.7 ps (run 26)
   * - Hold at SS, TT and FF, 10 ps uncertainty
     - slack >= 0
     - lane +1.1 ps, crosstalk +5.3 ps, top's own +11.8 ps; flat +12.2 ps;
       every partition port's setup and hold together 15.4 ps or more (run 17)
     - lane +8.8 ps, crosstalk +6.3 ps, top's own +12.0 ps; flat +12.1 ps;
       every partition port's setup and hold together 19.7 ps or more, the
       lane's upstream port registers at their pins (run 22)
     - lane +7.3 ps, crosstalk +3.1 ps, top's own +13.2 ps; flat +12.6 ps
       (run 26)
   * - Scan shift at 100 MHz (mode ``shift``)
     - slack >= 0
     - 22 chains shift through (run 17)
     - 22 chains shift through at their new lengths (run 22)
     - setup +2.28 ns or more (run 26)
   * - Port budgets (ADC 380, upstream 420, decoder 470, AXI 1,030 ps)
     - met, from the mean clock arrival
     - met at every level with the grade's budgets; port skew 4.2, 3.9, 18.3 ps
       (run 17)
     - met at every level with the grade's budgets; port skew 4.6, 4.9, 25.7 ps
       (run 22)
     - met at every level; narrowest window of setup and hold 10.8 ps
       (lane) and 12.7 ps (crosstalk), at least 10 ps; LMS accumulators
       +37.0 ps or more in the partitions' runs (run 26)
   * - Throughput
     - 1.0 symbol per pair per cycle
     - 1.0 on the ``echo_workload`` run, canceller on (run 17)
     - 1.0 on the ``echo_workload`` run, canceller on (run 22)
     - 1.0 (echo_workload run, canceller on) (run 26)
   * - DFE tap 1 in one cycle
     - one-cycle loop
     - +343.2 ps at 888.889 ps (run 17)
     - +339.5 ps at 888.889 ps (run 22)
     - +321.9 ps (run 26)
   * - Crosstalk adaptation
     - <= 6 core cycles, ports included
     - 3 cycles (run 17)
     - 3 cycles (run 22)
     - 3 cycles (run 26)
   * - Lane utilization
     - 54% at the start (final revision)
     - 54.9% at the floorplan; 64.1% routed (run 17)
     - 54.9% at the floorplan, spares 37.1 um2 (0.8%) beside it; 65.5% routed
       (run 22)
     - 55.1% at the floorplan (target 54% within 3 points); 62.9% placed
       (run 26)
   * - Crosstalk utilization
     - 50%
     - 50.5% at the floorplan (run 17)
     - 50.5% at the floorplan, spares 74.2 um2 (0.7%) beside it (run 22)
     - 51.8% at the floorplan (target 50% within 3 points) (run 26)
   * - Channels between partitions
     - <= 12 um
     - 10.8 um (run 17)
     - 10.8 um (run 22)
     - 10.82 um (run 26)
   * - Routing layers
     - partitions M1-M6, top M1-M7
     - partitions M1-M6, top M1-M7, held by the flow and the routing check of
       sign-off (run 17)
     - partitions M1-M6, top M1-M7, held by the flow and the routing check of
       sign-off (run 22)
     - the same (run 26)
   * - SLVT share, routed
     - <= 35% of cells at every level
     - lane 30.0%, crosstalk 30.8%, top 17.6% (run 17)
     - lane 29.0%, crosstalk 30.2%, top 12.0% (run 22)
     - lane 28.6%, crosstalk 29.3%, top 11.9% (run 26)
   * - Static IR drop
     - 3% per rail, 2% in a partition and 1% at the top
     - lane 0.69%, crosstalk 0.22%, top 0.39%; worst rail sum 1.06% (run 17)
     - lane 0.69%, crosstalk 0.13%, top 0.39%; worst rail sum 1.06% (run 22)
     - lane 0.69%, crosstalk 0.17%, top 0.36%; worst rail sum 1.03% (run
       26)
   * - Cells
     - about 21,000 a final lane, 20,000 crosstalk, 9,000 top
     - lane 20,836, crosstalk 44,644, top 6,933 own (placed) (run 17)
     - lane 21,613, crosstalk 45,864, top 7,122 own (placed, spares included)
       (run 22)
     - lane 21,726, crosstalk 47,356, top 7,174 placed (run 26)
   * - Global route
     - no overflow
     - lane 0; crosstalk one edge one track over, top two edges, with free
       tracks (run 17)
     - 0 edges over the adjusted capacity at every level (run 22)
     - no edge over its adjusted capacity at any level (run 26)
   * - Spare cells (release 1.2)
     - every cell within 20 um of a complete cluster
     - none
     - lane 16 clusters, 304 cells, 37.1 um2; crosstalk 32, 608, 74.2 um2; top
       31 and 4 gate-only groups, 659, 79.0 um2; farthest cell 17.5, 18.1, 19.8
       um; 0.35 mW of 78.0 mW at TT, all in the spare flops (run 22)
     - every cell within 20 um; 304, 608, 660 spare cells; spare flops on
       free-running leaves; every ``cfg_clk`` register within 20 um of a
       ``cfg_clk`` spare flop (run 26)
   * - Logic power at TT on ``echo_workload``
     - release 1.3: at most 90% of release 1.2's
     - -
     - 44.75 mW (run 24)
     - 36.13 mW over the whole run, 80.7% of release 1.2's; 75.61 mW in
       traffic (runs 26, 30)
   * - Coverage
     - 90% of lines and branches
     - lane 100% / 99.4%; crosstalk 100% / 96.0%; top 100% / 99.7% (run 17)
     - lane 100% / 99.4%; crosstalk 100% / 98.0%; top 100% / 99.7% (run 22)
     - lines 100%, branches 99.4%, 98.4%, 99.7% (run 26)
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - lane 27/18, crosstalk 26/20, top 29/18 (run 17)
     - lane 27/18, crosstalk 28/20 (27 of 30 without the proof's replacement),
       top 29/18 (run 22)
     - lane 27/18, crosstalk 26/16, top 29/18 (run 26)
   * - Equivalence
     - final netlist equal to the RTL
     - proved at every level (run 17)
     - proved at every level (run 22)
     - proved at every level (run 26)
   * - Scan
     - 22 chains, one clock each
     - 22 chains shift through (run 17)
     - 22 chains, the spare flops on them (run 22)
     - 22 chains shift through in simulation (run 26)
   * - Reset
     - no control output unknown after reset
     - none at any level (run 17)
     - none at any level (run 22)
     - none at any level (run 26)
   * - Outline and pins
     - fixed at RTL freeze
     - release 1.0's pins, pin order and outline at every level (0 changes)
       (run 17)
     - release 1.0's pins, pin order and outline at every level (0 changes)
       (run 22)
     - release 1.0's outline, pins and pin order at every level, 0 changes
       (run 26)
   * - DRC, LVS
     - no error class beyond a stock block's
     - pass at every level (sampled DRC windows) (run 17)
     - pass at every level (sampled DRC windows) (run 22)
     - pass at every level (run 26)
   * - Sign-off
     - SIGNOFF PASS at every level
     - PASS, PASS, PASS (run 17)
     - PASS, PASS, PASS (run 22)
     - PASS, PASS, PASS (run 26)
   * - Release
     - ``--release`` bars at every level
     - PASS, PASS, PASS (run 18)
     - PASS, PASS, PASS (run 22)
     - PASS, PASS, PASS (run 26)
