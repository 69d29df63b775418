Release notes
=============

Release 1.6
-----------

Release 1.6 of the interleave buffer is commit abc8249. Its layouts and
every sign-off figure come from one ``make signoff SIGNOFF_FLAGS=--record``
run in a clean checkout of commit abc8249, with an empty ``build/`` and an
empty ``HOME``. The hand-off views, the spare reading and the layout picture
ran on the development build, whose layouts are the deciding run's byte for
byte. The commits after abc8249 add documents, run records and the picture.
None of them changes the RTL, the patches, the constraints or the flow that
builds the layouts.

What changed
~~~~~~~~~~~~

- Revision B keeps both halves of the control transfer and of the counter
  refresh in step across a reset of one domain alone (:doc:`spec`, section
  "Handshake repair"). In release 1.5 the core took a control transfer that
  the APB side had raised before the core's reset ended, so the first sector
  after a core reset could run on the default or an old iteration cap, also
  with ``pclk`` stopped, and the core's reset loaded the counter snapshot
  while the APB side could capture it. Only revision B's RTL patch changes.
  ``rtl/`` and base S stay as in release 1.5, so revision A keeps the fault.
- The repair is part of revision B's metal-only change on base S. Base S is
  release 1.5's byte for byte, and the change now connects 199 spares of 38
  kits, 11 of them for the handshakes, with no cell added, removed, resized
  or moved. Its shapes still differ from base S's on M1 to M7 and V1 to V6
  alone.
- Revision B's bench gains four reset runs (``ctrl_power_up``,
  ``ctrl_core_reset``, ``ctrl_pclk_stopped``, ``snapshot_reset``) in ``make
  bench-b``, and ``make bench-b-reset-cases`` sees each fail on the
  handshakes before the repair. The bench's checks of reset values and
  synchronizer outputs follow revision B's handshakes in a patch of their
  own.
- ``make change-proof`` names 397 registers and one clock gate, and runs its
  first comparison in rounds, because the equivalence checker lists only
  some of the differences in one run. ``make equiv-b`` proves revision B
  through its synthesized netlist, in two proofs.
- The documents correct the claim that one write stream never waits at
  ``WQ_DEPTH`` 1, and close gaps of the interface and the integration notes:
  ``dec_wr_ready``, the order of LLR and extrinsic beats, the slot that a
  new-sector pass may pass over, the counting of errors, the APB wait states
  after ``presetn``, unlisted register bits, ``sts_irq``, the clocks and
  resets before each clock has run, and the capture rules of scan.
- The run record "Handshake repair of revision B on the spares of base S"
  holds the fault, the repair and its trials, and "Sign-off of release 1.6"
  the deciding run.

Before and after
~~~~~~~~~~~~~~~~

Revision B on base S in release 1.5 and in release 1.6, from the deciding
runs of the releases (slack at SS in ps; hold over both modes; power and IR
drop at TT on the workload, estimates since the SRAM has a typical view
only). Base S with function A reads as in release 1.5 in every figure.

==================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                              1.5 base    1.6 base    1.5 raised  1.6 raised  1.5 fast    1.6 fast
==================================  ==========  ==========  ==========  ==========  ==========  ==========
Spares used                         188         199         188         199         188         199
Nets routed again (``frozen``)      927         924         927         924         335         416
Cells touched by the rounds         none        none        0           0           55          61
Wire length (mm)                    910.9       911.2       910.9       911.2       911.0       911.3
Setup SS / TT / FF                  +52.7 /     +50.0 /     +18.4 /     +15.7 /     +5.1 /      +4.7 /
                                    +218.6 /    +218.3 /    +199.7 /    +199.5 /    +139.4 /    +139.4 /
                                    +277.6      +276.9      +258.7      +258.0      +199.0      +197.9
Hold SS / TT / FF                   +19.5 /     +18.9 /     +19.5 /     +18.9 /     +19.5 /     +18.9 /
                                    +8.3 /      +7.9 /      +8.3 /      +7.9 /      +8.3 /      +7.9 /
                                    +4.9        +4.9        +4.9        +4.9        +4.9        +4.9
Static IR drop at TT                1.05%       1.05%       1.07%       1.07%       1.14%       1.14%
Sign-off's power                    115.7 mW    115.8 mW    118.0 mW    118.0 mW    126.3 mW    126.5 mW
DRC stock markers, default draw     100,707     100,716     as base     as base     101,075     101,075
==================================  ==========  ==========  ==========  ==========  ==========  ==========

The handshake repair costs 11 spares, and the stage routed 579 nets again
where release 1.5's routed 538; sign-off's frozen check counts 924 nets whose
wires differ from base S's, against 927. Revision B's
base loses 2.7 ps of setup at SS and 0.6 ps of hold at SS to the reroutes,
and the fast grade's round needed 61 threshold swaps where release 1.5's
needed 55. The clock tree is base S's, and its skew reads 0.5 ps less at SS
on revision B's wires.

Verdicts of 1.6
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Core clock
     - Verdict
   * - Base S, function A
     - 943.3 ps (1.06 GHz)
     - ``SIGNOFF PASS``, 28 checks passed
   * - B base on S
     - 943.3 ps (1.06 GHz)
     - ``SIGNOFF PASS``, 29 checks passed, with ``frozen`` 9 of 9 against
       base S's final DEF and ``base_layers`` kept
   * - B raised on S
     - 909.0 ps (1.10 GHz)
     - ``SIGNOFF PASS``, 29 checks passed, with ``frozen`` against base S and
       the touched share (0%) judged
   * - B fast on S
     - 800.0 ps (1.25 GHz)
     - ``SIGNOFF PASS``, 29 checks passed, touched share 0.12%

All four come from the deciding run. Its project checks all passed but the
clock report (``make signoff`` ended ``signoff: failed: clock-report``): the
equivalence of every routed netlist, ``make equiv-b``'s two proofs, the
change proof (397 points) and both of its cases, and the spare reading. The
release run (``--release``) did not run for 1.6.

Open at release 1.6
~~~~~~~~~~~~~~~~~~~

