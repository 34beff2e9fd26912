# Floorplan

source $::env(FLOW_DIR)/kit.tcl
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_name asap7sc7p5t
set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Measure standard cells and macros of the netlist
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "floorplan: %d standard cells, %.1f um2, %d macros" \
  [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area [llength $macros]]

# Return the core width, on a step, at which standard cells fill the given share of
# the area left free by the macros and their halos
proc partition_width {cell_area utilization macros halo_pin halo_side height step} {
  global dbu
  set keepout_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu + $halo_pin + $halo_side}]
    set keepout_height [expr {double([$master getHeight]) / $dbu + 2 * $halo_side}]
    set keepout_area [expr {$keepout_area + $width * $keepout_height}]
  }
  return [expr {ceil(($cell_area / $utilization + $keepout_area) / $height / $step) * $step}]
}

# Size the die, place the macros and record their halos
set halos [dict create]
source $::env(FLOW_DIR)/$::env(LEVEL)/floorplan.tcl

# Make routing tracks of the kit
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Give each memory the wider halo on the edge that holds its pins
foreach inst $macros {
  if {[dict exists $halos [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pins [odb::Rect]
  $pins mergeInit
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      $pins merge [$iterm getBBox]
    }
  }
  set sides {}
  foreach pin_edge [list [$pins xMin] [$pins yMin] [$pins xMax] [$pins yMax]] \
    box_edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend sides [expr {$pin_edge == $box_edge ? $halo_pin : $halo_side}]
  }
  dict set halos [$inst getName] $sides
}

# Fix the macros
foreach inst $macros {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
  }
}

# Cut the rows around each macro and its halo
foreach inst $macros {
  set box [$inst getBBox]
  lassign [dict get $halos [$inst getName]] left bottom right top
  set keepout [list [expr {[$box xMin] - round($left * $dbu)}] [expr {[$box yMin] - round($bottom * $dbu)}] \
    [expr {[$box xMax] + round($right * $dbu)}] [expr {[$box yMax] + round($top * $dbu)}]]
  lassign $keepout kx0 ky0 kx1 ky1
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $ky0 || [$bbox yMin] >= $ky1 || [$bbox xMax] <= $kx0 || [$bbox xMin] >= $kx1} {
      continue
    }
    set row_site [$row getSite]
    set step [$row_site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$bbox xMin]
    set x1 [$bbox xMax]
    set y [$bbox yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($kx0 - $x0) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $row_site $x0 $y $orient HORIZONTAL $left_sites $step
    }
    set right_start [expr {$x0 + (($kx1 - $x0 + $step - 1) / $step) * $step}]
    set right_sites [expr {($x1 - $right_start) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $row_site $right_start $y $orient HORIZONTAL $right_sites $step
    }
  }
}

# Place end caps and well taps
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

# Attach the halos once the taps are placed. The tap placer cuts the rows again around
# each macro's halo, and it took the wide pin-side margin on both sides of every memory,
# which left the lane's bus gap 4 um wide, fed by one pair of supply straps.
foreach inst $macros {
  lassign [dict get $halos [$inst getName]] left bottom right top
  odb::dbBox_create $inst [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}

# Report the starting utilization over the area that macros and halos leave free
set core [$block getCoreArea]
set core_area [expr {double([$core getDX]) * [$core getDY] / $dbu / $dbu}]
set keepout_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set x0 [expr {max([$core xMin], [$box xMin] - [$halo xMin])}]
  set y0 [expr {max([$core yMin], [$box yMin] - [$halo yMin])}]
  set x1 [expr {min([$core xMax], [$box xMax] + [$halo xMax])}]
  set y1 [expr {min([$core yMax], [$box yMax] + [$halo yMax])}]
  set keepout_area [expr {$keepout_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
  set bbox [$row getBBox]
  set row_area [expr {$row_area + double([$bbox getDX]) * [$bbox getDY] / $dbu / $dbu}]
}
set free_area [expr {$core_area - $keepout_area}]
puts [format "floorplan: core %.1f um2, free of macros and halos %.1f um2, utilization %.1f%%" \
  $core_area $free_area [expr {100.0 * $cell_area / $free_area}]]
puts [format "floorplan: rows %.1f um2, utilization of the rows %.1f%%" $row_area [expr {100.0 * $cell_area / $row_area}]]

# Keep the kit cells that the RTL places by name. Repair would otherwise merge the reset
# bypass gate into the logic around it, and the crossing check reads the gate as written.
set kept 0
foreach inst [$block getInsts] {
  if {[string match *u_bypass_gate [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "floorplan: $kept kit cells of the RTL kept"

write_db $::env(OUT_DB)
write_def $::env(RESULTS_DIR)/1_floorplan.def
