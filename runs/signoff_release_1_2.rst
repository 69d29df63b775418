Sign-off of release 1.2
=======================

This is the deciding run of release 1.2: ``make signoff
SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_THREADS=8`` in a clean checkout of
commit 6aa0280, with an empty ``build/`` and an empty ``HOME``, followed by
``signoff run signoff/ilb.toml --release`` on the same build, beside the
raised revision's sign-off. It rebuilt synthesis, the flow, both ECOs, the
sign-off of the three revisions, the project's own checks and the
equivalence proofs of the three routed netlists. ``make signoff`` now
builds every layout first: synthesis, the flow, the raised ECO and the fast
grade's round took 12 minutes on 8 threads, the base's sign-off 44 minutes, and the
whole run 2 hours 8 minutes.

The base is release 1.1's layout. Its routed netlist and DEF, and the raised
database, are byte for byte those that the session's own rebuild at bd42cda
gave, and its sign-off figures are release 1.1's to the tenth of a
picosecond. A first start at 9e7668f stopped at its first step, because
``signoff/signoff.mk`` named the placement check's stamp before the
Makefile had set its folder (fixed in 6aa0280).

Base revision
-------------

::

  PASS  equiv        6 of 6 items passed, 133 s
  PASS  gatesim      24 of 24 items passed, 1192 s
  PASS  slack        45 of 45 items passed, 1386 s
  PASS  drc          3 of 3 items passed, 1934 s
  PASS  ir           2 of 2 items passed, 2421 s
  SIGNOFF PASS ilb: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

The release run on the same build, beside the raised revision's sign-off,
held the base to the release bars::

  PASS  coverage     3 of 3 items passed, 104 s
  PASS  mutants      2 of 2 items passed, 1674 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ilb: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

Coverage and mutants count the design's own bench alone: lines and
branches 100%, mutants 29 of 30 (96.7%) and 19 of 20 (95.0%) on control, with
survivors 7 and 90 as in release 1.1.

Raised revision
---------------

ECO round 1 at 909.0 ps again read +41.7 ps of setup and +2.2 ps of hold and
touched 0 of 64,680 cells, so the raised database is the base database. Its
sign-off tried the two ``tool:`` rows again and stopped with the same
messages::

  OPEN  frozen       0 of 1 items passed, 28 s
          error run: frozen.start is the final layout itself
  OPEN  goals        4 of 5 items passed, 0 s
          error eco_touched_pct: this run measured no figure cells_added
  SIGNOFF OPEN ilb_raised (not signed off): 27 passed; open: frozen, goals;
  not applicable: antenna, rebuilt, levels, faults, record

Every other check passed at 909.0 ps, with the figures of release 1.1.

Fast grade
----------

Round 1 gave the figures of the run record "Fast grade, ECO round 1" to the
tenth of a picosecond (setup -19.6 to +9.9 ps, 16 of 50,834 cells resized).
Its sign-off, the first with ``--record``::

  PASS  frozen       9 of 9 items passed
  PASS  slack        45 of 45 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS ilb_fast: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

The frozen check counted 0 cells added, 16 resized, 0 moved and 0 removed,
with 57 nets routed again, and the goal on the touched share read 0.031%.
``make frozen-layout`` found the 153,640 supply shapes on the 12 layers
below M8, the 18 macros and the die area as in the base, and ``make
eco-grade-equiv`` proved the grade's netlist EQUIVALENT to the base netlist.
``make path-classes`` at SS, in ps:

====================  ======  ======  ======
Class                 Base    Raised  Fast
====================  ======  ======  ======
Register to register  +123.8  +89.5   +9.9
Register to SRAM      +143.2  +108.9  +12.0
SRAM to register      +301.3  +267.0  +158.0
Input to register     +62.3   +43.5   +18.0
Register to output    +160.4  +139.8  +74.1
Clock gate enable     +70.1   +51.3   +15.8
====================  ======  ======  ======

The grade's worst path now runs inside the detector port, from
``u_det_port.u_emit_beat.q[2]`` to ``u_det_port.u_extrinsic_output.q[30]``;
the decoder port's paths that the round mended read +15.8 ps and more.

Timing of the three revisions
-----------------------------

``make slack-totals`` on the three sign-off runs, in ps:

======  ======  =====================  =====================  =====================
Mode    Corner  Base setup / hold      Raised setup / hold    Fast setup / hold
======  ======  =====================  =====================  =====================
func    SS      +62.3 / +14.5          +43.5 / +14.5          +9.9 / +14.5
func    TT      +186.8 / +7.4          +168.0 / +7.4          +128.5 / +7.4
func    FF      +252.7 / +2.1          +233.9 / +2.1          +186.6 / +2.1
shift   SS      +4,009.6 / +14.5       +4,009.6 / +14.5       +4,009.5 / +14.5
shift   TT      +4,498.5 / +7.4        +4,498.5 / +7.4        +4,499.0 / +7.4
shift   FF      +4,765.2 / +2.1        +4,765.2 / +2.1        +4,765.1 / +2.1
======  ======  =====================  =====================  =====================

Every setup and hold TNS is 0, over 32,439 endpoints in ``func`` and
62,014 in ``shift``.

Cost of the fast grade
----------------------

==========================================  ==================  ==================
Figure                                      Base (943.3 ps)     Fast (800.0 ps)
==========================================  ==================  ==================
Placed cells                                50,834              50,834
Cell area                                   9,030.3 um2         9,030.3 um2
SLVT share                                  3.72%               3.75%
Hold buffers                                5,111               5,111
Power at TT, SRAMs at Liberty (estimate)    61.9 mW             72.5 mW
of which clock tree                         5.2 mW              6.1 mW
of which other logic and flops              3.0 mW              3.6 mW
of which SRAMs                              53.7 mW             62.9 mW
Sign-off's power, 3 mW a macro added        115.9 mW            126.5 mW
Static IR drop at TT (estimate)             1.05% (7.36 mV)     1.14% (7.98 mV)
Port skew (sign-off)                        29.6 ps             29.6 ps
==========================================  ==================  ==================

Each power figure is taken on the workload at the revision's own clock, so
the grade's rise is the clock's 18% alone: the round added no cell and
changed the leakage by under 0.01 mW.

Project's own checks
--------------------

All passed but the clock report, whose register skew stays 40.8, 41.6 and
44.4 ps at SS, TT and FF: the scan shift through every chain, the reset
check, the bench, the stall figure, the SLVT share (base 3.72% within 20%,
grade 3.75% within 25%), the hold buffers, the path classes, the frozen
layout and the three equivalence proofs. ``make signoff`` ended
``signoff: failed: clock-report``.

A second ``make signoff`` in the same build, at ``NUM_CORES=4`` and without
``--record``, started with ``signoff-layouts: every layout is up to date``
and ran whole in 1 hour 41 minutes: no stamp changed, and no flow stage and
no ECO round was redone. Its sign-offs, now with recorded figures to compare
against, gave ``SIGNOFF PASS ilb`` (29, ``record`` 23 of 23), ``SIGNOFF OPEN
ilb_raised`` on the same two ``tool:`` rows (28) and ``SIGNOFF PASS
ilb_fast`` (30, ``record`` 24 of 24), and it ended ``signoff: failed:
clock-report`` as the first.
