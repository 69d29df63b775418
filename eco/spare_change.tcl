# Revision B on the spare cells of the routed base

set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM
set out_db     $::env(ECO_OUT_DB)
set report_dir $::env(ECO_REPORT_DIR)
set setup_goal $::env(ECO_SETUP_MARGIN)
set hold_goal  $::env(ECO_HOLD_MARGIN)
set slew_limit $::env(ECO_SLEW_LIMIT)
set buffer_reach $::env(ECO_BUFFER_REACH)

# Read both corners' libraries
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${suffix}_nldm_*.lib*] 0]
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# Read the database, its wires as sign-off extracts them, and the base's
# constraints
read_db $::env(ECO_START_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if { [info exists ::env(PNR_TIMING_TCL)] } {
  source $::env(PNR_TIMING_TCL)
}

proc report_timing_totals { label } {
  set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  set setup_total [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
  set hold_total [expr { [sta::total_negative_slack_cmd min] * 1e12 }]
  puts [format "eco: %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $label $setup $setup_total $hold $hold_total]
  return [list $setup $setup_total $hold $hold_total]
}
set before [report_timing_totals "base"]

# Note each cell's master and place, and each spare's output, to count what
# the change touches
set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no input"
}

proc logic_net { net } {
  while { [regexp {^(BUF|HB)} [[[[driver_of $net] getInst] getMaster] getName]] } {
    set net [input_net [[driver_of $net] getInst]]
  }
  return $net
}

# Find lane data bit k, which every FIFO entry of the decoder port loads at
# bit 23+k
proc lane_net { block bit } {
  set lane ""
  foreach entry {0 1 2 3 4} {
    set name "u_dec_port.g_fifo\[$entry\].u_entry.q\[[expr { 23 + $bit }]\]\$_DFF_P_"
    set flop [$block findInst $name]
    if { $flop eq "NULL" } {
      error "eco: no register $name"
    }
    set net [logic_net [[$flop findITerm D] getNet]]
    if { $lane eq "" } {
      set lane $net
    } elseif { $net ne $lane } {
      error "eco: FIFO entries load lane bit $bit from [$lane getName] and [$net getName]"
    }
  }
  return $lane
}

# The complement of a lane bit, at the input of the inverter that drives it
proc lane_complement { net } {
  set inst [[driver_of $net] getInst]
  if { [regexp {^INV} [[$inst getMaster] getName]] } {
    return [input_net $inst]
  }
  return ""
}

proc pin_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# Free spares by kit: a spare is free while its output drives nothing
set kits [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(spare_\d+_\d+_\d+)_([a-z0-9]+)x[0-9p]+_\d+$} [$inst getName] -> kit kind] } {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set used 1
    }
  }
  if { !$used } {
    dict lappend kits $kit [list $kind $inst]
  }
}
puts "eco: [dict size $kits] kits of spares in the base"

