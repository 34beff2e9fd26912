Top-level bus plan
==================

The top level ``mullano_pnc`` joins the five partitions with buses that it
registers in its own stations. Every hop of a bus runs from one register to
the next in one ``clk`` period, so a bus's latency is its number of
registers, counted from the output register in the sending partition to the
input register in the receiving one. The buses share the channels with the
clock trunk and the rails of the top's own cells.

The figures come from these runs:

* top-route-8, the top's back end on the final partitions (lane-route-1 and
  est-route-2), made with ``make route-mullano_pnc``. The top is placed at a
  density of 0.45 with the stations of section Stations held to regions, its
  ``clk`` trunk is balanced to the partitions' mean register latency, hold
  is repaired before routing on the placement's estimate, and the ECO stage
  (``10_eco``) trims the trunk and repairs timing on the extracted wires
  until setup at SS has 15 ps to spare. Its M7 supply straps stand 5.4 um
  apart (section Supply grid).
* bus-report-3, ``scripts/bus_report.py`` on top-route-8's final DEF, which
  gives the station places and the wire of each bus by layer.
* flat-17, flat timing of top-route-8 with both partitions (``make
  flat-timing``). Its ``[hops]`` section gives the worst slack of every hop
  and its ``[clock]`` section the mean clock arrival of each partition's
  registers.
* sim-unit-4, the bus-unit testbench ``top_bus_tb`` on the final RTL
  (``make sim-unit-top_bus_tb``, 689 checks passed), and the workload run of
  the top testbench in the sign-off run signoff-est-4.
* signoff-top-10, the sign-off run of top-route-8, which gives the static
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
region of each held station in top-route-8 (its placement log) and the x
and y of 90% of each station's cells (bus-report-3), in um. The estimator
spans x = 228.1 to 281.2 um, lane 1 ends at 223.8 um, lane 2 begins at
285.6 um and lane 3 at 391.4 um.

============== ===== ============== ============== ===============================
Station        Cells x              y              Region (x by y)
============== ===== ============== ============== ===============================
``u_gather0``  55    154.3 to 166.9 5.7 to 8.6     144.4 to 168.4 by 5.3 to 9.5
``u_gather1``  55    206.1 to 220.3 5.7 to 8.6     197.7 to 221.7 by 5.3 to 9.5
``u_gather2``  55    289.6 to 302.3 5.7 to 8.4     279.7 to 303.7 by 5.3 to 9.5
``u_gather3``  54    332.5 to 345.4 5.4 to 8.6     332.3 to 356.3 by 5.3 to 9.5
``u_bcast``    105   243.6 to 257.0 161.5 to 170.6 placer
``u_chs``      398   3.6 to 150.9   156.9 to 170.9 placer
``u_chw_west`` 158   13.0 to 145.4  158.8 to 168.5 placer
``u_chw_east`` 80    140.2 to 212.0 161.7 to 167.9 placer
``u_rsb_west`` 272   1.0 to 13.3    43.5 to 80.7   0.5 to 15.9 by 22.9 to 103.0
``u_rsb_east`` 272   494.0 to 499.4 40.5 to 80.5   493.4 to 502.5 by 22.9 to 103.0
``u_rst``      28    1.5 to 439.2   4.6 to 167.9   ``port_open`` registers in the
                                                   north port-gate regions
``u_cdc``      1,247 89.9 to 350.8  161.7 to 170.9 placer
``u_ahb``      180   140.2 to 215.4 166.1 to 171.2 placer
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
Top-route-8 ended global routing without overflow, before and after the
repair on its wires, and detailed routing with no violation.

The ECO stage then works on the extracted wires. Its first round pads each
partition's branch of the ``clk`` trunk that the extracted wires leave early
(section Clock), repairs slew and load, hold with a 5 ps margin, and setup
with 20 ps to spare for the reroute. Every later round starts from the
rerouted wires and stops the ECO once setup at SS has 15 ps to spare, hold
at FF is met and no pin is over its slew or load limit. The 15 ps cover
flat timing, which takes the port budgets' reference register among the
partitions' registers as well. That register shares less of the clock path
with the edge stages, and on top-route-4, which the ECO left at +3.2 ps,
flat timing read ``rsb_out[181]`` at -15.6 ps (flat-14). In top-route-8
the ECO routed again the 2,593 nets that it had changed, with no violation
left. The second round found setup met at SS by 28.4 ps, hold met at FF by
14.1 ps and no pin over its slew or load limit, so the ECO stopped there.

