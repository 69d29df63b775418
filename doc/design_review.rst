Design review
=============

This table holds every fault that the reviews of the plan showed with a
failing case (R1 to R12 from the first review, S1 to S3 from the second,
B1 to B5 from the review of revision B's plan, P1 to P5 from the review of
the spare plan), with its fix and the test or run that covers it. A cover marked "pending" has
not run yet. The bench results are from ``make bench``, and the models'
from ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - A sector keeps two stragglers. The first one's write-back drains and
       the sector's repeated pass starts, so the scatter prefetches the second
       one while it is still in decode. The detector gets stale extrinsics,
       and the late write-back then overwrites what it used.
     - serious
     - A repeated pass is a sector event. It starts only when every unretired
       codeword of the sector has been decoded and its write-back has
       drained.
     - ``model/murphi/slot_protocol.m`` (passes; without the join it gives
       the counterexample), ``test=stragglers`` (passes)
   * - R2
     - A beat's credit is held for six cycles from grant to registered pop,
       but the read buffer had five entries. A codeword read took 173 cycles
       instead of 144, or a beat went out twice if the output waited for a
       registered ready.
     - serious
     - Six beats of buffer (output register and five-beat FIFO). The raw ready
       pops the output, and the credits count the registered pop. The same
       holds for ``det_ext_ready``.
     - ``test=workload`` with ``dec_read_cycles`` of 144 (passes),
       ``test=backpressure`` with two seeds (passes)
   * - R3
     - Leakage recovery at the base clock left recovered paths at the repair
       margin. At the raised clock each loses 34.3 ps, and mending the lane
       bits alone needs more instances than the ECO may touch.
     - serious
     - Recovery never takes a path below 40 ps of setup slack, and the base
       ends at 20% SLVT or less.
     - leakage recovery after routing in ``flow/route_repair.tcl`` (setup
       floor 40 ps; the routed base signs off at +103.3 ps with 1.68% SLVT);
       the first ECO round at 909.0 ps touches 0 instances (``make eco``)
   * - R4
     - The kit's SRAM model ORs a write into the old word. A second sector in
       the same slot reads back a mix of old and new data, and a first write
       to an unknown word leaves X.
     - serious
     - The project's own overwriting model stands behind ``ilb_sram`` in every
       simulation and is named to sign-off as the macro's model.
     - ``test=complement`` (passes)
   * - R5
     - With a synchronous reset, a port whose ready flop is high when reset
       falls counts a transfer that the cleared logic drops, and with the
       clock stopped in reset the readies stay high. A gated counter gets no
       edge in reset and keeps its old value.
     - serious
     - The port handshake flops are cleared asynchronously by the
       synchronized reset, and the reset is ORed into the enable of every
       gated group that has a reset value.
     - ``test=core_reset``, ``test=apb_reset`` (both pass), four-state
       reset check of the RTL (passes), the reset-value check that ``make
       bench`` and ``make bench-sim`` bind into every unit (passes; fails on
       a copy whose first prefetch return flag has no reset, ``make
       bench-cases``)
   * - R6
     - After a core reset alone, an old write-back stream continues into a
       slot that a new sector has since taken, and its converged flag frees
       the new codeword. A stream one beat too long writes into the next
       slot's addresses.
     - serious
     - Write beats are taken only for a slot in decode whose read has ended,
       and only 144 of them. Any other stream is taken and dropped up to its
       last beat and counted.
     - ``test=wr_errors``, ``test=core_reset`` (both pass)
   * - R7
     - A macro clock lead of 60 ps at TT shrinks to about 46 ps at FF. Against
       the macro's 50 ps hold, with clock to output, uncertainty and OCV on
       two long separate branches, hold slack is about zero, and a late macro
       would need hold buffers on all 138 inputs.
     - serious
     - Each pair's macros hang one buffer level above its registers on the
       pair's own branch, with a lead of at least 80 ps at TT and 60 ps at FF.
     - clock tree of the routed base (``make clock-report`` in the
       clean-checkout run of aec5607, release 1.3): least lead 82.2 ps at
       TT and 69.4 ps at FF, and hold met at every corner in sign-off
   * - R8
     - An 18 um channel with a 2 um halo leaves 14 um rows, and rows that
       narrow beside a macro get no taps. The left arm left a strip of
       10.7 um.
     - serious
     - Channels of 20 um with a 1 um halo, rows of pairs flush to one edge,
       and a hard placement blockage on any leftover strip under 14 um.
     - tap check of ``signoff run --early`` on the placed design, floorplan
       check (both pass)
   * - R9
     - The write-queue depth would be chosen to reach the cell estimate,
       although depth 2 never fills a third entry and each step costs about
       4,900 cells.
     - serious
     - None. The requirements make the depth the size lever and accept 1 to
       3, so it is set at the first synthesis to come nearest the estimate.
     - ``test=workload`` at depth 3 reads ``QUEUE_PEAK`` 1 for both kinds
       and ``det_pass_cycles`` 9,216; the run record of the write-queue depth
       gives the cell count at each depth tried; ``test=queue_load``, with
       write-back streams back to back, fills a second entry of four
       extrinsic queues at depths 2 and 3 and never a third, with no detector
       stall at any depth (``make bench-depths``; run record of the write
       queues under load)
   * - R10
     - At depth 1 a full-queue rule on the LLR queues stalled the detector
       once every 32 cycles (3.1%), although no LLR bank gets a second word
       within 32 cycles.
     - minor
     - ``det_llr_ready`` follows only the gather's two buffers, and the LLR
       queues' credits stay inside the block.
     - ``model/murphi/bank_pair.m`` at depth 1 (passes: no overflow), and
       ``make bench-depth1``, the workload and the queue load run at
       ``WQ_DEPTH`` 1 against a stall budget of 2% (both pass: 0 stall cycles
       in 120,137 and in 56,219)
   * - R11
     - An APB reset alone left the core on the control values that were
       written before it, while the registers show the defaults.
     - minor
     - The end of an APB reset starts a transfer of the defaults to the core.
     - ``test=apb_reset`` (passes)
   * - R12
     - The first outline's areas did not give the stated utilization (44%
       instead of 48%).
     - minor
     - The arms' widths follow the rows of pairs and their heights the
       measured area. The outline is fixed at RTL freeze.
     - floorplan check of utilization over the L (passes at 48.0% on the
       frozen outline)
   * - S1
     - Four slots are free and the block offers a new-sector pass, but the
       detector has no new sector. The offered beat must stay until taken, so
       the repeated pass of the last sector's straggler can never start.
     - serious
     - A new-sector pass starts only while ``det_new_avail`` is high, and
       repeated passes go first.
     - ``test=single_sector``, ``model/murphi/slot_protocol.m`` (both pass;
       without the gating the model deadlocks)
   * - S2
     - Decoder reads delay prefetches at two pairs, which then grant them in
       the same cycle. Both words land on the shared detector return lane,
       and the AND-OR merges them.
     - serious
     - One ungranted prefetch at a time in the block, with a registered grant
       back to the detector port. An assertion checks that one pair at most
       drives the lane.
     - ``test=prefetch_load``, ``model/murphi/bank_pair.m`` with two pairs
       (both pass; with two ungranted prefetches the model shows the
       collision)
   * - S3
     - After a core reset alone the core runs on the default control values,
       while ``CTRL`` still shows the programmed ones, so the next sectors use
       the wrong iteration cap.
     - minor
     - The end of every core reset requests a control transfer, and no pass
       starts until it has arrived. That fix alone let the core take a
       transfer raised before the release, with the value of that moment,
       so revision B from release 1.6 keeps both halves of the handshake in
       step across the reset (:doc:`spec`, "Handshake repair"). Revision A
       keeps the first fix only.
     - ``test=core_reset``, ``model/murphi/slot_protocol.m`` (both pass;
       without the transfer the model shows the wrong cap); the synchronizer
       check of ``make bench`` and ``make bench-sim``, which fails when the
       bypass of the synchronizers that carry the transfer's request and
       acknowledge is on in functional mode (``make bench-cases``); in
       revision B's bench ``test=ctrl_power_up``, ``test=ctrl_core_reset``,
       ``test=ctrl_pclk_stopped`` and ``test=snapshot_reset`` (``make
       bench-b``, all pass, and all fail on the handshakes before the repair,
       ``make bench-b-reset-cases``)

