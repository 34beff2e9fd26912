Top-level bus plan
==================

The top level ``mullano_pnc`` joins the five partitions with buses that it
registers in its own stations. Every hop of a bus runs from one register to
the next in one ``clk`` period, so a bus's latency is its number of
registers, counted from the output register in the sending partition to the
input register in the receiving one. The buses share the channels with the
clock trunk and the rails of the top's own cells.

The figures come from these runs, which are recorded in ``runs/runs.csv``:

* eco-1, the top's back end on the routed partitions (``make
  route-mullano_pnc``). It runs route-13's stages and then a hold ECO on the
  routed, extracted layout (stage ``10_eco``). The station places and wire
  lengths are those of ``scripts/bus_report.py`` on its final DEF.
* flat-9, flat timing of eco-1 with both partitions (``make
  flat-timing``).
* The bus-unit testbench ``top_bus_tb`` (``make sim-unit``, 689 checks passed)
  and the workload run of the top testbench (sign-off run top_bench).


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

The gather and broadcast latencies are those that the bus-unit testbench
measured (3 cycles for every lane, port register to port register), and the
pass-through latency is the ``rsb_latency`` figure of the workload run (6
cycles, edge to edge). The latencies marked RTL are counted from the RTL and
were not measured by a run. The channel-write latency counts the ingress
register, the stations and the lane's or estimator's input register. It has
no bound, because ``chs_tready`` holds the stream. The configuration and
status words are held while their handshakes cross between ``clk`` and
``hclk``, so each hop there has a full period but no latency of its own.


Stations
--------

