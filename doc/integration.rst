Integration notes
=================

Chautauqua-DFE is delivered as one hard block, ``chautauqua``, with its four
lane instances and the crosstalk partition inside. The chip sees only the top's
ports (doc/interface.rst) and its L-shaped outline. These notes cover what the
chip's integration needs beyond the interface.

Two revisions are delivered. The base revision has no echo canceller. The
final revision adds a 24-tap echo canceller to every lane, in the same
outline and with the same pins. The two hard blocks differ only inside the
four lane instances.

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

The hand-off Liberty models only the port arcs, so chip timing cannot see the
paths between the two clock domains. The chip must balance the two clock pins
within the skew below, which is the worst setup and hold slack of those paths
each way at SS, TT and FF in the routed layout, with the constraints'
uncertainty (28 ps for setup, 10 ps for hold) already taken (``make
crossing-skew``, ``crossing-skew-final`` and ``crossing-skew-1125``, run 33).
Both limits are hold at FF: a late ``cfg_clk`` meets the AXI4-Lite read data
registers, an early one the register-bus master's registers.

.. list-table::
   :header-rows: 1

   * - Release
     - ``cfg_clk`` after ``core_clk`` at the pins, at most
     - ``cfg_clk`` before ``core_clk`` at the pins, at most
   * - 1.0.1, base and final revisions (1.0625 GHz)
     - 28.9 ps
     - 56.0 ps
   * - 1.4 (1.125 GHz)
     - 30.2 ps
     - 52.9 ps

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - Final revision
   * - Lane
     - 20 FFE taps, no echo canceller, ``upstream_symbol`` unread,
       ``upstream_mode`` holds adaptation
     - 12 FFE taps, 24-tap echo canceller on the pair's own upstream symbols,
       enabled by ``upstream_mode``, which no longer holds adaptation
   * - Lane registers
     - ``CONTROL`` resets to 0x0000_8880, ``FFE_LENGTH`` reads 20,
       ``ECHO_ENABLE`` and ``ECHO_TAP`` read zero
     - ``CONTROL`` resets to 0x0000_2880 (``echo_step`` 2), ``FFE_LENGTH``
       reads 12, so ``FFE_ENABLE`` bits 19:12 and ``FFE_TAP[12..19]`` read
       zero; ``ECHO_ENABLE`` (0xFF_FFFF) and ``ECHO_TAP`` are read-write
   * - Lane layout
     - 18,681 cells, 57.8% placed
     - 20,488 cells, 63.4% placed, laid out again in the same outline
   * - Crosstalk partition, top's own logic
     - as signed off
     - the base revision's GDS and views, and the base top's routed database
   * - Outline, pins, port budgets
     - as listed below
     - the same (checked by sign-off's frozen check)
   * - Erasures
     - as specified
     - also the symbols around every change of ``upstream_mode`` (27 per
       change on every pair)

In the final revision every symbol presented while ``upstream_mode`` is high
must be one that the transmitter sends, and the echo at the slicer must stay
below 0.7 lu rms unless the host loads starting echo taps.

Port budgets inside the block
-----------------------------

The partitions are timed against budgets at their ports, which are the
contract with the top's wiring and are the same in both revisions. Flat
timing across all levels checks the real paths.

.. list-table::
   :header-rows: 1

   * - Partition port
     - Outside delay
     - Assumes of the top
     - Measured at SS in release 1.0.1's routed top (run 33)
   * - Lane ADC inputs
     - 380 ps + 300 ps of top wiring
     - pairs 1 and 3 follow the row channel
     - 31 to 257 ps of wire (pair 3 the longest)
   * - Lane upstream symbols
     - 420 ps + 150 ps of top wiring
     - the notch pins near their lane
     - 37 to 94 ps (pair 2 the longest, from the notch's inner corner to
       u_lane2's east face). The top's layout holds each of these wires to
       150 ps (``constraints/chautauqua.layout.sdc``), because the base lane
       leaves them unread. The top's timing with the final lane's view keeps
       +152.9 ps at u_lane2
   * - Every port between partitions or to the top's logic
     - 75% of the period
     - 50% of the period for the wire between two port registers
     - flat setup +9.8 ps (base) and +14.2 ps (final)

Layers and power
----------------

- The partitions use M1 to M6 and bring their supply pins up on M6. The top
  uses M1 to M7 and joins the partitions with M7 straps. The chip grid lands
  on the top's M7 straps.
- The supply pins are the top's M7 straps, 0.544 um wide on an 8.64 um pitch
  (VDD and VSS 0.48 um apart), running north to south over the whole L.
- Static drop inside the block is budgeted at 2% in each partition and 1% in
  the top's own grid, out of the 3% per rail. Measured in the base revision
  (run 09), the lane drops 0.65%, the crosstalk partition 0.14% and the top's
  grid 0.39%, so the worst rail sums to 1.02%. In the final revision (run 13)
  the lane drops 0.65% and the top's grid 0.36%, 0.99% in all. The sign-off analysis feeds the
  block over all its M7 pins, so the chip's own grid and bumps come on top.
- The sign-off command counts each deskew SRAM at the locked figure of the
  limits (2.0 mW a macro, 2.12 mW in the speed grade) added to the SRAM
  Liberty's own power. The Liberty's two clock pins sit on the lane's
  ungated clock and cost about 6 mW more a macro, so each SRAM counts about
  8.3 mW in the speed grade (release 1.2's lane run: 8.315 mW of macro
  power, 6.195 mW of it the Liberty's own, run 22) and about 7.8 mW in
  release 1.0 (7.848 mW, 5.848 mW of it the Liberty's own, run 23). Drop and
  power at the top are therefore conservative against the specification's
  2 mW a macro.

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

``make handoff`` writes ``build/handoff/base/`` and ``build/handoff/final/``,
each with a folder per level (``lane``, ``crosstalk``, ``chautauqua``) and a
``MANIFEST.txt`` that lists every file with its size and SHA-256. The
crosstalk partition's files are the same in both.

The views of each level are GDS, LEF, Liberty for the slow, typical and fast
corners (each written in a session of its own, without the input driving
cell), the netlist, SPEF and the SDC of both modes, all from the routed
database. The deskew SRAM is the ASAP7 platform's
``fakeregfile_32x46``, which has a timing view and an abstract but no layout,
so the GDS holds an empty cell in its place and every figure that rests on it
(read timing, power, DRC inside the macro) is an estimate.

Speed grade 1,125 MHz
---------------------

The grade is the final revision for a 2.25 GS/s ADC. It has the final
revision's function, RTL, outline, pins, layers and hand-off format, and it
is laid out again at every level for the faster clocks. ``make signoff-1125``
builds it into ``build/1125/`` and signs it off; ``make handoff`` (``make
handoff-1125`` alone) writes its views to ``build/handoff/1125/``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Speed grade 1,125 MHz
   * - ``core_clk``
     - 1.0625 GHz (941.176 ps)
     - 1.125 GHz (888.889 ps)
   * - ``cfg_clk``
     - 531.25 MHz, half rate
     - 562.5 MHz (1,777.778 ps), half rate
   * - Scan shift
     - 100 MHz
     - 100 MHz
   * - Outside delays at the top's pins
     - ADC 380, upstream 420, decoder 470, AXI 1,030 ps
     - the same
   * - Lane ADC inputs
     - 380 + 300 ps outside
     - 380 + 1.2 x 157 = 568.4 ps outside
   * - Lane upstream symbols
     - 420 + 150 ps outside
     - 420 + 1.2 x 230 = 696 ps outside
   * - Ports between partitions and to the top's logic
     - 75% of the period outside each partition
     - the same: 222 ps inside, 194 ps after the setup uncertainty
   * - AXI inside the top, each way
     - 1,882.4 - 1,030 - 28 = 824.4 ps, less setup
     - 1,777.8 - 1,030 - 28 = 719.8 ps, less setup (700 ps planned)
   * - SRAM power in the limits
     - 2.0 mW a macro
     - 2.12 mW a macro
   * - SRAM power as counted at TT (limits and the Liberty's own)
     - 7.85 mW a macro (run 23)
     - 8.32 mW a macro (run 22)
   * - Power at TT on the workload (top, all levels)
     - 74.0 mW (run 13)
     - 77.5 mW (run 17), each SRAM counted as above
   * - Static drop, worst rail, partition and top added
     - 0.99%
     - 1.06% (VSS: lane 0.69% and top 0.37%, run 17); VDD 1.01%

Budgets from measured wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's lane budgets assumed 300 ps of top wire to an ADC port and
150 ps to an upstream port. In release 1.0's routed top (run 13) the wires
measured 31 to 157 ps to the ADC ports (pair 3 the longest) and 36 to 230 ps
to the upstream ports (pair 2 the longest, from the notch's inner corner). The upstream assumption
was therefore short by 80 ps on ``u_lane2``, whose own run did not cover its
worst instance. In the grade every ADC and upstream port of the lane gets the
outside delay plus the longest measured wire plus 20%, so the lane keeps
320 ps from an ADC pin and 193 ps from an upstream pin, 165 ps after the
setup uncertainty. In release 1.1 the lane's upstream port registers stood
22 to 29 um from their pins and kept +1.1 ps of hold at FF (run 17). Release
1.2 fences them at their pins. There their clock is mostly wire, late
against the mean arrival at FF and early at SS, and the hold padding that
the input paths then need is made of SLVT buffers, which slow least at the
slow corner (flow/upstream_hold.tcl, run 21).

The ports between partitions keep the split of release 1.0: 25% of the
period in the driving partition, 50% for the top's wire and 25% in the
receiving one. Each partition's own run charges the 28 ps setup uncertainty
against its 222 ps, so 194 ps remain. Every port of both partitions must keep
at least 10 ps of setup and hold slack together (``scripts/port_window.py``
on each partition's sign-off run); release 1.4 keeps 15 ps or more. Since
release 1.4 the lane's input port registers clock 7 to 17 ps ahead of the
mean arrival at the slow corner, on copies of their leaves, so they need
less hold padding (run 31).

Layout differences
~~~~~~~~~~~~~~~~~~

- The lane is synthesized against release 1.0's constraints and sized for
  888.889 ps by the layout's repair. Mapped at 888.889 ps, synthesis sized
  for its own wire estimate and the lane came out 6.8% larger, 58.6% of the
  core at the floorplan against the target of 54% within 3 points.
- The crosstalk partition fences every port register at its pins, each
  aggressor's first delay-line registers against its lane's face among them.
- The lane repairs the slew of its scan enable tree with ``scan_en`` free
  before detailed routing, since the functional constraints hold it at 0.
- At the top, the clock taps of deskew streams 0 and 1 are held 80 ps ahead
  of the others and that of stream 2 40 ps. Their registers launch the top's
  longest paths, to the framer across the die, and capture only short paths
  from their own lane. Stream 2 holds the top chain's first scan register,
  which must stay within 44 ps of the mean clock arrival.
- The clock tap of ``u_lane3`` is held 17 ps behind the others. The top's
  ADC and scan pins of pair 3 lie about 230 um from that lane's inputs,
  while every path that ``u_lane3`` launches keeps 62 ps or more.
- The top takes out the hold buffers that repair at global route put on the
  scan outputs, and repairs its routed wires aiming at 45 ps of setup: the
  routed stage counts port delays from the register that was at the mean
  clock arrival after the tree, and sign-off, which finds the mean on the
  routed design, read one input wire 20 ps tighter than the flow did (run 16).

Power of release 1.4
--------------------

Logic power is the ``chautauqua-1125`` run's power less the four SRAM
instances' counted power (see "Layers and power"), with the partitions
counted by their own runs, all in one activity window. The grade's sign-off
runs count power in the traffic window of ``echo_workload``, in which every
lane's ADC valid is high (3930.732 to 7052.94 ns), the receiver's mission
mode. Release 1.4 keeps release 1.3's gates, which stop delay lines and
pipeline stages while no word arrives, and adds three things that work in
traffic: each LMS tap's coefficient bits are clocked only when the step can
carry into them, the FFE's lag positions are a ring of which one word loads
at each edge, and the partitions' clock trees are lower. The ports see
release 1.3's function in every cycle. Figures are at TT from the clean
build's sign-off runs through ``scripts/power_breakdown.py`` (run 32); over
the whole run they come from the whole-run configurations' ``--only power``
runs, summed by ``scripts/power_sum.py`` (``make 1125-power-whole``).

.. list-table::
   :header-rows: 1

   * - Level
     - In traffic (mW)
     - Over the whole run (mW)
   * - ``lane-1125``, each copy (SRAM 8.316 mW counted in)
     - 19.287
     - 13.867
   * - ``crosstalk-1125``
     - 23.248
     - 10.038
   * - ``chautauqua-1125``, top's own cells
     - 2.078
     - 1.878
   * - Logic power
     - 69.21 (release 1.3: 75.61)
     - 34.12 (release 1.3: 36.13)

In traffic the lane's logic splits into LMS updaters 2.34, FFE 2.25, DFE and
slicer 1.70, echo canceller 1.55, clock tree 1.47 and repair and hold
buffers 0.95 mW; the crosstalk partition's into filters 9.45, update path
5.64, delay lines 3.64, clock tree 2.48 and repair and hold buffers 1.65 mW.
The script's output (``build/1125/power``) and run 32 give each unit, clock
branch, master and clock gate.

A block that receives words without pause draws the traffic figure; the
whole run's figure holds for the workload's 31% duty.

Spare cells
-----------

Release 1.2 carries spare cells at every level of the speed grade, so that a
late fix of a few gates and registers can be made in metal. They are placed
in clusters, fixed on the rows at the floorplan, before global placement, so
that placement, the clock tree and routing treat them like any other cell.
Every standard cell of a level lies within 20 um (Manhattan, cell to cluster
centre) of a complete cluster; in the top this holds for every cell of the
top's own logic (``scripts/spare_reach.py``, ``make 1125-spares``).

.. list-table::
   :header-rows: 1

   * - Cells of one cluster
     - Count
   * - ``SDFHx1_ASAP7_75t_R`` scan flops, clock on the level's tree at a
       nearby leaf, scan enable on ``scan_en``, scan input on the chain of
       their clock, D tied low
     - 2
   * - ``INVx1``, ``INVx2``, ``BUFx2``
     - 2, 1, 2
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``XNOR2x2``, ``FAx1``
     - 1 each
   * - ``TIELOx1`` holding the gate inputs and flop D pins
     - 3

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area
   * - Lane (each of the four instances)
     - 16, on a 4 x 4 grid
     - 304
     - 37.1 um2 (1.4% of the synthesized cells)
   * - Crosstalk partition
     - 32, on an 8 x 4 grid
     - 608
     - 74.2 um2
   * - Top
     - 31 along the channels, strips and slot, and 4 gate-only groups
     - 660
     - 79.3 um2 (about 9.6% of the top's own cells)

All spare cells are named ``spare_<cluster>_<n>``, and their tie cells
``spare_tie_<cluster>_<n>`` with nets ``spare_tie_<cluster>_<n>_net``. The
gates' inputs are tied and their outputs are open. The top's flops are on
``core_clk`` (chain 20). Three clusters have a third flop on ``cfg_clk``
(chain 21): the two within reach of the AXI bridge, and the row-channel
cluster at (154.6, 78.8) nearest to the ``cfg_clk`` reset synchronizer
(``u_cfg_reset``), whose two registers are the only ``cfg_clk`` registers
outside the host fence. Their place is known only after placement, so that
flop (``spare_5_16``) is added then, on a free site of the cluster about
15 um from them, and hangs on the synchronizer's own clock tap. Every
``cfg_clk`` register lies within 20 um of a ``cfg_clk`` spare flop. The rows
of the top's west margin are narrower than a scan flop, so four
gate-only groups serve its cells, and the nearest ``core_clk`` spare flops
are 36 to 79 um away. The spare flops put 32 flops on each lane's four
chains (673 or 674 flops each), 64 on the crosstalk partition's (942 or 943)
and 62 and 3 on the top's chains 20 and 21 (651 and 88 flops).

``make handoff-1125`` writes each level's spare list (``LEVEL.spares.tsv``:
instance, cell, location, orientation, cluster, chain).

Metal-only changes
------------------

A fix found after the base layers are made is built on the grade's routed
lane (release 1.4's) from its spare cells alone. No cell is added, removed, moved or resized,
fill included, so the masks of the front end (diffusion, poly, M1 pins and
rails, and the cells' own contacts) stay as they are. A fix changes only the
signal routing on M2 to M6 and the vias from V1 up, since every spare input
is tied on V1 and above and every spare output is open.

Each change is named (``NAME`` below) and keeps four files:

- ``eco/NAME.patch``, the RTL change and its testbench run, applied after the
  grade's patches to a copy of the tree;
- ``eco/NAME.change``, one reconnection a line (instance, pin, net), where a
  new net name makes the net and a dash leaves the pin open, and the
  expected function of every net that the change reads or makes;
- ``designs/lane-1125-NAME.json``, the lane's design file on the changed
  tree, whose bench runs include the change's own run;
- ``signoff/lane-1125-NAME.toml``, the grade's limits with a ``[frozen]``
  table that keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline``
  against the grade's routed lane (``build/1125/lane/final.def``).

The steps are:

#. ``make metal-synth METAL_CHANGE=NAME`` synthesizes the changed RTL into
   ``build/metal/NAME/lane/synth.v``, which the change is proved against.
#. ``make metal-cones METAL_CHANGE=NAME METAL_REGISTERS='...'`` prints the
   fan-in cones of the changed registers in that netlist. Registers keep
   their names in the routed lane, but gates and nets do not, so the change
   is written on nets of the routed lane whose function
   ``scripts/eco_cone.py --expect`` confirms, and on the spares nearest to
   them (the hand-off's spare-cell list gives each cluster's cells).
#. ``make metal METAL_CHANGE=NAME`` reconnects the pins on a copy of the
   routed database (``flow/metal_eco.tcl``), routes the changed nets again,
   checks the expected functions on the routed result (``metal-check``) and
   writes the DEF, GDS, netlist, SPEF and views into
   ``build/metal/NAME/lane/``.
#. ``signoff run signoff/lane-1125-NAME.toml`` judges it. Its frozen check
   gives the cells added, removed, moved and resized, which must all be zero,
   and the nets rerouted.

A change file holds nets of one routed database. The spare cells keep their
names and places from one layout of the lane to the next, but gate and net
names do not, so a change file is derived again by the steps above whenever
the base moves. Run 19's change file, checked against release 1.3's lane,
fails four of its six expectations on existing nets.

A spare flop that a fix uses keeps its own name (``spare_<cluster>_<n>``).
The sign-off equivalence checks match it to the RTL's new register by its
function, so no renaming is needed, and it stays on its scan chain. Its only
output is inverted (``QN``), which also feeds the next flop's scan input.
Spare cells and their tie nets carry ``dont_touch``, which the change lifts
only while it reconnects them.

The rehearsal (``METAL_CHANGE=rehearsal``) is the worked example. It adds
STATUS bit 4 on one spare flop and nine spare gates of cluster 10. On
release 1.3's lane it reconnects 30 pins and routes 19 nets again (run 28),
and on release 1.2's it took eight gates, 28 pins and 18 nets (run 19). It
is not part of any release.
It has not yet been made on release 1.4's lane, whose change file must be
derived again first.

The router may move a few wires of nets next to the changed ones. Those
wires are on the same layers, and the frozen check's rerouted count includes
them. Every net that a change reads is also routed again whole, so a long
net can come to run beside other paths. In run 28 a nine-pin net across the
FFE cost the FFE accumulator 1.7 ps, and a two-pin net with the same
function cost nothing, so a change should read short nets. If detailed
routing stops with DRT-1231 on a net that the change did not touch, a
``reroute NET`` line in the change file routes that net again too.
