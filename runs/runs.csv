run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-1,2026-12-20,pnc_lane,synthesis,-46.4,-1035.2,,,,4181.9,30222,RTL incomplete and port budgets counted from the clock port (area without SRAMs)
synth-1,2026-12-20,pnc_est,synthesis,-163.7,-29373.3,,,,3270.9,22176,RTL incomplete and port budgets counted from the clock port (area without SRAMs)
synth-1,2026-12-20,mullano_pnc,synthesis,66.8,0.0,,,,765.4,4474,partitions as black boxes and port budgets counted from the clock port
synth-2,2026-12-20,pnc_lane,synthesis,-1.6,-1.6,,,,3494.2,23737,wires by fan-out with ideal clocks and no hold timing (area without SRAMs)
synth-2,2026-12-20,pnc_est,synthesis,-143.9,-24927.7,,,,3246.3,21289,wires by fan-out with ideal clocks and no hold timing (+63.4 without wires and area without SRAMs)
synth-2,2026-12-20,mullano_pnc,synthesis,188.5,0.0,,,,764.2,4453,partitions as black boxes with ideal clocks and no hold timing
place-1,2026-12-20,pnc_lane,placed,-20.4,-111.7,,,,4101.3,26674,layout mode at SS with ideal clocks and bus flops and inverters in the gap region
place-1b,2026-12-20,pnc_lane,placed,-49.8,-2736.2,,,,4074.9,26303,layout mode with only the bus flops in the region and the inverters free (reverted)
place-1,2026-12-20,pnc_est,placed,-22.6,-108.3,,,,3749.8,23018,layout mode at SS with ideal clocks
place-2,2026-12-20,mullano_pnc,placed,-276.6,-354.1,,,,1065.2,6424,layout mode with scan chains as stretches of a loop ending at the east edge
place-2b,2026-12-20,mullano_pnc,placed,-219.2,-50336.0,,,,1076.6,6627,layout mode with chains dealt round the loop (func -95.6)
place-3,2026-12-20,mullano_pnc,placed,-92.1,-161.9,,,,,6548,func mode with chains out and back from the west edge and no setup repair
place-3,2026-12-20,pnc_lane,placed,-63.7,-987.9,,,,,26660,func mode without setup repair
place-4,2026-12-20,pnc_lane,placed,-19.2,-366.3,,0,,4136.0,27186,func mode with setup repair (overflow from a trial global route)
place-4,2026-12-20,pnc_est,placed,0.0,0.0,,,,3745.2,22672,func mode with setup repair (worst slack +24.2)
place-4,2026-12-20,mullano_pnc,placed,0.0,0.0,,0,,1071.3,6571,func mode with setup repair (worst slack +47.8 and +19.6 in layout mode)
place-5,2026-12-20,mullano_pnc,placed,0.0,0.0,,,,1083.7,6607,func mode on a new top netlist (worst slack +13.4 and +11.4 in layout mode)
ci-1,2026-12-20,pnc_lane,placed,-19.2,-366.3,-8.7,,,4136.0,27186,func mode at SS with ideal clocks in the first timed CI run (same netlist as place-4)
ci-1,2026-12-20,pnc_est,placed,0.0,0.0,-9.7,,,3745.2,22672,func mode at SS with ideal clocks in the first timed CI run (worst slack +24.2)
route-2,2026-12-20,mullano_pnc,routed,-355.7,-4178.4,0.3,0,0,,20896,func mode at SS on extracted wires with the partitions' views; trunk balanced with each view's latest register
flat-1,2026-12-20,mullano_pnc,flat,-355.7,-5179.1,-27.3,,,,,func mode at SS flat with both partitions on route-2; partitions' registers 31 to 53 ps before the top's
route-3,2026-12-20,mullano_pnc,routed,-144.3,-1333.0,3.8,0,0,2080.0,18172,func mode at SS on extracted wires with the partitions' views; 13.0% SLVT; 8401 hold buffers
flat-2,2026-12-20,mullano_pnc,flat,-123.1,-387.0,2.5,,,,,func mode at SS flat with both partitions on route-3 (15 failing endpoints); shift hold -7.3 at FF
route-4,2026-12-20,mullano_pnc,routed,,,,65,11225,,,stopped in detailed routing with u_bcast held in a region west of the estimator (north channel at 256%)
route-5,2026-12-20,mullano_pnc,routed,-182.0,-5598.2,6.1,0,0,2166.8,19894,func mode at SS on extracted wires with the partitions' views; ports buffered; 9.5% SLVT; shift hold -20.6
flat-3,2026-12-20,mullano_pnc,flat,-154.0,-3491.5,-4.3,,,,,func mode at SS flat with both partitions on route-5 (50 failing endpoints); shift hold -13.4 at SS
cts-1,2026-12-20,pnc_lane,cts,-70.5,-75246.3,5.3,,,,,trial of the clock-tree stage on the place-4 lane: timing-driven tree (skew 92.5 ps) and all repair in layout mode; worst path scan_en to a clock gate
cts-2,2026-12-20,pnc_lane,cts,0.0,0.0,10.0,,,,,trial on the same placement: balanced tree (skew 27.1 ps) and setup repaired in func (worst slack +18.3)
block-route-1,2026-12-20,pnc_lane,routed,0.0,0.0,9.1,0,,4381.5,29253,two memories hung on leaf nets behind clock gates (worst slack +15.9); rerun
block-route-1,2026-12-20,pnc_est,routed,-78.5,-14620.5,5.6,0,,4079.9,25914,feedthrough ports counted from the mean arrival of the tree lost 240 ps of the 300 ps bound
block-route-2,2026-12-20,pnc_lane,cts,0.0,0.0,10.0,,,4298.4,28473,memories on ungated leaf nets (worst slack +24.3)
block-route-2,2026-12-20,pnc_lane,grt,0.0,0.0,11.2,0,,4372.8,29416,worst slack +14.7
block-route-2,2026-12-20,pnc_lane,routed,0.0,0.0,3.8,0,0,4372.8,29416,worst slack +14.2; two memories on one leaf net
block-route-2,2026-12-20,pnc_est,cts,0.0,0.0,9.9,,,3994.1,25333,feedthrough counted from the port's edge (worst slack +27.8)
block-route-2,2026-12-20,pnc_est,grt,0.0,0.0,10.8,0,,4036.9,25920,worst slack +14.7
block-route-2,2026-12-20,pnc_est,routed,0.0,0.0,9.1,0,0,4036.9,25920,worst slack +25.0
block-route-3,2026-12-20,pnc_lane,cts,0.0,0.0,9.9,,,4252.7,27909,each memory on a clock buffer of its own; lane netlist of the framing-count fix (worst slack +13.1)
block-route-3,2026-12-20,pnc_lane,grt,0.0,0.0,10.1,0,,4329.5,28852,worst slack +2.1
block-route-3,2026-12-20,pnc_lane,routed,0.0,0.0,10.1,0,0,4329.5,28852,worst slack +5.9; skew 29.6 ps and insertion 250.7 ps at SS; SLVT 6.0%
block-route-3,2026-12-20,pnc_est,cts,0.0,0.0,10.0,,,3984.5,25146,each memory on a clock buffer of its own (worst slack +22.2)
block-route-3,2026-12-20,pnc_est,grt,0.0,0.0,9.9,0,,4028.8,25705,worst slack +16.4
block-route-3,2026-12-20,pnc_est,routed,0.0,0.0,9.2,0,0,4028.8,25705,worst slack +31.2; skew 27.0 ps and insertion 250.8 ps at SS; SLVT 7.0%
route-6,2026-12-20,mullano_pnc,routed,-70.8,-505.0,-3.1,0,0,2000.9,17172,func mode at SS on extracted wires with the lane's second routed views; 11.4% SLVT; shift hold -25.0 at FF
flat-4,2026-12-20,mullano_pnc,flat,-38.2,-170.2,-3.1,,,,,func mode at SS flat with both partitions on route-6 (12 failing endpoints); shift hold -25.0 at FF
route-7,2026-12-20,mullano_pnc,routed,-13.6,-23.7,4.3,0,0,2129.3,18668,func mode at SS on extracted wires; hclk balanced at FF; 10.6% SLVT; shift hold +4.3
flat-5,2026-12-20,mullano_pnc,flat,-40.0,-48.3,4.3,,,,,func mode at SS flat with both partitions on route-7 (4 failing endpoints); shift hold +4.3
signoff-lane-1,2026-12-20,pnc_lane,signoff,0.0,0.0,4.3,,0,4372.8,29416,FAIL on block-route-2: clocks (88.3 ps of clock slew at TT on one leaf net with two memories) gatesim mutants; setup +17.7 at SS
signoff-est-1,2026-12-20,pnc_est,signoff,0.0,0.0,8.4,,0,4028.8,25705,FAIL on block-route-3: gatesim from random starts only; setup +38.9 at SS; drop 0.33%
signoff-lane-2,2026-12-20,pnc_lane,signoff,0.0,0.0,10.2,,0,4329.5,28852,FAIL on block-route-3: ir (1.09% on VDD) gatesim mutants (23 of 30); setup +5.6 at SS; clock slew 49.9 ps at TT
block-route-4,2026-12-20,pnc_lane,cts,-3.2,-3.2,9.8,,,4303.9,28638,rows of the bus gap 6 um wide after the floorplan fix; one end missing after the tree
block-route-4,2026-12-20,pnc_lane,grt,0.0,0.0,11.0,0,,4409.9,29656,worst slack +12.1
block-route-4,2026-12-20,pnc_lane,routed,0.0,0.0,6.6,0,0,4409.9,29656,worst slack +25.2; skew 29.8 ps and insertion 227.6 ps at SS; SLVT 8.0%; the estimator's layout unchanged from block-route-3
route-8,2026-12-20,mullano_pnc,routed,-79.9,-2263.6,3.8,0,0,2327.8,21559,func mode at SS on extracted wires with the lane's third routed views; 10.3% SLVT; shift hold -70.6 at SS
route-9,2026-12-20,mullano_pnc,routed,-325.6,-21904.0,5.6,0,0,,25487,route-8 with shift hold repaired again after setup repair (reverted); shift hold +5.6
route-10,2026-12-20,mullano_pnc,routed,-79.9,-2263.6,3.8,0,0,2327.8,21559,route-8's flow again; same result; the layout that sign-off judges
flat-6,2026-12-20,mullano_pnc,flat,-91.0,-1548.4,3.5,,,,,func mode at SS flat with both partitions on route-8 (76 failing endpoints); shift hold -70.6 at SS
route-11,2026-12-20,mullano_pnc,routed,-48.0,-720.4,1.6,0,0,2275.0,20819,route-8 with the hold-buffer cap raised to 40% of cells; 10.0% SLVT; shift hold -13.6 at SS; the layout that sign-off judges
flat-7,2026-12-20,mullano_pnc,flat,-105.5,-1149.8,-19.7,,,,,func mode at SS flat with both partitions on route-11 (49 failing endpoints); shift hold -19.7 at FF
signoff-lane-3,2026-12-20,pnc_lane,signoff,0.0,0.0,7.6,,0,4409.9,29656,FAIL on block-route-4 only for the stale pending row of ir (drop now 0.44% on VSS and 0.35% on VDD); mutants and gatesim open; setup +33.5 at SS
block-route-4,2026-12-20,pnc_lane,placed,-45.2,-1900.4,-9.3,,,4088.6,26575,func mode at SS with ideal clocks before the tree; worst path u_mmse_w.g_lane[0].op_b to part_low (hold at SS)
block-route-4,2026-12-20,pnc_est,placed,0.0,0.0,-9.9,,,3764.4,23187,func mode at SS with ideal clocks before the tree (worst slack +22.6; hold at SS); the placement of block-route-3
route-12,2026-12-20,mullano_pnc,routed,-102.0,-1032.1,5.1,0,0,,20035,new netlist (reset bypass cell and a port-gate register a carrier); shift hold not checked between clk and hclk registers; worst ahb_hrdata[9]; 12.8% SLVT
route-13,2026-12-20,mullano_pnc,routed,37.0,0.0,0.3,0,0,,17816,route-12 with the scan and test ports given no share of the period in func; 9.1% SLVT; shift hold +0.3 at FF
flat-8,2026-12-20,mullano_pnc,flat,26.5,0.0,-1.4,,,,,func mode at SS flat with both partitions on route-13 (worst u_lane*/u_mmse_apply product[25]); hold -1.4 at FF on chs inputs into u_chs.word_data; shift hold -1.4 at FF
eco-1,2026-12-20,mullano_pnc,routed,37.3,0.0,16.6,0,0,,18037,hold ECO on route-13: 221 buffers on 446 nets routed again; 9.0% SLVT; shift hold +16.6 at FF
flat-9,2026-12-20,mullano_pnc,flat,26.5,0.0,7.9,,,,,func mode at SS flat with both partitions on eco-1; hold +7.9 at FF; shift setup met and hold +7.9 at FF
route-14,2026-12-21,mullano_pnc,routed,-58.5,-11760.4,17.5,0,0,,22278,eco-1's flow with a 50 ps outside budget on the scan and test ports; worst scan_out[47] and dout ports behind hold buffers; flat -39.2 on 263 endpoints
route-15,2026-12-21,mullano_pnc,routed,,,,,,,,route-14 with the rail via stacks' cuts spaced for V6; stopped in routing: shift hold repair reached its buffer cap with rst_n to u_rst.u_sync.stage1 39.7 ps short
route-16,2026-12-21,mullano_pnc,routed,-25.0,-25.7,17.3,0,0,,18775,route-15 with no hold check from rst_n in shift and the ECO repairing setup between its hold repairs (one round); worst u_bcast.out_taps[43] to u_lane0
eco-2,2026-12-21,mullano_pnc,routed,58.9,0.0,17.3,0,0,,18800,"route-16 with a second ECO round on the rerouted nets' extracted wires (60 nets); 10.8% SLVT; shift hold +17.3 at FF; one pin over the slew limit (rebuffer15897/A, 268.9 ps), so its sign-off run was stopped"
flat-10,2026-12-21,mullano_pnc,flat,-3.9,-3.9,4.6,,,,,func mode at SS flat with both partitions on eco-2 (1 failing endpoint dout1_tvalid); hold +4.6 at FF; shift setup met and hold +4.6 at FF
eco-3,2026-12-21,mullano_pnc,routed,50.6,0.0,17.3,0,0,,18768,route-16 with slew and load repair in every ECO round and up to three rounds; round 2 found nothing to repair; 10.7% SLVT; shift hold +17.3 at FF; no pin over its slew or load limit
flat-11,2026-12-21,mullano_pnc,flat,-4.2,-4.2,5.2,,,,,func mode at SS flat with both partitions on eco-3 (1 failing endpoint dout1_tvalid); hold +5.2 at FF; shift setup met and hold +5.2 at FF
eco-4,2026-12-21,mullano_pnc,routed,61.3,0.0,17.3,0,0,,18852,eco-3's flow with M8 straps of 2 um at an 8 um pitch and M9 straps of 2 um at a 10 um pitch; the ECO's round 2 repaired setup -68.9 ps and 2 slew pins and round 3 found nothing; 10.7% SLVT; shift hold +17.3 at FF
flat-12,2026-12-21,mullano_pnc,flat,-6.2,-6.2,6.0,,,,,func mode at SS flat with both partitions on eco-4 (1 failing endpoint dout1_tvalid); hold +6.0 at FF; shift setup met and hold +6.0 at FF
signoff-lane-4,2026-12-20,pnc_lane,signoff,33.5,0.0,7.6,,0,4409.9,29656,FAIL on block-route-4 only for the stale pending row of gatesim (gate simulation passed from every start); mutants open
signoff-est-2,2026-12-20,pnc_est,signoff,38.9,0.0,8.4,,0,4028.8,25705,FAIL on block-route-3 only for the stale pending row of gatesim (gate simulation passed from every start)
signoff-lane-5,2026-12-21,pnc_lane,signoff,33.5,0.0,7.6,,0,4409.9,29656,OPEN: 27 checks pass; mutants 23 of 30 on a tool: row; drop 0.44%
signoff-est-3,2026-12-21,pnc_est,signoff,38.9,0.0,8.4,,0,4028.8,25705,PASS: 27 checks; drop 0.33%
signoff-top-3,2026-12-21,mullano_pnc,signoff,79.2,0.0,15.4,,18706,2076.4,18039,"FAIL on eco-1: drc (V6 spacing), sdc (scan ports with no budget), levels (partition runs in progress); 26 pass; drop 1.28% with the partitions' power from Liberty alone"
signoff-top-5,2026-12-21,mullano_pnc,signoff,,,,,,,18770,stopped on eco-3 after 25 passes: ir 2.39% VDD and 3.19% VSS with the partitions' own power
signoff-top-6,2026-12-21,mullano_pnc,signoff,71.5,0.0,16.2,,0,2118.9,18854,OPEN on eco-4: 28 pass; levels open for the lane; drop 1.68% VSS and 1.31% VDD; 230.8 mW
fold-range,2026-12-21,mullano_pnc,sim,,,,,,,,top testbench workload at FOLD = 8 passes in 113992 cycles (symbol_cycles 6336); 65 runs at FOLD = 4 unchanged; FOLD = 2 and 9 stop at time 0
evm-before,2026-12-21,pnc_est,model,,,,,,,,committed estimator on the error check's symbols: -12.2/-9.8 dB no impairment; -12.4/-10.1 white 25 dB; -12.2/-10.1 phase noise (density 0/1); limit -25 dB
evm-1,2026-12-21,pnc_est,model,,,,,,,,least squares with full-width energy and lag products: none (exact)/none; -38.4/-36.1 white; -40.7/-37.1 phase noise; pass
evm-width-4,2026-12-21,pnc_est,model,,,,,,,,energy and lag products on y >> 4: worst -36.6 dB without impairment and -34.5 dB overall; pass
evm-2,2026-12-21,pnc_est,model,,,,,,,,model/evm_check.py on the final model (y >> 2): -46.6/-46.1 none; -38.5/-36.1 white; -40.5/-36.9 phase noise; pass
evm-3,2026-12-21,pnc_est,model,,,,,,,,model/evm_check.py --limit -40 fails three rows with exit 1 (check seen to fail)
est-synth-0,2026-12-21,pnc_est,synthesis,-160.6,-33046.9,,,,3231.9,21216,RTL before the least-squares estimator built again as the reference (area without SRAMs)
est-synth-1,2026-12-21,pnc_est,synthesis,-126.4,-23650.7,,,,3615.6,23853,new correlator at full width with the old solver on the new job; unused job bits removed (area without SRAMs)
est-synth-2,2026-12-21,pnc_est,synthesis,-141.4,-16462.9,,,,3433.9,22724,as est-synth-1 with shared sum muxes and r in 35 bits (area without SRAMs)
est-synth-3,2026-12-21,pnc_est,synthesis,-200.7,-40848.0,,,,3310.8,21603,as est-synth-2 with the r products in one stage; layout estimate misses the clock by 43 ps (area without SRAMs)
est-synth-4,2026-12-21,pnc_est,synthesis,-138.5,-24012.0,,,,3387.8,22333,as est-synth-2 with the r products summed per antenna (area without SRAMs)
est-synth-5,2026-12-21,pnc_est,synthesis,-181.4,-35281.3,,,,3617.9,23784,new solver with full-width energy and lag products; layout estimate misses by 29 ps (area without SRAMs)
est-synth-6,2026-12-21,pnc_est,synthesis,-144.4,-22788.3,,,,3693.9,24414,as est-synth-5 with energy and lag per antenna: +14.3% cell area (area without SRAMs)
est-synth-7,2026-12-21,pnc_est,synthesis,-180.8,-53096.6,,,,3709.9,24382,as est-synth-6 with t from the negated imaginary part: +14.8% cell area; layout estimate misses by 42 ps (area without SRAMs)
est-synth-8,2026-12-21,pnc_est,synthesis,-142.6,-22172.5,,,,3228.5,20998,as est-synth-7 with products on y >> 4 (area without SRAMs)
est-synth-9,2026-12-21,pnc_est,synthesis,-162.6,-34575.3,,,,3471.6,22733,final RTL with products on y >> 2: +7.4% cell area; layout estimate misses by 3 ps; not placed (area without SRAMs)
est-unit-1,2026-12-21,pnc_est,sim,,,,,,,,estimator unit testbench: PASS on 158 tap sets; bad RTL copies est-unit-bad-1 to -4 and vectors est-unit-bad-5 fail
top-bench-est-1,2026-12-21,mullano_pnc,sim,,,,,,,,top testbench 13 runs from zeros seed 3 and all ones: 39 of 39 pass; late_taps tap delay 170 (tap-delay-1)
lane-bench-est-1,2026-12-21,pnc_lane,sim,,,,,,,,lane testbench 10 runs from zeros on the regenerated lane cases: 10 of 10 pass
h4_est_bench,2026-12-21,pnc_est,signoff,,,,,,,,lock design bench: PASS (3 passed)
h4_top_bench,2026-12-21,mullano_pnc,signoff,,,,,,,,lock design bench: PASS (3 passed)
h4_est_cov,2026-12-21,pnc_est,signoff,,,,,,,,coverage: PASS; lines 98.4% (497 of 505); branches 96.9% (124 of 128)
h4_est_mut,2026-12-21,pnc_est,signoff,,,,,,,,mutants: PASS; 29 of 30 and 20 of 20; survivor 16 in est_chmem read-ahead also survived in signoff-est-3
unit-cells-1,2026-12-21,pnc_lane,synthesis,,,,,,,23590,make unit-cells on the synthesized netlist without SRAMs: 18404 logic (31 clock gates) and 5186 registers; weight unit 8826 and filter 5847; 103 above signoff-lane-5 (older RTL; not traced); unit-cells-bad exits 1 on one cell renamed to u_probe
unit-cells-1,2026-12-21,pnc_est,synthesis,,,,,,,22733,make unit-cells on the synthesized netlist without SRAMs: 17829 logic (43 clock gates) and 4904 registers; correlator 15633 (69%); same count as est-synth-9
unit-cells-1,2026-12-21,mullano_pnc,synthesis,,,,,,,4472,make unit-cells on the synthesized netlist without partitions: 2336 logic (5 clock gates) and 2136 registers; 1171 of 1495 cells without a unit are inverters on one unit's registers
h1_bench,2026-12-21,pnc_lane,signoff,,,,,,,,lock design bench with the lane's own testbench: PASS; nine runs in 1.35 s; bench_symbol_cycles 3168 and bench_fold 4
h1_coverage,2026-12-21,pnc_lane,signoff,,,,,,,,coverage with the lane's own testbench: PASS; lines 99.0% (923 of 932); branches 98.9% (370 of 374)
h1_mutants,2026-12-21,pnc_lane,signoff,,,,,,,,mutants with the lane's own testbench: OPEN; 25 of 30 against 26 and 20 of 20; survivors 7 12 13 18 20; the prover stops on $mem_v2
xor-arcs-1,2026-12-21,mullano_pnc,timing,,,,,,,,make xor-arcs: XOR2x1 A to Y 7.85 to 18.97 ps at FF and 17.19 to 42.29 ps at SS; with the FF groups deleted from a copy the FF delays read 13.91 to 37.67 ps
cells-1,2026-12-21,mullano_pnc,layout,,,,,,2118.9,18854,make cell-classes on eco-4: 7937 hold buffers (42.1%); 5920 driven by a partition output; 7525 added by the route stage on global routes
lane-route-1,2026-12-21,pnc_lane,layout,28.5,0.0,8.3,0,0,4364.5,28758,12 ps input minimum; 1910 hold buffers (3147 in eco-4); final stage timing on extracted wires
est-route-1,2026-12-21,pnc_est,layout,,,,,,,,least-squares estimator with the width from cell area: 56.160 um against the frozen 53.136 um; discarded
est-route-2,2026-12-21,pnc_est,layout,21.5,0.0,8.4,0,0,4229.4,26484,frozen outline 53.136 x 150.120 um; start utilization 55.6%; 2091 hold buffers
exp-1,2026-12-21,mullano_pnc,layout,24.0,0.0,16.9,0,0,,16817,eco-4 partitions; mean latency; trunk balanced on global routes; route-stage hold on global routes; 5292 hold buffers
exp-2,2026-12-21,mullano_pnc,layout,,,,,,,,no route-stage hold; the ECO's reroute left 10 violations at 12 iterations; stopped
exp-3,2026-12-21,mullano_pnc,layout,-212.1,-1207.7,14.4,0,0,,16090,no route-stage hold and no regions; the ECO's reroute of 4941 nets did not converge; 4993 hold buffers
exp-4,2026-12-21,mullano_pnc,layout,-91.1,,,,35485,,,regions for every station; global routes -91.1 ps and 35485 routing violations; stopped
exp-5,2026-12-21,mullano_pnc,layout,33.0,0.0,5.6,0,0,,16328,regions for gather and edge stations and port gates only; 5518 hold buffers
exp-6,2026-12-21,mullano_pnc,layout,38.1,0.0,5.4,0,0,,16018,partitions' pins read on global routes at the clock stage; still 20 to 33 ps early when extracted; 5223 hold buffers
exp-7,2026-12-21,mullano_pnc,layout,-106.3,-106.3,,,,,15678,trunk trimmed on extracted wires; the ECO did not converge in four rounds
exp-8,2026-12-21,mullano_pnc,layout,33.4,0.0,11.9,0,0,,15841,route-stage hold on the placement's estimate; trunk within -6.0 to +5.9 ps at SS; 4645 hold buffers
exp-9,2026-12-21,mullano_pnc,layout,33.4,0.0,11.9,0,0,,15841,the ECO legalizes only new and resized cells; same result as exp-8
top-route-2,2026-12-21,mullano_pnc,layout,-150.2,-618.7,,,,,,final partitions at density 0.60; the ECO's reroutes missed setup by up to 150 ps; stopped
top-route-3,2026-12-21,mullano_pnc,layout,30.4,0.0,11.9,0,0,,14503,density 0.45 and 20 ps of setup in the ECO's first round; 4101 hold buffers
stab-2,2026-12-21,mullano_pnc,layout,30.4,0.0,11.9,0,0,,14503,top-route-3's flow in another build folder: the same layout
stab-3,2026-12-21,mullano_pnc,layout,53.5,0.0,16.2,0,0,,,top-route-3's flow at density 0.47
flat-13,2026-12-21,mullano_pnc,flat,21.4,0.0,7.0,,,,156052,flat timing of top-route-3: func SS setup met; hold 32.2 ps at SS and 7.0 ps at FF in both modes
cells-2,2026-12-21,mullano_pnc,layout,,,,,,,14503,make cell-classes on top-route-3: 4101 hold buffers (28.3%); whole block 156021 placed and 13832 hold buffers
signoff-lane-6,2026-12-21,pnc_lane,signoff,46.8,0.0,8.1,,0,4364.5,28758,OPEN on lane-route-1 (lane_rec1): 27 pass; mutants 25 of 30 against 26 on the tool: row; drop 0.80%; 53.7 mW
signoff-est-4,2026-12-21,pnc_est,signoff,29.1,0.0,9.0,,0,4154.2,26484,PASS on est-route-2 (est_rec1): 28 pass; mutants 29 of 30 and 20 of 20; drop 0.32%; 14.4 mW
signoff-top-7,2026-12-21,mullano_pnc,signoff,,,,,,,,on top-route-3 (top_rec1); stopped after placement (three cells outside their regions where two boxes met) electrical (rst_n without a port buffer) and crossings (a scan chain ending on u_cdc.status_file[58]) failed
top-cross1,2026-12-21,mullano_pnc,signoff,,,,,,,,crossings with u_cdc.status_file* listed among the hclk chain ends: PASS
top-route-4,2026-12-21,mullano_pnc,layout,3.2,0.0,13.2,0,0,,16172,south channel split between gather stations and port gates; rst_n buffered
stab-4,2026-12-21,mullano_pnc,layout,49.1,0.0,11.3,0,0,,,top-route-4's flow at density 0.47
flat-14,2026-12-21,mullano_pnc,flat,-15.6,-18.0,4.2,,,,,flat timing of top-route-4: rsb_out[181] -15.6 ps at SS; the top alone read +3.2 ps
top-route-5,2026-12-21,mullano_pnc,layout,23.0,0.0,13.2,0,0,,16189,the ECO stops with 15 ps of setup to spare; 5567 hold buffers; final top
stab-5,2026-12-21,mullano_pnc,layout,49.1,0.0,11.3,0,0,,,top-route-5's flow at density 0.47; setup 26.1 ps and hold 1.9 ps from top-route-5
flat-15,2026-12-21,mullano_pnc,flat,4.2,0.0,4.2,,,,,flat timing of top-route-5: setup met in both modes at SS and FF; hold 26.1 ps at SS and 4.2 ps at FF
cells-3,2026-12-21,mullano_pnc,layout,,,,,,,16189,make cell-classes on top-route-5: 5567 hold buffers (34.4%); whole block 157707 placed and 15298 hold buffers
signoff-top-8,2026-12-21,mullano_pnc,signoff,,,,,,,,on top-route-5 (top_rec2); stopped after ir failed: 2.18% on VSS at a clock buffer of the east edge stage (at most 2%); the other finished checks passed
top-route-6,2026-12-21,mullano_pnc,layout,-213.9,-26495.7,,,33036,,,edge stages held over the strips' whole height: setup on the global routes -213.9 ps and 33036 routing violations; stopped
top-route-7,2026-12-21,mullano_pnc,layout,24.9,0.0,13.4,0,0,,15490,edge stages held 20 um beyond their bus pins; 4498 hold buffers; final top
flat-16,2026-12-21,mullano_pnc,flat,15.7,0.0,8.3,,,,,flat timing of top-route-7: setup met in both modes at SS and FF; hold 32.2 ps at SS and 8.3 ps at FF
cells-4,2026-12-21,mullano_pnc,layout,,,,,,,15490,make cell-classes on top-route-7: 4498 hold buffers (29.0%); whole block 157018 placed and 14229 hold buffers
ci-7,2026-12-21,mullano_pnc,ci,,,,,,,,make ci through .ci/run in a clean clone of 8ccd5e5 with an empty HOME: 15 passed and 0 failed in 8 min 29 s
signoff-top-9,2026-12-21,mullano_pnc,signoff,,,,,,,,on top-route-7 (top_rec3); stopped after ir failed: 2.13% on VDD and 2.57% on VSS at clkbuf_leaf_60_clk in the east strip; the other finished checks passed
stab-6,2026-12-21,mullano_pnc,layout,36.9,0.0,14.0,0,0,,,top-route-7's flow at density 0.47; setup 12.0 ps and hold 0.6 ps from top-route-7
top-route-8,2026-12-21,mullano_pnc,layout,28.4,0.0,14.1,0,0,,15469,M7 straps 5.4 um apart; 3906 hold buffers; final top
stab-7,2026-12-21,mullano_pnc,layout,58.4,0.0,13.9,0,0,,,top-route-8's flow at density 0.47; setup 30.0 ps and hold 0.2 ps from top-route-8
flat-17,2026-12-21,mullano_pnc,flat,21.4,0.0,8.3,,,,,flat timing of top-route-8: setup met in both modes at SS and FF; hold 32.2 ps at SS and 8.3 ps at FF
cells-5,2026-12-21,mullano_pnc,layout,,,,,,,15480,make cell-classes on top-route-8: 3906 hold buffers (25.2%); whole block 156996 placed and 13637 hold buffers
signoff-top-10,2026-12-21,mullano_pnc,signoff,37.0,0.0,10.7,,0,1812.8,15480,on top-route-8 (top_rec4) with --record: 27 pass; ir failed at 2.38% on VSS (VDD 1.17%) before its pending row; levels open for the lane; 236.0 mW
release-1,2026-12-21,pnc_lane,signoff,46.8,0.0,8.1,,0,4364.5,28758,make signoff in a fresh clone: OPEN; 28 pass; mutants open on the tool: row; layouts byte-identical to the working build
release-1,2026-12-21,pnc_est,signoff,29.1,0.0,9.0,,0,4154.2,26484,make signoff in a fresh clone: PASS; 29 pass
release-1,2026-12-21,mullano_pnc,signoff,37.0,0.0,10.7,,0,1812.8,15480,make signoff in a fresh clone: OPEN; 28 pass; ir (2.38% on VSS) and levels open; own checks all pass; 4909 s of wall time
signoff-lane-7,2026-12-21,pnc_lane,signoff,,,,,,,,--only mutants (lane_mut_retry) to try the tool: row again with sign-off 1.6d: 25 of 30 caught against 26; the prover still stops on $mem_v2
top-route-9,2026-12-21,mullano_pnc,layout,20.3,0.0,13.4,0,0,,17709,two ground straps added over the east strip in the grid stage; the pins and placement moved; clock tree 80 ps deeper; 6441 hold buffers
signoff-top-11,2026-12-21,mullano_pnc,signoff,,,,,,,,--only ir on top-route-9 (top_ir11): 1.31% on VSS and 1.18% on VDD; the pending row held nothing
top-route-10,2026-12-21,mullano_pnc,layout,31.5,0.0,14.6,0,0,,15076,the same two straps added at the start of the clock stage; placement and clock tree equal top-route-8's; final top
stab-8,2026-12-21,mullano_pnc,layout,44.1,0.0,9.0,0,0,,16925,top-route-10's flow at density 0.47; setup 12.6 ps and hold 5.6 ps from top-route-10
flat-18,2026-12-21,mullano_pnc,flat,14.8,0.0,8.3,,,,,flat timing of top-route-10: setup met in both modes at SS and FF (func +14.8 ps SS and +178.0 ps FF); hold 32.2 ps at SS and 8.3 ps at FF
cells-6,2026-12-21,mullano_pnc,layout,,,,,,,17719,make cell-classes on top-route-9: 6441 hold buffers (36.4%)
cells-7,2026-12-21,mullano_pnc,layout,,,,,,,15086,make cell-classes on top-route-10: 3810 hold buffers (25.3%); whole block 156602 placed and 13541 hold buffers
signoff-top-12,2026-12-21,mullano_pnc,signoff,40.4,0.0,9.7,,0,1791.2,15086,on top-route-10 (top_rec5) with --record: OPEN; 28 pass; levels open for the lane; ir 1.30% on VSS and 1.27% on VDD; 236.3 mW; DRC on 184 of 918 windows
ci-8,2026-12-21,mullano_pnc,ci,,,,,,,,make ci through .ci/run in a clean clone of 8760c23 with an empty HOME: 15 passed and 0 failed in 6 min 36 s
release-2,2026-12-21,pnc_lane,signoff,46.8,0.0,8.1,,0,4364.5,28758,make signoff in a fresh clone of 7ae842e: OPEN; 28 pass; mutants open on the tool: row; layouts byte-identical to the working build
release-2,2026-12-21,pnc_est,signoff,29.1,0.0,9.0,,0,4154.2,26484,make signoff in a fresh clone of 7ae842e: PASS; 29 pass
release-2,2026-12-21,mullano_pnc,signoff,40.4,0.0,9.7,,0,1791.2,15086,make signoff in a fresh clone of 7ae842e: OPEN; 29 pass; only levels open for the lane; own checks all pass; 4667 s of wall time
ref-3,2026-12-21,pnc_lane,final,28.5,0.0,8.3,0,0,4364.5,28758,release 1.1 (2b2ac6d) laid out again in the working build: cells and layouts as cells-7; hold buffers 1430 BUFx2 and 480 BUFx4
ref-3,2026-12-21,pnc_est,final,21.5,0.0,8.4,0,0,4154.2,26484,release 1.1 laid out again; hold buffers 1712 BUFx2 and 379 BUFx4
ref-3,2026-12-21,mullano_pnc,final,31.5,0.0,14.6,0,0,,15076,release 1.1 laid out again; hold buffers 2605 BUFx2 and 1205 BUFx4; flow's worst is rsb_out[59]
cells-8,2026-12-21,mullano_pnc,cell-classes,,,,,,,156602,make cell-classes on ref-3: equal to cells-7
signoff-lane-8,2026-12-21,pnc_lane,signoff,,,,,,,28758,--only power on ref-3: 53.687 mW (clock 2.05 sequential 5.57 combinational 7.09 macro 38.97 of which 20.0 fixed)
signoff-top-13,2026-12-21,mullano_pnc,signoff,40.4,0.0,9.7,,,,15076,--only slack clocks on ref-3: reference register u_chw_east.out_data[42] at SS and u_chs.chw_data[50] at FF; rsb_out[59] +74.0 ps
rec-1,2026-12-21,pnc_lane,final,21.7,0.0,8.4,0,0,4304.6,28496,delay cells freed for hold repair: 1646 hold buffers (HB1 1388 HB2 134 HB3 71 HB4 17 BUFx2 36); sign-off (slack clocks electrical drc) all pass; sign-off setup +26.4 ps on rsb_in with its port buffer sized into HB1
rec-2,2026-12-21,pnc_est,final,18.9,0.0,8.8,0,0,4106.3,26174,delay cells: 1781 hold buffers
rec-3,2026-12-21,pnc_est,final,24.8,0.0,7.3,0,0,,25626,delay cells and hold margins 0 ps (tree) and 7 ps (global routes): 1233 hold buffers
rec-4,2026-12-21,pnc_lane,final,31.2,0.0,8.2,0,0,,,delay cells margins and 30 ps of setup kept by hold repair: 1339 hold buffers; sign-off setup +37.1 hold +6.8
rec-5,2026-12-21,pnc_est,final,19.7,0.0,6.8,0,0,,,as rec-4: 1287 hold buffers; sign-off setup +28.9 hold +6.5
rec-6,2026-12-21,pnc_lane,final,35.8,0.0,8.0,0,0,,28216,setup repair 15 ps: 1708 hold buffers; sign-off setup +40.7 (rsb_in)
rec-7,2026-12-21,pnc_lane,final,34.1,0.0,7.8,0,0,,28052,setup repair 15 ps and 38 ps kept: 1510 hold buffers; sign-off setup +41.5 hold +7.0
rec-8,2026-12-21,pnc_lane,final,33.7,0.0,6.2,0,0,,28159,setup repair 15 ps without delay cells: 1704 hold buffers; sign-off setup +35.4
rec-9,2026-12-21,pnc_lane,final,39.2,0.0,8.8,0,0,,28251,setup repair 20 ps and 40 ps kept: 1708 hold buffers; sign-off setup +45.7 hold +8.3
rec-10,2026-12-21,pnc_est,final,31.7,0.0,6.7,0,0,,25553,setup repair 15 ps and 30 ps kept: 1236 hold buffers; sign-off setup +38.6
rec-11,2026-12-21,mullano_pnc,final,28.2,0.0,12.0,0,0,,14736,all levels with chains in clock-tree order; lane 27551 (1050 hold) est 25463 (1065 hold) top 14747 (3127 hold with delay cells); sign-off lane +40.9 est +51.1 with slew 305 ps on the scan enable (electrical fail) top +29.1 on rsb_in
rec-12,2026-12-21,pnc_lane,final,35.6,0.0,10.2,0,0,,27585,setup repair 30 ps: sign-off setup +47.9 hold +10.2
rec-13,2026-12-21,pnc_lane,final,35.6,0.0,10.9,0,0,,27585,setup repair 30 ps and slew mended after hold repair: 1071 hold buffers; sign-off slack and electrical pass (est 25420 cells and 1058 hold buffers likewise)
rec-14,2026-12-21,mullano_pnc,final,3.6,0.0,8.0,0,0,,14932,delay cells HB1 and HB2 only at the top: 3513 hold buffers
rec-15,2026-12-21,mullano_pnc,final,39.6,0.0,12.9,0,0,,14725,plain buffers and 43 ps kept at the top: 3786 hold buffers; sign-off setup +35.9 hold +10.6
rec-16,2026-12-21,mullano_pnc,final,32.9,0.0,13.0,0,0,,14732,48 ps kept: sign-off setup +37.3 hold +11.3
rec-17,2026-12-21,mullano_pnc,final,33.5,0.0,13.8,0,0,,14884,route-stage hold margin 20 ps: 3929 hold buffers; sign-off setup +35.4
rec-18,2026-12-21,mullano_pnc,final,35.9,0.0,16.3,0,0,,16111,release 1.1's top flow on rec-13's partitions: 4597 hold buffers; sign-off setup +38.3
rec-19,2026-12-21,mullano_pnc,final,23.6,0.0,10.9,0,0,,14704,pass-through inputs left to the ECO: 3401 hold buffers; sign-off setup +60.4 hold +3.75
rec-20,2026-12-21,mullano_pnc,final,31.1,0.0,10.0,0,0,,14698,crosstalk cures off and placement setup repair in func (taken back): top slew buffers 318 hold 5887; lane 28032 cells 1469 hold 394 tree buffers
rec-21,2026-12-21,pnc_lane,final,29.0,0.0,11.1,0,0,4267.0,28670,gated memories: resynthesized; tree 454 buffers 39 ps skew; 1713 hold buffers; final lane of release 1.2
rec-21,2026-12-21,pnc_est,final,46.8,0.0,11.2,0,0,,26068,gated memories: 23477 synthesized cells; 1044 hold buffers; final estimator of release 1.2
rec-22,2026-12-21,mullano_pnc,eco,-118.3,-223.1,8.5,0,0,,15720,rec-21 partitions with the pass-through inputs left to the ECO: ECO reroutes missed setup in 5 rounds
rec-23,2026-12-21,mullano_pnc,final,20.7,0.0,10.2,0,0,,15669,as rec-22 with route-stage margin 20 ps: sign-off setup +23.6 hold +7.3
rec-24,2026-12-21,mullano_pnc,final,41.0,0.0,9.0,0,0,,15858,pass-through inputs padded in the route stage again: 4594 hold buffers; sign-off setup +47.6 hold +0.4; final top of release 1.2
flat-19,2026-12-21,mullano_pnc,flat,21.4,0.0,8.3,,,,,ref-3 with the port budgets counted as sign-off does (one corner a session): func SS +21.4 (estimator) FF hold +8.3; edge_to_west +34.4 east_stage_to_edge +81.0
flat-20,2026-12-21,mullano_pnc,flat,7.2,0.0,5.6,,,,,rec-19 with the timer's own count: rsb_out[109] +7.2
flat-21,2026-12-21,mullano_pnc,flat,39.8,0.0,5.7,,,,,rec-19 with sign-off's count: worst inside the lane +39.8; east_stage_to_edge +72.3
flat-22,2026-12-21,mullano_pnc,flat,40.3,0.0,8.0,,,,,rec-24 with sign-off's count: func SS +40.3 FF hold +8.0; edge_to_west +40.7 east_stage_to_edge +93.3
stab-9,2026-12-21,mullano_pnc,final,20.2,0.0,8.6,0,0,,18180,rec-24 at top density 0.47: ECO reroutes took 5 rounds; sign-off setup +19.7 hold +4.6 against +47.6 and +0.4 (moves 27.9 and 4.2 ps)
drift-1,2026-12-21,pnc_lane,slack-drift,,,,,,,,global routes to extracted: hold worst -6.1 (1st percentile -3.8) setup -5.6; placement to extracted hold -4.3; estimator global routes -4.8 and placement -3.5
drift-2,2026-12-21,mullano_pnc,slack-drift,,,,,,,,ref-3 top placement estimate at 9_routed to extracted: hold worst -8.4 (1st percentile -4.1)
ports-1,2026-12-21,mullano_pnc,port-compare,,,,,,,,ref-3 flow against signoff-top-13 on the worst ten paths of each port group: inputs within about 7 ps; outputs 37 to 67 ps worse in the flow at SS and 19 to 40 at FF; pass-through inputs' hold read up to 5.1 ps better in the flow
ports-2,2026-12-21,mullano_pnc,port-compare,,,,,,,,make port-timing on rec-19 against its sign-off: outputs within 7 ps at both corners; ahb ports 10 to 40 ps apart
portreg-1,2026-12-21,mullano_pnc,clock-read,,,,,,,,stations against the top's mean at FF: u_rsb_west +3.2/+14.4 (ref-3) and +0.3/+12.2 ps (rec-15)
scan-order-1,2026-12-21,pnc_lane,final,29.6,0.0,8.8,0,0,,27608,chains in clock-tree order on release 1.1's flow: scan hold 863 to 186 (est 1145 to 253; est cells 25656)
scan-order-2,2026-12-21,mullano_pnc,final,37.2,0.0,16.5,0,0,,14895,top's own chains in clock-tree order on scan-order-1's partitions: scan hold 555 to 292
scan-3,2026-12-21,mullano_pnc,scan-sim,,,,,,,,make scan-sim on release 1.1's final netlists: 12 10 and 66 chains pass (1.2 1.3 3.6 s); each cut copy fails one chain
analysis-1,2026-12-21,pnc_lane,analysis,,,,,,,,repair cells by kind net and stage; top repeater spacing 24-37 um against 119-244 um of reach; lane tree by level (root BUFx8 167.5 um net); lane power by group; 914 of 2740 ungated lane registers idle
review-2,2026-12-21,mullano_pnc,review,,,,,,,,independent review of balancing the estimator's branch at FF: four faults (RR-1 to RR-4); not built
review-3,2026-12-21,pnc_lane,review,,,,,,,,independent review of the SRAM clock gates on its own build: lane 35.8 mW; 24 of 30 mutants; function timing scan sound (RR-5 to RR-8)
unit-cells-2,2026-12-21,mullano_pnc,synthesis,,,,,,,122301,make unit-cells on the RTL with the SRAM gates: lane 23588 est 23477 top 4472
ci-9,2026-12-21,mullano_pnc,ci,,,,,,,,make ci through .ci/run in a clean clone of 3e36458 with an empty HOME: 15 passed and 0 failed in 5 min 1 s
signoff-lane-11,2026-12-21,pnc_lane,signoff,46.0,0.0,10.4,,0,4267.0,28670,full with --record on rec-21: 26 pass; mutants open (24 of 30) and goals failed (setup +46.0 against +46.8) before their pending rows; 35.42 mW; drop 0.68% VDD
signoff-est-6,2026-12-21,pnc_est,signoff,51.9,0.0,11.3,,0,,26068,full with --record on rec-21: PASS; 28 pass; 8.73 mW; drop 0.34%; mutants 29 of 30
cells-12,2026-12-21,mullano_pnc,cell-classes,,,,,,,156616,make cell-classes on rec-21 and rec-24 (release 1.2): lane 28670 (1713 hold) est 26068 (1044 hold) top 15868 (4594 hold); 12490 hold buffers in all
signoff-top-14,2026-12-21,mullano_pnc,signoff,47.6,0.0,0.4,,0,,15868,full with --record on rec-24: 28 pass; levels failed on the lane's run of the moment (its goals row came after); goals pass (157.33 mW and setup +47.6); drop 0.91% VDD 0.88% VSS; mutants 30 of 30 and 19 of 20
views-6,2026-12-21,mullano_pnc,views,40.4,0.0,9.0,,,,,make views on rec-21 and rec-24: 48 files; all 21 pairs of project and written constraints agree; top func SS +40.4 and FF hold +9.0 with the hand-off SDC
bus-report-5,2026-12-21,mullano_pnc,bus-report,,,,,,,,scripts/bus_report.py on rec-24's final DEF: wire of each bus by layer and station places
release-3,2026-12-21,pnc_lane,signoff,46.0,0.0,10.4,,0,4267.0,28670,make signoff in a fresh clone of b73e662 with runs/signoff.csv and signoff/pending of e5d62fb: OPEN; 27 pass; mutants (tool: row) and goals (setup floor) open; layouts byte-identical to rec-21
release-3,2026-12-21,pnc_est,signoff,51.9,0.0,11.3,,0,4124.5,26068,make signoff as above: PASS; 29 pass
release-3,2026-12-21,mullano_pnc,signoff,47.6,0.0,0.4,,0,,15868,make signoff as above: OPEN; 29 pass; only levels open for the lane; 157.3 mW; own checks all pass; 3154 s of wall time
signoff-lane-12,2026-12-21,pnc_lane,signoff,,,,,,,,--only mutants on release 1.2's lane with sign-off 1.6d: the prover still stops on $mem_v2; 24 of 30 caught against 26
tree-1,2026-12-21,pnc_lane,final,23.7,0.0,6.4,0,0,,28744,release 1.2 flow with -sink_clustering_size 24 -sink_clustering_max_diameter 40 (taken back): tree 371 buffers 25.6 ps skew but 271.7 to 297.3 ps of latency against 231.5 to 270.6; 1886 hold buffers
tree-2,2026-12-21,pnc_lane,final,28.8,0.0,5.9,0,0,,28257,release 1.2 flow with -sink_clustering_size 32 -sink_clustering_max_diameter 60 (taken back): tree 427 buffers 23.7 ps skew; latency 290.3 to 314.0 ps and 83.5 ps of slew at a register; 1388 hold buffers
tree-3,2026-12-21,pnc_lane,final,35.0,0.0,11.2,0,0,,28518,release 1.2 flow with the timing-driven placement's repairs left virtual (taken back): tree 384 buffers 26.2 ps; the placement stage's repair then added 3092 buffers; 1539 hold buffers
eco-probe-1,2026-12-21,mullano_pnc,eco,,,,,,,,release 1.2's top ECO with probes around its first hold repair (margin 7 ps): u_bcast.out_taps[80] -4.2 to +70.1 ps; out_taps[6] +14.8 to +64.6 ps; u_cdc.sts_snapshot[195] +1.9 to +64.0 ps; rsb_in untouched at +23.5 to +33.3 ps
hold-1,2026-12-21,mullano_pnc,eco,,,7.1,,,,,release 1.2's 9_routed with its extracted wires in shift: repair_timing -hold at a 7 ps margin added 4069 buffers (+7.7 ps after) and 619 when padding only the 377 ends under the margin (+7.1 ps after); the option that ends further aim changed nothing
hold-3,2026-12-21,pnc_lane,final,29.1,0.0,4.8,0,0,4206.4,27578,hold repair of the ends under the margin at every level: 636 hold buffers (1713 before); sign-off --only slack: setup +46.3 ps hold +3.9 ps
hold-3,2026-12-21,pnc_est,final,54.5,0.0,5.1,0,0,4091.8,25399,as above: 442 hold buffers (1044 before); sign-off --only slack: setup +62.2 ps hold +5.0 ps
hold-3,2026-12-21,mullano_pnc,final,33.7,0.0,5.9,0,0,,13122,as above; the top read release 1.2's partition views (route-LEVEL writes no views); ECO 279 hold buffers and 515 nets changed; 2001 hold buffers in all; figures not used
place-virt-1,2026-12-21,mullano_pnc,route,-15.8,-212.7,-68.0,0,798,,,hold-3 with the timing-driven placement's repairs left virtual in the partitions (taken back): lane +38.3 ps and 570 hold buffers; the top's detailed routing left 798 violations and its ECO stood at -438.6 ps in its second round
hold-2,2026-12-21,mullano_pnc,final,34.2,0.0,6.9,0,0,,12720,hold-3 with the pass-through inputs left to the ECO: 766 hold buffers in its first round and 1180 nets changed; converged in round 2; 1339 hold buffers in all; release 1.2's partition views as in hold-3
hold-4,2026-12-21,pnc_lane,final,27.1,0.0,4.5,0,0,4217.8,27682,hold-3 with the lane's setup repair at 42 ps: inner paths +46.4 ps and over in the flow; 661 hold buffers; sign-off --only slack: setup +49.4 ps hold +3.7 ps
hold-5,2026-12-21,pnc_lane,signoff,49.4,0.0,3.7,,0,4217.8,27682,full sign-off with --record on commit 907728e (hold-4's lane): OPEN; 27 pass; only mutants open (tool: row); goals pass; 35.46 mW
hold-5,2026-12-21,pnc_est,signoff,62.2,0.0,5.0,,0,4091.8,25399,full sign-off with --record on commit 907728e: PASS; 28 pass; 8.70 mW
hold-5,2026-12-21,mullano_pnc,signoff,69.5,0.0,-3.0,,0,,12681,full sign-off on commit 907728e with the partitions' own views: FAIL on slack; hold at FF -3.0 ps on u_est/bc_taps into u_bcast (13 ends) where the flow read +6.6 ps; 27 pass
hold-6,2026-12-21,mullano_pnc,final,,,6.6,,,,,hold-5's top: the flow's reading of u_est/bc_taps[57] into u_bcast.out_taps[57] at FF against sign-off's: data arrives 0.4 ps apart but sign-off clocks the top's register 9.7 ps later (337.2 against 327.5 ps); slack +6.6 against -3.0 ps
stab-10,2026-12-21,mullano_pnc,final,31.8,0.0,7.2,0,0,,13617,hold-5's flow at top density 0.47: final stage setup +31.8 against +44.3 ps and hold +7.2 against +6.6 ps (12.5 and 0.6 ps apart)
cures-1,2026-12-21,mullano_pnc,final,40.4,0.0,6.8,0,0,,9936,hold-5 with the router's crosstalk cures off at the top: slew load and wire buffers 329 against 3565; setup rebuffers 2413 against 1993; 1320 hold buffers; sign-off --only slack: setup +78.3 ps hold -0.5 ps on u_est/bc_taps[85]
place-func-1,2026-12-21,pnc_lane,final,23.9,0.0,-1.8,0,0,4215.8,27125,cures-1 with the placement's setup repair and timing-driven placement in func (taken back): 1887 setup rebuffers against 2086; tree latency 259.3 to 292.3 ps; hold -1.8 ps at FF into u_symbuf's memories; slack drift 14.2 ps worst from global routes (drift-3)
place-func-1,2026-12-21,mullano_pnc,final,22.7,0.0,7.2,0,0,,10346,as above: whole block 144485 cells; the top's ECO took four rounds; chs_tdest[2] into u_chs at +22.7 ps; 1799 hold buffers
drift-3,2026-12-21,pnc_lane,slack-drift,,,,,,,,make slack-drift-pnc_lane: hold at FF from global routes to extracted wires worst -8.7 ps 1st percentile -4.7 on hold-4's lane and -14.2 ps / -7.3 on place-func-1's
route-eco-1,2026-12-21,pnc_lane,final,23.9,0.0,3.6,0,0,4215.8,27134,place-func-1's lane with the partition hold ECO on the extracted wires (3 ps margin): 6 ends and 9 buffers; 14 nets routed again; hold -1.8 to +3.6 ps
stab-11,2026-12-21,mullano_pnc,final,20.8,0.0,12.0,0,0,,11468,cures-1 with the ECO padding to 12 ps at top density 0.47: final stage setup +20.8 hold +12.0 ps; sign-off --only slack: setup +16.2 ps and hold -0.8 ps on u_lane3/sts_late[4] into u_cdc.sts_snapshot (12.8 ps under the flow)
ports-3,2026-12-21,mullano_pnc,final,-264.1,,11.5,0,0,,15357,the top's repair stages with port budgets of one corner (slow before setup repair and fast before hold repair; taken back): the fast corner's budgets broke hold at SS and the stages added thousands of hold buffers
rec-25,2026-12-21,pnc_lane,final,27.1,0.0,4.5,0,0,4217.8,27682,release 1.2.1 flow: hold repair of the ends under the margin; setup repair at 42 ps; the hold ECO on the extracted wires found nothing under 3 ps (4.5 ps); 661 hold buffers
rec-25,2026-12-21,pnc_est,final,54.5,0.0,5.1,0,0,4091.8,25399,as above; the hold ECO found nothing under 3 ps (5.1 ps); 442 hold buffers
rec-25,2026-12-21,mullano_pnc,final,34.9,0.0,14.3,0,0,,10330,as above with crosstalk cures off; the pass-through inputs padded by the ECO to 15 ps; converged in round 2 with 1776 nets changed in round 1; sign-off --only slack: setup +54.7 ps hold +7.5 ps
stab-12,2026-12-21,mullano_pnc,final,20.2,0.0,14.9,0,0,,11599,rec-25's flow at top density 0.47: final stage setup +20.2 hold +14.9 ps (14.7 and 0.6 ps from rec-25); sign-off --only slack: setup +14.4 ps on chs_tvalid into u_chs.u_word_gate and hold +1.0 ps (40.3 and 6.5 ps from rec-25)
cells-13,2026-12-21,mullano_pnc,cell-classes,,,,,,,146463,make cell-classes on rec-25: lane 27682 (661 hold) est 25399 (442 hold) top 10336 (1731 hold); 4817 hold buffers and 20455 repair cells in all
flat-23,2026-12-21,mullano_pnc,flat,44.3,0.0,4.5,,,,,make flat-timing-met on rec-25: func setup +44.3 ps at SS and +223.2 at FF; hold +16.5 ps at SS and +4.5 ps at FF (into u_lane2's symbol memories); shift met with the same hold
ci-10,2026-12-21,mullano_pnc,ci,,,,,,,,.ci/run in a fresh clone of 33e584c with an empty HOME: 15 passed and 0 failed in 5 min 5 s
signoff-lane-13,2026-12-21,pnc_lane,signoff,49.4,0.0,3.7,,0,4217.8,27682,full with --record on rec-25: OPEN; 27 pass; only mutants open (tool: row; 24 of 30 and 20 of 20); goals pass; 35.46 mW; drop 0.70% VDD 0.57% VSS; clock skew 44.3 ps
signoff-est-7,2026-12-21,pnc_est,signoff,62.2,0.0,5.0,,0,4091.8,25399,full with --record on rec-25: PASS; 28 pass; 8.70 mW; drop 0.34% VDD 0.20% VSS; clock skew 17.2 ps
signoff-top-15,2026-12-21,mullano_pnc,signoff,54.7,0.0,7.5,,0,1436.7,10336,full with --record on rec-25: OPEN; 28 pass; only levels open (the lane); goals pass (156.67 mW and setup +54.7); drop 0.96% VDD and VSS at clkbuf_leaf_52_clk; clock skew 45.9 ps; mutants 30 of 30 and 19 of 20
bus-report-6,2026-12-21,mullano_pnc,bus-report,,,,,,,,scripts/bus_report.py on rec-25's final DEF: wire of each bus by layer and station places
views-check-3,2026-12-21,mullano_pnc,views-check,,,,,,,,make views-check on release-4's views (views-7): pass; 682 inputs and 645 outputs with arcs but the 27 unread and 12 constant bits; 1329 LEF pins on the DEF's boxes
views-7,2026-12-21,mullano_pnc,views,52.8,0.0,14.3,,,,,the make views step of release-4 on rec-25's layouts: 48 files; all 21 pairs of project and written constraints agree exactly; top func SS +52.8 and FF hold +14.3 with the hand-off SDC
release-4,2026-12-21,pnc_lane,signoff,49.4,0.0,3.7,,0,4217.8,27682,make signoff in a fresh clone of 52d1618 with runs/signoff.csv of 5d8b474 copied in before any sign-off: OPEN; 28 pass; only mutants open (tool: row); layouts byte-identical to rec-25
release-4,2026-12-21,pnc_est,signoff,62.2,0.0,5.0,,0,4091.8,25399,make signoff as above: PASS; 29 pass
release-4,2026-12-21,mullano_pnc,signoff,54.7,0.0,7.5,,0,1436.7,10336,make signoff as above: OPEN; 29 pass; only levels open for the lane; 156.7 mW; own checks all pass; 2834 s of wall time
ci-11,2026-12-21,mullano_pnc,ci,,,,,,,,.ci/run in a fresh clone of e62be03 with an empty HOME: 15 passed and 0 failed in 3 min 44 s
ci-12,2026-12-21,mullano_pnc,ci,,,,,,,,.ci/run in a fresh clone of 8b3a2a8 with an empty HOME: 15 passed and 0 failed in 3 min 3 s
spef-compare-1,2026-12-21,mullano_pnc,parasitics,,,,,,,,total capacitance of four of the top's clock nets in the flow's final.spef against sign-off's SS.spef on release-4's top: clknet_1_0_0_clk 27.26 against 27.77 fF; clknet_2_0_0_clk 15.25 against 16.01; clknet_3_1_0_clk 9.55 against 10.15; clknet_leaf_16_clk 4.08 against 3.34
hb-top-1,2026-12-21,mullano_pnc,final,24.5,0.0,15.3,0,0,,9405,release 1.2.1's flow with the kit's delay cells freed for the top's hold repair: ECO in three rounds; 1020 hold buffers (HB1 316 HB2 200 HB3 269 HB4 148 BUFx2 71 BUFx4 16); rsb_in pads 304; whole block 145532 cells; sign-off --only slack: setup +44.0 ps hold +4.3 ps
stab-13,2026-12-21,mullano_pnc,final,18.5,0.0,15.1,0,0,,10233,hb-top-1's flow at top density 0.47: final stage setup +18.5 hold +15.1 ps (6.0 and 0.2 ps from hb-top-1); sign-off --only slack: setup +13.3 ps on chs_tvalid into u_chs.u_word_gate and hold +1.4 ps (30.7 and 2.9 ps from hb-top-1)
cells-14,2026-12-21,mullano_pnc,cell-classes,,,,,,,145532,make cell-classes on hb-top-1 with rec-25's partitions: lane 27682 (661 hold) est 25399 (442 hold) top 9405 (1020 hold); 4106 hold buffers and 20197 repair cells in all
signoff-top-16,2026-12-21,mullano_pnc,signoff,44.0,0.0,4.3,,,1413.3,9405,full with --record on hb-top-1: 26 pass; drc and lvs failed on the GDS of the earlier top (make gds-mullano_pnc had not been run on this layout); only levels open otherwise; goals pass (156.29 mW and setup +44.0); drop 0.91% VDD 0.87% VSS; clock skew 51.1 ps; mutants 30 of 30 and 19 of 20
flat-24,2026-12-21,mullano_pnc,flat,45.4,0.0,4.5,,,,,make flat-timing-met on hb-top-1: func setup +45.4 ps at SS (inside the estimator) and +222.1 at FF; hold +7.4 ps at SS (chs_tdest flags of the ingress) and +4.5 ps at FF (into the lanes' symbol memories); shift met with the same hold
bus-report-7,2026-12-21,mullano_pnc,bus-report,,,,,,,,scripts/bus_report.py on hb-top-1's final DEF: wire of each bus by layer and station places
views-8,2026-12-21,mullano_pnc,views,23.8,0.0,14.6,,,,,the make views step of release-5 on rec-25 and hb-top-1: 48 files; all 21 pairs of project and written constraints agree exactly; top func SS +23.8 on rsb_out[76] and FF hold +14.6 with the hand-off SDC
views-check-4,2026-12-21,mullano_pnc,views-check,,,,,,,,make views-check on release-5's views (views-8): pass; 682 inputs and 645 outputs with arcs but the 27 unread and 12 constant bits; 1329 LEF pins on the DEF's boxes
release-5,2026-12-21,pnc_lane,signoff,49.4,0.0,3.7,,0,4217.8,27682,make signoff in a fresh clone of 136e81b: OPEN; 28 pass; only mutants open (tool: row); layouts byte-identical to rec-25
release-5,2026-12-21,pnc_est,signoff,62.2,0.0,5.0,,0,4091.8,25399,make signoff as above: PASS; 29 pass
release-5,2026-12-21,mullano_pnc,signoff,44.0,0.0,4.3,,0,1413.3,9405,make signoff as above: OPEN; 29 pass; only levels open for the lane; drc and lvs pass; 156.3 mW; own checks all pass; 1997 s of wall time; layout byte-identical to hb-top-1
ci-13,2026-12-21,mullano_pnc,ci,,,,,,,,.ci/run in a fresh clone of 24449fb with an empty HOME: 15 passed and 0 failed in 2 min 53 s
