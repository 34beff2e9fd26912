# Top pins

# Place the clock at the middle of the south edge
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Line the pass-through bus up with the first lane's inputs and the last lane's outputs
set first [$block findInst u_lane0]
set last [$block findInst u_lane3]
set bus_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {rsb_in\[*}]]
for {set bit 0} {$bit < $bus_bits} {incr bit} {
  set box [[$first findITerm rsb_in\[$bit\]] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  place_pin -pin_name rsb_in\[$bit\] -layer M6 -location [list 0 $y] -force_to_die_boundary
  set box [[$last findITerm rsb_out\[$bit\]] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  place_pin -pin_name rsb_out\[$bit\] -layer M6 -location [list $die_width $y] -force_to_die_boundary
}

# Put each carrier's input under its lane and its output above it
for {set carrier 0} {$carrier < 4} {incr carrier} {
  set box [[$block findInst u_lane$carrier] getBBox]
  set span [format "%.3f-%.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[string match "cin${carrier}_*" [$bterm getName]]} {
      lappend inputs [$bterm getName]
    } elseif {[string match "dout${carrier}_*" [$bterm getName]]} {
      lappend outputs [$bterm getName]
    }
  }
  set_io_pin_constraint -pin_names $inputs -region bottom:$span
  set_io_pin_constraint -pin_names $outputs -region top:$span
}

# Put the channel stream, register bus, fabric clock, resets and scan west
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match {rsb_*} $name] || [regexp {^(cin|dout)[0-9]_} $name] || $name eq "clk"} {
    continue
  }
  lappend west $name
}
set_io_pin_constraint -pin_names $west -region left:*
place_pins -hor_layers {M4 M6} -ver_layers M5
