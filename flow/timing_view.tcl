# Timing view of a partition at one corner

read_db $::env(IN_DB)
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/constraints.tcl

# Load this corner alone. With several loaded, every view took the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_kit_libraries $corner
read_spef $::env(SPEF)

# Read the constraints in the layout mode, so that the scan ports keep their arcs too.
# TIMING_VIEW leaves out the port drivers, which the model would count into every arc.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set level $::env(LEVEL)
write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $::env(OUT_LIB)
report_clock_latency -digits 1
puts "view: $level at $corner in $::env(OUT_LIB)"
