# Top fill, final database, netlist and parasitics

read_db $::env(IN_DB)
source $::env(FLOW_DIR)/mullano_pnc/corners.tcl

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Fill the rows with plain fillers; decaps could break spacing to the routed wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Check the supplies of every cell, and that both grids are whole
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "final: $floating supply pins on no net"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "final: the $net grid is not connected"
  }
}

# Write the database and its DEF before extraction, which drops the router's patches
write_db $::env(OUT_DB)
write_def $results/final.def

# Write the netlist without taps and fill
set physical {}
foreach vt {R L SL} {
  lappend physical TAPCELL_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical $results/final.v

# Extract once from the DEF with OpenROAD, as sign-off does; the kit has one set of rules,
# which serves both corners
set ::env(EXTRACT_DEF) $results/final.def
set ::env(EXTRACT_SPEF) $results/final.spef
exec {*}$::env(EXTRACT_COMMAND) > $results/logs/extract_final.log 2>@1
puts "final: database, DEF, netlist and parasitics written"
