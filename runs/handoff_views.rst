Hand-off views against the routed block
=======================================

Release 1.1
-----------

``make handoff`` and ``make views-compare`` ran on the clean-checkout build
of e99e2fd, the database of release 1.1, beside its sign-off. The views
time every port as the block does, and the abstract matches the layout::

  views: worst difference of view from block, limit 5 ps
    SS: setup -1.0 ps at dec_rd_data[10], hold -0.5 ps at dec_rd_data[104]
    TT: setup -0.8 ps at dec_rd_data[26], hold -0.4 ps at dec_rd_data[3]
    FF: setup -0.6 ps at dec_rd_data[58], hold -0.4 ps at det_ext_data[2]
  views: PASS: the views time every port as the block does
  views: PASS: the abstract matches the layout

With the hand-off constraints the decoder inputs read less hold slack than
in 1.0, in the flat block and the views alike:

=======  ========================  ========================
Corner   Decoder inputs, hold 1.0  Decoder inputs, hold 1.1
=======  ========================  ========================
SS       +8.3 ps                   +4.3 ps
TT       +10.3 ps                  -0.4 ps
FF       +4.6 ps                   -5.6 ps
=======  ========================  ========================

The hand-off constraints are written in the TT session of ``make handoff``,
where the sign-off command's ``at_mean_arrival`` takes the register nearest
the mean clock arrival (``u_dec_port.g_fifo[2].u_entry.q[3]``) as the
reference of every port delay. In the open timer that register arrives 10.3 ps before the mean at
SS, 6.9 ps at TT and 5.7 ps at FF, so a zero minimum input delay counted
from it leaves the decoder's inputs that much less hold time. Sign-off's
sessions take a reference near the mean at each corner and read +2.1 ps of
hold at FF on the whole block. The views' hold arcs themselves are right
(within 0.5 ps of the block); the hand-off constraints are not changed in
this release, and the integration notes give the chip's hold at these
inputs.


The hand-off views of the base revision were compared with the routed
database that they were written from. The database is the one that a clean
checkout of commit a780393 built (``build/final`` of that checkout), copied
into this build. The timing views were timed in a top of their own and set
beside the flat block's port slacks at each corner, and the LEF was read
back against the layout. With the hand-off script of commit 79457dd, both
agree. Every port is within 1.0 ps of the flat block at each corner, against
a limit of 5 ps.

Before that commit the views of this database failed the comparison at SS,
where ``dec_rd_ready``'s hold slack read 7.2 ps worse in the view than in the
block (4.5 ps at TT and 3.5 ps at FF). The earlier record, of the database at
commit ec03a2e, had passed with the same port 3.3, 2.8 and 0.7 ps apart. That
fits the same cause below the limit, but that database was not timed again.

How the figures were made
-------------------------

You can repeat the run with these commands in a build that holds a copy of
the database in ``build/final``::

  make -o build/final/ilb.gds handoff NUM_CORES=2
  make VIEWS_DEF=build/handoff/ilb.def VIEWS_SPEF=build/handoff/ilb.spef views-compare
  make VIEWS_DEF=build/handoff/ilb.def VIEWS_SPEF=build/handoff/ilb.spef views-cases

They took 48 s, 2 min 22 s and 52 s. The ``-o`` and the two variables keep
make from rebuilding the flow, whose stamps a copied database lacks. The
hand-off DEF and SPEF are byte copies of the database's. The comparison ran
the three flat sessions and the layout session side by side on one thread
each.

=========================  ============  =======================================
File                       sha256        Role
=========================  ============  =======================================
``final/ilb.odb``          7c50c81a4d2e  routed database, read by ``make handoff``
``handoff/ilb.def``        3e6b1ac69029  layout, for the flat block and the pins
``handoff/ilb.spef``       70844de1ff5b  parasitics of the flat block
``handoff/ilb_SS.lib``     2cdd674b1308  timing view, slow corner
``handoff/ilb_TT.lib``     2f163ca0d477  timing view, typical corner
``handoff/ilb_FF.lib``     08b853a6577e  timing view, fast corner
``handoff/ilb.lef``        cd89d0ce014e  abstract
``handoff/ilb_func.sdc``   ebcc1238cc87  constraints of both sides
=========================  ============  =======================================

How the ports are timed
-----------------------

Each corner has a session of its own for the flat block, which reads that
corner's libraries, the DEF, the SPEF and ``ilb_func.sdc``, and writes the
worst setup and hold slack of every port. A second session reads the
technology LEF, ``ilb.lef`` and the corner's Liberty view, links a top
``ilb_view`` whose one cell ``u_ilb`` is the view, and reads the same
constraints. Both sessions run in the open timer (``$(OPENROAD)``), which
is the timer of sign-off.

