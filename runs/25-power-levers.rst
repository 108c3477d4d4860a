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

==================================  =====================  ============  ========  ========
Lever (RTL)                         Breakdown line         Registers     Estimate  Measured
==================================  =====================  ============  ========  ========
FFE sample line                     lane, FFE              432 a lane    2.50 mW   TBD
FFE tree stage A                    lane, FFE              228 a lane    1.27 mW   TBD
FFE stages B, C and the sum         lane, FFE              107 a lane    0.61 mW   TBD
DFE Y delay                         lane, DFE and slicer   144 a lane    0.84 mW   TBD
Echo symbol line                    lane, echo canceller   92 a lane     0.60 mW   TBD
Crosstalk delay lines               crosstalk, delay lines 1,184         1.86 mW   TBD
Crosstalk products                  crosstalk, filters     960           1.54 mW   TBD
Crosstalk filter sums               crosstalk, filters     252           0.41 mW   TBD
Overhead (gates, counters)          clock gates            about 200     -0.37 mW  TBD
Total                                                                    9.26 mW   TBD
==================================  =====================  ============  ========  ========

The lane's figures count all four lanes. The estimate is an upper bound: the
flip-flops' data pins still toggle when their gate is open, the clock tree
share below each gate is taken at the partition's mean, and repair and hold
buffers on the gated paths are not counted.
