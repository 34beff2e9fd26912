# XOR arc delays at SS and FF

# Link an XOR2 between two flops, with the slow library read first as in the flow
set libraries $::env(PLATFORM_DIR)/lib/NLDM
set netlist [file join $::env(OUT_DIR) xor_arcs.v]
file mkdir $::env(OUT_DIR)
set handle [open $netlist w]
puts $handle "module xor_arcs (input a, input b, input clk, output y);
  wire q, n;
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(a), .QN(q));
  XOR2x1_ASAP7_75t_R gate (.A(q), .B(b), .Y(n));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(n), .QN(y));
endmodule"
close $handle
define_corners ss ff
foreach {corner process} {ss SS ff FF} {
  read_liberty -corner $corner [lindex [lsort [glob $libraries/asap7sc7p5t_SIMPLE_RVT_${process}_nldm_2*.lib*]] 0]
  read_liberty -corner $corner $libraries/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
}
read_verilog $netlist
link_design xor_arcs
create_clock -name clk -period 500 [get_ports clk]

# Print the delay of each arc from A to Y at each corner
foreach corner {ss ff} {
  with_output_to_variable text [list report_dcalc -from gate/A -to gate/Y -corner $corner -digits 2]
  set arcs {}
  set arc {}
  foreach line [split $text \n] {
    if {[regexp {^A (\^|v) -> Y (\^|v)} $line -> from to]} {
      set arc "A $from -> Y $to"
    } elseif {$arc ne {} && [regexp {^Delay = ([0-9.]+)} $line -> delay]} {
      lappend arcs $arc $delay
      set arc {}
    }
  }
  if {[llength $arcs] != 8} {
    error "xor arcs: expected four arcs from A to Y at $corner, found [expr {[llength $arcs] / 2}]"
  }
  foreach {arc delay} $arcs {
    puts "xor arcs: $corner $arc $delay ps"
  }
}
