Top-level bus plan
==================

The top level ``mullano_pnc`` joins the five partitions with buses that it
registers in its own stations. Every hop of a bus runs from one register to
the next in one ``clk`` period, so a bus's latency is its number of
registers, counted from the output register in the sending partition to the
input register in the receiving one. The buses share the channels with the
clock trunk and the rails of the top's own cells.

The figures come from these runs:

* hb-top-1, the top's back end of release 1.2.2 on its final partitions
  (rec-25), made with ``make route-mullano_pnc``. The top is placed at a
  density of 0.45 with the stations of section Stations held to regions, its ``clk``
  trunk is balanced to the partitions' mean register latency, hold is
  repaired before routing on the placement's estimate with a 10 ps margin,
  except on the pass-through inputs, and the ECO stage (``10_eco``) trims
  the trunk and repairs timing on the extracted wires, hold to a 15 ps
  margin, until setup at SS has 15 ps to spare and hold at FF 13 ps. Hold
  repair may use the kit's delay cells, and the router's crosstalk
  repeaters are off at the top. Its M7 supply straps
  stand 5.4 um apart, with two more ground straps over the east strip
  (section Supply grid).
* bus-report-7, ``scripts/bus_report.py`` on hb-top-1's final DEF, which
  gives the station places and the wire of each bus by layer.
* flat-24, flat timing of hb-top-1 with both partitions (``make
  flat-timing``). Its ``[hops]`` section gives the worst slack of every hop
  and its ``[clock]`` section the mean clock arrival of each partition's
  registers.
* sim-unit-4, the bus-unit testbench ``top_bus_tb`` on the final RTL
  (``make sim-unit-top_bus_tb``, 689 checks passed), and the workload run of
  the top testbench in the sign-off run signoff-est-4.
* signoff-top-16, the sign-off run of hb-top-1, which gives the static
  drop of each rail (section Supply grid), and release-5, which judged the
  same layout in full.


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
region of each held station (the placement log of hb-top-1) and the x and y
of 90% of each station's cells (bus-report-7), in um. The estimator
spans x = 228.1 to 281.2 um, lane 1 ends at 223.8 um, lane 2 begins at
285.6 um and lane 3 at 391.4 um.

============== ===== ============== ============== ===============================
Station        Cells x              y              Region (x by y)
============== ===== ============== ============== ===============================
``u_gather0``  54    155.7 to 167.2 5.4 to 8.6     144.4 to 168.4 by 5.3 to 9.5
``u_gather1``  55    198.3 to 220.5 5.7 to 8.6     197.7 to 221.7 by 5.3 to 9.5
``u_gather2``  55    280.1 to 291.2 5.4 to 8.6     279.7 to 303.7 by 5.3 to 9.5
``u_gather3``  54    332.7 to 344.6 5.7 to 8.6     332.3 to 356.3 by 5.3 to 9.5
``u_bcast``    103   237.8 to 256.6 161.5 to 170.6 placer
``u_chs``      403   3.7 to 133.1   161.2 to 170.9 placer
``u_chw_west`` 158   34.1 to 131.3  161.7 to 170.4 placer
``u_chw_east`` 80    143.7 to 204.9 161.5 to 168.2 placer
``u_rsb_west`` 272   1.8 to 13.4    44.3 to 80.7   0.5 to 15.9 by 22.9 to 103.0
``u_rsb_east`` 272   494.0 to 500.9 42.9 to 81.0   493.4 to 502.5 by 22.9 to 103.0
``u_rst``      25    5.4 to 439.9   7.8 to 167.4   ``port_open`` registers in the
                                                   north port-gate regions
``u_cdc``      1,248 112.9 to 352.8 162.0 to 170.9 placer
``u_ahb``      181   139.9 to 215.6 166.6 to 171.2 placer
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
Hb-top-1 ended global routing without overflow, before and after the repair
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
port budgets as sign-off does. In hb-top-1 the ECO routed again the 1,233
nets that its first round had changed, with no violation left; its second
round read hold at FF at 5.7 ps, under the 13 ps at which it stops, and its
third, after 10 more nets, met setup at SS by 24.5 ps and hold at FF by
15.3 ps with no pin over its slew or load limit.

Wire of each bus in hb-top-1, by layer (bus-report-7, um):

