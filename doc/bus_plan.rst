Top-level bus plan
==================

The top level ``mullano_pnc`` joins the five partitions with buses that it
registers in its own stations. Every hop of a bus runs from one register to
the next in one ``clk`` period, so a bus's latency is its number of
registers, counted from the output register in the sending partition to the
input register in the receiving one. This document lists each bus with its
stations, the layers that carry it, the worst slack of each hop in flat
timing and its simulated latency. It also describes the clock trunk and the
supply grid that the buses share the channels with.

The figures come from these runs, which are recorded in ``runs/runs.csv``:

* route-6, the top's back end on the routed partitions (``make
  route-mullano_pnc``), with the station places and wire lengths of
  ``scripts/bus_report.py`` on its final DEF.
* flat-4, flat timing of route-6 with both partitions (``make
  flat-timing``).
* The bus-unit testbench ``top_bus_tb`` (``make sim-unit``, 689 checks passed)
  and the workload run of the top testbench (sign-off run top-bench).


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

The placer chooses where the station registers go. In route-6 they sit as
follows (x and y of 90% of each station's cells, in um).

============== ===== ============== ============== ====================================
Station        Cells x              y              Note
============== ===== ============== ============== ====================================
``u_gather0``  54    189.1 to 255.0 7.0 to 8.6     south channel, between the lane's
``u_gather1``  55    224.6 to 267.0 6.8 to 8.4     gather pins and the estimator's
``u_gather2``  55    238.2 to 314.6 7.0 to 8.6
``u_gather3``  55    297.3 to 436.2 7.3 to 8.6
``u_bcast``    105   245.9 to 261.6 162.3 to 167.1 north channel above the estimator
``u_chs``      402   5.6 to 213.0   160.7 to 170.9 west end of the north channel
``u_chw_west`` 158   27.6 to 212.4  161.2 to 169.8 north channel above lanes 0 and 1
``u_chw_east`` 80    175.8 to 243.8 161.7 to 167.4 north channel, west of the estimator
``u_rsb_west`` 272   6.2 to 13.2    44.5 to 81.0   west strip, level with the bus pins
``u_rsb_east`` 272   495.5 to 498.9 45.1 to 80.7   east strip, level with the bus pins
``u_rst``      19    161.8 to 388.1 7.3 to 170.4   spread over both channels
``u_cdc``      1,247 100.4 to 354.8 162.3 to 170.1 north channel
``u_ahb``      182   185.9 to 226.7 165.5 to 170.1 north channel
============== ===== ============== ============== ====================================

The gather stations are pulled towards the estimator, so the long half of
each gather hop is the lane-to-station wire. ``u_chw_east`` sits west of the
estimator rather than between lanes 2 and 3. The register block and the
clock-domain crossing (``u_cdc``, ``u_ahb``) are placed along the north
channel, not in the west strip that the floorplan names for them.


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
east bus stage between ``u_lane3``'s outputs and the ports. Run route-6
ended global routing without overflow and detailed routing with no
violation.

Wire of each bus in route-6, by layer (um):

============= ===== ===== ===== ===== ===== ===== ===
Bus           Nets  M2    M3    M4    M5    M6    M7
============= ===== ===== ===== ===== ===== ===== ===
gather        432   4,274 587   6,191 704   1,840 49
broadcast     493   5,205 1,526 5,169 1,734 4,207 427
channel write 375   2,801 1,150 4,366 1,160 3,715 408
free flags    24    350   102   210   90    270   29
configuration 72    920   254   781   262   447   45
status        320   2,698 928   3,212 1,384 644   90
pass-through  1,632 300   39    664   164   5,944 42
reset copies  5     39    5     53    3     0     0
clock         5     0     0     1     17    2     0
============= ===== ===== ===== ===== ===== ===== ===

The nets are those that reach the partitions' pins of each bus. The
pass-through bus runs straight across the 4.32 um gaps on M6, at the height
of its pins. The other buses leave the partitions on M5 and run along the
channels on M2, M4 and M6.


Hop timing
----------

Flat timing (flat-4) links the final netlists of the top and of both
partitions, reads the top's parasitics and one set for each partition
instance, and times every path across the levels with the top's constraints.
The table gives the worst slack of each hop, in ps, in the ``func`` mode.

================================================ ======== ======== ======== ========
Hop                                              Setup SS Hold SS  Setup FF Hold FF
================================================ ======== ======== ======== ========
gather, lane 0 to ``u_gather0``                  259.2    190.3    577.0    76.5
gather, ``u_gather0`` to estimator               427.7    133.8    628.3    73.5
gather, lane 1 to ``u_gather1``                  446.5    175.9    661.1    68.0
gather, ``u_gather1`` to estimator               480.2    127.3    648.8    71.8
gather, lane 2 to ``u_gather2``                  273.3    170.3    580.8    69.9
gather, ``u_gather2`` to estimator               367.6    112.7    606.3    64.3
gather, lane 3 to ``u_gather3``                  120.5    188.6    511.0    71.0
gather, ``u_gather3`` to estimator               178.5    133.0    493.8    68.4
broadcast, estimator to ``u_bcast``              350.6    197.0    631.3    63.6
broadcast, ``u_bcast`` to lane 0                 34.8     274.5    432.6    136.3
broadcast, ``u_bcast`` to lane 1                 166.5    180.2    505.7    77.8
broadcast, ``u_bcast`` to lane 2                 140.7    242.8    507.9    116.7
broadcast, ``u_bcast`` to lane 3                 49.1     418.7    448.6    213.1
channel write, ingress to ``u_chw_west``         604.4    44.8     742.5    13.3
channel write, ``u_chw_west`` to ``u_chw_east``  201.9    110.3    536.7    43.3
channel write, ``u_chw_west`` to lane 0          131.1    153.9    507.6    69.4
channel write, ``u_chw_west`` to lane 1          98.5     157.4    473.5    67.1
channel write, ``u_chw_east`` to lane 2          156.9    297.6    511.2    138.2
channel write, ``u_chw_east`` to lane 3          62.2     474.5    444.6    240.2
channel write, ``u_chw_east`` to estimator       280.1    181.8    556.1    95.5
free flags, lane 0 to ingress                    441.5    200.2    662.5    78.3
free flags, lane 1 to ingress                    431.0    230.7    661.0    87.6
free flags, lane 2 to ingress                    464.6    128.3    671.3    51.2
free flags, lane 3 to ingress                    342.9    264.2    613.3    120.8
free flags, estimator to ingress                 34.0     202.4    455.6    67.8
free flags, estimator to lane 0                  34.0     559.1    455.6    254.0
free flags, estimator to lane 1                  325.8    332.1    607.4    140.6
free flags, estimator to lane 2                  237.5    420.6    557.1    183.6
free flags, estimator to lane 3                  58.7     551.7    465.3    254.5
configuration, to lane 0                         213.3    292.4    551.6    136.1
configuration, to lane 1                         394.5    183.7    637.3    75.9
configuration, to lane 2                         84.3     354.3    486.8    167.4
configuration, to lane 3                         65.6     407.4    443.9    196.7
status, from lane 0                              392.3    163.0    644.8    56.6
status, from lane 1                              407.0    157.4    644.7    51.9
status, from lane 2                              394.2    163.3    644.2    57.7
status, from lane 3                              100.5    199.0    503.9    74.0
status, from estimator                           349.2    229.1    643.3    71.2
pass-through, west edge to ``u_rsb_west``        -2.5     141.8    210.7    45.4
pass-through, ``u_rsb_west`` to lane 0           396.8    134.3    635.7    63.2
pass-through, lane 0 to lane 1                   450.6    181.3    652.0    83.7
pass-through, lane 1 through estimator to lane 2 333.5    240.9    595.5    113.5
pass-through, lane 2 to lane 3                   449.1    182.5    650.6    84.8
pass-through, lane 3 to ``u_rsb_east``           510.8    93.3     682.8    48.0
pass-through, ``u_rsb_east`` to east edge        69.7     81.3     230.9    29.2
reset copy, to lane 0                            359.5    295.0    606.0    135.6
reset copy, to lane 1                            501.2    164.9    677.5    71.1
reset copy, to lane 2                            553.2    128.9    703.4    49.5
reset copy, to lane 3                            335.6    315.7    600.7    142.6
reset copy, to estimator                         295.9    155.1    529.1    88.2
reset copy, to the top's own logic               212.9    95.5     492.7    40.9
================================================ ======== ======== ======== ========

One hop misses setup at SS. From the west edge to ``u_rsb_west`` the
pass-through bus misses by 2.5 ps (``u_rsb_west.rsb_out[140]``), because
the 485 ps input budget of ``rsb_in`` leaves little for the west strip's
wires. The broadcast hop to lane 0 (34.8 ps) and the channel write to lane 3
(62.2 ps), the two farthest hops from their stations, come next. Run route-4
held ``u_bcast`` in a region between the middle of ``u_lane1`` and the
estimator. Global routing then found 256% of the usable tracks taken at the
region's west end, and detailed routing was stopped with over 11,000
violations in the north channel, so the stations are left to the placer.

The hop through the estimator's feedthrough (lane 1 to lane 2) has 333.5 ps
of setup slack at SS, against the 38 ps that the budgets leave for the two
gaps.

In ``shift`` every hop has over 7.5 ns of setup slack (7,593.6 ps at least). Hold in ``shift`` is
the same as in ``func``, apart from the paths between ``clk`` and ``hclk``,
which ``shift`` times as synchronous (section Results).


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
between two partitions. ``hclk`` gets its own tree, padded to the mean
arrival of ``clk``, because ``shift`` times the crossings between them as
synchronous.

Route-6 put 9 pads on the ``clk`` trunk, the common ones on the partition
trunk, and 8 on ``hclk``. Flat timing (flat-4) gives the mean arrival at the
registers, midway between early and late, in ps:

============= ======== ================ ======== ================
Registers     SS       Skew to the top  FF       Skew to the top
============= ======== ================ ======== ================
top's own     422.7                     262.2
``u_lane0``   433.1    +10.4            259.6    -2.6
``u_lane1``   433.1    +10.4            259.7    -2.6
``u_lane2``   434.5    +11.8            260.7    -1.6
``u_lane3``   433.2    +10.5            259.4    -2.8
``u_est``     424.6    +1.9             241.6    -20.6
============= ======== ================ ======== ================

The estimator's own tree is relatively faster at FF than the lanes' and the
top's, so it arrives 21 ps early there. A balance that counted both corners
would split that difference.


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

The top's own timing in route-6, with the partitions' timing views and
extracted wires (``reports/final_func.txt`` and ``final_shift.txt``):

======= ====== ============= ========== ==========
Mode    Corner Worst setup   TNS (ps)   Worst hold
               (ps)                     (ps)
======= ====== ============= ========== ==========
func    SS     -70.8         -505.0     +6.7
func    FF     +203.4        0          -3.1
shift   SS     +7,053.8      0          -0.9
shift   FF     +7,450.2      0          -25.0
======= ====== ============= ========== ==========

Flat timing (flat-4) of the same layout:

======= ====== ============= ========== ========== ==========
Mode    Corner WNS (ps)      TNS (ps)   Failing    Worst hold
                                        endpoints  (ps)
======= ====== ============= ========== ========== ==========
func    SS     -38.2         -170.2     12         +6.7
func    FF     0             0          0          -3.1
shift   SS     0             0          0          -0.9
shift   FF     0             0          0          -25.0
======= ====== ============= ========== ========== ==========

Seven of the 12 setup misses are ``scan_out`` ports of ``u_lane2``,
``u_lane3`` and the estimator (worst ``scan_out[42]``, -38.2 ps flat, and
-70.8 ps with the partitions' views), which the ``func`` mode times against a
300 ps budget at the west edge. The budgets allow the top about 250 ps from
the west edge to ``u_lane3``, and the route takes more. The other five are
the pass-through hop into ``u_rsb_west`` above. The hold misses are the
``cfg_hold`` to ``cfg_main`` crossing in ``shift`` (``u_cdc.cfg_main[17]``,
-25.0 ps at FF), which ``shift`` times as synchronous while ``hclk`` arrives
about 20 ps before ``clk`` at FF, and the scan inputs of two
``sts_snapshot`` registers (-3.1 ps at FF in both modes).

The top has 17,172 cells, 11.4% of them SLVT, in route-6.


Not yet done
------------

The broadcast and channel-write stations are not held to regions, and the
scan port budgets of the far partitions are not resolved. The clock trunk and
``hclk`` are balanced at SS only. Timing repair after detailed routing is not
part of the flow, so route-6's final figures are those that repair on global
routes left.
