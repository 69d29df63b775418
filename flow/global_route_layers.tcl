# Global routing layers

# Hold back 15% of each layer for the detailed router, and only 5% of M6 and
# M7, whose straps are already blockages. The platform's 25% left 255 tracks
# of overflow at the inner corner of the L, where the lanes from the left arm
# cross the top of the bottom row's SRAMs.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_global_routing_layer_adjustment M6-M7 0.05

# Route the clock nets ahead of the signals, no longer than a spanning tree
# of their pins, and the long ones on M6 and M7. Routed in with the signals,
# the longest gated nets took detours of up to 1.4 times their half
# perimeter, which moved the latest registers by up to 20 ps.
proc pin_points { net } {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if { $ok } {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if { $ok } {
      lappend points [list $x $y]
    }
  }
  return $points
}

# Length of a rectilinear spanning tree of the points, in database units
proc spanning_length { points } {
  set count [llength $points]
  if { $count < 2 } {
    return 0
  }
  set inside [lrepeat $count 0]
  set distance [lrepeat $count 1e30]
  lset distance 0 0
  set total 0
  for { set step 0 } { $step < $count } { incr step } {
    set best -1
    for { set index 0 } { $index < $count } { incr index } {
      if { ![lindex $inside $index] && ($best < 0 || [lindex $distance $index] < [lindex $distance $best]) } {
        set best $index
      }
    }
    lset inside $best 1
    set total [expr { $total + [lindex $distance $best] }]
    lassign [lindex $points $best] bx by
    for { set index 0 } { $index < $count } { incr index } {
      if { [lindex $inside $index] } {
        continue
      }
      lassign [lindex $points $index] x y
      set gap [expr { abs($x - $bx) + abs($y - $by) }]
      if { $gap < [lindex $distance $index] } {
        lset distance $index $gap
      }
    }
  }
  return $total
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_nets {}
foreach inst [$block getInsts] {
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if { [sta::is_clock $pin] } {
      lappend clock_nets [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
      lappend clock_nets [$bterm getNet]
    }
  }
}
set long_nets 0
foreach net $clock_nets {
  set length [expr { [spanning_length [pin_points $net]] / double($dbu) }]
  if { $length <= 0 } {
    continue
  }
  set limit [format %.1f [expr { 1.05 * $length + 2.0 }]]
  if { $length >= $::env(CLOCK_LONG_NET_LENGTH) } {
    set_net_routing -layers $::env(CLOCK_LONG_NET_LAYERS) -max_length $limit [get_nets [$net getName]]
    incr long_nets
  } else {
    set_net_routing -max_length $limit [get_nets [$net getName]]
  }
}
utl::info FLW 817 "Clock routing: [llength $clock_nets] clock nets routed first, $long_nets of them on $::env(CLOCK_LONG_NET_LAYERS)."
