Place of revision B on base S
=============================

Revision B's clamp was placed again on base S, from the setup slack of each
candidate place at the three clocks and the spare kits that each place has
within reach. The figures come from ``make change-reading`` on the
development build at commit 2f2ab36, whose base S the deciding run of
release 1.5 rebuilt byte for byte (final DEF ``2af208c7…``), at SS with
sign-off's extraction.

Each slack is the worst over the endpoints that a clamp at that place would
feed, bit 0 and the bits that gain a load. The kits are those with a cell
within 30 um of a bit-0 endpoint (the read register of each pair, the FIFO
entries and output register of the decoder port, or the driver of each
``dec_rd_data`` port).

===========================  ========  ====  =========  =========  =========
Place                        Nibbles   Kits  943.3 ps   909.0 ps   800.0 ps
===========================  ========  ====  =========  =========  =========
Subtraction, bit 0           288       96    +232.9     +198.6     +89.6
Subtraction, bits 1 to 3                     +234.0     +199.7     +90.7
Lanes, bit 0                 64        35    +225.8     +191.5     +82.5
Lanes, bits 1 to 3                           +210.8     +176.5     +67.5
After the register, bit 0    64        16    +270.9     +252.0     +192.1
After the register, 1 to 3                   +240.7     +221.8     +161.9
===========================  ========  ====  =========  =========  =========

Release 1.3's base read +212.2 ps on the lanes' bit 0 and +225.8 ps on bits 1
to 3 at 943.3 ps (run record "Place of revision B's change"); base S's
placement moved the worst lane endpoint from bit 0 to bit 2.

The lanes were kept. Each kit can make the clamp of two nibbles (run record
"Revision B on the spares of base S"), so the lanes' 64 nibbles need about
32 of their 35 kits. The 288 nibbles of the subtraction would need about 144
kits in the pairs' channels, where 96 lie within reach and most channels
hold one or two, and a clamp after the output register would send
``dec_rd_data`` through logic and has 16 kits in reach of the port drivers.

After the change the lanes' bit 0 reads +52.7, +18.4 and -90.6 ps at the
three clocks, and bits 1 to 3 +189.9, +155.6 and +46.6 ps (``make
change-reading CHANGE_READING_FROM=build/eco_b``).
