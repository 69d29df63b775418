Hand-off views against the routed block
=======================================

The hand-off views of the base revision were compared once with the routed
database that they were written from, by ``make views-compare`` at commit
ec03a2e. The timing views were timed in a top of their own and set beside
the flat block's port slacks at each corner, and the LEF was read back
against the layout. Both agree. The run took 3 minutes, with the three flat
sessions and the layout session side by side on one thread each.

The inputs were copies of the main build's ``final`` and ``handoff``
folders in this build. The views' DEF, SPEF, netlist and GDS are byte
copies of the database's.

========================  ============  =======================================
File                      sha256        Role
========================  ============  =======================================
``final/ilb.def``         d93b2436fa3b  layout, for the flat block and the pins
``final/ilb.spef``        5cba6a081675  parasitics of the flat block
``handoff/ilb_SS.lib``    17d13963572c  timing view, slow corner
``handoff/ilb_TT.lib``    17eb6919df91  timing view, typical corner
``handoff/ilb_FF.lib``    2d1d3d349cc9  timing view, fast corner
``handoff/ilb.lef``       bf50b49c6e49  abstract
``handoff/ilb_func.sdc``  6b8ae23a4361  constraints of both sides
========================  ============  =======================================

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
late arrival for ``-max`` and the early one for ``-min``, as the timer reads
the reference pin in the flat block.

=======  =====================  =====================
Corner   core_clk early, late   apb_clk early, late
=======  =====================  =====================
SS       323.12, 373.89 ps      76.58, 91.52 ps
TT       251.07, 289.91 ps      61.47, 73.54 ps
FF       212.96, 245.67 ps      53.82, 64.65 ps
=======  =====================  =====================

Port timing
-----------

The tables give the worst slack of each port group in ps, in the block and
in the view, and the largest difference of view from block at any one port
of the group. Apart from the two resets below, every port agrees within
3.3 ps, against a limit of 5 ps. The per-port figures are in
``build/views/ports.tsv``.

Slow corner (SS):

======================  =====  ===========  ==========  =====  ==========  =========  =====
Group                   Ports  Setup block  Setup view  Apart  Hold block  Hold view  Apart
======================  =====  ===========  ==========  =====  ==========  =========  =====
detector inputs         36     152.8        152.5       -0.3   42.4        42.4       -0.7
detector outputs        36     193.3        193.3       -0.8   148.9       148.7      -0.5
decoder inputs          263    123.8        123.9       +0.1   7.4         7.3        -3.3
decoder outputs         281    184.1        183.4       -0.8   124.0       124.1      -0.6
APB inputs              17     2128.5       2128.5      +0.1   33.0        33.0       -0.1
APB and status outputs  35     2169.5       2169.1      -0.4   88.4        88.5       -0.1
scan inputs             8      265.6        265.7       +0.1   6.2         6.2        -0.2
scan outputs            8      199.7        199.2       -0.8   102.8       102.7      -0.4
======================  =====  ===========  ==========  =====  ==========  =========  =====

Typical corner (TT):

======================  =====  ===========  ==========  =====  ==========  =========  =====
Group                   Ports  Setup block  Setup view  Apart  Hold block  Hold view  Apart
======================  =====  ===========  ==========  =====  ==========  =========  =====
detector inputs         36     258.5        258.6       +0.0   24.6        24.5       -0.1
detector outputs        36     298.5        298.2       -0.8   101.8       101.7      -0.4
decoder inputs          263    221.5        221.5       +0.1   14.2        14.1       -2.8
decoder outputs         281    271.2        270.8       -0.8   86.8        86.5       -0.4
APB inputs              17     2192.0       2192.0      +0.0   24.2        24.1       -0.0
APB and status outputs  35     2226.5       2226.4      +0.2   61.0        61.0       +0.1
scan inputs             8      336.3        336.3       +0.1   10.5        10.5       -0.2
scan outputs            8      305.4        304.6       -0.8   72.0        72.0       -0.3
======================  =====  ===========  ==========  =====  ==========  =========  =====

Fast corner (FF):

======================  =====  ===========  ==========  =====  ==========  =========  =====
Group                   Ports  Setup block  Setup view  Apart  Hold block  Hold view  Apart
======================  =====  ===========  ==========  =====  ==========  =========  =====
detector inputs         36     310.0        310.1       +0.0   12.9        12.9       -0.1
detector outputs        36     358.2        357.8       -0.6   71.7        71.7       -0.2
decoder inputs          263    273.9        273.9       +0.1   14.0        13.9       -0.7
decoder outputs         281    321.1        320.8       -0.6   63.6        63.5       -0.3
APB inputs              17     2220.7       2220.6      -0.0   15.6        15.6       +0.0
APB and status outputs  35     2258.6       2258.6      +0.2   44.3        44.2       -0.1
scan inputs             8      376.7        376.7       -0.1   8.6         8.6        -0.1
scan outputs            8      367.0        366.7       -0.7   54.2        54.2       -0.2
======================  =====  ===========  ==========  =====  ==========  =========  =====