proc kit_centre { members } {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [pin_location [[lindex $member 1] findITerm VDD]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
}

# Recipes of the clamp, each a list of cells: kind, output signal, and the
# signals on its input pins, the others staying on the tie net. b0 to b3
# are the lane bits, x0 and n1 to n3 their complements at the inputs of the
# lane inverters; f is the clamped bit and nf its complement, and p is
# b1 | b2. The first recipes take the complements alone: the lane
# inverters are the block's weakest drivers, and they are left with no new
# load. A recipe that needs nf only for inverted loads drops its last cell
# where there are none.
set recipes {
  {{nand2 p {A n1 B n2}} {oai21 f {A1 n3 A2 p B x0}} {inv nf {A f}}}
  {{aoi21 p {A1 n1 A2 n2}} {oa21 nf {A1 n3 A2 p B x0}} {inv f {A nf}}}
  {{aoi22 p {A1 n1 A2 n2}} {oai22 f {A1 n3 A2 p B1 x0 B2 x0}} {inv nf {A f}}}
  {{nand2 p {A n1 B n2}} {oai21 f {A1 n3 A2 p B x0}} {oa21 nf {A1 n3 A2 p B x0}}}
  {{nor2 l {A b1 B b2}} {ao21 f {A1 b3 A2 l B b0}} {inv nf {A f}}}
  {{nor2 l {A b1 B b2}} {aoi21 nf {A1 b3 A2 l B b0}} {inv f {A nf}}}
}

proc recipe_cells { recipe inverted } {
  if { !$inverted && [lindex $recipe end 1] eq "nf" } {
    return [lrange $recipe 0 end-1]
  }
  return $recipe
}

# Pick from one kit the spares of the first recipe that it can make with the
# signals at hand
proc pick { members recipes signals inverted } {
  foreach recipe $recipes {
    set cells [recipe_cells $recipe $inverted]
    set free $members
    set chosen {}
    set ok 1
    foreach cell $cells {
      lassign $cell kind output pins
      foreach {pin signal} $pins {
        if { ![dict exists $signals $signal] && $signal ni {l p f nf} } {
          set ok 0
        }
      }
      set index [lsearch -index 0 $free $kind]
      if { $index < 0 } {
        set ok 0
      }
      if { !$ok } {
        break
      }
      lappend chosen [lindex $free $index 1]
      set free [lreplace $free $index $index]
    }
    if { $ok } {
      return [list $cells $chosen $free]
    }
  }
  return {}
}

# Clamp each nibble
# Bit 0 of a nibble becomes b0 | (b3 & ~b2 & ~b1), so 4'b1000 reads
# 4'b1001 and every other value passes. Each nibble takes the kit nearest
# the loads that can make a recipe.
proc driver_slew { driver } {
  set pin [get_pins -quiet [escaped [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
  if { [llength $pin] != 1 } {
    error "eco: no timing pin for [[$driver getInst] getName]"
  }
  return [get_property $pin slew_max]
}
set driver_slews [dict create]
set changed_nets {}
set used_spares {}
set used_kits [dict create]
set farthest_load 0
for { set nibble 0 } { $nibble < 64 } { incr nibble } {
  set signals [dict create]
  foreach bit {0 1 2 3} {
    set net [lane_net $block [expr { 4 * $nibble + $bit }]]
    dict set signals b$bit $net
    set complement [lane_complement $net]
    if { $complement ne "" } {
      dict set signals [expr { $bit == 0 ? "x0" : "n$bit" }] $complement
    }
  }
  set bit0 [dict get $signals b0]
  dict for {signal net} $signals {
    set driver [driver_of $net]
    set name [[$driver getInst] getName]
    if { ![dict exists $driver_slews $name] } {
      dict set driver_slews $name [driver_slew $driver]
    }
  }

  # Loads of bit 0, and of its complement besides the inverter
  set loads {}
  foreach iterm [$bit0 getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set inverse_loads {}
  if { [dict exists $signals x0] } {
    set inverter [[driver_of $bit0] getInst]
    foreach iterm [[dict get $signals x0] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getInst] ne $inverter } {
        lappend inverse_loads $iterm
      }
    }
  }
  # Centre the clamp on the lane bits' drivers, so that the weak lane
  # inverters see a short stub and the spares drive the wires to the loads
  set sum_x 0
  set sum_y 0
  foreach bit {0 1 2 3} {
    lassign [pin_location [driver_of [dict get $signals b$bit]]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr { $sum_x / 4 }]
  set centre_y [expr { $sum_y / 4 }]

  # Take the nearest kit that can make the clamp
  set order {}
  dict for {kit members} $kits {
    lassign [kit_centre $members] x y
    lappend order [list [expr { abs($x - $centre_x) + abs($y - $centre_y) }] $kit]
  }
  set choice {}
  foreach entry [lsort -integer -index 0 $order] {
    set kit [lindex $entry 1]
    set choice [pick [dict get $kits $kit] $recipes $signals [expr { [llength $inverse_loads] > 0 }]]
    if { [llength $choice] > 0 } {
      break
    }
  }
  if { [llength $choice] == 0 } {
    error "eco: no kit left can clamp nibble $nibble"
  }
  lassign $choice cells chosen free
  dict set kits $kit $free
  dict lappend used_kits $kit {*}$chosen

  # Make the recipe's own nets
  foreach cell $cells {
    set output [lindex $cell 1]
    if { $output in {f nf} } {
      set name "u_dec_port.lane_clamped[expr { $output eq "nf" ? "_n" : "" }]\[[expr { 4 * $nibble }]\]"
    } else {
      set name "u_dec_port.lane_clamp_$output\[$nibble\]"
    }
    dict set signals $output [odb::dbNet_create $block [escaped $name]]
  }

  # Move the loads, then connect the spares
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [dict get $signals f]
  }
  foreach iterm $inverse_loads {
    $iterm disconnect
    $iterm connect [dict get $signals nf]
  }
  foreach cell $cells inst $chosen {
    lassign $cell kind output pins
    $inst setDoNotTouch 0
    foreach {pin signal} $pins {
      set iterm [$inst findITerm $pin]
      set tie [$iterm getNet]
      lappend changed_nets $tie
      $tie setDoNotTouch 0
      $iterm disconnect
      $iterm connect [dict get $signals $signal]
      lappend changed_nets [dict get $signals $signal]
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm connect [dict get $signals $output]
      }
    }
    lappend used_spares $inst
  }
  foreach signal {b0 x0 f nf} {
    if { [dict exists $signals $signal] } {
      lappend changed_nets [dict get $signals $signal]
    }
  }

  # Note how far the spares stand from the loads that they drive
  foreach iterm [concat $loads $inverse_loads] {
    lassign [pin_location $iterm] x y
    foreach inst $chosen {
      lassign [pin_location [$inst findITerm VDD]] spare_x spare_y
      set farthest_load [expr { max($farthest_load, (abs($spare_x - $x) + abs($spare_y - $y)) / 1000.0) }]
    }
  }
  puts [format "eco: nibble %d from kit %s: %s" $nibble $kit [join [lmap cell $cells { lindex $cell 0 }] " "]]
}
puts [format "eco: %d spares of %d kits clamp 64 nibbles, every spare within %.1f um of its loads" \
  [llength $used_spares] [dict size $used_kits] $farthest_load]

# Handshakes of the APB registers
# Each domain's reset leaves the other half of a handshake running, so the
# receivers' acknowledges and request synchronizers take 1 in reset, the
# core's acknowledge synchronizer of the counters loses its reset, and the
# core keeps the counters' request and snapshot through its reset. Every
# register's new input is made from nets that the base already carries.
proc reset_tree { block root_name } {
  set root [$block findInst $root_name]
  if { $root eq "NULL" } {
    error "eco: no reset synchronizer $root_name"
  }
  return [fanout_tree [[$root findITerm Y] getNet]]
}

# Nets that buffers and inverters fan a net out to, with their polarity
proc fanout_tree { root } {
  set tree {}
  set queue [list [list $root 1]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    lappend tree $entry
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [regexp {^(BUF|HB|INV)} $master] } {
        set invert [regexp {^INV} $master]
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [list [$output getNet] [expr { $invert ? !$polarity : $polarity }]]
          }
        }
      }
    }
  }
  return $tree
}

