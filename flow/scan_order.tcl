# Scan chains in clock-tree order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the flop, port or partition that drives a net through buffers and inverters, and the
# number of inversions on the way
proc scan_source {net what} {
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      error "scan order: $what is on no net"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      error "scan order: $what traces to net [$net getName] with [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return [list partition [$inst getName] $inversions]
    }
    if {[$inst findITerm SI] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $inversions]
    }
    if {![string match BUF* $cell] && ![string match INV* $cell]} {
      error "scan order: $what traces to [$inst getName] ($cell), which is no buffer, inverter or scan flop"
    }
    if {[string match INV* $cell]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan order: $what passes more than 16 buffers"
}

# Trace every chain from its scan input to its scan output. Chains that pass through a
# partition belong to the partition's own run and are left out.
proc trace_chains {} {
  set block [ord::get_db_block]
  set successor [dict create]
  set flop_count 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    incr flop_count
    lassign [scan_source [$si getNet] "[$inst getName]/SI"] kind source inversions
    if {$kind eq "partition"} {
      error "scan order: [$inst getName]/SI is fed by partition $source, which no chain of this level may pass"
    }
    if {$inversions % 2} {
      error "scan order: [$inst getName]/SI sees its predecessor through $inversions inversions"
    }
    set key [expr {$kind eq "port" ? "port $source" : $source}]
    if {[dict exists $successor $key]} {
      set name [expr {$kind eq "port" ? $source : [$source getName]}]
      error "scan order: $kind $name feeds [[dict get $successor $key] getName] and [$inst getName]"
    }
    dict set successor $key $inst
  }

  set chains [dict create]
  set skipped 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    lassign [scan_source [$bterm getNet] [$bterm getName]] kind tail inversions
    if {$kind eq "partition"} {
      incr skipped
      continue
    }
    if {$kind ne "flop" || $inversions % 2} {
      error "scan order: [$bterm getName] is driven by $kind $tail through $inversions inversions"
    }
    set key "port scan_in\[$bit\]"
    set flops {}
    while {[dict exists $successor $key]} {
      set inst [dict get $successor $key]
      dict unset successor $key
      lappend flops $inst
      set key $inst
    }
    if {[llength $flops] == 0 || [lindex $flops end] ne $tail} {
      error "scan order: chain $bit from scan_in\[$bit\] does not end on [$tail getName], the driver of [$bterm getName]"
    }
    dict set chains $bit $flops
  }
  if {[dict size $successor] > 0} {
    set stray [lmap key [dict keys $successor] {[dict get $successor $key] getName}]
    error "scan order: [llength $stray] scan flops on no chain, such as [lrange $stray 0 2]"
  }
  return [list $chains $skipped $flop_count]
}

# Return the centre of a pin
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the length of the links from QN to SI along a chain and its longest link, in um, and
# the number of links whose ends hang on different clock nets
proc chain_links {flops} {
  global dbu
  set length 0
  set longest 0
  set changes 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    lassign [pin_point [$from findITerm QN]] x0 y0
    lassign [pin_point [$to findITerm SI]] x1 y1
    set link [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    incr length $link
    set longest [expr {max($longest, $link)}]
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
      incr changes
    }
  }
  return [list [expr {double($length) / $dbu}] [expr {double($longest) / $dbu}] $changes]
}

