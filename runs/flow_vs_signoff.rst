Flow timing against sign-off
============================

The raised revision's database is the routed base database of ``ilb``
(``build/final`` at commit e854477; the ECO round changed no cell). On it,
at 909.0 ps, the ECO round read +36.9 ps of setup slack at SS, and sign-off
read +69.0 ps. Every margin of the flow (``SETUP_SLACK_MARGIN``,
``HOLD_SLACK_MARGIN``, the 40 ps recovery floor, the ECO's 10 ps goal) is
counted in the flow's own timing, so this record compares the two views
endpoint by endpoint, names the causes and gives the flow's figures after
the fix.

How the views were made
-----------------------

``make flow-vs-signoff`` at commit 8ceb2aa, with
``COMPARE_SIGNOFF=/var/cache/ilb/signoff/ilb_raised``,
``COMPARE_DB``, ``COMPARE_DEF`` and ``COMPARE_ROUTER_SPEF`` set to
``ilb.odb``, ``ilb.def`` and ``ilb.spef`` of ``/var/cache/ilb/final``, made
the figures of the tables below in 11 minutes on 4 threads. It times the database in
these views:

=================  ======================================================
View               What it reads
=================  ======================================================
``eco_before``     the ECO round as it was: the router, slow and fast
                   corners in one session, LVT and SLVT libraries with the
                   RVT buffers and the SRAM's typical view, the router's
                   SPEF at both corners, ``func.sdc`` at 909.0 ps
``eco_rcx``        the same on the SPEF of ``flow/extract.tcl``
``eco_after``      the same, also with the router's timing settings:
                   the ECO round as it is now
``repair_*``       the routed repair's view (``test_ports.tcl`` frees the
                   test ports), before and after
``signoff_*``      OpenROAD with what sign-off's own timing script of the
                   raised run reads: its libraries, its SPEF, one corner a
                   session, the SDC, then the SPEF again
=================  ======================================================

The sign-off views reproduce sign-off: at SS the worst setup slack is
68.99 ps at ``wd_in[64]`` of the extrinsic SRAM of pair 3, and at FF the
worst hold slack is 10.13 ps, as in sign-off's ``setup.rpt`` and
``hold.rpt``. Their slack also matches sign-off's own list of every
endpoint (``sta.tsv``) to 0.001 ps: 31,922 setup endpoints at SS, 31,914
hold endpoints at SS and at FF, and 46,277 in shift mode at FF.

Causes
------

The flow extracted with the router's own extractor. Sign-off extracts with
OpenROAD's OpenRCX and the same platform rules, and gives the via layers
the resistance that the technology LEF leaves at 0 (V1 to V3 17.2 ohm, V4
and V5 11.8, V6 and V7 8.2, V8 and V9 6.3). Over the 67,035 nets, the
router's SPEF held 6.3% more capacitance (+12.7% on the median net, over
+26% on a tenth of them) and 1.5% less resistance. Giving the router's
extraction the via resistances left its totals unchanged. With the SPEF swapped alone,
the worst path went from 36.9 to 59.1 ps. The error has both signs: the
write-skid clock-gate enables read 7.5 ps more slack on the router's wires
than on sign-off's, so the flow was up to 9.4 ps optimistic on setup too.

The router's timer also delays a gate whose inputs carry one signal as if
they switched together, and sign-off's timer has no such model. On the
worst path, the router's delay report of the OA332 ahead of the SRAM pin
adds 9.2 ps, before derates, to its 70.8 ps from A3 falling to Y falling,
since its three A inputs come from copies of one signal. Turning the model off in the router's timing
settings (``tools/pnr_timing.tcl``) took the worst path from 59.1 to
69.1 ps. Together the two causes
explain the 32.1 ps: 22.2 ps of wires, 10.0 ps of joint inputs and -0.1 ps
left over. On the 20 worst hold endpoints at FF both causes stay under
1.5 ps, because the clock trees' launch and capture latencies move
together.

Two smaller differences remain after the fix. Output ports count from a
reference register (``at_mean_arrival``). The router takes that register's
early arrival for setup and its late one for hold, with CRPR, where
sign-off takes the late one for setup and the early one for hold. The flow
therefore reads the output ports up to 43 ps worse on setup at SS and
25 ps worse on hold at FF. This is pessimistic only, and no setting of the
router changes it. At input ports, the flow's two-corner session picks
another reference register than sign-off's one-corner sessions, which makes
the flow 1.7 ps optimistic on those setup paths.

