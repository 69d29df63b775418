# Parasitic extraction of a routed layout

# Check the inputs
foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_SPEF RCX_RULES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "extract: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(EXTRACT_LEFS) $::env(EXTRACT_DEF) $::env(RCX_RULES)] {
  if { ![file exists $file] } {
    puts "extract: $file does not exist"
    exit 2
  }
}

# Read the layout from its DEF, which keeps the router's patches
puts "extract: reading $::env(EXTRACT_DEF)"
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cut layers the resistance that sign-off gives them. The
# technology LEF leaves them at 0, so the vias would add no resistance.
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the platform's rules, as sign-off does at every corner
puts "extract: extracting with $::env(RCX_RULES)"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
