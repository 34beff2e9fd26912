Top-level bus plan
==================

The top level ``mullano_pnc`` joins the five partitions with buses that it
registers in its own stations. Every hop of a bus runs from one register to
the next in one ``clk`` period, so a bus's latency is its number of
registers, counted from the output register in the sending partition to the
input register in the receiving one. The buses share the channels with the
clock trunk and the rails of the top's own cells.

The figures come from these runs:

* xr-4, the top's back end of release 1.2.4 on its final partitions (the
  lane of ties-2 and the estimator of rec-25), made with ``make
  route-mullano_pnc``. Its layout equals that of run xr-2. The partitions'
  layouts are those of release 1.2.3, and their parasitics and timing views
  now come from OpenROAD's extraction of their routed DEF, the extraction
  that sign-off runs. The top is placed against these views at a density of
  0.45 with the stations of section Stations held to regions. Its own clock
  tree is balanced for skew alone, as the partitions' trees are, and its
  ``clk`` trunk is balanced to the partitions' mean register latency. Hold
  is repaired before routing on the placement's estimate with a 10 ps
  margin, except on the input ports, and the ECO stage (``10_eco``) trims
  the trunk and repairs timing on the wires that OpenROAD extracts from the
  DEF (section Routing). Hold repair may use the kit's delay cells, and the
  router's crosstalk repeaters are off at the top. Its M7 supply straps
  stand 5.4 um apart, with two more ground straps over the east strip
  (section Supply grid).
* bus-report-9, ``scripts/bus_report.py`` on xr-4's final DEF, which
  gives the station places and the wire of each bus by layer.
* flat-27, flat timing of xr-4 with both partitions (``make
  flat-timing``). Its ``[hops]`` section gives the worst slack of every hop
  and its ``[clock]`` section the mean clock arrival of each partition's
  registers.
* sim-unit-4, the bus-unit testbench ``top_bus_tb`` on the final RTL
  (``make sim-unit-top_bus_tb``, 689 checks passed), and the workload run of
  the top testbench in the sign-off run signoff-est-4.
* signoff-top-19, the sign-off run of xr-4 after the partitions' own runs
  signoff-lane-18 and signoff-est-9, which gives the top's timing, clock
  skew, power and static drop. The release run release-7 judged the
  same layouts in full.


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
reads the same 6 cycles (``bench_rsb_latency`` in signoff-est-4 and
signoff-top-19). The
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
region of each held station (the placement log of xr-4) and the x and y
of 90% of each station's cells (bus-report-9), in um. The estimator
spans x = 228.1 to 281.2 um, lane 1 ends at 223.8 um, lane 2 begins at
285.6 um and lane 3 at 391.4 um.

============== ===== ============== ============== ===============================
Station        Cells x              y              Region (x by y)
============== ===== ============== ============== ===============================
``u_gather0``  54    155.7 to 167.2 5.4 to 8.6     144.9 to 168.9 by 5.3 to 9.5
``u_gather1``  55    198.3 to 220.5 5.7 to 8.6     198.0 to 222.0 by 5.3 to 9.5
``u_gather2``  55    280.1 to 291.2 5.4 to 8.6     279.9 to 303.9 by 5.3 to 9.5
``u_gather3``  54    332.7 to 344.6 5.7 to 8.6     332.7 to 356.7 by 5.3 to 9.5
``u_bcast``    103   237.8 to 256.6 161.5 to 170.6 placer
``u_chs``      403   3.6 to 133.1   161.2 to 170.9 placer
``u_chw_west`` 158   34.1 to 131.3  161.7 to 170.4 placer
``u_chw_east`` 80    143.7 to 204.9 161.5 to 168.2 placer
``u_rsb_west`` 272   1.8 to 13.4    44.3 to 80.7   0.5 to 15.9 by 22.9 to 103.0
``u_rsb_east`` 272   494.0 to 500.9 42.9 to 81.0   493.4 to 502.5 by 22.9 to 103.0
``u_rst``      25    5.4 to 363.3   7.6 to 167.4   ``port_open`` registers in the
                                                   north port-gate regions
``u_cdc``      1,247 113.3 to 352.1 162.0 to 170.9 placer
``u_ahb``      182   139.5 to 215.6 166.3 to 171.2 placer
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

The buffers that repair puts between a port and a held station's registers
join that station's placement group, so the port buffers and their hold
cells are placed inside the station's region next to their pins. Without
this, the ECO's two hold cells on ``rsb_in[151]`` stood 38 um from their
port and register, outside the west stage's region (stab-15). Only such
chains join, because with every buffer next to a station joined, the
repeaters of the buses between stations moved into the stations' boxes and
the repair stage missed setup by 396 ps (groups-1).

