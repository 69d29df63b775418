Clock tree on sign-off's extraction
===================================

The clock report of the signed-off base (``make clock-report`` on the flow
of 5cfebcb) read a register skew of 27.6 ps and an insertion delay of
291.1 ps at TT, inside the plan's 30 ps and 300 ps. It read the final SPEF
that the router had extracted. Once the flow extracts as sign-off does (run
record "Flow timing against sign-off"), the same layout reads otherwise:

=====================================  ==========  ============  ===========
Layout and parasitics, TT              Skew (ps)   Latest (ps)   Earliest
=====================================  ==========  ============  ===========
5cfebcb, router's extraction           27.6        291.1         263.6
5cfebcb, sign-off's extraction         31.6        295.9         264.3
=====================================  ==========  ============  ===========

So the base never met the plan's skew on sign-off's wires, and the margin
that ``runs/clock_tree_frozen.rst`` gave was an artefact of the router's
extraction. The clock tuning after routing had worked on the same wrong
figures.

Cause
-----

Over the 1,108 clock nets of a routed run, sign-off's extraction gives
39.3 ohm and 0.147 fF a micron (vias included, at their resistances of
8.2 to 17.2 ohm a cut). The tree was built on the M5 values of 19.3 ohm and
0.172 fF a micron. The routed tree is therefore about 40 ps later at SS than
the builder foresaw, and more on branches with long wires, such as the gated
trunks of the write queues, whose registers arrive last.

Trials
------

Each trial started from one placement (the flow of this revision with the
earlier grid) and was judged by ``scripts/clock_report.tcl`` at TT on a SPEF
from ``flow/extract.tcl``, which equals sign-off's.

=================================================  ========  ========  =========
Trial                                              Skew      Latest    Kept
=================================================  ========  ========  =========
Tree on M5 values, tuning as before (SLVT to LVT   38.1      310.6     no
swaps at SS) with leaf buffers one size down
As above, trunk nets bounded in routed length      38.1      310.6     no
(the router's own setting)
``set_wire_rc -clock`` at the measured values      38.1      310.6     no, the
                                                                       builder
                                                                       ignores it
Tuning also swaps late cells from LVT to SLVT      42.0      311.1     no
No tuning at all                                   53.8      311.4     no
Tree on the extraction rules, tuning as before     32.4      310.7     yes
=================================================  ========  ========  =========

The tuning evens out arrivals at SS, and its swaps between Vt flavours do
not carry over to TT one for one, which is why swapping late cells to SLVT
made TT worse. Building the tree on the extraction rules, which the
router's estimates take from ``tools/estimate_rules.tcl``, removed most of
the misbalance.

Result
------

The deciding run (``make signoff`` in a clean checkout of a780393, run
record "Sign-off after closure") built the tree on the extraction rules on
the final grid, whose placement differs from the trials'. Its clock report:

======  ===========  ===========  =========  ==============
Corner  Earliest     Latest       Skew       Least SRAM lead
======  ===========  ===========  =========  ==============
SS      385.9 ps     418.4 ps     32.4 ps    135.5 ps
TT      294.0 ps     335.9 ps     41.8 ps    99.7 ps
FF      243.3 ps     292.7 ps     49.4 ps    79.5 ps
======  ===========  ===========  =========  ==============

The tuning brought the spread at SS, where it works, to 32.4 ps, but the
spread at TT is larger than at SS: branches that the tuning moved to LVT
are relatively later at TT and FF than at SS. The block misses the plan at
TT by 11.8 ps of skew and 35.9 ps of insertion delay. This stands in
``signoff/pending`` under ``clock-report``. The sign-off command's own
clock checks pass (clock slew 42.3 ps, registers on port paths within
28.1 ps of the mean arrival, against 30 ps).

Not tried
---------

Tuning against TT arrivals, or against the slow and the fast corner
together: the flow's sessions load the slow and the fast corner, and its
timer gives a pin's arrival over both at once. A tree with fewer levels at
the gated write-queue branches.
