Base revision to GDS
====================

The back end as ``flow/backend.mk`` now sets it was run on two placements
with the bank rows at y 56.16 and 172.8 um: run q at WQ_DEPTH 2 (11,995
flops) and run r at WQ_DEPTH 3 (14,457 flops), the integration's current
depth. Both went through the pair clock tree of ``flow/cts.tcl``, global
routing with the layer adjustments of ``flow/global_route_layers.tcl``,
detailed routing on M2 to M7, the clock tuning, hold repair and leakage
recovery of ``flow/route_repair.tcl``, filler cells, the final report and
the GDS merge, in 10 minutes on 8 threads. Sign-off ran on each final DEF
and GDS with its layout and timing checks. Run r is the base database in
``build/final``.

Timing of run r
---------------

Setup and hold in ps. After the tree the parasitics are placement estimates
of the flow's own timer, in mode ``func`` at one corner a session. After
routing they are sign-off's figures on its own extraction, and hold is the
same in both modes.

==========  ===========  ===========  ============  ============
Corner      Setup, tree  Hold, tree   Setup, route  Hold, route
==========  ===========  ===========  ============  ============
SS          +94.2        +21.2        +78.6         +20.2
TT          +209.5       +20.2        +204.0        +11.6
FF          +262.6       +13.8        +268.9        +6.5
==========  ===========  ===========  ============  ============

TNS is 0 at every corner in every mode, and shift mode's worst setup is
+4,188 ps at SS. Run q ended at +51.1 ps of setup at SS and +7.6 ps of hold
at FF.

Clock tree of run r
-------------------

=====================================  =========  =========  =========
Figure (``scripts/clock_report.tcl``)  SS         TT         FF
=====================================  =========  =========  =========
core_clk register skew (ps)            32.4       28.1       33.7
core_clk insertion delay (ps)          369.8      288.4      249.5
apb_clk register skew (ps)             5.1        4.6        4.7
Least SRAM lead (ps)                   114.9      87.1       73.0
=====================================  =========  =========  =========

The report passed at all three corners, as it did on run q (27.2 ps of skew
and 274.6 ps of insertion at TT, leads of 94.4 ps at TT and 76.7 ps at FF).
Sign-off's clock check passed 16 of 16 items, with a clock slew of 30.0 ps
at TT. No hold buffer lies on the paths into the 2,484 SRAM inputs.

The flow added 17,686 hold buffers to run r (11,505 to run q), most of them
on the scan paths from one flop's QN to the next flop's SI. The chains are
stitched by location, so neighbours in a chain often hang on different
branches of the tree.

Layout of run r
---------------

=======================================  =========================
Figure                                   Value
=======================================  =========================
Placed cells, without taps and fillers   63,244
Cell area                                9,874 um2
Utilization over the L-shaped core       51.0%
Global route overflow                    34 tracks, inner corner
Router violations                        0
Antenna violations                       none (no rules in the kit)
SLVT share                               0.57%
Wire length                              881 mm
=======================================  =========================

Sign-off passed placement, macros, grid, routing, LVS, parasitics,
corners, slack, electrical and clocks on both runs, and failed DRC on one
rule::

  fail rule/M6.W.2: 341 of 'Max. vertical width of M6 : 640nm' at (128.17, 57.83)
  in ilb, (133.57, 57.83) in ilb, (138.97, 144.23) in ilb and 338 more

The markers are the grid's own shapes: the 54 nm by 1.57 um M6 patches
(DRCFILL) that the grid generator draws on each M5 to M8 via stack, 1,184 of
them in run q's DEF. The routing adds no such shape. The check sampled 192
of the die's 957 windows.

Not run
-------

Power, IR drop, the netlist checks, crossings and the constraint checks of
sign-off were not run on these databases. The supply drop that the flow's
final report prints is not meaningful, and sign-off's ``ir`` check is the
one to read.