# Take away a buffer or inverter that drives nothing, and those before it that then drive nothing
proc remove_unloaded {net} {
  global removed_nets
  set removed 0
  while {$net ne "NULL" && ![info exists removed_nets($net)] && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {![string match BUF* $cell] && ![string match INV* $cell]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    set removed_nets($net) 1
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Find the chains as the location stitch left them
lassign [trace_chains] chains skipped flop_count
if {$skipped > 0} {
  puts "scan order: $skipped chains pass through partitions and keep their order"
}
if {[dict size $chains] == 0} {
  error "scan order: no chain of this level's own flops"
}

# Order each chain by leaf clock net. The first and last flop keep their places, so the
# port buffers and the rule on synchronizer first stages hold unchanged. Each group keeps the
# stitch's order, or its reverse. The next group is the nearest of those that start within
# ten places of the earliest flop still to go. A free choice of the nearest group left groups
# behind and came back for them across the die, with links of hundreds of um on the top.
set window 10
set first_stage {(^|[./])stage1(\[[0-9]+\])?([$_].*)?$}
set orders [dict create]
dict for {bit flops} $chains {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  if {[regexp $first_stage [$last getName]]} {
    error "scan order: chain $bit ends on synchronizer first stage [$last getName]"
  }
  if {[llength $flops] < 3} {
    dict set orders $bit $flops
    continue
  }
  set place [dict create]
  set groups [dict create]
  foreach inst $flops {
    dict set place $inst [dict size $place]
  }
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set first_net [[$first findITerm CLK] getNet]
  set last_net [[$last findITerm CLK] getNet]
  set order [list $first]
  if {[dict exists $groups $first_net]} {
    lappend order {*}[dict get $groups $first_net]
    dict unset groups $first_net
  }
  set closing [list $last]
  if {[dict exists $groups $last_net]} {
    set closing [concat [dict get $groups $last_net] $closing]
    dict unset groups $last_net
  }
  while {[dict size $groups] > 0} {
    set earliest [tcl::mathfunc::min {*}[lmap members [dict values $groups] {dict get $place [lindex $members 0]}]]
    lassign [pin_point [[lindex $order end] findITerm QN]] x y
    set best ""
    set best_distance 1e30
    dict for {net members} $groups {
      if {[dict get $place [lindex $members 0]] > $earliest + $window} {
        continue
      }
      foreach candidate [list $members [lreverse $members]] {
        lassign [pin_point [[lindex $candidate 0] findITerm SI]] entry_x entry_y
        set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_members $candidate
          set best_distance $distance
        }
      }
    }
    lappend order {*}$best_members
    dict unset groups $best
  }
  lappend order {*}$closing
  if {[lsort $order] ne [lsort $flops]} {
    error "scan order: chain $bit lost or gained flops in the new order"
  }
  dict set orders $bit $order
}

# Connect each scan input that has a new predecessor straight to that predecessor's QN
set moved 0
set freed {}
dict for {bit order} $orders {
  set old [dict get $chains $bit]
  set before [dict create]
  foreach from [lrange $old 0 end-1] to [lrange $old 1 end] {
    dict set before $to $from
  }
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[dict get $before $to] eq $from} {
      continue
    }
    set si [$to findITerm SI]
    set net [[$from findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan order: [$from getName]/QN is on no net"
    }
    lappend freed [$si getNet]
    $si disconnect
    $si connect $net
    incr moved
  }
}

# Take away the buffers that fed only the old scan inputs
set removed 0
foreach net [lsort -unique $freed] {
  incr removed [remove_unloaded $net]
}

# Trace the chains again and hold them to the new order
lassign [trace_chains] traced
if {[lsort -integer [dict keys $traced]] ne [lsort -integer [dict keys $orders]]} {
  error "scan order: chains [dict keys $traced] after the order, expected [dict keys $orders]"
}
set total_before 0.0
set total_after 0.0
set longest_before 0.0
set longest_after 0.0
set changes_before 0
set changes_after 0
foreach bit [lsort -integer [dict keys $orders]] {
  if {[dict get $traced $bit] ne [dict get $orders $bit]} {
    error "scan order: chain $bit does not trace in its new order"
  }
  lassign [chain_links [dict get $chains $bit]] length_before link_before count_before
  lassign [chain_links [dict get $orders $bit]] length_after link_after count_after
  set total_before [expr {$total_before + $length_before}]
  set total_after [expr {$total_after + $length_after}]
  set longest_before [expr {max($longest_before, $link_before)}]
  set longest_after [expr {max($longest_after, $link_after)}]
  incr changes_before $count_before
  incr changes_after $count_after
  puts [format "scan order: scan_in\[%d\] to scan_out\[%d\], %d flops, clock changes %d to %d, links %.1f to %.1f um, longest %.1f to %.1f um" \
    $bit $bit [llength [dict get $orders $bit]] $count_before $count_after $length_before $length_after $link_before $link_after]
}
puts [format "scan order: %d chains, %d flops, %d scan inputs moved, %d buffers removed" \
  [dict size $orders] $flop_count $moved $removed]
puts [format "scan order: clock changes %d to %d, links %.1f to %.1f um, longest %.1f to %.1f um" \
  $changes_before $changes_after $total_before $total_after $longest_before $longest_after]
