# Top routing

read_db $::env(IN_DB)
# The router's own settings for the top, which the build names
source $::env(ROUTER_SETTINGS)
source $::env(FLOW_DIR)/mullano_pnc/corners.tcl
set ::clock_tree_built 1
read_mode shift

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Route signals on M2 to M7 and clocks from M4. The partitions' abstracts block M1 to M6 over
# their outlines, so wires cross a partition on vertical M7 alone and run horizontally only in
# the channels and strips. M8 and M9 carry the supplies.
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep vias off the partitions' edge pins. The pins sit on every second M5 track, too close
# for a via stack from M7 on each, so every pin is reached by an M5 stub from the channel.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set pin_depth [expr {round(0.3 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach cut {V5 V6} {
    set layer [$tech findLayer $cut]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $pin_depth}]
    odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMax] - $pin_depth}] [$box xMax] [$box yMax]
  }
}

# Accept a little overflow in the north channel, where the broadcast, channel-write, configuration
# and status buses run side by side; the detailed router closes it or the count below shows it
tee -variable messages [list global_route -congestion_report_file $reports/congestion.rpt -verbose -allow_congestion]
estimate_parasitics -global_routing

# Repair slew, load and setup on the global routes, then hold on the placement's estimate, and
# route the changed nets again, with the test controls free for the design repair. Global
# routes put the top's own clock 35 to 40 ps late, and most of the hold buffers that eco-4's
# route stage added against them were not needed on the final wires. The margin covers the
# largest drop of an end's hold slack from the placement's estimate to the extracted wires.
# As in the repair stage, the input ports are left to the ECO (runs hold-2 and stab-25).
global_route -start_incremental
free_test_controls
repair_design
estimate_parasitics -placement
read_mode shift
set_false_path -hold -from [all_inputs -no_clocks]
repair_hold $::env(TOP_ROUTE_HOLD_MARGIN)
estimate_parasitics -global_routing
read_mode func
repair_timing -setup -setup_margin 5
estimate_parasitics -placement
read_mode layout
set_false_path -hold -from [all_inputs -no_clocks]
repair_hold $::env(TOP_ROUTE_HOLD_MARGIN)
read_mode func
join_station_groups
detailed_placement
check_placement
global_connect
tee -variable repaired [list global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt]
estimate_parasitics -global_routing
foreach corner {ss ff} {
  set figures [corner_timing $corner]
  puts [format "route: repaired, %s setup %.1f ps, total %.1f ps, hold %.1f ps" $corner \
    [dict get $figures setup] [dict get $figures tns] [dict get $figures hold]]
}

# Record the overflow of the first route and of the repaired one
set overflow {}
foreach text [list $messages $repaired] {
  set total 0
  foreach line [split $text \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> value]} {
      set total $value
    }
  }
  lappend overflow $total
}
puts "route: overflow [lindex $overflow 0] at the first route, [lindex $overflow 1] after repair"

# Route in detail, with the iterations capped: where a spot does not close, more of them
# only take time
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 12 -verbose 1

# Count what the router left
tee -variable checked {detailed_route -check_only}
set counts [regexp -all -inline {Number of violations = (\d+)} $checked]
if {[llength $counts] == 0} {
  error "route: the router's check printed no count of violations"
}
set violations [lindex $counts end]
puts "route: $violations violations after detailed routing"

set summary [open $reports/route.txt w]
puts $summary "overflow_first [lindex $overflow 0]"
puts $summary "overflow_repaired [lindex $overflow 1]"
puts $summary "drc_violations $violations"
close $summary

write_db $::env(OUT_DB)
