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
