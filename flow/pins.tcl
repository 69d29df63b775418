# Pin placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Order the bits of each bus by index, after the ports without one
proc bus_order { names } {
  set keyed {}
  foreach name $names {
    if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base index] } {
      lappend keyed [list $base $index $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  set ordered {}
  foreach item [lsort -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Sort the ports by interface
set write_data {}
set write_control {}
set read_data {}
set read_control {}
set detector {}
set top_edge {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [[$bterm getNet] getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  switch -regexp -- $name {
    {^dec_wr_data} { lappend write_data $name }
    {^dec_wr_} { lappend write_control $name }
    {^dec_rd_data} { lappend read_data $name }
    {^dec_rd_} { lappend read_control $name }
    {^det_} { lappend detector $name }
    {^(apb_|sts_|scan_|pclk$|presetn$)} { lappend top_edge $name }
    {^(clk|rst_n)$} { }
    default { utl::error FLW 721 "Pin placement: port $name belongs to no interface." }
  }
}

# Find the die edges, the notch and the bank rows
set die [$block getDieArea]
set die_top [$die yMax]
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax] } {
    set notch_x $x
    set notch_y $y
  }
}
set bank_rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend bank_rows [$box yMin] [$box xMin] [$box xMax]
  }
}
set bottom_row_y [tcl::mathfunc::min {*}[dict keys $bank_rows]]
set left_row_y [tcl::mathfunc::max {*}[dict keys $bank_rows]]
set field_centre [expr { ([tcl::mathfunc::min {*}[dict get $bank_rows $bottom_row_y]] \
  + [tcl::mathfunc::max {*}[dict get $bank_rows $bottom_row_y]]) / 2 }]

# Collect the free M5 tracks along an edge: those clear of the M5 straps
proc free_tracks { block tech edge_y } {
  set layer [$tech findLayer M5]
  set keep_out {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box getTechLayer] == $layer && ![$box isVia] && [$box yMin] - 2000 <= $edge_y && $edge_y <= [$box yMax] + 2000 } {
          lappend keep_out [list [expr { [$box xMin] - 48 }] [expr { [$box xMax] + 48 }]]
        }
      }
    }
  }
  set tracks {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    set clear 1
    foreach span $keep_out {
      if { $x >= [lindex $span 0] && $x <= [lindex $span 1] } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend tracks $x
    }
  }
  return $tracks
}

# Pick pin positions from a start along free tracks, at least a pitch apart
proc pick_positions { tracks start count pitch direction } {
  set picked {}
  if { $direction > 0 } {
    set candidates [lsort -integer $tracks]
  } else {
    set candidates [lsort -integer -decreasing $tracks]
  }
  foreach x $candidates {
    if { [llength $picked] == $count } {
      break
    }
    if { ($x - $start) * $direction < 0 } {
      continue
    }
    if { [llength $picked] == 0 || abs($x - [lindex $picked end]) >= $pitch } {
      lappend picked $x
    }
  }
  if { [llength $picked] < $count } {
    utl::error FLW 722 "Pin placement: only [llength $picked] of $count places from [expr { $start / 1000.0 }] um."
  }
  return $picked
}

proc place_along { names positions layer y dbu } {
  foreach name $names x $positions {
    place_pin -pin_name $name -layer $layer -location [list [expr { $x / double($dbu) }] $y] -force_to_die_boundary
  }
}

# Place the decoder port under the middle of the bank field on every eighth
# M5 track clear of the straps: clk and rst_n at the centre, the write port
# to the left and the read port to the right, data bits outermost
set bottom_tracks [free_tracks $block $tech [$die yMin]]
set decoder_pitch [expr { 8 * 48 }]
set left_names [concat clk [lreverse [bus_order $write_control]] [lreverse [bus_order $write_data]]]
set right_names [concat rst_n [bus_order $read_control] [bus_order $read_data]]
set left_positions [pick_positions $bottom_tracks [expr { round($field_centre) - $decoder_pitch / 2 }] \
  [llength $left_names] $decoder_pitch -1]
set right_positions [pick_positions $bottom_tracks [expr { round($field_centre) + $decoder_pitch / 2 }] \
  [llength $right_names] $decoder_pitch 1]
place_along $left_names $left_positions M5 0 $dbu
place_along $right_names $right_positions M5 0 $dbu

# Place the detector port on the left edge, on every seventh M4 track,
# centred between the inner corner and the left bank row
set detector_pitch [expr { 7 * 48 }]
set detector_names [bus_order $detector]
set detector_centre [expr { ($notch_y + $left_row_y) / 2 }]
set detector_start [expr { $detector_centre - ([llength $detector_names] - 1) * $detector_pitch / 2 }]
set detector_tracks {}
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  if { $y >= $detector_start } {
    lappend detector_tracks $y
  }
}
set detector_positions [pick_positions $detector_tracks $detector_start [llength $detector_names] $detector_pitch 1]
foreach name $detector_names y $detector_positions {
  place_pin -pin_name $name -layer M4 -location [list 0 [expr { $y / double($dbu) }]] -force_to_die_boundary
}

# Place APB, status, clock, reset and test on the top edge of the left arm,
# on every sixteenth M5 track clear of the straps, centred over the arm
set top_tracks [free_tracks $block $tech $die_top]
set top_pitch [expr { 16 * 48 }]
set top_names [concat pclk presetn [bus_order [lsearch -all -inline -not -regexp $top_edge {^(pclk|presetn)$}]]]
set top_start [expr { round($notch_x / 2.0 - ([llength $top_names] - 1) * $top_pitch * 0.6) }]
set top_positions [pick_positions $top_tracks $top_start [llength $top_names] $top_pitch 1]
if { [lindex $top_positions end] >= $notch_x } {
  utl::error FLW 723 "Pin placement: the top pins run past the left arm."
}
place_along $top_names $top_positions M5 [expr { $die_top / double($dbu) }] $dbu
