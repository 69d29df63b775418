# Setup slack by path class

# Inputs from the environment
proc input { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  puts "path_classes: $name is not set"
  exit 2
}

set corner      [input PATHS_CORNER]
set design      [input PATHS_DESIGN]
set spef_file   [input PATHS_SPEF]
set sdc_file    [input PATHS_SDC]
set platform    [input PLATFORM_DIR]
set report_file [input PATHS_REPORT]
if { [info exists ::env(PATHS_PERIOD)] && $::env(PATHS_PERIOD) ne "" } {
  set ::env(CORE_PERIOD) $::env(PATHS_PERIOD)
}

foreach file [list $design $sdc_file {*}[expr { $spef_file eq "global_route" ? {} : [list $spef_file] }]] {
  if { ![file exists $file] } {
    puts "path_classes: $file does not exist"
    exit 2
  }
}

# Read the libraries of one corner
puts "path_classes: reading $corner libraries"
source [file join [file dirname [info script]] read_corner.tcl]
read_corner_libraries $platform $corner

# Read the routed design, its parasitics and the constraints
puts "path_classes: reading $design"
read_layout $platform $design
if { $spef_file eq "global_route" } {
  puts "path_classes: estimating parasitics from the global routes"
  source $platform/setRC.tcl
  source $::env(ESTIMATE_RULES_TCL)
  estimate_parasitics -global_routing
} else {
  puts "path_classes: reading $spef_file"
  read_spef $spef_file
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Split the registers into SRAMs and flops
set macros {}
set flops {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { [[$inst getMaster] isBlock] } {
    lappend macros $cell
  } else {
    lappend flops $cell
  }
}
if { [llength $macros] == 0 || [llength $flops] == 0 } {
  puts "path_classes: found [llength $macros] SRAMs and [llength $flops] flops"
  exit 1
}
puts "path_classes: [llength $macros] SRAMs, [llength $flops] flops"

# Take the flops' data inputs, leaving out the asynchronous resets, whose
# recovery checks are paths of their own
set data_pins {}
foreach pin [get_pins -of_objects $flops -filter "direction == input"] {
  if { ![regexp {/(CLK|RESETN|SETN)$} [get_full_name $pin]] } {
    lappend data_pins $pin
  }
}

# Take the clock gates' enables, whose checks are clock gating checks
set enable_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
if { [llength $enable_pins] == 0 } {
  puts "path_classes: found no clock gate enable"
  exit 1
}

# Find the worst setup path of each class over all path groups
set classes [list \
  register_to_register [list -from $flops -to $data_pins] \
  register_to_sram     [list -from $flops -to $macros] \
  sram_to_register     [list -from $macros -to $data_pins] \
  input_to_register    [list -from [all_inputs] -to $data_pins] \
  register_to_output   [list -from $flops -to [all_outputs]] \
  to_clock_gate        [list -to $enable_pins]]
set out [open $report_file w]
puts $out "class,slack_ps,startpoint,endpoint"
foreach {class range} $classes {
  set paths [find_timing_paths {*}$range -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts "path_classes: no $class path"
    exit 1
  }
  set path [lindex $paths 0]
  foreach candidate $paths {
    if { [get_property $candidate slack] < [get_property $path slack] } {
      set path $candidate
    }
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%s,%.1f,%s,%s" $class $slack $start $end]
  puts [format "path_classes: %-20s %7.1f ps  %s -> %s" $class $slack $start $end]
}
close $out
