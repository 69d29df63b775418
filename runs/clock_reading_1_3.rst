Clock tree and hold reading of release 1.2
==========================================

This reading was taken on the base database of release 1.2 before any change
for release 1.3. The layout is the one of the deciding build of release 1.2
(clean checkout of 6aa0280), timed on sign-off's extraction of that layout.
Release 1.0 is read from ``signoff run signoff/ilb.toml --only power`` on its
layout rebuilt by ``make final`` of bc30a21 (run record "Sign-off of release
1.1"). Times are in ps and power in mW at TT on the workload.

Clock power
-----------

``scripts/clock_power.tcl`` (``make clock-power``) takes each instance's
power from sign-off's power table, finds the cells that drive clock nets,
and splits each clock net's switching power between its wire and its pins
by their capacitance at TT. Its totals equal sign-off's clock figure (5.18
and 3.19 mW).

=============================  ===============  ===============
Part                           1.0              1.2
=============================  ===============  ===============
Buffers above the gates        793, 1.035 mW    342, 1.624 mW
Trunk buffers (several pairs)  7, 0.074 mW      6, 0.045 mW
Buffers below the gates        59, 0.026 mW     240, 0.042 mW
Clock gates                    165, 0.130 mW    165, 0.210 mW
Copies of clock gates          none             432, 0.428 mW
Clock wires, switching         0.922 mW         1.074 mW
Clock pins, switching          1.005 mW         1.752 mW
Total                          3.192 mW         5.176 mW
=============================  ===============  ===============

The pins' part splits by load as follows.

=============================  ===============  ===============
Load                           1.0              1.2
=============================  ===============  ===============
Register clock pins            14,457, 0.279    14,457, 0.278
SRAM clock pins                18, 0.234        18, 0.234
Gate and copy clock inputs     165, 0.336       597, 1.018
Buffer inputs                  857, 0.157       586, 0.222
=============================  ===============  ===============

Everything above the clock gates toggles every cycle, and almost nothing
below them does: the nets below the gates cost 0.113 mW in 1.2 (0.119 in
1.0), and the 240 buffers there 0.042 mW. The 2.0 mW that 1.1 added went
to the copies and to what feeds them: the 432 copies themselves (0.43 mW),
their clock inputs (0.68 mW, an ICG's clock input being 2.35 fF, or 6.39 fF
for the DC sizes), the buffers above the gates (0.59 mW, fewer but larger
SLVT cells), the free-running wire (0.15 mW) and the larger SLVT gates
(0.08 mW). By pair, each bank pair's tree costs 0.31 to 0.47 mW in 1.2
against 0.19 to 0.26 mW in 1.0, and the logic outside the pairs 1.57 mW
against 1.04 mW.

Hold buffers
------------

``scripts/hold_classes.tcl`` (``make hold-classes``) takes each of the 4,218
hold buffers that are not on scan links, finds the worst hold path through it
at FF in ``func`` on sign-off's extraction, and classes the path by its
launch and capture. Its endpoint slacks equal sign-off's timing table at FF
(1,528 endpoints, largest difference 0.00 ps), and every path leaves exactly
the 8 ps of hold uncertainty once the hold time, the capture arrival and the
pessimism credit are taken out. The zero-skew slack is the slack plus the
skew less the delay of the path's hold buffers. Skew is read two ways: the
early capture arrival less the early launch arrival, and the skew that the
hold check sees (late capture arrival less the pessimism credit less the
early launch arrival), which adds the derate's early-late spread on the part
of the two clock paths that they do not share.

==============  =======  ============  ============  ==========  =================
Class           Buffers  For the skew  At zero skew  Not needed  Median check skew
==============  =======  ============  ============  ==========  =================
Inside a leaf   10       0 / 0         0 / 0         10          0.0
Across leaves   1,022    197 / 818     621 / 0       204         29.1
Across pairs    1,269    7 / 7         0 / 0         1,262       41.2
SRAM read data  176      0 / 0         0 / 0         176         124.2
Input ports     707      2 / 630       702 / 74      3           33.6
Output ports    1,032    0 / 0         0 / 0         1,032       5.6
No path         2
All             4,218    206 / 1,455   1,323 / 74    2,687
==============  =======  ============  ============  ==========  =================

The two figures under "for the skew" and "at zero skew" are by early arrivals
and by the skew that the check sees.

