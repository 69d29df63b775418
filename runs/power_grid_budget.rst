Power grid budget
=================

The block's grid (specification, section Power grid) has rails on M1 and M2,
strap pairs on M5 and M6 every 5.4 um, and the top mesh on M8 and M9, which
are the block pins. The block is given half of the 3% limit, 10.5 mV a rail,
and the specification estimated 9.9 mV. Sign-off's ``ir`` check on the routed
base measured 12.9 mV on VDD and 10.8 mV on VSS. This record finds where that
drop sits, and halves the M8 pitch, which brings both rails down to about half.

Runs
----

=======  ===================================  ===========================================
Run      Database                             Commands
=======  ===================================  ===========================================
Before   routed base of commit ``Prove the    sign-off outputs of the base (``ir``, ``drc``)
         raised netlist through the neutral   read as they stood. ``make final
         equivalence names``, M8 at 21.6 um   NUM_CORES=4`` of that commit rebuilds the
                                              same DEF byte for byte.
After    routed base of commit ``Halve the    ``make final NUM_CORES=4``, then ``signoff run
         M8 pitch to one strap in every M6    signoff/ilb.toml --only ir,drc,routing,slack
         gap``, M8 at 10.8 um                 -j 4 --out build/signoff/m8half``, the same
                                              with ``--only clocks --out
                                              build/signoff/clocks``, and ``make place
                                              clock-report slvt-share``
=======  ===================================  ===========================================

Where the drop sits
-------------------

The check feeds each net over its 15 M9 straps along their whole length, so
M9 itself adds nothing. On both nets its worst nodes are the 18 banks. No
standard cell comes near them: the worst cell dropped 7.9 mV on VDD and
6.3 mV on VSS, most of it in the M1 and M2 rails under a clock buffer.

The check gives each bank 6.0 mW, the 3.0 mW of its Liberty view on the
workload and the 3 mW that the limits add, and draws the bank's 8.5 mA at one
node tied to the middle of every M4 supply pin of the bank. That current can
reach M5 only at the M5 to M8 stacks over the bank, three on each M8 strap of
the net, and with M8 every 21.6 um an 84 um bank had four straps of each net
and so 12 stacks. The split below follows each bank's current back to M9.

=====================  =========  =========  =========  =========
Part of the path       VDD mean   VDD worst  VSS mean   VSS worst
                       (mV)       bank (mV)  (mV)       bank (mV)
=====================  =========  =========  =========  =========
M8 to M9 arrays        0.24       0.06       0.23       0.05
M8 straps              2.09       3.48       2.08       4.21
Stacks M5 to M8        3.44       4.40       3.36       3.36
M5 straps              0.47       0.92       0.43       0.00
Vias M4 to M5          0.67       0.98       0.64       0.80
Bank's M4 pins         2.66       3.07       2.28       2.35
Total                  9.58       12.92      9.02       10.76
=====================  =========  =========  =========  =========

The worst bank on VDD is the extrinsic bank of pair 0, on VSS the extrinsic
bank of pair 5. The stacks and the M8 straps take close to 60% of a bank's
drop, and each of them carries a share of the bank's current that falls with
their number. The M4 pins are the bank's own, and M5, M6 and the rails take
almost nothing.

The split comes from the check's own outputs. ``ir/VDD.current.csv`` and
``VSS.current.csv`` give the current in each segment of the grid. The power
grid analysis wrote the same grid as a netlist (``write_pg_spice``) from the
check's database with the kit's resistances, which gives each segment's
resistance. Summed along the path of falling voltage from each pin to M9,
the segments give every one of the 1,161,404 instance pins the check's own
voltage within 3.4 uV. The scripts that did this are not part of the
project.

Fix
---

Each gap between M6 pairs now holds an M8 strap, VDD and VSS in turn every
5.4 um, so each net has M8 every 10.8 um. That doubles the stacks over each
bank and halves the current in each M8 strap. The straps keep 0.544 um, so
the stacks' M6 pads stay within M6.W.2, and the stacks and the M8 to M9
arrays keep their cut pitches. M8 carries no signal, and the new stacks take
M6 and M7 tracks only where they stand.

::

  -add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 3.277
  +add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 4.856  -pitch 10.8 -offset 3.277

The comment above the grid in ``flow/pdn.tcl`` says the same. The check then
reports::

  Net              : VDD
  Worstcase IR drop: 7.36e-03 V
  Percentage drop  : 1.05 %
  Net              : VSS
  Worstcase IR drop: 5.47e-03 V
  Percentage drop  : 0.78 %

  PASS  slack        45 of 45 items passed, 1592 s
  PASS  routing      6 of 6 items passed, 2691 s
  PASS  ir           2 of 2 items passed, 3268 s
  PASS  drc          3 of 3 items passed, 4955 s
        note: the deck ran on 198 of the die's 990 windows; --seed draws others
        note: 97799 markers lie in 15 rules that stock blocks break too, and are not judged

Every bank's drop fell by 42% to 50%. The worst VDD bank is now the
extrinsic bank of pair 6 (7.35 mV), whose split is 2.68 mV in the stacks,
1.86 mV in M8 and 1.95 mV in its M4 pins.

====  ==========  ==========  ==========  ==========  ==========
Pair  Bank        VDD before  VDD after   VSS before  VSS after
                  (mV)        (mV)        (mV)        (mV)
