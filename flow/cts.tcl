# Clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell the pair that an instance belongs to, or -1
proc pair_of { name } {
  if { [regexp {^g_pair\\?\[([0-9]+)\\?\]\.} $name -> pair] } {
    return $pair
  }
  return -1
}

# Tell SRAMs and clock gates from registers
proc is_macro_or_gate { cell } {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if { [[$inst getMaster] isBlock] } {
    return 1
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if { [sta::is_clock $pin] } {
      return 1
    }
  }
  return 0
}

# Find the net that feeds the buffer driving a clock net, or NULL
proc upper_clock_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      if { ![get_property $cell is_buffer] } {
        return NULL
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          return [$input getNet]
        }
      }
    }
  }
  return NULL
}

# Build the tree of SLVT cells alone. The clock gates come from the RTL as
# LVT cells and are swapped for their SLVT twins, which have the same
# footprint and function, so that every cell of the tree scales alike from
# one corner to the next.
set db [ord::get_db]
proc slvt_twin { master } {
  if { [regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> stem] } {
    return [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
  }
  return NULL
}

# Copy each clock gate whose registers lie far apart, one copy to each group
# of them. A gate that drives registers over 150 um needs two levels of
# buffers below it, which made the latest leaves, while the copies that the
# builder makes run on the free clock: each copy's clock pin takes the full
# clock rate, and 432 of them cost 1.1 mW.
proc mangled { name } {
  return [string map {[ _ ] _ . _ \\ {}} $name]
}

proc group_points { points count } {
  set order [lsort -real -index 0 $points]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  if { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] } {
    set order [lsort -real -index 1 $points]
  }
  set size [expr { double([llength $order]) / $count }]
  set centres {}
  for { set group 0 } { $group < $count } { incr group } {
    set slice [lrange $order [expr { int($group * $size) }] [expr { int(($group + 1) * $size) - 1 }]]
    lappend centres [list [expr { [tcl::mathop::+ {*}[lmap point $slice { lindex $point 0 }]] / double([llength $slice]) }] \
                          [expr { [tcl::mathop::+ {*}[lmap point $slice { lindex $point 1 }]] / double([llength $slice]) }]]
  }
  for { set round 0 } { $round < 5 } { incr round } {
    set groups [lrepeat $count {}]
    foreach point $points {
      set best 0
      set best_gap 1e30
      for { set group 0 } { $group < $count } { incr group } {
        lassign [lindex $centres $group] cx cy
        set gap [expr { abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) }]
        if { $gap < $best_gap } {
          set best $group
          set best_gap $gap
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres {}
    foreach members $groups {
      if { [llength $members] == 0 } {
        lappend centres {1e30 1e30}
        continue
      }
      lappend centres [list [expr { [tcl::mathop::+ {*}[lmap point $members { lindex $point 0 }]] / double([llength $members]) }] \
                            [expr { [tcl::mathop::+ {*}[lmap point $members { lindex $point 1 }]] / double([llength $members]) }]]
    }
  }
  set filled {}
  foreach members $groups {
    if { [llength $members] > 0 } {
      lappend filled $members
    }
  }
  return $filled
}

if { $::env(CTS_GATE_COPIES) eq "spread" } {
  set copies 0
  set copied 0
  set span_limit [expr { $::env(CTS_COPY_SPAN) * $dbu }]
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set points {}
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] != $inst } {
        lassign [$iterm getAvgXY] ok x y
        lappend points [list $x $y $iterm]
      }
    }
    if { [llength $points] < 2 } {
      continue
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $span <= $span_limit } {
      continue
    }
    set groups [group_points $points [expr { int(ceil(double($span) / $span_limit)) }]]
    foreach members [lrange $groups 1 end] {
      set copy [odb::dbInst_create $block [$inst getMaster] "clone_${copies}_[mangled [$inst getName]]"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "clknet_copy_${copies}"]
      [$copy findITerm GCLK] connect $copy_net
      foreach point $members {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr copied
  }
  global_connect
  utl::info FLW 809 "Clock tree: $copied clock gates whose registers span over $::env(CTS_COPY_SPAN) um got $copies copies."
}

# Place each clock gate at the centre of the registers that it drives. The
# placer leaves a gate beside its enable logic, up to 150 um from its
# registers, and the tree below the gate then needs an extra level.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set twin [slvt_twin [$inst getMaster]]
  if { $twin != "NULL" } {
    $inst swapMaster $twin
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm getInst] != $inst } {
      lassign [$iterm getAvgXY] ok x y
      if { $ok } {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set master [$inst getMaster]
  set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0) }]
  set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
utl::info FLW 807 "Clock tree: $moved clock gates at the centre of their registers, as SLVT cells."

# Estimate clock wires on M5, or from the extraction rules where the tools
# give a way to
set_wire_rc -clock -layer M5
if { [info exists ::env(ESTIMATE_RULES_TCL)] && $::env(ESTIMATE_RULES_TCL) ne "" } {
  source $::env(ESTIMATE_RULES_TCL)
}

