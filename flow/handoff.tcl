# Hand-off views of the routed block

set corner   $::env(HANDOFF_CORNER)
set step     $::env(HANDOFF_STEP)
set platform $::env(PLATFORM_DIR)
set out_dir  $::env(HANDOFF_DIR)
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# Constraints of one mode and corner, in the open timer
# Sign-off times each corner in an open timer session of its own, and
# at_mean_arrival takes a reference register for the port delays in each.
# This session reads the layout and the constraints as sign-off does, driving
# cell included, so that each corner's file names sign-off's register.
if { $step eq "constraints" } {
  set mode $::env(HANDOFF_MODE)

  # Read the libraries of one corner
  # Sign-off reads the clock gates' falling arc without its condition, so the
  # sequential libraries are read from copies changed the same way.
  set copy_dir $out_dir/liberty_${mode}_${corner}
  file mkdir $copy_dir
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set source_file [open $lib_dir/$name]
    set text [read $source_file]
    close $source_file
    set changed [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if { $changed == 0 } {
      puts "handoff: no clock gate arc with a condition in $name"
      exit 1
    }
    set copy_file [open $copy_dir/$name w]
    puts -nonewline $copy_file $text
    close $copy_file
    read_liberty $copy_dir/$name
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*] 0]
  read_liberty $lib_dir/fakeram_256x128.lib

  # Read the routed layout and its parasitics
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $lef_dir/fakeram_256x128.lef
  read_def $::env(HANDOFF_DEF)
  read_spef $::env(HANDOFF_SPEF)

  # Read the constraints
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  # Write them without the port driving cells
  set written $out_dir/ilb_${mode}_${corner}_written.sdc
  write_sdc -map_hpins $written
  set written_file [open $written]
  set lines [split [read $written_file] "\n"]
  close $written_file
  set output $out_dir/ilb_${mode}_${corner}.sdc
  set output_file [open $output w]
  set dropped 0
  set references {}
  foreach line $lines {
    if { [string match "set_driving_cell *" $line] } {
      incr dropped
      continue
    }
    if { [regexp {^set_(input|output)_delay } $line] } {
      if { ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
           || ![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin] } {
        puts "handoff: a port delay without a clock and a reference pin: $line"
        exit 1
      }
      dict set references $clock $pin 1
    }
    puts $output_file $line
  }
  close $output_file
  file delete $written
  if { $dropped == 0 } {
    puts "handoff: no set_driving_cell line in what the timer wrote of $::env(HANDOFF_SDC)"
    exit 1
  }

  # Check each clock's reference against sign-off's choice at this corner
  if { [dict size $references] == 0 } {
    puts "handoff: no port delay in what the timer wrote of $::env(HANDOFF_SDC)"
    exit 1
  }
  foreach clock [lsort [dict keys $references]] {
    set pins [dict keys [dict get $references $clock]]
    set chosen [at_mean_arrival $clock]
    set at [lsearch -exact $chosen -reference_pin]
    if { $at < 0 } {
      puts "handoff: at_mean_arrival gives $clock no reference pin at $corner"
      exit 1
    }
    set expected [get_full_name [lindex $chosen $at+1]]
    if { [llength $pins] != 1 || [lindex $pins 0] ne $expected } {
      puts "handoff: the port delays of $clock count from [join $pins {, }], not from $expected"
      exit 1
    }
    set pin [get_pins $expected]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set mean [mean_clock_arrival $clock]
    puts [format "handoff: %s %s %s counts from %s, %.3f ps, %+.3f ps from the mean %.3f ps" \
            $mode $corner $clock $expected $arrival [expr {$arrival - $mean}] $mean]
  }
  puts "handoff: wrote $output, $dropped driving cells left out"
  exit
}

# Read the libraries of one corner
# Each corner is written in a session of its own, because with several
# corners loaded the fast view took the slow clock-to-output delays.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*] 0]
read_liberty $lib_dir/fakeram_256x128.lib

# Read the routed design and its parasitics
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Time as sign-off does, where the router's timer differs
# Without these settings the router times a gate whose inputs carry one signal
# as if they switched together. That sped up a cell on dec_rd_ready's hold path
# by 7 ps at SS, and its hold arc read that much pessimistic against the block.
if { ![info exists ::env(PNR_TIMING_TCL)] } {
  puts "handoff: PNR_TIMING_TCL is not set, so the views would not time as sign-off does"
  exit 1
}
source $::env(PNR_TIMING_TCL)

# Read the constraints without the port driving cell
# A timing model counts the input driver into every arc, and the chip's own
# drivers replace it, so that line is left out of the copy.
set sdc_copy $out_dir/ilb_func_${corner}_read.sdc
set source_file [open $::env(HANDOFF_SDC)]
set copy_file [open $sdc_copy w]
set dropped 0
foreach line [split [read $source_file] "\n"] {
  if { [string match "set_driving_cell *" $line] } {
    incr dropped
    continue
  }
  puts $copy_file $line
}
close $source_file
close $copy_file
if { $dropped != 1 } {
  puts "handoff: expected one set_driving_cell line in $::env(HANDOFF_SDC), found $dropped"
  exit 1
}
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# Log the router's own reference registers
# The router's at_mean_arrival ranks the registers by its own timer, and
# often takes another register than sign-off. The model does not depend on it.
foreach clock [all_clocks] {
  set chosen [at_mean_arrival [get_name $clock]]
  set at [lsearch -exact $chosen -reference_pin]
  if { $at >= 0 } {
    puts "handoff: the router takes [get_full_name [lindex $chosen $at+1]] for [get_name $clock] at $corner"
  }
}

# Write the timing view of this corner
write_timing_model -library_name ilb_${corner} $out_dir/ilb_${corner}.lib
puts "handoff: wrote $out_dir/ilb_${corner}.lib"

# Write the abstract once, with the typical corner
# The abstract blocks every layer in use over the bounding box, notch
# included, and is clipped to the L afterwards.
if { $corner eq "TT" } {
  write_abstract_lef -bloat_occupied_layers $out_dir/ilb_box.lef
  puts "handoff: wrote $out_dir/ilb_box.lef"
}
