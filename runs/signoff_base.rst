Sign-off of the routed base
===========================

The routed base database is the one that ``make final`` builds from the
placement at ``WQ_DEPTH`` 3 on the trial outline (flow at commit 153e177,
RTL frozen at a889c1c). A second ``make final`` from the same inputs gave
the same netlist and DEF, byte for byte. Sign-off ran on it in three parts,
each with ``--only`` and its own output folder, because a whole run did not
fit the time left: layout and timing (52 minutes on 8 cores), the netlist
checks (10 minutes), and gate simulation with power and drop (34 minutes).

Results
-------

===========  =======  ==================================================
Check        Result   Figure
===========  =======  ==================================================
placement    pass     63,244 cells without taps and fill
macros       pass     18 macros
grid         pass
routing      pass     0 router violations, 881 mm of signal wire
antenna      N/A      the kit has no antenna rules
lvs          pass     7 of 7 items
drc          fail     341 markers of M6.W.2
corners      pass
parasitics   pass
slack        pass     setup +78.6 ps (SS), hold +6.5 ps (FF), both modes
clocks       pass     clock slew 30.0 ps at TT, port skew 22.7 ps
electrical   pass     13 of 13 items
size         pass     39,238 cells in the synthesized netlist
structure    pass
crossings    pass     8 of 10 items; the other two were stale pending rows
equiv, rtl   pass     scan outputs not compared, scan_en at 0
gatesim      pass     24 of 24 items (synthesized and final netlists)
power        pass     114.1 mW at TT on the workload
ir           pass     0.90%, 6.3 mV
===========  =======  ==================================================

Not run on this database: sdc, constrained and exceptions (they pass in the
early run on the placed design), lock, design, bench, coverage and mutants
(they pass on the sources in CI), and the project group. ``record`` would
fail, since no whole run has written ``runs/signoff.csv``.

Slack by mode and corner (ns), from the layout and timing run::

  setup_slack_func_SS_ns   0.0786    hold_slack_func_SS_ns   0.0202
  setup_slack_func_TT_ns   0.2040    hold_slack_func_TT_ns   0.0116
  setup_slack_func_FF_ns   0.2689    hold_slack_func_FF_ns   0.0065
  setup_slack_shift_SS_ns  4.1877    hold_slack_shift_SS_ns  0.0202
  setup_slack_shift_TT_ns  4.5794    hold_slack_shift_TT_ns  0.0116
  setup_slack_shift_FF_ns  4.7988    hold_slack_shift_FF_ns  0.0065

DRC
---

::

  FAIL  drc          3 of 4 items passed, 1671 s
        fail rule/M6.W.2: 341 of 'Max. vertical width of M6 : 640nm' at
        (128.17, 57.83) in ilb, (133.57, 57.83) in ilb, (138.97, 144.23) in
        ilb and 338 more; stock blocks have none

The markers stand every 5.4 um along the M8 straps: they are the M6 pads
that the grid generator draws on each M5-to-M8 via stack, 54 nm wide and
1.57 um tall, as tall as the 1.6 um M8 strap is wide. Routing adds no such
shape. The fix is an M8 strap of 0.544 um, so that the pad stays under
0.64 um (width 0.544, spacing 10.256 and offset 3.277 in ``flow/pdn.tcl``,
which keeps each strap's centre in the same gap between M6 pairs).

Trial of the fix on the frozen outline
--------------------------------------

The fix was tried together with the frozen outline (run record of the RTL
freeze) in a build of its own: placement at 48.0% with setup WNS +83.3 ps,
the early sign-off and equivalence of the placed netlist passed, and
``make final`` ran through to GDS. Its sign-off run had passed placement and
LVS, and its DRC had no M6.W.2 marker in the first 27 of its 198 windows,
when the session ended. Its clock report at TT missed the plan's figures
(skew 33.5 ps, insertion 301.8 ps) and passed at SS and FF, and the drop on
the narrower M8 was not measured. The change is therefore not yet in the
base.
