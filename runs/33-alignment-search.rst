Run 33: the alignment search mended, release 1.0.1 and the grade's top
======================================================================

Two faults of the top's alignment search were found at the chip's ports,
in every build whose top carries the search: release 1.0 of both
revisions and every release of the speed grade.

- A search that is discarded 240 cycles after its first marker is followed
  by one that saw the streams only from the 269th symbol after that marker,
  because the fill of 24 cycles left 28 symbols in each FIFO and pop
  pipeline. The other lanes' next marker begins ``MARKER_PERIOD`` - lead - 7
  symbols after the first one, so whenever that was under 269 its first
  codes were flushed, and the same lanes were recorded first again, period
  after period.
- The count of searches rose on the edge that ended the flush cycle, and the
  framer cleared the missed count only on the edge after the state left
  aligned, so a read in a flush cycle showed the search before and the
  aligned state's missed count.

The mend (5069026) shortens the fill to 16 cycles and counts a search, and
clears the missed count, on the edge that enters the flush. The search
after a discard now sees the streams from the 261st symbol, and the other
lanes' next marker begins at the 265th or later. The first pop comes 17
edges after the flush edge, where the FIFO returns data from 11, and a lane
holds at most 258 of its 271 usable entries.

The alignment bench
-------------------

``tests/alignment/alignment_tb.sv`` (c3156a2) drives the whole chip through
a noiseless channel, sends the marker on every pair and checks only at the
ports. On the RTL of 6add5b1, and on its final and grade trees, 15 of its
20 directed cases fail and the five controls pass:

.. code-block:: text

   decoder_valid did not rise within 2163 cycles of the restart      (leads 237 to 240 at 512, 240 at 513 and 515, both orders)
   ALIGN_STATUS 00030001: state 1 after state 4 within search 3
   ALIGN_STATUS 00050011: missed count 1 in state 1

Its sweep of 12,792 cases failed to align exactly where the period minus the
lead is below 276. On the mended RTL all 20 cases and the whole sweep pass
on the three trees, with 19 reads in flush cycles in each directed run:

.. code-block:: text

   RESULT 20 cases, 0 errors, 19 ALIGN_STATUS reads in a flush cycle, core cycle 81040, longest read 10 core cycles

The locked bench's twelve runs pass on the mended RTL at every level.

Release 1.0.1
-------------

The partitions are release 1.0's: ``make signoff`` gave the same figures for
``lane``, ``crosstalk`` and ``lane-final`` as run 13 (cells, areas, wire
length and slack in ``runs/signoff.csv``), except the power of the lanes,
whose workload activity moved by 0.0004 mW with the top's new fill. Their
pictures are byte for byte those of run 13.

The top was laid out again. Its first layout (on 5069026) failed the final
revision's flat timing:

.. code-block:: text

   u_lane2/upstream_symbol_port[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1279.7 1295.2  -15.5 (VIOLATED)

The base lane leaves ``upstream_symbol`` unread, so no check in the base top
ends on its upstream wires, and the new top routed pair 2's in 241 ps (230
ps in release 1.0, +5.6 ps). The top's layout now reads
``constraints/chautauqua.layout.sdc`` (8c0bdcc), which adds to the sign-off
constraints a 570 ps limit from each upstream pin to its lane pin, the
lane budget's 420 ps outside and 150 ps of top wiring. The wires then
measure 37 to 94 ps. Sign-off and the views still read
``constraints/chautauqua.func.sdc``.

One ``make signoff SIGNOFF_FLAGS=--record`` on ec80fbb (its build folder held
the partitions of this commit's RTL, built earlier in the same session)
gave:

.. code-block:: text

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS crosstalk: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chautauqua: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lane-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chautauqua-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS worst sum 1.016% (at most 3%)                 (base)
   PASS worst sum 0.989% (at most 3%)                 (final)
   WORST func slow max 9.8 ps / WORST func fast min 10.4 ps    (flat timing, base)
   WORST func slow max 14.2 ps / WORST func fast min 10.4 ps   (flat timing, final)

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Release 1.0 (run 13)
     - Release 1.0.1 (run 33)
   * - Own setup slack at SS, base / final
     - +101.7 / +14.1 ps
     - +52.5 / +39.5 ps
   * - Own hold slack (FF)
     - +13.7 ps
     - +11.6 ps
   * - Flat setup, base / final
     - +9.8 / +5.6 ps
     - +9.8 / +14.2 ps
   * - Flat hold (FF)
     - +13.7 ps
     - +10.4 ps
   * - Synthesized / placed cells
     - 1,743 / 6,121
     - 1,731 / 6,538
   * - Cell area
     - 718.0 um2
     - 758.6 um2
   * - SLVT share, routed
     - 12.0%
     - 17.8%
   * - Static drop, top / worst rail sum
     - 0.39% / 1.02%
     - 0.39% / 1.02% (base), 0.36% / 0.99% (final)
   * - Mutants, base / final
     - 29/17, 29/18
     - 29/17, 29/18
   * - Branch coverage, base / final
     - 99.3%, 99.7%
     - 99.3%, 99.7%

The base top's worst own path is now a marker from ``g_stream[2]`` to the
search's lead counters (+52.5 ps), behind the stream's clock tap. The final
top's is pair 3's ADC input into ``u_lane3``'s view (+39.5 ps), on a wire of
257 ps against the 300 ps that the lane's budget leaves the top (release
1.0: 157 ps). The upstream paths keep +152.9 ps or more through the final
lane's view.