============= ===== ===== ===== ===== ===== ===== =====
Bus           Nets  M2    M3    M4    M5    M6    M7
============= ===== ===== ===== ===== ===== ===== =====
gather        432   3,647 377   9,004 859   5,942 270
broadcast     493   5,661 1,198 8,142 2,180 7,585 702
channel write 344   6,740 1,373 6,588 1,387 5,286 529
free flags    24    569   102   387   129   200   22
configuration 72    1,122 197   1,035 277   569   46
status        320   2,637 544   5,980 1,710 2,624 266
pass-through  1,632 671   827   2,805 1,620 6,728 2,106
reset copies  5     2     5     25    4     59    4
clock         5     0     0     3     18    0     0
============= ===== ===== ===== ===== ===== ===== =====

The nets are those that reach the partitions' pins of each bus. The
pass-through bus crosses the 4.32 um gaps on M6, at the height of its pins.
The other buses leave the partitions on M5 and run along the channels on M2,
M4 and M6, with 1,839 um on M7 beside the pass-through bus's 2,106 um. Where
on the die a bus's wire lies was not examined.


Hop timing
----------

Flat timing (flat-24) links the final netlists of the top and of both
partitions, reads the top's parasitics and one set for each partition
instance, and times every path across the levels with the top's
constraints, one corner a session, with the port budgets counted as
sign-off counts them. The table gives the worst slack of each hop, in ps, in
the ``func`` mode.

================================================ ======== ======== ======== ========
Hop                                              Setup SS Hold SS  Setup FF Hold FF
================================================ ======== ======== ======== ========
gather, lane 0 to ``u_gather0``                  344.9    87.6     610.0    24.9
gather, ``u_gather0`` to estimator               311.0    143.9    580.6    92.3
gather, lane 1 to ``u_gather1``                  486.1    69.4     677.9    16.8
gather, ``u_gather1`` to estimator               361.7    94.1     596.2    62.3
gather, lane 2 to ``u_gather2``                  481.0    71.1     677.7    14.4
gather, ``u_gather2`` to estimator               403.7    126.6    614.0    78.8
gather, lane 3 to ``u_gather3``                  349.2    78.7     614.6    17.8
gather, ``u_gather3`` to estimator               264.0    160.1    556.7    99.9
broadcast, estimator to ``u_bcast``              415.6    66.9     626.2    14.8
broadcast, ``u_bcast`` to lane 0                 119.4    222.0    438.4    102.6
broadcast, ``u_bcast`` to lane 1                 253.6    190.6    522.3    75.6
broadcast, ``u_bcast`` to lane 2                 248.4    170.8    525.0    94.0
broadcast, ``u_bcast`` to lane 3                 186.3    226.2    493.1    129.7
channel write, ingress to ``u_chw_west``         627.8    43.3     749.0    16.0
channel write, ``u_chw_west`` to ``u_chw_east``  392.2    105.9    623.6    41.7
channel write, ``u_chw_west`` to lane 0          286.2    112.5    591.9    37.1
channel write, ``u_chw_west`` to lane 1          237.3    190.5    555.6    66.4
channel write, ``u_chw_east`` to lane 2          290.8    225.3    535.4    109.2
channel write, ``u_chw_east`` to lane 3          178.3    281.0    482.0    146.1
channel write, ``u_chw_east`` to estimator       320.1    179.9    557.8    90.4
free flags, lane 0 to ingress                    524.6    76.9     683.5    38.0
free flags, lane 1 to ingress                    600.1    45.8     725.2    19.5
free flags, lane 2 to ingress                    451.0    142.3    649.2    82.3
free flags, lane 3 to ingress                    341.9    262.7    576.5    144.7
free flags, estimator to ingress                 170.1    71.4     521.6    17.9
free flags, estimator to lane 0                  170.1    411.3    521.6    200.0
free flags, estimator to lane 1                  307.2    330.6    577.9    153.6
free flags, estimator to lane 2                  352.2    302.9    596.4    140.1
free flags, estimator to lane 3                  179.9    428.7    524.8    196.0
configuration, to lane 0                         342.2    212.2    612.1    86.9
configuration, to lane 1                         416.7    144.7    647.3    51.7
configuration, to lane 2                         226.5    244.7    546.1    105.1
configuration, to lane 3                         218.6    279.7    505.9    146.4
status, from lane 0                              462.9    58.2     651.3    18.3
status, from lane 1                              469.6    49.7     674.8    14.8
status, from lane 2                              346.0    52.5     605.2    15.0
status, from lane 3                              207.5    61.0     507.1    15.0
status, from estimator                           523.4    56.6     698.0    14.2
pass-through, west edge to ``u_rsb_west``        46.8     40.6     228.6    6.2
pass-through, ``u_rsb_west`` to lane 0           321.3    100.0    609.6    41.2
pass-through, lane 0 to lane 1                   463.8    128.3    653.9    60.7
pass-through, lane 1 through estimator to lane 2 352.1    193.7    597.2    93.0
pass-through, lane 2 to lane 3                   459.8    131.8    652.8    61.5
pass-through, lane 3 to ``u_rsb_east``           498.4    41.1     686.3    14.6
pass-through, ``u_rsb_east`` to east edge        75.3     132.0    222.1    62.7
reset copy, to lane 0                            478.8    178.0    686.5    56.4
reset copy, to lane 1                            479.7    173.7    676.7    63.7
reset copy, to lane 2                            540.2    119.3    694.0    48.0
reset copy, to lane 3                            423.1    223.4    639.1    97.3
reset copy, to estimator                         137.5    254.2    456.1    133.5
reset copy, to the top's own logic               221.7    115.6    471.9    76.9
================================================ ======== ======== ======== ========

