# Detailed route

read_db $::env(IN_DB)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
constrain_mode func

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Route on the layers of the global routes, up to the supply pins' layer
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
detailed_route -top_routing_layer $max_layer -output_drc $reports/route_drc.rpt -verbose 1

# Pad the ends that miss hold on the extracted wires, and route their nets again
source $::env(FLOW_DIR)/route_eco.tcl
route_eco $block $max_layer

# Count the violations that the router left
set handle [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "route: $violations violations left, see $reports/route_drc.rpt"

write_db $::env(OUT_DB)
