Top-level bus plan
==================

The top level ``mullano_pnc`` joins the five partitions with buses that it
registers in its own stations. Every hop of a bus runs from one register to
the next in one ``clk`` period, so a bus's latency is its number of
registers, counted from the output register in the sending partition to the
input register in the receiving one. The buses share the channels with the
clock trunk and the rails of the top's own cells.

The figures come from these runs:

* rec-24, the top's back end of release 1.2 on the final partitions
  (rec-21), made with ``make route-mullano_pnc``. The top is placed at a
  density of 0.45 with the stations of section Stations held to regions, its
  ``clk`` trunk is balanced to the partitions' mean register latency, hold
  is repaired before routing on the placement's estimate with a 10 ps
  margin, and the ECO stage (``10_eco``) trims the trunk and repairs timing
  on the extracted wires until setup at SS has 15 ps to spare. Its M7 supply straps stand 5.4 um
  apart, with two more ground straps over the east strip (section Supply
  grid).
* bus-report-5, ``scripts/bus_report.py`` on rec-24's final DEF, which
  gives the station places and the wire of each bus by layer.
* flat-22, flat timing of rec-24 with both partitions (``make
  flat-timing``). Its ``[hops]`` section gives the worst slack of every hop
  and its ``[clock]`` section the mean clock arrival of each partition's
  registers.
* sim-unit-4, the bus-unit testbench ``top_bus_tb`` on the final RTL
  (``make sim-unit-top_bus_tb``, 689 checks passed), and the workload run of
  the top testbench in the sign-off run signoff-est-4.
* signoff-top-14, the sign-off run of rec-24, which gives the static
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
region of each held station (the placement log of rec-24) and the x and y
of 90% of each station's cells (bus-report-5), in um. The estimator
spans x = 228.1 to 281.2 um, lane 1 ends at 223.8 um, lane 2 begins at
285.6 um and lane 3 at 391.4 um.

============== ===== ============== ============== ===============================
Station        Cells x              y              Region (x by y)
============== ===== ============== ============== ===============================
``u_gather0``  54    155.7 to 167.2 5.4 to 8.6     144.4 to 168.4 by 5.3 to 9.5
``u_gather1``  55    198.3 to 220.5 5.7 to 8.6     197.7 to 221.7 by 5.3 to 9.5
``u_gather2``  55    280.1 to 291.2 5.4 to 8.6     279.7 to 303.7 by 5.3 to 9.5
``u_gather3``  54    332.7 to 344.6 5.7 to 8.6     332.3 to 356.3 by 5.3 to 9.5
``u_bcast``    103   237.9 to 256.6 161.2 to 170.6 placer
``u_chs``      402   3.9 to 133.1   161.2 to 170.9 placer
``u_chw_west`` 158   34.1 to 131.3  161.7 to 170.4 placer
``u_chw_east`` 80    143.7 to 205.0 161.5 to 168.2 placer
``u_rsb_west`` 272   1.9 to 13.8    44.3 to 80.7   0.5 to 15.9 by 22.9 to 103.0
``u_rsb_east`` 272   494.0 to 500.9 42.9 to 81.0   493.4 to 502.5 by 22.9 to 103.0
``u_rst``      26    5.4 to 439.8   7.6 to 167.4   ``port_open`` registers in the
                                                   north port-gate regions
``u_cdc``      1,248 113.2 to 350.4 162.0 to 170.9 placer
``u_ahb``      183   139.9 to 215.6 166.6 to 171.2 placer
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
Rec-24 ended global routing without overflow, before and after the repair
on its wires, and detailed routing with no violation.

The ECO stage then works on the extracted wires. Its first round pads each
partition's branch of the ``clk`` trunk that the extracted wires leave early
(section Clock), repairs slew and load, hold with a 7 ps margin, and setup
with 20 ps to spare for the reroute. Every later round starts from the
rerouted wires and stops the ECO once setup at SS has 15 ps to spare, hold
at FF is met and no pin is over its slew or load limit. The 15 ps cover
flat timing, which takes the port budgets' reference register among the
partitions' registers as well. That register shares less of the clock path
with the edge stages, and on top-route-4, which the ECO left at +3.2 ps,
flat timing read ``rsb_out[181]`` at -15.6 ps (flat-14). Flat timing now
counts the port budgets as sign-off does and reads these outputs at +93.3 ps
(flat-22), so the 15 ps are kept for the top's own timing alone. In rec-24
the ECO routed again the 3,911 nets that it had changed, with no violation
left, but the reroutes took detours: the second round read setup at SS at
-135.1 ps and the third at -176.7 ps, and only the fifth met it, at
+41.0 ps, with hold met at FF by 9.0 ps and no pin over its slew or load
limit (run record *Area and power recovery*).

