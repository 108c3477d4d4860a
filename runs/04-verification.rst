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
  every Booth digit of it sees a zero coefficient.

Mutants that stay alive, with the reason:

- A Booth negation that picks -0X for the digit 111 (lane, crosstalk): the
  product is the same, and only switching power differs.
- ``deskew_symbol`` loaded without a pop (lane): the top reads the stream only
  with ``deskew_valid``, so no chip output changes.
- The reset of a lane's ``reg_ack`` and of a crosstalk ``correction_valid``:
  both are cleared by their inputs within a cycle while the bench holds every
  ADC valid low after reset.
- A crosstalk window valid bit at delay 13 for one filter and offset, and a
  Booth digit of one crosstalk product that needs a coefficient of 0.03 or
  more, which the cases' crosstalk never reaches.

Weaknesses seen by fault injection into copies of the RTL: the saturation of
an LMS accumulator is never reached in any case (the one uncovered branch at
every level), and removing the bridge's wait for an idle register-bus master
after a ``cfg_rst_n`` goes unseen, because with this RTL's latency the old
completion always arrives before a new access can be accepted.