The hand-off constraints count each port delay from a register's clock pin
inside the block (``-reference_pin``), which the view's top does not have.
The comparison therefore takes the flat block's clock arrival at that pin
and adds it to each input delay, or takes it from each output delay, the
late arrival for ``-max`` and the early one for ``-min``.

=======  =====================  =====================
Corner   core_clk early, late   apb_clk early, late
=======  =====================  =====================
SS       369.96, 425.46 ps      88.55, 101.85 ps
TT       285.77, 327.86 ps      69.16, 79.37 ps
FF       240.75, 275.39 ps      58.89, 67.59 ps
=======  =====================  =====================

Cause of the hold difference at dec_rd_ready
--------------------------------------------

``dec_rd_ready`` enters through its port buffer ``input40`` and fans out to
the read pipeline. In the flat block its worst hold path at SS rises at the
port and ends at ``u_dec_port.fifo_read_pointer[2]``. The view's hold arc
for a rising input was 337.66 ps at the first point of its table, so the
top read a slack of 369.96 - 8.00 - 337.66 = 24.30 ps, against 31.46 ps in
the block::

  open timer, flat block, SS
                   17.438    0.429  446.882 v _55185_/B1 (AO33x2_ASAP7_75t_L)
       1    0.767   12.147   28.213  475.094 v _55185_/Y (AO33x2_ASAP7_75t_L)
                            8.000  437.954   clock uncertainty
                            0.000  437.954   clock reconvergence pessimism
                                    31.459   slack (MET)

The model is written by the router, with the input delay at 0 and no
reference pin. Timed that way in the router, the same path gives the arc's
value exactly, 443.910 - 8.000 - 98.246 = 337.664 ps. Its data path is
6.96 ps shorter than the open timer's, and all of it is in one cell::

  router, as the model was written, SS
                   17.435    0.429   76.921 v _55185_/B1 (AO33x2_ASAP7_75t_L)
       1    0.767   11.120   21.252   98.173 v _55185_/Y (AO33x2_ASAP7_75t_L)

Input ``A1`` of ``_55185_`` is ``B1`` through the inverter ``rebuffer9070``,
so the router took the two inputs for one signal switching together, and the
output fell 7 ps sooner. The hand-off sessions did not source the router's
timing settings (``PNR_TIMING_TCL``), which turn that model off for every
other session whose timing stands in for sign-off's. With the settings, the
router reads 28.212 ps for that cell, and the arc becomes
443.780 - 8.000 - 105.206 = 330.574 ps, where the open timer reads
330.504 ps.

The other suspects were looked at on the same path and ruled out.

=========================  =================================  =================================
Suspect                    Flat block                         View
=========================  =================================  =================================
port transition            0 ps, no driving cell in the SDC   first column of the table (0 ps)
clock transition at clk    0 ps                               first row of the table (0 ps)
interpolation              none                               both indices on the first point
port buffer and its pin    net 3.128 to 3.287 fF, no driver   pin 3.287 fF, no driver
derates                    0.95 early data, 1.05 late clock   inside the arc, none on the check
reconvergence credit       0.000 ps                           none
capture clock latency      429.954 ps                         430.013 ps, inside the arc
worst endpoint and edge    fifo_read_pointer[2], rising       the same
AO33x2 ``_55185_``         28.213 ps                          21.252 ps
=========================  =================================  =================================

Fix
---

The hand-off script now sources ``PNR_TIMING_TCL`` before it reads the
constraints, and stops if the variable is not set. The make target passes
it. Without it, the script exits with this message::

  handoff: PNR_TIMING_TCL is not set, so the views would not time as sign-off does

The fix moved these tables of the Liberty views, each to a smaller value
by about the same amount at every point. Nothing else in the views changed
by more than 0.4 ps. The comparison sees only the worst edge of each port,
so of these it saw the rising arc of ``dec_rd_ready`` alone.

=====================================  =======================  =======================  =======================
Table                                  SS before, after         TT before, after         FF before, after
=====================================  =======================  =======================  =======================
``dec_rd_ready`` hold, rising          337.66, 330.57           264.76, 260.32           225.94, 222.55
``dec_rd_ready`` hold, falling         328.63, 325.45           258.45, 256.18           221.12, 219.13
``dec_wr_valid`` hold, falling         304.39, 296.94           236.71, 231.82           202.73, 199.01
``det_llr_valid`` hold, falling        308.15, 300.76           250.25, 245.57           219.14, 215.54
``det_ext_ready`` hold, falling        317.51, 312.60           254.11, 250.74           223.19, 220.64
``clk`` minimum period                 837.74, 829.88           659.44, 654.36           568.10, 563.89
=====================================  =======================  =======================  =======================

