Top-level bus plan
==================

The top level ``mullano_pnc`` joins the five partitions with buses that it
registers in its own stations. Every hop of a bus runs from one register to
the next in one ``clk`` period, so a bus's latency is its number of
registers, counted from the output register in the sending partition to the
input register in the receiving one. The buses share the channels with the
clock trunk and the rails of the top's own cells.

The figures come from these runs:

* lay10-10, release 1.5's layouts of all three levels, made with ``make
  route-pnc_lane``, ``make route-pnc_est`` and ``make route-mullano_pnc``.
  Its partitions are identical to lay10-1's (*Partition back end*). Every
  clock net carries a non-default rule at twice each layer's spacing, which
  the router keeps on all its wire but the taper that it writes at the
  default spacing, most of the wire of four top clock nets among it (section
  Routing). The partitions' parasitics and timing views come from OpenROAD's
  extraction of their routed DEF, the extraction that sign-off runs. The top
  is placed against the partitions' views at a density of 0.45, for wire
  length and routability without timing weights, with the stations of
  section Stations held to regions. Every top cell that global placement
  leaves over a partition is then moved to the channel on the side of its
  pins (``flow/mullano_pnc/place_spread.tcl``). The top's own clock tree is
  balanced for skew alone, as the partitions' trees are, and its ``clk``
  trunk is balanced to the partitions' mean register latency. Hold is
  repaired before routing on the placement's estimate with a 10 ps margin,
  except on the input ports, and the ECO stage (``10_eco``) trims the trunk
  and repairs timing on the wires that OpenROAD extracts from the DEF, for
  up to six rounds, with every net routed again after the first (section
  Routing). Hold repair may use the kit's delay cells, and the router's
  crosstalk repeaters are off at the top. Its M7 supply straps stand 5.4 um
  apart, with two more ground straps over the east strip (section Supply
  grid).
* bus-report-12, ``scripts/bus_report.py`` on lay10-10's final DEF, which
  gives the station places and the wire of each bus by layer.
* rule-wire-1, ``scripts/rule_wire.py`` on lay10-10's three final DEFs,
  which gives the wire of the spaced clock nets that keeps the rule and the
  wire that the router wrote as taper at the default spacing.
* flat-31, flat timing of lay10-10 with both partitions, the commands of
  ``make flat-timing`` run directly. Its ``[hops]`` section gives the worst
  slack of every hop and its ``[clock]`` section the mean clock arrival of
  each partition's registers.
* cells-24, ``make cell-classes`` on lay10-10, which counts the cells and
  the hold buffers of each level.
* sim-unit-5, the bus-unit testbench ``top_bus_tb`` on release 1.5's RTL
  (``make sim-unit-top_bus_tb``, 689 checks passed).
* signoff-top-24, the sign-off run of lay10-10's top after the partitions'
  own runs signoff-lane-23 and signoff-est-13, which gives the top's
  timing, clock skew, static drop and the block's power.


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

The bus-unit testbench measured 3 cycles of gather and broadcast latency
for every lane, port register to port register, and 6 cycles of
pass-through latency edge to edge (sim-unit-5). The workload run of the top
testbench reads the same 6 cycles (``bench_rsb_latency`` in
signoff-est-13 and signoff-top-24). The latencies marked RTL are counted from the RTL and were
not measured by a run. The channel-write latency counts the ingress
register, the stations and the lane's or estimator's input register. It has
no bound, because ``chs_tready`` holds the stream. The configuration and
status words are held while their handshakes cross between ``clk`` and
``hclk``, so each hop there has a full period but no latency of its own.


Stations
--------

The gather stations and the pass-through edge stages are held to placement
regions, as are each carrier's port gates and its port-gate register
``u_rst.port_open[c]`` (*Floorplan*, section Running the flow). The
broadcast and channel-write stations, the ingress, the register block and
the clock-domain crossing are left to the placer. The table gives the
region of each held station (the placement log of lay10-10) and the x
and y of 90% of each station's cells (bus-report-12), in um. The estimator
spans x = 228.1 to 281.2 um, lane 1 ends at 223.8 um, lane 2 begins at
285.6 um and lane 3 at 391.4 um (the floorplan log of lay10-10).

