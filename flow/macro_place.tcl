# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the outline from the core polygon
set core_points $::env(CORE_AREA)
set core_xs {}
set core_ys {}
foreach {x y} $core_points {
  lappend core_xs $x
  lappend core_ys $y
}
set core_left   [tcl::mathfunc::min {*}$core_xs]
set core_bottom [tcl::mathfunc::min {*}$core_ys]
set core_right  [tcl::mathfunc::max {*}$core_xs]
set core_top    [tcl::mathfunc::max {*}$core_ys]

# Find the inner corner: the vertex on neither extreme of x nor of y
foreach {x y} $core_points {
  if { $x != $core_left && $x != $core_right && $y != $core_bottom && $y != $core_top } {
    set notch_x $x
  }
}
if { ![info exists notch_x] } {
  utl::error FLW 711 "Macro placement: the core outline has no inner corner."
}

# Sort the macros into pairs by the index in their instance names
set llr [dict create]
set ext [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {\\?\[([0-9]+)\\?\]} $name -> index] } {
    utl::error FLW 712 "Macro placement: no pair index in $name."
  }
  if { [regexp -nocase {llr} $name] } {
    dict set llr $index $name
  } elseif { [regexp -nocase {ext} $name] } {
    dict set ext $index $name
  } else {
    utl::error FLW 713 "Macro placement: $name is neither an LLR nor an extrinsic bank."
  }
}
if { [dict size $llr] != 9 || [dict size $ext] != 9 } {
  utl::error FLW 714 "Macro placement: expected 9 LLR and 9 extrinsic banks, found [dict size $llr] and [dict size $ext]."
}

# Pair geometry: extrinsic bank mirrored (MY), channel, LLR bank (R0)
set macro_master [[$block findInst [dict get $llr 0]] getMaster]
set macro_width  [expr { [$macro_master getWidth] / double($dbu) }]
set macro_height [expr { [$macro_master getHeight] / double($dbu) }]
set channel 20.0
set halo 1.0
set pair_width [expr { 2 * $macro_width + $channel }]

# Rows of pairs: six at the top of the bottom arm, over the decoder-port strip,
# and three in the left arm over the detector band. Both y values are
# multiples of 2.16 um, so that the macro pins sit on M4 tracks and the macro
# edges on rows.
set bottom_row_y 56.16
set left_row_y   172.8
set rows [list \
  [list $bottom_row_y {0 1 2 3 4 5} $core_right] \
  [list $left_row_y   {6 7 8}       $notch_x]]

foreach row $rows {
  lassign $row row_y indexes arm_right
  set x $core_left
  foreach index $indexes {
    if { ![dict exists $llr $index] || ![dict exists $ext $index] } {
      utl::error FLW 715 "Macro placement: pair $index is incomplete."
    }
    place_macro -macro_name [dict get $ext $index] -location [list $x $row_y] -orientation MY -exact
    set llr_x [expr { $x + $macro_width + $channel }]
    place_macro -macro_name [dict get $llr $index] -location [list $llr_x $row_y] -orientation R0 -exact
    set x [expr { $x + $pair_width }]
  }

  # Block a leftover strip too narrow for tapped rows
  set strip [expr { $arm_right - $x }]
  if { $strip < 14.0 } {
    set blockage [odb::dbBlockage_create $block \
      [expr { round($x * $dbu) }] \
      [expr { round(($row_y - $halo) * $dbu) }] \
      [expr { round($arm_right * $dbu) }] \
      [expr { round(($row_y + $macro_height + $halo) * $dbu) }]]
    utl::info FLW 716 "Macro placement: blocked strip of [format %.2f $strip] um right of the row at y $row_y."
  }
}

# Fix the macros
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
