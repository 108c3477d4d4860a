Run 28: metal-only rehearsal on release 1.3's lane
==================================================

Release 1.3's routed lane is now the base of every metal-only change, so we
made run 19's rehearsal again on it. The lane was built at commit 9b19f55
by ``make 1125-tree`` and ``make 1125-lane`` (four threads, under 1.5 minutes),
and its ``final.def`` is identical, byte for byte, to another build of the
same commit. The frozen start of ``signoff/lane-1125-rehearsal.toml`` stays
``build/1125/lane/final.def``, which now holds release 1.3's lane. The
change is STATUS bit 4 of run 19, from the same RTL patch, and it is not
released.

What moved with the base
------------------------

``eco/rehearsal.patch`` applies unchanged after the grade's cases and power
patches, with no offset. The spare cells did not move either: the spare-cell
list of release 1.3's lane (``scripts/spare_reach.py --list``) is identical
to release 1.2's, 16 clusters and 304 cells in the same places, with cluster
10 centred at (45.0, 44.8) um.

Gate and net names did change. Run 19's change file, checked against
release 1.3's lane before any change, fails four of its six expectations on
existing nets:

.. code-block:: text

   FAIL net1071: no register select$* in the cone of net1071
   FAIL u_registers._0080_ differs from Q("address[3]$*") and not (...) in 1004 of 1024 input values
   FAIL net2544: no register select$* in the cone of net2544
   PASS _0123_ equals not Q("write_data[4]$*") over 2 input values (write_data[4]$_DFF_P_)
   PASS _1099_ equals not Q("u_monitor.frozen$*") over 2 input values (u_monitor.frozen$_SDFFE_PP0P_)
   FAIL net1397: no register reset$* in the cone of net1397

We therefore derived the change file again by the documented steps:
``make metal-synth``, ``make metal-cones METAL_REGISTERS='u_registers.frozen_seen*
u_registers.read_data[4]*'``, the loads of the register bank's outputs on
the routed lane (``scripts/eco_cone.py --loads``), and ``--expect`` on each
candidate. A one-off enumeration of every routed net whose cone holds only
the bank's registers gave the same candidates. Among nets of one function
we took a short one near cluster 10.

.. list-table::
   :header-rows: 1

   * - Function read by the change
     - Release 1.2 (run 19)
     - Release 1.3
   * - ``write_strobe``
     - ``net1071``
     - ``_1157_``
   * - ``address == STATUS``
     - ``u_registers._0080_``
     - ``u_registers._0038_``
   * - ``read_strobe & ~reset``
     - ``net2544``
     - only its complement, ``net2511``
   * - ``~write_data[4]``
     - ``_0123_``
     - ``_0123_``
   * - ``~frozen``
     - ``_1099_``
     - ``_1099_``
   * - ``reset``
     - ``net1397``
     - ``net2110``
   * - old next state of ``read_data[4]``
     - ``u_registers._0181_``
     - ``u_registers._0182_``

Because release 1.3's lane has the read strobe only as its complement, the
read-back takes one more spare inverter (``spare_10_4``). The change uses
one spare flop and nine spare gates of cluster 10, and ``read_data[4]``'s
D pin is still the only pin of a functional cell that moves.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Function
   * - ``spare_10_0``
     - SDFHx1
     - ``u_registers.frozen_seen``, D from ``spare_10_11``, QN (also the chain) to the gates
   * - ``spare_10_7``
     - NAND2x1
     - ``~(write_strobe & address == STATUS)``
   * - ``spare_10_9``
     - NOR2x1
     - clear: ``status_write & write_data[4]``
   * - ``spare_10_10``
     - NOR2x1
     - ``frozen_seen & ~clear``
   * - ``spare_10_2``
     - INVx1
     - its complement
   * - ``spare_10_11``
     - AOI22x1
     - next state, ``~(reset | (~frozen & ~kept))``
   * - ``spare_10_4``
     - INVx2
     - ``read_strobe & ~reset`` from ``net2511`` (new)
   * - ``spare_10_8``
     - NAND2x1
     - ``~(read_strobe & ~reset & address == STATUS)``
   * - ``spare_10_3``
     - INVx1
     - complement of the old next state of ``read_data[4]``
   * - ``spare_10_12``
     - OAI22x1
     - new next state of ``read_data[4]``

