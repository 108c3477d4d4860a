Chautauqua-DFE specification
============================

Chautauqua-DFE is the four-pair receive equalizer of the extender receiver.
Every core cycle each cable pair delivers two 8-bit ADC samples. A lane
partition equalizes one pair with a T/2 feed-forward equalizer (FFE), adds the
far-end crosstalk correction from the crosstalk partition, slices the
Tomlinson-Harashima precoded PAM-16 with a modulo slicer behind a 4-tap
residual decision feedback equalizer (DFE), and writes one symbol with its
erasure flag into a deskew FIFO every cycle. The top finds the alignment
marker on every pair, holds back the early lanes until the markers line up,
and frames one symbol per pair per cycle for the decoder (about 17 Gb/s raw).

The design is built in ASAP7 and closes at 1.0625 GHz at SS, 0.63 V, 100 C.
This document is the specification: the RTL, the reference model in
``model/`` and the testbench are written from it, and where it fixes a number
or a cycle, all three follow it exactly.

Hierarchy and clocks
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - ``lane``
     - ``lane``
     - ``u_lane0`` to ``u_lane3``
     - FFE, slicer sum, residual DFE, LMS, error monitor, deskew FIFO, registers
   * - ``crosstalk``
     - ``crosstalk``
     - ``u_crosstalk``
     - 12 cross filters of 4 taps, joint LMS, registers
   * - ``chautauqua``
     - ``chautauqua``
     - top
     - AXI4-Lite slave, register bus, alignment search, framer

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 941.176 ps (1.0625 GHz)
     - ADC sample clock divided by two, one symbol per pair per cycle
   * - ``cfg_clk``
     - 1882.353 ps (531.25 MHz)
     - rising edges on every second ``core_clk`` rising edge

Both clocks enter on the west edge and are timed together. Every crossing
between them is a timed path of one core cycle, so no synchronizer is used. A
signal that crosses from the core domain into the ``cfg_clk`` domain is held
for at least two core cycles so that a ``cfg_clk`` edge always sees it.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
and ``scan_en`` is high. There are no asynchronous clocks.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and synchronous to their own
clock. Each is taken through two registers in the top. The internal core reset
is asserted while either of the two core registers holds a zero, so it lasts at
least two core cycles however short the pin pulse is, and the ``cfg_clk``
domain always sees it. The core reset then passes through one register at
each partition port and a fanout stage inside the partition.

.. list-table::
   :header-rows: 1

   * - Event
     - What is reset
     - What is left
   * - ``core_rst_n`` alone
     - the whole datapath of every partition, every core register (lane,
       crosstalk and top), the register-bus master, the alignment search and
       the framer
     - the AXI4-Lite slave, the bridge state and the ``cfg_clk`` registers
   * - ``cfg_rst_n`` alone
     - the AXI4-Lite slave, the bridge and the ``cfg_clk`` registers
     - every core register, the configuration and the traffic

While the core is in reset, ``decoder_valid`` is low and the slave accepts no
access to a core window (its ready signals stay low for it). ``ID`` and
``RESET_STATUS`` are still answered. A core-window access that was accepted
before the bridge saw the core reset ends with SLVERR (read data zero).
``decoder_valid`` falls, and the decoder outputs go to zero, within four core
cycles of ``core_rst_n`` being sampled low.