- The register skew misses the plan's 30 ps at every corner (37.0, 36.4 and
  38.9 ps at SS, TT and FF on revision B's base). The item stands in
  ``signoff/pending``.
- The four reset runs are not in sign-off's bench, which takes at most
  twelve runs and has twelve. The snapshot check runs on the RTL only,
  ``CTRL_PENDING`` is checked at the first read after each release, an APB
  reset alone against a transfer or capture in flight has no directed run,
  and the runs at ``WQ_DEPTH`` 1 were by hand.
- Revision A, base S's function, keeps the handshake faults.
- Release 1.4's change script (``eco/change.tcl``) makes the clamp alone and
  matches revision B's RTL only at commit 2f2ab36 and earlier.
- The DRC seeds 2 and 3 were not drawn again, so the handshake repair's
  rerouted wires were checked only in the default windows.
- The clock power, the two ``tool:`` rows of revision A's raised revision,
  survivor 90 of the mutants, the SRAM's typical-only view, the untried
  metal-only repair of the raised revision and the lack of spare flops stand
  as at release 1.5.

Release 1.5
-----------

Release 1.5 of the interleave buffer is commit 2f2ab36. Its layouts and
every sign-off figure come from one ``make signoff SIGNOFF_FLAGS=--record``
run in a clean checkout of commit 2f2ab36, with an empty ``build/`` and an
empty ``HOME``, and from the release run on the same build. The commits
after 2f2ab36 add documents, run records, readings and the picture's
generator. None of them changes the RTL, the patches, the constraints or the
flow that builds the layouts.

What changed
~~~~~~~~~~~~

- Base S: release 1.3's synthesized netlist and floorplan, byte for byte
  (``44d82b1f…`` and ``cc826724…``), with kits of spare gates placed by
  ``flow/spares.tcl`` after global placement, and release 1.3's flow from
  there (:doc:`spec`, section "Spare cells"). A kit holds 16 LVT gates and
  its own tie cell. Every 30 um tile that holds logic gets at least one,
  and more by 2% of each unit's cell area, 4% in the port units: 136 kits,
  2,312 cells and 236.0 um2, 2.8% of the logic area. The utilization over
  the L rose from 48.0% to 48.3% on release 1.3's outline.
- Revision B is now a metal-only change on base S (``make eco-b``,
  ``eco/spare_change.tcl``). It connects 188 spares of 30 kits, buffers one
  lane driver through a spare buffer, and adds, removes, resizes and moves no
  cell, fill and tie cells included. Its shapes differ from base S's on M1 to
  M7 and V1 to V6. Release 1.4's change with new cells is kept as
  ``CHANGE_SCRIPT=eco/change.tcl``.
- The raised revision's round must stay metal-only on revision B, and it
  touched nothing. Its sign-off judges it against base S with revision B's
  base keep list, so its ``frozen`` check and the goal on touched cells
  judge it and pass; release 1.4's two ``tool:`` rows of revision B's raised
  revision were not a limit of the command (:doc:`user_guide`, section
  "Raised revision") and are gone. The fast grade is a timing ECO on
  revision B's database that swapped 55 cells to SLVT, 0.11% of the placed
  cells, with new base layers.
- After routing, the flow sizes up the drivers of data edges over 300 ps on
  the extracted wires. Base S's placement had left one inverter whose edges
  read 370.7 ps at four queue entries of pair 4, over the library's 320 ps.
- The spare plan was reviewed before the layout work, and the five faults
  that the review's cases showed are rows P1 to P5 of :doc:`design_review`.
- ``make change-reading`` counts the spare kits within reach of each place
  of the change, ``make spare-reading`` gives the distance from the logic to
  each spare type and the layers that the change moved, and ``make
  hold-classes`` sorts the scan links with hold buffers by their clock
  leaves.
- The run records "Spare cells of base S", "Place of revision B on base S",
  "Revision B on the spares of base S", "Revisions of revision B on base S"
  and "Sign-off of release 1.5" hold the spares' placement and the hold
  reading, the slack reading, the metal-only change, the rounds and the
  deciding run.

Before and after
~~~~~~~~~~~~~~~~

Base S against release 1.3's base, both with function A, and each revision
of revision B on base S against the same revision of release 1.4, from the
deciding runs of the releases (power at TT on the workload at each
revision's clock, estimates since the SRAM has a typical view only; slack at
SS in ps; hold over both modes). Release 1.3's figures are those of its
deciding run, which release 1.4 rebuilt byte for byte.

==================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                              1.3 base    S base      1.4 B       B on S      1.4 B       B on S      1.4 B       B on S
                                                                        base        raised      raised      fast        fast
==================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Placed cells                        49,246      50,173      49,369      50,173      49,369      50,173      49,369      50,173
Of which spares                     none        2,312       none        2,312       none        2,312       none        2,312
Cell area (um2)                     8,895.7     9,008.3     8,925.6     9,008.3     8,925.6     9,008.3     8,925.6     9,008.3
Spare area (um2)                    none        236.0       none        236.0       none        236.0       none        236.0
Utilization over the L, placed      48.0%       48.3%       48.0%       48.3%       48.0%       48.3%       48.0%       48.3%
Wire length (mm)                    908.1       904.2       912.5       910.9       912.5       910.9       912.5       911.0
Setup, register to register         +143.8      +146.5      +143.8      +52.7       +109.5      +18.4       +8.1        +5.1
Setup, into the SRAMs               +160.2      +132.4      +160.2      +132.4      +125.9      +98.1       +16.9       +9.9
Setup, out of the SRAMs             +303.8      +308.4      +303.2      +308.4      +268.9      +274.1      +159.9      +165.1
Setup, input port to register       +70.4       +108.4      +70.1       +106.7      +51.2       +87.8       +39.1       +28.8
Setup, register to output port      +199.6      +201.7      +198.9      +203.3      +178.3      +184.4      +112.9      +123.5
Setup, clock gate enables           +73.8       +136.6      +74.3       +129.6      +55.5       +110.7      +21.3       +51.7
Hold SS / TT / FF                   +22.4 /     +19.5 /     +22.5 /     +19.5 /     +22.5 /     +19.5 /     +22.5 /     +19.5 /
                                    +13.3 /     +8.3 /      +13.4 /     +8.3 /      +13.4 /     +8.3 /      +13.4 /     +8.3 /
                                    +5.9        +4.9        +6.0        +4.9        +6.0        +4.9        +6.0        +4.9
