Run 29: the traffic window and release 1.3's power in traffic
==============================================================

Commit 81128c9 (window, check and configurations), on a build of release
1.3 made from a checkout of its own commit b57c947 (``make 1125-layout``),
with the window's configurations copied in. Power runs are
``signoff run ... --only power`` into folders of their own.

The traffic window
------------------

``make 1125-traffic-span`` runs the workload's bench on the grade's RTL at
the power run's plusargs and period, with ``scripts/traffic_span.sv`` bound
into the top. The four ADC valids are high together once, from 3930.732 ns
to 7052.940 ns: 3,122.208 ns, 3,516.00 cycles of the bench's 0.888 ns clock
(half of 0.88889 ns rounded to the simulator's 1 ps; the command reports the
same 0.888 ns for the workload), which are stimulus lines 64 to 3579. The
three grade configurations set ``[power]`` ``from_ns = 3930.732`` and
``to_ns = 7052.94``; the span check passes on them.

Valid duty inside the window (``scripts/traffic_window.py duty``), read from
each run's activity and the window its activity run was given:

.. list-table::
   :header-rows: 1

   * - Run
     - Ports
     - Window
     - Duty
     - Verdict
   * - lane-1125, traffic
     - ``adc_valid``
     - 3930.732 to 7052.94 ns
     - 1.000000
     - pass
   * - crosstalk-1125, traffic
     - ``lane0_sample_valid`` to ``lane3_sample_valid``
     - 3930.732 to 7052.94 ns
     - 0.999573 each (two cycles behind the lanes' ports)
     - pass
   * - lane-1125, whole run
     - ``adc_valid``
     - from zero to the end
     - 0.310505
     - fails, as it must
   * - crosstalk-1125, whole run
     - ``lane0_sample_valid`` to ``lane3_sample_valid``
     - from zero to the end
     - 0.310505 each
     - fails, as it must

The top's duty is not read here: its traffic run below is not the one that
counts (see the last section). ``make 1125-traffic-window-test`` (in CI)
shows the check passing a written run of each level and failing a copy whose
lane run counts from zero, and the span check failing a configuration whose
window starts at zero.

Release 1.3 in traffic and over the whole run
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run (mW)
     - Traffic window (mW)
   * - lane-1125
     - 14.339 (run 26: 14.339)
     - 20.701
   * - crosstalk-1125
     - 10.203 (run 26: 10.203)
     - 24.047
   * - chautauqua-1125, own cells
     - 1.828 (run 26)
     - 2.023
   * - SRAM as counted, each lane
     - 6.195 + 2.12
     - 6.196 + 2.12

The whole-run figures equal run 26's to the last digit on this machine.

Logic power in traffic, summed as the top counts it (own cells, four lane
copies and the crosstalk partition at their own runs' power, less the four
SRAMs as counted): 2.023 + 4 x 20.701 + 24.047 - 4 x 8.316 = **75.61 mW**.
The same sum over the whole run gives 36.127 mW, run 26's figure. The plan's
estimate of about 90 mW came from the duty alone; the measured figure sets
the goal of release 1.4 at 68.05 mW (a cut of 7.56 mW).

What is not yet done
--------------------

- The top's own ``--only power`` run with ``-D lane_report=...`` and
  ``-D crosstalk_report=...`` naming the partitions' traffic runs gave
  2.023 mW with the note that the partitions' power is only what Liberty
  states: the command did not take their power from those reports, which
  are ``--only power`` runs (verdict SIGNOFF PARTIAL) and do not list the
  partitions' GDS among their inputs. The 75.61 mW above is therefore the
  sum written out by hand from the three runs, not the breakdown script's
  figure; the script still needs a top run that counts the partitions. The
  next attempt is a top run against whole sign-off runs of the partitions
  in the window.
- The unit breakdown in the window (clock tree by branch, masters, repair
  kinds, gate shares), which the breakdown script now writes, has not been
  run on these folders, because it needs that top run.
