# Hand-off constraints and their timing

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set mode $::env(SIGNOFF_MODE)
foreach variable {IN_DB SPEF SDC} {
  if {![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
    error "handoff: $variable names no readable file ($::env($variable))"
  }
}

# Read one corner alone, with the partitions' views of that corner at the top
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/constraints.tcl
read_kit_libraries $corner
foreach view [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}] {
  read_liberty $view
}
read_spef $::env(SPEF)

# Read the constraints on the built tree, as the sign-off reads them. The top's case
# analysis reaches into the partitions' models, which the reader warns about, so the top
# reads them as its own flow does.
set ::clock_tree_built 1
if {[info exists ::env(SDC_WARNINGS)] && $::env(SDC_WARNINGS) eq "allow"} {
  read_sdc $::env(SDC)
} else {
  read_constraints $::env(SDC)
}
set_propagated_clock [all_clocks]
puts "handoff: $level $mode $corner, constraints from $::env(SDC)"

# Return the early and late clock arrival at a register clock pin, in ps
proc clock_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "handoff: no arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Write the constraints as plain SDC. The budgets' reference pin stays in the file, and
# the header gives its arrival, for a tool that times the block from its Liberty view.
if {[info exists ::env(OUT_SDC)] && $::env(OUT_SDC) ne ""} {
  set header [list "# $level constraints, mode $mode, corner $corner" \
    "# Written from the final database. Port budgets count from the clock at the register named by -reference_pin."]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[lsearch $words -reference_pin] < 0} {
      error "handoff: $name has no reference pin; is the tree built?"
    }
    set pin [lindex $words end]
    lassign [clock_arrival $name $pin] early late
    lappend header [format "# %s: reference %s, arrival %.1f ps early, %.1f ps late, mean of the registers %.1f ps" \
      $name [get_full_name $pin] $early $late [mean_clock_arrival $name]]
  }
  set written $::env(OUT_SDC).written
  write_sdc -digits 6 $written
  set handle [open $written]
  set body [read $handle]
  close $handle
  file delete $written
  set handle [open $::env(OUT_SDC) w]
  puts $handle [join $header \n]
  puts -nonewline $handle $body
  close $handle
  puts "handoff: wrote $::env(OUT_SDC)"
}

# Report the worst slacks and the worst endpoints of each side
set report [open $::env(OUT_REPORT) w]
puts $report "level $level mode $mode corner $corner"
foreach {side check} {max setup min hold} {
  puts $report [format "%s worst %.3f" $check [worst_slack -$side]]
  with_output_to_variable text [list report_checks -path_delay $side -format end -group_path_count 10 \
    -endpoint_path_count 1 -digits 3]
  foreach line [split $text \n] {
    if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      puts $report "$check end $endpoint $slack"
    }
  }
}

# Report the clock tree at this corner; the written SDC has no helper to measure it
if {[llength [info commands mean_clock_arrival]] > 0} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $report [format "clock %s mean_arrival %.1f" $name [mean_clock_arrival $name]]
  }
}
close $report
report_clock_latency -digits 1
report_clock_skew -digits 1
puts "handoff: timing of $level $mode $corner in $::env(OUT_REPORT)"
