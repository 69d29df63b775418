Interleave buffer specification
===============================

The interleave buffer (level and top module ``ilb``) keeps the four LDPC
codewords of a 4 KB sector between the soft detector and the LDPC decoder for
all global iterations. It is one flat hardened block in ASAP7 with 18 SRAM
macros and about 50,000 placed cells. The core clock runs at 1.06 GHz in the
base revision, at 1.10 GHz in the raised revision and at 1.25 GHz in the fast
grade, both reached by timing ECO on the routed base database. Ports, registers and resets are
specified in :doc:`interface`, and this document describes how the block
implements them.

Data layout and bank map
------------------------

:doc:`interface` gives the data layout, from track position to codeword, index
and word. Each of the nine bank pairs holds one LLR bank and one extrinsic
bank, each a ``fakeram_256x128`` of 256 words of 128 bits. Word ``w`` (0 to 287) of slot
``s`` lies in bank ``b = (w + s) mod 9`` at address ``a = 32*s + (w div 9)``.
Both kinds of bank use the same map, so LLR bank ``b`` and extrinsic bank
``b`` hold the same positions at the same address. Each slot uses 32
addresses of every bank, and eight slots fill the 256 words.

The design relies on two properties of the map.

- A decoder beat carries words ``2k`` and ``2k+1`` of one slot. They lie in
  banks ``(2k+s) mod 9`` and ``(2k+s+1) mod 9``, which always differ, and each
  LLR word meets its extrinsic word in the same pair. The two lanes of a beat
  therefore never compete for a bank, and the subtraction stays inside the
  pair.
- The detector completes word ``w`` of all four codewords of a sector in the
  same 32 cycles. The four slots differ and are all below 9, so the four words
  go to four different banks.

Because 2 is invertible modulo 9, a codeword read touches every bank in exactly
two of every nine beats, and so does a write-back stream. Bank and address
come from counters stepped modulo 9, and no divider is used.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 50 14

   * - Unit
     - Module
     - Function
     - Cells (estimate)
   * - Bank pair (x9)
     - ``ilb_bank_pair``
     - LLR and extrinsic SRAM, a write queue for each, arbitration, LLR minus
       extrinsic with saturation, read register, lane drivers
     - 2,600 each at ``WQ_DEPTH = 2``
   * - Write queue (x18)
     - ``ilb_write_queue``
     - ``WQ_DEPTH`` entries of 128 data bits and 8 address bits
     - in the pair
   * - Read lanes
     - ``ilb_read_lanes``
     - AND-OR of the nine pairs onto lanes A and B (256 bits) and onto the
       detector return lane (128 bits)
     - 2,500
   * - Decoder port
     - ``ilb_dec_port``
     - read requests and credits, output register and five-beat FIFO, write
       skid buffer, write addresses and distribution to the pairs
     - 6,000
   * - Detector port
     - ``ilb_det_port``
     - input skid buffer, gather (4 x 128 bits), scatter (4 x 128 bits,
       double-buffered), prefetch requests
     - 3,600
   * - Slot table and scheduler
     - ``ilb_sched``
     - per-slot state, sector tag, codeword index, iteration count,
       convergence, choice of pass and decode
     - 1,500
   * - APB register file
     - ``ilb_apb_regs``
     - registers on ``pclk``, synchronizers and handshakes to the core
     - 1,000
   * - Wrappers
     - ``ilb_sram``, ``ilb_clock_gate``, ``ilb_sync``, ``ilb_reset_sync``
     - the macro, the ICG cell, a two-flop synchronizer, a reset synchronizer
     -

The units add up to about 38,000 cells before scan, clock tree and repair.
``WQ_DEPTH`` (1 to 3) is the sizing parameter, and each step of it moves about
4,900 cells. Cells are counted at the first synthesis and placement, and
``WQ_DEPTH`` is then set to come nearest 50,000 placed cells. You can choose
the depth on the make command line without editing a file.

Read pipeline
-------------

Decoder reads have the highest priority at every bank, so their latency is
fixed. The pipeline has these registers.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Stage
     - Register
     - Work in the cycle before it
   * - R0
     - request register in ``ilb_dec_port``
     - credit check, slot and beat selection, bank and address of both lanes
   * - R1
     - bank control register in each pair
     - broadcast to the nine pairs, bank match, choice between read, queue
       head and prefetch
   * - R2
     - SRAM array (macro clock edge)
     - local wire to the macro pins
   * - R3
     - read register in each pair
     - SRAM access, LLR minus extrinsic, saturation
   * - R4
     - decoder-port output register, or a FIFO entry when it is full
     - lane AND-OR across the pairs and the wire across the macro field

Subtraction and saturation sit in the cycle of the SRAM access, ahead of the
read register. The cycle after it then carries only the lane select and the
wire, and 256 bits cross the macro field instead of 512. The lane enables are
registered at R1 and R3 in every pair, so the grant never fans out across the
die. On a codeword's first decode the pair forces the extrinsic to zero.

The read buffer holds six beats, for the following reason. The request
generator grants a beat in cycle ``t`` only while it holds a credit. The beat
is in R0 in cycle ``t+1`` and reaches the output register, or the FIFO, in
cycle ``t+5``. If the decoder takes it in that cycle, the pop is registered,
and the credit counter sees it in cycle ``t+6``. A credit is therefore held
for six cycles (``t`` to ``t+5``), and a beat in every cycle needs six
credits, which are the output register and a five-beat FIFO behind it. With
five, only five beats leave in six cycles, and a codeword read takes 173
cycles instead of 144. The counter uses the registered pop because
``dec_rd_ready`` arrives late in the cycle and the credit drives the grant and
its broadcast to nine pairs.

``dec_rd_ready`` and ``det_ext_ready`` act directly on their output registers
and FIFOs. Every other port output, ready included, comes from a flop, every
data input lands in a flop, and each input stream has a two-entry skid buffer.
The five handshake outputs (``det_llr_ready``, ``det_ext_valid``,
``dec_rd_valid``, ``dec_wr_ready``, ``apb_pready``) pass one AND gate with a
copy of their domain's synchronized reset after the flop. Their flops are
cleared asynchronously, but a simulation that starts with the synchronized
reset already low sees no edge, and the gate keeps the ports low in reset
from any start state.

The decoder write port checks a stream against the slot table behind its
skid buffer, never in the cycle of the transfer. Each skid entry keeps the
raw beat and a copy of the scheduler's per-slot "stream expected" flags as
they stood when the beat arrived, so a stream is judged exactly as
:doc:`interface` says, and ``dec_wr_slot`` reaches only flops.

Bank arbitration and write queues
---------------------------------

Each SRAM is single-port. In every cycle a pair grants each bank to one access
in this order:

1. a decoder read, which takes both banks of the pair,
2. the head of the bank's write queue,
3. on the extrinsic bank only, a detector prefetch read.

The decoder's read stream and its write-back stream each use a bank in two of
every nine beats, four or five beats apart. A write that meets a read waits one
cycle, or two at a codeword boundary, where the last beat of one read and the
first of the next can use the same bank.

Each queue has ``WQ_DEPTH`` entries, three in this design. Within one write
stream a bank gets a word every four or five beats, and a queue head waits at
most two cycles. An entry's credit returns four cycles after its beat is
taken, plus that wait, so at depth 1 a write that waits behind a decoder read
can hold its own stream for one or two cycles. From depth 2 on, one stream
never waits. Two streams sent back to back can bring two writes to one bank
sooner. When the second stream's slot lies one
to three below the first's, modulo 9, the two writes come in consecutive
cycles. For example, the last beat of the stream for slot ``s+1`` writes word
287 to bank ``(s+1+287) mod 9 = s``, and the first beat of the stream for slot
``s`` writes word 0 to the same bank. The second write then takes the second
entry. In every other order but the next slot up, the two writes come two or
three cycles apart and take the second entry only when a decoder read of that
bank holds the first. The decoder may send its streams in any of these
orders, because it may write back two codewords whose reads have ended in
either order. No traffic fills a third entry. The next word for that bank
comes four beats after the second, by which time the first write has left its
entry even after the longest wait. The workload sends its streams in slot
order and never fills a second entry (``QUEUE_PEAK`` reads 1).

