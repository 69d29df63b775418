Clock tree on the frozen outline
================================

The frozen outline (run record of the RTL freeze) and the 0.544 um M8
straps were applied to the flow (commit ``Apply the frozen outline and
0.544 um M8 straps``). Placement and the tree came out as in the trial of
the fix, and ``make final`` gave the same netlist and DEF with 4 and with 8
threads. The clock report missed the plan's figures at TT, as the trial had.

::

  Clock report at TT (ilb.def, parasitics: ilb.spef)
  clock      registers    min_ps    max_ps   skew_ps   mean_ps
  core_clk       14305     268.3     301.8      33.5     284.9
  FAIL: core_clk: register skew 33.5 ps over 30 ps
  FAIL: core_clk: insertion delay 301.8 ps not under 300 ps

The trial outline had given 28.1 ps and 288.4 ps with the same scripts.

Diagnosis
---------

The tree builder balanced the registers to 25.3 ps at the slow corner on
its own estimate (latency 359.4 to 384.7 ps). After routing the late
arrivals at SS spread from 358.7 to 410.6 ps, and the post-route tuning,
which swaps SLVT clock cells over early registers to LVT, brought that to
376.4 to 410.3 ps and then found no cell left to swap.

The routed tree was timed again with the builder's estimate in place of the
extracted wires. Over the 14,305 registers the extracted arrival lies 14.7
ps below the estimate on average, but from 30.5 ps below to 7.6 ps above
it, so the estimate's own error spreads the registers by 38 ps. The error
sits on single long nets. The worst are the nets behind a few clock gates
of the write queues of pairs 3 and 5, whose registers were placed up to
200 um from their pair (HPWL about 120 um, 6 to 11 loads, routed mostly on
M6 and M7 with 1.3 to 1.6 times the HPWL of wire).

=================================  ==========  ==========  ===============
Net                                Estimate    Extracted   Routed wire
=================================  ==========  ==========  ===============
clknet_0__16813_ (gate, 6 loads)   11.9 ps     24.0 ps     155.6 um
clknet_0__16812_ (gate, 6 loads)   12.8 ps     25.7 ps     160.4 um
clknet_leaf_5__16797_ (11 loads)   8.0 ps      15.5 ps     106.3 um
clknet_3_0__f_clk (trunk)          37.1 ps     26.2 ps     284.6 um
=================================  ==========  ==========  ===============

The latest registers (301.8 ps at TT) are write-queue entries of pair 5
behind the first three of these nets. The tuning can slow an early branch
but not speed a late one, so the insertion delay stays where the routing
put it.

Trials
------

Each trial changed one thing and ran from placement to the routed database
(or was judged at the tree, where the builder's own figures already ruled
it out).

=========================================  ===========================  ===================================
Change                                     Reason                       Result
=========================================  ===========================  ===================================
Tuning aims at 28 ps in place of 36 ps     skew at TT followed the SS   no gain: 376.4 to 410.3 ps at SS
(kept in the flow)                         late spread one to one       after round 4, nothing left to swap
Pair branch buffer at the centre of its    the pair trees doubled back  worse: 354.9 to 412.5 ps at SS
loads, not in the channel                  from the channel             after 8 tuning rounds
``-distance_between_buffers 60``           shorter nets, smaller        tree latency 405.7 to 427.2 ps,
                                           estimate errors              42 ps later than before
``-max_skew 10``                           the builder spends skew      tree latency 408.6 to 423.6 ps,
                                           on timing unless bounded     40 ps later than before
=========================================  ===========================  ===================================

Evening out the routed tree with the router's own tree repair was started
and stopped: it counts the SRAMs' planned lead as skew (202.3 ps) and began
to move 968 clock cells and connections, which would have taken the lead
of finding R7 away.

Outcome
-------

Only the tuning target went into the flow. The placement then changed for
another reason: the ports' buffers and port nets are now kept against
repair (run record of the sign-off on the frozen outline), which moved the
gated write-queue groups. On that layout the tuning ends at 364.3 to 398.9
ps at SS, and the clock report passes at TT.

::

  Clock report at TT (ilb.def, parasitics: ilb.spef)
  clock      registers    min_ps    max_ps   skew_ps   mean_ps
  core_clk       14305     263.6     291.1      27.6     277.8
  apb_clk          152      77.7      83.4       5.7      80.8
  PASS: limits met at TT

The margin is 2.4 ps of skew, and it comes from where the placement puts
the write queues, not from a change to the tree. A later change of the
placement can take the plan's figures out of reach again, for the reasons
given above.