# Find the core clock net from its port
set core_port [get_full_name [get_property [get_clocks core_clk] sources]]
set core_net [[$block findBTerm $core_port] getNet]

# Take the SRAM clock pins off the tree, by pair
set sram_pins [dict create]
set sram_boxes [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pair [pair_of [$inst getName]]
  if { $pair < 0 } {
    utl::error FLW 801 "Clock tree: [$inst getName] belongs to no bank pair."
  }
  set pin [$inst findITerm clk]
  if { [$pin getNet] != $core_net } {
    utl::error FLW 802 "Clock tree: [$inst getName]/clk is not on $core_port."
  }
  $pin disconnect
  dict lappend sram_pins $pair $pin
  dict lappend sram_boxes $pair [$inst getBBox]
}

# Give each pair its own branch. The branch buffer in the middle of the
# channel drives the pair's registers and clock gates, and the tree is built
# below it. The root buffer at the top of the channel, beside the SRAM clock
# pins, drives the branch buffer alone.
set roots [dict create]
set sram_places [dict create]
foreach pair [lsort -integer [dict keys $sram_pins]] {
  set loads {}
  foreach iterm [$core_net getITerms] {
    set name [[$iterm getInst] getName]
    if { [pair_of $name] == $pair } {
      lappend loads "$name/[[$iterm getMTerm] getName]"
    }
  }
  if { [llength $loads] == 0 } {
    utl::error FLW 803 "Clock tree: pair $pair has no register on $core_port."
  }

  # Find the channel between the two SRAMs
  set edges {}
  foreach box [dict get $sram_boxes $pair] {
    lappend edges [$box xMin] [$box xMax]
    set top [$box yMax]
    set bottom [$box yMin]
  }
  set edges [lsort -integer $edges]
  set channel_x [expr { ([lindex $edges 1] + [lindex $edges 2]) / 2.0 / $dbu }]
  set middle_y [expr { ($top + $bottom) / 2.0 / $dbu }]
  dict set sram_places $pair [list $channel_x [expr { $top / double($dbu) - 2.0 }]]

  # Put the branch buffer amid its loads, or in the middle of the channel
  set branch_place [list $channel_x $middle_y]
  if { $::env(CTS_BRANCH_PLACE) eq "loads" } {
    set xs {}
    set ys {}
    foreach iterm [$core_net getITerms] {
      if { [pair_of [[$iterm getInst] getName]] == $pair } {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
      }
    }
    set branch_place [list [expr { [tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu }] \
                           [expr { [tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu }]]
  }
  set branch [insert_buffer -buffer_cell $::env(CTS_PAIR_BRANCH_BUFFER) \
    -load_pins [get_pins $loads] -location $branch_place \
    -buffer_name clock_pair${pair}_branch -net_name clock_pair${pair}_registers]
  set branch_name [get_full_name $branch]
  set kept [list $branch]

  # Delay the branch behind the root by a chain of small buffers, so that
  # the builder reaches the root early enough for the SRAMs to lead
  set first $branch_name
  for { set stage 0 } { $stage < $::env(CTS_PAIR_DELAY_STAGES) } { incr stage } {
    set delay [insert_buffer -buffer_cell $::env(CTS_PAIR_DELAY_BUFFER) \
      -load_pins [get_pins $first/A] -location $branch_place \
      -buffer_name clock_pair${pair}_delay$stage -net_name clock_pair${pair}_delay$stage]
    lappend kept $delay
    set first [get_full_name $delay]
  }
  set root [insert_buffer -buffer_cell $::env(CTS_PAIR_ROOT_BUFFER) \
    -load_pins [get_pins $first/A] -location [dict get $sram_places $pair] \
    -buffer_name clock_pair${pair}_root -net_name clock_pair${pair}_root]
  set_dont_touch [concat $kept [list $root]]
  dict set roots $pair [get_full_name $root]
  utl::info FLW 804 "Clock tree: pair $pair branch drives [llength $loads] registers and gates."
}

# Build the trees of both clocks below the ports and the pair buffers
set tree_options {}
if { $::env(CTS_GATE_COPIES) eq "builder" } {
  lappend tree_options -clone_clock_gates
}
if { [info exists ::env(CTS_MAX_SKEW)] && $::env(CTS_MAX_SKEW) ne "" } {
  lappend tree_options -max_skew $::env(CTS_MAX_SKEW)
}
clock_tree_synthesis -buf_list $::env(CTS_CLOCK_BUFFERS) -apply_ndr none {*}$tree_options

# Keep the tree in one flavour: the builder sizes the clock gates from both
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^(BUF|ICG)} [$master getName]] } {
    continue
  }
  set twin [slvt_twin $master]
  if { $twin == "NULL" } {
    continue
  }
  set clocked 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if { [sta::is_clock $pin] } {
      set clocked 1
    }
  }
  if { !$clocked } {
    continue
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $kept
  incr swapped
}
utl::info FLW 808 "Clock tree: $swapped LVT clock cells of the builder swapped to SLVT."

