Run 24: power breakdown of release 1.2
======================================

Release 1.3 is to cut the speed grade's logic power by a tenth on the
sustained workload, so we first split release 1.2's power by unit.
``scripts/power_breakdown.py`` reads each level's sign-off run (the power
figures and notes of ``report.json``, ``power/instances.tsv``,
``activity/activity.tcl`` and the routed netlist ``layout/final.v``) and the
locked SRAM figure of ``signoff/lane-1125.limits.toml``. It ran on the whole
sign-off runs of run 22 (the clean build of commit 49f0540), at TT on
``echo_workload``:

.. code-block:: text

   make 1125-power-breakdown POWER_SIGNOFF=<run 22's build>/signoff

   lane-1125: power_mw 15.699, units 15.699 mW
   crosstalk-1125: power_mw 13.352, units 13.352 mW
   chautauqua-1125: power_mw 78.007, units 78.007 mW
   SRAM: 4 instances at 8.315 mW each (Liberty 6.195 + locked 2.12), 33.261 mW
   logic power 44.746 mW (78.007 - 33.261)
   PASS power breakdown, written to build/1125/power

Release 1.2's logic power is **44.75 mW**, so the goal of release 1.3 is at
most 40.27 mW, a cut of 4.47 mW. The lanes hold 29.54 mW of it (66.0%), the
crosstalk partition 13.35 mW and the top's own cells 1.86 mW.

How the units are found
-----------------------

Every instance of ``instances.tsv`` falls in exactly one unit, and a unit
that the level must have and that comes out empty fails the script. Fixed
rules come first: fill, decap and tap cells, spare cells (``spare_*``),
clock gates (the ICG cells and the enable cells that synthesis put in their
wrappers), clock tree buffers (``clkbuf_*``, ``sram_clock_*``, the top's
``clock_tap_*``, ``clock_trunk_*`` and ``clock_delay_*``) and repair buffers
(``rebuffer``, ``hold``, ``input``, ``output``, ``load_slew``,
``max_length``). The hierarchy then names the rest (``u_ffe``, ``u_dfe``,
``u_echo``, ``u_deskew``, ``g_aggressor[*].u_delay_line``, ``g_stream[*]``
and so on).

