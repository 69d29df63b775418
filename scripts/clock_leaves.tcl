# Clock leaves by arrival

proc input { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  puts "clock_leaves: $name is not set"
  exit 2
}

set corner      [input CLOCK_CORNER]
set design      [input CLOCK_DESIGN]
set sdc_file    [input CLOCK_SDC]
set platform    [input PLATFORM_DIR]
set report_file [input CLOCK_LEAVES_REPORT]
set spef_file   [input CLOCK_SPEF estimate]
set shown       [input CLOCK_LEAVES_SHOWN 12]

if { $corner ni {SS TT FF} } {
  puts "clock_leaves: corner $corner is none of SS, TT and FF"
  exit 2
}
foreach file [list $design $sdc_file] {
  if { ![file exists $file] } {
    puts "clock_leaves: $file does not exist"
    exit 2
  }
}

source [file join [file dirname [info script]] read_corner.tcl]
puts "clock_leaves: reading $corner libraries and $design"
read_corner_libraries $platform $corner
read_layout $platform $design

# Take the extracted wires, or estimate them as the tree builder did
if { $spef_file eq "estimate" } {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if { [info exists ::env(ESTIMATE_RULES_TCL)] && $::env(ESTIMATE_RULES_TCL) ne "" } {
    source $::env(ESTIMATE_RULES_TCL)
  }
  estimate_parasitics -placement
} elseif { $spef_file eq "global_route" } {
  source $platform/setRC.tcl
  source $::env(ESTIMATE_RULES_TCL)
  estimate_parasitics -global_routing
} else {
  if { ![file exists $spef_file] } {
    puts "clock_leaves: $spef_file does not exist"
    exit 2
  }
  read_spef $spef_file
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early eq "" || $late eq "" || $early > 1e20 || $late > 1e20 } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc pair_of { name } {
  if { [regexp {^g_pair\\?\[([0-9]+)\\?\]\.} $name -> pair] } {
    return $pair
  }
  return -1
}

# Sum the wire segments of a routed net, in database units
proc routed_length { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || \
         $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
      set last {}
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [$decoder getPoint]
      if { [llength $last] == 2 } {
        incr length [expr { abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]) }]
      }
      set last [lrange $point 0 1]
    }
  }
  return $length
}

# Routed length of a net and its half perimeter
proc wire_um { net_name } {
  set net [[ord::get_db_block] findNet $net_name]
  if { $net == "NULL" } {
    return [list 0.0 0.0]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if { $ok } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if { $ok } {
      lappend xs $x
      lappend ys $y
    }
  }
  set hpwl 0.0
  if { [llength $xs] > 1 } {
    set hpwl [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  }
  return [list [expr { [routed_length $net] / double($dbu) }] $hpwl]
}

# Clock input of a cell of the tree
proc clock_input { cell } {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [sta::is_clock $pin] } {
      return $pin
    }
  }
  return ""
}

proc is_gate { cell } {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if { [sta::is_clock $pin] } {
      return [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]
    }
  }
  return 0
}

# Walk from a leaf net up to the port: each stage is a cell, its master, the
# arrival at its output and the wire of the net that it drives
set stages_of [dict create]
proc stages { net_name } {
  global stages_of
  if { [dict exists $stages_of $net_name] } {
    return [dict get $stages_of $net_name]
  }
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    dict set stages_of $net_name {}
    return {}
  }
  set cell [get_cells -of_objects $driver]
  set input [clock_input $cell]
  set above {}
  if { $input ne "" } {
    set above [stages [get_full_name [get_nets -of_objects $input]]]
  }
  lassign [wire_um $net_name] length hpwl
  set stage [list [get_full_name $cell] [get_property [get_lib_cells -of_objects $cell] name] \
    [arrival $driver] $length $hpwl [is_gate $cell]]
  set result [concat $above [list $stage]]
  dict set stages_of $net_name $result
  return $result
}

# Group the core clock's registers by their leaf net
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend macro_masters [$master getName]
    }
  }
}
set leaves [dict create]
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if { $master in $macro_masters || [is_gate $cell] } {
    continue
  }
  set time [arrival $pin]
  if { $time eq "" } {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  dict lappend leaves $net [list [get_full_name $cell] $time]
}
puts "clock_leaves: [dict size $leaves] leaf nets"

