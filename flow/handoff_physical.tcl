# Netlist with supplies and parasitics of each corner

read_db $::env(IN_DB)
set block [ord::get_db_block]

# Write the netlist with supply pins, without taps and fill, as the final netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|FILLERxp5)_ASAP7_75t_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(OUT_NETLIST)
puts "physical: [$block getName] netlist with supplies in $::env(OUT_NETLIST)"

# Extract once and write a file for each corner. The kit has one set of extraction
# rules, so every corner gets the parasitics that the final stage wrote.
if {[info exists ::env(OUT_SPEF)] && $::env(OUT_SPEF) ne ""} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
  foreach corner $::env(VIEW_CORNERS) {
    write_spef [string map [list CORNER $corner] $::env(OUT_SPEF)]
  }
  puts "physical: parasitics of $::env(VIEW_CORNERS) from $::env(RCX_RULES)"
}
