Interleave buffer interface
===========================

The interleave buffer (top module ``ilb``) holds the four LDPC codewords of a
4 KB sector between the soft detector and the LDPC decoder for every global
iteration. This document gives what is seen at its ports and registers, in
enough detail to write a testbench from. The internal plan is in
:doc:`spec`.

Data layout
-----------

A sector has 36,864 track positions. Track position ``t`` belongs to codeword
``c = t mod 4`` at index ``i = t div 4`` (0 to 9,215). Index ``i`` lies in
word ``w = i div 32`` (0 to 287), at bits ``4*(i mod 32)+3 : 4*(i mod 32)``
of that word. LLRs and extrinsics are 4-bit two's complement values.

Each of the eight slots (0 to 7) holds one codeword. A sector occupies four
slots, one for each codeword.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.06 GHz (base) or 1.10 GHz (raised revision).
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. The block releases it
       internally two ``clk`` edges after it rises.
   * - ``pclk``
     - in
     - APB clock, 200 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous assertion, released internally
       two ``pclk`` edges after it rises.

Every port on the detector and decoder interfaces is sampled and driven on
the rising edge of ``clk``. APB and ``sts_irq`` use ``pclk``.

Detector interface
------------------

The detector exchanges one beat of four positions per cycle. Beat ``j`` of a
pass (0 to 9,215) carries track positions ``4j`` to ``4j+3``, so nibble ``c``
of the data (bits ``4c+3 : 4c``) belongs to codeword ``c`` at index ``j``.
A pass is 9,216 beats in each direction. Both streams use valid/ready: a beat
is transferred in a cycle in which both are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``det_ext_valid``
     - out
     - An extrinsic beat is offered. Once raised, it stays high and the beat
       stays unchanged until the beat is transferred.
   * - ``det_ext_ready``
     - in
     - The detector takes the beat.
   * - ``det_ext_data[15:0]``
     - out
     - Extrinsics of the four codewords at index ``j``.
   * - ``det_ext_first``
     - out
     - First beat of a pass.
   * - ``det_ext_new``
     - out
     - On the first beat: the pass is a new sector. 0 on every other beat.
   * - ``det_ext_tag[15:0]``
     - out
     - On the first beat of a repeated pass: the sector's tag. 0 on every
       other beat and on a new sector's first beat.
   * - ``det_llr_valid``
     - in
     - An LLR beat is offered.
   * - ``det_llr_ready``
     - out
     - The block takes the beat. Low while no pass is open on the LLR side.
   * - ``det_llr_data[15:0]``
     - in
     - LLRs of the four codewords at index ``j``.
   * - ``det_llr_first``
     - in
     - First beat of a pass.
   * - ``det_llr_tag[15:0]``
     - in
     - On the first beat: the sector's tag. For a new sector the block stores
       it; on a repeated pass it must equal the tag that the block sent.
   * - ``det_new_avail``
     - in
     - The detector has a new sector waiting. While it is low the block
       starts no new-sector pass.

Passes
~~~~~~

The block starts each pass on the extrinsic stream. The detector returns
the pass's LLRs on the LLR stream, in the same order, with any latency. It
transfers LLR beat ``j`` of a pass only after extrinsic beat ``j``.

- A **new-sector pass** starts when four slots are free, ``det_new_avail``
  is high and the control registers have reached the core (see APB reset
  and core reset below). Its extrinsic beats are all zero. The block takes
  the four lowest-numbered free slots, codeword ``c`` in the ``c``-th
  lowest. A slot freed within four cycles before the pass's first extrinsic
  beat is offered may be passed over. Once ``det_new_avail`` is high, the
  detector must keep it high until it has taken a first beat with
  ``det_ext_new`` set, because the block may already have committed the
  pass.
- A **repeated pass** of a sector starts when every codeword of the sector
  that has not retired has been decoded and its write-back has drained.
  Nibble ``c`` of beat ``j`` is then the extrinsic that the decoder last
  wrote for codeword ``c`` at index ``j``, or zero for a codeword that has
  retired. LLR nibbles of retired codewords are ignored.
- When both kinds can start, the repeated pass goes first. Repeated passes
  start in the order in which their sectors became ready.
- The extrinsic stream runs at most one pass ahead of the LLR stream: the
  first extrinsic beat of a pass is offered only after the last extrinsic
  beat of the previous pass, and LLR beats of a pass are taken from the
  cycle after its first extrinsic beat was transferred.
