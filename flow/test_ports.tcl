# Test controls in the flow

# Free scan_en and scan_mode for the flow. The functional constraints hold
# them at 0 by case analysis, which leaves their nets without slew repair and
# the scan enable without hold repair, though sign-off times shift mode too.
# Only their early arrival is given, so that no setup path starts there.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $test_ports
set_input_delay {*}[at_mean_arrival apb_clk] -min 0.0 -add_delay $test_ports
