# Scan chain reordering by clock leaf

# The chains are stitched by location after the first global placement,
# before the tree exists, so most links join flops on different leaves and
# need hold buffers against the skew between them. Once the tree is built,
# each clock's flops are ordered leaf by leaf, so that links between leaves
# are only as many as the leaves. The chains keep their clocks, ports, port
# buffers and near-equal lengths.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Find the SI pins and the port pins that a net reaches through buffers and
# inverter pairs, which repair may have put on a link
proc chain_sinks { net { inverted 0 } } {
  set sinks {}
  if { !$inverted } {
    foreach bterm [$net getBTerms] {
      lappend sinks [list port $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      if { !$inverted } {
        lappend sinks [list flop $iterm ""]
      }
    } elseif { [is_repeater $inst] } {
      set out [output_iterm $inst]
      if { $out == "NULL" || [$out getNet] == "NULL" } {
        continue
      }
      set flip [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
      # Keep the input of the buffer at the port itself. A repeater further
      # up may also drive logic, which must stay on the old flop.
      foreach sink [chain_sinks [$out getNet] [expr { $inverted ^ $flip }]] {
        if { [lindex $sink 0] eq "port" } {
          lappend sinks [list port_buffer $iterm [lindex $sink 2]]
        } else {
          lappend sinks $sink
        }
      }
    }
  }
  return $sinks
}

# Trace each chain from its scan_in port to its scan_out port
set chains {}
set heads {}
set tails {}
for { set chain 0 } { 1 } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    break
  }
  set head_net "NULL"
  set flops {}
  set net [$scan_in getNet]
  while { 1 } {
    set next "NULL"
    set tail "NULL"
    foreach sink [chain_sinks $net] {
      lassign $sink kind pin port
      if { $kind eq "flop" } {
        if { $head_net == "NULL" } {
          set head_net [$pin getNet]
        }
        set next [$pin getInst]
      } elseif { [llength $flops] > 0 && $port == $scan_out } {
        set tail $sink
      }
    }
    if { $next == "NULL" } {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if { [llength $flops] == 0 || $tail == "NULL" } {
    utl::error FLW 851 "Scan reorder: chain $chain does not run from scan_in to scan_out."
  }
  lappend chains $flops
  lappend heads $head_net
  lappend tails $tail
}

# Tell whether a flop samples data from another clock domain
set ::domain_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set ::domain_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}
proc is_first_sync_stage { inst } {
  set own [dict get $::domain_of [$inst getName]]
  set data_pin [sta::db_to_sta_pin [$inst findITerm D]]
  foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
    set start_pin [sta::sta_to_db_pin $start]
    if { $start_pin == "NULL" } {
      continue
    }
    set name [[$start_pin getInst] getName]
    if { [dict exists $::domain_of $name] && [dict get $::domain_of $name] ne $own } {
      return 1
    }
  }
  return 0
}

# Order flops leaf by leaf: leaves along horizontal bands of their centres,
# and flops within a leaf by nearest neighbour from the last one placed
proc leaf_order { insts band_height } {
  set leaves [dict create]
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { $sum_x / [llength $members] }]
    set y [expr { $sum_y / [llength $members] }]
    set band [expr { int($y / $band_height) }]
    lappend keyed [list $band [expr { $band % 2 ? -$x : $x }] $leaf]
  }

  set ordered {}
  set last_x ""
  set last_y ""
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set left [dict get $leaves [lindex $item 2]]
    while { [llength $left] > 0 } {
      set best 0
      if { $last_x ne "" } {
        set best_distance 1e30
        set index 0
        foreach inst $left {
          lassign [$inst getLocation] x y
          set distance [expr { abs($x - $last_x) + abs($y - $last_y) }]
          if { $distance < $best_distance } {
            set best_distance $distance
            set best $index
          }
          incr index
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $inst
      lassign [$inst getLocation] last_x last_y
    }
  }
  return [list $ordered [dict size $leaves]]
}

