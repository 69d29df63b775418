Sign-off of release 1.3
=======================

This is the deciding run of release 1.3: ``make signoff
SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_THREADS=8`` in a clean checkout of
commit aec5607, with an empty ``build/`` and an empty ``HOME``, followed by
``signoff run signoff/ilb.toml --release -j 6 --out build/signoff/release``
on the same build, beside the raised revision's sign-off. It rebuilt
synthesis, the flow, both ECOs, the sign-off of the three revisions, the
project's own checks and the equivalence proofs of the three routed
netlists. Synthesis, the flow and both ECO rounds took 10 minutes on 8
threads, the base's sign-off 26 minutes, and the whole run 1 hour 43 minutes. A
first start of the same commit stopped 5 minutes in, when the machine's disk
filled with the builds of the tree attempts; it was started again in an
empty build.

Frozen inputs
-------------

The synthesized netlist (``build/syn/ilb.v``), the floorplan database
(``2_floorplan.odb``), the placed database (``3_place.odb``) and the placed
DEF are those of release 1.2's deciding build byte for byte (sha256
``44d82b1f…``, ``cc826724…``, ``0a035274…``, ``ac9c3be7…`` in both).
``make frozen-layout FROZEN_BASE_DEF=<1.2 build>/final/ilb.def
FROZEN_REVISION_DEF=build/final/ilb.def FROZEN_SKIP_LAYERS=none`` found the
new base's supply nets, macros, die area and units equal to 1.2's::

  compare_frozen_layout: PASS 154333 shapes of VDD, VSS on 15 layers, 18 macros, the die area and units equal the base

``signoff lock`` gave ``LOCK PASS`` before and after, and the bench did not
change. The routed base's DEF and netlist, and the raised and fast
databases, are byte for byte those of the development build in which the
tree was chosen (run record "Clock tree attempts for release 1.3").

Base revision
-------------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 120 s
  PASS  slack        45 of 45 items passed, 701 s
  PASS  gatesim      24 of 24 items passed, 932 s
  PASS  power        4 of 4 items passed, 1075 s
  PASS  ir           2 of 2 items passed, 1383 s
  PASS  clocks       16 of 16 items passed, 1400 s
  PASS  drc          3 of 3 items passed, 1418 s
  PASS  routing      6 of 6 items passed, 1583 s
  SIGNOFF PASS ilb: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

