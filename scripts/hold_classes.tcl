# Hold buffers by the paths they repair

proc input { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  puts "hold_classes: $name is not set"
  exit 2
}

set corner        [input HOLD_CORNER FF]
set design        [input HOLD_DESIGN]
set spef_file     [input HOLD_SPEF]
set sdc_file      [input HOLD_SDC]
set platform      [input PLATFORM_DIR]
set out_dir       [input HOLD_DIR]
set margin        [input HOLD_MARGIN 2.0]
set signoff_facts [input HOLD_SIGNOFF_FACTS none]
set shown         [input HOLD_SHOWN 10]
set bucket        10.0

if { $corner ni {SS TT FF} } {
  puts "hold_classes: corner $corner is none of SS, TT and FF"
  exit 2
}
set files [list $design $spef_file $sdc_file]
if { $signoff_facts ne "none" } {
  lappend files $signoff_facts
}
foreach file $files {
  if { ![file readable $file] } {
    puts "hold_classes: cannot read $file"
    exit 2
  }
}
file mkdir $out_dir
set started [clock seconds]
proc elapsed {} {
  return "[expr { [clock seconds] - $::started }] s"
}

# Read the corner, the layout and sign-off's extraction
source [file join [file dirname [info script]] read_corner.tcl]
puts "hold_classes: reading $corner libraries"
read_corner_libraries $platform $corner
puts "hold_classes: reading $design"
read_layout $platform $design
puts "hold_classes: reading $spef_file"
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# Turn on the removal and gated clock checks, because sign-off times them too
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# Stop at falling-edge registers, because the arrivals below are read at the rising edge
set falling [llength [all_registers -fall_clock [all_clocks] -clock_pins]]
if { $falling > 0 } {
  puts "hold_classes: $falling registers are clocked on a falling edge"
  exit 1
}
puts "hold_classes: worst hold slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps ([elapsed])"

# Find the hold buffers and the scan links, as hold_buffers.py does
set block [ord::get_db_block]
proc driver_of { net } {
  set found ""
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] in {Y QN Q} } {
      set found [$iterm getInst]
    }
  }
  return $found
}
set hold [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    dict set hold [$inst getName] 1
  }
}
set on_links [dict create]
set links 0
set scan_links {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm SI]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  set net [$iterm getNet]
  set path {}
  while { $net ne "NULL" } {
    set source [driver_of $net]
    if { $source eq "" } {
      break
    }
    set master [[$source getMaster] getName]
    if { [string match SDFH* $master] } {
      incr links
      set count 0
      foreach name $path {
        if { [dict exists $hold $name] } {
          dict set on_links $name 1
          incr count
        }
      }
      lappend scan_links [list $source $inst $count]
      break
    }
    set input [$source findITerm A]
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master] || $input eq "NULL" } {
      break
    }
    lappend path [$source getName]
    set net [$input getNet]
  }
}
if { [dict size $hold] == 0 } {
  puts "hold_classes: found no hold buffer in $design"
  exit 1
}
if { $links == 0 } {
  puts "hold_classes: found no scan link in $design"
  exit 1
}
set buffers {}
foreach name [lsort -dictionary [dict keys $hold]] {
  if { ![dict exists $on_links $name] } {
    lappend buffers $name
  }
}
puts "hold_classes: [dict size $hold] hold buffers, [dict size $on_links] of them on $links scan links,\
  [llength $buffers] elsewhere"

