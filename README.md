# Chautauqua-DFE

Chautauqua-DFE is the four-pair receive equalizer of the extender receiver
chip. Each cable pair has a lane that equalizes two 8-bit ADC samples per
cycle with a T/2 feed-forward equalizer, cancels far-end crosstalk from the
other three pairs, slices the Tomlinson-Harashima precoded PAM-16 with a
modulo slicer behind a residual DFE, and writes one symbol per cycle into a
deskew FIFO. The top aligns the four pairs on their markers and frames one
symbol per pair per cycle (about 17 Gb/s raw) for the decoder. It is built
hierarchically in ASAP7 at 1.0625 GHz: four instances of the `lane`
partition, one `crosstalk` partition and the `chautauqua` top.

![Placed top](doc/chautauqua.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
plan review is in [doc/design_review.rst](doc/design_review.rst).

## Status

Two of the three levels sign off. Whole `signoff run`s of the routed lane and
of the routed crosstalk partition give SIGNOFF PASS (run 08). The top's whole
run passed 28 checks, levels, DRC and LVS among them, and failed
one: the structure check found the AXI byte address bits 1:0 unread, which
the specification ignores. The configuration now lists them with that reason,
and a structure run passes. A third whole run of the top then passed every
check but `levels`: an accidental rebuild had given the partitions new GDS
files after their passing runs, so the partitions need their whole runs again
before the top can pass (run 08). The top is not signed off yet. The final
revision with the echo canceller is not built.

RTL freeze: the RTL of commit 0bc8dbd is frozen. Every later change to `rtl/`
names in its commit message the report, review or failing test that calls for
it. The outline (specification, Floorplan) is a die-area goal at every level.

Each figure names its run in [runs/](runs/). Runs 01 to 03 were made on the
RTL and flow of commit 50e867e, run 04 on commit 3cd84f3, run 05 on commit
1eadb2b, runs 06 and 07 on commit 56e350e, and run 08 on the layouts of
commit e132bd3. The
picture above is `make picture`'s drawing of run 03's placed top.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | slack >= 0 | lane +23.9 ps, crosstalk +9.1 ps, top's own paths +62.3 ps (routed, sign-off); flat across all levels +9.8 ps | 06, 07 |
| Hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | lane +7.4 ps, crosstalk +6.0 ps, top +15.6 ps; flat +13.8 ps | 06, 07 |
| Scan shift at 100 MHz (mode `shift`) | slack >= 0 | setup +2.27 ns or more, hold as in `func` | 06, 07 |
| Port budgets (ADC 380, upstream 420, decoder 470, AXI 1,030 ps) | met, counted from the mean clock arrival | met at every level; port skew 5.2 ps (lane), 5.6 ps (crosstalk), 24.8 ps (top) | 06, 07 |
| Throughput | 1.0 symbol per pair per cycle | 1.0 (`FIGURE symbols_per_pair_per_cycle`, workload run) | 04, 08 |
| DFE tap 1 in one cycle | one-cycle loop | `lane_dfe_loop`: decision, 16:1 select, wrap, slice; lane meets setup | 06 |
| Crosstalk adaptation | <= 6 core cycles, ports included | 3 cycles, counted in the netlists | 05 |
| Lane utilization | 54% (final revision) | base 50.1% at the floorplan, final about 53.9% | 03 |
| Crosstalk utilization | 50% | 49.7% at the floorplan | 03 |
| Channels between partitions | <= 12 um | 10.8 um | 03 |
| Routing layers | partitions M1-M6, top M1-M7 | held by the flow and by sign-off's routing check | 06, 07 |
| SLVT share | <= 35% of cells at every level | lane 15.1%, crosstalk 22.7%, top 8.4% (placed) | 06, 03 |
| Static IR drop | 2% in each partition, 1% at the top | lane 0.65%, crosstalk 0.14%, top within its 1% (ir passes) | 08 |
| Cells (estimate) | lane 19,400 base, crosstalk 20,000, top 9,000 | lane 18,681, crosstalk 44,162 placed; top 6,667 of its own | 06, 07 |
| Coverage | 90% of lines and branches | 100% of lines, 96 to 99.3% of branches | 04, 08 |
| Sign-off | SIGNOFF PASS at every level | lane PASS, crosstalk PASS; top 28 passed and 1 failed (`levels`, after a rebuild of the partitions' GDS) | 08 |
| Mutants | 26 of 30, 14 of 20 in control | lane 26, crosstalk 26, top 29 of 30; control 19, 20, 17 of 20 | 04 |
| Equivalence | final netlist equal to the RTL | proved at every level at sign-off | 08 |
| Scan | 22 chains, one clock each | every chain shifts through in simulation | 05 |
| Reset | no control output unknown after reset | none at any level | 05 |
| DRC, LVS | no error class beyond a stock block's | pass at every level (DRC on the command's sample of windows) | 08 |

## Building and testing

The tools the project needs are the four installed ones that
[tools/README.rst](tools/README.rst) lists (synthesis, layout, simulation and
equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with NumPy, and
the sign-off command `signoff`. `build/` holds every result and may be a link
to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 17 minutes): sign-off's lock, design, bench, mutant and coverage checks at every level, the lane through placement with its floorplan check and an equivalence proof of its placed netlist, and the early timing checks at every level |
| `make all` | synthesis, floorplan and placement of every level, placed DEFs and the layout picture |
| `make signoff` | every level to GDS and hand-off views, the own checks, flat timing, and a whole sign-off run of each level, partitions first |
| `make place-lane` | one level through placement (also `synth-`, `floorplan-`, `check-`, `equivalence-`, `def-`) |
| `make checks` | the project's own checks: scan shift through every chain, four-state reset, crosstalk adaptation bound |
| `python3 model/make_cases.py` | writes the test vectors in `tests/cases/` from the reference model |

A stage is redone only when the content of its inputs changes.
