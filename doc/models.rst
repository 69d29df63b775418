Protocol models
===============

The slot protocol and the bank pair's arbitration were model-checked in
Murphi before their RTL was written. ``make model`` generates each verifier
with Rumur, compiles it with ``gcc -O2 -mcx16`` and runs it on two threads
under build/model/. Each check prints its result and state count, and a
check that runs past five minutes fails. The target then takes each fix out
again and expects its counterexample, so that every check is seen to fail
once. It runs outside CI.

The Python reference model (model/ilb_model.py) gives the permutation, the
bank map, the slot life cycle and the expected port streams for the
testbench. Its tests are in tests/test_model.py.

Slot protocol
-------------

``model/murphi/slot_protocol.m`` holds the block's slot table with its
detector port, decoder port and write queues, a detector and a decoder, and
the control transfer from the APB side. Every port message is a rule:
detector pass start (offer and acceptance of the first extrinsic beat), last
extrinsic beat, pass end (last LLR word in its bank), decoder read, write
stream start and end with converged or not, queue drain, ``det_new_avail``,
control transfer and core reset. Each handler checks the slot state that it
expects, and any other state is an error.

.. list-table:: Size
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - Slots
     - 4
     - 8
   * - Codewords per sector
     - 2
     - 4
   * - Sectors in one run
     - 3
     - unbounded
   * - Iteration cap (default, programmed)
     - 1, 2
     - 4, 1 to 15
   * - Codewords held by the decoder
     - 2
     - not limited
   * - Core resets in one run
     - 1
     - unbounded

At this size a new sector needs two free slots while stragglers of two
earlier sectors hold the others, three sectors can be live at once, slots are
reused by later sectors, and the extrinsic stream runs one pass ahead of the
LLR stream. Data are followed as the sector and iteration that wrote them.

The checks are:

- Ownership: a slot belongs to one live sector and one stage, a codeword
  holds one slot, the decode queue holds exactly the slots waiting for
  decode, the decoder holds only codewords in decode, and no iteration
  passes its sector's cap.
- Data: a repeated pass reads, for every codeword that has not retired, the
  extrinsics of its last decode with nothing left in the queues (the sector
  join of finding R1). An LLR pass writes only its own slots, including when
  a codeword retired and its slot was taken by a new sector. The decoder
  reads the LLRs of the current pass and the extrinsics of the previous
  decode. A write stream is taken only for the codeword that was read.
- Order: LLR passes return in the order the block started them, with their
  tags. Repeated passes go before a new sector, in the order in which their
  sectors became ready.
- Deadlock: no reachable state is stuck, and from every state all sectors
  can finish (a Rumur liveness property).
- Control: no pass is offered while a control transfer is pending, and every
  sector enters with the value that ``CTRL`` holds.

The run explores 1,759,049 states in about 50 s.

Left out: APB writes to ``CTRL`` during traffic and APB reset (the window in
which a sector may take the old value is free by specification), write
streams of the wrong length, detector framing errors, and the beat level of
the streams. Queues are drained in any order in time, not by cycle.

Bank pair
---------

``model/murphi/bank_pair.m`` holds bank pair 0, cycle by cycle, with its LLR
and extrinsic write queues, the decoder read and write streams as seen at
its bank control register, LLR words from the gather and prefetch requests
from the detector port. Each cycle a bank grants a decoder read (both banks),
else its queue head, else (extrinsic bank only) a prefetch. No write passes
a queue without being stored in it. A write beat taken at the port is held
one cycle in the distribution register and enters the queue at the end of
the next cycle. ``dec_wr_ready`` for the next cycle is high when the queue's
entries plus the word in flight leave room for one more word.

Slots 0 and 1 are followed through detect, landing, wait for decode, read,
decode, write-back and drain. Slot 2 stands for the traffic of all other
slots, and its streams can start at any time. The decoder streams follow
the bank map exactly: beat ``k`` of slot ``s`` reaches pair ``b`` when
``(2k + s) mod 9`` or ``(2k + 1 + s) mod 9`` is ``b``. The pattern repeats
every nine beats, and a stream may end at any repeat, so codeword boundaries
(where one pair can be hit in two consecutive cycles) come far more often
than in the design. LLR words come at most once in 8 cycles instead of once
in 32, which can only fill the LLR queue sooner. A second pair is reduced to
its decoder read hits and one prefetch request register, which is all that
the shared detector return lane needs.

