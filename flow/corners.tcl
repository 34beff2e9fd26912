# Slow and fast corners for repair

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/constraints.tcl
define_corners slow fast
read_kit_libraries SS -corner slow
read_kit_libraries FF -corner fast

# Link the fast views to the slow cells before any constraint is read. Four XOR and XNOR
# cells of the FF view have an arc group that the SS view lacks, and the warnings about
# them must stay out of the constraint reader, which stops on any warning.
set unused [worst_slack -max]

# Set wire parasitics of the kit
source $::env(PLATFORM_DIR)/setRC.tcl

# Keep repairs to cells that have a scan twin or a layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Pad hold with the kit's delay cells. They are barred with the other small cells and freed
# for hold repair alone, where one of them replaces a chain of plain buffers. The repair keeps
# the setup slack that the layout is held to on the paths that it pads.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -setup_margin $::env(HOLD_SETUP_KEEP) {*}$::env(HOLD_REPAIR_ARGS)
  set_dont_use $::hold_cells
}

# Read the constraints in one mode. Setup is repaired in func, because the layout mode
# also times scan_en at the functional period, which no sign-off mode does. Hold is
# repaired in layout, which covers the shift paths as well.
proc constrain_mode {mode} {
  set ::env(SIGNOFF_MODE) $mode
  if {[llength [get_ports -quiet scan_en]] > 0} {
    unset_case_analysis [get_ports scan_en]
  }
  read_constraints $::env(SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
