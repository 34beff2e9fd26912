# Scan flop swap

read_db $::env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Check that every register has a scan twin
set plain_flops {}
set unsupported {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    lappend plain_flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {![string match ICG* $name] && ![string match SDFH* $name]} {
    lappend unsupported "[$inst getName] ($name)"
  }
}
if {[llength $unsupported] > 0} {
  error "scan swap: no scan twin for [llength $unsupported] registers, such as [lrange $unsupported 0 4]"
}

# Replace each flop by its scan twin on the same nets and place
foreach entry $plain_flops {
  lassign $entry inst scan_name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts [format "scan swap: %d flops now scan flops, scan enable drives %d pins" \
  [llength $plain_flops] [llength [$scan_enable getITerms]]]

write_db $::env(OUT_DB)
