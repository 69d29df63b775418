# Port slacks of the flat block

set corner   $::env(VIEWS_CORNER)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# Read the libraries of one corner
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*] 0]
read_liberty $lib_dir/fakeram_256x128.lib

# Read the routed layout and its parasitics
# The layout comes as DEF, because this timer can't read the router's database.
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef
read_def $::env(VIEWS_DEF)
puts "views: reading $::env(VIEWS_SPEF)"
read_spef $::env(VIEWS_SPEF)

# Read the hand-off constraints
puts "views: reading $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
puts "views: finished reading"

source [file dirname [info script]]/port_table.tcl

# Write the clock arrival at each reference pin of the port delays
# The view's top has no such pin, so its constraints take these times instead.
# Each line also gives the mean arrival at the registers of the pin's clock, by
# the sign-off command's procedure. An arrival asked for before the design is
# timed crashes the timer.
report_checks -path_delay max -format end
source $::env(VIEWS_ARRIVAL_TCL)
set sdc_file [open $::env(VIEWS_SDC)]
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $sdc_file]]]
close $sdc_file
set latency_file [open $::env(VIEWS_LATENCY) w]
foreach clause $references {
  regexp {\{([^\}]+)\}} $clause -> name
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    puts "views: the reference $name is reached by [llength $clocks] clocks, not one"
    exit 1
  }
  set clock [get_name [lindex $clocks 0]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set mean [mean_clock_arrival $clock]
  puts $latency_file "reference\t$name\t$early\t$late\t$clock\t$mean"
  puts "views: reference $name of $clock early [format %.2f $early] late [format %.2f $late],\
    mean arrival [format %.2f $mean]"
}
close $latency_file

write_port_table $::env(VIEWS_TABLE) "flat $corner"