The speed grade
---------------

The grade's configurations build release 1.4, whose top carries the same
search, so its top was laid out again on the mended RTL, on release 1.4's
partitions (their figures are run 32's but for 0.0008 mW of lane power).
The grade has no layout constraints file, so its top's layout reads its
sign-off constraints as before. ``make signoff-1125 SIGNOFF_FLAGS=--record``
on the same build ran its own checks (all pass) and the three runs:

.. code-block:: text

   SIGNOFF OPEN lane-1125 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crosstalk-1125: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN chautauqua-1125 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
   PASS port window: 132 ports, each with setup and hold at least 0 and 10 ps together; narrowest 18.5 ps at upstream_symbol[0]
   PASS port window: 183 ports, each with setup and hold at least 0 and 10 ps together; narrowest 12.2 ps at lane1_sample_valid
   PASS worst sum 1.141% (at most 3%)
   logic power 69.147 mW (102.411 - 33.265), activity window [3930.732, 7052.94] ns

The lane's mutants (25 of 30) are release 1.4's open item, which the top's
levels check carries. The crosstalk partition's port window stays under the
15 ps goal of release 1.4, as in run 32.

.. list-table::
   :header-rows: 1

   * - Figure of the grade's top
     - Run 32
     - Run 33
   * - Own setup / hold slack
     - +20.8 / +12.5 ps
     - +74.1 / +12.1 ps
   * - Flat setup (SS) / hold (FF)
     - +1.8 / +12.8 ps
     - +20.0 / +11.8 ps
   * - Synthesized / placed cells
     - 1,772 / 7,575
     - 1,742 / 6,898
   * - SLVT share, routed
     - 16.3%
     - 13.4%
   * - Mutants, branch coverage
     - 28/14, 99.7%
     - 28/14, 99.7%
   * - Logic power in traffic (three levels)
     - 69.21 mW
     - 69.15 mW

The flat setup margin that run 32 left at ``u_lane3``'s ADC port registers
came back in this layout of the top without any change to its clock taps.

Structure check of the write-data allowances
--------------------------------------------

The unread-input allowances of ``reg_write_data`` now name bits 31 to 24
(lane levels) and 31 to 20 (crosstalk levels) one by one (c075d1c).
``--only structure`` passes at every level that uses them:

.. list-table::
   :header-rows: 1

   * - Level
     - Unread inputs listed
     - Result
   * - lane, lane-final, lane-1125
     - 10, 8, 8
     - pass
   * - crosstalk, crosstalk-1125
     - 12, 12
     - pass
   * - lane-1125-rehearsal
     - 8
     - pass, on a rebuild of b57c947's rehearsal (release 1.3's lane)

No allowance matches no finding. On a copy of the routed base lane with the
input buffer of ``reg_write_data[23]`` disconnected, the check fails:

.. code-block:: text

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": reg_write_data[23]

The rehearsal's change file is derived for release 1.3's lane and does not
apply to release 1.4's (``make metal`` stops at its cone check), so the
rehearsal level was checked on release 1.3's build only.

Skew between the clock pins
---------------------------

``make crossing-skew`` (and ``-final``, ``-1125``) times the paths between
``core_clk`` and ``cfg_clk`` each way at SS, TT and FF:

.. code-block:: text

   side     from        slow    typical       fast         (release 1.0.1, both revisions)
   setup    cfg        406.0      570.8      664.9
   setup    core       140.5      381.7      517.5
   hold     cfg        136.1       86.0       56.0
   hold     core        73.7       45.6       28.9
   cfg_clk may arrive up to 28.9 ps after core_clk and up to 56.0 ps before it
   cfg_clk may arrive up to 30.2 ps after core_clk and up to 52.9 ps before it   (speed grade)

The summary fails on a missing corner and on a negative slack, which was
seen on copies of the reports with one corner left out and with one slack
made negative.

Release bars
------------

``make release`` on the same build (``signoff run --release`` at every level
of both revisions, figures compared with the record that this run wrote):

.. code-block:: text

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS crosstalk: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS chautauqua: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lane-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chautauqua-final: 31 passed; not applicable: antenna, rebuilt, faults

Not run
-------

- ``make handoff`` for release 1.0.1 and ``make handoff-1125`` for the
  grade's new top; the views sit in the build folders of this run.

- The metal-only rehearsal on release 1.4's lane; its change file must be
  derived again (an open item of release 1.4).
- The alignment bench in Verilator, and its final and grade sweeps after
  its boundary cases were added (the directed cases pass on all three
  trees).
- The reference model was not changed (see the README's open items).
