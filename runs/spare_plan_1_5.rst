Spare cells of base S
=====================

Base S is release 1.3's synthesized netlist and floorplan, byte for byte
(``44d82b1f…`` and ``cc826724…``), with the spare kits of the plan (section
"Spare cells" of the specification) placed by ``flow/spares.tcl`` after
global placement, and release 1.3's flow from placement on. The figures
below come from the development build at commit 2f2ab36, which the deciding
run of release 1.5 rebuilt (run record "Sign-off of release 1.5").

Placement of the spares
-----------------------

The script gives each cell a unit by its name, or by the unit that most of
its loads belong to, and adds up each unit's cell area in 30 um tiles of the
core at global placement (``3_3_place_gp.log``)::

    [INFO FLW-0841] Spare cells: unit u_dec_port holds 1519.2 um2 of cells.
    [INFO FLW-0841] Spare cells: unit top holds 592.9 um2 of cells.
    [INFO FLW-0841] Spare cells: unit u_apb_regs holds 138.2 um2 of cells.
    [INFO FLW-0841] Spare cells: unit u_det_port holds 1039.9 um2 of cells.
    [INFO FLW-0841] Spare cells: unit g_pair holds 4865.1 um2 of cells.
    [INFO FLW-0841] Spare cells: unit u_sched holds 330.3 um2 of cells.
    [INFO FLW-0842] Spare cells: 54 clusters, 136 kits, 2312 cells of 236.0 um2 (2.78% of 8488.8 um2 of logic).

The two reset synchronizers hold 3.3 um2 between them. Synthesis left the
read lanes' cells without their unit's name, and they go to the unit that
they load: the decoder port's FIFO entries, or the pairs' lane OR. The
clusters hold 1 kit in 28 tiles, 2 to 4 in 17, and 5 to 10 in 9, which lie
in the decoder port's strip and in the row of the detector port and the
scheduler.

==================================  ===================  ===================
Figure                              Release 1.3          Base S
==================================  ===================  ===================
Spare gates and tie cells           none                 2,176 and 136
Spare area                          none                 236.0 um2
Utilization over the L at           48.0% (cells         48.3% (cells
placement                           8,492.1 um2)         8,728.1 um2)
Logic cells, routed                 49,246               47,861 and 2,312
                                                         spares
Every logic cell within, of a       (none)               69.2 um; 95% within
spare of each type                                       19.4 to 19.8 um
==================================  ===================  ===================

The distances come from ``scripts/spare_reading.py plan`` on the routed DEF
(``make spare-reading``), for each of the 15 spare types. The cells farthest
from a spare stand in tiles with under 5 um2 of logic, which earn no cluster.
Utilization is the placement check's (``make place``), on an L of
70,918.6 um2 with 25,280.6 um2 of macros and 253.4 um2 of taps; the outline is
release 1.3's.

The spares did not need an ``[[allow]]`` entry: sign-off's ``structure``
check passes on base S with the open spare outputs and the tied inputs, and
its ``placement`` check places them legally.

Hold buffers
------------

``make hold-buffers`` counts 2,404 hold buffers on base S, 700 of them on
scan links and 1,704 elsewhere, against release 1.3's 3,543 (1,059 and
2,484) and release 1.2's 5,111 (893 and 4,218). ``make hold-classes`` at FF
sorted them on the three layouts, rebuilt from the commits of releases 1.2
and 1.4 (whose base is release 1.3's, final DEF ``a62c3aea…``) and on base S.
The script of commit 3ef12ae read all three.

Scan links, by the clock leaves of their two flops:

==============  ===============  ===============  ===============
Scan links      1.2              1.3              S
==============  ===============  ===============  ===============
Same leaf       13,541, none     13,541, none     13,719, none
                buffered         buffered         buffered
Across leaves   562; 137 with    562; 206 with    488; 190 with
                202 buffers      282 buffers      246 buffers
Across pairs    337; 292 with    337; 298 with    233; 205 with
                691 buffers      777 buffers      454 buffers
Median skew of  1.2 / 1.3 ps     1.1 / 0.7 ps     0.5 / 1.5 ps
the buffered
links
Late capture    32.9 / 32.8 ps   33.3 / 33.3 ps   33.0 / 34.6 ps
less early
launch
==============  ===============  ===============  ===============

Releases 1.2 and 1.3 stitched the same chains (the same 562 and 337 links
leave a leaf or a pair), and on the links that carry hold buffers the early
arrivals differ by about 1 ps in both. A scan link has no logic between the
flop's output and the next scan input, so its hold check rests on the
clock-to-output alone, against the hold time, the 8 ps of hold uncertainty
and the early-late spread of the 5% derates on the clock paths below the
point that launch and capture share. That spread, about 33 ps without the
pessimism credit, is what the buffers pay for, not skew. Release 1.3's tree
(the builder's copies of the clock gates, run record "Clock tree attempts
for release 1.3") splits the leaves of one gate higher in the tree, so less
of the two clock paths is shared, the credit is smaller, and 69 more links
across leaves and 6 more across pairs needed buffers, with 166 more buffers
in all. The data paths gained from the same tree: across pairs their skew
fell, and their hold buffers with it (1,269 to 407 in 1.2 and 1.3, run record
"Sign-off of release 1.3"), as did the buffers at the input and output
ports. The reading gives neither the shared point nor the credit of each
link, so the share of the rise that the smaller credit explains is inferred,
not measured.

Base S stitched other chains on its new placement: 74 fewer links leave a
leaf and 104 fewer leave a pair, so the scan links take 700 buffers. Off
the scan links, base S needs 1,704, by class (FF, sign-off's extraction):

==============  =======  =======  ==============================
Class           1.3      S        Not needed at the present skew
                                  in S
==============  =======  =======  ==============================
Inside a leaf   11       0        0
Across leaves   725      555      220
Across pairs    407      555      555
SRAM read data  13       67       67
Input ports     1,032    524      4
Output ports    294      2        2
No path         2        1
All             2,484    1,704    848
==============  =======  =======  ==============================

The input ports' buffers halved and those at the output ports went. The
classes across pairs and at the SRAM read data rose, and all their buffers
are spare at the present skew, as nearly all of them were in release 1.3
(405 of 407 and 13 of 13).

Not checked
-----------

The hold reading of release 1.2 used the script of commit 3ef12ae directly,
since 1.2's commit has no ``make hold-classes``. The shared clock point of
each scan link was not read.
