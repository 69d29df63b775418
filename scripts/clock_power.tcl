# Clock power by part of the tree

proc input { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  puts "clock_power: $name is not set"
  exit 2
}

# The power of each instance comes from sign-off's table of a routed run,
# or is computed here on estimated wires from a workload's activity
set design      [input POWER_DESIGN]
set spef_file   [input POWER_SPEF]
set table_file  [input POWER_TABLE none]
set activity    [input POWER_ACTIVITY none]
set sdc_file    [input POWER_SDC]
set platform    [input PLATFORM_DIR]
set report_file [input POWER_REPORT]
if { ($table_file eq "none") == ($activity eq "none") } {
  puts "clock_power: give POWER_TABLE or POWER_ACTIVITY"
  exit 2
}
foreach file [list $design $sdc_file [expr { $table_file eq "none" ? $activity : $table_file }]] {
  if { ![file exists $file] } {
    puts "clock_power: $file does not exist"
    exit 2
  }
}
if { $spef_file ne "estimate" && ![file exists $spef_file] } {
  puts "clock_power: $spef_file does not exist"
  exit 2
}

source [file join [file dirname [info script]] read_corner.tcl]
puts "clock_power: reading TT libraries and $design"
read_corner_libraries $platform TT
read_layout $platform $design
if { $spef_file eq "estimate" } {
  puts "clock_power: estimating parasitics from the placement"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  read_spef $spef_file
  sta::set_path_divider /
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read the power of every instance, in W
set power [dict create]
if { $table_file ne "none" } {
  puts "clock_power: reading $table_file"
  set handle [open $table_file]
  gets $handle header
  if { $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
    puts "clock_power: unexpected header in $table_file: $header"
    exit 1
  }
  while { [gets $handle line] >= 0 } {
    set fields [split $line \t]
    if { [llength $fields] != 6 } {
      puts "clock_power: unparsed line in $table_file: $line"
      exit 1
    }
    dict set power [lindex $fields 0] [lrange $fields 2 4]
  }
  close $handle
} else {
  # Pins that the workload did not see, such as new clock cells, take the
  # activity that the timer propagates to them
  puts "clock_power: reading $activity"
  namespace eval ::so {}
  source $activity
  foreach inst [sta::network_leaf_instances] {
    dict set power [string map {\\ {}} [get_full_name $inst]] [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
  }
}
puts "clock_power: [dict size $power] instances with power"

proc pair_of { name } {
  if { [regexp {^g_pair\\?\[([0-9]+)\\?\]\.} $name -> pair] } {
    return $pair
  }
  if { [regexp {^clone_[0-9]+_g_pair_([0-9]+)__} $name -> pair] } {
    return $pair
  }
  return -1
}

proc clock_output { cell } {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if { [sta::is_clock $pin] } {
      return $pin
    }
  }
  return ""
}

# Find the cells of the clock network and the sinks below each
set block [ord::get_db_block]
set kind [dict create]
set cell_of [dict create]
proc plain { object } {
  return [string map {\\ {}} [get_full_name $object]]
}
foreach inst [$block getInsts] {
  set cell [get_cells [$inst getName]]
  set out [clock_output $cell]
  if { $out eq "" } {
    continue
  }
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  dict set cell_of $name $cell
  if { [string match ICG* $master] } {
    dict set kind $name [expr { [string match clone_* $name] ? "copy" : "gate" }]
  } else {
    dict set kind $name buffer
  }
}
puts "clock_power: [dict size $kind] cells drive clock nets"

# Give each cell the pairs of the registers below it
proc clock_input { cell } {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [sta::is_clock $pin] } {
      return $pin
    }
  }
  return ""
}

proc clock_driver { cell } {
  set input [clock_input $cell]
  if { $input eq "" } {
    return ""
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    return ""
  }
  set up [plain [get_cells -of_objects $driver]]
  return [expr { [dict exists $::kind $up] ? $up : "" }]
}

set pairs_below [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [dict exists $kind [plain $cell]] } {
    continue
  }
  set pair [pair_of [plain $cell]]
  set name [clock_driver $cell]
  while { $name ne "" } {
    dict set pairs_below $name $pair 1
    set name [clock_driver [dict get $cell_of $name]]
  }
}

# Tell the buffers below a clock gate from those above
set below_gate [dict create]
dict for {name type} $kind {
  if { $type ne "buffer" } {
    continue
  }
  set up [clock_driver [dict get $cell_of $name]]
  while { $up ne "" && [dict get $kind $up] eq "buffer" } {
    set up [clock_driver [dict get $cell_of $up]]
  }
  if { $up ne "" } {
    dict set below_gate $name 1
  }
}

