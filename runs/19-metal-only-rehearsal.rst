Run 19: metal-only rehearsal on the speed grade's lane
======================================================

We rehearsed one metal-only change on a scratch copy of the speed grade's
routed lane with 16 spare clusters, to prove the procedure of
``eco/metal.mk`` before it is needed. It was first made on an earlier layout
of the spare lane, and then, with the same change file, on release 1.2's
routed lane (the clean build of run 22), whose figures are given here. The change is not released. Its patch, change file and sign-off
configuration stay as the procedure's worked example
(``eco/rehearsal.patch``, ``eco/rehearsal.change``,
``signoff/lane-1125-rehearsal.toml``, ``designs/lane-1125-rehearsal.json``).

The change
----------

STATUS bit 4 of every lane records that the error monitor froze the taps.
It is set in every cycle in which ``frozen`` is high and holds until a one is
written to it, as bits 2 and 3 do for the FIFO. A write in a cycle in which
the taps are frozen leaves it set. It reads 0 after a core reset.

.. list-table::
   :header-rows: 1

   * - Register
     - RTL
     - Next state
   * - ``u_registers.frozen_seen`` (new)
     - ``lane_registers.sv``
     - ``frozen | (frozen_seen & ~(status_write & write_data[4]))``, 0 in reset
   * - ``u_registers.read_data[4]``
     - ``lane_registers.sv``
     - ``frozen_seen`` at ``STATUS``, as before elsewhere

We chose it because it needs a new register, a write-one-to-clear term and a
read-back term, so it takes a spare flop and gates on both sides of the
register bank. It also leaves the released runs as they are. The monitor
freezes only when a window's error sum falls below ``MONITOR_LOW``, and all
twelve released runs of the lane pass on the changed RTL, their exact reads
of ``STATUS`` included.

The patch adds the testbench run ``frozen_status``. It freezes the monitor
of every lane on windows of 16 random symbols (``MONITOR_LOW`` and
``MONITOR_HIGH`` at all ones), checks bits 4 and 0 while frozen, after a
clear while frozen, after the release, after a write of ``0x0F`` and of
``0x10``, in traffic after the clear, and after a core reset. On release
1.2's RTL with the patched testbench it fails from its first check after the
freeze on (lane 0 ``STATUS`` reads ``00000003`` with bit 4 expected), and on
the changed RTL it passes.

Spare cells and nets
--------------------

Register names match between the resynthesized netlist and the routed lane,
but gates and nets do not, so we wrote the change on nets of the routed lane
whose function ``scripts/eco_cone.py --expect`` confirmed over every value
of the registers in their cones. All of it fits cluster 10 (centre 44.7,
44.8 um), within 9 um of ``read_data[4]``, ``frozen`` and the decoder of
``STATUS``.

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
   * - ``spare_10_8``
     - NAND2x1
     - ``~(read_strobe & ~reset & address == STATUS)``
   * - ``spare_10_3``
     - INVx1
     - complement of the old next state of ``read_data[4]``
   * - ``spare_10_12``
     - OAI22x1
     - new next state of ``read_data[4]``

One flop and eight gates are used, and ``read_data[4]``'s D pin is the only
pin of a functional cell that moves. The existing nets read are
``net1071`` (``write_strobe``), ``u_registers._0080_`` (``address ==
STATUS``), ``net2544`` (``read_strobe & ~reset``), ``_0123_``
(``~write_data[4]``), ``_1099_`` (``~frozen``), ``net1397`` (``reset``) and
``u_registers._0181_``. The stage reconnected 28 pins and routed 18 nets
again, the only nets whose wires differ from the start DEF: those 7, the
spare's output ``spare_10_0_scan_out``, the two tie nets
``spare_tie_10_0_net`` and ``spare_tie_10_1_net``, and 8 new nets.

.. code-block:: text

   PASS rehearsal_frozen_next equals not Q("reset$*") and (Q("u_monitor.frozen$*") or (Q("spare_10_0") and not (...))) over 8192 input values
   PASS rehearsal_status_read_n equals not (Q("select$*") and not Q("write$*") and not Q("reset$*") and ...) over 1024 input values
   [INFO DRT-0199]   Number of violations = 0.

The check is seen to fail on a wrong expectation. With
``rehearsal_frozen_next`` expected as ``not Q("reset$*") and
Q("u_monitor.frozen$*")`` it reports a difference in 1,023 of the 8,192
input values and exits with 1.

Synthesis of the changed RTL took 7 s. The rest of ``make metal
METAL_CHANGE=rehearsal THREADS=4`` took 34 s: the reconnection with
incremental global and detailed routing, the flow's final report, the GDS
merge, the net checks and the four views. The stage lists every pin that it
moved and every net that it routed again in
``build/metal/rehearsal/lane/metal_eco.txt``. A second ``make metal`` from
an empty ``build/metal/rehearsal`` gave the same DEF byte for byte, and a GDS
with the same geometry whose time stamps differ.

