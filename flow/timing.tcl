# Placed timing at the slow corner

read_db $::env(IN_DB)
source $::env(FLOW_DIR)/corner.tcl
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set mode $::env(SIGNOFF_MODE)
file mkdir $reports
set block [ord::get_db_block]

# Report the worst paths and the totals
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/timing_ss_$mode.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/timing_ss_ends_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/limits_ss_$mode.rpt

# Check the constraints for gaps; a top whose partitions have no timing views yet
# leaves their ports' paths open, which is reported and not stopped on
check_setup -verbose > $reports/check_setup_$mode.rpt
set gaps [string trim [read [set handle [open $reports/check_setup_$mode.rpt]]]]
close $handle
set views_missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [llength [get_lib_cells -quiet */$master]] == 0} {
    lappend views_missing [$inst getName]
  }
}
if {$gaps ne "" && [llength $views_missing] == 0} {
  error "timing: the constraints leave gaps, see $reports/check_setup_$mode.rpt"
} elseif {$gaps ne ""} {
  puts "timing: [lindex [split $gaps \n] 0] ([llength $views_missing] partitions have no timing views)"
}

set worst [sta::worst_slack_cmd max]
set wns [expr {min(0.0, $worst)}]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# Count cells by threshold flavour
set counts [dict create R 0 L 0 SL 0 other 0]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]

# Record the routing layers that the flow set
set tech [[ord::get_db] getTech]
set summary [open $reports/summary_$mode.txt w]
puts $summary "mode $mode"
puts $summary [format "worst_slack_ps %.1f" [sta::time_sta_ui $worst]]
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui $wns]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui $tns]]
puts $summary [format "hold_ss_ps %.1f" [sta::time_sta_ui $hold]]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_cells %d" [dict get $counts SL]]
puts $summary [format "lvt_cells %d" [dict get $counts L]]
puts $summary [format "rvt_cells %d" [dict get $counts R]]
puts $summary "min_signal_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]"
puts $summary "max_signal_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
close $summary
puts [format "timing: %s mode, worst slack %.1f ps, total %.1f ps, %d cells, %.1f%% SLVT" $mode \
  [sta::time_sta_ui $worst] [sta::time_sta_ui $tns] $cells [expr {100.0 * [dict get $counts SL] / $cells}]]