The placer chooses where the station registers go. In eco-1 they sit as
follows (x and y of 90% of each station's cells, in um). The estimator spans
x = 228.1 to 281.2 um, lane 1 ends at 223.8 um and lane 3 begins at
391.4 um.

============== ===== ============== ============== ====================================
Station        Cells x              y              Note
============== ===== ============== ============== ====================================
``u_gather0``  55    230.5 to 267.0 4.9 to 8.4     south channel, below the estimator
``u_gather1``  55    228.2 to 267.6 5.1 to 8.6
``u_gather2``  55    236.8 to 278.0 5.9 to 8.4
``u_gather3``  55    249.9 to 273.1 4.6 to 8.1
``u_bcast``    105   246.2 to 261.8 163.1 to 170.4 north channel above the estimator
``u_chs``      404   9.4 to 178.6   161.2 to 170.6 west end of the north channel
``u_chw_west`` 158   50.6 to 178.8  161.2 to 167.1 north channel above lanes 0 and 1
``u_chw_east`` 80    177.0 to 243.7 161.2 to 166.1 north channel, over lane 1's east end
``u_rsb_west`` 272   9.1 to 13.8    44.5 to 81.0   west strip, level with the bus pins
``u_rsb_east`` 272   496.2 to 500.4 44.8 to 81.3   east strip, level with the bus pins
``u_rst``      25    10.5 to 331.2  5.9 to 167.1   spread over both channels
``u_cdc``      1,248 158.1 to 295.2 162.3 to 171.2 north channel
``u_ahb``      179   187.9 to 228.5 165.0 to 171.2 north channel
============== ===== ============== ============== ====================================

All four gather stations are pulled below the estimator, so the long part of
each gather hop is the wire from the lane to its station. ``u_chw_east`` sits
over the east end of lane 1 rather than between lanes 2 and 3. The register
block and the clock-domain crossing (``u_cdc``, ``u_ahb``) are placed along
the north channel, not in the west strip that the floorplan names for them.
``u_rst`` spreads over both channels because its five port-gate registers
(``u_rst.port_open[4:0]``) sit in the north channel and the partitions'
reset copies in the south channel.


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

The north channel and the east strip were widened to route. The north
channel carries the broadcast, channel-write, configuration and status buses
side by side and is now 11.822 um. The east strip, 10.044 um wide, holds the
east bus stage between ``u_lane3``'s outputs and the ports. Run eco-1 ended
global routing without overflow and detailed routing with no violation. Its
ECO stage then repaired hold on the extracted wires with a 10 ps margin,
first in ``shift`` and then in the layout mode, and routed the 446 nets that
it had changed again, with no violation left.

Wire of each bus in eco-1, by layer (um):

============= ===== ===== ===== ===== ===== ===== ===
Bus           Nets  M2    M3    M4    M5    M6    M7
============= ===== ===== ===== ===== ===== ===== ===
gather        432   1,298 390   6,529 756   2,488 98
broadcast     493   4,050 1,158 4,604 1,622 3,989 294
channel write 375   2,740 858   4,366 912   5,145 290
free flags    24    375   62    265   92    225   23
configuration 72    956   162   609   205   561   25
status        320   3,810 599   3,658 1,330 1,590 126
pass-through  1,632 162   51    477   167   6,102 41
reset copies  5     150   6     36    1     33    3
clock         5     0     0     2     17    0     0
============= ===== ===== ===== ===== ===== ===== ===

The nets are those that reach the partitions' pins of each bus. The
pass-through bus crosses the 4.32 um gaps on M6, at the height of its pins.
The other buses leave the partitions on M5 and run along the channels on M2,
M4 and M6.


Hop timing
----------

Flat timing (flat-9) links the final netlists of the top and of both
partitions, reads the top's parasitics and one set for each partition
instance, and times every path across the levels with the top's constraints.
The table gives the worst slack of each hop, in ps, in the ``func`` mode.

================================================ ======== ======== ======== ========
Hop                                              Setup SS Hold SS  Setup FF Hold FF
================================================ ======== ======== ======== ========
gather, lane 0 to ``u_gather0``                  276.9    186.8    597.1    71.9
gather, ``u_gather0`` to estimator               437.6    157.7    630.8    82.8
gather, lane 1 to ``u_gather1``                  393.0    206.3    651.6    76.9
gather, ``u_gather1`` to estimator               449.7    159.1    641.0    83.7
gather, lane 2 to ``u_gather2``                  402.6    185.9    651.7    69.2
gather, ``u_gather2`` to estimator               452.9    145.2    642.5    80.4
gather, lane 3 to ``u_gather3``                  228.6    190.1    572.3    73.2
gather, ``u_gather3`` to estimator               416.4    156.0    629.2    84.0
broadcast, estimator to ``u_bcast``              277.1    258.1    601.2    91.0
broadcast, ``u_bcast`` to lane 0                 102.5    360.5    460.0    166.5
broadcast, ``u_bcast`` to lane 1                 195.4    218.7    518.8    96.6
broadcast, ``u_bcast`` to lane 2                 204.1    204.3    525.0    108.1
broadcast, ``u_bcast`` to lane 3                 105.7    346.1    471.2    197.9
channel write, ingress to ``u_chw_west``         554.0    63.4     713.1    21.6
channel write, ``u_chw_west`` to ``u_chw_east``  277.6    106.5    579.6    44.1
channel write, ``u_chw_west`` to lane 0          289.8    206.8    578.2    82.3
channel write, ``u_chw_west`` to lane 1          152.5    244.6    519.1    104.5
channel write, ``u_chw_east`` to lane 2          185.7    321.2    513.5    148.7
channel write, ``u_chw_east`` to lane 3          111.3    451.7    463.9    228.4
channel write, ``u_chw_east`` to estimator       348.4    179.2    582.2    93.6
free flags, lane 0 to ingress                    393.7    259.1    632.6    113.0
free flags, lane 1 to ingress                    334.6    303.1    618.2    127.5
free flags, lane 2 to ingress                    369.5    254.9    618.3    111.5
free flags, lane 3 to ingress                    197.8    242.2    537.2    110.7
free flags, estimator to ingress                 78.3     276.6    490.2    106.8
free flags, estimator to lane 0                  78.3     547.5    490.7    241.4
free flags, estimator to lane 1                  292.5    312.4    592.2    132.1
free flags, estimator to lane 2                  228.2    430.7    550.7    184.4
free flags, estimator to lane 3                  112.0    547.1    490.2    249.7
configuration, to lane 0                         310.3    258.0    590.4    124.1
configuration, to lane 1                         420.7    185.4    643.1    84.8
configuration, to lane 2                         123.0    233.1    503.7    120.7
configuration, to lane 3                         99.8     389.0    450.4    177.9
status, from lane 0                              389.5    162.7    631.7    66.3
status, from lane 1                              404.2    189.8    637.6    75.3
status, from lane 2                              399.2    188.8    634.5    80.3
status, from lane 3                              156.2    173.5    524.7    73.3
status, from estimator                           335.2    260.0    624.1    96.6
pass-through, west edge to ``u_rsb_west``        112.5    64.3     256.5    12.2
pass-through, ``u_rsb_west`` to lane 0           419.5    148.8    640.7    69.2
pass-through, lane 0 to lane 1                   482.5    165.8    661.1    74.5
pass-through, lane 1 through estimator to lane 2 352.5    222.4    600.8    102.3
pass-through, lane 2 to lane 3                   481.9    166.4    660.6    75.0
pass-through, lane 3 to ``u_rsb_east``           415.6    213.6    649.8    88.5
pass-through, ``u_rsb_east`` to east edge        66.2     99.8     220.8    46.5
reset copy, to lane 0                            466.5    212.6    644.2    112.5
reset copy, to lane 1                            553.7    137.7    690.4    71.1
reset copy, to lane 2                            443.6    229.7    627.9    124.4
reset copy, to lane 3                            268.2    383.1    552.9    189.7
reset copy, to estimator                         271.4    181.8    517.2    102.4
reset copy, to the top's own logic               149.5    131.5    493.7    64.0
================================================ ======== ======== ======== ========

Every hop meets setup and hold at both corners. The worst hop of each bus,
in ps, with setup at SS and hold at FF (every bus has its worst hold at FF):

============= ======== ================================ ======= ================================
Bus           Setup SS Hop                              Hold FF Hop
============= ======== ================================ ======= ================================
gather        228.6    lane 3 to ``u_gather3``          69.2    lane 2 to ``u_gather2``
broadcast     102.5    ``u_bcast`` to lane 0            91.0    estimator to ``u_bcast``
channel write 111.3    ``u_chw_east`` to lane 3         21.6    ingress to ``u_chw_west``
free flags    78.3     estimator to ingress and lane 0  106.8   estimator to ingress
configuration 99.8     to lane 3                        84.8    to lane 1
status        156.2    from lane 3                      66.3    from lane 0
pass-through  66.2     ``u_rsb_east`` to east edge      12.2    west edge to ``u_rsb_west``
reset copies  149.5    to the top's own logic           64.0    to the top's own logic
============= ======== ================================ ======= ================================

The hops with the least setup slack at SS meet a port or pass no station. The
pass-through hop from ``u_rsb_east`` to the east edge has 66.2 ps and the one
from the west edge into ``u_rsb_west`` 112.5 ps, because each port leaves 485
ps of the period outside the die. The estimator's free flags have 78.3 ps
both to the ingress ``u_chs`` and to lane 0's ``chw_ready``. They pass no
station, so one period covers the estimator's output register, the wire
across lane 1 and the input register of the ingress or of lane 0. The
configuration hop to lane 3 (99.8 ps) runs farthest from ``u_cdc``, which
ends at x = 295.2 um. The broadcast hops to lanes 0 and 3 (102.5 and 105.7
ps) run from ``u_bcast`` above the estimator to the two outer lanes, and the
channel write from ``u_chw_east`` to lane 3 (111.3 ps) is long because the
station sits over lane 1. Run route-4 held ``u_bcast`` in a region between
the middle of ``u_lane1`` and the estimator. Global routing then found 256%
of the usable tracks taken at the region's west end, and detailed routing was
stopped with over 11,000 violations in the north channel, so the stations are
left to the placer.

At FF the pass-through hop from the west edge into ``u_rsb_west`` has the
least hold slack (12.2 ps). Its input ports have a minimum budget of 0 ps,
and the station stands within 14 um of the west edge. The channel write from
the ingress to ``u_chw_west`` follows with 21.6 ps.

The hop through the estimator's feedthrough (lane 1 to lane 2) has 352.5 ps
of setup slack at SS, against the 38 ps that the budgets leave for the two
gaps.

In ``shift`` every hop has over 7.6 ns of setup slack (7,662.3 ps at least,
from ``u_rsb_east`` to the east edge), and the hold slack of each hop is the
same as in ``func``.


Clock
-----

``clk`` enters at the middle of the south edge. A root buffer there splits
into the top's own tree and a partition trunk in the south channel. The trunk
feeds one buffer for each pair of lanes and one for the estimator, and from
these a driver at each partition's clock pin, the middle of its south edge.
Every partition branch has the same number of buffers.

The top's own registers and clock gates get their tree from the tree builder
first, with the partitions taken off the clock net, and the trunk is put in
front of it afterwards. The trunk is then padded until each partition's
registers and the top's own arrive together at SS. For a partition the
arrival is the trunk's arrival at its pin plus the middle of the earliest and
latest clock-tree delay in its timing view. Delay that every partition needs
goes on the common partition trunk, where it costs no derate on a path
between two partitions.

``hclk`` gets its own tree, padded to the mean arrival of ``clk`` at FF.
The ``hclk`` scan chains start and end at scan ports that ``shift`` times
against ``clk``, and hold binds at the fast corner. The paths between
``clk`` and ``hclk`` registers have no hold check in either mode: in
``func`` they are bounded without clock latency, and in ``shift`` they end
at D pins, which a scan flop ignores while ``scan_en`` is 1, because each
scan chain holds registers of one clock.

Eco-1's clock stage put 5 pads on the ``clk`` trunk, the common ones on the
partition trunk, and 10 on ``hclk``. Flat timing (flat-9) gives the mean
arrival at the registers, midway between early and late, in ps:

============= ======== ================ ======== ================
Registers     SS       Skew to the top  FF       Skew to the top
============= ======== ================ ======== ================
top's own     402.0                     247.3
``u_lane0``   373.7    -28.3            228.0    -19.4
``u_lane1``   374.0    -28.1            228.2    -19.2
``u_lane2``   374.0    -28.0            228.0    -19.3
``u_lane3``   373.6    -28.4            227.7    -19.7
``u_est``     388.8    -13.3            221.3    -26.0
============= ======== ================ ======== ================

The partitions' registers arrive 13 to 28 ps before the top's own at SS and
19 to 26 ps before them at FF. The clock stage of eco-1, on placement
estimates, expected the lanes' registers 1.5 to 2.9 ps and the estimator's
6.8 ps before the top's own at SS. The top's own registers moved little
between the two (406.3 ps expected, 402.0 ps flat at SS), so the difference
lies in the partitions' branches. There the middle of each view's earliest
and latest clock-tree delay stands in for the registers' mean, which the
views do not give, and the trunk's wire is estimated from placement. A
balance that took the mean from flat timing, and counted both corners, would
close that difference.


Supply grid
-----------

The top's grid has M1 and M2 rails in the strips and channels, vertical M7
straps (0.544 um, 10.8 um pitch for a pair) over the whole die, horizontal M8
straps (1.6 um, 16 um pitch) and vertical M9 straps (1.6 um, 50 um pitch for
each rail), which are the supply pins. The M7 straps drop onto the
partitions' M6 supply pins. The M6 to M7 cuts are spaced at 0.078 um and the
M8 to M9 cuts at 0.114 um. The bumps stand on the M9 straps 50 um apart for
each rail, in rows at y = 35, 85 and 135 um, and sign-off feeds each bump at
four points along its strap under the 16 um pad.


Results
-------

The top's own timing in eco-1, with the partitions' timing views and
extracted wires (``reports/final_func.txt`` and ``final_shift.txt``):

======= ====== ============= ========== ==========
Mode    Corner Worst setup   TNS (ps)   Worst hold
               (ps)                     (ps)
======= ====== ============= ========== ==========
func    SS     +37.3         0          +50.0
func    FF     +229.5        0          +16.6
shift   SS     +7,153.3      0          +50.0
shift   FF     +7,526.5      0          +16.6
======= ====== ============= ========== ==========

Flat timing (flat-9) of the same layout:

======= ====== ============= ========== ========== ==========
Mode    Corner Worst setup   TNS (ps)   Failing    Worst hold
               (ps)                     endpoints  (ps)
======= ====== ============= ========== ========== ==========
func    SS     +26.5         0          0          +24.1
func    FF     +220.8        0          0          +7.9
shift   SS     +7,153.3      0          0          +24.1
shift   FF     +7,515.9      0          0          +7.9
======= ====== ============= ========== ========== ==========

The worst setup path of the top's own timing is the carrier handshake
``cin1_tready`` (+37.3 ps at SS, and ``cin0_tready`` +37.5 ps). Lane 1's
``cin_tready`` leaves the partition 521.1 ps after its clock pin, by the
lane's timing view, and then passes the port gate (an AND with
``u_rst.port_open[1]``) and the output buffer, within a 400 ps output budget
at the south edge. Next come a path inside the ingress, from
``u_chs.free_seen[13]`` to ``u_chs.last_pending[14]`` (+53.6 ps), whose
launch register is clocked 60.2 ps after its capture register at SS (437.9
against 377.7 ps), and the ``dout1_tdata`` ports on the north edge
(+69.9 ps), where five hold buffers follow the output buffer.