The queue load run (``test=queue_load``) sends every pair of codewords back
to back in the order above while the detector streams a repeated pass with
four stragglers. Its figures at each depth show what the depth buys (``make
bench-depths`` at commit afdacc2; run record of the write queues under load).

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 20 20

   * - ``WQ_DEPTH``
     - Peak, LLR queues
     - Peak, extrinsic queues
     - Detector stall cycles
     - Cycles with a write beat waiting
   * - 1
     - 1
     - 1
     - 0
     - 50
   * - 2
     - 1
     - 2, in banks 0, 2, 4 and 6
     - 0
     - 0
   * - 3
     - 1
     - 2, in banks 0, 2, 4 and 6
     - 0
     - 0

At depth 1 the second write waits in the decoder port's skid buffer, and
``dec_wr_ready`` is low for about four cycles at each such pair of streams.
The detector does not stall at any depth. Depth 2 thus buys a write-back
stream that never waits, and depth 3 buys nothing in function, so the depth is
the size parameter: depth 3 comes nearest the planned 50,000 placed cells
(43,876 placed at depth 3, 42,243 at depth 2, 35,954 at depth 1; see the run
record of the write-queue depth). At depth 1 a write that finds the entry
still held stalls its stream, and the requirements accept detector stalls of
up to 2% of cycles there.

A full extrinsic queue lowers ``dec_wr_ready``. A beat accepted at the port
reaches its queue a few cycles later, so the credit counts writes in flight as
well as entries held.

The LLR queues' credits stay inside the block, and ``det_llr_ready`` follows
only the gather and the pass bookkeeping. The gather holds one set of four
words: a finished word goes to the LLR queues on the same edge at which the
next beat overwrites its first nibble, which is safe because an LLR queue
always has room (an assertion checks it), and saves 512 flops against two sets. No LLR bank gets a second word within 32
cycles, because each codeword completes one word every 32 cycles and the four
words of a group go to four banks. A queue entry has therefore always drained
before the next word arrives. A full-queue rule at the port would stall the
detector once every 32 cycles at depth 1 (3.1%), for nothing.

A read never overtakes a queued write to the same address. The scheduler's
order makes it impossible. A slot is read by the decoder only after its pass's
last LLR word has reached the bank, and it is prefetched only after its
write-back has drained. An assertion in every pair checks the rule in
simulation.

"Drained" is a bounded time, not a count of entries. A queue head waits only
for decoder reads of its own pair, which reach a pair in at most two
consecutive cycles (only a codeword boundary repeats a pair), so every head is
granted within two cycles, and an assertion in every queue checks it. With at
most three entries the last write of a stream is in the array within
1 + 3 x 3 + 1 = 11 cycles of leaving the skid buffer. A slot therefore counts
as drained 16 cycles after the last beat of its write-back, and the codewords
of a pass count as in their banks 8 cycles after the pass's last LLR word was
queued (an LLR queue gets one word per 32 cycles).

Prefetch
--------

The scatter holds two sets of four 128-bit extrinsic words. While the detector
port sends 32 beats from one set, the four words of the next group are read
into the other. A word holds 32 indices and every codeword advances by one
index per beat, so the four prefetch reads of a group have a budget of 32
cycles, from the first request to the last word in the scatter buffer.

Only one ungranted prefetch request is outstanding in the block at a time. The
detector port sends a request to the target pair, which grants it when its
extrinsic bank has no decoder read and no queued write to serve. The pair
returns a registered grant, and the detector port sends the next request only
after it has arrived. Granted reads then return on the 128-bit detector lane in
different cycles. An assertion checks that at most one pair drives that lane
in any cycle.

The worst case is counted as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Cycles
   * - Request loop, four times (request register, the pair's bank control
       register, the grant register in the detector port)
     - 4 x 3 = 12
   * - Wait at a codeword boundary, once in 32 cycles (two reads and two
       queued writes)
     - 4
   * - Wait elsewhere, three times (one read and one queued write)
     - 3 x 2 = 6
   * - Return of the last word (SRAM, read register, lane to the scatter)
     - 3
   * - Total, against a budget of 32
     - 25

A codeword read lasts 144 beats, so no 32-cycle window holds two codeword
boundaries. The bank-pair model checks the budget at depths 1 and 2.

Slot table and passes
---------------------

Each of the eight slots holds one codeword and moves through these states.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - State
     - Meaning
     - Leaves for
   * - free
     - holds no codeword
     - detect, when a new sector takes the slot
   * - detect
     - the codeword is in a detector pass
     - wait for decode, when the pass's last LLR word is in its bank
   * - wait for decode
     - queued for the decoder in the order of readiness
     - decode, when its read starts
   * - decode
     - read by the decoder, then written back
     - free when the codeword retires, otherwise written
   * - written
     - its write-back has drained, and it waits for the sector's next pass
     - detect, with the sector's other unretired slots

A codeword retires when its write-back carries convergence, when it reaches the
iteration cap, or on a stream error (see :doc:`interface` for the outcomes of
each write stream). The iteration count starts at 1 on the first decode and
rises at each repeated pass. The cap is sampled when the sector enters.

A detector pass is an event of the whole sector. A repeated pass starts only
when every unretired codeword of the sector is in written, that is, decoded
and drained. Those slots then enter detect together. Without this join the
scatter could prefetch a straggler that is still in decode, and send the
detector stale extrinsics that the late write-back then overwrites (R1).

The scheduler chooses the next pass in this order.

1. A repeated pass whose sector is ready. Sectors go in the order in which
   they became ready.
2. A new-sector pass, only while ``det_new_avail`` is high and four slots are
   free, and after a core reset only once the control transfer that the core
   asked for has arrived.

An offered first beat must stay on the port until it is taken. A new-sector
pass offered to a detector with no new sector would hold the port for good
and block the repeated pass of the last sector read (S1). The block offers one
only while ``det_new_avail`` is high, and the detector keeps it high until it
has taken that beat.

Write beats are taken only for a slot in decode whose read has ended, and
exactly 144 of them. A stream that disagrees with the slot table is taken and
dropped up to ``dec_wr_last`` and counted, so that the port cannot hang (R6).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``core_clk``
     - ``clk``
     - 943.3 ps, 909.0 ps in the raised revision, 800.0 ps in the fast grade
     - 10 ns
   * - ``apb_clk``
     - ``pclk``
     - 5 ns, asynchronous to ``core_clk``
     - 10 ns

Setup uncertainty is 3% of each clock's period. The raised revision and the
fast grade keep the base figure of 28.3 ps, because all three share one
limits file. Hold
uncertainty is 8 ps. Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0.
Mode ``shift`` holds ``scan_mode`` at 1 and leaves ``scan_en`` free, so that
shift and slow capture are both timed. Port delays count from the mean clock
arrival at the block's registers.

Each domain has a reset that is asserted asynchronously and released through
``ilb_reset_sync`` two edges after the port rises. Core flops use the
synchronized reset synchronously, because ASAP7 has no scan flop with an
asynchronous reset. The five port handshake flops (``det_llr_ready``,
``det_ext_valid``, ``dec_rd_valid``, ``dec_wr_ready``, ``apb_pready``) are
cleared asynchronously by their domain's synchronized reset, so that no port
accepts a transfer while its logic is in reset, even with the clock stopped.
Every clock-gated group with a reset value has the reset ORed into its gate
enable, or a gated counter would keep its old value through a reset (R5). In
``scan_mode`` the synchronizers and reset synchronizers are bypassed, and scan
chains never mix the two clocks. The bypass selects each synchronized reset by
``scan_mode`` and its complement, so a change of ``scan_mode`` after a reset is
released can pulse that reset and clear the four asynchronously reset
registers (``ready_q`` in ``ilb_skid_buffer`` and in ``ilb_apb_regs``,
``extrinsic_valid_q`` in ``ilb_det_port``, ``read_valid_q`` in
``ilb_dec_port``), and ``scan_mode`` may therefore change only while both
resets are asserted (see :doc:`interface`, Resets).

