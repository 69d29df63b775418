# Fault: a bank cut off its supply

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    [$inst findITerm VDD] disconnect
    break
  }
}