Every hop meets setup and hold at both corners, and every hop has its worst
hold at FF. The worst hop of each bus, in ps, with setup at SS and hold at
FF:

============= ======== ================================ ======= ================================
Bus           Setup SS Hop                              Hold FF Hop
============= ======== ================================ ======= ================================
gather        264.0    ``u_gather3`` to estimator       14.4    lane 2 to ``u_gather2``
broadcast     119.4    ``u_bcast`` to lane 0            14.8    estimator to ``u_bcast``
channel write 178.3    ``u_chw_east`` to lane 3         16.0    ingress to ``u_chw_west``
free flags    170.1    estimator to ingress             17.9    estimator to ingress
configuration 218.6    to lane 3                        51.7    to lane 1
status        207.5    from lane 3                      14.2    from estimator
pass-through  46.8     west edge to ``u_rsb_west``      6.2     west edge to ``u_rsb_west``
reset copies  137.5    to the estimator                 48.0    to lane 2
============= ======== ================================ ======= ================================

The pass-through hops at the edges have the least setup slack at SS, 46.8 ps
from the west edge into ``u_rsb_west`` and 75.3 ps from ``u_rsb_east`` to
the east edge, because each port leaves 485 ps of the period outside the
die. The broadcast hop to lane 0 (119.4 ps) and the reset copy to the
estimator (137.5 ps) follow, then the estimator's free flags to the ingress
``u_chs`` and to lane 0 (170.1 ps). The flags pass no station, so one period
covers the estimator's output register, the wire along the channel and the
input register of the ingress.

At FF the west edge into ``u_rsb_west`` has the least hold slack (6.2 ps),
followed by the status hop from the estimator (14.2 ps), the gather hop from
lane 2 (14.4 ps) and the estimator into ``u_bcast`` (14.8 ps). These are the
hops that the ECO pads only to its margin. Sign-off reads the top's hold at
FF at +4.3 ps (signoff-top-16), with the partitions' timing views.

The hop through the estimator's feedthrough (lane 1 to lane 2) keeps over
300 ps of setup slack at SS, against the 38 ps that the budgets leave for
the two gaps.

In ``shift`` every hop has over 6.9 ns of setup slack (6,982.6 ps at
least), and the hold slack of each hop is the same as in ``func``
(flat-24).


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
pads every branch that arrives early. In hb-top-1 the clock stage put 19
pads on the ``clk`` trunk, the common ones on the partition trunk, and 15
on ``hclk``. The ECO then found the partitions' registers 25.9 to 39.2 ps
ahead of the top's own (506.2 ps at SS), added one or two pads to each
branch, and left them between 7.1 ps early (``u_est``) and 2.3 ps late
(``u_lane2``).

Flat timing (flat-24) gives the mean arrival at the registers, midway
between early and late, in ps:

============= ======== ================ ======== ================
Registers     SS       Skew to the top  FF       Skew to the top
============= ======== ================ ======== ================
top's own     506.7                     304.6
``u_lane0``   502.5    -4.2             298.8    -5.9
``u_lane1``   500.9    -5.8             297.8    -6.9
``u_lane2``   505.2    -1.5             299.2    -5.4
``u_lane3``   499.8    -6.9             297.2    -7.5
``u_est``     498.0    -8.7             283.3    -21.3
============= ======== ================ ======== ================