============== ===== ============== ============== ===============================
Station        Cells x              y              Region (x by y)
============== ===== ============== ============== ===============================
``u_gather0``  55    129.5 to 151.7 7.3 to 8.6     129.3 to 153.3 by 5.3 to 9.5
``u_gather1``  55    182.0 to 204.4 7.3 to 8.6     181.8 to 205.8 by 5.3 to 9.5
``u_gather2``  55    264.1 to 286.4 7.3 to 8.6     263.9 to 287.9 by 5.3 to 9.5
``u_gather3``  55    317.0 to 339.0 7.3 to 8.6     316.7 to 340.7 by 5.3 to 9.5
``u_bcast``    105   242.6 to 256.8 161.5 to 167.4 placer
``u_chs``      407   2.1 to 145.8   155.5 to 170.1 placer
``u_chw_west`` 158   8.5 to 145.7   155.5 to 169.0 placer
``u_chw_east`` 80    150.4 to 233.4 161.2 to 170.9 placer
``u_rsb_west`` 272   0.5 to 8.5     44.0 to 80.7   0.5 to 15.9 by 22.9 to 103.0
``u_rsb_east`` 272   494.0 to 498.4 44.0 to 80.7   493.4 to 502.5 by 22.9 to 103.0
``u_rst``      27    0.9 to 415.5   4.9 to 166.3   ``port_open`` registers in the
                                                   north port-gate regions
``u_cdc``      1,243 64.2 to 359.6  161.5 to 170.1 placer
``u_ahb``      184   134.7 to 211.4 166.1 to 170.4 placer
============== ===== ============== ============== ===============================

Each gather region is 24 um wide and centred halfway between lane *c*'s
gather pins and the estimator's ``gth<c>`` pins, so the four stations no
longer crowd below the estimator. In lay10-10 ``u_gather0`` sits below the
west half of lane 1, ``u_gather1`` below its east half, ``u_gather2``
below the estimator's east end and the west edge of lane 2, and
``u_gather3`` below the west half of lane 2, so each gather path is split
into two hops of about the same length. The four regions lie 15.6 to
16.2 um further west than in release 1.3 (the placement log of
xt-layout-2), and why was not examined. The gather regions take the upper
half of the south channel, next to the partitions' pins, and each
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
that column, and the top's worst drop on VSS lies at a clock buffer in the
east strip, within its limit (section Supply grid).

``u_chw_east`` still sits over lane 1 and the estimator's west end rather
than between lanes 2 and 3, and the register block and the crossing unit
(``u_cdc``, ``u_ahb``) are placed along the north channel, not in the west
strip that the floorplan names for them. ``u_rst`` spreads over both
channels, because its port-gate registers are held in the north channel and
the partitions' reset copies sit in the south channel.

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
Lay10-10 ended global routing without overflow, before and after the
repair on its global routes, and detailed routing with no violation. The
clock stage gives 278 clock nets of the top twice each layer's spacing
(``flow/clock_spacing.tcl``), as the partitions' are, and the final DEF
still gives the rule to all 278. When the ECO routed every net again, the
global router gave up the rule on eight clock nets to ease congestion (the
ECO log of lay10-10). The detailed router wrote 443.1 um of the spaced
nets' 9,869.1 um of wire at the default spacing, as taper (rule-wire-1,
``scripts/rule_wire.py`` on the final DEF). Four clock nets of the top are
mostly at the default spacing:

================================ ========== ===============
Net                              Taper (um) Wire (um)
================================ ========== ===============
``clknet_3_3__f_u_cdc__0408_``   69.1       88.0
``clknet_leaf_55_clk``           46.1       46.1
``clknet_4_0__f_u_cdc__0409_``   28.8       44.7
``clknet_leaf_9_u_cdc__0408_``   27.5       27.5
================================ ========== ===============

