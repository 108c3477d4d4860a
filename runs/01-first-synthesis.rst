Run 01: first synthesis and the FFE length
==========================================

The first synthesis of the full RTL (SS corner, LVT, RVT and SLVT cells,
registers kept, clock gates kept) gave these counts. The lane was then placed
in a trial outline with scan flops swapped and stitched, at SS with placement
parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - FFE_TAPS
     - Synthesized cells
     - Cell area (um2)
     - Placed cells
     - Placed WNS (ps)
   * - 12
     - 11,819
     - 1,799
     -
     -
   * - 14
     - 12,951
     - 1,955
     -
     -
   * - 16
     - 15,312
     - 2,263
     - 16,465
     - -1.4
   * - 18
     - 14,822
     - 2,230
     -
     -
   * - 20
     - 17,384
     - 2,553
     - 18,887
     - -23.7

The rows for 12, 14 and 18 taps come from the sweep on the RTL of an hour
earlier, before the lane's FIFO and register block were complete, so they
read lower than the 16- and 20-tap rows. Each tap adds about 605 placed cells.

Decision
--------

The base lane should come nearest 19,400 placed cells (the final lane's 21,000
less the echo canceller's 8%). 19,400 would need about 21 taps, so 20 taps
(18,887 placed cells) is the nearest setting inside the allowed 12 to 20.
``FFE_TAPS`` is 20 from this run on, and the lane outline grows to about
76 um square to hold the final revision at 54%.

Other findings
--------------

- The crosstalk partition synthesized to 41,076 cells (5,201 um2), about twice
  the 20,000 cells that the requirements estimate. Its 48 taps with their LMS
  take about 1,750 um2 and the filters' products and window selects about
  2,750 um2. The floorplan has to give it about twice a lane's area (run 02).
- The top's own logic is 1,727 cells against the estimate of 9,000.
- SLVT stays at 9 to 17% of cells at every level, under the 35% limit.
- The placed netlists of all three levels are proved equal to the RTL.
