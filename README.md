# Chautauqua-DFE

Chautauqua-DFE is the four-pair receive equalizer of the extender receiver
chip. Each cable pair has a lane that equalizes two 8-bit ADC samples per
cycle with a T/2 feed-forward equalizer, cancels far-end crosstalk from the
other three pairs, slices the Tomlinson-Harashima precoded PAM-16 with a
modulo slicer behind a residual DFE, and writes one symbol per cycle into a
deskew FIFO. The top aligns the four pairs on their markers and frames one
symbol per pair per cycle (about 17 Gb/s raw) for the decoder. It is built
hierarchically in ASAP7 at 1.0625 GHz: four instances of the `lane`
partition, one `crosstalk` partition and the `chautauqua` top. A speed
grade of the final revision runs at 1.125 GHz for a 2.25 GS/s ADC, in the
same outline, pins and layers (release 1.1), and carries spare cells for
metal-only fixes in release 1.2.

![Routed top, run 09](doc/chautauqua.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the design
reviews are in [doc/design_review.rst](doc/design_review.rst) and the notes for
chip integration, with what differs between the revisions, are in
[doc/integration.rst](doc/integration.rst).

## Status

Two revisions are built. The base revision has no echo canceller and 20 FFE
taps. The final revision adds a 24-tap echo canceller to every lane as an ECO
(`eco/final.patch`, `eco/final.mk`) and has 12 FFE taps, the low end of the
range that the requirements accept, to pay for it: only the lane is laid out
again, in the same outline and with the same pins, the crosstalk partition is
the base revision's, and the top is the base top's routed database linked to
the new lane.

- **Both revisions are signed off.** One `make signoff SIGNOFF_FLAGS=--record`
  from a clean checkout of commit 97c26c6 (empty build folder, limits copied
  afresh) built both revisions, ran the own checks and gave SIGNOFF PASS at
  `lane`, `crosstalk`, `chautauqua`, `lane-final` and `chautauqua-final`
  (run 13). The base revision's layouts are identical, DEF for DEF, to those
  of runs 09 and 10.
- **Hand-off views** of both revisions (`make handoff`: GDS, LEF, Liberty at
  three corners, netlist, SPEF, SDC and a manifest for every level) were
  built from run 13's databases.
- **Release 1.0** is the build of commit 97c26c6. Release runs
  (`signoff run --release`, nothing open, the design's own bench alone for
  mutants, figures compared with the record) give SIGNOFF PASS at all five
  levels (run 14). The base levels ran on a clean build of 9b62b41 whose
  layouts, views and netlists are identical to 97c26c6's. Later commits add
  final cases only (run 15); the layouts and views are unchanged.
- **Speed grade 1,125 MHz.** The final revision is laid out again at every
  level at `core_clk` 888.889 ps and `cfg_clk` 1,777.778 ps (levels
  `lane-1125`, `crosstalk-1125` and `chautauqua-1125`, build folder
  `build/1125/`), from the final revision's RTL with no change of its own.
  One `make signoff-1125 SIGNOFF_FLAGS=--record` from a clean checkout of
  commit 53bb01e built it, ran its own checks, flat timing at every corner
  (+3.1 ps setup, +12.2 ps hold), the loop timing (+343.2 ps), the port
  windows (15.4 ps or more) and the accumulators' slack (+37.4 ps or more),
  and gave SIGNOFF PASS at all three levels (run 17). Its views
  (`make handoff-1125`) were built from that build's databases. The
  crosstalk partition's mutant check is at its bar: it reads 26 of 30 when
  the sign-off command's proof that one Booth mutant changes no output
  finishes, and 25 of 30 when that proof is cut off, which happened in three
  of eight runs of the same inputs (runs 17 and 18); release 1.2 no longer
  rests on that proof.
- **Release 1.2** is the speed grade with spare cells at every level and the
  bench's gaps closed, but for two crosstalk survivors that no chip output
  shows (open items), built by one `make signoff-1125
  SIGNOFF_FLAGS=--record` from a clean checkout of commit 49f0540 (43
  minutes), which gave SIGNOFF PASS at `lane-1125` (29 passed),
  `crosstalk-1125` (28) and `chautauqua-1125` (30), with every own check
  passing (run 22). Release runs (`make release-1125`: nothing open, the
  design's own bench alone for mutants, figures compared with the record)
  on that build give SIGNOFF PASS at all three levels (30, 29 and 31
  passed); the crosstalk partition's release run catches 28 of 30 mutants,
  27 without the proof's replacement. **Release 1.2 is the build of commit
  49f0540** (run 22). Spare clusters: 16 in each lane, 32 in
  the crosstalk partition, 31 and 4 gate-only groups in the top, every cell
  within 20 um of one (doc/integration.rst, "Spare cells"). Three cases
  replace released runs in the grade, each repeating the run it replaces:
  `skew_sweep`, `overflow_rails` (every LMS accumulator at the negative
  rail) and `enable_timing` (enable writes with updates in flight, whose
  rule the specification now gives) (run 20). The crosstalk partition
  catches 27 of 30 mutants without the proof's replacement. The metal-only
  procedure (`eco/metal.mk`) was rehearsed on release 1.2's lane: one spare
  flop and eight spare gates, 18 nets rerouted, no cell added, removed or
  moved, and the rehearsal's sign-off passed every check it ran (run 19).
- **Release 1.1** is the speed grade on the build of commit 53bb01e, and is
  rebuilt from a checkout of that commit: the configurations of the grade
  now build release 1.2. Release
  runs (`make release-1125`: nothing open, the design's own bench alone for
  mutants, figures compared with the record) give SIGNOFF PASS at
  `lane-1125`, `crosstalk-1125` and `chautauqua-1125` (run 18). Release 1.0
  is unchanged: the grade has build folders, stamps, constraints and
  configurations of its own, and `make signoff` on a clean checkout of
  53bb01e rebuilt both revisions and gave SIGNOFF PASS at all five levels,
  each with every recorded figure equal to run 13's (flat +9.8 and +5.6 ps,
  loop +389.2 and +341.6 ps, as in run 13; run 18).

The final lane reached its targets at the third of three attempts (run 12):
the leanest arithmetic left it at 25,048 placed cells and 66.5% at the start
with 20 FFE taps, synthesis for area returned the same netlist, and 12 FFE
taps give 20,488 cells and 54.9%. On the test cases' channels the slicer error
without echo rises from 0.13 to 0.14 lu rms with 12 taps (review case E1).

RTL freeze: the RTL of commit 0bc8dbd is frozen. Every later change to `rtl/`
names in its commit message the report, review or failing test that calls for
it. The final revision's RTL lives only in `eco/final.patch`, which make
applies to a copy of `rtl/`, `tb/` and `tests/`.

Each figure names its run in [runs/](runs/). Runs 01 to 03 were made on the
RTL and flow of commit 50e867e, run 04 on commit 3cd84f3, run 05 on commit
1eadb2b, runs 06 and 07 on commit 56e350e, run 08 on the layouts of commit
e132bd3, run 09 on commit 1d3c694, runs 10 and 11 on commits e09224f and
0f09bd5, runs 12 and 13 on commit 97c26c6, run 14 on the builds of
9b62b41 (base) and 97c26c6 (final), and run 15 on commit 46ed027, whose final
cases drive every echo tap to both rails. Run 15 repeated the final levels'
bench, coverage and mutant checks on the layouts of run 13; their other checks
are run 13's. The speed grade's layout attempts (run 16) were made on commits
af1fe53 to 4bd3565 and the working trees between them; its figures come from
the clean build of commit 53bb01e (run 17), whose routed DEFs are identical to
those of the clean builds of 00c2c7f, 4fa274e and bab5b2b, and its release runs
(run 18) from that build. Release 1.2's bench runs (run 20) were made on
commit 92b03b2's tree, its layout attempts (run 21) on the working trees
between 92b03b2 and 49f0540, and its figures come from the clean build of
commit 49f0540 (run 22), whose routed DEFs are identical to those of run 21's
last attempts; the metal-only rehearsal (run 19) ran on that build's lane.
Run 23 is release 1.0's `make signoff` on a clean checkout of a5c6ae8.
The picture above is `make pictures`' drawing of the routed base top (run 09,
identical in run 13); the routed lanes and the crosstalk partition are beside
the run records.

