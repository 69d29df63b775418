# Synthesis of ilb

# Take the inputs from the Makefile
set top          $::env(DESIGN_NAME)
set netlist      $::env(SYN_NETLIST)
set stages_dir   $::env(SYN_STAGES)
set reports_dir  $::env(SYN_REPORTS)
set sdc_file     $::env(SYN_SDC)
set wq_depth     $::env(WQ_DEPTH)
set rtl_files    $::env(SYN_RTL_FILES)

# Read the slow-corner libraries, LVT first so that it sets units and flops
foreach lib $::env(SYN_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYN_LEF_FILES) {
  read_lef $lef
}

# Choose the cells
set_dont_use $::env(SYN_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the source, in its polarity, so that flops can be
# swapped for scan flops and the netlist proved against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and build it
set_thread_count $::env(SYN_THREADS)
read_rtl -top $top -parameter WQ_DEPTH=$wq_depth {*}$rtl_files
read_sdc -read_dir $::env(SYN_SDC_DIR) $sdc_file

synthesize -stages $stages_dir

# Write reports and the netlist
report_results > $reports_dir/results.txt
report_cell_usage > $reports_dir/cell_usage.txt
report_estimate > $reports_dir/estimate.txt
report_checks -path_count 20 > $reports_dir/checks.txt
write_netlist $netlist
