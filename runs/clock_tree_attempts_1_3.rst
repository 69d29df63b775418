Clock tree attempts for release 1.3
===================================

Each attempt below started from the placement of release 1.2 (the same
netlist, floorplan and placed database) and ran the flow's tree and global
routing stages in a worktree of its own, on 4 threads. The settings are
those of ``flow/backend.mk`` (``CTS_GATE_COPIES``, ``CTS_COPY_SPAN``,
``CTS_BRANCH_PLACE``, ``CTS_MAX_SKEW``, ``CTS_PAIR_DELAY_STAGES``,
``CTS_SRAM_DRIVER_PLACE`` and the clock routing rule in
``flow/global_route_layers.tcl``). The reading that the plan came from is the
run record "Clock tree and hold reading of release 1.2".

Every attempt was judged after global routing, by the same scripts, on its
``5_1_grt.odb``:

- ``scripts/clock_report.tcl`` at SS, TT and FF with ``CLOCK_SPEF=global_route``
  (the router's estimate of the global routes, from the extraction rules);
- the hold buffers of the tree and global-route stages (``RSZ-0032``);
- ``scripts/path_classes.tcl`` at SS on the same estimate, and the flow's own
  worst setup slack after the global-route repair, both corners;
- ``scripts/clock_power.tcl`` with ``POWER_SPEF=estimate`` (wires estimated
  from the placement) and the activity of release 1.2's workload, which new
  clock cells take by propagation. This estimate reads 5.69 mW on the tree of
  1.2, whose routed figure is 5.18 mW, so it serves to compare attempts only.

The estimate of the global routes is optimistic against the routed tree:
on 1.2 it reads 30.9 / 29.8 / 35.2 ps of skew and 277.1 ps of insertion at TT,
against 40.8 / 41.6 / 44.4 and 292.2 ps routed.

Attempts
--------

=======  ======================================================================
Attempt  Change
=======  ======================================================================
1        Clock nets routed ahead of the signals, each at most 5% over a
         spanning tree of its pins, and those of 100 um or more on M6 and M7
         (46 of 1,187 nets); the tree of 1.2 otherwise
2        1, no copies of clock gates, pair branches amid their loads, the
         builder's skew limit at 25 ps
3        2, with own copies for gates whose registers span more than 60 um
         (56 copies on 50 gates; an integer division made the groups up to
         120 um)
4        3 without the builder's skew limit
5        4 with the groups of 60 um (145 copies on 89 gates) and the branches
         mid-channel
6        5, with four small buffers between each pair's root and branch so
         that the SRAMs lead from the pair's root
7        5, with each SRAM driver placed beside the cell that drives its tap
=======  ======================================================================

Figures after global routing (skew and insertion in ps; power in mW,
estimate; hold buffers of the tree and global-route stages; setup in ps at
SS on the estimate, register to register and input to register):

=======  ==================  =========  ==============  ============  =====  =====  =================
Attempt  Skew SS / TT / FF   Latest TT  Lead TT / FF    Hold buffers  Gates  Power  Setup r2r / input
=======  ==================  =========  ==============  ============  =====  =====  =================
1.2      30.9 / 29.8 / 35.2  277.1      82.5 / 69.4     5,111         597    5.69   72.0 / 103.0
1        36.1 / 32.7 / 35.2  279.1      82.3 / 69.3     3,001         597    5.69   131.2 / 92.5
2        49.7 / 47.9 / 48.2  338.2      82.5 / 70.5     3,333         165    4.43   103.9 / 122.4
3        34.5 / 28.1 / 27.1  308.5      85.8 / 72.0     2,945         221    5.05   106.5 / 126.0
4        54.8 / 50.4 / 49.9  374.5      90.3 / 76.4     3,807         221    4.42   113.7 / 107.9
5        41.6 / 40.0 / 42.0  303.5      85.3 / 62.6     2,286         310    4.89   150.8 / 122.8
6        39.3 / 35.1 / 33.1  325.6      83.4 / 68.8     2,558         310    4.92   122.9 / 123.7
7        38.9 / 38.1 / 38.3  267.5      -79.8 / -103.7  6,620         310    n/a    112.8 / 108.1
=======  ==================  =========  ==============  ============  =====  =====  =================

What each showed
----------------

Attempt 1 changed only the global route, and it cut the hold buffers of that
stage from 3,790 to 1,680, with the tree's own 1,321 unchanged. With the
clock nets routed first and short, the arrivals that the global-route repair
sees are those that routing then gives, so the repair no longer pads paths
that the routed tree does not need padded (the reading found 2,687 such
buffers in 1.2). The worst setup slack after the global-route repair rose
from +30.7 to +59.3 ps. Its estimated skew came out 5.2 and 2.9 ps higher at
SS and TT; the routed tree tells the difference (below).

Attempt 2 dropped the copies: 165 gates, 1.26 mW less by the estimate, but
the builder then needed buffers below the gates, and the skew limit of 25 ps
made it slow every early branch to the latest. Insertion rose by 61 ps and
the skew after global routing reached 48 to 50 ps. The builder's own report
(``CTS-0901``) read 17.5 ps at 400.3 to 417.8 ps before the SRAMs were hung.

Attempt 3 gave the widest gates copies of their own, placed at the centre
of their groups. It is the only attempt whose estimated skew beat 1.2 at TT
and FF, with 0.63 mW less by the estimate and 2,945 hold buffers, but the
builder's skew limit bought that with chains of small buffers (``CTS-0995``,
depth 12 to 16 against 9 to 12), and insertion at TT reached 308.5 ps on the
estimate, which routing raises further.

