Interleave buffer user guide
============================

The interleave buffer (``ilb``) holds the four LDPC codewords of a 4 KB
sector between the soft detector and the LDPC decoder of a hard-disk read
channel, for every global iteration. The detector exchanges four positions a
cycle in track order and the decoder 64 positions a cycle in codeword order.
A bank map that rotates by slot and word keeps the decoder stream free of
bank conflicts.

The block is one flat design in ASAP7, with 18 ``fakeram_256x128`` banks in
nine facing pairs on an L-shaped outline. It comes in three revisions, which
share one routed base database:

==================  =====================  ===================================
Revision            Core clock             Reached by
==================  =====================  ===================================
Base                1.06 GHz (943.3 ps)    the flow
Raised              1.10 GHz (909.0 ps)    timing ECO
Fast grade          1.25 GHz (800.0 ps)    timing ECO on the base database
==================  =====================  ===================================

Each of them exists in two function revisions. Revision A (releases 1.0 to
1.3) clamps the decoder's read data to -8 to +7, and revision B (releases
1.4 to 1.6) to -7 to +7 (:doc:`interface`, section "Decoder interface").
From release 1.5 the base database is base S, which carries kits of spare
gates, and revision B is a metal-only change on its spares. The raised
revision is revision B's database at the raised clock, and the fast grade is
a timing ECO on it. ``rtl/``, ``tb/`` and ``model/`` hold revision A, and
revision B's changes to them are patches in ``eco/revision_b/`` that make
applies to a copy in ``build/rev_b/``. The reports, the timing ECOs, the
hand-off and ``make signoff`` take revision B, and ``REVISION=a`` gives them
revision A on base S. Releases 1.0 to 1.4 build from their own commits.

Setting up
----------

You need the machine's open tools (OpenROAD-flow-scripts in ``$FLOW_HOME``,
OpenROAD, Verilator, KLayout), the ASAP7 platform of the flow, the sign-off
command ``signoff`` and the team's synthesis, layout, simulation and
equivalence tools. ``signoff`` is the project's sign-off, and only its
``SIGNOFF PASS`` counts as signed off. ``tools/`` names the team's tools,
gives their versions and says which of them runs each step.

Keep ``build/`` as a link to a folder under ``/var/cache`` if you want the
results to outlive the checkout. Every stage is redone when the content of
its inputs changes, and only then. The layout stages run on a thread count
of their own (``FLOW_THREADS``), so ``NUM_CORES`` does not change a layout
or redo a stage.

Make targets
------------

You run every step through make, and ``make`` on its own runs ``make
place``. ``make ci`` is the test command that CI runs.

=========================  ===================================================
Command                    What it does
=========================  ===================================================
``make ci``                the test command, with everything below that CI
                           runs
``make bench``             the testbench's thirteen runs in Verilator, with
                           the checks bound into the design
``make bench-sim``         the same runs in the four-state simulator
``make bench-depths``      the workload and the queue load run at
                           ``WQ_DEPTH`` 1, 2 and 3 against the stall budget
``make bench-cases``       each of the bench's own checks on a broken copy
                           of the RTL
``make bench-bounds``      the same runs in the four-state simulator with
                           the array pointer bounds bound in (``make
                           bench-bounds-case``: every bound one entry short)
``make test-model``        the reference model's tests
``make model``             the two protocol models (outside CI, installs rumur)
``make synth``             synthesis at the slow corner
``make place``             floorplan, power grid, scan, placement and checks
``make check-cases``       each placement check on a bad input
``make equiv``             equivalence of the placed netlist with the RTL
``make early``             ``signoff run --early`` on the placed design
``make final``             clock tree, routing, fill and GDS
``make final-equiv``       equivalence of the routed netlist with the RTL,
                           with the copies of each clock gate merged into
                           the gate (``make equiv-merge-cases``: a copy on
                           another enable is refused)
``make clock-report``      skew, insertion delay and SRAM lead at SS, TT, FF
``make clock-leaves``      the clock leaves by pair and branch, and the
                           earliest and latest ones stage by stage
``make hold-buffers``      hold buffers of the routed netlist, and those on
                           scan links
``make hold-classes``      each hold buffer off the scan links by the class
                           of path that it repairs at FF, with the skew
                           between launch and capture, and the scan links
                           by the clock leaves of their two flops
