Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
writing it. They had only the requirements, with their limits, and the plan.
Their task was to break it. They worked concrete cases through it step by
step (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed its budgets, and reported only the faults they could
show, each with a failing case. The first review split the work by kind of
fault (ordinary operation, limits, errors and mode changes, and budgets) and found R1 to
R9. A second review of the corrected plan found S1 to S4. Every fix below is
in the specification.

Among the cases that were worked and held up are the tap-1 loop, the modulo
slice, the six-cycle crosstalk correction chain, the adaptation path, the lane
area, the pin counts per edge, the port budgets, the IR-drop split and the
register windows.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``adc1_valid`` low for one cycle in mid-traffic. Lane 1 skipped a FIFO
       write, so pair 1 ran one symbol ahead on the decoder stream, unerased,
       until the framer had missed several markers. The zero word also stood
       unmarked in eight FFE outputs and in the other pairs' crosstalk
       windows, and it drove LMS updates.
     - serious
     - Every lane writes one symbol every cycle. A valid bit follows each
       sample through the FFE window and the crosstalk sample port. Symbols
       whose windows hold an invalid word are erased and give no LMS update.
     - ``valid_gaps``
   * - R2
     - Victim pair 0 and aggressor pair 1 with 20 ns of skew (21 symbols).
       The far-end crosstalk spreads over the symbols between the two pairs'
       delays, partly after the victim's sample, and four taps at lags 0 to 3
       reached almost none of it.
     - serious
     - Each aggressor column has a delay line, and each filter's window
       starts at a programmed offset of -12 to +12 symbols in steps of 4. The
       lane delays its FFE output so that a window can lie after the victim's
       sample. The specification records the supported skew.
     - ``skew``
   * - R3
     - The throughput figure counted the whole run, latency and alignment
       included, so 20,000 cycles gave at most 0.947 against the minimum of
       1.0 although the datapath streams at full rate.
     - serious
     - The figure counts ``decoder_valid`` cycles over the N cycles after the
       first aligned ``decoder_marker``, with every ADC valid high.
     - ``workload``, goal ``bench_symbols_per_pair_per_cycle`` of the top's
       sign-off
   * - R4
     - Lane 2's marker was missed during a search, so its next one came 4,116
       cycles after lane 0's. Lane 0, held for that lead, overflowed its
       store after about 279 cycles, and what followed was undefined.
     - serious
     - A search is accepted only when all four markers fall within 240
       symbols, and is otherwise discarded and repeated. A full FIFO stops
       writing and a pop of an empty one gives ``deskew_valid`` low. Both set
       sticky status and restart the search.
     - ``marker_loss``, ``overflow``
   * - R5
     - A ``cfg_rst_n`` during an outstanding lane read reset only the bridge,
       and a read in the first cycle after it got the stale lane data with
       OKAY. A one-cycle ``core_rst_n`` pulse fell between two ``cfg_clk``
       edges, so the interrupted access did not get its SLVERR and the bus
       hung.
     - serious
     - The bridge keeps one access outstanding and ignores a completion when
       none is. After ``cfg_rst_n`` it holds the ready signals low until the
       register-bus master, seen from ``cfg_clk``, is idle. The internal core
       reset lasts at least two core cycles.
     - ``cfg_reset``, ``core_reset``
   * - R6
     - Final revision, ``upstream_mode`` cleared. The gated echo canceller
       kept adding its last estimate to every slicer input, an offset the FFE
       and DFE could not remove. On re-enable its delay line held stale
       symbols.
     - serious (final revision)
     - The echo delay line always runs and only the taps are gated. The
       estimate is zero while the canceller is disabled, and after an enable
       it joins the sum only once the delay line holds new symbols.
     - ``upstream_mode`` (final revision)
   * - R7
     - Base revision in upstream mode. The lane held its taps, but the
       monitor released ``crosstalk_freeze``, so the crosstalk taps adapted
       on an error dominated by echo.
     - minor
     - ``crosstalk_freeze`` is the OR of every reason that holds the lane's
       taps.
     - ``upstream_mode``, ``freeze``
   * - R8
     - The adaptation enables were top registers with no port to the
       partitions. Clearing one left its LMS running, and the read-back of a
       written tap differed from the value written.
     - minor
     - The enables are in each partition's own register block.
     - ``tap_enable``
   * - R9
     - The planned cell count in the limits is twice each level's estimate,
       and the size check allows 1.5 times that, so three times the estimate
       passes.
     - minor
     - None. The setting is a ceiling for synthesis settings, which alone
       move the count by half. Size is held by the utilization targets and,
       from RTL freeze, by the outline.
     - sign-off check ``size``, CI floorplan check (54% and 50%)
   * - S1
     - The residual DFE fed back the wrapped decision, which is wrong for
       Tomlinson-Harashima symbols. With b1 = 0.1, a previous symbol that
       arrived as +17 was fed back as -15, an error of 3.2 lu that the modulo
       cannot remove.
     - serious
     - Tap 1's candidates and taps 2 to 4 feed back each earlier decision
       as the unwrapped value of its level nearest that symbol's input
       before tap 1.
     - ``wrapped_decisions``, the reference model's self-check
   * - S2
     - The deskew FIFOs had no way to drain, so the backlog left by one false
       marker could block alignment until a core reset.
     - serious
     - Each lane has a ``deskew_flush`` input, and every search starts with a
       flush.
     - ``marker_loss``
   * - S3
     - A search that started between the early and the late markers of one
       period was discarded and repeated without end. With a fill of 24
       cycles the search after the discard saw the streams only from the
       269th symbol after the first marker and lost the first codes of the
       other lanes' next marker whenever ``MARKER_PERIOD`` minus the lead was
       below 276 (leads 237 to 240 at a period of 512, lead 240 at 513 to
       515), so the searches went on without end.
     - serious
     - A search is discarded 240 cycles after its first marker,
       ``MARKER_PERIOD`` is at least 512, and the fill is 16 cycles, so the
       search after a discard sees the other lanes' next marker whole (from
       the 261st symbol, against 265).
     - ``marker_loss``; the alignment bench (``make alignment-test``, the
       restart cases at leads 237 to 240 and periods 512 to 515, and
       ``make alignment-sweep`` over every lead at periods 512 to 516 and
       1024)
   * - S4
     - Symbols after an invalid ADC word were decided with bad DFE feedback
       but were not erased.
     - serious
     - A symbol is erased unless its own window and those of the four
       symbols before it were valid.
     - ``valid_gaps``

