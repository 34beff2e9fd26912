Top-level bus plan
==================

The top level ``mullano_pnc`` joins the five partitions with buses that it
registers in its own stations. Every hop of a bus runs from one register to
the next in one ``clk`` period, so a bus's latency is its number of
registers, counted from the output register in the sending partition to the
input register in the receiving one. The buses share the channels with the
clock trunk and the rails of the top's own cells.

The figures come from these runs:

* rec-25, the top's back end of release 1.2.1 on its final partitions,
  made with ``make route-mullano_pnc``. The top is placed at a density of
  0.45 with the stations of section Stations held to regions, its ``clk``
  trunk is balanced to the partitions' mean register latency, hold is
  repaired before routing on the placement's estimate with a 10 ps margin,
  except on the pass-through inputs, and the ECO stage (``10_eco``) trims
  the trunk and repairs timing on the extracted wires, hold to a 15 ps
  margin, until setup at SS has 15 ps to spare and hold at FF 13 ps. The
  router's crosstalk repeaters are off at the top. Its M7 supply straps
  stand 5.4 um apart, with two more ground straps over the east strip
  (section Supply grid).
* bus-report-6, ``scripts/bus_report.py`` on rec-25's final DEF, which
  gives the station places and the wire of each bus by layer.
* flat-23, flat timing of rec-25 with both partitions (``make
  flat-timing``). Its ``[hops]`` section gives the worst slack of every hop
  and its ``[clock]`` section the mean clock arrival of each partition's
  registers.
* sim-unit-4, the bus-unit testbench ``top_bus_tb`` on the final RTL
  (``make sim-unit-top_bus_tb``, 689 checks passed), and the workload run of
  the top testbench in the sign-off run signoff-est-4.
* signoff-top-15, the sign-off run of rec-25, which gives the static
  drop of each rail (section Supply grid).


Buses
-----

================ ===== ================================================ ============
Bus              Bits  Path                                             Latency
================ ===== ================================================ ============
gather (each of  54    lane *c* ``gth_*`` (south edge), ``u_gather<c>`` 3, bound 4
four lanes)            (south channel), ``u_est`` ``gth<c>_*``
broadcast        101   ``u_est`` ``bc_*`` (north edge), ``u_bcast``     3, bound 4
                       (north channel), all four lanes' ``bc_*`` in
                       the same cycle
channel write    79    ``u_chs`` ingress, ``u_chw_west`` to lanes 0 and 3 to lanes 0
                       1, ``u_chw_east`` to lanes 2 and 3 and the       and 1, 4 to
                       estimator (north channel)                        the others
                                                                        (RTL)
free flags       24    each lane's ``chw_free`` and the estimator's to  1 (RTL)
                       ``u_chs``, and the estimator's flags, inverted,
                       to each lane's ``chw_ready``
configuration    72    ``u_cdc.cfg_main`` to each lane's ``cfg_*``, 18  held
                       bits a lane
status           320   each lane's ``sts_*`` (64 bits) and the          held
                       estimator's ``sts_solved`` to
                       ``u_cdc.sts_snapshot``
pass-through     272   west edge, ``u_rsb_west``, ``u_lane0``,          6, bound 7
                       ``u_lane1``, ``u_est`` (buffers only),
                       ``u_lane2``, ``u_lane3``, ``u_rsb_east``, east
                       edge
reset copies     6     ``u_rst.lane_rst_n[c]``, ``u_rst.est_rst_n`` and 1 (RTL)
                       ``u_rst.top_rst_n``, one register for each
                       partition and one for the top's own logic
clock            1     ``clk`` trunk in the south channel (section
                       Clock)
================ ===== ================================================ ============

