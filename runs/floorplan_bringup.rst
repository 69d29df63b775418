Floorplan bring-up
==================

The floorplan scripts were brought up stage by stage (``make floorplan``) on
the L-shaped outline. Three faults stopped or weakened the first runs. Each
was fixed in the scripts, and the floorplan check now covers the result.

Outline as built
----------------

The outline is the specification's (section Floorplan), on the placement
grid of 0.054 by 0.27 um and with a core margin of 1.08 um (20 sites, four
rows) inside the die.

==========================  =====================================  ==============
Quantity                    Derivation                             Value
==========================  =====================================  ==============
Bottom arm, core width      320.64 um of pairs + 2.28 um strip     322.92 um
Left arm, core width        160.32 um of pairs + 2.76 um strip     163.08 um
Die bounding box            core + 2 x 1.08 um                     325.08 x 289.98 um
Notch                       x 165.24 to 325.08, y 143.1 to 289.98  159.84 x 146.88 um
Core (the L)                45,512 + 23,953 um2                    69,465.5 um2
Bottom bank row             multiple of 2.16 um, halo inside core  y 56.16 to 140.16 um
Left bank row               multiple of 2.16 um                    y 172.8 to 256.8 um
==========================  =====================================  ==============

A multiple of 2.16 um is on both the row pitch (0.27 um) and the M4 track
pitch (0.048 um), so the banks' M4 pins sit on tracks and their edges on row
boundaries. The strips at the right end of each bank row are narrower than
the specification's 4.36 and 4.68 um by the core margin, and each carries a
hard placement blockage. Utilization over the L is 47.5% at WQ_DEPTH 2.

Scan flop swap
--------------

The first swap of DFFHQN for SDFH by a change of master stopped the
floorplan: the database refused the swap because the two cells have different
pins, and the following connection of SE failed.

The database swaps masters only between cells with the same pins, and the
scan flop has two more (SI, SE). ``flow/scan_swap.tcl`` now records the D,
CLK and QN nets, deletes the flop, creates the SDFH of the same drive and
flavor under the same name, and connects SE to ``scan_en``. The names stay,
so equivalence checking still pairs the registers. 11,897 flops are swapped;
the nine with an asynchronous clear (the reset synchronizers and the port
handshake flops) have no scan twin and stay out of the chains.

Rails beside the banks
----------------------

With a 1 um halo on the macro grid, the core's M5 straps stopped 1 um short
of each bank, and the M2 rail of the first row above every bank row had no
via up over two strap pitches (from x = 30.84 um above the first LLR bank,
at y = 106.65 um in that run).

Sixteen banks showed it. The macro grid now has no halo, so the core straps
run to the bank edges, while the rows keep their 1 um halo. The warning is
gone and ``check_power_grid`` finds both nets joined.

Pins
----

The first pin regions (decoder pins anywhere in x 101 to 221 um) let the pin
placer pull the decoder block towards the left. ``flow/pins.tcl`` now places
every signal pin itself, on the pitches that the specification gives:
the decoder port on every eighth M5 track clear of the strap pairs, with
``clk`` and ``rst_n`` at the centre of the bottom bank row, the write port to
the left and the read port to the right; the detector port on every seventh
M4 track, centred between the inner corner and the left bank row; APB,
status, clocks and test on every sixteenth M5 track over the left arm. The
flow's pin placer then finds every pin fixed.

=========================  ===========  =================================
Run                        Pin span     Offset from the bank field centre
=========================  ===========  =================================
Region 101 to 221 um       93.3 um      13.7 um (check failed)
Region centred, 100 um     82.8 um      8.5 um
Placed by script           226.1 um     3.5 um
=========================  ===========  =================================

The specification's figure for the decoder block is 226.8 um. The check
allows 10 um of offset and 240 um of span, and keeps the detector pins
between the inner corner and the left bank row.

Not checked
-----------

The polygon outline reached the picture and the DEF cleanly, but routing
inside the L (no wire in the notch) is only checked on the supply wires at
this stage, because no signal is routed yet.
