# Estimator floorplan

set halo_pin 2.0
set halo_side 1.0
set min_signal_layer M2
set max_signal_layer M6
set min_clock_layer M4

# Find the two channel memories, parity 0 first
set channel_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
foreach inst $channel_srams {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    error "floorplan: unexpected macro [$inst getName]"
  }
}
if {[llength $channel_srams] != 2} {
  error "floorplan: expected two 256x64 memories"
}

# Match the lanes' height so that the row and the pass-through bus line up
set core_rows 556
set core_height [expr {$core_rows * $row_height}]
set width_step 0.432
# Keep the outline that was frozen with the RTL, and stop if the cells need more than 60% of it at the start
set core_width 53.136
set needed_width [partition_width $cell_area 0.60 $macros $halo_pin $halo_side $core_height $width_step]
if {$needed_width > $core_width} {
  error [format "floorplan: the estimator's cells need %.3f um at 60%% utilization, more than its frozen %.3f um" $needed_width $core_width]
}
puts [format "floorplan: estimator core %.3f x %.3f um" $core_width $core_height]
initialize_floorplan -site $site_name -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]

# Place the memories in the north corners, pins facing the correlators between them
set sram_width [expr {double([[[lindex $channel_srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $channel_srams 0] getMaster] getHeight]) / $dbu}]
set track_y 0.048
set channel_y [expr {floor(($core_height - $halo_side - $sram_height) / $track_y) * $track_y}]
foreach inst $channel_srams x [list $halo_side [expr {$core_width - $halo_side - $sram_width}]] orient {MY R0} {
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $channel_y] -orientation $orient -exact
}
