RTL freeze
==========

The RTL is frozen at the commit that built the synchronizer bypass from a
kit cell (``Build the synchronizer bypass from a kit cell and fix the slot
select``). From here on an RTL change needs a reason from a report, a review
or a failing test.

What the freeze rests on
------------------------

All of these ran on that RTL, or on the netlists and the routed database
built from it (``WQ_DEPTH`` 3).

===========================================  ==========================================
Check                                        Result
===========================================  ==========================================
Testbench, twelve runs (``make bench``)      12 passed
Sign-off lock, design, bench                 pass
Sign-off coverage                            pass (lines and branches at least 90%)
Sign-off mutants                             29 of 30 and 19 of 20 caught
Four-state reset check, RTL                  pass
Scan shift, placed netlist                   8 chains, 14,448 flops, all pass
Sign-off size, structure, crossings          pass on the routed database
Sign-off equiv, rtl                          pass on the routed database
Equivalence of the placed netlist            equivalent (``make equiv``)
===========================================  ==========================================

The last RTL changes and their reasons:

- The decoder write port judged a stream in the cycle of the transfer, so
  ``dec_wr_slot`` reached the skid buffer through eleven logic cells and
  the placed trial missed by 2.1 ps (run record of the placement trials).
- The control outputs ``det_ext_first``, ``det_ext_new`` and the decoder
  read sideband were unknown after reset (four-state reset check).
- The synchronizer bypass was built with a consensus term, which the
  crossing check failed (sign-off crossings).
- A slice written at a variable index inside ``always_comb`` was read
  wrongly by the mutant check's front end, so every run failed with no
  mutant on (sign-off mutants).

Outline at 48%
--------------

The placed area at freeze (``make place``, ``build/flow/checks.log``) is
8,508.8 um2 of cells, 248.6 um2 of taps and 25,280.6 um2 of macros, 34,038.0
um2 in all, which fills the trial core of 69,465.5 um2 to 49.0%. At 48% the
core needs 70,912.5 um2, or 1,447 um2 more. The arms' widths follow the rows
of pairs and stay as they are, so the left arm grows by 33 rows (8.91 um),
which gives 70,918.5 um2 of core and 48.0%.

==========================  =====================  =====================
Figure                      Trial outline          Frozen outline
==========================  =====================  =====================
Bounding box (um)           325.08 x 289.98        325.08 x 298.89
Notch (um)                  159.84 x 146.88        159.84 x 155.79
Notch share of the box      24.9%                  25.6%
Die area, L-shaped (um2)    70,789                 72,262
Core area, L-shaped (um2)   69,465.5               70,918.5
Utilization at placement    49.0%                  48.0%
==========================  =====================  =====================

The routed database whose figures the README gives was built on the trial
outline. Routing, hold repair and the clock tree add cells on top of the
placed area: 63,244 cells without taps and fillers, 51.0% of the trial
core.