The third and fourth are among the eight nets of the global router; the
other six of the eight keep the rule on most of their wire. Another 23 nets
have more taper than spaced wire, none of them longer than 2.5 um. In the
partitions the router wrote 6.4% of the lane's clock wire and 5.4% of the
estimator's as taper, and no net longer than 1.5 um is mostly taper
(rule-wire-1). Whether the four nets meet their crosstalk limits was not
examined.

The ECO stage then works on the wires that OpenROAD extracts from the DEF,
exactly as sign-off extracts them, and the final stage reads the same
extraction. The ECO's first round pads each partition's branch of the
``clk`` trunk that the extracted wires leave early (section Clock),
repairs slew and load, hold with a 12 ps margin, and setup at SS with a
46 ps margin. The hold of every input port is left to this round. The
placement's estimate read the pass-through inputs' hold at FF 30 to 40 ps
worse than the extracted wires (hold-2), and at density 0.43 three pads
that the route stage put on ``chs_tdest[1]`` stood 22 ps over the margin
and left that input 24.3 ps of setup in sign-off (stab-25). The first
round ends by routing every net again, because routed around the untouched
wires its changes left nets detoured by 300 um and more through the south
channel (lay10-7, lay10-8). Every later round starts from the rerouted
wires, repairs slew, load, setup in ``func`` and hold in the ``layout``
mode, and routes again only the nets that it changed. The first time that
setup at SS has 44 ps to spare, hold at FF 10 ps and no pin is over its
slew or load limit, one round reads the same wires with crosstalk counted,
from window-based copies of a SPEF whose couplings are kept, and repairs
setup at SS on them with no margin, with the outputs' budgets counted as
sign-off counts them. That round only sizes cells, because buffering put
1,472 buffers into the full channels, and their reroute left a broadcast
net over its slew limit (lay9-2). The ECO stops at the next round that
meets those three conditions, and after six rounds at most. Note that it
does not fail when the sixth round still misses. It prints ``timing still
missed`` and the final stage goes on, so you must read the ECO's log.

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
the top alone, -4.1 ps on ``chs_tuser[2]`` (flat-25). On lay10-10 the
10 ps stop no longer covers that difference. Flat timing reads
``chs_tdata[13]`` into ``u_chs.word_data[13]`` at -4.1 ps, 16.3 ps below
the top alone (+12.2 ps), and the pass-through inputs into ``u_rsb_west``
at -4.0 ps (flat-31, section Hop timing).

The ECO's rounds in lay10-10, from its log. Setup at SS is given in the
router's count and, where the log gives it, in sign-off's count of the
outputs. The first round is read in ``shift`` before its repair and in
``func`` after it:

===== ========================= ========= ======== ======================
Round Setup SS (ps)             Hold FF   Pins     Changed, then
                                (ps)      over a   routed again
                                          limit
===== ========================= ========= ======== ======================
1     -13.8 after repair        +12.1              every net (12,085),
                                                   no violation
2     -226.2, sign-off -164.5   +3.8      38       446 nets
3     -121.9, sign-off -88.6    +10.2     22       94 nets
4     -11.6, sign-off +33.0     +11.8     3        11 nets
5     +44.2, sign-off +50.1     +12.1     0        crosstalk round:
                                                   -169.2 ps, no cell
                                                   changed
6     +44.2, sign-off +50.3     +12.1     0        stopped
===== ========================= ========= ======== ======================

Before its first repair the ECO read the routed wires at -75.2 ps of hold
at SS and -53.7 ps at FF in ``shift``. Round 5 met the three conditions,
so it read the wires with crosstalk counted. Setup at SS stood there at
-169.2 ps, and the sizing found no cell to change, so the layout was not
touched and round 6 read the same figures again and stopped. The top's
setup with crosstalk counted is left at -169.2 ps in the repair's own
reading, and the crosstalk analysis of release 1.5 was not run for this
document. Cells-24 counts the top's hold cells (section Results).

