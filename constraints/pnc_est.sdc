# Estimator partition constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift layout}} {
    error "pnc_est.sdc: unknown mode $mode"
}

# Main clock
set period [expr {$mode eq "shift" ? 10000 : 888.9}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macro has only a typical view, so it gets 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Design rules
set_max_fanout 32 [current_design]
set_max_transition 250 [current_design]

# Port drivers and loads
# Timing views are written without the driver, because the model would count it into every arc.
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Scan enable is 0 in func and 1 while chains shift. In layout it stays free, so shift paths get hold repair too.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# An input that a register on clk drives changes no sooner than 12 ps after the mean arrival:
# the fastest scan flop's clock-to-output at FF (25.4 ps, less the 5% derate) less the 12 ps by
# which the earliest driving register's clock leads the mean. Inputs from the top's ports keep 0.
set hop_min 12
set registered [get_ports {gth*_valid gth*_pos gth*_parity gth*_half gth*_final gth*_data
    chw_valid chw_addr chw_data chw_last rst_n}]

# Shift: every port at more than half the period
if {$mode eq "shift"} {
    set inputs [delete_from_list [all_inputs -no_clocks] [get_ports rsb_in]]
    set_input_delay {*}$outside -max 5500 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_input_delay {*}$outside -min $hop_min $registered
    set outputs [delete_from_list [all_outputs] [get_ports rsb_out]]
    set_output_delay {*}$outside -max 5500 $outputs
    set_output_delay {*}$outside -min 0 $outputs
} else {
    # Gather buses from the four south stations
    set inputs [get_ports {gth*_valid gth*_pos gth*_parity gth*_half gth*_final gth*_data}]
    set_input_delay {*}$outside -max 500 $inputs
    set_input_delay {*}$outside -min $hop_min $inputs

    # Broadcast taps to the north station
    set outputs [get_ports {bc_valid bc_half bc_taps}]
    set_output_delay {*}$outside -max 500 $outputs
    set_output_delay {*}$outside -min 0 $outputs

    # Channel write bus and parity flags
    set inputs [get_ports {chw_valid chw_addr chw_data chw_last}]
    set_input_delay {*}$outside -max 500 $inputs
    set_input_delay {*}$outside -min $hop_min $inputs
    set_output_delay {*}$outside -max 500 [get_ports chw_free]
    set_output_delay {*}$outside -min 0 [get_ports chw_free]

    # Status
    set_output_delay {*}$outside -max 500 [get_ports sts_solved]
    set_output_delay {*}$outside -min 0 [get_ports sts_solved]

    # Reset and scan
    set_input_delay {*}$outside -max 300 [get_ports rst_n]
    set_input_delay {*}$outside -min $hop_min [get_ports rst_n]
    set inputs [get_ports {scan_en scan_in}]
    set_input_delay {*}$outside -max 550 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 550 [get_ports scan_out]
    set_output_delay {*}$outside -min 0 [get_ports scan_out]
}

# Pass-through feedthrough
# The bus only passes the estimator between two lane registers, so its ports are timed at the clock edge
# and the 300 ps bound below replaces the clocked check. They take the edge at the port, not the mean
# arrival of the tree, which would add the tree's latency to the bound's input side alone.
set_input_delay -clock clk 0 [get_ports rsb_in]
set_output_delay -clock clk 0 [get_ports rsb_out]
set_max_delay 300 -from [get_ports rsb_in] -to [get_ports rsb_out]
