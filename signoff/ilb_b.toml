# Interleave buffer sign-off, revision B, base

include = ["signoff/ilb.limits.toml", "signoff/ilb_common.toml", "signoff/ilb_bench_b.toml"]
design = "build/rev_b/design.json"

[files]
synth = "build/syn_b/ilb.v"
def = "build/eco_b/ilb.def"
gds = "build/eco_b/ilb.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power over the sustained part of the workload run
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Frozen against release 1.3's routed base database
# The change adds one clamp cell to each nibble of the decoder port's lanes
# and routes its nets. Ports, pins and their order, outline, clock tree and
# the M8 and M9 supply grid stay as they are; make frozen-layout compares the
# supply nets below M8 and the macros.
[frozen]
start = "build/final/ilb.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V8"]
reason = "revision B is a functional ECO on release 1.3's routed base database"

# Targets of the change
# The change and its repairs touch at most 3% of the placed cells.
[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / placed_cells"
max = 3.0
