Hold buffers on scan links
==========================

The signed-off base of 5cfebcb had 18,259 hold buffers among 63,485 routed
cells, and 15,278 of them stood between one scan flop's QN and the next
flop's SI (``scripts/hold_buffers.py`` on ``build/final/ilb.v``, which counts
every hold buffer on a path of buffers and inverters between the two). A
link between flops of one clock leaf should need none: the kit's LVT scan
flop asks for a hold time below zero on SI at FF, and its clock to QN is
about 20 ps.

Cause
-----

``flow/scan_links.tcl`` was added to the clock tree step. It writes each
scan link with its hold slack at SI (the worse of the two corners that the
flow reads, which is the fast one on every link) and whether both flops hang
on the same leaf net, before and after hold repair. On the tree of
5cfebcb, before repair:

==========================  ========  ========  ========  ========  ========
Links                       count     < 0 ps    < 5 ps    < 10 ps   < 15 ps
==========================  ========  ========  ========  ========  ========
Same leaf                   2,997     0         0         0         388
Different leaves            11,443    2,146     4,300     8,366     9,840
==========================  ========  ========  ========  ========  ========

Both causes were at work, the first far more. The chains were stitched by
location after the first global placement, before the tree existed, so four
links in five joined flops of different leaves. These see the skew between
the leaves, with the 5% derates on the part of the tree that the two do not
share, and 8,366 of them met hold by less than 10 ps. On a common leaf no
link came within 10 ps, but the 15 ps margin still put a buffer on 388 of
them. The repair after the tree inserted 10,763 hold buffers, and the routed
repair 1,074 more.

Fix
---

``flow/scan_reorder.tcl`` runs in the clock tree step, after the tree is
built and before repair. It traces the eight chains from their ports, takes
the flops of each clock together, orders them leaf by leaf (leaves along
21.6 um bands of their centres, flops within a leaf by nearest neighbour),
and cuts the order into the same number of chains again. Chains keep their
clock, ports, port buffers and lengths (seven of 2,041 to 2,043 flops on the
core clock, one of 149 on the APB clock), and no chain ends on a
synchronizer's first stage. Buffers and inverters that carried only old
links were removed at first.

A preview sign-off of that flow (``make signoff`` in a clean checkout of
commit b16cb25, stopped after the first checks) failed ``equiv`` and
``rtl`` on one register and ``gatesim``, ``power`` and ``ir`` on the
workload::

  FAIL  equiv        5 of 6 items passed, 824 s
        fail registers: 1 of 14457 registers' next states differ from the
        synthesised netlist: u_dec_port.u_meta_r2.q[7]

The register's data input read the output of
``u_dec_port.u_write_skid.g_entry[1].u_entry.q[228]`` instead of
``u_dec_port.u_meta_r1.q[7]`` from the clock tree step on. The reordering's
own edits had left every input outside the chains on its net (a check of
all 142,430 such inputs, added to the script, passed), and with the dead
buffers left in place the same step was correct and the equivalence checker
proved its netlist equal to the RTL in 25 s. Destroying cells in the step
had left the repair that follows it to connect one input wrongly. The
buffers of old links now stay in place without a load (60 on the final
grid), and ``make signoff`` proves the routed netlist
(``make final-equiv``) before the sign-off command starts. The checker found
the wrong netlist of b16cb25 not equivalent, as it must.

The hold margin was set from the flow's timing against sign-off's (run
record "Flow timing against sign-off"): with sign-off's extraction the flow
reads hold at most 1.7 ps over sign-off at SS and 0.2 ps at FF, so
``HOLD_SLACK_MARGIN`` and ``ROUTED_HOLD_FLOOR`` are now 2 ps.

Result
------

The deciding run (``make signoff`` in a clean checkout of a780393, run
record "Sign-off after closure") reported these links in its clock tree
step, on the final grid:

==============================  ========  ========  ========  ========  ========
Links                           count     < 0 ps    < 5 ps    < 10 ps   < 15 ps
==============================  ========  ========  ========  ========  ========
Stitched, same leaf             2,974     0         0         0         492
Stitched, different leaves      11,466    1,741     3,656     8,075     9,588
Reordered, same leaf            13,703    0         0         0         1,193
Reordered, different leaves     737       110       176       386       527
==============================  ========  ========  ========  ========  ========

The tree's repair, at 2 ps, inserted 922 hold buffers, the global routing
stage's repair 3,035 and the routed repair 241. ``make hold-buffers`` on the
routed netlist:

=============================  ===============  ===============
Hold buffers                   5cfebcb          a780393
=============================  ===============  ===============
All                            18,259           4,198
On scan links                  15,278           769
Elsewhere                      2,981            3,429
Routed cells                   63,467           49,487
=============================  ===============  ===============

Hold stays non-negative at every corner in both modes (sign-off: +18.0 ps at
SS, +12.8 at TT, +7.3 at FF). The buffers elsewhere grew by 448, because
the repair at global routing now times on the extraction rules and finds
short paths that the earlier estimate did not; they were not looked into
further. All eight chains shift in ``make scan-shift`` on the routed netlist.

Not checked
-----------

The order within a leaf is by distance only. Links between leaves could be
placed between sibling leaves to lower their skew further; with 727 such
links this was not pursued.
