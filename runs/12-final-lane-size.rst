Run 12: final lane size and better tests for the final revision
================================================================

Run 10 left the final lane 32% above the base lane, where the requirements
expected 8%: 25,048 placed cells against about 21,000 and 66.5% at the start
against 54% (review case E1). We made three attempts at the size, each from a
different cause, and judged them at synthesis and placement. The layouts are
``make final-lane`` at commit 97c26c6 on 8 threads.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Synthesized cells
     - Cell area with the SRAM (um2)
     - Start
     - Placed cells
   * - 1. Leanest arithmetic: two signed digits per product, one 15-bit sum,
       shared LMS steps, 20 FFE taps (run 10)
     - 22,291
     - 3,277
     - 66.5%
     - 25,048
   * - 2. The same RTL synthesized for area
     - 22,291
     - 3,277
     - 66.5%
     - not placed (same netlist)
   * - Trial: 14 FFE taps
     - 19,197
     - 2,845
     - 57.7%
     - not placed
   * - 3. 12 FFE taps
     - 18,248
     - 2,706
     - 54.9%
     - 20,489

Synthesis aimed at area returned the netlist that it builds by default, cell
for cell. The canceller's adders are already ripple chains of full adders, and
its 644 flops and their output inverters are a quarter of its cells, so no
mapping setting reaches the 1,900 placed cells that were missing.

The requirements let the FFE have 12 to 20 taps once trial synthesis gives the
area. Run 01 chose 20 so that the base lane would come to about 19,400 cells,
the final lane's 21,000 less the 8% that the canceller was expected to cost.
With the canceller at 32%, the final lane takes 12 taps: it starts at 54.9%
(the target is 54% within 3 points) and places 20,489 cells, inside the goal
of 18,900 to 23,100. Fourteen taps would start at 57.7%, just outside. The
base revision keeps 20 taps, and the final lane's ``FFE_LENGTH`` register reads
12.

On the channels of the final cases the slicer error without echo rises from
0.128 to 0.141 lu rms (``echo_on``) and from 0.127 to 0.137 lu rms
(``echo_workload``). No case decodes more symbols wrongly than with 20 taps:

.. code-block:: text

   case          wrong decodes, 20 taps   12 taps
   skew                          1,035     1,028
   freeze                           10         7
   tap_enable                      667       608
   echo_on                           2         2
   every other case                  0         0

The final lane's own checks at placement:

.. code-block:: text

   PASS  utilization: 54.9% of the core at the floorplan (2706 of 4928 um2, synthesized cells and macros), 61.3% placed; the final target is 54.0% within 3 points
   PASS  slvt: 23.7% of 19482 cells are SLVT (at most 35%)
   PASS  scan/coverage: all 2663 flops on a chain

Partial sign-off runs of the routed final lane (``--only timing,goals`` and
``--only`` every group but design, bench, mutants, drc and antenna) passed:
setup +11.5 ps, hold +12.3 ps (FF), port skew 7.3 ps, coverage, equivalence,
the frozen pins and outline, LVS, routing and power. The two rows of
``signoff/pending`` are gone, and the whole runs are in run 13.

Better tests
------------

Run 10's mutant survivors at the final top got better tests in the final
revision's cases and bench. Each mutant was put into a copy of the patched
tree, and the run named failed there and passed on the clean tree:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test
     - On the mutant
   * - ``lane_echo_update.sv:22``, a saturation constant off by one
       (0x7FFFE, 0x80001)
     - ``echo_host``: pairs 0 and 2 send a constant upstream symbol, one echo
       tap of each is written near full scale beside a held tap near the
       other end, and the LMS drives lane 0's tap to 0x7FFFF and lane 2's to
       0x80000 for several hundred updates. FFE tap 6 of lane 1 saturates the
       same way. The taps are read back at the end.
     - ``read of taps.hex line 127 (314) returned 0007fffe, expected
       0007ffff``; ``... returned fff80001, expected fff80000``
   * - ``deskew_stream.sv:40``, ``valid & ~erasure & high`` stuck at 1
     - ``marker_loss``: one invalid word under the last symbol of pair 1's
       last marker, which still slices as code 15, so the framer must count a
       miss there
     - ``MISMATCH core cycle 6271, expected.hex line 2048 (segment 1 word
       1023): expected 02ffff, got 12ffff``
   * - ``axi_lite_slave.sv:55``, ``read_valid`` dropped from ``idle``
     - ``axi``: the host holds ``s_axi_rready`` low for 3 and 4 cycles while a
       full write waits, and the write must not be taken before the read
       response
     - ``an AXI ready is high while an access waits for its response``

Two survivors are equivalent at the chip's outputs, shown in simulation with
the mutant in every instance:

- The FFE's ``valid_pipe`` not cleared by a core reset (``lane_ffe.sv:171``).
  The reset lasts two cycles or more and clears the DFE's valid chain, so the
  stale bits give at most three valid cycles of ``equalized_valid`` followed by
  eight or more invalid ones. ``decision_valid`` is the AND of five
  consecutive window flags and never changes, and erasure, the LMS, the
  crosstalk error and the monitor read only it. ``core_reset``,
  ``echo_core_reset`` and ``valid_gaps`` pass on the mutant.
- A crosstalk window valid bit stuck at 1 (``crosstalk_filter.sv:44``, code
  2, tap 1). The one invalid sample that it hides sits at positions 8 and 10
  in the cycles before and after, so the correction's valid flag differs only
  in single cycles, which the five-cycle AND never passes. A scratch copy of
  the skew case with three one-word gaps on pair 1 while the filter used code
  2 showed the flag differing at three isolated cycles and no output
  changing.

Eighteen final runs pass on the clean tree in about 50 s (2 threads each).
The base cases are byte-identical, since ``make_cases.py`` changes the FFE
length only for ``--final``.

Found and not fixed
-------------------

- The RTL applies a change of ``FFE_ENABLE`` or ``ECHO_ENABLE`` when it
  writes an update (edge 24 for the echo taps), while the model masks the
  update when it takes the symbol. Updates in flight at the write can differ
  by an LSB or two. The specification does not say which holds, and the cases
  write enables far enough into a gap that both agree.
- ``echo_host`` now compares 839 decoder words, against about 1,800 before,
  since the saturation part needs a restart and two gaps.
- The negative saturation of the FFE, DFE and crosstalk accumulators is still
  never reached.
