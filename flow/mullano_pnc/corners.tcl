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

read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Return the clock tree delay inside a partition from its timing view
proc partition_insertion {view_file} {
  set handle [open $view_file]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> delay]} {
    error "corners: no clock tree delay in $view_file"
  }
  return $delay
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

# Read the constraints again in another mode. Setup is repaired in func, because the layout
# mode times scan_en at the functional period, which no sign-off mode does. Hold is repaired
# in layout, which covers the shift paths as well.
proc read_mode {mode} {
  set ::env(SIGNOFF_MODE) $mode
  foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
  }
  read_sdc $::env(SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
