Revision B's change in the layout
=================================

``make eco-b`` (``eco/change.tcl``) makes revision B's clamp on release 1.3's
routed database. The attempts below ran on the development build, which holds
release 1.3's deciding build, and each was judged by the stage's own check,
sign-off's ``rtl`` check and ``make change-proof``. The last one is the
stage as committed, and the deciding run of release 1.4 rebuilt it (run
record "Sign-off of release 1.4").

Attempts
--------

**1. One AO31 on the loads of bit 0.** The script moved every load of each
nibble's bit-0 net to an AO31 cell. Sign-off's ``rtl`` check then found 59 of
14,457 registers whose next state differed from revision B's RTL, all of
them bits of the decoder port's output register, and ``make change-proof``
found 325 differing registers against 384 named. The output register's
multiplexer takes the lane bit inverted in 59 of the 64 nibbles, from the
input of the lane OR's last inverter, so those beats left the FIFO's bypass
unclamped.

**2. An AOI31 twin for the complement's loads.** Each nibble whose inverted
bit 0 had loads besides the inverter got an AOI31 at the middle of those
loads, with the clamp's inputs. The proof then passed, but the stage stopped
on its own check: setup -6.0 ps at 943.3 ps at ``u_dec_port.u_output.q[40]``.
The lane inverter ``_54026_`` (INVxp33), which drives bit 3 of nibble 6 across
the macro field, now carried both clamps' inputs, and its slew rose to
497.9 ps::

    7   13.6  497.9  254.2 1065.5 ^ _54026_/Y (INVxp33_ASAP7_75t_L)
    1    0.7  109.2   58.4 1124.0 v u_dec_port.g_clamp[6].u_clamp_n/Y (AOI31xp67_ASAP7_75t_L)

Moving the clamps to SLVT made it -8.4 ps, since the cause was the driver.

**3. Lane drivers sized up.** After the first route, every driver of a net
that the clamps load, whose slew at SS grew by more than 25 ps, moves to at
least twice its drive, is legalized with every other cell locked, and has
its nets routed again. Two passes sized up 179 and then 45 drivers (183
cells in all).

Sign-off's power check then stopped with "the parasitics do not fit the
layout (net u_dec_port.g_clamp\[7\].u_clamp not found)": the new names had
plain brackets, where the netlist's own names carry escaped ones, so the
SPEF and the layout read them differently. The stage now escapes them, and
the layout is otherwise the same.

**4. Decaps kept.** A count of the cells against release 1.3's DEF then
showed the base's 5,792 decap cells gone: the stage takes out the fill to
make room and placed it again with the flow's fillers alone, while the
flow's fill step had also placed the platform's SLVT decaps. The timing ECO
rounds refilled the same way, so release 1.3's fast grade has no decap
either. No sign-off check reads decaps, and the static drop does not show
them. The ECOs now refill with the masters of the base's fill step, decaps
included (``ECO_FILL_CELLS`` in ``eco/eco.mk``).

Result
------

=====================================  ======================================
Figure                                 Revision B's change
=====================================  ======================================
Cells added                            123: 64 AO31x2, 59 AOI31xp67 (LVT)
Cells resized                          183: 119 AND3 to x2 or x4, 63 inverters
                                       from xp33 or xp67 to xp67 or x2, 1
                                       INVx1 to x4
Cells moved or removed                 0
Cells touched                          306 of 49,246 placed cells (0.62%)
Largest shift of a resized cell        1.35 um
New cells from the middle of their     at most 1.72 um
loads
Nets routed again                      859
Router violations                      0
Setup WNS at SS, 943.3 ps              +68.8 ps (base +69.8 ps)
Hold WNS                               +6.0 ps (base +5.9 ps)
Lane endpoints, setup and hold         +168.1 ps, +21.7 ps
=====================================  ======================================

The counts are the stage's own, over the cells that sign-off counts (fill,
decap and tap cells and the SRAMs left out). The timing is the router's on
sign-off's extraction, at both corners.

The new cells sit in the decoder port's FIFO field at the bottom edge, at x
130.3 to 178.3 um and y 9.5 to 33.2 um. A metal-only version would have
needed spare cells there before the base was routed: 64 AO31 and 59 AOI31,
or a NOR2 and an AO21 for each, and a stronger spare beside each of the
lane OR's smallest inverters and AND3 cells, since a metal-only change cannot
resize a cell. The base holds no spare cells, so the change places new ones.
