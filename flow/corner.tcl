# Slow corner for timing

set platform $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM

# Read SS views of every threshold flavour, memories last
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_liberty $libraries/$memory.lib
}

# Read the constraints, which carry the 5% derate
source $::env(FLOW_DIR)/constraints.tcl
read_constraints $::env(SDC)

# Set wire parasitics of the kit
source $platform/setRC.tcl

# Keep repairs to cells that have a scan twin or a layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
