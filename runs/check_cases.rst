Placement checks on bad inputs
==============================

The checks after placement (``flow/check_place.tcl``) and the floorplan
check (``scripts/check_floorplan.py``) were each run once on a bad input,
with ``make check-cases``, after ``make place``. The inputs are in
``tests/cases``. Each placement fault is applied to the placed database
before the checks run, and the target fails if a check passes or fails with
another message.

======================  ====================================  ===========================================
Case                    Bad input                             Failure seen
======================  ====================================  ===========================================
unconstrained_port      a new output port without a delay     ``FAIL: 1 unconstrained endpoints``
unmatched_constraint    a false path to a missing port        ``FAIL: 2 constraint warnings while reading``
illegal_macro           a bank moved onto its neighbour       ``FAIL: macro ... overlaps ...``, and off the
                                                              M4 track grid
unconnected_supply      a bank's VDD pin disconnected         ``FAIL: 1 supply pins are not on a supply net``
notch_cell              a small DEF with a cell in the notch  ``FAIL: no cell in the notch: in_notch``
signal_layers           settings with signals up to M9        ``FAIL: signal routing within M1 to M7``
======================  ====================================  ===========================================

All six failed as expected. The small DEF also fails the checks that need a
full design (utilization, banks, straps, chains), which the case accepts.

Not covered
-----------

No bad input was made for the chain checks (a chain ending on a
synchronizer's first stage, a chain across both clocks), for the pin sides or
for the keep-outs. The stitching script itself moves a synchronizer's first
stage away from the end of a chain, and did so for chain 7.