Synthesis flattens ``lms_update`` into ``u_ffe``, ``u_dfe`` and ``u_echo``,
so its cells carry no name of their own. The LMS updaters are therefore the
tap accumulators (and the echo's registered steps) with every cell whose
whole fanout ends at their D pins in the routed netlist. The crosstalk
partition's update path is found the same way from its tap accumulators and
the victims' error and freeze registers, which takes in the regressor
selects. Unnamed top-level cells (the inverters after a register's QN and
the repair's remapped gates) take the unit of the cell that drives them.

The units sum to each level's ``power_mw`` once the instance list's
omissions are added: the locked 2.12 mW to the SRAM, and at the top each
partition copy's own-run power, which the run's notes give (15.7 mW a lane,
13.35 mW the crosstalk partition) and which the script compares with the
partitions' own reports. The internal, switching and leakage sums match the
command's figures as well.

Breakdown by unit
-----------------

Power in mW at TT on the workload. "Added" is what the instance list leaves
out.

=============================  ======  ========  =========  ========  =====  ======
Lane (one copy)                Cells   Internal  Switching  Leakage   Added  Total
=============================  ======  ========  =========  ========  =====  ======
SRAM (macro alone)             1       6.066     0.001      0.129     2.120  8.315
Clock tree buffers             165     0.689     0.935      0.000            1.625
FFE                            4,167   1.325     0.227      0.007            1.558
LMS updaters                   7,223   0.883     0.496      0.024            1.402
DFE and slicer                 2,931   0.885     0.244      0.012            1.140
Echo canceller                 2,203   0.393     0.263      0.015            0.670
Repair and hold buffers        2,684   0.105     0.293      0.011            0.408
Deskew FIFO logic              549     0.188     0.037      0.000            0.226
Monitor                        374     0.113     0.009      0.001            0.123
Register bank                  855     0.094     0.002      0.002            0.098
Ports, reset and glue          93      0.070     0.004      0.000            0.075
Spares                         304     0.044     0.000      0.000            0.044
Clock gates                    65      0.012     0.003      0.000            0.015
Total                                                                        15.699
=============================  ======  ========  =========  ========  =====  ======

The command's figures for the lane are internal 10.866, switching 2.513,
leakage 0.200, clock 1.638, sequential 3.186, combinational 2.560 and macro
8.315 mW. Without its SRAM a lane takes 7.384 mW.

=============================  ======  ========  =========  ========  ======
Crosstalk partition            Cells   Internal  Switching  Leakage   Total
=============================  ======  ========  =========  ========  ======
Filters                        22,585  2.936     1.216      0.065     4.217
Update path                    14,508  1.790     1.225      0.070     3.085
Clock tree buffers             347     1.336     1.532      0.000     2.869
Delay lines                    2,783   2.040     0.267      0.004     2.312
Repair and hold buffers        4,091   0.149     0.482      0.015     0.646
Spares                         608     0.088     0.000      0.000     0.088
Register bank                  816     0.071     0.005      0.003     0.079
Clock gates                    124     0.044     0.010      0.000     0.054
Ports, reset and glue          2       0.003     0.000      0.000     0.003
Total                                                                 13.352
=============================  ======  ========  =========  ========  ======

The command's figures are internal 8.458, switching 4.737, leakage 0.157,
clock 2.920, sequential 4.832 and combinational 5.600 mW.

=================================  ======  ======
Top                                Cells   mW
=================================  ======  ======
``u_lane0`` to ``u_lane3``, each   1       15.699
``u_crosstalk``                    1       13.352
Clock tree buffers                 313     0.879
Repair and hold buffers            4,377   0.349
Deskew streams                     290     0.210
Register bus and AXI               847     0.141
Alignment                          412     0.117
Spares                             659     0.086
Framer                             200     0.068
Clock gates                        15      0.004
Ports, reset and glue              9       0.004
Total                                      78.007
=================================  ======  ======

The top's own cells take internal 1.219, switching 0.621 and leakage
0.018 mW, clock 0.883, sequential 0.602 and combinational 0.373 mW, and the
partitions 76.149 mW as macros.

Leakage by threshold class
--------------------------

Leakage in uW at TT, fill, decap and tap cells left out of the counts (their
leakage reads zero):

=========  ===============  =================  ===========
Class      Lane (one copy)  Crosstalk          Top (own)
=========  ===============  =================  ===========
SLVT       6,261 / 63.4     13,836 / 136.6     853 / 16.1
LVT        5,400 / 6.0      16,261 / 17.9      692 / 0.8
RVT        9,952 / 1.4      15,767 / 2.0       5,577 / 0.9
SRAM       1 / 128.9
=========  ===============  =================  ===========

The standard cells of the whole block leak 0.46 mW, 0.41 mW of it in SLVT.
Threshold recovery can therefore reach well under 0.5 mW, about a tenth of
the goal.

Clock gates on the workload
---------------------------

The open share is the toggle rate of a gate's GCLK pin divided by that of
its CLK pin, from ``activity.tcl`` (the core clock toggles 2.25225e9 times a
second).

========================================  =====  ==============  ============
Gates                                     Count  Open share      Flops behind
========================================  =====  ==============  ============
Lane ``u_ffe``, ``u_dfe``, ``u_echo``     3      0.28            240, 80, 480
Lane ``u_deskew.g_slot[*]`` (packing)     8      0.125           5 each
Lane ``u_registers.g_config_gate[*]``     8      0.002           4 to 24
Crosstalk taps ``u_tap.u_clock_gate``     48     0.279 to 0.288  20 each
Crosstalk ``u_registers`` gates           14     0.002           3 to 12
Top ``u_master.u_port_gate``              1      0.181           160
Top ``u_master`` bus and read data        2      0.045           46, 32
Top ``u_axi`` gates (``cfg_clk``)         2      0.056 to 0.091  32, 43
Top configuration and ``u_search`` leads  4      0.002           2 to 32
========================================  =====  ==============  ============

The tap gates are open in 28% of the cycles, close to the 31% in which
``adc_valid`` is high on the workload (duty 0.3105 at the lane's port).

Levers
------

The script also estimates, for each unit, how much of its flops' clock power
goes into edges that load the value the flop already holds. A flop's energy
per clock edge is measured on the flops of its cell type whose output never
toggles (1.21 fJ for ``SDFHx1`` in RVT, the spare flops' figure). The share of
edges that change Q is the output's toggle rate over the rising clock
edges.

==============================  =====  =============  ===========  =============  =================
Unit                            Flops  Every cycle    Clock part   Edges that     On unchanged
                                                      (mW)         change Q       edges (mW)
==============================  =====  =============  ===========  =============  =================
Lane FFE                        793    793            1.083        11.4%          0.960
Lane DFE and slicer             451    451            0.623        20.5%          0.495
Lane LMS updaters               833    33             0.372        9.6%           0.337
Lane echo canceller             131    131            0.205        12.6%          0.178
Lane deskew FIFO logic          154    114            0.156        7.7%           0.144
Crosstalk delay lines           1,328  1,328          1.818        13.3%          1.575
Crosstalk filters               1,288  1,288          1.777        13.0%          1.546
Crosstalk update path           984    24             0.407        8.8%           0.370
==============================  =====  =============  ===========  =============  =================

What stands out:

- **Flops that load an unchanged value.** Summed over the block, flops spend
  about 13.7 mW of clock power on edges that leave Q unchanged (four lanes
  9.6 mW, crosstalk 3.6 mW, top 0.5 mW), 31% of the logic power. The largest
  groups are the FFE sample line (``u_ffe.samples``, 448 flops, 14.6% of
  edges change Q, 0.69 mW internal per lane) and its first tree stage
  (``u_ffe.stage_a``, 6.2%), the DFE's ``equalized_delay``, and in the
  crosstalk partition the aggressor delay lines (1,216 sample flops,
  1.87 mW, 14.5%) and the filters' product registers (960 flops, 1.46 mW,
  12.6%). They are clocked every cycle, while ``adc_valid`` is high in only
  31% of the run and an invalid word enters as zeros, so most of their
  edges reload zeros or a held value. This is an upper bound: a gate or an
  enable costs its own cells, and a register may not be held where its value
  is read.
- **The clock tree.** Clock tree buffers take 10.25 mW (1.625 mW a lane,
  2.87 mW in the crosstalk partition, 0.88 mW at the top), 23% of the logic
  power, most of it in the leaf buffers of the ungated ``core_clk`` tree.
  Gates placed at the leaves of the delay lines and pipelines would cut the
  buffers behind them too.
- **The SRAM.** 6.07 mW of each SRAM's 6.2 mW Liberty share is internal
  power on its clock pins, which sit on the ungated clock. It is no lever:
  it is left out of the logic power by definition.
- **Leakage and repair buffers** are small: 0.46 mW of cell leakage in the
  block, and 0.41 mW of repair buffers a lane.

What was not checked
--------------------

- Activity comes from a run without cell delays, so glitch power is not in
  any figure, as the command notes. The estimate of clock power on unchanged
  edges rests on per-cell energies taken from flops that never toggle, and
  the clock pin's slew differs from flop to flop.
- The LMS updaters and the update path are found from the routed netlist's
  connections. A cell shared with another unit (the error decode, for
  instance) stays with that unit, and the host-write multiplexer of the
  accumulators counts with the updaters.
- The script checks the units' sum against each run's ``power_mw`` and the
  top's notes against the partitions' own runs. It does not check that the
  three runs come from one build; the folders given must be.
- ``make 1125-power-breakdown-test`` (in ``make ci``) runs the script on a
  small written run, which passes, and on eight broken copies of it
  (a truncated ``instances.tsv``, a figure removed, no spare cells, no LMS
  accumulator, a sum 1.7% short, an unread activity line, a partition copy's
  note against its own run, no netlist), each of which fails with its own
  message.