The stage reconnected 30 pins and routed 19 nets again: the 7 existing nets
above, the spare's output ``spare_10_0_scan_out``, the tie nets
``spare_tie_10_0_net`` and ``spare_tie_10_1_net``, and 9 new nets.

.. code-block:: text

   PASS rehearsal_read_strobe equals Q("select$*") and not Q("write$*") and not Q("reset$*") over 8 input values
   PASS rehearsal_frozen_next equals not Q("reset$*") and (Q("u_monitor.frozen$*") or (Q("spare_10_0") and not (...))) over 8192 input values
   PASS rehearsal_status_read_n equals not (Q("select$*") and not Q("write$*") and not Q("reset$*") and ...) over 1024 input values
   [INFO DRT-0199]   Number of violations = 0.

``make metal METAL_CHANGE=rehearsal THREADS=4`` took 26 s, synthesis
included.

A long net moves its neighbours
-------------------------------

The first change file read ``~write_data[4]`` from ``net464``, whose
nearest pin is 10 um from cluster 10. It passed the same checks as the final
one, but the FFE accumulator lost 1.7 ps in the lane's own run (+37.0 to
+35.3 ps at SS). ``net464`` has nine pins spread from x = 9 to 60 um across
the FFE, and the stage routes every touched net again from scratch. With
its new route, the output of ``u_ffe._11617_`` (28.2, 36.5 um), on the
accumulator's worst path, carried 0.1 fF more. The change file now reads
the same function from ``_0123_``, the two-pin net at ``write_data[4]``
(69.4, 36.2 um), whose new branch is longer but moves no slack of the lane.
A change should read a short net, even at the cost of a longer wire.

Sign-off
--------

``signoff run signoff/lane-1125-rehearsal.toml -j 4`` ran in three
``--only`` parts, each with its own ``--out`` folder, which together hold
run 19's checks and gate simulation. They took 4, 9 and 5 minutes:

- ``lock,size,equiv,rtl,structure,crossings,frozen``
  (``build/so-rehearsal-logic``)
- ``placement,macros,grid,routing,antenna,power,ir,drc,lvs,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,corners``
  (``build/so-rehearsal-layout``)
- ``design,bench,gatesim`` (``build/so-rehearsal-function``)