The edge stages' regions fill the west and east strips in x and reach 20 um
beyond the bus pins (y = 42.9 to 83.0 um) to the north and south. Held to
the pins' span alone, in top-route-5, the east stage and its hold buffers
stood east of the last column of ground bumps (x = 462.5 um), and the
sign-off run of that layout (signoff-top-8, stopped) read a static drop of
2.18% on VSS at one of the stage's clock buffers. Held over the strips'
full height, in top-route-6, the stages' wires crowded the strips, and the
run was stopped with 33,036 routing violations (run record *Closure*,
section Final layouts). The east stage's region still lies wholly east of
that column, and the top's worst drop on VSS lies at an inverter in the
east strip, within its limit (section Supply grid).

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
Xr-4 ended global routing without overflow, before and after the repair
on its global routes, and detailed routing with no violation.

The ECO stage then works on the wires that OpenROAD extracts from the DEF,
exactly as sign-off extracts them, and the final stage reads the same
extraction. The ECO's first round pads each partition's branch of the
``clk`` trunk that the extracted wires leave early (section Clock),
repairs slew and load, hold with a 12 ps margin, and setup at SS with a
46 ps margin. The hold of every input port is left to this round. The
placement's estimate read the pass-through inputs' hold at FF 30 to 40 ps
worse than the extracted wires (hold-2), and at density 0.43 three pads
that the route stage put on ``chs_tdest[1]`` stood 22 ps over the margin
and left that input 24.3 ps of setup in sign-off (stab-25). Every later
round starts from the rerouted wires and stops the ECO once setup at SS
has 44 ps to spare, hold at FF 10 ps and no pin is over its slew or load
limit.

The ECO counts setup with the outputs' late budgets as sign-off counts
them, from the late arrival of the reference register at SS and without
credit for the clock path that the register shares with the output's. The
router's own count takes the early arrival with that credit. It read the
top's outputs 37 to 67 ps worse than sign-off (ports-1), and when the ECO
repaired setup to 20 ps and stopped at 15 ps in that count, it put 191
buffers on three outputs that sign-off read above +100 ps (xr-1). The two
setup figures are derived from the top's sign-off floor, the +40.4 ps of
release 1.1 that the top's sign-off configuration holds as a goal:

============================================ ======= =======================
Term                                         ps      Run or sum
============================================ ======= =======================
Sign-off floor of the top's setup            40.4    release-2 (release 1.1)
Worst output, ECO's count below sign-off     3.6     ports-4, xr-2
Stop (``ECO_SETUP_STOP``)                    44      40.4 + 3.6
Allowance for the reroute's detours          2
Margin (``ECO_SETUP_MARGIN``)                46      44 + 2
============================================ ======= =======================

The hold margins are kept for flat timing, which counts an input port's
budget from a reference register that can sit in a partition. With the ECO
stopping at 3 ps, flat timing read the input ports' hold up to 7.7 ps below
the top alone, -4.1 ps on ``chs_tuser[2]`` (flat-25). In xr-4 the ECO's
first round found 419 ends under its hold margin on the routed wires (-70.7
ps at worst, in ``shift`` at SS), put in 629 hold buffers and resized 27
cells, found no setup path under its 46 ps margin, and routed again the
1,071 nets that it had changed, with no violation left. Its second round met
setup at SS by 48.5 ps in sign-off's count (+9.8 ps in the router's own) and
hold at FF by 11.9 ps, with no pin over its slew or load limit, so the ECO
stopped there.

Wire of each bus in xr-4, by layer (bus-report-9, um):

============= ===== ===== ===== ===== ===== ===== =====
Bus           Nets  M2    M3    M4    M5    M6    M7
============= ===== ===== ===== ===== ===== ===== =====
gather        432   4,729 423   9,412 822   4,519 226
broadcast     493   5,659 1,269 8,443 2,068 7,343 687
channel write 345   6,644 1,369 6,289 1,253 5,296 497
free flags    24    558   95    392   85    260   44
configuration 72    813   200   1,051 251   763   67
status        320   3,549 642   5,375 1,634 2,316 242
pass-through  1,632 534   209   2,986 394   6,854 24
reset copies  5     29    6     82    3     1     0
clock         5     0     0     3     18    0     0
============= ===== ===== ===== ===== ===== ===== =====

