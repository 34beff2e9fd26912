# Partition figures

set level $::env(LEVEL)
set max_slvt_pct 28.0
set figures [dict create]

proc fail {text} {
  puts "figures: FAIL: $text"
  exit 1
}

# Read the routed partition and its parasitics at the slow and fast corners
foreach variable {IN_DEF SPEF_SS SPEF_FF SDC} {
  if {![file exists $::env($variable)]} {
    fail "$variable: no file $::env($variable)"
  }
}
source $::env(FLOW_DIR)/kit.tcl
read_def $::env(IN_DEF)
source $::env(FLOW_DIR)/libraries.tcl
define_corners SS FF
read_kit_libraries SS -corner SS
read_kit_libraries FF -corner FF
read_spef -corner SS $::env(SPEF_SS)
read_spef -corner FF $::env(SPEF_FF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "figures: $level read from $::env(IN_DEF)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the logic cells, leaving out taps, fill and macros, and the area that macros and halos take
set cells 0
set slvt 0
set cell_area 0.0
set keepout_area 0.0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? [list 0 0 0 0] : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $grow left bottom right top
    set x0 [expr {max([$core xMin], [$box xMin] - $left)}]
    set y0 [expr {max([$core yMin], [$box yMin] - $bottom)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $right)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $top)}]
    set keepout_area [expr {$keepout_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$cells == 0} {
  fail "no logic cells in $::env(IN_DEF)"
}
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $keepout_area}]
dict set figures cells $cells
dict set figures cell_area_um2 [format %.1f $cell_area]
dict set figures free_area_um2 [format %.1f $free_area]
dict set figures utilization_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]]
dict set figures slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
puts "figures: [dict get $figures cells] logic cells counted"

# Collect the flops' clock pins, which the tree must drive through cells of its own
set sinks {}
set untreed {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {$master eq "NULL" || [$master isBlock]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] == 0} {
    lappend untreed [get_full_name $pin]
  }
  lappend sinks $pin
}
if {[llength $sinks] == 0} {
  fail "no flop reached by a clock"
}
if {[llength $untreed] > 0} {
  fail "no clock tree: [llength $untreed] flops driven by no cell, such as [lindex $untreed 0]"
}

# Take each flop's latency at each corner, midway between its early and late rising arrival
foreach corner {SS FF} {
  set latencies {}
  foreach pin $sinks {
    with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
      fail "no rising arrival of clk at [get_full_name $pin] at $corner"
    }
    lappend latencies [expr {($early + $late) / 2.0}]
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  dict set figures insertion_mean_[string tolower $corner]_ps [format %.1f $mean]
  dict set figures insertion_max_[string tolower $corner]_ps [format %.1f $high]
  dict set figures skew_[string tolower $corner]_ps [format %.1f [expr {$high - $low}]]
  puts "figures: $corner latencies of [llength $latencies] flops measured"
}

# Write the figures, and hold the SLVT share to the plan's limit
set out [open $::env(OUT) w]
dict for {name value} $figures {
  puts $out "$name $value"
}
close $out
dict for {name value} $figures {
  puts "figures: $name $value"
}
if {[dict get $figures slvt_pct] > $max_slvt_pct} {
  fail "SLVT share [dict get $figures slvt_pct]% over $max_slvt_pct%"
}
puts "figures: pass"