Changes after the first layouts
-------------------------------

The measured sizes changed the floorplan and the budgets across levels, and
the first RTL settled the deskew and alignment details (flush and overflow
ports, the hold from each lane's own marker). These changes got the same kind
of review, from the requirements and the specification alone. It found C1 to
C5. The floorplan arithmetic, the port budgets, the adaptation bound, the FFE
and crosstalk latencies and the decision-valid gating held up.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Markers on lane 0 at cycle 100 and on lanes 1 to 3 at cycle 110. From
       111 every lane is popped again, but lane 0's ``deskew_valid`` stays low
       for its first cycles, which the text read as an underflow that restarts
       the search. The first output cycle after acceptance was undefined.
     - serious
     - The specification now ties an underflow to the cycle in which a pop's
       symbol is due, and defines the framer's stream as each lane's tail
       register followed by its port. The RTL already worked so.
     - ``marker_loss``, ``workload``
   * - C2
     - The DFE update of symbol 100 lands at edge 124, and symbol 104 reads
       taps 1 and 2 at edge 125, which gives Δ = 4 for those taps against the
       specified 5.
     - serious
     - The specification now states that taps 1 and 2 are read from copies
       registered at edge 20, as the RTL does, which keeps Δ = 5.
     - every vector run (final taps compared bit for bit)
   * - C3
     - With pops, the head prefetch word can hold a single entry, so 271
       entries are usable, and the stated worst case of 24 + 240 + 8 = 272
       would overflow.
     - minor
     - The worst case is 17 + 241 = 258 of 271, which fits. The specification
       now gives these figures.
     - ``marker_loss`` (leads up to 117), ``overflow``
   * - C4
     - ``u_crosstalk`` does not touch ``u_lane0`` at a corner: the two are one
       10.8 x 10.8 um channel apart diagonally, and lane 3's crosstalk nets run
       about 81 um.
     - minor
     - The text now says one channel diagonally. The extra wire costs about
       100 ps against 470 ps of budget.
     - run 03 (placed top meets setup)
   * - C5
     - 106 AXI4-Lite pins do not fit the 9.72 um strip at two-track spacing.
     - minor
     - The pins stand on the north edge from x = 122 to 166 um, over the east
       part of ``u_lane1`` and the strip.
     - ``scripts/check_floorplan.py`` (pin sides), run 03

Final revision: echo canceller
------------------------------

The echo canceller changes the lane's architecture, so its specification got
the same review before any of its RTL was written, from the requirements and
the specification's final-revision text alone. The reviewer worked the sum
into the slicer input beside the tap-1 loop, ``upstream_mode`` rising and
falling in mid-traffic, each reset alone with the canceller active, the step
size against the tap width (in a bit-level run of the echo path), the lane's
area in the fixed outline and the lane's port budgets against the frozen top.
It found E1 to E9. Where the estimate joins the sum (two edges ahead of the
tap-1 candidates), Δ = 7, the 12-bit wrap of the estimate, both resets, the
register addresses, the ports and ``crosstalk_freeze`` held up.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Counted from its parts, the canceller needs 630 to 880 um2 of cells
       (about 4,200), against the 189 um2 that the requirements' 8% allows.
       Its 634 flops alone take 185 um2, so the final lane cannot start at
       54% in the fixed outline.
     - serious
     - The RTL takes the leanest structure the arithmetic allows: two signed
       digits per product (no 3h adder), only the 15 bits of the reduction
       that the estimate keeps, and one shared generator of the four LMS
       deltas. With the base lane's 20 FFE taps that still gave 22,291 cells,
       66.5% at the start and 25,048 placed (run 10), and synthesis aimed at
       area returned the same netlist. The final lane therefore has 12 FFE
       taps, the low end of the range that the requirements accept, which
       frees about 4,000 cells and 570 um2. The base revision keeps 20.
     - final lane run (utilization, placed cells), run 12; the final cases'
       slicer error with 12 taps
   * - E2
     - At the reset step of 8, ``r * 2^p`` is at most 96, so every positive
       regressor gives no update and every negative one gives -1. The error's
       offset from the specified roundings then biases all taps by -4.9 LSB,
       and after 2 million symbols only about 10 dB of a 0.5 lu rms echo is
       cancelled.
     - serious
     - ``echo_step`` resets to 2 in the final revision (``CONTROL`` reset
       0x0000_2880), where the same echo falls below 0.05 lu in about 6,000
       symbols. Steps 0 to 3 are given as the useful range.
     - ``echo_on``, the model's self-check
   * - E3
     - From zero taps, the sliced error cannot acquire an echo above about
       0.9 lu rms at the slicer. At 1.0 lu rms and above the taps settle at
       a false equilibrium.
     - serious
     - The specification and the integration notes state the limit (0.7 lu
       rms from zero taps; near 0.8 lu rms some echo shapes are not acquired)
       and that a larger echo needs starting taps written by the host, which
       ``ECHO_TAP`` allows at any time. No training mode was added.
     - ``echo_host`` (host-written taps), ``echo_on`` (0.5 lu rms from zero)
   * - E4
     - After a rise of ``upstream_mode``, symbols r to r+22 carry the full
       echo unerased, and after a fall f to f+22 lose its cancellation. They
       reach the decoder and feed every LMS.
     - minor
     - A window whose mode tags are mixed is invalid (``ev[k]`` low), so
       ``dv`` erases those symbols and the four after them, and no LMS uses
       them.
     - ``echo_toggle``
   * - E5
     - The symbol at which the estimate stops after a fall was not defined
       (two readings differ on 18 symbols), nor which rise counts after a
       toggle.
     - minor
     - The state of every symbol follows from the mode tags of its own
       window, so a toggle restarts the count and the first active symbol
       after a rise at r is r+23.
     - ``echo_toggle``
   * - E6
     - The echo regressor index, the depth of the symbol line (47) and the
       echo rows of the pipeline were missing. An update with the newest line
       entries correlates each error with later symbols, and the taps drift.
     - minor
     - The specification gives the regressor ``2u[k-t] - 3``, the 47-entry
       line and the edges of the estimate and the update.
     - ``echo_on`` (taps compared bit for bit)
   * - E7
     - Gating the echo taps while the canceller is disabled drops a host
       write to ``ECHO_TAP`` while ``upstream_mode`` is low.
     - minor
     - The taps' clock gate opens on an update of an active symbol or a host
       write.
     - ``echo_host``
   * - E8
     - ``ECHO_TAP`` and ``DFE_TAP`` read back sign-extended by the interface
       notes, but not by the specification.
     - minor
     - Both documents now say sign-extended, as the RTL of the base revision
       already reads ``DFE_TAP``.
     - ``echo_host``, ``tap_enable``
   * - E9
     - The 150 ps of top wiring in the lane's upstream budget was never
       measured, because the base lane leaves ``upstream_symbol`` unread. The
       routes to lanes 0 and 2 are as long as the ADC route to lane 1 (177
       ps).
     - minor
     - The lane's budgets are the frozen contract and stay. The base top's
       layout holds each upstream wire to the 150 ps that they leave it
       (``constraints/chautauqua.layout.sdc``), and its wires measure 37 to
       94 ps at SS. doc/integration.rst gives the measured wires.
     - flat timing of the final revision (runs 10, 33)

Later work that changes the architecture gets the same review before its
design work starts.

Speed grade 1,125 MHz
---------------------

The faster grade of the final revision (``core_clk`` at 888.889 ps) was
reviewed before its layout work started, against the paths of release 1.0.
The review found G1 to G3, and the plan was fixed before any run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The worst flat path of release 1.0 ends at a lane's FFE accumulator
       (``u_lane3/u_ffe.accumulator[96]``, +9.8 ps, about +24 ps in the
       lane's own run). It runs from register to register inside the lane,
       so at 888.889 ps it loses all 52.3 ps, and a shorter top trunk, whose
       derate is 14 to 20 ps of it, cannot close it. The plan had called none
       of the worst paths logic depth.
     - serious
     - The LMS accumulators (FFE, echo, crosstalk) are named as logic depth
       and must keep at least +15 ps in the lane's own run. Sizing and SLVT
       came first, and one more LMS stage was held in reserve. Sizing was
       enough: the 12-tap lane of the final revision, laid out again at the
       faster clock, keeps its accumulators at +38 ps or more, so no RTL
       change was made. Flat timing keeps +3.1 ps at ``u_lane3``'s FFE
       accumulator behind the top's trunk, so the reserve stage is the next
       step if the grade needs more.
     - the grade's lane and crosstalk runs (runs 16 and 17, checked by
       ``scripts/accumulator_slack.py``), flat timing
   * - G2
     - The first floorplan gave AXI 800 ps from pin to register. At
       1,777.8 ps only 1,777.8 - 1,030 - 28 = 719.8 ps remain, setup
       included.
     - minor
     - AXI has 700 ps in the grade, which the top's constraints give it
       through the specified outside delay, and its registers stay at the
       north pins.
     - the grade's top run and flat timing (run 17): the AXI paths keep
       +121.2 ps of setup in flat timing at SS and +11.8 ps of hold at FF
   * - G3
     - A partition's share of a partition-to-partition path was written as
       222 ps, but each partition's run charges the 28 ps setup uncertainty,
       so 194 ps remain. The released crosstalk partition's lane-3 sample
       port would keep a window of about 4 ps at the faster clock.
     - minor
     - 194 ps is written, every partition port must keep at least 10 ps of
       setup and hold slack together (``scripts/port_window.py``), and the
       crosstalk partition fences each aggressor's first delay-line
       registers, like every other port register, against its lane's face.
       Without the fences the first grade layout put them 75 to 130 um from
       their pins and missed setup by 5 ps.
     - ``scripts/port_window.py`` on the grade's lane and crosstalk runs
       (runs 16 and 17)


Spare cells and release 1.2
---------------------------

The plan for spare cells in the speed grade and for the bench's open gaps was
reviewed against release 1.1 before any change, hunting faults that would fail
a target, a sign-off check or the purpose of the spares. The review found S1
to S3, and the plan was fixed before any run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Every design already has the twelve bench runs that sign-off allows,
       and an extra bench counts for mutants but not at a release. New cases
       added as extra benches would lift the crosstalk partition to 27 or 28
       of 30 in ``make signoff-1125``, while the release run would still
       count release 1.1's twelve runs and read 25 of 30 whenever the proof
       of the Booth sign mutant is cut off.
     - serious
     - A new case enters a level's twelve runs by replacing a run, and it
       repeats that run's released stimulus and checks before its own. Every
       run is tried against every drawn mutant, so that nothing caught
       before is lost.
     - the crosstalk partition's release run, 27 of 30 without the proof's
       replacement, and the run-by-mutant trial at every level of the grade
       (runs 20 and 22)
   * - S2
     - Spare scan flops on ``core_clk`` with scan enable tied low would be
       taken into a chain by the stitch, load their tied D in shift and cut
       the chain. Left out of the stitch, they would fail the scan shift and
       coverage checks, and a flop that a fix uses later would sit on no
       chain.
     - serious
     - Spare flops have scan enable on ``scan_en`` and scan input in the
       chain of their own clock where they stand, and only D is tied. The 22
       chains keep their number and take new lengths. In the top,
       ``core_clk`` spares are on chain 20 and one ``cfg_clk`` spare per
       cluster near the host region is on chain 21.
     - the scan shift check through every chain at every level, and the
       floorplan check's scan coverage (run 22)
   * - S3
     - At 1.5 to 2% of the top's own cell area there would be about six
       clusters, but the top's logic lies along 335 um of channel and edge
       strips, so the 20 um reach needs 16 or more. The west margin's rows
       are narrower than a scan flop, the slot's fence is exclusive, and
       pair 0's ADC buffers lie more than 20 um from any channel cluster.
     - serious
     - The top's amount follows from the reach. Clusters inside a fence
       belong to its group, and the fence is sized to hold them. Where a row
       can't hold a flop, a gate-only group serves and the nearest flop of
       the same clock is reported. The reach took 31 clusters and 4
       gate-only groups in the top, since a cell of a 10.8 um channel is
       within 20 um of a centre only up to about 14 um along it.
     - ``scripts/spare_reach.py`` at every level, seen to fail on a layout
       with a cluster removed, and the spare counts and areas of release 1.2
       (doc/release_history.rst, runs 21 and 22)


Power recovery and release 1.3
------------------------------

The plan to cut the speed grade's logic power on the sustained workload by a
tenth was reviewed against release 1.2 before any change, hunting faults that
would fail a target or a sign-off check, measure a cut that is not real,
change the function at the ports or break an earlier release. The review
found P1 to P5, and the plan was fixed before any run. P6 was found while
the breakdown was measured. The SRAM's 2.12 mW at 1.125 GHz, the spare flops
on ungated leaves and the ports' behaviour cycle for cycle held up, and no
lever touches the tap-1 loop or the adaptation path.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The sign-off command adds the locked 2.12 mW to the SRAM Liberty's own
       power. Both clock pins are on the lane's ungated clock at 1.345 pJ an
       edge, 2 x 2 x 1.345 pJ x 1.125 GHz = 6.05 mW, and with 0.13 mW of
       leakage each SRAM counts about 8.3 mW, the four about 33 mW of the
       top's 78.0 mW. A gate on the SRAM clocks, which see one access in
       eight cycles, would show a cut of about 21 mW, nearly three times the
       goal, from the model alone. The instance list also leaves out the
       2.12 mW and, at the top, each partition's own-run power, so a sum
       checked to 1% fails as planned.
     - serious
     - The goal is on logic power, the top's power less the four SRAM
       instances' counted power. The SRAMs, their clock pins and their
       wrapper are no lever. The breakdown adds each macro's 2.12 mW and each
       partition copy's own-run power before its sum check, and the
       integration notes say how the SRAM is counted.
     - ``scripts/power_breakdown.py`` at every level, seen to fail on a bad
       input (``make 1125-power-breakdown-test``), and release 1.2's logic
       power from its own build (run 24)
   * - P2
     - Recovery of threshold and size from the lane's own slack. The FFE
       accumulator keeps +61.7 ps in the lane's run but +10.9 ps flat, so
       spending the lane's slack down to the +15 ps floor leaves flat timing
       about -36 ps. The upstream hold padding is SLVT on purpose (a 9.3 ps
       window with RVT), and a recovery by slack would take it.
     - serious
     - The cells of every partition-port path and the upstream padding are
       left alone. A lane endpoint keeps at least release 1.2's gap between
       its own and its flat slack, and flat timing is read at global route
       after each step.
     - the grade's clean build (run 26): flat timing at every corner and the
       port windows
   * - P3
     - On ``echo_workload`` every ADC valid is high from word 64, every tap
       adapts and glitches are not counted, so isolation behind a valid
       moves the figure by under 2%. At TT an SLVT buffer leaks 13.7 nW
       against 1.36 nW in LVT, so all 39,800 SLVT cells made LVT would save
       under 0.5 mW. Two of the three planned levers cannot reach the goal.
     - serious
     - Each lever gets an estimate from the breakdown before it is built.
       The clock tree and sizing are expected to carry most of the cut, and
       isolation is used only where a result goes unused while valid is
       high.
     - the table of levers in runs 24 and 26, each lever's estimate beside
       its measured share
   * - P4
     - ``flow/place_repair.tcl`` and the clock tree scripts are read by every
       level of release 1.0. A recovery step written there lays out all five
       of release 1.0's levels again with other cells, and their figures no
       longer match run 13.
     - serious
     - Every change lives in the grade's own hooks and settings, and the
       scripts that release 1.0 reads stay byte-identical.
     - ``make signoff`` of release 1.0 after release 1.3, its routed DEFs
       identical to run 13's (run 27)
   * - P5
     - The bench is locked and cannot reach inside the design, so a
       testbench assertion that a held register's value is never read has
       nowhere to go.
     - minor
     - Each register that a change holds instead of loading has a proof, or
       an assertion in the RTL that every bench run checks.
     - the RTL assertions in the grade's power patch
       (``grade/1125-power.patch``), checked by every bench run
   * - P6
     - In the command's workload run the ADC valid inputs are high for about
       31% of the run (activity duty 0.31 on ``adc_valid``), because the
       first part of the run configures the block through the register bus.
       Registers that load the same value while no valid word arrives carry
       much of the logic power, whereas the plan took valid to be high from
       word 64 through the whole measurement.
     - serious
     - The cut is reported with the share of it that comes from the idle
       part of the run. A lever holds a register only when the register
       would load its own value, so the function is unchanged in every
       cycle.
     - the table of levers in run 26

Traffic-power review
--------------------

The plan for release 1.4 (power in traffic and the partitions' port margin)
was reviewed before any run; the review found T1 to T5, and the plan was
fixed. T6 and T7 were found while the levers were built.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - T1
     - The top's configuration names one report per partition, whatever
       window made it, so a traffic baseline read against whole-run
       partition reports comes out near the whole-run figure, and a
       whole-run top run against traffic reports far above it.
     - serious
     - Each figure is a set of three runs with one window: release 1.3 in
       traffic, release 1.4 in traffic, release 1.4 over the whole run
       (``*-1125-whole.toml``); the top's report paths come from ``[vars]``;
       the breakdown script fails unless each partition run's window equals
       the top's.
     - ``make 1125-power-breakdown-test`` (a crosstalk run without the
       window fails); run 29. The top counts a partition only by a whole
       run that passed, so release 1.3's traffic figure comes from whole
       sign-off runs of its three levels in the window (run 30).
   * - T2
     - The traffic figure, estimated at about 90 mW, and the levers' reach
       had not been measured; the LMS updaters and the crosstalk filters
       and update path had no lever.
     - serious
     - Release 1.3's traffic power measured first; levers estimated from it.
     - run 30: 75.61 mW by the breakdown script, by unit, branch, master
       and repair kind; the levers and their measured shares in run 32.
   * - T3
     - A free-running leaf sized down to its flops would give each SRAM's
       clock a leaf too weak for the 60 ps clock slew.
     - serious
     - A grade-only hook sizes the SRAM clock leaves for their load.
     - ``flow/sram_clock_leaf.tcl`` after the tree, with the leaf kept out
       of later sizing; ``flow/clock_tree_repair.tcl`` is unchanged (run
       31).
   * - T4
     - Gate open shares from the whole run understate a new gate's share in
       traffic.
     - minor
     - Open shares counted inside the same window.
     - the breakdown script reads each gate's share from the run's activity,
       which is counted in the window (runs 30, 32); ``make 1125-gate-share``
       counts the bench's shares inside the lane configuration's window.
   * - T5
     - The crosstalk partition has no ADC valid port.
     - minor
     - Its window and duty check read ``lane0_sample_valid`` to
       ``lane3_sample_valid``.
     - ``scripts/traffic_window.py``; run 29 (duty 0.999573 in the window,
       0.310505 over the whole run, which fails);
       ``make 1125-traffic-window-test``.
   * - T6
     - A gate on an accumulator's upper part that opens more often than it
       must costs power only, so no port and no case shows it, and two such
       mutants survived the lane's bench (25 of 30, under the bar).
     - serious
     - ``carry_reach`` checks its condition against its definition in every
       bench run.
     - ``make 1125-held-values`` (a gate that ignores borrows fails the
       held-value assertion, a gate that opens too often fails the
       definition); run 32.
   * - T7
     - The FFE's sample ring holds its pointer during reset, so for 16 edges
       after reset it holds older words than a shift line would.
     - minor
     - The regressors are compared with a shift line in simulation at every
       update and once the ring is written through. The first update after
       reset waits for the first valid word's error, 22 edges after that
       word, by which time the ring has been written through.
     - the regressor assertion in every bench run; ``make 1125-held-values``
       (a ring one word short fails it). A case that updates within 16
       edges of reset would be the test of it; the locked cases have none.
