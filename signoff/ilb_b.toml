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

# Frozen against base S's routed database
# The change only connects spare cells of the base: every cell, fill and tie
# cell included, keeps its master and place. Ports, pins and their order,
# outline, clock tree and the M8 and M9 supply grid stay as they are; make
# frozen-layout-b compares the supply nets below M8 and the macros.
[frozen]
start = "build/final/ilb.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V8"]
reason = "revision B is a metal-only change on the spare cells of base S's routed database"

# Targets of the change
# The change and its repairs touch at most 3% of the placed cells.
[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / placed_cells"
max = 3.0
