Revision B on the spares of base S
==================================

``make eco-b`` (``eco/spare_change.tcl``) makes revision B's clamp on base
S's routed database by connecting spare cells, with no cell added, removed,
resized or moved. The trials below ran on the development build; the last
one is the stage as committed, and the deciding run of release 1.5 rebuilt
it (run record "Sign-off of release 1.5").

Trials
------

**1. Kits at the loads, buffers for every slowed driver.** Each nibble took
the kit nearest the middle of the loads of bit 0 and of its complement, and
made the clamp from the lane bits with a NOR2, an AO21 and an inverter, as
release 1.4's AO31 would have. 187 spares of 30 kits made the 64 clamps, the
farthest 59.8 um from its loads. The lane drivers then carried the wire to
those kits: the setup at the lane endpoints fell to -31.3 ps at 943.3 ps, and
the lane inverter ``_54578_`` (INVxp33) drove six loads and 15.6 fF with a
572 ps edge::

     6   15.6  572.0  268.8 1050.2 ^ _54578_/Y (INVxp33_ASAP7_75t_L)
     2    4.9  161.6  100.8 1151.0 v spare_06_00_0_aoi21x1_0/Y (AOI21x1_ASAP7_75t_L)

188 drivers had slowed by more than release 1.4's 25 ps, and giving each the
nearest free spare buffer made things worse: the buffers stood up to a tile
away, the drivers still drove the wire to them, and the second pass found 258
slowed drivers, the worst 794 ps slower. The run was stopped.

**2. Kits at the drivers.** Each nibble took the kit nearest its four lane
inverters, so the new loads sit at the end of a short stub and the spares
drive the wires to the loads. 167 drivers still slowed by more than 25 ps,
most of them the AND3x1 gates of the lane OR (30 to 95 ps), which drive the
lane bits' complements, and the lane inverters of nibbles whose recipe read
the lane bits (``_55128_``, INVxp33, 264.5 ps slower).

**3. Recipes on the complements.** The clamp's first recipes now read only
the complements at the lane inverters' inputs, ``p = NAND2(~b1, ~b2)`` and
``OAI21(~b3, p, ~b0)`` for the clamped bit, with an OA21 or an inverter for
its complement, so the lane inverters get no new load. A driver gets a spare
buffer only where its edge passes 250 ps, under the library's 320 ps. One
driver did (``_55128_``, 415.8 ps), and the nearest spare buffer within
20 um took over its loads; with a reach of 10 um none was free.

Result
------

The committed stage, on the development build, which the deciding run
rebuilt (``build/eco_b/change.log``)::

    eco: revision B: setup WNS 52.9 ps, TNS 0.0 ps, hold WNS 7.2 ps, TNS 0.0 ps
    eco: lane drivers' edges at SS: at most 230.9 ps, grown by at most 122.1 ps
    eco: decoder port's lane endpoints (1667): setup 52.9 ps, hold 19.3 ps
    eco: the change touched 0 cells: 0 added, 0 resized, 0 moved, 0 removed; 538 nets routed again

==================================  ======================================
Figure                              Value
==================================  ======================================
Recipes                             30 NAND2, OAI21, inverter; 29 AOI21,
                                    OA21, inverter; 3 AOI22, OAI22; 2 NOR2,
                                    AO21 (no inverted loads in 5 nibbles)
Spares used                         188: 59 INVx2, 30 NAND2x1, 30 OAI21x1,
                                    29 AOI21x1, 29 OA21x2, 3 AOI22x1,
                                    3 OAI22x1, 2 NOR2x1, 2 AO21x2, 1 BUFx2
Kits used                           30 of 136, in 5 tiles of the decoder
                                    port's strip
Spares left in each cluster used    62 of 112 (``spare_04_00``, 7 kits),
                                    124 of 160 (``spare_04_01``, 10 kits),
                                    78 of 128 (``spare_05_00``), 79 of 128
                                    (``spare_05_01``), 13 of 16
                                    (``spare_06_00``)
Largest distance, spare to a load   74.9 um
Drivers buffered                    1
Nets routed again                   538 by the stage; 880 nets whose wires
                                    differ from base S's (``make
                                    spare-reading``), as sign-off's frozen
                                    check counts them
Cells added, removed, resized,      0, 0, 0, 0
moved
Layers whose shapes changed         M1 to M7 and V1 to V6
Setup at the lane endpoints, SS     +52.9 ps at 943.3 ps (base S +225.6 ps
                                    before the change)
==================================  ======================================

The shapes changed on M1 to M7 and on the vias from V1 to V6: the spares'
pins lie on M1, and the router reaches some of them with M1 patches. A
metal-only change of this kind therefore costs the masks from M1 to M7 with
their vias, 13 masks, and no base layer. M8, M9 and V8 are unchanged, as
sign-off's frozen check and ``make frozen-layout-b`` find.

The lane endpoints keep +52.9 ps at 943.3 ps, where release 1.4's change,
with cells placed at the loads and drivers sized up, kept +184.1 ps. The
worst lane path (``make change-reading CHANGE_READING_FROM=build/eco_b``)
runs through one of the two nibbles whose lane bits have no complement, so
its clamp reads the lane bits with a NOR2 and an AO21. The lane inverter of
bit 1 (``_55128_``, INVxp33), which release 1.4 sized up, now drives only the
spare buffer that took over its loads::

     2   10.3  132.6   79.8  845.9 ^ _55127_/Y (AND3x1_ASAP7_75t_L)
     1    2.7   98.1   79.7  925.6 v _55128_/Y (INVxp33_ASAP7_75t_L)
     6   12.4   62.6   67.0  992.6 v spare_05_01_0_bufx2_0/Y (BUFx2_ASAP7_75t_L)
     1    1.0   33.3   24.4 1017.0 ^ spare_04_00_5_nor2x1_0/Y (NOR2x1_ASAP7_75t_L)
     6    8.8   63.9   50.0 1067.1 ^ spare_04_00_5_ao21x2_0/Y (AO21x2_ASAP7_75t_L)
    ...
                              52.7   slack (MET)

The buffer and the two gates add 141 ps. That leaves +18.4 ps at 909.0 ps
for the raised revision, and -90.6 ps at 800.0 ps, which the fast grade's
round repairs (run record "Revisions of revision B on base S"). Bits 1 to 3
of the lanes read +189.9 ps or more at 943.3 ps.

Not checked
-----------

The recipes were tried in a fixed order, and no other order or kit choice
was tried. The first trial was stopped in its third pass.