Wire of each bus in lay10-10, by layer (bus-report-12, um):

============= ===== ===== ===== ===== ===== ===== =====
Bus           Nets  M2    M3    M4    M5    M6    M7
============= ===== ===== ===== ===== ===== ===== =====
gather        432   3,546 408   8,579 884   6,761 305
broadcast     493   5,710 1,553 6,747 2,008 4,122 572
channel write 369   6,583 1,740 6,427 1,946 5,124 685
free flags    24    399   101   362   135   255   43
configuration 72    1,408 285   1,026 320   725   65
status        320   1,638 629   3,257 982   997   117
pass-through  1,632 128   73    3,118 163   6,839 16
reset copies  5     2     9     31    4     0     0
clock         5     0     0     1     18    1     0
============= ===== ===== ===== ===== ===== ===== =====

The nets are those that reach the partitions' pins of each bus. The
pass-through bus crosses the 4.32 um gaps on M6, at the height of its pins,
and all but 16 um of its wire stays off M7. The other buses leave the
partitions on M5 and run along the channels on M2, M4 and M6, with 1,787 um
on M7 in all. The channel-write bus reaches 369 nets, against 345 in
release 1.3 (bus-report-11), and the reason was not examined. Where on the
die a bus's wire lies was not examined.


Hop timing
----------

Flat timing (flat-31) links the final netlists of the top and of both
partitions, reads the top's parasitics and one set for each partition
instance, all from OpenROAD's extraction of the final DEFs, and times every
path across the levels with the top's constraints, one corner a session,
with the port budgets counted as sign-off counts them. The table gives the
worst slack of each hop, in ps, in the ``func`` mode.