The values are the first point of each table, in ps.

``dec_rd_ready``'s hold slack, block and view, before and after the fix:

=======  ==========  ===========  ==========  ==========
Corner   Block       View before  View after  Apart now
=======  ==========  ===========  ==========  ==========
SS       31.5        24.3         31.4        -0.1
TT       17.5        13.0         17.4        -0.1
FF       10.3        6.8          10.2        -0.1
=======  ==========  ===========  ==========  ==========

Port timing
-----------

The tables give the worst slack of each port group in ps, in the block and
in the view, and the largest difference of view from block at any one port
of the group. Apart from the two resets below, every port agrees within
1.0 ps. The per-port figures are in ``build/views/ports.tsv``.

Slow corner (SS):

======================  =====  ===========  ==========  =====  ==========  =========  =====
Group                   Ports  Setup block  Setup view  Apart  Hold block  Hold view  Apart
======================  =====  ===========  ==========  =====  ==========  =========  =====
detector inputs         36     112.9        112.9       +0.1   37.3        37.2       -0.1
detector outputs        36     196.5        195.8       -0.9   104.3       104.1      -0.5
decoder inputs          263    119.5        119.6       -0.2   8.3         8.3        -0.2
decoder outputs         281    222.3        222.1       -1.0   128.4       128.3      -0.5
APB inputs              17     2111.7       2111.7      +0.1   19.2        19.1       -0.1
APB and status outputs  35     2168.6       2168.3      -0.5   88.4        88.4       +0.1
scan inputs             8      259.8        259.8       +0.2   8.1         8.1        -0.2
scan outputs            8      282.5        281.5       -1.0   123.8       123.8      -0.5
======================  =====  ===========  ==========  =====  ==========  =========  =====

Typical corner (TT):

======================  =====  ===========  ==========  =====  ==========  =========  =====
Group                   Ports  Setup block  Setup view  Apart  Hold block  Hold view  Apart
======================  =====  ===========  ==========  =====  ==========  =========  =====
detector inputs         36     231.8        231.8       +0.1   20.4        20.3       -0.1
detector outputs        36     295.9        294.9       -1.0   74.6        74.4       -0.5
decoder inputs          263    221.2        221.3       +0.1   10.3        10.2       -0.1
decoder outputs         281    293.7        293.3       -0.9   89.3        89.1       -0.4
APB inputs              17     2182.1       2182.1      +0.1   17.8        17.7       -0.1
APB and status outputs  35     2221.8       2221.5      -0.4   60.4        60.4       +0.1
scan inputs             8      336.5        336.5       +0.1   8.2         8.2        -0.2
scan outputs            8      348.3        347.8       -1.0   85.8        85.8       -0.2
======================  =====  ===========  ==========  =====  ==========  =========  =====

Fast corner (FF):

======================  =====  ===========  ==========  =====  ==========  =========  =====
Group                   Ports  Setup block  Setup view  Apart  Hold block  Hold view  Apart
======================  =====  ===========  ==========  =====  ==========  =========  =====
detector inputs         36     295.5        295.5       +0.0   8.8         8.7        -0.1
detector outputs        36     353.3        352.6       -0.8   57.4        57.3       -0.3
decoder inputs          263    279.7        279.7       +0.1   4.6         4.4        -0.2
decoder outputs         281    334.3        333.7       -0.8   66.4        66.2       -0.3
APB inputs              17     2220.1       2220.1      +0.0   8.0         7.9        -0.1
APB and status outputs  35     2252.7       2252.5      -0.3   43.3        43.4       -0.1
scan inputs             8      381.9        381.9       +0.0   6.3         6.3        -0.2
scan outputs            8      386.4        386.0       -0.6   64.4        64.4       -0.2
======================  =====  ===========  ==========  =====  ==========  =========  =====

The worst difference at each corner, view minus block:

=======  ========================  ========================  ==========================
Corner   Setup                     Hold                      Hold before the fix
=======  ========================  ========================  ==========================
SS       -1.0 ps, scan_out[0]      -0.5 ps, dec_rd_tag[2]    -7.2 ps, dec_rd_ready
TT       -1.0 ps, det_ext_valid    -0.5 ps, det_ext_data[2]  -4.5 ps, dec_rd_ready
FF       -0.8 ps, det_ext_data[4]  -0.3 ps, dec_rd_data[23]  -3.5 ps, dec_rd_ready
=======  ========================  ========================  ==========================

The comparison closed with::

  views: PASS: the views time every port as the block does
  views: PASS: the abstract matches the layout
  views-compare: PASS

Derates on the view
-------------------

The views' arcs carry no derate, so the view's top applies the hand-off
constraints' derates to the view's cell as to any other cell. The earlier
record found every output better in the view than in the block by up to
34 ps at SS when the cell was held at a derate of 1. When you time the
block at the top, apply the chip's derates to its cell as well, and do not
exempt it.

