Run 02: the top on six equal slots
==================================

The first top floorplan followed the plan: six equal slots, each sized for the
largest partition. With the crosstalk partition at twice a lane's area, every
slot became 117.7 um and the die 470.9 x 235.4 um, against about 340 x 160 um
in the plan. The channels around the lanes grew to 27.5 and 45.3 um, which
breaks the 12 um limit, and every lane stood 27.5 um from the crosstalk
partition.

Placed timing at SS (placement parasitics, ideal clocks, partitions by their
slow views):

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - lane (16 taps)
     - 16,465
     - 51.8%
     - -1.4
     - -1.8
   * - crosstalk
     - 43,391
     - 50.9%
     - +18.6
     - 0
   * - chautauqua
     - 4,669
     - 30.1%
     - -233.7
     - -11,710

The top's worst paths::

    g_stream[2].u_detector -> u_search.lead_count    380 ps of repeaters, west edge to the top slot
    u_framer.remaining                                 framer counters spread across the die
    adc3_data -> u_lane3/adc_data                      258 um of top wire, about 600 ps against 150 ps

Diagnosis
---------

Every failing path is a long wire that comes from the die's width, not from
logic depth. Equal slots cannot hold partitions of unequal size within the
channel limit.

Fix
---

- The floorplan gives the crosstalk partition a slot of the lane's height and
  about twice its width, so both rows keep the lane's height and every channel
  stays at about 10 um (run 03).
- The top gets one relay register stage on each deskew stream and on the pop
  and flush lines, so a stream crosses the die in two cycles. Pop to data stays
  a fixed pipeline, so the leads stay exact.
- The lane's budget for ADC inputs is set from the measured top wire of pair 3
  instead of the plan's 150 ps.