================================================ ======== ======== ======== ========
Hop                                              Setup SS Hold SS  Setup FF Hold FF
================================================ ======== ======== ======== ========
gather, lane 0 to ``u_gather0``                  360.8    152.1    609.7    75.1
gather, ``u_gather0`` to estimator               249.0    153.5    560.9    83.0
gather, lane 1 to ``u_gather1``                  476.9    85.6     659.9    39.5
gather, ``u_gather1`` to estimator               408.2    114.7    617.3    60.2
gather, lane 2 to ``u_gather2``                  545.9    65.5     709.0    19.8
gather, ``u_gather2`` to estimator               460.1    76.2     639.3    47.0
gather, lane 3 to ``u_gather3``                  400.2    99.1     643.5    31.1
gather, ``u_gather3`` to estimator               385.4    122.3    617.5    67.2
broadcast, estimator to ``u_bcast``              465.1    89.1     691.1    12.4
broadcast, ``u_bcast`` to lane 0                 153.3    270.1    475.8    154.9
broadcast, ``u_bcast`` to lane 1                 241.9    148.4    534.9    81.8
broadcast, ``u_bcast`` to lane 2                 256.1    119.4    541.1    64.9
broadcast, ``u_bcast`` to lane 3                 164.4    264.1    488.7    144.9
channel write, ingress to ``u_chw_west``         622.1    54.1     750.2    15.9
channel write, ``u_chw_west`` to ``u_chw_east``  199.3    95.6     537.5    38.1
channel write, ``u_chw_west`` to lane 0          335.1    128.1    593.7    70.6
channel write, ``u_chw_west`` to lane 1          197.3    131.6    521.1    56.9
channel write, ``u_chw_east`` to lane 2          241.7    208.4    533.0    117.9
channel write, ``u_chw_east`` to lane 3          169.3    274.2    479.1    161.6
channel write, ``u_chw_east`` to estimator       278.2    108.4    517.0    67.7
free flags, lane 0 to ingress                    451.0    148.7    668.2    48.3
free flags, lane 1 to ingress                    549.1    108.8    718.6    23.7
free flags, lane 2 to ingress                    301.3    195.1    599.1    88.7
free flags, lane 3 to ingress                    141.5    425.4    511.6    191.5
free flags, estimator to ingress                 135.3    115.8    490.1    27.1
free flags, estimator to lane 0                  135.3    466.9    490.1    231.0
free flags, estimator to lane 1                  184.1    371.6    535.4    170.9
free flags, estimator to lane 2                  332.4    288.4    599.0    122.9
free flags, estimator to lane 3                  172.5    451.1    507.5    217.9
configuration, to lane 0                         269.1    146.9    556.7    75.6
configuration, to lane 1                         449.0    87.9     648.1    34.9
configuration, to lane 2                         260.6    260.1    535.1    130.8
configuration, to lane 3                         223.5    283.4    504.1    146.0
status, from lane 0                              337.7    81.9     611.4    11.4
status, from lane 1                              448.0    76.3     670.1    12.4
status, from lane 2                              366.3    86.8     627.7    11.5
status, from lane 3                              172.8    73.3     538.6    11.6
status, from estimator                           397.6    76.5     655.9    12.4
pass-through, west edge to ``u_rsb_west``        46.2     56.3     239.5    -4.0
pass-through, ``u_rsb_west`` to lane 0           438.8    99.1     644.3    53.4
pass-through, lane 0 to lane 1                   479.6    131.8    672.7    62.0
pass-through, lane 1 through estimator to lane 2 353.4    195.0    603.4    98.3
pass-through, lane 2 to lane 3                   476.8    134.8    670.7    64.1
pass-through, lane 3 to ``u_rsb_east``           485.0    74.4     684.2    29.5
pass-through, ``u_rsb_east`` to east edge        99.2     117.1    227.3    68.3
reset copy, to lane 0                            516.3    119.3    680.0    60.0
reset copy, to lane 1                            551.8    97.2     715.3    29.1
reset copy, to lane 2                            559.2    94.3     704.1    39.7
reset copy, to lane 3                            531.0    125.3    700.8    44.9
reset copy, to estimator                         305.0    152.9    547.4    76.4
reset copy, to the top's own logic               212.7    129.3    511.8    57.6
================================================ ======== ======== ======== ========

Every hop meets setup at both corners and hold at SS. At FF every hop
meets hold but one, the west edge into ``u_rsb_west``, which misses by
4.0 ps, and every hop has its worst hold at FF. The worst hop of each bus,
in ps, with setup at SS and hold at FF:

============= ======== ================================ ======= ================================
Bus           Setup SS Hop                              Hold FF Hop
============= ======== ================================ ======= ================================
gather        249.0    ``u_gather0`` to estimator       19.8    lane 2 to ``u_gather2``
broadcast     153.3    ``u_bcast`` to lane 0            12.4    estimator to ``u_bcast``
channel write 169.3    ``u_chw_east`` to lane 3         15.9    ingress to ``u_chw_west``
free flags    135.3    estimator to ingress and to      23.7    lane 1 to ingress
                       lane 0
configuration 223.5    to lane 3                        34.9    to lane 1
status        172.8    from lane 3                      11.4    from lane 0
pass-through  46.2     west edge to ``u_rsb_west``      -4.0    west edge to ``u_rsb_west``
reset copies  212.7    to the top's own logic           29.1    to lane 1
============= ======== ================================ ======= ================================

The pass-through hops at the edges have the least setup slack at SS,
46.2 ps from the west edge into ``u_rsb_west`` and 99.2 ps from
``u_rsb_east`` to the east edge, because each port leaves 485 ps of the
period outside the die. The estimator's free flags to the ingress
``u_chs`` and to lane 0 (135.3 ps), lane 3's free flags to the ingress
(141.5 ps) and the broadcast hops to lanes 0 and 3 (153.3 and 164.4 ps)
follow. The flags pass no station, so one period covers the sending
partition's output register, the wire along the channel and the input
register of the ingress or the lane.