A buffer is there for the skew when its path would meet the 2 ps margin
without it at zero skew, and not needed when the path meets the margin
without it at the present skew. By the skew that the check sees, 1,455
buffers are there because the capturing register is clocked later than the
launching one, and 74 would stay at zero skew. By early arrivals alone, 1,323
would stay: most of them (621 across leaves, from ``u_dec_port.u_write_skid``
to ``u_write_beat``, whose gated sub-trees share only the top two stages)
pay for the derate's spread on unshared clock paths, about 25 ps, which a
balanced tree keeps. The 702 at the input ports pay for the 31 ps between
the early and late arrival at the port delays' reference register, which
the check does not credit back.

2,687 buffers are not needed on the routed tree. They were put in at the
global route, where the flow inserted 3,790 of the 5,111 buffers (1,321 after
the tree) against clock arrivals that routing then moved: the global routes
of the clock nets ran with the signals and took detours. This reading
covers FF in ``func`` only; the shift mode and the other corners were not
read.

Latest and earliest registers
-----------------------------

``make clock-leaves`` on the routed base, sign-off's extraction:

======  ======================================  ======================================
Corner  Earliest leaf                           Latest leaf
======  ======================================  ======================================
SS      pair 7 extrinsic queue entry 1 copy,    pair 5 LLR queue entry 0 leaf, 10
        15 registers, 322.4 ps                  registers, 363.2 ps
TT      the same leaf, 250.5 ps                 the same leaf, 292.2 ps
FF      a detector port gate, 8 registers,      pair 5 extrinsic queue leaf, 7
        212.5 ps                                registers, 256.9 ps
======  ======================================  ======================================

The latest leaf at SS and TT lies below a gate that was not copied
(``ICGx2``, 235.5 ps at TT), which drives a buffer over 176.1 um of routed
wire (half perimeter 156.7 um) and a leaf over 72.3 um (69.4 um): two levels
below the gate. Above the gate, the pair 5 branch drives 130.7 um and the
next two buffers 170.4 um (137.3 um) and 113.9 um (111.9 um). The earliest
leaf is a copy driven straight from the pair's tree. Routed gated nets ran
1.1 to 1.4 times their half perimeter.

The registers of pairs 4 and 5 behind one gate are placed far apart
(``make gate-spread``, placed registers below each gate and its copies):

=====================  ==========  ============  ============  ========
Gate                   Registers   Span, x / y   Half          Copies
                                   (um)          perimeter
=====================  ==========  ============  ============  ========
Pair 4 LLR entries     136 each    139 / 39      178 to 180    14, 12, 0
Pair 4 extrinsic       136 each    68 / 85       154           0, 1, 1
entries
Pair 4 read register   128         85 / 33       118           4
Pair 5 LLR entries     136 each    147 to 153    190 to 195    0, 11, 12
                                   / 42
Pair 5 extrinsic       136 each    59 to 62      155 to 157    1, 1, 1
entries                            / 95
Pair 5 read register   128         57 / 6        63            5
=====================  ==========  ============  ============  ========

A queue entry's registers follow the SRAM's write data pins, so each entry
spans most of its pair. Over the whole block the mean half perimeter of a
gate's registers is 91 to 159 um in the pairs and 48 um outside them. The
builder copied gates whose registers sit within 20 um as well as the entries
above (94 gates got 432 copies), and left one pair 5 LLR entry uncopied.

Plan
----

The plan was made from this reading before any attempt ran. Gains are
estimates against the routed base of 1.2.

- Route the clock nets ahead of the signals, each no longer than a spanning
  tree of its pins plus 5%, and those of 100 um or more on M6 and M7. This
  works at the detours of the long gated nets and at the hold buffers that
  the global route put in against arrivals that routing then moved. Expected:
  skew 5 to 10 ps less after routing, no change in clock power, and most of
  the 2,687 unneeded hold buffers not put in.
- Drop the builder's copies of clock gates and make copies only for a gate
  whose registers span more than 60 um, one copy to each group of them.
  Expected: 0.6 to 1.2 mW less clock power (fewer clock inputs at the full
  rate), and 20 to 30 ps more insertion delay where a gate then needs a
  buffer level below it.
- Place each pair's branch buffer amid its loads instead of mid-channel
  (pair 5's branch sits away from its registers). Expected: a few ps off the
  pair 5 tail.
- Give the builder the plan's skew as its limit (25 ps, leaving room for
  routing). Expected: a tighter tree before routing, at some insertion delay.
