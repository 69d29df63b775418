# Clock tree balance by cell size

# Sizes of the tree's cells, smallest first. The tree is of one flavour, so
# a step of size moves an arrival alike at every corner.
set ::clock_size_ladders [list \
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} \
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}]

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

# Late arrivals of the core clock's registers, without SRAMs and gates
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

# Map the tree: the cell above each register and above each cell
proc map_clock_tree { } {
  set ::leaf_of [dict create]
  set ::parent [dict create]
  dict for {pin time} [register_arrivals] {
    set cell [clock_input_driver [get_cells -of_objects [get_pins $pin]]]
    if { $cell eq "" } {
      continue
    }
    dict set ::leaf_of $pin [get_full_name $cell]
    while { $cell ne "" && ![dict exists $::parent [get_full_name $cell]] } {
      set up [clock_input_driver $cell]
      dict set ::parent [get_full_name $cell] [expr { $up eq "" ? "" : [get_full_name $up] }]
      set cell $up
    }
  }
}

# The next size of a cell up or down its ladder, or NULL
proc next_size { inst step } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_.*)$} $name -> size suffix] } {
    return NULL
  }
  foreach ladder $::clock_size_ladders {
    set index [lsearch -exact $ladder $size]
    if { $index < 0 } {
      continue
    }
    set next [expr { $index + $step }]
    if { $next < 0 || $next >= [llength $ladder] } {
      return NULL
    }
    return [[ord::get_db] findMaster [lindex $ladder $next]_$suffix]
  }
  return NULL
}

# Registers below each cell of the tree, earliest and latest
proc arrivals_below { arrivals } {
  set first [dict create]
  set last [dict create]
  dict for {pin time} $arrivals {
    if { ![dict exists $::leaf_of $pin] } {
      continue
    }
    set name [dict get $::leaf_of $pin]
    while { $name ne "" } {
      if { ![dict exists $first $name] || [dict get $first $name] > $time } {
        dict set first $name $time
      }
      if { ![dict exists $last $name] || [dict get $last $name] < $time } {
        dict set last $name $time
      }
      set name [dict get $::parent $name]
    }
  }
  return [list $first $last]
}

# Largest clock slew at the inputs that a cell drives
proc driven_slew { inst } {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/[clock_output $inst]]] \
                 -filter "direction == input"] {
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  return $slew
}

proc clock_output { inst } {
  return [expr { [string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y" }]
}

# Even out the core clock's registers to the target spread, at the slow
# corner. A cell whose registers all come before the window is made one
# size smaller, the highest such cell first, so that a whole early branch
# moves at once. The driver of each of the latest registers is made one size
# larger, and so is its parent where all of the parent's registers lie in the
# window. A step that moves a register past the latest arrival, gains
# nothing or puts a clock edge over the slew cap is taken back.
proc balance_clock_tree { label target slew_cap rounds {pad_cell ""} {pad_gap 0} } {
  map_clock_tree
  set changed [dict create]
  for { set round 1 } { $round <= $rounds } { incr round } {
    if { $pad_cell ne "" } {
      estimate_parasitics -placement
    }
    set arrivals [register_arrivals]
    set times [dict values $arrivals]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    utl::info FLW 814 [format "Clock balance %s, round %d: registers from %.1f to %.1f at the slow corner." \
      $label $round $earliest $latest]
    if { $latest - $earliest <= $target } {
      break
    }
    lassign [arrivals_below $arrivals] first last
    set window [expr { $latest - $target }]
    set tail [expr { $latest - 2.0 }]

    # Slow the highest branches that lie wholly before the window
    set steps {}
    dict for {name late} $last {
      if { $late >= $window } {
        continue
      }
      set up [dict get $::parent $name]
      if { $up ne "" && [dict exists $last $up] && [dict get $last $up] < $window } {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      if { $inst == "NULL" } {
        continue
      }
      set smaller [next_size $inst -1]
      if { $smaller == "NULL" } {
        continue
      }
      lappend steps [list $inst [$inst getMaster] slower [dict get $first $name] $late]
      swap_kept $inst $smaller
    }

    # Delay the highest branches that lie a buffer or more before the window
    # by a buffer at their input, beside the branch's cell. Only the tree
    # before routing takes new cells.
    if { $pad_cell ne "" } {
      set padded 0
      dict for {name late} $last {
        if { $late >= $window - $pad_gap } {
          continue
        }
        set up [dict get $::parent $name]
        if { $up eq "" || ([dict exists $last $up] && [dict get $last $up] < $window - $pad_gap) } {
          continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if { $inst == "NULL" } {
          continue
        }
        set input [get_pins [$inst getName]/[expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]]
        lassign [$inst getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set buffer [insert_buffer -buffer_cell $pad_cell -load_pins $input \
          -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
          -buffer_name clock_pad_${round}_$padded -net_name clock_pad_${round}_$padded]
        dict set ::parent [get_full_name $buffer] $up
        dict set ::parent $name [get_full_name $buffer]
        dict set changed [get_full_name $buffer] 1
        incr padded
      }
      if { $padded > 0 } {
        utl::info FLW 816 "Clock balance $label, round $round: $padded early branches delayed by a buffer."
        continue
      }
    }

    # Speed the drivers of the latest registers
    set drivers [dict create]
    dict for {pin time} $arrivals {
      if { $time >= $tail && [dict exists $::leaf_of $pin] } {
        set leaf [dict get $::leaf_of $pin]
        dict set drivers $leaf 1
        set up [dict get $::parent $leaf]
        if { $up ne "" && [dict exists $first $up] && [dict get $first $up] >= $window } {
          dict set drivers $up 1
        }
      }
    }
    foreach name [dict keys $drivers] {
      set inst [[ord::get_db_block] findInst $name]
      set larger [next_size $inst 1]
      if { $larger == "NULL" } {
        continue
      }
      lappend steps [list $inst [$inst getMaster] faster [dict get $first $name] [dict get $last $name]]
      swap_kept $inst $larger
    }
    if { [llength $steps] == 0 } {
      break
    }

    # Take back the steps that went wrong
    set now [arrivals_below [register_arrivals]]
    lassign $now first_now last_now
    set restored 0
    foreach step $steps {
      lassign $step inst master kind before_first before_last
      set name [$inst getName]
      set undo 0
      if { ![dict exists $last_now $name] } {
        set undo 1
      } elseif { $kind eq "slower" } {
        set undo [expr { [dict get $last_now $name] > $latest || [dict get $first_now $name] < $before_first + 1.0 }]
      } else {
        set undo [expr { [dict get $last_now $name] > $before_last - 1.0 || [dict get $first_now $name] < $earliest }]
      }
      if { !$undo && [driven_slew $inst] > $slew_cap } {
        set undo 1
      }
      if { $undo } {
        swap_kept $inst $master
        incr restored
      } else {
        dict set changed $name 1
      }
    }
    utl::info FLW 815 "Clock balance $label, round $round: [llength $steps] cells one size over, $restored taken back."
    if { $restored == [llength $steps] } {
      break
    }
  }
  return [dict size $changed]
}
