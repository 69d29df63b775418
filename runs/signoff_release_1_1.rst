Sign-off of release 1.1
=======================

This is the deciding run of release 1.1: ``make signoff
SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_THREADS=8`` in a clean checkout of
commit e99e2fd, with an empty ``build/`` and an empty ``HOME``, followed by
``signoff run signoff/ilb.toml --release`` on the same build beside the
raised revision's sign-off. It rebuilt synthesis, the flow, the sign-off of
the base, the project's own checks, the ECO, the sign-off of the raised
revision and the equivalence proofs of both routed netlists. The flow took
9 minutes on 8 threads, and the base's sign-off about 40 minutes.

The run differs from release 1.0 (commit bc30a21, figures from a780393) in
the clock tree alone (run record "Clock tree of one flavour"): every clock
cell is SLVT, the clock gates are placed at the centre of their registers
and may be copied by the tree builder, and the tree is evened out by cell
size instead of Vt swaps. The equivalence job merges the gate copies back
into their gate before the proof. The RTL, the constraints, the floorplan,
the macros, the pins, the power grid, the outline and the testbench are
those of 1.0.

A preview of the same layout at 03978d3 was stopped after the base's timing
and DRC checks, all passed, because its equivalence job could not yet prove
a netlist with gate copies.

Base revision
-------------

::

  PASS  equiv        6 of 6 items passed, 163 s
  PASS  gatesim      24 of 24 items passed, 1031 s
  PASS  slack        45 of 45 items passed, 1488 s
  PASS  ir           2 of 2 items passed, 1661 s
  PASS  drc          3 of 3 items passed, 1690 s
  SIGNOFF PASS ilb: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

=====================================  =====================  =====================
Figure                                 1.0 (a780393)          1.1 (e99e2fd)
=====================================  =====================  =====================
Register skew, SS / TT / FF            32.4 / 41.8 / 49.4 ps  40.8 / 41.6 / 44.4 ps
Latest register, TT (insertion)        335.9 ps               292.2 ps
Least SRAM lead, TT / FF               99.7 / 79.5 ps         81.6 / 68.9 ps
Clock gates and copies                 165                    587
Clock leaves, cross-leaf scan links     723, 737               882, 899
Routed cells                           49,487                 50,834
Cell area                              8,829.4 um2            9,030.3 um2
Hold buffers, all                      4,198                  5,111
Hold buffers on scan links             769                    893
Hold buffers elsewhere                 3,429                  4,218
Setup WNS func, SS / TT / FF           +108.6 / +212.1 /      +62.3 / +186.8 /
                                       +270.8 ps              +252.7 ps
Setup WNS shift, SS / TT / FF          +3,750 / +4,292 /      +4,010 / +4,498 /
                                       +4,574 ps              +4,765 ps
Hold WNS, SS / TT / FF, both modes     +18.0 / +12.8 /        +14.5 / +7.4 /
                                       +7.3 ps                +2.1 ps
Port skew (sign-off)                   28.1 ps                29.6 ps
Clock power at TT                      3.19 mW                5.18 mW
Power at TT, SRAMs at Liberty          59.9 mW                61.9 mW
Power at TT, sign-off (estimate)       113.9 mW               115.9 mW
Static IR drop (estimate)              7.36 mV (1.05%)        7.36 mV (1.05%)
Router violations, DRC beyond stock    0, 0                   0, 0
=====================================  =====================  =====================

The 1.0 clock power and the power with the SRAMs at their Liberty view come
from ``signoff run signoff/ilb.toml --only power`` on the layout of 1.0
rebuilt in this session (``make final`` of bc30a21), whose total read the
same 113.9 mW as the release. The sign-off figure holds each SRAM at its
Liberty power on the workload (2.98 mW) plus the 3 mW that the limits add
for the IR-drop case.

The tree met the plan's insertion delay and the SRAM lead, and spreads alike
at the three corners, but its register skew misses the plan's 30 ps at
every corner. It costs the rest of the table: the 422 copies of clock gates
and the SLVT cells raise the clock power by 2.0 mW (+62%), the 159 more clock
leaves add 162 cross-leaf scan links, which take hold buffers, and the setup
slack at SS falls to +62.3 ps. The worst setup path now runs from the port
``dec_rd_ready`` into ``u_dec_port.fifo_count``, whose register arrives 57 ps
before the register that the port budget counts from. Hold at FF keeps
+2.1 ps, the flow's floor of 2 ps.

