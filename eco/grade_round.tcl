# Timing ECO round of the fast grade

set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM
set round      $::env(ECO_ROUND)
set moves      $::env(ECO_MOVES)
set out_db     $::env(ECO_OUT_DB)
set setup_goal $::env(ECO_SETUP_MARGIN)
set hold_goal  $::env(ECO_HOLD_MARGIN)
set report_dir $::env(ECO_REPORT_DIR)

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

# Read the database, its wires as sign-off extracts them, and the grade's
# constraints. The platform has one set of extraction rules, so both corners
# read the one file.
read_db $::env(ECO_START_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set ::env(CORE_PERIOD) $::env(ECO_PERIOD)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Time as sign-off does, where the router's timer differs
if { [info exists ::env(PNR_TIMING_TCL)] } {
  source $::env(PNR_TIMING_TCL)
}

# Extract the changed layout as sign-off does, from a DEF in a session of its
# own, and read it at both corners
proc extract_round { round } {
  set def_file $::env(ECO_REPORT_DIR)/round$round.def
  set spef_file $::env(ECO_REPORT_DIR)/round$round.spef
  write_def $def_file
  exec env EXTRACT_DEF=$def_file EXTRACT_SPEF=$spef_file \
    $::env(EXTRACT_EXE) -exit -no_init $::env(ECO_EXTRACT_TCL) >& $::env(ECO_REPORT_DIR)/round${round}_extract.log
  file delete $def_file
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
}

# Report setup and hold with their totals
proc report_round { label } {
  set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  set setup_total [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
  set hold_total [expr { [sta::total_negative_slack_cmd min] * 1e12 }]
  puts [format "eco: %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $label $setup $setup_total $hold $hold_total]
  return [list $setup $setup_total $hold $hold_total]
}
puts "eco: round $round at $::env(ECO_PERIOD) ps on $::env(ECO_START_DB), moves: $moves"
set before [report_round "before round $round"]
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Note each cell's master and place, to count what the round touches
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Keep the clock tree out of the repair
# Every cell that drives a clock net, clock gates and their copies included,
# is frozen with the tree.
set clock_cells 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if { $pin ne "" && [sta::is_clock $pin] } {
        set_dont_touch [sta::find_instance [$inst getName]]
        incr clock_cells
        break
      }
    }
  }
}
puts "eco: $clock_cells clock tree cells kept as they are"

# Repair setup with the round's moves, then hold if a move took it below its goal
lassign $before setup setup_total hold hold_total
if { $setup < $setup_goal } {
  repair_timing -setup -setup_margin $setup_goal -sequence $moves -skip_last_gasp -skip_pin_swap -verbose
}
set repaired [report_round "after setup repair of round $round"]
if { [lindex $repaired 2] < $hold_goal } {
  repair_timing -hold -hold_margin $hold_goal -skip_last_gasp -verbose
  report_round "after hold repair of round $round"
}

# Find whether the round changed any cell's footprint, place or count
set relaid 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    set relaid 1
    break
  }
  lassign [dict get $start_cells $name] master location
  set now [$inst getMaster]
  if { $master ne [$now getName] } {
    set old [[ord::get_db] findMaster $master]
    if { [$old getWidth] != [$now getWidth] || [regsub {_SL$|_L$} $master ""] ne [regsub {_SL$|_L$} [$now getName] ""] } {
      set relaid 1
      break
    }
  }
}
if { !$relaid && [dict size $start_cells] != [llength [$block getInsts]] } {
  set relaid 1
}

# Place and route again only where the round changed more than the Vt
# Threshold swaps keep each cell's footprint and pins, so its wires stay.
if { $relaid } {
  puts "eco: round $round changed footprints or cells, placing and routing them"
  remove_fillers
  global_route -start_incremental

  # Legalize the new and resized cells alone
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName] } {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Route the changed nets again
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start_cells $name] && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/round${round}_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
} else {
  puts "eco: round $round swapped threshold voltages only, so the wires stay"
}
extract_round $round
set after [report_round "after round $round"]
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Count the touched cells against a start: added, resized, moved, removed
# Fill, decap and tap cells and the SRAMs are left out, as sign-off leaves
# them out of its count of placed cells.
proc physical { master } {
  return [regexp {^(FILLER|DECAP|TAPCELL|fakeram)} $master]
}
proc count_touched { start block } {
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
    if { ![dict exists $start $name] } {
      incr added
      continue
    }
    lassign [dict get $start $name] master location
    if { $master ne [[$inst getMaster] getName] } {
      incr resized
    } elseif { $location ne [$inst getLocation] } {
      incr moved
    }
  }
  set cells 0
  dict for {name entry} $start {
    if { [physical [lindex $entry 0]] } {
      continue
    }
    incr cells
    if { ![dict exists $names $name] } {
      incr removed
    }
  }
  return [list $cells $added $resized $moved $removed]
}

# Read the base's cells, written by round 1
set base_file $::env(ECO_BASE_CELLS)
if { $round == 1 } {
  set out [open $base_file w]
  dict for {name entry} $start_cells {
    lassign $entry master location
    puts $out [list $name $master [lindex $location 0] [lindex $location 1]]
  }
  close $out
}
set base_cells [dict create]
set in [open $base_file]
while { [gets $in line] >= 0 } {
  lassign $line name master x y
  dict set base_cells $name [list $master [list $x $y]]
}
close $in

set this_round [count_touched $start_cells $block]
set running [count_touched $base_cells $block]
foreach {label counts} [list "round $round" $this_round "rounds 1 to $round against the base" $running] {
  lassign $counts cells added resized moved removed
  set touched [expr { $added + $resized + $moved + $removed }]
  puts [format "eco: %s touched %d of %d cells (%.2f%%): %d added, %d resized, %d moved, %d removed" \
    $label $touched $cells [expr { 100.0 * $touched / $cells }] $added $resized $moved $removed]
}

# List the changed cells against the base
set changes [open $report_dir/round${round}_changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [physical $master] } {
    continue
  }
  if { ![dict exists $base_cells $name] } {
    puts $changes "added $name $master"
  } elseif { [lindex [dict get $base_cells $name] 0] ne $master } {
    puts $changes "resized $name [lindex [dict get $base_cells $name] 0] $master"
  } elseif { [lindex [dict get $base_cells $name] 1] ne [$inst getLocation] } {
    puts $changes "moved $name $master"
  }
}
close $changes

# Record the round
set record [open $::env(ECO_RECORD) w]
puts $record "round,period_ps,moves,setup_wns_before_ps,setup_tns_before_ps,hold_wns_before_ps,hold_tns_before_ps,relaid,setup_wns_after_ps,setup_tns_after_ps,hold_wns_after_ps,hold_tns_after_ps,cells,added,resized,moved,removed,base_cells,base_added,base_resized,base_moved,base_removed"
puts $record [format "%s,%s,%s,%.1f,%.1f,%.1f,%.1f,%d,%.1f,%.1f,%.1f,%.1f,%s,%s" $round $::env(ECO_PERIOD) \
  [join $moves " "] {*}$before $relaid {*}$after [join $this_round ,] [join $running ,]]
close $record

# Hand the database to the next round, or to the flow's final report and GDS merge
write_db $out_db
write_sdc [file rootname $out_db].sdc