The bus-unit testbench measured 3 cycles of gather and broadcast latency for
every lane, port register to port register, and 6 cycles of pass-through
latency edge to edge (sim-unit-4). The workload run of the top testbench
reads the same 6 cycles (``bench_rsb_latency`` in signoff-est-4). The
latencies marked RTL are counted from the RTL and were not measured by a
run. The channel-write latency counts the ingress register, the stations
and the lane's or estimator's input register. It has no bound, because
``chs_tready`` holds the stream. The configuration and status words are held
while their handshakes cross between ``clk`` and ``hclk``, so each hop there
has a full period but no latency of its own.


Stations
--------

The gather stations and the pass-through edge stages are held to placement
regions, as are each carrier's port gates and its port-gate register
``u_rst.port_open[c]`` (*Floorplan*, section Running the flow). The
broadcast and channel-write stations, the ingress, the register block and
the clock-domain crossing are left to the placer. The table gives the
region of each held station (the placement log of rec-25) and the x and y
of 90% of each station's cells (bus-report-6), in um. The estimator
spans x = 228.1 to 281.2 um, lane 1 ends at 223.8 um, lane 2 begins at
285.6 um and lane 3 at 391.4 um.

============== ===== ============== ============== ===============================
Station        Cells x              y              Region (x by y)
============== ===== ============== ============== ===============================
``u_gather0``  55    155.7 to 167.2 5.4 to 8.6     144.4 to 168.4 by 5.3 to 9.5
``u_gather1``  55    198.3 to 220.5 5.7 to 8.6     197.7 to 221.7 by 5.3 to 9.5
``u_gather2``  55    280.1 to 291.2 5.4 to 8.6     279.7 to 303.7 by 5.3 to 9.5
``u_gather3``  54    332.7 to 344.6 5.7 to 8.6     332.3 to 356.3 by 5.3 to 9.5
``u_bcast``    102   240.8 to 256.6 161.5 to 170.6 placer
``u_chs``      403   3.9 to 133.1   161.2 to 170.9 placer
``u_chw_west`` 158   34.1 to 131.3  161.7 to 170.4 placer
``u_chw_east`` 79    141.8 to 207.2 161.2 to 168.2 placer
``u_rsb_west`` 272   1.8 to 13.4    44.3 to 80.7   0.5 to 15.9 by 22.9 to 103.0
``u_rsb_east`` 272   494.0 to 500.9 42.9 to 81.0   493.4 to 502.5 by 22.9 to 103.0
``u_rst``      26    5.4 to 439.9   7.6 to 169.0   ``port_open`` registers in the
                                                   north port-gate regions
``u_cdc``      1,248 112.8 to 352.1 162.0 to 170.9 placer
``u_ahb``      182   139.9 to 215.6 166.6 to 171.2 placer
============== ===== ============== ============== ===============================

Each gather region is 24 um wide and centred halfway between lane *c*'s
gather pins and the estimator's ``gth<c>`` pins, so the four stations no
longer crowd below the estimator. ``u_gather0`` sits below the west half of
lane 1, ``u_gather1`` below its east end, ``u_gather2`` at the west edge of
lane 2 and ``u_gather3`` below the middle of lane 2, so each gather path is
split into two hops of about the same length. The gather regions take the
upper half of the south channel, next to the partitions' pins, and each
carrier's input port gates are held to a box 8 um wide at its pins in the
lower half (y = 0.5 to 4.8 um). In top-route-3 both used the channel's full
height, the boxes of ``u_gather0`` and carrier 1's port gates met in x, and
its sign-off run (signoff-top-7, stopped) found three cells outside their
regions.

The edge stages' regions fill the west and east strips in x and reach 20 um
beyond the bus pins (y = 42.9 to 83.0 um) to the north and south. Held to
the pins' span alone, in top-route-5, the east stage and its hold buffers
stood east of the last column of ground bumps (x = 462.5 um), and the
sign-off run of that layout (signoff-top-8, stopped) read a static drop of
2.18% on VSS at one of the stage's clock buffers. Held over the strips'
full height, in top-route-6, the stages' wires crowded the strips, and the
run was stopped with 33,036 routing violations (run record *Closure*,
section Final layouts). The east stage's region still lies wholly east of
that column, and the drop there is still over its limit (section Supply
grid).