The worst difference at each corner, view minus block:

=======  ======================  ======================
Corner   Setup                   Hold
=======  ======================  ======================
SS       -0.8 ps, scan_out[2]    -3.3 ps, dec_rd_ready
TT       -0.8 ps, scan_out[1]    -2.8 ps, dec_rd_ready
FF       -0.7 ps, scan_out[1]    -0.7 ps, dec_rd_ready
=======  ======================  ======================

Derates on the view
-------------------

The views' arcs carry no derate. The first comparison held the view's cell
at a derate of 1, on the guess that an extracted model carries the block's
derates, and every output then came out better in the view than in the
block, in setup and in hold alike. The clock-to-output arcs lacked the 5%
that the block's clock tree and output paths take. Timed under the hand-off
constraints' own derates, as any other cell is, the outputs agree. When you
time the block at the top, apply the chip's derates to its cell as well,
and do not exempt it.

The table gives the largest difference of view from block over all
outputs, in ps.

=======  ========================  ========================  ==============  =============
Corner   Setup at a derate of 1    Hold at a derate of 1     Setup, derated  Hold, derated
=======  ========================  ========================  ==============  =============
SS       +34.1, det_ext_data[12]   +33.1, det_ext_data[12]   -0.8            -0.6
TT       +24.9, det_ext_data[12]   +24.1, det_ext_data[12]   -0.8            -0.4
FF       +19.8, det_llr_ready      +19.5, det_ext_data[12]   -0.7            -0.3
=======  ========================  ========================  ==============  =============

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
SS       rst_n    814.7        1142.9      +328.2      up to 433.0 (clk)
SS       presetn  4979.1       5075.6      +96.5       up to 140.4 (pclk)
TT       rst_n    847.5        1102.6      +255.1      up to 343.5 (clk)
TT       presetn  4984.6       5060.5      +75.9       up to 117.3 (pclk)
FF       rst_n    864.3        1080.3      +216.0      up to 296.6 (clk)
FF       presetn  4987.4       5052.1      +64.7       up to 103.5 (pclk)
=======  =======  ===========  ==========  ==========  =========================

At the top, take the reset bounds from the block's own figures, which keep
more than 800 ps at every corner.

Ports without a check
---------------------

Thirty inputs, ``apb_paddr[1:0]`` and ``apb_pwdata[31:4]``, have no load in
the layout and no arc in the views. The timer's slack at such a port is left
over from other pins. It read -2573.5 ps at TT in one session and none in
another, so the comparison counts an input without a load as unchecked, and
checks a negative input slack against the port's own paths. ``scan_en`` and
``scan_mode`` are held at 0 by the constraints and are not compared.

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

The obstructions cover the L on 20 layers, M1 to M9 among them, and the
supply pins on M8 and M9 match the block's straps.

Failure cases
-------------

``make views-cases`` gives the comparison a bad view for each kind of fault
and expects it to fail with its own message. All five failed as expected.

=================  ===============================================  =========================================
Case               Bad input                                        Failure seen
=================  ===============================================  =========================================
slow_arc           ``det_ext_valid``'s late clock-to-output arc     ``det_ext_valid: setup slack 291.5 ps in
                   10 ps slower in the TT view                      the view, 302.3 in the block (-10.8)``
short_lib          the TT view cut to half its length               ``is cut short: its braces do not pair``
moved_pin          ``dec_wr_valid`` moved by one 48 nm track        ``FAIL: each pin's layers and shapes are
                                                                    the block's``
notch_obstruction  an M3 obstruction in the notch                   ``FAIL: no obstruction or pin shape in
                                                                    the notch or off the die``
short_lef          the LEF cut to half its length                   the LEF reader discards it
=================  ===============================================  =========================================

Not checked
-----------

The shift-mode constraints (``ilb_shift.sdc``) were not timed against a
view, since the views are written for the functional mode only. No top was
routed to the abstract here, so whether a router reaches the M4 and M5 pins
under the obstructions on their own layer is untried. The flat figures come
from the flow's SPEF, whereas sign-off extracts afresh and picks its own
reference registers, so they differ slightly from sign-off's. The router's
own timer reads an output delay's reference pin at its early arrival with
reconvergence credit, where the open timer takes the late one. At TT that
put ``dec_rd_first`` 32.7 ps apart (314.7 against 347.4 ps), so the flow
reads such outputs tighter than sign-off does. The views were compared in
the open timer only.
