# Port slack table

# Return the worst slack of the paths from a port, or INF without one
proc path_slack { port side } {
  set worst INF
  foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if { $worst eq "INF" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Write the worst setup and hold slack of each port that is not a clock source
# The timer's slack at an input with no load is left over from other pins, so
# such an input counts as unchecked, and a negative one is checked against its paths.
# A port's net bears the port's name in the layout and in the view's top.
proc write_port_table { path label } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  report_checks -path_delay max -format end -group_path_count 1
  set table [open $path.tmp w]
  puts $table "# $label"
  set count 0
  set unloaded 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if { $name in $clock_ports } {
      continue
    }
    set direction [get_property $port direction]
    set loads {}
    set nets [get_nets -quiet $name]
    if { [llength $nets] } {
      set loads [get_pins -quiet -of_objects $nets -filter "direction == input"]
    }
    set slacks {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if { $direction eq "input" && [llength $loads] == 0 } {
        set slack INF
      } elseif { $direction eq "input" && $slack ne "" && $slack < 0 } {
        set slack [path_slack $port $side]
      }
      if { $slack eq "" || $slack eq "INF" || abs($slack) > 1e20 } {
        lappend slacks INF
      } else {
        lappend slacks [format %.3f $slack]
      }
    }
    if { $direction eq "input" && [llength $loads] == 0 } {
      incr unloaded
    }
    puts $table "$name\t$direction\t[join $slacks \t]"
    incr count
  }
  close $table
  file rename -force $path.tmp $path
  puts "views: $count port slacks written to $path, $unloaded inputs without a load"
}
