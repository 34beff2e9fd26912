# Endpoint slacks of a stage

read_db $::env(IN_DB)
if {$::env(LEVEL) eq "mullano_pnc"} {
  source $::env(FLOW_DIR)/mullano_pnc/corners.tcl
  set corners {ff fast ss slow}
} else {
  source $::env(FLOW_DIR)/corners.tcl
  set corners {fast fast slow slow}
}

# Take the stage's wires: the placement's estimate, global routes or the extraction
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    if {$::env(LEVEL) eq "mullano_pnc"} {
      read_spef $::env(SPEF_SS)
    } else {
      read_spef -corner slow $::env(SPEF_SS)
      read_spef -corner fast $::env(SPEF_FF)
    }
  }
  default { error "endpoint slack: unknown parasitics $::env(PARASITICS)" }
}
set ::clock_tree_built 1

# Read the mode that hold repair times, which holds the shift paths too
if {$::env(LEVEL) eq "mullano_pnc"} {
  read_mode shift
  read_mode layout
} else {
  constrain_mode layout
}

# Write every end within 60 ps of failing, at each corner and for setup and hold
set out [open $::env(OUT) w]
set count 0
foreach {corner name} $corners {
  foreach side {min max} {
    set scope [expr {$::env(LEVEL) eq "mullano_pnc" ? [list -scenes $corner] : [list -corner $corner]}]
    with_output_to_variable text [list report_checks -path_delay $side {*}$scope -format end \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 60 -digits 2]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)(?: \(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> end required arrival slack]} {
        puts $out "$name $side $end $slack"
        incr count
      }
    }
  }
}
close $out
if {$count == 0} {
  error "endpoint slack: no end read from the reports"
}
puts "endpoint slack: $count ends written to $::env(OUT)"
