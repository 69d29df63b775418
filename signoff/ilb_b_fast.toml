# Interleave buffer sign-off, revision B, fast grade

include = ["signoff/ilb.limits.toml", "signoff/ilb_common.toml", "signoff/ilb_bench_b.toml"]
design = "build/rev_b/design.json"

[files]
synth = "build/syn_b/ilb.v"
def = "build/eco_b_fast/ilb.def"
gds = "build/eco_b_fast/ilb.gds"

# Modes
# The fast grade runs the core clock at 800.0 ps. The port budgets follow the
# period, and the setup uncertainty stays at the base's 28.3 ps, which is
# more than 3% of 800.0 ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "800.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power over the sustained part of the workload run, at the grade's clock
[power]
workload = "+test=workload +period_ns=0.800"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Frozen against the database of revision B
# The ECO rounds may size, swap Vt, buffer and move cells, so the fast grade
# needs new base layers. Function, ports, pins, outline, clock tree and the
# M8 and M9 supply grid stay as they are; make frozen-layout compares the
# supply nets below M8 and the macros.
[frozen]
start = "build/eco_b/ilb.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V8"]
reason = "the fast grade is a timing ECO on the frozen database of revision B"

# Targets of the fast grade
# The core clock runs at 800.0 ps, and all rounds together touch at most 3%
# of the placed cells.
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / placed_cells"
max = 3.0
