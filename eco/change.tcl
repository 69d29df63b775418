# Revision B on the routed base database

set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM
set out_db     $::env(ECO_OUT_DB)
set report_dir $::env(ECO_REPORT_DIR)
set setup_goal $::env(ECO_SETUP_MARGIN)
set hold_goal  $::env(ECO_HOLD_MARGIN)

# Read both corners' libraries
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${suffix}_nldm_*.lib*] 0]
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# Read the database, its wires as sign-off extracts them, and the base's
# constraints
read_db $::env(ECO_START_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Time as sign-off does, where the router's timer differs
if { [info exists ::env(PNR_TIMING_TCL)] } {
  source $::env(PNR_TIMING_TCL)
}

# Report setup and hold with their totals
proc report_timing_totals { label } {
  set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  set setup_total [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
  set hold_total [expr { [sta::total_negative_slack_cmd min] * 1e12 }]
  puts [format "eco: %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $label $setup $setup_total $hold $hold_total]
  return [list $setup $setup_total $hold $hold_total]
}
set before [report_timing_totals "base"]

# Note each cell's master and place, to count what the change touches
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no input"
}

# Trace a data input back through buffers to the net that the logic drives
proc logic_net { net } {
  while { [regexp {^(BUF|HB)} [[[[driver_of $net] getInst] getMaster] getName]] } {
    set net [input_net [[driver_of $net] getInst]]
  }
  return $net
}

# Find lane data bit k, which every FIFO entry of the decoder port loads at
# bit 23+k
proc lane_net { block bit } {
  set lane ""
  foreach entry {0 1 2 3 4} {
    set name "u_dec_port.g_fifo\[$entry\].u_entry.q\[[expr { 23 + $bit }]\]\$_DFF_P_"
    set flop [$block findInst $name]
    if { $flop eq "NULL" } {
      error "eco: no register $name"
    }
    set net [logic_net [[$flop findITerm D] getNet]]
    if { $lane eq "" } {
      set lane $net
    } elseif { $net ne $lane } {
      error "eco: FIFO entries load lane bit $bit from [$lane getName] and [$net getName]"
    }
  }
  return $lane
}

# Find the complement of a lane bit at the input of its inverter
proc lane_complement { net } {
  set inst [[driver_of $net] getInst]
  if { [regexp {^INV} [[$inst getMaster] getName]] } {
    return [input_net $inst]
  }
  return ""
}

proc pin_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Name new objects as the netlist names its others, with the brackets
# escaped, so that the SPEF and the readers of every view take each name whole
proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc new_net { block name } {
  return [odb::dbNet_create $block [escaped $name]]
}

proc new_inst { block master_name name x y } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Slew at SS of a cell's output
proc output_slew { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]]
      if { [llength $pin] == 1 } {
        return [get_property $pin slew_max]
      }
    }
  }
  error "eco: no timing pin for the output of [$inst getName]"
}

# Take out the fill so that the new cells find room beside their loads
remove_fillers
global_route -start_incremental