``u_chw_east`` still sits over lane 1 rather than between lanes 2 and 3, and
the register block and the crossing unit (``u_cdc``, ``u_ahb``) are placed
along the north channel, not in the west strip that the floorplan names for
them. ``u_rst`` spreads over both channels, because its port-gate registers
are held in the north channel and the partitions' reset copies sit in the
south channel.

Regions for every station, the broadcast and channel-write stations
included, left 35,485 routing violations in run exp-4 (run record
*Closure*), and route-4 had already overflowed the north channel with
a region for ``u_bcast`` alone, so those stations stay with the placer.


Routing
-------

The top routes signals on M2 to M7 and clocks on M4 to M7. Each partition's
abstract claims M1 to M6 over its whole outline, so a wire crosses a
partition on vertical M7 alone, and horizontal wires run only in the two
channels and the strips. M8 and M9 carry the supplies and no signal. Vias are
kept off the partitions' edge pins (V5 and V6 are blocked 0.3 um deep along
the north and south edges), because the pins sit on every second M5 track,
which is too close for a via stack on each. Every pin is reached by an M5
stub from the channel.

The north channel carries the broadcast, channel-write, configuration and
status buses side by side and is 11.822 um wide. The east strip, 10.044 um
wide, holds the east bus stage between ``u_lane3``'s outputs and the ports.
Rec-25 ended global routing without overflow, before and after the repair
on its wires, and detailed routing with no violation.

The ECO stage then works on the extracted wires. Its first round pads each
partition's branch of the ``clk`` trunk that the extracted wires leave early
(section Clock), repairs slew and load, hold with a 15 ps margin, and setup
with 20 ps to spare for the reroute. The hold repair pads only the ends
under its margin, the pass-through inputs among them, which the stages
before it leave alone because the placement's estimate read their hold 30
to 40 ps worse than the extracted wires. Every later round starts from the
rerouted wires and stops the ECO once setup at SS has 15 ps to spare, hold
at FF 13 ps and no pin is over its slew or load limit. The hold figures
cover sign-off, which clocks the top's own registers 9.7 to 12.8 ps later at
FF than this extraction (run record *Area and power recovery*). The 15 ps of
setup were kept for flat timing, which on top-route-4 read ``rsb_out[181]``
at -15.6 ps where the ECO read +3.2 ps (flat-14); flat timing now counts the
port budgets as sign-off does. In rec-25 the ECO routed again the 1,776
nets that its first round had changed, with no violation left, and its
second round met setup at SS by 34.9 ps and hold at FF by 14.3 ps with no
pin over its slew or load limit.

Wire of each bus in rec-25, by layer (bus-report-6, um):

============= ===== ===== ===== ===== ===== ===== =====
Bus           Nets  M2    M3    M4    M5    M6    M7
============= ===== ===== ===== ===== ===== ===== =====
gather        432   3,571 383   9,143 855   5,034 218
broadcast     493   5,974 1,371 7,906 1,868 4,752 301
channel write 365   7,605 1,466 6,774 1,190 4,267 387
free flags    24    379   70    472   98    168   18
configuration 72    1,099 251   1,036 274   598   68
status        320   3,830 628   4,784 1,527 1,809 219
pass-through  1,632 687   787   2,955 1,675 6,572 1,827
reset copies  5     2     5     103   8     55    2
clock         5     0     0     3     18    0     0
============= ===== ===== ===== ===== ===== ===== =====

The nets are those that reach the partitions' pins of each bus. The
pass-through bus crosses the 4.32 um gaps on M6, at the height of its pins.
The other buses leave the partitions on M5 and run along the channels on M2,
M4 and M6, with 1,213 um on M7 beside the pass-through bus's 1,827 um. Where
on the die a bus's wire lies was not examined.


Hop timing
----------

