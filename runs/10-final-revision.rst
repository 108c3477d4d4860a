Run 10: final revision with the echo canceller
==============================================

The final revision adds a 24-tap echo canceller to every lane, as an ECO on
the base revision. Its RTL, testbench changes and cases are
``eco/final.patch``, which make applies to a copy of the frozen ``rtl/``,
``tb/`` and ``tests/`` (``build/final/tree``). The lane is laid out again
from that RTL with the base lane's flow and floorplan scripts, unchanged. The
crosstalk partition is the base revision's. The top is the base top's routed
DEF read against the final lane's abstract and merged with its GDS
(``flow/final_top.tcl``, ``eco/final.mk``), after ``scripts/compare_pins.py``
has found the lane's 144 pins and outline unchanged.

Review
------

A review of the specification's final-revision text, before any RTL, found
E1 to E9 (doc/design_review.rst). The specification now defines the state of
every symbol from the mode tags of its own 24-symbol window, erases mixed
windows through ``dv``, gives the regressor ``2u[k-t] - 3`` and the 47-entry
symbol line, resets ``echo_step`` to 2 (at 8 the taps only learned through the
floor of negative regressors), and states the acquisition limit of about
0.8 lu rms from zero taps.

RTL and size
------------

The canceller takes two conditionally inverted copies of each 12-bit
coefficient per tap (``2u - 3 = 2 s1 + s0``), sums all 48 and the 24 carry
bits in one 15-bit sum registered at edge 18, and shares one generator of the
four possible LMS steps, which each tap selects by its symbol. The
accumulators are written at edge 24, so Δ = 7. The DFE tap-1 loop is
unchanged.

.. list-table::
   :header-rows: 1

   * - Lane
     - Base
     - Final
   * - Synthesized cells, flops
     - 16,741, 2,381
     - 22,291, 3,051
   * - Cell area with the SRAM at synthesis (um2)
     - 2,489
     - 3,277 (canceller 760)
   * - Utilization at the floorplan, placed
     - 50.5%, 56.1%
     - 66.5%, 73.6%
   * - Placed cells (routed)
     - 18,681
     - 25,048

The requirements expected 8% more logic, which sized the outline for 54%; the
canceller as specified is 32% of the base lane. Splitting the sum over two
cycles made it larger in every form tried, and updating the taps in turn
would change the specified LMS. The outline is fixed, so the starting
utilization (66.5% against 54%) and the placed cells (25,048 against about
21,000) stand in ``signoff/pending`` with this cause.

Layout
------

The final lane runs the base lane's flow and floorplan scripts unchanged,
with its die, pins, SRAM place and density settings. It places at 73.6%, and
the DFE loop's fence follows the loop's first placement, as in the base lane.
The global route leaves one gcell edge one track over the adjusted capacity,
which detailed routing takes without a marker, and the router finishes clean.
Setup at the flow's own extraction was +21.2 ps after placement repair
(-227 ps before it, on the DFE path into ``u_dfe.unwrapped``) and +8.2 ps after
routing. The DFE tap-1 loop has +415.4 ps at SS, register to register.

The top of the final revision is the base top's routed DEF read against the
final lane's LEF (``flow/final_top.tcl``), written out unchanged and merged
with the final lane's GDS by the flow's ``do-gds``. Its netlist, parasitics
and SDC are the base top's. Sign-off's frozen check finds 0 changes to the
top's netlist, clock tree, placement, pins and outline against the base top,
and 0 changes to the final lane's pins and outline against the base lane.

Flat timing of the final revision, with the final lane's netlist and
parasitics in all four lane instances, gives setup +9.9 ps (lanes' FFE
accumulators, as in the base) and hold +8.0 ps, at
``u_lane1/upstream_symbol_port[0]``: the upstream wire to lane 1 is the
shortest (36 ps). The wires from the upstream pins to the lanes measure 36 to
230 ps at SS; the one to ``u_lane2`` is 80 ps over the 150 ps that the lane's
budget assumes, and its flat setup slack is +65.6 ps (review case E9).