# Sort the scan links by the clock leaves of their two flops: the same leaf
# driver, two leaves of one pair or of the top, or two pairs
proc link_pair { inst } {
  if { [regexp {^g_pair\\?\[([0-9]+)\\?\]\.} [$inst getName] -> pair] } {
    return $pair
  }
  return top
}
proc clock_leaf { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  set driver [driver_of $net]
  return [expr { $driver eq "" ? [$net getName] : [$driver getName] }]
}
set link_classes [dict create]
set link_skews [dict create]
set link_spreads [dict create]
foreach link $scan_links {
  lassign $link launch capture count
  if { [clock_leaf $launch] eq [clock_leaf $capture] } {
    set class "same leaf"
  } elseif { [link_pair $launch] eq [link_pair $capture] } {
    set class "across leaves"
  } else {
    set class "across pairs"
  }
  if { ![dict exists $link_classes $class] } {
    dict set link_classes $class [list 0 0 0]
    dict set link_skews $class {}
    dict set link_spreads $class {}
  }
  if { $count > 0 } {
    set launch_pin [sta::find_pin [$launch getName]/CLK]
    set capture_pin [sta::find_pin [$capture getName]/CLK]
    dict lappend link_skews $class [expr { [get_property $capture_pin arrival_min_rise] - \
      [get_property $launch_pin arrival_min_rise] }]
    dict lappend link_spreads $class [expr { [get_property $capture_pin arrival_max_rise] - \
      [get_property $launch_pin arrival_min_rise] }]
  }
  lassign [dict get $link_classes $class] total buffered used
  dict set link_classes $class [list [incr total] [expr { $buffered + ($count > 0) }] [expr { $used + $count }]]
}
foreach class {"same leaf" "across leaves" "across pairs"} {
  if { [dict exists $link_classes $class] } {
    lassign [dict get $link_classes $class] total buffered used
    set skews [lsort -real [dict get $link_skews $class]]
    set spreads [lsort -real [dict get $link_spreads $class]]
    set median [expr { [llength $skews] > 0 ? [format %.1f [lindex $skews [expr { [llength $skews] / 2 }]]] : "-" }]
    set spread [expr { [llength $spreads] > 0 ? [format %.1f [lindex $spreads [expr { [llength $spreads] / 2 }]]] : "-" }]
    puts [format "hold_classes: scan links %-13s %6d links, %5d with hold buffers, %5d buffers, median skew %s ps, late capture %s ps" \
      $class $total $buffered $used $median $spread]
  }
}

# Take the reference pin of the port delays, which the SDC helper chose
set port_reference [dict create]
if { ![array exists ::clock_arrival::chosen] } {
  puts "hold_classes: the constraints chose no reference pin for the port delays"
  exit 1
}
foreach key [array names ::clock_arrival::chosen] {
  dict set port_reference [lindex [split $key ,] 0] $::clock_arrival::chosen($key)
}

# Collect the SRAM masters
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend macro_masters [$master getName]
    }
  }
}

proc pair_of { name } {
  if { [regexp {^g_pair\\?\[([0-9]+)\\?\]\.} $name -> pair] } {
    return $pair
  }
  return top
}

proc instance_of { pin } {
  return [get_full_name [get_cells -of_objects $pin]]
}

# Name a leaf by the cell that drives the clock pin's net
proc leaf_of { pin } {
  if { [$pin is_top_level_port] } {
    return [get_full_name $pin]
  }
  return [instance_of $pin]
}