Resets
------

``rst_n`` and ``presetn`` have only a bound of one period of their own clock
from the pin, set with ``-ignore_clock_latency``. A Liberty check counts
from the cell's clock pin, so the view's check at these pins already takes
away the block's capture latency, and the top's exception cannot take it
out again. Their slack in the view is higher by about that latency, and the
comparison holds each difference between 0 and the largest clock insertion
delay that the view gives for the pin's clock.

=======  =======  ===========  ==========  ==========  =========================
Corner   Port     Setup block  Setup view  Difference  Insertion in the view
=======  =======  ===========  ==========  ==========  =========================
SS       rst_n    774.0        1166.8      +392.8      up to 485.7 (clk)
SS       presetn  4979.3       5089.5      +110.2      up to 143.9 (pclk)
TT       rst_n    817.0        1120.8      +303.9      up to 400.7 (clk)
TT       presetn  4984.8       5070.8      +86.0       up to 118.7 (pclk)
FF       rst_n    841.0        1096.4      +255.4      up to 351.7 (clk)
FF       presetn  4987.4       5060.6      +73.2       up to 103.5 (pclk)
=======  =======  ===========  ==========  ==========  =========================

At the top, take the reset bounds from the block's own figures, which keep
more than 770 ps at every corner.

Ports without a check
---------------------

Thirty inputs, ``apb_paddr[1:0]`` and ``apb_pwdata[31:4]``, have no load in
the layout and no arc in the views. The timer's slack at such a port is left
over from other pins, so the comparison counts an input without a load as
unchecked, and checks a negative input slack against the port's own paths.
``scan_en`` and ``scan_mode`` are held at 0 by the constraints and are not
compared.

Abstract
--------

The LEF read back as one macro of 722 pins, each written once, and matched
the layout on every check::

  pass: the abstract's size 325.08 x 298.89 is the die's bounding box
  pass: the abstract's 722 pins are the block's 722
  pass: use and direction of each pin
  pass: each pin's layers and shapes are the block's
  pass: every signal pin shape touches the die's edge
  pass: obstructions cover the whole L on M1, M2, M3, M4, M5, M6, M7
  pass: no obstruction or pin shape in the notch or off the die

======  =====  ============  ===============
Edge    Layer  Block shapes  Abstract shapes
======  =====  ============  ===============
bottom  M5     546           546
left    M4     72            72
top     M5     102           102
======  =====  ============  ===============

The obstructions cover the L on 20 layers, M1 to M9 among them. The fix did
not change the LEF or the SDC, byte for byte.

Failure cases
-------------

``make views-cases`` gives the comparison a bad view for each kind of fault
and expects it to fail with its own message. All five failed as expected on
this database. The views written before the fix failed as well, timed with
the comparison's own steps against the same flat tables.

=================  ===============================================  =========================================
Case               Bad input                                        Failure seen
=================  ===============================================  =========================================
slow_arc           ``det_ext_valid``'s late clock-to-output arc     ``TT det_ext_valid: setup slack 284.4 ps
                   10 ps slower in the TT view                      in the view, 295.9 in the block (-11.5)``
short_lib          the TT view cut to half its length               ``is cut short: its braces do not pair``
moved_pin          ``dec_wr_valid`` moved by one 48 nm track        ``FAIL: each pin's layers and shapes are
                                                                    the block's``
notch_obstruction  an M3 obstruction in the notch                   ``FAIL: no obstruction or pin shape in
                                                                    the notch or off the die``
short_lef          the LEF cut to half its length                   the LEF reader discards it
views before fix   the three views written without the router's     ``SS dec_rd_ready: hold slack 24.3 ps in
                   timing settings                                  the view, 31.5 in the block (-7.2)``
=================  ===============================================  =========================================

Not checked
-----------

The comparison judges the worst edge of each port. The falling hold arcs of
``dec_wr_valid``, ``det_llr_valid`` and ``det_ext_ready`` were up to 7.5 ps
pessimistic before the fix, and it did not see them, nor the minimum period
of ``clk``. At TT and FF the error at ``dec_rd_ready`` stayed under the
limit, so only SS caught it. Since the fix, every port agrees within 1.0 ps.

The shift-mode constraints (``ilb_shift.sdc``) were not timed against a
view, since the views are written for the functional mode only. No top was
routed to the abstract here, so whether a router reaches the M4 and M5 pins
under the obstructions on their own layer is untried. The flat figures come
from the flow's SPEF, whereas sign-off extracts afresh and picks its own
reference registers, so they differ slightly from sign-off's. The views were
compared in the open timer only.