# Clamp each nibble of the lane data
# Bit 0 of a nibble becomes b0 | (b3 & ~b2 & ~b1), so 4'b1000 reads
# 4'b1001 and every other value passes. The lane bits leave the lane OR
# through inverters, whose inputs give ~b1 and ~b2 without a new cell.
set changed_nets {}
set new_cells {}
set driver_slews [dict create]
set targets [dict create]
set longest_input 0
for { set nibble 0 } { $nibble < 64 } { incr nibble } {
  set bit0 [lane_net $block [expr { 4 * $nibble }]]
  set bit1 [lane_net $block [expr { 4 * $nibble + 1 }]]
  set bit2 [lane_net $block [expr { 4 * $nibble + 2 }]]
  set bit3 [lane_net $block [expr { 4 * $nibble + 3 }]]
  set not1 [lane_complement $bit1]
  set not2 [lane_complement $bit2]
  set not0 [lane_complement $bit0]
  foreach net [list $bit0 $bit1 $bit2 $bit3 $not0 $not1 $not2] {
    if { $net ne "" } {
      set driver [[driver_of $net] getInst]
      if { ![dict exists $driver_slews [$driver getName]] } {
        dict set driver_slews [$driver getName] [output_slew $driver]
      }
    }
  }

  # Place the clamp at the middle of the loads that it takes over
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$bit0 getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      lassign [pin_location $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  set x [expr { $sum_x / [llength $loads] }]
  set y [expr { $sum_y / [llength $loads] }]

  set clamped [new_net $block "u_dec_port.lane_clamped\[[expr { 4 * $nibble }]\]"]
  set name "u_dec_port.g_clamp\[$nibble\].u_clamp"
  if { $not1 ne "" && $not2 ne "" } {
    set clamp [new_inst $block AO31x2_ASAP7_75t_L $name $x $y]
    [$clamp findITerm A1] connect $bit3
    [$clamp findITerm A2] connect $not1
    [$clamp findITerm A3] connect $not2
    lappend changed_nets $not1 $not2
  } else {
    set low [new_net $block "u_dec_port.lane_low_zero\[$nibble\]"]
    set nor [new_inst $block NOR2xp33_ASAP7_75t_L "u_dec_port.g_clamp\[$nibble\].u_low_zero" $x $y]
    [$nor findITerm A] connect $bit1
    [$nor findITerm B] connect $bit2
    [$nor findITerm Y] connect $low
    lappend new_cells $nor
    dict set targets [$nor getName] [list $x $y]
    set clamp [new_inst $block AO21x2_ASAP7_75t_L $name $x $y]
    [$clamp findITerm A1] connect $bit3
    [$clamp findITerm A2] connect $low
    lappend changed_nets $bit1 $bit2 $low
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $clamped
  }
  [$clamp findITerm B] connect $bit0
  [$clamp findITerm Y] connect $clamped
  lappend new_cells $clamp
  lappend changed_nets $bit0 $bit3 $clamped
  dict set targets [$clamp getName] [list $x $y]

  # Give the complement of the clamped bit to the loads of the complement
  # The output register's multiplexer mostly takes the inverted lane bit
  # from the input of its inverter, so those loads get the same function
  # from an inverting twin of the clamp.
  set inverse_loads {}
  if { $not0 ne "" } {
    set inverter [[driver_of $bit0] getInst]
    foreach iterm [$not0 getITerms] {
      if { [$iterm isInputSignal] && [$iterm getInst] ne $inverter } {
        lappend inverse_loads $iterm
      }
    }
  }
  if { [llength $inverse_loads] > 0 } {
    set sum_x 0
    set sum_y 0
    foreach iterm $inverse_loads {
      lassign [pin_location $iterm] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set inverse_x [expr { $sum_x / [llength $inverse_loads] }]
    set inverse_y [expr { $sum_y / [llength $inverse_loads] }]
    set clamped_low [new_net $block "u_dec_port.lane_clamped_n\[[expr { 4 * $nibble }]\]"]
    set inverse_name "u_dec_port.g_clamp\[$nibble\].u_clamp_n"
    if { [$clamp getMaster] eq [[ord::get_db] findMaster AO31x2_ASAP7_75t_L] } {
      set inverse [new_inst $block AOI31xp67_ASAP7_75t_L $inverse_name $inverse_x $inverse_y]
      [$inverse findITerm A2] connect $not1
      [$inverse findITerm A3] connect $not2
    } else {
      set inverse [new_inst $block AOI21xp5_ASAP7_75t_L $inverse_name $inverse_x $inverse_y]
      [$inverse findITerm A2] connect $low
    }
    [$inverse findITerm A1] connect $bit3
    [$inverse findITerm B] connect $bit0
    [$inverse findITerm Y] connect $clamped_low
    foreach iterm $inverse_loads {
      $iterm disconnect
      $iterm connect $clamped_low
    }
    lappend new_cells $inverse
    lappend changed_nets $not0 $clamped_low
    dict set targets [$inverse getName] [list $inverse_x $inverse_y]
  }

  # Note how far the lane bits travel to the clamp
  lassign [pin_location [driver_of $bit0]] driver_x driver_y
  set distance [expr { (abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0 }]
  set longest_input [expr { max($longest_input, $distance) }]
}
puts [format "eco: %d clamp cells on 64 nibbles, lane bit 0 at most %.1f um from its clamp" \
  [llength $new_cells] $longest_input]

# Legalize the new and resized cells alone
proc legalize_changed { block start_cells } {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start_cells $name] && [$inst getPlacementStatus] eq "PLACED" && \
         [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_changed $block $start_cells
set largest_shift 0
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set largest_shift [expr { max($largest_shift, (abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0) }]
}
puts [format "eco: new cells placed at most %.2f um from the middle of their loads" $largest_shift]

# Route the given nets again, and extract the layout as sign-off does, from a
# DEF in a session of its own, at both corners
set rerouted [dict create]
proc route_again { nets pass } {
  global rerouted report_dir
  set count 0
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
    incr count
  }
  puts "eco: pass $pass routes $count nets again"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/change_drc_$pass.rpt -verbose 1
  set def_file $report_dir/change.def
  set spef_file $report_dir/change.spef
  write_def $def_file
  exec env EXTRACT_DEF=$def_file EXTRACT_SPEF=$spef_file \
    $::env(EXTRACT_EXE) -exit -no_init $::env(ECO_EXTRACT_TCL) >& $report_dir/change_extract.log
  file delete $def_file
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
}
route_again $changed_nets 1

# Size up the lane drivers that the clamps slowed
# A lane bit that feeds a clamp carries one or two more loads, and the lane
# OR's smallest inverters then lose their edge rate. Each driver whose slew
# at SS grew by more than 25 ps moves to at least twice its drive, and the
# nets on its pins are routed again.
proc drive_of { master } {
  if { ![regexp {x(p?)(\d+)(?:p(\d+))?f?_ASAP7_75t_} $master -> fraction whole part] } {
    return 0
  }
  if { $fraction eq "p" } {
    return "0.$whole"
  }
  return [expr { $whole + ($part eq "" ? 0 : "0.$part") }]
}
proc larger_master { master } {
  if { ![regexp {^(.*?)x[p0-9]+f?(_ASAP7_75t_[A-Z]+)$} $master -> family suffix] } {
    return ""
  }
  set drive [drive_of $master]
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if { ![regexp "^${family}x\[p0-9\]+f?${suffix}\$" $name] } {
        continue
      }
      set candidate_drive [drive_of $name]
      if { $candidate_drive >= 2 * $drive && $candidate_drive < $best_drive } {
        set best $name
        set best_drive $candidate_drive
      }
    }
  }
  return $best
}
set resized_drivers 0
for { set pass 2 } { $pass <= 3 } { incr pass } {
  set slowed {}
  dict for {name slew_before} $driver_slews {
    set inst [$block findInst $name]
    if { [output_slew $inst] > $slew_before + 25.0 && [larger_master [[$inst getMaster] getName]] ne "" } {
      lappend slowed $inst
    }
  }
  if { [llength $slowed] == 0 } {
    break
  }
  global_route -start_incremental
  set nets {}
  foreach inst $slowed {
    $inst swapMaster [[ord::get_db] findMaster [larger_master [[$inst getMaster] getName]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend nets $net
      }
    }
  }
  incr resized_drivers [llength $slowed]
  puts "eco: pass $pass sizes up [llength $slowed] lane drivers"
  legalize_changed $block $start_cells
  route_again [lsort -unique $nets] $pass
}
filler_placement $::env(FILL_CELLS)
global_connect
set after [report_timing_totals "revision B"]

# Check the paths through the change
# Every path that the change touches ends at a FIFO entry or the output
# register of the decoder port. Under the margins, the clamps move to SLVT,
# the one repair that keeps their place and wires.
proc change_endpoints { } {
  set pins {}
  foreach cell [all_registers -cells] {
    if { [regexp {^u_dec_port\.(g_fifo\[\d\]\.u_entry|u_output)\.q\[\d+\]} [get_full_name $cell]] } {
      lappend pins [get_pins -of_objects $cell -filter "name == D"]
    }
  }
  return $pins
}
proc worst_of { pins property } {
  set worst 1e9
  foreach pin $pins {
    set worst [expr { min($worst, [get_property $pin $property]) }]
  }
  return $worst
}
set endpoints [change_endpoints]
set change_setup [worst_of $endpoints slack_max]
set change_hold [worst_of $endpoints slack_min]
puts [format "eco: decoder port's lane endpoints (%d): setup %.1f ps, hold %.1f ps" \
  [llength $endpoints] $change_setup $change_hold]
set swapped 0
if { $change_setup < $setup_goal } {
  foreach inst $new_cells {
    set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} [[$inst getMaster] getName]]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
  }
  set change_setup [worst_of $endpoints slack_max]
  puts [format "eco: %d clamps moved to SLVT: setup %.1f ps" $swapped $change_setup]
}
if { $change_setup < $setup_goal || $change_hold < $hold_goal } {
  report_checks -path_delay max -fields {fanout cap slew} -digits 1
  puts [format "eco: the change's paths miss the margins (setup %.1f < %s or hold %.1f < %s ps)" \
    $change_setup $setup_goal $change_hold $hold_goal]
  exit 1
}