Sign-off runs
-------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit e09224f
rebuilt both revisions and signed the base revision again: SIGNOFF PASS at
every level, with the figures of run 09 to the last digit. Its final part
stopped after the final lane's run, which failed power and ir (the power
workload was given by the plusargs, and the command names the run with the
case folder as it passes it, ``cases=cases``) and goals (the pending row named
the goal, not its item ``placed_cells/max``). Commit 0f09bd5 fixes both and
adds the better tests below. ``make signoff-final`` then ran again in the same
checkout, on the same layouts, with nothing rebuilt.

.. code-block:: text

   SIGNOFF OPEN lane-final (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  goals        3 of 4 items passed      placed_cells/max: 25048 (at most 23100)
   PASS  frozen       3 of 3 items passed      0 changes (pins, pin order, outline)
   PASS  mutants      27 of 30 caught, 18 of 20 in control
   PASS  ir           0.587% VDD, 0.652% VSS (at most 2), at the SRAM
   SIGNOFF OPEN chautauqua-final (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
   OPEN  levels       build/signoff/lane-final/report.json says OPEN; build/signoff/crosstalk/report.json says PASS
   PASS  frozen       0 changes (netlist, clock tree, placement, pins, pin order, outline)
   PASS  mutants      28 of 30 caught, 16 of 20 in control (3 proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Final lane
     - Final top
   * - Setup, hold (ps)
     - +8.6, +10.7
     - +83.5 (own), +4.2 (own)
   * - Placed cells, cell area (um2), utilization
     - 25,048, 3,630, 76.2%
     - as the base top
   * - Power (mW), static drop
     - 15.6, 0.65%
     - 78.5 (all levels), 0.39%; worst rail sum 1.02%
   * - Wire (um)
     - 129,558
     - as the base top
   * - Coverage lines / branches
     - 100% / 96.9%
     - 100% / 98.4%
   * - SLVT share (routed)
     - 19.7%
     - 12.0% (own, as the base top)

Five worst setup and hold paths of the final lane (``scripts/worst_paths.py``):

.. code-block:: text

   setup   8.6 func SS  crosstalk_correction[5] -> correction[5]$_DFF_P_
           8.7 func SS  crosstalk_correction[4] -> correction[4]$_DFF_P_
           8.7 func SS  reg_write_data[22]      -> write_data[22]$_DFF_P_
           8.9 func SS  crosstalk_correction[3] -> correction[3]$_DFF_P_
           9.2 func SS  crosstalk_correction[8] -> correction[8]$_DFF_P_
   hold   10.7 func FF  u_deskew.g_slot[0].stored_entry[4] -> u_deskew.u_ram.u_macro
          10.7 shift FF u_deskew.g_slot[0].stored_entry[4] -> u_deskew.u_ram.u_macro
          11.3 func FF  u_deskew.g_slot[1].stored_entry[2] -> u_deskew.u_ram.u_macro
          11.3 shift FF u_deskew.g_slot[1].stored_entry[2] -> u_deskew.u_ram.u_macro
          12.5 func FF  upstream_symbol[0] -> upstream_symbol_port[0]$_DFF_P_
   flat setup  9.9 u_lane3/u_ffe.accumulator[197]  12.3 u_lane3/u_ffe.accumulator[217]
              15.6 u_lane3/u_echo.accumulator[457] 19.5 u_crosstalk/...u_filter.product[55]
              20.9 u_lane3/u_ffe.accumulator[196]
   flat hold   8.0 u_lane1/upstream_symbol_port[0]  13.7 u_search.lead_count[25] (scan input)
              13.8 u_lane1/upstream_symbol_port[1]  13.9 u_crosstalk/g_aggressor[0].u_delay_line.samples[264]
              13.9 u_crosstalk/g_aggressor[2].u_delay_line.samples[257]

Five worst paths of the final top's own run (the lanes are their views):

.. code-block:: text

   setup  83.5 func SS  scan_in[13] -> u_lane3
          88.1 func SS  upstream2_symbol[0] -> u_lane2
          98.5 func SS  u_lane2 -> scan_out[11]
         101.7 func SS  g_stream[0].u_stream.valid -> u_framer.remaining[7]
         101.7 func SS  u_lane2 -> scan_out[8]
   hold    4.2 func FF  upstream1_symbol[0] -> u_lane1
           4.2 shift FF upstream1_symbol[0] -> u_lane1
           6.3 func TT  upstream1_symbol[0] -> u_lane1
           6.3 shift TT upstream1_symbol[0] -> u_lane1
           9.8 func FF  upstream1_symbol[1] -> u_lane1

The final lane now reads ``upstream_symbol``, so the short wire from the notch
to ``u_lane1`` (36 ps) sets the top's hold, +4.2 ps in the lane's view and
+8.0 ps flat. The top's own logic is frozen, so a larger margin there would
come from a hold buffer at the lane's own port register, which its 371 ps of
setup budget can pay for.

The summed drop of the final revision (``scripts/ir_sum.py``) is 1.015% on
VSS (lane 0.652% and top 0.363%), against 3%. The SLVT shares are 19.7% in the
final lane and 12.0% in the top's own cells. The routed-figures step first
printed ``floorplan: 0 passed, 0 failed`` for the top's SLVT share: its LEF list
lacked the crosstalk view, the DEF could not be read, and ``--only slvt``
dropped that failure. The floorplan check now fails whenever its DEF or
settings can't be read, and the top's share was taken again with both views.

Mutant survivors at the final top: a crosstalk window valid bit, the saturation
constant of an echo tap (``20'h80000`` against ``20'h80001``, since no run
drives an echo tap to saturation, like the base revision's LMS saturation),
the AXI idle term, and the base revision's others; no better test was written
for these.

For another 20 ps the final lane would first need its crosstalk-correction
ports: their outside delay is 75% of the period and the lane's own path is a
port register behind an input buffer, so the gain would come from a later
capture clock on those registers, paid from their hold margin (+9 ps or more).
The densest region, at 76% placed, leaves little room for upsizing.

Own checks
----------

``make final-checks``: scan shift through the final lane's 4 chains and the
top's 22 with the final lane's chains, four-state reset of the final lane and
of the top with it, the adaptation bound (3 cycles) and the floorplan and scan
targets of the final lane all pass, except the starting utilization, which
stands in the pending list:

.. code-block:: text

   FAIL  utilization: 66.5% of the core at the floorplan (3277 of 4928 um2, synthesized cells and macros), 73.6% placed; the final target is 54.0% within 3 points

Testbench
---------

The bench gains a final-revision mode (``+revision=final``), written from the
specification by another author than the RTL's. It locates every change of
``upstream_mode`` from its own accepted write and the write response (the
word of the change lies within [a+1, min(a+17, b)]), and checks that on every
pair some run of 27 symbols around it is erased wherever delivered. The
``echo_toggle`` run also toggles the mode twice in live traffic after the
checked stream. The reset runs require a reset in traffic with the canceller
active and read the specified values in the first access after it. Each new
check was seen to fail on a bad input in a scratch copy (for example the echo
validity term dropped from the window-valid flag: 42 to 50 block symbols
delivered unerased per pair). Eighteen final runs pass in about 28 s, and the
twelve base runs give the same logs as before.

The first mutant run of the final lane left seven survivors. Two got better
tests: the final ``tap_enable`` case now sweeps every Booth digit code at every
digit of every lane-0 FFE tap (88 probes all caught, 9 before), and the
``axi`` run flushes the FIFOs 280 cycles apart with no pop, so that a flush
lands on a dropped word. Five are equivalent at the chip's outputs: a Booth
``-0X`` and ``+0X`` that sum alike, the deskew output register loading while
``deskew_valid`` is low, the register ``ack`` reset (``select`` is always low
in the lane's reset), and two on the echo ``update`` flag, which only opens
the taps' clock gate.

Not checked
-----------

- The release runs (``make release``) were not made.
- The final revision's whole runs rest on a clean build of e09224f whose final
  part was run again at 0f09bd5 on the same layouts; a single clean run of
  both revisions at one commit has not been repeated.
- The SRAM figures are estimates, as in the base revision.
