Sign-off after closure
======================

This is the deciding run of the closure work: ``make signoff
SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_THREADS=8`` in a clean checkout of
commit a780393, with an empty ``build/`` and an empty ``HOME``. It rebuilt
synthesis, the flow, the equivalence proof of the routed netlist, the
sign-off of the base, the project's own checks, the ECO and the sign-off of
the raised revision. The flow took 10 minutes on 8 threads, and the base's
sign-off 58 minutes.

The run differs from the signed-off base of 5cfebcb in these changes:

- the scan chains are ordered again by clock leaf after the tree (run
  record "Hold buffers on scan links");
- the flow extracts as sign-off does, times gates without the router's
  joint-input model, and repairs hold to 2 ps (run record "Flow timing
  against sign-off");
- M8 straps every 10.8 um (run record of the power grid budget);
- the clock tree is built on the extraction rules, and the earliest leaf
  buffers may be taken one size down after routing (run record "Clock tree
  on sign-off's extraction").

A preview of the same run at b16cb25 was stopped after its first checks,
because the routed netlist was not equivalent to the RTL (run record "Hold
buffers on scan links").

Base revision
-------------

::

  PASS  equiv        6 of 6 items passed, 190 s
  PASS  gatesim      24 of 24 items passed, 1176 s
  PASS  slack        45 of 45 items passed, 1854 s
  PASS  drc          3 of 3 items passed, 2385 s
  PASS  routing      6 of 6 items passed, 3304 s
  PASS  ir           2 of 2 items passed, 3508 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS ilb: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

=====================================  =====================  =====================
Figure                                 Before (5cfebcb)       After (a780393)
=====================================  =====================  =====================
Routed cells                           63,467                 49,487
Cell area                              9,867.2 um2            8,829.4 um2
Hold buffers, all                      18,259                 4,198
Hold buffers on scan links             15,278                 769
Hold buffers elsewhere                 2,981                  3,429
Setup WNS func, SS / TT / FF           +103.3 / +214.1 /      +108.6 / +212.1 /
                                       +270.7 ps              +270.8 ps
Setup WNS shift, SS / TT / FF          +4,249 / +4,624 /      +3,750 / +4,292 /
                                       +4,821 ps              +4,574 ps
Hold WNS, SS / TT / FF, both modes     +24.4 / +15.9 /        +18.0 / +12.8 /
                                       +10.1 ps               +7.3 ps
Worst register-to-register setup, SS   +136.9 ps              +168.7 ps
Power at TT (estimate)                 114.2 mW               113.9 mW
Static IR drop (estimate)              12.9 mV (1.85%)        7.36 mV (1.05%)
SLVT share                             1.68%                  1.77%
Port skew                              17.5 ps                28.1 ps
Router violations, DRC beyond stock    0, 0                   0, 0
Clock report at TT: skew, insertion    27.6, 291.1 ps         41.8, 335.9 ps
                                       (router's extraction)  (sign-off's)
=====================================  =====================  =====================

The "before" register-to-register figure is from ``scripts/path_classes.tcl``
on the base database of 5cfebcb with sign-off's SS parasitics. Setup at SS
ended at an SRAM input before, whose setup rests on the typical view, and
now ends at the enable of the clock gate of ``u_det_port.u_extrinsic_output``
from the port ``det_ext_ready``. The SRAM paths at SS (``make
path-classes``): into the SRAMs +114.0 ps (+103.3 before), out of them
(R2 to R3) +335.7 ps (+350.8 before).

Own checks
----------

=======================  ======  ==================================================
Step                     Result  Figure
=======================  ======  ==================================================
``final-equiv``          pass    routed netlist equivalent to the RTL
``place``                pass    utilization 48.0%, notch empty, 8 chains
``clock-report``         FAIL    TT: skew 41.8 ps (30), insertion 335.9 ps (300);
                                 SS and FF pass; least SRAM lead 99.7 ps at TT,
                                 79.5 ps at FF
``slvt-share``           pass    1.77% of 49,487 cells
``scan-shift``           pass    14,448 flops on 8 chains shift on the routed
                                 netlist
``reset-x``              pass    RTL, synthesized and routed netlists
``bench``                pass    13 of 13 runs
``stall-figure``         pass    9,216 and 144 cycles
``hold-buffers``         report  4,198 hold buffers, 769 on scan links
``eco-equiv``            pass    raised netlist equivalent to the RTL
``path-classes``         report  see above and the raised revision
=======================  ======  ==================================================

Raised revision
---------------

ECO round 1 at 909.0 ps read +79.1 ps of setup and +7.3 ps of hold and
touched 0 of 63,373 cells (run record of the raised revision's ECO), and
``make eco-equiv`` proved the raised netlist equivalent. Sign-off of the
raised database at 909.0 ps:

::

  OPEN  frozen       0 of 1 items passed, 72 s
        error run: frozen.start is the final layout itself [open: tool: ...]
  PASS  slack        45 of 45 items passed, 2392 s
  PASS  power        4 of 4 items passed, 2581 s
  PASS  drc          3 of 3 items passed, 3166 s
  OPEN  goals        4 of 5 items passed, 0 s
        error eco_touched_pct: this run measured no figure cells_added; ...
  SIGNOFF OPEN ilb_raised (not signed off): 27 passed; open: frozen, goals;
  not applicable: antenna, rebuilt, levels, faults, record

==========================  =============  =============  =============
Raised, ``func``            SS             TT             FF
==========================  =============  =============  =============
Setup WNS, before           +69.0 ps       +195.2 ps      +251.8 ps
Setup WNS, after            +79.7 ps       +193.2 ps      +251.9 ps
Hold WNS, before            +24.4 ps       +15.9 ps       +10.1 ps
Hold WNS, after             +18.0 ps       +12.8 ps       +7.3 ps
==========================  =============  =============  =============

Setup at SS ends at the write data of the extrinsic SRAM of pair 5 (an
estimate on the SRAM's typical view). The worst register-to-register setup
slack at SS is +134.4 ps (+102.6 ps before), the SRAM inputs +79.7 ps and
the SRAM read path +301.4 ps. Shift mode is as in the base. Power at TT on the workload at 909.0 ps is 116.1 mW (116.4 before) and the
static drop 7.49 mV, 1.07% (13.2 mV before), both estimates. Both open items
are the ``tool:`` rows of ``signoff/pending``.

Release run
-----------

``signoff run signoff/ilb.toml --release -j 4 --out build/signoff/release``
ran on the same build as the base, beside the raised revision's sign-off:

::

  PASS  mutants      2 of 2 items passed, 5806 s
  PASS  drc          3 of 3 items passed, 6676 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ilb: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

Beyond the run above it adds the ``record`` check, which held 23 figures
within 2% of ``runs/signoff.csv``, and it counts coverage (100%) and mutants
(96.7% over all modules, 95.0% in control logic, survivors 7 and 90) by the
design's own bench alone. Every other figure equals the base run's.