Wire of each bus in rec-24, by layer (bus-report-5, um):

============= ===== ===== ===== ===== ===== ===== =====
Bus           Nets  M2    M3    M4    M5    M6    M7
============= ===== ===== ===== ===== ===== ===== =====
gather        432   3,892 523   6,944 836   2,300 126
broadcast     493   2,642 1,017 5,413 1,622 7,350 730
channel write 370   2,908 903   4,516 1,066 4,921 479
free flags    24    298   72    344   97    123   20
configuration 72    863   202   781   230   424   30
status        320   4,637 985   3,206 1,302 699   102
pass-through  1,632 291   2,516 2,462 2,493 7,139 2,658
reset copies  5     5     6     10    2     70    1
clock         5     0     0     3     18    0     0
============= ===== ===== ===== ===== ===== ===== =====

The nets are those that reach the partitions' pins of each bus. The
pass-through bus crosses the 4.32 um gaps on M6, at the height of its pins.
The other buses leave the partitions on M5 and run along the channels on M2,
M4 and M6, with 1,487 um on M7 beside the pass-through bus's 2,658 um. Where
on the die a bus's wire lies was not examined.


Hop timing
----------

Flat timing (flat-22) links the final netlists of the top and of both
partitions, reads the top's parasitics and one set for each partition
instance, and times every path across the levels with the top's
constraints, one corner a session, with the port budgets counted as
sign-off counts them. The table gives the worst slack of each hop, in ps, in
the ``func`` mode.

================================================ ======== ======== ======== ========
Hop                                              Setup SS Hold SS  Setup FF Hold FF
================================================ ======== ======== ======== ========
gather, lane 0 to ``u_gather0``                  378.8    154.7    627.0    63.5
gather, ``u_gather0`` to estimator               312.4    140.3    565.4    84.5
gather, lane 1 to ``u_gather1``                  436.4    98.2     658.0    33.8
gather, ``u_gather1`` to estimator               388.1    106.0    604.2    67.8
gather, lane 2 to ``u_gather2``                  421.4    59.0     657.8    8.0
gather, ``u_gather2`` to estimator               429.3    113.4    623.1    71.7
gather, lane 3 to ``u_gather3``                  415.9    151.2    649.7    64.1
gather, ``u_gather3`` to estimator               340.8    163.6    582.4    95.3
broadcast, estimator to ``u_bcast``              326.2    170.0    598.1    62.5
broadcast, ``u_bcast`` to lane 0                 119.5    316.1    481.7    135.5
broadcast, ``u_bcast`` to lane 1                 196.1    201.1    523.9    100.5
broadcast, ``u_bcast`` to lane 2                 195.4    184.9    515.2    96.3
broadcast, ``u_bcast`` to lane 3                 135.3    331.6    488.4    172.5
channel write, ingress to ``u_chw_west``         615.3    63.2     744.4    22.1
channel write, ``u_chw_west`` to ``u_chw_east``  270.0    104.5    579.7    38.9
channel write, ``u_chw_west`` to lane 0          295.1    117.2    597.4    39.9
channel write, ``u_chw_west`` to lane 1          178.2    232.8    536.5    88.5
channel write, ``u_chw_east`` to lane 2          228.8    279.3    537.5    131.5
channel write, ``u_chw_east`` to lane 3          156.5    386.0    489.0    192.4
channel write, ``u_chw_east`` to estimator       282.8    190.7    550.8    95.9
free flags, lane 0 to ingress                    474.4    148.1    665.3    65.6
free flags, lane 1 to ingress                    497.5    143.0    672.9    64.7
free flags, lane 2 to ingress                    296.8    281.1    591.0    128.9
free flags, lane 3 to ingress                    151.5    371.5    521.2    178.1
free flags, estimator to ingress                 111.2    167.3    485.3    65.2
free flags, estimator to lane 0                  111.2    512.8    485.3    233.3
free flags, estimator to lane 1                  255.4    379.5    565.1    162.8
free flags, estimator to lane 2                  305.8    331.3    578.3    142.6
free flags, estimator to lane 3                  137.3    461.3    509.4    217.5
configuration, to lane 0                         313.1    218.9    594.8    96.2
configuration, to lane 1                         389.9    157.5    635.1    66.1
configuration, to lane 2                         174.2    266.3    525.5    120.9
configuration, to lane 3                         161.6    334.6    487.7    147.7
status, from lane 0                              433.0    136.3    652.9    63.4
status, from lane 1                              441.6    148.9    656.5    63.6
status, from lane 2                              355.3    155.7    611.5    63.6
status, from lane 3                              147.0    148.8    508.1    63.3
status, from estimator                           424.0    166.8    656.3    64.0
pass-through, west edge to ``u_rsb_west``        40.7     71.5     221.2    14.2
pass-through, ``u_rsb_west`` to lane 0           279.5    100.8    577.6    42.9
pass-through, lane 0 to lane 1                   459.8    125.3    649.6    57.9
pass-through, lane 1 through estimator to lane 2 341.6    195.7    588.7    93.1
pass-through, lane 2 to lane 3                   470.5    111.5    656.7    49.3
pass-through, lane 3 to ``u_rsb_east``           468.7    78.7     668.9    35.1
pass-through, ``u_rsb_east`` to east edge        93.3     129.6    235.6    62.1
reset copy, to lane 0                            477.1    161.4    684.0    53.6
reset copy, to lane 1                            482.8    155.7    674.7    60.8
reset copy, to lane 2                            473.5    164.8    665.1    69.9
reset copy, to lane 3                            410.3    221.8    631.1    98.8
reset copy, to estimator                         146.6    258.0    454.3    135.8
reset copy, to the top's own logic               90.6     144.9    414.0    86.7
================================================ ======== ======== ======== ========