The nets are those that reach the partitions' pins of each bus. The
pass-through bus crosses the 4.32 um gaps on M6, at the height of its pins,
and all but 24 um of its wire stays off M7. The other buses leave the
partitions on M5 and run along the channels on M2, M4 and M6, with 1,763 um
on M7 in all. Where on the die a bus's wire lies was not examined.


Hop timing
----------

Flat timing (flat-27) links the final netlists of the top and of both
partitions, reads the top's parasitics and one set for each partition
instance, all from OpenROAD's extraction of the final DEFs, and times every
path across the levels with the top's constraints, one corner a session,
with the port budgets counted as sign-off counts them. The table gives the
worst slack of each hop, in ps, in the ``func`` mode.

================================================ ======== ======== ======== ========
Hop                                              Setup SS Hold SS  Setup FF Hold FF
================================================ ======== ======== ======== ========
gather, lane 0 to ``u_gather0``                  349.5    116.8    605.9    49.7
gather, ``u_gather0`` to estimator               358.4    116.9    612.8    71.3
gather, lane 1 to ``u_gather1``                  497.7    86.3     675.6    33.6
gather, ``u_gather1`` to estimator               410.3    80.7     627.3    48.1
gather, lane 2 to ``u_gather2``                  507.3    86.1     684.0    27.0
gather, ``u_gather2`` to estimator               441.7    111.0    642.0    61.3
gather, lane 3 to ``u_gather3``                  348.5    108.6    610.4    45.5
gather, ``u_gather3`` to estimator               294.8    139.7    576.1    83.3
broadcast, estimator to ``u_bcast``              406.0    75.9     631.2    12.4
broadcast, ``u_bcast`` to lane 0                 176.0    231.1    457.3    110.4
broadcast, ``u_bcast`` to lane 1                 262.1    173.1    540.2    72.8
broadcast, ``u_bcast`` to lane 2                 258.0    157.1    547.4    85.8
broadcast, ``u_bcast`` to lane 3                 221.8    253.7    516.4    135.2
channel write, ingress to ``u_chw_west``         650.3    44.5     764.4    13.3
channel write, ``u_chw_west`` to ``u_chw_east``  379.4    93.6     642.0    29.4
channel write, ``u_chw_west`` to lane 0          332.9    118.3    615.3    38.2
channel write, ``u_chw_west`` to lane 1          240.9    183.9    571.9    72.4
channel write, ``u_chw_east`` to lane 2          291.7    246.1    545.1    121.6
channel write, ``u_chw_east`` to lane 3          230.9    291.7    504.1    148.5
channel write, ``u_chw_east`` to estimator       316.1    125.4    572.8    68.7
free flags, lane 0 to ingress                    524.3    83.0     688.4    33.6
free flags, lane 1 to ingress                    598.1    70.1     726.3    27.6
free flags, lane 2 to ingress                    482.3    140.1    662.9    78.9
free flags, lane 3 to ingress                    369.8    269.2    595.3    146.5
free flags, estimator to ingress                 197.6    100.4    525.9    25.4
free flags, estimator to lane 0                  225.1    410.8    529.6    203.7
free flags, estimator to lane 1                  344.3    307.5    602.0    136.3
free flags, estimator to lane 2                  359.1    303.2    601.6    136.2
free flags, estimator to lane 3                  197.6    414.1    525.9    188.2
configuration, to lane 0                         369.0    207.4    628.3    81.3
configuration, to lane 1                         452.1    146.0    663.8    53.6
configuration, to lane 2                         270.0    259.8    571.6    119.1
configuration, to lane 3                         263.6    240.3    541.8    113.4
status, from lane 0                              467.0    73.8     645.1    32.9
status, from lane 1                              420.6    55.2     651.4    11.4
status, from lane 2                              379.5    46.4     633.4    11.1
status, from lane 3                              252.5    86.5     535.3    34.6
status, from estimator                           546.0    59.9     714.4    12.0
pass-through, west edge to ``u_rsb_west``        75.3     51.2     248.8    6.8
pass-through, ``u_rsb_west`` to lane 0           407.9    125.4    633.6    47.4
pass-through, lane 0 to lane 1                   472.6    130.2    657.4    61.5
pass-through, lane 1 through estimator to lane 2 353.4    206.0    596.4    100.8
pass-through, lane 2 to lane 3                   491.6    109.5    668.5    49.5
pass-through, lane 3 to ``u_rsb_east``           522.5    72.0     683.4    24.4
pass-through, ``u_rsb_east`` to east edge        57.4     121.5    213.6    58.5
reset copy, to lane 0                            511.6    155.7    694.9    55.6
reset copy, to lane 1                            521.4    151.8    703.2    47.3
reset copy, to lane 2                            551.8    126.2    707.1    45.2
reset copy, to lane 3                            472.4    191.3    669.5    76.5
reset copy, to estimator                         159.9    252.6    477.4    122.5
reset copy, to the top's own logic               207.1    188.6    505.3    94.9
================================================ ======== ======== ======== ========

