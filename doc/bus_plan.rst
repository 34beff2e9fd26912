Top-level bus plan
==================

The top level ``mullano_pnc`` joins the five partitions with buses that it
registers in its own stations. Every hop of a bus runs from one register to
the next in one ``clk`` period, so a bus's latency is its number of
registers, counted from the output register in the sending partition to the
input register in the receiving one. The buses share the channels with the
clock trunk and the rails of the top's own cells.

The figures come from these runs, which are recorded in ``runs/runs.csv``:

* route-11, the top's back end on the routed partitions (``make
  route-mullano_pnc``), with the station places and wire lengths of
  ``scripts/bus_report.py`` on its final DEF.
* flat-7, flat timing of route-11 with both partitions (``make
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

The placer chooses where the station registers go. In route-11 they sit as
follows (x and y of 90% of each station's cells, in um).

============== ===== ============== ============== ====================================
Station        Cells x              y              Note
============== ===== ============== ============== ====================================
``u_gather0``  55    222.2 to 245.8 6.2 to 8.6     south channel, between the lane's
``u_gather1``  55    229.8 to 257.7 6.2 to 8.4     gather pins and the estimator's
``u_gather2``  55    237.6 to 284.4 6.2 to 8.4
``u_gather3``  55    281.0 to 392.0 7.3 to 8.6
``u_bcast``    105   244.3 to 262.3 161.7 to 167.4 north channel above the estimator
``u_chs``      405   13.9 to 199.2  161.2 to 171.4 west end of the north channel
``u_chw_west`` 158   57.7 to 190.0  161.5 to 169.8 north channel above lanes 0 and 1
``u_chw_east`` 80    175.1 to 242.0 161.5 to 169.3 north channel, west of the estimator
``u_rsb_west`` 272   9.3 to 13.8    44.3 to 81.0   west strip, level with the bus pins
``u_rsb_east`` 272   494.3 to 498.7 44.5 to 81.0   east strip, level with the bus pins
``u_rst``      19    164.4 to 362.6 7.0 to 167.4   spread over both channels
``u_cdc``      1,247 100.3 to 334.6 162.0 to 170.1 north channel
``u_ahb``      184   177.4 to 221.3 165.5 to 170.9 north channel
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
east bus stage between ``u_lane3``'s outputs and the ports. Run route-11
ended global routing without overflow and detailed routing with no
violation.

Wire of each bus in route-11, by layer (um):

============= ===== ===== ===== ===== ===== ===== ===
Bus           Nets  M2    M3    M4    M5    M6    M7
============= ===== ===== ===== ===== ===== ===== ===
gather        432   3,030 507   5,327 649   1,249 42
broadcast     492   2,335 819   5,372 1,650 6,102 652
channel write 375   1,514 724   3,454 896   4,769 489
free flags    24    326   221   296   133   61    464
configuration 72    846   218   655   191   553   37
status        320   4,135 1,209 3,456 1,357 259   23
pass-through  1,632 166   79    356   220   5,671 0
reset copies  5     91    7     33    2     0     0
clock         5     0     3     0     14    2     0
============= ===== ===== ===== ===== ===== ===== ===

The nets are those that reach the partitions' pins of each bus. The
pass-through bus runs straight across the 4.32 um gaps on M6, at the height
of its pins. The other buses leave the partitions on M5 and run along the
channels on M2, M4 and M6.


Hop timing
----------

Flat timing (flat-7) links the final netlists of the top and of both
partitions, reads the top's parasitics and one set for each partition
instance, and times every path across the levels with the top's constraints.
The table gives the worst slack of each hop, in ps, in the ``func`` mode.

================================================ ======== ======== ======== ========
Hop                                              Setup SS Hold SS  Setup FF Hold FF
================================================ ======== ======== ======== ========
gather, lane 0 to ``u_gather0``                  283.2    173.4    594.7    64.4
gather, ``u_gather0`` to estimator               412.9    157.2    622.1    83.5
gather, lane 1 to ``u_gather1``                  297.6    202.3    602.5    71.1
gather, ``u_gather1`` to estimator               435.7    160.3    634.5    86.4
gather, lane 2 to ``u_gather2``                  270.4    171.7    594.3    64.2
gather, ``u_gather2`` to estimator               398.8    149.5    607.5    78.2
gather, lane 3 to ``u_gather3``                  167.6    214.4    547.0    75.7
gather, ``u_gather3`` to estimator               225.8    158.2    523.0    80.2
broadcast, estimator to ``u_bcast``              252.0    269.9    595.5    83.0
broadcast, ``u_bcast`` to lane 0                 10.0     327.8    412.3    162.4
broadcast, ``u_bcast`` to lane 1                 174.6    215.3    488.1    107.8
broadcast, ``u_bcast`` to lane 2                 134.3    229.6    469.2    135.6
broadcast, ``u_bcast`` to lane 3                 11.1     357.5    412.6    209.7
channel write, ingress to ``u_chw_west``         590.0    59.3     735.3    20.0
channel write, ``u_chw_west`` to ``u_chw_east``  285.9    124.2    581.6    50.5
channel write, ``u_chw_west`` to lane 0          189.7    201.2    482.4    87.9
channel write, ``u_chw_west`` to lane 1          123.5    257.6    475.4    121.1
channel write, ``u_chw_east`` to lane 2          135.6    327.6    472.0    162.7
channel write, ``u_chw_east`` to lane 3          -1.1     421.6    407.6    215.0
channel write, ``u_chw_east`` to estimator       271.4    185.2    519.0    115.7
free flags, lane 0 to ingress                    429.7    205.4    657.6    73.7
free flags, lane 1 to ingress                    395.1    222.7    656.5    73.5
free flags, lane 2 to ingress                    458.4    163.5    677.2    49.7
free flags, lane 3 to ingress                    419.9    174.6    657.8    57.6
free flags, estimator to ingress                 -40.9    292.5    360.8    101.8
free flags, estimator to lane 0                  -40.9    537.6    360.8    244.8
free flags, estimator to lane 1                  137.5    367.1    473.8    155.0
free flags, estimator to lane 2                  162.3    481.1    527.7    203.0
free flags, estimator to lane 3                  114.8    495.1    464.0    228.6
configuration, to lane 0                         222.8    269.7    534.2    150.9
configuration, to lane 1                         401.4    171.0    614.4    93.4
configuration, to lane 2                         150.1    311.9    496.1    157.5
configuration, to lane 3                         126.7    376.5    466.1    208.4
status, from lane 0                              304.6    205.4    619.3    69.5
status, from lane 1                              265.7    202.6    588.5    65.1
status, from lane 2                              272.3    194.6    595.1    63.6
status, from lane 3                              178.1    189.4    542.3    59.1
status, from estimator                           185.5    271.9    578.4    86.4
pass-through, west edge to ``u_rsb_west``        108.5    37.6     253.1    -7.6
pass-through, ``u_rsb_west`` to lane 0           399.3    136.1    631.2    65.3
pass-through, lane 0 to lane 1                   473.4    156.5    656.4    70.4
pass-through, lane 1 through estimator to lane 2 343.3    213.5    595.6    98.7
pass-through, lane 2 to lane 3                   470.2    159.5    655.1    71.7
pass-through, lane 3 to ``u_rsb_east``           245.1    225.8    586.7    81.5
pass-through, ``u_rsb_east`` to east edge        61.7     77.5     201.5    47.1
reset copy, to lane 0                            444.9    203.9    633.9    105.3
reset copy, to lane 1                            485.9    163.6    662.8    79.7
reset copy, to lane 2                            470.7    183.2    641.1    98.7
reset copy, to lane 3                            242.7    374.9    536.9    193.8
reset copy, to estimator                         242.0    182.0    504.3    99.9
reset copy, to the top's own logic               102.2    70.3     476.4    27.0
================================================ ======== ======== ======== ========

Three hops miss. The estimator's free flags miss setup at SS by 40.9 ps,
both to the ingress ``u_chs`` in the west strip and to lane 0's
``chw_ready``: they pass no station, so one period covers the estimator's
output register, about 230 um of wire and the lane's or the ingress's input.
The channel write from ``u_chw_east`` to lane 3 misses by 1.1 ps, because the
station sits west of the estimator. At FF the pass-through hop from the west
edge into ``u_rsb_west`` misses hold by 7.6 ps. The broadcast hops to lanes 0
and 3 come next (10.0 and 11.1 ps). Run route-4 held ``u_bcast`` in a region
between the middle of ``u_lane1`` and the estimator. Global routing then
found 256% of the usable tracks taken at the region's west end, and detailed
routing was stopped with over 11,000 violations in the north channel, so the
stations are left to the placer.

The hop through the estimator's feedthrough (lane 1 to lane 2) has 343.3 ps
of setup slack at SS, against the 38 ps that the budgets leave for the two
gaps.

In ``shift`` every hop has over 7.5 ns of setup slack (7,657.8 ps at least).
Hold in ``shift`` is the same as in ``func``, apart from the paths between
``clk`` and ``hclk``, which ``shift`` times as synchronous (section Results).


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
arrival of ``clk`` at FF, because ``shift`` times the crossings between them
as synchronous and hold binds at the fast corner. In ``func`` the crossings
are bounded without clock latency, so ``hclk`` may arrive later at SS.

Route-11 put 22 pads on the ``clk`` trunk, the common ones on the partition
trunk, and 15 on ``hclk``. Flat timing (flat-7) gives the mean arrival at the
registers, midway between early and late, in ps:

============= ======== ================ ======== ================
Registers     SS       Skew to the top  FF       Skew to the top
============= ======== ================ ======== ================
top's own     517.1                     321.6
``u_lane0``   485.8    -31.3            290.5    -31.0
``u_lane1``   486.1    -31.0            290.4    -31.2
``u_lane2``   486.0    -31.1            289.4    -32.1
``u_lane3``   483.2    -33.9            288.0    -33.6
``u_est``     497.6    -19.5            281.8    -39.7
============= ======== ================ ======== ================

The partitions' registers arrive 20 to 34 ps before the top's own at SS and
31 to 40 ps before them at FF. The middle of each view's earliest and latest
clock-tree delay stands in for the registers' mean, which the views do not
give, and the repairs after the tree moved the top's own registers later. A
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

The top's own timing in route-11, with the partitions' timing views and
extracted wires (``reports/final_func.txt`` and ``final_shift.txt``):

======= ====== ============= ========== ==========
Mode    Corner Worst setup   TNS (ps)   Worst hold
               (ps)                     (ps)
======= ====== ============= ========== ==========
func    SS     -48.0         -720.4     +26.6
func    FF     +196.8        0          +1.6
shift   SS     +7,073.1      0          -13.6
shift   FF     +7,391.2      0          -6.7
======= ====== ============= ========== ==========

Flat timing (flat-7) of the same layout:

======= ====== ============= ========== ========== ==========
Mode    Corner WNS (ps)      TNS (ps)   Failing    Worst hold
                                        endpoints  (ps)
======= ====== ============= ========== ========== ==========
func    SS     -105.5        -1,149.8   49         +11.4
func    FF     0             0          0          -19.7
shift   SS     0             0          0          -13.6
shift   FF     0             0          0          -19.7
======= ====== ============= ========== ========== ==========

The worst setup misses are the ports that the port-gate register
``u_rst.port_open`` drives on three edges of the die (``dout3_tvalid``,
-105.5 ps flat, and ``cin<c>_tready``), the ``scan_out`` ports of the far
partitions (``scan_out[53]``, -48.0 ps with the partitions' views), which the
``func`` mode times against a 300 ps budget at the west edge, and the
estimator's free flags above. The budgets allow the top about 250 ps from the
west edge to ``u_lane3``. The hold misses are the channel-stream ingress
registers ``u_chs.gap`` (-19.7 ps at FF, flat only), the ``sts_snapshot`` to
``status_file`` crossing in ``shift`` (-13.6 ps at SS) and the pass-through
hop into ``u_rsb_west`` (-7.6 ps at FF). Route-8, with hold repair stopped at
the default cap of a fifth of the cells in buffers, missed ``shift`` hold by
70.6 ps on that crossing. ``status_file`` is clocked through its clock gate
146 ps after the ``clk`` registers at SS there, while ``hclk`` is balanced to
``clk`` at FF.

The top has 20,819 cells, 10.0% of them SLVT, in route-11.


Not yet done
------------

The broadcast and channel-write stations are not held to regions, the scan
port budgets of the far partitions are not resolved, and the gated
``status_file`` branch of ``hclk`` is not balanced against ``clk``. The ``clk`` trunk is
balanced at SS only, and ``hclk`` at FF only. Timing repair after detailed routing is not
part of the flow, so route-11's final figures are those that repair on global
routes left.
