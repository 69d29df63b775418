# Interleave buffer sign-off, base revision

include = ["signoff/ilb.limits.toml", "signoff/ilb_common.toml", "signoff/ilb_bench_a.toml"]
design = "design.json"

[files]
synth = "build/syn/ilb.v"
def = "build/final/ilb.def"
gds = "build/final/ilb.gds"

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