Revision B
----------

The plan of revision B (the section "Revision B" of :doc:`spec` and the
decoder port of :doc:`interface`) was reviewed against the requirements and
the change alone. The reviewer worked the cases of the change, a first decode
with zero extrinsic, the detector's extrinsic read, scan mode and the fast
grade's tightest classes through it. These passed: every case of the change
and all 16 nibble values of the clamp, the first decode (the pair forces the
extrinsic to zero ahead of the subtraction, and the clamp sits a cycle
later), the detector's return and the bank contents (the clamp is on the
decoder lanes alone), scan (no flop is added and no chain changes), a beat
that passes the FIFO and one that waits in it (each is clamped once), the
count of 384 changed registers, and hold. The table holds what failed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - B1
     - The clamp's ``~b1`` and ``~b2`` come from the inputs of the lane OR's
       inverters, which can sit up to the length of the wire across the
       macro field from the clamp. Two more loads on each of these nets, on
       the smallest inverters, would slow bits 1 and 2 of every nibble, and
       the plan's estimate of 20 ps for the clamp and its check at 943.3 ps
       alone would not show it at 800.0 ps.
     - medium
     - The ECO sizes up each lane driver whose slew at SS grows by more than
       25 ps, and the lane endpoints are read at all three clocks on
       revision B's layout.
     - ``make eco-b`` (183 drivers sized up, the lane endpoints +168.1 ps at
       943.3 ps); ``make change-reading CHANGE_READING_FROM=build/eco_b``
   * - B2
     - The raised and fast rounds on revision B are counted against revision
       B's database. With 1,414 to 1,477 cells touched by the rounds, both
       counts pass, while the change and the rounds together touch more than
       3% of release 1.3's placed cells.
     - low
     - The specification also bounds the change and the rounds together
       against release 1.3's placed cells, and the release notes give that
       total.
     - Release notes, section 1.4
   * - B3
     - The raised revision's section gave 79.1 ps of setup at 909.0 ps on the
       deciding base, while the class table of the same release reads at
       most +51.5 ps.
     - low
     - The section now gives the figures of release 1.3's round (+50.9 ps of
       setup, +5.9 ps of hold).
     - ``runs/eco_release_1_3.rst``
   * - B4
     - In scan shift the output register is part of a chain, so ``4'b1000``
       can appear on ``dec_rd_data`` in revision B, against the statement
       that it never does.
     - low
     - The interface says "in functional mode".
     - none needed
   * - B5
     - The plan called 64 cells a quarter of 288; it is two ninths.
     - low
     - Corrected.
     - none needed


