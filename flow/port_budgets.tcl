# Port budgets as sign-off counts them

# Sign-off times one corner in a session and takes the reference register's late arrival for a
# budget's late side and its early arrival for the early side, with no credit for the clock path
# that the reference shares with a port's register. The timer here takes the early arrival and
# that credit at output checks, which read the top's outputs 37 to 67 ps worse than sign-off
# (run ports-1). After the constraints are read once, read them again with these procs, and
# every port delay counts from the clock's edge plus the reference register's arrival.

# Return the early and late arrival of a clock at the register that its budgets count from, in ps
proc reference_arrival {clock corner} {
  set spec [at_mean_arrival $clock]
  set at [lsearch -exact $spec -reference_pin]
  if {$at < 0} {
    error "port budgets: no reference register for $clock"
  }
  set pin [lindex $spec [expr {$at + 1}]]
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "port budgets: no $clock arrival at its reference register [get_full_name $pin]"
  }
  puts [format "port budgets: %s from %s, early %.1f ps, late %.1f ps" $clock [get_full_name $pin] $early $late]
  return [list $early $late]
}

# Set a port delay from the clock's edge, the late side shifted by the reference's late arrival
# and the early side by its early arrival; outputs shift the other way
proc port_delay {command sign args} {
  global budget_arrival
  set clock {}
  set sides {}
  set flags {}
  set rest {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -reference_pin { incr index }
      -max { lappend sides max }
      -min { lappend sides min }
      -add_delay { lappend flags -add_delay }
      default { lappend rest $word }
    }
  }
  if {[llength $rest] != 2 || ![dict exists $budget_arrival $clock]} {
    error "port budgets: cannot count $command $args from a reference"
  }
  lassign $rest value objects
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  lassign [dict get $budget_arrival $clock] early late
  foreach side $sides {
    set shift [expr {$side eq "max" ? $late : $early}]
    ::port_budgets::$command -clock $clock -$side {*}$flags [expr {$value + $sign * $shift}] $objects
  }
}

# Read the constraints again with the budgets counted from the reference registers of one corner
proc read_signoff_budgets {sdc corner clocks} {
  global budget_arrival
  set budget_arrival [dict create]
  foreach clock $clocks {
    dict set budget_arrival $clock [reference_arrival $clock $corner]
  }
  namespace eval ::port_budgets {}
  rename ::set_input_delay ::port_budgets::set_input_delay
  rename ::set_output_delay ::port_budgets::set_output_delay
  proc ::set_input_delay {args} { port_delay set_input_delay 1 {*}$args }
  proc ::set_output_delay {args} { port_delay set_output_delay -1 {*}$args }
  set failed [catch {read_sdc $sdc} message]
  rename ::set_input_delay {}
  rename ::set_output_delay {}
  rename ::port_budgets::set_input_delay ::set_input_delay
  rename ::port_budgets::set_output_delay ::set_output_delay
  if {$failed} {
    error $message
  }
  set_propagated_clock [all_clocks]
}

# Read the constraints again with the outputs' late budgets counted as sign-off counts them at one
# corner, for setup repair in a session that holds both corners. Each output's -max delay counts
# from the clock's edge plus the reference register's late arrival at that corner; its -min delay,
# and every input, keep the constraints' own reference register. Inputs need no change: the timer
# and sign-off read them alike (run ports-1). The other corner's late output budgets are then off
# by the difference between the corners' latencies, so only setup at this corner is to be read.
proc signoff_output_budgets {corner} {
  global budget_arrival
  set budget_arrival [dict create]
  foreach clock [lmap c [all_clocks] {get_name $c}] {
    dict set budget_arrival $clock [reference_arrival $clock $corner]
  }
  namespace eval ::port_budgets {}
  rename ::set_output_delay ::port_budgets::set_output_delay
  proc ::set_output_delay {args} { output_delay_late {*}$args }
  set failed [catch {read_sdc $::env(SDC)} message]
  rename ::set_output_delay {}
  rename ::port_budgets::set_output_delay ::set_output_delay
  if {$failed} {
    error $message
  }
  set_propagated_clock [all_clocks]
}

# Set an output delay: the late side from the clock's edge plus the reference's late arrival, the
# early side as the constraints give it, added beside the late one
proc output_delay_late {args} {
  global budget_arrival
  set clock {}
  set sides {}
  set rest {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -reference_pin { lappend rest -reference_pin [lindex $args [incr index]] }
      -max { lappend sides max }
      -min { lappend sides min }
      -add_delay { }
      default { lappend rest $word }
    }
  }
  set reference {}
  if {[lindex $rest 0] eq "-reference_pin"} {
    set reference [lrange $rest 0 1]
    set rest [lrange $rest 2 end]
  }
  if {[llength $rest] != 2 || ![dict exists $budget_arrival $clock]} {
    error "port budgets: cannot count set_output_delay $args from a reference"
  }
  lassign $rest value objects
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  lassign [dict get $budget_arrival $clock] early late
  foreach side $sides {
    if {$side eq "max"} {
      ::port_budgets::set_output_delay -clock $clock -max [expr {$value - $late}] $objects
    } else {
      ::port_budgets::set_output_delay -clock $clock -min -add_delay {*}$reference $value $objects
    }
  }
}