Wire of each bus in top-route-8, by layer (bus-report-3, um):

============= ===== ===== ===== ===== ===== ===== =====
Bus           Nets  M2    M3    M4    M5    M6    M7
============= ===== ===== ===== ===== ===== ===== =====
gather        432   4,369 531   7,469 809   2,893 149
broadcast     493   3,394 1,040 4,858 1,751 6,050 594
channel write 374   3,572 1,088 3,623 887   3,707 342
free flags    24    268   47    416   93    243   42
configuration 72    578   226   732   257   659   73
status        320   2,739 740   4,100 1,391 1,404 195
pass-through  1,632 296   1,812 2,483 2,782 7,126 2,196
reset copies  5     5     9     17    4     39    2
clock         5     0     0     1     18    1     0
============= ===== ===== ===== ===== ===== ===== =====

The nets are those that reach the partitions' pins of each bus. The
pass-through bus crosses the 4.32 um gaps on M6, at the height of its pins.
The other buses leave the partitions on M5 and run along the channels on M2,
M4 and M6. The denser M7 straps did not push the buses off M7, which
carries 3,593 um of their wire against 3,288 um in top-route-7
(bus-report-2). Against top-route-3 (bus-report-1), the pass-through bus
has 5,511 um more wire (16,695 um against 11,184 um), mostly on M3
(1,360 um), M4 (1,099 um), M5 (1,646 um) and M7 (1,286 um), and the gather
bus has 1,654 um more on M2. Where on the die the extra wire lies was
not examined.


Hop timing
----------

Flat timing (flat-17) links the final netlists of the top and of both
partitions, reads the top's parasitics and one set for each partition
instance, and times every path across the levels with the top's constraints.
The table gives the worst slack of each hop, in ps, in the ``func`` mode.

================================================ ======== ======== ======== ========
Hop                                              Setup SS Hold SS  Setup FF Hold FF
================================================ ======== ======== ======== ========
gather, lane 0 to ``u_gather0``                  391.1    139.8    628.1    58.1
gather, ``u_gather0`` to estimator               309.7    180.3    572.8    93.3
gather, lane 1 to ``u_gather1``                  485.1    81.1     676.3    28.4
gather, ``u_gather1`` to estimator               412.8    127.7    622.3    64.8
gather, lane 2 to ``u_gather2``                  476.0    111.2    674.4    35.6
gather, ``u_gather2`` to estimator               430.8    138.0    630.6    75.5
gather, lane 3 to ``u_gather3``                  371.6    145.2    625.6    57.3
gather, ``u_gather3`` to estimator               329.4    137.3    586.1    78.3
broadcast, estimator to ``u_bcast``              321.9    156.4    600.0    53.9
broadcast, ``u_bcast`` to lane 0                 103.8    240.0    448.8    105.7
broadcast, ``u_bcast`` to lane 1                 227.7    209.7    515.0    98.5
broadcast, ``u_bcast`` to lane 2                 202.5    187.3    487.2    83.8
broadcast, ``u_bcast`` to lane 3                 129.0    334.4    463.7    160.3
channel write, ingress to ``u_chw_west``         598.1    64.5     733.7    22.2
channel write, ``u_chw_west`` to ``u_chw_east``  220.9    86.4     554.0    33.3
channel write, ``u_chw_west`` to lane 0          406.3    124.9    634.0    51.0
channel write, ``u_chw_west`` to lane 1          183.0    174.6    534.4    77.7
channel write, ``u_chw_east`` to lane 2          262.9    220.0    549.7    94.7
channel write, ``u_chw_east`` to lane 3          155.3    357.6    489.6    162.3
channel write, ``u_chw_east`` to estimator       312.6    167.0    570.2    79.3
free flags, lane 0 to ingress                    485.8    164.2    675.5    63.7
free flags, lane 1 to ingress                    489.6    158.8    675.9    65.7
free flags, lane 2 to ingress                    417.8    147.1    644.1    71.3
free flags, lane 3 to ingress                    282.8    324.6    581.1    155.4
free flags, estimator to ingress                 101.8    145.4    472.8    57.2
free flags, estimator to lane 0                  101.8    527.0    472.8    234.6
free flags, estimator to lane 1                  255.6    328.6    571.4    139.4
free flags, estimator to lane 2                  253.0    370.6    572.5    153.9
free flags, estimator to lane 3                  138.9    497.9    511.2    219.3
configuration, to lane 0                         336.3    207.4    610.3    81.5
configuration, to lane 1                         427.5    139.3    658.0    45.6
configuration, to lane 2                         238.2    207.0    567.3    80.0
configuration, to lane 3                         146.7    272.1    512.5    119.7
status, from lane 0                              470.8    108.2    658.1    56.4
status, from lane 1                              481.4    119.1    665.8    59.0
status, from lane 2                              339.8    121.2    598.8    58.5
status, from lane 3                              118.1    111.6    498.3    57.6
status, from estimator                           478.3    131.3    673.1    57.3
pass-through, west edge to ``u_rsb_west``        35.3     86.3     226.7    19.1
pass-through, ``u_rsb_west`` to lane 0           322.7    125.5    586.6    51.2
pass-through, lane 0 to lane 1                   466.2    143.7    653.6    68.9
pass-through, lane 1 through estimator to lane 2 355.7    206.4    607.5    99.2
pass-through, lane 2 to lane 3                   459.5    145.9    650.4    69.9
pass-through, lane 3 to ``u_rsb_east``           524.2    75.5     686.1    24.9
pass-through, ``u_rsb_east`` to east edge        52.1     87.0     197.0    38.7
reset copy, to lane 0                            533.9    147.7    700.2    55.6
reset copy, to lane 1                            519.1    157.2    692.2    61.6
reset copy, to lane 2                            518.5    154.2    692.1    59.9
reset copy, to lane 3                            373.7    282.3    622.2    123.3
reset copy, to estimator                         264.8    120.6    508.7    64.1
reset copy, to the top's own logic               118.8    75.0     460.6    29.3
================================================ ======== ======== ======== ========

