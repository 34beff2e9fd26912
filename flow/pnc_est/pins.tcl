# Estimator pins

# Place the clock at the middle of the south edge
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Run the pass-through bus on the same M6 tracks as in the lanes
set sram_height [expr {double([[[ord::get_db] findMaster fakeram_256x128] getHeight]) / $dbu}]
set bus_center [expr {floor(11.0 / 0.048) * 0.048 + $sram_height / 2}]
set bus_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {rsb_in\[*}]]
set bus_tracks [tracks_around [free_pin_tracks M6] $bus_center $bus_bits]
for {set bit 0} {$bit < $bus_bits} {incr bit} {
  set y [lindex $bus_tracks $bit]
  place_pin -pin_name rsb_in\[$bit\] -layer M6 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name rsb_out\[$bit\] -layer M6 -location [list $die_width $y] -force_to_die_boundary
}

# Spread the scan chain ends along the south and north edges in chain order
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set columns [free_pin_tracks M5]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [lindex [tracks_around $columns [expr {($chain + 0.5) * $die_width / $chains}] 1] 0]
  place_pin -pin_name scan_in\[$chain\] -layer M5 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list $x $die_height] -force_to_die_boundary
}

# Put the gather inputs and controls south, broadcast, channel writes and status north
set south {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match {rsb_*} $name] || [string match {scan_in*} $name] || [string match {scan_out*} $name] || $name eq "clk"} {
    continue
  }
  if {[regexp {^(gth[0-9]_|rst_n$|scan_en$)} $name]} {
    lappend south $name
  } else {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers M6 -ver_layers M5