# Describe each leaf net
set rows {}
dict for {net registers} $leaves {
  set times {}
  set pairs {}
  foreach register $registers {
    lappend times [lindex $register 1]
    set pair [pair_of [lindex $register 0]]
    if { $pair ni $pairs } {
      lappend pairs $pair
    }
  }
  set path [stages $net]
  set gated 0
  foreach stage $path {
    if { [lindex $stage 5] } {
      set gated 1
    }
  }
  set pair [expr { [llength $pairs] == 1 ? [lindex $pairs 0] : "mixed" }]
  lappend rows [list $net $pair $gated [llength $path] [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $path]
}

# Spread by pair, gated and ungated apart
set lines {}
lappend lines "Clock leaves at $corner ([file tail $design], parasitics: [file tail $spef_file])"
lappend lines ""
lappend lines [format "%-6s %-7s %6s %9s %9s %9s %9s" pair branch leaves registers min_ps max_ps depth]
set groups [dict create]
foreach row $rows {
  lassign $row net pair gated depth count low high
  set key [list $pair [expr { $gated ? "gated" : "open" }]]
  if { ![dict exists $groups $key] } {
    dict set groups $key [list 0 0 1e30 -1e30 {}]
  }
  lassign [dict get $groups $key] leaves_n registers_n min_t max_t depths
  if { $depth ni $depths } {
    lappend depths $depth
  }
  dict set groups $key [list [expr { $leaves_n + 1 }] [expr { $registers_n + $count }] \
    [expr { min($min_t, $low) }] [expr { max($max_t, $high) }] [lsort -integer $depths]]
}
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key pair branch
  lassign [dict get $groups $key] leaves_n registers_n min_t max_t depths
  lappend lines [format "%-6s %-7s %6d %9d %9.1f %9.1f %9s" $pair $branch $leaves_n $registers_n \
    $min_t $max_t [join $depths ,]]
}

# The earliest and the latest leaves, stage by stage
proc show_leaf { row } {
  lassign $row net pair gated depth count low high path
  set text [format "%s (pair %s, %s, %d registers, %.1f to %.1f ps)" $net $pair \
    [expr { $gated ? "gated" : "open" }] $count $low $high]
  foreach stage $path {
    lassign $stage name master time length hpwl
    append text [format "\n    %-40s %-22s %7.1f ps  wire %6.1f um  hpwl %6.1f um" \
      [string range $name 0 39] $master $time $length $hpwl]
  }
  return $text
}
set by_low [lsort -real -index 5 $rows]
set by_high [lsort -real -decreasing -index 6 $rows]
lappend lines ""
lappend lines "Earliest leaves"
foreach row [lrange $by_low 0 [expr { $shown - 1 }]] {
  lappend lines [show_leaf $row]
}
lappend lines ""
lappend lines "Latest leaves"
foreach row [lrange $by_high 0 [expr { $shown - 1 }]] {
  lappend lines [show_leaf $row]
}

# Masters of the clock cells
set masters [dict create]
dict for {net path} $stages_of {
  foreach stage $path {
    dict set masters [lindex $stage 0] [lindex $stage 1]
  }
}
set counts [dict create]
dict for {name master} $masters {
  dict incr counts $master
}
lappend lines ""
lappend lines "Clock cells"
foreach master [lsort [dict keys $counts]] {
  lappend lines [format "  %-26s %5d" $master [dict get $counts $master]]
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines "\n"]
close $out
set csv [open [file rootname $report_file].csv w]
puts $csv "leaf_net,pair,gated,depth,registers,min_ps,max_ps,leaf_master,leaf_wire_um,leaf_hpwl_um"
foreach row $rows {
  lassign $row net pair gated depth count low high path
  lassign [lindex $path end] name master time length hpwl
  puts $csv [format "%s,%s,%d,%d,%d,%.1f,%.1f,%s,%.1f,%.1f" $net $pair $gated $depth $count $low $high $master $length $hpwl]
}
close $csv
puts [join $lines "\n"]
