Run 05: scan shift, four-state reset and adaptation bound
=========================================================

The project's own checks cover what the sign-off command does not. They ran on
the placed DEFs and synthesized netlists of run 03 (``make checks``, about
40 s in all).

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Result
   * - Scan shift through every chain
     - lane
     - PASS: 4 chains of 595, 595, 595 and 596 flops (2,381)
   * -
     - crosstalk
     - PASS: 4 chains of 926, 926, 926 and 927 flops (3,705)
   * -
     - chautauqua
     - PASS: 22 chains; the top's own ``core_clk`` chain 589 flops, ``cfg_clk`` chain 85
   * - No control output unknown after reset (four states, from X)
     - lane, crosstalk, chautauqua
     - PASS at every level
   * - Crosstalk adaptation bound
     - lane and crosstalk netlists
     - PASS: 3 core cycles (1 in the lane, 0 in the top, 2 in the crosstalk
       partition) for every victim, against 6

The scan check traces each chain statically (length, inversions, one clock,
``scan_en`` on every SE pin) and then shifts a random pattern through it in
simulation with the kit's cell models. At the top, each partition stands as a
shift register of its own chain lengths. The four-state check holds every ADC
valid low after the shortest reset and watches the control outputs for 200 to
800 cycles.

Each check was seen to fail on a damaged input:

- a lane DEF with one scan input cut: ``chain 1 forks or ends after 376
  flops``;
- scan flop models that ignore SE: all four lane chains fail in simulation;
- a top DEF with two partition scan inputs swapped: ``chain 5 ends at
  scan_out[6]``;
- a lane netlist with ``reg_ack``'s register fed with X: ``reg_ack`` unknown
  in 600 of 600 cycles;
- a copy of the crosstalk RTL with four extra registers on a lane error port:
  ``7 core cycles, above 6``.

Not run: the scan and four-state checks on routed netlists, which do not
exist yet.

The checks that CI runs on the placed lane were seen to fail in the same way
when the flow was first built:

- ``flow/check_place.tcl`` on a placed lane with the SRAM turned R90 and moved
  out of the core, three open VSS pins and an SDC line naming a missing port:
  ``FAIL macro ... stands in R90, not N or FS``, ``... leaves the core``,
  ``FAIL 3 supply pins are not connected``, ``FAIL placement: DPL-0033``, and
  the missing port in the log, which the check turns into a failure;
- the equivalence check with one NAND2 of the placed lane turned into an
  AND2: not equivalent, exit 1;
- ``scripts/check_floorplan.py`` on damaged lane DEFs (a turned SRAM, a pin on
  the wrong side and on M7, a cut scan chain) and on made-up top DEFs (a wide
  channel, a turned lane, swapped scan outputs, a chain on the wrong clock, a
  rectangular outline, scan pins east of the middle): each failed its own
  item. The turned SRAM is also a ``[[fault]]`` of the lane's sign-off
  configuration.
