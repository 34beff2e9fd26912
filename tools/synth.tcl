# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
puts "synth: $top into $out"

# Read the cell libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Bar flops without a scan twin and the cells that the platform bars
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# Group cells by unit for the reports; logic is still optimised across units
set_keep_hierarchy -all -across

# Read the RTL, partitions as black boxes
set options {}
foreach dir $::env(SYNTH_INCLUDE) {
    lappend options -include $dir
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options $::env(SYNTH_FILES)
set_reset_inputs $::env(SYNTH_RESETS)

# Read the constraints, with extra margin for scan and placement
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
set margin $::env(SYNTH_MARGIN_PS)
set_clock_uncertainty -setup [expr {27 + $margin}] [all_clocks]
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# Port budgets count from the clock edge at the registers, so the clock arrives there at 0
# rather than after an estimated tree, which would shift every budget by its depth.
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Report against the constraints as written
set_clock_uncertainty -setup 27 [all_clocks]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Write the flat netlist and reports, cells named by their unit
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/area.txt
report_design_area >> $out/area.txt
report_checks -path_count 20 > $out/timing.txt
report_checks -path_count 20 -no_wires > $out/timing_no_wires.txt
report_checks -path_count 5 -from [all_registers -clock_pins] -to [all_registers -data_pins] > $out/timing_registers.txt
report_checks -path_count 5 -from [all_inputs -no_clocks] > $out/timing_inputs.txt
report_checks -path_count 5 -to [all_outputs] > $out/timing_outputs.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/design_rules.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
puts "synth: worst slack [format %.1f [worst_slack -max]] ps by wires on fan-out, ideal clocks"