At SS the partitions' registers arrive between 8.7 and 1.5 ps before the
top's own, and at FF between 21.3 and 5.4 ps before them. In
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
(in hb-top-1's clock stage). The ``hclk`` scan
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

The top's static drop in hb-top-1, measured from the bumps against the
2.0% of the supply that the top may lose (signoff-top-16):

==== =============== ===== ====================================== ========
Rail Drop            Limit Worst point                            Result
==== =============== ===== ====================================== ========
VDD  0.91% (6.4 mV)  2.0%  ``clkbuf_7_4_0_clk`` in the east       met
                           strip (497.1, 103.4 um)
VSS  0.87% (6.1 mV)  2.0%  ``u_lane3`` (442.2, 83.5 um)           met
==== =============== ===== ====================================== ========

The drop fell from 1.30% on VSS in release 1.1 because the memories' clocks
are gated and the block draws 156.3 mW against 236.3 mW. Release 1.2 read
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

The top's own timing in hb-top-1, with the partitions' timing views and
extracted wires (``reports/final_func.txt`` and ``final_shift.txt``):

======= ====== ============= ========== ==========
Mode    Corner Worst setup   TNS (ps)   Worst hold
               (ps)                     (ps)
======= ====== ============= ========== ==========
func    SS     +24.5         0          +17.1
func    FF     +199.8        0          +15.3
shift   SS     +6,983.4      0          +17.1
shift   FF     +7,363.8      0          +15.3
======= ====== ============= ========== ==========

Its worst setup at SS lies on the east edge stage's outputs, which the
router's own count of the port budgets reads worse than sign-off; sign-off
reads the top's setup at +44.0 ps, on ``rsb_in`` into ``u_rsb_west``
(signoff-top-16).

Flat timing (flat-24) of the same layout, with the port budgets counted as
sign-off counts them:

======= ====== ============= ========== ========== ==========
Mode    Corner Worst setup   TNS (ps)   Failing    Worst hold
               (ps)                     endpoints  (ps)
======= ====== ============= ========== ========== ==========
func    SS     +45.4         0          0          +7.4
func    FF     +222.1        0          0          +4.5
shift   SS     +6,982.6      0          0          +7.4
shift   FF     +7,370.7      0          0          +4.5
======= ====== ============= ========== ========== ==========

Flat timing's worst setup at SS lies inside the estimator (+45.4 ps) and
the lanes (+46.8 ps), with ``rsb_in`` into ``u_rsb_west`` at +46.8 ps, and
its worst at FF on ``rsb_out[76]`` (+222.1 ps). Its worst hold at FF is on
the write data of the lanes' symbol memories (+4.5 ps), inside the lanes,
and at SS on the ingress's ``chs_tdest`` flags (+7.4 ps).

The top has 9,398 cells in hb-top-1, 15.7% of them SLVT by its final report.
Cells-14 counts 9,405 cells on the same layout, 1,020 of them (10.8%) hold
cells, 933 of them the kit's delay cells (run record *Area and power
recovery*).


Not yet done
------------

The final top does not pass sign-off only because of the lane. Its sign-off
in release-5 passes 29 checks, and the check of the partitions'
own verdicts is held open by the lane, which stays open on its mutant row
(24 of 30 caught against the 26 needed; *Integration guide*, section What
is open). The DRC deck ran on 184 of the top's 918 windows and found no
violation (release-5).

The broadcast and channel-write stations are not held to regions, so their
hops depend on where the placer puts them. The ``clk`` trunk is balanced at
SS only, which leaves the estimator's registers 21.3 ps ahead of the top's
own at FF (flat-24). The top's hold at FF is met by 4.3 ps in sign-off.
Sign-off's setup moves by 30.7 ps between top densities 0.45 and 0.47, on
the input ``chs_tvalid`` into the clock gate ``u_chs.u_word_gate``, whose
clock the tree brings 168 to 223 ps ahead of the reference register
(stab-12, stab-13). The router's crosstalk repeaters are off at the top, and
crosstalk has not been analysed. ``hclk`` is padded to the mean arrival
of ``clk`` at FF for the scan ports of its chains alone, and whether fewer
pads would serve was not examined.
