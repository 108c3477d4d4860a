Run 30: release 1.3's power in traffic, by unit
===============================================

Release 1.3 was rebuilt from a checkout of its own commit b57c947 with the
traffic window of commit 81128c9 added to its three grade configurations
(``[power]`` ``from_ns = 3930.732``, ``to_ns = 7052.94``), on this machine:
``make 1125-layout``, ``make 1125-released``, then one whole sign-off run of
each level in order (``make 1125-signoff-runs SIGNOFF_FLAGS=--record``).
All three gave SIGNOFF PASS, so the top counts each partition copy by its
own run in the same window, which the ``--only power`` runs of run 29 could
not do. ``scripts/power_breakdown.py`` read the three runs:

.. code-block:: text

   lane-1125: power_mw 20.701, units 20.701 mW
   crosstalk-1125: power_mw 24.047, units 24.047 mW
   chautauqua-1125: power_mw 108.876, units 108.876 mW
   SRAM: 4 instances at 8.316 mW each (Liberty 6.196 + locked 2.12), 33.266 mW
   logic power 75.610 mW (108.876 - 33.266), activity window [3930.732, 7052.94] ns
   PASS power breakdown

Release 1.3's logic power in traffic is **75.61 mW**, the sum written out by
hand in run 29. Release 1.4's goal is therefore at most 68.05 mW. Valid duty
in the window is 1.000000 at the lane's ``adc_valid`` and 0.999573 at the
crosstalk partition's ``lane*_sample_valid``.

Units in traffic
----------------

Power in mW at TT in the window. The lane's SRAM is 8.316 mW of its 20.701.

=========================  ======  ======  ============================  ======
Lane (one copy)            Cells   mW      Crosstalk partition           mW
=========================  ======  ======  ============================  ======
LMS updaters               7,291   2.925   Filters                       9.483
FFE                        4,187   2.653   Update path                   6.276
Clock tree buffers         160     1.879   Delay lines                   3.389
DFE and slicer             2,938   1.718   Clock tree buffers            2.834
Echo canceller             2,107   1.529   Repair and hold buffers       1.759
Repair and hold buffers    2,800   1.028   Clock gates                   0.135
Deskew FIFO logic          551     0.233   Spares                        0.088
Monitor, registers, glue   1,329   0.349   Register bank and glue        0.084
Spares and clock gates     363     0.071
=========================  ======  ======  ============================  ======

The top's own cells take 2.023 mW: clock tree 0.826, repair and hold buffers
0.591, deskew streams 0.227, alignment 0.117, spares 0.087, framer 0.086,
register bus and AXI 0.081. In all, four lanes give 49.54 mW of logic power
(65.5%), the crosstalk partition 24.05 mW and the top 2.02 mW.

Clock tree, flops and repair buffers
------------------------------------

=================================  ==========  ==========  ==========
Clock tree branch (mW)             Lane        Crosstalk   Top (own)
=================================  ==========  ==========  ==========
Root and trunk                     0.153       0.088       0.511
Free-running leaves                0.623       0.802       0.315
Gated leaves                       1.066       1.944
SRAM clock leaf                    0.034
=================================  ==========  ==========  ==========

The lane's gated leaves are those of ``u_ffe`` (0.591 mW), ``u_echo``
(0.308) and ``u_dfe`` (0.167); the crosstalk partition's are the four delay
lines (0.663), the twelve filters' product and sum gates (0.84) and the 48
tap gates (0.44). Leaf masters: the lane's clock power is mostly in 45
``BUFx12f`` (0.670 mW) and 29 ``BUFx10`` (0.472), the crosstalk partition's
in 95 ``BUFx6f`` (0.829) and 43 ``BUFx12f`` (0.634). Every flop is
``SDFHx1`` but 35 ``SDFHx2`` and 2 ``SDFHx3`` in the lane and 4 ``SDFHx2``
in the crosstalk partition, so drive strength offers nothing. Repair buffers
are mostly rebuffering: 1,609 cells and 0.790 mW a lane (on the FFE's sample
line, 0.197 mW, and the echo symbol line, 0.194 mW, which fan out to every
tap), 3,072 and 1.403 mW in the crosstalk partition; hold buffers take
0.205 and 0.252 mW.

Clock gates inside the window
-----------------------------

Every gate that release 1.3 added is open in traffic: the FFE's line, tree
and later stages 0.999, the DFE's Y delay 0.998, the echo line 1.000, the
crosstalk delay lines, products and sums 0.999. The tap groups (FFE, DFE,
echo, the crosstalk partition's 48 taps) are open in 0.889 to 0.914 of the
cycles, when the error is not zero. The configuration gates stay shut.

Flops that load their own value
-------------------------------

=========================  =====  ================  ==============================
Unit                       Flops  Edges changing Q  Clock on unchanged edges (mW)
=========================  =====  ================  ==============================
Lane LMS updaters          833    10.6%             0.915
Lane FFE                   802    36.0%             0.699
Lane DFE and slicer        455    43.0%             0.357
Crosstalk update path      984    9.0%              1.119
Crosstalk delay lines      1,352  41.8%             1.090
Crosstalk filters          1,312  41.1%             1.070
=========================  =====  ================  ==============================

The accumulators of the LMS updaters are clocked in nine cycles of ten and
change in one of ten, and only their low bits move: in the lane's FFE the
toggle rate per edge falls from 0.45 at bit 0 to 0.014 at bit 7 and under
0.001 from bit 11 up. The FFE's sample line shifts 16 positions of words
that only the LMS updates read, 22 edges later. The crosstalk delay lines,
products and sums carry new data in every cycle, and their reads move with
the offset codes, so they offer no such lever.
