# Top timing ECO on the routed layout

read_db $::env(IN_DB)
source $::env(FLOW_DIR)/mullano_pnc/corners.tcl
set ::clock_tree_built 1

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Report where the routed layout stands at each corner in one mode
proc eco_report {stage} {
  foreach corner {ss ff} {
    set figures [corner_timing $corner]
    puts [format "eco: %s, %s %s setup %.1f ps, total %.1f ps, hold %.1f ps" $stage $::constraint_mode \
      $corner [dict get $figures setup] [dict get $figures tns] [dict get $figures hold]]
  }
}

# Record each signal net's pins, cells and places, to find the nets that the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
proc signal_nets {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}
# Time on extracted wires, one read for each corner
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Place the new cells and route again every net whose pins changed or moved
proc route_changes {block before} {
  detailed_placement
  check_placement
  global_connect
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "eco: $changed nets changed"
  global_route -end_incremental
  detailed_route -droute_end_iter 12 -verbose 1
  tee -variable checked {detailed_route -check_only}
  set counts [regexp -all -inline {Number of violations = (\d+)} $checked]
  if {[llength $counts] == 0} {
    error "eco: the router's check printed no count of violations"
  }
  set violations [lindex $counts end]
  puts "eco: $violations violations after detailed routing"
  if {$violations > 0} {
    error "eco: the router left $violations violations"
  }
}

# Round 1: mend slew and load, then hold on the extracted wires, with a margin for what flat
# timing adds across the partitions' edges, then setup, and hold once more in the layout mode,
# which times the scan paths as well. Shift goes first, since a later read keeps an earlier one's exceptions.
# Setup repair may take out hold buffers that the global routes called for and the extracted
# wires no longer need.
read_extracted eco_routed
set before [signal_nets $block]
global_route -start_incremental
free_test_controls
repair_design
read_mode shift
eco_report routed
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 40
read_mode func
repair_timing -setup -setup_margin 0
read_mode layout
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 40
read_mode func
eco_report repaired
route_changes $block $before

# Later rounds start from the rerouted nets' extracted wires. Shift cannot be read again after
# func, so they repair slew and load, setup in func and hold in the layout mode alone.
for {set round 2} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  read_extracted eco_round$round
  read_mode func
  eco_report "round $round"
  set worst [expr {min([dict get [corner_timing ss] setup], [dict get [corner_timing ff] hold])}]
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  set limit_misses [regexp -all {VIOLATED} $limits]
  puts "eco: round $round, $limit_misses pins over their slew or load limit"
  if {$worst >= 0 && $limit_misses == 0} {
    break
  }
  set before [signal_nets $block]
  global_route -start_incremental
  free_test_controls
  repair_design
  read_mode func
  repair_timing -setup -setup_margin 0
  read_mode layout
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 40
  read_mode func
  route_changes $block $before
}

write_db $::env(OUT_DB)
