# Clock trunk routing

# Gives the clock nets between tree levels a length bound a little above
# their bounding box. The router then routes them first and detours them
# last: a trunk that took a 50 um detour round congestion put 25 ps of skew
# on the registers below it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bounded 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }

  # Keep to nets that drive only buffers and gates
  set trunk 1
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])) } {
      set trunk 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  if { !$trunk || [llength $xs] < 2 } {
    continue
  }

  set box [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  set_net_routing -max_length [format %.1f [expr { 1.3 * $box + 10.0 }]] [list [$net getName]]
  incr bounded
}
utl::info FLW 861 "Clock routes: $bounded trunk nets bounded in length."