Every hop meets setup and hold at both corners, and every hop has its worst
hold at FF. The worst hop of each bus, in ps, with setup at SS and hold at
FF:

============= ======== ================================ ======= ================================
Bus           Setup SS Hop                              Hold FF Hop
============= ======== ================================ ======= ================================
gather        312.4    ``u_gather0`` to estimator       8.0     lane 2 to ``u_gather2``
broadcast     119.5    ``u_bcast`` to lane 0            62.5    estimator to ``u_bcast``
channel write 156.5    ``u_chw_east`` to lane 3         22.1    ingress to ``u_chw_west``
free flags    111.2    estimator to ingress             64.7    lane 1 to ingress
configuration 161.6    to lane 3                        66.1    to lane 1
status        147.0    from lane 3                      63.3    from lane 3
pass-through  40.7     west edge to ``u_rsb_west``      14.2    west edge to ``u_rsb_west``
reset copies  90.6     to the top's own logic           53.6    to lane 0
============= ======== ================================ ======= ================================

The pass-through hops at the edges have the least setup slack at SS, 40.7 ps
from the west edge into ``u_rsb_west`` and 93.3 ps from ``u_rsb_east`` to
the east edge, because each port leaves 485 ps of the period outside the
die. The reset copy of the top's own logic follows with 90.6 ps, and then
the estimator's free flags to the ingress ``u_chs`` with 111.2 ps. The flags
pass no station, so one period covers the estimator's output register, the
wire along the channel and the input register of the ingress. The broadcast
hop to lane 0 (119.5 ps) and the status hop from lane 3 (147.0 ps) are the
longest runs along the north channel.

At FF the gather hop from lane 2 into ``u_gather2`` has the least hold
slack (8.0 ps), followed by the west edge into ``u_rsb_west`` (14.2 ps) and
the channel write out of the ingress (22.1 ps). The hold margin of the ECO
is 7 ps, and sign-off reads the gather hop at +0.4 ps (signoff-top-14), a
few ps below flat timing on its own extraction.

The hop through the estimator's feedthrough (lane 1 to lane 2) keeps over
300 ps of setup slack at SS, against the 38 ps that the budgets leave for
the two gaps.

In ``shift`` every hop has over 6.7 ns of setup slack (6,788.3 ps at
least), and the hold slack of each hop is the same as in ``func``
(flat-22).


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
pads every branch that arrives early. In rec-24 the clock stage put 19
pads on the ``clk`` trunk, the common ones on the partition trunk, and 15
on ``hclk``. The ECO then found the partitions' registers 31.1 to 46.2 ps
ahead of the top's own (512.1 ps at SS), added two or three pads to each
branch, and left them between 5.3 ps early (``u_lane1``) and 8.5 ps late
(``u_lane3``). The lanes of release 1.2 are clocked 25 ps sooner inside
than release 1.1's, which the trunk makes up.