At FF the west edge into ``u_rsb_west`` misses hold by 4.0 ps. Flat timing
counts the ``rsb_in`` budgets from a reference register that shares less
of the clock path with the west stage than the top's own does, and reads
this hop below the ECO's margin and, on lay10-10, below zero. The status
hops from lanes 0, 2 and 3 (11.4 to 11.6 ps), the estimator into
``u_bcast`` and the status hops from lane 1 and the estimator (12.4 ps)
and the ingress into ``u_chw_west`` (15.9 ps) follow. These are the hops
that the ECO pads only to about its 12 ps margin. Sign-off reads the top's
hold at FF at +12.1 ps (signoff-top-24), with the partitions' timing
views, on the path from ``u_rst.u_sync.stage1`` into the ingress register
``u_chs.word_data[30]``.

The hop through the estimator's feedthrough (lane 1 to lane 2) keeps over
350 ps of setup slack at SS, against the 38 ps that the budgets leave for
the two gaps.

In ``shift`` every hop has over 7.6 ns of setup slack (7,642.3 ps at
least, from the west edge into ``u_rsb_west``), and the hold slack of each
hop is the same as in ``func`` (flat-31).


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
pads every branch that arrives early by more than half a pad. In lay10-10
the clock stage built a trunk of 11 buffers and put 20 pads of 24.6 ps at
SS on the ``clk`` trunk, the common ones on the partition trunk, and 13 on
``hclk``. On its estimate the partitions' registers arrived between 3.1 ps
before (``u_lane3``) and 3.7 ps after (``u_est``) the top's own at SS
(511.9 ps). On the extracted wires the ECO found the top's own registers at
486.5 ps and the partitions' between 1.0 ps before (``u_lane3``) and
16.7 ps after them (``u_est``), with lane 0 14.3 ps and lane 1 15.6 ps
late.
A pad there adds 17.7 ps, so no branch was early enough for one, and the
ECO added no pad. It pads only early branches, so the late ones stay late.

Flat timing (flat-31) gives the mean arrival at the registers, midway
between early and late, in ps:

============= ======== ================ ======== ================
Registers     SS       Skew to the top  FF       Skew to the top
============= ======== ================ ======== ================
top's own     491.9                     308.5
``u_lane0``   496.0    +4.1             297.6    -10.9
``u_lane1``   497.6    +5.7             298.8    -9.7
``u_lane2``   488.5    -3.4             290.9    -17.6
``u_lane3``   487.3    -4.6             290.0    -18.4
``u_est``     502.7    +10.9            286.5    -22.0
============= ======== ================ ======== ================

At SS the partitions' registers arrive between 4.6 ps before and 10.9 ps
after the top's own, and at FF between 22.0 and 9.7 ps before them.
Sign-off reads a clock skew of 62.8 ps at the top, and a skew of 36.0 ps
among the ``clk`` port registers at SS against the 44.4 ps that it allows
(signoff-top-24).
In flat-12 (eco-4), whose trunk was balanced to the middle of each view's
earliest and latest clock-tree delay on the placement's estimate alone, they
arrived 29.4 to 47.5 ps early at SS. The trunk is balanced at SS only, so
the partitions, and the estimator most, are early at FF. A plan to balance
the estimator's branch at FF was reviewed and not built (*Design review*,
RR-1 to RR-4). The estimator's branch carries more of its delay in the
top's trunk than a lane's (337.7 ps to its pin at SS in lay10-10's clock
stage, against 287.5 to 289.7 ps), and that delay falls by 44% from SS to
FF, against 41% for the lanes' branches. In release 1.3 the estimator was
23.2 ps early at FF (flat-29) and in release 1.2.4 14.5 ps (flat-27).

``hclk`` gets its own tree, padded to the mean arrival of ``clk`` at FF
(321.5 ps for ``clk`` and 325.7 ps for ``hclk`` in lay10-10's clock
stage).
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

