Run 25: power levers of release 1.3
===================================

Release 1.2's logic power on the workload is 44.75 mW (run 24), so release
1.3 must reach 40.27 mW, a cut of 4.47 mW. This record gives each lever with
the breakdown line that names it, the share of the cut estimated before it
was built, and the share measured after.

What the breakdown shows
------------------------

Run 24's activity has the ADC valid inputs high for 31% of the workload run.
The run's first part configures the block through the register bus, and the
delay lines and pipeline registers are clocked through it while they load
the same zero word in every cycle. Flip-flop clock pins and the clock tree
below them are most of the logic power (flip-flops 3.2 mW and clock tree
1.6 mW of a lane's 7.4 mW), and the tap accumulators, behind their own
gates, are open only 28% of cycles. Threshold recovery reaches under
0.5 mW (all SLVT leakage of the block is 0.41 mW at TT), and isolation acts
on switching power, which a stopped clock already saves.

The levers therefore stop the clock of a delay line or a pipeline stage
exactly when it would load its own value. A delay line stops once all its
positions hold one value (``rtl/common/line_hold.sv``), and a stage stops when
none of its inputs changed at the last edge. No register holds a value that
differs from the one it would have loaded, so the ports see release 1.2's
function in every cycle. Each gated group has an assertion in the RTL, run by
every bench run, that its next value equals its held one while its gate is
closed. In the valid part of the workload the gates stay open and these
levers save nothing there; the cut comes from the part of the run in which no
valid word arrives.

Estimates before building
-------------------------

Estimated from run 24's instance list: the flip-flops' power in the group
times the share of cycles in which the gate would be closed (0.68, from the
bench run with the gates in the RTL), times 0.95 for the clock pin's share
of a flip-flop's internal power, plus the clock tree buffers below the gate
at the partition's tree power per flip-flop (0.63 uW in the lane, 0.8 uW in
the crosstalk partition) times the same share. Overhead is each gate's cell
and the counters and enable registers that stay on the free-running clock.

==================================  ======================  ============  ========  ========
Lever (RTL)                         Breakdown line          Registers     Estimate  Measured
==================================  ======================  ============  ========  ========
FFE sample line                     lane, FFE               432 a lane    2.50 mW   2.16 mW
FFE tree stage A                    lane, FFE               228 a lane    1.27 mW   1.20 mW
FFE stages B, C and the sum         lane, FFE               107 a lane    0.61 mW   0.54 mW
DFE Y delay                         lane, DFE and slicer    144 a lane    0.84 mW   0.68 mW
Echo symbol line                    lane, echo canceller    92 a lane     0.60 mW   0.45 mW
Crosstalk delay lines               crosstalk, delay lines  1,184         1.86 mW   1.71 mW
Crosstalk products                  crosstalk, filters      960           1.54 mW   1.35 mW
Crosstalk filter sums               crosstalk, filters      252           0.41 mW   0.36 mW
Overhead (gates, counters)          clock gates             about 200     -0.37 mW  -0.17 mW
Total                                                                     9.26 mW   8.27 mW
==================================  ======================  ============  ========  ========

The lane's figures count all four lanes. The estimate is an upper bound: the
flip-flops' data pins still toggle when their gate is open, the clock tree
share below each gate is taken at the partition's mean, and repair and hold
buffers on the gated paths are not counted.

Measured
--------

The measured column comes from ``scripts/power_levers.py`` on run 22's and
run 26's sign-off runs of each partition (release 1.2 and release 1.3, the
same workload and activity rules). For each lever it takes the flip-flops
behind the new gates in both runs, adds release 1.2's clock tree power a
flip-flop (0.63 uW in the lane, 0.80 uW in the crosstalk partition) for
release 1.2's side, and the gate and its own tree's buffers for release
1.3's side. The overhead row is the counters and enable registers that stay
on the free-running clock (0.10 mW for four lanes, 0.06 mW in the crosstalk
partition); the new gates' own cells are counted in their levers' rows. The
rest of each level, 0.52 mW saved in the lanes (their root trees and repair
buffers) and 0.20 mW spent in the crosstalk partition, is outside the
table:

