Partition sign-off
==================

The sign-off command judged the routed partitions in whole runs, each as
``signoff run signoff/LEVEL.toml --out build/signoff/full_LEVEL -j 4
--record``. Run signoff-lane-1 judged the lane of block-route-2,
signoff-est-1 the estimator of block-route-3, signoff-lane-2 the lane of
block-route-3, and signoff-lane-3 to signoff-lane-5 the lane of
block-route-4. Signoff-est-2 and signoff-est-3 judged the estimator of
block-route-3 again, after the RTL and testbench changes of the freeze.

The estimator is signed off: signoff-est-3 ends in ``SIGNOFF PASS pnc_est:
27 passed``. The lane ends in ``SIGNOFF OPEN pnc_lane: 27 passed; open:
mutants`` (signoff-lane-5), because its mutant row in ``signoff/pending``
is a fault of the command (section Mutants).

================ ========= ======== ============================================
Run              Verdict   Passed   Failed
================ ========= ======== ============================================
signoff-lane-1   FAIL      25       clocks (timing), gatesim, mutants (function)
signoff-est-1    FAIL      26       gatesim (function)
signoff-lane-2   FAIL      25       ir (layout), gatesim, mutants (function)
signoff-lane-3   FAIL      25       ir (a pending row under which nothing failed);
                                    gatesim and mutants open
signoff-lane-4   FAIL      26       gatesim (a pending row under which nothing
                                    failed); mutants open
signoff-est-2    FAIL      26       gatesim (a pending row under which nothing
                                    failed)
signoff-lane-5   OPEN      27       none; mutants open on a ``tool:`` row
signoff-est-3    PASS      27       none
================ ========= ======== ============================================

Every other check passed in every run. Antenna had nothing to judge,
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

The last runs of each partition read as follows (from their
``report.json``):

================================= ============== ==============
Figure                            signoff-lane-5 signoff-est-3
================================= ============== ==============
Setup slack, SS                   +33.5 ps       +38.9 ps
Hold slack, FF                    +7.6 ps        +8.4 ps
Clock latency, SS (mean)          225.8 ps       248.2 ps
Clock skew                        31.7 ps        26.3 ps
Clock slew at TT                  41.1 ps        29.2 ps
Power, workload                   52.5 mW        14.4 mW
Static drop, worst net            0.44%          0.33%
Lines, branches covered           99.0%, 98.9%   100%, 96.8%
Mutants, main and control draw    23 and 18 of   27 and 20 of
                                  30 and 20      30 and 20
Cells                             29,656         25,705
================================= ============== ==============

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

Signoff-lane-1 to signoff-lane-3 and signoff-est-1 failed gatesim from the
random starts (seed2, seed3 and ones). On the estimator a lane assertion
fired before the reset had reached the lane::

   fail synth/test=workload: fails from seed2, seed3, ones: %Error: lane_mmse_apply.v:190:
   Assertion failed in mullano_pnc_tb.dut.u_lane3.u_mmse_apply.beat_spacing: 'assert' failed.

On the lane, whose netlist holds no assertion, the runs from random starts
gave no verdict within 20 minutes. The testbench's carrier loaders saw a
random load request at time 0 and read from an empty case folder. The lane's
assertions now arm at the first reset, and the testbench gives its flags,
clocks and resets their values where they are declared. In signoff-lane-4
and signoff-est-2 gatesim passed from every start on both netlists and
failed only on the pending rows written for the old fault, which were then
removed::

   FAIL  gatesim      24 of 25 items passed, 1907 s
           fail pending/*: nothing fails under the pending row pnc_lane:gatesim:*: remove the row

Mutants
-------

The lane's benches caught 21 of 30 mutants in signoff-lane-1 and 23 of 30
from signoff-lane-2 on, against 26. The estimator's caught 27 of 30 and 20
of 20. The survivors are listed in the run's ``mutants/mutants.csv``.

Sign-off would replace a survivor that a proof shows equivalent, or that
falls in a class it sets aside (a memory's pins while idle, one address bit
inverted at every access). On the lane it never tries, because its prover
stops on the register arrays of the lane's RTL::

   note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
   note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

The row ``pnc_lane:mutants:all`` in ``signoff/pending`` therefore starts with
``tool:``. The verification record, section Stand-in proof of the lane's
survivors, gives the stand-in (``make mutant-proof-pnc_lane``): it proves
mutant 20 equivalent, finds 7, 11 and 12 different at a memory's pins or at
``rsb_out``, and gave no answer for 3, 13 and 18.

Not checked
-----------

DRC ran on 36 of the lane's 176 windows and 36 of the estimator's 96. The
memories have typical views only and no layout, so every path through them
and their power rest on estimates.
