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
