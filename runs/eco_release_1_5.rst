Revisions of revision B on base S
=================================

The raised revision and the fast grade of revision B start from revision B's
metal-only database on base S (run record "Revision B on the spares of base
S"). The rounds below ran on the development build at commit 2f2ab36, and
the deciding run of release 1.5 rebuilt both databases byte for byte (final
DEFs ``1e050f42…`` and ``8a6c660b…``). Slack is at SS on sign-off's
extraction as the round reads it; hold is at SS and FF together.

Reading before the rounds
-------------------------

``make change-reading CHANGE_READING_FROM=build/eco_b`` read the lane
endpoints of revision B at the three clocks. Bit 0, which the clamp drives,
is the worst lane bit at every clock, and it leads the whole block at 909.0
and 800.0 ps.

=====================  =========  =========  =========
Lane endpoints         943.3 ps   909.0 ps   800.0 ps
=====================  =========  =========  =========
Bit 0 (the clamp)      +52.7      +18.4      -90.6
Bits 1 to 3            +189.9     +155.6     +46.6
=====================  =========  =========  =========

The raised round may only use spares and wires, and at +18.4 ps it needs
neither. The fast grade needs about 96 ps at the clamp's nibbles, which a
threshold swap of the cells on those paths gives, so its round is one round
of ``vt_swap``, as in release 1.4.

Rounds
------

================================  ====================  ====================
Figure                            Raised, round 1       Fast grade, round 1
================================  ====================  ====================
Period                            909.0 ps              800.0 ps
Moves                             none (metal only)     ``vt_swap``
Setup WNS / TNS before            +18.6 / 0 ps          -90.4 / -459.4 ps
Setup WNS / TNS after             +18.6 / 0 ps          +5.0 / 0 ps
Hold WNS / TNS after, SS and FF   +7.2 / 0 ps           +7.2 / 0 ps
Cells touched                     0 of 50,173           55 of 50,173 (0.11%),
                                                        all swapped to SLVT
Spares touched                    none                  9 used spares (4 INVx2,
                                                        3 NAND2x1, 2 AO21x2)
New base layers                   no                    yes
================================  ====================  ====================

The raised round read the goals met and left the database as it was, so the
raised revision is revision B's metal-only database timed at 909.0 ps. Its
sign-off judges it against base S with the keep list of revision B's base
(section "Revisions on revision B" of the specification), where the frozen
check finds 0 cells added, removed, resized or moved and 880 nets routed
again.

The fast grade's round swapped 55 cells to SLVT on the clamp's paths and
the lane drivers ahead of them, 9 of them spares that the change uses; the
spares had lost their keep flag with the change (design review, P4). The
swaps keep each cell's footprint and pins, but they change the cells' masks
below the metal, so the fast grade needs new base layers. The round took the
threshold swaps for footprint changes and placed and refilled the die with
the base's fill masters, decaps included, which left 245 fewer fill cells
and moved no logic cell. Hold stayed at +7.2 ps,
and both rounds were proved equal to revision B's netlist (``make eco-equiv``
and ``make eco-grade-equiv`` in the deciding run).

Not checked
-----------

No repair of the raised revision with spare buffers was needed, so that path
of the metal-only rule has not run on a signed-off database. The fast grade
was not tried with sizing moves.