``make clock-power``       clock power at TT by part of the tree and by pair,
                           from the base's sign-off power table
``make gate-spread``       the span of each clock gate's registers
``make tree-reading``      the tree after global routing: clock report at
                           each corner and setup by path class on the
                           estimate of the global routes, hold buffers, and
                           clock power estimated with the workload's activity
``make path-classes``      worst setup slack at SS by path class, of the
                           three revisions
``make flow-vs-signoff``   the flow's timing beside sign-off's, endpoint by
                           endpoint
``make handoff``           GDS, LEF, Liberty at each corner, netlist, SPEF,
                           SDC
``make views-compare``     the hand-off views timed and read back against
                           the routed block (``make views-cases``: its bad
                           inputs)
``make eco``               the raised revision's timing ECO rounds
``make eco-equiv``         equivalence of the raised netlist with its start
``make grade-reading``     the base's setup slack at 800.0 ps by path class,
                           with the endpoints under the ECO margin and the
                           cells on their paths (``GRADE_PERIOD=909.0``: at
                           the raised revision's period)
``make eco-grade``         the fast grade's timing ECO rounds
``make eco-grade-equiv``   equivalence of the fast grade's netlist with its
                           start (``make equiv-base-case``: a netlist
                           with one inverter made a buffer is refused)
``make frozen-layout``     the fast grade's supply shapes below M8, macros
                           and die area against the base DEF (or any two
                           DEFs, with ``FROZEN_BASE_DEF``,
                           ``FROZEN_REVISION_DEF`` and
                           ``FROZEN_SKIP_LAYERS``)
``make grade-cells``       the fast grade's SLVT share and hold buffers
``make slack-totals``      setup and hold WNS and TNS of each revision's
                           sign-off run, by mode and corner
``make signoff``           every layout, then the whole sign-off of the three
                           revisions, with the project's own checks
=========================  ===================================================

These targets serve revision B alone.

=========================  ===================================================
Command                    What it does
=========================  ===================================================
``make rev-b``             revision B's RTL, bench, model and tests: the
                           patches of ``eco/revision_b/`` applied to a copy in
                           ``build/rev_b/``
``make synth-b``           synthesis of revision B's RTL
``make model-b``           the patched reference model's tests
``make bench-b``           revision B's bench, its sign-off runs,
                           ``test=saturation`` and the four reset runs
                           (``ctrl_power_up``, ``ctrl_core_reset``,
                           ``ctrl_pclk_stopped``, ``snapshot_reset``), in
                           Verilator
``make bench-b-cases``     revision B's bench on revision A's RTL and revision
                           A's bench on revision B's, each of which must fail
                           at the clamp; ``make bench-b-reset-cases`` runs the
                           four reset runs on revision B's handshakes before
                           their repair, each of which must fail
``make mutants-b``         twelve mutants of the clamp, each of which the
                           bench must catch
``make signoff-ci-b``      sign-off's design and bench groups on revision B
``make change-reading``    setup slack at SS where the clamp can go, at the
                           three clocks, and the spare kits within 30 um of
                           each place (``CHANGE_READING_FROM=build/eco_b``:
                           on revision B)
``make eco-b``             the metal-only change on base S's spares, the
                           clamp and the handshake repair
                           (``CHANGE_SCRIPT=eco/change.tcl``: release 1.4's
                           clamp with new cells, for revision B's RTL at
                           commit 2f2ab36 and earlier)
``make spare-reading``     distance from the logic to each spare type, and the
                           nets and layers that the change moved, failing on
                           any cell changed (``make spare-reading-selftest``)
``make equiv-b``           equivalence of revision B's synthesized netlist
                           with its RTL, and of its routed netlist with the
                           synthesized one
``make change-proof``      base S's and revision B's routed netlists
                           differ at exactly the 397 registers and clock gate
                           that the change names (``make change-proof-case``:
                           one more bit changed, and one register too many
                           named, are refused)
``make frozen-layout-b``   revision B's supply shapes below M8, macros and die
                           area against base S's DEF
=========================  ===================================================

Repository
----------

=================  ===========================================================
Folder             Contents
=================  ===========================================================
``rtl/``           SystemVerilog, one module per file
``tb/``            self-checking testbench and the SRAM simulation model
``model/``         Python reference model and the Murphi protocol models
``constraints/``   SDC by mode (``func``, ``shift``)
``flow/``          floorplan, pins, power grid, scan, clock tree, routing and
                   hand-off scripts, and the flow settings
``eco/``           revision B's patches and change, and the timing ECOs of
                   the raised revision and the fast grade
``signoff/``       sign-off configurations, locked limits, pending items
``scripts/``       the project's own checks
``tools/``         everything that names the team's own tools
``doc/``           specification, interface, design review, integration notes
``runs/``          run table and a record of each run that decided something
=================  ===========================================================

Release 1.4
-----------

Release 1.4 is commit 65221ba. Its layouts and every figure of the README
come from one ``make signoff`` run in a clean checkout of commit 65221ba,
followed by the release run (``signoff run signoff/ilb_b.toml --release``)
on the same build. The commits after 65221ba add documents and run records,
and renew ``runs/signoff.csv``. None of them changes
the RTL, the patches, the constraints or the flow that builds the layouts.

Release 1.4 is revision B at the three clocks. The deciding run rebuilt
release 1.3's synthesized netlist, floorplan and placed databases and its
routed DEF and netlist byte for byte, and revision B's change and both
timing ECOs ran on that database. Release 1.3 is commit b5d3fbe (figures from
aec5607), release 1.2 commit 5b49d56 (figures from 6aa0280), release 1.1
commit 9905952 (figures from e99e2fd) and release 1.0 commit bc30a21
(figures from a780393). The release notes ("Release notes") give what
changed and why.

Sign-off status
~~~~~~~~~~~~~~~

==================  ================  ========================================
Revision B          Status            Sign-off run
==================  ================  ========================================
Base                signed off        ``SIGNOFF PASS`` on revision B's routed
                                      base database, with its frozen check
                                      against release 1.3 and its goal on the
                                      touched share judged, and the release
                                      run passed
Fast grade          signed off        ``SIGNOFF PASS`` at 800.0 ps, with its
                                      frozen check and its goal on the share
                                      of touched cells judged
Raised              not signed off    ``SIGNOFF OPEN`` on two items of its
                                      ``frozen`` check
==================  ================  ========================================

The two open items of the raised revision are items that the command cannot
judge (section Open items). The raised revision is revision B's base
database, signed off at 909.0 ps in every other check. The project's own
clock report fails on the register skew at SS, TT and FF (section Open
items), so ``make signoff`` as a whole does not pass.

Margin of the SRAM paths
------------------------

The SRAM's setup and the macro's clock-to-output come from its typical view
with a 10% derate. At SS the worst setup slack of the SRAM read path (R2 to
R3) is +308.4, +274.1 and +165.0 ps in the base revision, the raised one
and the fast grade of revision B. That of the SRAM inputs is +132.4, +98.1
and +17.0 ps (``make path-classes`` on the development build of release
1.6, whose layouts the deciding run rebuilt byte for byte). Those slacks
bound how much slower a compiled memory's slow view may be.

The project's own checks
------------------------

The project's own checks cover what sign-off does not measure:

- ``scripts/check_floorplan.py`` (utilization over the L, the empty notch,
  pin sides, macro orientation, chains, routing layers)
- ``scripts/scan_shift`` (a shift through every chain)
- ``scripts/reset_x`` (no control output unknown after reset)
- ``scripts/clock_report.tcl`` (skew, insertion delay and SRAM lead)
- ``scripts/slvt_share.py``
- ``scripts/stall_figure.py``
- the comparison of the hand-off views (``scripts/compare_views``)
- the flow's timing against sign-off's (``scripts/flow_vs_signoff.py``)

Each is seen to fail on a bad case in ``tests/cases/``. ``make signoff``
runs the first six after the command, then
``scripts/compare_frozen_layout.py`` on the fast grade and on revision B
against release 1.3, with the equivalence of the routed netlists and the
change proof (``make change-proof`` and its case) last. In the ``make
signoff`` run of release 1.4 all of them passed but the clock report.

The bench's own checks are bound into the design (``tb/ilb_tb_checks.sv``:
synchronizer outputs, reset values, queue peaks) and run in ``make bench``.
``make bench-cases`` shows each of them failing on a broken copy of the RTL.
The bounds on the FIFO and write-queue read pointers
(``tests/bounds/ilb_pointer_bounds.sv``) run in ``make bench-bounds``, and
``make bench-bounds-case`` shows them failing with every bound one entry
short.

