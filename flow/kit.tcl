# ASAP7 views

set platform $::env(PLATFORM_DIR)

# Read technology, cells and memories
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$memory.lef
}

# Read the abstracts of hardened partitions
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach abstract $::env(BLOCK_LEFS) {
    read_lef $abstract
  }
}