.. code-block:: text

   python3 scripts/power_levers.py lane <run 22>/lane-1125 <run 26>/lane-1125 --copies 4
   lever                          gates  flops buffers  saved mW
   FFE sample line                    1    432      17     2.157
   FFE tree stage A                   1    228       9     1.198
   FFE stages B, C and the sum        1    107      10     0.535
   DFE Y delay                        1    144       6     0.682
   Echo symbol line                   1     92       6     0.449
   overhead (counters, enables)             62            -0.101
   levers together                                         4.920
   rest of the level                                       0.522
   level's instances: 54.317 mW before, 48.875 mW after, 5.442 mW saved (4 copies)

   python3 scripts/power_levers.py crosstalk <run 22>/crosstalk-1125 <run 26>/crosstalk-1125
   Crosstalk delay lines              4   1184      49     1.705
   Crosstalk products                12    960      65     1.348
   Crosstalk filter sums             12    252      16     0.357
   overhead (counters, enables)            120            -0.064
   levers together                                         3.346
   rest of the level                                      -0.197
   level's instances: 13.352 mW before, 10.203 mW after, 3.149 mW saved (1 copies)

Every lever came in under its estimate, by 6 to 25%. The estimate took a
closed gate to save 95% of a flip-flop's power in 68% of the cycles, but a
flip-flop behind a gate still draws internal power when its data pins
toggle in the open cycles, and each new gate brings a tree of its own. The
echo symbol line comes furthest under (25%); its gate is open 34% of the
run, against 32% for the FFE's.

Judged before detailed routing
------------------------------

The levers were judged at global route with ``flow/power_estimate.tcl``
(``make 1125-power-estimate``) before either partition was routed in
detail. Release 1.2's estimate at global route reads 0.7% (lane) and 2.0%
(crosstalk) over its sign-off figure (calibration in ``make
1125-power-calibration``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Lane (mW)
     - Crosstalk (mW)
     - What limits it
   * - Release 1.2 at global route
     - 15.82
     - 13.62
     - the reference
   * - Levers, crosstalk at 0.54, global route
     - 15.38
     - 11.07
     - 57% of pins annotated from run 22's activity: cells renamed by
       synthesis take the tool's default activity, which overstates the
       combinational power
   * - Levers, crosstalk at 0.54, routed (sign-off power and slack runs)
     - 14.34
     - 10.39
     - the crosstalk global route left three edges one track over; port
       windows 10.8 and 10.6 ps
   * - Crosstalk at 0.52, global route (activity of the routed 0.54 run)
     - -
     - 10.51
     - none at global route: no edge over, +15.8 ps there
   * - Crosstalk at 0.52 with the scan enable tree repaired, routed
     - -
     - 10.28
     - electrical passes; slack +3.5 ps setup, +3.2 ps hold; port window
       13.0 ps; 35.5% SLVT cells, over the 35% limit
   * - The same with threshold recovery before detailed routing (run 26)
     - 14.34
     - 10.20
     - SLVT 29.3%; slack +1.4 ps setup, +3.1 ps hold; port window 12.7 ps

Flat timing was read after each step: +17.8 ps setup and +12.6 ps hold
with the crosstalk at 0.54, and +23.7 ps and +12.6 ps at 0.52 (release
1.2: +10.9 and +12.1 ps).

Held values
-----------

Every gated group has an assertion in its module that, once reset has
acted, the group's next value equals its held value in every cycle in which
its gate is closed. Every bench run checks them. ``make 1125-held-values``
runs ``echo_workload`` with ``line_hold`` closing its gate one edge early,
and the DFE's assertion fails the run::

   [7074000] %Error: lane_dfe.sv:304: Assertion failed in chautauqua_tb.dut.u_lane0.u_dfe: DFE Y delay held while its positions differ
   PASS a line gate that closes one edge early fails the held-value assertion

The first clean build (run 26's first attempt) failed lane-1125's gate
simulation, because the checks then ran from the first edge, before reset,
on the random starting states that gate simulation uses. They now wait for
reset inside a block that synthesis does not read, and the netlists did not
change.

What limits the next tenth of a milliwatt
-----------------------------------------

- The cut comes from the part of the workload in which no valid word
  arrives (69% of the run). While valid words arrive the gates stay open,
  and logic power there is release 1.2's plus the counters and enables
  (about 0.16 mW).
- Each lane's free-running tree (the accumulators' and deskew gates' roots,
  the port registers and the tap-1 loop) still takes 1.17 mW of clock power,
  and its SRAM, which is no lever, 8.32 mW as counted.
- The tap accumulators are gated already (open 28% of cycles), and their
  LMS updaters switch only when they load.
- A lever with more reach is a gate on the tap-1 loop and the DFE stages
  behind it, which would have to prove that the loop's state repeats in a
  constant input; it was not tried.