Sign-off
--------

``signoff run signoff/lane-1125-rehearsal.toml -j 4 --only
lock,design,bench,logic,timing,layout,decks --out build/so-rehearsal`` took
12 to 16 minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PARTIAL lane-1125-rehearsal (not signed off): 25 passed; not applicable: antenna; not run: coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Rehearsal
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - Nets rerouted
     - 18
   * - Base layers, pins, pin order, outline
     - 0 changes each, against release 1.2's routed lane
   * - Equivalence with the resynthesized RTL
     - 2,683 registers and 55 outputs proved
   * - RTL check
     - 2,559 of 2,683 registers proved, 124 on random cycles (``u_dfe.base``
       and others, none of the change), 0 differences in 64 runs
   * - Setup, func, SS / TT / FF
     - +10.3 / +56.9 / +80.6 ps (the lane's own port paths)
   * - Hold, func, SS / TT / FF
     - +24.3 / +12.3 / +8.8 ps (``upstream_symbol[1]``)
   * - ``read_data[4]`` D, setup SS / hold FF
     - +83.7 / +22.8 ps (start +159.4 / +21.9 ps)
   * - ``spare_10_0`` D, setup SS / hold FF
     - +318.2 / +31.1 ps
   * - DRC, router violations
     - 0 (23,051 stock markers in 11 rules, not judged), 0
   * - LVS
     - 0 shorts, 0 of 23,685 nets open
   * - Electrical, clocks
     - pass, clock slew 39.2 ps, port skew 3.4 ps
   * - Static drop, power at TT
     - 0.69%, 15.7 mW

The worst paths of the whole lane are the upstream port paths, which the
change does not touch. The slacks of ``read_data[4]`` and ``spare_10_0``
come from the layout tool's own timing on the flow's extracted parasitics,
one corner a session, on the start database and on the change. The two
stages added to the read-back path (INVx1 35 ps and OAI22x1 42 ps at SS)
take 76 ps of its 159 ps.

The bench on the changed RTL passed all twelve of the configuration's runs,
``frozen_status`` among them. ``marker_loss``, which gave way to it, passed
alone on the same bench build.

How the equivalence matches the spare flop
------------------------------------------

Before choosing the change we checked how the sign-off equivalence treats a
register that keeps another name. In a copy of release 1.1's routed lane we
renamed ``u_registers.overflow_seen$_SDFF_PP0_`` to ``spare_0_0`` and ran
``equiv`` and ``rtl`` against the unchanged netlist and RTL: both passed,
and the renamed register was proved, not left to random cycles. The
rehearsal's ``spare_10_0`` was likewise matched to
``u_registers.frozen_seen`` with no setting.

Trial on release 1.1 and the first spare layout
-----------------------------------------------

Before the spare layout existed, we ran the stage on a copy of release
1.1's routed lane, moving three tie-driven flop inputs between tie cells and
one onto a new net. Detailed routing finished with no violation in 1 s and
the whole stage in 13 s. The DEF differed from the start in its 6 touched
nets and one neighbour (``u_ffe._03816_``), whose wires the router moved.

The first layout with spare cells named each tie net like its tie
cell. Sign-off's netlist reader refuses that ("Cannot add cell
``spare_tie_0_0`` because a signal with the same name ..."), so ``equiv``,
``rtl``, ``structure``, ``crossings``, ``frozen``, ``power`` and ``ir``
failed to run on it, and the tie nets had no parasitics. The second
layout names them ``spare_tie_<cluster>_<n>_net`` and was laid out again,
so the change file was written afresh: four of the nets that it used had
other names or places.

Not checked
-----------

- ``coverage``, ``mutants`` and ``gatesim`` did not run, and the run is not
  a release run. The specification, interface and model do not describe
  STATUS bit 4, because the change is not released.
- The first rehearsal ran on an earlier layout of the spare lane, whose
  upstream ports' hold padding was still RVT. On release 1.2's lane the same
  change file found every net it names with the expected function, and the
  sign-off figures above are that run's. The ``read_data[4]`` and
  ``spare_10_0`` slacks are the first run's.
- ``scripts/eco_cone.py`` reads Liberty functions written with ``!``,
  ``*``, ``+`` and ``^``, as ASAP7's are, and enumerates cones of at most 20
  registers. A net with a wider cone, such as ``read_data[4]``'s next state,
  rests on the equivalence checks alone.
- Only ``METAL_CHANGE=rehearsal`` has been built. The ``reroute`` line of the
  change file, kept for DRT-1231, was not needed and is untried.
