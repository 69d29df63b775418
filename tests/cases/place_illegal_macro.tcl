# Fault: a bank moved onto its neighbour

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend banks $inst
  }
}
set moved [lindex $banks 0]
lassign [[lindex $banks 1] getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr { $x + 5000 }] [expr { $y + 5 }]
$moved setPlacementStatus FIRM
