# Fault: an output port without a delay

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm QN] getNet]
    break
  }
}
set port [odb::dbBTerm_create $net spare_out]
$port setIoType OUTPUT