SRAM and port paths at SS (``make path-classes``), base and raised:

==============================  ===================  ===================
Class                           1.0, 943.3 / 909.0   1.1, 943.3 / 909.0
==============================  ===================  ===================
Register to register            +168.7 / +134.4 ps   +123.8 / +89.5 ps
Into the SRAMs                  +114.0 / +79.7 ps    +143.2 / +108.9 ps
Out of the SRAMs (R2 to R3)     +335.7 / +301.4 ps   +301.3 / +267.0 ps
Input port to register          +130.4 / +111.6 ps   +62.3 / +43.5 ps
Register to output port         +192.4 / +171.8 ps   +160.4 / +139.8 ps
==============================  ===================  ===================

The SRAM inputs gained 29 ps, because the SRAMs' clock now leads their
registers by 81.6 ps at TT instead of 99.7 ps, while the paths that start
or end at early registers of the decoder port lost.

Release run
-----------

``signoff run signoff/ilb.toml --release`` on the same build, beside the
raised revision's sign-off::

  PASS  coverage     3 of 3 items passed, 290 s
  PASS  mutants      2 of 2 items passed, 3582 s
  PASS  drc          3 of 3 items passed, 3964 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ilb: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

It counts coverage and mutants by the design's own bench alone: lines and
branches 100%, mutants 29 of 30 and 19 of 20, with survivors 7 and 90 as in
1.0. The record check compares the 23 main figures with the renewed
``runs/signoff.csv``.

Raised revision
---------------

ECO round 1 at 909.0 ps read +41.7 ps of setup and +2.2 ps of hold and
touched none of the 64,680 cells (run record "Raised revision, ECO round 1"),
so the raised database is the base database with the raised clock.

::

  OPEN  frozen       0 of 1 items passed, 40 s
          error run: frozen.start is the final layout itself
  OPEN  goals        4 of 5 items passed, 0 s
          error eco_touched_pct: this run measured no figure cells_added; ...
  SIGNOFF OPEN ilb_raised (not signed off): 27 passed; open: frozen, goals;
  not applicable: antenna, rebuilt, levels, faults, record

Both open items are ``tool:`` rows of ``signoff/pending`` and quote these
messages. Setup WNS in ``func`` is +43.5 ps at SS, +168.0 ps at TT and
+233.9 ps at FF (+79.7, +193.2 and +251.9 ps in 1.0), hold is the base's,
power at TT 118.2 mW with the IR case's allowance (116.1 mW in 1.0), and
the drop 1.07% (7.49 mV).

Own checks
----------

=======================  ======  ==================================================
Step                     Result  Figure
=======================  ======  ==================================================
place (floorplan check)  pass    all checks passed
clock-report             fail    register skew 40.8 / 41.6 / 44.4 ps at SS / TT /
                                 FF over 30 ps; insertion 292.2 ps at TT and the
                                 SRAM lead pass
slvt-share               pass    3.72% of 50,834 cells, within 20%
scan-shift               pass    14,448 of 14,448 scan flops in 8 chains
reset-x                  pass    RTL, synthesized and final netlists
bench                    pass    every run in Verilator
stall-figure             pass    9,216 and 144 cycles
hold-buffers             pass    5,111, of which 893 on scan links
signoff-raised           pass    ``SIGNOFF OPEN`` on the two ``tool:`` rows alone
path-classes             pass    the table above
final-equiv              pass    EQUIVALENT, 432 gate copies merged into 94 gates
eco-equiv                pass    EQUIVALENT
=======================  ======  ==================================================

``make signoff`` ended with ``signoff: failed: clock-report``. The run's
``place`` step rebuilt the floorplan and placement because the floorplan
stamp read new content, and its placement came out equal to the first, so
no later stage was redone; the cause of the new stamp was not traced.
``make handoff`` and ``make views-compare`` ran on the same build beside
the sign-off and passed (run record "Hand-off views against the routed
block").