A ``cfg_rst_n`` leaves an access that was passed to the core to finish there
(a write takes effect), but it gets no response. After the reset the bridge
ignores that completion and holds ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` low until the register-bus master, seen from the ``cfg_clk``
domain, is idle.

Reset-release latency: the lane and crosstalk datapaths leave reset on the
fourth ``core_clk`` edge after ``core_rst_n`` is sampled high, the top's core
logic on the second. The ``cfg_clk`` logic leaves reset on the second
``cfg_clk`` edge after ``cfg_rst_n`` is sampled high. The bridge decides to
accept a new core-window access at the first ``cfg_clk`` edge at which it sees
the internal core reset released, and the handshake follows one ``cfg_clk``
cycle later. The testbench allows eight core cycles for both. ADC words are
not used until the datapath has left reset.

Number formats
--------------

The PAM-16 levels are the odd integers -15 to +15 in level units (lu). The
Tomlinson-Harashima modulus is 2M = 32 lu.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - ADC sample ``x``
     - 8-bit two's complement, 4 counts per lu nominal
     - -128 to 127
   * - Signal word (FFE output, correction, echo estimate, slicer sums)
     - 12-bit two's complement, 5 fractional bits (S12)
     - -64 to +64 lu, sums wrap at 12 bits
   * - Wrapped slicer input ``w``
     - 10-bit two's complement, 5 fractional bits
     - -16 to +16 lu
   * - Error ``e``
     - 6-bit two's complement, 5 fractional bits
     - -1 to +1 lu
   * - Unwrapped decision ``D``
     - 8-bit two's complement integer (odd values), lu
     - -79 to +79
   * - FFE coefficient
     - accumulator bits 19:8, 10 fractional bits
     - -2 to +2
   * - DFE coefficient ``b1`` to ``b4``
     - accumulator bits 19:10, 9 fractional bits
     - -1 to +1
   * - Crosstalk coefficient
     - accumulator bits 19:8, 12 fractional bits
     - -0.5 to +0.5
   * - Echo coefficient (final revision)
     - accumulator bits 19:8, 8 fractional bits
     - -8 to +8 lu per symbol unit

Every tap is a 20-bit two's complement LMS accumulator. The coefficient is the
accumulator's top bits as listed. ``floor`` below is rounding towards minus
infinity (an arithmetic right shift), and ``wrap12`` and ``wrap10`` keep the
low 12 or 10 bits as two's complement.

Lane
----

Symbols and samples
~~~~~~~~~~~~~~~~~~~

ADC word ``k`` of a pair holds two samples: ``x[2k] = adc_data[7:0]`` (the
earlier, even sample) and ``x[2k+1] = adc_data[15:8]``. A word with
``adc_valid`` low enters as two zero samples with its valid bit clear. The
lane handles one word per cycle with no stall, and symbol ``k`` is the symbol
centred on word ``k``.

FFE
~~~

``N = FFE_TAPS`` (even, 12 to 20) taps ``c[0]`` to ``c[N-1]`` at T/2::

    y[k] = wrap12( floor( sum_{n=0}^{N-1} c[n] * x[2k+1-n] / 128 ) )

The window of symbol ``k`` spans words ``k-N/2+1`` to ``k``. Its valid flag
``fv[k]`` is the AND of those words' valid bits.

The base revision's lanes have 20 taps. The final revision's have 12, which
pays for the echo canceller in the same outline (see the area section). On the
channels of the test cases the slicer error without echo rises from 0.13 to
0.14 lu rms with 12 taps, and no case decodes more symbols wrongly than with
20 (``model/make_cases.py`` prints both figures for every case it writes).

Each product is a radix-4 Booth multiplier whose encoded operand is the
coefficient, because the coefficients change slowly ("A Low Power 128-Tap
Digital Adaptive Equalizer for Broadband Modems", Figure 4). The zero digits
use the low-switching choice of that figure: a digit of value zero always
adds +0X, so a small coefficient that changes sign does not toggle the upper
partial products. The partial products of all taps are summed in one
carry-save tree in three pipeline stages, followed by one carry-propagate
adder. The product is exact, so the encoding does not show in ``y``.

Crosstalk correction and slicer sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crosstalk partition returns ``xc[k]`` (S12) and its valid flag ``cv[k]``
for each symbol (see Crosstalk partition). The lane delays ``y[k]`` to meet
it, and forms the slicer sum::

    s[k] = wrap12( y[k] + xc[k] + ec[k] )

``ec[k]`` is the echo estimate of the final revision and is zero in the base
revision. The window valid flag of the symbol is ``wv[k] = fv[k] AND cv[k]``
in the base revision, and ``fv[k] AND cv[k] AND ev[k]`` in the final revision
(see Final revision).

Residual DFE and modulo slicer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With Tomlinson-Harashima precoding the equalized signal is ``a + 32m`` for a
level ``a`` and an integer ``m``. Residual post-cursor ISI acts on that
unwrapped value, so the DFE feeds back unwrapped decisions. The term of tap
``i`` is ``T(b, D) = floor(b * D / 16)`` in S12 units (``b`` as the signed
10-bit coefficient, ``D`` as the integer decision).

Taps 2 to 4 are removed first. The result is the symbol's input before tap 1::

    base[k] = wrap12( s[k] - T(b4, D[k-4]) - T(b3, D[k-3]) - T(b2, D[k-2]) )

For a level ``L`` and a reference ``r`` (an S12 word), ``U(L, r)`` is the value
``L + 32n`` nearest to ``r``, ties to the smaller ``|n - Q|``. In integers of
1/32 lu: ``rho = wrap10(r)``, ``Q = (r - rho) / 1024``, ``adj = -1`` if
``32L - rho > 512``, ``adj = +1`` if ``32L - rho < -512``, otherwise 0, and
``U = L + 32(Q + adj)``.

Tap 1 closes in one cycle. For each of the 16 levels a candidate is formed from
the previous symbol's input before tap 1 as the unwrap reference::

    cand[k][L] = wrap12( base[k] - T(b1, U(L, base[k-1])) )

The previous decision ``d[k-1]`` selects one candidate, ``u[k] =
cand[k][d[k-1]]``. Then::

    w[k]    = wrap10(u[k])                      modulo wrap, a truncation
    q[k]    = w[k] bits 9:6, signed (-8 to 7)   the slice
    d[k]    = 2 q[k] + 1                        the level
    sym[k]  = q[k] + 8                          symbol code, 0 is level -15
    e[k]    = w[k] - 32 d[k]                    = {~w[5], w[4:0]}, signed
    D[k]    = U(d[k], base[k])                  unwrapped decision

The loop from the decision register through the 16-way select, the wrap and
the slice back to the decision register holds no other logic. ``D[k]`` is
computed beside it.

After reset ``D`` and the reference ``base`` are zero. The decision register
itself has no reset, because a reset gate would sit in the loop. Its start
value has no effect, since ``b1`` resets to zero and all 16 candidates are then
equal. Every run of the testbench and the model starts with at least 64 invalid
words, so the FFE and crosstalk windows hold zeros before the first valid
word. The decision history then need not settle (with ``b1`` above zero it
alternates between +1 and -1), and the test cases are built so that their
results do not depend on it.

Validity, erasure and adaptation gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A decision made from an invalid window corrupts the next four symbols through
the DFE, so the decision valid flag is::

    dv[k] = wv[k] AND wv[k-1] AND wv[k-2] AND wv[k-3] AND wv[k-4]

Symbol ``k`` is written with its erasure flag set when ``dv[k]`` is low, when
``|e[k]|`` exceeds ``ERASE_THRESHOLD``, or when the lane is not converged.

The lane's taps are held for symbol ``k`` when any of these is true: the error
monitor's freeze state, ``CONTROL.adapt_enable`` low, or (base revision only)
``upstream_mode`` high. ``crosstalk_freeze`` for symbol ``k`` is the OR of the
same reasons, so the crosstalk partition holds this victim's taps in exactly
the same cases. The zero flag of ``crosstalk_error`` is set when ``dv[k]`` is
low as well as when ``e[k]`` is zero, so no crosstalk tap adapts on an invalid
symbol. A tap takes the update of symbol ``k`` only when ``dv[k]`` is
high, the lane is not held, and the tap's own enable bit is set.

Error monitor
~~~~~~~~~~~~~

The monitor counts valid symbols (``dv[k]`` high) and sums ``|e[k]|`` (0 to 32)
over windows of ``2^MONITOR_WINDOW`` valid symbols. A window whose count
already reaches a smaller ``MONITOR_WINDOW`` ends at the next valid symbol.
At the end of each window, with ``S`` the window's sum:

- when frozen, the taps are released if ``S > MONITOR_HIGH``;
- when not frozen, the taps are frozen if ``S < MONITOR_LOW``;
- ``converged`` is set if ``S <= MONITOR_HIGH`` and cleared otherwise;
- ``MONITOR_SUM`` takes ``S`` and the next window starts from zero.

The freeze and converged states that apply to symbol ``k`` are those left by
windows that ended with symbol ``k-1`` or earlier. Both are clear after reset.
Frozen taps are clock-gated.

Power-of-two LMS
~~~~~~~~~~~~~~~~

Every tap of the lane, the crosstalk partition and the echo canceller updates
by the power-of-two rule ("A Low Power 128-Tap Digital Adaptive Equalizer for
Broadband Modems", tap update section). The error is quantized to a sign and
an exponent: with ``m = |e[k]|`` in units of 1/32 lu, the zero flag is set when
``m = 0``, otherwise ``p = floor(log2 m)`` (0 to 5). With a regressor ``r``
(a signed integer) and the group's step ``mu`` (0 to 15)::

    delta = floor( (r * 2^p) / 2^mu )
    additive taps (FFE, crosstalk, echo):  acc -= delta if e > 0,  acc += delta if e < 0
    DFE taps:                              acc += delta if e > 0,  acc -= delta if e < 0

and the result saturates to the 20-bit range. Nothing changes when the zero
flag is set. The regressors of the update from the error of symbol ``k`` are
``x[2k+1-n]`` for FFE tap ``n``, ``D[k-i]`` for DFE tap ``i``, the aggressor
sample for a crosstalk tap, and ``2u[k-t] - 3`` for echo tap ``t``.

The LMS pipelines are fixed, so the model can follow them. The coefficient
that is applied to symbol ``k`` holds exactly the updates from the errors of
symbols ``j <= k - Δ``:

.. list-table::
   :header-rows: 1

   * - Taps
     - Δ
   * - FFE
     - 23
   * - DFE (all four taps)
     - 5
   * - Crosstalk
     - 11
   * - Echo (final revision)
     - 7

A host write to an accumulator in the cycle of an LMS update wins, and that
update is lost.

A tap's adaptation enable bit is read in the cycle that writes its update to
the accumulator, not when the symbol is taken. A write of an enable register
therefore applies to every update written after the register holds the new
value, including the updates of symbols already in the LMS pipeline. The
register takes the value two core edges after the register-bus select, and
``s_axi_bvalid`` rises at the first ``cfg_clk`` edge after the master has
registered its completion (select + 4), three or four core cycles later. A
tap whose bit is cleared takes its last update at the latest at the edge that
writes the register, so it no longer changes once the write's response has
come back.

.. list-table::
   :header-rows: 1

   * - Register
     - Bit read at
     - Register written
     - ``s_axi_bvalid`` rises
   * - ``FFE_ENABLE``, ``DFE_ENABLE``
     - lane edge 24, with the quantized error of edge 23
     - select + 2
     - select + 5 or 6
   * - ``ECHO_ENABLE`` (final revision)
     - lane edge 24, after the steps registered at edge 23
     - select + 2
     - select + 5 or 6
   * - ``FILTER_ENABLE``
     - crosstalk edge 25, with the error registered at edge 24
     - select + 2
     - select + 5 or 6

A test case that writes an enable register while updates are in flight
keeps the cleared taps' updates out of the 32 core cycles after the write's
action (the access bound of the test cases), because the landing cycle is
free within them, and has the next updates in flight right after that bound.

The DFE's taps 1 and 2 are used at edge 21, one edge later than taps 3 and 4,
so they are read from copies of their accumulators registered at edge 20.
That keeps Δ = 5 for all four. The echo coefficients are read in the cycle
that ends at edge 18.

Lane pipeline
~~~~~~~~~~~~~

Edges are counted from the edge that registers ADC word ``k`` in the lane's
input register (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - ADC input register (port)
   * - 1
     - FFE sample window, ``crosstalk_sample`` port register (``x[2k]``)
   * - 2, 3, 4
     - carry-save tree stages (coefficients read before edge 2)
   * - 5
     - FFE output ``y[k]``
   * - 6 to 18
     - ``y`` delay to meet the correction; ``xc[k]`` in the input register at 18
   * - 19
     - slicer sum ``s[k]``
   * - 20
     - taps 3 and 4 removed
   * - 21
     - tap 2 removed, ``base[k]`` and the 16 candidates
   * - 22
     - decision, ``sym[k]``, ``e[k]``, ``D[k]``
   * - 23
     - quantized error, ``crosstalk_error`` and ``crosstalk_freeze`` port registers
   * - 24
     - lane accumulators updated
   * - 23 onwards
     - erasure flag, FIFO packing register

The crosstalk correction needs samples up to 12 symbols after the victim's own
(see below), so ``y`` waits 13 cycles.

Crosstalk adaptation bound: the error of symbol ``k`` is registered at edge 22,
the quantized error leaves the lane at edge 23, enters the crosstalk partition
at 24 and is in the tap register at 25. That is 3 core cycles against the
specification's 6, partition ports included.

Deskew FIFO
~~~~~~~~~~~

The FIFO stores symbols as 5-bit entries (``sym`` in bits 3:0, erasure in bit
4). A packing register collects eight entries and writes them as one word of
the 32x46 SRAM (entry ``i`` at bits 5i+4:5i, bits 45:40 zero). The read side
prefetches up to two words into registers. The SRAM and the prefetch
registers hold 256 + 16 = 272 symbols, and the packing register up to 7 more.

- One entry is written every cycle. When a word is complete and the SRAM is
  full, the word is dropped, ``STATUS.overflow`` is set and
  ``deskew_overflow`` pulses for one cycle.
- ``deskew_pop`` is registered at the lane's port. A pop registered at edge
  ``t`` presents the head entry on ``deskew_symbol`` and ``deskew_erasure``
  with ``deskew_valid`` high after edge ``t+1``. A pop of an empty FIFO gives
  ``deskew_valid`` low and sets ``STATUS.underflow``. Without a pop,
  ``deskew_valid`` is low.
- ``deskew_flush``, registered at the port, empties the SRAM, the packing
  register and the prefetch registers in one cycle and restarts packing at
  entry 0. A flush and a pop in the same cycle give ``deskew_valid`` low.
- The entry that arrives in the flush cycle becomes entry 0 of the new
  packing. A pop registered 11 edges after the flush edge already returns
  data, so the top's fill of 16 cycles is safe.
- A completed word is dropped when the SRAM holds 32 words, even if a read
  happens in the same cycle. With no pops, the first word is dropped 280
  entries after a flush. While the FIFO is popped, the head prefetch word may
  hold a single entry, so 271 entries are usable.

Lane registers
~~~~~~~~~~~~~~

Word addresses on the register bus (byte offset four times this within the
lane's window). Unlisted addresses read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Bits
     - Reset
   * - 0x00
     - ``CONTROL``
     - [0] ``adapt_enable``, [7:4] ``ffe_step``, [11:8] ``dfe_step``, [15:12] ``echo_step``
     - 0x0000_8880 (base), 0x0000_2880 (final)
   * - 0x01
     - ``FFE_ENABLE``
     - [N-1:0] per-tap adaptation enable
     - all ones
   * - 0x02
     - ``DFE_ENABLE``
     - [3:0] taps 1 to 4
     - 0xF
   * - 0x03
     - ``ECHO_ENABLE``
     - [23:0] (final revision; zero and read-only in the base revision)
     - all ones
   * - 0x04
     - ``ERASE_THRESHOLD``
     - [5:0], in 1/32 lu
     - 32 (no erasure by error)
   * - 0x05
     - ``MONITOR_WINDOW``
     - [3:0], window of 2^n valid symbols
     - 8
   * - 0x06
     - ``MONITOR_LOW``
     - [23:0]
     - 0
   * - 0x07
     - ``MONITOR_HIGH``
     - [23:0]
     - 0xFF_FFFF
   * - 0x08
     - ``STATUS``
     - [0] frozen, [1] converged (read-only), [2] overflow, [3] underflow (sticky, write 1 to clear)
     - 0
   * - 0x09
     - ``MONITOR_SUM``
     - [23:0] sum of the last complete window, read-only
     - 0
   * - 0x0A
     - ``FFE_LENGTH``
     - [4:0] ``FFE_TAPS``, read-only
     - ``FFE_TAPS``
   * - 0x20 + n
     - ``FFE_TAP[n]``
     - [19:0] accumulator of FFE tap n, sign-extended on read
     - 0
   * - 0x38 + i - 1
     - ``DFE_TAP[i]``
     - [19:0] accumulator of DFE tap i (1 to 4), sign-extended on read
     - 0
   * - 0x40 + t
     - ``ECHO_TAP[t]``
     - [19:0] accumulator of echo tap t, sign-extended on read (final
       revision; zero in the base revision)
     - 0

A write of a value above 32 to ``ERASE_THRESHOLD`` is stored modulo 64, and
values from 32 up never erase. ``MONITOR_WINDOW`` values above 15 are stored
modulo 16.

Crosstalk partition
-------------------

Twelve cross filters, one for each victim ``i`` and aggressor ``j != i``, run
on the aggressor's even sample ``a_j[k] = x_j[2k]`` with valid bit
``av_j[k]``. Filter ``f = 3i + (j if j < i else j - 1)`` has four taps
``g[f][0..3]`` and a window offset ``o[f]`` in {-12, -8, -4, 0, 4, 8, 12}
symbols, so a window can lie before or after the victim's own sample (the pair
skew spreads far-end crosstalk over the interval between the two pairs'
delays)::

    xc_i[k] = wrap12( floor( sum_{j != i} sum_{t=0}^{3} g[f][t] * a_j[k - o[f] - t] / 512 ) )
    cv_i[k] = AND over j != i, t of av_j[k - o[f] - t]

``OFFSET[f]`` holds a code ``c`` from 0 to 6 and ``o = 4c - 12``. A write of 7
is stored as 6. The range of +-12 symbols (with the 4-tap span, 15 symbols or
about 14 ns) covers the pair skew of the cable.

Victim ``i``'s taps adapt from ``lane{i}_error`` by the power-of-two rule, with
regressor ``a_j[k - o[f] - t]`` for tap ``t`` of filter ``f``, and hold while
``lane{i}_freeze`` is high, while the zero flag is set, while
``CONTROL.adapt_enable`` is low, or while the filter's enable bit is clear.

Pipeline, counted from the edge that registers aggressor word ``m`` in its
lane (edge 0): lane sample port register (1), crosstalk input register (2),
products with the coefficients read before edge 3 (3), carry-save tree (4), sum
of the three aggressors into the output register (5), and the victim lane's
input register (6). The window of victim symbol ``k`` is complete when sample
``m = k + 12`` arrives, so ``xc_i[k]`` reaches the lane at edge 18 of word
``k``. A lane error that is quantized at edge 23 of symbol ``k`` enters the
partition at 24 and updates the tap at 25. The aggressor delay lines hold 38
samples (the input register included) so that the update's regressors are
still present. The delay lines are not reset: after a core reset their valid
bits are clear, so every correction is marked invalid until new samples have
filled the windows.

The partition is laid out as a victim-by-aggressor array: aggressor delay lines
run along the columns, and victim sums and errors along the rows.

Crosstalk registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Bits
     - Reset
   * - 0x00
     - ``CONTROL``
     - [0] ``adapt_enable``, [7:4] ``step``
     - 0x0000_0080
   * - 0x01
     - ``FILTER_ENABLE``
     - [11:0] per-filter adaptation enable
     - 0xFFF
   * - 0x10 + f
     - ``OFFSET[f]``
     - [2:0] window offset code
     - 3 (offset 0)
   * - 0x40 + 4f + t
     - ``TAP[f][t]``
     - [19:0] accumulator, sign-extended on read
     - 0

Top
---

Register bus
~~~~~~~~~~~~

The AXI4-Lite address is 12 bits. Bits 11:9 select a window of 512 bytes:

.. list-table::
   :header-rows: 1

   * - Window
     - Bytes
     - Target
   * - 0
     - 0x000 to 0x1FF
     - top registers
   * - 1 to 4
     - 0x200 to 0x9FF
     - lanes 0 to 3
   * - 5
     - 0xA00 to 0xBFF
     - crosstalk partition
   * - 6, 7
     - 0xC00 to 0xFFF
     - unmapped, DECERR

Bits 8:2 are the word address ``reg_address[6:0]``, bits 1:0 are ignored.
The register-bus master in the core domain runs one transaction at a time. It
drives the shared ``reg_address``, ``reg_write`` and ``reg_write_data`` and
pulses one partition's ``reg_select`` for one cycle. That partition answers
with a one-cycle ``reg_ack`` and, for a read, ``reg_read_data``, at most four
cycles later. ``reg_read_data`` is zero outside the ``reg_ack`` cycle. Every
partition register is in the core domain. The partitions leave reset two
edges after the top's core logic, so the master issues no select in the first
four core cycles after the core reset is released.

AXI4-Lite slave
~~~~~~~~~~~~~~~

- One access is outstanding at a time. The ready signals are low while the
  slave is idle. Once the slave has seen ``s_axi_arvalid`` it raises
  ``s_axi_arready`` for one cycle. Otherwise, once it has seen both
  ``s_axi_awvalid`` and ``s_axi_wvalid`` (in either order), it raises
  ``s_axi_awready`` and ``s_axi_wready`` together for one cycle. All three stay
  low from the acceptance of an access until its response handshake ends.
- When a read and a complete write are both waiting in the same cycle, the
  read is taken first, so it returns the value from before the write.
- A write response is sent once the register holds the new value.
- An unmapped address ends with DECERR (read data zero), whatever the strobes.
  A write with ``s_axi_wstrb`` other than 4'b1111 has no effect and ends with
  SLVERR. All other accesses end with OKAY.
- There are no PROT ports.
- Addresses inside a window that no register uses read zero and ignore writes
  (OKAY). Writes to read-only registers and bits are ignored. Unused bits read
  zero. In a lane, ``FFE_ENABLE`` bits from ``FFE_TAPS`` up and ``FFE_TAP[n]``
  for ``n >= FFE_TAPS`` read zero.
- A sticky bit that is written with 1 in the cycle of a new event stays set.
- A write reaches its core register within 16 core cycles of its acceptance.
  The test cases change registers under traffic only in stretches of invalid
  ADC words on the pairs that the write affects, where the exact cycle does
  not matter.
- A host write of a tap that is adapting takes the written value. Updates
  still in the LMS pipeline are then added to it.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Name
     - Clock
     - Bits
     - Reset
   * - 0x000
     - ``ID``
     - cfg
     - 0x4344_4645, read-only
     - 
   * - 0x004
     - ``RESET_STATUS``
     - cfg
     - [0] a core reset was seen (sticky, write 1 to clear), [1] the core is in reset (live)
     - bit 0 set, because a core reset may have passed unseen
   * - 0x010
     - ``CONTROL``
     - core
     - [0] ``upstream_mode``, [1] ``align_enable``, [2] restart search (write 1, reads 0)
     - 0b010
   * - 0x014
     - ``MARKER_PERIOD``
     - core
     - [15:0] symbols between markers, at least 512 (a smaller write is stored as 512)
     - 1024
   * - 0x018
     - ``MISSED_LIMIT``
     - core
     - [3:0] missed markers before a new search (a write of 0 is stored as 1)
     - 3
   * - 0x01C
     - ``ALIGN_STATUS``
     - core
     - [2:0] state (0 idle, 1 flush, 2 fill, 3 search, 4 hold, 5 aligned), [3] aligned, [7:4] missed count (zero in every state but aligned), [31:16] searches started (saturating, the search after reset counts, and a search counts from its flush cycle on)
     - 0
   * - 0x020
     - ``LEADS``
     - core
     - [8p+7:8p] lead of lane p in the last accepted search
     - 0
   * - 0x024
     - ``FIFO_EVENTS``
     - core
     - [3:0] overflow seen per lane, [7:4] underflow seen per lane (sticky, write 1 to clear)
     - 0

``upstream_mode`` drives every lane's ``upstream_mode`` port. The upstream
symbols and the ADC buses cross the top with buffers only, so every lane sees
the same latency.

Alignment marker
~~~~~~~~~~~~~~~~

The far end inserts the same marker on every pair at the same time, every
``MARKER_PERIOD`` symbols. The marker is the run of eight symbol codes 0, 15,
0, 15, 0, 15, 0, 15. The top watches the head of each lane's deskew stream and
sees a marker on a lane in the cycle in which the eighth of those codes
arrives, with none of the eight erased.

Alignment search and framer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``align_enable`` set the top runs this sequence, and each lane is popped
every cycle unless it is being held:

1. Flush: ``deskew_flush`` to all four lanes in one cycle.
2. Fill: 16 cycles without a pop.
3. Search: every lane is popped. The top records the cycle ``t_p`` in which
   each lane's marker arrives, the first for each lane. When 240 cycles have
   passed since the first recorded marker and not all four are recorded, the
   search is discarded and a new one starts at step 1. When all four are
   recorded within 240 cycles of the first (240 included), the search is
   accepted, and the lead of lane ``p`` is ``t_max - t_p``.
4. Hold: from its own marker on, lane ``p`` is not popped, so it waits for its
   lead. The three symbols that were already in flight behind the marker are
   kept in a short tail register of the lane's stream. From the cycle after
   acceptance all lanes are popped again, and every lane resumes at the symbol
   after its marker. The state reads 3 (search) until the first marker and 4
   (hold) from the first marker to acceptance or discard.
5. Aligned: all lanes are popped together. The framer's stream of each lane
   is its tail register followed by its port, so the first output cycle
   after acceptance carries the symbol after each lane's marker. Every cycle
   in which all four framer streams hold a valid symbol gives
   ``decoder_valid`` high with pair ``p``'s symbol
   on ``decoder_symbols[4p+3:4p]`` and its erasure on ``decoder_erasures[p]``.
   Every ``MARKER_PERIOD`` symbols after the accepted marker the framer
   expects the next one. If all four lanes show it, ``decoder_marker`` is high
   with its eighth symbol and the missed count is cleared. Otherwise the
   missed count rises, and at ``MISSED_LIMIT`` a new search starts at step 1.

A new search also starts at step 1 when a lane overflows, when a pop finds its
lane's FIFO empty (``deskew_valid`` low in the cycle in which that pop's
symbol is due, pop to data being a fixed pipeline), on a write of the restart
bit, and on reset.
Because every search begins with a flush, the backlog of an earlier hold cannot
stay in a FIFO. Because a search ends 240 cycles after its first marker, and
the marker period is at least 512, markers of different periods cannot be
paired. The lead is at most 240. A lane then holds at most the flush-cycle
entry and the fill (17) plus 241 cycles without a pop, 258 of its 271 usable
entries. Pop to data is a fixed pipeline of three cycles, so the
leads are exact.

The search after a discard sees the streams from the 261st symbol after the
first recorded marker: 240 cycles of hold, the flush cycle, and the 20 symbols
that each lane's FIFO and pop pipeline held behind the stream's head (the fill,
the flush-cycle entry and three in flight). Every other lane's next marker
begins at least 512 - 240 - 7 = 265 symbols after that marker, so that search
records it whole and then the first lane's next marker, at most 240 cycles
later. A search that starts between the late and the early markers of one
period therefore aligns after one discard.

``decoder_valid`` is low in every state but Aligned, and ``decoder_symbols``,
``decoder_erasures`` and ``decoder_marker`` are zero whenever it is low.
``MARKER_PERIOD`` is loaded when counting starts towards the next expected
marker, so a write takes effect one marker later. If ``MISSED_LIMIT`` is
lowered below the missed count, the next missed marker starts a new search.
A restart write while ``align_enable`` is clear has no effect, and ``LEADS``
keeps the values of the last accepted search. Neither flush nor fill pops a
lane, so a flush never records an underflow. The symbol at which a
new search is decided (the eighth symbol of the expected marker that reaches
``MISSED_LIMIT``) is still output, and ``decoder_valid`` is low from the next
cycle. That search sees every lane's symbols from the 24th after the eighth
symbol of the missed marker on the lane whose lead is 0. In steady traffic
``decoder_valid`` is high every cycle, so one symbol per pair per cycle
reaches the decoder. The throughput figure ``symbols_per_pair_per_cycle``
is the count of ``decoder_valid`` cycles divided by N, over the N cycles that
follow the first ``decoder_marker``, with every ADC valid high throughout. The
specification's minimum is 1.0.

With ``align_enable`` clear the top neither pops nor flushes the lanes and
``decoder_valid`` stays low, so the FIFOs fill and overflow. A write that sets
``align_enable`` after it was clear starts a new search at step 1, and a write
that leaves it set starts none.

Clock gating, scan and wrappers
-------------------------------

- Clock gates sit behind the wrapper ``clock_gate`` (an ICG cell with its test
  enable on ``scan_en``). They gate the LMS accumulators of each tap group on
  its update or host-write enable (for the echo taps, an update from a
  symbol with the estimate active, or a host write), the FIFO packing register, and the register targets of the
  register bus.
- The SRAM sits behind the wrapper ``deskew_ram``.
- Full scan with mux-D scan flops: four chains in each partition and two in
  the top (one per clock), 22 in all. Top ``scan_in``/``scan_out`` bits 4p+3:4p
  belong to lane p, bits 19:16 to the crosstalk partition, bit 20 to the top's
  ``core_clk`` chain and bit 21 to its ``cfg_clk`` chain. The flops are swapped after the
  floorplan and stitched by location after global placement. No chain crosses
  a clock or a level. ASAP7's scan flop has only QN, so chains invert.
- Scan ports stand in the RTL, with ``scan_out`` driven low until the chains
  are stitched.

Final revision: echo canceller
------------------------------

The final revision adds a 24-tap echo canceller to each lane for the chip's
own upstream channel. The lane registers ``upstream_symbol`` and
``upstream_mode`` with ADC word ``k`` (edge 0), giving the symbol ``u[k]``
(value ``2u[k] - 3``, one of -3, -1, +1, +3) and its mode tag ``m[k]``. The
taps ``h[0..23]`` are 20-bit accumulators whose coefficients are bits 19:8.

Estimate and validity
~~~~~~~~~~~~~~~~~~~~~

The state of symbol ``k`` follows from the tags of its 24-symbol window
``m[k-23..k]``:

- all tags 1: the estimate is active, and
  ``ec[k] = wrap12( floor( sum_{t=0}^{23} h[t] * (2u[k-t] - 3) / 8 ) )``;
- all tags 0: ``ec[k] = 0``;
- mixed tags: ``ec[k] = 0`` and the window is invalid, so ``wv[k]`` is low.

``wv[k] = fv[k] AND cv[k] AND ev[k]``, with ``ev[k]`` low only for a mixed
window, so ``dv`` erases the symbols around every change of
``upstream_mode`` and the four after them, and no LMS update uses them. After
a rise registered with word ``r``, symbols ``r`` to ``r+22`` are erased and
``r+23`` is the first with the estimate active. After a fall registered with
word ``f``, symbols ``f`` to ``f+22`` are erased. A toggle restarts the count,
so no symbol taken while the mode was low ever reaches an active estimate,
and no estimate survives a fall. The tag line resets to zero. The symbol line
is not reset and always runs, and only the taps are gated.

The symbol line holds 47 entries of ``u``. The estimate reads ``u[k-t]`` and
the coefficients in the cycle that ends at edge 18 (line positions 17 to 40),
and ``ec[k]`` joins ``y[k]`` and ``xc[k]`` in the slicer sum at edge 19, two
edges ahead of the tap-1 candidates and outside the one-cycle loop. The update
from the error of symbol ``k`` is written at edge 24 with the regressors
``2u[k-t] - 3`` (line positions 23 to 46), which gives Δ = 7.

Adaptation
~~~~~~~~~~

The echo taps use the power-of-two rule with step ``CONTROL.echo_step`` and
take the update of symbol ``k`` only when its estimate was active, ``dv[k]`` is
high, the lane is not held and the tap's bit in ``ECHO_ENABLE`` is set. In the
final revision ``upstream_mode`` no longer holds the lane's or the crosstalk
partition's adaptation.

``echo_step`` resets to 2. With a regressor of at most 3 and ``p`` at most 5,
``r * 2^p`` is at most 96, so at steps of 7 and up every positive regressor
gives no update and every negative one gives -1 whatever the error. Any offset
of the error then biases all taps together. Steps 0 to 3 are useful: at step 2
a 0.5 lu rms echo falls below 0.05 lu in about 6,000 symbols and leaves about
0.025 lu.

The taps learn from the sliced error, which wraps at 1 lu. From zero taps
they acquire an echo of up to 0.7 lu rms at the slicer; near 0.8 lu rms some
echo shapes are not acquired. A larger echo needs starting taps written by
the host, since ``ECHO_TAP`` is writable at any time.

Host access
~~~~~~~~~~~

A host write to an echo tap takes effect whatever the mode, because the taps'
clock gate opens on an update or a host write. The taps, ``ECHO_ENABLE`` and
``echo_step`` take their reset values on a core reset, and the top's
``upstream_mode`` clears, so the estimate is zero after every core reset.

Cases of the speed grade
------------------------

The speed grade runs the final revision's locked cases and three cases added
in release 1.2. They are written by ``model/make_cases.py`` when named and kept in
``grade/1125-cases.patch`` (``make 1125-cases-patch``), which only adds case
folders. A level has twelve bench runs, so a new case takes the place of a
released one. It therefore begins with that case, line for line, with the same
configuration blocks and reads, and goes on after it. Its closing read becomes
another group, the next part keeps every ADC valid low until that read is
surely done, and the released decoder words open a segment whose length is
exact. The generator compares the first part with the released case's files.

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles
     - Contents
     - Replaces
   * - ``skew_sweep``
     - 32,086
     - ``skew``, then seven steps of two marker periods. In each step every
       filter takes one offset code (0 to 6) in a gap, and pairs 0 to 3 in turn
       drop one word in traffic, so an invalid sample passes alone through each
       place of every window. The lanes and the crosstalk partition then hold
       their taps, and every crosstalk tap takes the eight Booth patterns of
       ``tap_enable`` in turn (tap n of the partition pattern (p + n) mod 8),
       each for one monitor window. Every lane's ``MONITOR_SUM`` is read after
       each pattern (groups 2 to 8, the last in group 0).
     - ``skew`` at ``crosstalk-1125`` and ``chautauqua-1125``
   * - ``overflow_rails``
     - 14,506
     - ``overflow``, then every FFE, DFE, echo and crosstalk tap of every lane
       is written at -0x7FF80 with adaptation on and ``upstream_mode`` set.
       For 600 words the ADC words of pairs 0 to 3 hold 67, 71, 75 and 79 and
       every upstream symbol is +3. The closing read (group 0, echo taps
       included) must find every tap at 0xFFF80000.
     - ``overflow`` at ``lane-1125``, ``crosstalk-1125`` and
       ``chautauqua-1125``
   * - ``enable_timing``
     - 15,200
     - ``tap_enable``, then ``upstream_mode`` set and ``FFE_ENABLE`` (lane 2),
       ``DFE_ENABLE`` (lane 3), ``ECHO_ENABLE`` (lane 0) and a
       ``FILTER_ENABLE`` (victim 1) written under traffic, each with its
       pair invalid only over the 32 cycles in which the write may land. The
       cleared taps are read about 48 lines after each write, again after the
       last one and at the end. The released end-of-case read stays on its
       line as group 10.
     - ``tap_enable`` at ``lane-1125``, ``crosstalk-1125`` and
       ``chautauqua-1125``

In ``overflow_rails`` every DFE tap is at -512, so each feedback term is a
multiple of 32 and the four terms add up to a multiple of 64. The slicer error
is then the sum of the FFE output, the correction and the echo estimate modulo
64, less 32, whatever the decisions are. Pair values of 3 modulo 4 make it +16
in every lane, so every FFE, echo and crosstalk update is negative. The DFE
step of 11 leaves only the floor of a negative decision as an update, so the
DFE taps go down too. The generator refuses the case unless the model reads
every tap at the negative rail. Note that a DFE update at the rail is one LSB,
so a rail value wrong in its lowest bit is undone by the next update and shows
only in a DFE tap whose last update clipped. The FFE, echo and crosstalk updates
are larger, and every one of them clips.

Some changes inside the crosstalk partition reach its ports but no output of
the chip, so no case can show them:

- ``correction_valid`` high in the one cycle after the partition's reset. The
  lanes leave reset in the same cycle, and their window valid flags are still
  low then.
- ``wv`` of one word alone changed while the words on either side are invalid,
  as when one invalid sample sits at an inner place (1 or 2) of a window. Every
  ``dv`` that holds that word also holds a neighbour. An invalid sample at the
  first or last place of a window does change ``dv``.

Floorplan
---------

The outline is L-shaped. The upstream transmitter takes the north-east
quarter, so the notch is exactly that quarter of the bounding box. Both rows
have the lane's height. The south row holds, from west to east, ``u_lane2``,
``u_crosstalk``, ``u_lane3`` and a narrow slot for the top's search and
framer above the decoder pins. The north row, inside the north-west quarter,
holds ``u_lane0`` and ``u_lane1`` and a strip for the AXI4-Lite slave and the
register-bus master. ``u_crosstalk`` lies under ``u_lane1``, beside ``u_lane2`` and
``u_lane3``, and one 10.8 um channel diagonally from ``u_lane0``, so every
lane is within one channel of it.

The plan had six equal slots. The crosstalk partition measured about twice the
planned cells (run 01), and equal slots sized for it broke the channel limit
and missed timing by 234 ps on long wires (run 02). The slots are therefore
sized from the measured areas:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size (um)
   * - Lane core
     - 2,365 um2 of base cells, 1.08 times that for the final revision, plus
       the 102 um2 SRAM, at 54%: 4,920 um2
     - 70.20 x 70.20 (die 72.36)
   * - Crosstalk core
     - 5,201 um2 of cells at 50% (10,403 um2) at the lane's core height
     - 149.04 x 70.20 (die 151.20 x 72.36)
   * - Width
     - 2.16 west margin, two lanes, crosstalk, two channels of 10.8, 15.12 slot
     - 334.80
   * - Height
     - 1.08 south margin, two lanes, 10.8 row channel, 4.32 north margin
     - 160.92
   * - Notch
     - north-east quarter, inner corner at (167.40, 80.46)
     - 167.40 x 80.46

Every channel between partitions is 10.8 um, under the specification's 12 um.
The base lane starts at 50%. The final lane was to start at about 54%, from
the requirements' estimate of 8% more logic. The review of the final revision
(E1 in doc/design_review.rst) counts the specified canceller at 500 to 880 um2
of cells against the 189 um2 that the 8% allows. The final lane therefore
has 12 FFE taps in place of 20 and starts at 54.9%. Lanes 0 and 1
stand in N orientation and lanes 2 and 3 in FS, so every lane's crosstalk face
meets the row channel. The crosstalk partition's ports face each lane.

Pins: ADC pairs 0 and 2 on the west edge level with their lanes, pairs 1 and 3
on the west edge at the row channel, which they follow to their lanes; clocks
and resets at the row channel; the upstream symbols on the notch's inner
edges, each nearest its lane; the decoder outputs on the south edge under the
slot; AXI4-Lite (106 pins) on the north edge over the east part of ``u_lane1``
and the strip (x from 122 to 166 um); scan on the south edge, west
part.

Cells by unit
~~~~~~~~~~~~~

The tables count each level's synthesized netlist by unit (``make
cell-breakdown``, on the RTL of the closing run). Area is the cells' LEF
area at synthesis, before scan, the clock tree and repair, which add 7 to 12%
to a partition's cells and about 10% to its area (run 06). Every flop maps to a flop with only an inverted output,
so an inverter that restores the true output is counted with the unit that
reads it.

.. list-table:: Lane, 16,741 cells and 2,489 um2 with the SRAM
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Share
   * - FFE, 20 taps (window, Booth products, carry-save tree, LMS)
     - 10,975
     - 1,413
     - 1,586
     - 63.7%
   * - DFE taps 2 to 4, candidates, LMS of four taps, ``y`` delay
     - 2,430
     - 367
     - 334
     - 13.4%
   * - DFE tap-1 loop (``u_dfe.u_loop``)
     - 1,446
     - 164
     - 201
     - 8.1%
   * - Deskew FIFO: SRAM, packing and prefetch
     - 510
     - 154
     - 180
     - 7.2%
   * - Registers and their clock gates
     - 577
     - 130
     - 91
     - 3.7%
   * - Error monitor
     - 389
     - 76
     - 53
     - 2.1%
   * - Port registers and reset tree
     - 414
     - 77
     - 43
     - 1.7%

The FFE costs about 550 cells a tap, of which its share of the carry-save
tree is the largest part.

.. list-table:: Final lane, 18,248 cells and 2,706 um2 with the SRAM
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Share
   * - FFE, 12 taps
     - 6,912
     - 1,033
     - 1,012
     - 37.4%
   * - Echo canceller (``u_echo``): 24 accumulators and updates, the 48-term
       sum, the symbol and tag lines
     - 5,546
     - 644
     - 771
     - 28.5%
   * - DFE taps 2 to 4, candidates, LMS, ``y`` delay
     - 2,450
     - 367
     - 334
     - 12.3%
   * - DFE tap-1 loop
     - 1,417
     - 164
     - 199
     - 7.4%
   * - Deskew FIFO
     - 507
     - 154
     - 180
     - 6.7%
   * - Registers and their clock gates
     - 709
     - 146
     - 117
     - 4.3%
   * - Error monitor
     - 367
     - 76
     - 51
     - 1.9%
   * - Port registers and reset tree
     - 340
     - 79
     - 41
     - 1.5%

The canceller takes about 770 um2, 32% of the base lane, where the
requirements expected 8%. Its 480 accumulator flops alone take about 140 um2.
Removing the 48-term sum would save about 222 um2 and the 24 updaters about
278 um2, and neither can go without changing the specified arithmetic. With
the base lane's 20 FFE taps the final lane had 22,291 cells and 3,277 um2 and
started at 66.5%; the 12 FFE taps take 564 um2 less, and it starts at 54.9%
(runs 12 and 13).

.. list-table:: Crosstalk partition, 41,076 cells and 5,201 um2
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Share
   * - 12 filters: window selects, Booth products and sums (``u_filter``)
     - 22,920
     - 1,236
     - 2,744
     - 52.8%
   * - 48 tap accumulators and LMS updates (``u_tap``)
     - 14,136
     - 960
     - 1,819
     - 35.0%
   * - 4 aggressor delay lines
     - 1,440
     - 1,328
     - 397
     - 7.6%
   * - Registers, window offsets and clock gates
     - 648
     - 103
     - 106
     - 2.0%
   * - Inverters after the delay-line flops, ports and reset
     - 1,611
     - 2
     - 76
     - 1.5%
   * - 4 victim sums and correction registers
     - 321
     - 76
     - 58
     - 1.1%

Each of the 48 taps costs about 770 cells: 478 for its share of the window
select, the Booth products and the filter's sum, and 295 for its 20-bit
accumulator and saturating update. The plan's 20,000 cells had allowed about
400 a tap. The count follows the function (12 filters of 4 taps with
programmable windows), so the partition was sized from the measured area
instead.

.. list-table:: Top's own logic, 1,743 cells and 293 um2
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Share
   * - Register-bus master (``u_master``)
     - 390
     - 251
     - 85
     - 28.9%
   * - Alignment search (``u_search``)
     - 395
     - 118
     - 58
     - 19.9%
   * - 4 deskew streams (``g_stream``)
     - 249
     - 112
     - 48
     - 16.5%
   * - AXI4-Lite slave and bridge (``u_axi``)
     - 182
     - 83
     - 34
     - 11.6%
   * - Core registers (``u_registers``)
     - 188
     - 64
     - 32
     - 11.1%
   * - Framer (``u_framer``)
     - 145
     - 42
     - 23
     - 7.8%
   * - Reset pipelines and output inverters
     - 194
     - 4
     - 13
     - 4.2%

The top's own logic came out at a fifth of the plan's 9,000 cells. Its
placed count (about 6,700) is mostly repeaters and hold buffers on the long
wires between the partitions.

The crosstalk partition was to be laid out as a victim-by-aggressor array.
Fencing its aggressor columns raised the estimated wire length by half and
the worst congestion from 0.91 to 3.39 of capacity, so its cells are placed
freely.

Budgets across levels
~~~~~~~~~~~~~~~~~~~~~

A partition port that faces another partition or the top's logic gets 75% of
the period as outside delay, which leaves 25% for the partition's own register
path and 50% for the top wire. An upstream input gets the outside delay plus
150 ps of top wiring. An ADC input gets the outside delay plus 300 ps, because
pairs 1 and 3 follow the row channel: the placed top measured 177 ps of wire to
lane 1 and 288 ps to lane 3. Flat timing across the hierarchy checks the
result.

Power
~~~~~

Partitions use M1 to M6 with supply pins on M6. The top adds M7 straps over
everything and joins the partitions' M6 pins. The static drop budget of 3% per
rail is split into 2% inside each partition and 1% at the top. The budget
assumes 2 mW for each SRAM. The sign-off analysis adds the SRAM Liberty's own
clock and leakage power to that figure and counts each SRAM at about 7.8 mW
(8.3 mW in the speed grade), so the drop it reports is conservative
(doc/integration.rst, "Layers and power").
