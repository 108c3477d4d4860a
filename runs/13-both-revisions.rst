Run 13: both revisions from one clean make signoff
==================================================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
97c26c6 (build folder empty, limits copied afresh) built the base revision,
ran its own checks and flat timing and a whole sign-off run of each of its
levels, then patched the tree, built the final lane with 12 FFE taps, linked
the base top to it, ran the final own checks and flat timing and a whole run
of ``lane-final`` and ``chautauqua-final``. It took 2 hours 1 minute on 8 threads, about 65 minutes for the base revision and
56 for the final one on 8 threads.
Every level of both revisions gives SIGNOFF PASS, and ``runs/signoff.csv``
holds the figures of these runs.

.. code-block:: text

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS crosstalk: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chautauqua: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lane-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chautauqua-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  utilization: 54.9% of the core at the floorplan (2706 of 4928 um2, synthesized cells and macros), 61.3% placed; the final target is 54.0% within 3 points
   PASS scan shift of chautauqua: 22 chains, each pattern at scan_out after exactly its length   (both revisions)
   PASS four-state reset of chautauqua: 12 outputs known after reset                             (both revisions)
   PASS adaptation bound: 3 core cycles at most, within 6                                        (both revisions)
   WORST func slow max 9.8 ps / WORST func fast min 13.7 ps    (flat timing, base)
   WORST func slow max 5.6 ps / WORST func fast min 13.7 ps    (flat timing, final)

The base revision's routed DEFs, views and netlists are identical to those of
runs 09 and 10, and so are its figures. The final lane's routed DEF is
identical to run 12's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane
     - crosstalk
     - chautauqua
     - lane-final
     - chautauqua-final
   * - Setup slack, SS (ps)
     - +23.9
     - +13.8
     - +101.7 (own)
     - +11.5
     - +14.1 (own)
   * - Hold slack, worst corner (ps)
     - +7.4
     - +3.2
     - +13.7 (own)
     - +12.3 (FF)
     - +13.7 (own)
   * - Port skew (ps)
     - 5.2
     - 4.6
     - 24.3
     - 7.3
     - 24.3
   * - Placed cells
     - 18,681
     - 44,194
     - 6,121 (own)
     - 20,488
     - 6,121 (own, frozen)
   * - Utilization at the floorplan, routed
     - 50.5%, 57.8%
     - 49.7%, 55.4%
     - 
     - 54.9%, 63.4%
     - 
   * - Lines, branches covered
     - 100%, 99.2%
     - 100%, 96.0%
     - 100%, 99.3%
     - 100%, 99.4%
     - 100%, 99.7%
   * - Mutants caught, all and control
     - 26/30, 19/20
     - 26/30, 20/20
     - 29/30, 17/20
     - 27/30, 18/20
     - 28/30, 18/20
   * - Static drop, worst rail
     - 0.652%
     - 0.135%
     - 0.388%
     - 0.652%
     - 0.359%
   * - Power at TT (mW)
     - 15.6
     - 14.7
     - 78.8
     - 14.4
     - 74.0

The final lane's DFE tap-1 loop has +341.6 ps from register to register at SS
(``make loop-timing``), against +389.2 ps in the base lane. The summed drop
of partition and top is at most 1.016% (base) and 0.989% (final), against 3%.
The routed SLVT shares are 15.1%, 24.8% and 12.0% in the base levels and
23.9% in the final lane and 12.0% in the final top in the final lane.

Final revision at the lane ports
--------------------------------

With the 12-tap lane the worst flat setup path of the final revision runs from
the upstream symbol pin of pair 2 to ``u_lane2``'s port register, at +5.6 ps.
The top's wire there takes 230 ps where the lane's budget assumes 150 ps
(review case E9), and the final lane's own path from the pin to the register
now takes most of the rest of its 371 ps. The lane's own run meets the budget,
and the top's wiring and logic are frozen, so the path stands with this
margin. Run 10's final lane had +65.6 ps on it.

The final top's own setup slack, +14.1 ps, is the same path seen through the
final lane's timing view. Its own hold slack is +13.7 ps, where run 10 had
+4.2 ps at ``u_lane1``'s upstream port. The top's netlist, clock tree,
placement, pins and outline show 0 changes against the base top (frozen
check).

Mutant survivors
----------------

The final lane's five survivors are those that run 10 showed equivalent at the
chip's outputs: a Booth ``-0X`` against ``+0X``, the deskew output register
loading without a pop, the register ``ack`` reset and two terms of the echo
``update`` flag, which only opens the taps' clock gate.

At the final top four survive. Two are run 12's equivalent ones (a crosstalk
window valid bit and the FFE ``valid_pipe`` reset), and ``|host_write`` stuck
at 1 in the echo taps' clock-gate enable is equivalent for the same reason as
the ``update`` terms. The fourth is the saturation constant of echo tap 20 of
``u_lane3``: run 12's ``echo_host`` saturates one echo tap of lane 0 and one
of lane 2 and kills the mutant there, but a mutant drawn in any other of the
96 echo-tap instances survives. Run 15 drives every echo tap to both rails,
which catches it.

Not checked
-----------

- The SRAM figures are estimates, as in the base revision.
- The DRC deck samples windows, and ASAP7 has no LVS deck and no antenna
  rules, as in run 09.
