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
metal-only fixes in release 1.2. Release 1.3 cuts the grade's logic power
on the workload to 81% of release 1.2's with clock gates on its delay lines
and pipeline stages, and release 1.4 cuts it further while every ADC word
arrives, in the receiver's mission mode.

![Routed top, run 33](doc/chautauqua.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the design
reviews are in [doc/design_review.rst](doc/design_review.rst) and the notes for
chip integration, with what differs between the revisions, are in
[doc/integration.rst](doc/integration.rst). Releases 1.1 to 1.3, with their
figures and open items, are in
[doc/release_history.rst](doc/release_history.rst).

## Status

Two revisions are built. The base revision has no echo canceller and 20 FFE
taps. The final revision adds a 24-tap echo canceller to every lane as an ECO
(`eco/final.patch`, `eco/final.mk`) and has 12 FFE taps, the low end of the
range that the requirements accept, to pay for it: only the lane is laid out
again, in the same outline and with the same pins, the crosstalk partition is
the base revision's, and the top is the base top's routed database linked to
the new lane.

- **Release 1.0.1 is closed. It is the build of commit ec80fbb.** It is
  release 1.0 with the top's alignment search mended (a fill of 16 cycles,
  so that the search after a discard sees the late lanes' next marker
  whole, and `ALIGN_STATUS` counting a search from its flush cycle; review
  case S3) and the base top laid out again, its upstream wires held to the
  lane's 150 ps. The partitions are release 1.0's, with run 13's figures.
  One `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS at `lane`,
  `crosstalk`, `chautauqua`, `lane-final` and `chautauqua-final` (run 33).
  The release bars (`make release`) pass at all five levels on the same
  build (run 33). The alignment bench (`make alignment-test`) fails on
  release 1.0's RTL and passes on this one. The hand-off views were not
  written again for it (`make handoff`).
- **Release 1.0 is superseded by release 1.0.1.** It carries the two faults of the alignment
  search that release 1.0.1 mends. It is the build of commit 97c26c6. One
  `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of that commit
  (empty build folder, limits copied afresh) built both revisions, ran the
  own checks and gave SIGNOFF PASS at `lane`, `crosstalk`, `chautauqua`,
  `lane-final` and `chautauqua-final` (run 13). The base revision's layouts
  are identical, DEF for DEF, to those of runs 09 and 10. The hand-off views
  of both revisions (`make handoff`: GDS, LEF, Liberty at three corners,
  netlist, SPEF, SDC and a manifest for every level) were built from run
  13's databases. Release runs (`signoff run --release`, nothing open, the
  design's own bench alone for mutants, figures compared with the record)
  give SIGNOFF PASS at all five levels (run 14). The base levels ran on a
  clean build of 9b62b41 whose layouts, views and netlists are identical to
  97c26c6's. Later commits add final cases only (run 15), and the layouts
  and views are unchanged. `make signoff` after release 1.2 gave the same routed DEFs as run 13 and SIGNOFF PASS at
  all five levels (run 23).
- **Releases 1.1 and 1.2 are closed.** Release 1.1, the speed grade's first
  layout, is the build of commit 53bb01e (runs 16 to 18). Release 1.2, the
  grade with spare cells at every level and the bench's gaps closed, is the
  build of commit 49f0540 (runs 19 to 22). Each is rebuilt from a checkout
  of its own commit, because the grade's configurations now build release
  1.4. Their figures, status and open items are in
  [doc/release_history.rst](doc/release_history.rst).
- **Release 1.3 is closed. It is the build of commit b57c947** (run 26).
  It carries the two faults of the alignment search that release 1.0.1
  mends. The grade's build with the mend is release 1.4's, which is not
  signed off. Its figures, status and open items are in the release history. Rebuilt
  from that commit with the traffic window, its logic power in traffic is
  75.61 mW (run 30).
