Interface
=========

Chautauqua-DFE is seen from outside through four ADC buses, the upstream
transmitter's four symbol buses, the aligned symbol stream to the decoder and
an AXI4-Lite slave for the host. The datapath ports run on ``core_clk`` and
the AXI4-Lite ports on ``cfg_clk``, which is synchronous at half rate. The
datapath takes one ADC word per pair in every core cycle and, once the pairs
are aligned, delivers one symbol per pair in every core cycle. Neither side
has backpressure.

The arithmetic behind the stream is given in the Chautauqua-DFE
specification (sections Lane and Crosstalk partition). These notes cover what
a testbench sees and drives at the top.

Ports
-----

Pair ``p`` runs from 0 to 3. Budgets are the maximum outside delays of the
functional mode, with a minimum of 0 ps, a ``BUFx2_ASAP7_75t_R`` driver and a
5 fF load.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``core_clk``
     - in
     - 1
     -
     - west, at the row channel
     -
   * - ``cfg_clk``
     - in
     - 1
     -
     - west, beside ``core_clk``
     -
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - west, at the row channel
     - 380 ps
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - west, at the row channel
     - 380 ps
   * - ``adc{p}_data``
     - in
     - 16
     - ``core_clk``
     - west, near lane ``p``
     - 380 ps
   * - ``adc{p}_valid``
     - in
     - 1
     - ``core_clk``
     - west, near lane ``p``
     - 380 ps
   * - ``upstream{p}_symbol``
     - in
     - 2
     - ``core_clk``
     - inner edges of the notch, near lane ``p``
     - 420 ps
   * - ``decoder_symbols``
     - out
     - 16
     - ``core_clk``
     - south, under the top logic
     - 470 ps
   * - ``decoder_erasures``
     - out
     - 4
     - ``core_clk``
     - south, under the top logic
     - 470 ps
   * - ``decoder_marker``
     - out
     - 1
     - ``core_clk``
     - south, under the top logic
     - 470 ps
   * - ``decoder_valid``
     - out
     - 1
     - ``core_clk``
     - south, under the top logic
     - 470 ps
   * - ``s_axi_awaddr``, ``s_axi_awvalid``
     - in
     - 12, 1
     - ``cfg_clk``
     - north
     - 1,030 ps
   * - ``s_axi_awready``
     - out
     - 1
     - ``cfg_clk``
     - north
     - 1,030 ps
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``
     - in
     - 32, 4, 1
     - ``cfg_clk``
     - north
     - 1,030 ps
   * - ``s_axi_wready``
     - out
     - 1
     - ``cfg_clk``
     - north
     - 1,030 ps
   * - ``s_axi_bresp``, ``s_axi_bvalid``
     - out
     - 2, 1
     - ``cfg_clk``
     - north
     - 1,030 ps
   * - ``s_axi_bready``
     - in
     - 1
     - ``cfg_clk``
     - north
     - 1,030 ps
   * - ``s_axi_araddr``, ``s_axi_arvalid``
     - in
     - 12, 1
     - ``cfg_clk``
     - north
     - 1,030 ps
   * - ``s_axi_arready``
     - out
     - 1
     - ``cfg_clk``
     - north
     - 1,030 ps
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``
     - out
     - 32, 2, 1
     - ``cfg_clk``
     - north
     - 1,030 ps
   * - ``s_axi_rready``
     - in
     - 1
     - ``cfg_clk``
     - north
     - 1,030 ps
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - south, west part
     - 380 ps
   * - ``scan_in``
     - in
     - 22
     - bits 20:0 ``core_clk``, bit 21 ``cfg_clk``
     - south, west part
     - 380 ps
   * - ``scan_out``
     - out
     - 22
     - bits 20:0 ``core_clk``, bit 21 ``cfg_clk``
     - south, west part
     - 470 ps

In the shift mode both clocks run at 10 ns with ``scan_en`` high, and every
port has a budget of 3.0 ns each way. In the functional mode ``scan_en`` is
held low. ``scan_out`` is driven low until the chains are stitched. There are
no ``s_axi_awprot`` or ``s_axi_arprot`` ports.