Every hop meets setup and hold at both corners, and every hop has its worst
hold at FF. The worst hop of each bus, in ps, with setup at SS and hold at
FF:

============= ======== ================================ ======= ================================
Bus           Setup SS Hop                              Hold FF Hop
============= ======== ================================ ======= ================================
gather        309.7    ``u_gather0`` to estimator       28.4    lane 1 to ``u_gather1``
broadcast     103.8    ``u_bcast`` to lane 0            53.9    estimator to ``u_bcast``
channel write 155.3    ``u_chw_east`` to lane 3         22.2    ingress to ``u_chw_west``
free flags    101.8    estimator to ingress and lane 0  57.2    estimator to ingress
configuration 146.7    to lane 3                        45.6    to lane 1
status        118.1    from lane 3                      56.4    from lane 0
pass-through  35.3     west edge to ``u_rsb_west``      19.1    west edge to ``u_rsb_west``
reset copies  118.8    to the top's own logic           29.3    to the top's own logic
============= ======== ================================ ======= ================================

The pass-through hops at the edges have the least setup slack at SS, 35.3 ps
from the west edge into ``u_rsb_west`` and 52.1 ps from ``u_rsb_east`` to
the east edge, because each port leaves 485 ps of the period outside the
die. The ECO keeps 15 ps of setup to spare for such port paths of the edge
stages (section Routing). The estimator's free flags follow with 101.8 ps
both to the ingress ``u_chs`` and to lane 0's ``chw_ready``. They pass no
station, so one period covers the estimator's output register, the wire
across lane 1 and the input register of the ingress or of lane 0. The
broadcast hops to the outer lanes (103.8 and 129.0 ps) and the status hop
from lane 3 (118.1 ps) are the longest runs along the north channel, and the
reset copy of the top's own logic reads 118.8 ps. The channel write from
``u_chw_east`` to lane 3 (155.3 ps) is long because the station sits over
lane 1.

At FF the hop from the west edge into ``u_rsb_west`` has the least hold
slack (19.1 ps), followed by the channel write out of the ingress
(22.2 ps), the hop from lane 3 into ``u_rsb_east`` (24.9 ps), the gather
hop from lane 1 into ``u_gather1`` (28.4 ps) and the reset copy of the
top's own logic (29.3 ps). The hold margin of the ECO is 5 ps, so every hop
keeps more than the ECO asked for.

The hop through the estimator's feedthrough (lane 1 to lane 2) has 355.7 ps
of setup slack at SS, against the 38 ps that the budgets leave for the two
gaps.

