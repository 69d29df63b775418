Sign-off of release 1.4
=======================

This is the deciding run of release 1.4: ``make signoff
SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_THREADS=8`` in a clean checkout of
commit 65221ba, with an empty ``build/`` and an empty ``HOME``, followed on
the same build by ``signoff run signoff/ilb_b.toml --release -j 6 --out
build/signoff/release`` (beside the raised revision's sign-off), two more DRC
draws (``--only drc --seed 2`` and ``--seed 3``, ``-j 4`` each, folders of
their own), ``make handoff`` and ``make views-compare`` for the three
revisions, and the readings ``make grade-reading`` (800.0 and 909.0 ps) and
``make change-reading``. It rebuilt synthesis, release 1.3's flow, revision
B's change, both timing ECOs on it, the sign-off of revision B's three
revisions, the project's own checks and the proofs. The layouts took 35
minutes on 8 threads and the whole ``make signoff`` 1 hour 54 minutes. An
earlier start of the same work at 0cea5b5 was cut off when its machine
stopped; its layouts were byte for byte those of this run.

Frozen inputs
-------------

Release 1.3's base came out byte for byte as in release 1.3's deciding
build: synthesized netlist ``44d82b1f…``, floorplan database ``cc826724…``,
placed database ``0a035274…``, routed DEF ``a62c3aea…`` and routed netlist
``4c5ca575…`` (sha256). ``make frozen-layout`` and ``make frozen-layout-b``
found revision B's and the fast grade's supply nets below M8, macros, die
area and units equal to the base's::

  compare_frozen_layout: PASS 153640 shapes of VDD, VSS on 12 layers, 18 macros, the die area and units equal the base

Revision B's change
-------------------

::

  eco: base: setup WNS 69.8 ps, TNS 0.0 ps, hold WNS 5.9 ps, TNS 0.0 ps
  eco: 123 clamp cells on 64 nibbles, lane bit 0 at most 68.8 um from its clamp
  eco: new cells placed at most 1.72 um from the middle of their loads
  eco: pass 1 routes 438 nets again
  eco: pass 2 sizes up 179 lane drivers
  eco: pass 2 routes 588 nets again
  eco: pass 3 sizes up 45 lane drivers
  eco: pass 3 routes 118 nets again
  eco: revision B: setup WNS 68.8 ps, TNS 0.0 ps, hold WNS 6.0 ps, TNS 0.0 ps
  eco: decoder port's lane endpoints (1667): setup 168.1 ps, hold 21.7 ps
  eco: the change touched 306 of 49246 cells (0.62%): 123 added, 183 resized, 0 moved, 0 removed, 859 nets routed again

Base of revision B
------------------

::

  PASS  equiv        6 of 6 items passed, 203 s
  PASS  frozen       8 of 8 items passed, 315 s
  PASS  rtl          6 of 6 items passed, 326 s
  PASS  power        4 of 4 items passed, 901 s
  PASS  gatesim      24 of 24 items passed, 1068 s
  PASS  slack        45 of 45 items passed, 1116 s
  PASS  mutants      2 of 2 items passed, 1276 s
  PASS  ir           2 of 2 items passed, 1312 s
  PASS  drc          3 of 3 items passed, 1528 s
  SIGNOFF PASS ilb_b: 29 passed; not applicable: antenna, rebuilt, levels,
  faults, record

The ``frozen`` check, from release 1.3's final DEF, counted 123 cells added,
183 resized, 87 moved (resized cells that legalization shifted) and 0
removed, with 1,117 nets routed again, and the goal on the touched share
read 0.80%. Setup WNS +70.1, +190.7 and +251.7 ps at SS, TT and FF in
``func``, hold +22.5, +13.4 and +6.0 ps in both modes, TNS 0; power 115.98
mW, static drop 1.07% (7.51 mV); 49,369 placed cells, 8,925.6 um2; 912.5 mm
of wire; port skew 22.3 ps; worst clock slew 42.9 ps. DRC read 198 windows
with 100,153 markers in the 15 stock rules and none beyond them.

The release run on the same build::

  PASS  coverage     3 of 3 items passed, 83 s
  PASS  mutants      2 of 2 items passed, 2102 s
  PASS  drc          3 of 3 items passed, 2324 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ilb_b: 30 passed; not applicable: antenna, rebuilt, levels,
  faults

Coverage and mutants count revision B's own bench alone: lines and branches
100%, mutants 29 of 30 (96.7%) and 19 of 20 (95.0%) on control, survivors 7
and 90 as in release 1.3. The record check held 24 figures within 2% of
those that the base's run had just written to ``runs/signoff.csv``.

Raised revision and fast grade
------------------------------

Their rounds and sign-off lines are in the run record "Revisions on
revision B". The raised revision ended ``SIGNOFF OPEN`` on the two
``tool:`` rows with the same messages as in release 1.3, every other check
passing; the fast grade ended ``SIGNOFF PASS``, 29 checks, with 9 cells
resized (0.018%).

``make slack-totals``, in ps:

======  ======  =====================  =====================  =====================
Mode    Corner  Base setup / hold      Raised setup / hold    Fast setup / hold
======  ======  =====================  =====================  =====================
func    SS      +70.1 / +22.5          +51.2 / +22.5          +8.1 / +22.5
func    TT      +190.7 / +13.4         +171.8 / +13.4         +145.8 / +13.4
func    FF      +251.7 / +6.0          +232.8 / +6.0          +197.1 / +6.0
shift   SS      +4,084.6 / +22.5       +4,084.6 / +22.5       +4,084.5 / +22.5
shift   TT      +4,552.8 / +13.4       +4,552.8 / +13.4       +4,552.8 / +13.4
shift   FF      +4,808.1 / +6.0        +4,808.1 / +6.0        +4,806.5 / +6.0
======  ======  =====================  =====================  =====================

Every TNS is 0, over 32,439 endpoints in ``func`` and 62,014 in ``shift``.

DRC draws
---------

Seeds 2 and 3 passed with 99,304 and 101,735 stock markers and none beyond
them (``SIGNOFF PARTIAL``, as ``--only`` gives). The window reading is in
the run record "DRC on two more draws of windows", section Release 1.4.

Proofs
------

``make final-equiv`` (release 1.3's routed netlist against revision A's
RTL), ``make equiv-b`` (revision B's routed netlist against revision B's
RTL) and ``make eco-equiv`` and ``make eco-grade-equiv`` (the raised and
fast netlists against revision B's base netlist) all ended EQUIVALENT.
``make change-proof``::

  change_proof: 384 registers and points differ, 384 are named
  change_proof: the points that differ are exactly the named registers
  change_proof: all 61177 compare points are equivalent with the change cut
  change-proof: revision B differs from release 1.3 exactly at the 384 named registers

and ``make change-proof-case`` failed as expected on a netlist with the D
input of ``u_dec_port.u_output.q[17]`` inverted as well.

Project's own checks
--------------------

All passed but the clock report (register skew 35.7, 37.3 and 40.4 ps at
SS, TT and FF): scan shift through all 8 chains (14,448 flops), the reset
check, revision B's bench, the stall figure, the SLVT share (base 3.85%
within 20%, grade 3.87% within 25%), the hold buffers (3,543), the path
classes, both frozen layouts and the proofs above. ``make signoff`` ended
``signoff: failed: clock-report``.

Hand-off
--------

``make handoff`` and ``make views-compare`` for ``HANDOFF_REVISION=base``,
``raised`` and ``fast`` (revision B) each ended ``views-compare: PASS``,
views within 1.0 ps of the block. Worst port slack of the block, in ps
(every port in ``runs/handoff_ports_1_4.tsv``):

========  ======  ======================  =========================  ========================
Revision  Corner  Setup                   Hold                       Decoder inputs' hold
========  ======  ======================  =========================  ========================
base      SS      84.6 (dec_rd_ready)     5.8 (scan_in[3])           21.3
base      TT      199.9                   9.3 (apb_pwdata[0])        15.0
base      FF      258.0                   4.5 (apb_pwdata[0])        7.9
raised    SS      65.8                    5.8 (scan_in[3])           21.3
raised    TT      181.0                   9.3 (apb_pwdata[0])        15.0
raised    FF      239.1                   4.5 (apb_pwdata[0])        7.9
fast      SS      53.5                    5.4 (scan_in[3])           21.3
fast      TT      154.5                   9.3 (apb_pwdata[0])        14.6
fast      FF      203.1                   4.5 (apb_pwdata[0])        6.3
========  ======  ======================  =========================  ========================

No port has negative hold in any revision at any corner.
