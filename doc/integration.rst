Integration notes
=================

Chautauqua-DFE is delivered as one hard block, ``chautauqua``, with its four
lane instances and the crosstalk partition inside. The chip sees only the top's
ports (doc/interface.rst) and its L-shaped outline. These notes cover what the
chip's integration needs beyond the interface.

Outline and neighbours
----------------------

- The bounding box is 334.80 x 160.92 um. The north-east quarter (from
  x = 167.40 um and y = 80.46 um) is left to the upstream transmitter, which
  abuts the analog front ends. The block has no shapes there.
- The upstream symbols enter on the notch's inner edges. The transmitter
  drives them from its own registers on ``core_clk``, and the block counts
  420 ps of outside delay for them. Their pins stand on routing tracks and
  end 0.096 um inside the notch's edges, because a pin that touches the edge
  breaks the wide-metal spacing to the outline. The transmitter's wires must
  reach that far into the outline, and the block's LEF leaves an access
  channel in front of each pin.
- The ADC buses enter on the west edge, the decoder outputs leave on the south
  edge under the east slot, and AXI4-Lite sits on the north edge over the
  strip between ``u_lane1`` and the notch.

Clocks and resets
-----------------

- ``core_clk`` (1.0625 GHz) and ``cfg_clk`` (531.25 MHz) must come from one
  source, with every ``cfg_clk`` rising edge on a ``core_clk`` rising edge.
  The block times every crossing between them as a one-core-cycle path and has
  no synchronizer, so a free-running ``cfg_clk`` is not allowed.
- Both resets are synchronous and active low. The chip must release each on
  its own clock. ``core_rst_n`` can be as short as one core cycle.

Layers and power
----------------

- The partitions use M1 to M6 and bring their supply pins up on M6. The top
  uses M1 to M7 and joins the partitions with M7 straps. The chip grid lands
  on the top's M7 straps.
- Static drop inside the block is budgeted at 2% in each partition and 1% in
  the top's own grid, out of the 3% per rail.

Scan
----

There are 22 chains: four in each partition and two in the top, one per
clock. ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` belong to lane p,
bits 19:16 to the crosstalk partition, bit 20 to the top's ``core_clk``
chain and bit 21 to its ``cfg_clk`` chain. ASAP7's scan flop has only an
inverted output, so each chain inverts an odd or even number of times, and the
pattern generator must take the chain's length from the hand-off netlist.
Shift runs at 100 MHz with ``scan_en`` high.

Hand-off views
--------------

The hand-off views of each level are GDS, LEF, Liberty for the slow, typical
and fast corners, the netlist, SPEF and the SDC of both modes. The flow builds
them from the routed database. Until routing is complete, the Makefile builds
only the placed DEFs, the partition abstracts (LEF and Liberty, from placed
databases) and the netlists. The deskew SRAM is the ASAP7 platform's
``fakeregfile_32x46``, which has a timing view and an abstract but no layout,
so the GDS holds an empty cell in its place and every figure that rests on it
(read timing, power, DRC inside the macro) is an estimate.
