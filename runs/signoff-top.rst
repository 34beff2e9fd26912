Top-level sign-off
==================

The sign-off command judged the routed top in whole runs, each as ``signoff
run signoff/mullano_pnc.toml --out build/signoff/full_mullano_pnc -j 4
--record``, with the partitions' abstracts, layouts and timing views of
block-route-4 (lane) and block-route-3 (estimator). Each run empties the
folder of the one before, so the figures of the earlier runs are those of
their logs.

================ ========== ========= ==============================================
Run              Layout     Verdict   Failed
================ ========== ========= ==============================================
signoff-top-1    route-11   stopped   structure, crossings, electrical, slack (in its
                                      first 20 checks)
signoff-top-2    route-13   stopped   crossings (in its first 16 checks)
signoff-top-3    eco-1      FAIL      drc, sdc, levels; 26 checks pass
signoff-top-4    eco-2      stopped   none of its first 9 checks; the flow's own
                                      report had found a pin over the slew limit
signoff-top-5    eco-3      stopped   ir; 25 checks passed before drc and levels
signoff-top-6    eco-4      OPEN      none; levels open for the lane; 28 pass
================ ========== ========= ==============================================


Findings and fixes
------------------

Signoff-top-1 judged route-11 before the RTL freeze. The register bus's
unused read bits and unread write bits were not listed, the reset crossing
failed because synthesis had merged the ``test_mode`` bypass into one cell
that left a path from ``rst_n`` around the synchronizer, six pins were over
the slew limit in the north channel, and setup and ``shift`` hold missed by
up to 32.6 ps::

   fail reset/rst_n: rst_n to u_rst.rst_gate_n: stage 1 of 2 (u_rst.rst_gate_n) must feed one flip-flop of its own clock and nothing else
   fail setup/func/SS: -0.03261 ns (at least 0), u_est/chw_free[1] to u_lane0/chw_ready[1]

The bus bits are now listed under ``[[allow]]`` with their reason, the
bypass passes a kit AND cell in the RTL, and every carrier has its own
port-gate register. The paths between ``clk`` and ``hclk`` registers lost
their hold check in ``shift``, and the scan ports their share of the period
in ``func`` (*Top routing*, section Routes 12 and 13 and the ECO).

Signoff-top-2 judged route-13. Setup, hold, slew and load passed at every
corner in both modes. The crossings check failed because the ``hclk`` scan
chains now end in ``u_ahb`` alone, and the ``other`` entry still named
``u_cdc.status_file``. The run was stopped so that the hold ECO could run
on the same layout.

Signoff-top-3 judged eco-1 in full, in 59 minutes. It failed three checks::

   fail rule/V6.S.1-2-3: 18706 of 'Min. spacing between V6 : 45nm' at (251.23, 169.83) in mullano_pnc
   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 61 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
   fail pnc_lane: no run of its own has judged this GDS

The V6 markers lay in the via stacks from the channel rails to the M7
straps, which the grid now builds with cuts at a 0.078 um pitch. The scan
and test ports now keep an outside budget of 50 ps in ``func``. The levels
check read no partition run, because signoff-lane-5 and signoff-est-3 were
running at the time on the same layouts. Every other check passed: gate
simulation from all four starts on both netlists (24 of 24), mutants 30 of
30 and 18 of 20, lines and branches covered 99.4% and 98.6%, static drop
1.22% on VDD and 1.28% on VSS against 2.0% with the bumps at a 50 um pitch,
LVS and the grid.

Signoff-top-4 was stopped in its first minutes, because the top's own limit
report of eco-2 held ``rebuffer15897/A`` at 268.9 ps against 250 ps. The
ECO now repairs slew and load in every round.

Signoff-top-5 judged eco-3. Setup, hold, slew, load, the SDC and the
crossings passed at every corner in both modes. With the partitions' runs in
place, sign-off counted each lane with 52.49 mW and the estimator with
14.43 mW for the first time, and the drop check failed::

   fail drop/VDD: 2.3913 % (at most 2), 16.7 mV at u_lane0 (67.176, 84.128)
   fail drop/VSS: 3.1907 % (at most 2), 22.3 mV at hold11959 (494.181, 54)

The run was stopped after gatesim and mutants had passed, so that the grid
could be mended. Eco-4 lays M8 and M9 straps of 2 um at pitches of 8 and
10 um, and a run of the power and drop checks alone on eco-4 (ir-try) read
1.31% on VDD and 1.68% on VSS.

Signoff-top-6 judged eco-4 in 56 minutes and ended in ``SIGNOFF OPEN
mullano_pnc: 28 passed; open: levels``. The levels check reads the lane's
run as open, and nothing else failed::

   OPEN  levels       1 of 2 items passed, 0 s
           fail pnc_lane: build/signoff/full_pnc_lane/report.json says OPEN [open: listed at the block's level]

DRC ran on 184 of the die's 918 windows and found no marker of the V6
spacing rule, nor of any other rule that sign-off judges.

================================= ==============
Figure                            signoff-top-6
================================= ==============
Setup slack, SS                   +71.5 ps
Hold slack, FF                    +16.2 ps
Clock latency, SS (mean)          434.5 ps
Clock skew                        39.0 ps
Port register skew                26.0 ps
Clock slew at TT                  26.4 ps
Power, workload, all levels       230.8 mW
Static drop, worst net            1.68% (VSS), 1.31% (VDD)
Lines, branches covered           99.4%, 98.6%
Mutants, main and control draw    30 of 30, 18 of 20
Gate simulation                   24 of 24 items
Cells of the top                  18,854
Cells of all levels (logic)       118,873
================================= ==============


Not checked
-----------

The top's timing in sign-off uses the partitions' Liberty views, and its
power and drop take the partitions' power from those views. Flat timing is
the project's own check (*Top routing*, flat-11). The levels check passes
only when both partitions pass, and the lane's run is open on its mutant
row.
