# Top-level constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift layout}} {
    error "mullano_pnc.sdc: unknown mode $mode"
}

# Main and fabric clocks
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name hclk -period 10000 [get_ports hclk]
} else {
    create_clock -name clk -period 888.9 [get_ports clk]
    create_clock -name hclk -period 2000 [get_ports hclk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules
set_max_fanout 32 [current_design]
set_max_transition 250 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Test controls are 0 in func and 1 while chains shift. In layout they stay free, so shift paths get hold repair too.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# AHB-Lite slave on hclk, west edge
set inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set outputs [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp}]
set budget [expr {$mode eq "shift" ? 2000 : 1000}]
set_input_delay {*}$fabric -max $budget $inputs
set_input_delay {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -max $budget $outputs
set_output_delay {*}$fabric -min 0 $outputs

# Shift: every main-clock port at 2 ns
if {$mode eq "shift"} {
    set inputs [delete_from_list [all_inputs -no_clocks] [get_ports ahb_*]]
    set_input_delay {*}$main -max 2000 $inputs
    set_input_delay {*}$main -min 0 $inputs
    set outputs [delete_from_list [all_outputs] [get_ports ahb_*]]
    set_output_delay {*}$main -max 2000 $outputs
    set_output_delay {*}$main -min 0 $outputs

    # Reset in shift
    # The tester holds rst_n inactive while the chains shift, and in test_mode the port drives
    # the gate stage directly, so the port is bounded to one shift period and has no hold check.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]

    # Clock crossings in shift
    # Every chain holds registers of one clock only, so a path from a clk register to an hclk
    # register, or back, ends at a D pin, which a scan flop ignores while scan_en is 1. These
    # paths have no hold check in shift. Ports and scan paths keep theirs.
    set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock hclk]
    set_false_path -hold -from [all_registers -clock hclk] -to [all_registers -clock clk]
} else {
    # Carrier inputs, south edge
    set inputs [get_ports {cin*_tdata cin*_tvalid cin*_tlast cin*_tuser}]
    set_input_delay {*}$main -max 400 $inputs
    set_input_delay {*}$main -min 0 $inputs
    set_output_delay {*}$main -max 400 [get_ports cin*_tready]
    set_output_delay {*}$main -min 0 [get_ports cin*_tready]

    # Detected outputs, north edge
    set outputs [get_ports {dout*_tdata dout*_tvalid dout*_tlast dout*_tuser}]
    set_output_delay {*}$main -max 355 $outputs
    set_output_delay {*}$main -min 0 $outputs
    set_input_delay {*}$main -max 355 [get_ports dout*_tready]
    set_input_delay {*}$main -min 0 [get_ports dout*_tready]

    # Channel stream, west edge
    set inputs [get_ports {chs_tdata chs_tdest chs_tuser chs_tvalid chs_tlast}]
    set_input_delay {*}$main -max 445 $inputs
    set_input_delay {*}$main -min 0 $inputs
    set_output_delay {*}$main -max 445 [get_ports chs_tready]
    set_output_delay {*}$main -min 0 [get_ports chs_tready]

    # Pass-through bus, west in and east out
    set_input_delay {*}$main -max 485 [get_ports rsb_in]
    set_input_delay {*}$main -min 0 [get_ports rsb_in]
    set_output_delay {*}$main -max 485 [get_ports rsb_out]
    set_output_delay {*}$main -min 0 [get_ports rsb_out]

    # Scan and test ports, west edge
    # Outside shift these ports carry no function, so the outside world keeps only 50 ps of the
    # period, and the far partitions' scan paths get the rest.
    set inputs [get_ports {scan_en test_mode scan_in}]
    set_input_delay {*}$main -max 50 $inputs
    set_input_delay {*}$main -min 0 $inputs
    set_output_delay {*}$main -max 50 [get_ports scan_out]
    set_output_delay {*}$main -min 0 [get_ports scan_out]

    # Main reset
    # rst_n is asynchronous and meets only the first stage of its synchronizer, so the path
    # is bounded to one clk period from the port and has no hold check.
    set_input_delay {*}$main 0 [get_ports rst_n]
    set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]

    # Clock crossings
    # Only the configuration and status handshakes cross, each through two-flop synchronizers,
    # and their data words are held while the request travels. Each crossing is bounded to one
    # clk period, less than the two destination cycles that the request needs, and has no hold check.
    set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    set_max_delay 888.9 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

    # Scan inputs of the hclk chains
    # The top's hclk chains start at scan_in ports, which are timed on clk. With scan_en held at 0
    # these ports reach only SI pins that the registers ignore. The input delay counts from the
    # registers' mean clock arrival, which the one-period bound above does not leave out, so this
    # crossing is bounded to two clk periods instead.
    if {$mode eq "func"} {
        set_max_delay 1777.8 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks hclk]
    }
}