# The net of the tree with the given polarity whose driver is nearest a pin
proc nearest_reset { tree polarity iterm } {
  lassign [pin_location $iterm] x y
  set best ""
  set best_distance 1e12
  foreach entry $tree {
    lassign $entry net sense
    if { $sense != $polarity } {
      continue
    }
    lassign [pin_location [driver_of $net]] driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $net
    }
  }
  if { $best eq "" } {
    error "eco: no reset net of polarity $polarity near [[$iterm getInst] getName]"
  }
  return $best
}

proc in_tree { tree net } {
  foreach entry $tree {
    if { [lindex $entry 0] eq $net } {
      return 1
    }
  }
  return 0
}

proc flop { block name } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "eco: no register $name"
  }
  return $inst
}

# Take the free spare of one of the kinds nearest a pin
proc take_spare { kinds iterm } {
  global kits used_kits used_spares
  lassign [pin_location $iterm] x y
  set best ""
  set best_distance 1e12
  dict for {kit members} $kits {
    foreach member $members {
      lassign $member kind inst
      if { $kind ni $kinds } {
        continue
      }
      lassign [pin_location [$inst findITerm VDD]] spare_x spare_y
      set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list $kit $kind $inst]
      }
    }
  }
  if { $best eq "" } {
    error "eco: no spare of $kinds left for [[$iterm getInst] getName]"
  }
  lassign $best kit kind inst
  set members [dict get $kits $kit]
  dict set kits $kit [lreplace $members [lsearch -index 1 $members $inst] [lsearch -index 1 $members $inst]]
  dict lappend used_kits $kit $inst
  lappend used_spares $inst
  return [list $kind $inst [expr { $best_distance / 1000.0 }]]
}

# Wire a spare: pins to nets, its output to a new net that replaces the
# net of each load pin
proc wire_spare { spare pins loads name } {
  global block changed_nets farthest_load
  lassign $spare kind inst distance
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    lappend changed_nets $tie $net
    $iterm disconnect
    $iterm connect $net
  }
  set output [odb::dbNet_create $block [escaped $name]]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $output
    }
  }
  lappend changed_nets $output
  foreach load $loads {
    lappend changed_nets [$load getNet]
    $load disconnect
    $load connect $output
  }
  set farthest_load [expr { max($farthest_load, $distance) }]
  puts [format "eco: %s from %s (%s), %.1f um away" $name [$inst getName] $kind $distance]
}

