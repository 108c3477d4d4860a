Run 15: every echo tap to both rails
====================================

Run 13's mutation test at the final top drew the saturation constant of echo
tap 20 in ``u_lane3`` (``20'h7FFFF`` against ``20'h7FFFE``). Run 12's
``echo_host`` saturated only one echo tap of lane 0 and one of lane 2, so a
mutant in any other of the 96 echo-tap instances survived.

``echo_host`` now ends with six phases after a restart at line 3,300. Every
pair sends upstream symbol 3 with its transmitter silent, so every regressor
is +3 and only the lane's coefficient sum counts. In each phase one group of
taps (0 to 10, 11 to 21, or 22 and 23) is written 128 LSB from a rail and
enabled alone, taps parked at a rail and a few balancing taps hold the lane's
sum 42 coefficient steps off zero, and the error's bias of about 0.5 lu keeps
the group moving into its rail. Each group is read back in the next gap, and
the model refuses the case unless every read is exactly 0x0007FFFF or
0xFFF80000. Every tap of every lane reaches both rails. The case grows from
3,100 to 19,028 lines and still runs in under 2 s. The other cases, and the
base revision's, are unchanged.

The mutant was put into single instances of a copy of the final tree through
a parameter, and ``echo_host`` failed each time:

.. code-block:: text

   u_lane3 tap 20  7FFFE  read of taps.hex line 367 (950) returned 0007fffe, expected 0007ffff
   u_lane3 tap 20  80001  read of taps.hex line 323 (950) returned fff80001, expected fff80000
   u_lane1 tap 0   7FFFE  read of taps.hex line 248 (500) returned 0007fffe, expected 0007ffff
   u_lane1 tap 0   80001  read of taps.hex line 380 (500) returned fff80001, expected fff80000
   u_lane0 tap 23  7FFFE  read of taps.hex line 414 (35c) returned 0007fffe, expected 0007ffff
   u_lane0 tap 23  80001  read of taps.hex line 145 (35c) returned fff80001, expected fff80000

The eighteen final runs pass on the clean tree in 23 s. The longer case draws
new random data for its first part too: the bench now compares 990 decoder
words there, and lane 1's FFE tap 6 is read at 0x7FFF4 after 25 clips (the
FFE saturation mutant still fails the case).

The change is only in the final revision's cases, so the final lane's and
top's layouts are those of run 13. At commit 46ed027 the final levels' lock,
design, bench, coverage and mutant checks were run again (``signoff run
--only lock,design,bench,coverage,mutants``, a fresh checkout):

.. code-block:: text

   PASS  bench        15 of 15 items passed            (lane-final)
   PASS  coverage     100% of lines, 99.4% of branches
   PASS  mutants      27 of 30 caught, 18 of 20 in control
   PASS  bench        16 of 16 items passed            (chautauqua-final)
   PASS  coverage     100% of lines, 99.7% of branches
   PASS  mutants      29 of 30 caught (1 proved equivalent), 18 of 20 in control

The draw was the same as run 13's. The echo tap's saturation constant is now
caught. The survivors left are those shown equivalent at the chip's outputs
in runs 10, 12 and 13: at the lane a Booth ``-0X`` against ``+0X``, the deskew
output register loading without a pop, the register ``ack`` reset and two
terms of the echo ``update`` flag; at the top a crosstalk window valid bit,
``|host_write`` in the echo taps' clock-gate enable and the FFE
``valid_pipe`` reset. ``make ci`` passes on 46ed027 in 17 minutes.

Runs 13 and 14, and release 1.0, describe commit 97c26c6, whose final cases
lack this part.