====  ==========  ==========  ==========  ==========  ==========
0     extrinsic   12.92       6.54        8.37        4.27
0     LLR         10.07       5.13        8.36        4.25
1     extrinsic   8.66        4.42        10.50       5.33
1     LLR         8.16        4.16        9.39        4.80
2     extrinsic   10.55       5.36        8.33        4.24
2     LLR         9.27        4.73        8.12        4.12
3     extrinsic   7.97        4.07        10.63       5.40
3     LLR         8.28        4.22        9.03        4.62
4     extrinsic   10.73       5.45        7.84        4.00
4     LLR         9.02        4.61        8.46        4.30
5     extrinsic   7.83        3.99        10.76       5.47
5     LLR         8.86        4.51        9.56        4.90
6     extrinsic   12.81       7.35        8.37        4.24
6     LLR         9.95        5.74        8.35        4.22
7     extrinsic   8.54        4.93        10.50       5.30
7     LLR         8.04        4.63        9.40        4.77
8     extrinsic   10.44       6.01        8.32        4.22
8     LLR         10.39       6.01        8.04        4.06
====  ==========  ==========  ==========  ==========  ==========

Before and after
----------------

=========================================  =====================  =====================
Figure                                     M8 at 21.6 um          M8 at 10.8 um
=========================================  =====================  =====================
Worst drop, VDD                            12.9 mV (1.85%)        7.4 mV (1.05%)
Worst drop, VSS                            10.8 mV (1.54%)        5.5 mV (0.78%)
Banks over 10.5 mV (VDD, VSS)              4, 2                   0, 0
Worst standard cell (VDD, VSS)             7.9 mV, 6.3 mV         4.2 mV, 3.6 mV
Power at TT, workload                      114.2 mW               114.3 mW
M5 to M8 stacks, M8 to M9 arrays           1,214, 307             2,398, 608
Cells after routing, no taps or fill       63,467                 63,379
Router violations                          0                      0
Global route edges over capacity           34, 23 after repair    38, 25 after repair
M6 and M7 resource at global route         1,569,690, 1,750,239   1,554,431, 1,745,605
Setup WNS, flow's final report             +71.2 ps               +87.5 ps
Hold WNS, flow after routing repair        +10.5 ps               +8.0 ps
Sign-off setup WNS, func, SS               +103.3 ps              +99.9 ps
Sign-off hold WNS, FF                      +10.1 ps               +7.8 ps
Clock report at TT, skew and insertion     27.6 ps, 291.1 ps      38.9 ps, 311.9 ps
Signal wire                                893.6 mm               896.8 mm
DRC beyond stock rules                     0                      0
Stock V7.M8.AUX.2 markers                  2,258                  4,378
=========================================  =====================  =====================

The global route's overflow counts edges over the router's adjusted
capacity, and in both runs all of them still have free tracks. The detailed
router ended at 0 violations in both. No marker of M6.W.2, V6.S.1-2-3, V7.S
or V8.S.1-2 appears in either DRC run. The added stock markers are the
V7.M8.AUX.2 via arrays of the new stacks, which stock grids break too.

The grid goes into the floorplan, so placement, the clock tree and routing
were all built again, and timing moved with them. Setup gained 16 ps in the
flow's report and lost 3.4 ps at sign-off, and hold lost 2.5 ps in the flow
and 2.3 ps at sign-off. Both stay positive.

What failed
-----------

The project's clock report misses the plan's figures at TT on the new
database, while SS and FF pass, and sign-off's own ``clocks`` check passes
(``--only clocks``, clock skew 38.8 ps, port skew 23.9 ps, slew 33.9 ps)::

  Clock report at TT (ilb.def, parasitics: ilb.spef)
  clock      registers    min_ps    max_ps   skew_ps   mean_ps
  core_clk       14305     273.0     311.9      38.9     289.1
  FAIL: core_clk: register skew 38.9 ps over 30 ps
  FAIL: core_clk: insertion delay 311.9 ps not under 300 ps

On the base the same report gave 27.6 ps and 291.1 ps. The latest
registers are now entries 0 and 2 of the LLR queue of pair 3 (307 to
312 ps). They stand at x = 110 um, y = 149 um, about 70 um from their pair,
as on the base, where they were not among the latest and pair 5's
extrinsic queue ended the tree at 291.1 ps. The run record of the clock tree
on the frozen outline found that the margin of 2.4 ps came from where the
placement put the write queues, and that a later change of the placement
could take it away. The grid goes into the floorplan, and its new stacks
take M6 and M7 tracks, so placement, the tree and the routing of the long
clock nets all changed. The grid change does not restore that margin, and
this record leaves the tree alone.

Not checked
-----------

Only ``ir``, ``drc``, ``routing``, ``slack`` and ``clocks`` of sign-off ran
on the new database. LVS, placement, grid, macros, electrical, equivalence
and the rest did not, nor the raised revision. Of the project's own checks
the placement checks, the floorplan check and the SLVT share (1.38%) passed.
The setup and hold slack in ``runs/signoff.csv`` now differ by more than 2%,
so a whole run with ``--record`` must follow before the ``record`` check
passes. DRC read 198 of the die's 990 windows. Each stack and each V8 array
is the same shape repeated, but the windows that it left out were not seen.
Current density was not judged, and the kit gives no limit for it.

The drop at the banks rests on the check's model of a bank: 6.0 mW drawn at
the middle of its pins. The specification plans 3 mW a bank, and the limits'
3 mW comes on top of the 3.0 mW that the Liberty view already gives on the
workload. The README and the integration notes still quote the drop of
1.85% and the chip's share of 1.15% that followed from it.