``CTRL`` reaches the core by a request and acknowledge handshake through
``ilb_sync``. The APB side holds the value in a register that does not change
while a transfer runs, raises the request, and waits for the core's
acknowledge before it lowers the request again. A transfer starts at a write to ``CTRL``, at the end of an APB
reset, so that the core takes the defaults (R11), and at the end of a core
reset. In the last case the core asks the APB side for a transfer, and in
revision B it takes only one that the APB side began after the release. No
pass starts until it has arrived, even with ``pclk`` stopped across the
release, so that the core never runs on a value older than the one that
``CTRL`` holds at the release (S3). The core samples its copy when a sector
enters. Counters cross back by a handshake that refreshes continuously, and
in revision B the snapshot holds while the APB side may capture it, across a
reset of either domain. Revision A, base S's function, clears its half of
each handshake in its own domain's reset, and can take a transfer raised
before the release or load the snapshot under a capture (section "Revision
B").

Array indices
-------------

Two arrays have a number of entries that is not a power of two, so the
pointers that read them have codes past the last entry. They are the decoder
port's FIFO (``fifo_q``, five entries) and, at ``WQ_DEPTH`` 3, each write
queue (``entry_q``, three entries). Each pointer below is cleared by the
synchronized core reset, and in every other cycle it either holds or steps
by one, returning to 0 from the last entry. From the first reset on it can
therefore hold only the codes of real entries, whatever the ports do. The step
does not depend on the FIFO or queue count, so this holds even if an overflow
occurred.

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 34

   * - Read
     - Pointer
     - Returns to 0 from
     - Steps on
   * - ``fifo_q`` (entries 0 to 4) in ``ilb_dec_port``, into the output
       register
     - ``fifo_read_pointer``, 3 bits
     - 4
     - ``fifo_pop``: the output register is free and the FIFO holds a beat
   * - ``entry_q`` (entries 0 to 2) in ``ilb_write_queue``, head address to
       the bank arbiter
     - ``head_pointer``, 2 bits
     - 2
     - ``head_grant``: the arbiter grants the head
   * - ``entry_q``, data of the entry that is written to the SRAM
     - ``release_pointer``, 2 bits
     - 2
     - ``release_entry``: the cycle after a grant

The pointers use the synchronized reset synchronously, but the two ``clk``
edges that release it both find it low, so every pointer is 0 when the core
leaves reset, even if the clock was stopped while ``rst_n`` was low. At
depths 1 and 2 the queue pointers return to 0 from ``WQ_DEPTH`` - 1 in the
same way.

At an unused code, simulation reads X and the netlist may return any value,
which can differ from one synthesis to the next. That value is never used,
because no pointer holds an unused code in functional operation. A pointer can
take one only before the first reset or through the scan chains in test mode,
and ``scan_mode`` changes only while both resets are asserted (see Clocks,
resets and modes), so every pointer is cleared again before the core runs. A
guard against the unused codes is not needed, and at the write-data read it
would add logic to the worst SRAM input path, which ends at the macro's write
data pins.

``make bench-bounds`` checks these pointers directly. It binds an assertion
into every decoder port and write queue that fails at any ``clk`` edge outside
the synchronized reset where ``fifo_read_pointer`` is above 4, or
``head_pointer`` or ``release_pointer`` is ``WQ_DEPTH`` or more, and runs the
bench's default runs with it on the RTL in four states, at the default depth
only. Its case, ``make bench-bounds-case``, lowers every bound by one entry and
is seen to fail in the backpressure run, which takes the FIFO read pointer to
4 and every queue pointer to 2. At commit 92f1215 all 13 runs passed and the
case failed at all 37 pointers. The other checks cover parts of the argument:

- The reset check that ``make bench`` and ``make bench-sim`` bind into every
  unit (RTL only) checks that each pointer is 0 at every clock edge in reset.
- The RTL asserts that the FIFO is never pushed while it holds five beats and
  that no write queue is pushed while full without a release. Those keep the
  contents of the entries right, not the pointers in range.
- In the four-state runs, a FIFO read past the end would make
  ``dec_rd_first``, ``dec_rd_last``, ``dec_rd_slot``, ``dec_rd_tag`` and
  ``dec_rd_cw`` unknown while ``dec_rd_valid`` is high, which the bench
  fails. A write-queue read past the end would show only where its unknown
  address or data reached a port that the bench compares. The bank-pair model
  counts queue entries and has no pointers.

Memories
--------

The 18 banks are ``fakeram_256x128`` macros behind ``ilb_sram``. Each is
16.72 x 84 um, with every signal pin on its left edge on M4 (138 inputs, 128
outputs and the clock). Clock to output is 218 ps, and setup and hold are
50 ps. The kit gives only a typical Liberty view, so the macro carries a 10%
derate in the constraints, and every figure that rests on it is an estimate.
The macro has no write mask, so every write is a full 128-bit word.

The kit's simulation model ORs each write into the old word (R4). The
project's simulations therefore use a model of their own,
``tb/models/fakeram_256x128.sv``, which overwrites. It returns the old word in
a write cycle, as the kit's does, and drives X while ``ce_in`` is low. The
sign-off configuration names it as the macro's model.

Floorplan
---------

The outline is an L. The notch at the top right, about a quarter of the
bounding box, holds the analog front end's calibration block and carries no
cell, row, pin, wire or strap of this block on any layer.

Each bank pair is the extrinsic macro, mirrored (MY), a 20 um channel and the
LLR macro (R0), so that both pin edges face the channel. The channel holds both
write queues, the subtractors, the read register and the lane drivers. With a
halo of 1 um on each macro its rows are 18 um wide, which gets them taps (rows
under 14 um beside a macro get none, R8). Neighbouring pairs abut back to back.

The rows of pairs fix the widths of the arms, and the area sets their heights.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Quantity
     - Derivation
     - Value
   * - Pair
     - 2 x 16.72 + 20
     - 53.44 x 84 um
   * - Bottom row, six pairs
     - 6 x 53.44
     - 320.64 um
   * - Left row, three pairs
     - 3 x 53.44
     - 160.32 um
   * - Arm widths
     - rows rounded up
     - 325 um and 165 um
   * - Macro area
     - 18 x 16.72 x 84
     - 25,281 um2
   * - Cell area (estimate)
     - 50,000 cells at 0.17 um2
     - 8,500 um2
   * - Core area at 48%
     - (25,281 + 8,500) / 0.48
     - 70,377 um2
   * - Arm heights
     - see below
     - 143 um and 147 um
   * - Bounding box
     - 325 x (143 + 147)
     - 325 x 290 um (94,250 um2)
   * - Notch
     - (325 - 165) x 147
     - 160 x 147 um (23,520 um2, 25%)
   * - Core (the L)
     - 94,250 - 23,520
     - 70,730 um2
   * - Utilization
     - 33,781 / 70,730
     - 47.8%

The heights follow from two conditions. The L must have the core area,
``325*h + 165*n = 70,377``, where ``h`` is the height of the bottom arm and
``n`` the height of the notch. The notch must be a quarter of the box,
``160*n = 0.25 * 325 * (h + n)``, which gives ``n = 1.032*h``. Together they
give ``h = 142.1`` and ``n = 146.6`` um, rounded up to 143 and 147 um.
Utilization counts standard cells, taps and macros over the L.

These figures are the first outline. The outline is fixed at RTL freeze from
the measured placed area, at 48% utilization with the same arm widths. The
frozen outline's left arm is 8.91 um taller: the bounding box is 325.08 x
298.89 um, the notch 159.84 x 155.79 um (25.6% of the box), and the die
72,262 um2 (run record of the RTL freeze). The drawing below shows the first
outline.

.. code-block:: text

          x=0                           x=165                           x=325
             apb_*, sts_irq, pclk, presetn, scan_*
   y=290  +-----------------------------+
          | APB, CDC, test              |
   y=257  |.............................|
          | [P6]     [P7]     [P8]    |#|    notch, 160 x 147 um,
          |                           |#|    for the calibration block
   y=173  |.............................|
   det_*  | detector, scheduler         |
   y=143  |                             +-------------------------------+
          | [P0]     [P1]     [P2]     [P3]     [P4]     [P5]         |#|
          |                                                           |#|
   y=59   |.............................................................|
          | read lanes, output FIFO, write skid buffer, requests        |
   y=0    +-------------------------------------------------------------+
                    dec_*, clk and rst_n pins, x = 47 to 274 um

          one pair:  [ extrinsic, MY |pins]   18 um rows   [pins| LLR, R0 ]
                     <---- 16.72 um ----><------ 20 um ------><---- 16.72 um ---->

Each row of pairs is flush to the left edge of its arm. The strip that remains
at the right end of each row (4.36 um and 4.68 um, shown as ``#``) carries a
hard placement blockage. The decoder-port strip lies under the bottom row. The
detector unit and the scheduler sit at the left edge where the arms meet, and
APB, CDC and test logic at the top of the left arm.

The lane buses run under the bottom row and are ORed in each pair as they
pass, in the pairs' physical order. The left arm's three pairs join them at
the inner corner, and the longest lane path is about 450 um. The write buses
to the pairs run the other way. The floorplan script places the macros on the
track grid, with their halo, and finds them by query.

Spare cells
~~~~~~~~~~~

From release 1.5 the base carries spare gates, so that a logic fix found
after the base layers are fixed costs metal masks only. The spares are
placed by ``flow/spares.tcl`` after global placement, when every unit has its
place, and detailed placement legalizes them with the rest. The plan follows
each unit's cell area and place, not any one change.

The spares come in kits. A kit holds 16 gates and its own tie cell, 1.74 um2
in all, and covers every two- and three-input function with at most three
gates, in the inverting and the non-inverting form that synthesis uses most
in this design (AO and OA gates make up a third of its logic).

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Cell (LVT)
     - In a kit
     - Use
   * - ``INVx2``
     - 2
     - inversion, and the complement of a new signal
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a new branch to far loads, or a load split off a driver that can't
       carry it
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 1 each
     - two-input functions
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - three-input functions
   * - ``AOI21x1``, ``OAI21x1``, ``AO21x2``, ``OA21x2``
     - 1 each
     - and-or and or-and of three inputs
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - two-way multiplexing and four-input and-or
   * - ``TIELOx1``
     - 1
     - holds every input of the kit low

Every spare is LVT, the flavour of most cells on the block's paths, so that
a spare on a path times as the cells around it and the SLVT share does not
change. A fix that needs more speed takes the fast grade's route, a timing
ECO with new base layers.

The plan holds no spare flip-flops. A spare flop would have to be in the
netlist before the scan chains are stitched, after the first global
placement, so that it shifts in a chain, and its clock pin would join the
tree that is balanced to the skew target. The spares go in after global
placement, where every unit has its place, so a flop there would stand
outside every chain. A change that needs a new register therefore costs new
base layers, as revision B did in release 1.4.

The block's core is cut into tiles of 30 um. Each tile that holds at least
5 um2 of logic gets a cluster of whole kits, at least one. The kits of a
cluster add up to a share of the logic cells' area in the tile.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Units
     - Share
     - Reason
   * - Bank pairs, read lanes, slot table and scheduler, reset synchronizers,
       glue
     - 2%
     - the core's own function, which changes with the RTL
   * - Decoder port, detector port, APB register file
     - 4%
     - the ports' framing, formats and register map follow the neighbouring
       blocks, so a change in a neighbour (the decoder's read format, for
       one) lands in them

A cell that synthesis named after its unit belongs to that unit, and any
other cell (repair buffers and the logic that synthesis left unnamed) to the
unit of most of the cells that it drives. A cluster stands at the logic cell
nearest the centre of its tile's logic, one kit to every second row.

On release 1.3's netlist and floorplan, the plan gives 54 clusters and 136
kits, 2,312 cells and 236.0 um2, which is 2.8% of the 8,489 um2 of logic
cells at global placement (each unit's figure is in the run record "Spare
cells of base S"). The share lies in the usual range of 1% to 5% of the cell
area, at its lower half, because the block is a datapath of many copies (nine
pairs, 64 nibbles a lane) in which a fix repeats over few cell types. The
utilization over the L at placement rises from 48.0% to 48.3%, and
the outline stays release 1.3's.

Each kit's inputs are tied low through its own tie cell, its outputs are left
open, and every name starts with ``spare``: ``spare_C_R_K_CELL_N`` for cell
N of kit K in the tile at column C and row R, and ``spare_C_R_K_tielo`` and
net ``spare_C_R_K_tie`` for its tie. The spares and tie nets are kept against
repair, so the flow neither sizes nor removes them.

On base S, every logic cell lies within 69.2 um of a spare of each type,
and 95% of them within 20 um (``scripts/spare_reading.py plan`` on the routed
DEF). The farthest cells stand in tiles whose logic is under the 5 um2 that
earns a cluster.

A metal-only change connects spare inputs to the logic instead of the tie
net, and loads to spare outputs. It adds, removes, resizes and moves no cell,
fill and tie cells included: a tie cell whose kit is fully used stays in
place with no load. A spare that the change uses loses its keep flag, so
later timing rounds may size it like any other cell. A driver whose edge at
SS would pass 250 ps (the library allows 320 ps) drives a spare buffer within
20 um instead of its loads, since no cell may be resized.

Pins
----

Signal pins lie on M4 on the left edge and on M5 on the top and bottom edges.
M5 also carries a strap pair every 5.4 um (see `Power grid`_), and the pins
skip the tracks under it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 8 12 30

   * - Edge
     - Ports
     - Pins
     - Pitch
     - Span
   * - left, y = 143 to 173 um
     - ``det_*``
     - 72
     - 0.336 um (7 M4 tracks)
     - 72 x 0.336 = 24.2 um
   * - bottom, centred under the bank field
     - ``dec_*``, ``clk``, ``rst_n``
     - 546
     - 0.384 um (8 M5 tracks)
     - 13 pins in every 5.4 um, 546 / 13 x 5.4 = 226.8 um
   * - top of the left arm
     - ``apb_*``, ``sts_irq``, ``pclk``, ``presetn``, ``scan_*``
     - 102
     - 0.768 um (16 M5 tracks)
     - 6 pins in every 5.4 um, 102 / 6 x 5.4 = 91.8 um

The bottom edge is the densest. Its block runs from about x = 47 to 274 um,
with the write pins on the left, ``clk`` and ``rst_n`` at the centre and the
read pins on the right. No pin lies on the right edge or on the notch's edges.
The supply pins are on M8 and M9.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch of one net
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps, also over each macro's M4 supply pins
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal straps
     - 0.288 um
     - 5.4 um
   * - M7
     - signals, and the vias up to M8
     -
     -
   * - M8
     - horizontal top mesh, block pins
     - 0.544 um
     - 10.8 um
   * - M9
     - vertical top mesh, block pins
     - 1.6 um
     - 21.6 um

The M5 pitch follows from the static IR limit of 3% per rail. The figures
below are an estimate until the power run on the routed netlist gives the
activity. M8 is narrower than M9 because the grid's via stacks from M5 to M8
draw an M6 pad as tall as the M8 strap is wide, and the kit allows M6 shapes
at most 0.64 um tall (rule M6.W.2).

Power. The 18 macros are taken at 3 mW each, 54 mW. The logic is estimated at
about 40 mW at 1.06 GHz and 0.70 V (TT).

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Part
     - Basis
     - Power
   * - Flops and clock tree
     - 12,000 flops x 0.8 fJ a cycle x 1.06 GHz, doubled for the tree
     - 20 mW
   * - Gates
     - 38,000 cells x 15% activity x 1.2 fJ x 1.06 GHz
     - 7 mW
   * - Lane and write buses
     - 512 bits x 0.5 activity x 80 fF x (0.70 V)\ :sup:`2` x 1.06 GHz
     - 11 mW
   * - Leakage
     - TT
     - 1 mW
   * - Block
     - 54 + 40 mW at 0.70 V
     - 94 mW, 134 mA

Current density. A macro draws 3 mW / 0.70 V over 1,404 um2, or
3.05 uA/um2. The pair channels hold 62% of the cells and so about 25 mW of the
logic over 9 x 18 x 84 = 13,608 um2, or 2.6 uA/um2. The grid is sized for
J = 3.1 uA/um2 over the whole bank field.

Budget. 3% of 0.70 V is 21 mV per rail. The chip's drop down to the block's
pins adds to the block's own, so the block is designed for half of it,
10.5 mV, and the rest is left to the chip.

Drop. The resistances are the kit's. The rails are M1 (70.4 ohm/um) and M2
(46.2 ohm/um) in parallel, 27.9 ohm/um. M5 has 19.3 ohm/um at its minimum width
of 0.024 um, so 3.86 ohm/um at 0.12 um. M8 and M9 are taken at 0.4 ohm/sq,
0.735 ohm/um for M8 at 0.544 um and 0.25 ohm/um for M9 at 1.6 um. A cut has 17.2 ohm (V1 to V3), 11.8 ohm (V4 and V5),
8.2 ohm (V6 and V7) or 6.3 ohm (V8). A strap of resistance ``r`` per um that
collects a current ``i`` per um between two feed points ``L`` apart drops
``i * r * L^2 / 8`` at its middle.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Segment
     - Arithmetic
     - Drop
   * - M1 and M2 rails between M5 straps
     - J x 0.54 um x 27.9 ohm/um x 5.4\ :sup:`2` / 8
     - 0.17 mV
   * - Vias M2 to M5
     - J x 0.54 um x 5.4 um = 9.0 uA, through (17.2 + 17.2 + 11.8) ohm
     - 0.42 mV
   * - M5 strap between M8 straps
     - J x 5.4 um x 3.86 ohm/um x 21.6\ :sup:`2` / 8
     - 3.77 mV
   * - Vias M5 to M8, 2 x 2 cuts a level
     - J x 5.4 um x 21.6 um = 362 uA, through (11.8 + 8.2 + 8.2) ohm / 4
     - 2.55 mV
   * - M8 strap between M9 straps
     - J x 21.6 um x 0.735 ohm/um x 21.6\ :sup:`2` / 8
     - 2.87 mV
   * - Vias M8 to M9, 4 x 14 cuts
     - J x 21.6 um x 21.6 um = 1.45 mA, through 6.3 ohm / 56
     - 0.16 mV
   * - Total
     -
     - 9.9 mV (1.42%)

The M5 straps take the largest share. Given 4 mV of the budget, their pitch
must be at most 4 mV / (J x 3.86 ohm/um x 21.6\ :sup:`2` / 8) = 5.7 um, and
5.4 um (100 sites) is chosen. Over each macro that puts three straps of each
net across its M4 supply pins. The M9 pitch of 21.6 um is four M5 pitches.
The estimate takes M8 at that pitch too, and the drop at sign-off (below)
halved it. Nothing of the grid enters the notch.

Drop at sign-off
~~~~~~~~~~~~~~~~

The estimate spreads 3 mW of each bank over the bank's area. Sign-off's
``ir`` check gives a bank the power of its Liberty view on the workload,
3.0 mW, and adds the 3 mW of the limits, so a bank draws 6.0 mW, or 8.5 mA.
It draws that current at the middle of the bank's M4 supply pins, where it
ties all of them together. The current comes down from M9 through the few M8
straps and M5 to M8 stacks that cross the bank, so the banks, not the cells,
carry the block's worst drop. With M8 at 21.6 um, the stacks took 3.4 mV of a
bank's drop on VDD on average, the M8 straps 2.1 mV and the bank's own M4
pins 2.7 mV, and four banks dropped more than 10.5 mV, the worst 12.9 mV.

Each M6 gap therefore holds an M8 strap, which makes M8 10.8 um per net and
doubles the stacks over every bank. The straps keep their 0.544 um, so that
the stacks' M6 pads stay within M6.W.2, and signals, which stop at M7, lose
only the M6 and M7 tracks under the added stacks. Sign-off on the routed base
then measures the following (run record of the power grid budget).

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Where
     - With M8 at 21.6 um
   * - VDD
     - 7.4 mV (1.05%)
     - extrinsic bank of pair 6
     - 12.9 mV (1.85%)
   * - VSS
     - 5.5 mV (0.78%)
     - extrinsic bank of pair 5
     - 10.8 mV (1.54%)

Both are within the 10.5 mV that the block is given. The worst standard cell
drops 4.2 mV on VDD and 3.6 mV on VSS, most of it in its M1 and M2 rails.

Clock tree
----------

The core clock enters at the bottom edge under the bank field. The tree serves
about 12,000 flops, the clock gates and the 18 macro clock pins, and each pair
has its own branch. At TT the planned insertion delay is under 300 ps and the
skew between registers within 30 ps. Registers on port paths stay within 30 ps
of the mean arrival, from which the port delays count. Clock nets keep the
least width on M5 to M7 and are routed there at double spacing. A double width
is not allowed, because the PDK forbids even multiples of the least width on
those layers (rules M5.W.3, M6.W.3 and M7.W.3), and the next width in its
technology LEF is five times the least. Registers that load under a common
enable of eight bits or more are gated through ``ilb_clock_gate``.

The two macros of a pair hang on the tree through a driver of their own,
beside their clock pins, whose input taps the tree at the pair's root or as
many levels above it as give the lead, so that their clock leads the pair's
registers by at least 80 ps at TT and 60 ps at FF (R7). The path that the macros do not share with the registers is one or two
cells long, so OCV on it stays near 5 ps. Hold at a macro input at FF is then
60 + 34 (clock to output of the launching flop) - 50 (macro hold) - 8
(uncertainty) - 5 (OCV) = 31 ps. The 138 inputs of each macro need no hold
buffers. Two long, separate branches with a 60 ps target at TT would have
left about 46 ps of lead at FF and, with about 20 ps of OCV on them, no slack.

The lead moves time between the two cycles around the macro. The SRAM access
cycle (R2 to R3) gains it, because the macro launches its data early. The
cycle from the bank control register to the macro pins (R1 to R2) loses it,
and that path is a short local wire inside the pair. At SS the buffers are
slower and the lead is larger, and the budget below counts only 80 ps of it.

The tree is built on the router's estimates from the kit's extraction rules,
because the routed clock nets carry about twice M5's resistance once their
vias are counted (39.3 ohm and 0.147 fF a micron).

Every cell of the tree is SLVT, so that the tree scales alike from one
corner to the next and a balance found at SS holds at TT and FF. The clock
gates, which the RTL instantiates as ``ICGx1_ASAP7_75t_L``, are swapped in the
layout for ``ICGx1_ASAP7_75t_SL``, which has the same footprint and function,
and any LVT cell that the builder sizes into the tree is swapped the same way.
Before the tree is built, each gate is placed at the centre of the registers
that it drives. The builder may copy a gate next to each group of its
registers, so that most gated registers hang on a gate or its copy with no
buffer below it (587 gates and copies for the 165 gates of the RTL). Each
copy takes the gate's enable and test inputs, through buffers where repair
adds them.

The tree is then evened out by cell size alone, on late arrivals at SS: a
branch whose registers all arrive before the skew window gets a smaller
cell, the drivers of the latest registers get larger ones, and a step that
gains nothing is taken back. Before routing, a branch a buffer or more
early gets a buffer at its input.

The clock nets are routed ahead of the signals, each at most 5% longer than
a spanning tree of its pins, and the nets of 100 um or more (46 of 1,187) on
M6 and M7. Routed with the signals, the long gated nets detoured, and the
global route's hold repair then padded paths against clock arrivals that
detailed routing moved. The routed base reads 35.7 ps of register skew at
SS, 37.3 ps at TT and 40.4 ps at FF, with the latest register at 286.3 ps
at TT, and the SRAMs lead their pair's registers by at least 82.2 ps at TT
and 69.4 ps at FF. The skew misses the plan's 30 ps at every corner. The
latest registers sit behind the widest gates of pairs 4 and 5, queue entries
whose registers follow the SRAM's write data pins over 150 to 195 um, which
only the builder's copies of the gate reach without a buffer level.

Scan chains
-----------

Every flop is a scan flop (``SDFHx*``, swapped in after the floorplan), in
eight chains between ``scan_in[i]`` and ``scan_out[i]``. Chains 0 to 6 hold
the core clock's flops, 2,041 to 2,043 each, and chain 7 the 149 flops of the
APB clock, so no chain mixes the clocks and none needs a lockup latch. The
kit's scan flop has only an inverted output, so each link inverts. In mode
``shift`` the chains shift at 100 MHz with ``scan_mode`` at 1, which bypasses
the synchronizers and reset synchronizers, and ``scan_en`` at 1. No chain
ends on a synchronizer's first stage.

The chains are first stitched by location after the first global placement,
because placement needs their wires. Once the clock tree is built they are
ordered again, clock leaf by clock leaf, and cut into the same chains. A link
between two flops of one leaf sees no skew and no derate on an unshared
clock path, and with the scan flop's clock to output of about 20 ps and a
hold time below zero at SI it needs no hold buffer. Only the links between
leaves, about one a leaf (899 over 882 leaves), see the skew of the tree.
Ordered by location alone, four links in five crossed between leaves, and
hold repair put a buffer on nearly every one.

Hold is repaired to 2 ps after the tree and after routing. With sign-off's
extraction the flow reads hold at most 1.7 ps over sign-off at SS and 0.2 ps
at FF, and TT lies at least 2.2 ps above the lower of the two on every
endpoint within 50 ps of failing.

Timing budget
-------------

The budget is set at SS (0.63 V, 100 C) with LVT cells. A path's delay, with
5% OCV on it, must fit in the period less 28.3 ps of setup uncertainty. The
raised clock takes 34.3 ps from every path.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 14 14

   * - Cycle
     - Path
     - Estimate
     - Limit at 943.3 ps
     - Limit at 909.0 ps
   * - R0 to R1
     - clock to output, 300 um broadcast, bank match, address select, setup
     - 400 ps
     - 871 ps
     - 839 ps
   * - R1 to R2
     - clock to output, local wire, macro setup with its 10% derate, plus the
       80 ps lead
     - 250 ps
     - 871 ps
     - 839 ps
   * - R2 to R3
     - SRAM access with its 10% derate, 5-bit subtract and saturation, setup,
       less the 80 ps lead
     - 500 ps
     - 871 ps
     - 839 ps
   * - R3 to R4
     - clock to output, lane AND-OR, 450 um of buffered wire, setup
     - 600 ps
     - 871 ps
     - 839 ps
   * - Detector port
     - port to flop or flop to port, inside 60% of the period
     - under 200 ps
     - 512 ps
     - 492 ps
   * - Decoder port
     - port to flop or flop to port, inside 55% of the period, including the
       fanout of ``dec_rd_ready``
     - under 200 ps
     - 467 ps
     - 449 ps

The limit is (period x share - 28.3 ps) / 1.05. R3 to R4 has the least room,
239 ps in the raised revision.

The routed base of release 1.3 (``make path-classes`` in the clean-checkout
run of aec5607) has this much setup slack at SS in each class. The SRAM's figures rest on its typical view
with a 10% derate, so they are estimates: a compiled memory whose slow view
is slower than the abstract by less than its class's slack keeps the block
closed.

.. list-table::
   :header-rows: 1

   * - Class
     - At 943.3 ps
     - At 909.0 ps
   * - Register to register
     - 143.8 ps
     - 109.5 ps
   * - Into the SRAMs (R1 to R2, write data)
     - 160.2 ps
     - 125.9 ps
   * - Out of the SRAMs (R2 to R3)
     - 303.8 ps
     - 269.5 ps
   * - Input port to register
     - 70.4 ps
     - 51.5 ps
   * - Register to output port
     - 199.6 ps
     - 179.0 ps

The port budgets below are the delays outside the block, counted from the mean
clock arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share
     - At 943.3 ps
     - At 909.0 ps
   * - ``det_*``
     - 40% of the period
     - 377.3 ps
     - 363.6 ps
   * - ``dec_*``
     - 45% of the period
     - 424.5 ps
     - 409.1 ps
   * - ``apb_*``, ``sts_*``
     - fixed
     - 2.5 ns
     - 2.5 ns

Leakage recovery
----------------

The base revision is closed with ordinary repair margins. Cells with spare
slack are then swapped to a slower Vt to recover idle leakage, but a swap never
takes a path below 65 ps of setup slack. The raised clock will take 34.3 ps
from every path, and the floor keeps the base's worst slack at SS above that
of release 1.2 (62.3 ps). The base ends with at most 20% SLVT cells, so that the ECO can
still swap cells up within the cap of 25%, which holds in both revisions.
Recovery down to the repair margin would leave every recovered path short at
909.0 ps, and mending the 256 lane bits alone would take 770 to 1,000
instances (R3). The recovery report gives the slack histogram and the SLVT
share.

Raised revision
---------------

The raised revision is a timing ECO on the routed base database. Netlist
function, floorplan, macros, pins, power grid and clock tree stay frozen.
Sizing, Vt swaps, buffers and moves may touch at most 3% of the instances over
all rounds, about 1,500 at 50,000 cells. Each round is proved equivalent to
the frozen netlist and signed off at 909.0 ps under the base limits, and
reports its WNS, TNS, hold and instances touched. The base RTL and scripts
stay as they are, so that make still rebuilds the base database, and the ECO
is a script on that database with a sign-off configuration of its own and a
table of what is frozen.

``make eco`` runs the rounds (``eco/round.tcl``). A round reads the routed
database, extracts its wires as sign-off does and reads them at the slow and
the fast corner, reads the constraints at 909.0 ps, and repairs only where
setup slack is under 10 ps or hold slack is under 2 ps, the flow's largest
hold optimism against sign-off. It then routes the changed nets again,
extracts them again, counts the
cells that it added, resized, moved or removed against its start, and hands
the database to the flow's final report and GDS merge. ``make eco-equiv``
proves the raised netlist equal to the RTL, and ``make signoff-raised`` runs
sign-off on it with ``signoff/ilb_raised.toml``, which holds the same limits
and freezes ports, pins, outline, function, clock tree and the M8 and M9
grid against the base database. Its goals are the revision's own targets:
the 909.0 ps period and at most 3% of the placed cells touched over all
rounds.

Because leakage recovery kept 40 ps of setup slack, the first round finds
the raised clock met at both corners and touches no cell (+50.9 ps of setup and
+5.9 ps of hold at 909.0 ps in the round of release 1.3's deciding run), and
the raised database is the base database. Sign-off's check of what is frozen refuses a
final layout that equals its start, so that item, and the goal on touched
cells that its figures feed, stay open as faults of the command, and the
round's count of touched cells stands in for them. The round's repair path
has not yet run on a change in a signed-off database.

Fast grade
----------

The fast grade runs the core clock at 1.25 GHz (800.0 ps) for drives that
qualify above 1.10 GHz. It is reached by timing ECO rounds on the routed base
database under the raised revision's rules: function, floorplan, macros,
ports, pins and their order, outline, power grid and clock tree stay frozen,
and sizing, Vt swaps, buffers and moves may touch at most 3% of the placed
cells over all rounds, with SLVT at most 25% of the cells. The setup
uncertainty stays 28.3 ps, which is more than 3% of 800.0 ps. The port
budgets stay 40% (320.0 ps) on the detector port and 45% (360.0 ps) on the
decoder port, and the APB budget stays 2.5 ns.

The rounds start from a reading of the base at 800.0 ps on sign-off's
extraction (``make grade-reading``): the worst setup path of each endpoint,
by path class, with the endpoints under the round's margin and the cells on
their paths. Each round is planned from it. ``make eco-grade`` runs the
rounds that ``GRADE_ROUNDS`` in ``eco/grade.mk`` lists, each with the setup
moves that it may use (``eco/grade_round.tcl``). A round keeps every cell
that drives a clock net as it is, repairs setup below a margin of 5 ps and
hold below 2 ps, and places and routes again only where a footprint or the
cell count changed, because a Vt twin has the same footprint and pins. It
counts the cells that it added, resized, moved or removed against its start
and against the base, over the placed cells that sign-off counts (fill,
decap and tap cells and the SRAMs left out).

The 5 ps margin is the largest difference between the round's timing and
sign-off's that the run record "Flow timing against sign-off" found on the
paths that a round repairs (1.7 ps, optimistic, at input ports), with room
for a net routed again. ``make eco-grade-equiv`` proves the grade's netlist
equal to the frozen base netlist, both with the clock gate copies merged,
and ``make signoff-grade`` signs it off with ``signoff/ilb_fast.toml``. Its
frozen check covers the wires on M8, M9 and V8, and ``make frozen-layout``
compares the supply nets' shapes on every lower layer and the macros' places
with the base DEF. The goals are the 800.0 ps period and at most 3% of the
placed cells touched.

Revision B
----------

Revision B clamps the decoder's read data to -7 to +7 instead of -8 to +7
(:doc:`interface`, section "Decoder interface"). From release 1.6 it also
keeps both halves of the control transfer and of the counter refresh in step
across a reset of one domain alone (section "Handshake repair" below). From
release 1.5 it is made as a metal-only change on the spare cells of base S,
the base with spares (section "Spare cells"); release 1.4 made it with new
cells on release 1.3's routed base. It ships at the three clocks: the base at
943.3 ps, the raised revision at 909.0 ps and the fast grade at 800.0 ps. In
each nibble, bit 0 becomes ``b0 | (b3 & ~b2 & ~b1)``, so ``4'b1000`` reads
``4'b1001`` and every other value passes unchanged.

Revision B's RTL, testbench and reference model are those of release 1.3
with the patches in ``eco/revision_b/`` applied to a copy in the build
(``make rev-b``). ``rtl/``, ``tb/`` and ``model/`` stay revision A, so make
still rebuilds release 1.3's synthesized netlist and floorplan byte for
byte, and base S is built from them.

Handshake repair
~~~~~~~~~~~~~~~~

In revision A each domain's reset clears that domain's half of both
four-phase handshakes while the other half runs on. After a core reset
alone the core could take a control transfer that the APB side had raised
before the release, with the ``CTRL`` value of that moment, and start the
first sector on that cap, also with ``pclk`` stopped. The same reset loaded
the counter snapshot on every core edge while the APB side could still
capture it. Revision B keeps each half in step with the other one through
its own reset:

- A receiver in reset holds its acknowledge high, and its synchronizer of
  the request reads high. After the release it lowers the acknowledge only
  once it has sampled the request low, so it takes only a request raised
  after that sample. This covers the core's half of the control transfer and
  the APB side's half of the counter refresh.
- The APB side's synchronizer of the core's control acknowledge reads high
  in reset, so after an APB reset a transfer starts only once the core has
  dropped the acknowledge of the last one.
- The core keeps the counters' request and snapshot through its reset. In
  reset it lowers the request only on the acknowledge and raises none, and
  its synchronizer of the APB side's acknowledge has no reset.
- ``STATUS.CTRL_PENDING`` reads the core's wanted flag in every transfer
  state, so that it stays 1 while a transfer that the core's reset drained
  is released.

.. list-table:: Registers whose next state the repair changes
   :header-rows: 1

   * - Register
     - Revision A
     - Revision B
   * - ``u_control_request_sync``, ``u_control_ack_sync``,
       ``u_counter_request_sync`` (both stages), ``control_ack``,
       ``counter_ack``
     - 0 in reset
     - 1 in reset
   * - ``u_counter_ack_sync`` (both stages)
     - 0 in reset
     - no reset
   * - ``counter_request``
     - 0 in reset
     - falls on the acknowledge in reset, never rises there
   * - ``u_snapshot`` clock gate
     - enabled by the handshake alone
     - also held off in reset
   * - ``u_read_data`` bit 0 (``STATUS``)
     - wanted flag counted in state idle
     - wanted flag counted in every state

Place of the change
~~~~~~~~~~~~~~~~~~~

The clamp can sit anywhere between the subtraction and the port. Three places
were read on base S's routed layout with sign-off's extraction at SS (``make
change-reading``). The slack is the worst over the endpoints that the clamp
would feed (bit 0 changes, bits 1 to 3 gain a load), before the change, and
the kits count the spare kits that lie
within 30 um of those endpoints (of the port drivers, after the output
register).

.. list-table::
   :header-rows: 1

   * - Place
     - Nibbles
     - Kits within 30 um
     - Slack at 943.3 ps
     - At 909.0 ps
     - At 800.0 ps
   * - Subtraction in each bank pair (R2 to R3)
     - 288
     - 96
     - +232.9 ps
     - +198.6 ps
     - +89.6 ps
   * - Decoder port's lanes (R3 to R4)
     - 64
     - 35
     - +210.8 ps
     - +176.5 ps
     - +67.5 ps
   * - After the output register, at the ports
     - 64
     - 16
     - +240.7 ps
     - +221.8 ps
     - +161.9 ps

The clamp stays in the decoder port's lanes, after the lane OR across the
pairs and ahead of the FIFO entries and the output register's multiplexer.
The subtraction has more kits in reach but needs 288 clamps, more than the
nine pairs' channels hold with one or two recipes a kit. After the output
register, ``dec_rd_data`` would leave the block through logic instead of
straight from a register, which changes the hand-off views' clock-to-output,
and only 16 kits lie in reach of the port drivers. The lanes need 64 clamps
and have 35 kits in reach, each of which can make two clamps.

ECO steps
~~~~~~~~~

``make eco-b`` runs ``eco/spare_change.tcl`` on base S's routed database. It
reads the database with sign-off's extraction at both corners and the base
constraints, and then does the following.

#. It finds each lane bit as the net that all five FIFO entries load at bit
   23+k, traced back through buffers, and its complement at the input of the
   lane inverter that drives it.
#. For each nibble it takes the kit nearest the nibble's lane inverters that
   can make one of the clamp's recipes. The first recipes read only the
   complements: ``p = NAND2(~b1, ~b2)`` (or an AOI21 or AOI22 whose other
   inputs stay tied low), the clamped bit ``OAI21(~b3, p, ~b0)`` and its
   complement ``OA21(~b3, p, ~b0)`` or a spare inverter. The lane inverters,
   the weakest drivers on the lanes, then get no new load. Where a lane bit
   has no complement, the recipe reads the lane bits (NOR2 and AO21).
#. It moves every load of bit 0 to the clamped bit and every other load of
   its complement to the clamp's complement, takes the used spares' inputs
   off their tie net and their keep flag off, routes only the changed nets
   again and extracts the layout as sign-off does.
#. A driver whose edge at SS passes 250 ps (the library's limit is 320 ps)
   drives the nearest free spare buffer within 20 um instead of its loads,
   and its nets are routed again, in up to three passes.
#. For the handshake repair it builds each new register input from nets that
   the base already carries and spares near the APB registers. The reset
   nets are found by tracing each reset synchronizer's output through
   buffers and inverters, and the nearest one of the needed polarity is
   used. A register that now takes 1 in reset gets an OR2 (or an AO21) of
   its old input and the inverted reset. The first stage of the core's
   acknowledge synchronizer moves onto its input, and its second stage gets
   an inverter of the first stage's inverted output. The counters' request
   takes an AOI21, and the snapshot's clock gate and the two copies that the
   tree builder made of it an AND2 of the old enable with the reset.
   ``CTRL_PENDING``'s AND-OR term of the wanted flag with state bit 1 low
   takes the wanted flag on both inputs, which needs no spare.
#. It checks setup and hold on the decoder port's lane endpoints against
   margins of 10 ps and 2 ps, and fails if any cell was added, removed,
   resized or moved. It places no fill, so the fill and decaps stay as in
   the base.

Pins, pin order, outline, ports, clock tree, every cell's master and place,
and the M8 and M9 supply grid stay. ``signoff/ilb_b.toml`` signs the base of
revision B off with the base limits, and its frozen check starts from base
S's final DEF and keeps ``base_layers``, ports, pins, pin order, outline and
clock tree, with the wires on M8, M9 and V8. ``make frozen-layout-b``
compares the supply nets below M8 and the macros, and ``make spare-reading``
names the layers whose shapes changed.

Release 1.4's change (``eco/change.tcl``, ``make eco-b
CHANGE_SCRIPT=eco/change.tcl``) placed an AO31 cell and an AOI31 twin for
each nibble and sized up 183 lane drivers, which needs new base layers. It
makes the clamp alone, so it matches revision B's RTL only at commit 2f2ab36
(release 1.5) and earlier, and the build does not run it.

Proofs
~~~~~~

Sign-off's ``equiv`` proves revision B's final netlist equal to revision B's
synthesized RTL, and its ``rtl`` check compares it with revision B's Verilog.
``make equiv-b`` proves the synthesized netlist equal to the RTL, and the
routed netlist equal to the synthesized one. ``make change-proof`` compares
base S's routed netlist with revision B's and passes only if they differ at
exactly the 397 registers and clock gate whose next state the change names
(``eco/revision_b/change_points.txt``, written by ``change_points.py``): bit
23+4n of the five FIFO entries and bit 16+4n of the output register, for n
from 0 to 63, the 11 handshake registers, bit 0 of the APB read data
register and the snapshot's clock gate. The equivalence checker lists only
the points near the first differences that it finds, so the proof runs in
rounds, each with the registers already shown to differ cut, until every
named one has differed. ``make change-proof-case`` sees it fail on a netlist
with one more register changed and on a list with one register too many.

Revisions on revision B
~~~~~~~~~~~~~~~~~~~~~~~

The raised revision is revision B's metal-only database timed at 909.0 ps.
Its round (``make eco``) fails rather than repair where setup or hold misses
its margins, because any repair of it must be metal-only too, made of spare
buffers and wires. ``signoff/ilb_b_raised.toml`` judges it against base S
with the keep list of revision B's base, so it is a metal-only change of its
own and never equals its frozen start.

The fast grade at 800.0 ps is a timing ECO round on revision B's database
(``make eco-grade``), which sizes and swaps cells and so needs new base
layers. ``signoff/ilb_b_fast.toml`` freezes function, ports, pins, outline,
clock tree and the M8 and M9 grid against revision B's database, and the
round may touch at most 3% of the placed cells. Each round is proved equal
to revision B's netlist.

Sign-off
--------

The block is one level, ``ilb``, configured in ``signoff/ilb.toml`` with the
locked limits in ``signoff/ilb.limits.toml``; from release 1.5 that
configuration signs off base S with function A. Revision B's base, raised
revision and fast grade have their own configurations
(``signoff/ilb_b.toml``, ``signoff/ilb_b_raised.toml`` and
``signoff/ilb_b_fast.toml``), as have revision A's raised revision and fast
grade, all with the same limits and the settings that they share from
``signoff/ilb_common.toml``. Since the block has one level, its flat timing
is the sign-off timing.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply and temperature
     - Checks
   * - SS
     - 0.63 V, 100 C
     - setup with 5% OCV and hold, in modes ``func`` and ``shift``
   * - TT
     - 0.70 V, 25 C
     - clock slew, power and static IR drop (mode ``func``)
   * - FF
     - 0.77 V, 0 C
     - hold, in modes ``func`` and ``shift``

Verification plan
-----------------

The self-checking testbench (``ilb_tb``) is written from :doc:`interface`, and
its scoreboard holds the reference behaviour. You select a run with
``+test=NAME``. Every run also checks the port protocol (valid held until
ready, data stable while waiting, no transfer in reset). The RTL asserts that
no read overtakes a queued write and that at most one pair drives the detector
return lane.

``make bench`` and ``make bench-sim`` also bind two checks into the design
from ``tb/ilb_tb_checks.sv``. While ``scan_mode`` is 0, the output of every
synchronizer and reset synchronizer must follow its input through exactly its
two stages, so that a bypass left on in functional mode fails. From the first
clock edge of a domain's reset, every register with a reset must hold its
reset value for as long as the reset lasts. The four-state runs start every
register unknown and so test each reset at the first edge of reset. Sign-off's
bench judges the design by its ports and may not reach inside it, so it leaves
the file out. ``make bench-cases`` shows each check failing on a copy of the
RTL that breaks it (every synchronizer bypass selected, the first prefetch
return flag's reset removed), and the queue load run's comparison with
``QUEUE_PEAK`` failing on a scheduler whose extrinsic peak sticks at one.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Case
     - Findings
   * - ``test=workload``
     - sustained traffic over several sectors with up to four stragglers,
       detector and decoder at full rate, which gives the figures below and
       the activity for power
     - R2, R9, R10
   * - ``test=stragglers``
     - two stragglers of one sector decoded one after the other, the second
       write-back delayed; then two sectors ready for a repeated pass at once
       while the LLR stream runs more than a pass behind
     - R1
   * - ``test=prefetch_load``
     - a repeated pass while the decoder reads another slot without a break
     - S2
   * - ``test=backpressure``
     - random ``dec_rd_ready`` and ``det_ext_ready``, gaps in
       ``det_llr_valid`` and ``dec_wr_valid``
     - R2
   * - ``test=complement``
     - two sectors through the same slots with complemented data
     - R4
   * - ``test=core_reset``
     - core reset in mid-beat, once with the clock stopped, a write stream
       across it, the cap after it, a transfer in the first cycle after it
     - R5, R6, S3
   * - ``test=apb_reset``
     - APB reset in mid-traffic, the cap of the next sector, an access in the
       first cycle after it
     - R5, R11
   * - ``test=wr_errors``
     - wrong slot, short stream, long stream, a stream across a core reset
     - R6
   * - ``test=iter_cap``
     - codewords that never converge, caps 1 and 15, ``FAIL_COUNT``
     -
   * - ``test=apb_regs``
     - every register, reset values, W1C, unmapped offsets, read-only writes,
       ``sts_irq``
     -
   * - ``test=single_sector``
     - ``det_new_avail`` falls after one sector, and a straggler's repeated
       pass must still start
     - S1
   * - ``test=backpressure,seed=2``
     - the backpressure run with a second seed
     - R2
   * - ``test=queue_load``
     - two sectors whose codewords all take three iterations; the decoder
       reads and writes back one sector at full rate, each odd codeword's
       write-back back to back ahead of its even partner's, while the
       detector streams the other sector's repeated pass; peak of every queue
       against ``QUEUE_PEAK``
     - R9, R10

Sign-off runs the first twelve. ``test=queue_load`` runs only with ``make
bench``, because sign-off takes at most twelve runs of a bench.

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic. The runs catch 29 and 19 of them, and cover all 564 lines and 294
branches of the RTL (``signoff run signoff/ilb.toml --only
bench,coverage,mutants`` at commit afdacc2). The two survivors change nothing
that the ports can show. One makes the scan bypass of the synchronizer that
carries the core's request for a control transfer act in functional mode, so
that the request reaches the APB side up to two ``pclk`` cycles sooner, a
latency that the interface leaves free. The other drops the reset of the
first prefetch return flag, which the synchronized reset, always at least two
edges long in functional mode, clears through its input at the second edge.

The checks that ``make bench`` binds into the design fail on both. The
synchronizer check fails on the first, and the reset-value check on the
second when a prefetch grant is high or unknown at the first edge of reset,
as in the four-state runs. Sign-off's count stays, because its bench may not
reach inside the design and so leaves the checks out. Its mutant check also
simulates a flattened netlist of each mutant, in which the register names
are gone, so no bench could check the second survivor's reset there. The
synchronizers' output cells keep their names in that netlist, and the
synchronizer check is bound to them so that it would find the first.

The workload run prints two figures, which sign-off holds to their goals.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Figure
     - Definition
     - Goal
   * - ``det_pass_cycles``
     - most cycles that a pass takes from its first to its last LLR transfer
     - 9,216
   * - ``dec_read_cycles``
     - most cycles from the first to the last beat of a codeword read while
       ``dec_rd_ready`` is held high
     - 144

``make bench-depths`` builds the bench on copies of the top whose
``WQ_DEPTH`` default is 1, 2 and 3 (the bench may not override the design's
parameters), and runs the workload and the queue load run at each depth with
``+stall_budget_pct=2``, which counts detector stalls against 2% of the run's
cycles in place of failing on the first one. ``make bench-depth1`` runs depth
1 alone. At commit afdacc2 no run stalled the detector at any depth. The
workload used one entry of each queue at most, and the queue load run two of
the extrinsic queues at depths 2 and 3 (see Bank arbitration and write
queues). The stall budget check fails on a copy of the RTL whose extrinsic
output register loads in every other cycle at most (``make bench-cases``).

The other findings are covered by the protocol models, which run with ``make
model`` outside CI, and by runs of the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Model or run
     - Case
     - Findings
   * - ``model/murphi/slot_protocol.m``
     - sector join, a single sector with a straggler, no pass before the
       control transfer
     - R1, S1, S3
   * - ``model/murphi/bank_pair.m``
     - read order, queue credits, prefetch budget, two pairs sharing the
       return lane
     - S2
   * - recovery report of the base flow, first ECO round
     - slack histogram and SLVT share, instances touched
     - R3
   * - clock tree run
     - hold at the macro inputs at FF and SS, hold buffers
     - R7
   * - floorplan check, ``signoff run --early``
     - taps beside the macros, utilization over the L
     - R8, R12

Scripts of the project's own add a shift simulation through every scan chain
and a short four-state simulation in which no control output is unknown after
reset.

Protocol models
---------------

.. include:: models.rst
