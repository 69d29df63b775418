# Libraries and layout of one corner

# Read the standard cells of both Vt flavours, the port driver and the SRAM
proc read_corner_libraries { platform corner } {
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*] 0]
  read_liberty $lib_dir/fakeram_256x128.lib
}

# Read a database, or a DEF on the kit's LEF views
proc read_layout { platform design } {
  if { [file extension $design] eq ".odb" } {
    read_db $design
    return
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $design
}