In ``shift`` every hop has over 7.6 ns of setup slack (7,631.4 ps at least,
from the west edge into ``u_rsb_west``), and the hold slack of each hop is
the same as in ``func`` (flat-17).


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
pads every branch that arrives early. In top-route-8 the clock stage put
13 pads on the ``clk`` trunk, the common ones on the partition trunk, and
11 on ``hclk``. The ECO then found the partitions' registers 13.6 to 27.4 ps
ahead of the top's own (465.2 ps at SS), added one pad to the branches of
lanes 0 and 1 and of the estimator and two to those of lanes 2 and 3, and
left them between 3.9 ps early (``u_lane0``) and 9.9 ps late (``u_lane2``).

Flat timing (flat-17) gives the mean arrival at the registers, midway
between early and late, in ps:

============= ======== ================ ======== ================
Registers     SS       Skew to the top  FF       Skew to the top
============= ======== ================ ======== ================
top's own     467.4                     280.4
``u_lane0``   458.0    -9.4             273.1    -7.3
``u_lane1``   460.3    -7.1             274.1    -6.3
``u_lane2``   471.9    +4.5             279.4    -1.0
``u_lane3``   469.7    +2.3             278.3    -2.1
``u_est``     466.9    -0.5             264.8    -15.6
============= ======== ================ ======== ================

At SS the partitions' registers arrive between 9.4 ps before and 4.5 ps
after the top's own, and at FF 1.0 to 15.6 ps before them. In flat-12
(eco-4), whose trunk was balanced to the middle of each view's earliest and
latest clock-tree delay on the placement's estimate alone, they arrived 29.4
to 47.5 ps early at SS. The trunk is balanced at SS only, and the clock
stage of top-route-8 already expected the estimator 18.9 ps early at FF. The estimator's branch
carries more of its delay in the top's trunk and pads than a lane's (286.6
ps to its pin at SS, against 237.9 to 239.1 ps), and that delay falls by
44% from SS to FF, against 40% for the lanes' branches.

