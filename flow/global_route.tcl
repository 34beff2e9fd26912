# Global route and repair on routed wires

read_db $::env(IN_DB)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
constrain_mode func

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Route clocks on M4 and up, where the tree was estimated
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

global_route -congestion_report_file $reports/congestion_grt.rpt -verbose
estimate_parasitics -global_routing

# Count the port budgets again from the tree on routed wires
constrain_mode func
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup in func and hold in layout, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
constrain_mode layout
repair_hold $::env(HOLD_MARGIN)

# Mend slew and load again after hold repair, which sizes drivers down, also on the scan
# enable's tree. That tree is constant in func and free in layout, so the repair runs here.
repair_design
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_grt_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -min -digits 1
constrain_mode func
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Stop before detailed routing when setup on the global routes misses by more than the
# share of the period that placement is held to
set limit [expr {-$::env(ROUTE_MISS_PCT) / 100.0 * [get_property [get_clocks clk] period]}]
set worst [worst_slack -max]
if {$worst < $limit} {
  error [format "route: setup slack %.1f ps on the global routes, below the %.1f ps that detailed routing starts from" $worst $limit]
}
puts [format "route: setup slack %.1f ps on the global routes" $worst]

write_db $::env(OUT_DB)