Flat timing (flat-23) links the final netlists of the top and of both
partitions, reads the top's parasitics and one set for each partition
instance, and times every path across the levels with the top's
constraints, one corner a session, with the port budgets counted as
sign-off counts them. The table gives the worst slack of each hop, in ps, in
the ``func`` mode.

================================================ ======== ======== ======== ========
Hop                                              Setup SS Hold SS  Setup FF Hold FF
================================================ ======== ======== ======== ========
gather, lane 0 to ``u_gather0``                  345.0    102.8    610.9    37.4
gather, ``u_gather0`` to estimator               299.2    134.4    577.4    87.0
gather, lane 1 to ``u_gather1``                  466.9    81.6     667.7    24.1
gather, ``u_gather1`` to estimator               371.9    90.6     602.1    59.4
gather, lane 2 to ``u_gather2``                  487.4    70.7     681.4    14.2
gather, ``u_gather2`` to estimator               421.1    103.8    621.4    68.6
gather, lane 3 to ``u_gather3``                  363.5    83.2     626.5    20.6
gather, ``u_gather3`` to estimator               278.2    147.4    563.6    94.6
broadcast, estimator to ``u_bcast``              394.4    68.5     616.8    14.2
broadcast, ``u_bcast`` to lane 0                 163.3    216.6    477.3    102.9
broadcast, ``u_bcast`` to lane 1                 238.0    175.0    512.9    73.8
broadcast, ``u_bcast`` to lane 2                 248.4    200.3    539.7    97.8
broadcast, ``u_bcast`` to lane 3                 179.6    271.2    503.9    150.5
channel write, ingress to ``u_chw_west``         638.2    44.7     754.6    17.5
channel write, ``u_chw_west`` to ``u_chw_east``  351.0    100.7    606.2    38.7
channel write, ``u_chw_west`` to lane 0          295.5    105.6    591.5    33.4
channel write, ``u_chw_west`` to lane 1          229.3    182.4    550.4    61.0
channel write, ``u_chw_east`` to lane 2          253.0    238.5    534.7    111.1
channel write, ``u_chw_east`` to lane 3          194.9    305.6    483.7    155.9
channel write, ``u_chw_east`` to estimator       285.6    130.8    556.4    66.7
free flags, lane 0 to ingress                    556.8    86.7     700.8    42.3
free flags, lane 1 to ingress                    583.6    64.6     714.6    28.8
free flags, lane 2 to ingress                    462.0    145.7    657.0    78.2
free flags, lane 3 to ingress                    335.0    277.3    576.9    153.0
free flags, estimator to ingress                 126.9    90.1     495.7    31.1
free flags, estimator to lane 0                  138.4    432.4    501.6    205.0
free flags, estimator to lane 1                  331.3    314.1    596.9    142.5
free flags, estimator to lane 2                  296.3    356.2    582.0    159.3
free flags, estimator to lane 3                  126.9    449.3    495.7    209.8
configuration, to lane 0                         364.9    190.8    618.8    74.0
configuration, to lane 1                         431.6    136.6    657.4    46.7
configuration, to lane 2                         235.7    262.5    546.6    124.8
configuration, to lane 3                         204.0    256.1    512.6    123.1
status, from lane 0                              408.5    72.3     639.8    27.2
status, from lane 1                              439.8    55.0     667.8    15.0
status, from lane 2                              338.5    50.4     604.7    13.6
status, from lane 3                              200.5    69.0     521.9    16.1
status, from estimator                           531.1    68.1     699.3    13.7
pass-through, west edge to ``u_rsb_west``        44.3     54.2     223.2    9.3
pass-through, ``u_rsb_west`` to lane 0           350.6    93.5     623.2    37.6
pass-through, lane 0 to lane 1                   465.9    126.1    655.0    59.5
pass-through, lane 1 through estimator to lane 2 332.5    215.5    585.9    105.4
pass-through, lane 2 to lane 3                   477.3    116.9    662.5    53.1
pass-through, lane 3 to ``u_rsb_east``           498.7    49.3     685.4    19.0
pass-through, ``u_rsb_east`` to east edge        90.9     134.5    230.9    64.7
reset copy, to lane 0                            496.4    161.3    695.5    47.8
reset copy, to lane 1                            506.2    149.4    689.3    52.0
reset copy, to lane 2                            538.3    125.0    693.4    50.8
reset copy, to lane 3                            423.9    222.8    640.0    96.6
reset copy, to estimator                         181.7    202.9    474.9    117.7
reset copy, to the top's own logic               247.8    130.1    499.6    74.2
================================================ ======== ======== ======== ========

