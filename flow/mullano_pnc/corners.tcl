# Slow and fast corners for the top

set platform $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM
define_corners ss ff

# Read the cells of every threshold flavour at both corners; the memories sit inside the partitions
foreach {corner process} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
    }
    read_liberty -corner $corner $libraries/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
}

# Read the partitions' timing views, one file a corner
foreach {corner variable} {ss BLOCK_LIBS_SS ff BLOCK_LIBS_FF} {
  if {[info exists ::env($variable)]} {
    foreach view $::env($variable) {
      read_liberty -corner $corner $view
    }
  }
}

source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Repair hold with the kit's delay cells freed for it alone, as in the partitions, keeping the
# setup slack that the layout is held to on the paths that it pads. They cost the pass-through
# inputs setup while the route stage padded those on the placement's estimate (top-route-11);
# the ECO now pads them on the extracted wires, and a delay cell there replaced two or three
# plain buffers: the top's hold buffers fell from 1,731 to 1,020, with sign-off setup +44.0 ps
# (run hb-top-1).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -setup_margin $::env(HOLD_SETUP_KEEP) -max_buffer_percent 40 \
    {*}$::env(HOLD_REPAIR_ARGS)
  set_dont_use $::hold_cells
}

# Put the buffers that repair adds between a port and a station's registers into the station's
# group. Legalization keeps every cell outside a region unless it is in the region's group, and
# repair adds a buffer to a group only where it drives a member: the west stage's port buffers
# stood in a 0.5 um column at the die's edge, and 118 hold buffers between rsb_in and those port
# buffers landed above or below the station, up to 38 um from their pins, where they read 47 ps
# more hold at FF than the margin and cost the port paths up to 30 ps of setup (run stab-15).
# Only such chains join: with every buffer next to a member joined, the repeaters of the buses
# between stations moved into one station's box and missed setup by 396 ps (run groups-1).
proc join_station_groups {} {
  set block [ord::get_db_block]
  set joined 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set chain {}
    set group NULL
    while {1} {
      set ends {}
      foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
          lappend ends $iterm
        }
      }
      if {[llength $ends] != 1} {
        break
      }
      set inst [[lindex $ends 0] getInst]
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL"} {
        set group [$inst getGroup]
        break
      }
      if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || ![regexp {^(BUF|HB)} [$master getName]]} {
        break
      }
      lappend chain $inst
      set next [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
      set net [[$inst findITerm $next] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$group ne "NULL"} {
      foreach inst $chain {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "stations: $joined port buffers joined their station's group"
}

# Return the clock tree delay inside a partition from its timing view (side min or max), for a
# rising edge with the given slew at its clock pin, in ps
proc partition_insertion {view_file side slew} {
  set handle [open $view_file]
  set text [read $handle]
  close $handle
  set arc [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([-0-9.,]+)"\)} $side]
  if {![regexp $arc $text -> template values]} {
    error "corners: no $side clock tree delay in $view_file"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set table [format {lu_table_template\(%s\) \{[^\}]*index_1\("([-0-9.,]+)"\)} $template]
  if {![regexp $table $text -> index]} {
    error "corners: no index for $template in $view_file"
  }
  set index [split $index ,]
  if {[llength $index] != [llength $values]} {
    error "corners: clock tree delay in $view_file does not match its index"
  }

  # Interpolate between the two nearest points, or beyond the last two
  set last [expr {[llength $index] - 2}]
  for {set point 0} {$point < $last && $slew > [lindex $index [expr {$point + 1}]]} {incr point} {}
  lassign [lrange $index $point [expr {$point + 1}]] x0 x1
  lassign [lrange $values $point [expr {$point + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Return the worst slack, the total negative slack and the worst hold slack at one corner, in ps
proc corner_timing {corner} {
  set result [dict create]
  foreach {side key} {max setup min hold} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format slack_only -digits 3]
    set worst {}
    foreach line [split $text \n] {
      if {[regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack] && ![string match Group* $line]} {
        lappend worst $slack
      }
    }
    if {[llength $worst] == 0} {
      error "corners: no $side slack at $corner"
    }
    dict set result $key [tcl::mathfunc::min {*}$worst]
  }
  with_output_to_variable text [list report_checks -path_delay max -scenes $corner -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -digits 3]
  set total 0.0
  foreach line [split $text \n] {
    if {[regexp {\s(-[0-9.]+) \(VIOLATED\)$} $line -> slack]} {
      set total [expr {$total + $slack}]
    }
  }
  dict set result tns $total
  return $result
}

# Read the constraints in one mode. Setup is repaired in func, because the layout mode times
# scan_en at the functional period, which no sign-off mode does. Hold is repaired in shift,
# whose scan paths no other mode times, and then in layout. A later read keeps the exceptions
# of an earlier one, so shift must come first in a session.
proc read_mode {mode} {
  if {[info exists ::constraint_mode] && $::constraint_mode in {func shift}} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set ::env(SIGNOFF_MODE) $mode
  set ::constraint_mode $mode
  read_sdc $::env(SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Free the test controls for the design repair. Shift and func hold scan_en and test_mode
# constant, which would leave their trees and the ports that they feed unrepaired.
proc free_test_controls {} {
  if {[info exists ::constraint_mode] && $::constraint_mode in {func shift}} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set ::constraint_mode free
}

