# Spread of each clock gate's registers

proc input { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "gate_spread: $name is not set"
    exit 2
  }
  return $::env($name)
}

set design      [input SPREAD_DESIGN]
set platform    [input PLATFORM_DIR]
set report_file [input SPREAD_REPORT]
if { ![file exists $design] } {
  puts "gate_spread: $design does not exist"
  exit 2
}
source [file join [file dirname [info script]] read_corner.tcl]
puts "gate_spread: reading $design"
read_layout $platform $design
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# Name a copy by the gate that it was made from
proc original { name } {
  set name [string map {\\ {}} $name]
  if { [regexp {^clone_[0-9]+_(.+)$} $name -> stem] } {
    return $stem
  }
  return [string map {[ _ ] _ . _} $name]
}

proc pair_of { stem } {
  if { [regexp {^g_pair_([0-9]+)__} $stem -> pair] } {
    return $pair
  }
  return -1
}

# Collect the registers below each gate, through buffers
proc registers_below { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master] } {
      set output [$inst findITerm Y]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        set found [concat $found [registers_below [$output getNet]]]
      }
    } elseif { ![string match ICG* $master] } {
      lappend found $inst
    }
  }
  return $found
}

set gates [dict create]
set copies [dict create]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set stem [original [$inst getName]]
  dict lappend gates $stem $inst
  if { [string match clone_* [$inst getName]] } {
    dict incr copies $stem
  }
}
puts "gate_spread: [dict size $gates] gates, [tcl::mathop::+ 0 {*}[dict values $copies]] copies"

set report [open $report_file w]
puts $report [format "%-4s %5s %6s %8s %8s %8s %8s  %s" pair regs copies width_um height_um hpwl_um centre_um gate]
set rows {}
dict for {stem insts} $gates {
  set xs {}
  set ys {}
  set gate_xy {}
  foreach inst $insts {
    set net [[$inst findITerm GCLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach register [registers_below $net] {
      lassign [$register getLocation] x y
      lappend xs [expr { $x / $dbu }]
      lappend ys [expr { $y / $dbu }]
    }
    if { ![string match clone_* [$inst getName]] } {
      lassign [$inst getLocation] gx gy
      set gate_xy [list [expr { $gx / $dbu }] [expr { $gy / $dbu }]]
    }
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set cx [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set cy [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set centre 0.0
  if { [llength $gate_xy] == 2 } {
    set centre [expr { abs([lindex $gate_xy 0] - $cx) + abs([lindex $gate_xy 1] - $cy) }]
  }
  set count [expr { [dict exists $copies $stem] ? [dict get $copies $stem] : 0 }]
  lappend rows [list [pair_of $stem] [llength $xs] $count $width $height [expr { $width + $height }] $centre $stem]
}
foreach row [lsort -integer -index 0 [lsort -real -decreasing -index 5 $rows]] {
  puts $report [format "%-4d %5d %6d %8.1f %8.1f %8.1f %8.1f  %s" {*}$row]
}
close $report
puts "gate_spread: [llength $rows] gates written to $report_file"
