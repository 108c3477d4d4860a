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

The design is not signed off. It is placed at every level; clock trees,
routing, GDS and the sign-off runs of the layout are open. Figures below come
from commit FIGURES_COMMIT and name the run in [runs/](runs/) that made them.

TARGETS_TABLE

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
| `python3 model/make_cases.py` | writes the test vectors in `tests/cases/` from the reference model |

A stage is redone only when the content of its inputs changes.
