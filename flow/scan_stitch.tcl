# Scan stitch and legal placement

read_db $::env(IN_DB)
source $::env(FLOW_DIR)/corner.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set max_chain_length 800

# Trace a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return unknown
}

# Find the chain ends that the netlist leaves free
set heads [dict create]
set tails [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      dict set heads $bit $bterm
    }
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    set driven_by_block 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set driven_by_block 1
        }
      }
    }
    if {!$driven_by_block} {
      dict set tails $bit $bterm
    }
  }
}
set bits [lsort -integer [dict keys $heads]]
if {$bits ne [lsort -integer [dict keys $tails]] || [llength $bits] == 0} {
  error "scan stitch: free scan inputs [dict keys $heads] do not match free scan outputs [dict keys $tails]"
}
set chain_count [llength $bits]

# Sort the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
set flop_count 0
dict for {clock flops} $domains {
  incr flop_count [llength $flops]
  puts "scan stitch: [llength $flops] flops on $clock"
}
if {[dict exists $domains unknown]} {
  error "scan stitch: [llength [dict get $domains unknown]] flops with no clock port"
}

# Share the chains among the domains by flop count
set shares {}
set given 0
dict for {clock flops} $domains {
  set share [expr {max(1, int(ceil(double([llength $flops]) / $max_chain_length)))}]
  lappend shares $clock $share
  incr given $share
}
set shares [dict create {*}$shares]
while {$given < $chain_count} {
  set largest ""
  set load 0
  dict for {clock share} $shares {
    set per_chain [expr {double([llength [dict get $domains $clock]]) / $share}]
    if {$per_chain > $load} {
      set largest $clock
      set load $per_chain
    }
  }
  dict incr shares $largest
  incr given
}
if {$given > $chain_count} {
  error "scan stitch: $flop_count flops need $given chains of at most $max_chain_length, the level has $chain_count"
}

# Order each domain's flops from the edge that holds the chain ends. Chains whose ends
# sit on the south edge run north in columns. Chains whose ends sit on the west edge take
# the flops in turn by distance from that edge, run east through the south half and
# come back west through the north half, so both ends stay near the pins.
set head_box [[dict get $heads [lindex $bits 0]] getBBox]
set along_south [expr {[$head_box yMin] <= [$die yMin]}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
dict for {clock share} $shares {
  set keyed {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -real -index 0 $keyed]
  set total [llength $keyed]
  for {set part 0} {$part < $share} {incr part} {
    if {$along_south} {
      # Turn at every band of four rows
      set banded {}
      foreach entry [lrange $keyed [expr {$part * $total / $share}] [expr {($part + 1) * $total / $share - 1}]] {
        lassign $entry x y inst
        set band [expr {int($y / $band_height)}]
        lappend banded [list $band [expr {$band % 2 ? -$x : $x}] $inst]
      }
      set members [lsort -integer -index 0 [lsort -real -index 1 $banded]]
      set key [lindex $keyed [expr {$part * $total / $share}] 0]
    } else {
      set south {}
      set north {}
      set index 0
      for {set position $part} {$position < $total} {incr position $share} {
        set entry [lindex $keyed $position]
        if {[lindex $entry 1] < $center_y} {
          lappend south $entry
        } else {
          lappend north $entry
        }
      }
      if {[llength $south] == 0 || [llength $north] == 0} {
        # Go out and back within the one half
        set both [concat $south $north]
        set south {}
        set north {}
        foreach entry $both {
          if {[incr index] % 2} {
            lappend south $entry
          } else {
            lappend north $entry
          }
        }
      }
      set members [concat $south [lreverse $north]]
      set key $part
    }
    lappend chains [list $key [lmap entry $members {lindex $entry 2}]]
  }
}

# Keep synchronizer first stages off the chain ends
set first_stage {(^|[./])stage1(\[[0-9]+\])?([$_].*)?$}
set ordered {}
foreach chain [lsort -real -index 0 $chains] {
  set flops [lindex $chain 1]
  set end [expr {[llength $flops] - 1}]
  set swap $end
  while {$swap >= 0 && [regexp $first_stage [[lindex $flops $swap] getName]]} {
    incr swap -1
  }
  if {$swap < 0} {
    error "scan stitch: a chain of synchronizer first stages only"
  }
  if {$swap != $end} {
    set keep [lindex $flops $swap]
    set flops [linsert [lreplace $flops $swap $swap] end $keep]
  }
  lappend ordered $flops
}

# Pair the chains with the free ends in their order along the edge
set ends {}
foreach bit $bits {
  set box [[dict get $heads $bit] getBBox]
  lappend ends [list [expr {$along_south ? [$box xMin] : -[$box yMin]}] $bit]
}
set ends [lmap entry [lsort -real -index 0 $ends] {lindex $entry 1}]

# Take the tie-off of a free scan output away
proc free_output {block net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach pin [$input getITerms] {
        if {[$pin isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        free_output $block $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# Connect each chain from its scan input through SI and QN to its scan output
foreach flops $ordered bit $ends {
  set head [dict get $heads $bit]
  set tail [dict get $tails $bit]
  set net [$head getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$head getName]]
    $head connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[$inst getName]]
      $output connect $net
    }
  }
  set old [$tail getNet]
  if {$old ne "NULL"} {
    $tail disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      free_output $block $old
      odb::dbNet_destroy $old
    }
  }
  $tail connect $net
  puts "scan stitch: [$head getName] to [$tail getName], [llength $flops] flops"
}

# Buffer the scan enable and repair slew and load
repair_design

# Legalize, repair setup on the placement and legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Join the supply pins of the cells that repair added, and check the grid and the macros
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "place: [llength $floating] supply pins on no net, such as [lrange $floating 0 2]"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "place: the $net grid is not connected"
  }
}
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {!$inside || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "place: macro [$inst getName] lies outside the core or is not fixed"
  }
  foreach other $macro_boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "place: macro [$inst getName] overlaps another macro"
    }
  }
  lappend macro_boxes $box
}
puts "place: supplies connected, [llength $macro_boxes] macros fixed inside the core"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
