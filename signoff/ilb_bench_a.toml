# Interleave buffer sign-off, revision A's extra bench

# Bench checks that reach inside the design
# The synchronizer and reset checks of tb/ilb_tb_checks.sv are bound into the
# design, which the main bench may not do, so they run as a bench of their
# own. A release counts the main bench alone.
[[extra_bench]]
top = "ilb_tb"
files = ["tb/ilb_tb.sv", "tb/ilb_tb_checks.sv"]
inc = ["tb"]
plusargs = ["+test=apb_regs"]
