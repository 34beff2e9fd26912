# Detailed route

read_db $::env(IN_DB)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
constrain_mode func

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Route on the layers of the global routes, up to the supply pins' layer
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
detailed_route -top_routing_layer $max_layer -output_drc $reports/route_drc.rpt -verbose 1

# Share one tie cell among the tied inputs of each memory, up to the fanout limit, and route the
# shared nets again. Repair gives every tied pin a tie cell of its own: the lane's four symbol
# memories took 128, one for each unused write-data bit. Sharing them before placement repair
# moved the lane's whole placement and cost 1,065 setup rebuffers (run ties-1), so it is done
# on the routed layout, where nothing else moves. The shared nets are kept whole.
set tie_fanout 32
set memories {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend memories $inst
  }
}
set shared_nets {}
set ties_removed 0
global_route -start_incremental
foreach memory $memories {
  set tied [dict create]
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if {$tie ne $memory && [string match TIE* [[$tie getMaster] getName]]} {
        dict lappend tied [[$tie getMaster] getName] [list $tie $iterm]
      }
    }
  }
  dict for {master pairs} $tied {
    for {set first 0} {$first < [llength $pairs]} {incr first $tie_fanout} {
      set group [lrange $pairs $first [expr {$first + $tie_fanout - 1}]]
      set shared [[lindex $group 0 1] getNet]
      foreach pair [lrange $group 1 end] {
        lassign $pair tie iterm
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $shared
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
        incr ties_removed
      }
      $shared setDoNotTouch 1
      set wire [$shared getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend shared_nets $shared
    }
  }
}
global_route -end_incremental
puts "route: $ties_removed tie cells of memory inputs removed, [llength $shared_nets] nets shared"
if {$ties_removed > 0} {
  detailed_route -top_routing_layer $max_layer -output_drc $reports/route_drc.rpt -verbose 1
}

# Pad the ends that miss hold on the extracted wires, and route their nets again
source $::env(FLOW_DIR)/route_eco.tcl
route_eco $block $max_layer

# Count the violations that the router left
set handle [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "route: $violations violations left, see $reports/route_drc.rpt"

write_db $::env(OUT_DB)