Every hop meets setup and hold at both corners, and every hop has its worst
hold at FF. The worst hop of each bus, in ps, with setup at SS and hold at
FF:

============= ======== ================================ ======= ================================
Bus           Setup SS Hop                              Hold FF Hop
============= ======== ================================ ======= ================================
gather        278.2    ``u_gather3`` to estimator       14.2    lane 2 to ``u_gather2``
broadcast     163.3    ``u_bcast`` to lane 0            14.2    estimator to ``u_bcast``
channel write 194.9    ``u_chw_east`` to lane 3         17.5    ingress to ``u_chw_west``
free flags    126.9    estimator to ingress             28.8    lane 1 to ingress
configuration 204.0    to lane 3                        46.7    to lane 1
status        200.5    from lane 3                      13.6    from lane 2
pass-through  44.3     west edge to ``u_rsb_west``      9.3     west edge to ``u_rsb_west``
reset copies  181.7    to the estimator                 47.8    to lane 0
============= ======== ================================ ======= ================================

The pass-through hops at the edges have the least setup slack at SS, 44.3 ps
from the west edge into ``u_rsb_west`` and 90.9 ps from ``u_rsb_east`` to
the east edge, because each port leaves 485 ps of the period outside the
die. The estimator's free flags follow, 126.9 ps to the ingress ``u_chs``
and to lane 3. The flags pass no station, so one period covers the
estimator's output register, the wire along the channel and the input
register of the ingress. The broadcast hop to lane 0 (163.3 ps) and the
reset copy to the estimator (181.7 ps) come next.

At FF the west edge into ``u_rsb_west`` has the least hold slack (9.3 ps),
followed by the status hops from the lanes and the estimator (13.6 to
16.1 ps), the gather hop from lane 2 and the estimator into ``u_bcast``
(14.2 ps each). These are the hops that the ECO pads only to its margin.
Sign-off reads the top's hold at FF at +7.5 ps (signoff-top-15), with the
partitions' timing views.

The hop through the estimator's feedthrough (lane 1 to lane 2) keeps over
300 ps of setup slack at SS, against the 38 ps that the budgets leave for
the two gaps.

In ``shift`` every hop has over 6.9 ns of setup slack (6,924.3 ps at
least), and the hold slack of each hop is the same as in ``func``
(flat-23).


Clock
-----

``clk`` enters at the middle of the south edge. A root buffer there splits
into the top's own tree and a partition trunk in the south channel. The trunk
feeds one buffer for each pair of lanes and one for the estimator, and from
these a driver at each partition's clock pin, the middle of its south edge.
Every partition branch has the same number of buffers.

The top's own registers and clock gates get their tree from the tree builder
first, with the partitions taken off the clock net, and the trunk is put in
front of it afterwards. The clock stage pads the trunk until each
partition's registers and the top's own arrive together at SS on the
placement's estimate. For a partition the arrival is the trunk's arrival at
its pin plus the mean register latency that its own back end writes beside
its timing views. Delay that every partition needs goes on the common
partition trunk, where it costs no derate on a path between two partitions.

The placement's estimate reads the trunk's long M6 wires slow, so the ECO
stage measures each partition's registers again on the extracted wires and
pads every branch that arrives early. In rec-25 the clock stage put 19
pads on the ``clk`` trunk, the common ones on the partition trunk, and 15
on ``hclk``. The ECO then found the partitions' registers 14.6 to 29.9 ps
ahead of the top's own (495.9 ps at SS), added one or two pads to each
branch, and left them between 5.2 ps early (``u_lane2``) and 11.3 ps late
(``u_lane1``).

