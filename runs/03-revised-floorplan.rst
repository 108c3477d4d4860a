Run 03: floorplan sized from the measured areas
===============================================

The floorplan of run 02 gave every partition the crosstalk partition's slot.
This run sizes each slot from its own synthesized area (see the specification's
Floorplan section): lanes 72.36 um square, the crosstalk partition 151.20 x
72.36 um, a 15.12 um slot east of ``u_lane3``, and a 334.80 x 160.92 um bounding
box with the north-east quarter cut out. RTL as of the DFE loop module,
``FFE_TAPS`` = 20.

Two causes of the remaining top misses were found in the layout and fixed:

- The macro placer put a 9.9 um soft blockage round every partition, which
  covered every channel. Global placement then saw 403 of 6,490 um2 of free
  area. The halo is now zero, since the channels are the top's only room.
- The framer's marker OR gate was shut out of the slot's fence and sat by the
  lanes. Glue cells that serve only one region now join it.

With those, placement left the top at -66.8 ps. Setup repair on placement
parasitics (run only where placement misses, because on the crosstalk
partition it moved SLVT from 19.5 to 25% for nothing) took it to +48.1 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - Utilization (floorplan / placed)
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - lane
     - 16,458
     - 17,570
     - 50.1% / 55.8%
     - 16.7%
     - +0.1
     - 0
   * - crosstalk
     - 41,076
     - 43,264
     - 49.7% / 54.3%
     - 19.5%
     - +16.5
     - 0
   * - chautauqua
     - 1,743
     - 3,824
     - (own logic)
     - 8.4%
     - +48.1
     - 0

SS at 0.63 V and 100 C, placement parasitics, ideal clocks, scan flops, clock
gates, 5% derates and 28 ps of setup uncertainty. The top reads the
partitions through their placed slow views. A trial global route of the top
showed no overflow. The placed netlists of all three levels are proved equal
to the RTL.

Top before and after:

.. list-table::
   :header-rows: 1

   * - Top
     - Six equal slots
     - Sized slots, no repair
     - Sized slots, repaired
   * - WNS (ps)
     - -233.7
     - -66.8
     - +48.1
   * - TNS (ps)
     - -11,710.5
     - -686.2
     - 0

The worst top paths are now the deskew streams into the framer's counter
(+48 to +129 ps: about 240 ps of buffered wire and 300 ps of logic). A relay
register on each stream would leave only register-to-register wires there; it
was not needed at placement and is not built.

Measured top wire on the ADC inputs: 36, 177, 33 and 288 ps for pairs 0 to 3.
The lane's ADC budget now carries 300 ps of top wiring in place of 150.

Not done in this run: clock trees, hold, routing. Fencing the crosstalk
partition's aggressor columns, tried as the plan's array, raised the estimated
wire length from 218k to 336k um and the worst congestion from 0.91 to 3.39,
so the partition is placed freely.
