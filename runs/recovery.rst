Area and power recovery
=======================

Release 1.1 placed 156,602 cells for the 121,565 that synthesis wrote, and
drew 236.3 mW on the workload (runs cells-7 and release-2). This record
takes area and power back at their causes for release 1.2. Every figure is
measured against release 1.1's layouts, which run ref-3 built again from
commit 2b2ac6d in this machine's build folder. Its three final DEF files
gave the same cell counts as cells-7, and sign-off read the same setup and
hold at the top (run signoff-top-13: +40.4 ps and +9.7 ps).

Release 1.2 met the power and missed five targets. A second pass (section
*Second pass: hold padded to the margin*) found that the router's hold repair
had padded ends that already met its margin, and with the fixes that this
exposed it became release 1.2.1; with the kit's delay cells freed at the top
as well (section *Delay cells at the top*) it became release 1.2.2. A pass
on the top's timing between placements, with the fixes that it found in the
top's tree, its port buffers and its extraction, became release 1.2.3
(section *The top's timing between placements*). Release 1.2.4 gives the
partitions' views and the top's ECO the wires and the output budgets that
sign-off reads (section *Sign-off's wires and output budgets in the flow*).


Results
-------

=================================== ================ ================== ================== ================== ================== ====================
Figure                              Target           Release 1.1        Release 1.2        Release 1.2.2      Release 1.2.3      Release 1.2.4
                                                                        (release-3)        (hb-top-1)         (release-6)        (release-7)
=================================== ================ ================== ================== ================== ================== ====================
Placed cells, whole block           at most 145,000  156,602 (cells-7)  156,616 (cells-12) 145,532 (cells-14) 144,934 (cells-18) 144,920 (cells-20)
Hold buffers, lane                  below 5%         1,910, 6.6%        1,713, 6.0%        661, 2.4%          661, 2.4%          661, 2.4%
Hold buffers, estimator             below 5%         2,091, 7.9%        1,044, 4.0%        442, 1.7%          442, 1.7%          442, 1.7%
Hold buffers, top                   below 5%         3,810, 25.3%       4,594, 29.0%       1,020, 10.8%       942, 10.1%         924, 9.9%
Power on the workload, block        at most 224 mW   236.3 mW           157.3 mW           156.3 mW           155.9 mW           155.9 mW
Setup at SS, lane                   no lower         +46.8 ps           +46.0 ps           +49.4 ps           +49.4 ps           +49.4 ps
Setup at SS, estimator              no lower         +29.1 ps           +51.9 ps           +62.2 ps           +62.2 ps           +62.2 ps
Setup at SS, top                    no lower         +40.4 ps           +47.6 ps           +44.0 ps           +83.3 ps           +52.1 ps
Setup at SS, flat                   no lower         +14.8 ps (+21.4 ps +40.3 ps (flat-22) +45.4 ps (flat-24) +45.4 ps (flat-26) +54.7 ps (flat-27)
                                                     in sign-off's
                                                     count, flat-19)
Hold at FF, lane, est., top, flat   met              met                +10.4, +11.3,      +3.7, +5.0, +4.3,  +3.7, +5.0, +12.0, +3.7, +5.0, +10.1,
                                                                        +0.4, +8.0 ps      +4.5 ps            +4.5 ps            +3.7 ps
Timing moved by one setting, setup  below 15 ps each 12.6 ps, 5.6 ps    27.9 ps, 4.2 ps    30.7 ps, 2.9 ps    18.4 ps, 0.8 ps    2.1 ps, 2.0 ps
and hold in sign-off's reading                       (stab-8)           (stab-9)           (stab-13)          (stab-31)          (stab-36)
The same in the final stage's                                           20.8 ps, 0.4 ps    6.0 ps, 0.2 ps     23.2 ps, 0.6 ps    2.1 ps, 0.3 ps
reading
Verdicts                            same or better   OPEN, PASS, OPEN   OPEN, PASS, OPEN   OPEN, PASS, OPEN   OPEN, PASS, OPEN   OPEN, PASS, OPEN
=================================== ================ ================== ================== ================== ================== ====================

The figures of release 1.2.4 are those of run release-7, whose layouts are
byte for byte those of ties-2 (lane), rec-25 (estimator) and xr-4 (top) in
the working build, of the cell classes of those layouts (cells-20) and of
flat timing on them (flat-27). Its final stage's figure counts the outputs'
budgets as sign-off does (stab-36 against xr-2); in the timer's own count
the final stage reads +9.8 ps and -0.5 ps, all on outputs.

The figures of release 1.2.3 are those of run release-6, whose layouts are
byte for byte those of ties-2 (lane), rec-25 (estimator) and ext-3 (top) in
the working build, and of the cell classes of those layouts (cells-18).
The figures of release 1.2.2 are those of runs rec-25 (partitions) and
hb-top-1 (top) in the working build and of the sign-off runs on them
(signoff-lane-13, signoff-est-7, signoff-top-16); the release run release-5
built the same layouts again (release record). Release 1.2.1 (rec-25,
release-4) placed 146,463 cells, with 1,731 hold buffers (16.7%) at the top,
top setup +54.7 ps and hold +7.5 ps in sign-off, 156.7 mW, and sign-off's
setup moving 40.3 ps between the two densities (stab-12).

Hold buffers by path class and by master, before (cells-7, ref-3) and after
(cells-12):

======================== ================= ================= =================
Path class               ``pnc_lane``      ``pnc_est``       ``mullano_pnc``
======================== ================= ================= =================
Scan                     863 → 421         1,145 → 292       555 → 231
Pads (ports)             489 → 517         537 → 388         1,921 → 2,220
Register to register     325 → 494         400 → 35          -
Memories                 233 → 281         9 → 329           -
Partition outputs        -                 -                 1,057 → 1,759
Pass-through             -                 -                 211 → 335
Other                    -                 -                 66 → 48
All                      1,910 → 1,713     2,091 → 1,044     3,810 → 4,594
``BUFx2`` / ``BUFx4``    1,430 / 480 →     1,712 / 379 →     2,605 / 1,205 →
                         39 / 8            16 / 0            2,730 / 1,864
``HB1xp67``              0 → 1,335         0 → 855           0
``HB2xp67``              0 → 183           0 → 97            0
``HB3xp67``              0 → 73            0 → 16            0
``HB4xp67``              0 → 75            0 → 60            0
======================== ================= ================= =================



Delay cells for hold
--------------------

The flow's cell list barred every cell matching ``*xp*_ASAP7*``, and with
them the kit's delay cells ``HB1xp67`` to ``HB4xp67``. Hold repair then
built its pads from plain buffers. In ref-3 every hold buffer was a
``BUFx2`` or a ``BUFx4``.

================ ================ ================ ================
Master           ``pnc_lane``     ``pnc_est``      ``mullano_pnc``
================ ================ ================ ================
``BUFx2_R``      1,430            1,712            2,605
``BUFx4_R``      480              379              1,205
================ ================ ================ ================

The partitions now free the four RVT delay cells for hold repair alone and
bar them again at once, so that no other repair picks them. Run rec-1 laid
the lane out with them and nothing else changed. Detailed routing left no
violation, and sign-off's DRC, electrical, slack and clocks checks passed on
it (rec-1). It also showed the cost: hold repair had sized the
``rsb_in`` port buffers into ``HB1xp67`` cells, whose slow edges added setup
time at ``u_rsb``, and the lane's setup fell from +46.8 ps to +26.4 ps. Hold
repair therefore keeps a set setup slack on the paths that it pads
(``HOLD_SETUP_KEEP``, 42 ps in the lane and 30 ps in the estimator, the
release's sign-off setup in the flow's reading).

At the top the delay cells cost the pass-through inputs more than they
saved. In run rec-11 they cut the top's hold buffers from 3,810 to 3,127,
but sign-off read setup of +29.1 ps on ``rsb_in`` into ``u_rsb_west``
(rec-11), and with only ``HB1xp67`` and ``HB2xp67`` the flow's own
setup fell to +3.6 ps (rec-14). Release 1.2 kept plain buffers at the top (release
1.2.2 frees the delay cells there too, section Delay cells at the top). Every other
pattern stays barred: ``*x1p*`` and the remaining ``*xp*`` cells because no
run has tried them (the netlists of synthesis are frozen with them barred),
``SDF*`` and ``ICG*`` because scan flops and clock gates come only from the
scan swap and the RTL, ``DFFHQx4*`` and ``DFFLQ*`` because they have no scan
twin, and ``DHL*`` and ``DLL*`` because the design has no latch.


Clock-tree order of the scan chains
-----------------------------------

The chains were stitched by location right after placement, before the
clock tree existed, so neighbours in a chain often hung on different leaf
buffers, and hold repair padded the skew between those leaves in the shift
mode. ``flow/scan_order.tcl`` now reorders each chain after the tree is
built. It keeps each chain's flops and its end flops, groups the inner flops
by their leaf clock net, and takes the groups in the order of the location
stitch. It stops on any connection that it cannot trace.

======================================= ============ ============ ============
Figure (runs scan-order-1 and -2,       ``pnc_lane`` ``pnc_est``  top (own
release 1.1 flow otherwise)                                        chains)
======================================= ============ ============ ============
Links between different clock nets      2,339 → 509  3,579 → 751  1,194 → 591
Scan hold buffers                       863 → 186    1,145 → 253  555 → 292
Scan links, sum                         7,155 →      5,949 →      19,629 →
                                        11,765 um    12,188 um    17,489 um
======================================= ============ ============ ============

The chains get longer in wire because each chain keeps its own flops, so one
leaf's flops are no longer interleaved with other chains'. On release 1.2's
lane, whose tree came out with 454 buffers, the scan hold buffers are 421
(cells-12). The final netlists shift through every chain (section Scan shift
below).


Margins
-------

Each hold margin now comes from a measured drift: ``make slack-drift-LEVEL``
writes every end within 60 ps of failing at a repair stage and on the
extracted wires, and prints how far each end's slack moved. A margin must
cover the largest drop of an end that the stage padded, so the measurement
takes the ends under 20 ps at the stage.

============================ ================= ================= ============
Stage to extracted wires     Worst drop, hold  1st percentile    Run
                             at FF
============================ ================= ================= ============
Lane, global routes          6.1 ps            3.8 ps            drift-1
Lane, placement estimate     4.3 ps            1.9 ps            drift-1
Estimator, global routes     4.8 ps            2.5 ps            drift-1
Estimator, placement         3.5 ps            2.3 ps            drift-1
Top, placement estimate      8.4 ps            4.1 ps            drift-2
Top's extraction to sign-off 5.1 ps            -                 ports-1
(pass-through inputs)
============================ ================= ================= ============

======================================= ========= ======= =======================================
Margin                                  Release   Now     Measurement
                                        1.1
======================================= ========= ======= =======================================
Partition hold, clock tree stage        10 ps     0 ps    the global route stage repairs hold
                                                          again, so this stage fixes misses only
Partition hold, global route stage      10 ps     7 ps    6.1 ps worst drop (drift-1)
Partition setup repair                  5 ps      30 ps   raised to hold the lane's sign-off
                                                          setup (rec-9 and rec-12)
Setup kept by hold repair               none      42, 30, the release's sign-off setup in the
(lane, estimator, top)                            43 ps   flow's reading (rec-4 to rec-12)
Top hold, route stage                   20 ps     10 ps   8.4 ps worst drop (drift-2)
Top hold, ECO                           5 ps      7 ps    5.1 ps by which the flow reads the
                                                          pass-through inputs better than
                                                          sign-off (ports-1)
ECO's setup stop and margin             15 ps,    44 ps,  the top's sign-off floor of +40.4 ps,
                                        20 ps     46 ps   3.6 ps for the count and 2 ps for the
                                                          reroute, with the outputs counted as
                                                          sign-off does (ports-4, xr-2)
======================================= ========= ======= =======================================

Flat timing showed the partitions' own hold unchanged inside the top: the
worst lane end read +8.3 ps at FF alone and flat (flat-18), so no margin is
kept for flat timing inside a partition. The ECO's stop at 15 ps of setup
was kept for flat timing's reading of the east edge stage. Since flat
timing now counts the port budgets as sign-off does (section below), it
reads those outputs at +93.3 ps (flat-22). Release 1.2.4 replaced the stop
with one in sign-off's count (section Sign-off's wires and output budgets
in the flow).


Edge stages and the trunk
-------------------------

The edge stages were taken to be clocked late (18.4 ps at FF on top-route-2)
and to cause the hold buffers on ``rsb_in``. Run portreg-1 read the top's own
registers by station against their mean on the final layouts, midway between
early and late arrival:

=================== ======================= =======================
Station              Release 1.1 (ref-3),    rec-15
                     mean / max at FF        mean / max at FF
=================== ======================= =======================
``u_rsb_west``       +3.2 / +14.4 ps         +0.3 / +12.2 ps
``u_rsb_east``       -1.5 / +11.3 ps         +4.9 / +17.3 ps
``u_chs``            -0.8 / +10.5 ps         -2.9 / +6.4 ps
``u_cdc``            +0.1 / +9.8 ps          +1.6 / +9.1 ps
=================== ======================= =======================

The edge stages sit at the mean within a few ps, so a branch of their own
would gain little. The pads come from the derate instead: a port's budget
counts from the reference register's early arrival for hold and the capture
register's late arrival, with no shared path credited, so 5% on each side of
about 283 ps of latency at FF asks for some 28 ps of delay on every input
with a minimum budget of 0. On ``rsb_in`` the route stage's hold repair on
the placement's estimate added more than that. Sign-off read ``rsb_in``'s
hold at FF as +25.8 ps in release 1.1 (signoff-top-13) and +42.6 ps in
rec-16, so the pads also cost their setup. Leaving these inputs to the ECO,
which repairs them on the extracted wires, gave +60.4 ps of setup in
sign-off and 385 fewer hold buffers than rec-15 on the ungated partitions
(rec-19). On the gated partitions the ECO's first round then changed 4,494
nets, its reroutes missed setup by up to 218 ps, and after five rounds it
stood at -118.3 ps (rec-22), so the route stage pads these inputs again in
release 1.2 (rec-24: +47.6 ps in sign-off). No clock structure was changed
for the edge stages.

The trunk is balanced at SS, and at FF the estimator's registers run 17.0 ps
ahead of the top's own (flat-18). A plan to balance the estimator's branch
at FF went to an independent review (review-2), which found four faults:
the padding loop of the clock stage would undo it, the ECO half would
remove no buffer, and balancing at FF would break the estimator's 12 ps
minimum input budget at SS (+1.9 to -3.3 ps left of it), since that budget
assumes equal mean arrival at both corners. It proposed a midpoint with one
pad and a restated budget instead. Neither was built in this release, so the
estimator's outputs keep their hold buffers (354 and 193 on ``bc_taps`` and
``sts_solved`` in rec-11).


