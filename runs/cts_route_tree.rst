Clock tree structure trials
===========================

These trials chose how ``flow/cts.tcl`` builds the core clock tree. They ran
on the first full placement (bank rows at y 21.6 and 146.88 um, 11,906 flops,
WQ_DEPTH 2), from ``3_place.odb`` to the end of the clock tree stage, with
SKIP_CTS_REPAIR_TIMING and the hook's own repair. Figures are register clock
arrivals at TT (midway between early and late) on placement parasitics with
clock wires estimated on M5, and the SRAM lead is the pair's earliest
register less its later SRAM. They are estimates: the routed tree differs by
up to 20 ps between branches.

Each pair gets a branch buffer in the middle of its channel, which drives
the pair's 50 registers and clock gates, and a root buffer at the top of the
channel beside the SRAM clock pins, which drives the branch alone. The SRAM
clock pins are taken off the net before the tree is built, so that the tree
builder never balances them against the registers.

Trials
------

=====  ==============================================  =================  ==============  ==============
Trial  Structure                                       Registers (ps)     Lead TT (ps)    Lead FF (ps)
=====  ==============================================  =================  ==============  ==============
b      SRAMs on the root output, LVT tree              255.0 to 305.2     79.5 to 122.5   60.9 to 95.2
c      SRAMs behind a driver on the root output        282.1 to 308.3     47.8 to 92.5    37.0 to 74.3
d      driver moved up the path to a 75 ps lead        282.8 to 312.7     108.4 to 116.3  87.3 to 92.4
h      as d, SLVT tree, 65 ps lead                     269.3 to 302.1     89.8 to 135.6   75.2 to 117.3
f      as h, no root buffer                            267.5 to 290.4     23.0 to 117.6   3.8 to 101.5
i      as h, clusters of 30 sinks within 50 um         295.4 to 323.7     91.4 to 127.4   76.3 to 108.2
=====  ==============================================  =================  ==============  ==============

In trial b the pairs' registers came about 20 ps later than the rest of the
tree. With the SRAM pins taken off the same database the pairs fell back to
255.8 to 287.2 ps, so the cause is the 50 fF of the two SRAM clock pins on
the root, which the tree was balanced without. Leaving the SRAMs on a
dont_touch net during the build was worse: the tree builder reported 226 ps
of skew.

A driver of the SRAMs' own (trial c) keeps their load off the balanced
nets, but the lead then depends on how deep the builder made each pair's
branch, and pairs 1, 2 and 7 led by under 50 ps. The driver therefore moves
up the pair's clock path, one net at a time, until the SRAMs lead the pair's
earliest register by the target on early arrivals at the fast corner (trial
d). That evened the leads out and cost nothing at the registers.

SLVT clock buffers (trial h) took about 10 ps off the insertion delay.
Without the root buffer (trial f) the registers came 12 ps sooner, but the
nets above a branch lie far from its SRAMs, and on pairs 5 to 8 the driver
climbed to the clock port with its long wire and still led by less than the
target. Larger sink clusters (trial i) made the tree slower.

Decision
--------

Trial h went forward: pair root and branch buffers, an SRAM driver placed
by lead, SLVT clock buffers, and a 65 ps target on early fast-corner
arrivals, which gives about 90 ps at TT and 75 ps at FF. The tree builder's
-max_skew option was tried later on the routed flow and made the tree
slower (run record "Routed clock skew and leakage recovery").

The plan's double-width clock rule was not used. The kit's DRC deck allows
only odd multiples of the least width on M5 to M7 (M5.W.3, M6.W.3, M7.W.3),
and the next allowed width is five times. Clock nets get double spacing on
M5 to M7 at the least width instead.