Every hop meets setup and hold at both corners, and every hop has its worst
hold at FF. The worst hop of each bus, in ps, with setup at SS and hold at
FF:

============= ======== ================================ ======= ================================
Bus           Setup SS Hop                              Hold FF Hop
============= ======== ================================ ======= ================================
gather        294.8    ``u_gather3`` to estimator       27.0    lane 2 to ``u_gather2``
broadcast     176.0    ``u_bcast`` to lane 0            12.4    estimator to ``u_bcast``
channel write 230.9    ``u_chw_east`` to lane 3         13.3    ingress to ``u_chw_west``
free flags    197.6    estimator to ingress and to      25.4    estimator to ingress
                       lane 3
configuration 263.6    to lane 3                        53.6    to lane 1
status        252.5    from lane 3                      11.1    from lane 2
pass-through  57.4     ``u_rsb_east`` to east edge      6.8     west edge to ``u_rsb_west``
reset copies  159.9    to the estimator                 45.2    to lane 2
============= ======== ================================ ======= ================================

The pass-through hops at the edges have the least setup slack at SS,
57.4 ps from ``u_rsb_east`` to the east edge and 75.3 ps from the west edge
into ``u_rsb_west``, because each port leaves 485 ps of the period outside
the die. The reset copy to the estimator (159.9 ps) and the broadcast hop to
lane 0 (176.0 ps) follow, then the estimator's free flags to the ingress
``u_chs`` and to lane 3 (197.6 ps). The flags pass no station, so one period
covers the estimator's output register, the wire along the channel and the
input register of the ingress.

At FF the west edge into ``u_rsb_west`` has the least hold slack (6.8 ps).
Flat timing counts the ``rsb_in`` budgets from a reference register that
shares less of the clock path with the west stage than the top's own does,
and reads this hop below the ECO's margin. The status hops from lane 2
(11.1 ps), lane 1 (11.4 ps) and the estimator (12.0 ps), the estimator into
``u_bcast`` (12.4 ps) and the ingress into ``u_chw_west`` (13.3 ps) follow.
These are the hops that the ECO pads only to about its 12 ps margin.
Sign-off reads the top's hold at FF at +10.1 ps (signoff-top-19), with the
partitions' timing views, on the input ``cin3_tdata[9]`` into lane 3's pin
``u_lane3/cin_tdata[9]``.

The hop through the estimator's feedthrough (lane 1 to lane 2) keeps over
350 ps of setup slack at SS, against the 38 ps that the budgets leave for
the two gaps.

In ``shift`` every hop has over 7.6 ns of setup slack (7,653.5 ps at
least, from ``u_rsb_east`` to the east edge), and the hold slack of each
hop is the same as in ``func`` (flat-27).


Clock
-----

``clk`` enters at the middle of the south edge. A root buffer there splits
into the top's own tree and a partition trunk in the south channel. The trunk
feeds one buffer for each pair of lanes and one for the estimator, and from
these a driver at each partition's clock pin, the middle of its south edge.
Every partition branch has the same number of buffers.

The top's own registers and clock gates get their tree from the tree builder
first, with the partitions taken off the clock net, and the trunk is put in
front of it afterwards. The tree is balanced for skew alone, as in the
partitions, and puts no skew into the data paths on purpose. Built for
timing, it skewed port registers on purpose, while sign-off counts the port
budgets from their mean arrival (stab-13, tree-top-1). The clock stage pads
the trunk until each partition's registers and the top's own arrive
together at SS on the placement's estimate. For a partition the arrival is
the trunk's arrival at its pin plus the mean register latency that its own
back end writes beside its timing views. Delay that every partition needs
goes on the common partition trunk, where it costs no derate on a path
between two partitions.

The placement's estimate reads the trunk's long M6 wires slow, so the ECO
stage measures each partition's registers again on the extracted wires and
pads every branch that arrives early. In xr-4 the clock stage put 7 pads
on the ``clk`` trunk, the common ones on the partition trunk, and 11 on
``hclk``. The ECO then found the partitions' registers 29.7 to 44.5 ps
ahead of the top's own (433.2 ps at SS), added two or three pads of 17.6 ps
to each branch, and left them between 2.9 ps early (``u_lane2``) and
15.6 ps late (``u_lane3``).

