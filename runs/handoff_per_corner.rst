Hand-off constraints at each corner
===================================

Release 1.1 wrote one hand-off SDC, in the router's TT session, and counted
every port delay at every corner from the register that the sign-off
command's ``at_mean_arrival`` picked there. With that file and a zero
minimum input delay the decoder's inputs read -0.4 ps of hold at TT and
-5.6 ps at FF in the hand-off context, and the integration notes asked the
chip for 6 ps more hold. This record traces that miss and gives the figures
of the constraints written at each corner.

Cause
-----

The 1.1 notes put the miss on the reference register, which they gave as
5.7 to 10.3 ps before the mean clock arrival. Timed again, the register of
1.1's file lies only 0.03 to 0.84 ps from each corner's mean. The 5.7 to
10.3 ps came from comparing an arrival timed without a driver on ``clk``
with a mean timed with the constraints' ``BUFx4_ASAP7_75t_R`` on it. Sign-off
itself picks a register at each corner in a session of its own, and the
router's ``at_mean_arrival``, which ranks the registers by its own timer,
took another register than sign-off for ``clk`` at every corner (0.03 to
0.15 ps off the mean).

The hand-off sessions take the port driving cell out of the constraints,
because a timing model would count it into every input arc. With no driver
ahead of the data inputs, their transitions are ideal and the hold paths
into the block are shorter than sign-off times them. Put back into the same
flat sessions, the driver gives the decoder's inputs at least +8.0 ps of
hold at FF. That, not the reference, is what remains.

Fix
---

``flow/handoff.tcl`` now writes the constraints of each mode and corner
(``ilb_func_SS.sdc`` to ``ilb_shift_FF.sdc``) in an open timer session of
their own, reading the layout, the SRAM and cell libraries and the full
constraints as sign-off does, and leaves the driving cells out of the file
afterwards. Each session stops unless its port delays count from the
register that ``at_mean_arrival`` gives at that corner. The router still
writes the Liberty views and the abstract. ``HANDOFF_REVISION`` selects the
base, the raised revision or the fast grade for ``make handoff`` and
``make views-compare``, and the comparison prints every port's setup and
hold at each corner, block beside view, and fails where a corner's
reference lies more than 0.25 ps from its mean arrival (``make views-cases``
shows that failing on FF timed with TT's constraints).

The six registers that the new files name are the ones that sign-off's own
sessions took on the same database (``signoff run signoff/ilb.toml --only
sdc``, which passed):

======  ===============================================================  ==========================================
Corner  Reference of ``clk``                                             Reference of ``pclk``
======  ===============================================================  ==========================================
SS      ``g_pair[3].u_pair.u_extrinsic_queue.g_entry[1].u_entry.q[74]``  ``u_apb_regs.u_counters.q[68]``
TT      ``u_dec_port.u_write_skid.g_entry[0].u_entry.q[157]``            ``u_apb_regs.irq_enable[1]``
FF      ``u_dec_port.request_valid[1]``                                  ``u_apb_regs.u_counters.q[62]``
======  ===============================================================  ==========================================

Figures
-------

``make handoff`` and ``make views-compare`` on the routed base database
(rebuilt at bd42cda, the same bytes as release 1.1's), with the scripts of
commit f82489b, on 4 threads: 5 minutes for the views and 2 for the
comparison. Worst decoder input hold in ps, block and view alike within
0.2 ps (the block's figures):

==========================  ======  ======  ======
Constraints                 SS      TT      FF
==========================  ======  ======  ======
One file, from TT (1.1)     +4.3    -0.4    -5.6
One file a corner           +5.3    +0.1    -4.3
==========================  ======  ======  ======

With the new files only ``dec_wr_data[57]`` (-4.3 ps) and
``dec_wr_data[164]`` (-1.1 ps) miss hold, at FF, and ``dec_wr_data[57]`` by
0.1 ps in the TT view; seven ports missed at FF before. Every port's view
agrees with the block within 1.0 ps of setup and 0.5 ps of hold at every
corner. The raised revision gave the same references and hold, and setup
57.9, 177.2 and 240.1 ps at SS, TT and FF; the fast grade passed the same
comparison. The integration notes keep a requirement on the chip for the
decoder's inputs (4.3 ps of hold at FF, 0.1 ps at TT, with the chip's own
driver counted) in place of the 6 ps of 1.1.
