# Checks after placement

# Take the inputs from the Makefile
set placed_odb  $::env(PLACED_ODB)
set sdc_file    $::env(CHECK_SDC)
set reports_dir $::env(CHECK_REPORTS)
file mkdir $reports_dir

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $placed_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures {}
proc fail { message } {
  upvar failures failures
  lappend failures $message
  puts "FAIL: $message"
}

# Read the constraints; any warning means a constraint that matches nothing
puts "Check: constraints"
with_output_to_variable sdc_messages {
  read_sdc $sdc_file
  if { [info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) != "" } {
    read_sdc $::env(CHECK_EXTRA_SDC)
  }
}
puts -nonewline $sdc_messages
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $sdc_messages]
if { $sdc_warnings > 0 } {
  fail "$sdc_warnings constraint warnings while reading $sdc_file"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Apply a fault for the failure tests
if { [info exists ::env(CHECK_FAULT_TCL)] && $::env(CHECK_FAULT_TCL) != "" } {
  puts "Applying fault: $::env(CHECK_FAULT_TCL)"
  source $::env(CHECK_FAULT_TCL)
}

# Find unconstrained endpoints
puts "Check: unconstrained endpoints"
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints
}
puts -nonewline $setup_messages
if { [regexp {There (is|are) ([0-9]+) unconstrained endpoint} $setup_messages -> verb count] } {
  fail "$count unconstrained endpoints"
} elseif { [string trim $setup_messages] != "" } {
  fail "check_setup printed what this check does not read"
}

# Check the macros: fixed, inside the core, apart, on rows and M4 tracks
puts "Check: macros"
# The database keeps the core as a box, so the L-shaped core is the die
# outline moved inward by the core margin, edge by edge
set die_points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend die_points {*}$point
}
set margin [expr { ([[$block getCoreArea] xMin] - [[$block getDieArea] xMin]) / double($dbu) }]
set vertex_count [expr { [llength $die_points] / 2 }]
set signed_area 0
for { set i 0 } { $i < $vertex_count } { incr i } {
  set j [expr { ($i + 1) % $vertex_count }]
  set signed_area [expr { $signed_area + [lindex $die_points [expr { 2 * $i }]] * [lindex $die_points [expr { 2 * $j + 1 }]] \
    - [lindex $die_points [expr { 2 * $j }]] * [lindex $die_points [expr { 2 * $i + 1 }]] }]
}
set turn [expr { $signed_area > 0 ? 1 : -1 }]
set core_points {}
for { set i 0 } { $i < $vertex_count } { incr i } {
  set h [expr { ($i + $vertex_count - 1) % $vertex_count }]
  set j [expr { ($i + 1) % $vertex_count }]
  lassign [lrange $die_points [expr { 2 * $h }] [expr { 2 * $h + 1 }]] xh yh
  lassign [lrange $die_points [expr { 2 * $i }] [expr { 2 * $i + 1 }]] xi yi
  lassign [lrange $die_points [expr { 2 * $j }] [expr { 2 * $j + 1 }]] xj yj
  set x [expr { $xi / double($dbu) }]
  set y [expr { $yi / double($dbu) }]
  foreach {dx dy} [list [expr { $xi - $xh }] [expr { $yi - $yh }] [expr { $xj - $xi }] [expr { $yj - $yi }]] {
    set length [expr { hypot($dx, $dy) }]
    set x [expr { $x - $turn * $margin * $dy / $length }]
    set y [expr { $y + $turn * $margin * $dx / $length }]
  }
  lappend core_points $x $y
}
puts "Core outline: $core_points"
set macro_boxes {}
set core_x0 [expr { round([lindex $core_points 0] * $dbu) }]
set core_y0 [expr { round([lindex $core_points 1] * $dbu) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitchY]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if { $status != "FIRM" && $status != "LOCKED" && $status != "COVER" } {
    fail "macro $name is $status, not fixed"
  }
  set box [$inst getBBox]
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { ([$box yMin] - $core_y0) % $row_height != 0 || [$box yMin] % $m4_pitch != 0 } {
    fail "macro $name at y [expr { [$box yMin] / double($dbu) }] is off the row or M4 track grid"
  }
}
proc inside_outline { x y points dbu } {
  # Ray casting over the outline polygon
  set inside 0
  set count [expr { [llength $points] / 2 }]
  for { set i 0 } { $i < $count } { incr i } {
    set j [expr { ($i + 1) % $count }]
    set xi [expr { [lindex $points [expr { 2 * $i }]] * $dbu }]
    set yi [expr { [lindex $points [expr { 2 * $i + 1 }]] * $dbu }]
    set xj [expr { [lindex $points [expr { 2 * $j }]] * $dbu }]
    set yj [expr { [lindex $points [expr { 2 * $j + 1 }]] * $dbu }]
    if { ($yi > $y) != ($yj > $y) } {
      set cross [expr { $xi + ($y - $yi) * ($xj - $xi) / double($yj - $yi) }]
      if { $x < $cross } {
        set inside [expr { !$inside }]
      }
    }
  }
  return $inside
}
foreach macro $macro_boxes {
  lassign $macro name x0 y0 x1 y1
  foreach {x y} [list [expr { $x0 + 1 }] [expr { $y0 + 1 }] [expr { $x1 - 1 }] [expr { $y0 + 1 }] \
                      [expr { $x1 - 1 }] [expr { $y1 - 1 }] [expr { $x0 + 1 }] [expr { $y1 - 1 }]] {
    if { ![inside_outline $x $y $core_points $dbu] } {
      fail "macro $name leaves the core"
      break
    }
  }
  foreach other $macro_boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if { $other_name != $name && $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 } {
      fail "macro $name overlaps $other_name"
    }
  }
}

