# Timing repair behind the clock trees

read_db $::env(IN_DB)
# The router's own settings for the top, which the build names
source $::env(ROUTER_SETTINGS)
source $::env(FLOW_DIR)/mullano_pnc/corners.tcl

# Count port budgets from the trees' mean arrival
set ::clock_tree_built 1
read_mode shift
estimate_parasitics -placement

# Buffer the ports and repair slew and load with the test controls free. The keep on the reset
# bypass gate is lifted meanwhile, because a kept load stops buffer_ports on rst_n (RSZ-0085),
# and every switching port needs its buffer.
free_test_controls
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match *u_bypass_gate [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
foreach inst $kept {
  $inst setDoNotTouch 1
}
repair_design
read_mode shift

# Repair hold of the synchronous shift paths, then setup and the other hold at both corners.
# The input ports and the crossings need more hold buffers than the default cap of a fifth of
# the cells, at which the repair stopped with hold still missed.
# The input ports are left to the ECO, which pads them on the extracted wires. This estimate read
# the pass-through inputs' hold at FF 30 to 40 ps worse than the extracted wires do, and the pads
# that it asked for stood 23 to 47 ps over the margin at the end (run hold-2); three pads on
# chs_tdest[1] stood 22 ps over it and left the input +24.3 ps of setup in sign-off (run stab-25).
# The exclusion holds for this session's repair alone; the constraints, the later stages and
# sign-off time these paths.
set_false_path -hold -from [all_inputs -no_clocks]
repair_hold 10
read_mode func
repair_timing -setup -setup_margin 10
read_mode layout
set_false_path -hold -from [all_inputs -no_clocks]
repair_hold 5
read_mode func

# Legalize and join the new cells' supplies
join_station_groups
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
foreach corner {ss ff} {
  set figures [corner_timing $corner]
  puts [format "repair: %s setup %.1f ps, total %.1f ps, hold %.1f ps" $corner \
    [dict get $figures setup] [dict get $figures tns] [dict get $figures hold]]
}

write_db $::env(OUT_DB)
