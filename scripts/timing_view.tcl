# Endpoint timing of one view

# Inputs from the environment
proc input { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  puts "timing_view: $name is not set"
  exit 2
}

set view      [input VIEW_NAME]
set corners   [input VIEW_CORNERS]
set design    [input VIEW_DESIGN]
set sdc_files [input VIEW_SDC]
set checks    [input VIEW_CHECKS]
set out_dir   [input VIEW_OUT]
set root      [input VIEW_ROOT [pwd]]
set extra_tcl [input VIEW_EXTRA_TCL none]
set ends_file [input VIEW_ENDPOINTS none]
set all_limit [input VIEW_ALL_LIMIT 100]

foreach file [concat $design [lmap sdc $sdc_files { file join $root $sdc }]] {
  if { ![file exists $file] } {
    puts "timing_view: $file does not exist"
    exit 2
  }
}
file mkdir $out_dir

# Read each corner's libraries
set started [clock seconds]
if { [llength $corners] > 1 } {
  define_corners {*}$corners
}
foreach corner $corners {
  set libs [input VIEW_LIBS_$corner]
  puts "timing_view: $view: [llength $libs] libraries at $corner"
  foreach lib $libs {
    if { [llength $corners] > 1 } {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Read the design
puts "timing_view: $view: reading $design"
if { [file extension $design] eq ".odb" } {
  read_db $design
} else {
  foreach lef [input VIEW_LEFS] {
    read_lef $lef
  }
  read_def $design
}

# Read each corner's parasitics, or the one file that the view gives all corners
proc read_parasitics { } {
  foreach corner $::corners {
    set spef [input VIEW_SPEF_$corner [input VIEW_SPEF]]
    if { ![file exists $spef] } {
      puts "timing_view: $spef does not exist"
      exit 2
    }
    puts "timing_view: $::view: parasitics at $corner from $spef"
    if { [llength $::corners] > 1 } {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}
read_parasitics

# Read the constraints from the project's root, as the flow and sign-off do,
# then the view's own scripts
foreach assignment [input VIEW_VARS none] {
  if { $assignment eq "none" } {
    continue
  }
  lassign [split $assignment =] name value
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
set here [pwd]
cd $root
foreach file $sdc_files {
  puts "timing_view: $view: constraints $file"
  source $file
}
cd $here
set_propagated_clock [all_clocks]
if { $extra_tcl ne "none" } {
  foreach file $extra_tcl {
    puts "timing_view: $view: sourcing $file"
    source $file
  }
}

# Read the parasitics again where the view asks, as sign-off does. A load
# set after the port budgets were measured reaches the timer only then.
if { [input VIEW_SPEF_AGAIN 0] } {
  read_parasitics
}
puts "timing_view: $view: loaded in [expr { [clock seconds] - $started }] s"

# Report in ps and fF, whatever the first library's units
set_cmd_units -time ps -capacitance fF

# Name the corner only in a session of several
proc corner_args { corner } {
  if { [llength $::corners] > 1 } {
    return [list -corner $corner]
  }
  return {}
}

# Read the endpoints that the other view asks for, as lines of side, corner
# and pin
set asked [dict create]
if { $ends_file ne "none" } {
  set stream [open $ends_file]
  foreach line [split [read $stream] \n] {
    if { [llength $line] == 3 } {
      dict lappend asked "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
    }
  }
  close $stream
}

# Write every endpoint's worst slack under the limit, then the full paths of
# the worst endpoints and of those asked for
foreach {side corner count} $checks {
  set tag ${side}_$corner
  set args [corner_args $corner]
  puts "timing_view: $view: $side paths at $corner"
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
  set slacks [open $out_dir/$tag.tsv w]
  set worst {}
  foreach end $ends {
    set slack [expr { [$end slack] * 1e12 }]
    set pin [get_full_name [$end pin]]
    if { $slack < $all_limit } {
      puts $slacks [format "%s\t%.4f\t%s" $pin $slack [$end check_role]]
    }
    if { [llength $worst] < $count && $pin ni $worst } {
      lappend worst $pin
    }
  }
  close $slacks
  puts "timing_view: $view: [llength $ends] $side endpoints, worst [lindex $worst 0]"

  set pins $worst
  if { [dict exists $asked "$side $corner"] } {
    foreach pin [dict get $asked "$side $corner"] {
      if { $pin ni $pins } {
        lappend pins $pin
      }
    }
  }
  set report $out_dir/$tag.rpt
  set stream [open $report w]
  puts $stream "worst $count: $worst"
  close $stream
  foreach pin $pins {
    set found [get_pins -quiet $pin]
    if { [llength $found] == 0 } {
      set found [get_ports -quiet $pin]
    }
    set stream [open $report a]
    puts $stream "endpoint: $pin"
    close $stream
    if { [llength $found] == 0 } {
      continue
    }
    report_checks -path_delay $side {*}$args -to $found -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 >> $report
  }
  puts "timing_view: $view: [llength $pins] paths in $report"
}
puts "timing_view: $view: done in [expr { [clock seconds] - $started }] s"