Flat timing (flat-23) gives the mean arrival at the registers, midway
between early and late, in ps:

============= ======== ================ ======== ================
Registers     SS       Skew to the top  FF       Skew to the top
============= ======== ================ ======== ================
top's own     497.1                     299.2
``u_lane0``   503.3    +6.2             299.4    +0.1
``u_lane1``   503.8    +6.7             299.4    +0.2
``u_lane2``   487.4    -9.7             289.0    -10.2
``u_lane3``   498.2    +1.1             296.1    -3.2
``u_est``     498.7    +1.6             283.6    -15.6
============= ======== ================ ======== ================

At SS the partitions' registers arrive between 9.7 ps before and 6.7 ps
after the top's own, and at FF between 15.6 ps before and 0.2 ps after
them. In
flat-12
(eco-4), whose trunk was balanced to the middle of each view's earliest and
latest clock-tree delay on the placement's estimate alone, they arrived 29.4
to 47.5 ps early at SS. The trunk is balanced at SS only, so the
estimator is early at FF. A plan to balance its branch at FF was reviewed
and not built (*Design review*, RR-1 to RR-4). The estimator's branch
carries more of its delay in the top's trunk and pads than a lane's (286.6
ps to its pin at SS, against 237.9 to 239.1 ps), and that delay falls by
44% from SS to FF, against 40% for the lanes' branches.

