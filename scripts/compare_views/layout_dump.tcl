# Pins and outline of the layout and of its abstract

set platform $::env(PLATFORM_DIR)

# Read the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(VIEWS_DEF)

# Read the abstract as a library of its own
puts "views: reading $::env(VIEWS_LEF)"
read_lef -library $::env(VIEWS_LEF)
puts "views: finished reading"

set block [ord::get_db_block]
set dump [open $::env(VIEWS_DUMP) w]
puts $dump "dbu [$block getDbUnitsPerMicron]"

# Write a box with its layer; a via stands for no single layer and is an error
proc box_line { kind name box } {
  if { [$box isVia] } {
    error "views: $kind $name has a via among its shapes"
  }
  return "$kind\t$name\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}

# Write the die outline
set points {}
set outline [[$block getDieAreaPolygon] getPoints]
for { set i 0 } { $i < [$outline size] } { incr i } {
  set point [$outline get $i]
  lappend points [$point getX] [$point getY]
}
puts $dump "die\t[join $points \t]"

# Write the block's pins
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts $dump "block_pin\t$name\t[$bterm getSigType]\t[$bterm getIoType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $dump [box_line block_shape $name $box]
    }
  }
}

# Write the abstract's size, pins and obstructions
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getName] eq [$block getName] } {
      lappend masters $master
    }
  }
}
if { [llength $masters] != 1 } {
  error "views: [llength $masters] masters named [$block getName] in the abstract"
}
set master [lindex $masters 0]
puts $dump "view_size\t[$master getWidth]\t[$master getHeight]"
lassign [$master getOrigin] origin_x origin_y
puts $dump "view_origin\t$origin_x\t$origin_y"
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  puts $dump "view_pin\t$name\t[$mterm getSigType]\t[$mterm getIoType]"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $dump [box_line view_shape $name $box]
    }
  }
}
foreach box [$master getObstructions] {
  puts $dump [box_line view_obstruction - $box]
}
close $dump
puts "views: [llength [$block getBTerms]] block pins and [llength [$master getMTerms]] abstract pins written to $::env(VIEWS_DUMP)"
