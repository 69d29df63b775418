Routed clock skew and leakage recovery
======================================

These runs took the placement with the bank rows at y 56.16 and 172.8 um
(11,995 flops, WQ_DEPTH 2) from the clock tree to the GDS. Each ran in 4 to
11 minutes on 8 threads. Figures are from ``scripts/clock_report.tcl`` on
the final DEF and the flow's SPEF, at TT unless marked.

Runs
----

=====  =================================================  ==========  =============  ==============
Run    Change                                             Skew (ps)   Insertion (ps)  Lead TT (ps)
=====  =================================================  ==========  =============  ==============
k      leakage recovery added                             31.7        269.1          86.5
l      tree builder bounded to 15 ps of skew              30.5        309.9          84.1
m      early leaf buffers swapped from SLVT to LVT        28.5        269.1          87.1
n      fast corner reads its own RVT buffers              29.4        270.0          87.7
p      global-route adjustments 0.15, M6 and M7 0.05      34.3        276.1          90.2
q      tuning reaches any clock cell above early ones     27.2        274.6          94.4
=====  =================================================  ==========  =============  ==============

Leakage recovery
----------------

The first recovery (run k) swapped every SLVT cell with 50 ps of setup slack
to LVT, clock buffers among them, because ``get_property is_clock`` reads 0
on clock buffer outputs in the router. Hold fell to -4.6 ps and setup to
+45 ps. The recovery and the hooks now ask ``sta::is_clock`` instead, and
leave the clock network alone. The recovery also takes back a swap whose
output edge passes 200 ps, so that it cannot break a slew limit.

Skew
----

After routing, the early registers lie under a few branches (the decoder
port FIFO, pair 5's read register) whose clock came about 20 ps sooner than
the placement estimate had it. Bounding the tree builder's skew (run l)
made the tree 40 ps slower and no tighter, and was dropped.

``flow/route_repair.tcl`` now evens out the routed tree without new wires.
It maps the tree once, and in each round swaps from SLVT to LVT the lowest
clock buffers and gates that reach registers in the early half and none
within 8 ps of the latest. LVT has the same footprint, so the routes stay.
A swap that moves a register past the latest arrival is taken back. In run
m only leaf buffers were swapped, and the earliest registers stopped at
332.3 ps (slow corner) because their leaves were LVT already. In run q the
tuning also reaches gates and pair buffers higher up::

  Clock tuning round 1: registers from 326.6 to 380.2 at the slow corner.
  Clock tuning round 1: 336 clock cells to LVT, 0 taken back.
  ...
  Clock tuning round 6: registers from 343.5 to 380.2 at the slow corner.

Global route overflow
---------------------

With the platform's adjustment of 0.25 on every layer, global routing ended
with 255 tracks of overflow on 236 gcell edges, 195 of them on M6, around
the inner corner of the L where the bottom row's SRAMs reach y 140.2 um.
``flow/global_route_layers.tcl`` sets 0.15, and 0.05 on M6 and M7, whose
straps are already blockages. Overflow fell to 20 tracks at the same corner,
and detailed routing ended with no violation. That run (p) routed in 7
minutes against 2, and its tree came out 5 ps more skewed, which the wider
tuning of run q then recovered. The remaining 20 tracks were accepted
because detailed routing closes them every time.

Test ports
----------

Sign-off on run n failed three ways on the test controls::

  fail hold/shift/SS: -0.050612 ns (at least 0), scan_en to
  g_pair[6].u_pair.u_extrinsic_queue.g_entry[1].u_entry.q[116]$_DFF_P_/SE
  fail slew/func/SS: 8 pins over; worst _39994_/A1 0.3736 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The placement had hung one flop's SE pin on the ``scan_en`` port itself, and
the slow edges hang on ``scan_mode`` through five buffers. The functional
constraints hold ``scan_en`` and ``scan_mode`` at 0, and the router takes
nets under case analysis as constant, so the flow neither timed nor
repaired them. ``flow/test_ports.tcl`` frees both in the flow and
gives them a minimum input delay of 0 against each clock, and
``flow/cts.tcl`` puts a buffer at the ``scan_en`` port when it drives more
than one pin.

Not run
-------

The clock tuning and the recovery work on the flow's two-corner session;
their effect at TT is read from the clock report only.
