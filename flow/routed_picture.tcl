# Picture of the routed design

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(ROUTED_DEF)

# List each spare kit's box and whether a change drives a load from it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kits [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(spare_\d+_\d+_\d+)_} [$inst getName] -> kit] } {
    continue
  }
  set box [$inst getBBox]
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_* [$net getName]] } {
      set used 1
    }
  }
  if { [dict exists $kits $kit] } {
    lassign [dict get $kits $kit] x0 y0 x1 y1 was_used
    dict set kits $kit [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
      [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }] [expr { $was_used || $used }]]
  } else {
    dict set kits $kit [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $used]
  }
}
set list [open $::env(SPARE_LIST) w]
dict for {kit entry} $kits {
  lassign $entry x0 y0 x1 y1 used
  puts $list [format "%s %.3f %.3f %.3f %.3f %d" $kit [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
    [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }] $used]
}
close $list

# Show cells, macros, pins and signal wires over the die's box; leave out
# the supply nets, the rows and the filler cells
set die [$block getDieArea]
set area [list 0 0 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
set options {}
foreach control {Nets/Power Nets/Ground Rows/asap7sc7p5t Instances/Physical/Fill\ cell} {
  lappend options -display_option [list $control false]
}
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
