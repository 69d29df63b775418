Clock tree of one flavour
=========================

Release 1.0 (commit bc30a21, figures from the clean-checkout build of
a780393) missed the plan's clock figures at TT and spread further at FF.
Its clock report on sign-off's extraction read:

======  ===========  ===========  =========  ==============
Corner  Earliest     Latest       Skew       Least SRAM lead
======  ===========  ===========  =========  ==============
SS      385.9 ps     418.4 ps     32.4 ps    135.5 ps
TT      294.0 ps     335.9 ps     41.8 ps    99.7 ps
FF      243.3 ps     292.7 ps     49.4 ps    79.5 ps
======  ===========  ===========  =========  ==============

``make final`` of bc30a21 in this session, on 8 threads, gave the same
layout (``scripts/clock_leaves.tcl`` read 385.9 to 418.4, 294.0 to 335.9
and 243.3 to 292.7 ps on it).

Where the spread came from
--------------------------

``scripts/clock_leaves.tcl`` lists the leaves of the core clock by pair and
branch (gated or open), with the cells, arrivals and routed wire of every
stage from the port. On the tree of 1.0 it showed three causes.

- The tree mixed flavours. The builder had sized 70 of the 165 clock gates
  into SLVT cells and left the rest LVT, and the tuning after routing had
  moved buffers over early registers from SLVT to LVT, judged at SS. On the
  tree before routing the estimate spread the registers by 66.4 ps at SS,
  55.1 ps at TT and 52.3 ps at FF, and the routed tree after the tuning by
  32.4, 41.8 and 49.4 ps.
- The clock gates sat beside their enable logic. Before the tree, the 165
  gates lay 35.8 um on average from the centre of their registers, and up
  to 149 um (``u_det_port.u_emit_beat``, whose 14 registers fit in 5 um).
  The latest leaf of 1.0 (pair 3, a write-queue entry) reached its
  registers through a gate, a buffer that drove 184 um of wire to the
  leaves, and a leaf, 57 ps from the gate's buffer to the leaf's output.
- Pairs 4 and 5 were early as a whole. Their roots were reached at 105 to
  112 ps at TT against 179 to 193 ps for pairs 6 to 8, and the routed tree
  kept them 20 to 40 ps before the rest.

The latest registers of every trial below were write-queue entries behind
long gated nets, and routing added 13 to 30 ps to the latest arrival over
the estimate (routed length up to 1.4 times the half perimeter at the
inner corner of the L).

Trials
------

Every trial ran ``make final`` from the placement of bc30a21 and was read
by ``scripts/clock_leaves.tcl`` and ``scripts/clock_report.tcl`` on the
final DEF and the SPEF of ``flow/extract.tcl``, which equals sign-off's.
Skew is the register spread of the core clock; the figures are in ps.

===  ===============================================  ======  ======  ======  ========
Run  Change                                           SS      TT      FF      TT latest
===  ===============================================  ======  ======  ======  ========
1.0  SLVT buffers, gates of both flavours, SLVT to    32.4    41.8    49.4    335.9
     LVT tuning at SS
a    every clock cell SLVT, gates at the centre of    64.5    57.3    54.2    328.9
     their registers, leaves one size down only
b    a, and the tree evened out by cell size before   46.3    45.4    46.8    318.1
     and after routing, both ways
c    b, and early branches delayed by a buffer        48.8    48.2    50.8    325.4
     before routing
d    c, and the builder may copy clock gates          43.0    43.5    44.5    296.1
e    d, and the parent of the latest leaves sped up   40.8    41.7    44.4    292.2
f    e without copies of clock gates                  as c    as c    as c    as c
g    e, speeding the highest cell above the latest    n/a     n/a     n/a     n/a
     registers that lies wholly in the window
h    e, each cell sized by its measured effect        39.1    44.8    50.5    303.0
===  ===============================================  ======  ======  ======  ========

