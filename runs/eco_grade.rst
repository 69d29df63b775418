Fast grade, ECO round 1
=======================

Round 1 at 800.0 ps
-------------------

``make eco-grade`` ran round 1 on the routed base database of release 1.1,
planned from the run record "Fast grade, reading of the base at 800.0 ps":
threshold swaps only (``GRADE_ROUNDS = vt_swap``), a setup margin of 5 ps
and a hold margin of 2 ps, with the 1,185 cells that drive clock nets kept
as they are. The round's own timing reads both corners in one session on
sign-off's extraction::

  eco: round 1 at 800.0 ps on build/final/ilb.odb, moves: vt_swap
  eco: before round 1: setup WNS -19.6 ps, TNS -89.9 ps, hold WNS 2.2 ps, TNS 0.0 ps
  eco: 1185 clock tree cells kept as they are
  eco: after setup repair of round 1: setup WNS 9.6 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps
  eco: round 1 changed footprints or cells, placing and routing them
  eco: after round 1: setup WNS 9.9 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps
  eco: round 1 touched 16 of 50834 cells (0.03%): 0 added, 16 resized, 0 moved, 0 removed

The repair found 19 endpoints under the margin (the 18 of the reading and
one more clock gate enable on ``dec_rd_ready``, which the round's two-corner
session reads 1.7 ps worse than sign-off, see "Flow timing against
sign-off") and cured all of them in one step, resizing 16 cells, all by
threshold swaps in its own count (RSZ-0051: 16 VT). Its check of hold after
the step read -0.2 ps at ``u_dec_port.read_valid_q`` and resized one cell to
cure it (RSZ-0132). Against the base:

- 14 cells kept their size and went from LVT to SLVT: nine gates and
  inverters on the paths of the reading, one inverter and two buffers of
  earlier repairs, and the two launching registers
  ``u_dec_port.write_bank_a[5]`` and ``release_pointer[1]`` of the pair 5
  extrinsic queue;
- one inverter went from ``INVxp67`` (LVT) to ``INVx1`` (SLVT), and one hold
  buffer from ``HB3xp67`` to ``HB2xp67`` (LVT).

Those two changed their footprints, so the round legalized them with every
other cell locked (none moved), destroyed the wires of the nets on the
changed cells and routed them again, with no violation after detailed
routing. The reading had estimated at most 84 swaps; the round touched 16
cells, 0.03% of the placed cells.

Setup moved from -19.6 to +9.9 ps and TNS from -89.9 to 0 ps. Hold stayed at
+2.2 ps.

The deciding run of release 1.2 (clean checkout of 6aa0280, run record
"Sign-off of release 1.2") ran the same round from the rebuilt base and gave
the same lines to the tenth of a picosecond, and a routed database whose DEF
and netlist equal those of this session's run byte for byte.

Timing of the grade
-------------------

Sign-off of that database at 800.0 ps (``SIGNOFF PASS ilb_fast``), by
``make slack-totals``, in ps:

======  ======  =========  =========  ========  ========
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
======  ======  =========  =========  ========  ========
func    SS      +9.9       0          +14.5     0
func    TT      +128.5     0          +7.4      0
func    FF      +186.6     0          +2.1      0
shift   SS      +4,009.5   0          +14.5     0
shift   TT      +4,499.0   0          +7.4      0
shift   FF      +4,765.1   0          +2.1      0
======  ======  =========  =========  ========  ========

The round's own figures (+9.9 ps of setup at SS, +2.2 ps of hold with SS
and FF in one session) agree with sign-off's within 0.1 ps. SLVT is 3.75%
of the cells (3.72% in the base), and ``make eco-grade-equiv`` proved the
grade's netlist EQUIVALENT to the base netlist.

Count against sign-off's
------------------------

=====================  =============  =====================
Figure                 Round's count  Sign-off's ``frozen``
=====================  =============  =====================
Cells added            0              0
Cells resized          16             16
Cells moved            0              0
Cells removed          0              0
Share of placed cells  0.03%          0.031% (16 of 50,834)
=====================  =============  =====================

Both count the same cells now. The first version of the round counted
against every instance that is not fill, 64,680 with the 8,689 tap cells,
5,139 decap cells and 18 SRAMs, and so read 0.02%; it now leaves those out,
as the command does. The command also reports 57 nets routed again, the
nets on the two resized cells and the swapped cells' neighbours that the
router touched.

Trial sign-off
--------------

Before the deciding run, ``signoff run signoff/ilb_fast.toml`` on this
database (commit df3f088 with the round's count of 64,680 still in place)
gave every check a pass except ``record``, which needs a first run with
``--record``: setup +9.9 ps at SS, +128.5 at TT and +186.6 at FF in
``func``, TNS 0, hold +14.5, +7.4 and +2.1 ps as in the base, ``frozen`` 9 of
9, goals 5 of 5 (period 0.800 ns, touched share 0.031%), DRC and IR drop
passed. ``make equiv-base`` proved the grade's netlist equal to the base
netlist (EQUIVALENT), and ``make equiv-base-case`` saw it fail
(NOT-EQUIVALENT) on a copy with one inverter made a buffer.
``make frozen-layout`` found the 153,640 supply shapes below M8, the 18
macros and the die area as in the base.