Hold at FF is worst on scan paths, where a register's Q pin drives the next
register's SI pin with less than 1 ps of delay between them.
``u_cdc.status_file[50]`` to ``u_cdc.u_sync_cfg_need.stage2`` has +16.6 ps,
with the capture clock 35.4 ps after the launch clock, and
``u_gather3.out_data[15]`` to ``u_gather3.out_data[13]`` has +16.7 ps. At SS
the worst hold is the channel-stream input ``chs_tdest[2]`` into
``u_chs.word_destination[0]`` (+50.0 ps), whose minimum input budget is 0 ps.
The hold reports of the two modes list the same paths with the same slack.

Flat timing meets setup and hold in both modes. Its eight worst setup
endpoints at SS are ``u_mmse_apply`` product registers inside the lanes
(+26.5 ps at ``product[25]`` in each lane). The flat report names these
endpoints and not their paths. Its worst hold at FF (+7.9 ps) ends at the
channel-stream ingress, at ``u_chs.word_data[16]`` and then other
``u_chs.word_data`` and ``u_chs.word_user`` registers. The top's own timing
does not list these among its ten worst ``clk`` hold paths at FF, the last of
which has 18.3 ps, so flat timing reads the ingress over 10 ps tighter.

The top has 18,037 cells, 9.0% of them SLVT, in eco-1. The ECO added 221 of
them as hold buffers to route-13's 17,816 cells, 199 in the ``shift`` repair
and 22 in the layout-mode repair.


Not yet done
------------

The broadcast and channel-write stations are not held to regions. The ``clk``
trunk is balanced at SS only, with the middle of each view's earliest and
latest clock-tree delay, which left the partitions' registers 13 to 28 ps
early at SS and 19 to 26 ps early at FF in flat-9. ``hclk`` is padded to
the mean arrival of ``clk`` at FF for the scan ports of its chains alone,
and whether fewer pads would serve was not examined.
Repair after detailed routing is now the ECO stage, which repairs hold alone,
so the setup figures are those that repair on global routes left. The ECO
times the top with the partitions' views, and flat timing reads 7.9 ps of
hold slack at FF, which is below the ECO's 10 ps margin. The sign-off run of
eco-1 is not reported here.
