Sign-off of release 1.5
=======================

This is the deciding run of release 1.5: ``make signoff
SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_THREADS=8`` in a clean checkout of
commit 2f2ab36 (``/work/clean``, beside the sign-off lock), with an empty
``build/`` and an empty ``HOME``, followed on the same build by ``signoff run
signoff/ilb_b.toml --release -j 4 --out build/signoff/ilb_b_release`` and
``make clock-power`` for the three revisions of revision B. It rebuilt
synthesis, base S (release 1.3's netlist and floorplan with the spares),
revision B's metal-only change, the raised revision and the fast grade, the
sign-offs of base S and of revision B's three revisions, the project's own
checks and the proofs. The whole ``make signoff`` took 2 hours 33 minutes
on 8 threads. A first start of the same commit in a checkout with no lock
beside it was stopped during its layouts, and a first release run was ended
by the machine's memory limit while four other runs shared it; neither gave
a figure.

The development build at commits 2f2ab36 and after holds the same layouts
byte for byte, and the readings of this release that name it ran there:
``make change-reading``, ``make hold-classes``, ``make handoff`` and ``make
views-compare`` for the three revisions, the two extra DRC draws and the
layout picture.

Frozen inputs
-------------

================================  ============  ============
View (sha256)                     Deciding run  Development
================================  ============  ============
Synthesized netlist               44d82b1f…     44d82b1f…
Floorplan database                cc826724…     cc826724…
Placed database, base S           e35534e4…     e35534e4…
Routed DEF, base S                2af208c7…     2af208c7…
Routed netlist, base S            a6c22f2b…     a6c22f2b…
Routed DEF, B and raised          1e050f42…     1e050f42…
Routed DEF, fast grade            8a6c660b…     8a6c660b…
Revision B's synthesized netlist  7509b1fb…     7509b1fb…
================================  ============  ============

The synthesized netlist and floorplan are release 1.3's (run record "Sign-off
of release 1.4"). ``make frozen-layout-b`` and ``make frozen-layout`` found
revision B's and the fast grade's supply nets below M8, macros, die area and
units equal to their bases'::

  compare_frozen_layout: PASS 153640 shapes of VDD, VSS on 12 layers, 18 macros, the die area and units equal the base

Verdicts
--------

================================  ======================================
Run                               Verdict
================================  ======================================
Base S, function A, 943.3 ps      ``SIGNOFF PASS``, 28 checks passed
(``signoff/ilb.toml``)            (``frozen`` N/A: nothing is frozen)
Revision B's base, 943.3 ps       ``SIGNOFF PASS``, 29 checks passed,
(``signoff/ilb_b.toml``)          ``frozen`` 9 of 9 against base S
Raised revision, 909.0 ps         ``SIGNOFF PASS``, 29 checks passed,
(``signoff/ilb_b_raised.toml``)   ``frozen`` 9 of 9 against base S, goals
                                  5 of 5
Fast grade, 800.0 ps              ``SIGNOFF PASS``, 29 checks passed,
(``signoff/ilb_b_fast.toml``)     ``frozen`` 9 of 9 against revision B
Revision B's base, release bars   ``SIGNOFF PASS``, 30 checks passed; the ``record`` check 24 of 24, coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20 (survivors 7 and 90)
================================  ======================================

``make signoff`` ended ``signoff: failed: clock-report``, the pending row;
every other step passed: the SLVT share (3.36%, and 3.47% in the fast
grade), scan shift, reset from X, revision B's bench, the stall figure, the
hold buffers, the slack totals, the path classes, both frozen layouts, the
four equivalence runs (``final-equiv``, ``equiv-b``, ``eco-equiv`` and
``eco-grade-equiv``, each EQUIVALENT), the change proof and its case, and
the spare reading.

Sign-off's ``frozen`` check of revision B's base counted::

  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 927

and of the fast grade 55 cells resized and 335 nets routed again (0.11%).

Timing
------

``make slack-totals``, worst slack and its total in ps (TNS 0 everywhere)::

  slack_totals: build/signoff/ilb_b
  func   SS              52.7           0.0         25.0          0.0      32324
  func   TT             218.6           0.0         15.0          0.0      32324
  func   FF             277.6           0.0          7.2          0.0      32324
  shift  SS            4061.0           0.0         19.5          0.0      61921
  shift  TT            4535.9           0.0          8.3          0.0      61921
  shift  FF            4796.0           0.0          4.9          0.0      61921
  slack_totals: build/signoff/ilb_b_raised
  func   SS              18.4           0.0         25.0          0.0      32324
  slack_totals: build/signoff/ilb_b_fast
  func   SS               5.1           0.0         25.0          0.0      32324
  func   TT             139.4           0.0         15.0          0.0      32324
  func   FF             199.0           0.0          7.2          0.0      32324

Base S with function A reads +108.4, +219.4 and +276.6 ps of setup in
``func`` at SS, TT and FF, and the same hold as revision B. Port skew is
26.1 ps in every revision of revision B and 26.2 ps in base S (limit
30 ps).

The change proof::

  change-proof: Verdict: NOT-EQUIVALENT (exit 1)
  change-proof: run 2, with the named registers' D pins free in both netlists
  change-proof: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, ...
  change-proof: revision B differs from the base exactly at the 384 named registers
  change-proof-case: failed as expected

The spare reading::

  spare_reading: 2176 spare gates in 136 kits and 54 clusters, 47861 logic cells
  spare_reading: every logic cell within 69.2 um of a spare of each type
  spare_reading: 0 cells added, moved or changed in master
  spare_reading: 927 nets routed again, shapes changed on M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
  spare_reading: lowest layer changed M1, highest M7

Clock report
------------

``make clock-report`` on revision B (base S's tree; base S alone reads the
same skew, with registers at 326.3 to 363.8 ps at SS)::

  core_clk       14305     326.9     364.4      37.5     342.7    (SS)
  core_clk       14305     256.2     292.6      36.4     269.0    (TT)
  core_clk       14305     217.6     256.6      38.9     230.4    (FF)

The least SRAM lead is 111.6 ps at SS, 85.8 ps at TT and 73.1 ps at FF.

Power and drop
--------------

========================  ==========  ==========  ==========  ==========
Figure at TT              Base S      B base      B raised    B fast
========================  ==========  ==========  ==========  ==========
Sign-off's power          115.7 mW    115.7 mW    118.0 mW    126.3 mW
Clock tree                5.05 mW     5.05 mW     5.24 mW     5.94 mW
SRAMs at Liberty          53.7 mW     53.7 mW     55.6 mW     62.9 mW
Spares' leakage           2.43 uW     2.52 uW     2.52 uW     2.61 uW
Static drop               1.05%       1.05%       1.07%       1.14%
========================  ==========  ==========  ==========  ==========

The SRAMs at their Liberty view are sign-off's macro power less the 3 mW a
macro that it adds for the drop; the spares' leakage is the sum over the
``spare_*`` instances of each run's power table.

DRC
---

Every sign-off run's DRC passed, with no marker beyond the classes that
stock blocks break too. Seeds 2 and 3 ran on the development build for
base S and for revision B, each in a folder of its own::

  signoff run signoff/ilb.toml --only drc --seed 2 -j 2 --out build/signoff/drc_s_seed2
  signoff run signoff/ilb_b.toml --only drc --seed 2 -j 2 --out build/signoff/drc_b_seed2
  signoff run signoff/ilb.toml --only drc --seed 3 -j 4 --out build/signoff/drc_s_seed3
  signoff run signoff/ilb_b.toml --only drc --seed 3 -j 2 --out build/signoff/drc_b_seed3

All four passed.

========================  =========  =========  =========
Stock markers             Default    Seed 2     Seed 3
========================  =========  =========  =========
Base S                    99,901     99,705     101,556
Revision B                100,707    100,442    102,470
Raised revision           100,707
Fast grade                101,075
========================  =========  =========  =========

``scripts/drc_windows.py --base-def build/final/ilb.def --revision-def
build/eco_b/ilb.def`` with revision B's three draws placed 324 windows of
the 750 on the L. The change moved no cell, and its 927 rerouted nets lie in
231 windows (72 with wire segments added or removed). The default draw read
106 of them, seed 2 96 and seed 3 102, 145 together (54 with added or
removed segments); 86 changed windows were read by no draw. A first start of
the seed 3 runs was stopped to give the release run memory, and they were
started again after it.

Hand-off
--------

``make handoff HANDOFF_REVISION=base|raised|fast`` and ``make
views-compare`` ran on the development build for the three revisions; each
comparison ended ``views-compare: PASS``. The base's LEF is release 1.3's
byte for byte (compared with ``make handoff REVISION=a`` on a rebuild of
commit 65221ba), and the DEF's pins are too. Every port's setup and hold at
SS, TT and FF is in ``runs/handoff_ports_1_5.tsv``. The worst port hold,
block and view, in ps:

===========  =============  =============  =============
Revision     SS             TT             FF
===========  =============  =============  =============
Base         0.8, 0.6       5.8, 5.8       5.3, 5.3
Raised       0.8, 0.6       5.8, 5.8       5.3, 5.3
Fast grade   1.6, 1.5       5.4, 5.4       5.3, 5.3
===========  =============  =============  =============

The thinnest is ``dec_wr_data[241]`` at SS and ``apb_pwdata[2]`` at FF. No
port has negative hold in any revision.

Not checked
-----------

The release run's lock check compares this checkout with the lock beside it;
no figure of the release rests on the two runs that were stopped.
