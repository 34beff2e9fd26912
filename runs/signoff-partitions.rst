Partition sign-off
==================

The sign-off command judged the routed partitions in whole runs, one at a
time, each as ``signoff run signoff/LEVEL.toml --out build/signoff/full_LEVEL
-j 4 --record``. Run signoff-lane-1 judged the lane of block-route-2,
signoff-est-1 the estimator of block-route-3, signoff-lane-2 the lane of
block-route-3 and signoff-lane-3 the lane of block-route-4. No partition is
signed off.

================ ========= ======== ============================================
Run              Verdict   Passed   Failed
================ ========= ======== ============================================
signoff-lane-1   FAIL      25       clocks (timing), gatesim, mutants (function)
signoff-est-1    FAIL      26       gatesim (function)
signoff-lane-2   FAIL      25       ir (layout), gatesim, mutants (function)
signoff-lane-3   FAIL      25       ir (a pending row under which nothing failed);
                                    gatesim and mutants open
================ ========= ======== ============================================

Every other check passed in all four runs. Antenna had nothing to judge,
because the kit has no antenna rules, and frozen, levels and faults were not
applicable. The record check wrote the figures to ``runs/signoff.csv`` and
compared nothing.

================================= ============== ============== ============== ==============
Figure                            signoff-lane-1 signoff-est-1  signoff-lane-2 signoff-lane-3
================================= ============== ============== ============== ==============
Setup slack, SS                   +17.7 ps       +38.9 ps       +5.6 ps        +33.5 ps
Hold slack, FF                    +4.3 ps        +8.4 ps        +10.2 ps       +7.6 ps
Clock latency, SS (mean)          not kept       248.2 ps       247.0 ps       225.8 ps
Clock skew                        not kept       26.3 ps        27.8 ps        31.7 ps
Port register skew                not kept       14.6 ps        14.3 ps        17.0 ps
Clock slew at TT                  88.3 ps        29.2 ps        49.9 ps        41.1 ps
Power, workload                   52.6 mW        14.4 mW        52.5 mW        52.5 mW
Static drop, worst net            0.57%          0.33%          1.09%          0.44%
DRC markers (stock rules aside)   0              0              0              0
Cells                             29,416         25,705         28,852         29,656
================================= ============== ============== ============== ==============

Each lane run emptied the folder of the one before, so some figures of
signoff-lane-1 are known only from its log.

Clocks
------

In signoff-lane-1, 20 register clock pins saw more than 60 ps of slew at TT::

   FAIL  clocks       8 of 10 items passed, 2700 s
           fail slew/func/TT: 88.261 ps (at most 60), u_mmse_w.g_lane[1].acc[25]$_DFF_P_/CLK; 20 of 5186 pins over

All 20 sat on the leaf net ``clknet_leaf_47_clk``, which also carried the
clock pins of ``u_symbuf.g_bank[2]`` and ``g_bank[3]`` at 25 fF each. Since
block-route-3 each memory has a clock buffer of its own, and the clocks check
passed in signoff-lane-2 with 49.9 ps.

Static drop
-----------

In signoff-lane-2 the drop on VDD was 1.09% against the partition's 1%::

   FAIL  ir           1 of 2 items passed, 2574 s
           fail drop/VDD: 1.0863 % (at most 1), 7.6 mV at clkbuf_leaf_63_clk (52.218, 10.53)

The drop is local. Elsewhere no 10 um square of the lane dropped more than
3.6 mV. The worst point lies at the south end of the bus gap between the two
buffer pairs, where a clock leaf buffer sat at the east end of a row. The
tap placer had cut the rows again around each memory's halo and taken the
2 um of the pin side on both sides, so the gap's rows were 4 um wide
(48.762 to 52.704 um) and reached only the M5 supply straps at 48.984 um
(VDD) and 49.368 um (VSS). The rail current then ran 3.2 um along the M2
rail to the buffer. The floorplan now attaches the halos after the taps are
placed, so the gap's rows run from 47.790 to 53.730 um and reach the straps
at 53.304 and 53.688 um as well. Signoff-lane-1 had read 0.57% on the old
floorplan, with another clock tree. On block-route-4, signoff-lane-3 read
0.353% (2.47 mV) on VDD and 0.436% (3.05 mV) on VSS, and failed ir only on
the pending row written after signoff-lane-2, which has since been removed::

   FAIL  ir           2 of 3 items passed, 3079 s
           fail pending/drop/VDD: nothing fails under the pending row pnc_lane:ir:drop/VDD: remove the row

Gate simulation
---------------

Every run failed gatesim from the random starts (seed2, seed3 and ones). On
the estimator a lane assertion fires before the reset has reached the lane::

   fail synth/test=workload: fails from seed2, seed3, ones: %Error: lane_mmse_apply.v:190:
   Assertion failed in mullano_pnc_tb.dut.u_lane3.u_mmse_apply.beat_spacing: 'assert' failed.

The assertion is gated by the lane's ``rst_n`` alone, which a random start
can set to 1 before the top's reset chain has driven it. On the lane, whose
netlist holds no assertion, the runs from random starts gave no verdict
within 20 minutes, and the rest were not run. The RTL testbench from a random
start stops at once as well: it fires the same assertion, and it reads its
case files from a path that the random start has garbled (``/cin0.hex:
27018799 lines do not fit the source``). From the zero start (seed1) the
workload run passed on the lane's netlist in about 8 minutes. These are
faults of the testbench and of the assertion's gating, not of the layouts,
and they are left to the testbench.

Mutants
-------

The lane's benches caught 21 of 30 mutants in signoff-lane-1 and 23 of 30
in signoff-lane-2, against 26. The estimator's caught 27 of 30 (90%). The
survivors are listed in the run's ``mutants/mutants.csv``.

Not checked
-----------

DRC ran on 36 of the lane's 176 windows and 36 of the estimator's 96. The
memories have typical views only and no layout, so every path through them
and their power rest on estimates.
