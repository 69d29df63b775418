# Setup slack where the saturation change can go

proc input { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "change_reading: $name is not set"
    exit 2
  }
  return $::env($name)
}

set design    [input READING_DESIGN]
set spef_file [input READING_SPEF]
set sdc_file  [input READING_SDC]
set platform  [input PLATFORM_DIR]
set report    [input READING_REPORT]
set ::env(CORE_PERIOD) [input READING_PERIOD]

foreach file [list $design $spef_file $sdc_file] {
  if { ![file exists $file] } {
    puts "change_reading: $file does not exist"
    exit 2
  }
}

# Read the slow corner, the routed design and its parasitics
source [file join [file dirname [info script]] read_corner.tcl]
read_corner_libraries $platform SS
read_layout $platform $design
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "change_reading: core clock at $::env(CORE_PERIOD) ps"

# Sort the data inputs of the flops at each place by bit of the nibble
# The read register of each pair holds the saturated difference at bits
# 4n+3:4n. A decoder-port FIFO entry holds lane data bit k at bit 23+k, and
# the output register at bit 16+k.
set groups [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if { [regexp {^g_pair\[\d\]\.u_pair\.u_read_register\.q\[(\d+)\]} $name -> bit] } {
    set place subtract
  } elseif { [regexp {^u_dec_port\.g_fifo\[\d\]\.u_entry\.q\[(\d+)\]} $name -> entry_bit] && $entry_bit >= 23 } {
    set place lane
    set bit [expr { $entry_bit - 23 }]
  } elseif { [regexp {^u_dec_port\.u_output\.q\[(\d+)\]} $name -> entry_bit] && $entry_bit >= 16 } {
    set place lane
    set bit [expr { $entry_bit - 16 }]
  } else {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "name == D"]
  if { [llength $pin] != 1 } {
    puts "change_reading: $name has no single data input"
    exit 1
  }
  dict lappend groups "$place,[expr { $bit % 4 }]" $pin
}

# Report the worst slack of each group, with its endpoint count
set out [open $report w]
puts $out "period_ps,place,nibble_bit,endpoints,worst_slack_ps,worst_endpoint"
proc worst_of { pins } {
  set worst 1e9
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { $slack < $worst } {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}
foreach place {subtract lane} {
  foreach bit {0 1 2 3} {
    if { ![dict exists $groups "$place,$bit"] } {
      puts "change_reading: no $place endpoint for nibble bit $bit"
      exit 1
    }
    set pins [dict get $groups "$place,$bit"]
    lassign [worst_of $pins] worst worst_pin
    puts $out [format "%s,%s,%d,%d,%.1f,%s" $::env(CORE_PERIOD) $place $bit [llength $pins] $worst $worst_pin]
    puts [format "change_reading: %-8s bit %d  %4d endpoints  worst %7.1f ps at %s" $place $bit [llength $pins] $worst $worst_pin]
  }
}

# The decoder read data ports, for a change after the output register
set ports [get_ports dec_rd_data*]
foreach bit {0 1 2 3} {
  set group {}
  foreach port $ports {
    regexp {\[(\d+)\]} [get_full_name $port] -> index
    if { $index % 4 == $bit } {
      lappend group $port
    }
  }
  lassign [worst_of $group] worst worst_pin
  puts $out [format "%s,output,%d,%d,%.1f,%s" $::env(CORE_PERIOD) $bit [llength $group] $worst $worst_pin]
  puts [format "change_reading: %-8s bit %d  %4d endpoints  worst %7.1f ps at %s" output $bit [llength $group] $worst $worst_pin]
}
close $out

# Count the spare kits within reach of each place: the kits whose cells lie
# within the reach of an endpoint of the place's bit 0, or of the port's
# driver for a change after the output register
set reach [expr { $::env(READING_REACH) * 1000 }]
set kit_places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^(spare_\d+_\d+_\d+)_} [$inst getName] -> kit] } {
    set box [$inst getBBox]
    dict lappend kit_places $kit [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
proc cell_place { cell } {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set place_points [dict create]
foreach place {subtract lane} {
  foreach pin [dict get $groups $place,0] {
    dict lappend place_points $place [cell_place [get_cells -of_objects $pin]]
  }
}
foreach port $ports {
  regexp {\[(\d+)\]} [get_full_name $port] -> index
  if { $index % 4 == 0 } {
    set driver [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]
    dict lappend place_points output [cell_place [get_cells -of_objects $driver]]
  }
}
dict for {place points} $place_points {
  set kits 0
  dict for {kit cells} $kit_places {
    set near 0
    foreach cell $cells {
      lassign $cell x y
      foreach point $points {
        lassign $point px py
        if { abs($px - $x) + abs($py - $y) <= $reach } {
          set near 1
          break
        }
      }
      if { $near } {
        break
      }
    }
    incr kits $near
  }
  puts [format "change_reading: %-8s %d spare kits within %s um of its bit-0 endpoints" $place $kits $::env(READING_REACH)]
}

# Show the worst path into bit 0 at each place
foreach place {subtract lane} {
  set pins [dict get $groups "$place,0"]
  report_checks -to [lindex [worst_of $pins] 1] -path_delay max -fields {fanout cap slew} -digits 1
}
report_checks -to [get_ports dec_rd_data*] -path_delay max -fields {fanout cap slew} -digits 1