DRC read 198 of the 990 windows and found 99,724 markers in the 15 rules that
stock blocks break too (99,421 in 1.2's default draw), and none beyond them.
The port registers lie within 22.4 ps of the mean clock arrival (29.6 ps in
1.2), and the worst clock slew at a register is 42.9 ps at TT.

The release run on the same build, beside the raised revision's sign-off,
held the base to the release bars::

  PASS  coverage     3 of 3 items passed, 77 s
  PASS  mutants      2 of 2 items passed, 1851 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ilb: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

Coverage and mutants count the design's own bench alone: lines (564) and
branches (294) 100%, mutants 29 of 30 (96.7%) and 19 of 20 (95.0%) on
control, with survivors 7 and 90 as in release 1.2. The record check held
23 figures within 2% of those that the base's run had just written to
``runs/signoff.csv``.

Raised revision
---------------

ECO round 1 at 909.0 ps read +50.9 ps of setup and +5.9 ps of hold and
touched 0 of the 49,246 placed cells (run record "Revisions on the base of
release 1.3"), so the raised database is the base database. Its sign-off
tried the two ``tool:`` rows again and stopped with the same messages::

  OPEN  frozen       0 of 1 items passed, 27 s
          error run: frozen.start is the final layout itself
  PASS  slack        45 of 45 items passed, 752 s
  PASS  drc          3 of 3 items passed, 1443 s
  OPEN  goals        4 of 5 items passed, 0 s
          error eco_touched_pct: this run measured no figure cells_added
  SIGNOFF OPEN ilb_raised (not signed off): 27 passed; open: frozen, goals;
  not applicable: antenna, rebuilt, levels, faults, record

Every other check passed at 909.0 ps.

Fast grade
----------

Round 1 gave the figures of the run record "Revisions on the base of
release 1.3" (setup -9.0 to +5.4 ps in its own timing, 9 of 49,246 cells
resized). Its sign-off::

  PASS  frozen       9 of 9 items passed, 274 s
  PASS  slack        45 of 45 items passed, 1060 s
  PASS  drc          3 of 3 items passed, 1407 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS ilb_fast: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

The frozen check counted 0 cells added, 9 resized, 0 moved and 0 removed,
with 33 nets routed again, and the goal on the touched share read 0.018%
(at most 3%). ``make frozen-layout`` found the 153,640 supply shapes on the
12 layers below M8, the 18 macros and the die area as in the base, and
``make eco-grade-equiv`` proved the grade's netlist EQUIVALENT to the base
netlist. Sign-off reads the grade's worst setup at +4.8 ps, 0.6 ps under the
round's own +5.4 ps, at the port path from ``dec_rd_ready`` into
``u_dec_port.fifo_count[2]``. ``make path-classes`` at SS, in ps:

====================  ======  ======  ======
Class                 Base    Raised  Fast
====================  ======  ======  ======
Register to register  +143.8  +109.5  +7.4
Register to SRAM      +160.2  +125.9  +16.9
SRAM to register      +303.8  +269.5  +160.5
Input to register     +70.4   +51.5   +4.8
Register to output    +199.6  +179.0  +114.8
Clock gate enable     +73.8   +54.9   +7.2
====================  ======  ======  ======

Release 1.2's fast grade kept +9.9 ps at SS; the new base gives its round
less to work with at the input ports (-8.4 ps at 800.0 ps against -16.5 ps
in 1.2's reading, but a round margin of 5 ps on the port paths, where the
round's timing is 0.6 ps optimistic).

Timing of the three revisions
-----------------------------

``make slack-totals`` on the three sign-off runs, in ps:

======  ======  =====================  =====================  =====================
Mode    Corner  Base setup / hold      Raised setup / hold    Fast setup / hold
======  ======  =====================  =====================  =====================
func    SS      +70.4 / +22.4          +51.5 / +22.4          +4.8 / +22.4
func    TT      +191.2 / +13.3         +172.4 / +13.3         +120.1 / +13.3
func    FF      +252.1 / +5.9          +233.2 / +5.9          +178.1 / +5.9
shift   SS      +4,085.6 / +22.4       +4,085.6 / +22.4       +4,084.3 / +22.4
shift   TT      +4,554.1 / +13.3       +4,554.1 / +13.3       +4,554.1 / +13.3
shift   FF      +4,809.1 / +5.9        +4,809.1 / +5.9        +4,809.0 / +5.9
======  ======  =====================  =====================  =====================

Every setup and hold TNS is 0, over 32,439 endpoints in ``func`` and
62,014 in ``shift``. Release 1.2's base read +62.3 / +14.5, +186.8 / +7.4
and +252.7 / +2.1 ps at SS, TT and FF in ``func``.

Clock tree
----------

``make clock-report`` on the routed base, sign-off's extraction:

======  ==================  ==========  ==========  ===============
Corner  Registers           Skew        Mean        Least SRAM lead
======  ==================  ==========  ==========  ===============
SS      323.4 to 359.1 ps   35.7 ps     337.6 ps    106.5 ps
TT      249.0 to 286.3 ps   37.3 ps     265.0 ps    82.2 ps
FF      208.9 to 249.4 ps   40.4 ps     227.0 ps    69.4 ps
======  ==================  ==========  ==========  ===============

Release 1.2 read 40.8, 41.6 and 44.4 ps of skew, with the latest register at
292.2 ps at TT and a least lead of 81.6 ps at TT and 68.9 ps at FF. The
insertion delay and the lead meet the plan, and the skew misses it at every
corner (``clock-report`` in ``signoff/pending``).

Hold buffers
------------

``make hold-buffers`` counts 3,543 hold buffers, 1,059 of them on scan links
and 2,484 elsewhere (5,111, 893 and 4,218 in release 1.2). ``make
hold-classes`` at FF on the new base, against 1.2's reading:

==============  ==========  ==========  ================  ================
Class           1.2         1.3         Not needed, 1.2   Not needed, 1.3
==============  ==========  ==========  ================  ================
Inside a leaf   10          11          10                11
Across leaves   1,022       725         204               308
Across pairs    1,269       407         1,262             405
SRAM read data  176         13          176               13
Input ports     707         1,032       3                 9
Output ports    1,032       294         1,032             294
No path         2           2
All             4,218       2,484       2,687             1,040
==============  ==========  ==========  ================  ================

The buffers that the routed tree does not need fell from 2,687 to 1,040. The
buffers at the input ports rose from 707 to 1,032, all but 9 of them needed
by the skew that the hold check sees or at zero skew, and with them no port
misses hold in the hand-off views any more (below).

Hand-off
--------

``make handoff`` and ``make views-compare`` for ``HANDOFF_REVISION=base``,
``raised`` and ``fast`` on the same build all ended ``views-compare: PASS``,
each view within 1.0 ps of the block at every port and corner. Worst port
slack, block and view, in ps (no driver ahead of the inputs, data changing
at the mean clock arrival):

========  ======  =========================  ========================
Revision  Corner  Setup                      Hold
========  ======  =========================  ========================
base      SS      84.9, 84.9 (dec_rd_ready)  4.9, 4.8 (scan_in[3])
base      TT      200.5, 200.5               9.3, 9.3 (apb_pwdata[0])
base      FF      258.4, 258.4               4.5, 4.6 (apb_pwdata[0])
raised    SS      66.0, 66.0                 4.9, 4.8 (scan_in[3])
raised    TT      181.6, 181.6               9.3, 9.3 (apb_pwdata[0])
raised    FF      239.5, 239.5               4.5, 4.6 (apb_pwdata[0])
fast      SS      19.3, 19.3                 3.4, 3.3 (scan_in[3])
fast      TT      129.3, 129.4               9.3, 9.3 (apb_pwdata[0])
fast      FF      184.4, 184.4               4.5, 4.6 (apb_pwdata[0])
========  ======  =========================  ========================

The decoder inputs keep +20.3, +14.9 and +8.1 ps of hold at SS, TT and FF in
the base (+19.2, +14.9 and +8.1 ps in the fast grade), where release 1.2
missed by up to 4.3 ps at FF. No port has negative hold in any view, so the
chip needs to add no hold at the block's inputs. The integration notes give
every group of ports; each port's slack is in ``ports.tsv`` of each
comparison's folder.

Project's own checks
--------------------

All passed but the clock report, whose register skew is 35.7, 37.3 and 40.4
ps at SS, TT and FF: the scan shift through every chain, the reset check,
the bench, the stall figure, the SLVT share (base 3.86% within 20%, grade
3.88% within 25%), the hold buffers, the path classes, the frozen layout and
the three equivalence proofs (the routed and raised netlists against the
RTL, and the grade's netlist against the base, each with the 432 copies
merged into 94 gates). ``make signoff`` ended ``signoff: failed:
clock-report``.