SLVT share                          3.86%       3.36%       3.85%       3.36%       3.85%       3.36%       3.87%       3.47%
Static IR drop at TT                1.07%       1.05%       1.07%       1.05%       1.11%       1.07%       1.26%       1.14%
Clock tree power                    5.3 mW      5.1 mW      5.3 mW      5.1 mW      5.5 mW      5.2 mW      6.2 mW      5.9 mW
Other logic and flops               3.0 mW      3.0 mW      3.0 mW      3.0 mW      3.1 mW      3.1 mW      3.5 mW      3.5 mW
SRAMs at their Liberty view         53.7 mW     53.7 mW     53.7 mW     53.7 mW     55.6 mW     55.6 mW     62.9 mW     62.9 mW
Sign-off's power                    116.0 mW    115.7 mW    116.0 mW    115.7 mW    118.2 mW    118.0 mW    126.6 mW    126.3 mW
Spares' leakage                     none        2.4 uW      none        2.5 uW      none        2.5 uW      none        2.6 uW
Hold buffers, scan links            1,059       700         1,059       700         1,059       700         1,059       700
Hold buffers, other                 2,484       1,704       2,484       1,704       2,484       1,704       2,484       1,704
Register skew SS / TT / FF          35.7 /      37.5 /      35.7 /      37.5 /      as base     as base     as base     as base
                                    37.3 /      36.4 /      37.3 /      36.4 /
                                    40.4        38.9        40.4        38.9
Least SRAM lead SS / TT / FF        106.5 /     111.6 /     106.5 /     111.6 /     as base     as base     as base     as base
                                    82.2 /      85.8 /      82.2 /      85.8 /
                                    69.4        73.1        69.4        73.1
==================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The spares cost 236.0 um2, 2.4 uW of leakage and 0.3 points of
utilization. The new placement of base S stitched fewer scan links across
pairs and needed 1,139 fewer hold buffers (run record "Spare cells of base
S"), so base S has 927 more placed cells than release 1.3 and 3.9 mm less
wire. Base S's input and gate enable classes gained 38 and 63 ps and the
paths into the SRAMs lost 28 ps, all with margin. Revision B on base S
trades setup for the metal-only rule: its worst register path is the
clamp's (+52.7 ps at 943.3 ps, against +143.8 ps for release 1.4's change,
whose lane clamps read +184.1 ps), and the raised revision keeps +18.4 ps.
The fast grade's round closes the clamp's paths with 55 threshold swaps,
where release 1.4's fast grade needed 9, and reads +5.1 ps. The tree was
built again on base S: its skew is within 1.8 ps of release 1.4's, still
over the plan's 30 ps.

Verdicts of 1.5
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Core clock
     - Verdict
     - Run
   * - Base S, function A
     - 943.3 ps (1.06 GHz)
     - ``SIGNOFF PASS``, 28 checks passed
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
       2f2ab36
   * - B base on S
     - 943.3 ps (1.06 GHz)
     - ``SIGNOFF PASS``, 29 checks passed, with ``frozen`` 9 of 9 against
       base S's final DEF and ``base_layers`` kept
     - the same run
   * - B raised on S
     - 909.0 ps (1.10 GHz)
     - ``SIGNOFF PASS``, 29 checks passed, with ``frozen`` 9 of 9 against
       base S's final DEF and ``base_layers`` kept, and the goals on the
       period and the touched share (0%) judged
     - the same run
   * - B fast on S
     - 800.0 ps (1.25 GHz)
     - ``SIGNOFF PASS``, 29 checks passed, with ``frozen`` 9 of 9 against
       revision B's final DEF and ``logic`` kept, touched share 0.11%
     - the same run
   * - B base on S, release bars
     - 943.3 ps
     - ``SIGNOFF PASS``, 30 checks passed; the ``record`` check 24 of 24, coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20 (survivors 7 and 90)
     - ``signoff run signoff/ilb_b.toml --release`` on the same build

The project's own checks of the same run all passed but the clock report
(``make signoff`` ended ``signoff: failed: clock-report``). The equivalence
of every routed netlist with its start, the change proof and its case, and
the spare reading passed. The hand-off views of the three revisions passed
their comparison with the block, and no port has negative hold in any of
them (run record "Sign-off of release 1.5").

Open at release 1.5
~~~~~~~~~~~~~~~~~~~

- The register skew misses the plan's 30 ps at every corner (37.5, 36.4 and
  38.9 ps at SS, TT and FF on revision B's base). The tree was built again
  on base S and reads as release 1.4's within 1.8 ps. The item stands in
  ``signoff/pending``.
- The clock power stays at 5.1 mW at TT against the aim of release 1.0's
  3.2 mW.
- The two ``tool:`` rows of revision A's raised revision stay, since revision
  A's raised database is its own base.
- Survivor 90 of the mutants and the SRAM's typical-only view remain.
- The metal-only rule for the raised revision's repairs (spare buffers and
  rewiring) has not run on a signed-off database, since no repair was
  needed.
- The plan holds no spare flops, so a fix that needs a register costs new
  base layers.
- Base S's scan chains keep release 1.3's count and lengths but not their
  order, so scan patterns must be generated again.
- DRC reads 198 of the die's 990 windows a draw. The default draw and seeds
  2 and 3 pass on base S and on revision B, and on revision B they read 145
  of the 231 windows that hold its rerouted wires; 86 were read by no draw.

Release 1.4
-----------

Release 1.4 of the interleave buffer is commit 65221ba. Its layouts and
every sign-off figure come from one ``make signoff SIGNOFF_FLAGS=--record``
run in a clean checkout of commit 65221ba, with an empty ``build/`` and an
empty ``HOME``, and from the release run on the same build. The commits
after 65221ba add documents and run records and renew the recorded
figures. None of them changes the RTL, the patches, the
constraints or the flow that builds the layouts.

