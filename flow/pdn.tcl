# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, strap pairs on M5 and M6 every 5.4 um, M8
# straps of each net every 10.8 um and M9 straps every 21.6 um. Each M8 strap
# runs in a gap between M6 pairs, one strap in every gap, so that the stacks
# from M5 to M8 find room on M6. M7 holds only the vias of those stacks. The
# cut pitches keep the V6 and V8 arrays within the deck's spacing. M8 is
# 0.544 um wide because the stacks draw an M6 pad as tall as the M8 strap is
# wide, and the deck allows M6 shapes at most 0.64 um tall (M6.W.2).
#
# Each bank draws its current at the middle of its M4 pins, so the drop at
# the banks is set by the stacks and M8 straps that cross them. The M8 pitch
# is half the M9 pitch to give each bank twice the stacks of a 21.6 um mesh.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 4.856  -pitch 10.8 -offset 3.277
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 9.2   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M5 straps across the M4 supply pins of each bank
define_pdn_grid -name banks -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.34 0.08}