# Count the touched cells against the base. Fill, decap and tap cells and
# the SRAMs are left out, as sign-off leaves them out of its count of placed
# cells.
proc physical { master } {
  return [regexp {^(FILLER|DECAP|TAPCELL|fakeram)} $master]
}
set added 0
set resized 0
set moved 0
set removed 0
set names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names $name 1
  if { [physical [[$inst getMaster] getName]] } {
    continue
  }
  if { ![dict exists $start_cells $name] } {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
  } elseif { $location ne [$inst getLocation] } {
    incr moved
  }
}
set cells 0
dict for {name entry} $start_cells {
  if { [physical [lindex $entry 0]] } {
    continue
  }
  incr cells
  if { ![dict exists $names $name] } {
    incr removed
  }
}
set touched [expr { $added + $resized + $moved + $removed }]
puts [format "eco: the change touched %d of %d cells (%.2f%%): %d added, %d resized, %d moved, %d removed, %d nets routed again" \
  $touched $cells [expr { 100.0 * $touched / $cells }] $added $resized $moved $removed [dict size $rerouted]]

# Record the change
set record [open $::env(ECO_RECORD) w]
puts $record "setup_wns_before_ps,setup_tns_before_ps,hold_wns_before_ps,hold_tns_before_ps,setup_wns_after_ps,setup_tns_after_ps,hold_wns_after_ps,hold_tns_after_ps,change_setup_ps,change_hold_ps,cells,added,resized,moved,removed,nets_rerouted,largest_shift_um,longest_input_um,clamps_slvt,drivers_resized"
puts $record [format "%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%d,%d,%d,%d,%d,%d,%.2f,%.1f,%d,%d" \
  {*}$before {*}$after $change_setup $change_hold $cells $added $resized $moved $removed \
  [dict size $rerouted] $largest_shift $longest_input $swapped $resized_drivers]
close $record

# Hand the database to the flow's final report and GDS merge
write_db $out_db
write_sdc [file rootname $out_db].sdc
