Place of revision B's change
============================

Revision B clamps each nibble of the decoder read data to -7 to +7. Before
the place of the clamp was chosen, the setup slack of every candidate place
was read on release 1.3's routed base, at SS with sign-off's extraction, at
the clocks of the three revisions. The readings come from ``make
change-reading`` (``scripts/change_reading.tcl``) on the deciding build of
release 1.3 (the clean-checkout build of aec5607), which ``make`` rebuilds
byte for byte.

Each figure is the worst slack over the endpoints that a clamp at that place
would feed: the read register of each pair for the subtraction, the five
FIFO entries and the output register of the decoder port for the lanes, and
the ``dec_rd_data`` ports for a clamp after the output register. Bit 0 is the
bit that changes, and bits 1 to 3 gain a load.

============================  =====  =========  =========  =========
Place, bit of the nibble      Ends   943.3 ps   909.0 ps   800.0 ps
============================  =====  =========  =========  =========
Subtraction, bit 0            288    +234.8     +200.5     +91.5
Subtraction, bits 1 to 3      864    +224.4     +190.1     +81.1
Lanes, bit 0                  384    +212.2     +177.9     +68.9
Lanes, bits 1 to 3            1152   +225.8     +191.5     +82.5
After the register, bit 0     64     +221.5     +202.6     +142.7
After the register, 1 to 3    192    +227.8     +208.9     +149.0
============================  =====  =========  =========  =========

The lanes were chosen. They need a clamp for each of 64 nibbles, against 288
in the pairs, and they keep ``dec_rd_data`` straight from the output
register, so the block's clock-to-output and hand-off views stay as they
are. The worst lane endpoint of release 1.3 at 800.0 ps, ``u_dec_port.u_output.q[44]``,
had 68.9 ps of setup slack, which covers a clamp with room. The fast grade's
tightest classes in release 1.3 lie elsewhere: register to register in the
detector port (+7.4 ps), the input ``dec_rd_ready`` (+4.8 ps) and the gate
enables behind it (+7.2 ps), none of which passes the lanes.

After the change
----------------

The same reading on revision B's routed base (``make change-reading
CHANGE_READING_FROM=build/eco_b`` on the development build of be0046f)
gives the lanes these figures. The subtraction's are unchanged.

============================  =========  =========  =========
Lanes, bit of the nibble      943.3 ps   909.0 ps   800.0 ps
============================  =========  =========  =========
Bit 0                         +184.1     +149.8     +40.8
Bit 1                         +225.0     +190.7     +81.7
Bit 2                         +193.0     +158.7     +49.7
Bit 3                         +232.2     +197.9     +88.9
============================  =========  =========  =========

The clamp costs bit 0 of the lanes 28.1 ps at every clock, and bit 2, whose
inverted copy feeds the clamps, 32.8 ps. Bits 1 and 3 lose under 9 ps. The
worst lane endpoint at 800.0 ps keeps +40.8 ps, more than the fast grade's
margin of 5 ps.
