# Netlist with supply pins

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