``hclk`` gets its own tree, padded to the mean arrival of ``clk`` at FF
(276.9 ps against 281.7 ps in top-route-8's clock stage). The ``hclk`` scan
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

The top's static drop in top-route-8, measured from the bumps against the
2.0% of the supply that the top may lose (signoff-top-10):

==== =============== ===== ====================================== ========
Rail Drop            Limit Worst point                            Result
==== =============== ===== ====================================== ========
VDD  1.17% (8.2 mV)  2.0%  ``_5570_`` in the west strip           met
                           (5.1, 22.4 um)
VSS  2.38% (16.7 mV) 2.0%  ``clkbuf_8_6_0_clk`` in the east strip missed
                           (494.3, 103.1 um)
==== =============== ===== ====================================== ========

VSS misses its 2.0% share in the east strip. Its worst point is a clock
buffer on the north edge of the east edge stage's region, 32 um east of the
last column of ground bumps (x = 462.5 um), so the current of the stage and
of its clock buffers crosses that much of the grid to reach a bump.

The M7 straps stand 5.4 um apart for a pair in top-route-8, half the
10.8 um of top-route-7, to shorten the M1 and M2 rails that carry each
cell's current to a strap. The flow of top-route-7 differs in the straps
alone, and its sign-off run (signoff-top-9, stopped) read 2.13% on VDD and
2.57% on VSS at the clock buffer ``clkbuf_leaf_60_clk`` on the south edge
of the same region. The denser straps therefore brought VDD within its
limit and VSS closer to it, but not within it. The denser M8 and M9 straps
came in with eco-4, after the sign-off run of eco-3 (signoff-top-5) read
2.39% on VDD and 3.19% on VSS. The sign-off run of eco-4 (signoff-top-6),
with a shallower clock tree, read 1.31% on VDD and 1.68% on VSS. On
top-route-5, signoff-top-8 read 2.18% on VSS at a clock buffer of the east
edge stage, which then stood with its hold buffers within the pins' span,
and the edge stages' regions were widened for it (section Stations).


Results
-------

The top's own timing in top-route-8, with the partitions' timing views and
extracted wires (``reports/final_func.txt`` and ``final_shift.txt``):

======= ====== ============= ========== ==========
Mode    Corner Worst setup   TNS (ps)   Worst hold
               (ps)                     (ps)
======= ====== ============= ========== ==========
func    SS     +28.4         0          +37.1
func    FF     +214.3        0          +14.1
shift   SS     +6,893.9      0          +37.1
shift   FF     +7,350.0      0          +14.1
======= ====== ============= ========== ==========

Flat timing (flat-17) of the same layout:

======= ====== ============= ========== ========== ==========
Mode    Corner Worst setup   TNS (ps)   Failing    Worst hold
               (ps)                     endpoints  (ps)
======= ====== ============= ========== ========== ==========
func    SS     +21.4         0          0          +32.2
func    FF     +197.0        0          0          +8.3
shift   SS     +6,889.9      0          0          +32.2
shift   FF     +7,353.8      0          0          +8.3
======= ====== ============= ========== ========== ==========

The worst setup path of the top's own timing at SS runs from the
estimator's ``scan_out[5]`` to the scan output ``scan_out[53]`` (+28.4 ps),
followed by lane 2's ``scan_out[8]`` to ``scan_out[32]`` (+32.9 ps) and the
pass-through inputs into ``u_rsb_west`` (+39.3 ps at ``rsb_out[219]``). The
scan outputs are timed in ``func`` with the 50 ps that their budget leaves
outside the die (*Integration guide*, section Port budgets). Its worst hold
at FF is a scan path inside the east edge stage,
``u_rsb_east.rsb_out[158]`` to ``rsb_out[21]`` (+14.1 ps), and at SS a path
from ``u_chw_east.out_data[31]`` into ``u_cdc.sts_snapshot[107]``
(+37.1 ps). The limit reports of both modes are empty, so no pin is over its
slew, load or fanout limit.

Flat timing meets setup in both modes. Its worst setup endpoints at SS lie
inside the estimator (``u_est/u_corr.product_imag[0][24]``, +21.4 ps, and
``u_est/u_solve.partial_low2[21]``, +22.9 ps). The estimator's own timing
puts its worst path at the same register, at +21.5 ps (views-2). No hop of a bus reads less than the
35.3 ps of the west edge into ``u_rsb_west`` (section Hop timing). Its worst
``func`` setup at FF is the output port ``rsb_out[106]`` (+197.0 ps). Its
worst hold at FF (+8.3 ps) is the scan input of ``u_tx.stage_data[4]`` in
each lane, which is the lane's own worst hold, and then a scan input inside
the estimator (+8.4 ps). At SS the worst hold (+32.2 ps) is a scan path
inside the estimator. In ``shift`` the worst setup is the bound on
``rst_n`` into ``u_rst.port_open[3]`` (+6,889.9 ps), which ``shift`` limits
to one 10 ns period without clock latency and with no hold check.

The top has 15,469 cells in top-route-8, 17.0% of them SLVT. Cells-5 counts
15,480 cells on the same layout, 3,906 of them (25.2%) hold buffers (run
record *Closure*, section Final layouts).


Not yet done
------------

The final top does not pass sign-off. Its sign-off run (signoff-top-10)
fails one item, the static drop on VSS, at 2.38% against 2.0% in the east
strip (section Supply grid). Of its other checks, 27 pass, and the check
of the partitions' own verdicts is held open by the lane, whose sign-off
(signoff-lane-6) stays open on its mutant row, with 25 of 30 mutants caught
against the 26 needed (*Integration guide*, section What is open). The DRC
deck ran on 184 of the top's 918 windows and found no violation
(signoff-top-10).

The broadcast and channel-write stations are not held to regions, so their
hops depend on where the placer puts them, and ``u_chw_east`` sits over
lane 1. The ``clk`` trunk is balanced at SS only, which leaves the
estimator's registers 15.6 ps ahead of the top's own at FF (flat-17). Flat
setup at SS is met by 21.4 ps inside the estimator and by 35.3 ps on the
pass-through hop into ``u_rsb_west`` (flat-17). ``hclk`` is padded to the
mean arrival of ``clk`` at FF for the scan ports of its chains alone, and
whether fewer pads would serve was not examined. On the extracted wires the
hand-off SDC puts the mean of the ``hclk`` registers at 279.6 ps at FF,
0.6 ps before that of the ``clk`` registers (views-4). The pass-through bus
has 5,511 um more wire than in top-route-3 (bus-report-1 and bus-report-3),
and where it lies was not examined.
