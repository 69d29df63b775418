# Picture of the routed design

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(ROUTED_DEF)

# Show cells, macros, pins and signal wires; leave out the supply nets, the
# rows and the filler cells
set options {}
foreach control {Nets/Power Nets/Ground Rows/asap7sc7p5t Instances/Physical/Fill\ cell} {
  lappend options -display_option [list $control false]
}

save_image -resolution 0.4 {*}$options $::env(PICTURE)