What changed
~~~~~~~~~~~~

- Function revision B: ``dec_rd_data`` clamps to -7 to +7, where revision A
  clamps to -8 to +7 (:doc:`interface`, section "Decoder interface"). Nothing
  else changes at the ports. The specification (section "Revision B") and
  the interface were written first and reviewed against the change, and the
  review's five findings are rows B1 to B5 of :doc:`design_review`.
- Revision B's RTL, bench and reference model are patches in
  ``eco/revision_b/`` that make applies to a copy in ``build/rev_b/``.
  ``rtl/``, ``tb/`` and ``model/`` stay revision A, and the deciding run
  rebuilt release 1.3's synthesized netlist, floorplan and placed databases,
  placed DEF and routed DEF and netlist byte for byte. ``signoff lock``
  passes.
- The place of the clamp was read on release 1.3's routed base before it
  was chosen (run record "Place of revision B's change"). The decoder port's
  lanes need 64 clamps against 288 in the pairs' subtraction, keep
  ``dec_rd_data`` straight from its register, and had +212.2, +177.9 and
  +68.9 ps of setup at SS at 943.3, 909.0 and 800.0 ps (the subtraction
  +224.4, +190.1 and +81.1 ps). They keep +184.1, +149.8 and +40.8 ps with
  the clamp.
