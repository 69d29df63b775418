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

# Even out the routed core clock tree. A clock buffer or gate that reaches
# early registers, and none near the latest, is swapped from SLVT to LVT,
# which has the same footprint and needs no new wires. The lowest such cells
# go first, and a swap that moves a register past the latest arrival is taken
# back.
proc clock_input_driver { cell } {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [sta::is_clock $pin] } {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if { [llength $driver] == 1 } {
        return [get_cells -of_objects $driver]
      }
    }
  }
  return ""
}

# Swap a cell's master, also on the pair buffers that the flow keeps
proc swap_kept { inst master } {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}

proc register_arrivals { } {
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if { [sta::is_clock $out] } {
        set gate 1
      }
    }
    if { !$gate } {
      dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# Map the tree once: the cell above each register and above each cell
set db [ord::get_db]
set skew_target $::env(CLOCK_SKEW_TARGET)
set swap_delay 8.0
set leaf_of [dict create]
set parent [dict create]
dict for {pin time} [register_arrivals] {
  set cell [clock_input_driver [get_cells -of_objects [get_pins $pin]]]
  if { $cell eq "" } {
    continue
  }
  dict set leaf_of $pin [get_full_name $cell]
  while { $cell ne "" && ![dict exists $parent [get_full_name $cell]] } {
    set up [clock_input_driver $cell]
    dict set parent [get_full_name $cell] [expr { $up eq "" ? "" : [get_full_name $up] }]
    set cell $up
  }
}

for { set round 1 } { $round <= 8 } { incr round } {
  set arrivals [register_arrivals]
  set times [dict values $arrivals]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  utl::info FLW 811 [format "Clock tuning round %d: registers from %.1f to %.1f at the slow corner." $round $earliest $latest]
  if { $latest - $earliest <= $skew_target } {
    break
  }

  # Give each cell of the tree the earliest and latest arrival of the
  # registers below it
  set first_below [dict create]
  set last_below [dict create]
  dict for {pin time} $arrivals {
    if { ![dict exists $leaf_of $pin] } {
      continue
    }
    set name [dict get $leaf_of $pin]
    while { $name ne "" } {
      if { ![dict exists $first_below $name] || [dict get $first_below $name] > $time } {
        dict set first_below $name $time
      }
      if { ![dict exists $last_below $name] || [dict get $last_below $name] < $time } {
        dict set last_below $name $time
      }
      set name [dict get $parent $name]
    }
  }

  # Pick the SLVT cells that reach registers in the early half and none
  # within a swap's delay of the latest
  set band [expr { ($latest + $earliest) / 2.0 }]
  set picks [dict create]
  dict for {name first} $first_below {
    if { $first > $band || [dict get $last_below $name] > $latest - $swap_delay } {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    if { ![regexp {^(.*)_SL$} [[$inst getMaster] getName] -> stem] || [$db findMaster ${stem}_L] == "NULL" } {
      continue
    }
    dict set picks $name $inst
  }

  # Swap the lowest picks only, so that no register is slowed twice
  set swaps {}
  dict for {name inst} $picks {
    set lowest 1
    dict for {child up} $parent {
      if { $up eq $name && [dict exists $picks $child] } {
        set lowest 0
        break
      }
    }
    if { $lowest } {
      set master [$inst getMaster]
      regexp {^(.*)_SL$} [$master getName] -> stem
      swap_kept $inst [$db findMaster ${stem}_L]
      lappend swaps [list $inst $master]
    }
  }
  if { [llength $swaps] == 0 } {
    break
  }

  # Take back the swaps that moved a register past the latest arrival
  set late_pins {}
  dict for {pin time} [register_arrivals] {
    if { $time > $latest } {
      lappend late_pins $pin
    }
  }
  set restored 0
  foreach pin $late_pins {
    if { ![dict exists $leaf_of $pin] } {
      continue
    }
    set name [dict get $leaf_of $pin]
    while { $name ne "" } {
      set inst [[ord::get_db_block] findInst $name]
      foreach swap $swaps {
        lassign $swap swapped master
        if { $swapped == $inst && [[$inst getMaster] getName] ne [$master getName] } {
          swap_kept $inst $master
          incr restored
        }
      }
      set name [dict get $parent $name]
    }
  }
  utl::info FLW 812 "Clock tuning round $round: [llength $swaps] clock cells to LVT, $restored taken back."
}
# Slow the earliest leaves, which are LVT already, by one buffer size at a
# time. Their registers sit on short branches of few sinks. A smaller leaf
# buffer has another footprint, so this and any repair below run inside an
# incremental route, and a step that moves a register past the latest
# arrival or its clock edge past the slew cap is taken back.
set leaf_sizes {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx4}
set leaf_slew_cap $::env(CLOCK_LEAF_SLEW_LIMIT)
global_route -start_incremental
set downsized [dict create]
for { set round 1 } { $round <= 6 } { incr round } {
  set arrivals [register_arrivals]
  set times [dict values $arrivals]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  if { $latest - $earliest <= $skew_target } {
    break
  }

  # Give each leaf the arrivals of its registers
  set first_at [dict create]
  set last_at [dict create]
  dict for {pin time} $arrivals {
    if { ![dict exists $leaf_of $pin] } {
      continue
    }
    set name [dict get $leaf_of $pin]
    if { ![dict exists $first_at $name] || [dict get $first_at $name] > $time } {
      dict set first_at $name $time
    }
    if { ![dict exists $last_at $name] || [dict get $last_at $name] < $time } {
      dict set last_at $name $time
    }
  }

  # Step down the leaves whose registers all come before the target window
  set steps {}
  dict for {name first} $first_at {
    if { $first >= $latest - $skew_target || [dict get $last_at $name] > $latest - $swap_delay } {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    set master [$inst getMaster]
    if { ![regexp {^(BUF[^_]+)_(ASAP7_75t_.*)$} [$master getName] -> size suffix] } {
      continue
    }
    set index [lsearch -exact $leaf_sizes $size]
    if { $index < 0 || $index == [llength $leaf_sizes] - 1 } {
      continue
    }
    set smaller [$db findMaster [lindex $leaf_sizes [expr { $index + 1 }]]_$suffix]
    if { $smaller == "NULL" } {
      continue
    }
    swap_kept $inst $smaller
    lappend steps [list $inst $master $first]
  }
  if { [llength $steps] == 0 } {
    break
  }

  # Take back steps that made a register late or an edge slow, or that
  # gained nothing: a smaller leaf also unloads the net above it
  set restored 0
  set now [register_arrivals]
  foreach step $steps {
    lassign $step inst master before
    set undo 0
    set after 1e30
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction == input"] {
      set name [get_full_name $pin]
      if { ![dict exists $now $name] } {
        continue
      }
      set after [expr { min($after, [dict get $now $name]) }]
      if { [dict get $now $name] > $latest || [get_property $pin slew_max] > $leaf_slew_cap } {
        set undo 1
      }
    }
    if { $after < $before + 1.0 } {
      set undo 1
    }
    if { $undo } {
      swap_kept $inst $master
      incr restored
    } else {
      dict set downsized [$inst getName] 1
    }
  }
  utl::info FLW 813 "Clock tuning round $round: [llength $steps] leaf buffers one size down, $restored taken back."
  if { $restored == [llength $steps] } {
    break
  }
}
report_routed_timing "after clock tuning"

# Repair what the extracted wires break, then route the changed nets again
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set repair [expr { $setup_slack < 0 || $hold_slack < $::env(ROUTED_HOLD_FLOOR) * 1e-12 }]
if { $repair } {
  repair_timing_helper
}
if { $repair || [dict size $downsized] > 0 } {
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