Trial g was not read at the corners (see below). A trial with one buffer a
pair in place of the root and the branch was
stopped at the tree: the builder's latency fell from 332 to 359 ps to 298 to
322 ps at SS, but the SRAMs of pairs 6 to 8 led their registers by only
11.4 to 21.4 ps early at FF even when hung on the clock port, against the
65 ps target, so the lead of the plan was out of reach.

With one flavour the spread is alike at SS, TT and FF (trials a to e), which
the tree of 1.0 was not. Trial a alone spread further than 1.0 at SS,
because it had lost the Vt tuning and its size-only tuning could slow leaves
but not speed the late ones. Sizing both ways (b) took the latest register
at SS from 435.8 to 421.2 ps in the flow's own view after routing, but the
early side moved little: a smaller cell high in the tree changes its delay
by less than a picosecond, and such steps were taken back. A buffer before
an early branch (c) moved the earliest register from 357.3 to 377.2 ps
before routing, and routing then spread the tree again.

Trial f ended after routing at 378.2 to 429.3 ps in the flow's own view at
SS, the figures of trial c, so without copies of the gates the later
changes gained nothing. Trial g read 347.3 to 412.6 ps after routing in
the flow's view, against 345.8 to 390.2 ps for trial d, although its tree
before routing differed from d's in four cell sizes only: the latest
arrival after routing moves by 20 ps with such small changes, because it
rests on the detours of a few long gated nets. g was not analysed further.

Trial h followed from reading the sizes one by one on trial e's routed
database. A smaller buffer of the kit is not always a slower one: at the
earliest registers a BUFx4 taken to BUFx3 arrived 7.7 ps earlier, and on
pair 5's late branch a BUFx24 root taken to BUFx12f gained 7.7 ps and a
BUFx4 branch taken to BUFx6f 9.8 ps. The size of every pick is therefore
chosen by its measured effect among the three sizes on either side. On
trial e's database alone this took the spread at SS from 43.2 to 30.0 ps
in the flow's view. In the flow, routing after the changed tree put the
latest register 28 ps later again (345.6 to 418.5 ps), the routed sizing
brought it to 354.9 to 397.1 ps, and the spread grew from SS to FF, because
changes between sizes of different strength do not scale exactly alike at
every corner either.

Copies of the clock gates (d) let each copy drive its registers directly, so
the buffers below a gate left the path, and the latest arrival fell under
300 ps at TT. The SRAM lead held (least 81.6 ps at TT and 68.9 ps at FF in
trial e). Sign-off's own logic checks (equiv, rtl, structure, crossings)
passed on trial e's netlist, but the project's equivalence check of the
routed netlist ended INCONCLUSIVE on trial d after 14 minutes (1,428
registers without a partner, no relation found), and again with the
equivalence tool's own allowance for copied gates, where trial b's netlist
was proved equal in about three minutes. The equivalence job now merges
each copy back into its gate first (``tools/merge_gate_copies.py``), once it
has found that the copy takes the gate's clock, enable and test inputs
through buffers and inverter pairs alone. On trial e's netlist it merged
432 copies into 94 gates, and the proof passed (EQUIVALENT) in about two
minutes.

Choice
------

Trial e is the tree of release 1.1: it meets the plan's insertion delay at
TT and the SRAM lead at TT and FF, spreads alike at the three corners, and
is the least spread of the trials at TT and FF. Its register skew misses
the plan's 30 ps at every corner, and this stands in ``signoff/pending``
under ``clock-report``. The limit is the late tail after routing: 26 of the
882 leaves lie more than 285 ps at TT, all behind long gated nets of pairs 4
and 5, and the tree's own balance moves by up to 20 ps with the routing of
those nets. Not tried: routing the long clock nets before the signals, or
on M6 and M7 only, and placing pair 5's branch nearer its registers.

The deciding run of release 1.1, in a clean checkout of e99e2fd, rebuilt
trial e's layout to the same arrivals (run record "Sign-off of release
1.1"), where the figures of both releases stand side by side.
