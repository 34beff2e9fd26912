# Top's port paths at one corner, with the budgets counted as sign-off does

read_db $::env(IN_DB)
set corner $::env(PORT_CORNER)
set process [dict get {ss SS ff FF} $corner]
set libraries $::env(PLATFORM_DIR)/lib/NLDM
define_corners $corner

# Read the cells and the partitions' views of this corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -corner $corner [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
  }
  read_liberty -corner $corner $libraries/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach view $::env(BLOCK_LIBS_$process) {
  read_liberty -corner $corner $view
}
read_spef $::env(RESULTS_DIR)/final.spef

# Read the constraints, then again with the budgets of this corner's reference registers
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/port_budgets.tcl
read_signoff_budgets $::env(SDC) $corner {clk hclk}

# Write every port path's slack, by the port's end or start
set out [open $::env(OUT) w]
set count 0
foreach side {max min} {
  foreach {group selection} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner {*}$selection \
      -format end -group_path_count 100000 -endpoint_path_count 1 -digits 2]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)(?: \(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> end required arrival slack]} {
        puts $out "$corner $side $group $end $slack"
        incr count
      }
    }
  }
}
close $out
if {$count == 0} {
  error "port timing: no port path read"
}
puts "port timing: $count port paths at $corner written to $::env(OUT)"
