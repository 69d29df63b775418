Write-queue depth and size
==========================

The write-queue depth is the sizing parameter, and the target is the depth
that comes nearest 50,000 placed cells. Each depth was built from the same
RTL, constraints and floorplan with ``make place WQ_DEPTH=N``, which builds
into ``build/syn_wqN`` and ``build/flow_wqN``. Placed cells are counted after
legal placement, without taps and end caps (8,524 at every depth).

=========  ==========  ==========  ==========  ============  =============  ==========
WQ_DEPTH   Synthesis   Registers   Placed      Cell area     Utilization    WNS (ps)
           cells                   cells       (um2)         over the L
=========  ==========  ==========  ==========  ============  =============  ==========
1          31,296      9,511       35,954      6,187.4       45.7%          +34.5
2          34,972      11,995      42,243      7,513.9       47.6%          -2.1
3          38,877      14,497      44,358      8,519.5       49.0%          +54.6
=========  ==========  ==========  ==========  ============  =============  ==========

All three depths were built from the same RTL, the latest at the time of the
runs. An earlier RTL gave 31,709, 33,630 and 39,632 cells in synthesis. The
worst path at every depth is the decoder write-port path of the placement
record, whose slack moves with its placement by some 50 ps.

No depth reaches 50,000 placed cells. Depth 3 comes nearest (44,358), and
depth 2 sits nearest the 48% utilization that the specification sets for the
outline. A step of depth moves 2,100 to 6,300 placed cells here, against the
plan's estimate of 4,900. The clock tree, hold buffers and timing repair
still come on top of the placed count.

The floorplan check holds utilization to 48% within 2 points, so depth 1
fails it on this outline (45.7%). Depth 3 passes (49.0%).

The choice of depth is left to the integration. The workload's stall figure
and queue occupancy at the chosen depth come from the testbench and were not
run here.

Chosen depth
------------

``WQ_DEPTH`` is 3: it comes nearest the planned 50,000 placed cells, and the
utilization over the L (49.0%) stays within the floorplan check's 48 +- 2%.
The run with the RTL whose decoder-write and APB inputs land in flops
(``make place`` at the default depth, row ``place_wq3`` of ``runs.csv``):

==========================  ===========
Figure                      Value
==========================  ===========
Synthesis cells             38,738 (14,457 registers)
Placed cells                43,876, plus 8,524 taps and end caps
Cell area                   8,482.2 um2
Utilization over the L      49.0%
Setup WNS, TNS (SS, func)   +63.4 ps, 0
Hold WNS (ideal clocks)     +21.0 ps
SLVT share                  0.9%
Scan flops, chains          14,448 in 8 chains (chain 7 on pclk)
==========================  ===========

The testbench's workload at this depth gives ``det_pass_cycles`` 9,216 (no
detector stall) and ``dec_read_cycles`` 144. ``QUEUE_PEAK`` reads 1 for both
the LLR and the extrinsic queues: no queue ever holds a second entry under
the plan's arbitration, as the design review expected (finding R9). Depth 1
was not run through the workload, since the bench cannot set the depth.
