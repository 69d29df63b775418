# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Group the scan flops by the port of their clock
set domain_of [dict create]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if { [llength $sources] != 1 } {
    continue
  }
  set port [get_full_name [lindex $sources 0]]
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $port
  }
}

set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $domain_of $name] } {
    utl::error FLW 731 "Scan stitch: no clock reaches $name."
  }
  set port [dict get $domain_of $name]
  if { ![dict exists $flops $port] } {
    utl::error FLW 732 "Scan stitch: $name is clocked from $port, which has no chain."
  }
  dict lappend flops $port $inst
}

# Order flops along horizontal bands, alternating direction
proc serpentine_order { insts band_height } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr { int($y / $band_height) }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Tell whether a flop samples data from another clock domain
proc is_first_sync_stage { inst domain_of } {
  set own [dict get $domain_of [$inst getName]]
  set data_pin [sta::db_to_sta_pin [$inst findITerm D]]
  foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
    set start_pin [sta::sta_to_db_pin $start]
    if { $start_pin == "NULL" } {
      continue
    }
    set start_name [[$start_pin getInst] getName]
    if { [dict exists $domain_of $start_name] && [dict get $domain_of $start_name] != $own } {
      return 1
    }
  }
  return 0
}

# Remove a driver, and the drivers before it, that no longer drive anything
proc remove_dead_driver { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] } {
    set driver [[lindex $iterms 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Split into chains: 0 to 6 on the core clock, 7 on the APB clock
set band_height [expr { round(10.8 * $dbu) }]
set core_flops [serpentine_order [dict get $flops clk] $band_height]
set apb_flops  [serpentine_order [dict get $flops pclk] $band_height]
set core_chains [expr { $chain_count - 1 }]
set per_chain [expr { ([llength $core_flops] + $core_chains - 1) / $core_chains }]
set chains {}
for { set i 0 } { $i < $core_chains } { incr i } {
  lappend chains [lrange $core_flops [expr { $i * $per_chain }] [expr { ($i + 1) * $per_chain - 1 }]]
}
lappend chains $apb_flops

# Connect scan_in to the first flop, each QN to the next SI, and the last QN to scan_out
set chain_index 0
foreach chain $chains {
  if { [llength $chain] == 0 } {
    utl::error FLW 733 "Scan stitch: chain $chain_index is empty."
  }

  # Move a synchronizer's first stage away from the end of the chain
  set last [expr { [llength $chain] - 1 }]
  set pick $last
  while { $pick >= 0 && [is_first_sync_stage [lindex $chain $pick] $domain_of] } {
    incr pick -1
  }
  if { $pick < 0 } {
    utl::error FLW 734 "Scan stitch: chain $chain_index holds only synchronizer stages."
  }
  if { $pick != $last } {
    set moved [lindex $chain $pick]
    set chain [linsert [lreplace $chain $pick $pick] end $moved]
    utl::info FLW 737 "Scan stitch: chain $chain_index ends on [$moved getName], not on a synchronizer's first stage."
  }

  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 735 "Scan stitch: no scan ports for chain $chain_index."
  }

  set in_net [$scan_in getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $in_net
  }
  set previous_net $in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if { $previous_net == "NULL" } {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous_net
    }
  }

  # Drop the constant drivers of scan_out and join the port to the last flop
  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    $scan_out disconnect
    remove_dead_driver $old_net
  }
  $scan_out connect $previous_net

  utl::info FLW 736 "Scan stitch: chain $chain_index, [llength $chain] flops."
  incr chain_index
}
