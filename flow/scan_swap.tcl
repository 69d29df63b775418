# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_net [$block findNet scan_en]
if { $scan_en_net == "NULL" } {
  utl::error FLW 701 "Scan swap: no net on port scan_en."
}

# Replace each DFFHQN by the SDFH of the same drive and flavor. The scan
# flop has more pins, so the instance is made anew under the same name.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive flavor] } {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if { $scan_master == "NULL" } {
    incr kept
    continue
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

# Report sequential cells left without scan, by master
set plain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [$master isSequential] && ![$master isBlock] && ![string match SDFH* $master_name] } {
    dict incr plain $master_name
  }
}

utl::info FLW 702 "Scan swap: $swapped flops swapped, $kept without a twin."
dict for {master_name count} $plain {
  puts "  not scanned: $count x $master_name"
}
