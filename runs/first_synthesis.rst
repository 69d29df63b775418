First synthesis
===============

The full RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) against
the functional constraints, with registers kept by name and polarity and
DFFHQx4 and the scan flops barred, as ``make synth`` does. The run decided
that the RTL meets the core clock in synthesis with room to spare, and gave
the first cell count for sizing.

Results
-------

================  ==========  ==========  ========  ===========  ===========
WQ_DEPTH          Cells       Registers   SLVT      Area (um2)   Slack (ps)
================  ==========  ==========  ========  ===========  ===========
2 (default)       33,630      11,906      164       30,747.3     +24
2, later RTL      33,799      11,995      91        30,784.8     +4
================  ==========  ==========  ========  ===========  ===========

The second row is a later build of the RTL as it changed, kept for
comparison. The area includes the 18 banks at their Liberty area
(24,766.9 um2), so the standard cells take about 5,980 um2. SLVT is 0.5% of
the cells. The slack is synthesis's own estimate of the layout.

Synthesis placed its latest path from ``u_dec_port.u_write_skid.read_pointer``
to ``u_dec_port.write_credit[5][1]`` in the first build, and from the same
pointer to the clock gate of ``u_dec_port.u_write_beat`` in the later one.

Findings for the RTL
--------------------

Synthesis warned that two reads can pass the end of their arrays, which
simulation gives as X and the netlist as any value: ``write_credit`` (9
entries) at line 410 and ``fifo_q`` (5 entries) at line 274 of
``rtl/ilb_dec_port.sv``.

They are left to the RTL. The later build still shows the second one.
Sixteen nets drive 32 or more register data pins (such as the gather nibbles
in ``u_det_port``). Their buffers are left to placement, which built them
without a timing miss.