Open items
----------

``signoff/pending`` lists what sign-off judges and does not pass, and the
project's own checks that miss.

Clock tree
~~~~~~~~~~

The register skew (``make clock-report``) is 35.7 ps at SS, 37.3 ps at TT
and 40.4 ps at FF against the plan's 30 ps. The insertion delay (286.3 ps at
TT) and the SRAM lead meet the plan, and sign-off's own clock checks pass.
The tree is of one Vt flavour and spreads alike at the three corners.
Routing the clock nets ahead of the signals took 4 to 5 ps off release 1.2's
skew, and revision B's change, which keeps the tree, left it as it was. The latest registers sit behind the widest gates of pairs 4 and 5,
queue entries whose registers span 150 to 195 um, which only the builder's
copies of the gate reach without a buffer level. Seven attempts for release
1.3 are recorded in the run record "Clock tree attempts for release 1.3",
and eight earlier trials in "Clock tree of one flavour".

Clock power
~~~~~~~~~~~

The tree costs 5.3 mW at TT (``make clock-power``), against 3.2 mW in
release 1.0. Everything above the clock gates runs at the full clock rate,
and the 432 copies of the gates, their clock inputs and the buffers that
feed them took the 2.0 mW that release 1.1 added (run record "Clock tree
and hold reading of release 1.2"). Trees with fewer copies saved 0.6 to
1.3 mW by the estimate, but each lost the insertion delay or the SRAM lead.
The hold buffers, which release 1.1 had raised from 4,198 to 5,111, are now
3,543. The registers on port paths stay within 22.4 ps of the mean arrival.

Raised revision
~~~~~~~~~~~~~~~

Revision B's raised revision is revision B's metal-only database at
909.0 ps, and its ECO round must not repair with anything but spares and
wires (``make eco`` fails otherwise). Its round touched no cell in release
1.5. ``signoff/ilb_b_raised.toml`` judges it against base S with the keep
list of revision B's base (``base_layers``, ports, pins, pin order, outline,
clock tree, M8, M9 and V8), so its ``frozen`` check and the goal on touched
cells both judge it, and pass.

