Release notes
=============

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

Verdicts
--------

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
--------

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
     - ``eco/``, ``runs/eco_raised.rst``
   * - Sign-off configurations and pending items
     - ``signoff/``
   * - Hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
       SDC)
     - ``make handoff``, compared with the block in
       ``runs/handoff_views.rst``

Open at release
---------------

- The clock tree misses the plan at TT: register skew 41.8 ps against
  30 ps and insertion delay 335.9 ps against 300 ps (``make clock-report``).
  Sign-off's own clock checks pass. ``runs/clock_tree_extraction.rst``
  gives the cause and the trials.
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

