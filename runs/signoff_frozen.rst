Sign-off on the frozen outline
==============================

These are the first whole ``make signoff`` runs, on the routed base built
on the frozen outline with 0.544 um M8 straps (flow of commit ``Apply the
frozen outline and 0.544 um M8 straps`` and after). Each ran with
``SIGNOFF_FLAGS=--record``.

First run: a port without its buffer
------------------------------------

The first run (8 threads of sign-off beside other work) passed every check
that it finished except one, and was stopped during DRC, after 89 of its 198
windows, once the cause of the miss was known.

::

  FAIL  electrical   12 of 13 items passed, 2555 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: dec_rd_ready
  PASS  slack        45 of 45 items passed, 2560 s
  PASS  ir           2 of 2 items passed, 3734 s

In the routed netlist ``dec_rd_ready`` drove an AND3 and an inverter
directly. The stage's ``buffer_ports`` had given it a buffer, but the
timing-driven global placement rebuffered the port's high fanout and took
the buffer away. On the trial outline the same placement had kept it.

The placement now buffers the ports in its own hook (``flow/port_buffers.tcl``)
and keeps the 686 buffers and the nets between them and the ports against
repair. A first try kept only the buffers, and the placement then put a
buffer of its own in front of the kept one, which the tree's hold repair
turned into a delay cell; keeping the port nets as well ended that. In the
routed netlist ``dec_rd_ready`` now drives ``input40`` (BUFx3) alone. The
new placement also moved the write-queue groups, and the clock report then
passed at TT (run record of the clock tree on the frozen outline).

Second run: base signed off
---------------------------

::

  PASS  electrical   13 of 13 items passed, 1490 s
  PASS  slack        45 of 45 items passed, 1494 s
  PASS  drc          3 of 3 items passed, 2986 s
        note: the deck ran on 198 of the die's 990 windows; --seed draws others
        note: 94664 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  routing      6 of 6 items passed, 3231 s
  SIGNOFF PASS ilb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========  =======  ==================================================
Check        Result   Figure
===========  =======  ==================================================
placement    pass     63,467 cells without taps and fill
routing      pass     0 router violations, 893.6 mm of signal wire
drc          pass     0 markers beyond the stock rules (no M6.W.2)
lvs          pass     7 of 7 items
antenna      N/A      the kit has no antenna rules
slack        pass     setup +103.3 ps (SS), hold +10.1 ps (FF)
clocks       pass     clock slew 35.7 ps, port skew 17.5 ps
electrical   pass     13 of 13 items
power        pass     114.2 mW at TT on the workload
ir           pass     1.85%, 12.9 mV
mutants      pass     29 of 30 and 19 of 20
coverage     pass     lines and branches 100%
===========  =======  ==================================================

Slack by mode and corner (ns)::

  setup_slack_func_SS_ns   0.103293   hold_slack_func_SS_ns   0.02436
  setup_slack_func_TT_ns   0.214111   hold_slack_func_TT_ns   0.015864
  setup_slack_func_FF_ns   0.270669   hold_slack_func_FF_ns   0.010128
  setup_slack_shift_SS_ns  4.248761   hold_slack_shift_SS_ns  0.02436
  setup_slack_shift_TT_ns  4.624148   hold_slack_shift_TT_ns  0.015864
  setup_slack_shift_FF_ns  4.821278   hold_slack_shift_FF_ns  0.010128

Before and after, against the routed base on the trial outline (run record
of the sign-off of the routed base):

=============================  =================  =================
Figure                         Trial outline      Frozen outline
=============================  =================  =================
Utilization at placement       49.0%              48.0%
Cells after routing            63,244             63,467
Setup WNS, func, SS            +78.6 ps           +103.3 ps
Hold WNS, FF                   +6.5 ps            +10.1 ps
DRC beyond stock rules         341 (M6.W.2)       0
IR drop                        0.90%              1.85%
Power at TT                    114.1 mW           114.2 mW
=============================  =================  =================

The drop doubled with the narrower M8 straps (0.544 um in place of 1.6 um).
It stays within the 3% limit but takes more than the half of it that the
plan gives the block, so the chip keeps 1.15% for its own drop (integration
notes, Power). The project's own checks followed the command in the same
run: floorplan check, clock report at SS, TT and FF, SLVT share, scan shift
through every chain of the final netlist, four-state reset on RTL and
netlists, the testbench, and the stall figures.
