Fast grade, reading of the base at 800.0 ps
===========================================

Before any repair, ``make grade-reading`` timed the routed base database of
release 1.1 at 800.0 ps, on sign-off's extraction (``build/final/ilb.spef``,
which ``flow/extract.tcl`` writes as sign-off does) with the SS libraries
alone, one corner a session as sign-off times. The base was rebuilt at commit
bd42cda from the committed files, and its placed database, routed netlist and
DEF came out byte for byte as in the clean-checkout run of release 1.1. The
reading ran at commit df3f088 and took 6 minutes on 2 threads.

Histogram
---------

The worst path to each endpoint is counted once in each class that it
belongs to. Slack in ps at SS, ``func`` mode, 800.0 ps. Clock gate enables are
counted as a class of their own, since their checks are clock gating checks
that the register classes do not reach.

====================  ======  =====  ==========  ========  =======  ========  ========  =========  ==========  ======
Class                 Worst   < -20  -20 to -10  -10 to 0  0 to 10  10 to 20  20 to 50  50 to 100  100 to 200  >= 200
====================  ======  =====  ==========  ========  =======  ========  ========  =========  ==========  ======
Register to register  -19.5   0      1           1         1        5         23        257        3,975       24,111
Register to SRAM      -0.1    0      0           1         0        5         39        326        1,590       523
SRAM to register      +158.0  0      0           0         0        0         0         0          5           1,147
Input to register     -16.5   0      1           2         4        0         4         9          168         463
Register to output    +74.4   0      0           0         0        0         0         3          245         112
Clock gate enable     -16.4   0      1           4         5        0         7         38         99          443
====================  ======  =====  ==========  ========  =======  ========  ========  =========  ==========  ======

Endpoints under the margin
--------------------------

The round's setup margin is 5 ps (see below). Eighteen endpoints read less
than that, all in the decoder port and one SRAM input:

================================================  ===========================================  ======  =====
Endpoint                                          Start                                        Slack   Cells
================================================  ===========================================  ======  =====
``u_dec_port.u_write_skid.count[1]``              ``u_dec_port.write_bank_a[5]``               -19.5   17
``u_dec_port.fifo_count[2]``                      ``dec_rd_ready``                             -16.5   10
gate copy of ``u_dec_port.u_write_beat`` (ENA)    ``u_dec_port.write_bank_a[5]``               -16.4   15
gate copy of ``u_dec_port.g_fifo[3]`` (ENA)       ``dec_rd_ready``                             -8.7    9
``u_dec_port.g_fifo[3]`` gate (ENA)               ``dec_rd_ready``                             -6.8    9
gate copy of ``u_dec_port.g_fifo[1]`` (ENA)       ``dec_rd_ready``                             -4.1    8
``u_dec_port.g_fifo[1]`` gate (ENA)               ``dec_rd_ready``                             -2.8    8
``u_dec_port.dec_rd_slot[0]``                     ``dec_rd_ready``                             -1.9    10
``u_dec_port.dec_rd_cw[0]``                       ``dec_rd_ready``                             -0.6    13
``u_dec_port.u_write_skid.ready_q``               ``u_dec_port.write_bank_a[5]``               -0.4    17
``g_pair[5]`` extrinsic SRAM ``wd_in[72]``        ``g_pair[5]`` extrinsic queue                -0.1    8
                                                  ``release_pointer[1]``
gate copy of ``u_dec_port.g_fifo[0]`` (ENA)       ``dec_rd_ready``                             +2.1    7
``u_dec_port.dec_rd_last``                        ``dec_rd_ready``                             +2.4    11
``u_dec_port.dec_rd_first``                       ``dec_rd_ready``                             +2.9    11
gate copy of ``u_dec_port.g_fifo[4]`` (ENA)       ``dec_rd_ready``                             +3.8    7
``u_det_port.u_extrinsic_output.q[30]``           ``u_det_port.u_emit_beat.q[2]``              +4.0    13
``u_dec_port.g_fifo[0]`` gate (ENA)               ``dec_rd_ready``                             +4.6    7
``u_dec_port.dec_rd_slot[2]``                     ``dec_rd_ready``                             +4.9    10
================================================  ===========================================  ======  =====

The paths share most of their cells: two sources (the port ``dec_rd_ready``,
whose capture registers arrive early against the port budget's reference,
and the register ``u_dec_port.write_bank_a[5]``) feed 14 of the 18. Over all
18 paths there are 85 cells, 84 of them LVT and one SLVT, three of them the
launching registers. This is what a repair of these paths could touch at
most: 0.17% of the 50,834 placed cells.

Plan of round 1
---------------

Every path under the margin misses by under 20 ps, is built of LVT cells,
and none is long in wire, so threshold swaps alone can close them: an SLVT
twin has the same footprint and pins, so the wires stay and no cell moves.
Round 1 therefore allows only ``vt_swap`` setup moves, keeps each of the
1,185 cells that drive a clock net as it is, and is estimated to touch at
most the 84 LVT cells above, likely a fifth of them, since the worst path
needs about 20 ps from 17 cells. No buffer or sizing round is planned
unless round 1 leaves misses.

The setup margin is 5 ps, from the run record "Flow timing against
sign-off": with sign-off's extraction and the router's joint-input model off,
the round's timing matched sign-off's within 0.1 ps on register and SRAM
paths, and read input ports 1.7 ps optimistic, because the two-corner
session picks another reference register than sign-off's one-corner
sessions. The margin covers that with room for a rerouted net. The hold
margin stays at the raised revision's 2 ps.
