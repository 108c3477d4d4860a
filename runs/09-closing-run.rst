Run 09: closing run of the base revision
========================================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
1d3c694 (build folder empty, limits copied afresh) built every level of the
base revision to GDS and hand-off views, ran the own checks and flat timing,
and then a whole sign-off run of the lane, the crosstalk partition and the
top, one after the other. It took 77 minutes: 8 for the layouts and the own
checks, and 69 for the three runs (13, 14 and 42 minutes). Every level gives SIGNOFF PASS, and
``runs/signoff.csv`` holds the figures of these runs.

.. code-block:: text

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS crosstalk: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chautauqua: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS scan shift of chautauqua: 22 chains, each pattern at scan_out after exactly its length
   PASS four-state reset of chautauqua: 12 outputs known after reset
   PASS adaptation bound: 3 core cycles at most, within 6
   floorplan: 20 passed, 0 failed                     (top; lane 16, crosstalk 13)
   WORST func slow max 9.8 ps / WORST func fast min 13.7 ps   (flat timing)

The loop timing, the worst-path lists and the summed drop below were taken
afterwards on this run's databases and reports, with ``make loop-timing``,
``scripts/worst_paths.py`` and ``scripts/ir_sum.py`` (commits after 1d3c694;
``make signoff`` runs them from then on).

Top routing at the notch corner
-------------------------------

The top's global route had ended with two or three gcell edges one track
over the adjusted capacity, all in the gcell column at x = 167.0 to 167.6 um
under the notch's inner corner, after the routing reserve had been lowered
from the platform's 25% to 15% on every layer. The route guides showed why.
Under the notch the row channel is only 7.02 um high (the south row ends at
73.44 um and the notch at 80.46 um), and it carried 222 nets across the
corner column on M2, M4 and M6 (80, 85 and 58). Traced through their
repeaters, most belonged to the register bus: lane 3's read data (32), three
repeater trees of the shared write data (46), the core registers' bus (32) and
the address. The crosstalk partition's register pins stood on its north face
from x = 150 to 206 um, so two thirds of them lay east of the corner, and its
write and read data ran the narrow channel too. The register-bus master,
placed freely, straddled the corner to reach them.

The crosstalk partition's register pins now end west of the corner
(``flow/crosstalk/pins.tcl``, 0.41 to 0.53 of the face, x = 147 to 166 um),
where the row channel is still 10.8 um high. That took 21 nets out of the
corner column. With the platform's 25% on every layer the first route then had
no overflow, and the incremental routes after repair left one track over on
three edges at u_lane3's corners. The reserve is now 25% on M2 and M3, which
reach the repeaters' pins, and 15% on M4 to M7, which carry only through
routes over the channels.

