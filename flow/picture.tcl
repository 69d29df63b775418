# Picture of the placed design

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PLACED_DEF)

# Show cells, macros and pins; leave out the supply nets and the rows
set options {}
foreach control {Nets/Power Nets/Ground Rows/asap7sc7p5t} {
  lappend options -display_option [list $control false]
}

save_image -resolution 0.25 {*}$options $::env(PICTURE)