# Group the chains by clock and split each group's order again
set groups [dict create]
set index 0
foreach flops $chains {
  dict lappend groups [dict get $::domain_of [[lindex $flops 0] getName]] $index
  incr index
}
set band_height [expr { round(21.6 * $dbu) }]
set new_chains $chains
dict for {clock members} $groups {
  set insts {}
  foreach chain $members {
    lappend insts {*}[lindex $chains $chain]
  }
  lassign [leaf_order $insts $band_height] ordered leaf_count
  set count [llength $members]
  set per_chain [expr { ([llength $ordered] + $count - 1) / $count }]
  set part 0
  foreach chain $members {
    set flops [lrange $ordered [expr { $part * $per_chain }] [expr { ($part + 1) * $per_chain - 1 }]]

    # Move a synchronizer's first stage away from the end of the chain
    set pick [expr { [llength $flops] - 1 }]
    while { $pick >= 0 && [is_first_sync_stage [lindex $flops $pick]] } {
      incr pick -1
    }
    if { $pick < 0 } {
      utl::error FLW 852 "Scan reorder: chain $chain holds only synchronizer stages."
    }
    set moved [lindex $flops $pick]
    set flops [linsert [lreplace $flops $pick $pick] end $moved]
    lset new_chains $chain $flops
    incr part
  }
  utl::info FLW 853 "Scan reorder: [llength $insts] flops of $clock on $leaf_count leaves in chains [join $members {, }]."
}

# Note every input's net but the scan inputs and the scan_out buffers, which
# the new order alone may change
set moved_pins [dict create]
foreach tail $tails {
  dict set moved_pins [lindex $tail 1] 1
}
set inputs_before [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [dict exists $moved_pins $iterm]
         || [[$iterm getMTerm] getName] eq "SI" } {
      continue
    }
    dict set inputs_before "[$inst getName]/[[$iterm getMTerm] getName]" [[$iterm getNet] getName]
  }
}

# Connect each SI to the new predecessor's QN, and the port to the last QN
set old_nets [dict create]
set index 0
foreach flops $new_chains {
  set previous_net [lindex $heads $index]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if { [$si getNet] != $previous_net } {
      dict set old_nets [[$si getNet] getName] [$si getNet]
      $si disconnect
      $si connect $previous_net
    }
    set previous_net [[$inst findITerm QN] getNet]
  }

  # Move the scan_out path, whose port buffer the flow keeps
  lassign [lindex $tails $index] kind pin
  if { [$pin getNet] != $previous_net } {
    dict set old_nets [[$pin getNet] getName] [$pin getNet]
    set kept 0
    if { $kind ne "port" } {
      set kept [[$pin getInst] isDoNotTouch]
      [$pin getInst] setDoNotTouch 0
    }
    $pin disconnect
    $pin connect $previous_net
    if { $kept } {
      [$pin getInst] setDoNotTouch 1
    }
  }
  utl::info FLW 854 "Scan reorder: chain $index, [llength $flops] flops."
  incr index
}

# Count the buffers and inverters that the old links left without a load.
# They stay: once cells were destroyed in this session, the repair that
# follows connected a register's data input to another flop's output.
set unloaded 0
dict for {name net} $old_nets {
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && $driver != "NULL" && [is_repeater $driver] } {
    incr unloaded
  }
}
utl::info FLW 855 "Scan reorder: $unloaded buffers and inverters of the old links left without a load."

# Check that every other input kept its net
set changed 0
dict for {name net} $inputs_before {
  set inst [$block findInst [string range $name 0 [expr { [string last / $name] - 1 }]]]
  if { $inst == "NULL" } {
    continue
  }
  set iterm [$inst findITerm [string range $name [expr { [string last / $name] + 1 }] end]]
  if { [$iterm getNet] == "NULL" || [[$iterm getNet] getName] ne $net } {
    incr changed
    utl::warn FLW 856 "Scan reorder: $name moved from $net."
  }
}
if { $changed > 0 } {
  utl::error FLW 857 "Scan reorder: $changed inputs outside the chains changed their net."
}
utl::info FLW 858 "Scan reorder: [dict size $inputs_before] inputs outside the chains kept their nets."
