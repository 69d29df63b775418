# Setup slack reading by path class

# Inputs from the environment
proc input { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  puts "slack_reading: $name is not set"
  exit 2
}

set corner      [input READING_CORNER SS]
set design      [input READING_DESIGN]
set spef_file   [input READING_SPEF]
set sdc_file    [input READING_SDC]
set platform    [input PLATFORM_DIR]
set out_dir     [input READING_DIR]
set margin      [input READING_MARGIN]
set ::env(CORE_PERIOD) [input READING_PERIOD]

foreach file [list $design $spef_file $sdc_file] {
  if { ![file exists $file] } {
    puts "slack_reading: $file does not exist"
    exit 2
  }
}
file mkdir $out_dir

# Read the libraries, the routed design and its parasitics
puts "slack_reading: reading $corner libraries"
source [file join [file dirname [info script]] read_corner.tcl]
read_corner_libraries $platform $corner
puts "slack_reading: reading $design"
read_layout $platform $design
puts "slack_reading: reading $spef_file"
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "slack_reading: core clock at $::env(CORE_PERIOD) ps, margin $margin ps"

# Split the registers into SRAMs and flops
set macros {}
set flops {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { [[$inst getMaster] isBlock] } {
    lappend macros $cell
  } else {
    lappend flops $cell
  }
}
if { [llength $macros] == 0 || [llength $flops] == 0 } {
  puts "slack_reading: found [llength $macros] SRAMs and [llength $flops] flops"
  exit 1
}

# Take the flops' data inputs, leaving out the asynchronous resets
set data_pins {}
foreach pin [get_pins -of_objects $flops -filter "direction == input"] {
  if { ![regexp {/(CLK|RESETN|SETN)$} [get_full_name $pin]] } {
    lappend data_pins $pin
  }
}

# Take the clock gates' enables, whose checks are clock gating checks
set enable_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
if { [llength $enable_pins] == 0 } {
  puts "slack_reading: found no clock gate enable"
  exit 1
}

# Bins of the histogram, in ps
set edges {-40 -30 -20 -10 0 10 20 30 40 50 100 200}
proc bin_of { slack edges } {
  set index 0
  foreach edge $edges {
    if { $slack < $edge } {
      return $index
    }
    incr index
  }
  return $index
}
set labels [list "< -40"]
for { set i 0 } { $i < [llength $edges] - 1 } { incr i } {
  lappend labels "[lindex $edges $i] to [lindex $edges [expr { $i + 1 }]]"
}
lappend labels ">= [lindex $edges end]"

# Read the worst path to each endpoint of a class
set classes [list \
  register_to_register [list -from $flops -to $data_pins] \
  register_to_sram     [list -from $flops -to $macros] \
  sram_to_register     [list -from $macros -to $data_pins] \
  input_to_register    [list -from [all_inputs] -to $data_pins] \
  register_to_output   [list -from $flops -to [all_outputs]] \
  to_clock_gate        [list -to $enable_pins]]
set ends_file [open $out_dir/endpoints.csv w]
puts $ends_file "class,slack_ps,endpoint,startpoint,cells,lvt_cells"
set histogram_file [open $out_dir/histogram.csv w]
puts $histogram_file "class,[join $labels ,]"
set touched [dict create]
set summary {}
foreach {class range} $classes {
  set counts [lrepeat [expr { [llength $edges] + 1 }] 0]
  set paths [find_timing_paths {*}$range -path_delay max -group_path_count 200000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set under 0
  foreach path $paths {
    set slack [get_property $path slack]
    set bin [bin_of $slack $edges]
    lset counts $bin [expr { [lindex $counts $bin] + 1 }]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack >= $margin } {
      continue
    }
    incr under

    # Note the cells of the data path that a repair could change
    set cells 0
    set lvt 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if { [[sta::sta_to_db_inst $cell] getMaster] ne "" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
        continue
      }
      incr cells
      if { [string match *_L $master] } {
        incr lvt
      }
      dict set touched $name $master
    }
    puts $ends_file [format "%s,%.1f,%s,%s,%d,%d" $class $slack \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] $cells $lvt]
  }
  puts $histogram_file "$class,[join $counts ,]"
  lappend summary $class $worst $under [llength $paths] $counts
}
close $ends_file
close $histogram_file

# Print the histogram
puts ""
puts [format "slack_reading: %-20s %8s %6s  %s" class worst under [join $labels " | "]]
foreach {class worst under total counts} $summary {
  set shown [expr { $worst eq "" ? "none" : [format "%.1f" $worst] }]
  puts [format "slack_reading: %-20s %8s %6d  %s" $class $shown $under [join $counts " | "]]
}

# Count the cells on the paths under the margin
set lvt 0
set slvt 0
set flops_on_paths 0
dict for {name master} $touched {
  if { [regexp {^(SDF|DFF|DHL|ICG)} $master] } {
    incr flops_on_paths
  }
  if { [string match *_L $master] } {
    incr lvt
  } elseif { [string match *_SL $master] } {
    incr slvt
  }
}
puts [format "slack_reading: %d cells on the paths under %s ps: %d LVT, %d SLVT, %d of them registers" \
  [dict size $touched] $margin $lvt $slvt $flops_on_paths]
set cells_file [open $out_dir/cells.csv w]
puts $cells_file "cell,master"
dict for {name master} $touched {
  puts $cells_file "$name,$master"
}
close $cells_file
