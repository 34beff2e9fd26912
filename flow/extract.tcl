# Parasitics of a routed layout, extracted from its DEF

source $::env(FLOW_DIR)/kit.tcl
read_def $::env(EXTRACT_DEF)

# Give each cut layer the kit's via resistance, in ohms
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $handle

# Extract with the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF)"
