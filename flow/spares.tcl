# Spare cells

# The spare plan (specification, section "Spare cells") sets the kit, the
# shares and the tile pitch. Spares go in after global placement, when every
# unit has its place, and detailed placement legalizes them with the rest.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr { round($::env(SPARE_TILE_PITCH) * $dbu) }]
set base_share $::env(SPARE_SHARE)
set port_share $::env(SPARE_PORT_SHARE)
set port_units $::env(SPARE_PORT_UNITS)

# Kit of one spare group, with the tie cell that holds its inputs low
set kit {}
foreach {count master} $::env(SPARE_KIT) {
  if { [$db findMaster $master] eq "NULL" } {
    utl::error FLW 840 "Spare cells: no cell $master."
  }
  lappend kit $count $master
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set kit_area 0.0
foreach {count master} $kit {
  set size [$db findMaster $master]
  set kit_area [expr { $kit_area + $count * [$size getWidth] * [$size getHeight] / double($dbu * $dbu) }]
}
set kit_area [expr { $kit_area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu) }]

proc logic_cell { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [$master getType] eq "CORE" && \
    ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] }]
}

proc named_unit { name } {
  if { [regexp {^(g_pair|u_[a-z_]+)} $name -> unit] } {
    return $unit
  }
  return ""
}

proc output_loads { inst } {
  set loads {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] } {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}

# Give each cell its unit: a register or kept cell by its name, any other
# cell the unit that most of its loads belong to
set unit_of [dict create]
set open {}
foreach inst [$block getInsts] {
  if { ![logic_cell $inst] } {
    continue
  }
  set unit [named_unit [$inst getName]]
  if { $unit ne "" } {
    dict set unit_of [$inst getName] $unit
  } else {
    lappend open $inst
  }
}
for { set pass 0 } { $pass < 20 && [llength $open] > 0 } { incr pass } {
  set still {}
  set found {}
  foreach inst $open {
    set votes [dict create]
    foreach load [output_loads $inst] {
      if { [dict exists $unit_of [$load getName]] } {
        dict incr votes [dict get $unit_of [$load getName]]
      }
    }
    if { [dict size $votes] == 0 } {
      lappend still $inst
      continue
    }
    set best ""
    set best_votes 0
    foreach unit [lsort [dict keys $votes]] {
      if { [dict get $votes $unit] > $best_votes } {
        set best $unit
        set best_votes [dict get $votes $unit]
      }
    }
    lappend found [$inst getName] $best
  }
  foreach {name unit} $found {
    dict set unit_of $name $unit
  }
  set open $still
}
foreach inst $open {
  dict set unit_of [$inst getName] top
}

