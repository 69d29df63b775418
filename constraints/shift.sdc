# Interleave buffer, scan shift mode

# Times in ps, capacitances in fF. Shift and slow capture both run at 100 MHz on each clock.
set shift_period 10000.0

# Core clock
create_clock -name core_clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 300.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 300.0 [get_clocks apb_clk]
set_clock_uncertainty -hold 8.0 [get_clocks apb_clk]

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold test mode
# Test mode bypasses the synchronizers and reset synchronizers and opens every clock gate.
# The shift enable stays free, so that both shift and capture paths are timed.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM's Liberty has a typical view only, so its delays take a wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10.0 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Detector port
set det_inputs [get_ports {det_llr_valid det_llr_data* det_llr_first det_llr_tag* det_new_avail det_ext_ready}]
set det_outputs [get_ports {det_llr_ready det_ext_valid det_ext_data* det_ext_first det_ext_new det_ext_tag*}]
set det_budget [expr {0.40 * $shift_period}]
set_input_delay {*}$core_outside -max $det_budget $det_inputs
set_input_delay {*}$core_outside -min 0.0 $det_inputs
set_output_delay {*}$core_outside -max $det_budget $det_outputs
set_output_delay {*}$core_outside -min 0.0 $det_outputs

# Decoder port
set dec_inputs [get_ports {dec_rd_ready dec_wr_valid dec_wr_data* dec_wr_slot* dec_wr_last dec_wr_converged}]
set dec_outputs [get_ports {dec_rd_valid dec_rd_data* dec_rd_first dec_rd_last dec_rd_slot* dec_rd_tag* dec_rd_cw* dec_wr_ready}]
set dec_budget [expr {0.45 * $shift_period}]
set_input_delay {*}$core_outside -max $dec_budget $dec_inputs
set_input_delay {*}$core_outside -min 0.0 $dec_inputs
set_output_delay {*}$core_outside -max $dec_budget $dec_outputs
set_output_delay {*}$core_outside -min 0.0 $dec_outputs

# APB and status
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr sts_irq}]
set_input_delay {*}$apb_outside -max 2500.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan chains
# Chains 0 to 6 shift on the core clock and chain 7 on the APB clock.
set test_budget [expr {0.40 * $shift_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_scan_in [get_ports {scan_in[7]}]
set apb_scan_out [get_ports {scan_out[7]}]
set_input_delay {*}$core_outside -max $test_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $test_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$apb_outside -max $test_budget $apb_scan_in
set_input_delay {*}$apb_outside -min 0.0 $apb_scan_in
set_output_delay {*}$apb_outside -max $test_budget $apb_scan_out
set_output_delay {*}$apb_outside -min 0.0 $apb_scan_out

# Shift enable
# The shift enable reaches the flops of both clocks.
set_input_delay {*}$core_outside -max $test_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max $test_budget [get_ports scan_en] -add_delay
set_input_delay {*}$apb_outside -min 0.0 [get_ports scan_en] -add_delay

# Resets
# Test mode bypasses the reset synchronizers, so each reset reaches its domain's flops directly.
# The tester changes a reset only between capture cycles, so a bound of one shift period from
# the pin holds, and removal is not checked.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The tester holds each reset steady around the capture edges.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between the core and APB clocks
# With the synchronizers bypassed, capture paths run straight between the two clocks. The tester
# pulses one clock at a time in capture, so these paths are bounded by one shift period without
# the trees' latencies.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# One clock is pulsed at a time in capture, so hold between the clocks has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The crossings back to the APB clock are bounded the same way.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# One clock is pulsed at a time in capture, so hold between the clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
