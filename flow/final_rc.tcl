# Final report set-up

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out, so that the supply analysis of the final report can run
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Time as sign-off does, where the router's timer differs. The report still
# reads the router's own extraction, and the Makefile extracts the final
# SPEF again as sign-off does.
if { [info exists ::env(PNR_TIMING_TCL)] } {
  source $::env(PNR_TIMING_TCL)
}
