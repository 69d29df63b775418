Placement trials
================

The full design was placed at WQ_DEPTH 2 with ``make place``: scan flops
swapped after the floorplan, eight chains stitched after a first global
placement, pins placed, then global and legal placement. Timing was read
after legal placement at SS (0.63 V, 100 C) in mode ``func``, with the scan
flops and clock gates in place, 5% OCV, 28.3 ps of setup uncertainty, ideal
clocks and placement parasitics. The aim for the base revision is a WNS no
worse than -47 ps.

Runs
----

=====  ======================  ========================  =========  =======  =========  ===========
Run    RTL                     Bank rows (y, um)         WNS (ps)   TNS      Hold (ps)  Placed
                                                                                        cells
=====  ======================  ========================  =========  =======  =========  ===========
1      first (11,906 flops)    21.6 and 146.88           +112.8     0        +20.2      41,194
2      later (11,995 flops)    21.6 and 146.88           +98.6      0        +20.7      40,003
3      later (11,995 flops)    56.16 and 172.8           +37.3      0        +20.6      40,842
4      later (11,995 flops)    56.16 and 172.8           -2.1       -7.7     +20.8      42,243
5      latest (11,954 flops)   56.16 and 172.8           +48.5      0        +13.8      41,443
=====  ======================  ========================  =========  =======  =========  ===========

Run 3 puts the bank rows where the specification's floorplan does, and its
rows are kept. It costs 61 ps on the decoder write-port path below, and the
worst register-to-register path moves from +156.7 to +144.1 ps. In run 4 the
write-port path grew by two cells and lost 39 ps more. In run 5, on the RTL
as it stood at the end (33,949 cells in synthesis), the write port lands in
its skid buffer first and its worst path has +142.3 ps. The worst path is
then the core reset: ``rst_n`` reaches the scheduler's ``state`` registers
through the reset gate and a tree of about twenty buffers to every core
register, under its one-period ``set_max_delay`` (+48.5 ps). Every check
after placement passed in all five runs. The early sign-off run (constraints
and taps) on the placed design of run 4 gave ``SIGNOFF PARTIAL`` with lock,
placement, exceptions, constrained and sdc passed.

Run 4 in figures
----------------

==========================  ===========
Figure                      Value
==========================  ===========
Setup WNS, TNS              -2.1 ps, -7.7 ps
Hold WNS (ideal clocks)     +20.8 ps
Placed cells                42,243
Flops (scan)                11,995 (11,986)
Taps and end caps           8,524
SLVT share                  1.9%
Cell area                   7,513.9 um2
Utilization over the L      47.6%
Global placement overflow   0.100
==========================  ===========

Worst paths of run 4
--------------------

=========================================  ===========================================  ==========
Start                                      End                                          Slack (ps)
=========================================  ===========================================  ==========
``dec_wr_slot[0]`` (input, 424.5 ps)       ``u_dec_port.u_write_skid`` entry 0, bit 30  -2.1
``g_pair[6]`` extrinsic bank (R2)          ``u_read_register.q[112]`` (R3)              +153.5
``g_pair[5].u_pair.zero_r2``               ``u_read_register.q[102]``                   +158.5
``g_pair[6].u_pair.u_read_register`` (R3)  ``u_dec_port.u_output.q[94]`` (R4)           +376.6
=========================================  ===========================================  ==========

The first path runs through 17 cells: the input buffer, five buffers and
inverters that repair added, and eleven logic cells.

The worst paths start at decoder-port inputs and do not land in a flop first,
which the plan asks of every data input. In ``rtl/ilb_dec_port.sv`` the raw
``dec_wr_slot`` selects ``writeback_expected[dec_wr_slot]``, drives
``writeback_take_slot``, ``input_slot`` and ``input_stream_valid`` in the
cycle of the transfer (the write input block, ``assign input_slot`` and the
lines after it), and so reaches the write skid buffer's entries through
eleven logic cells after 424.5 ps of external delay. In the first RTL the
same port reached the scheduler's ``taken`` flags. Registering
the beat in the skid buffer as it arrives, and deciding the slot check on the
registered copy, would cut these paths to the port flops. ``dec_wr_valid``
reaches the skid buffer's count the same way. With the rows of run 3 the
port's logic spreads over a taller decoder strip, so these paths are the
first to feel the outline. It is the only path that misses, and it misses by
less than the aim of -47 ps allows, but the raised clock takes 34.3 ps more
from it.

The register paths have room: in run 3 the worst gathered the queue
occupancies of the pairs into the scheduler's ``queue_peak`` (+144.1 ps). In
run 4 the read pipeline leads, with R2 to R3 at +153.5 ps under the bank's
10% derate and R3 to R4, from the left arm's pair 6 to the decoder output
register, at +376.6 ps.

One crossing path runs through logic: ``u_apb_regs.u_snapshot`` on the core
clock reaches ``u_apb_regs.irq_status`` on the APB clock through five gates,
under the one-period ``set_max_delay`` (+607 ps). It is safe only if the
snapshot holds still whenever the APB side samples it. The sign-off crossing
check decides.

Not run
-------

The clock tree, routing and hold repair were not run, and hold is read with
ideal clocks only. The figures rest on the banks' typical-only Liberty, taken
at the slow corner with its 10% derate, and are estimates.