- Within a pass neither stream stalls on the block's side while at most
  four codewords hold slots as stragglers: ``det_llr_ready`` stays high and
  ``det_ext_valid`` stays high until the pass's last beat.

The block counts LLR beats itself. A beat that should be the first of a
pass and lacks ``det_llr_first``, a beat in mid-pass with ``det_llr_first``
set, and a repeated pass whose first ``det_llr_tag`` differs from the tag
sent, each count once in ``ERROR_COUNT.DET`` and are otherwise taken as if
they were correct. A beat with two of these errors counts once.

A codeword is ready for the decoder once the last LLR word of its pass has
reached its bank, a few cycles after the pass's last LLR beat.

Decoder interface
-----------------

The decoder reads one codeword at a time, 144 beats of 64 positions, and
later writes 144 beats of new extrinsics for it. Beat ``k`` (0 to 143) of a
codeword carries words ``2k`` (lane A, bits ``127:0``) and ``2k+1`` (lane B,
bits ``255:128``).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dec_rd_valid``
     - out
     - A read beat is offered; held with its data until transferred.
   * - ``dec_rd_ready``
     - in
     - The decoder takes the beat.
   * - ``dec_rd_data[255:0]``
     - out
     - Nibble ``n`` of lane A is ``sat(LLR - ext)`` at index ``32*(2k)+n``,
       and nibble ``n`` of lane B at index ``32*(2k+1)+n``.
   * - ``dec_rd_first``, ``dec_rd_last``
     - out
     - Beat 0 and beat 143 of the codeword.
   * - ``dec_rd_slot[2:0]``, ``dec_rd_tag[15:0]``, ``dec_rd_cw[1:0]``
     - out
     - Slot, sector tag and codeword index (0 to 3) of the codeword, on
       every beat.
   * - ``dec_wr_valid``
     - in
     - A write beat is offered.
   * - ``dec_wr_ready``
     - out
     - The block takes the beat. High out of reset, and low only while a
       write queue that a waiting beat needs has no room.
   * - ``dec_wr_data[255:0]``
     - in
     - New extrinsics, lane A for word ``2k`` and lane B for ``2k+1``.
   * - ``dec_wr_slot[2:0]``
     - in
     - Slot of the stream, read on its first beat.
   * - ``dec_wr_last``
     - in
     - Last beat of the stream.
   * - ``dec_wr_converged``
     - in
     - On the last beat: the codeword has converged.

``sat(x)`` clamps the 5-bit difference to a 4-bit range that depends on the
function revision. ``ext`` is zero on a codeword's first decode (global
iteration 1), and otherwise the extrinsic that the decoder wrote after the
previous decode.

