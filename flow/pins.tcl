# Pin placement

read_db $::env(IN_DB)
source $::env(FLOW_DIR)/tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die getDX]) / $dbu}]
set die_height [expr {double([$die getDY]) / $dbu}]

source $::env(FLOW_DIR)/$::env(LEVEL)/pins.tcl

# Report pins per edge
set edges [dict create left 0 right 0 bottom 0 top 0]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    dict incr edges left
  } elseif {[$box xMax] >= [$die xMax]} {
    dict incr edges right
  } elseif {[$box yMin] <= [$die yMin]} {
    dict incr edges bottom
  } elseif {[$box yMax] >= [$die yMax]} {
    dict incr edges top
  }
}
puts "pins: $edges"

write_db $::env(OUT_DB)