.. list-table:: Results
   :header-rows: 1

   * - Check
     - Depth 1
     - Depth 2
   * - Queue overflow with the stated credit
     - none
     - none
   * - Read overtaking a queued write of its slot
     - none
     - none
   * - Longest prefetch wait before grant
     - 3 cycles
     - 3 cycles
   * - Two prefetches on the return lane in one cycle
     - none
     - none
   * - Queues and prefetches can always empty
     - yes
     - yes
   * - States explored
     - 364,143
     - 439,184
   * - Run time
     - about 16 s
     - about 25 s

A prefetch request waits at most 3 cycles at its pair. With the request
register and the registered grant, each of the four requests of a detector
word takes at most 5 cycles, 20 of the 32 available. The model fails if a
request waits more than 6 cycles, which is the budget.

Decisions
---------

The models had to fix these points. Each agrees with the interface
specification.

- A new-sector pass takes its slots when the detector takes its first
  extrinsic beat. Nothing else can take a slot while the offer stands.
- A new-sector pass is offered only while ``det_new_avail`` is high, and a
  repeated pass that is ready goes first. Without the first rule a
  straggler's pass can wait forever behind an offer that the detector cannot
  take.
- Every core reset requests a control transfer, and no pass is offered while
  one is pending. The end of the power-on resets counts as one.
- A sector joins for its repeated pass once every codeword that has not
  retired is written and drained. A converged or failed codeword's slot is
  free at its last write beat, while its words may still be queued. This is
  safe because a new owner's first decode forces its extrinsics to zero and
  the queues are first in, first out.
- A slot counts as drained, or an LLR pass as landed, 5 cycles after the
  cycle of the stream's last beat at the port, with one register stage
  between the port and the queue. Every further register stage in the RTL
  adds one cycle. With 4 cycles a word can still be queued behind two
  decoder reads at a codeword boundary. Tracking the queue contents exactly
  is equally correct.
- ``dec_wr_ready`` counts the word in flight. At depth 1 this lowers it for
  about two cycles after each word that a pair receives, so the decoder's
  write-back runs well below one beat per cycle. The testbench measures the
  effect.
- The detector port has at most one ungranted prefetch in the block and
  issues the next only after the registered grant has come back.

Counterexamples
---------------

Each counterexample below is reproduced by ``make model`` and is the basis
of a testbench case.

.. list-table::
   :header-rows: 1

   * - Fix taken out
     - Counterexample
     - Testbench case
   * - Sector join (finding R1)
     - A sector's two codewords are read. Codeword 0 is written back
       unconverged and drained. Under the old rule the sector's repeated
       pass starts and its first extrinsic beat is taken while codeword 1 is
       still in decode, so the prefetch reads extrinsics that its write-back
       will overwrite.
     - test=stragglers
   * - ``det_new_avail`` gating
     - The detector has no sector left. Two slots are free, so a new-sector
       pass is offered. The last sector's codewords are written back
       unconverged and drained, and their repeated pass waits behind the
       offer for ever.
     - test=single_sector
   * - Control transfer after core reset
     - The power-on transfer completes and a core reset follows. The core is
       back on the default cap, and without a new transfer the next sector
       enters with it while ``CTRL`` holds the programmed cap.
     - test=core_reset
   * - One ungranted prefetch
     - A prefetch request reaches pair 0. In the next cycle a decoder read
       (slot 2, beat 3, lane B) takes pair 0 and the detector port sends the
       next request to pair 1. Both pairs grant in the following cycle and
       drive the return lane together.
     - test=prefetch_load
   * - Drain bound of 5 cycles
     - Slot 1's last write beat is taken in cycle t and its word for pair 0
       is queued at the end of t+1. Decoder reads of another codeword's last
       beat and slot 0's first beat take pair 0 in t+2 and t+3, so the word
       is still queued in t+4.
     - test=stragglers, test=prefetch_load
   * - Decoder drops its work at a core reset
     - The decoder reads a codeword and a core reset follows. A new sector
       takes the same slot and its codeword is read. The decoder then writes
       back the codeword from before the reset, and the block takes it as
       valid for the new one.
     - test=core_reset

The last row rests on an assumption that the interface specification does
not state. It says only that a write stream in progress at a core reset is
dropped. The models therefore assume that the detector and decoder drop the
passes and codewords that they hold when the block's core reset is applied,
and that a stream in progress ends before the first decoder read after it.