.. list-table::
   :header-rows: 1

   * - Revision
     - Releases
     - Range of ``sat(x)``
     - A difference of -8 or less reads
   * - A
     - 1.0 to 1.3
     - -8 to +7
     - -8 (``4'b1000``)
   * - B
     - 1.4 to 1.6
     - -7 to +7
     - -7 (``4'b1001``)

Every difference from -7 to +7 reads the same in both revisions, so revision
B differs from A only where A reads -8. For example, LLR -8 with ``ext`` 0 (a
first decode), -8 with +1, -1 with +7 and -5 with +3 read -8 in revision A
and -7 in revision B, and +7 with ``ext`` -8 reads +7 in both. In functional
mode revision B never puts ``4'b1000`` on ``dec_rd_data``, so a decoder that takes its messages as
sign and magnitude with three magnitude bits can read every nibble. Nothing
else differs between the revisions in normal operation: the detector port,
the extrinsics that the decoder writes and that return to the detector, the
bank contents, the cycle on which every port moves, and the APB registers.
Revision B from release 1.6 also keeps the control transfer and the counter
refresh in step across a reset of one domain alone (see Control transfer and
Resets), which revision A and revision B's earlier releases do not. Each revision exists at the
three clocks of :doc:`spec` (base, raised revision and fast grade).

Codewords are read in the order in which they became ready, and codewords
of one pass in order of codeword index. With ``dec_rd_ready`` held high a
codeword takes 144 consecutive cycles.

Write-back
~~~~~~~~~~

A write stream is the beats up to and including one with ``dec_wr_last``.
Its slot is taken from its first beat. A stream is valid when its slot is in
decode, the slot's last read beat was transferred in an earlier cycle, and
no stream has yet been taken for that read. The outcomes are:

.. list-table::
   :header-rows: 1

   * - Stream
     - Outcome
   * - valid, 144 beats
     - Written. With ``dec_wr_converged`` the codeword retires and its slot
       is free at once. Without it, the codeword waits for a repeated pass,
       or retires as failed if it has reached the iteration cap (counted in
       ``FAIL_COUNT``).
   * - valid, fewer than 144 beats
     - The beats taken are written. The codeword retires as failed at the
       last beat; counted in ``ERROR_COUNT.WR``.
   * - valid, more than 144 beats
     - Beats 0 to 143 are written, the rest dropped. The codeword retires as
       failed at the last beat; counted in ``ERROR_COUNT.WR``.
   * - not valid
     - Every beat is taken and dropped; the slot table does not change.
       Counted in ``ERROR_COUNT.WR``.

A stream in error counts at its last beat, in ``ERROR_COUNT.WR`` only, also
on the decode that reaches the cap.

When two codewords are in decode with their reads ended, their streams may
come in either order, but one stream must end before the next begins.

Order rules
~~~~~~~~~~~

- The decoder-read stream and the write stream may run in the same cycles.
  Each bank takes a decoder read before a queued write and a queued write
  before a detector prefetch, so the read stream never waits.
- A write to an address is always in the bank before any later read of that
  address. A slot's extrinsics are never read by a repeated pass before its
  write-back has drained.
- A global iteration count is kept for each codeword. It is 1 on the first
  decode and rises by one at each repeated pass. The cap is sampled when the
  sector enters.

APB interface
-------------

APB3, 32-bit, on ``pclk``. A transfer has one wait state, because
``apb_pready`` rises in the second cycle of the access phase. After
``presetn`` rises, ``apb_pready`` rises at the earliest on the third ``pclk``
edge, so a transfer whose access phase begins on the first edge has two wait
states. Bits ``apb_paddr[1:0]`` are ignored.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x494C4201
     - Block identifier.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000004
     - ``[3:0] ITER_CAP``: global iterations before a codeword retires as
       failed, 1 to 15. A write of 0 stores 1.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000000
     - ``[0] CTRL_PENDING``: a control transfer to the core has not yet
       completed. ``CTRL_PENDING`` is free from the assertion of ``rst_n``
       until three ``pclk`` cycles after its release, and then reads 1 until
       the core has taken a value.
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0x00000000
     - ``[0] SECTOR``, ``[1] FAIL``, ``[2] WR_ERR``, ``[3] DET_ERR``: set
       when the APB copy of ``SECTOR_COUNT``, ``FAIL_COUNT``,
       ``ERROR_COUNT.WR`` or ``ERROR_COUNT.DET`` changes, including the
       return to 0 after a core reset. The first refresh after an APB reset
       sets no bit. A set and a write of 1 in the same cycle leave the bit
       set.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - The same bits. ``sts_irq`` is high while any enabled status bit is
       set.
   * - 0x014
     - ``SECTOR_COUNT``
     - RO
     - 0x00000000
     - ``[15:0]``: sectors whose four codewords have retired.
   * - 0x018
     - ``FAIL_COUNT``
     - RO
     - 0x00000000
     - ``[15:0]``: codewords retired at the cap without convergence.
   * - 0x01C
     - ``ERROR_COUNT``
     - RO
     - 0x00000000
     - ``[15:0] WR``: write streams in error. ``[31:16] DET``: detector
       framing and tag errors.
   * - 0x020
     - ``QUEUE_PEAK``
     - RO
     - 0x00000000
     - ``[3:0] LLR``: most entries held at once by any LLR write queue.
       ``[7:4] EXT``: the same for the extrinsic write queues. Both since
       the last core reset.

An access to any other offset completes with ``apb_pslverr`` high, reads 0
and changes nothing. A write to a read-only register is ignored without an
error. Bits that the table does not list read 0, and writes to them are
ignored. Counters wrap at 16 bits.

The counters are kept in the core. The APB side holds copies that are
refreshed by a handshake that runs continuously, so a read returns a value
at most 16 ``pclk`` cycles old. A counter read after its event has had that
time to cross shows the event.

Control transfer
~~~~~~~~~~~~~~~~

``CTRL`` reaches the core by a synchronized handshake. A transfer starts at
a write to ``CTRL``, at the end of an APB reset and at the end of a core
reset, and a transfer requested while another runs follows it. While
``rst_n`` is high, ``CTRL_PENDING`` reads 1 from the request until the core
has taken the value. A sector takes the core's value when its new-sector
pass starts, so a sector that entered before the transfer completed keeps
the old cap. Which sector is the first to get a value written in mid-sector
is free within that window.

After a core reset the core takes only a transfer that the APB side began
after the release. The first sector after the reset therefore uses the value
that ``CTRL`` holds when ``rst_n`` is released, or a later one. No pass starts
before that value has arrived. If ``pclk`` is stopped across the release, the
core waits until it runs. Revision A, and revision B in releases 1.4 and 1.5,
can take a transfer that the APB side raised before the release, with the
value that ``CTRL`` held then.

Status
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sts_irq``
     - out
     - Level interrupt, ``pclk`` domain, from a flop. It follows
       ``IRQ_STATUS`` and ``IRQ_ENABLE`` one ``pclk`` cycle later.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Hold at 0 in functional mode.
   * - ``scan_mode``
     - in
     - Test mode: bypasses the synchronizers and reset synchronizers, and
       enables every clock gate. Hold at 0 in functional mode. See Resets
       for when it may change.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs. Chain 7 is on ``pclk``, chains 0 to 6 on ``clk``.
   * - ``scan_out[7:0]``
     - out
     - Chain outputs. Undefined in functional mode (0 before scan
       insertion).

Resets
------

No port takes a transfer while the logic behind it is in reset.
``det_llr_ready``, ``det_ext_valid``, ``dec_rd_valid``, ``dec_wr_ready`` and
``apb_pready`` are cleared asynchronously when their domain's reset is
asserted, even with the clock stopped, and rise at the earliest in the
second clock cycle after the reset is released.

**Core reset alone** (``rst_n``). Every slot becomes free and every queue,
buffer and stream in flight is dropped. Memory contents are kept but are no
longer in use. A decoder write stream that continues across the reset is
taken and dropped as not valid. The detector and the decoder must drop
their work in flight at the same reset: a codeword that the decoder read
before the reset must never be written back after it, because the block
cannot tell it from a codeword read since, and an LLR stream of a pass
started before the reset must not continue. A write stream that crosses
the reset must end before the first decoder read after it. The core's
counters return to 0. A refresh in flight across the reset carries the
values from before it, and the APB copies show the zeros at the next
refresh. The APB registers keep their values, and the core requests a
control transfer. No pass starts until it has arrived, so the first sector
after the reset uses the cap that ``CTRL`` holds at the release, or a later
value.

**APB reset alone** (``presetn``). The APB registers return to their reset
values, and ``sts_irq`` falls at the first ``pclk`` edge of the reset. The
core keeps running on its current control values until the transfer that the
end of the reset starts brings it the defaults. The core's counters are kept, and the APB copies show them again
at their next refresh.

**Test mode changes** (``scan_mode``). ``scan_mode`` may change only while
``rst_n`` and ``presetn`` are both held low. Assert both resets, change
``scan_mode``, and release them afterwards, when entering test mode and when
leaving it. In each domain ``scan_mode`` and its complement select the internal
reset between the reset port and the reset synchronizer. While the port is
low, the synchronizer is cleared as well, so both inputs of the select are low
and the internal reset stays asserted whatever ``scan_mode`` does. Once the
reset has been released, both inputs are high, and a change of ``scan_mode``
can give a short low pulse on that domain's internal reset. In the two cycles
of a release, and in test mode with the port high, the synchronizer's output
can still be low, and a change of ``scan_mode`` then asserts or releases the
internal reset at once, off the clock.

Such a pulse clears the flops of ``det_llr_ready``, ``det_ext_valid``,
``dec_rd_valid``, ``dec_wr_ready`` and ``apb_pready`` at once, clock edge or
not, and masks the same five outputs while it lasts. A valid that falls this
way withdraws a beat that was never taken, and the next beat replaces it, so
the stream loses that beat. A ready that falls stalls its stream or adds an
APB wait state, but a pulse near a clock edge can be seen by some flops and
not by others on either side of the port. If the pulse covers a clock edge,
the registers of that domain with a synchronous reset can take their reset
values too, in part of the domain only. After a pulse, reset the block
before you use it again.

Performance
-----------

- A pass takes 9,216 cycles on the LLR stream from its first to its last
  transfer when the detector offers a beat every cycle.
- A codeword read takes 144 cycles from the first to the last beat when
  ``dec_rd_ready`` is held high.
- Read latency is four cycles from the registered request to data in the
  decoder port's output register.