Flat timing (flat-27) gives the mean arrival at the registers, midway
between early and late, in ps:

============= ======== ================ ======== ================
Registers     SS       Skew to the top  FF       Skew to the top
============= ======== ================ ======== ================
top's own     433.6                     265.7
``u_lane0``   433.9    +0.2             262.5    -3.3
``u_lane1``   432.5    -1.1             261.5    -4.3
``u_lane2``   426.9    -6.7             257.5    -8.2
``u_lane3``   445.3    +11.7            268.1    +2.3
``u_est``     438.6    +4.9             251.3    -14.5
============= ======== ================ ======== ================

At SS the partitions' registers arrive between 6.7 ps before and 11.7 ps
after the top's own, and at FF between 14.5 ps before and 2.3 ps after them.
In flat-12 (eco-4), whose trunk was balanced to the middle of each view's
earliest and latest clock-tree delay on the placement's estimate alone, they
arrived 29.4 to 47.5 ps early at SS. The trunk is balanced at SS only, so
the estimator is early at FF. A plan to balance its branch at FF was
reviewed and not built (*Design review*, RR-1 to RR-4). The estimator's
branch carries more of its delay in the top's trunk than a lane's (244.4 ps
to its pin at SS in xr-4's clock stage, against 214.2 to 215.8 ps), and that
delay falls by 44% from SS to FF, against 39% for the lanes' branches.

``hclk`` gets its own tree, padded to the mean arrival of ``clk`` at FF
(259.5 ps for ``clk`` and 256.8 ps for ``hclk`` in xr-4's clock stage).
The ``hclk`` scan chains start and end at scan ports that ``shift`` times
against ``clk``, and hold binds at the fast corner. The paths between
``clk`` and ``hclk`` registers have no hold check in either mode. In
``func`` they are bounded without clock latency, and in ``shift`` they end
at D pins, which a scan flop ignores while ``scan_en`` is 1, because each
scan chain holds registers of one clock.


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

The top's static drop in xr-4, measured from the bumps against the
2.0% of the supply that the top may lose (signoff-top-19):

==== =============== ===== ====================================== ========
Rail Drop            Limit Worst point                            Result
==== =============== ===== ====================================== ========
VDD  0.80% (5.6 mV)  2.0%  ``clkbuf_leaf_25_clk`` in the west     met
                           strip (10.9, 22.4 um)
VSS  0.94% (6.6 mV)  2.0%  the inverter ``_5328_`` in the east    met
                           strip (497.6, 103.7 um)
==== =============== ===== ====================================== ========

The block drew 155.9 mW on the workload, with each lane counted at the 35.46
mW of its own run and the estimator at 8.70 mW (signoff-top-19). On release
1.2.3's layouts signoff-top-18 read 0.80% on VDD and 0.88% on VSS, the
latter at a clock buffer in the same place, and 155.9 mW. Signoff-top-16
read 0.91% on VDD and 0.87% on VSS at 156.3 mW on release 1.2.2's layouts,
and release 1.2 read 0.88% on VSS and 0.91% on VDD (signoff-top-14). The
drop had fallen from 1.30% on VSS in release 1.1 (signoff-top-12) because
the memories' clocks are gated, and the block drew 156.3 mW in release 1.2.2
against 236.3 mW. Before the added straps, top-route-8 read 2.38% on VSS
(16.7 mV) at the clock buffer ``clkbuf_8_6_0_clk`` at the west end of a rail
of the east strip (494.3, 103.1 um), while the rails beside it read 6 mV
(signoff-top-10). The M7 straps stand 5.4 um apart for a pair since
top-route-8, half the 10.8 um of top-route-7, whose sign-off run
(signoff-top-9, stopped) read 2.13% on VDD and 2.57% on VSS at a clock
buffer of the same strip. The denser M8 and M9 straps came in with eco-4,
after the sign-off run of eco-3 (signoff-top-5) read 2.39% on VDD and 3.19%
on VSS.


Results
-------

The top's own timing in xr-4, with the partitions' timing views and
the extracted wires (``reports/final_func.txt`` and ``final_shift.txt``):

======= ====== ============= ========== ==========
Mode    Corner Worst setup   TNS (ps)   Worst hold
               (ps)                     (ps)
======= ====== ============= ========== ==========
func    SS     +9.8          0          +21.5
func    FF     +194.7        0          +11.9
shift   SS     +7,047.1      0          +15.9
shift   FF     +7,419.9      0          +11.9
======= ====== ============= ========== ==========

Its worst setup at SS lies on the east edge stage's output ``rsb_out[76]``,
which the router's own count of the port budgets reads worse than sign-off.
Counted as sign-off counts the outputs, the final stage reads setup at SS
at +48.5 ps (xr-4). Its worst hold at FF lies on the scan connection from
``u_cdc.sts_snapshot[107]`` into ``u_chw_east``. Sign-off reads the top's
setup at SS at +52.1 ps on ``rsb_out[76]`` and at +76.3 ps on its inputs
and registers (``chs_tdest[2]`` into ``u_chs.word_flag[14]``), and hold at
FF at +10.1 ps on the input ``cin3_tdata[9]`` into ``u_lane3``
(signoff-top-19), where the final stage reads every hold path at +11.9 ps
or more (xr-4). The 1.8 ps between the two was not examined.

Flat timing (flat-27) of the same layout, with the port budgets counted as
sign-off counts them:

======= ====== ============= ========== ========== ==========
Mode    Corner Worst setup   TNS (ps)   Failing    Worst hold
               (ps)                     endpoints  (ps)
======= ====== ============= ========== ========== ==========
func    SS     +54.7         0          0          +17.8
func    FF     +213.6        0          0          +3.7
shift   SS     +7,038.2      0          0          +12.2
shift   FF     +7,424.2      0          0          +3.7
======= ====== ============= ========== ========== ==========

Flat timing's worst setup at SS lies inside the estimator (+54.7 ps) and the
lanes (+56.3 ps), and its worst at FF on ``rsb_out[76]`` (+213.6 ps). Its
worst hold at FF is on the write data of the lanes' symbol memories (+3.7
ps), inside the lanes, and at SS on the input ``chs_tuser[6]`` into the
ingress register ``u_chs.word_user[6]`` (+17.8 ps), followed by a scan input
inside the lanes (+19.7 ps). In ``shift`` the worst setup at SS lies on the
port-gate registers ``u_rst.port_open`` and the worst hold at SS on a scan
input of the register block (+12.2 ps).

The top has 9,287 cells in xr-4, 14.1% of them SLVT by its final report.
Cells-20 counts 9,289 cells on the same layout, 924 of them (9.9%) hold
cells, 870 of them the kit's delay cells, and 144,920 cells in the whole
block.


Not yet done
------------

The final top is not signed off. Signoff-top-19 passes 28 checks and
leaves open the one that takes the partitions' verdicts, because the lane
is open on its mutant row (24 of 30 caught against the 26 needed,
signoff-lane-18; *Integration guide*, section What is open). The DRC deck
ran on 184 of the top's 918 windows and found no violation
(signoff-top-19).

The broadcast and channel-write stations are not held to regions, so their
hops depend on where the placer puts them. The ``clk`` trunk is balanced at
SS only, which leaves the estimator's registers 14.5 ps ahead of the top's
own at FF (flat-27). Flat timing reads the hold of the west edge into
``u_rsb_west`` at FF at 6.8 ps, below the ECO's margin (flat-27).

Sign-off's setup moves with the top's density. With xr-2's flow, which
xr-4 repeats, its slack check reads:

======= ========= ========= ====================================== =========
Density Run       Setup SS  Worst setup path                       Hold FF
======= ========= ========= ====================================== =========
0.43    stab-35   +54.7 ps  ``chs_tuser[8]`` into                  +12.0 ps
                            ``u_chs.word_flag[9]``
0.45    xr-2      +52.1 ps  ``rsb_out[76]``                        +10.1 ps
0.47    stab-36   +50.0 ps  ``rsb_out[68]``                        +12.2 ps
0.48    stab-37   +68.1 ps  ``rsb_out[179]``                       +10.7 ps
0.49    stab-38   +51.9 ps  ``rsb_out[181]``                       +12.2 ps
======= ========= ========= ====================================== =========

Signoff-top-19 reads the same +52.1 and +10.1 ps on xr-4. Setup stays within
2.6 ps of +52.1 ps at every density but 0.48, where it is 16.0 ps higher.
The router's crosstalk repeaters are off at the top, and crosstalk has not
been analysed. ``hclk`` is padded to the mean arrival of ``clk`` at FF for
the scan ports of its chains alone, and whether fewer pads would serve was
not examined.
