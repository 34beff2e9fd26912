# Kit libraries of one corner

# Read the views of every threshold flavour at one corner (SS, TT or FF), memories last.
# The memories have one typical view, which serves every corner.
proc read_kit_libraries {suffix args} {
  set libraries $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$args [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]] 0]
    }
    read_liberty {*}$args $libraries/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  foreach memory {fakeram_256x128 fakeram_256x64} {
    read_liberty {*}$args $libraries/$memory.lib
  }
}
