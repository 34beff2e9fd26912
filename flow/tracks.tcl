# Pin tracks clear of the supply straps

# Return the track coordinates of a layer, in microns, whose pins keep clear of
# the supply straps on that layer; every second free track is taken so that
# neighbouring pins keep a spacing of one track.
proc free_pin_tracks {layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]

  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend straps [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
        } else {
          lappend straps [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        }
      }
    }
  }

  set free {}
  set last -1000000
  foreach track $tracks {
    set blocked 0
    foreach strap $straps {
      if {$track > [lindex $strap 0] && $track < [lindex $strap 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked && $track - $last > [$layer getPitch]} {
      lappend free [expr {double($track) / $dbu}]
      set last $track
    }
  }
  return $free
}

# Return the count tracks nearest to a centre, in ascending order
proc tracks_around {tracks center count} {
  set ranked {}
  foreach track $tracks {
    lappend ranked [list [expr {abs($track - $center)}] $track]
  }
  set nearest {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lappend nearest [lindex $entry 1]
  }
  if {[llength $nearest] < $count} {
    error "pins: only [llength $nearest] free tracks for $count pins"
  }
  return [lsort -real $nearest]
}