ADC word ``k`` of pair ``p`` carries the earlier (even) sample in
``adc{p}_data[7:0]`` and the later one in ``adc{p}_data[15:8]``, each 8-bit
two's complement at 4 counts per level unit (lu). A word with ``adc{p}_valid``
low is taken as two zero samples marked invalid. The lane still moves on by
one symbol, so a gap on one pair does not shift it against the others.

``upstream{p}_symbol`` carries a 4-level symbol ``u`` of value ``2u - 3``. It
reaches lane ``p`` in both revisions, and only the final revision's echo
canceller uses it. In the final revision every symbol presented while
``upstream_mode`` is high must be one that the transmitter sends, and the
echo at the slicer must stay below 0.7 lu rms unless the host loads
starting echo taps. The symbols around each change of ``upstream_mode`` are
erased (see the specification, Final revision).

Decoder stream
--------------

The decoder outputs are registered together on ``core_clk``. Pair ``p``'s
symbol is on ``decoder_symbols[4p+3:4p]`` and its erasure flag on
``decoder_erasures[p]``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``decoder_valid``
     - High in a cycle in which the framer is aligned and all four lanes
       deliver a symbol. Low in every other state and while the core is in
       reset.
   * - ``decoder_symbols[4p+3:4p]``
     - Symbol code ``c`` of the PAM-16 level ``2c - 15`` (code 0 is -15,
       code 8 is +1, code 15 is +15).
   * - ``decoder_erasures[p]``
     - The symbol is not to be trusted. The code still holds the slicer's
       decision.
   * - ``decoder_marker``
     - High with the eighth symbol of an expected alignment marker that all
       four pairs show. Only high together with ``decoder_valid``.

A symbol is erased when any of these holds:

- Its decision is not valid. An ADC word with valid low lies in the FFE
  window of the symbol or of one of the four symbols before it, or in the
  crosstalk window of one of those symbols.
- The magnitude of its slicer error exceeds the lane's ``ERASE_THRESHOLD``.
- Its lane is not converged (``STATUS.converged`` clear).

The crosstalk windows of a pair hold samples of the other three pairs, so one
invalid word erases symbols on all four pairs. After a core reset every symbol
is erased until the first monitor window of the lane has ended (256 valid
symbols at the reset value of ``MONITOR_WINDOW``).

The far end sends the marker, codes 0, 15, 0, 15, 0, 15, 0, 15, on every pair
at the same time, once every ``MARKER_PERIOD`` symbols. A lane shows the marker
when all eight codes arrive unerased. Marker symbols are data and are
delivered with ``decoder_valid`` high.

The stream starts after an alignment search (specification, section
Alignment search and framer). The first symbol delivered is the one after the
accepted marker, so the first ``decoder_marker`` comes ``MARKER_PERIOD``
symbols later. From then on ``decoder_valid`` is high in every cycle while the
traffic is steady. A missed marker raises the missed count in
``ALIGN_STATUS`` and does not stop the stream. When the count reaches
``MISSED_LIMIT``, the eighth symbol of that expected marker is still delivered
and ``decoder_valid`` is low from the next cycle while a new search runs. A
search also restarts, with ``decoder_valid`` low, when a lane overflows or
underflows, on a write of the restart bit and after a core reset. While
``align_enable`` is clear, ``decoder_valid`` stays low.

AXI4-Lite
---------

Address bits 11:9 select a window of 512 bytes, bits 8:2 the word within it,
and bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - Window
     - Addresses
     - Target
     - Clock
   * - 0
     - 0x000 to 0x1FF
     - top registers
     - ``cfg_clk`` and ``core_clk``
   * - 1 to 4
     - 0x200 to 0x9FF
     - lane 0 to lane 3 (base 0x200 times ``p + 1``)
     - ``core_clk``
   * - 5
     - 0xA00 to 0xBFF
     - crosstalk partition
     - ``core_clk``
   * - 6, 7
     - 0xC00 to 0xFFF
     - unmapped
     -

The slave handles one access at a time:

- While it is idle it keeps ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` low and samples the valid signals at each ``cfg_clk``
  edge. A ready signal cannot follow its valid in the same cycle, because the
  two 1,030 ps budgets together exceed the ``cfg_clk`` period.
- When it has seen ``s_axi_arvalid``, it raises ``s_axi_arready`` for one
  cycle. Otherwise, when it has seen both ``s_axi_awvalid`` and
  ``s_axi_wvalid``, it raises ``s_axi_awready`` and ``s_axi_wready`` together
  for one cycle. Address and data may therefore arrive in either order, and
  the first one waits with its valid high.
- The ready signals stay low from the acceptance of an access until its
  response handshake has ended.
- A write response is given after the register holds the new value, so a
  read accepted after it returns that value. Responses come in the order of
  acceptance.
- Every access that no ``cfg_rst_n`` interrupts is answered within 16 core
  cycles of its acceptance.
- Reads have no side effects.

.. list-table::
   :header-rows: 1

   * - Response
     - When
   * - OKAY
     - every access not listed below, including unlisted addresses inside a
       mapped window
   * - SLVERR
     - a write with ``s_axi_wstrb`` other than 4'b1111 (the write has no
       effect), and an access that a core reset interrupts (read data zero)
   * - DECERR
     - an address in window 6 or 7 (read data zero), whatever the strobes

Registers
---------

Access is RW (read and write), RO (read only), W1C (sticky, write 1 to
clear) or WO (acts on a write of 1, reads 0). Reset values are those after the
reset of the register's clock domain.

Top window
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Clock
     - Bits
     - Field
     - Access
     - Reset
   * - 0x000
     - ``ID``
     - cfg
     - 31:0
     - identity
     - RO
     - 0x4344_4645
   * - 0x004
     - ``RESET_STATUS``
     - cfg
     - 0
     - a core reset occurred
     - W1C
     - 1
   * -
     -
     -
     - 1
     - the core is in reset
     - RO
     - 0
   * - 0x010
     - ``CONTROL``
     - core
     - 0
     - ``upstream_mode``
     - RW
     - 0
   * -
     -
     -
     - 1
     - ``align_enable``
     - RW
     - 1
   * -
     -
     -
     - 2
     - restart search
     - WO
     - 0
   * - 0x014
     - ``MARKER_PERIOD``
     - core
     - 15:0
     - symbols between markers, a write below 512 is stored as 512
     - RW
     - 1024
   * - 0x018
     - ``MISSED_LIMIT``
     - core
     - 3:0
     - missed markers before a new search, at least 1
     - RW
     - 3
   * - 0x01C
     - ``ALIGN_STATUS``
     - core
     - 2:0
     - search state
     - RO
     - 0
   * -
     -
     -
     - 3
     - aligned
     - RO
     - 0
   * -
     -
     -
     - 7:4
     - missed count, zero in every state but aligned
     - RO
     - 0
   * -
     -
     -
     - 31:16
     - searches started, each from its flush cycle on
     - RO
     - 0
   * - 0x020
     - ``LEADS``
     - core
     - 8p+7:8p
     - lead of lane ``p`` in the last accepted search
     - RO
     - 0
   * - 0x024
     - ``FIFO_EVENTS``
     - core
     - p
     - overflow seen on lane ``p``
     - W1C
     - 0
   * -
     -
     -
     - 4+p
     - underflow seen on lane ``p``
     - W1C
     - 0

``upstream_mode`` drives the ``upstream_mode`` input of every lane. In the
base revision it holds the lane and crosstalk adaptation, and in the final
revision it enables the echo canceller.

Lane window
~~~~~~~~~~~

Offsets are from the lane's base (0x200 for lane 0 up to 0x800 for lane 3).
Every lane register is on ``core_clk``. ``N`` is ``FFE_TAPS``, even, from 12
to 20. Unlisted offsets read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Field
     - Access
     - Reset
   * - 0x000
     - ``CONTROL``
     - 0
     - ``adapt_enable``
     - RW
     - 0
   * -
     -
     - 7:4
     - ``ffe_step``
     - RW
     - 8
   * -
     -
     - 11:8
     - ``dfe_step``
     - RW
     - 8
   * -
     -
     - 15:12
     - ``echo_step``
     - RW
     - 8 (base), 2 (final)
   * - 0x004
     - ``FFE_ENABLE``
     - N-1:0
     - adaptation enable of FFE tap n at bit n
     - RW
     - all ones
   * - 0x008
     - ``DFE_ENABLE``
     - 3:0
     - adaptation enable of DFE tap i at bit i-1
     - RW
     - 0xF
   * - 0x00C
     - ``ECHO_ENABLE``
     - 23:0
     - adaptation enable of echo tap t at bit t
     - RW (final), RO zero (base)
     - 0xFF_FFFF (final), 0 (base)
   * - 0x010
     - ``ERASE_THRESHOLD``
     - 5:0
     - error magnitude in 1/32 lu above which a symbol is erased, 32 and up
       never erase
     - RW
     - 32
   * - 0x014
     - ``MONITOR_WINDOW``
     - 3:0
     - monitor window of 2^n valid symbols
     - RW
     - 8
   * - 0x018
     - ``MONITOR_LOW``
     - 23:0
     - freeze below this window sum
     - RW
     - 0
   * - 0x01C
     - ``MONITOR_HIGH``
     - 23:0
     - taps released above this window sum, converged at or below it
     - RW
     - 0xFF_FFFF
   * - 0x020
     - ``STATUS``
     - 0
     - frozen
     - RO
     - 0
   * -
     -
     - 1
     - converged
     - RO
     - 0
   * -
     -
     - 2
     - overflow
     - W1C
     - 0
   * -
     -
     - 3
     - underflow
     - W1C
     - 0
   * - 0x024
     - ``MONITOR_SUM``
     - 23:0
     - error sum of the last complete window
     - RO
     - 0
   * - 0x028
     - ``FFE_LENGTH``
     - 4:0
     - ``FFE_TAPS``
     - RO
     - ``FFE_TAPS``
   * - 0x080 + 4n
     - ``FFE_TAP[n]``, n = 0 to N-1
     - 19:0
     - accumulator
     - RW
     - 0
   * - 0x0E0 + 4(i-1)
     - ``DFE_TAP[i]``, i = 1 to 4
     - 19:0
     - accumulator
     - RW
     - 0
   * - 0x100 + 4t
     - ``ECHO_TAP[t]``, t = 0 to 23
     - 19:0
     - accumulator
     - RW (final), RO zero (base)
     - 0

Every tap accumulator of this window is written from ``s_axi_wdata[19:0]``
and read back sign-extended to 32 bits, as in the crosstalk window.

Crosstalk window
~~~~~~~~~~~~~~~~

Offsets are from 0xA00, and every register is on ``core_clk``. Filter ``f``
cancels aggressor ``j`` in victim ``i``, with ``f = 3i + j`` for ``j < i`` and
``f = 3i + j - 1`` for ``j > i``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Field
     - Access
     - Reset
   * - 0x000
     - ``CONTROL``
     - 0
     - ``adapt_enable``
     - RW
     - 0
   * -
     -
     - 7:4
     - ``step``
     - RW
     - 8
   * - 0x004
     - ``FILTER_ENABLE``
     - 11:0
     - adaptation enable of filter f at bit f
     - RW
     - 0xFFF
   * - 0x040 + 4f
     - ``OFFSET[f]``, f = 0 to 11
     - 2:0
     - window offset code ``c``, offset ``4c - 12`` symbols, a write of 7 is
       stored as 6
     - RW
     - 3
   * - 0x100 + 16f + 4t
     - ``TAP[f][t]``, t = 0 to 3
     - 19:0
     - accumulator
     - RW
     - 0

A tap accumulator is written from ``s_axi_wdata[19:0]`` and read back
sign-extended to 32 bits. After a core reset every tap is zero and
``adapt_enable`` is clear in each partition, so the host must load or enable
the taps before the stream carries data.

Resets
------

Both resets are active low and synchronous to their own clock, and each
passes through two registers in the top. The internal core reset lasts at
least two core cycles however short the pin pulse is, so the ``cfg_clk``
domain always sees it.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Resets
     - Leaves running
     - While in reset
     - Release
   * - ``core_rst_n``
     - every core register of the top, the lanes and the crosstalk partition
       (taps, enables and status included), the register-bus master, the
       search and the framer
     - the AXI4-Lite slave, the bridge, ``ID`` and ``RESET_STATUS``
     - ``decoder_valid`` low. No AXI4-Lite access to a core window is
       accepted, while ``ID`` and ``RESET_STATUS`` are still answered
       (``RESET_STATUS`` reads 0b11). In window 0 only ``ID`` and
       ``RESET_STATUS`` are answered, and every other address, used or not,
       is held off like a core window. ADC and upstream words are not taken.
     - The top's core logic leaves reset on the second ``core_clk`` edge
       after ``core_rst_n`` is sampled high, the lanes and the crosstalk
       partition on the fourth. The slave takes new accesses from the first
       ``cfg_clk`` edge at which it sees the internal core reset released.
       The testbench allows eight core cycles for both.
   * - ``cfg_rst_n``
     - the AXI4-Lite slave, the bridge and the ``cfg_clk`` registers
       (``RESET_STATUS`` to 0b01)
     - every core register, the configuration and the traffic, so the
       decoder stream goes on
     - ready and response valid signals low
     - The ``cfg_clk`` logic leaves reset on the second ``cfg_clk`` edge
       after ``cfg_rst_n`` is sampled high. The slave takes new accesses
       once the register-bus master, seen from ``cfg_clk``, is idle.

After a core reset ``align_enable`` is set again, so a new search starts as
soon as the top leaves reset. Every test run begins with at least 64 invalid
words, so the FFE and crosstalk windows hold zeros before the first valid
word.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A host write and an LMS update on one tap accumulator in the same cycle
     - The host write wins and that cycle's update is lost.
   * - A host write of a tap whose adaptation is enabled
     - The written value is taken. Adaptation goes on from it, and the
       updates still in the LMS pipeline, computed from symbols that used the
       old value, are added to it. A read-back can therefore differ from the
       value written. To load an exact value, clear the tap's enable bit or
       the partition's ``adapt_enable`` first.
   * - An AXI4-Lite read and a complete write waiting in the same cycle, on
       one register or two
     - The read is taken first and returns the value from before the write.
       The write is taken after the read's response.
   * - The write address before the write data, the data before the address,
       or both together
     - The same in all three orders. The write is taken once both have been
       seen, with ``s_axi_awready`` and ``s_axi_wready`` raised together.
   * - An AXI4-Lite access and a core reset
     - No access to a core window is accepted while the core is in reset. An
       access to a core window that was accepted before the bridge saw the reset ends
       with SLVERR (read data zero), whether or not it had reached the
       register-bus master, and a write of it may be lost. An access whose
       handshake falls on the ``cfg_clk`` edge at which the bridge first sees
       the reset counts as accepted before it, and ends with SLVERR. An
       access to ``ID`` or ``RESET_STATUS`` completes normally.
   * - An AXI4-Lite access and a cfg reset
     - The outstanding access is abandoned and gets no response. If it had
       already been passed to the core it finishes there, so a write takes
       effect, and its completion is ignored. The ready signals stay low
       until the register-bus master, seen from ``cfg_clk``, is idle.
   * - ``deskew_flush`` and ``deskew_pop`` at one lane in the same cycle
     - ``deskew_valid`` is low and the FIFO is empty afterwards. No underflow
       is recorded. The top does not pop in the flush cycle or during the
       fill.
   * - A write of the restart bit during a hold, or in any other state of the
       search
     - The search in progress is abandoned and a new one starts at step 1
       with a flush. ``decoder_valid`` stays low until the new search has
       finished its hold. ``LEADS`` keeps the leads of the last accepted
       search. With ``align_enable`` clear the write has no effect.
   * - A write of 1 to a W1C bit in the cycle of a new event for that bit
     - The event wins and the bit stays set. This holds for ``STATUS``
       overflow and underflow, ``FIFO_EVENTS`` and ``RESET_STATUS`` bit 0.
       ``RESET_STATUS`` bit 0 is set in every cycle of a core reset, so a
       clear written during the reset leaves it set.
   * - A write of ``MARKER_PERIOD`` while aligned
     - The framer loads the period when it starts counting towards the next
       expected marker, at the accepted marker and at each expected marker.
       The new value takes effect at the next expected marker, whose position
       it does not move.
   * - A write of ``MISSED_LIMIT`` while aligned
     - A new search starts at the first missed marker that leaves the missed
       count at or above the new limit.