Every check passed but ``gatesim`` (below, passed on a rerun), and
``antenna`` has nothing to judge on this kit:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   FAIL  gatesim      0 of 24 items passed
   (rerun after the assertion fix, build/so-reh-gs)
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19, release 1.2's lane
     - Run 28, release 1.3's lane
   * - Spares used (cluster 10)
     - 1 flop, 8 gates
     - 1 flop, 9 gates
   * - Pins reconnected, nets rerouted
     - 28, 18
     - 30, 19
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Base layers, pins, pin order, outline
     - 0 changes each
     - 0 changes each
   * - Equivalence with the resynthesized RTL
     - 2,683 next states and 55 outputs proved
     - 2,702 next states and 55 outputs proved
   * - RTL check
     - 2,559 of 2,683 proved, 124 on random cycles, 0 differences in 64 runs
     - 2,577 of 2,702 proved, 125 on random cycles (``u_dfe.base`` and
       others, none of the change), 0 differences in 64 runs
   * - Setup, func, SS / TT / FF
     - +10.3 / +56.9 / +80.6 ps
     - +0.1 / +51.2 / +73.8 ps (the lane's own port paths)
   * - Hold, func, SS / TT / FF
     - +24.3 / +12.3 / +8.8 ps
     - +28.2 / +15.7 / +7.3 ps (port paths)
   * - Narrowest port window
     - 19.8 ps (``upstream_symbol[0]``)
     - 10.8 ps (``upstream_symbol[0]``)
   * - LMS accumulators at SS, FFE / DFE / echo
     - +61.7 / +42.5 / +79.6 ps
     - +37.0 / +45.6 / +46.5 ps
   * - ``read_data[4]`` D, setup SS / hold FF
     - +83.7 / +22.8 ps (start +159.4 / +21.9 ps)
     - +87.2 / +38.7 ps (start +156.2 / +35.3 ps)
   * - ``spare_10_0`` D, setup SS / hold FF
     - +318.2 / +31.1 ps
     - +276.6 / +43.9 ps
   * - DRC, router violations
     - 0 (23,051 stock markers in 11 rules, not judged), 0
     - 0 (23,128 stock markers in 12 rules, not judged), 0
   * - LVS
     - 0 shorts, 0 of 23,685 nets open
     - 0 shorts, 0 of 23,693 nets open
   * - Clocks
     - slew 39.2 ps, port skew 3.4 ps
     - slew 38.4 ps, port skew 5.2 ps
   * - Static drop, power at TT
     - 0.69%, 15.7 mW
     - 0.69%, 14.34 mW
   * - Bench, gate simulation
     - 12 of 12 runs; not run
     - 12 of 12 runs; fails from random starts (below)

The worst paths of the whole lane are its own port paths, which the change
does not touch. Release 1.3's lane without the change, timed the same way
(``signoff run signoff/lane-1125.toml --only slack,clocks``), gives setup
+0.1 / +50.5 / +73.8 ps and hold +28.2 / +15.1 / +7.3 ps, a port window of
10.8 ps and the FFE accumulator at +37.0 ps, so the change moves no worst
slack by more than 0.7 ps. The narrower windows and accumulators against
run 19 are those of release 1.3's lane itself.

The slacks of ``read_data[4]`` and ``spare_10_0`` come from the layout
tool's own timing on the flow's extracted parasitics, one corner a session,
on the start database and on the change. The two stages added to the
read-back path (INVx1 27.5 ps and OAI22x1 40.8 ps at SS) take 69 ps of its
156 ps. Reading ``u_registers._0181_``, the complement that the lane already
has, would save the inverter but leave the lane's own inverter
``u_registers._0728_`` driving nothing.

The components of the start and changed DEFs are identical, and exactly the
19 nets above have other wires. A second ``make metal`` into an empty build
folder gave the same netlist and DEF byte for byte, and a GDS that differs
only in the time stamps of its library and structure records.

Gate simulation
---------------

Run 19 did not run ``gatesim``. In the first run here it failed every run
on both netlists from the three random starts, at 1,000 ps (the first clock
edge), on an assertion of the grade's power patch in the crosstalk
partition's RTL, which the bench simulates around the lane:

.. code-block:: text

   [1000] %Error: crosstalk_filter.sv:203: Assertion failed in chautauqua_tb.dut.u_crosstalk.g_victim[0].g_aggressor[2].g_filter.u_filter: crosstalk filter sum held while its next value differs

From all ones every run printed BENCH PASS. ``lane-1125`` on release 1.3's
lane without the change failed in the same way, so the failure was release
1.3's and not the change's: the held-value checks ran from the first edge,
before reset had acted on a random start state. Once they waited for a reset
(commit c1388cb, netlists unchanged), ``signoff run
signoff/lane-1125-rehearsal.toml --only bench,gatesim`` passed on the same
change (``build/so-reh-gs``, 15 of 15 and 24 of 24 items).

Not checked
-----------

- ``coverage`` and ``mutants`` did not run, as in run 19, and the run is
  not a release run. The specification, interface and model do not describe
  STATUS bit 4, because the change is not released.
- The DRC deck ran on 36 of the die's 64 windows, and its stock markers were
  not compared with those of the unchanged lane. The one
  ``GATE.ACTIVE.S.4`` marker, which run 19 did not have, lies on the front
  end at (19.7, 70.2) um, which the change does not touch (``base_layers``
  unchanged), so it belongs to release 1.3's lane.
- ``scripts/eco_cone.py`` enumerates cones of at most 20 registers. The new
  next state of ``read_data[4]`` has a wider cone and rests on the
  equivalence checks alone.
- Flat timing with the changed lane at the top was not run, and the
  ``reroute`` line of the change file is still untried.
