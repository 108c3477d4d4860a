Run 08: whole sign-off runs
===========================

Each level was signed off with a whole ``signoff run`` (both modes, every
corner, every check), partitions first, then the top against their views and
runs. The layouts are those of runs 06 and 07, built by the flow of commit
e132bd3. Each run was made with ``--record``, so ``runs/signoff.csv`` holds its
main figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane
     - crosstalk
     - chautauqua
   * - Verdict
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (27 passed)
     - SIGNOFF FAIL, structure only (28 passed); see below
   * - Setup slack (ns)
     - +0.0239
     - +0.0091
     - +0.0623 (top's own paths)
   * - Hold slack (ns)
     - +0.0074
     - +0.0060
     - +0.0156
   * - Clock latency, skew, port skew (ps)
     - 201.5, 12.2, 5.2
     - 246.1, 13.9, 5.6
     - 453, 50.2, 24.8 (run 07)
   * - Power (mW), static drop
     - 15.6, 0.65%
     - 15.1, 0.14%
     - 79.2 (four lanes and crosstalk included), passes
   * - Cells placed, cell area (um2), utilization
     - 18,681, 2,722, 57.8%
     - 44,162, 5,773, 55.5%
     - 6,667 (own), 761.5 (own)
   * - Die area (um2)
     - 5,236
     - 10,941
     - 53,876 (bounding box)
   * - Wire (um)
     - 91,680
     - 227,848
     - 100,240 (top's own)
   * - Coverage, lines / branches
     - 100% / 99.2%
     - 100% / 96%
     - passes (90% bars)
   * - Mutants, all / control
     - 26 / 19 of 30 / 20
     - 26 / 20 of 30 / 20
     - passes (26 of 30, 14 of 20 bars)
   * - DRC markers in stock rules (not judged)
     - 21,870
     - 23,553
     - 60,829 (116 of 578 windows)

The top's first whole run failed one item only: the structure check found the
AXI byte address bits ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` unread.
Registers are 32-bit words and the specification ignores those bits, so the
configuration now lists them under ``[[allow]]`` with that reason, and a
structure run passes with it. Every other check passed, ``levels`` included
(both partitions' whole runs pass on the same GDS and RTL), and the die-area
goal holds at every level. A second whole run of the top was started with the
entry and then stopped unfinished: a make call meant to show the flat-timing
check failing on a bad SDC folder changed the content stamps of every level,
rebuilt all three layouts in the shared build folder under that run, and was
itself cut off by a time-out. The layouts were rebuilt from the committed
flow afterwards. So the top has no whole run with SIGNOFF PASS yet; its only
failing item is fixed in the configuration, and a structure run confirms it.
The flat-timing check was then run on its own on the rebuilt layouts, with
the top's SDC in a scratch folder cut to 900 ps (``core_clk``) and 1,800 ps
(``cfg_clk``): it printed ``FAIL flat timing: worst slack func slow max
-31.4 ps`` and exited 1. With the committed SDC it passes (setup +9.8 ps, hold
+13.8 ps, as in run 07).

A third whole run of the top, on the rebuilt layouts with the structure entry
(``-j 14``, 34 minutes), passed 28 checks, structure, DRC, LVS, mutants and the
die-area goal among them, and failed one: ``levels``, because the rebuild gave
the partitions new GDS files that no whole run of their own has judged yet.
The next work is a whole run of the lane and of the crosstalk partition on
the present GDS, then one of the top.

Notes the runs print, and what they leave out:

- The SRAM (``fakeregfile_32x46``) has timing views for the typical corner
  only, so slack on paths that touch it and the power are estimates. It has no
  layout: LVS takes it as a black box with its LEF pins, and its inside and
  the spacing between its metal and the wires near it are unchecked.
- ASAP7 has no LVS deck. The GDS's metal and vias are traced to the cells'
  pins, and no device is extracted. The kit has no antenna rules.
- The DRC deck ran on 36 of each partition's 128 windows and on 116 of the
  top's 578. Markers in the 11 rules
  that stock blocks break too are counted and not judged.
- The lane's RTL comparison rests on random cycles for 113 of 7,304 points;
  the rest are proved.
- Equivalence and the RTL comparison hold ``scan_en`` at 0; the shift mode is
  covered by the scan check of run 05.
- A second draw of the lane's DRC windows (``--seed 2``) passed as well.