set core_reset [reset_tree $block u_core_reset_sync.u_bypass]
set apb_reset [reset_tree $block u_apb_reset_sync.u_bypass]

# Reset value 1: the input is the old one, or the reset
set set_registers {
  u_apb_regs.u_control_request_sync.first_stage$_SDFF_PP0_  core
  u_apb_regs.u_control_request_sync.second_stage$_SDFF_PP0_ core
  u_apb_regs.control_ack$_SDFF_PP0_                         core
  u_apb_regs.u_control_ack_sync.first_stage$_SDFF_PP0_      apb
  u_apb_regs.u_control_ack_sync.second_stage$_SDFF_PP0_     apb
  u_apb_regs.u_counter_request_sync.first_stage$_SDFF_PP0_  apb
  u_apb_regs.u_counter_request_sync.second_stage$_SDFF_PP0_ apb
  u_apb_regs.counter_ack$_SDFF_PP0_                         apb
}
foreach {name domain} $set_registers {
  set d_pin [[flop $block $name] findITerm D]
  set tree [expr { $domain eq "core" ? $core_reset : $apb_reset }]
  set in_reset [nearest_reset $tree 0 $d_pin]
  set old [$d_pin getNet]
  set spare [take_spare {or2 ao21} $d_pin]
  if { [lindex $spare 0] eq "or2" } {
    set pins [list A $old B $in_reset]
  } else {
    set pins [list A1 $old A2 $old B $in_reset]
  }
  regsub {\$.*$} $name {} signal
  wire_spare $spare $pins [list $d_pin] "${signal}_reset_high"
}

# No reset: the first stage takes the input of its AND with the reset, the
# second the inverse of the first stage's inverted output
foreach stage {first second} {
  set d_pin [[flop $block "u_apb_regs.u_counter_ack_sync.${stage}_stage\$_SDFF_PP0_"] findITerm D]
  set gate [[driver_of [$d_pin getNet]] getInst]
  set master [[$gate getMaster] getName]
  set data {}
  set reset_inputs 0
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] } {
      if { [in_tree $core_reset [$iterm getNet]] } {
        incr reset_inputs
      } else {
        lappend data [$iterm getNet]
      }
    }
  }
  if { $reset_inputs != 1 || [llength $data] != 1 } {
    error "eco: the $stage stage of u_counter_ack_sync is not loaded through a gate with the reset ($master)"
  }
  if { [regexp {^AND2} $master] } {
    lappend changed_nets [$d_pin getNet] [lindex $data 0]
    $d_pin disconnect
    $d_pin connect [lindex $data 0]
    puts "eco: u_counter_ack_sync's $stage stage loads [[lindex $data 0] getName] without the reset"
  } elseif { [regexp {^NOR2} $master] } {
    wire_spare [take_spare {inv} $d_pin] [list A [lindex $data 0]] [list $d_pin] "u_apb_regs.u_counter_ack_sync.${stage}_stage_free"
  } else {
    error "eco: the $stage stage of u_counter_ack_sync is loaded through $master"
  }
}

# Counters' request: !ack & (reset_n | request), that is
# AOI21 (in reset, request low; ack)
set request [flop $block {u_apb_regs.counter_request$_SDFFE_PP0P_}]
set d_pin [$request findITerm D]
set request_low [[$request findITerm QN] getNet]
set ack_core [[[$block findInst u_apb_regs.u_counter_ack_sync.u_bypass] findITerm Y] getNet]
wire_spare [take_spare {aoi21} $d_pin] \
  [list A1 [nearest_reset $core_reset 0 $d_pin] A2 $request_low B $ack_core] [list $d_pin] \
  u_apb_regs.counter_request_next

# Snapshot load, held in a core reset: the old enable and the reset, on
# the clock gate and on every copy that the tree builder made of it
set enable_pin [[$block findInst u_apb_regs.u_snapshot.g_plain.u_gate.u_icg] findITerm ENA]
set enable [$enable_pin getNet]
set gate_pins {}
foreach iterm [$enable getITerms] {
  if { [$iterm isInputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]
       && [[$iterm getMTerm] getName] eq "ENA" } {
    lappend gate_pins $iterm
  }
}
puts "eco: the snapshot's load drives [llength $gate_pins] clock gates"
wire_spare [take_spare {and2} $enable_pin] \
  [list A $enable B [nearest_reset $core_reset 1 $enable_pin]] $gate_pins u_apb_regs.snapshot_load_held