proc master_of { pin } {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# Tell whether a clock path passes a clock gate, once per leaf
set gated_leaves [dict create]
proc is_gated { leaf clock_pins } {
  global gated_leaves
  if { ![dict exists $gated_leaves $leaf] } {
    set gated 0
    foreach pin $clock_pins {
      if { ![$pin is_top_level_port] && [string match ICG* [master_of $pin]] } {
        set gated 1
        break
      }
    }
    dict set gated_leaves $leaf $gated
  }
  return [dict get $gated_leaves $leaf]
}

# Find the last pin shared by the launch and the capture clock paths
proc common_pin { launch_pins capture_pins } {
  set common ""
  foreach one [lreverse $launch_pins] other [lreverse $capture_pins] {
    if { $one eq "" || $other eq "" || [get_full_name $one] ne [get_full_name $other] } {
      break
    }
    set common $one
  }
  return $common
}

# Read the worst hold path through each buffer
# Pin arrivals are asked for only after the loop, because a search for them
# deletes the paths that a filtered search has left.
set paths_read {}
set endpoints [dict create]
set capped 0
set count 0
foreach name $buffers {
  incr count
  if { $count % 250 == 0 } {
    puts "hold_classes: $count of [llength $buffers] buffers read ([elapsed])"
  }
  set master [get_property [get_cells $name] ref_name]
  set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] \
    -group_path_count 1000 -endpoint_path_count 1]
  if { [llength $ends] >= 1000 } {
    incr capped
  }
  if { [llength $ends] == 0 } {
    lappend paths_read [list $name $master 0]
    continue
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if { [get_property $end slack] < [get_property $worst slack] } {
      set worst $end
    }
  }
  set slack [get_property $worst slack]
  set start_pin [get_property $worst startpoint]
  set end_pin [get_property $worst endpoint]
  set start [get_full_name $start_pin]
  set endpoint [get_full_name $end_pin]
  dict set endpoints $endpoint $end_pin
  set clock [get_full_name [get_property $worst startpoint_clock]]
  set capture_clock [get_full_name [get_property $worst endpoint_clock]]

  # Add up the delay of the hold buffers on the path
  set hold_count 0
  set hold_delay 0.0
  set previous ""
  foreach point [get_property $worst points] {
    set arrival [get_property $point arrival]
    if { [regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> cell] \
         && [dict exists $hold $cell] && $previous ne "" } {
      incr hold_count
      set hold_delay [expr { $hold_delay + $arrival - $previous }]
    }
    set previous $arrival
  }

  # Follow the launch clock path from the register's clock pin up to the source
  set data_pins [[$worst path] pins]
  set at [lsearch -exact [lmap pin $data_pins { get_full_name $pin }] $start]
  set launch_pins [lrange $data_pins [expr { $at + 1 }] end]
  if { [$start_pin is_top_level_port] || [llength $launch_pins] < 2 } {
    set launch_pins {}
    set launch_pin [expr { [dict exists $port_reference $clock] ? [dict get $port_reference $clock] : "" }]
  } else {
    set launch_pin [lindex $launch_pins 0]
  }

  # Take the capture clock path that the check used
  set capture [sta::time_sta_ui [$worst target_clk_delay]]
  set required [sta::time_sta_ui [$worst data_required_time]]
  set hold_time [sta::time_sta_ui [$worst margin]]
  set capture_pins {}
  if { ![$end_pin is_top_level_port] && ![$worst is_output_delay] } {
    set capture_pins [[$worst target_clk_path] pins]
    set capture_pin [lindex $capture_pins 0]
  } else {
    set capture_pin [expr { [dict exists $port_reference $capture_clock] ? [dict get $port_reference $capture_clock] : "" }]
  }
  set common ""
  if { [llength $launch_pins] > 0 && [llength $capture_pins] > 0 } {
    set common [common_pin $launch_pins $capture_pins]
  }
  lappend paths_read [list $name $master [llength $ends] $slack $start_pin $end_pin $hold_count $hold_delay \
    $launch_pins $launch_pin $capture_pins $capture_pin $capture $required $hold_time $common]
}
puts "hold_classes: [llength $paths_read] paths read ([elapsed])"

# Tell whether a path needs its hold buffers because of the skew alone
proc need_of { slack hold_delay skew } {
  if { $slack + $skew - $hold_delay < $::margin } {
    return zero_skew
  }
  if { $slack - $hold_delay < $::margin } {
    return skew
  }
  return spare
}

