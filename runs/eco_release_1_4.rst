Revisions on revision B
=======================

The raised revision and the fast grade of release 1.4 are timing ECO rounds
on revision B's routed database (run record "Revision B's change in the
layout"). Revision B's base was read at the periods of both revisions first,
and the rounds were planned from the readings. The readings and rounds below
come from release 1.4's deciding build (clean checkout of 65221ba; run
record "Sign-off of release 1.4"), whose rounds gave the same log lines as
the development build of 0cea5b5.

Readings
--------

``make grade-reading`` and ``make grade-reading GRADE_PERIOD=909.0`` on
revision B's base, setup at SS on sign-off's extraction, worst slack in ps by
class and the endpoints under the rounds' 5 ps margin. Release 1.3's base is
in brackets.

=====================  ========================  ========================
Class                  909.0 ps                  800.0 ps
=====================  ========================  ========================
Register to register   +109.5 (+109.5)           +0.5 (+0.5), 3 under
Into the SRAMs         +125.9 (+125.9)           +16.9 (+16.9)
Out of the SRAMs       +268.9 (+269.5)           +159.9 (+160.5)
Input port             +51.2 (+51.5)             -8.7 (-8.4), 7 under
Output port            +178.3 (+179.0)           +112.9 (+113.6)
Clock gate enables     +55.5 (+54.9)             -7.8 (-7.8), 8 under
Cells on the paths     none                      84: 69 LVT, 15 SLVT, 3
under the margin                                 registers (85)
=====================  ========================  ========================

The change moved no class by more than 0.7 ps, because the lanes that it
lengthens keep over 40 ps at 800.0 ps (run record "Place of revision B's
change"). The plan of release 1.3 therefore stands: the raised round has
nothing to repair at 909.0 ps, and the fast grade's round swaps thresholds
only (``GRADE_ROUNDS = vt_swap``), with a setup margin of 5 ps, a hold margin
of 2 ps and the 1,185 cells that drive clock nets kept as they are.

Raised revision, round 1
------------------------

::

  eco: round 1 at 909.0 ps on build/eco_b/ilb.odb
  eco: before round 1: setup WNS 49.9 ps, TNS 0.0 ps, hold WNS 6.0 ps, TNS 0.0 ps
  eco: round 1 touched 0 of 49369 cells (0.00%): 0 added, 0 resized, 0 moved, 0 removed

The round touched nothing, so the raised database is revision B's base
database, and sign-off's ``frozen`` check and touched-share goal again have
no change to judge (``signoff/pending``, rows of ``ilb_b_raised``).

Fast grade, round 1
-------------------

::

  eco: round 1 at 800.0 ps on build/eco_b/ilb.odb, moves: vt_swap
  eco: before round 1: setup WNS -10.0 ps, TNS -86.0 ps, hold WNS 6.0 ps, TNS 0.0 ps
  eco: 1185 clock tree cells kept as they are
  eco: after setup repair of round 1: setup WNS 7.6 ps, TNS 0.0 ps, hold WNS 6.0 ps, TNS 0.0 ps
  eco: round 1 changed footprints or cells, placing and routing them
  eco: after round 1: setup WNS 8.1 ps, TNS 0.0 ps, hold WNS 6.0 ps, TNS 0.0 ps
  eco: round 1 touched 9 of 49369 cells (0.02%): 0 added, 9 resized, 0 moved, 0 removed

The repair resized nine cells, all by threshold (``RSZ-0051``: 9 VT): three
inverters, an AND4, an inverter of an earlier repair, two hold buffers and
the decoder port's scan flop ``u_dec_port.write_bank_a[5]`` went from LVT to
SLVT at their size, and the hold buffer ``hold9662`` from ``HB3xp67`` (LVT)
to ``BUFx3`` (SLVT), whose footprint differs, so the round legalized and
routed that cell's nets again. Its cells are not all release 1.3's nine,
since the change moved the slack of a few paths by a picosecond. Together
with the change, revision B's fast grade touches 315 of release 1.3's 49,246
placed cells by the stages' own counts (0.64%), within the 3%.

Sign-off of the rounds
----------------------

From the deciding run's sign-off of both databases:

::

  OPEN  frozen       0 of 1 items passed, 37 s
          error run: frozen.start is the final layout itself
  OPEN  goals        4 of 5 items passed, 0 s
          error eco_touched_pct: this run measured no figure cells_added
  SIGNOFF OPEN ilb_b_raised (not signed off): 27 passed; open: frozen, goals;
  not applicable: antenna, rebuilt, levels, faults, record

  PASS  frozen       9 of 9 items passed, 306 s
  PASS  slack        45 of 45 items passed, 761 s
  PASS  drc          3 of 3 items passed, 1789 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS ilb_b_fast: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

The raised revision's other checks all passed at 909.0 ps, with setup WNS
+51.2, +171.8 and +232.8 ps at SS, TT and FF and hold +22.5, +13.4 and
+6.0 ps. The fast grade's ``frozen`` check against revision B's base counted
0 cells added, 9 resized, 0 moved and 0 removed, with 24 nets routed again,
and its goal on the touched share read 0.018% (at most 3%). Its setup WNS is
+8.1, +145.8 and +197.1 ps at SS, TT and FF, TNS 0, hold +22.5, +13.4 and
+6.0 ps in both modes, SLVT 3.87% of 49,369 cells (``make grade-cells``),
and ``make eco-grade-equiv`` proved its netlist EQUIVALENT to revision B's
base netlist.