Spare plan
----------

The spare plan (the section "Spare cells" of :doc:`spec`) was reviewed
before any layout work against the requirements, release 1.4's change and
the plan alone. The reviewer worked five cases through it on paper: the
clamp on the decoder port's lanes from spares alone, a driver too weak for
its new loads when no cell may be resized, a spare flop in scan shift, the
raised and fast revisions on the metal-only database, and the frozen check's
keep list. Each case showed a fault. The reviewer's figures for the decoder
port were estimates, since the plan's unit areas were not in the documents
given. The table gives each fault, what was done, and the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - P1
     - The clamp needs about three gates a nibble (a NOR2, an AO21 and an
       AOI21), 187 in all. With one of each in a kit, the decoder port's
       share (estimated at 13 kits) can't supply 64 nibbles, and a kit at a
       tile's centre stands up to 30 to 60 um from the loads.
     - serious
     - The plan stays. The decoder port holds 1,519 um2 of cells, not the
       estimated 600, and its tiles hold 35 kits within 30 um of the lane
       endpoints. The change takes up to three recipes a kit (two nibbles
       from one kit where it can, on the complements' NAND2 and OAI21 or
       AOI21 and OA21), so 64 nibbles take 188 spares of 30 kits.
     - ``make change-reading`` (kits within reach of each place);
       ``make eco-b`` (spares used, kits and largest distance, run record
       "Revision B on the spares of base S")
   * - P2
     - A spare buffer at a tile's centre does not relieve a weak driver,
       which still drives the wire to the cluster, and two buffers a kit
       cannot serve 183 drivers.
     - serious
     - Seen in the first trial: with the clamps placed at their loads, 188
       lane drivers slowed by more than 25 ps, and buffering them from the
       nearest kits made the worst edge 794 ps. The change now takes the
       kit nearest the lane bits' drivers, feeds the clamp from the
       complements, so the lane inverters (the weakest drivers) get no new
       load, and gives a spare buffer only to a driver whose edge passes
       250 ps, from a kit within 20 um of it.
     - ``make eco-b`` (1 driver buffered, no edge over 250 ps, lane
       endpoints timed at the three clocks)
   * - P3
     - The plan's reason for having no spare flops assumed they would be
       added after the tree and the chains. A flop put in with the base
       would be balanced and stitched like any other.
     - medium
     - The reason is corrected: the spares go in after global placement,
       after the chains are stitched, so a flop there would stand outside
       every chain. The plan still holds no flops, and a fix that needs a
       state bit costs new base layers, as the plan says.
     - ``make scan-shift`` on base S (every chain shifts; chain lengths as
       release 1.3's)
   * - P4
     - A used spare keeps its keep flag by name, so the fast grade's
       timing ECO could not size or swap the clamp on the failing lane
       paths at 800.0 ps.
     - medium
     - The change clears the keep flag of every spare that it uses, so later
       rounds treat it as any other cell. Unused spares stay kept.
     - ``make eco-grade`` on revision B (round 1 reaches the goal at
       800.0 ps, run record "Revisions of revision B on base S")
   * - P5
     - With the repair of P2 unworkable, the only repair left would be
       release 1.4's, whose resized drivers and shifted cells fail
       ``base_layers`` and ``placement``.
     - serious
     - Follows from P2. The change resizes, moves and refills nothing, and
       fails its own count otherwise; ``scripts/spare_reading.py`` fails a
       layout in which any cell changed.
     - sign-off's ``frozen`` check of revision B's base and raised
       revision with ``base_layers`` kept (passes); ``make spare-reading``