Release 1.4 listed the same two items of revision B's raised revision as
``tool:`` rows: its frozen check started from revision B's own database,
which the round had left as it was, and stopped with "frozen.start is the
final layout itself". That was not a limit of the command. The raised
database differed from release 1.3's routed DEF, which all of revision B
came from, and a frozen check from there with the keep list of revision B's
base would have judged it. Release 1.5 repeats this for no revision of
revision B. The two rows of revision A's raised revision (``ilb_raised``)
stay in ``signoff/pending`` as they are, since revision A's raised database
is its own base database.

Mutants
~~~~~~~

Survivor 90 (the first prefetch return flag without its asynchronous reset)
changes no port and no kit cell's pin in functional mode, so no bench of the
flattened netlist can see it. The bench's own reset check finds it on the
RTL (``make bench-cases``), from an all-ones start and in the four-state
simulator, but not in Verilator from a zero start.

DRC
~~~

Each draw reads 198 clips of the die's box of 33 by 30 windows, of which 750
lie on the L. Three draws of release 1.4 (the default and
seeds 2 and 3) read 322 of those 750 windows, placed by their wires, and 94
of the 134 windows that hold revision B's changed cells or rerouted wires.
``scripts/drc_windows.py`` gives these counts from the draws' folders and the
base's and revision's DEFs.

Decaps
~~~~~~

Until release 1.4 the ECO stages refilled the die with the flow's fillers
alone, while the base's fill step also places the platform's SLVT decaps. So
release 1.3's fast grade has none of the base's 5,792 decap cells. Release
1.4's stages refill with the same masters as the base, and revision B keeps
5,789 of them. No sign-off check reads decaps, and the static drop does not
depend on them.

IR drop of the banks
~~~~~~~~~~~~~~~~~~~~

The ``ir`` check gives each SRAM bank its Liberty power on the workload
(2.98 mW) plus the 3 mW of the limits, about 6 mW in all, twice the
specification's figure. The 7.51 mV of release 1.3 are therefore on the
safe side.