.. list-table::
   :header-rows: 1

   * - Top global route
     - Reserve
     - Nets over x = 167.58 under the notch
     - Edges over capacity at the end
   * - Run 08 (pins to x = 206)
     - 15% on every layer
     - 222
     - 3 (one track, corner column)
   * - Pins west of the corner
     - 25% on every layer
     - 201
     - 3 (one track, u_lane3's corners)
   * - Pins west of the corner (this run)
     - 25% M2 and M3, 15% M4 to M7
     - 201
     - 0

Detailed routing of the top is clean (0 router violations). The crosstalk
partition's own global route leaves one edge one track over at (75.2, 33.1) um,
near its register block, which detailed routing takes without a marker. It had
three edges three tracks over in run 06.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane
     - crosstalk
     - chautauqua
   * - Setup slack, sign-off (ps)
     - +23.9 (run 08: +23.9)
     - +13.8 (+9.1)
     - +101.7 own (+62.3)
   * - Hold slack, sign-off (ps)
     - +7.4 (+7.4)
     - +3.2 (+6.0)
     - +13.7 own (+15.6)
   * - Flat timing across the levels (ps)
     -
     -
     - setup +9.8 (+9.8), hold +13.7 (+13.8)
   * - DFE tap-1 loop, register to register at SS (ps)
     - setup +389.2, hold +118.8
     -
     -
   * - Static drop, VDD / VSS
     - 0.587% / 0.652%
     - 0.127% / 0.135%
     - 0.388% / 0.364%
   * - Partition plus top, worst rail
     - 1.016% (VSS)
     - 0.514% (VDD)
     - limit 3%
   * - SLVT share, routed
     - 15.1% of 18,681
     - 24.8% of 44,194
     - 12.0% of 6,121 (own)
   * - Cells placed, cell area (um2)
     - 18,681, 2,722
     - 44,194, 5,763
     - 6,121 own, 718 own
   * - Power (mW)
     - 15.6
     - 14.7
     - 78.8 (all levels)
   * - Coverage lines / branches, mutants all / control
     - 100% / 99.2%, 26 / 19
     - 100% / 96%, 26 / 20
     - 100% / 99.3%, 29 / 17

The pin move traded margin at the crosstalk partition and the top. The
partition's worst setup and hold paths are the same kind of path, a lane port
into the first register of an aggressor delay line, whose input budget (0 to
75% of the period) leaves a fixed window for setup and hold together (about
17 ps here, 15 ps in run 08). Two tries to move that window towards hold
lowered setup below run 08's +9.1 ps without holding the gain: the repair
after routing with a hold margin of 8 ps gave +7.9 / +5.7 ps, and 6.5 ps gave
+7.2 / +3.6 ps. A third, 8.5 ps with a setup margin of 12 ps, stopped at a
repair estimate of +3.3 ps hold and was not signed. The top's own hold went
from +15.6 to +13.7 ps on a scan path (``u_search.lead_count``); a hold
margin of 18 ps in its repair gave +16.6 ps hold but setup fell to +42.4 ps,
below run 08's +62.3 ps. The run 09 settings are kept: every slack is
positive, three of the six margins grew and the hold margins of the crosstalk
partition and the top's own logic are 2.8 and 1.9 ps smaller than in run 08.

Worst paths at sign-off
-----------------------

Five worst of each kind over both modes and every corner
(``scripts/worst_paths.py build/signoff/LEVEL``).

.. code-block:: text

   lane setup   23.9 func SS  reg_write_data[13] -> write_data[13]$_DFF_P_
                24.2 func SS  reg_write_data[21] -> write_data[21]$_DFF_P_
                24.3 func SS  reg_write_data[5]  -> write_data[5]$_DFF_P_
                24.4 func SS  reg_write_data[11] -> write_data[11]$_DFF_P_
                24.4 func SS  reg_write_data[19] -> write_data[19]$_DFF_P_
   lane hold     7.4 func FF  crosstalk_correction[8]  -> correction[8]$_DFF_P_
                 7.4 shift FF crosstalk_correction[8]  -> correction[8]$_DFF_P_
                 9.4 func FF  crosstalk_correction[10] -> correction[10]$_DFF_P_
                 9.4 shift FF crosstalk_correction[10] -> correction[10]$_DFF_P_
                10.5 func FF  crosstalk_correction[0]  -> correction[0]$_DFF_P_
   crosstalk setup  13.8 func SS lane3_sample[2] -> g_aggressor[3].u_delay_line.samples[2]$_DFF_P_
                    15.9 func SS lane3_sample[3] -> g_aggressor[3].u_delay_line.samples[3]$_DFF_P_
                    16.2 func SS lane3_sample[1] -> g_aggressor[3].u_delay_line.samples[1]$_DFF_P_
                    16.2 func SS lane3_sample[7] -> g_aggressor[3].u_delay_line.samples[7]$_DFF_P_
                    16.2 func SS reg_address[0]  -> u_registers.address[0]$_DFF_P_
   crosstalk hold    3.2 func FF  lane3_sample[0] -> g_aggressor[3].u_delay_line.samples[0]$_DFF_P_
                     3.2 shift FF lane3_sample[0] -> g_aggressor[3].u_delay_line.samples[0]$_DFF_P_
                     3.3 func FF  lane0_sample[6] -> g_aggressor[0].u_delay_line.samples[6]$_DFF_P_
                     3.3 shift FF lane0_sample[6] -> g_aggressor[0].u_delay_line.samples[6]$_DFF_P_
                     3.6 func FF  lane1_sample[3] -> g_aggressor[1].u_delay_line.samples[3]$_DFF_P_
   top setup   101.7 func SS g_stream[0].u_stream.valid -> u_framer.remaining[7]
               106.6 func SS g_stream[0].u_stream.valid -> u_framer.remaining[14]
               109.5 func SS g_stream[0].u_stream.valid -> u_framer.remaining[12]
               114.6 func SS g_stream[0].u_stream.valid -> u_framer.remaining[8]
               114.8 func SS g_stream[0].u_stream.valid -> u_search.lead_count[31]
   top hold     13.7 func FF  u_search.lead_count[4] -> u_search.lead_count[25] (scan input)
                13.7 shift FF u_search.lead_count[4] -> u_search.lead_count[25]
                13.9 func FF  u_master.partition_read_data_port[125] -> [123] (scan input)
                13.9 shift FF u_master.partition_read_data_port[125] -> [123]
                13.9 func FF  u_master.partition_read_data_port[158] -> [157]
   flat setup    9.8 func SS u_lane3/u_ffe.accumulator[96]   9.8 u_lane2/u_ffe.accumulator[96]
                13.0 func SS u_lane0/u_ffe.accumulator[57]  13.0 u_lane2/u_ffe.accumulator[57]
                15.6 func SS u_lane3/u_ffe.accumulator[197]
   flat hold    13.7 func FF u_search.lead_count[25]/SI
                13.9 func FF u_crosstalk/g_aggressor[0].u_delay_line.samples[264]/SI
                13.9 func FF u_crosstalk/g_aggressor[2].u_delay_line.samples[257]/SI
                14.1 func FF u_lane2/u_dfe.accumulator[31]/SI, u_lane0/u_dfe.accumulator[31]/SI

The DFE tap-1 loop runs from ``u_dfe.u_loop.decision[2]`` through the select
of the candidate, the wrap and the slice to ``decision[3]`` with +389.2 ps at
SS, so the loop is far from limiting.

What we would try next for another 20 ps:

- Lane. The worst setup paths are host-register ports, whose hold buffers
  (three BUFx2 after the input buffer) the FF corner needs. Their window is set
  by the 75% budget, so 20 ps there needs a later capture clock on those
  registers (insert_buffer on their leaf net after the tree), paid for from
  their hold. Inside the lane the FFE accumulators would come next: upsizing
  and SLVT on their saturating adders, at 15% SLVT so far.
- Crosstalk. A region for each aggressor's first delay-line registers
  against that lane's port face, so that the port wire and its repeaters
  shrink and the setup and hold window widens.
- Top. Its own paths have 100 ps. Flat, the worst paths are the lanes' FFE
  accumulators, which lose about 14 ps to the 5% derate on the 410 ps of top
  trunk ahead of the lane's tree. A shorter trunk (one repeater less per
  80 um, or BUFx24 taps) would give back about 5 ps per 100 ps of latency, and
  the lane's own upsizing the rest.

Not checked, and notes the runs print
-------------------------------------

- The SRAM has a typical view only, so paths that touch it and the power are
  estimates, and it has no layout: LVS takes it by its LEF pins.
- ASAP7 has no LVS deck and no antenna rules. The DRC deck ran on 36 of the
  lane's 64 windows, 36 of the crosstalk partition's 128 and 116 of the
  top's 578; markers in the 11 or 12 rules that stock blocks break too are
  counted (21,870, 24,338 and 59,591) and not judged.
- Mutant survivors: the lane's deskew ``take`` condition, two Booth digit
  terms and the register ``ack`` reset; the crosstalk partition's
  ``correction_valid`` reset constant, two Booth terms and a window valid
  bit; at the top a window valid bit, the AXI idle term, the stream marker
  condition and the FFE ``valid_pipe`` reset. Run 04 lists the earlier ones;
  no better test was written for these in this run.
- The pictures in the README and beside this record (``runs/lane.png``,
  ``runs/crosstalk.png``) are ``make pictures`` of this run's layouts.
