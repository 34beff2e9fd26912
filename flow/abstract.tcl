# Partition abstract

read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Claim every partition layer over the whole outline, also those that only routing will use
set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set claimed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
    continue
  }
  lappend claimed [$layer getName]
}

# Write the shapes as they are, without growing them. Grown, the obstructions reached 23 nm
# past the outline, and the top's router read every stub into an edge pin as a short.
write_abstract_lef $::env(OUT_LEF)

# Add the outline on every claimed layer to the obstructions. The writer merges the outline
# with the drawn shapes and left it out on some layers (M4 of the lane), which opened the
# whole partition to the top's wires there.
set handle [open $::env(OUT_LEF)]
set text [read $handle]
close $handle
set outline [format "%.3f %.3f %.3f %.3f" 0.0 0.0 [expr {double([$die getDX]) / $dbu}] [expr {double([$die getDY]) / $dbu}]]
set claims ""
foreach name $claimed {
  append claims "    LAYER $name ;\n     RECT  $outline ;\n"
}
set at [string last "\n  OBS\n" $text]
if {$at >= 0} {
  set text [string replace $text $at [expr {$at + 7}] "\n  OBS\n$claims"]
} else {
  set at [string last "\nEND [$block getName]\n" $text]
  if {$at < 0} {
    error "abstract: no end of [$block getName] in $::env(OUT_LEF)"
  }
  set text [string replace $text $at $at "\n  OBS\n$claims  END\n"]
}
set handle [open $::env(OUT_LEF) w]
puts -nonewline $handle $text
close $handle
puts "abstract: [$block getName] [expr {double([$die getDX]) / $dbu}] x [expr {double([$die getDY]) / $dbu}] um, outline claimed on [join $claimed {, }]"