# CTRL_PENDING reads the request wanted in every state: its AND-OR term
# of the wanted flag with state[1] low takes the flag on both inputs
set wanted [logic_net [[[$block findInst u_apb_regs.u_control_wanted_sync.u_bypass] findITerm Y] getNet]]
set state_high [[[flop $block {u_apb_regs.transfer_state[1]$_SDFFE_PP0P_}] findITerm QN] getNet]
set copies [list $wanted]
foreach entry [fanout_tree $wanted] {
  lassign $entry net polarity
  if { $polarity == 1 } {
    lappend copies $net
  }
}
set term ""
foreach iterm [concat {*}[lmap net [lsort -unique $copies] { $net getITerms }]] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [regexp {^AO221} [[$inst getMaster] getName]] && [$iterm getMTerm] ne "NULL"
       && [[$iterm getMTerm] getName] eq "B2" && [logic_net [[$inst findITerm B1] getNet]] eq $state_high } {
    set term [$inst findITerm B1]
  }
}
if { $term eq "" } {
  error "eco: no AND-OR term of the wanted flag and state\[1\] in CTRL_PENDING"
}
lappend changed_nets [$term getNet] $wanted
$term disconnect
$term connect $wanted
puts "eco: CTRL_PENDING takes the wanted flag at [[$term getInst] getName]"

# Route the changed nets again, and extract the layout as sign-off does, from
# a DEF in a session of its own, at both corners
set rerouted [dict create]
proc route_again { nets pass } {
  global rerouted report_dir
  global_route -start_incremental
  set count 0
  foreach net [lsort -unique $nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
    incr count
  }
  puts "eco: pass $pass routes $count nets again"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/change_drc_$pass.rpt -verbose 1
  set def_file $report_dir/change.def
  set spef_file $report_dir/change.spef
  write_def $def_file
  exec env EXTRACT_DEF=$def_file EXTRACT_SPEF=$spef_file \
    $::env(EXTRACT_EXE) -exit -no_init $::env(ECO_EXTRACT_TCL) >& $report_dir/change_extract.log
  file delete $def_file
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
}
route_again $changed_nets 1

# Give each lane driver that can't carry its new loads a spare buffer
# No cell may be resized, so a driver whose edge at SS passes the limit
# drives the nearest free spare buffer alone, and the buffer takes over all
# its loads. The buffer must stand within reach of the driver, or the driver
# still sees the wire.
proc slowed_drivers { block driver_slews limit } {
  set slowed {}
  set worst_growth 0.0
  set worst_slew 0.0
  dict for {name slew} $driver_slews {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set now [driver_slew $iterm]
        set worst_growth [expr { max($worst_growth, $now - $slew) }]
        set worst_slew [expr { max($worst_slew, $now) }]
        if { $now > $limit } {
          lappend slowed [list $now $iterm]
          puts [format "eco: %s (%s) drives an edge of %.1f ps at SS, %.1f ps before" $name \
            [[$inst getMaster] getName] $now $slew]
        }
      }
    }
  }
  puts [format "eco: lane drivers' edges at SS: at most %.1f ps, grown by at most %.1f ps" $worst_slew $worst_growth]
  return [lsort -real -decreasing -index 0 $slowed]
}
proc nearest_buffer { kits x y reach } {
  set best ""
  set best_distance $reach
  dict for {kit members} $kits {
    foreach member $members {
      lassign $member kind inst
      if { $kind ne "buf" } {
        continue
      }
      lassign [pin_location [$inst findITerm VDD]] spare_x spare_y
      set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list $kit $inst]
      }
    }
  }
  return $best
}
set buffered 0
for { set pass 2 } { $pass <= 4 } { incr pass } {
  set slowed [slowed_drivers $block $driver_slews $slew_limit]
  if { [llength $slowed] == 0 } {
    break
  }
  puts [format "eco: pass %d buffers %d drivers, the worst at %.1f ps" $pass [llength $slowed] [lindex $slowed 0 0]]
  set nets {}
  foreach entry $slowed {
    set driver [lindex $entry 1]
    set net [$driver getNet]
    lassign [pin_location $driver] x y
    set choice [nearest_buffer $kits $x $y [expr { $buffer_reach * 1000 }]]
    if { $choice eq "" } {
      error "eco: no spare buffer within $buffer_reach um of [[$driver getInst] getName]"
    }
    lassign $choice kit buffer
    set members [dict get $kits $kit]
    set index [lsearch -index 1 $members $buffer]
    dict set kits $kit [lreplace $members $index $index]
    dict lappend used_kits $kit $buffer
    lappend used_spares $buffer
    $buffer setDoNotTouch 0
    set branch [odb::dbNet_create $block [escaped "[$net getName]_spare_buffered"]]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $branch
      }
    }
    set input [$buffer findITerm A]
    set tie [$input getNet]
    $tie setDoNotTouch 0
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $branch
    lappend nets $net $branch $tie
    lappend changed_nets $net $branch $tie
    dict set driver_slews [$buffer getName] [dict get $driver_slews [[$driver getInst] getName]]
    incr buffered
  }
  route_again $nets $pass
}
set after [report_timing_totals "revision B"]