Attempts 4 and 5, without the builder's limit, built faster trees
(``CTS-0901``: 341.6 to 362.0 ps and 302.8 to 331.3 ps at the slow corner,
against 332.8 to 356.5 ps in 1.2). In both, the pairs' registers were reached
25 to 45 ps sooner after the pair's root than in 1.2 (the SRAM lead at the
root read -3.4 to 54.3 ps early at FF against 39.9 to 86.8 ps), and the
flow's search for a tap with 65 ps of lead climbed up to the clock port for
pairs 6 to 8. An SRAM driver on the port's net loads the root of the whole
tree, which then came 80 to 120 ps later at every register. Attempt 5 still
had the fewest hold buffers (2,286) and 0.79 mW less by the estimate.

Attempt 6 delayed each pair's branch by four buffers, which put every SRAM
on its pair's root with 65.6 to 102.4 ps of lead, but the builder did not
reach the roots any sooner, so insertion rose by the whole delay
(325.6 ps at TT). Attempt 7 placed each SRAM driver beside its tap, which
moved the long wire onto the driver and made the lead negative.

Choice
------

Attempt 1 is the only one that kept the insertion delay and the SRAM lead of
1.2 while cutting the hold buffers, so it was the one routed (``make final``
on 8 threads, as the release builds it). Routed and extracted as sign-off
extracts, it read:

==========================  ==================  ==================
Figure                      1.2 base            Attempt 1
==========================  ==================  ==================
Routed tree before tuning   344.6 to 388.8 ps   348.7 to 384.9 ps
(flow's view, SS)
Skew SS / TT / FF           40.8 / 41.6 / 44.4  35.7 / 37.3 / 40.4
Latest register at TT       292.2 ps            286.3 ps
Least SRAM lead TT / FF     81.6 / 68.9 ps      82.2 / 69.4 ps
Hold buffers, scan / other  893 / 4,218         1,059 / 2,484
Register to register, SS    +123.8 ps           +143.8 ps
Input to register, SS       +62.3 ps            +47.8 ps
==========================  ==================  ==================

The routed tree spread 8 ps less before the flow's tuning, which is the
routing tail that the rule was aimed at. The input path lost 14.5 ps to the
leakage recovery, whose floor of 40 ps let it swap cells on that path; the
floor is now 65 ps, above 1.2's worst slack. The base of release 1.3 is
attempt 1 with that floor (run record "Sign-off of release 1.3").

The skew misses the plan's 30 ps in every attempt that kept the insertion
delay under 300 ps. What limits it is the late tail behind the widest gates
of pairs 4 and 5 (registers over 150 to 195 um of half perimeter), which
only the builder's copies reach directly, and the SRAM lead, which without
those copies has no tap inside a pair. Clock power stays at the tree of 1.2:
the attempts that saved 0.6 to 1.3 mW by the estimate lost the insertion
delay or the SRAM lead.
