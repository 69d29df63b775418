Power grid
==========

The grid follows the specification (section Power grid): rails on M1 and
M2, strap pairs on M5 and M6 every 5.4 um, and a mesh on M8 and M9 every
21.6 um, with the block pins on M8 and M9. The specification derives the M5
pitch from the static drop limit of 3% per rail with 3 mW in each of the 18
banks, and gives the block half of it (10.5 mV at 0.70 V), for an estimate
of 7.9 mV. This record covers the grid as built and the run that replaced an
earlier grid of the flow's own.

Grid as built
-------------

=====  ==================================  ==========  ====================
Layer  Use                                 Width (um)  Pitch of a net (um)
=====  ==================================  ==========  ====================
M1/M2  rails along the rows                0.018       0.54
M5     strap pairs, also over the banks    0.12        5.4
M6     strap pairs                         0.288       5.4
M7     vias of the M5 to M8 stacks         none        none
M8     mesh, block pins                    1.6         21.6
M9     mesh, block pins                    1.6         21.6
=====  ==================================  ==========  ====================

Each M8 strap runs in the gap between two M6 pairs, so that the stacks from
M5 up to M8 find room for their M6 and M7 pads. The stacks use a cut pitch
of 0.34 by 0.08 um and the M8 to M9 arrays 0.114 um, as the known V6 and V8
spacing rules ask. Over each bank three pairs of M5 straps cross its M4
supply pins.

Earlier grids
-------------

The flow first built grids of its own from a hand estimate like the
specification's. The first had M5 and M6 straps of each net every 10.8 um,
M8 every 21.6 um directly over the M6 straps of its net, and M9 every
43.2 um, for an estimate of 15.1 mV per rail. The second halved the M8 and
M9 pitches, for 5.4 mV. The flow's own analysis disagreed with both.

Run
---

``analyze_power_grid`` was run on the placed design with every top-layer node
as a source, each bank at 3 mW, the cells at an activity of 0.2 (30.5 mW at
SS) and the layers set to their sheet resistances (M1 1.27, M2 0.83, M5 0.46,
M6 0.38 and M8 0.34 ohm per square, M9 0.36). Supply 0.63 V.

===============================  ===========  ==========  ==========  ==========
Grid                             Placement    Worst VDD   Worst VSS   M7-M8 and
                                                                      M5-M6 vias
===============================  ===========  ==========  ==========  ==========
First                            first        68.2 mV     85.0 mV     not counted
Second                           first        19.8 mV     not run     not counted
Second                           final        56.4 mV     not run     852, 767
Specification's                  final        2.4 mV      1.6 mV      1,184, 3,075
===============================  ===========  ==========  ==========  ==========

The first placement had the bank rows at y = 21.6 and 146.88 um, the final
one has them where the specification puts them (see the floorplan record).

::

  Net              : VDD
  Worstcase IR drop: 2.37e-03 V
  Percentage drop  : 0.38 %

The specification's grid was adopted. The earlier grids' drop is spread
almost evenly over the die (about 50 mV everywhere), which points at the
path from M8 down rather than at the straps between feed points, but its
cause was not isolated. With the platform's per-length resistances in place
of sheet values the same analysis gave 231%, so its absolute figures depend
on how it reads ``set_layer_rc``. They are used here only to rank grids. The
sign-off ``ir`` check, with the kit's resistances and the block pins as
sources, decides.

Not checked
-----------

The drop at TT with the workload's activity, via spacing of the stacks
against the DRC deck, and electromigration were not run.
