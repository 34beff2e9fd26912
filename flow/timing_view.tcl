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

# Write the registers' mean clock latency beside the view. The view gives only the earliest
# and the latest register, and the top balances its trunk to the mean.
set latencies {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "view: no rising arrival of clk at [get_full_name $pin]"
  }
  lappend latencies [expr {($early + $late) / 2.0}]
}
if {[llength $latencies] == 0} {
  error "view: no register clocked by clk"
}
set out [open [file rootname $::env(OUT_LIB)].latency w]
puts $out [format "registers %d" [llength $latencies]]
puts $out [format "min_ps %.2f" [tcl::mathfunc::min {*}$latencies]]
puts $out [format "mean_ps %.2f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
puts $out [format "max_ps %.2f" [tcl::mathfunc::max {*}$latencies]]
close $out
puts [format "view: %d registers, clock latency %.1f to %.1f ps, mean %.1f ps" [llength $latencies] \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
