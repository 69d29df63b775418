# Interleave buffer sign-off, revision B, raised revision

include = ["signoff/ilb.limits.toml", "signoff/ilb_common.toml", "signoff/ilb_bench_b.toml"]
design = "build/rev_b/design.json"

[files]
synth = "build/syn_b/ilb.v"
def = "build/eco_b_raised/ilb.def"
gds = "build/eco_b_raised/ilb.gds"

# Modes
# The raised revision runs the core clock at 909.0 ps. The port budgets
# follow the period, and the setup uncertainty stays at the base's 28.3 ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "909.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power over the sustained part of the workload run, at the raised clock
[power]
workload = "+test=workload +period_ns=0.909"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Frozen against base S's routed database
# The raised revision is revision B's metal-only database at the raised
# clock, with any repair made of spare cells and wires. It is judged against
# base S, which every revision of revision B comes from, with the keep list
# of revision B's base.
[frozen]
start = "build/final/ilb.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V8"]
reason = "the raised revision is revision B's metal-only change on base S, timed at 909.0 ps"

# Targets of the raised revision
# The core clock runs at 909.0 ps, and all rounds together touch at most 3%
# of the placed cells.
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / placed_cells"
max = 3.0