# Check the paths through the change and the edges that the new loads slowed
proc change_endpoints { } {
  set pins {}
  foreach cell [all_registers -cells] {
    if { [regexp {^u_dec_port\.(g_fifo\[\d\]\.u_entry|u_output)\.q\[\d+\]} [get_full_name $cell]] } {
      lappend pins [get_pins -of_objects $cell -filter "name == D"]
    }
  }
  return $pins
}
proc worst_of { pins property } {
  set worst 1e9
  foreach pin $pins {
    set worst [expr { min($worst, [get_property $pin $property]) }]
  }
  return $worst
}
set endpoints [change_endpoints]
set change_setup [worst_of $endpoints slack_max]
set change_hold [worst_of $endpoints slack_min]
set over [llength [slowed_drivers $block $driver_slews $slew_limit]]
puts [format "eco: decoder port's lane endpoints (%d): setup %.1f ps, hold %.1f ps" \
  [llength $endpoints] $change_setup $change_hold]
if { $change_setup < $setup_goal || $change_hold < $hold_goal || $over > 0 } {
  report_checks -path_delay max -fields {fanout cap slew} -digits 1
  puts [format "eco: the change misses its margins (setup %.1f < %s, hold %.1f < %s or %d edges over %s ps)" \
    $change_setup $setup_goal $change_hold $hold_goal $over $slew_limit]
  exit 1
}

# Count what the change touched against the base: a metal-only change
# adds, removes, resizes and moves nothing
set added 0
set resized 0
set moved 0
set removed 0
set names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names $name 1
  if { ![dict exists $start_cells $name] } {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
  } elseif { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
    incr moved
  }
}
dict for {name entry} $start_cells {
  if { ![dict exists $names $name] } {
    incr removed
  }
}
puts [format "eco: the change touched %d cells: %d added, %d resized, %d moved, %d removed; %d nets routed again" \
  [expr { $added + $resized + $moved + $removed }] $added $resized $moved $removed [dict size $rerouted]]
if { $added + $resized + $moved + $removed > 0 } {
  puts "eco: the change is not metal-only"
  exit 1
}

# Report the spares used by kind, and the spares left in each kit used
set kinds [dict create]
foreach inst $used_spares {
  regexp {_([a-z0-9]+x[0-9p]+)_\d+$} [$inst getName] -> kind
  dict incr kinds $kind
}
dict for {kind number} $kinds {
  puts "eco: spares used: $number $kind"
}
set spares_report [open $report_dir/spares_used.csv w]
puts $spares_report "kit,used,left"
foreach kit [lsort -dictionary [dict keys $used_kits]] {
  puts $spares_report "$kit,[llength [dict get $used_kits $kit]],[llength [dict get $kits $kit]]"
}
close $spares_report

# Record the change
set record [open $::env(ECO_RECORD) w]
puts $record "setup_wns_before_ps,setup_tns_before_ps,hold_wns_before_ps,hold_tns_before_ps,setup_wns_after_ps,setup_tns_after_ps,hold_wns_after_ps,hold_tns_after_ps,change_setup_ps,change_hold_ps,added,resized,moved,removed,nets_rerouted,spares_used,kits_used,farthest_load_um,buffered_drivers"
puts $record [format "%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%d,%d,%d,%d,%d,%d,%d,%.1f,%d" \
  {*}$before {*}$after $change_setup $change_hold $added $resized $moved $removed \
  [dict size $rerouted] [llength $used_spares] [dict size $used_kits] $farthest_load $buffered]
close $record

# Hand the database to the flow's final report and GDS merge
write_db $out_db
write_sdc [file rootname $out_db].sdc
