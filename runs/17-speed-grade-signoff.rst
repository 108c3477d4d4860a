Run 17: speed grade 1,125 MHz from one clean make signoff-1125
==============================================================

One ``make signoff-1125 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 53bb01e (build folder empty, limits copied afresh) built release 1.0's
routed DEFs, which hold the grade's outline and pins, laid out every level of
the final revision again at 888.889 ps in ``build/1125/``, ran the own checks,
flat timing at every corner and the loop timing, a whole sign-off run of
``lane-1125``, ``crosstalk-1125`` and ``chautauqua-1125``, and the port
windows, accumulator slacks, summed drop and SLVT shares. ``make
pictures-1125 handoff-1125`` then drew the routed levels and wrote the
grade's views. It took 59 minutes, most of it in the three sign-off runs.
Every level gives SIGNOFF PASS, and ``runs/signoff.csv`` holds the figures of these runs.

.. code-block:: text

   SIGNOFF PASS lane-1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crosstalk-1125: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chautauqua-1125: 30 passed; not applicable: antenna, rebuilt, faults, record
   WORST func slow max 3.1 ps / WORST func fast min 12.2 ps      (flat timing)
   PASS worst sum 1.058% (at most 3%)                             (static drop, partition and top added)

Four clean builds
-----------------

The grade was built from a clean checkout four times. The routed DEFs of
every level came out the same, byte for byte, each time, and so did every
figure of the table below but the crosstalk partition's mutants.

.. list-table::
   :header-rows: 1

   * - Commit
     - lane-1125
     - crosstalk-1125
     - chautauqua-1125
   * - 00c2c7f
     - SIGNOFF PASS
     - FAIL: mutants, 24 of 30 caught, 19 of 20 in control
     - FAIL: levels (the crosstalk run's verdict); every other check passed
   * - 4fa274e
     - SIGNOFF PASS
     - FAIL: mutants, 25 of 30 caught, 20 of 20 in control
     - not run (make stops at the first failed level)
   * - bab5b2b
     - SIGNOFF PASS
     - FAIL: the pending row for the mutant check stood over nothing (26 of
       30 caught, 20 of 20 in control)
     - not run
   * - 53bb01e
     - SIGNOFF PASS
     - SIGNOFF PASS: mutants 26 of 30 caught (one replaced as proved
       equivalent), 20 of 20 in control
     - SIGNOFF PASS

At 00c2c7f the partition ran the final lane's twelve bench runs, six of them
for the echo canceller, which lies outside it. From 81a298a on it runs the
twelve that signed off release 1.0's crosstalk partition, on the final
revision's cases: ``freeze`` catches a control survivor (``g_victim[1].freeze``
stuck at 0) and ``wrapped_decisions`` a Booth term. Both benches and all cases
are the locked ones.

