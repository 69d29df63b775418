# Port buffers

# Buffer every signal port here, in place of the stage's own call, and keep
# the buffers and the port nets. Timing-driven placement rebuffers
# high-fanout nets, and on the frozen outline it took the buffer off
# dec_rd_ready, which then met logic straight from the port.
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# The stage sets its dont-use list only after this hook
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set port_buffers {}
foreach inst [$block getInsts] {
  if { ![dict exists $existing [$inst getName]] } {
    lappend port_buffers [$inst getName]
  }
}
if { [llength $port_buffers] == 0 } {
  utl::error FLW 830 "Port buffers: buffer_ports inserted no buffer."
}
set_dont_touch [get_cells $port_buffers]

# Keep the nets between the ports and their buffers free of repair too, or
# it buffers in front of a kept buffer
set port_nets {}
foreach name $port_buffers {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] > 0 } {
      lappend port_nets [$net getName]
    }
  }
}
set_dont_touch [get_nets $port_nets]
utl::info FLW 831 "Port buffers: [llength $port_buffers] buffers and [llength $port_nets] port nets kept against later repair."
