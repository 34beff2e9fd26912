# Clock tree and repair at both corners

read_db $::env(IN_DB)
source $::env(FLOW_DIR)/corners.tcl
constrain_mode func

set block [ord::get_db_block]

# Buffer every data port; sign-off wants a buffer between each port and the logic
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
detailed_placement

# Take the memories off the clock net. The tree builder would put them on a tree of their own,
# clocked well apart from the registers that feed them.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend memory_clocks $pin
    $pin disconnect
  }
}

# Build the tree from the clock pin, with clock wires estimated on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis -no_timing -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Return the output net of the tree's leaf buffer nearest to a point that can take
# one more load within the fanout limit
proc nearest_leaf_net {x y max_fanout} {
  set best NULL
  set best_distance 1e30
  foreach net [[ord::get_db_block] getNets] {
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$driver eq "NULL" || $registers == 0 || $loads >= $max_fanout
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Hang each memory on the register tree, at the leaf buffer nearest its clock pin
foreach pin $memory_clocks {
  set box [$pin getBBox]
  set net [nearest_leaf_net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 32]
  if {$net eq "NULL"} {
    error "clock tree: no leaf buffer for [[$pin getInst] getName]"
  }
  $pin connect $net
  puts "clock tree: [[$pin getInst] getName] on [$net getName]"
}
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
constrain_mode func
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair slew and setup, then hold with a margin for flat timing at the top
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
constrain_mode layout
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# Join the supply pins of the new cells
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 1
constrain_mode func
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUT_DB)
