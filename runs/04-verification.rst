Run 04: testbench, coverage and mutants
=======================================

The testbench's twelve runs read the reference model's vectors, compare every
decoder word and every adapted tap bit for bit, and check the AXI4-Lite
protocol and the reset rules. All twelve pass on the RTL in the sign-off
command's simulator (about 3 s of run time in all, after a 90 s build), and
the workload run gives ``symbols_per_pair_per_cycle`` = 1.0 over 3,172
cycles. The same bench tests each partition where it stands.

Coverage and mutants, from ``signoff run --only coverage,mutants`` at each
level:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - lane
     - 100% (320)
     - 99.2% (126 of 127)
     - 26 of 30
     - 19 of 20
   * - crosstalk
     - 100% (115)
     - 96% (48 of 50)
     - 26 of 30
     - 20 of 20
   * - chautauqua
     - 100% (649)
     - 99.3% (279 of 281)
     - 29 of 30
     - 17 of 20

The first draw left 25 of 30 caught at the lane and the crosstalk partition.
The survivors got better tests:

- The quantizer's exponent 5 (an error of exactly one level unit) was never
  used while the taps adapted. The freeze case's noise burst was raised from
  0.28 to 0.45, which reaches the slicer boundary. Caught.
- A crosstalk filter enable stuck at one: the tap-enable case now disables a
  second filter. Caught.
- A crosstalk regressor select for one window offset: every filter now steps
  through all seven offsets in the skew case. Caught. The first version of
  that case failed on the RTL because twelve AXI writes outlast a 120-cycle
  gap; the gaps are now 300 cycles.
- The FFE's last tap now stands at zero for part of the tap-enable case, so
  its Booth digits see a zero coefficient. The mutant aimed at (a digit of
  the last tap's product forced to 2X) still survives, and we have not found
  why.

Mutants that stay alive, by level, with the reason as far as it is known:

- lane: a Booth negation that picks -0X for the digit 111 (the product is the
  same, only switching power differs); ``deskew_symbol`` loaded without a pop
  (the top reads the stream only with ``deskew_valid``, so no chip output
  changes); the reset of ``reg_ack`` (its input clears it within a cycle); the
  last FFE tap's digit above; an overflow event in the cycle of a flush
  (control).
- crosstalk: the reset value of one ``correction_valid`` (masked while every
  ADC valid is low after reset); the -0X negation again; a Booth digit that
  needs a coefficient of 0.03 or more, which the cases' crosstalk never
  reaches; a window valid bit at delay 13 of one filter, which the offset
  sweep was meant to reach.
- chautauqua (draw of the earlier cases): one crosstalk window valid bit, the
  AXI slave's idle term, the marker detector's valid-and-unerased term, and
  the reset of a lane's FFE valid pipeline.

Weaknesses seen by fault injection into copies of the RTL: the saturation of
an LMS accumulator is never reached in any case (the one uncovered branch at
every level), and removing the bridge's wait for an idle register-bus master
after a ``cfg_rst_n`` goes unseen, because with this RTL's latency the old
completion always arrives before a new access can be accepted.