``hclk`` gets its own tree, padded to the mean arrival of ``clk`` at FF
(in rec-25's clock stage). The ``hclk`` scan
chains start and end at scan ports that ``shift`` times against ``clk``,
and hold binds at the fast corner. The paths between ``clk`` and ``hclk``
registers have no hold check in either mode. In ``func`` they are bounded
without clock latency, and in ``shift`` they end at D pins, which a scan
flop ignores while ``scan_en`` is 1, because each scan chain holds registers
of one clock.


Supply grid
-----------

The top's grid has M1 and M2 rails in the strips and channels, vertical M7
straps (0.544 um, 5.4 um pitch for a pair) over the whole die, horizontal M8
straps (2 um wide and 2 um apart, 8 um pitch for a pair) and vertical M9
straps (2 um, 10 um pitch for a pair), which are the supply pins. The bumps
stand 50 um apart for each rail, in rows at y = 35, 85 and 135 um, so a
strap of the right rail lies under every bump. Sign-off feeds each bump at
four points along its strap under the 16 um pad.

The rails reach the M7 straps through via stacks from M2, and the M7 straps
drop onto the partitions' M6 supply pins. The cuts of both are spaced at
0.078 um for the V6 spacing rule, and the M8 to M9 cuts at 0.114 um.

Each rail of the east strip runs 9 um, from x = 493.938 um to the die's
edge, and the mesh crosses it with one ground strap only, at x = 498.8 um.
Two more ground straps, at x = 495.448 and 500.848 um, each 1.024 um east
of a power strap of the mesh, feed the rails near both ends. They are
copies of the strip's mesh strap with all its vias, and the clock stage
adds them after placement, because in the grid stage they changed the
placement (run record *Closure*, section The drop on VSS).

The top's static drop in rec-25, measured from the bumps against the
2.0% of the supply that the top may lose (signoff-top-15):

==== =============== ===== ====================================== ========
Rail Drop            Limit Worst point                            Result
==== =============== ===== ====================================== ========
VDD  0.96% (6.7 mV)  2.0%  ``clkbuf_leaf_52_clk`` in the east     met
                           strip (496.9, 103.4 um)
VSS  0.96% (6.7 mV)  2.0%  ``clkbuf_leaf_52_clk`` in the east     met
                           strip (496.9, 103.7 um)
==== =============== ===== ====================================== ========

The drop fell from 1.30% on VSS in release 1.1 because the memories' clocks
are gated and the block draws 156.7 mW against 236.3 mW. Release 1.2 read
0.88% on VSS and 0.91% on VDD (signoff-top-14). Before the added
straps, top-route-8 read 2.38% on VSS (16.7 mV) at the
clock buffer ``clkbuf_8_6_0_clk`` at the west end of a rail of the east
strip (494.3, 103.1 um), while the rails beside it read 6 mV
(signoff-top-10). The M7 straps stand 5.4 um apart for a pair since
top-route-8, half the 10.8 um of top-route-7, whose sign-off run
(signoff-top-9, stopped) read 2.13% on VDD and 2.57% on VSS at a clock
buffer of the same strip. The denser M8 and M9 straps came in with eco-4,
after the sign-off run of eco-3 (signoff-top-5) read 2.39% on VDD and
3.19% on VSS.


Results
-------

The top's own timing in rec-25, with the partitions' timing views and
extracted wires (``reports/final_func.txt`` and ``final_shift.txt``):

======= ====== ============= ========== ==========
Mode    Corner Worst setup   TNS (ps)   Worst hold
               (ps)                     (ps)
======= ====== ============= ========== ==========
func    SS     +34.9         0          +27.4
func    FF     +205.0        0          +14.3
shift   SS     +6,931.6      0          +24.1
shift   FF     +7,376.0      0          +14.3
======= ====== ============= ========== ==========

Its worst setup at SS lies on the east edge stage's outputs, which the
router's own count of the port budgets reads worse than sign-off; sign-off
reads the top's setup at +54.7 ps, on ``rsb_in`` into ``u_rsb_west``
(signoff-top-15).

Flat timing (flat-23) of the same layout, with the port budgets counted as
sign-off counts them:

======= ====== ============= ========== ========== ==========
Mode    Corner Worst setup   TNS (ps)   Failing    Worst hold
               (ps)                     endpoints  (ps)
======= ====== ============= ========== ========== ==========
func    SS     +44.3         0          0          +16.5
func    FF     +223.2        0          0          +4.5
shift   SS     +6,924.3      0          0          +16.5
shift   FF     +7,378.4      0          0          +4.5
======= ====== ============= ========== ========== ==========

Flat timing's worst setup at SS and at FF lies on ``rsb_in`` into
``u_rsb_west`` (+44.3 ps and +223.2 ps), followed at SS by paths inside the
estimator (+45.4 ps) and the lanes (+46.8 ps). Its worst hold at FF is on
the write data of the lanes' symbol memories (+4.5 ps), inside the lanes,
and at SS a scan path inside the lanes (+16.5 ps).

The top has 10,330 cells in rec-25, 14.8% of them SLVT by its final report.
Cells-13 counts 10,336 cells on the same layout, 1,731 of them (16.7%) hold
buffers (run record *Area and power recovery*).


Not yet done
------------

The final top does not pass sign-off only because of the lane. Its sign-off
run (signoff-top-15) passes 28 checks, and the check of the partitions'
own verdicts is held open by the lane, which stays open on its mutant row
(24 of 30 caught against the 26 needed; *Integration guide*, section What
is open). The DRC deck ran on 184 of the top's 918 windows and found no
violation (signoff-top-15).

The broadcast and channel-write stations are not held to regions, so their
hops depend on where the placer puts them. The ``clk`` trunk is balanced at
SS only, which leaves the estimator's registers 15.6 ps ahead of the top's
own at FF (flat-23). The top's hold at FF is met by 7.5 ps in sign-off.
Sign-off's setup moves by 40.3 ps between top densities 0.45 and 0.47, on
the input ``chs_tvalid`` into the clock gate ``u_chs.u_word_gate``, whose
clock the tree brings 168 to 223 ps ahead of the reference register
(stab-12). The router's crosstalk repeaters are off at the top, and
crosstalk has not been analysed. ``hclk`` is padded to the mean arrival
of ``clk`` at FF for the scan ports of its chains alone, and whether fewer
pads would serve was not examined.