Output budgets in the flow and in sign-off
------------------------------------------

The top's flow and sign-off read the same budgets differently. Sign-off times
one corner in a session and counts a budget's late side from the reference
register's late arrival and its early side from its early arrival, with no
credit for a shared clock path. The router's timer takes the reference's
early arrival and the shared path's credit at output checks. Run ports-1
compared the worst ten paths of each port group on release 1.1's top:
inputs agreed within about 7 ps, while the outputs read 37 to 67 ps worse in
the flow at SS (``rsb_out[59]`` +31.5 ps against sign-off's +74.0 ps) and 19
to 40 ps worse at FF. Flat timing, run by the same timer with the reference
among the partitions' registers, read them worse again, so that the ECO
kept 15 ps of setup for it.

``flow/port_budgets.tcl`` now reads the constraints a second time with every
port delay counted from the clock's edge plus the reference register's
arrival of the session's one corner, as sign-off counts them. Flat timing
runs each corner in a session of its own with it, and ``make port-timing``
writes the top's port paths the same way. On rec-19, the outputs then read
within 7 ps of sign-off at both corners (run ports-2), most groups within 2
to 6 ps. The agreement within 2 ps that was aimed at was not reached: the
flow's and sign-off's extractions differ by a few ps on these paths, and the
fabric clock's ports (``ahb_*``) read 10 to 40 ps apart, which was not
examined. Release 1.1's layouts under the new count read a flat setup of
+21.4 ps at SS (flat-19), where the old count read +14.8 ps. The repair
stages still time with the router's own count, since they hold both corners
in one session.


Repair cells
------------

Run analysis-1 sorted release 1.1's 22,123 repair cells by kind, net and
the stage that added them (scripts of the analysis, outside the flow):

* The lane's 2,150 setup rebuffers and the estimator's 834 were all in place
  after placement. The placement stage repairs setup in the ``layout``
  mode, which times ``scan_en`` at the functional period, and 452 and 261
  of them build the scan enable's trees.
* The top's 3,334 slew, load and wire buffers were added on the global
  routes (2,852 of them), by the router's crosstalk cures on nets into and
  over the partitions, not by the 250 ps slew limit. They stand 24 to 37 um
  apart on the channel buses, where a ``BUFx4`` reaches 141 to 244 um on the
  layers of the bus plan within that limit. The buses run on the planned
  layers (80 to 92% of their wire on M2, M4 and M6).
* Synthesis leaves few nets over the limits: 29 data nets in the lane have
  33 to 56 loads, and layout put 26 repair cells on them.

Two fixes at these causes were tried and taken back (rec-20). With the
crosstalk cures off, the top's slew, load and wire buffers fell from 3,770
to 318, but its hold buffers rose from 3,786 to 5,887, because the repeaters
had been holding the hops' hold, and the top's cells stayed at 14,698
against 14,725. With the placement's setup repair in ``func``, the lane's
setup rebuffers fell from 2,150 to 1,762, but its tree came out with 394
buffers against 258 and its hold buffers rose to 1,469, for 28,032 cells
against 27,585. No repair setting was changed.


Clock trees and power
---------------------

Sign-off's power run on release 1.1's lane (signoff-lane-8) gave 53.7 mW,
of which 39.0 mW came from the six memories: 20.0 mW of the limits' fixed
powers and 19.0 mW from their Liberty views, which charge 1.345 pJ on every
clock edge whether the memory is used or not. Each memory's enable is high
in 2.2% (channel memories) to 7.6% (symbol buffer) of the workload's
cycles. Sign-off splits the lane's power by group:

==================================== =================== ===================
Group, lane (mW, TT, workload)       Release 1.1         Release 1.2
                                     (signoff-lane-8)    (signoff-lane-11)
==================================== =================== ===================
Clock network                        2.05                2.00
Registers                            5.57                5.52
Logic, repair and hold cells         7.09                6.35
Memories, Liberty views              18.97               1.55
Memories, fixed powers of the limits 20.00               20.00
Total (sign-off's ``power_mw``)      53.69               35.42
==================================== =================== ===================

In release 1.1, 2,446 of the lane's 5,186 registers (47.2%) sat behind a
clock gate, 2,380 of them behind one that is off for part of the workload
(analysis-1). Of the 2,740 ungated registers, 914 changed in under 5% of the
cycles (u_pnc 297, u_chmem 201, u_mmse_w 181). These were left as they are,
since together they draw 1.2 mW.

The memories were the cause, so each SRAM wrapper now gates its memory's
clock with the memory's enable (review-3 before it was built). The gate
passes an edge only in a cycle that enables the memory, which the memory
model ignores otherwise, so the function is unchanged: the locked benches,
the equivalence proofs and the gate-level runs pass (signoff-lane-11,
signoff-est-6). The lane fell from 53.7 to 35.4 mW and the estimator from
14.4 to 8.7 mW.

The lane's tree is 54 ps deeper than the estimator's in release 1.1
(analysis-1): its root ``BUFx8`` drives a 167.5 um net from the middle of the
lane, a leaf next to the clock pin is fed from 95 um away, and most lane
registers sit one level deeper. On the final layout the lane's insertion is
223 ps at SS against 250 ps (signoff-lane-11). The root was not changed.


Scan shift on the final netlists
--------------------------------

``make scan-sim`` now shifts the chains of each level's final netlist, the
one that the views hand off, with the hold buffers, the reordered chains and
the ECO's cells on the scan paths. On release 1.1's final netlists (run
scan-3) all 12, 10 and 66 chains passed, in 1.2 s, 1.3 s and 3.6 s, and each
cut copy failed on exactly one chain. On release 1.2's final netlists, with
the chains reordered and the memory gates in, all 12, 10 and 66 chains
passed again (release-3).


Second pass: hold padded to the margin
--------------------------------------

Release 1.2 left the placed cells, the hold shares of the lane and the top,
the lane's setup floor and the stability open. This pass began with the two
causes that its record named, the lane's tree and the top's ECO, and read
the top's hold buffers first.

**The lane's tree.** Three runs changed only the lane's tree or the
placement's repairs on release 1.2's lane (final stage's reading):

========================================== ======== ======== ========== ======== =======
Run                                        Tree     Skew     Latency    Hold     Cells
                                           buffers           at SS      buffers
========================================== ======== ======== ========== ======== =======
Release 1.2's lane (rec-21)                454      39.1 ps  231 to 271 1,713    28,670
Clusters of 24 sinks within 40 um (tree-1) 371      25.6 ps  272 to 297 1,886    28,744
Clusters of 32 sinks within 60 um (tree-2) 427      23.7 ps  290 to 314 1,388    28,257
Placement's repairs left virtual (tree-3)  384      26.2 ps  255 to 281 1,539    28,518
========================================== ======== ======== ========== ======== =======

Each of them moved the tree by more than it gained, and the clusters made it
30 to 45 ps deeper, which the top then has to match with its own registers.
None was kept.

**The router's hold repair pads ends that meet the margin.** A probe around
the first hold repair of release 1.2's top ECO (eco-probe-1) showed it
taking ``u_bcast.out_taps[80]`` from -4.2 ps to +70.1 ps and
``out_taps[6]``, which already stood at +14.8 ps over a 7 ps margin, to
+64.6 ps. On the same routed top (hold-1), the repair at a 7 ps margin added
4,069 buffers; padding only the 377 ends under the margin took 619 and left
+7.1 ps. The router's repair keeps slack in hand at ends that meet the
margin unless it is told otherwise. ``HOLD_REPAIR_ARGS`` now tells it so at
every level (tools guide), and the lane's hold buffers fell from 1,713 to
636 and the estimator's from 1,044 to 442 (hold-3).

**What the pads had hidden.** With ends padded just to the margin, every
difference between a stage's reading and sign-off's shows:

* Partitions: an end's hold at FF fell by up to 8.7 ps in the lane from the
  global routes to the extracted wires (drift-3), more than the 7 ps margin.
  ``flow/route_eco.tcl`` now checks hold on the extracted wires after
  detailed routing and, where it is under 3 ps, pads those ends and routes
  their nets again with the other cells held in place. Sign-off read the
  lane's hold 0.8 ps below the flow (hold-5), so 3 ps covers it. On the
  lane of place-func-1 it took hold from -1.8 ps to +3.6 ps with 9 buffers
  (route-eco-1); on release 1.2.1's partitions it found nothing to pad.
* The lane's setup: at 30 ps the lane's inner paths stood at +46.3 ps in
  sign-off (hold-3), under the floor of +46.8 ps. The router reads those
  paths about 6 ps worse than sign-off, so the lane's setup repair now aims at
  42 ps; sign-off then read +49.4 ps (hold-4), with 104 more cells.
* The top: sign-off clocks the top's own registers later at FF than the
  ECO's extraction reads them: 327.5 ps against 337.2 ps at
  ``u_bcast.out_taps[57]``, 3% over fourteen levels of the tree (hold-6).
  Both extract with the kit's rules; the two SPEF files of release 1.2.1's
  top give the tree's nets total capacitances 2% to 6% apart on its trunk
  levels and 18% apart on one leaf net (spef-compare-1), and the cause was
  not found. On commit 907728e, with the ECO's 7 ps margin, sign-off failed
  the top's hold at FF by 3.0 ps on 13 ends from the estimator into the
  broadcast station (hold-5), and at density 0.47 with a 12 ps margin by
  0.8 ps, 12.8 ps under the ECO's own reading (stab-11). The ECO now pads to
  15 ps and stops only at 13 ps or more.
* The pass-through inputs: the placement's estimate read ``rsb_in`` 30 to
  40 ps worse at FF than the extracted wires, and the pads that it asked for
  stood 23 to 47 ps over the margin at the end (``make port-timing`` on
  release 1.2's top).
  The repair and route stages leave them to the ECO again; it now pads them
  on the extracted wires and converges in its second round (hold-2,
  rec-25).

**The router's crosstalk cures.** At the top 3,565 of 12,681 cells were
repeaters that the router adds against crosstalk (hold-5's top), which no
limit of the project asks for and sign-off does not judge. Run cures-1 turned
them off: 329 slew, load and wire buffers were left, 420 more setup
rebuffers came in, and the top placed 9,936 cells. Release 1.2 had taken this
back (rec-20) because hold then rose by 2,100 buffers; with hold padded only
to the margin it rose by 117. The setting lives in ``tools/top_router.tcl``.

**Tried and taken back.**

* Setup repair in ``func`` at placement, where the ``layout`` mode times
  ``scan_en`` at the functional period (place-func-1): the lane's setup
  rebuffers fell from 2,086 to 1,887 and the block to 144,485 cells, but the
  lane's tree came out 30 ps deeper, the top's ECO took four rounds and its
  setup fell to +22.7 ps in the flow, on ``chs_tdest`` into ``u_chs``.
* The timing-driven placement's repairs left virtual in the partitions
  (place-virt-1): the lane read +38.3 ps, but the top's detailed routing
  left 798 violations and its ECO stood at -438.6 ps.
* The port budgets counted as sign-off counts them in the top's repair
  stages, with the slow corner's reference before setup repair and the fast
  corner's before hold repair (ports-3): a port delay has no corner, so the
  fast corner's budgets broke hold at SS, and the top ended with 15,357 cells
  and -264.1 ps of setup.

Runs hold-3 and hold-2 laid the top out against release 1.2's partition
views, because ``route-LEVEL`` writes no timing views; their top figures
are not used, and every later run built the views with ``views-LEVEL``
first, as ``make signoff`` does.

**Before and after (release 1.2, cells-12, against release 1.2.1, cells-13):**

======================== ================= ================= =================
Class                    ``pnc_lane``      ``pnc_est``       ``mullano_pnc``
======================== ================= ================= =================
Placed cells             28,670 → 27,682   26,068 → 25,399   15,868 → 10,336
Hold buffers             1,713 → 661       1,044 → 442       4,594 → 1,731
Slew, load and wire      19 → 20           4 → 4             3,379 → 329
buffers
Setup rebuffers          2,022 → 2,086     1,231 → 1,205     1,963 → 2,402
======================== ================= ================= =================

Hold buffers of release 1.2.1 by path class (cells-13): lane pads 325,
memories 157, register to register 91, scan 88; estimator pads 197,
memories 192, scan 35, register to register 18; top pads 1,099 (816 of them
``rsb_in`` into ``u_rsb_west``), pass-through 267, partition outputs 243,
scan 109, other 13.

**Stability.** Between the top at densities 0.45 (rec-25) and 0.47
(stab-12) the final stage's setup moved 14.7 ps (+34.9 against +20.2 ps)
and its hold 0.6 ps. Sign-off's setup moved 40.3 ps (+54.7 against
+14.4 ps) and its hold 6.5 ps (+7.5 against +1.0 ps). At 0.47 sign-off's
worst path runs from ``chs_tvalid`` into the clock gate
``u_chs.u_word_gate``: the input's budget counts from the reference
register, at 538 ps (rec-25) and 556 ps (stab-12) at SS, and the tree
brings the gate's clock 168 ps and 223 ps ahead of it, so the path's slack
follows where the tree builder puts the gate. The final stage reads this
path better than sign-off, which is why its own reading stays within 15 ps.
No fix was tried.


Delay cells at the top (release 1.2.2)
--------------------------------------

Release 1.2 kept plain buffers for the top's hold repair, because the delay
cells had cost the pass-through inputs setup while the route stage padded
them on the placement's estimate (rec-11, rec-14). In release 1.2.1 the ECO
pads those inputs on the extracted wires and keeps 43 ps of setup on the
paths that it pads, so run hb-top-1 freed the delay cells at the top as
well, on release 1.2.1's partitions:

=================================== ================== ==================
Figure                              Release 1.2.1      Release 1.2.2
                                    (rec-25, cells-13) (hb-top-1, cells-14)
=================================== ================== ==================
Top's placed cells                  10,336             9,405
Top's hold buffers                  1,731, 16.7%       1,020, 10.8%
``rsb_in`` pads into ``u_rsb_west`` 816                304
Top's setup rebuffers               2,402              2,084
Whole block                         146,463            145,532
Sign-off setup, hold at the top     +54.7 ps, +7.5 ps  +44.0 ps, +4.3 ps
Sign-off setup moved, density       40.3 ps, 6.5 ps    30.7 ps, 2.9 ps
0.45 against 0.47, and hold         (stab-12)          (stab-13)
=================================== ================== ==================

Of the 1,020 hold cells, 933 are delay cells (``HB1xp67`` 316, ``HB2xp67``
200, ``HB3xp67`` 269, ``HB4xp67`` 148). The top's setup in sign-off fell by
10.7 ps, to ``rsb_in`` into ``u_rsb_west``, and stays over release 1.1's
+40.4 ps. The ECO converged in its third round (second in rec-25).

The top's timing between placements (release 1.2.3)
---------------------------------------------------

Release 1.2.2 left the stability of the top's timing without a fix. This
pass read sign-off's worst paths at other densities, took three causes in
turn, and measured every step with ``signoff run --only slack`` on the top
at densities 0.43 to 0.49 (0.45 is the release's). Each cell gives setup
and hold in ps and the run.

=========================== ============= ============= ============= ============= =============
Flow                        0.43          0.45          0.47          0.48          0.49
=========================== ============= ============= ============= ============= =============
Release 1.2.2               +36.2, +2.0   +44.0, +4.3   +13.3, +1.4   not run       +39.1, +0.1
                            (stab-17)     (hb-top-1)    (stab-13)                   (stab-18)
SLVT clock gates            not run       +21.9, +8.5   +32.2, -2.0   not run       not run
                                          (gates-1)     (gates-2)
Tree balanced for skew      +27.5, +8.3   +59.3, +5.6   +49.5, +6.3   not run       +30.3, +10.8
alone                       (stab-16)     (tree-top-1)  (stab-14)                   (stab-15)
Port buffers in their       +47.5, +9.5   +64.7, +3.0   +57.8, +7.1   +37.6, +10.6  route failed
station's group             (stab-21)     (tree-top-2)  (stab-19)     (stab-20)     (stab-22)
Sign-off's extraction in    +24.3, +5.2   +77.5, +5.3   +57.6, +5.3   +69.7, +5.8   +62.3, +5.4
the ECO, margins 5 and 3    (stab-25)     (ext-1)       (stab-23)     (stab-24)     (stab-26)
Inputs' hold left to the    +29.9, +5.1   +82.5, +3.2   +64.6, +5.4   +83.7, +5.3   +64.1, +7.0
ECO                         (stab-28)     (ext-2)       (stab-27)     (stab-29)     (stab-30)
ECO margins 12 and 10       +40.1, +12.0  +83.3, +12.0  +64.9, +11.2  +75.2, +11.8  +64.1, +12.3
(release 1.2.3)             (stab-32)     (ext-3)       (stab-31)     (stab-33)     (stab-34)
=========================== ============= ============= ============= ============= =============

The rows from the tree balanced for skew alone down also share the lane's
memory tie cells from ext-1 on (ties-2); the estimator is rec-25's
throughout.

**The word gate's enable.** At 0.47 release 1.2.2's worst path ran from
``chs_tvalid`` into the clock gate ``u_chs.u_word_gate``, whose clock pin
the tree brings ahead of its registers by the gated branch. The kit's SLVT
gate needs 34 to 50 ps of setup on its enable at SS against 57 to 76 ps for
the RVT one that the RTL names, so gates-1 and gates-2 gave the top's five
gates the SLVT flavour in the clock stage. That path left the worst list,
but the whole tree came out anew: the ingress registers behind the gate
captured ``chs_tdest`` 59 ps ahead of the reference register at 0.45, and
hold failed at 0.47. Taken back. The tree builder's own option to copy clock
gates copied none at the top (clone-1).

**Skew on purpose at the port registers.** The top's tree was built for the
data paths, with 31 to 75 ps of skew, where the partitions' trees are
balanced for skew alone. Sign-off counts every port budget from the port
registers' mean arrival, so skew on purpose at a port register moves that
port's slack, and moves it again with the next placement. The top's tree is
now balanced for skew alone (``TOP_CTS_ARGS`` in the tools' make include).
Its skew at SS came out at 51 to 55 ps, and the pair 0.45 and 0.47 moved
9.8 ps, but 0.43 and 0.49 read +27.5 and +30.3 ps.

**Port buffers outside their stations.** At 0.49 two hold cells on
``rsb_in[151]`` stood 38 um from their port and register and read 47 ps
more hold at FF than the ECO's margin. Legalization keeps every cell out of
a region unless it is in the region's group, and repair adds a buffer to a
group only where the buffer drives a member: the west stage's port buffers
stood in the 0.5 um column between the die's edge and the station's
region, and the hold cells between them and the ports went above or below
it. The repair, route and ECO stages now put each chain of buffers between
a port and a station's register into the station's group before
legalizing (294 port buffers in tree-top-2's repair stage). A first rule
that joined every buffer next to a member pulled the buses' repeaters into
the stations' boxes and missed setup by 396 ps (groups-1). At 0.49 the
ECO's second round then left seven routing violations and the flow stopped
(stab-22).

**The flow's extraction.** Sign-off read the top's hold at FF up to 14 ps
below the final stage (ties-2: +0.04 ps against +14.1 ps). The router's
timer gave sign-off's figure to within 0.03 ps from sign-off's own SPEF
(rc-check-2), and sign-off's capture clock came out 10.6 ps later in it.
Sign-off extracts with OpenROAD from the DEF, and the router's own
extraction is another program: with the kit's rules and via resistances in
both (rc-check-1) it lumps and couples the wires otherwise. The top's ECO and
final stage now extract with OpenROAD from the DEF (``flow/extract.tcl``),
whose SPEF equals sign-off's but for its date line, and the final stage
reads +5.3 ps of hold where sign-off does (ext-1). Hold then stays within
1.1 ps over the five densities.

**Input ports padded on the placement's estimate.** At 0.43 three hold
buffers on ``chs_tdest[1]`` from the route stage stood 22 ps over the
margin on the final wires and left the input +24.3 ps of setup (stab-25).
As for the pass-through inputs before (hold-2), the repair and route stages
now leave the hold of every input port to the ECO.

**The ECO's margins.** With sign-off's extraction the ECO stopped at 3 ps
and padded to 5 ps (ext-1, ext-2), and the top placed 811 hold buffers.
Flat timing then read hold at FF at -4.1 ps on ``chs_tuser[2]``
(flat-25): it counts the input budgets from a reference register that can
sit in a partition, 7.7 ps earlier than the top's own. The ECO stops at
10 ps and pads to 12 ps (ext-3), and flat hold at FF is +4.5 ps (flat-26).

What is left of the target: the pair 0.45 and 0.47 moves 18.4 ps in setup
and 0.8 ps in hold, and over the five densities setup reads +40.1 to
+83.3 ps. The worst paths are now the ingress inputs ``chs_tdest`` and
``chs_tuser`` into ``u_chs.word_flag``. Their registers capture about 40 ps
ahead of the reference register's late arrival, which is the 5% derate on
the clock paths that they do not share with it (gate-lat-1: the gated
branches' mean arrival lies within 9.3 ps of the top's), and their delay
follows where repair puts their decode logic and hold cells.

=================================== ==================== ====================
Figure                              Release 1.2.2        Release 1.2.3
                                    (hb-top-1, cells-14) (ext-3, cells-18)
=================================== ==================== ====================
Lane's placed cells                 27,682               27,558 (ties-2)
Top's placed cells                  9,405                9,303
Top's hold buffers                  1,020, 10.8%         942, 10.1%
Input-port pads at the top          304 on ``rsb_in``    525, 425 on
                                                         ``rsb_in``
Whole block                         145,532              144,934
Sign-off setup, hold at the top     +44.0 ps, +4.3 ps    +83.3 ps, +12.0 ps
Final stage's hold at FF            +15.3 ps             +12.1 ps
Flat setup at SS, hold at FF        +45.4 ps, +4.5 ps    +45.4 ps, +4.5 ps
=================================== ==================== ====================

The lane shares one tie cell among the 32 tied write-data inputs of each
symbol memory on the routed layout (``flow/detail_route.tcl``), 128 tie
cells before and four after. Shared before placement repair, the same
change moved the lane's whole placement and added 1,065 setup rebuffers
(ties-1). The lane's sign-off on ties-2 read setup +49.4 ps and hold
+3.7 ps, as before (signoff-lane-15).


Sign-off's wires and output budgets in the flow (release 1.2.4)
----------------------------------------------------------------

The top's sign-off times the partitions through their Liberty views, and
those were written from the router's own extraction of each partition. Run
views-extract-1 wrote the views again, one corner a session, from
OpenROAD's extraction of the same DEF files, which equals sign-off's SPEF
line for line. The lane's FF view then asked up to 4.6 ps more hold at its
inputs (2.0 ps on average), and sign-off read the top's hold at +9.7 ps on
``u_est/bc_taps[76]`` where the flow's views had given +12.0 ps. The
partitions' hold ECO and final stage now take OpenROAD's extraction of the
routed DEF, as the top's did since release 1.2.3. Their layouts came out
byte for byte as before: the ECO read 3.7 ps in the lane and 5.1 ps in the
estimator, sign-off's own figures, and padded nothing. The views, flat
timing and the hand-off SPEF changed with the parasitics. The hand-off SDC
had read the top's hold at FF 7.1 ps below sign-off (views-9), because the
views step extracted the top once more with the router. It now copies the
top's final SPEF and reads +10.1 ps, as sign-off does (views-10).

Placed against the new views, the top came out with 9,480 cells and the
block with 145,111 (xr-1, cells-19). Its ECO had put 191 buffers on three
outputs that it read at +9.3 ps, ``rsb_out[76]`` the worst, where sign-off
read every output above +100 ps. The router's timer counts an output budget
from the reference register's early arrival, with credit for the clock path
that the reference shares with the launching register (section Output
budgets in the flow and in sign-off). The repair stages kept that count
because they hold both corners in one session, and one corner's reference
arrival cannot stand for the other's (ports-3).

Setup, though, binds at SS alone. Before it repairs or judges setup, the
ECO now reads the outputs' late budgets again from the SS reference
register's late arrival (``signoff_output_budgets`` in
``flow/port_budgets.tcl``). The early budgets and the inputs keep the
constraints' reference, since the two counts read the inputs alike. The
worst ten outputs then read 3.1 ps under the port report, by the reference
register that each count picks (ports-4), and the worst output 3.6 ps under
sign-off (xr-2). The ECO repairs setup to 46 ps and stops at 44 ps in this
count, the top's sign-off floor of +40.4 ps with 3.6 ps for the count and
2 ps for the reroute (``ECO_SETUP_MARGIN`` and ``ECO_SETUP_STOP``). Before,
it repaired to 20 ps and stopped at 15 ps in the timer's count. That held
the outputs 37 to 67 ps above sign-off's need, and would have let an input
or an inner path end 25 ps under the floor.

=========================== ============= ============= ============= ============= =============
Flow                        0.43          0.45          0.47          0.48          0.49
=========================== ============= ============= ============= ============= =============
Release 1.2.3               +40.1, +12.0  +83.3, +12.0  +64.9, +11.2  +75.2, +11.8  +64.1, +12.3
                            (stab-32)     (ext-3)       (stab-31)     (stab-33)     (stab-34)
Outputs counted as sign-off +54.7, +12.0  +52.1, +10.1  +50.0, +12.2  +68.1, +10.7  +51.9, +12.2
does (release 1.2.4)        (stab-35)     (xr-2)        (stab-36)     (stab-37)     (stab-38)
=========================== ============= ============= ============= ============= =============

Each cell gives sign-off's setup and hold of the top in ps (``signoff run
--only slack``) and the run. The worst paths are now the pass-through
outputs ``rsb_out`` from ``u_rsb_east`` at 0.45 to 0.49 and ``chs_tuser``
into ``u_chs.word_flag`` at 0.43. The ECO holds setup at its floor, so the
pair 0.45 and 0.47 moves 2.1 ps in setup and 2.0 ps in hold. A layout whose
worst path comes out above the floor without repair reads higher: at 0.48
the worst output stood at +68.1 ps, 16.0 ps over 0.45's and 18.1 ps over
0.47's.

=================================== ==================== ====================
Figure                              Release 1.2.3        Release 1.2.4
                                    (ext-3, cells-18)    (xr-4, cells-20)
=================================== ==================== ====================
Top's placed cells                  9,303                9,289
Top's setup rebuffering             2,084                2,046
Top's hold buffers                  942, 10.1%           924, 9.9%
Input-port pads at the top          525, 425 on          576, 476 on
                                    ``rsb_in``           ``rsb_in``
Whole block                         144,934              144,920
Sign-off setup, hold at the top     +83.3 ps, +12.0 ps   +52.1 ps, +10.1 ps
Flat setup at SS, hold at FF        +45.4 ps, +4.5 ps    +54.7 ps, +3.7 ps
=================================== ==================== ====================

Flat timing's worst hold at FF is now the lane's own worst end, +3.7 ps,
which sign-off reads too (flat-27, signoff-lane-18); the router's
extraction had read it at +4.5 ps. The final stage's own count still reads
the top's outputs the timer's way, +9.8 ps at SS, and writes the setup in
sign-off's count beside it (+48.5 ps in xr-4). The repair and route stages
before the ECO keep the timer's count.


What stayed open
----------------

Release 1.2.4 meets the placed cells (144,920 against 145,000), the power,
the hold shares of both partitions, every setup floor and hold at every
level and flat, and the stability on the pair that it has been measured on
since release 1.1 (2.1 ps and 2.0 ps between densities 0.45 and 0.47). Two
items stay in ``signoff/pending`` with their figures and causes. The top's
hold share is 9.9% against below 5%: with the specification's minimum input
budget of 0, each pad input needs about 28 ps at FF for the derate on the
latency, so the input ports alone take 576 hold cells (6.2% of the top),
and the ECO pads to 12 ps because flat timing counts the input budgets from
a reference register that can sit in a partition. The stability is met on
its pair but not over every pair of densities tried: setup reads +50.0 to
+68.1 ps over 0.43 to 0.49, since the ECO holds a floor and a layout whose
worst output needs no repair reads higher, while hold stays within 2.1 ps.
Each of the two has had three or more different fixes, recorded above and
in the earlier sections.

Not done in release 1.2.4: the estimator's branch balanced at a midpoint
with its budget restated (review-2), a stronger root for the lane's tree,
gating for the 914 idle ungated lane registers, sign-off's count of the
output budgets in the repair and route stages before the ECO, the decode of
``chs_tdest`` and ``chs_tuser`` ahead of the ingress registers, and any
analysis of crosstalk now that the top's cures are off. Release 1.2.3
placed 144,934 cells, with the stability missed at 18.4 ps, and release
1.2.2 missed the placed cells (145,532).


Release 1.2 at its end
----------------------

Of the targets of this job, release 1.2 meets the power, the estimator's
hold share, the setup floors of the estimator, the top and flat timing, and
hold everywhere. It misses five, each in ``signoff/pending`` with its figure
and cause: the placed cells (156,616 against 145,000), the lane's and the
top's hold shares (6.0% and 29.0% against 5%), the lane's setup
(+46.0 ps against +46.8 ps), and the stability of the top's timing
(stab-9: between densities 0.45 and 0.47 the final stage's setup moved
20.8 ps and sign-off's 27.9 ps, against 15 ps).

The gated memories' netlists placed the partitions anew, and the lane's
tree came out with 454 buffers and 39 ps of skew, where release 1.1's had
258 and 25 ps. That undid the lane's gains in hold buffers (1,071 on the
ungated lane of rec-13, 1,713 now), and the top, balanced to lanes 27 ps
shallower, placed 4,594 hold buffers. The top's ECO reroutes its repaired
nets with detours that miss setup by 100 to 220 ps before it converges
(rec-22, rec-24, stab-9), so the top's result swings with any change before
it. These two, the tree builder's spread on the lane and the ECO's
reroutes, are the first causes for the next release.

Not done in release 1.2: the estimator's branch balanced at a midpoint with
its budget restated (review-2), a stronger root for the lane's tree, gating
for the 914 idle ungated lane registers, the repair stages' own timing with
sign-off's port budgets (they hold both corners in one session), and the
crosstalk cures, which were tried off and taken back. Sign-off's power adds
the memories' Liberty power to the limits' fixed power, so the memories'
20 mW a lane stays whatever the gates save.
