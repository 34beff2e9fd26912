Top-level bus plan
==================

The top level ``mullano_pnc`` joins the five partitions with buses that it
registers in its own stations. Every hop of a bus runs from one register to
the next in one ``clk`` period, so a bus's latency is its number of
registers, counted from the output register in the sending partition to the
input register in the receiving one. The buses share the channels with the
clock trunk and the rails of the top's own cells.

The figures come from these runs, which are recorded in ``runs/runs.csv``:

* route-7, the top's back end on the routed partitions (``make
  route-mullano_pnc``), with the station places and wire lengths of
  ``scripts/bus_report.py`` on its final DEF.
* flat-5, flat timing of route-7 with both partitions (``make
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

The placer chooses where the station registers go. In route-7 they sit as
follows (x and y of 90% of each station's cells, in um).

============== ===== ============== ============== ====================================
Station        Cells x              y              Note
============== ===== ============== ============== ====================================
``u_gather0``  54    189.1 to 255.0 7.0 to 8.6     south channel, between the lane's
``u_gather1``  55    224.6 to 267.0 6.8 to 8.4     gather pins and the estimator's
``u_gather2``  55    238.2 to 314.6 7.0 to 8.6
``u_gather3``  55    297.3 to 436.2 7.3 to 8.6
``u_bcast``    105   245.9 to 261.6 162.3 to 167.1 north channel above the estimator
``u_chs``      402   5.6 to 213.1   160.7 to 170.9 west end of the north channel
``u_chw_west`` 158   27.6 to 212.4  161.2 to 169.8 north channel above lanes 0 and 1
``u_chw_east`` 80    175.8 to 243.6 161.7 to 167.4 north channel, west of the estimator
``u_rsb_west`` 272   6.2 to 13.2    44.5 to 81.0   west strip, level with the bus pins
``u_rsb_east`` 272   495.5 to 498.9 45.1 to 80.7   east strip, level with the bus pins
``u_rst``      19    161.8 to 388.0 7.3 to 170.4   spread over both channels
``u_cdc``      1,247 100.4 to 354.8 162.0 to 170.1 north channel
``u_ahb``      183   185.9 to 226.7 165.5 to 170.1 north channel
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
east bus stage between ``u_lane3``'s outputs and the ports. Run route-7
ended global routing without overflow and detailed routing with no
violation.

Wire of each bus in route-7, by layer (um):

============= ===== ===== ===== ===== ===== ===== ===
Bus           Nets  M2    M3    M4    M5    M6    M7
============= ===== ===== ===== ===== ===== ===== ===
gather        432   4,450 606   6,064 678   1,943 50
broadcast     493   5,037 1,430 5,659 1,746 4,850 492
channel write 375   3,483 1,155 4,151 1,048 3,730 426
free flags    24    206   55    377   132   229   61
configuration 72    944   266   829   239   472   31
status        320   3,551 989   2,936 1,177 414   21
pass-through  1,632 304   38    687   201   5,905 0
reset copies  5     88    6     50    3     0     0
clock         5     0     0     1     17    2     0
============= ===== ===== ===== ===== ===== ===== ===

The nets are those that reach the partitions' pins of each bus. The
pass-through bus runs straight across the 4.32 um gaps on M6, at the height
of its pins. The other buses leave the partitions on M5 and run along the
channels on M2, M4 and M6.


Hop timing
----------

Flat timing (flat-5) links the final netlists of the top and of both
partitions, reads the top's parasitics and one set for each partition
instance, and times every path across the levels with the top's constraints.
The table gives the worst slack of each hop, in ps, in the ``func`` mode.

================================================ ======== ======== ======== ========
Hop                                              Setup SS Hold SS  Setup FF Hold FF
================================================ ======== ======== ======== ========
gather, lane 0 to ``u_gather0``                  265.1    221.4    581.1    91.5
gather, ``u_gather0`` to estimator               432.5    137.7    630.3    75.2
gather, lane 1 to ``u_gather1``                  403.8    212.7    644.4    82.1
gather, ``u_gather1`` to estimator               471.7    131.2    647.3    72.5
gather, lane 2 to ``u_gather2``                  287.9    181.6    588.5    76.1
gather, ``u_gather2`` to estimator               365.0    116.6    603.0    65.9
gather, lane 3 to ``u_gather3``                  123.4    215.9    515.2    94.4
gather, ``u_gather3`` to estimator               190.1    132.1    505.9    68.2
broadcast, estimator to ``u_bcast``              296.2    196.7    606.9    62.2
broadcast, ``u_bcast`` to lane 0                 39.4     285.5    430.8    141.3
broadcast, ``u_bcast`` to lane 1                 150.3    188.9    514.8    83.4
broadcast, ``u_bcast`` to lane 2                 176.3    230.8    513.5    115.9
broadcast, ``u_bcast`` to lane 3                 46.8     369.8    446.4    198.0
channel write, ingress to ``u_chw_west``         607.0    43.3     743.8    12.2
channel write, ``u_chw_west`` to ``u_chw_east``  197.7    105.5    534.7    41.2
channel write, ``u_chw_west`` to lane 0          121.4    162.1    508.5    74.9
channel write, ``u_chw_west`` to lane 1          140.1    168.0    485.2    73.5
channel write, ``u_chw_east`` to lane 2          189.5    309.6    506.9    155.6
channel write, ``u_chw_east`` to lane 3          53.6     397.2    439.3    212.7
channel write, ``u_chw_east`` to estimator       259.9    187.6    547.2    97.4
free flags, lane 0 to ingress                    383.0    235.2    636.6    94.2
free flags, lane 1 to ingress                    375.0    242.0    639.8    90.7
free flags, lane 2 to ingress                    454.8    188.7    666.0    82.0
free flags, lane 3 to ingress                    345.8    268.7    615.0    125.4
free flags, estimator to ingress                 39.6     280.9    466.4    103.2
free flags, estimator to lane 0                  39.6     563.2    466.4    246.8
free flags, estimator to lane 1                  314.8    335.7    602.6    141.8
free flags, estimator to lane 2                  220.2    412.9    554.6    177.5
free flags, estimator to lane 3                  103.0    536.4    485.6    245.1
configuration, to lane 0                         235.3    259.1    550.7    136.4
configuration, to lane 1                         391.4    180.6    636.1    75.1
configuration, to lane 2                         117.1    368.9    497.7    171.7
configuration, to lane 3                         96.0     405.1    470.7    205.3
status, from lane 0                              388.5    171.7    632.2    57.6
status, from lane 1                              395.0    142.0    634.2    51.8
status, from lane 2                              380.2    149.4    627.3    51.6
status, from lane 3                              121.6    211.4    499.1    89.5
status, from estimator                           321.3    219.6    621.5    71.0
pass-through, west edge to ``u_rsb_west``        -6.6     147.5    212.4    44.1
pass-through, ``u_rsb_west`` to lane 0           386.8    141.8    631.0    68.2
pass-through, lane 0 to lane 1                   450.7    181.3    652.0    83.7
pass-through, lane 1 through estimator to lane 2 332.7    242.1    594.7    114.5
pass-through, lane 2 to lane 3                   449.9    182.0    651.3    84.3
pass-through, lane 3 to ``u_rsb_east``           518.1    124.5    684.5    61.1
pass-through, ``u_rsb_east`` to east edge        36.6     122.7    214.1    50.4
reset copy, to lane 0                            411.2    252.6    623.5    121.0
reset copy, to lane 1                            504.9    164.2    676.8    72.1
reset copy, to lane 2                            546.0    135.7    699.2    53.6
reset copy, to lane 3                            399.3    262.7    625.4    121.5
reset copy, to estimator                         295.3    155.4    528.8    88.5
reset copy, to the top's own logic               139.2    95.0     474.9    40.3
================================================ ======== ======== ======== ========

One hop misses setup at SS. From the west edge to ``u_rsb_west`` the
pass-through bus misses by 6.6 ps (``u_rsb_west.rsb_out[128]``), because
the 485 ps input budget of ``rsb_in`` leaves little for the west strip's
wires. The broadcast hop to lane 0 (39.4 ps) and the channel write to lane 3
(53.6 ps), the two farthest hops from their stations, come next. Run route-4
held ``u_bcast`` in a region between the middle of ``u_lane1`` and the
estimator. Global routing then found 256% of the usable tracks taken at the
region's west end, and detailed routing was stopped with over 11,000
violations in the north channel, so the stations are left to the placer.

The hop through the estimator's feedthrough (lane 1 to lane 2) has 332.7 ps
of setup slack at SS, against the 38 ps that the budgets leave for the two
gaps.

In ``shift`` every hop has over 7.5 ns of setup slack (7,589.5 ps at least). Hold in ``shift`` is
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
arrival of ``clk`` at FF, because ``shift`` times the crossings between them
as synchronous and hold binds at the fast corner. In ``func`` the crossings
are bounded without clock latency, so ``hclk`` may arrive later at SS (30 ps
in route-7).

Route-7 put 9 pads on the ``clk`` trunk, the common ones on the partition
trunk, and 10 on ``hclk``. Flat timing (flat-5) gives the mean arrival at the
registers, midway between early and late, in ps:

============= ======== ================ ======== ================
Registers     SS       Skew to the top  FF       Skew to the top
============= ======== ================ ======== ================
top's own     424.5                     263.4
``u_lane0``   431.8    +7.4             258.9    -4.4
``u_lane1``   431.9    +7.5             259.0    -4.4
``u_lane2``   432.3    +7.8             259.1    -4.3
``u_lane3``   431.6    +7.2             258.5    -4.9
``u_est``     424.6    +0.1             241.6    -21.8
============= ======== ================ ======== ================

The estimator's own tree is relatively faster at FF than the lanes' and the
top's, so it arrives 22 ps early there. A balance that counted both corners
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

The top's own timing in route-7, with the partitions' timing views and
extracted wires (``reports/final_func.txt`` and ``final_shift.txt``):

======= ====== ============= ========== ==========
Mode    Corner Worst setup   TNS (ps)   Worst hold
               (ps)                     (ps)
======= ====== ============= ========== ==========
func    SS     -13.6         -23.7      +13.4
func    FF     +203.4        0          +4.3
shift   SS     +7,123.9      0          +12.2
shift   FF     +7,475.5      0          +4.3
======= ====== ============= ========== ==========

Flat timing (flat-5) of the same layout:

======= ====== ============= ========== ========== ==========
Mode    Corner WNS (ps)      TNS (ps)   Failing    Worst hold
                                        endpoints  (ps)
======= ====== ============= ========== ========== ==========
func    SS     -40.0         -48.3      4          +13.4
func    FF     0             0          0          +4.3
shift   SS     0             0          0          +12.2
shift   FF     0             0          0          +4.3
======= ====== ============= ========== ========== ==========

The four setup misses in flat-5 are ``dout3_tvalid`` (-40.0 ps), driven by
the port-gate register ``u_rst.port_open`` on the far side of the die, and
three bits of the pass-through hop into ``u_rsb_west`` above. The top's own
timing, with the partitions' views, misses at ``scan_out[36]`` (-13.6 ps),
which the ``func`` mode times against a 300 ps budget at the west edge, and
at ``dout3_tvalid`` (-10.1 ps). No hold check misses in either mode.

The top has 18,668 cells, 10.6% of them SLVT, in route-7.


Not yet done
------------

The broadcast and channel-write stations are not held to regions, and the
scan port budgets of the far partitions are not resolved. The ``clk`` trunk is
balanced at SS only, and ``hclk`` at FF only. Timing repair after detailed routing is not
part of the flow, so route-7's final figures are those that repair on global
routes left.