# Classify each buffer by the registers at the ends of its path
set rows {}
foreach entry $paths_read {
  lassign $entry name master ends slack start_pin end_pin hold_count hold_delay \
    launch_pins launch_pin capture_pins capture_pin capture required hold_time common
  if { $ends == 0 } {
    lappend rows [concat [list $name $master unconstrained none none 0] [lrepeat 17 ""]]
    continue
  }
  set start [get_full_name $start_pin]
  set endpoint [get_full_name $end_pin]
  set launch [expr { $launch_pin eq "" ? 0.0 : [get_property $launch_pin arrival_min_rise] }]
  set capture_early [expr { $capture_pin eq "" ? 0.0 : [get_property $capture_pin arrival_min_rise] }]
  if { [llength $launch_pins] == 0 } {
    set launch_leaf port
    set launch_pair port
    set launch_branch port
  } else {
    set launch_leaf [leaf_of [lindex $launch_pins 1]]
    set launch_pair [pair_of [instance_of $start_pin]]
    set launch_branch "$launch_pair/[expr { [is_gated $launch_leaf $launch_pins] ? "gated" : "open" }]"
  }
  if { [llength $capture_pins] == 0 } {
    set capture_leaf port
    set capture_pair port
    set capture_branch port
  } else {
    set capture_leaf [leaf_of [lindex $capture_pins 1]]
    set capture_pair [pair_of [instance_of $end_pin]]
    set capture_branch "$capture_pair/[expr { [is_gated $capture_leaf $capture_pins] ? "gated" : "open" }]"
  }
  set crpr 0.0
  if { $common ne "" } {
    set crpr [expr { [get_property $common arrival_max_rise] - [get_property $common arrival_min_rise] }]
  }
  # The required time less the hold time, the capture arrival and the pessimism
  # credit leaves the clock uncertainty, which checks the reading of the clocks
  set uncertainty [expr { $required - $hold_time - $capture + $crpr }]

  # Classify the path
  if { $launch_leaf eq "port" } {
    set class input_port
  } elseif { $capture_leaf eq "port" } {
    set class output_port
  } elseif { [master_of $start_pin] in $macro_masters } {
    set class sram_read
  } elseif { $launch_leaf eq $capture_leaf } {
    set class inside_leaf
  } elseif { $launch_pair eq $capture_pair } {
    set class across_leaves
  } else {
    set class across_pairs
  }

  # Find the slack at zero skew and without the path's hold buffers, once
  # with equal early arrivals and once with the skew that the check sees
  set skew [expr { $capture_early - $launch }]
  set check_skew [expr { $capture - $crpr - $launch }]
  set zero_skew [expr { $slack + $skew - $hold_delay }]
  set need [need_of $slack $hold_delay $skew]
  set check_need [need_of $slack $hold_delay $check_skew]

  lappend rows [list $name $master $class $need $check_need $ends $slack $hold_count $hold_delay \
    $launch $capture_early $capture $crpr $skew $check_skew $zero_skew $uncertainty $start $endpoint \
    $launch_leaf $capture_leaf $launch_branch $capture_branch]
}
puts "hold_classes: [llength $rows] buffers classified ([elapsed])"

