Run 16: speed grade 1,125 MHz, layout attempts
==============================================

The grade lays out every level of the final revision again at 888.889 ps
(``make 1125-layout``, lane and crosstalk side by side at four threads, the
top at eight). We judged each attempt from the flow's reports and from
sign-off runs limited to ``slack``, ``electrical`` and ``clocks`` on the
routed levels, plus flat timing, and changed one cause at a time. Commits
af1fe53 to 4bd3565 and the working tree between them; the layout that the
grade keeps is run 17's clean build.

Lane
----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Start
     - Setup, hold (ps)
     - Narrowest port window (ps)
     - Accumulators (ps)
     - Electrical
   * - 1. Synthesized at 888.889 ps
     - 58.6%
     - +7.5, +0.8
     - 10.1 (``upstream_symbol[0]``)
     - FFE +51.7, DFE +45.6, echo +80.0
     - pass
   * - 2. Synthesized against release 1.0's constraints
     - 54.9%
     - +9.5, +4.1
     - 16.0
     - FFE +38.9, DFE +50.7, echo +56.1
     - 22 pins over the slew limit
   * - 3. As 2, scan enable tree repaired with ``scan_en`` free
     - 54.9%
     - +8.1, +4.4
     - 15.4
     - FFE +38.3, DFE +49.9, echo +54.5
     - pass

Mapped at the faster clock, synthesis sizes for its own wire estimate (it
reported the clock missed by 14 ps) and the lane starts at 58.6%, over the
57% that the target of 54% within 3 points allows. Synthesized against
release 1.0's constraints it returns release 1.0's final lane netlist cell
for cell (18,248 cells, 54.9%), and the layout's repair, which sees the
placed wires, sizes it for 888.889 ps with every accumulator above the +15 ps
that review case G1 asks for.

The slew misses of attempt 2 were all on one net of the scan enable tree, a
BUFx2 that setup repair left driving 21 inverters (322 ps at SS against
320 ps). The functional constraints hold ``scan_en`` at 0, so repair saw no
slew there, while sign-off reads the tree's slews in both modes. A 10% slew
margin in the flow and a 5% margin in the routed repair changed nothing.
Repairing the tree with ``scan_en`` free before detailed routing resized that
one buffer.

Crosstalk partition
-------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup, hold (ps)
     - Narrowest port window (ps)
   * - 1. Release 1.0's flow
     - -5.0, +6.7
     - 10.8; six ports with negative setup
   * - 2. Port registers fenced at their pins
     - +8.8, +3.4
     - 18.3
   * - 3. As 2, fences clear of each other, inputs with up to four registers
     - +6.1, +5.3
     - 18.2

Without fences the placer put the aggressors' first delay-line registers 75
to 130 um from their pins (lane 2's 110 to 130 um), and a repeater on the
long wire took the setup. ``flow/port_placement.tcl`` gives every register
that an input port feeds, or that drives an output port, through buffers
only, a fence 2.16 um deep along the stretch of edge where its pins lie
(104 registers on the north edge, 27 on each side). The accumulators of the
crosstalk taps keep +37.4 ps.

Top
---

.. list-table::
   :header-rows: 1

   * - Attempt
     - Top's own setup (ps)
     - Flat setup, hold (ps)
     - What limited it
   * - 1. Release 1.0's flow on the first partitions
     - not run
     - +5.5, +10.9
     - a lane's scan output
   * - 2. On the fenced crosstalk partition
     - +17.1
     - +16.3, +13.5
     - ``u_lane3`` FFE accumulator
   * - 3. On the lane synthesized at 941 ps
     - +24.5
     - +1.8, +5.9
     - scan outputs, ``u_lane3`` FFE accumulator
   * - 4. On the lane with a slew margin
     - -68.4
     - -68.4
     - deskew stream 0 to the framer: 19 delay buffers behind the stream's
       tap, 97 ps of skew against the slot
   * - 5. Stream taps 80 ps ahead
     - -4.7
     - -12.0
     - scan outputs: three hold buffers, 120 ps at SS
   * - 6. Scan output hold buffers taken out before detailed routing
     - +35.6
     - +1.3, +11.9
     - clocks: the top chain's first register, in stream 2, 62 ps early
   * - 7. Stream 2's tap 40 ps ahead
     - -4.3 at sign-off (+15.2 in the flow)
     - +1.4, +12.5
     - ``scan_in[15]`` to ``u_lane3/scan_in[3]``
   * - 8. Routed repair aiming at 45 ps, ``u_lane3``'s tap 17 ps behind
     - +37.6 at sign-off
     - +3.1, +12.2
     - ``u_lane3`` FFE accumulator in flat timing

The balance of release 1.0's top delays every tap to the latest, the clock
gate of ``u_search`` at 449 ps. The deskew streams of lanes 0 to 2 sit near
the west end of the trunk and got 16 to 19 delay buffers, and the framer,
which reads them, sits in the slot at the east end. Their registers launch
the top's longest paths (about 315 um of wire) and capture only from their
own lane's pins beside them, which kept 178 ps of setup. Holding their taps
ahead of the others (``CLOCK_TAP_LEAD``) took 80 ps off the launch and the
derate of four delay buffers. Stream 2 holds the first register of the top's
scan chain, which sign-off keeps within 5% of the period of the mean clock
arrival, so its lead is 40 ps.

Hold repair at global route had put up to three buffers on the wires from
the lanes' scan outputs to the top's pins, which the routed top did not need
(+70 ps of hold with them). ``flow/scan_out_hold.tcl`` takes them out before
detailed routing, and the repair on the routed wires puts back what hold
asks for.

The flow read the wire from ``scan_in[15]`` to ``u_lane3`` 20 ps better than
sign-off. The constraints that the routed stage carries from the tree count
port delays from the register that was at the mean clock arrival then, and
the routed design has moved it. Reading the constraints again inside the
routed repair, with the tree's port delays taken off first, made the repair
chase a 45 ps miss on a top input that neither the flow's report before it
nor sign-off found, so the repair keeps the carried constraints and aims at
45 ps instead of 15 (attempt 8).

In attempt 7 only paths into ``u_lane3`` missed: the top's pins for pair 3's
ADC and scan inputs lie about 230 um from that lane's input pins, while every
path that ``u_lane3`` launches kept 62 ps or more. Attempt 8 holds
``u_lane3``'s tap 17 ps behind the others (``CLOCK_TAP_LEAD``), which moves
that margin to the inputs. The routed repair's last report reads +43.1 ps,
and sign-off of the top +37.6 ps of setup
(``scan_in[14]`` to ``u_lane3``) and +11.8 ps of hold (AXI write address at
FF), and passes its clock checks, port skew included. Flat timing keeps
+3.1 ps at ``u_lane3/u_ffe.accumulator[217]``: the path runs inside the lane,
from ``u_registers.ffe_step[0]``, whose clock arrives 23 ps after the
accumulator's, through 21 cells. Attempt 8 is the layout of run 17.