# Sum internal and leakage power by part, and split each driven net's
# switching power between wire and pins, by the TT capacitance
set scene [sta::cmd_scene]
set sums [dict create]
proc add { key value } {
  global sums
  if { ![dict exists $sums $key] } {
    dict set sums $key 0.0
  }
  dict set sums $key [expr { [dict get $sums $key] + $value }]
}
set missing 0
dict for {name type} $kind {
  if { ![dict exists $power $name] } {
    incr missing
    continue
  }
  lassign [dict get $power $name] internal switching leakage
  set pairs [expr { [dict exists $pairs_below $name] ? [dict keys [dict get $pairs_below $name]] : {} }]
  if { [llength $pairs] == 1 } {
    set where "pair [lindex $pairs 0]"
  } elseif { [llength $pairs] == 0 } {
    set where "no register"
  } else {
    set where "trunk"
  }
  if { $type eq "buffer" } {
    set part [expr { [dict exists $below_gate $name] ? "buffers below gates" : "buffers above gates" }]
  } else {
    set part [expr { $type eq "copy" ? "gate copies" : "clock gates" }]
  }
  if { $type eq "buffer" && [llength $pairs] > 1 } {
    set part "trunk buffers"
  }
  add "$part|cells" 1
  add "$part|internal" $internal
  add "$part|leakage" $leakage
  add "$where|cells" 1
  add "$where|internal" [expr { $internal + $leakage }]

  set net [get_nets -of_objects [clock_output [dict get $cell_of $name]]]
  set wire [$net wire_capacitance $scene max]
  set pins [$net pin_capacitance $scene max]
  set total [expr { $wire + $pins }]
  if { $total <= 0 } {
    continue
  }
  add "wires|switching" [expr { $switching * $wire / $total }]
  add "pins|switching" [expr { $switching * $pins / $total }]
  add "[expr { [dict exists $below_gate $name] || $type ne "buffer" ? "gated" : "free" }] nets|switching" $switching

  # Share the pins' part out by the kind of load, by Liberty capacitance
  set loads {}
  set sum 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set port [$load liberty_port]
    if { $port eq "NULL" } {
      lappend loads "other loads" 0.0
      continue
    }
    set cap [$port capacitance $scene max]
    set owner [get_cells -of_objects $load]
    set owner_name [plain $owner]
    if { [dict exists $kind $owner_name] } {
      set load_kind [expr { [dict get $kind $owner_name] eq "buffer" ? "buffer inputs" : "gate and copy clock inputs" }]
    } elseif { [string match fakeram* [get_property $owner ref_name]] } {
      set load_kind "SRAM clock pins"
    } else {
      set load_kind "register clock pins"
    }
    lappend loads $load_kind $cap
    set sum [expr { $sum + $cap }]
  }
  if { $sum > 0 } {
    foreach {load_kind cap} $loads {
      add "$load_kind|switching" [expr { $switching * $pins / $total * $cap / $sum }]
      add "$load_kind|count" 1
    }
  }
  add "$where|switching" $switching
  add "wires|cap" $wire
  add "pins|cap" $pins
}
if { $missing > 0 } {
  puts "clock_power: $missing clock cells have no power in $table_file"
  exit 1
}

# Report in mW
set report [open $report_file w]
proc line { handle text } {
  puts $handle $text
  puts $text
}
line $report "Clock power at TT on the workload ([file tail $design], parasitics [file tail $spef_file])"
line $report ""
line $report [format "%-26s %6s %10s %10s %10s" part cells internal leakage total]
set total 0.0
foreach part {"trunk buffers" "buffers above gates" "buffers below gates" "clock gates" "gate copies"} {
  if { ![dict exists $sums "$part|cells"] } {
    continue
  }
  set internal [expr { [dict get $sums "$part|internal"] * 1e3 }]
  set leakage [expr { [dict get $sums "$part|leakage"] * 1e3 }]
  set total [expr { $total + $internal + $leakage }]
  line $report [format "%-26s %6d %10.3f %10.3f %10.3f" $part [expr { int([dict get $sums "$part|cells"]) }] \
    $internal $leakage [expr { $internal + $leakage }]]
}
foreach part {wires pins} {
  set switching [expr { [dict get $sums "$part|switching"] * 1e3 }]
  set total [expr { $total + $switching }]
  line $report [format "%-26s %6s %10s %10s %10.3f   (%.1f pF)" "clock $part, switching" "" "" "" $switching \
    [expr { [dict get $sums "$part|cap"] * 1e12 }]]
}
line $report [format "%-26s %6s %10s %10s %10.3f" total "" "" "" $total]
line $report ""
line $report "Pins' switching by load, and switching by net"
foreach part {"register clock pins" "SRAM clock pins" "gate and copy clock inputs" "buffer inputs" "other loads"} {
  if { [dict exists $sums "$part|switching"] } {
    line $report [format "%-28s %6d pins %10.3f mW" $part [expr { int([dict get $sums "$part|count"]) }] \
      [expr { [dict get $sums "$part|switching"] * 1e3 }]]
  }
}
foreach part {"free nets" "gated nets"} {
  if { [dict exists $sums "$part|switching"] } {
    line $report [format "%-28s %15s %10.3f mW" "$part, wire and pins" "" [expr { [dict get $sums "$part|switching"] * 1e3 }]]
  }
}
line $report ""
line $report [format "%-14s %6s %12s %12s %10s" where cells "cells, mW" "nets, mW" "total"]
set wheres {}
dict for {key value} $sums {
  lassign [split $key |] where field
  if { $field eq "cells" && ([string match "pair *" $where] || $where in {trunk "no register"}) } {
    lappend wheres $where
  }
}
foreach where [lsort -dictionary $wheres] {
  set cells [expr { [dict get $sums "$where|internal"] * 1e3 }]
  set nets [expr { [dict exists $sums "$where|switching"] ? [dict get $sums "$where|switching"] * 1e3 : 0.0 }]
  line $report [format "%-14s %6d %12.3f %12.3f %10.3f" $where [expr { int([dict get $sums "$where|cells"]) }] \
    $cells $nets [expr { $cells + $nets }]]
}
close $report
puts "clock_power: wrote $report_file"