# Read sign-off's hold slack by endpoint
set signoff_slack [dict create]
if { $signoff_facts ne "none" } {
  set facts [open $signoff_facts]
  while { [gets $facts line] >= 0 } {
    set fields [split $line \t]
    if { [lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min" } {
      continue
    }
    set pin [lindex $fields 5]
    set value [expr { [lindex $fields 4] * 1000.0 }]
    if { ![dict exists $signoff_slack $pin] || $value < [dict get $signoff_slack $pin] } {
      dict set signoff_slack $pin $value
    }
  }
  close $facts
  if { [dict size $signoff_slack] == 0 } {
    puts "hold_classes: no hold slack found in $signoff_facts"
    exit 1
  }
}

# Write the per-buffer table
set csv [open $out_dir/hold_classes.csv w]
puts $csv [join {buffer master class need check_need endpoints slack_ps hold_buffers hold_delay_ps \
  launch_ps capture_early_ps capture_late_ps crpr_ps skew_ps check_skew_ps zero_skew_slack_ps uncertainty_ps \
  startpoint endpoint launch_leaf capture_leaf launch_branch capture_branch} ,]
foreach row $rows {
  set fields {}
  foreach value $row {
    if { [string is double -strict $value] && ![string is integer -strict $value] } {
      set value [format %.2f $value]
    }
    lappend fields $value
  }
  puts $csv [join $fields ,]
}
close $csv

# Count by class and by need
set classes {inside_leaf across_leaves across_pairs sram_read input_port output_port unconstrained}
set tally [dict create]
set skew_lists [dict create]
set check_skew_lists [dict create]
set skews [dict create]
set leaf_pairs [dict create]
set paths [dict create]
set uncertainties {}
set one_branch 0
set compared 0
set worst_gap 0.0
set worst_gap_pin ""
set missing 0
foreach row $rows {
  lassign $row name master class need check_need ends slack hold_count hold_delay launch capture_early \
    capture crpr skew check_skew zero_skew uncertainty start endpoint launch_leaf capture_leaf \
    launch_branch capture_branch
  foreach group [list $class all] {
    dict incr tally [list $group $need]
    dict incr tally [list $group check_$check_need]
    dict incr tally [list $group all]
  }
  if { $class eq "unconstrained" } {
    continue
  }
  dict set paths [list $start $endpoint] $hold_count
  if { $class eq "across_leaves" && $launch_branch eq $capture_branch } {
    incr one_branch
  }
  lappend uncertainties $uncertainty
  set low [expr { $bucket * floor($skew / $bucket) }]
  dict incr skews [list $class $low]
  dict lappend skew_lists $class $skew
  dict lappend check_skew_lists $class $check_skew
  dict lappend leaf_pairs [list $launch_leaf $capture_leaf $class] [list $need $skew]
}

# Compare the endpoints' slack with sign-off's own
dict for {endpoint pin} $endpoints {
  if { [dict size $signoff_slack] == 0 } {
    break
  }
  if { ![dict exists $signoff_slack $endpoint] } {
    incr missing
    continue
  }
  set gap [expr { [get_property $pin slack_min] - [dict get $signoff_slack $endpoint] }]
  incr compared
  if { abs($gap) > abs($worst_gap) } {
    set worst_gap $gap
    set worst_gap_pin $endpoint
  }
}
proc count { key } {
  global tally
  return [expr { [dict exists $tally $key] ? [dict get $tally $key] : 0 }]
}

proc median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

set lines {}
lappend lines "Hold buffers by path class at $corner ([file tail $design], [file tail $sdc_file], parasitics: $spef_file)"
lappend lines ""
lappend lines "Hold buffers: [dict size $hold], on $links scan links: [dict size $on_links], read here: [llength $buffers]"
set per_path [dict values $paths]
lappend lines [format "Distinct worst paths through them: %d, with %s to %s hold buffers each (median %s)" \
  [dict size $paths] [tcl::mathfunc::min {*}$per_path] [tcl::mathfunc::max {*}$per_path] [median $per_path]]
if { $capped > 0 } {
  lappend lines "Buffers whose endpoint count reached the limit of 1000 a path group: $capped"
}
dict for {clock pin} $port_reference {
  lappend lines [format "Port delays of %s refer to %s: early %.2f ps, late %.2f ps" $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
lappend lines ""
lappend lines "skew = early capture clock arrival - early launch clock arrival"
lappend lines "zero-skew slack = slack + skew - hold buffer delay of the path"
lappend lines [format "(a) skew: slack - hold buffer delay < %.1f ps <= zero-skew slack" $margin]
lappend lines [format "(b) zero_skew: zero-skew slack < %.1f ps" $margin]
lappend lines [format "spare: slack - hold buffer delay >= %.1f ps, not needed at the present skew" $margin]
lappend lines "check skew = late capture arrival - pessimism credit - early launch arrival, as the hold check"
lappend lines "sees it. It adds the derate's early-late spread on the unshared clock path, which a balanced"
lappend lines "tree keeps, so the (a) and (b) columns under it count that spread as skew too."
lappend lines ""
lappend lines [format "%-14s %7s %7s %7s %7s %7s   %-17s" "" "" "" "" "" "" "with check skew"]
lappend lines [format "%-14s %7s %7s %7s %7s %7s   %7s %7s" class buffers (a) (b) spare none (a) (b)]
foreach class [concat $classes all] {
  lappend lines [format "%-14s %7d %7d %7d %7d %7d   %7d %7d" $class [count [list $class all]] \
    [count [list $class skew]] [count [list $class zero_skew]] [count [list $class spare]] [count [list $class none]] \
    [count [list $class check_skew]] [count [list $class check_zero_skew]]]
}
lappend lines "across_leaves with both leaves in one branch (pair and gated or open): $one_branch"

# Bucket the skew by class
lappend lines ""
lappend lines "Early capture minus early launch arrival, buffers per [format %.0f $bucket] ps bucket"
set lows {}
dict for {key number} $skews {
  lassign $key class low
  if { $low ni $lows } {
    lappend lows $low
  }
}
set header [format "%-14s" skew_ps]
foreach class [lrange $classes 0 end-1] {
  append header [format " %13s" $class]
}
lappend lines $header
foreach low [lsort -real $lows] {
  set line [format "%-14s" [format "%.0f..%.0f" $low [expr { $low + $bucket }]]]
  foreach class [lrange $classes 0 end-1] {
    set key [list $class $low]
    append line [format " %13d" [expr { [dict exists $skews $key] ? [dict get $skews $key] : 0 }]]
  }
  lappend lines $line
}
foreach {label lists} [list median $skew_lists "check median" $check_skew_lists] {
  set line [format "%-14s" $label]
  foreach class [lrange $classes 0 end-1] {
    if { [dict exists $lists $class] } {
      append line [format " %13.1f" [median [dict get $lists $class]]]
    } else {
      append line [format " %13s" -]
    }
  }
  lappend lines $line
}

# Rank the leaf pairs by buffers
set ranked {}
dict for {key entries} $leaf_pairs {
  set skew_only 0
  set zero_skew_count 0
  set values {}
  foreach entry $entries {
    lassign $entry need skew
    lappend values $skew
    if { $need eq "skew" } {
      incr skew_only
    } elseif { $need eq "zero_skew" } {
      incr zero_skew_count
    }
  }
  lappend ranked [concat [llength $entries] $skew_only $zero_skew_count [median $values] $key]
}
set ranked [lsort -integer -decreasing -index 0 [lsort -index 4 $ranked]]
foreach {title filter} {
  "Launch and capture leaves with the most buffers" all
  "Register and SRAM leaves with the most buffers" registers
} {
  lappend lines ""
  lappend lines $title
  lappend lines [format "%7s %5s %5s %8s  %-14s %-48s %s" buffers (a) (b) med_skew class launch_leaf capture_leaf]
  set listed 0
  foreach entry $ranked {
    lassign $entry number skew_only zero_skew_count middle launch_leaf capture_leaf class
    if { $filter eq "registers" && $class in {input_port output_port} } {
      continue
    }
    if { [incr listed] > $shown } {
      break
    }
    lappend lines [format "%7d %5d %5d %8.1f  %-14s %-48s %s" $number $skew_only $zero_skew_count $middle \
      $class $launch_leaf $capture_leaf]
  }
}

# Report the checks of the reading
lappend lines ""
if { [llength $uncertainties] > 0 } {
  lappend lines [format "Clock uncertainty left in the required times: %.2f to %.2f ps" \
    [tcl::mathfunc::min {*}$uncertainties] [tcl::mathfunc::max {*}$uncertainties]]
}
if { [dict size $signoff_slack] > 0 } {
  lappend lines [format "Endpoint hold slack against sign-off's %s: %d endpoints compared, %d not found there, largest difference %+.2f ps%s" \
    $signoff_facts $compared $missing $worst_gap [expr { $worst_gap_pin eq "" ? "" : " at $worst_gap_pin" }]]
}
lappend lines "Run time [elapsed]"

set out [open $out_dir/hold_classes.txt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
