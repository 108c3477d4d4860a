Run 07: the top on the routed partitions
========================================

The top was laid out again from its floorplan on the routed partitions' views
and GDS (run 06), through its own clock trees, routing and GDS, and then
timed flat with every level's final netlist and parasitics.

Clock trees
-----------

The stock tree builder, given the views' insertion delays, put the partition
clock pins at 244 to 255 ps and the top's registers at 262 to 525 ps, and hold
missed by 103 ps before repair: the top's registers were not balanced to the
partitions' own trees. The top now has its own trunk (``flow/chautauqua/
clock_tree.tcl``): BUFx16f along the middle of the row channel with a repeater
every 80 um, 18 ``core_clk`` taps (the five partition clock pins, seven clock
gates and six register groups) and 4 ``cfg_clk`` taps. Delay buffers ahead of
each tap bring every tap's latency (a partition's pin arrival plus its view's
internal latency, or a register group's mean arrival) to the latest one. The
tree builder makes only the leaves below the register taps.

Flat, routed clock arrival at the registers of every level lies between 406
and 462 ps at SS (skew 59.1 ps over all 16,907 registers) and between 236 and
270 ps at FF (34.1 ps).

Routing
-------

Detailed routing first left 20 markers, all at the eight upstream pins on the
notch's inner edges: the pin placer does not snap pins on an inner edge of the
polygon die to tracks, and the notch is an obstruction on every layer.

.. list-table::
   :header-rows: 1

   * - Try
     - Markers
   * - Pins on the notch edge
     - 20 (8 short, 8 end-of-line, 4 off-grid)
   * - Pins 0.048 um inside the edge
     - 8 (spacing to the obstruction, wide-metal rule)
   * - Pins 0.096 um inside, on tracks
     - 1 (``upstream3_symbol[0]`` over a supply strap end)
   * - Pair 3 moved 0.5 um east
     - 0

Global route left 11 gcell edges over the adjusted capacity at the notch
corner, where the row channel narrows and every net to lane 3 and the east
slot turns. A routing reserve of 15% in place of the platform's 25%
(``flow/chautauqua/global_route.tcl``) left 2 edges one track over, both with
free tracks, and detailed routing closed with no marker. A region adjustment
of the channel alone made it worse (87 edges) and was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup SS, top's own paths (sign-off)
     - +62.3 ps
   * - Hold FF, top's own paths (sign-off)
     - +15.6 ps
   * - Flat setup, func SS / FF
     - +9.8 / +245.9 ps
   * - Flat hold, func SS / FF
     - +29.5 / +13.8 ps
   * - Flat setup and hold, shift
     - +6,350 / +13.8 ps
   * - Clock latency, skew of the top's registers, port skew
     - 453 ps, 50.2 ps, 24.8 ps
   * - Clock slew at TT
     - 40.3 ps
   * - Router violations
     - 0
   * - Global-route overflow
     - 2 gcell edges, 1 track each, with free tracks
   * - Top cells, cell area, wire
     - 6,667, 761.5 um2, 100,240 um

The worst flat setup path lies inside lane 3 (``u_registers.ffe_step[0]`` to
an FFE accumulator, +9.8 ps), the worst top-level one in the ``cfg_clk``
domain (core reset into the AXI slave, +161.9 ps). The worst flat hold lies
inside the crosstalk partition's delay line (+13.8 ps at FF).

The first sign-off check of the top read the partitions' placed abstracts,
whose clock pin loads every register of an unbuilt tree (1,340 fF on the
crosstalk partition's), and failed on slew and at the partition ports. The
configuration now names the routed views.