These were checked and are equal in both views: the library sets (sign-off
adds the RVT libraries and takes the conditions off the clock gates' arcs,
but no endpoint's slack moves, as the netlist has no RVT cell and no
constant enable in ``func``), the SRAM's typical view and its 10% derate
(one SDC), one SPEF for both corners (sign-off's SS, TT and FF files are
one file, from the platform's one rule set), the router's ``read_spef``
without ``-corner`` (it serves every corner, so the final report's single
read costs nothing here), clock latency and CRPR (within 0.3 ps after the
fix).

Fix
---

============  =========================================================
Commit        Change
============  =========================================================
1f8f941       ``tools/pnr_timing.tcl`` turns the joint-input model off;
              ``FLOW_TOOL_VARS`` gives the flow ``PNR_TIMING_TCL`` and
              ``EXTRACT_EXE`` (OpenROAD)
5b6d459       ``flow/extract.tcl`` runs in OpenROAD on the router's DEF
              with sign-off's via resistances. The routed repair extracts
              that way, reads the SPEF at both corners and sources the
              timing settings. ``flow/final_rc.tcl`` sources them for the
              final report, and ``make final`` extracts
              ``build/final/ilb.spef`` again from the final DEF
c4adbeb       The ECO round extracts its start wires from the final DEF,
              sources the timing settings, and after a repair extracts
              again instead of estimating from global routes
8ceb2aa       ``make flow-vs-signoff`` and its self-test
============  =========================================================

``flow/extract.tcl`` on the final DEF writes sign-off's ``SS.spef`` line
for line (only the date differs). ``flow/backend.mk`` is unchanged: its
corner and library lists read the same cells as sign-off, and TT needs no
corner of its own (below).

Worst endpoints
---------------

Slacks are in ps at 909.0 ps. Gap is the flow's slack before the fix less
sign-off's, so a positive gap is optimistic. Wires, Joint and Rest split
the gap by step: ``eco_before`` to ``eco_rcx``, ``eco_rcx`` to
``eco_after``, and ``eco_after`` to sign-off. Launch, Data, Capture,
Library and CRPR split the same gap over the path: the launch clock (or the
port's reference and input delay), the data path, the capture clock, the
library's setup or hold time, and the pessimism removal. Derates are one
SDC in both views and take no column.

Setup at SS, sign-off's 20 worst endpoints:

===================================================================  ======  =====  ========  =====  =====  =====  ====  ======  =====  =======  =======  ====
Endpoint                                                             Before  After  Sign-off  Gap    Wires  Joint  Rest  Launch  Data   Capture  Library  CRPR
===================================================================  ======  =====  ========  =====  =====  =====  ====  ======  =====  =======  =======  ====
g_pair[3].u_pair.u_extrinsic_sram.u_ram/wd_in[64]                      36.9   69.1      69.0  -32.1  -22.2  -10.0   0.1     0.5  -31.0     -1.5      0.0  -0.1
g_pair[5].u_pair.u_extrinsic_sram.u_ram/wd_in[71]                      62.3   81.2      81.1  -18.8  -11.4   -7.5   0.1     2.5  -18.1     -2.8      0.0  -0.3
u_dec_port.g_fifo[3].u_entry.g_plain.u_gate.u_icg/ENA                  90.3   92.4      90.6   -0.3   -2.0    0.0   1.7     3.9   -1.9     -2.1     -0.1   0.0
g_pair[3].u_pair.u_extrinsic_sram.u_ram/wd_in[102]                     75.4   96.5      96.6  -21.2  -20.8   -0.3  -0.1     0.5  -20.2     -1.5      0.0  -0.1
u_dec_port.dec_rd_last$_SDFFE_PP0P_/D                                  96.7   99.2      97.5   -0.8   -2.5    0.0   1.7     3.9   -2.5     -2.4      0.1   0.0
u_dec_port.dec_rd_first$_SDFFE_PP0P_/D                                 97.5   99.9      98.2   -0.7   -2.3   -0.1   1.7     3.9   -2.1     -2.4     -0.1   0.0
u_dec_port.g_fifo[1].u_entry.g_plain.u_gate.u_icg/ENA                  99.0  100.1      98.4    0.6   -1.1    0.0   1.7     3.9   -1.1     -2.1     -0.1   0.0
u_dec_port.fifo_count[2]$_SDFF_PP0_/D                                  99.4  102.0     100.3   -0.9   -2.5    0.0   1.7     3.9   -2.7     -2.4      0.4   0.0
u_dec_port.dec_rd_slot[0]$_SDFFE_PP0P_/D                              101.6  104.2     102.5   -0.9   -2.6    0.0   1.7     3.9   -2.4     -2.4      0.0   0.0
g_pair[4].u_pair.extrinsic_address_r1[0]$_DFF_P_/D                     77.4  102.8     102.6  -25.2  -18.7   -6.7   0.2     1.7  -13.1     -3.0    -10.8   0.0
u_dec_port.dec_rd_slot[2]$_SDFFE_PP0P_/D                              101.6  104.4     102.7   -1.1   -2.6   -0.1   1.7     3.9   -2.5     -2.4     -0.1   0.0
u_dec_port.dec_rd_slot[1]$_SDFFE_PP0P_/D                              102.9  105.5     103.8   -0.9   -2.4   -0.2   1.7     3.9   -2.4     -2.4      0.0   0.0
u_dec_port.u_write_skid.g_entry[0].u_entry.g_plain.u_gate.u_icg/ENA   114.4  106.9     105.2    9.2    7.5    0.0   1.7     3.9    6.4     -1.4      0.3   0.0
u_dec_port.u_write_skid.g_entry[1].u_entry.g_plain.u_gate.u_icg/ENA   115.6  107.9     106.1    9.5    7.7    0.0   1.8     3.9    6.8     -1.4      0.1   0.0
g_pair[3].u_pair.u_extrinsic_sram.u_ram/wd_in[74]                      69.0  109.4     109.2  -40.2  -30.5  -10.0   0.2     0.5  -39.1     -1.5      0.0  -0.1
u_dec_port.u_write_beat.g_plain.u_gate.u_icg/ENA                      100.2  109.1     109.2   -9.0   -7.7   -1.2  -0.1     1.0   -8.5     -1.4     -0.1   0.0
g_pair[5].u_pair.u_extrinsic_sram.u_ram/wd_in[101]                     98.6  109.5     109.7  -11.1   -4.5   -6.5  -0.2     2.5  -10.4     -2.8      0.0  -0.3
g_pair[0].u_pair.u_llr_sram.u_ram/wd_in[38]                            89.5  114.2     114.5  -25.0  -16.6   -8.0  -0.3     1.8  -23.2     -3.3      0.0  -0.2
g_pair[3].u_pair.u_extrinsic_sram.u_ram/wd_in[17]                      93.9  115.0     114.9  -21.0  -10.9  -10.1   0.1     0.5  -19.9     -1.5      0.0  -0.1
u_dec_port.g_fifo[4].u_entry.g_plain.u_gate.u_icg/ENA                 115.6  117.1     115.3    0.3   -1.5    0.0   1.8     3.9   -1.3     -2.2     -0.2   0.0
===================================================================  ======  =====  ========  =====  =====  =====  ====  ======  =====  =======  =======  ====

The 1.7 ps left at the ports of the decoder (``dec_rd_ready`` starts them)
is the input-port reference register. At ``extrinsic_address_r1[0]`` the
slower edges of the router's view also raised the library setup time by
10.8 ps.

Hold at FF, sign-off's 20 worst endpoints (the flow's fast corner):

=========================================================================  ======  =====  ========  ====  =====  =====  ====  ======  ====  =======  =======  ====
Endpoint                                                                   Before  After  Sign-off  Gap   Wires  Joint  Rest  Launch  Data  Capture  Library  CRPR
=========================================================================  ======  =====  ========  ====  =====  =====  ====  ======  ====  =======  =======  ====
g_pair[4].u_pair.u_llr_queue.g_entry[0].u_entry.q[133]$_DFF_P_/SI            10.7   10.1      10.1   0.6    0.6    0.0   0.0    -3.6   0.4      4.1      0.0  -0.4
g_pair[3].u_pair.u_llr_queue.g_entry[1].u_entry.q[132]$_DFF_P_/SI            10.9   10.7      10.6   0.3    0.3    0.0   0.0    -1.6   0.3      1.9     -0.1  -0.2
g_pair[7].u_pair.llr_write_r1$_SDFF_PP0_/SI                                  11.3   10.7      10.6   0.7    0.7    0.0   0.1    -4.4   0.4      5.3     -0.1  -0.5
g_pair[7].u_pair.u_llr_queue.g_entry[1].u_entry.q[129]$_DFF_P_/SI            12.5   11.3      11.3   1.2    1.3    0.0   0.0    -4.4   0.5      5.6      0.0  -0.5
g_pair[5].u_pair.extrinsic_address_r1[5]$_DFF_P_/SI                          12.6   11.6      11.5   1.1    1.0    0.0   0.0    -4.1   1.4      4.0      0.1  -0.4
u_det_port.g_scatter_buffer[1].g_scatter_word[2].u_word.q[43]$_DFF_P_/SI     10.5   11.6      11.5  -1.0   -1.1    0.0   0.0    -3.9   0.3      2.7      0.0  -0.3
g_pair[5].u_pair.u_llr_queue.g_entry[2].u_entry.q[15]$_DFF_P_/SI             11.8   11.7      11.7   0.1    0.1    0.0   0.0    -3.8   0.7      3.5      0.0  -0.4
u_det_port.g_scatter_buffer[0].g_scatter_word[2].u_word.q[99]$_DFF_P_/SI     12.8   11.9      11.9   0.9    1.0    0.0   0.0    -1.9   0.6      2.5      0.0  -0.3
g_pair[5].u_pair.u_llr_queue.g_entry[1].u_entry.q[86]$_DFF_P_/SI             12.6   11.9      11.9   0.7    0.6    0.0   0.0    -3.6   0.2      4.3      0.0  -0.4
u_dec_port.g_fifo[1].u_entry.q[0]$_DFF_P_/SI                                 12.5   12.1      12.1   0.4    0.4    0.0   0.0    -2.0   0.5      2.2     -0.1  -0.3
u_dec_port.g_fifo[3].u_entry.q[90]$_DFF_P_/SI                                12.6   12.2      12.2   0.4    0.5    0.0   0.0    -1.9   0.8      1.8      0.0  -0.3
u_sched.queue_peak[6]$_SDFFE_PP0P_/SI                                        12.7   12.2      12.2   0.5    0.5    0.0   0.0    -2.2   0.6      2.4      0.0  -0.3
u_dec_port.g_fifo[2].u_entry.q[128]$_DFF_P_/SI                               13.4   12.2      12.3   1.1    1.2    0.0   0.0    -2.0   0.8      2.5      0.0  -0.3
u_dec_port.g_fifo[0].u_entry.q[82]$_DFF_P_/SI                                13.1   12.3      12.3   0.8    0.8    0.0   0.0    -1.9   0.8      2.2      0.0  -0.3
u_dec_port.g_fifo[4].u_entry.q[122]$_DFF_P_/SI                               13.4   12.3      12.4   1.0    1.1    0.0   0.0    -1.9   0.9      2.4      0.0  -0.3
g_pair[8].u_pair.u_extrinsic_queue.g_entry[2].u_entry.q[50]$_DFF_P_/SI       12.4   12.5      12.5  -0.1   -0.1    0.0   0.0    -4.2   0.9      3.5      0.0  -0.3
g_pair[6].u_pair.u_extrinsic_queue.g_entry[0].u_entry.q[16]$_DFF_P_/SI       11.8   12.5      12.5  -0.7   -0.7    0.0   0.0    -3.3   0.2      2.8     -0.1  -0.3
g_pair[1].u_pair.u_extrinsic_queue.g_entry[2].u_entry.q[34]$_DFF_P_/SI       12.7   12.6      12.6   0.1    0.1    0.0   0.0    -2.2   0.2      2.4     -0.1  -0.3
u_det_port.g_scatter_buffer[1].g_scatter_word[2].u_word.q[119]$_DFF_P_/SI    14.1   12.7      12.7   1.4    1.4    0.0   0.0    -1.9   0.8      2.7      0.0  -0.2
g_pair[5].u_pair.u_llr_queue.g_entry[1].u_entry.q[81]$_DFF_P_/SI             13.6   12.7      12.8   0.8    0.8    0.0   0.0    -3.6   0.4      4.3      0.0  -0.4
=========================================================================  ======  =====  ========  ====  =====  =====  ====  ======  ====  =======  =======  ====

All 20 are scan inputs, which ``func`` times for hold too. In shift mode,
sign-off's 20 worst hold endpoints at FF are these 20 with the same slacks,
and the routed repair's view reads them within 0.1 ps after the fix.

Before and after
----------------

The figures of the flow come from the views above. The ECO round itself,
run with the fix on the same database (``eco/round.tcl`` at commit c4adbeb,
with the settings of ``make eco`` and the start SPEF of
``flow/extract.tcl``), reads what sign-off reads:

::

  eco: before round 1: setup WNS 69.1 ps, TNS 0.0 ps, hold WNS 10.1 ps, TNS 0.0 ps

Over all endpoints, the tables give the largest slack that the flow reads
over sign-off, and the share of endpoints below it:

=========================================  ===========  ==========  ========
Figure at 909.0 ps, in ps                  Flow before  Flow after  Sign-off
=========================================  ===========  ==========  ========
Setup WNS, SS                              +36.9        +69.1       +69.0
Hold WNS, FF                               +10.5        +10.1       +10.1
Hold WNS, SS                               +26.3        +24.4       +24.4
Setup over sign-off at SS, most            +9.4         +1.8
Setup over sign-off at SS, least (ports)   -56.8        -43.3
Hold over sign-off at FF, most             +7.4         +0.2
Hold over sign-off at FF, 99% at most      +3.6         +0.1
Hold over sign-off at SS, most             +8.9         +1.7
Hold over sign-off at FF in shift, most    +7.4         +0.2
=========================================  ===========  ==========  ========

The rows "over sign-off" take every endpoint that either view reads under
200 ps (setup, about 1,000 endpoints) or 50 ps (hold, about 16,800 at FF
and 4,700 at SS), in ``func`` unless the row says shift. After the fix, the
setup endpoints over sign-off are the input-port paths of the reference
register (``dec_rd_ready`` and ``det_ext_ready``), and the hold endpoint at
SS is a scan input 41.7 ps from failing.

Hold margin
-----------

Before the fix, the flow read up to 7.4 ps more hold slack than sign-off at
FF (99% of endpoints under 3.6 ps), and 8.9 ps at SS. The present 15 ps of
``HOLD_SLACK_MARGIN`` covered that with 7.6 ps to spare. Without the fix,
the margin must not go under 8 ps.

With the fix, the routed repair and the ECO round read at most 0.2 ps more
hold slack than sign-off at FF, and 1.7 ps at SS. TT needs nothing of its
own: at every endpoint under 50 ps, sign-off's hold slack at TT is at least
2.2 ps over the lower of SS and FF. The margin should then be 2 ps, which
covers the flow's largest optimism at both corners that it repairs (0.2 ps
at FF, 1.7 ps at SS). The same variable also drives the repair after the clock tree, on estimated
wires. That stage's gap to sign-off was not measured here, so measure it
before the margin goes below what the tree's repair needs.

After the fix, the setup view gains 32 ps on the worst path, so a new run
of the flow will let the leakage recovery swap cells down to its 40 ps
floor in sign-off's terms too. Expect a lower setup slack at sign-off than
the base's 103.3 ps at 943.3 ps, and a smaller SLVT share.

Not checked
-----------

The flow was not run again from the tree to the GDS with the fix, so the
routed repair's new extraction was tried only on its own (the extraction
procedure of ``flow/route_repair.tcl`` on the final database: 108 s, and
the same SPEF as sign-off's). The ECO round's extraction after a repair
ran once with a 75 ps setup goal (72 buffers added, 5 cells resized, setup
WNS 81.2 ps and hold WNS 10.1 ps extracted); that database was not signed
off. The gap of the repair after the clock tree, on estimated wires, was
not measured. The flow's own final report (``6_finish``) still reads the
router's extraction. TT was compared only inside sign-off, as the flow has
no TT corner.
