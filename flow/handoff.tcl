# Hand-off views of the routed block

set corner   $::env(HANDOFF_CORNER)
set mode     $::env(HANDOFF_MODE)
set platform $::env(PLATFORM_DIR)
set out_dir  $::env(HANDOFF_DIR)
set lib_dir  $platform/lib/NLDM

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
set sdc_copy $out_dir/ilb_${mode}_${corner}_read.sdc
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

# Write the constraints of a test mode alone
if { $mode ne "func" } {
  write_sdc -map_hpins $out_dir/ilb_${mode}.sdc
  puts "handoff: wrote $out_dir/ilb_${mode}.sdc"
  exit
}

# Write the timing view of this corner
write_timing_model -library_name ilb_${corner} $out_dir/ilb_${corner}.lib
puts "handoff: wrote $out_dir/ilb_${corner}.lib"

# Write the corner-free views once, with the typical corner
# The abstract blocks every layer in use over the bounding box, notch
# included, and is clipped to the L afterwards.
if { $corner eq "TT" } {
  write_abstract_lef -bloat_occupied_layers $out_dir/ilb_box.lef
  write_sdc -map_hpins $out_dir/ilb_func.sdc
  puts "handoff: wrote $out_dir/ilb_box.lef and $out_dir/ilb_func.sdc"
}
