# Clock skew, insertion delay and SRAM clock lead

# Inputs from the environment
proc input { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  puts "clock_report: $name is not set"
  exit 2
}

set corner      [input CLOCK_CORNER]
set design      [input CLOCK_DESIGN]
set sdc_file    [input CLOCK_SDC]
set platform    [input PLATFORM_DIR]
set report_file [input CLOCK_REPORT]
set spef_file   [input CLOCK_SPEF none]

# Limits of the plan, in ps
set skew_limit      30.0
set insertion_limit 300.0
set lead_limits     [dict create TT 80.0 FF 60.0]

if { $corner ni {SS TT FF} } {
  puts "clock_report: corner $corner is none of SS, TT and FF"
  exit 2
}
foreach file [list $design $sdc_file] {
  if { ![file exists $file] } {
    puts "clock_report: $file does not exist"
    exit 2
  }
}
if { $spef_file ni {estimate global_route} && ![file exists $spef_file] } {
  puts "clock_report: no parasitics: $spef_file does not exist"
  exit 2
}

# Read the libraries of one corner
puts "clock_report: reading $corner libraries"
source [file join [file dirname [info script]] read_corner.tcl]
read_corner_libraries $platform $corner

# Read the design
puts "clock_report: reading $design"
read_layout $platform $design

# Read parasitics, then the constraints with the tree built
if { $spef_file eq "estimate" } {
  puts "clock_report: estimating parasitics from the placement"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif { $spef_file eq "global_route" } {
  puts "clock_report: estimating parasitics from the global routes"
  source $platform/setRC.tcl
  source $::env(ESTIMATE_RULES_TCL)
  estimate_parasitics -global_routing
} else {
  puts "clock_report: reading $spef_file"
  read_spef $spef_file
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Collect the SRAM masters
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend macro_masters [$master getName]
    }
  }
}

# Midway between the early and the late arrival of a rising clock edge
proc arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early eq "" || $late eq "" || $early > 1e20 || $late > 1e20 } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Tell the pair that an instance belongs to, or -1
proc pair_of { name } {
  if { [regexp {^g_pair\\?\[([0-9]+)\\?\]\.} $name -> pair] } {
    return $pair
  }
  return -1
}

set failures {}
set lines {}
lappend lines "Clock report at $corner ([file tail $design], parasitics: [file tail $spef_file])"
lappend lines ""
lappend lines [format "%-10s %9s %9s %9s %9s %9s" clock registers min_ps max_ps skew_ps mean_ps]

# Registers of each clock, without SRAMs and clock gates
set pair_registers [dict create]
set pair_srams [dict create]
foreach clock {core_clk apb_clk} {
  set times {}
  set missing 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set time [arrival $pin]
    if { $time eq "" } {
      incr missing
      continue
    }
    set pair [pair_of [get_full_name $cell]]
    if { $master in $macro_masters } {
      dict lappend pair_srams $pair [list [get_full_name $pin] $time]
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if { [sta::is_clock $out] } {
        set gate 1
      }
    }
    if { $gate } {
      continue
    }
    lappend times $time
    if { $clock eq "core_clk" && $pair >= 0 } {
      dict lappend pair_registers $pair $time
    }
  }
  if { $missing > 0 } {
    lappend failures "$clock: $missing register clock pins have no arrival"
  }
  if { [llength $times] == 0 } {
    lappend failures "$clock: no register found"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set skew [expr { $high - $low }]
  lappend lines [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" $clock [llength $times] $low $high $skew $mean]
  puts "clock_report: $clock has [llength $times] registers"
  if { $skew > $skew_limit } {
    lappend failures [format "%s: register skew %.1f ps over %.0f ps" $clock $skew $skew_limit]
  }
  if { $corner eq "TT" } {
    if { $high >= $insertion_limit } {
      lappend failures [format "%s: insertion delay %.1f ps not under %.0f ps" $clock $high $insertion_limit]
    }
  }
}

# SRAM clock lead over the registers of the same pair
lappend lines ""
lappend lines [format "%-4s %-48s %9s %13s %9s" pair sram sram_ps registers_ps lead_ps]
if { [dict size $pair_srams] == 0 } {
  lappend failures "no SRAM clock pin found"
}
foreach pair [lsort -integer [dict keys $pair_srams]] {
  if { ![dict exists $pair_registers $pair] } {
    lappend failures "pair $pair: no register found"
    continue
  }
  set first [tcl::mathfunc::min {*}[dict get $pair_registers $pair]]
  foreach sram [dict get $pair_srams $pair] {
    lassign $sram name time
    set lead [expr { $first - $time }]
    lappend lines [format "%-4d %-48s %9.1f %13.1f %9.1f" $pair $name $time $first $lead]
    if { [dict exists $lead_limits $corner] && $lead < [dict get $lead_limits $corner] } {
      lappend failures [format "pair %d: %s leads by %.1f ps, under %.0f ps" $pair $name $lead [dict get $lead_limits $corner]]
    }
  }
}

# Report and verdict
lappend lines ""
if { [llength $failures] == 0 } {
  lappend lines "PASS: limits met at $corner"
} else {
  foreach failure $failures {
    lappend lines "FAIL: $failure"
  }
}
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
exit [expr { [llength $failures] > 0 }]
