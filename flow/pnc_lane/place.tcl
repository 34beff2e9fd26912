# Lane placement regions

# Find the pass-through register stage from the bus ports, through any buffers
set bus_cells {}
set pending {}
foreach bterm [$block getBTerms] {
  if {[string match {rsb_*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
set seen [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $seen [$inst getName]] || [$master isBlock]} {
      continue
    }
    dict set seen [$inst getName] 1
    lappend bus_cells $inst
    if {[$master isSequential]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getMTerm] getSigType] eq "SIGNAL"} {
        lappend pending [$other getNet]
      }
    }
  }
}

# Keep the bus stage and its inverters in the gap between the two buffer pairs.
# Left free, the inverters wandered and the stage lost 30 ps to the east edge.
set band {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend band [$inst getBBox]
  }
}
set band [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $band]
set gap_x0 [expr {[[lindex $band 1] xMax] + $dbu}]
set gap_x1 [expr {[[lindex $band 2] xMin] - $dbu}]
set region [odb::dbRegion_create $block bus_stage]
odb::dbBox_create $region $gap_x0 [[lindex $band 1] yMin] $gap_x1 [[lindex $band 1] yMax]
set group [odb::dbGroup_create $region bus_stage]
foreach inst $bus_cells {
  $group addInst $inst
}
puts "place: [llength $bus_cells] bus stage cells kept between the buffer pairs"
