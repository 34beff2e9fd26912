# Fill, final database, netlist and parasitics

read_db $::env(IN_DB)
source $::env(FLOW_DIR)/corners.tcl

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Fill every gap in the rows with plain fillers of each threshold flavour. Decaps could
# break spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Check the supplies of the fill, and that the grid is still whole
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "finish: $floating supply pins on no net"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "finish: the $net grid is not connected"
  }
}

# Write the database and its DEF before extraction, which drops the router's patches
write_db $::env(OUT_DB)
write_def $results/final.def

# Write the netlist without taps and fill
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL} $results/final.v

# Extract once from the DEF with OpenROAD, as sign-off does, so that the timing views, the
# reports and flat timing read sign-off's wires. The router's own extraction read the top's
# clock 9.7 to 14 ps early at FF (rc-check-2), and views written from it put the top's hold
# 2.4 ps above sign-off's own extraction of the partitions (views-extract-1). The kit has one
# set of rules, so every corner gets the same parasitics.
set ::env(EXTRACT_DEF) $results/final.def
set ::env(EXTRACT_SPEF) $results/final_SS.spef
exec {*}$::env(EXTRACT_COMMAND) > $results/logs/extract_final.log 2>@1
foreach corner {TT FF} {
  file copy -force $results/final_SS.spef $results/final_$corner.spef
}
puts "finish: database, DEF, netlist and parasitics written"
