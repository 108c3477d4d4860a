Run 20: the bench's open gaps in the speed grade
=================================================

Release 1.1's crosstalk partition caught 26 of 30 mutants only when the
sign-off command's proof replaced one Booth sign mutant, which happened in
five of eight runs of the same inputs. No case reached the negative rail of an
LMS accumulator, and the specification did not say when an enable write stops
updates already in flight. Three cases were added to the final revision, in
``grade/1125-cases.patch`` (``make 1125-cases-patch``), each in the place of a
released run whose stimulus and checks it repeats before its own part.

.. list-table::
   :header-rows: 1

   * - Case
     - Repeats
     - Replaces it at
     - Adds
   * - ``skew_sweep``
     - ``skew``
     - ``crosstalk-1125``, ``chautauqua-1125``
     - one-word drops through every window place at every offset code, and
       a Booth sweep of all 48 crosstalk taps read through ``MONITOR_SUM``
   * - ``overflow_rails``
     - ``overflow``
     - all three levels
     - every FFE, DFE, echo and crosstalk tap driven to the negative rail
       and read back there
   * - ``enable_timing``
     - ``tap_enable``
     - all three levels
     - ``FFE_ENABLE``, ``DFE_ENABLE``, ``ECHO_ENABLE`` and a
       ``FILTER_ENABLE`` written while updates are in flight, the cleared
       taps read after each write's response

Every released case is written again byte for byte by ``model/make_cases.py``
(base and ``--final``) after the model changes, and the generator checks that
each new case's first part equals its released case.

Mutants
-------

Each level ran ``signoff run --only lock,design,bench,coverage,mutants`` on
commit 92b03b2's tree, then ``scripts/mutant_trial.py``, which runs every
bench run on every drawn mutant with the command's own mutant bench and
compares with release 1.1's record (run 17):

.. list-table::
   :header-rows: 1

   * - Level
     - All, with / without the proof's replacement
     - Control, with / without
     - Caught here, not in release 1.1
     - Lost
     - Branches
   * - ``lane-1125``
     - 27 / 26 of 30
     - 18 / 18 of 20
     - none
     - none
     - 99.4%
   * - ``crosstalk-1125``
     - 28 / 27 of 30
     - 20 / 20 of 20
     - 14 and 24 (Booth digit terms, by ``skew_sweep``)
     - none
     - 98.0% (was 96.0%)
   * - ``chautauqua-1125``
     - 29 / 28 of 30 (own bench alone 28 / 27)
     - 18 / 17 of 20
     - none
     - none
     - 99.7%

The crosstalk partition now passes its bar without the proof: with mutant 17
counted as not caught it reads 27 of 30. Release 1.0's ``crosstalk`` reads 26
of 30 without the proof (run 13's survivors 9, 14 and 16, with 17 counted as
not caught), so it does not rest on it and was left as released.

Two survivors that the plan asked cases for cannot be shown at the chip's
outputs, and stay:

- Mutant 9 (victim 0's ``correction_valid`` high during the partition's
  reset) differs in the one cycle after that reset. Every partition leaves
  reset in the same cycle, and lane 0's window valid flags are still low
  then, so no output changes.
- Mutants 16 and, at the top, 8 hold one inner window place's valid bit
  high. A single invalid word there changes ``wv`` of that word alone, and
  every five-word ``dv`` that holds it also holds a valid neighbour. The
  ``skew_sweep`` drops reach every place at every code; a scratch RTL with
  place 13 forced valid in all twelve filters passes the case, while place 12
  (a window's edge) fails it.

The proof that changes them is at the partition's own ports, not the chip's.

Negative rail
-------------

``make 1125-negative-rail`` changes the negative saturation constant from
``20'h80000`` to ``20'h80001`` in a scratch copy, once in the shared LMS
update (FFE, DFE and crosstalk taps) and once in the echo update, and runs
``overflow_rails``. Both fail (``read of taps.hex line 126 (310) returned
fff80001, expected fff80000``), and the unchanged tree passes. A DFE update at
the rail is one LSB, so a wrong lowest bit is undone by the next update and
shows only in a DFE tap whose last update clipped (7 of 16 taps with the
constant changed in every tap). The FFE, echo and crosstalk updates clip at
every step.

Enable timing
-------------

The RTL reads each enable bit when the update is written to its tap (lane
edge 24, crosstalk edge 25), so no stage lies after it. The register takes a
write two core edges after the register-bus select and ``s_axi_bvalid``
rises three or four cycles later, so a cleared tap no longer changes once the
response is back. The specification now says so, and the model follows it.
No RTL change was needed. In ``enable_timing`` the first update that a
cleared bit must stop is written 34 to 37 cycles after the write's action,
just past the cases' 32-cycle access bound, which is 20 to 27 cycles after the
bench's response. A scratch RTL that held the enables back 24 cycles failed
the echo part, and one that held them back 40 cycles failed all four. An
enable that lets updates through for less than about 20 cycles after the
response would pass the case.

Not run here: ``--robust`` replays of the new cases, gate-level simulation
(it is part of the whole runs, run 22).