The bar is 26 of 30. Every bench run was tried against every drawn mutant
with the bench binary of a ``--only`` run and ``+signoff_mutant``: the twelve
runs catch every mutant that any of the locked bench's seventeen runs
catches. Of the survivors, the command's own proof shows two to change an
output (victim 0's ``correction_valid`` reset value, in frame 2 after reset;
the valid bit of delay-line sample 13 for victim 3, in frame 21) and leaves
two Booth digit terms undecided. A fifth, a Booth sign term
(``booth_partial_products.sv:55``, ``~(middle & low)`` stuck at 1 in victim
3's filter), the same proof shows to change no output, and the mutant is
then replaced and the check reads 26 of 30. That proof finished in 5.4 to
7.1 s in four runs (two ``--only`` runs and the whole runs of bab5b2b and
53bb01e), and was cut off undecided after its first step in three others
(the whole runs of 00c2c7f and 4fa274e and an ``--only mutants`` run), with
the same inputs.
Doubling the level's time-outs (``patience = 2``, at 81a298a) did not change
that, and was taken out again. bab5b2b listed the check as pending; in its
run the proof finished and the row stood over nothing, so 53bb01e takes the
row out. In the run of 53bb01e the proof finished and the partition gives
SIGNOFF PASS. The check stays at its bar: a run in which that proof is cut
off reads 25 of 30 and fails it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-1125
     - crosstalk-1125
     - chautauqua-1125
   * - Setup slack, SS (ps)
     - +8.7
     - +6.1
     - +37.6 (own); +3.1 flat
   * - Hold slack, worst corner (ps)
     - +1.1 (FF)
     - +5.3 (FF)
     - +11.8 (own, FF); +12.2 flat (FF)
   * - Narrowest port window, setup and hold together (ps)
     - 15.4 (``upstream_symbol[0]``)
     - 18.2 (``lane2_sample[0]``)
     - 
   * - LMS accumulators, setup (ps)
     - FFE +38.3, DFE +49.9, echo +54.5
     - taps +37.4
     - 
   * - Scan shift setup at SS (ns)
     - +2.29
     - +2.28
     - +6.38
   * - Port skew (ps)
     - 4.2
     - 3.9
     - 18.3
   * - Placed cells
     - 20,836
     - 44,644
     - 6,933 (own)
   * - Utilization at the floorplan, routed
     - 54.9%, 64.1%
     - 50.5%, 56.4%
     - 
   * - SLVT share, routed
     - 30.0%
     - 30.8%
     - 17.6%
   * - Power at TT on ``echo_workload`` (mW)
     - 15.7
     - 12.9
     - 77.5 (all levels)
   * - Static drop, VDD and VSS
     - 0.62%, 0.69%
     - 0.19%, 0.22%
     - 0.39%, 0.37%
   * - Global route, edges over the adjusted capacity
     - 0
     - 1, one track, free tracks
     - 2, free tracks
   * - Lines, branches covered
     - 100%, 99.4%
     - 100%, 96.0%
     - 100%, 99.7%
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 20 of 20
     - 29 of 30, 18 of 20

The summed drop per rail (``scripts/ir_sum.py``, partition and top added):

.. code-block:: text

   lane-1125    VDD: 0.622% + top 0.391% = 1.013%
   lane-1125    VSS: 0.691% + top 0.367% = 1.058%
   crosstalk-1125 VDD: 0.185% + top 0.391% = 0.576%
   crosstalk-1125 VSS: 0.218% + top 0.367% = 0.585%
   PASS worst sum 1.058% (at most 3%)

Power rises from 74.0 mW in release 1.0 to 77.5 mW at the top, 4.8% for a
clock 5.9% faster; the SRAMs count 2.12 mW each, as the grade's limits give.

Correction: the command adds the limits' 2.12 mW to the SRAM Liberty's own
power, so each SRAM counts 8.315 mW in this lane run, 6.195 mW of it the
Liberty's own (doc/integration.rst, "Layers and power").

Five worst paths of each level
------------------------------

``scripts/worst_paths.py`` on each run's timing reports:

.. code-block:: text

   lane-1125
   setup:
        8.7 ps  func  SS  reg_write_data[4] -> write_data[4]$_DFF_P_
        8.7 ps  func  SS  upstream_symbol[0] -> upstream_symbol_port[0]$_DFF_P_
       11.8 ps  func  SS  reg_write_data[18] -> write_data[18]$_DFF_P_
       12.0 ps  func  SS  reg_write_data[9] -> write_data[9]$_DFF_P_
       12.6 ps  func  SS  reg_write_data[1] -> write_data[1]$_DFF_P_
   hold:
        1.1 ps  func  FF  upstream_symbol[1] -> upstream_symbol_port[1]$_DFF_P_
        1.1 ps  shift FF  upstream_symbol[1] -> upstream_symbol_port[1]$_DFF_P_
        6.7 ps  func  FF  upstream_symbol[0] -> upstream_symbol_port[0]$_DFF_P_
        6.7 ps  shift FF  upstream_symbol[0] -> upstream_symbol_port[0]$_DFF_P_
        7.1 ps  func  TT  upstream_symbol[1] -> upstream_symbol_port[1]$_DFF_P_

   crosstalk-1125
   setup:
        6.1 ps  func  SS  lane2_sample[0] -> g_aggressor[2].u_delay_line.samples[0]$_DFF_P_
        9.8 ps  func  SS  lane1_error[0] -> g_victim[1].error[0]$_DFF_P_
       11.9 ps  func  SS  reg_write_data[13] -> u_registers.write_data[13]$_DFF_P_
       12.7 ps  func  SS  lane1_sample[0] -> g_aggressor[1].u_delay_line.samples[0]$_DFF_P_
       12.8 ps  func  SS  lane0_sample[6] -> g_aggressor[0].u_delay_line.samples[6]$_DFF_P_
   hold:
        5.3 ps  func  FF  lane2_error[2] -> g_victim[2].error[2]$_DFF_P_
        5.3 ps  shift FF  lane2_error[2] -> g_victim[2].error[2]$_DFF_P_
        5.7 ps  func  FF  lane3_sample[5] -> g_aggressor[3].u_delay_line.samples[5]$_DFF_P_
        5.7 ps  shift FF  lane3_sample[5] -> g_aggressor[3].u_delay_line.samples[5]$_DFF_P_
        6.1 ps  func  FF  lane2_sample[3] -> g_aggressor[2].u_delay_line.samples[3]$_DFF_P_

   chautauqua-1125 (the top's own paths; the partitions are their views)
   setup:
       37.6 ps  func  SS  scan_in[14] -> u_lane3
       37.7 ps  func  SS  scan_in[13] -> u_lane3
       57.7 ps  func  SS  adc3_data[14] -> u_lane3
       57.7 ps  func  SS  g_stream[2].u_stream.erasure$_DFF_P_ -> u_search.u_leads_gate.u_icg
       59.1 ps  func  SS  adc3_data[1] -> u_lane3
   hold:
       11.8 ps  func  FF  s_axi_awaddr[5] -> u_axi.request_address[3]$_DFF_P_
       11.8 ps  shift FF  s_axi_awaddr[5] -> u_axi.request_address[3]$_DFF_P_
       12.3 ps  func  FF  s_axi_awaddr[4] -> u_axi.request_address[2]$_DFF_P_
       12.3 ps  shift FF  s_axi_awaddr[4] -> u_axi.request_address[2]$_DFF_P_
       15.0 ps  func  FF  s_axi_awaddr[7] -> u_axi.request_address[5]$_DFF_P_

The AXI paths of review case G2 keep +121.2 ps of setup in flat timing at
SS (``s_axi_araddr[4]`` to ``u_axi.core_reset_seen``), inside the 700 ps
that the plan gives them.

Flat timing
-----------

Every level's routed netlist and parasitics, each mode at each corner in a
session of its own (``build/1125/chautauqua/flat_timing.txt``):

.. code-block:: text

   WORST func slow max 3.1 ps      u_lane3/u_ffe.accumulator[217], from u_lane3/u_registers.ffe_step[0]
   WORST func slow min 30.9 ps
   WORST func typical max 157.4 ps
   WORST func typical min 21.4 ps  u_crosstalk, a tap accumulator's scan input
   WORST func fast max 176.5 ps
   WORST func fast min 12.2 ps     u_axi.request_address[3] from s_axi_awaddr[5]
   WORST shift slow max 6373.5 ps
   WORST shift slow min 30.9 ps
   WORST shift typical max 6573.1 ps
   WORST shift typical min 21.4 ps
   WORST shift fast max 6673.3 ps
   WORST shift fast min 12.2 ps

The next worst flat setup endpoints are the echo estimate sums of all four
lanes at +21.2 ps and a crosstalk product at +25.5 ps.

DFE tap 1
---------

``make loop-timing`` on the grade's lane: from ``u_dfe.u_loop.decision[1]``
to ``u_dfe.u_loop.decision[3]``, +343.2 ps of setup at SS in one cycle of
888.889 ps (+341.6 ps at 941.176 ps in release 1.0's final lane, whose
layout differs).

Own checks
----------

.. code-block:: text

   PASS scan shift of lane: 4 chains, each pattern at scan_out after exactly its length
   PASS scan shift of crosstalk: 4 chains, each pattern at scan_out after exactly its length
   PASS scan shift of chautauqua: 22 chains, each pattern at scan_out after exactly its length
   PASS four-state reset of lane: 11 outputs known after reset
   PASS four-state reset of crosstalk: 10 outputs known after reset
   PASS four-state reset of chautauqua: 12 outputs known after reset
   PASS adaptation bound: 3 core cycles at most, within 6
   PASS  utilization: 54.9% of the core at the floorplan (2706 of 4928 um2, synthesized cells and macros), 61.5% placed; the final target is 54.0% within 3 points
   PASS  utilization: 50.5% of the core at the floorplan (5279 of 10463 um2, synthesized cells and macros), 55.2% placed; the base target is 50.0% within 3 points
   PASS  channels: 5 channels, widest 10.82 um (at most 12)
   PASS port window: 132 ports, each with setup and hold at least 0 and 10 ps together; narrowest 15.4 ps at upstream_symbol[0]
   PASS port window: 183 ports, each with setup and hold at least 0 and 10 ps together; narrowest 18.2 ps at lane2_sample[0]
   PASS accumulator slack: 3 groups, each at least 15 ps at SS in func
   PASS accumulator slack: 1 groups, each at least 15 ps at SS in func

What limits the next picosecond
-------------------------------

- Flat setup: ``u_lane3``'s FFE accumulator, +3.1 ps. The path lies inside
  the lane, whose own run keeps its FFE accumulators at +38.3 ps or more;
  flat timing adds the top trunk's derate and ``u_lane3``'s tap, held 17 ps
  behind the others for the top's inputs into that lane. The launching
  register ``u_registers.ffe_step[0]`` is clocked 23 ps after the
  accumulator. One more LMS stage (review case G1) would take this path
  out; the lane's run did not call for it.
- The lane's own setup: the AXI write data and the upstream symbol ports,
  +8.7 ps, both port paths whose budgets are the specification's.
- The lane's hold: ``upstream_symbol[1]`` at FF, +1.1 ps, with 18.5 ps of
  setup on the same port (a window of 19.6 ps, G3).
- The crosstalk partition: ``lane2_sample[0]``, +6.1 ps of setup, the first
  register of lane 2's delay line, fenced at its pin.
- The top's own hold: the AXI write address at FF, +11.8 ps.
