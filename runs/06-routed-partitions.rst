Run 06: partitions through clock tree, routing and GDS
======================================================

Both partitions were taken from run 03's placement through the clock tree,
repair at SS and FF, global and detailed routing, fill and GDS, on the frozen
RTL. Thread count 6 (lane) and 2 to 6 (crosstalk).

Clock trees
-----------

The tree starts at the clock pin (the middle of the lane's south face, the
crosstalk partition's north face) and is bounded at 25 ps of skew and 60 ps of
slew. The SRAM's clock pins are taken off the tree before it is built and
hung afterwards on a leaf of their own, a copy of a leaf buffer placed at
their pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Sinks
     - Buffers
     - Latency at SS (ps)
     - Skew (ps)
     - Largest slew at a register (ps)
   * - lane
     - 2,381
     - 119
     - 216 to 225
     - 9.1
     - 54.4
   * - crosstalk
     - 3,705
     - 245
     - 266 to 273
     - 6.8
     - 47.0

Failures and fixes
------------------

Lane, first route (L1): the sign-off's clock check failed on slew at TT,
71.8 ps against 60, on 34 register clock pins, all on the leaf that the
SRAM's two clock pins (25 fF each) had joined. The SRAM now gets a leaf of its
own (L2). Clock slew fell to 38.3 ps.

Crosstalk, first route (X1): hold at FF missed by 4.6 ps on three paths from
``lane0_sample`` ports to the first delay-line registers. Lane 0's ports sit
at the partition's north-west corner and the delay line 100 um away, so the
path is a port, a buffer and a long wire, while the input's minimum delay
counts from the mean clock arrival and the capture register is 13 ps later in
the tree. Hold repair at global route stopped at +2.1 ps and detailed routing
took another 6 to 7 ps. A hold buffer at each port register (tried, X2) left
one path at -1.9 ps. The fix is the router's own repair on extracted wires
after detailed routing, as a scripted stage on the routed database (the
routed repair stage, ``tools/routed_repair.tcl``): 25 hold buffers, hold -4.7 to +5.5 ps, setup
12.9 to 10.7 ps, no violation after its reroute (X3).

Results
-------

Sign-off figures (``signoff run``, groups slack, electrical, clocks,
placement, routing, macros and grid):

.. list-table::
   :header-rows: 1

   * - Figure
     - lane L1
     - lane L2
     - crosstalk X1
     - crosstalk X3
   * - Setup SS (ps)
     - +21.9
     - +23.9
     - +11.3
     - +9.1
   * - Hold FF (ps)
     - +1.5
     - +7.4
     - -4.6
     - +6.0
   * - Shift setup SS / hold FF (ps)
     -
     - +2,289 / +7.4
     -
     - +2,274 / +6.0
   * - Clock slew at TT (ps, at most 60)
     - 71.8
     - 38.3
     - 30.6
     - 30.6
   * - Clock skew / port skew (ps)
     - 31.1 / 4.3
     - 12.2 / 5.2
     - 13.9 / 5.6
     - 13.9 / 5.6
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Cell area (um2), utilization
     - 2,730, 57.9%
     - 2,722, 57.8%
     - 5,771, 55.5%
     - 5,773, 55.5%

Global route of the crosstalk partition left three gcell edges on M4 three
tracks over the adjusted capacity, all with free tracks; detailed routing took
them without a marker. The flow's own final report and sign-off agree within
1.3 ps of setup and 1 ps of hold.

Not checked: the SRAM has no layout (an empty cell in the GDS), so its inside
and the spacing between its metal and the wires over and beside it, which only
its LEF obstruction keeps apart, are unchecked. Its timing and power rest on
one typical view, so slack on paths that touch it and the power are
estimates.
