DRC on two more draws of windows
================================

Sign-off runs the kit's DRC deck on 198 of the die's 990 windows, drawn
anew with ``--seed``. Two more draws ran on the routed base database of
release 1.2, which is release 1.1's layout (rebuilt at bd42cda, the same
placed database, netlist and DEF byte for byte), each with its own folder:

::

  signoff run signoff/ilb.toml --only drc --seed 2 -j 2 --out build/signoff/drc_seed2
  signoff run signoff/ilb.toml --only drc --seed 3 -j 4 --out build/signoff/drc_seed3

Both passed, with no marker beyond the classes that stock blocks break too
(59 and 33 minutes). The default draw is the one of the deciding run of
release 1.2 (clean checkout of 6aa0280).

========================  =========  =========  =========
Figure                    Default    Seed 2     Seed 3
========================  =========  =========  =========
Windows read              198        198        198
Markers judged            0          0          0
Markers in stock rules    99,421     98,638     100,032
``V5.M6.AUX.2``           35,735     34,915     35,525
``V4.M5.AUX.2``           22,106     22,238     22,214
``M1.S.2``                10,607     10,348     10,821
``LIG.S.4-5``             10,113     9,851      10,339
``V2.M3.AUX.2``           8,917      9,451      9,185
``M4.S.5``                5,114      5,080      5,087
``V7.M8.AUX.2``           4,344      4,347      4,374
``M5.S.5``                1,604      1,598      1,588
Seven other stock rules   881        810        899
========================  =========  =========  =========

``scripts/drc_windows.py`` (run with the KLayout Python module) tells the
windows apart by the centre of the shapes that each window's GDS holds
clipped, and counts each draw's markers by rule from its
``violations.txt``. Over the three draws it found 335 distinct windows of
the 990, 34% of the die's windows. 81 windows are in every draw, and each
pair of draws shares 108 to 115, so the command reads part of its windows
in every draw. A few windows in the notch hold no shape of their own and
cannot be told apart (four in seed 2, two in seed 3), so 335 is a lower
bound. The other 655 windows were not read by any draw.

Release 1.3
-----------

The base of release 1.3 has new clock routes, so four more draws ran on the
deciding build of release 1.3 (clean checkout of aec5607), beside the
default draw of its sign-off, with the same command and ``-j 3`` each
(seeds 2 to 5, ``--out build/signoff/drc_seedN``). All passed, with no
marker beyond the classes that stock blocks break too.

========================  =========  =========  =========  =========  =========
Figure                    Default    Seed 2     Seed 3     Seed 4     Seed 5
========================  =========  =========  =========  =========  =========
Windows read              198        198        198        198        198
Markers judged            0          0          0          0          0
Markers in stock rules    99,724     98,908     101,192    96,926     99,260
``V5.M6.AUX.2``           36,443     35,529     37,055     34,733     35,860
``V4.M5.AUX.2``           22,010     22,402     22,252     22,410     22,476
``M1.S.2``                10,595     10,275     10,804     9,936      10,468
``LIG.S.4-5``             10,111     9,810      10,330     9,545      10,025
``V2.M3.AUX.2``           8,843      9,461      9,168      9,140      9,183
``M4.S.5``                4,858      4,693      4,709      4,415      4,513
``V7.M8.AUX.2``           4,342      4,393      4,345      4,384      4,413
``M5.S.5``                1,683      1,590      1,664      1,630      1,576
Seven other stock rules   839        755        865        733        746
========================  =========  =========  =========  =========  =========

``scripts/drc_windows.py`` found 412 distinct windows of the 990 over the
five draws (42% of the die's windows), 46 of them in every draw, and each
pair of draws sharing 102 to 117. The 578 other windows were read by no draw
of the new base. The draws' totals lie between 96,926 and 101,192, and the
default draw's total is within 0.3% of release 1.2's (99,421).

Release 1.4
-----------

Revision B's base of release 1.4 was drawn with the default seed in its
sign-off and with seeds 2 and 3 (``-j 4`` each, ``--out
build/signoff/drc_seedN``) on the deciding build (clean checkout of
65221ba). All three passed, with no marker beyond the stock classes.

========================  =========  =========  =========
Figure                    Default    Seed 2     Seed 3
========================  =========  =========  =========
Windows read              198        198        198
Markers judged            0          0          0
Markers in stock rules    100,153    99,304     101,735
========================  =========  =========  =========

``scripts/drc_windows.py --base-def build/final/ilb.def --revision-def
build/eco_b/ilb.def`` with the three folders places each clip by its wires
on the grid of 33 by 30 windows, 750 of them on the L. It placed 322
distinct windows over the three draws (192, 187 and 189 in each; 26 clips
hold no wire). The change's 306 cells and 1,117 rerouted nets lie in 134
windows (27 with changed cells; 54 with wire segments added or removed).
The draws read 69, 63 and 64 of them, 94 together (25 with changed cells,
45 with changed segments); 40 changed windows were read by no draw. The
same script counts release 1.3's five draws as 395 windows placed by their
wires and 46 clips without wires, where that release's record gave 412
distinct windows counted from clip centres.
