# Partition abstract

read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Claim every partition layer over the whole outline, also those that only routing will use
set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
    continue
  }
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
puts "abstract: [$block getName] [expr {double([$die getDX]) / $dbu}] x [expr {double([$die getDY]) / $dbu}] um"