# Add up each unit's cell area in each tile of the core
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr { int(ceil(double([$core xMax] - $x0) / $pitch)) }]
set rows [expr { int(ceil(double([$core yMax] - $y0) / $pitch)) }]
set tile_area [dict create]
set tile_sum_x [dict create]
set tile_sum_y [dict create]
set unit_area [dict create]
set tile_points [dict create]
foreach inst [$block getInsts] {
  if { ![logic_cell $inst] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set column [expr { min($columns - 1, max(0, ($x - $x0) / $pitch)) }]
  set row [expr { min($rows - 1, max(0, ($y - $y0) / $pitch)) }]
  set tile [list $column $row]
  set area [expr { [$box getDX] * [$box getDY] / double($dbu * $dbu) }]
  set unit [dict get $unit_of [$inst getName]]
  if { ![dict exists $unit_area $unit] } {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr { [dict get $unit_area $unit] + $area }]
  set key [list $column $row $unit]
  if { ![dict exists $tile_area $key] } {
    dict set tile_area $key 0.0
  }
  dict set tile_area $key [expr { [dict get $tile_area $key] + $area }]
  if { ![dict exists $tile_sum_x $tile] } {
    dict set tile_sum_x $tile 0.0
    dict set tile_sum_y $tile 0.0
  }
  dict set tile_sum_x $tile [expr { [dict get $tile_sum_x $tile] + $area * $x }]
  dict set tile_sum_y $tile [expr { [dict get $tile_sum_y $tile] + $area * $y }]
  dict lappend tile_points $tile [list $x $y]
}

# Size each tile's cluster: the shares of its units' cell area, in whole
# kits, and at least one kit in every tile that holds logic
set tile_spare [dict create]
set tile_logic [dict create]
dict for {key area} $tile_area {
  lassign $key column row unit
  set share [expr { $unit in $port_units ? $port_share : $base_share }]
  set tile [list $column $row]
  if { ![dict exists $tile_spare $tile] } {
    dict set tile_spare $tile 0.0
    dict set tile_logic $tile 0.0
  }
  dict set tile_spare $tile [expr { [dict get $tile_spare $tile] + $share / 100.0 * $area }]
  dict set tile_logic $tile [expr { [dict get $tile_logic $tile] + $area }]
}

# Place each cluster at the centre of its tile's logic, one kit to a row
# band, and keep every spare and tie net out of repair
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set tie_nets {}
set kits 0
set clusters 0
set report [open $::env(REPORTS_DIR)/3_spares.csv w]
puts $report "tile_x_um,tile_y_um,logic_um2,kits,centre_x_um,centre_y_um"
foreach tile [lsort -dictionary [dict keys $tile_spare]] {
  lassign $tile column row
  set logic [dict get $tile_logic $tile]
  if { $logic < $::env(SPARE_TILE_MIN_LOGIC) } {
    continue
  }
  set count [expr { max(1, int(round([dict get $tile_spare $tile] / $kit_area))) }]

  # Take the logic cell nearest the centroid as the centre, since the
  # centroid of logic on both sides of a macro lies on the macro
  set mean_x [expr { [dict get $tile_sum_x $tile] / $logic }]
  set mean_y [expr { [dict get $tile_sum_y $tile] / $logic }]
  set nearest 1e18
  foreach point [dict get $tile_points $tile] {
    lassign $point x y
    set distance [expr { abs($x - $mean_x) + abs($y - $mean_y) }]
    if { $distance < $nearest } {
      set nearest $distance
      set centre_x $x
      set centre_y $y
    }
  }
  set prefix [format "spare_%02d_%02d" $column $row]
  for { set index 0 } { $index < $count } { incr index } {
    set y [expr { $centre_y + ($index - $count / 2) * 2 * $site_height }]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_${index}_tielo]
    set tie_net [odb::dbNet_create $block ${prefix}_${index}_tie]
    [$tie findITerm L] connect $tie_net
    lappend spares $tie
    lappend tie_nets $tie_net
    set cells [list $tie]
    foreach {number master_name} $kit {
      regexp {^([A-Za-z0-9]+)_ASAP7} $master_name -> kind
      for { set copy 0 } { $copy < $number } { incr copy } {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] \
          ${prefix}_${index}_[string tolower $kind]_$copy]
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm connect $tie_net
          }
        }
        lappend spares $inst
        lappend cells $inst
      }
    }

    # Lay the kit out in a line centred on the tile's logic
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr { $centre_x - $width / 2 }]
    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    incr kits
  }
  incr clusters
  puts $report [format "%.2f,%.2f,%.1f,%d,%.2f,%.2f" [expr { ($x0 + $column * $pitch) / double($dbu) }] \
    [expr { ($y0 + $row * $pitch) / double($dbu) }] $logic $count \
    [expr { $centre_x / double($dbu) }] [expr { $centre_y / double($dbu) }]]
}
close $report
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Report the plan's figures
set logic_total 0.0
dict for {unit area} $unit_area {
  set logic_total [expr { $logic_total + $area }]
  utl::info FLW 841 [format "Spare cells: unit %s holds %.1f um2 of cells." $unit $area]
}
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr { $spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
utl::info FLW 842 [format "Spare cells: %d clusters, %d kits, %d cells of %.1f um2 (%.2f%% of %.1f um2 of logic)." \
  $clusters $kits [llength $spares] $spare_area [expr { 100.0 * $spare_area / $logic_total }] $logic_total]
