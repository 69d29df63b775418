# Port slacks through the Liberty view

# Read the view as a top would: technology, abstract and timing model
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIB)
read_verilog $::env(VIEWS_WRAPPER)
link_design $::env(VIEWS_TOP)

puts "views: reading $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
puts "views: finished reading"

source [file dirname [info script]]/port_table.tcl
write_port_table $::env(VIEWS_TABLE) "view $::env(VIEWS_CORNER)"
