# Timing repair after detailed routing

# Time as sign-off does, where the router's timer differs
if { [info exists ::env(PNR_TIMING_TCL)] } {
  source $::env(PNR_TIMING_TCL)
}

# Extract with sign-off's extractor, from a DEF in a session of its own. The
# DEF keeps the router's patches, and the router's own extraction read 6%
# more capacitance than sign-off's, which cost 22 ps of setup on the worst
# path. Both corners read the one set of rules that the platform has.
proc extract_routed { name } {
  set def_file $::env(RESULTS_DIR)/$name.def
  set spef_file $::env(RESULTS_DIR)/$name.spef
  write_def $def_file
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def_file EXTRACT_SPEF=$spef_file \
    $::env(EXTRACT_EXE) -exit -no_init $::env(BACKEND_FLOW_DIR)/extract.tcl \
    >& $::env(LOG_DIR)/$name.log
  file delete $def_file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
}

# Report setup and hold at both corners
proc report_routed_timing { label } {
  puts "Routed timing, $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# Time against the routed tree: the port budgets follow the mean clock
# arrival, so the constraints are read again on the extracted wires
extract_routed 5_2_route_extract
set ::clock_tree_built 1
source $::env(BACKEND_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(BACKEND_FLOW_DIR)/test_ports.tcl
report_routed_timing "after detailed routing"

# Even out the routed core clock tree by the size of its cells. A cell of
# another size has another footprint, so this and any repair below run
# inside an incremental route.
source $::env(BACKEND_FLOW_DIR)/clock_balance.tcl
global_route -start_incremental
set resized [balance_clock_tree routed $::env(CLOCK_SKEW_TARGET) $::env(CLOCK_LEAF_SLEW_LIMIT) 8]
report_routed_timing "after clock balance"

# Size up the drivers of data edges that pass the slew limit on the
# extracted wires. The placer's and router's estimates miss a few long nets
# that sign-off reads over the library's 320 ps.
set block [ord::get_db_block]
set db [ord::get_db]
proc drive_of { master } {
  if { ![regexp {x(p?)(\d+)(?:p(\d+))?f?_ASAP7_75t_} $master -> fraction whole part] } {
    return 0
  }
  if { $fraction eq "p" } {
    return "0.$whole"
  }
  return [expr { $whole + ($part eq "" ? 0 : "0.$part") }]
}
proc larger_master { db master } {
  if { ![regexp {^(.*?)x[p0-9]+f?(_ASAP7_75t_[A-Z]+)$} $master -> family suffix] } {
    return ""
  }
  set drive [drive_of $master]
  set best ""
  set best_drive 1e9
  foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if { ![regexp "^${family}x\[0-9\]+f?${suffix}\$" $name] } {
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
set slew_limit [expr { $::env(ROUTED_SLEW_LIMIT) }]
set slow_drivers [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] } {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if { $pin eq "" || [sta::is_clock $pin] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $slew_limit } {
      foreach driver [[$iterm getNet] getITerms] {
        if { [$driver isOutputSignal] } {
          dict set slow_drivers [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
  }
}
set sized_for_slew 0
dict for {name inst} $slow_drivers {
  set larger [larger_master $db [[$inst getMaster] getName]]
  if { $larger eq "" || [$inst isDoNotTouch] } {
    utl::warn FLW 826 "Slew repair: $name ([[$inst getMaster] getName]) can't be sized up."
    continue
  }
  $inst swapMaster [$db findMaster $larger]
  incr sized_for_slew
}
utl::info FLW 825 "Slew repair: $sized_for_slew drivers of edges over $slew_limit ps sized up."
incr resized $sized_for_slew

# Repair what the extracted wires break, then route the changed nets again
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set repair [expr { $setup_slack < 0 || $hold_slack < $::env(ROUTED_HOLD_FLOOR) * 1e-12 }]
if { $repair } {
  repair_timing_helper
}
if { $repair || $resized > 0 } {
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_repair.rpt -verbose 1
  extract_routed 5_2_route_repaired
  report_routed_timing "after repair"
} else {
  global_route -end_incremental
}

# Recover leakage: swap SLVT data cells to LVT where the worst setup path
# through the cell keeps the floor. The floor protects the slack that the
# raised clock will take from every path.
set block [ord::get_db_block]
set db [ord::get_db]
set floor $::env(RECOVERY_SLACK_FLOOR)
set margin 10.0
set swapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^(.*)_SL$} [$master getName] -> stem] || [$inst isDoNotTouch] } {
    continue
  }
  set slower [$db findMaster ${stem}_L]
  if { $slower == "NULL" } {
    continue
  }
  set worst 1e30
  set clocked 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if { [sta::is_clock $pin] } {
      set clocked 1
    }
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  if { $clocked || $worst < $floor + $margin } {
    continue
  }
  $inst swapMaster $slower
  lappend swapped [list $inst $master]
}

# Take back every swap whose path fell under the floor or whose output
# edge grew slow
set slew_cap $::env(RECOVERY_SLEW_LIMIT)
set restored 0
foreach swap $swapped {
  lassign $swap inst master
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { ($slack ne "" && $slack < $floor) || [get_property $pin slew_max] > $slew_cap } {
      $inst swapMaster $master
      incr restored
      break
    }
  }
}
utl::info FLW 821 "Leakage recovery: [expr { [llength $swapped] - $restored }] cells swapped from SLVT to LVT, $restored taken back."
report_routed_timing "after leakage recovery"

# Count the SLVT share of the standard cells
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  if { [string match *_SL [$master getName]] } {
    incr fast
  }
}
set share [expr { 100.0 * $fast / $cells }]
utl::info FLW 822 [format "Leakage recovery: SLVT share %.2f%% of %d cells." $share $cells]
if { $share > $::env(RECOVERY_SLVT_LIMIT) } {
  utl::error FLW 823 [format "SLVT share %.2f%% is over %s%%." $share $::env(RECOVERY_SLVT_LIMIT)]
}