# Check that every supply pin is on its net and both nets are joined
puts "Check: supplies"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr unconnected
      if { $unconnected <= 10 } {
        puts "  unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $unconnected > 0 } {
  fail "$unconnected supply pins are not on a supply net"
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -error_file $reports_dir/${net_name}_grid.rpt } message] } {
    fail "supply net $net_name: $message"
  }
}

# Check placement legality
puts "Check: placement"
if { [catch { check_placement -verbose -report_file_name $reports_dir/placement.rpt } message] } {
  fail "placement: $message"
}

# Time the slow corner with placement parasitics
puts "Timing"
estimate_parasitics -placement
set setup_wns [expr { [sta::worst_slack_cmd max] * 1e12 }]
set setup_tns [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
set hold_wns  [expr { [sta::worst_slack_cmd min] * 1e12 }]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports_dir/setup_paths.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports_dir/register_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports_dir/hold_paths.rpt
report_tns -digits 1
report_wns -digits 1

# Count cells and utilization over the L-shaped core
set core_area 0.0
set count [expr { [llength $core_points] / 2 }]
for { set i 0 } { $i < $count } { incr i } {
  set j [expr { ($i + 1) % $count }]
  set core_area [expr { $core_area + [lindex $core_points [expr { 2 * $i }]] * [lindex $core_points [expr { 2 * $j + 1 }]] \
    - [lindex $core_points [expr { 2 * $j }]] * [lindex $core_points [expr { 2 * $i + 1 }]] }]
}
set core_area [expr { abs($core_area) / 2.0 }]

set cells 0
set taps 0
set flops 0
set scan_flops 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] == "CORE_WELLTAP" || [$master isEndCap] } {
    incr taps
    set tap_area [expr { $tap_area + $area }]
  } elseif { ![$master isFiller] } {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
    if { [$master isSequential] && ![string match ICG* [$master getName]] } {
      incr flops
      if { [string match SDFH* [$master getName]] } {
        incr scan_flops
      }
    }
  }
}
set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]
set slvt_share [expr { 100.0 * $slvt / $cells }]

set figures [open $reports_dir/figures.txt w]
foreach {key value} [list \
  setup_wns_ps [format %.1f $setup_wns] \
  setup_tns_ps [format %.1f $setup_tns] \
  hold_wns_ps [format %.1f $hold_wns] \
  cells $cells \
  flops $flops \
  scan_flops $scan_flops \
  taps $taps \
  slvt_pct [format %.1f $slvt_share] \
  cell_area_um2 [format %.1f $cell_area] \
  tap_area_um2 [format %.1f $tap_area] \
  macro_area_um2 [format %.1f $macro_area] \
  core_area_um2 [format %.1f $core_area] \
  utilization_pct [format %.1f $utilization]] {
  puts $figures "$key $value"
  puts [format "  %-16s %s" $key $value]
}
close $figures

# Hold SLVT to the specification's share
if { $slvt_share > 25.0 } {
  fail "SLVT share [format %.1f $slvt_share]% is over 25%"
}

# Write the placed views, or stop
if { [llength $failures] > 0 } {
  puts "Placement checks: [llength $failures] failed"
  exit 1
}
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_V)
puts "Placement checks: all passed"
