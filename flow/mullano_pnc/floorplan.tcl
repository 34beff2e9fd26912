# Top floorplan

set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# Find the partitions and order the row from west to east
set partitions [dict create]
foreach inst $macros {
  dict set partitions [$inst getName] $inst
}
set row_order {u_lane0 u_lane1 u_est u_lane2 u_lane3}
foreach name $row_order {
  if {![dict exists $partitions $name]} {
    error "floorplan: no partition $name"
  }
}
if {[dict size $partitions] != [llength $row_order]} {
  error "floorplan: unexpected macros [dict keys $partitions]"
}

# Space the row: west strip, partitions with gaps, east strip, and a channel north and south.
# Steps of 0.432 um keep every partition on the M5 tracks and the sites, and the row's
# offset of 10.048 um keeps the partitions' M6 pins on the top's M6 tracks.
set west_strip 16.0
set gap 4.0

# Widen the east strip, which holds the east bus stage between u_lane3's 272 outputs and the
# ports. At 6 um its vertical tracks ran out and detailed routing left shorts there.
set east_strip 10.0

# Widen the north channel, which carries the broadcast, channel-write, configuration and status
# buses side by side. At 10 um it did not route clean above u_est and u_lane1, so it takes the
# 12 um that the floorplan allows, less the rounding to whole rows.
set channel 11.8

set step 0.432
set row_y 10.048
set x [expr {ceil($west_strip / $step) * $step}]
set partition_height 0.0
set row_x [dict create]
foreach name $row_order {
  set master [[dict get $partitions $name] getMaster]
  dict set row_x $name $x
  set east_edge [expr {$x + double([$master getWidth]) / $dbu}]
  set x [expr {ceil(($east_edge + $gap) / $step) * $step}]
  set partition_height [expr {max($partition_height, double([$master getHeight]) / $dbu)}]
}
set die_width [expr {ceil(($east_edge + $east_strip) / $site_width) * $site_width}]
set die_height [expr {ceil(($row_y + $partition_height + $channel) / $row_height) * $row_height}]
puts [format "floorplan: top die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# Place the partitions unturned, so that every lane has its bus pins in the same place
foreach name $row_order {
  place_macro -macro_name $name -location [list [dict get $row_x $name] $row_y] -orientation R0 -exact
  puts [format "floorplan: %s at %.3f %.3f" $name [dict get $row_x $name] $row_y]
}

# Keep cells out of the gaps between partitions and 1 um off the other edges
set gap_halo [expr {$gap / 2 + $step}]
foreach name $row_order {
  set west [expr {$name eq [lindex $row_order 0] ? 1.0 : $gap_halo}]
  set east [expr {$name eq [lindex $row_order end] ? 1.0 : $gap_halo}]
  dict set halos $name [list $west 1.0 $east 1.0]
}
