# Timing ECO round on the routed database

set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM
set round      $::env(ECO_ROUND)
set out_db     $::env(ECO_OUT_DB)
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

# Read the database, its wires as sign-off extracts them, and the raised
# clock's constraints. The platform has one set of extraction rules, so both
# corners read the one file.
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
puts "eco: round $round at $::env(ECO_PERIOD) ps on $::env(ECO_START_DB)"
set before [report_round "before round $round"]
report_checks -path_delay max -group_path_count 5 -format end

# Note each cell's master and place, to count what the round touches
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair only what misses the goals
lassign $before setup setup_total hold hold_total
set after $before
set repaired 0
if { ($setup < $setup_goal || $hold < $hold_goal) && $::env(ECO_METAL_ONLY) } {
  puts [format "eco: round %s misses its goals (setup %.1f, hold %.1f ps) and may change metal only" \
    $round $setup $hold]
  exit 1
}
if { $setup < $setup_goal || $hold < $hold_goal } {
  set repaired 1
  remove_fillers
  global_route -start_incremental
  repair_timing -setup_margin $setup_goal -hold_margin $hold_goal -skip_pin_swap -verbose

  # Legalize the new and resized cells alone
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName] } {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend moved $inst
      }
    }
  }
  detailed_placement
  foreach inst $moved {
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
  detailed_route -output_drc $::env(ECO_REPORT_DIR)/round${round}_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_round $round
  set after [report_round "after round $round"]
}

# Count the touched cells against the start. Fill, decap and tap cells and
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
puts [format "eco: round %s touched %d of %d cells (%.2f%%): %d added, %d resized, %d moved, %d removed" \
  $round $touched $cells [expr { 100.0 * $touched / $cells }] $added $resized $moved $removed]

# Record the round
set record [open $::env(ECO_RECORD) w]
puts $record "round,period_ps,setup_wns_before_ps,setup_tns_before_ps,hold_wns_before_ps,hold_tns_before_ps,repaired,setup_wns_after_ps,setup_tns_after_ps,hold_wns_after_ps,hold_tns_after_ps,cells,added,resized,moved,removed"
puts $record [format "%s,%s,%.1f,%.1f,%.1f,%.1f,%d,%.1f,%.1f,%.1f,%.1f,%d,%d,%d,%d,%d" $round $::env(ECO_PERIOD) \
  {*}$before $repaired {*}$after $cells $added $resized $moved $removed]
close $record

# Hand the database to the flow's final report and GDS merge
write_db $out_db
write_sdc [file rootname $out_db].sdc