# Hang each pair's SRAMs on the tree through a driver of their own. Its
# small input keeps the 50 fF of the two clock pins off the nets that the
# tree was balanced with. The driver starts on the pair's root and moves up
# the clock path until the SRAMs lead the pair's registers by the target at
# the fast corner, counted on early arrivals.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the earliest register of each pair
set first_register [dict create]
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set pair [pair_of [get_full_name $cell]]
  if { $pair < 0 || [is_macro_or_gate $cell] } {
    continue
  }
  set time [get_property $pin arrival_min_rise]
  if { ![dict exists $first_register $pair] || $time < [dict get $first_register $pair] } {
    dict set first_register $pair $time
  }
}

set lead_target $::env(CTS_SRAM_LEAD_TARGET)
foreach pair [lsort -integer [dict keys $roots]] {
  set root [$block findInst [dict get $roots $pair]]
  set tap_net [[$root findITerm Y] getNet]
  set loads {}
  foreach pin [dict get $sram_pins $pair] {
    $pin connect $tap_net
    lappend loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  set driver [insert_buffer -buffer_cell $::env(CTS_PAIR_SRAM_BUFFER) -load_pins [get_pins $loads] \
    -location [dict get $sram_places $pair] -buffer_name clock_pair${pair}_sram -net_name clock_pair${pair}_sram]
  set driver [$block findInst [get_full_name $driver]]

  set levels 0
  while { 1 } {
    estimate_parasitics -placement
    set sram_time [get_property [get_pins [lindex $loads 0]] arrival_min_rise]
    set lead [expr { [dict get $first_register $pair] - $sram_time }]
    puts [format "  pair %d level %d on %s: lead %.1f" $pair $levels [$tap_net getName] $lead]
    if { $lead >= $lead_target } {
      break
    }
    set upper [upper_clock_net $tap_net]
    if { $upper == "NULL" } {
      utl::warn FLW 805 "Clock tree: pair $pair SRAMs lead by [format %.1f $lead] at most."
      break
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $upper
    set tap_net $upper
    incr levels

    # Move the driver beside the cell that drives its tap, so that the long
    # wire to the SRAMs loads the driver's own net and not the tree's
    if { $::env(CTS_SRAM_DRIVER_PLACE) eq "tap" } {
      foreach iterm [$upper getITerms] {
        if { [$iterm isOutputSignal] } {
          lassign [[$iterm getInst] getLocation] x y
          $driver setLocation $x $y
        }
      }
    }
  }
  set_dont_touch [get_cells [$driver getName]]
  utl::info FLW 806 [format "Clock tree: pair %d SRAMs hang %d levels above the pair's root on %s, leading by %.1f early at the fast corner." \
    $pair $levels [$tap_net getName] $lead]
}

# Even out the tree on the estimated wires
source $::env(BACKEND_FLOW_DIR)/clock_balance.tcl
estimate_parasitics -placement
balance_clock_tree estimated $::env(CLOCK_SKEW_TARGET) $::env(CLOCK_LEAF_SLEW_LIMIT) 10 \
  $::env(CTS_PAD_BUFFER) $::env(CTS_PAD_GAP)

# Route clock nets at double spacing on M5 to M7. The width stays single:
# the kit's rules forbid even multiples of the least width there (M5.W.3,
# M6.W.3, M7.W.3), and the next width of the technology LEF is five times.
create_ndr -name clock_double_space -spacing {M5:M7 *2}
assign_ndr -ndr clock_double_space -all_clocks

# Time against the tree: the port budgets follow the mean clock arrival
if { [info exists ::env(PNR_TIMING_TCL)] } {
  source $::env(PNR_TIMING_TCL)
}
set ::clock_tree_built 1
source $::env(BACKEND_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(BACKEND_FLOW_DIR)/test_ports.tcl

# Buffer the scan enable at its port, which the placement's port buffering
# leaves out under case analysis
set scan_en_net [[$block findBTerm scan_en] getNet]
if { [llength [$scan_en_net getITerms]] > 1 } {
  insert_buffer -net [$scan_en_net getName] -buffer_cell $::env(SCAN_ENABLE_BUFFER) \
    -buffer_name scan_en_port -net_name scan_en_buffered
}
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Order the chains leaf by leaf, and report the scan links' hold around it
source $::env(BACKEND_FLOW_DIR)/scan_links.tcl
scan_link_report "before reordering" $::env(REPORTS_DIR)/scan_links_stitched.csv
source $::env(BACKEND_FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement
scan_link_report "before repair" $::env(REPORTS_DIR)/scan_links_cts.csv

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
scan_link_report "after repair" $::env(REPORTS_DIR)/scan_links_repaired.csv
