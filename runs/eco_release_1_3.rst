Revisions on the base of release 1.3
====================================

The base of release 1.3 (run record "Clock tree attempts for release 1.3",
attempt 1 with the recovery floor at 65 ps) was read again at the periods of
the two ECO revisions, and both rounds were run from it. The readings and
rounds below come from the development build of the release commit's flow;
the deciding run rebuilt them (run record "Sign-off of release 1.3").

Readings
--------

``make grade-reading`` and ``make grade-reading GRADE_PERIOD=909.0``, setup at
SS on sign-off's extraction, worst slack in ps by class and the endpoints
under the rounds' 5 ps margin:

=====================  ==============  ==============
Class                  909.0 ps        800.0 ps
=====================  ==============  ==============
Register to register   +109.5          +0.5 (3)
Into the SRAMs         +125.9          +16.9
Out of the SRAMs       +269.5          +160.5
Input port             +51.5           -8.4 (7)
Output port            +179.0          +113.6
Clock gate enables     +54.9           -7.8 (9)
Cells on the paths     none            85: 70 LVT, 15 SLVT, 3 registers
under the margin
=====================  ==============  ==============

At 909.0 ps no endpoint lies under the margin, so the raised round has
nothing to repair. At 800.0 ps 19 endpoints lie under it, on 85 cells, of
which 70 are LVT and can be swapped to SLVT at the same size. The fast
grade's round therefore stays as in release 1.2: threshold swaps only
(``GRADE_ROUNDS = vt_swap``), setup margin 5 ps, hold margin 2 ps, with the
1,185 cells that drive clock nets kept as they are.

Raised revision, round 1
------------------------

::

  eco: round 1 at 909.0 ps on build/final/ilb.odb
  eco: before round 1: setup WNS 50.9 ps, TNS 0.0 ps, hold WNS 5.9 ps, TNS 0.0 ps
  eco: round 1 touched 0 of 49246 cells (0.00%): 0 added, 0 resized, 0 moved, 0 removed

The round now counts the placed cells as sign-off does, without taps, decaps
and SRAMs (release 1.2 reported 0 of 64,680). It touched nothing, so the
raised database is the base database, and sign-off's ``frozen`` check and
touched-share goal have no change to judge (``signoff/pending``).

Fast grade, round 1
-------------------

::

  eco: before round 1: setup WNS -9.0 ps, TNS -79.4 ps, hold WNS 5.9 ps, TNS 0.0 ps
  eco: 1185 clock tree cells kept as they are
  eco: after setup repair of round 1: setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 5.9 ps, TNS 0.0 ps
  eco: round 1 changed footprints or cells, placing and routing them
  eco: after round 1: setup WNS 5.4 ps, TNS 0.0 ps, hold WNS 5.9 ps, TNS 0.0 ps
  eco: round 1 touched 9 of 49246 cells (0.02%): 0 added, 9 resized, 0 moved, 0 removed

The repair found 20 endpoints under the margin and cured them by resizing
nine cells (``RSZ-0051``: 9 VT). Eight kept their size and went from LVT to
SLVT (two inverters, an AND4, a scan flop of the decoder port, a hold buffer
and two buffers that serve as hold buffers), and one inverter went from
``INVx1`` (LVT) to ``INVxp67`` (SLVT), so the round legalized and routed the
nets of that cell again. The round is 0.02% of the placed cells against the
grade's 3%.

Sign-off of the rounds
----------------------

The deciding run of release 1.3 (run record "Sign-off of release 1.3")
rebuilt both rounds to the same figures and databases, and signed them off.
Slack in ps at the revision's period, ``func`` (``make slack-totals``);
every TNS is 0.

===========================  ======================  ======================
Figure                       Raised, round 1         Fast grade, round 1
===========================  ======================  ======================
Setup WNS / TNS at SS        +51.5 / 0               +4.8 / 0
Hold WNS / TNS at SS         +22.4 / 0               +22.4 / 0
Hold WNS / TNS at TT         +13.3 / 0               +13.3 / 0
Hold WNS / TNS at FF         +5.9 / 0                +5.9 / 0
Cells added, resized,        0, 0, 0, 0              0, 9, 0, 0 (0.018%)
moved, removed
Equivalence                  netlist equal to the    EQUIVALENT to the base
                             base's byte for byte,   netlist (``make
                             EQUIVALENT to the RTL   eco-grade-equiv``)
                             (``make eco-equiv``)
Frozen layout                DEF equal to the        PASS, 153,640 shapes
                             base's byte for byte    on 12 layers, 18
                                                     macros, die area
Sign-off                     ``SIGNOFF OPEN`` on     ``SIGNOFF PASS``, 29
                             the two ``tool:``       passed
                             rows, 27 passed
===========================  ======================  ======================