- ``make eco-b`` (``eco/change.tcl``) makes the change on release 1.3's
  routed database: one AO31 for each of the 64 nibbles, an AOI31 twin for
  the 59 nibbles whose output multiplexer takes the inverted lane bit, and
  183 lane drivers sized up where the new loads slowed them. It added 123
  cells, resized 183 and moved or removed none (0.62% of 49,246 placed
  cells; sign-off's count adds the 87 resized cells that legalization
  shifted, by at most 1.35 um, for 0.80%), and routed 859 nets again (1,117
  by sign-off's count), with no router violation. The attempts are in the
  run record "Revision B's change in the layout".
- Proofs: sign-off's ``equiv`` against revision B's synthesized netlist and
  its ``rtl`` check against revision B's RTL pass, and ``make equiv-b``
  finds the routed netlist EQUIVALENT to revision B's RTL. ``make
  change-proof`` finds release 1.3's and revision B's routed netlists
  different at exactly the 384 named registers and equivalent everywhere
  else with those cut, and ``make change-proof-case`` sees it fail on a
  netlist with one more register changed.
- Revision B's bench checks 21 cases of the clamp by value
  (``test=saturation``, and 16 of them inside the short ``single_sector``
  run of sign-off's list), passes on revision B's RTL and netlists, and
  fails at those cases on revision A's RTL, as revision A's bench fails on
  revision B's (``make bench-b-cases``). Twelve mutants of the clamp are all
  caught (``make mutants-b``). CI runs revision B's model, bench and
  sign-off groups beside revision A's.
- The raised revision and the fast grade are timing ECOs on revision B's
  database, planned from readings of it at both periods (run record
  "Revisions on revision B"). ``REVISION`` selects the function revision of
  the reports, rounds, hand-off and ``make signoff`` (b by default).
- Every ECO refills the die with the base's fill masters, decaps included.
  Release 1.3's fast grade had replaced all 5,792 decap cells of the base
  with plain fillers.
- ``scripts/drc_windows.py`` counts the windows on the L and places each
  clip by its wires. The "412 distinct windows of the 990" of release 1.3
  were counted from clip centres, which the tap that each clip gets moved
  by up to 4.9 um: 990 is the count over the die's box, of which 750 lie on
  the L, and the five draws of release 1.3 read 395 distinct windows placed
  by their wires and 46 clips that hold no wire.

Before and after
~~~~~~~~~~~~~~~~

Each revision of revision B against the same revision of release 1.3, from
the deciding runs of both releases (power at TT on the workload at each
revision's clock, estimates since the SRAM has a typical view only; slack at
SS in ps). Release 1.3's raised revision has no power or drop of its own in
its record beyond sign-off's figure.

==================================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                              1.3 base        B base          1.3 raised      B raised        1.3 fast        B fast
==================================  ==============  ==============  ==============  ==============  ==============  ==============
Placed cells                        49,246          49,369          49,246          49,369          49,246          49,369
Cell area (um2)                     8,895.7         8,925.6         8,895.7         8,925.6         8,895.7         8,925.6
Wire length (mm)                    908.1           912.5           908.1           912.5           908.1           912.5
Setup, register to register         +143.8          +143.8          +109.5          +109.5          +7.4            +8.1
Setup, into the SRAMs               +160.2          +160.2          +125.9          +125.9          +16.9           +16.9
Setup, out of the SRAMs             +303.8          +303.2          +269.5          +268.9          +160.5          +159.9
Setup, input port to register       +70.4           +70.1           +51.5           +51.2           +4.8            +39.1
Setup, register to output port      +199.6          +198.9          +179.0          +178.3          +114.8          +112.9
Setup, clock gate enables           +73.8           +74.3           +54.9           +55.5           +7.2            +21.3
Hold SS / TT / FF, both modes       +22.4 / +13.3   +22.5 / +13.4   +22.4 / +13.3   +22.5 / +13.4   +22.4 / +13.3   +22.5 / +13.4
                                    / +5.9          / +6.0          / +5.9          / +6.0          / +5.9          / +6.0
SLVT share                          3.86%           3.85%           3.86%           3.85%           3.88%           3.87%
Static IR drop at TT                1.07%           1.07%           (not            1.11%           1.26%           1.26%
                                    (7.51 mV)       (7.51 mV)       recorded)       (7.78 mV)       (8.79 mV)       (8.79 mV)
Clock tree power                    5.3 mW          5.3 mW          (not            5.5 mW          6.2 mW          6.2 mW
Other logic and flops               3.0 mW          3.0 mW          recorded)       3.1 mW          3.5 mW          3.5 mW
SRAMs at their Liberty view         53.7 mW         53.7 mW                         55.6 mW         62.9 mW         62.9 mW
Sign-off's power                    116.0 mW        116.0 mW        118.2 mW        118.2 mW        126.6 mW        126.6 mW
Hold buffers, scan links / other    1,059 / 2,484   1,059 / 2,484   1,059 / 2,484   1,059 / 2,484   1,059 / 2,484   1,059 / 2,484
Register skew SS / TT / FF (ps)     35.7 / 37.3 /   35.7 / 37.3 /   as the base     as the base     as the base     as the base
                                    40.4            40.4
Registers at SS (ps)                323.4 to 359.1  323.6 to 359.3  as the base     as the base     as the base     as the base
Least SRAM lead SS / TT / FF (ps)   106.5 / 82.2 /  106.5 / 82.2 /  as the base     as the base     as the base     as the base
                                    69.4            69.4
==================================  ==============  ==============  ==============  ==============  ==============  ==============

The clock report reads as release 1.3's: the tree is frozen, and the
registers' arrivals moved by 0.2 ps with the wires routed again beside it.
The fast grade's input and clock gate classes read +39.1 and +21.3 ps,
against +4.8 and +7.2 ps in release 1.3, since its round resized other
cells than 1.3's (run record "Revisions on revision B"); its worst class is
register to register, at +8.1 ps. The change itself added 29.9 um2 of cells and 4.4 mm of
wire.

Verdicts of 1.4
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Core clock
     - Verdict
     - Run
   * - B base
     - 943.3 ps (1.06 GHz)
     - ``SIGNOFF PASS``, 29 checks passed, with ``frozen`` 8 of 8 against
       release 1.3's final DEF
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
       65221ba
   * - B raised
     - 909.0 ps (1.10 GHz)
     - ``SIGNOFF OPEN``, 27 checks passed; open on ``frozen`` and the goal on
       touched cells, both ``tool:`` rows, tried again with the same messages
     - the same run
   * - B fast
     - 800.0 ps (1.25 GHz)
     - ``SIGNOFF PASS``, 29 checks passed, with ``frozen`` 9 of 9 and the
       goals on the period and on the touched share (0.018%) judged
     - the same run
   * - B base, release bars
     - 943.3 ps
     - ``SIGNOFF PASS``, 30 checks passed; the ``record`` check 24 of 24
     - ``signoff run signoff/ilb_b.toml --release`` on the same build

The project's own checks of the same run all passed but the clock report
(``make signoff`` ended ``signoff: failed: clock-report``). The hand-off
views of the three revisions, written on the same build, passed their
comparison with the block, and no port has negative hold in any of them
(run record "Sign-off of release 1.4").

Open at release 1.4
~~~~~~~~~~~~~~~~~~~

- The register skew misses the plan's 30 ps at every corner (35.7, 37.3 and
  40.4 ps at SS, TT and FF), as in release 1.3, since the change keeps the
  tree. The item stands in ``signoff/pending``.
- The clock power stays at 5.3 mW at TT against the aim of release 1.0's
  3.2 mW.
- The raised revision's ECO round touched no cell again, so the two items
  of sign-off's ``frozen`` check stand in ``signoff/pending`` as faults of
  the command, tried again on revision B with the same messages.
- Survivor 90 of the mutants and the SRAM's typical-only view remain.
- DRC reads 198 of the die's 990 windows a draw; the default draw and
  seeds 2 and 3 read 94 of the 134 windows that hold the change's cells or
  rerouted wires, and 40 were read by none.

Release 1.3
-----------

Release 1.3 of the interleave buffer is commit b5d3fbe. Its layouts and
every sign-off figure come from one ``make signoff SIGNOFF_FLAGS=--record``
run in a clean checkout of commit aec5607, with an empty ``build/`` and an
empty ``HOME``, and from the release run on the same build. The commits from
aec5607 to b5d3fbe add documents, run records, the routed picture and
reading scripts, and renew the recorded figures. None of them changes the
RTL, the constraints or the flow that builds the layouts.

What changed
~~~~~~~~~~~~

- A new base layout. The RTL, the testbench, the constraints, the
  synthesized and scan netlists, the outline, the macros, the pins and the
  power grid are release 1.2's: the deciding run rebuilt the synthesized
  netlist, the floorplan database and the placed database byte for byte,
  and ``make frozen-layout`` found the 154,333 supply shapes on all 15
  layers, the 18 macros and the die area of the new base equal to 1.2's.
- The clock nets are routed ahead of the signals, each at most 5% over a
  spanning tree of its pins, and the 46 nets of 100 um or more on M6 and M7.
  A reading of release 1.2 (run record "Clock tree and hold reading of
  release 1.2") found 2,687 of its 4,218 hold buffers off the scan links
  unneeded on the routed tree, put in at the global route against clock
  arrivals that routing then moved. With the rule, the global route's repair
  put in 1,680 hold buffers in place of 3,790, the routed register skew fell
  from 40.8 / 41.6 / 44.4 to 35.7 / 37.3 / 40.4 ps at SS / TT / FF, and the
  latest register at TT from 292.2 to 286.3 ps.
- The leakage recovery's slack floor rose from 40 to 65 ps, so that the
  base's worst setup slack at SS (+70.4 ps) stays above release 1.2's
  (+62.3 ps).
- Six other attempts at the tree (copies of clock gates only where their
  registers spread, pair branches amid their loads, the builder's skew
  limit, a delay behind each pair's root, the SRAM driver at its tap) were
  judged after global routing and not routed: each saved clock power by the
  estimate but lost the insertion delay or the SRAM lead (run record "Clock
  tree attempts for release 1.3").
- The raised revision's round counts the placed cells as sign-off does,
  without taps, decaps and SRAMs (0 of 49,246, where 1.2 reported 0 of
  64,680).
- New readings: ``make clock-power`` (clock power by part of the tree and
  by pair), ``make hold-classes`` (hold buffers by the path that they
  repair), ``make gate-spread`` and ``make tree-reading`` (the tree after
  global routing).
- The README is short, and the targets list and the explanations of the
  open items are in the user guide.

Before and after
~~~~~~~~~~~~~~~~

Base and fast grade against release 1.2, from the deciding runs of both
releases (power at TT on the workload at each revision's clock, estimates
since the SRAM has a typical view only; slack at SS in ps):

==================================  ==============  ==============  ==============  ==============
Figure                              1.2 base        1.3 base        1.2 fast        1.3 fast
==================================  ==============  ==============  ==============  ==============
Clock tree power                    5.2 mW          5.3 mW          6.1 mW          6.2 mW
Other logic and flops               3.0 mW          3.0 mW          3.6 mW          3.5 mW
SRAMs at their Liberty view         53.7 mW         53.7 mW         62.9 mW         62.9 mW
Total, SRAMs at Liberty             61.9 mW         62.0 mW         72.5 mW         72.6 mW
Sign-off's power (3 mW a macro      115.9 mW        116.0 mW        126.5 mW        126.6 mW
added)
Hold buffers, scan links / other    893 / 4,218     1,059 / 2,484   893 / 4,218     1,059 / 2,484
Placed cells                        50,834          49,246          50,834          49,246
Cell area                           9,030.3 um2     8,895.7 um2     9,030.3 um2     8,895.7 um2
SLVT share                          3.72%           3.86%           3.75%           3.88%
Setup, register to register         +123.8          +143.8          +9.9            +7.4
Setup, into the SRAMs               +143.2          +160.2          +12.0           +16.9
Setup, out of the SRAMs             +301.3          +303.8          +158.0          +160.5
Setup, input port to register       +62.3           +70.4           +18.0           +4.8
Setup, register to output port      +160.4          +199.6          +74.1           +114.8
Setup, clock gate enables           +70.1           +73.8           +15.8           +7.2
Hold at SS / TT / FF, both modes    +14.5 / +7.4 /  +22.4 / +13.3   +14.5 / +7.4 /  +22.4 / +13.3
                                    +2.1            / +5.9          +2.1            / +5.9
Register skew SS / TT / FF          40.8 / 41.6 /   35.7 / 37.3 /   as the base     as the base
                                    44.4 ps         40.4 ps
Registers at SS                     322.4 to 363.2  323.4 to 359.1  as the base     as the base
Registers at TT (insertion)         250.5 to 292.2  249.0 to 286.3  as the base     as the base
Registers at FF                     212.5 to 256.9  208.9 to 249.4  as the base     as the base
Least SRAM lead SS / TT / FF        106.5 / 81.6 /  106.5 / 82.2 /  as the base     as the base
                                    68.9 ps         69.4 ps
Wire length                         909.0 mm        908.1 mm        909.0 mm        908.1 mm
Static IR drop at TT                1.05%           1.07%           1.14%           1.26%
                                    (7.36 mV)       (7.51 mV)       (7.98 mV)       (8.79 mV)
==================================  ==============  ==============  ==============  ==============

The clock power split by part of the tree (``make clock-power``) reads
5.27 mW in 1.3 against 5.18 mW in 1.2: the buffers above the gates 1.65 and
1.62 mW, the gates and their copies 0.66 and 0.64 mW, the clock wires 1.06
and 1.07 mW and the clock pins 1.81 and 1.75 mW. The tree of 1.3 is 1.2's
structure, so its clock power stays, and the aim of 3.2 mW is missed.


Verdicts of 1.3
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Core clock
     - Verdict
     - Run
   * - base
     - 943.3 ps (1.06 GHz)
     - ``SIGNOFF PASS``, 28 checks passed
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
       aec5607
   * - raised
     - 909.0 ps (1.10 GHz)
     - ``SIGNOFF OPEN``, 27 checks passed; open on ``frozen`` and the goal on
       touched cells, both ``tool:`` rows, tried again with the same messages
     - the same run
   * - fast
     - 800.0 ps (1.25 GHz)
     - ``SIGNOFF PASS``, 29 checks passed, with ``frozen`` 9 of 9 and the
       goals on the period and on the touched share (0.018%) judged
     - the same run
   * - base, release bars
     - 943.3 ps
     - ``SIGNOFF PASS``, 29 checks passed; the ``record`` check 23 of 23
     - ``signoff run signoff/ilb.toml --release`` on the same build

The release run counts coverage and mutants by the design's own bench
alone (lines and branches 100%, mutants 29 of 30 and 19 of 20, the
survivors 7 and 90 as before) and ran beside the raised revision's sign-off
on the same build. The project's own checks of the same run all passed but
the clock report. The hand-off views of the three revisions, written on the
same build, passed their comparison with the block, and no port has
negative hold in any of them (run record "Sign-off of release 1.3").

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

- The register skew misses the plan's 30 ps at every corner (35.7, 37.3 and
  40.4 ps at SS, TT and FF). The item stands in ``signoff/pending``.
- The clock power stays at 5.3 mW at TT against the aim of release 1.0's
  3.2 mW, since the trees with fewer copies of the clock gates lost the
  insertion delay or the SRAM lead.
- The raised revision's ECO round touched no cell again, so the two items
  of sign-off's ``frozen`` check stand in ``signoff/pending`` as faults of
  the command.
- The items open at 1.2 that 1.3 did not change remain: survivor 90 of the
  mutants and the SRAM's typical-only view. Five DRC draws on the new base
  read 412 of the 990 windows with no marker beyond the stock classes, and
  578 windows were read by none (run record "DRC on two more draws of
  windows", section Release 1.3). The decoder inputs' hold in the hand-off context, open at
  1.2, is met: no port has negative hold in the views of any revision at any
  corner.

Release 1.2
-----------

Release 1.2 of the interleave buffer is commit 5b49d56. Its layouts and
every sign-off figure come from one ``make signoff SIGNOFF_FLAGS=--record``
run in a clean checkout of commit 6aa0280, with an empty ``build/`` and an
empty ``HOME``, and from the release run on the same build. The commits from
6aa0280 to 5b49d56 add documents, run records and the hand-off
scripts, and renew the recorded figures. None of them changes the RTL, the
constraints or the flow that builds the layouts.

What changed
~~~~~~~~~~~~

- A third revision, the fast grade, runs the core clock at 800.0 ps
  (1.25 GHz). It is a timing ECO on the routed base database of 1.1, whose
  RTL, floorplan, macros, pins, power grid, clock tree and testbench stay as
  released. A reading of the base at 800.0 ps (run record "Fast grade,
  reading of the base at 800.0 ps") found 18 endpoints under the round's
  5 ps margin, worst -19.5 ps, all in the decoder port and one SRAM input,
  on paths of LVT cells. One round of threshold swaps closed them: 16 cells
  touched, 0.031% of the placed cells, with the SLVT share from 3.72% to
  3.75% (run record "Fast grade, ECO round 1"). It has its own sign-off
  configuration, ``signoff/ilb_fast.toml``, frozen against the base with
  goals on the period and on the share of touched cells.
- ``make frozen-layout`` compares the grade's supply shapes on every layer
  below M8, its macros and its die area with the base DEF, since sign-off's
  frozen check reads only M8, M9 and V8. It is seen to fail on a moved M5
  strap, a moved V7 via and a moved macro.
- ``make eco-grade-equiv`` proves the grade's netlist equal to the frozen
  base netlist, both with the clock gate copies merged as in 1.1.
- The layout stages are stamped by content alone. Their stamps held the
  make call's thread count and the checkout's paths, so a call on other
  threads (``make handoff NUM_CORES=4`` beside ``make signoff``) redid the
  floorplan and the placement, with identical output. The stages now run on
  a thread count of their own (``FLOW_THREADS``), and ``make signoff``
  builds every layout first, so that a stage that is redone shows at its
  start. A second ``make signoff`` in the deciding build, at another thread
  count, redid no stage.
- The hand-off constraints count each corner's port delays from the
  register that sign-off takes at that corner, written in an open timer
  session of their own for each mode and corner, and ``make handoff`` and
  ``make views-compare`` serve every revision (``HANDOFF_REVISION``). The
  decoder inputs' hold in the hand-off context went from -0.4 and -5.6 ps
  to +0.1 and -4.3 ps at TT and FF. What remains comes from the missing
  input driver, not from the reference, whose 5.7 to 10.3 ps offset in the
  1.1 notes compared arrivals timed with and without the clock port's driver
  (run record "Hand-off constraints at each corner").
- Sign-off's DRC ran on two more draws of windows (seeds 2 and 3), with no
  marker beyond the stock classes (run record "DRC on two more draws of
  windows").

Verdicts of 1.2
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Core clock
     - Verdict
     - Run
   * - base
     - 943.3 ps (1.06 GHz)
     - ``SIGNOFF PASS``, 28 checks passed
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
       6aa0280
   * - raised
     - 909.0 ps (1.10 GHz)
     - ``SIGNOFF OPEN``, 27 checks passed; open on ``frozen`` and the goal on
       touched cells, both ``tool:`` rows, tried again with the same messages
     - the same run
   * - fast
     - 800.0 ps (1.25 GHz)
     - ``SIGNOFF PASS``, 29 checks passed, with ``frozen`` 9 of 9 and the
       goals on the period and on the touched share (0.031%) judged
     - the same run
   * - base, release bars
     - 943.3 ps
     - ``SIGNOFF PASS``, 29 checks passed; the ``record`` check 23 of 23
     - ``signoff run signoff/ilb.toml --release`` on the same build

The release run counts coverage and mutants by the design's own bench
alone (lines and branches 100%, mutants 29 of 30 and 19 of 20, the
survivors 7 and 90 as before) and ran beside the raised revision's sign-off
on the same build. The project's own checks of the same run all
passed but the clock report, the frozen layout and the grade's
equivalence with the base included. The hand-off views of the three
revisions, written at f82489b from the same layouts (byte for byte), passed
their comparison with the block.

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

- The register skew misses the plan's 30 ps at every corner (40.8, 41.6 and
  44.4 ps at SS, TT and FF), as in 1.1. The item stands in
  ``signoff/pending``.
- The raised revision's ECO round touched no cell again, so its database is
  the base database, and the two items of sign-off's ``frozen`` check stand
  in ``signoff/pending`` as faults of the command. The fast grade shows that
  the same check and goal judge a database that a round has changed.
- In the hand-off context, with no driver ahead of the inputs, the decoder's
  write data misses hold by up to 4.3 ps at FF (4.5 ps in the fast grade)
  and 0.1 ps at TT, and the integration notes ask the chip for that hold.
- The fast grade keeps 9.9 ps of setup slack at SS, in the detector port
  (``u_emit_beat`` to ``u_extrinsic_output``), and 12.0 ps at the SRAM
  inputs, whose figure rests on the typical-only view.
- The items open at 1.1 that 1.2 did not change remain: survivor 90 of the
  mutants and the SRAM's typical-only view. DRC has now been read on 335
  distinct windows of the 990 over three draws.

Release 1.1
-----------

Release 1.1 of the interleave buffer is commit 9905952. Its layout and every
sign-off figure come from one ``make signoff SIGNOFF_FLAGS=--record`` run in
a clean checkout of commit e99e2fd, with an empty ``build/`` and an empty
``HOME``, and from the release run on the same build. The commits from
e99e2fd to 9905952 add documents, run records and a make target for the
clock leaf report, and renew the pending list and the recorded figures. None
of them changes the RTL, the constraints or the flow that builds the layout.

What changed
~~~~~~~~~~~~

Release 1.0 built its clock tree of SLVT buffers with LVT and SLVT clock
gates, and evened it out after routing by swapping clock cells over early
registers from SLVT to LVT, judged at SS. LVT slows against SLVT by a
different factor at each corner, so the tree balanced at SS (32.4 ps of
register skew) spread at TT (41.8 ps) and FF (49.4 ps), and the added LVT
stages put the latest register at 335.9 ps at TT against the plan's 300 ps.
Release 1.1 changes the clock tree alone:

- Every clock cell is SLVT. The clock gates, instantiated in the RTL as
  ``ICGx1_ASAP7_75t_L``, are swapped in the layout for their SLVT twins
  before the tree is built, and any LVT cell that the builder sizes into the
  tree afterwards. The equivalence proofs take a clock gate as an enable, so
  the swap needs no change to the RTL.
- Each clock gate is placed at the centre of the registers that it drives
  (the placer had left them up to 149 um away), and the tree builder may
  copy a gate next to each group of its registers: 587 gates and copies in
  place of 165 gates. Most gated registers then hang on a gate with no buffer
  below it, which took the latest register under 300 ps at TT.
- The tree is evened out by cell size only, before and after routing. The
  Vt swaps are gone.
- The project's equivalence job merges the copies of each gate back into the
  gate, after checking that each copy takes the gate's clock, enable and test
  inputs through buffers and inverter pairs alone, because the equivalence
  tool pairs no register behind a copy.

The run record "Clock tree of one flavour" gives the analysis of 1.0's tree
and eight trials, and "Sign-off of release 1.1" the figures of both
releases side by side.

Verdicts of 1.1
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Core clock
     - Verdict
     - Run
   * - base
     - 943.3 ps (1.06 GHz)
     - ``SIGNOFF PASS``, 28 checks passed
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
       e99e2fd
   * - raised
     - 909.0 ps (1.10 GHz)
     - ``SIGNOFF OPEN``, 27 checks passed; open on ``frozen`` and the goal on
       touched cells, both ``tool:`` rows
     - the same run
   * - base, release bars
     - 943.3 ps
     - ``SIGNOFF PASS``, 29 checks passed; the ``record`` check 23 of 23
       within 2%
     - ``signoff run signoff/ilb.toml --release`` on the same build

The release run counts coverage and mutants by the design's own bench
alone (lines and branches 100%, mutants 29 of 30 and 19 of 20, the
survivors 7 and 90 as in 1.0) and ran beside the raised revision's sign-off
on the same build. The project's own checks of the same run all passed but
the clock report, and the hand-off views passed their comparison with the
block.

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

- The register skew misses the plan's 30 ps at every corner: 40.8 ps at SS,
  41.6 ps at TT and 44.4 ps at FF (``make clock-report``). The insertion
  delay (292.2 ps at TT) and the SRAM lead (81.6 ps at TT, 68.9 ps at FF)
  meet the plan. The latest registers sit behind long gated nets of pairs 4
  and 5, whose routing moves them by up to 20 ps. The item stands in
  ``signoff/pending`` with eight recorded trials.
- The tree costs 2.0 mW more clock power than 1.0's (5.2 mW at TT), 913
  more hold buffers (5,111, of which 893 on scan links), and 46.3 ps of
  setup slack at SS (+62.3 ps, at a decoder port path whose register
  arrives early).
- The raised revision's ECO round touched no cell again, so the raised
  database is the base database, and the two items of sign-off's ``frozen``
  check stand in ``signoff/pending`` as faults of the command.
- The items open at 1.0 that 1.1 did not change remain: survivor 90 of the
  mutants, the SRAM's typical-only view, DRC read on 198 of 990 windows.

Release 1.0
-----------

Release 1.0 of the interleave buffer is commit bc30a21. Its layout and every
sign-off figure come from one run in a clean checkout of commit a780393. The
seven commits from a780393 to bc30a21 add documents, pictures, run records
and one entry of the pending list, and make the hand-off views source the
router's sign-off timing settings. None of them changes the RTL, the
constraints or the flow that builds the layout.

The release holds the RTL, the testbench and models, the constraints, the
flow that builds both revisions from a clean checkout, the raised revision's
ECO, the sign-off configurations, and the records of every run that decided
the design. ``make signoff`` rebuilds and judges both revisions,
and ``make handoff`` writes the views that chip integration takes.

Verdicts of 1.0
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Core clock
     - Verdict
     - Run
   * - base
     - 943.3 ps (1.06 GHz)
     - ``SIGNOFF PASS``, 28 checks passed
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
       a780393
   * - raised
     - 909.0 ps (1.10 GHz)
     - ``SIGNOFF OPEN``, 27 checks passed; open on ``frozen`` and the goal on
       touched cells, both ``tool:`` rows
     - the same run
   * - base, release bars
     - 943.3 ps
     - ``SIGNOFF PASS``, 29 checks passed
     - ``signoff run signoff/ilb.toml --release`` on the same database

The release run holds the base to the release bars. It counts coverage and
mutants by the design's own bench alone (lines and branches 100%, mutants
29 of 30 and 19 of 20), leaves the extra bench of bound checks out, and
compares 23 main figures with ``runs/signoff.csv`` (the ``record`` check),
all within 2%. It ran beside the raised revision's sign-off, on the same
build, and took 111 minutes. Every figure of the README and of the run
records comes from that one run of a780393, so the release's figures and the
README's are the same.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - RTL, ``WQ_DEPTH`` 3
     - ``rtl/``
   * - Specification, interface, integration notes, design review
     - ``doc/``
   * - Testbench, reference model, protocol models
     - ``tb/``, ``model/``
   * - Constraints of modes ``func`` and ``shift``
     - ``constraints/``
   * - Flow of the base revision
     - ``flow/``, ``Makefile``
   * - Timing ECO of the raised revision, with its rounds and proofs
     - ``eco/``, run record "Raised revision, ECO round 1"
   * - Sign-off configurations and pending items
     - ``signoff/``
   * - Hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
       SDC)
     - ``make handoff``, compared with the block in the run record
       "Hand-off views against the routed block"

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

- The clock tree misses the plan at TT: register skew 41.8 ps against
  30 ps and insertion delay 335.9 ps against 300 ps (``make clock-report``).
  Sign-off's own clock checks pass. The run record "Clock tree on sign-off's
  extraction" gives the cause and the trials.
- The raised revision's ECO round touched no cell, so the raised database is
  the base database, and sign-off's ``frozen`` check cannot judge it. That
  item and the goal on touched cells stand in ``signoff/pending`` as faults
  of the command. The ECO's repair path has not run on a change in a
  signed-off database.
- One mutant (the first prefetch return flag without its asynchronous reset)
  survives sign-off's draw. It changes no port in functional mode, and the
  bench's own reset check finds it only in ``make bench``.
- Figures that rest on the SRAM's typical-only view are estimates (the
  integration notes list them), and DRC reads 198 of the die's 990 windows.

