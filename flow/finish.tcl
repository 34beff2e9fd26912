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

# Extract once; the kit has one set of rules, so every corner gets the same parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $results/final_$corner.spef
}
