# Lane partition constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift layout}} {
    error "pnc_lane.sdc: unknown mode $mode"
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

# The SRAM macros have only a typical view, so they get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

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
set registered [get_ports {bc_valid bc_half bc_taps chw_valid chw_addr chw_data chw_last chw_ready
    cfg_enable cfg_bypass cfg_density cfg_offset cfg_wait rsb_in rst_n}]

# Shift: every port at more than half the period
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 5500 [all_inputs -no_clocks]
    set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
    set_input_delay {*}$outside -min $hop_min $registered
    set_output_delay {*}$outside -max 5500 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
} else {
    # Carrier input, south edge
    set inputs [get_ports {cin_tdata cin_tvalid cin_tlast cin_tuser}]
    set_input_delay {*}$outside -max 460 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 460 [get_ports cin_tready]
    set_output_delay {*}$outside -min 0 [get_ports cin_tready]

    # Gather bus to the south station
    set outputs [get_ports {gth_valid gth_pos gth_parity gth_half gth_final gth_data}]
    set_output_delay {*}$outside -max 500 $outputs
    set_output_delay {*}$outside -min 0 $outputs

    # Detected output, north edge
    set outputs [get_ports {dout_tdata dout_tvalid dout_tlast dout_tuser}]
    set_output_delay {*}$outside -max 415 $outputs
    set_output_delay {*}$outside -min 0 $outputs
    set_input_delay {*}$outside -max 415 [get_ports dout_tready]
    set_input_delay {*}$outside -min 0 [get_ports dout_tready]

    # Broadcast taps from the north station
    set inputs [get_ports {bc_valid bc_half bc_taps}]
    set_input_delay {*}$outside -max 500 $inputs
    set_input_delay {*}$outside -min $hop_min $inputs

    # Channel write bus and parity flags
    set inputs [get_ports {chw_valid chw_addr chw_data chw_last chw_ready}]
    set_input_delay {*}$outside -max 500 $inputs
    set_input_delay {*}$outside -min $hop_min $inputs
    set_output_delay {*}$outside -max 500 [get_ports chw_free]
    set_output_delay {*}$outside -min 0 [get_ports chw_free]

    # Configuration and status
    set inputs [get_ports {cfg_enable cfg_bypass cfg_density cfg_offset cfg_wait}]
    set_input_delay {*}$outside -max 500 $inputs
    set_input_delay {*}$outside -min $hop_min $inputs
    set outputs [get_ports {sts_symbols sts_framing sts_timeouts sts_late}]
    set_output_delay {*}$outside -max 500 $outputs
    set_output_delay {*}$outside -min 0 $outputs

    # Pass-through bus, west to east
    # Both ends take 600 ps, so that a hop through the estimator's 300 ps feedthrough still closes.
    set_input_delay {*}$outside -max 600 [get_ports rsb_in]
    set_input_delay {*}$outside -min $hop_min [get_ports rsb_in]
    set_output_delay {*}$outside -max 600 [get_ports rsb_out]
    set_output_delay {*}$outside -min 0 [get_ports rsb_out]

    # Reset and scan
    set_input_delay {*}$outside -max 300 [get_ports rst_n]
    set_input_delay {*}$outside -min $hop_min [get_ports rst_n]
    set inputs [get_ports {scan_en scan_in}]
    set_input_delay {*}$outside -max 550 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 550 [get_ports scan_out]
    set_output_delay {*}$outside -min 0 [get_ports scan_out]
}
