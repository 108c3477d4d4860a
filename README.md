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

The design is not signed off. The specification, the reference model, the
RTL of every level, the testbench, the constraints of both modes and the flow
through placement are in place, and every level is placed at full size on its
floorplan with setup met at SS. Clock trees, routing, GDS, the sign-off runs
of the layout, and the final revision with the echo canceller are open.
Every open sign-off item stands in [signoff/pending](signoff/pending).

Each figure names its run in [runs/](runs/). The placement figures (runs 01
to 03) were made on the RTL and flow of commit 50e867e, the verification
figures (run 04) on commit 3cd84f3, and the own checks (run 05) on commit
1eadb2b. The picture above is `make picture`'s
drawing of run 03's placed top.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| `core_clk` at SS 0.63 V 100 C with 5% OCV, 28 ps setup uncertainty | setup slack >= 0 | placed, ideal clocks: lane +0.1 ps, crosstalk +16.5 ps, top +48.1 ps; routed: not run | 03 |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | not run (no clock tree yet) | |
| `cfg_clk` 531.25 MHz, scan shift 100 MHz | both modes met | SDC of both modes read by the early check at every level; timed in `shift` only after routing: not run | CI |
| Port budgets (ADC 380, upstream 420, decoder 470, AXI 1,030 ps) | in the SDC, met | SDC accepted by the early check at every level; met at the top's placement | 03 |
| Throughput | 1.0 symbol per pair per cycle | 1.0 (`FIGURE symbols_per_pair_per_cycle`, workload run) | 04 |
| DFE tap 1 in one cycle | one-cycle loop | `lane_dfe_loop`: decision, 16:1 select, wrap, slice; lane meets setup at placement | 03 |
| Crosstalk adaptation | <= 6 core cycles, ports included | 3 cycles, counted in the synthesized netlists | 05 |
| Lane utilization | 54% (final revision) | base 50.1% at the floorplan, final about 53.9% | 03 |
| Crosstalk utilization | 50% | 49.7% at the floorplan | 03 |
| Channels between partitions | <= 12 um | 10.8 um | 03 |
| Routing layers | partitions M1-M6, top M1-M7 | flow settings, held by `scripts/check_floorplan.py` | CI |
| SLVT share | <= 35% of cells at every level | lane 16.7%, crosstalk 19.5%, top 8.4% | 03 |
| Static IR drop | 2% per partition, 1% top | not run | |
| Cells (estimate) | lane 19,400 base, crosstalk 20,000, top 9,000 | placed: lane 17,570 (20 FFE taps), crosstalk 43,264, top 3,824 | 01, 03 |
| Coverage | 90% lines and branches | 100% lines, 96 to 99.3% branches | 04 |
| Mutants | 26 of 30, 14 of 20 in control | lane 26, crosstalk 26, top 29 of 30; control 19, 20, 17 of 20 | 04 |
| Equivalence | placed netlist equal to the RTL | proved at every level | 03 |
| Scan | full scan, 22 chains, one clock each | 22 chains shift through in simulation (lane 4 x 595, crosstalk 4 x 926, top 589 and 85) | 05 |
| Reset | no control output unknown after reset | none at any level (four-state simulation of the netlists) | 05 |
| DRC, LVS, antennas, power grid | clean | not run (no routed layout yet) | |

## Building and testing

The tools the project needs are the four installed ones that
[tools/README.rst](tools/README.rst) lists (synthesis, layout, simulation and
equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with NumPy, and
the sign-off command `signoff`. `build/` holds every result and may be a link
to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks at every level, the lane through placement with its floorplan check and an equivalence proof of its placed netlist, and the early timing checks at every level |
| `make all` | synthesis, floorplan and placement of every level, placed DEFs and the layout picture |
| `make place-lane` | one level through placement (also `synth-`, `floorplan-`, `check-`, `eqcheck-`, `def-`) |
| `make checks` | the project's own checks: scan shift through every chain, four-state reset, crosstalk adaptation bound |
| `python3 model/make_cases.py` | writes the test vectors in `tests/cases/` from the reference model |

A stage is redone only when the content of its inputs changes.