The top's static drop in lay10-10, measured from the bumps against the
2.0% of the supply that the top may lose (signoff-top-24):

==== =============== ===== ======================================= ========
Rail Drop            Limit Worst point                             Result
==== =============== ===== ======================================= ========
VDD  1.07% (7.5 mV)  2.0%  the clock buffer ``clkbuf_leaf_13_clk``  met
                           in the west strip (0.8, 22.4 um)
VSS  0.97% (6.8 mV)  2.0%  the clock buffer ``clkbuf_leaf_33_clk``  met
                           in the east strip (497.2, 22.1 um)
==== =============== ===== ======================================= ========

The block draws 158.4 mW on the workload, with each partition at its own
run's power: 36.0 mW for each lane (signoff-lane-23) and 8.8 mW for the
estimator (signoff-est-13, signoff-top-24).

Release 1.3's top read 0.80% on VDD and 0.89% on VSS at a clock buffer of
the east strip and drew 156.2 mW (signoff-top-21). The drop had fallen from
1.30% on VSS in release 1.1 (signoff-top-12) because the memories' clocks
are gated, and the block drew 156.3 mW in release 1.2.2 against 236.3 mW
(signoff-top-16). Before the added straps, top-route-8 read 2.38% on VSS
(16.7 mV) at the clock buffer ``clkbuf_8_6_0_clk`` at the west end of a
rail of the east strip (494.3, 103.1 um), while the rails beside it read
6 mV (signoff-top-10). The M7 straps stand 5.4 um apart for a pair since
top-route-8, half the 10.8 um of top-route-7, whose sign-off run
(signoff-top-9, stopped) read 2.13% on VDD and 2.57% on VSS at a clock
buffer of the same strip. The denser M8 and M9 straps came in with eco-4,
after the sign-off run of eco-3 (signoff-top-5) read 2.39% on VDD and
3.19% on VSS.


Results
-------

The top's own timing in lay10-10, with the partitions' timing views and
the extracted wires (``reports/final_func.txt`` and ``final_shift.txt``).
The final stage counts every corner's port budgets from that corner's
reference registers, as sign-off counts them:

======= ====== ============= ========== ==========
Mode    Corner Worst setup   TNS (ps)   Worst hold
               (ps)                     (ps)
======= ====== ============= ========== ==========
func    SS     +50.3         0          +24.3
func    FF     +226.4        0          +12.1
shift   SS     +6,929.8      0          +24.3
shift   FF     +7,342.5      0          +12.1
======= ====== ============= ========== ==========

Its worst setup lies at both corners on the pass-through input
``rsb_in[160]`` into the west edge stage ``u_rsb_west``. Its worst hold at
FF lies on the path from the reset synchronizer ``u_rst.u_sync.stage1``
into the ingress register ``u_chs.word_data[30]`` (+12.1 ps), followed by
the input ``chs_tdata[13]`` into ``u_chs.word_data[13]`` (+12.2 ps), and at
SS on the ``hclk`` input ``ahb_haddr[7]`` into ``u_ahb.address[5]``. In
``shift`` the worst setup lies on the port-gate register
``u_rst.port_open[3]``. Sign-off reads the top's setup at SS at +52.5 ps on
the same input ``rsb_in[160]`` and its hold at FF at +12.1 ps on the same
path from the reset synchronizer (signoff-top-24). The final stage reads
setup 2.2 ps below sign-off and hold alike.

Flat timing (flat-31) of the same layout, with the port budgets counted as
sign-off counts them:

======= ====== ============= ========== ========== ==========
Mode    Corner Worst setup   TNS (ps)   Failing    Worst hold
               (ps)                     endpoints  (ps)
======= ====== ============= ========== ========== ==========
func    SS     +46.2         0          0          +24.5
func    FF     +227.3        0          0          -4.1
shift   SS     +6,925.8      0          0          +24.5
shift   FF     +7,355.7      0          0          -4.1
======= ====== ============= ========== ========== ==========

