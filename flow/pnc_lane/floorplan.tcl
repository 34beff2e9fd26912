# Lane floorplan

set halo_pin 2.0
set halo_side 1.0
set min_signal_layer M2
set max_signal_layer M6
set min_clock_layer M4

# Find the symbol buffer and channel memories
set buffer_srams {}
set channel_srams {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend buffer_srams $inst }
    fakeram_256x64 { lappend channel_srams $inst }
    default { error "floorplan: unexpected macro [$inst getName]" }
  }
}
if {[llength $buffer_srams] != 4 || [llength $channel_srams] != 2} {
  error "floorplan: expected four 256x128 and two 256x64 memories"
}

# Fix the height from the band and the outline
set core_rows 556
set core_height [expr {$core_rows * $row_height}]
set width_step 0.432
# Keep the outline that was frozen with the RTL, and stop if the cells need more than 60% of it at the start
set core_width 101.520
set needed_width [partition_width $cell_area 0.60 $macros $halo_pin $halo_side $core_height $width_step]
if {$needed_width > $core_width} {
  error [format "floorplan: the lane's cells need %.3f um at 60%% utilization, more than its frozen %.3f um" $needed_width $core_width]
}
puts [format "floorplan: lane core %.3f x %.3f um" $core_width $core_height]
initialize_floorplan -site $site_name -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]

# Place the buffer band as two facing pairs, half 0 west and half 1 east
set sram_width [expr {double([[[lindex $buffer_srams 0] getMaster] getWidth]) / $dbu}]
set track_y 0.048
set band_y [expr {floor((10.0 + $halo_side) / $track_y) * $track_y}]
set bus_gap 6.0
set middle [expr {$core_width / 2}]
set band_x [list $halo_side \
  [expr {$middle - $bus_gap / 2 - $halo_side - $sram_width}] \
  [expr {$middle + $bus_gap / 2 + $halo_side}] \
  [expr {$core_width - $halo_side - $sram_width}]]
foreach inst $buffer_srams x $band_x orient {MY R0 MY R0} {
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $band_y] -orientation $orient -exact
}

# Place the channel memories in the north corners, pins facing the weight unit
set channel_height [expr {double([[[lindex $channel_srams 0] getMaster] getHeight]) / $dbu}]
set channel_y [expr {floor(($core_height - $halo_side - $channel_height) / $track_y) * $track_y}]
foreach inst $channel_srams x [list $halo_side [expr {$core_width - $halo_side - $sram_width}]] orient {MY R0} {
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $channel_y] -orientation $orient -exact
}
