Run 21: spare cells in the speed grade
======================================

Release 1.2 lays out every level of the speed grade again with spare
clusters (doc/integration.rst, "Spare cells"). The clusters are placed fixed
after the power grid (``flow/spare_cells.tcl``); a cluster that overlaps a
fence joins its group, and the fence grows to hold it
(``flow/spare_groups.tcl``). The top's spare flops hang on the tap of the
nearest group of the top's registers. These attempts were made on the
working trees between commits 92b03b2 and 49f0540; the figures of the
release are those of run 22.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area (um2)
     - Farthest cell from a cluster centre, placed / routed
   * - lane
     - 16 (4 x 4)
     - 304
     - 37.09
     - 17.5 / 17.5 um
   * - crosstalk
     - 32 (8 x 4)
     - 608
     - 74.18
     - 18.1 / 18.1 um
   * - top
     - 31 and 4 gate-only
     - 659
     - 78.95
     - 19.0 / 19.7 um

The top needs more clusters than the plan's 16 to 20: in a 10.8 um channel a
cell lies within 20 um of a centre only up to about 14 um along the channel,
which takes 12 clusters along the row channel alone. The reach check fails on
the routed lane with cluster 0 removed (428 cells beyond 20 um, the farthest
34.3 um), which ``make 1125-spares`` repeats. Removing an inner cluster of
the lane does not fail it, since the grid reaches those cells twice.

The first lane with spares named each tie net like its tie cell, which the
sign-off netlist reader refuses ("Cannot add cell spare_tie_0_0 because a
signal with the same name ..."); the tie nets are now
``spare_tie_<cluster>_<n>_net``.

Global route
------------

With the spares in, the crosstalk partition's global route left 7 gcell
edges over the adjusted capacity at density 0.58, in the middle of the
array where the filters of three victims meet the register bank. Density
0.56 left three, 0.54 two, and 0.54 with 20% of M4 to M6 held back one. At
0.54 with 15% on M4 to M6, as the top already holds, none is left
(``flow/partition_route_reserve.tcl``); M2 and M3, where the pins are
reached, keep 25%. A full second route after repair (100 rounds) ended where
the first did, with three edges, because the router stops once every
remaining edge has free tracks.

The top's first layout with spares left one edge of M3 one track over, at
(320.3, 73.0) where the row channel turns into the slot. Holding 20% of M2
and M3 instead of 25% cleared it, but the changed top wires cost the
``scan_in[14]`` path into ``u_lane3`` 22 ps in flat timing (-11.6 ps at SS),
so the change was taken back. With the final lane's views the top's route
ends with no edge over, and flat timing is +10.9 ps setup and +12.1 ps hold.
``make routed-figures-1125`` now fails on any edge over the adjusted capacity
at the end of a level's global route (``tools/route_overflow.py``, which
reads release 1.1's crosstalk and top logs as 1 and 2 edges and fails).

Upstream ports of the lane
--------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup at SS (ps)
     - Hold, worst corner (ps)
     - Window (ps)
   * - release 1.1, registers 22 to 29 um from the pins (run 17)
     - +18.5
     - +1.1
     - 19.6
   * - spares, registers placed freely
     - not read
     - -0.3 at FF
     - fails
   * - no spares, registers fenced at the pins
     - +8.7
     - +2.9
     - 11.6
   * - spares, registers fenced at the pins
     - +6.6
     - +2.7
     - 9.3
   * - as above, padding SLVT, later repairs SLVT only
     - +10.1
     - +9.6
     - 19.7

The upstream pins lie in the lane's corner farthest from its clock pin, so
the port registers' clock there is mostly wire. Against the mean arrival that
the port delays count from, it came 23 ps late at FF and 37 ps early at SS,
and hold repair padded each input with two or three RVT buffers, which are
2.4 times slower at SS than at FF in place. ``flow/upstream_hold.tcl`` makes
the buffers between the upstream pins and their registers SLVT before
detailed routing, repairs hold from SLVT buffers alone, and keeps the stage's
later repairs to SLVT buffers, so that they neither size the padding back
nor pad with slower cells. The first version walked forward from the pins
and missed ``upstream_symbol[1]``, whose padding the routed repair then
sized back to RVT (window 10.0 ps); walking back from the registers finds
every chain.

.. code-block:: text

   window    setup     hold  port (ps; setup at SS, hold at the worst corner)
     19.7     10.1      9.6  upstream_symbol[0]
     20.6     11.8      8.8  upstream_symbol[1]
   PASS port window: 132 ports, each with setup and hold at least 0 and 10 ps together

Timing at each stage
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Detailed placement (ps)
     - Global route (ps, edges over)
     - Flow's final setup (ps)
     - Route DRC
   * - lane
     - -18.3
     - +10.4, 0
     - +6.5 (first layout)
     - 0
   * - crosstalk
     - +1.0
     - +10.2, 0
     - +12.5
     - 0
   * - top
     - -134
     - +11.0, 1 (first layout)
     - +49.3
     - 0

The placement figures are before the repairs at the clock tree and global
route, which clear them at every level. Not run in these attempts: the bench,
coverage and mutant groups on the layouts, and whole sign-off runs (run 22).