The failing endpoints count setup alone. Flat timing's worst setup at SS
lies on ``rsb_in[160]`` into ``u_rsb_west`` (+46.2 ps), as in the top
alone, and its worst at FF on the output ``rsb_out[71]`` (+227.3 ps). Its
hold at FF misses on the ingress register ``u_chs.word_data[13]``
(-4.1 ps) and on the pass-through inputs into ``u_rsb_west``
(``u_rsb_west.rsb_out[174]`` at -4.0 ps, then -3.7 to -3.2 ps on five
more), and at
SS it is worst on ``ahb_haddr`` into ``u_ahb.address[5]`` (+24.5 ps). In
``shift`` the worst setup lies on ``u_rst.port_open[3]`` and the hold is
that of ``func``. Flat timing therefore fails hold at FF on release 1.5's
layouts. ``make flat-timing-met``, one of the checks of ``make signoff``,
requires every hold figure to be zero or more, so it fails on these
figures. The target itself was not run for this document, because ``make
-n`` lists the layout stages ahead of it.

The top has 10,569 cells in lay10-10, 16.4% of them SLVT by its final
report. Cells-24 counts 10,571 cells on the same layout, 1,592 of them
(15.1%) hold cells, and 153,183 cells in the whole block, against 1,201
hold cells (12.1%) at the top and 148,756 cells in the whole block on
release 1.4's layouts (cells-23). Of the hold cells, 694 pad ports (544
on ``rsb_in`` and 128 on ``chs_tdata``), 456 the partitions' outputs,
262 the pass-through from lane 3, 113 scan paths and 67 other paths
(cells-24).

Not yet done
------------

The final top is not signed off. Signoff-top-24 passes 28 checks and
leaves open the one that takes the partitions' verdicts, because the lane is
open on its mutant row, with 23 of 30 caught against the 26 needed
(signoff-lane-23; *Integration guide*, section What is open). The DRC deck
ran on 184 of the top's 918 windows and found no violation, and the top's
mutant rows caught 29 of 30 and 19 of 20 (signoff-top-24). An earlier run
on the same layout, signoff-top-23, failed that check instead, because the
views stage had written the lane's GDS again after the lane's own run.

Flat timing misses hold at FF by up to 4.1 ps on release 1.5's layouts, on
the input ``chs_tdata[13]`` and on the west edge into ``u_rsb_west``
(flat-31). The ECO stops at 10 ps of hold on the top alone, and flat
timing reads these inputs more than 16 ps lower, more than the stop
covers. Flat timing counts the port budgets from a register at the mean
arrival over both levels, at FF a lane register 16.2 ps ahead of the top's
own reference register (flat-31, ports-5). Padding the inputs against flat timing's reading
was not tried.

The broadcast and channel-write stations are not held to regions, so their
hops depend on where the placer puts them. The ``clk`` trunk is balanced at
SS only, which leaves the estimator's registers 22.0 ps ahead of the top's
own at FF (flat-31). The ECO pads only early branches, so lanes 0 and 1
and the estimator stay 14.3 to 16.7 ps behind the top's own registers at
SS on the extracted wires (lay10-10). With crosstalk counted, the top's
setup at SS stands at -169.2 ps in the ECO's own reading, where its sizing
found nothing to change (lay10-10, section Routing).

Sign-off's setup moves with the top's density. With release 1.2.4's flow
(xr-2's), before the clock nets were spaced, its slack check reads:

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

Setup stays within 2.6 ps of +52.1 ps at every density but 0.48, where it
is 16.0 ps higher. The densities were not tried again with the spaced clock
nets or with release 1.5's placement. The router's crosstalk repeaters stay off at the top. Crosstalk is
analysed in the document *Crosstalk analysis*, and the run record
*Crosstalk* gives its figures. ``hclk`` is padded to the mean arrival of ``clk`` at FF for
the scan ports of its chains alone, and whether fewer pads would serve was
not examined.