- **Release 1.4 is built but not signed off. Its figures come from the
  clean build of commit 7d3e3ac** (run 32); later commits change the own
  checks' make rules, scripts, records and documents only. It cuts the
  grade's logic power in traffic with a gate on every LMS tap's upper part,
  a ring for the FFE's lag positions (`grade/1125-traffic.patch`) and lower
  partition clock trees (run 31), and gives the lane's port window back
  (18.5 ps at its narrowest, from 10.8). Logic power in traffic falls from 75.61 to 69.21 mW (-8.5%) and over the whole run
  from 36.13 to 34.12 mW (runs 30, 32). Its own checks pass, and sign-off
  reads SIGNOFF PASS at `crosstalk-1125` and SIGNOFF OPEN at `lane-1125`
  and `chautauqua-1125` (the lane's mutants, which the top's levels check
  carries). Every other target of release 1.3 holds at every level and
  flat. Its top was laid out again with the alignment search mended (run
  33): the partitions keep run 32's figures, and the top's own setup is
  +74.1 ps, flat setup +20.0 ps, and logic power in traffic 69.15 mW; the
  levels read as above. The top's column figures below are run 33's.
  Open, each in `signoff/pending` or below:
  - Logic power in traffic is 69.21 mW, 91.5% of release 1.3's (goal at
    most 90%, 68.05 mW), after three attempts (the gates, the ring, the
    trees; run 32). The crosstalk partition's filters, update path and delay lines
    compute new values in every traffic cycle, and a DFE ring would take
    the lane over its utilization.
  - `lane-1125` catches 25 of 30 mutants (bar 26). Two survivors only open
    an upper-part gate more often, which changes power and no value at any
    port; the RTL's definition check catches them in simulation, but the
    mutants run without assertions and the bench is locked.
  - The crosstalk partition's narrowest port window is 12.2 ps at
    `lane1_sample_valid` (goal 15 ps); with the same tree on release 1.3's
    RTL it was 22.0 ps (runs 31, 32). Only one attempt was made.
  - Not run yet: the release runs (nothing may be open), the metal-only
    rehearsal on release 1.4's lane, and `make signoff` of release 1.0
    (its routed DEFs from this build are run 13's, byte for byte). The
    views and spare lists of `make handoff-1125` were built from run 32's
    databases, but release 1.4 is not released.

Power at TT counts each SRAM as the sign-off command counts it: the locked
figure of the limits (2.0 mW a macro, 2.12 mW in the speed grade) added to
the SRAM Liberty's own power, most of it the two clock pins on the ungated
clock. Each SRAM therefore counts about 7.8 mW in release 1.0 (run 23) and
about 8.3 mW in the speed grade (run 22), so drop and power at the top are
conservative against the specification's 2 mW a macro
(doc/integration.rst, "Layers and power").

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
are run 13's. Run 23 is release 1.0's `make signoff` on a clean checkout of
a5c6ae8. The commits of runs 16 to 22 are given in the release history. Runs 29 and 30 were made on a rebuild of b57c947 with the traffic window added to its configurations, run 31 on layouts of release 1.3's RTL with release 1.4's clock trees (commit 7de4a92 of the tree work, whose changes are 48121f3 to 7d3e3ac here), and run 32 on the clean build of 7d3e3ac.
Run 33 is release 1.0.1's `make signoff` and release bars and the grade's
`make signoff-1125` on the build of ec80fbb.
The picture above is `make pictures`' drawing of release 1.0.1's routed
base top (run 33); the routed lanes and the crosstalk partition are beside
the run records.

| Target (specification) | Limit | Base revision (1.0.1) | Final revision (1.0.1) | Release 1.4, 1,125 MHz (runs 32, 33) | Run (release 1.0.1) |
|---|---|---|---|---|---|
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | slack >= 0 | lane +23.9 ps, crosstalk +13.8 ps, top's own +52.5 ps; flat +9.8 ps | lane +11.5 ps, top's own +39.5 ps; flat +14.2 ps | lane +3.4 ps, crosstalk +3.1 ps (32), top's own +74.1 ps; flat +20.0 ps (33) | 13, 33 |
| Hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | lane +7.4 ps, crosstalk +3.2 ps, top's own +11.6 ps; flat +10.4 ps | lane +12.3 ps, top's own +11.6 ps; flat +10.4 ps | lane +13.6 ps, crosstalk +5.5 ps (32), top's own +12.1 ps; flat +11.8 ps (33) | 13, 33 |
| Scan shift at 100 MHz (mode `shift`) | slack >= 0 | setup +2.29 ns or more, hold as in `func` | setup +2.28 ns or more | setup +2.28 ns or more (32) | 13 |
| Port budgets (ADC 380, upstream 420, decoder 470, AXI 1,030 ps) | met, from the mean clock arrival | met at every level; port skew 5.2, 4.6, 17.7 ps | met; lane port skew 7.3 ps; upstream wires 37 to 94 ps against the lane's 150 ps | met at every level; narrowest window of setup and hold 18.5 ps (lane) and 12.2 ps (crosstalk, under the 15 ps goal of release 1.4); port skew 19.6 and 4.9 ps; LMS accumulators +31.5 ps (lane) and +32.3 ps (crosstalk) or more in the partitions' runs (32) | 13, 33 |
| Throughput | 1.0 symbol per pair per cycle | 1.0 (workload run) | 1.0 (echo_workload run, canceller on) | 1.0 (echo_workload run, canceller on) (32) | 13, 33 |
| DFE tap 1 in one cycle | one-cycle loop | loop register to register +389.2 ps at SS | +341.6 ps | +334.4 ps (32) | 13 |
| Crosstalk adaptation | <= 6 core cycles, ports included | 3 cycles, counted in the netlists | 3 cycles | 3 cycles (32) | 13 |
| Lane utilization | 54% at the start (final revision) | 50.5% at the floorplan | 54.9% at the floorplan; 63.4% placed | 56.9% at the floorplan (target 54% within 3 points); 64.4% placed (32) | 12, 13 |
| Crosstalk utilization | 50% | 49.7% at the floorplan | the base partition | 51.7% at the floorplan (target 50% within 3 points) (32) | 13 |
| Channels between partitions | <= 12 um | 10.8 um | the same | 10.82 um (32) | 13 |
| Routing layers | partitions M1-M6, top M1-M7 | held by the flow and sign-off's routing check | the same | the same (32) | 13 |
| SLVT share, routed | <= 35% of cells at every level | lane 15.1%, crosstalk 24.8%, top 17.8% | lane 23.9%, top 17.8% | lane 23.4%, crosstalk 33.6% (32), top 13.4% (33) | 13, 33 |
| Static IR drop | 3% per rail, 2% in a partition and 1% at the top | lane 0.65%, crosstalk 0.14%, top 0.39%; worst rail sum 1.02% | lane 0.65%; top 0.36%; worst rail sum 0.99% | lane 0.69%, crosstalk 0.20%, top 0.48%; worst rail sum 1.14% (lane VSS), at traffic power (32) | 13 |
| Cells | about 21,000 a final lane, 20,000 crosstalk, 9,000 top | lane 18,681, crosstalk 44,194, top 6,538 own (placed) | lane 20,488 (goal 18,900 to 23,100) | lane 22,397, crosstalk 47,839 (32), top 6,898 placed (33) | 13, 33 |
| Global route | no overflow | top 0; crosstalk one edge one track over, lane 0 | lane 12 edges one track over (free tracks); top 0 (base routes) | no edge over its adjusted capacity at any level (32) | 12, 13, 33 |
| Spare cells (release 1.2) | every cell within 20 um of a complete cluster | none | none | every cell within 20 um; spare flops on free-running leaves; every `cfg_clk` register within 20 um of a `cfg_clk` spare flop (32) | - |
| Logic power in traffic at TT (release 1.4) | at most 90% of release 1.3's 75.61 mW, both from sign-off runs in the traffic window | - | - | 69.21 mW, 91.5% of release 1.3's (open, three attempts) (30, 32); 69.15 mW with run 33's top | - |
| Logic power over the whole run (release 1.4) | no higher than release 1.3's 36.13 mW | - | - | 34.12 mW (32) | - |
| Coverage | 90% of lines and branches | 100% of lines, 96.0 to 99.3% of branches | lane 100% / 99.4%; top 100% / 99.7% | lines 100%, branches 99.5%, 98.7%, 99.7% (32) | 13, 15, 33 |
| Mutants | 26 of 30, 14 of 20 in control | lane 26/19, crosstalk 26/20, top 29/17 | lane 27/18 (run 15), top 29/18; every survivor shown equivalent | lane 25/18 (open, two power-only survivors), crosstalk 26/14, top 28/14 (32) | 12, 13, 15, 33 |
| Equivalence | final netlist equal to the RTL | proved at every level | proved | proved at every level (32) | 13, 33 |
| Scan | 22 chains, one clock each | every chain shifts through in simulation | the same, with the final lane's chains | 22 chains shift through in simulation (32) | 13, 33 |
| Reset | no control output unknown after reset | none at any level | none | none at any level (32) | 13, 33 |
| Outline and pins | fixed at RTL freeze | die-area goal at every level | lane pins and outline frozen (0 changes); top's netlist, tree, placement, pins and outline frozen (0 changes) | release 1.0's outline, pins and pin order at every level, 0 changes (32) | 13, 33 |
| DRC, LVS | no error class beyond a stock block's | pass at every level (sampled DRC windows) | pass | pass at every level (32) | 13, 33 |
| Sign-off | SIGNOFF PASS at every level | PASS, PASS, PASS | PASS, PASS | OPEN (lane mutants), PASS, OPEN (its lanes' run is open) (32) | 33 |
| Release | `--release` bars at every level | PASS, PASS, PASS | PASS, PASS | not run: an open item fails the release bars | 33 |

Open items, and what was noticed and left alone:

- The crosstalk partition's mutants 9 and 16 survive in the speed grade.
  Neither can be shown at the chip's outputs, so no case of the chip-level
  bench catches them, and a bench of the partition alone would count only as
  an extra bench. The partition reads 27 of 30 without the proof's
  replacement of the Booth sign mutant (runs 20, 22).
- `lane-1125` reads exactly 26 of 30 without the proof's replacement of its
  carry-save mutant. At the grade's top one mutant (a crosstalk reset term)
  is caught only by an extra bench, which does not count at a release
  (run 20).
- A DFE rail constant wrong in its lowest bit shows only in a DFE tap whose
  last update clipped, and `enable_timing` passes an enable that lets updates
  through for less than about 20 cycles after the write's response (run 20).
- Release 1.4's logic power in traffic stays over 90% of release 1.3's
  after three attempts, and the crosstalk partition's narrowest port window
  is 12.2 ps at `lane1_sample_valid` against the 15 ps goal; it kept
  22.0 ps with the same tree on release 1.3's RTL (runs 31, 32). The top's
  clock taps were not balanced again for the partitions' earlier trees,
  and flat setup is +1.8 ps at `u_lane3`'s ADC port registers (run 32).
- `lane-1125` catches 25 of 30 mutants: the two `carry_reach` survivors
  open an upper-part gate more often, which loads the value the register
  holds, so only power changes. The RTL checks the gate against its
  definition, but the mutants are simulated from a netlist without the
  RTL's assertions (run 32).
- The FFE's ring holds older words than a shift line for 16 edges after
  reset. No update reads them then, and the regressors are checked against
  a shift line at every update; no case updates that early (review T7).
- `crosstalk-1125` catches exactly 26 of 30 mutants. Its survivors keep a
  gate open longer or change a reset constant, which no test at the ports
  can see. The lane's control survivor 109 (a coefficient steadiness term)
  shows only with a constant non-zero input word while taps adapt, which no
  released case drives (runs 26, 32).
- The crosstalk partition needs its own threshold recovery before detailed
  routing (`flow/partition_recover.tcl`): the flow's `RECOVER_POWER` stops on
  a power report that wants one corner, and the layout tool's
  `repair_timing -recover_power` took its swaps back (run 25).
- The power estimate at global route matched only 57% of the resynthesized
  lane's pins to the earlier run's activity, so release 1.4's levers were
  judged on routed `--only power` runs instead (runs 25, 32).
- In the grade's top the west margin's cells are served by gate-only spare
  groups. The `cfg_clk` spare flop beside the reset synchronizer is added
  after placement, not at the floorplan like the other spares (run 26).
- The metal-only rehearsal is not released. Coverage and mutants were not
  run on it, and it has not been made again on release 1.4's lane (runs
  19, 28).
- The picture rule's outlines draw nothing, so the spare pictures
  (`runs/*-1125-spares.png`) leave every other cell and wire out instead.
- Speed grade: flat timing kept +10.9 ps at `u_lane3`'s FFE accumulator in
  release 1.2, which kept +61.7 ps in the lane's own run (review case G1);
  in release 1.4 the lane's own run keeps +31.5 ps there and flat timing
  +1.8 ps at its worst, on a port path. One more LMS stage is the fix held in reserve; no
  run called for it (runs 17, 22, 26).
- The base lane leaves `upstream_symbol` unread, so only the base top's
  layout constraints (`constraints/chautauqua.layout.sdc`) hold its upstream
  wires to the lane's 150 ps; the sign-off constraints have no check there.
  Without that file the new top routed `u_lane2`'s wire in 241 ps and the
  final revision's flat setup fell to -15.5 ps (run 33). With it the wires
  measure 37 to 94 ps. Pair 3's ADC wire grew from 157 to 257 ps in the same
  layout, within the lane's 300 ps, and is the final top's worst own path
  (+39.5 ps).
- The reference model still starts a search after a discard or a missed
  marker 30 words after the deciding word, as `tests/cases/format.rst`
  states, while the top now starts it at 21 and 24 words. The case generator
  keeps every marker 24 words before and 31 after that point, so no case
  depends on the difference, but the model cannot generate the case of
  review S3. The alignment bench at the chip's ports covers it instead
  (run 33).
- The alignment bench runs in the simulator only; it has not been run in
  Verilator, which runs the sign-off bench. Its expected leads in the
  boundary cases come from the bench's own model of the search.
- The crosstalk partition's hold margin fell from +6.0 to +3.2 ps and the
  top's own from +15.6 to +13.7 ps when the corner fix moved the crosstalk
  register pins, while their setup margins grew by 4.7 and 39 ps. Tries to
  move the margin back cost more setup than they gained (run 09).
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
| `make ci` | the test command (about 25 minutes): sign-off's lock, design, bench, mutant and coverage checks at every level, the final revision's lock, design and bench checks, the speed grade's lock and design checks and its bench at `lane-1125` and `crosstalk-1125`, the grade's lane through placement with the spares' reach, the lane through placement with its floorplan check and an equivalence proof of its placed netlist, and the early timing checks at every level, the power breakdown's test, and the alignment bench on the base, final and grade trees |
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
| `make 1125-global-route`, `make 1125-power-estimate LEVEL=NAME STAGE=5_1_grt`, `make 1125-gate-share` | the grade's partitions to global route, a partition's power at TT on the workload from a database before detailed routing (activity by pin name from an earlier sign-off run, `POWER_CORNER=fast` for leakage at FF), and the clock gates' open shares from the workload's bench run |
| `make 1125-traffic-span`, `make 1125-traffic-window`, `make 1125-traffic-window-test` | the traffic window read from the workload's bench run and checked against the grade configurations, the valid duty inside it on each level's sign-off activity (at least 0.99), and the check on a written run and a window from zero, which must fail |
| `make 1125-power-whole`, `make 1125-held-values` | the whole-run configurations' `--only power` runs in `build/power-whole` and the logic power summed from them; the held-value, ring and carry reach assertions shown failing on mutants (part of `make 1125-checks`) |
| `make 1125-spares`, `make 1125-negative-rail`, `make 1125-gate-enable-timing` | the spares' reach, counts and lists at every level (with a lane missing a cluster and a spare flop moved behind a clock gate, which must fail), the negative-rail constant mutants, and every clock gate's enable slack at SS, all part of `make 1125-checks` |
| `make metal METAL_CHANGE=NAME`, `make metal-signoff METAL_CHANGE=NAME` | a metal-only change of the grade's lane from `eco/NAME.patch` and `eco/NAME.change`, and its sign-off (doc/integration.rst, "Metal-only changes"); `NAME=rehearsal` is the worked example |
| `make alignment-test`, `-final`, `-1125`; `make alignment-sweep` (and `-final`, `-1125`) | the alignment bench at the chip's ports on each build's RTL (24 directed cases, part of `make ci`), and its sweep of every lead at periods 512 to 516 and 1024 |
| `make crossing-skew`, `-final`, `-1125` | the paths between `core_clk` and `cfg_clk` at every corner of a routed top, and the skew between the two pins that they tolerate |
| `make all` | synthesis, floorplan and placement of every level, placed DEFs and the placed picture |
| `make place-lane` | one level through placement (also `synth-`, `floorplan-`, `check-`, `equivalence-`, `def-`, and `cts-`, `route-`, `gds-`, `views-` for a partition) |
| `make loop-timing`, `make cell-breakdown`, `make pictures` | the DFE loop's slack, the cells by unit, the routed pictures |
| `python3 model/make_cases.py [--final]` | writes the base cases in `tests/cases/`, or with `--final` the final revision's in the patched tree (`build/final/tree`), from the reference model |

A stage is redone only when the content of its inputs changes.
