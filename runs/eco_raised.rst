Raised revision, ECO round 1
============================

Round 1 on the base of release 1.1
----------------------------------

The deciding run of release 1.1 (``make signoff`` in a clean checkout of
e99e2fd, run record "Sign-off of release 1.1") ran round 1 on the rebuilt
base, whose clock tree is of one flavour, at 909.0 ps::

  eco: round 1 at 909.0 ps on build/final/ilb.odb
  eco: before round 1: setup WNS 41.7 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps
  eco: round 1 touched 0 of 64680 cells (0.00%): 0 added, 0 resized, 0 moved, 0 removed

=======  ===========  ========  ===========  ========  ================
Round    Setup WNS    TNS       Hold WNS     TNS       Cells touched
=======  ===========  ========  ===========  ========  ================
1        +41.7 ps     0         +2.2 ps      0         0 of 64,680
=======  ===========  ========  ===========  ========  ================

The round repairs below 10 ps of setup slack or 2 ps of hold slack, and
neither was reached, so it touched nothing again and the raised database is
the base database. ``make eco-equiv`` proved the raised netlist equal to the RTL
(EQUIVALENT), with the 432 copies of clock gates merged into their 94 gates
first.

Sign-off of the raised database at 909.0 ps (the same run) ended
``SIGNOFF OPEN ilb_raised (not signed off): 27 passed; open: frozen,
goals``. The frozen check stopped with "frozen.start is the final layout
itself", and the goal ``eco_touched_pct`` with "this run measured no figure
cells_added", since it is made from that check's cell counts. Both stand in
``signoff/pending`` as ``tool:`` rows, with these messages. Setup WNS in
``func`` is +43.5 ps at SS, +168.0 at TT and +233.9 at FF, hold +14.5, +7.4
and +2.1 ps, power 118.2 mW and the drop 1.07%, and every other check
passes. The worst setup path at SS runs from the port ``dec_rd_ready``, as
in the base.


Round 1 after closure
---------------------

The deciding run (``make signoff`` in a clean checkout of a780393, run
record "Sign-off after closure") ran round 1 on the rebuilt base at
909.0 ps. The round now extracts its start as sign-off does and times
without the router's joint-input model, so its figures are sign-off's
(run record "Flow timing against sign-off"). It repairs below 10 ps of setup
slack or 2 ps of hold slack.

::

  eco: round 1 at 909.0 ps on build/final/ilb.odb
  eco: before round 1: setup WNS 79.1 ps, TNS 0.0 ps, hold WNS 7.3 ps, TNS 0.0 ps
  eco: round 1 touched 0 of 63373 cells (0.00%): 0 added, 0 resized, 0 moved, 0 removed

=======  ===========  ========  ===========  ========  ================
Round    Setup WNS    TNS       Hold WNS     TNS       Cells touched
=======  ===========  ========  ===========  ========  ================
1        +79.1 ps     0         +7.3 ps      0         0 of 63,373
=======  ===========  ========  ===========  ========  ================

The round touched nothing, so the raised database is again the base
database with its own final report and GDS, and the round's repair path has
not run on a change in a signed-off database. (A forced round with a 75 ps
setup goal on the earlier base added 72 cells and resized 5, and re-extracted
them; that database was not signed off, run record "Flow timing against
sign-off".) ``make eco-equiv`` proved the raised netlist equal to the RTL.

Sign-off of the raised database at 909.0 ps (the same run) ended
``SIGNOFF OPEN ilb_raised (not signed off): 27 passed; open: frozen,
goals``. The frozen check stopped with "frozen.start is the final layout
itself", and the goal ``eco_touched_pct`` had no figure, since it is made
from that check's cell counts. Both stand in ``signoff/pending`` as
``tool:`` rows. Setup WNS in ``func`` is +79.7 ps at SS (an SRAM input),
+193.2 at TT and +251.9 at FF, hold +18.0, +12.8 and +7.3 ps, power
116.1 mW and the drop 1.07%, and every other check passes. The run record
"Sign-off after closure" gives the figures before and after.

Round 1 on the base of 5cfebcb
------------------------------

``make eco`` ran round 1 of the timing ECO on the signed-off base database
(run record of the sign-off on the frozen outline), at 909.0 ps. The round
times both corners on the base's extracted wires and repairs only below
10 ps of setup slack or 0 of hold.

::

  eco: round 1 at 909.0 ps on build/final/ilb.odb
  eco: before round 1: setup WNS 36.9 ps, TNS 0.0 ps, hold WNS 10.5 ps, TNS 0.0 ps
  eco: round 1 touched 0 of 77340 cells (0.00%): 0 added, 0 resized, 0 moved, 0 removed

The worst path at 909.0 ps ends at the write data of the extrinsic SRAM of
pair 3 (``wd_in[64]``), with 36.9 ps of slack in the round's own timing. This
is the margin that the base's leakage recovery kept: it never takes a path
below 40 ps of setup slack at 943.3 ps (finding R3). The round therefore
changed nothing, and the raised database is the base database with its own
final report and GDS.

=======  ===========  ========  ===========  ========  ================
Round    Setup WNS    TNS       Hold WNS     TNS       Cells touched
=======  ===========  ========  ===========  ========  ================
1        +36.9 ps     0         +10.5 ps     0         0 of 77,340
=======  ===========  ========  ===========  ========  ================

These are the round's own figures, at the slow corner for setup and the
fast corner for hold, on the flow's extraction. Sign-off's figures for the
raised database follow.

Equivalence
-----------

``make eco-equiv`` proved the raised netlist equal to the RTL, with the
scan outputs taken off and ``scan_en`` at 0, and the 18 SRAMs compared at
their pins. Sign-off's ``equiv`` and ``rtl`` checks of the raised run pass
too.

Sign-off at 909.0 ps
--------------------

``make signoff-raised SIGNOFF_FLAGS=--record`` ran the whole sign-off on
the raised database with ``signoff/ilb_raised.toml``. A first run failed
power and drop only because the workload ran at 943.3 ps while the mode
signs off 909.0 ps; the raised configuration now gives the workload
``+period_ns=0.909``, and the second run is the one below.

::

  OPEN  frozen       0 of 1 items passed, 47 s
  PASS  slack        45 of 45 items passed, 1815 s
  PASS  power        4 of 4 items passed, 1857 s
  PASS  ir           2 of 2 items passed, 2645 s
  PASS  drc          3 of 3 items passed, 3250 s
  SIGNOFF OPEN ilb_raised (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

==========================  =============  =============  =============
Figure, ``func``            SS             TT             FF
==========================  =============  =============  =============
Setup WNS                   +69.0 ps       +195.2 ps      +251.8 ps
Hold WNS                    +24.4 ps       +15.9 ps       +10.1 ps
==========================  =============  =============  =============

TNS is 0 in both modes, and shift mode is as in the base. Power is
116.4 mW at TT and the drop 1.88% (13.2 mV). DRC, LVS, routing and the
other layout checks pass on the same layout as the base.

The frozen check stops with "frozen.start is the final layout itself",
because the round left the database as it was. It stands in the pending
list as a fault of the command, and the round's count of touched cells
stands in for it. With that one item open, the raised revision is not
signed off.
