# Interleave buffer sign-off, revision B's extra bench

# Bench checks that reach inside the design
# The synchronizer and reset checks of ilb_tb_checks.sv are bound into the
# design, which the main bench may not do, so they run as a bench of their
# own. A release counts the main bench alone. Revision B's bench is the
# patched copy in the build.
[[extra_bench]]
top = "ilb_tb"
files = ["build/rev_b/tb/ilb_tb.sv", "build/rev_b/tb/ilb_tb_checks.sv"]
inc = ["build/rev_b/tb"]
plusargs = ["+test=apb_regs"]
