First routed database
=====================

The first full placement (bank rows at y 21.6 and 146.88 um, WQ_DEPTH 2) was
taken through the clock tree of trial h (run record "Clock tree structure
trials"), global and detailed routing on M2 to M7, filler cells,
the final report and the GDS merge. The flow ran the slow and the fast
corner together, with 10 ps of setup and 15 ps of hold margin. The clock
report (``scripts/clock_report.tcl``) and a partial sign-off run (slack,
clocks, electrical, parasitics, corners) read the final DEF and SPEF.

Results
-------

=================================  ====================
Figure                             Value
=================================  ====================
Clock tree to GDS                  about 5 minutes
Hold buffers (tree, global route)  7,607 and 4,635
Global route overflow              157 tracks, M2-M7
Detailed route violations          0 after 7 passes
Setup WNS, sign-off (SS)           +121.4 ps
Hold WNS, sign-off (FF)            -3.5 ps, 6 endpoints
Core skew, TT                      35.8 ps
Core insertion, TT                 286.7 ps
SRAM lead, TT and FF               82.5 ps, 70.6 ps
=================================  ====================

Sign-off passed electrical, parasitics, corners and clocks, and failed slack
on hold at FF in both modes::

  fail hold/func/FF: -0.003492 ns (at least 0), det_llr_tag[3] to
  u_det_port.u_llr_skid.g_entry[0].u_entry.q[5]$_DFF_P_/D; 6 of 26432 endpoints miss

The clock report failed on skew::

  FAIL: core_clk: register skew 35.8 ps over 30 ps

Causes and fixes
----------------

The six hold misses start at detector inputs, whose minimum delay of 0
counts from the mean clock arrival, and end at skid-buffer registers 36 ps
later than that mean. The flow had them met by 15 ps. Its fast corner read
the slow RVT buffer library, which holds the ports' driving cell, so the
inputs' edges were slow and their hold optimistic. Each corner now reads its
own RVT buffer library (``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` in
``flow/backend.mk``). After routing, ``flow/route_repair.tcl`` reads the
constraints again on the extracted wires, so that the port budgets count
from the routed mean arrival, and repairs hold below 5 ps with an
incremental route.

The skew comes from routing: the placement estimate had balanced the
branches, and the routed tree put pairs 0, 5, 7 and 8 about 20 ps ahead of
pairs 1 and 2. The fix is the clock tuning after routing (run record "Routed clock
skew and leakage recovery").

Not run
-------

Routing, DRC, LVS and the other layout checks of sign-off were not run on
this database, which the next placement replaced.
