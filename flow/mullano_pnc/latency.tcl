# Clock latencies of the top and its partitions, and trunk pads

# Find each partition's timing view at each corner, which gives its own insertion delay
set views [dict create]
foreach {corner variable} {ss BLOCK_LIBS_SS ff BLOCK_LIBS_FF} {
  foreach name $partitions {
    set master [[[$block findInst $name] getMaster] getName]
    set found [lsearch -all -inline -glob $::env($variable) */${master}*]
    if {[llength $found] != 1} {
      error "latency: expected one view of $master in $variable, found [llength $found]"
    }
    dict set views $corner $name [lindex $found 0]
  }
}

# Return a partition's mean register latency at one corner, for the slew that reaches its
# clock pin. The view gives only its earliest and latest clock pin, far apart in the lane (130
# and 255 ps at SS), so the mean comes from the file written beside the view for an ideal edge,
# and the view's earliest path adds what the slew at the pin costs.
proc inside_delay {name corner} {
  global views
  set slew [get_property [get_pins $name/clk] slew_max_rise]
  set view [dict get $views $corner $name]
  set file [file rootname $view].latency
  if {[catch {open $file} handle]} {
    error "latency: no register latency beside $view"
  }
  set text [read $handle]
  close $handle
  if {![regexp {mean_ps ([-0-9.]+)} $text -> mean]} {
    error "latency: no mean latency in $file"
  }
  return [expr {$mean + [partition_insertion $view min $slew] - [partition_insertion $view min 0.0]}]
}

# Rise arrival of a clock at a pin at one corner, early, late or midway between them, in ps
proc arrival_at {pin corner side {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "latency: no $clock arrival at $pin"
  }
  return [expr {$side eq "early" ? $early : ($side eq "late" ? $late : ($early + $late) / 2)}]
}

# Mean rise arrival at the top's own registers of a clock at one corner, midway between early
# and late, in ps
proc own_latency {corner {clock clk}} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set total [expr {$total + [arrival_at [get_full_name $pin] $corner middle $clock]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Place a buffer with its centre at x, y (um) between two nets
proc add_buffer {name master_name x y input output} {
  global db block dbu
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Put pads in front of a branch driver, each a buffer of its own on a new net
proc add_pads {branch count {prefix clk_pad}} {
  global branch_input trunk_cells dbu padding
  set driver [dict get $branch_input $branch]
  lassign [$driver getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set input [[$driver findITerm A] getNet]
    set name ${prefix}_${branch}_$padding
    set pad_net [add_net [dict get {clk_pad clk_padded clk_trim clk_trimmed} $prefix]_${branch}_$padding]
    set pad [add_buffer $name BUFx2_ASAP7_75t_L [expr {double($x) / $dbu - 3.0 + ($padding % 12) * 0.54}] \
      [expr {double($y) / $dbu + 0.27 * (1 + ($padding / 12) % 4)}] $input $pad_net]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $pad_net
    lappend trunk_cells $pad
    incr padding
  }
}

