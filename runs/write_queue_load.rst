Write queues under load
=======================

Each bank pair has an LLR and an extrinsic write queue of ``WQ_DEPTH``
entries. The workload never held more than one entry in any queue, and the
depth-1 run saw no stall, so no run had shown what a second entry is for. The
queue load run (``test=queue_load``) loads the banks as heavily as the
interface allows. Two sectors take three iterations each. While the detector
streams one sector's repeated pass with four stragglers, the decoder reads the
other sector at full rate and writes it back at full rate, and it sends each
odd codeword's write-back back to back ahead of its even partner's. The last
beat of the stream for slot ``s+1`` then writes bank ``s`` in the cycle before
the first beat of the stream for slot ``s`` writes it again. No legal traffic
brings two writes to one bank closer than that.

The figures come from ``make bench-depths`` at commit afdacc2, with the RTL
frozen at a889c1c. For each depth it compiles a copy of ``rtl/ilb.sv`` whose
``WQ_DEPTH`` default is that depth, because the bench may not set the
design's parameters, and runs the workload and the queue load run with a
detector stall budget of 2%. A monitor that the make runs bind into
each queue gives its peak, and the run checks it against ``QUEUE_PEAK``.

Results
-------

=========  ==========  ===========  ===========  ===============  ================
WQ_DEPTH   Run         Peak, LLR    Peak,        Detector stall   Cycles with a
                       queues       extrinsic    cycles           write beat
                                    queues                        waiting
=========  ==========  ===========  ===========  ===============  ================
1          workload    1            1            0 of 120,137     not counted
1          queue load  1            1            0 of 56,219      50
2          workload    1            1            0 of 120,137     not counted
2          queue load  1            2            0 of 56,210      0
3          workload    1            1            0 of 120,137     not counted
3          queue load  1            2            0 of 56,210      0
=========  ==========  ===========  ===========  ===============  ================

Every LLR queue peaked at 1 in every run. The extrinsic queues of the queue
load run peaked as follows.

============  =========  =========  =========
Extrinsic     Depth 1    Depth 2    Depth 3
queue of
bank
============  =========  =========  =========
0             1          2          2
1             1          1          1
2             1          2          2
3             1          1          1
4             1          2          2
5             1          1          1
6             1          2          2
7             1          1          1
8             1          1          1
============  =========  =========  =========

The workload gives only ``QUEUE_PEAK``, the most entries held by any queue of
each kind. Lines of the depth-1 and depth-2 logs:

.. code-block:: text

   bench-depth1: WQ_DEPTH 1, detector stall budget 2%
   test=queue_load              pass     2.7 s
       FIGURE queue_load_cycles 56219
       FIGURE det_stall_cycles 0
       FIGURE dec_wr_wait_cycles 50
       FIGURE wq_depth 1
       FIGURE queue_peak_ext 1

   bench-depth2: WQ_DEPTH 2, detector stall budget 2%
   test=queue_load              pass     2.7 s
       FIGURE det_stall_cycles 0
       FIGURE dec_wr_wait_cycles 0
       FIGURE wq_depth 2
       FIGURE queue_peak_ext_0 2
       FIGURE queue_peak_ext 2

Reading
-------

The second entry is filled only in the extrinsic queues of banks 0, 2, 4 and
6, where the pairs of streams (slot 1 then 0, 3 then 2, 5 then 4, 7 then 6)
meet. The LLR queues never hold two words, because no LLR bank gets a second
word within 32 cycles. No queue holds a third entry at depth 3. The next word
for the bank comes four beats after the pair, and by then the first write has
left its entry even after the longest wait behind decoder reads.

At depth 1 the second write of each pair waits in the decoder port's skid
buffer until the first has reached the bank, and ``dec_wr_ready`` is low for
about four cycles at each of the twelve pairs, 50 cycles in all. The detector
did not stall at any depth. Depth 2 therefore buys a write-back stream that
never waits, and depth 3 buys nothing in function.

What went unchecked
-------------------

The queue load run is not among sign-off's bench runs, which are limited to
twelve; ``make bench`` runs it as its thirteenth. Its traffic is fixed and
runs with one seed. It does not combine the back-to-back streams with
decoder back-pressure or with gaps in the write stream. It does not try a
second stream whose slot lies two or three below the first's, which also
meets the first on one bank in consecutive cycles, nor the orders that bring
two writes two or three cycles apart, which fill a second entry only while a
decoder read holds the first. No run stalls the detector, so the stall budget
of 2% was met with room at every depth, and the budget check is seen to fail
only on a broken copy of the RTL (``make bench-cases``, case
``detector_stall``).
