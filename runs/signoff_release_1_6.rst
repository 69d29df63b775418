Sign-off of release 1.6
=======================

This is the deciding run of release 1.6: ``make signoff
SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_THREADS=8`` in a clean checkout of
commit abc8249 (``/work/clean``, beside the sign-off lock), with an empty
``build/`` and an empty ``HOME``. It rebuilt synthesis, base S, revision B's
metal-only change with the handshake repair, the raised revision and the fast
grade, the sign-offs of base S and of revision B's three revisions, the
project's own checks and the proofs. The whole ``make signoff`` took 4 hours 15 minutes on 8 threads, with
other runs beside it on the machine.

The development build at commits abc8249 and after holds the same layouts
byte for byte, and these readings ran there: ``make handoff`` and ``make
views-compare`` for the three revisions, ``make spare-reading`` and the
layout picture. The release run (``signoff run signoff/ilb_b.toml
--release``) did not run for this release; the figures that it binds
(coverage, mutants) come from the sign-off of revision B's base in this run.

Frozen inputs
-------------

================================  ============  ============
View (sha256)                     Deciding run  Development
================================  ============  ============
Synthesized netlist               44d82b1f…     44d82b1f…
Routed DEF, base S                2af208c7…     2af208c7…
Routed netlist, base S            a6c22f2b…     a6c22f2b…
Routed DEF, B and raised          0913e391…     0913e391…
Routed DEF, fast grade            4fd6b80e…     4fd6b80e…
================================  ============  ============

Base S's views are release 1.5's (run record "Sign-off of release 1.5").

Layouts
-------

The change on base S (``build/eco_b/change.log``)::

    eco: 187 spares of 30 kits clamp 64 nibbles, every spare within 74.9 um of its loads
    eco: the snapshot's load drives 3 clock gates
    eco: CTRL_PENDING takes the wanted flag at _62535_
    eco: revision B: setup WNS 50.2 ps, TNS 0.0 ps, hold WNS 7.1 ps, TNS 0.0 ps
    eco: the change touched 0 cells: 0 added, 0 resized, 0 moved, 0 removed; 579 nets routed again

The raised round read +15.9 ps at 909.0 ps before it and touched no cell.
The fast grade's round took -93.1 ps (TNS -478.2 ps) to +5.0 ps with 61
threshold swaps, 0.12% of 50,173 cells by the round's count::

    eco: round 1 at 909.0 ps on build/eco_b/ilb.odb
    eco: before round 1: setup WNS 15.9 ps, TNS 0.0 ps, hold WNS 7.1 ps, TNS 0.0 ps
    eco: round 1 touched 0 of 50173 cells (0.00%): 0 added, 0 resized, 0 moved, 0 removed
    eco: before round 1: setup WNS -93.1 ps, TNS -478.2 ps, hold WNS 7.1 ps, TNS 0.0 ps
    eco: after round 1: setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 7.1 ps, TNS 0.0 ps
    eco: round 1 touched 61 of 50173 cells (0.12%): 0 added, 61 resized, 0 moved, 0 removed

The spare reading on the development build::

    spare_reading: 0 cells added, moved or changed in master
    spare_reading: 924 nets routed again, shapes changed on M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

Sign-off
--------

::

    SIGNOFF PASS ilb_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ilb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ilb_b_raised: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ilb_b_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL: core_clk: register skew 37.0 ps over 30 ps
    change-proof: revision B differs from the base exactly at the 397 named registers
    signoff: failed: clock-report

Setup at SS, TT and FF in ``func``: +50.0, +218.3, +276.9 ps (base), +15.7,
+199.5, +258.0 ps (raised), +4.7, +139.4, +197.9 ps (fast); base S with
function A +108.4, +219.4, +276.6 ps. Hold over both modes +18.9, +7.9,
+4.9 ps in every revision of revision B. Mutants 29 of 30 and 19 of 20
(survivor 90 in control logic), coverage 100% of lines and branches on
revision B's base.

Hand-off
--------

``make handoff HANDOFF_REVISION=base|raised|fast`` and ``make
views-compare`` ran on the development build for the three revisions; each
comparison ended ``views-compare: PASS``. Every port's setup and hold at SS,
TT and FF is in ``runs/handoff_ports_1_6.tsv``. The worst port hold, block
and view, in ps:

===========  =============  =============  =============
Revision     SS             TT             FF
===========  =============  =============  =============
Base         1.7, 1.7       6.1, 6.1       5.3, 5.3
Raised       1.7, 1.7       6.1, 6.1       5.3, 5.3
Fast grade   2.7, 2.6       6.0, 6.0       5.3, 5.3
===========  =============  =============  =============

The thinnest is ``dec_wr_data[241]`` at SS and TT (``dec_wr_data[57]`` in
the fast grade at TT) and ``apb_pwdata[2]`` at FF. No port has negative hold in any revision.

Readings for the integration notes
----------------------------------

These ran later on a new development build of the release's layouts, made
by ``make`` at the commit that adds this section, which changes no input of
a layout after abc8249 (only documents, and a comment in revision B's bench
patch). Its views hash as the deciding run's: synthesized netlist
44d82b1f…, base S's DEF 2af208c7…, revision B's and the raised revision's
DEF 0913e391…, the fast grade's DEF 4fd6b80e….

- ``make handoff`` and ``make views-compare`` for the three revisions, each
  ``views-compare: PASS``. ``scripts/port_table.py`` on their port tables
  wrote ``runs/handoff_ports_1_6.tsv`` again byte for byte.
- ``make clock-report`` (it fails on the skew, as in the deciding run)::

    core_clk       14305     327.4     364.5      37.0     342.8    (SS)
    apb_clk          152     112.0     115.4       3.4     113.9    (SS)
    core_clk       14305     256.3     292.7      36.4     269.0    (TT)
    apb_clk          152      84.7      88.0       3.3      86.3    (TT)
    core_clk       14305     217.7     256.6      38.9     230.5    (FF)
    apb_clk          152      70.4      74.3       3.9      72.5    (FF)

  The least SRAM lead is 111.6, 85.8 and 73.1 ps at SS, TT and FF.
- ``make slvt-share``: 3.36% of 50,173 cells in the base and the raised
  revision, 3.48% (1,747 cells) in the fast grade.
- ``make path-classes`` at SS: SRAM inputs +132.4, +98.1, +17.0 ps and SRAM
  read path +308.4, +274.1, +165.0 ps in the base, raised and fast
  revisions.
- Sign-off power runs (``signoff run ... --only power``, and ``--only
  power,ir`` for the raised revision and the fast grade, each in a folder
  of its own), then ``make clock-power`` on each power table:

  ==========================  ==========  ==========  ==========
  Figure at TT                B base      B raised    B fast
  ==========================  ==========  ==========  ==========
  Sign-off's power            115.8 mW    118.0 mW    126.5 mW
  At the SRAMs' Liberty view  61.8 mW     64.0 mW     72.5 mW
  Clock tree                  5.05 mW     5.24 mW     5.95 mW
  SRAMs                       53.7 mW     55.6 mW     62.9 mW
  Other logic and flops       3.0 mW      3.1 mW      3.7 mW
  Spares' leakage             2.52 uW     2.52 uW     2.64 uW
  Static drop, VDD            not run     1.07%       1.14%
                                          (7.49 mV)   (7.98 mV)
  ==========================  ==========  ==========  ==========

  The SRAMs at their Liberty view are the macros' rows of sign-off's power
  table, and sign-off's power adds 3 mW a macro to the table's sum.

- Sign-off's clock check alone (``signoff run signoff/ilb_b.toml --only
  clocks``): ``PASS clocks 16 of 16 items passed``, the registers on port
  paths within 26.1 ps of the mean arrival (figure ``port_skew_ns``).
- The two ``tool:`` rows of revision A's raised revision, tried again with
  sign-off version 1.6d: ``make eco REVISION=a``, whose round again touched
  no cell, then ``signoff run signoff/ilb_raised.toml --only frozen,goals``.
  The frozen check stopped as before (``error run: frozen.start is the final
  layout itself``), and so did the goal on touched cells, so both rows stay
  in ``signoff/pending``. The run's other goals failed only because that run
  measured none of their figures.

Not checked
-----------

The release run and DRC seeds 2 and 3 did not run. Clock power at the
Liberty view (``make clock-power``) did not run in the deciding run; it ran
later on the development build (Readings for the integration notes).