Flat timing (flat-22) gives the mean arrival at the registers, midway
between early and late, in ps:

============= ======== ================ ======== ================
Registers     SS       Skew to the top  FF       Skew to the top
============= ======== ================ ======== ================
top's own     513.7                     309.3
``u_lane0``   505.2    -8.5             300.9    -8.3
``u_lane1``   503.6    -10.1            300.1    -9.2
``u_lane2``   506.7    -7.0             299.7    -9.6
``u_lane3``   517.3    +3.7             306.7    -2.6
``u_est``     515.8    +2.2             293.2    -16.1
============= ======== ================ ======== ================

At SS the partitions' registers arrive between 10.1 ps before and 3.7 ps
after the top's own, and at FF between 16.1 and 2.6 ps before them. In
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
(in rec-24's clock stage). The ``hclk`` scan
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

The top's static drop in rec-24, measured from the bumps against the
2.0% of the supply that the top may lose (signoff-top-14):

==== =============== ===== ====================================== ========
Rail Drop            Limit Worst point                            Result
==== =============== ===== ====================================== ========
VDD  0.91% (6.4 mV)  2.0%  ``load_slew8882`` in the west strip  met
                           (5.8, 22.4 um)
VSS  0.88% (6.1 mV)  2.0%  ``output4566`` in the east strip      met
                           (502.6, 103.7 um)
==== =============== ===== ====================================== ========

The drop fell from 1.30% on VSS in release 1.1 because the memories' clocks
are gated and the block draws 157.3 mW against 236.3 mW. Before the added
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

The top's own timing in rec-24, with the partitions' timing views and
extracted wires (``reports/final_func.txt`` and ``final_shift.txt``):

======= ====== ============= ========== ==========
Mode    Corner Worst setup   TNS (ps)   Worst hold
               (ps)                     (ps)
======= ====== ============= ========== ==========
func    SS     +41.0         0          +32.7
func    FF     +211.4        0          +9.0
shift   SS     +6,790.2      0          +32.7
shift   FF     +7,292.1      0          +9.0
======= ====== ============= ========== ==========

Flat timing (flat-22) of the same layout, with the port budgets counted as
sign-off counts them:

======= ====== ============= ========== ========== ==========
Mode    Corner Worst setup   TNS (ps)   Failing    Worst hold
               (ps)                     endpoints  (ps)
======= ====== ============= ========== ========== ==========
func    SS     +40.3         0          0          +30.1
func    FF     +221.2        0          0          +8.0
shift   SS     +6,788.3      0          0          +30.1
shift   FF     +7,297.4      0          0          +8.0
======= ====== ============= ========== ========== ==========

Flat timing's worst setup at SS lies inside the lanes, at
``u_mmse_apply``'s product registers (+40.3 ps), and its worst at FF on
``rsb_in`` into ``u_rsb_west`` (+221.2 ps). Its worst hold at FF is the
gather hop into ``u_gather2`` (+8.0 ps), then scan paths inside the east
edge stage (+9.2 ps), and at SS an input of the ingress (+30.1 ps).

The top has 15,858 cells in rec-24, 14.6% of them SLVT by its final report.
Cells-12 counts 15,868 cells on the same layout, 4,594 of them (29.0%) hold
buffers (run record *Area and power recovery*).


Not yet done
------------

The final top does not pass sign-off only because of the lane. Its sign-off
run (signoff-top-14) passes 28 checks, and the check of the partitions'
own verdicts is held open by the lane, which stays open on its mutant row
(24 of 30 caught against the 26 needed) and on its setup floor
(*Integration guide*, section What is open). The DRC deck ran on 184 of the
top's 918 windows and found no violation (signoff-top-14).

The broadcast and channel-write stations are not held to regions, so their
hops depend on where the placer puts them. The ``clk`` trunk is balanced at
SS only, which leaves the estimator's registers 16.1 ps ahead of the top's
own at FF (flat-22). The top's hold at FF is met by 0.4 ps in sign-off, on
the gather hop from ``u_lane2``. The ECO's reroutes take detours that miss
setup by over 100 ps before it converges, so the top's result swings with
any change before the ECO (stab-9). ``hclk`` is padded to the mean arrival
of ``clk`` at FF for the scan ports of its chains alone, and whether fewer
pads would serve was not examined.
