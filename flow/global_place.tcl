# Global placement

read_db $::env(IN_DB)
source $::env(FLOW_DIR)/corner.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add the level's placement regions
set guides $::env(FLOW_DIR)/$::env(LEVEL)/place.tcl
if {[file exists $guides]} {
  source $guides
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUT_DB)