| Target (specification) | Limit | Base revision | Final revision | Release 1.1, 1,125 MHz (run in brackets) | Release 1.2, spare cells (run in brackets) | Run (release 1.0) |
|---|---|---|---|---|---|---|
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | slack >= 0 | lane +23.9 ps, crosstalk +13.8 ps, top's own +101.7 ps; flat +9.8 ps | lane +11.5 ps, top's own +14.1 ps (the E9 path through the lane's view); flat +5.6 ps | lane +8.7 ps, crosstalk +6.1 ps, top's own +37.6 ps; flat +3.1 ps (17) | lane +10.1 ps, crosstalk +9.4 ps, top's own +71.3 ps; flat +10.9 ps (22) | 13 |
| Hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | lane +7.4 ps, crosstalk +3.2 ps, top's own +13.7 ps; flat +13.7 ps | lane +12.3 ps, top's own +13.7 ps; flat +13.7 ps | lane +1.1 ps, crosstalk +5.3 ps, top's own +11.8 ps; flat +12.2 ps; every partition port's setup and hold together 15.4 ps or more (17) | lane +8.8 ps, crosstalk +6.3 ps, top's own +12.0 ps; flat +12.1 ps; every partition port's setup and hold together 19.7 ps or more, the lane's upstream port registers at their pins (22) | 13 |
| Scan shift at 100 MHz (mode `shift`) | slack >= 0 | setup +2.29 ns or more, hold as in `func` | setup +2.28 ns or more | 22 chains shift through (17) | 22 chains shift through at their new lengths (22) | 13 |
| Port budgets (ADC 380, upstream 420, decoder 470, AXI 1,030 ps) | met, from the mean clock arrival | met at every level; port skew 5.2, 4.6, 24.3 ps | met; lane port skew 7.3 ps | met at every level with the grade's budgets; port skew 4.2, 3.9, 18.3 ps (17) | met at every level with the grade's budgets; port skew 4.6, 4.9, 25.7 ps (22) | 13 |
| Throughput | 1.0 symbol per pair per cycle | 1.0 (workload run) | 1.0 (echo_workload run, canceller on) | 1.0 (echo_workload run, canceller on) (17) | 1.0 (echo_workload run, canceller on) (22) | 13 |
| DFE tap 1 in one cycle | one-cycle loop | loop register to register +389.2 ps at SS | +341.6 ps | +343.2 ps at 888.889 ps (17) | +339.5 ps at 888.889 ps (22) | 13 |
| Crosstalk adaptation | <= 6 core cycles, ports included | 3 cycles, counted in the netlists | 3 cycles | 3 cycles (17) | 3 cycles (22) | 13 |
| Lane utilization | 54% at the start (final revision) | 50.5% at the floorplan | 54.9% at the floorplan; 63.4% placed | 54.9% at the floorplan; 64.1% routed (17) | 54.9% at the floorplan, spares 37.1 um2 (0.8%) beside it; 65.5% routed (22) | 12, 13 |
| Crosstalk utilization | 50% | 49.7% at the floorplan | the base partition | 50.5% at the floorplan (17) | 50.5% at the floorplan, spares 74.2 um2 (0.7%) beside it (22) | 13 |
| Channels between partitions | <= 12 um | 10.8 um | the same | 10.8 um (17) | 10.8 um (22) | 13 |
| Routing layers | partitions M1-M6, top M1-M7 | held by the flow and sign-off's routing check | the same | the same (17) | the same (22) | 13 |
| SLVT share, routed | <= 35% of cells at every level | lane 15.1%, crosstalk 24.8%, top 12.0% | lane 23.9%, top 12.0% | lane 30.0%, crosstalk 30.8%, top 17.6% (17) | lane 29.0%, crosstalk 30.2%, top 12.0% (22) | 13 |
| Static IR drop | 3% per rail, 2% in a partition and 1% at the top | lane 0.65%, crosstalk 0.14%, top 0.39%; worst rail sum 1.02% | lane 0.65%; top 0.36%; worst rail sum 0.99% | lane 0.69%, crosstalk 0.22%, top 0.39%; worst rail sum 1.06% (17) | lane 0.69%, crosstalk 0.13%, top 0.39%; worst rail sum 1.06% (22) | 13 |
| Cells | about 21,000 a final lane, 20,000 crosstalk, 9,000 top | lane 18,681, crosstalk 44,194, top 6,121 own (placed) | lane 20,488 (goal 18,900 to 23,100) | lane 20,836, crosstalk 44,644, top 6,933 own (placed) (17) | lane 21,613, crosstalk 45,864, top 7,122 own (placed, spares included) (22) | 13 |
| Global route | no overflow | top 0; crosstalk one edge one track over, lane 0 | lane 12 edges one track over (free tracks); top 0 (base routes) | lane 0; crosstalk one edge one track over, top two edges, with free tracks (17) | 0 edges over the adjusted capacity at every level (22) | 12, 13 |
| Spare cells (release 1.2) | every cell within 20 um of a complete cluster | none | none | none | lane 16 clusters, 304 cells, 37.1 um2; crosstalk 32, 608, 74.2 um2; top 31 and 4 gate-only groups, 659, 79.0 um2; farthest cell 17.5, 18.1, 19.8 um; 0.35 mW of 78.0 mW at TT, all in the spare flops (22) | - |
| Coverage | 90% of lines and branches | 100% of lines, 96.0 to 99.3% of branches | lane 100% / 99.4%; top 100% / 99.7% | lane 100% / 99.4%; crosstalk 100% / 96.0%; top 100% / 99.7% (17) | lane 100% / 99.4%; crosstalk 100% / 98.0%; top 100% / 99.7% (22) | 13, 15 |
| Mutants | 26 of 30, 14 of 20 in control | lane 26/19, crosstalk 26/20, top 29/17 | lane 27/18, top 29/18 (run 15); every survivor shown equivalent | lane 27/18, crosstalk 26/20, top 29/18 (17) | lane 27/18, crosstalk 28/20 (27 of 30 without the proof's replacement), top 29/18 (22) | 12, 13, 15 |
| Equivalence | final netlist equal to the RTL | proved at every level | proved | proved at every level (17) | proved at every level (22) | 13 |
| Scan | 22 chains, one clock each | every chain shifts through in simulation | the same, with the final lane's chains | 22 chains shift through (17) | 22 chains, the spare flops on them (22) | 13 |
| Reset | no control output unknown after reset | none at any level | none | none at any level (17) | none at any level (22) | 13 |
| Outline and pins | fixed at RTL freeze | die-area goal at every level | lane pins and outline frozen (0 changes); top's netlist, tree, placement, pins and outline frozen (0 changes) | release 1.0's pins, pin order and outline at every level (0 changes) (17) | release 1.0's pins, pin order and outline at every level (0 changes) (22) | 13 |
| DRC, LVS | no error class beyond a stock block's | pass at every level (sampled DRC windows) | pass | pass at every level (sampled DRC windows) (17) | pass at every level (sampled DRC windows) (22) | 13 |
| Sign-off | SIGNOFF PASS at every level | PASS, PASS, PASS | PASS, PASS | PASS, PASS, PASS (17) | PASS, PASS, PASS (22) | 13 |
| Release | `--release` bars at every level | PASS, PASS, PASS | PASS, PASS | PASS, PASS, PASS (18) | PASS, PASS, PASS (22) | 14 |

Open items, and what was noticed and left alone:

- Release 1.2: two of the crosstalk partition's survivors that the plan
  asked cases for cannot be shown at the chip's outputs, so no case of the
  chip-level bench can catch them: victim 0's `correction_valid` reset value
  (mutant 9) changes only the cycle after reset, when lane 0's window valid
  flags are still low, and an inner window place's valid bit (mutant 16, and
  8 at the top) changes one word's `wv`, which every five-word `dv` holding
  it also holds with a valid neighbour. The sign-off command's proof sees
  them at the partition's own ports. A bench of the partition alone would
  show them, but it would count only as an extra bench, not at a release.
  The partition reads 27 of 30 without the proof's replacement of the Booth
  sign mutant, and 28 with it (runs 20, 22).
- Release 1.2: `lane-1125` reads exactly 26 of 30 without the proof's
  replacement of its carry-save mutant (27 with it); its other survivors
  change no chip output either (run 20). At the top, one mutant (a crosstalk
  reset term) is caught only by an extra bench, which does not count at a
  release, as in release 1.1.
- Release 1.2: a DFE update at the negative rail is one LSB, so a rail
  constant wrong in its lowest bit is undone by the next update and shows
  only in a DFE tap whose last update clipped (7 of 16 when every tap has
  it). The FFE, echo and crosstalk updates clip at every step and are
  covered in full (run 20).
- Release 1.2: `enable_timing` pins the enable rule at the cases' 32-cycle
  access bound. An enable that lets updates through for less than about 20
  cycles after the write's response would pass it (run 20).
- Release 1.2: the top needed 31 spare clusters and 4 gate-only groups,
  against the plan's 16 to 20, because a cell of a 10.8 um channel is within
  20 um of a centre only up to about 14 um along it. The west margin's cells
  are served by gate-only groups, with the nearest `core_clk` spare flops 36
  to 79 um away, and two `cfg_clk` registers of the row channel near
  (144, 81) lie about 85 um from the nearest `cfg_clk` spare flop (run 21).
- The picture rule's outlines draw nothing: the batch layout viewer accepts
  no selection. The spare pictures (`runs/*-1125-spares.png`) leave every
  other cell and wire out instead.
- Release 1.2: the metal-only rehearsal is not released; coverage, mutants
  and gate simulation were not run on it, and the specification does not
  describe its STATUS bit (run 19).
- Release 1.2: the top's spare flops hang on the nearest register group's
  tap in `flow/chautauqua/clock_tree.tcl`, which release 1.0's top also
  reads, so release 1.0's top stamp changed. `make signoff` on a clean
  checkout of a5c6ae8 laid release 1.0 out again and gave SIGNOFF PASS at
  all five levels, its routed DEFs identical to run 13's and its figures
  within the record (run 23).
- Speed grade: flat timing keeps +10.9 ps at `u_lane3`'s FFE accumulator,
  which keeps +61.7 ps or more in the lane's own run (review case G1). The
  top's trunk, and `u_lane3`'s tap held 17 ps behind for the top's inputs
  into that lane, take the rest. One more LMS stage is the fix held in
  reserve; no run called for it (runs 17, 22).
- Speed grade: the top's routed repair counts port delays from the register
  that was at the mean clock arrival after the tree, and read the wire from
  `scan_in[15]` to `u_lane3` 20 ps better than sign-off in attempt 7; it
  therefore aims at 45 ps (run 16). Holding 20% of the top's M2 and M3
  instead of 25%, tried against one gcell edge of overflow, cost that path
  22 ps in flat timing and was taken back (run 21).

- The upstream wire to `u_lane2` is 230 ps against the 150 ps that the lane's
  budget assumes (E9, doc/integration.rst). Flat timing kept +65.6 ps on that
  path with run 10's final lane; with the 12-tap lane it is the worst flat
  setup path of the final revision, at +5.6 ps.
- For more margin on the upstream path we would place the final lane's
  upstream port registers next to their pins, which its budget does not
  require; the budgets stay those of the base lane.
- The crosstalk partition's hold margin fell from +6.0 to +3.2 ps and the
  top's own from +15.6 to +13.7 ps when the corner fix moved the crosstalk
  register pins, while their setup margins grew by 4.7 and 39 ps. Tries to
  move the margin back cost more setup than they gained (run 09).
- The specification now says that an adaptation enable bit is read when an
  update is written to its tap, as the RTL does, so a cleared tap no longer
  changes once the write's response has come back; the model follows it and
  writes every released case unchanged. The speed grade's case
  `enable_timing` (in place of `tap_enable` at every level) writes each enable
  register while updates are in flight. Its first update that a cleared bit
  must stop is written 34 to 37 cycles after the write's action, just past
  the 32-cycle access bound of the cases. The bench's writes answer 10 to 14
  cycles after their action, so those updates come 20 to 27 cycles after the
  response: an enable held back 24 cycles fails the case, and one that lets
  updates through for less than about 20 cycles after the response passes it.
- Mutant survivors of the base revision are listed in runs 04 and 09; the
  base revision's benches are frozen, so their better tests live only in the
  final revision's cases (run 12).
- The negative saturation of the FFE, DFE and crosstalk accumulators is
  reached only by the speed grade's case `overflow_rails`; release 1.0's
  cases are locked (run 20).
- The SRAM has a typical-only timing view and no layout, so figures that rest
  on it are estimates.
- The sign-off DRC samples windows (36 of 64 in a lane).
- In one trial of `make ci` on a loaded machine the sign-off command's mutant
  step could not start its own bench script ("Text file busy"); the same
  commit passed on the rerun, and the later trials passed.

## Building and testing

The tools the project needs are the four installed ones that
[tools/README.rst](tools/README.rst) lists (synthesis, layout, simulation and
equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with NumPy, and
the sign-off command `signoff`. `build/` holds every result and may be a link
to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 25 minutes): sign-off's lock, design, bench, mutant and coverage checks at every level, the final revision's lock, design and bench checks, the speed grade's lock and design checks and its bench at `lane-1125` and `crosstalk-1125`, the grade's lane through placement with the spares' reach, the lane through placement with its floorplan check and an equivalence proof of its placed netlist, and the early timing checks at every level, and the power breakdown's test |
| `make signoff` | both revisions: every level to GDS and views, the own checks, flat timing, the loop timing, a whole sign-off run of each level (partitions first), and the summed drop and SLVT shares; `SIGNOFF_FLAGS=--record` records the runs' figures |
| `make signoff-base`, `make signoff-final` | one revision of the above |
| `make final` | the final revision: the patched tree, the final lane, and the top linked to it with its views and flat timing |
| `make checks`, `make final-checks` | the own checks: scan shift through every chain, four-state reset, crosstalk adaptation bound, floorplan and scan targets |
| `make handoff` | the hand-off views of both revisions in `build/handoff/base` and `build/handoff/final`, and of the speed grade in `build/handoff/1125`, each with a `MANIFEST.txt` |
| `make release` | `signoff run --release` at every level of both revisions, each into `build/release/LEVEL` |
| `make signoff-1125` | the speed grade 1,125 MHz: release 1.0's routed DEFs (which hold the grade's outline and pins), every level of the final revision laid out again at 888.889 ps in `build/1125/`, the own checks, flat timing at every corner, the loop timing, a whole sign-off run of `lane-1125`, `crosstalk-1125` and `chautauqua-1125`, the port windows, the accumulators' slack, the summed drop and SLVT shares; `SIGNOFF_FLAGS=--record` records the runs' figures |
| `make 1125-layout`, `make 1125-checks` | the grade's layouts with flat timing, and its own checks |
| `make handoff-1125`, `make pictures-1125`, `make release-1125` | the grade's views and spare-cell lists in `build/handoff/1125`, its routed pictures in `runs/`, and `signoff run --release` at each of its levels |
| `make 1125-cases-patch` | writes the grade's new cases from the model into `grade/1125-cases.patch`, which may only add case folders |
| `make 1125-power-breakdown`, `make 1125-power-breakdown-test` | each grade level's power by unit, threshold class and clock gate, and the logic power, from the sign-off runs in `POWER_SIGNOFF` (default `build/signoff`) into `POWER_OUT` (default `build/1125/power`); the test runs it on a small written run and on broken copies of it, which must fail |
| `make 1125-spares`, `make 1125-negative-rail` | the spares' reach, counts and lists at every level (with a lane missing a cluster, which must fail), and the negative-rail constant mutants, both part of `make 1125-checks` |
| `make metal METAL_CHANGE=NAME`, `make metal-signoff METAL_CHANGE=NAME` | a metal-only change of release 1.2's lane from `eco/NAME.patch` and `eco/NAME.change`, and its sign-off (doc/integration.rst, "Metal-only changes"); `NAME=rehearsal` is the worked example |
| `make all` | synthesis, floorplan and placement of every level, placed DEFs and the placed picture |
| `make place-lane` | one level through placement (also `synth-`, `floorplan-`, `check-`, `equivalence-`, `def-`, and `cts-`, `route-`, `gds-`, `views-` for a partition) |
| `make loop-timing`, `make cell-breakdown`, `make pictures` | the DFE loop's slack, the cells by unit, the routed pictures |
| `python3 model/make_cases.py [--final]` | writes the base cases in `tests/cases/`, or with `--final` the final revision's in the patched tree (`build/final/tree`), from the reference model |

A stage is redone only when the content of its inputs changes.
