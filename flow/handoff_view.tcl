# Timing view of the top at one corner

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
foreach variable {IN_DB SPEF SDC} {
  if {![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
    error "view: $variable names no readable file ($::env($variable))"
  }
}

# Load this corner alone, with the partitions' views of the same corner. With several
# corners loaded, the fast view took the slow clock-to-output.
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/libraries.tcl
read_kit_libraries $corner
foreach view $::env(BLOCK_LIBS) {
  read_liberty $view
}
read_spef $::env(SPEF)

# Read the layout-mode constraints as written for this corner, without the port drivers.
# The model would count a driver into every arc, and the top's constraints keep theirs in
# every mode.
set handle [open $::env(SDC)]
set kept {}
set dropped 0
foreach line [split [read $handle] \n] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $handle
if {$dropped == 0} {
  error "view: no port driver in $::env(SDC); is it the top's layout-mode SDC?"
}
set stripped $::env(OUT_LIB).sdc
set handle [open $stripped w]
puts $handle [join $kept \n]
close $handle
read_sdc $stripped
file delete $stripped
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $::env(OUT_LIB)
report_clock_latency -digits 1
puts "view: $level at $corner in $::env(OUT_LIB), $dropped port drivers left out"
