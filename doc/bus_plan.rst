Top-level bus plan
==================

The top level ``mullano_pnc`` joins the five partitions with buses that it
registers in its own stations. Every hop of a bus runs from one register to
the next in one ``clk`` period, so a bus's latency is its number of
registers, counted from the output register in the sending partition to the
input register in the receiving one. The buses share the channels with the
clock trunk and the rails of the top's own cells.

The figures come from these runs, which are recorded in ``runs/runs.csv``:

* eco-3, the top's back end on the routed partitions (``make
  route-mullano_pnc``). It is route-16's flow with a timing ECO on the
  routed, extracted layout (stage ``10_eco``) that repairs slew and load at
  the start of each round and runs up to three rounds. The station places and
  wire lengths are those of ``scripts/bus_report.py`` on its final DEF.
* flat-11, flat timing of eco-3 with both partitions (``make
  flat-timing``).
* The bus-unit testbench ``top_bus_tb`` (``make sim-unit``, 689 checks passed)
  and the workload run of the top testbench (sign-off run top_bench).

The sign-off run of eco-3 is not reported here.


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

The placer chooses where the station registers go. In eco-3 they sit as
follows (x and y of 90% of each station's cells, in um). The estimator spans
x = 228.1 to 281.2 um, lane 1 ends at 223.8 um, lane 2 begins at 285.6 um
and lane 3 at 391.4 um.

============== ===== ============== ============== =====================================
Station        Cells x              y              Note
============== ===== ============== ============== =====================================
``u_gather0``  55    229.2 to 256.6 6.5 to 8.6     south channel, below the estimator
``u_gather1``  55    214.4 to 253.4 5.9 to 8.6
``u_gather2``  54    238.8 to 293.2 5.9 to 8.6
``u_gather3``  55    254.9 to 285.7 6.2 to 8.6
``u_bcast``    105   245.6 to 262.1 162.5 to 170.4 north channel above the estimator
``u_chs``      403   11.7 to 183.5  161.2 to 169.8 west end of the north channel
``u_chw_west`` 158   60.5 to 183.3  161.5 to 168.2 north channel above lanes 0 and 1
``u_chw_east`` 80    178.1 to 242.4 161.2 to 166.6 north channel, over lane 1's east end
``u_rsb_west`` 272   8.4 to 12.7    44.5 to 80.7   west strip, level with the bus pins
``u_rsb_east`` 272   494.9 to 499.7 44.5 to 81.0   east strip, level with the bus pins
``u_rst``      22    5.9 to 355.6   8.4 to 169.0   spread over both channels
``u_cdc``      1,248 141.0 to 308.2 162.3 to 171.2 north channel
``u_ahb``      181   187.0 to 224.4 167.1 to 171.2 north channel
============== ===== ============== ============== =====================================

The gather stations are pulled together below the estimator, so the long
part of each gather hop is the wire from the lane to its station. Three of
them reach past the estimator's edges, ``u_gather1`` westward to x = 214.4
um, below the east end of lane 1, and ``u_gather2`` and ``u_gather3``
eastward to x = 293.2 and 285.7 um, at or past the west edge of lane 2.
``u_chw_east`` sits over the east end of lane 1 rather than between lanes 2
and 3. The register block and the clock-domain crossing (``u_cdc``,
``u_ahb``) are placed along the north channel, not in the west strip that
the floorplan names for them. ``u_rst`` spreads over both channels because
its five port-gate registers (``u_rst.port_open[4:0]``) sit in the north
channel and the partitions' reset copies in the south channel.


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
east bus stage between ``u_lane3``'s outputs and the ports. Run eco-3 ended
global routing without overflow and detailed routing with no violation.

Its ECO stage then works on the extracted wires in rounds. A round repairs
slew and load first, with the test controls free, and then timing. Each
round after the first begins with a check of the rerouted layout, and the
ECO stops at the first round that finds setup met at SS, hold met at FF and
no pin over its slew or load limit. In eco-3 the first round repaired slew
and load (9 buffers and 8 cells resized), hold in ``shift`` with a 10 ps
margin (315 buffers), setup in ``func`` (26 cells resized) and hold in the
layout mode (14 buffers). Its setup repair ended 0.6 ps short at SS, on the
broadcast input ``bc_taps[71]`` of ``u_lane0``. The round then routed again
the 767 nets that it had changed, with no violation left. Extracted once more,
the top met setup at SS by 50.6 ps and hold at FF by 17.3 ps, with no pin
over its slew or load limit, so the second round changed nothing and the ECO
stopped there. Eco-2 had run two rounds that repaired timing alone and left
the input of ``rebuffer15897`` at 268.9 ps, over the 250 ps slew limit.

Wire of each bus in eco-3, by layer (um):

============= ===== ===== ===== ===== ===== ===== ===
Bus           Nets  M2    M3    M4    M5    M6    M7
============= ===== ===== ===== ===== ===== ===== ===
gather        432   1,902 409   6,172 675   2,260 90
broadcast     493   2,573 890   4,280 1,608 4,911 424
channel write 375   2,816 950   4,228 862   3,943 230
free flags    24    330   54    253   102   130   4
configuration 72    786   180   837   250   602   32
status        320   3,682 616   3,209 1,286 1,574 154
pass-through  1,632 320   35    428   162   5,783 36
reset copies  5     21    5     35    14    20    0
clock         5     0     0     1     17    0     0
============= ===== ===== ===== ===== ===== ===== ===

The nets are those that reach the partitions' pins of each bus. The
pass-through bus crosses the 4.32 um gaps on M6, at the height of its pins.
The other buses leave the partitions on M5 and run along the channels on M2,
M4 and M6.


Hop timing
----------

Flat timing (flat-11) links the final netlists of the top and of both
partitions, reads the top's parasitics and one set for each partition
instance, and times every path across the levels with the top's constraints.
The table gives the worst slack of each hop, in ps, in the ``func`` mode.

================================================ ======== ======== ======== ========
Hop                                              Setup SS Hold SS  Setup FF Hold FF
================================================ ======== ======== ======== ========
gather, lane 0 to ``u_gather0``                  290.4    200.1    608.1    70.7
gather, ``u_gather0`` to estimator               407.4    181.2    614.2    97.3
gather, lane 1 to ``u_gather1``                  386.4    237.6    646.7    88.7
gather, ``u_gather1`` to estimator               383.1    194.3    605.0    105.6
gather, lane 2 to ``u_gather2``                  388.3    200.3    649.1    70.6
gather, ``u_gather2`` to estimator               443.8    168.0    628.9    94.3
gather, lane 3 to ``u_gather3``                  258.3    222.6    590.7    86.8
gather, ``u_gather3`` to estimator               326.9    189.1    571.2    99.9
broadcast, estimator to ``u_bcast``              339.2    244.6    636.9    89.1
broadcast, ``u_bcast`` to lane 0                 69.9     397.7    444.3    177.4
broadcast, ``u_bcast`` to lane 1                 177.0    251.8    510.2    104.7
broadcast, ``u_bcast`` to lane 2                 158.9    248.4    500.9    127.7
broadcast, ``u_bcast`` to lane 3                 87.3     458.5    458.7    234.5
channel write, ingress to ``u_chw_west``         533.0    68.0     711.4    23.4
channel write, ``u_chw_west`` to ``u_chw_east``  269.1    100.4    585.3    38.0
channel write, ``u_chw_west`` to lane 0          197.7    218.6    544.2    88.6
channel write, ``u_chw_west`` to lane 1          121.7    262.6    508.3    104.4
channel write, ``u_chw_east`` to lane 2          184.7    382.2    513.8    176.0
channel write, ``u_chw_east`` to lane 3          88.3     486.7    466.1    227.6
channel write, ``u_chw_east`` to estimator       276.0    186.2    553.0    97.3
free flags, lane 0 to ingress                    407.5    214.2    643.1    91.4
free flags, lane 1 to ingress                    464.1    193.9    668.2    82.7
free flags, lane 2 to ingress                    364.2    251.7    621.3    119.3
free flags, lane 3 to ingress                    274.8    275.1    575.3    138.7
free flags, estimator to ingress                 69.6     266.7    484.7    106.4
free flags, estimator to lane 0                  69.6     554.5    484.7    247.8
free flags, estimator to lane 1                  280.0    355.9    589.9    148.5
free flags, estimator to lane 2                  181.6    411.5    547.5    182.8
free flags, estimator to lane 3                  101.9    533.4    491.2    249.1
configuration, to lane 0                         257.6    264.7    571.0    125.7
configuration, to lane 1                         410.3    196.5    644.2    86.8
configuration, to lane 2                         149.7    326.0    513.1    149.8
configuration, to lane 3                         110.1    392.3    470.8    182.1
status, from lane 0                              407.8    182.9    636.1    82.2
status, from lane 1                              418.0    182.0    640.7    76.3
status, from lane 2                              413.2    195.5    638.5    83.5
status, from lane 3                              181.5    183.2    533.1    76.5
status, from estimator                           341.3    250.3    628.7    92.0
pass-through, west edge to ``u_rsb_west``        132.8    47.8     260.6    5.2
pass-through, ``u_rsb_west`` to lane 0           416.0    152.4    643.8    68.3
pass-through, lane 0 to lane 1                   482.5    165.8    661.1    74.5
pass-through, lane 1 through estimator to lane 2 352.3    222.5    600.8    102.2
pass-through, lane 2 to lane 3                   480.6    167.6    659.4    76.1
pass-through, lane 3 to ``u_rsb_east``           422.5    209.7    651.3    87.6
pass-through, ``u_rsb_east`` to east edge        44.9     124.6    210.9    58.7
reset copy, to lane 0                            358.1    306.7    597.1    154.3
reset copy, to lane 1                            505.9    186.3    667.0    93.9
reset copy, to lane 2                            511.5    176.8    667.8    93.4
reset copy, to lane 3                            375.7    310.4    595.5    158.8
reset copy, to estimator                         245.2    212.3    501.0    120.1
reset copy, to the top's own logic               61.1     130.7    470.8    60.6
================================================ ======== ======== ======== ========

Every hop meets setup and hold at both corners. The one endpoint that
flat-11 fails (``dout1_tvalid``, section Results) lies on no bus. The worst
hop of each bus, in ps, with setup at SS and hold at FF (every bus has its
worst hold at FF):

============= ======== ================================ ======= ================================
Bus           Setup SS Hop                              Hold FF Hop
============= ======== ================================ ======= ================================
gather        258.3    lane 3 to ``u_gather3``          70.6    lane 2 to ``u_gather2``
broadcast     69.9     ``u_bcast`` to lane 0            89.1    estimator to ``u_bcast``
channel write 88.3     ``u_chw_east`` to lane 3         23.4    ingress to ``u_chw_west``
free flags    69.6     estimator to ingress and lane 0  82.7    lane 1 to ingress
configuration 110.1    to lane 3                        86.8    to lane 1
status        181.5    from lane 3                      76.3    from lane 1
pass-through  44.9     ``u_rsb_east`` to east edge      5.2     west edge to ``u_rsb_west``
reset copies  61.1     to the top's own logic           60.6    to the top's own logic
============= ======== ================================ ======= ================================

The pass-through hop from ``u_rsb_east`` to the east edge has the least
setup slack at SS (44.9 ps), and the one from the west edge into
``u_rsb_west`` has 132.8 ps, because each port leaves 485 ps of the period
outside the die. The reset copy of the top's own logic follows with 61.1 ps.
The top's own timing reads the same slack from ``u_rst.top_rst_n`` to
``u_bcast.out_valid[3]``, a path that fans out through a buffer tree and an
AND gate in ``u_bcast`` and then passes nine hold buffers. The estimator's
free flags have 69.6 ps both to the ingress ``u_chs`` and to lane 0's
``chw_ready``. They pass no station, so one period covers the estimator's
output register, the wire across lane 1 and the input register of the
ingress or of lane 0. The broadcast hops to lanes 0 and 3 (69.9 and 87.3 ps)
run from ``u_bcast`` above the estimator to the two outer lanes, and the
channel write from ``u_chw_east`` to lane 3 (88.3 ps) is long because the
station sits over lane 1. The configuration hop to lane 3 (110.1 ps) runs
farthest from ``u_cdc``, which ends at x = 308.2 um. Run route-4 held
``u_bcast`` in a region between the middle of ``u_lane1`` and the estimator.
Global routing then found 256% of the usable tracks taken at the region's
west end, and detailed routing was stopped with over 11,000 violations in
the north channel, so the stations are left to the placer.

At FF the pass-through hop from the west edge into ``u_rsb_west`` has the
least hold slack (5.2 ps), which is below the ECO's 10 ps margin. Its input
ports have a minimum budget of 0 ps, and the station stands within 13 um of
the west edge. The top's own timing does not list this hop among its ten
worst ``clk`` hold paths at FF, the last of which has 18.6 ps, so flat
timing reads it at least 13.4 ps tighter. The channel write from the
ingress to ``u_chw_west`` follows with 23.4 ps.

The hop through the estimator's feedthrough (lane 1 to lane 2) has 352.3 ps
of setup slack at SS, against the 38 ps that the budgets leave for the two
gaps.

In ``shift`` every hop has over 7.6 ns of setup slack (7,641.0 ps at least,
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
``clk`` and ``hclk`` registers have no hold check in either mode. In
``func`` they are bounded without clock latency, and in ``shift`` they end
at D pins, which a scan flop ignores while ``scan_en`` is 1, because each
scan chain holds registers of one clock.

Eco-3's clock stage put 2 pads on the ``clk`` trunk, the common ones on the
partition trunk, and 7 on ``hclk``. Flat timing (flat-11) gives the mean
arrival at the registers, midway between early and late, in ps:

============= ======== ================ ======== ================
Registers     SS       Skew to the top  FF       Skew to the top
============= ======== ================ ======== ================
top's own     397.9                     243.3
``u_lane0``   356.6    -41.3            218.7    -24.6
``u_lane1``   356.8    -41.1            218.8    -24.5
``u_lane2``   356.7    -41.2            218.7    -24.6
``u_lane3``   355.0    -42.9            217.2    -26.1
``u_est``     373.5    -24.4            213.1    -30.2
============= ======== ================ ======== ================

The partitions' registers arrive 24.4 to 42.9 ps before the top's own at SS
and 24.5 to 30.2 ps before them at FF. The clock stage of eco-3, on
placement estimates, expected the lanes' registers 3.4 to 4.8 ps and the
estimator's 7.2 ps before the top's own at SS. The top's own registers moved
little between the two (392.1 ps expected, 397.9 ps flat at SS), so the
difference lies in the partitions' branches, and most of it in the lanes'
(387.3 to 388.7 ps expected, 355.0 to 356.8 ps flat). There the middle of
each view's earliest and latest clock-tree delay stands in for the
registers' mean, which the views do not give, and the trunk's wire is
estimated from placement. A balance that took the mean from flat timing, and
counted both corners, would close that difference.


Supply grid
-----------

The top's grid has M1 and M2 rails in the strips and channels, vertical M7
straps (0.544 um, 10.8 um pitch for a pair) over the whole die, horizontal M8
straps (1.6 um, 16 um pitch) and vertical M9 straps (1.6 um, 50 um pitch for
each rail), which are the supply pins. The rails reach the M7 straps through
via stacks from M2, and the M7 straps drop onto the partitions' M6 supply
pins. The cuts of both are spaced at 0.078 um for the V6 spacing rule, and
the M8 to M9 cuts at 0.114 um. At the default pitch the rails' stacks broke
that rule 18,706 times in the DRC of eco-1's sign-off run. Eco-3 is built
with the spaced stacks, and its DRC result is not reported here. The
bumps stand on the M9 straps 50 um apart for each rail, in rows at y = 35,
85 and 135 um, and sign-off feeds each bump at four points along its strap
under the 16 um pad.


Results
-------

The top's own timing in eco-3, with the partitions' timing views and
extracted wires (``reports/final_func.txt`` and ``final_shift.txt``):

======= ====== ============= ========== ==========
Mode    Corner Worst setup   TNS (ps)   Worst hold
               (ps)                     (ps)
======= ====== ============= ========== ==========
func    SS     +50.6         0          +43.3
func    FF     +224.5        0          +17.3
shift   SS     +7,021.8      0          +43.3
shift   FF     +7,434.9      0          +17.3
======= ====== ============= ========== ==========

Flat timing (flat-11) of the same layout:

======= ====== ============= ========== ========== ==========
Mode    Corner Worst setup   TNS (ps)   Failing    Worst hold
               (ps)                     endpoints  (ps)
======= ====== ============= ========== ========== ==========
func    SS     -4.2          -4.2       1          +25.0
func    FF     +207.9        0          0          +5.2
shift   SS     +7,052.8      0          0          +25.0
shift   FF     +7,462.7      0          0          +5.2
======= ====== ============= ========== ========== ==========

The worst setup path of the top's own timing is the detected-output port
``dout1_tvalid`` (+50.6 ps at SS). It runs from the port-gate register
``u_rst.port_open[1]`` through the port gate, the output buffer and four hold
buffers, within a 355 ps output budget at the north edge. The carrier
handshake ``cin3_tready`` follows (+57.0 ps). Lane 3's ``cin_tready`` leaves
the partition 523.1 ps after its clock pin, by the lane's timing view, and
then passes the port gate, the output buffer and a hold buffer, within a
400 ps output budget at the south edge. Next come the reset copy of the
top's own logic (+61.1 ps, section Hop timing), ``cin1_tready`` (+63.7 ps),
the estimator's scan output ``scan_out[50]`` (+66.3 ps), which passes six
buffers that repair added for slew and load before the 50 ps budget at the
west edge, and the estimator's free flag into lane 0's ``chw_ready[1]``
(+68.2 ps).

Hold at FF is worst on scan paths, where a register's output drives the next
register's SI pin with less than 1 ps of delay between them.
``u_gather0.out_data[36]`` to ``u_gather2.out_data[46]`` has +17.3 ps, with
the capture clock 33.2 ps after the launch clock. The paths from
``u_rsb_east.rsb_out[135]`` to ``u_rsb_east.rsb_out[140]`` and from
``u_gather3.out_data[13]`` to ``u_gather2.out_data[8]`` have the same slack.
On ``hclk`` the worst is ``u_cdc.status_file[305]`` to
``u_cdc.status_file[65]`` with +17.5 ps. At SS the worst hold is the
``hclk`` scan path from ``u_ahb.bypass[2]`` to ``u_cdc.cfg_hold[66]`` (+43.3
ps), with the capture clock 72.1 ps after the launch clock. The hold reports
of the two modes list the same paths with the same slack. In ``shift`` the
worst setup figure of the top's own timing is the bound on ``rst_n``, which
``shift`` limits to one 10 ns period without clock latency and with no hold
check (+7,021.8 ps at SS, into ``u_rst.port_open[3]``). Flat timing ends its
worst ``shift`` setup at the same register.

The limit reports of both modes are empty, so no pin is over its slew, load
or fanout limit. In eco-2 the input of ``rebuffer15897`` was 18.9 ps over the
250 ps slew limit, because that ECO repaired timing and not slew.

Flat timing misses setup at SS in ``func`` by 4.2 ps on one endpoint, the
output port ``dout1_tvalid``, which the top's own timing meets by 50.6 ps.
The flat report names its endpoints and not their paths, so the path behind
the miss, and where flat timing finds the 54.8 ps that separate the two
figures, are not known. Its next setup endpoints at SS are ``u_mmse_apply``
product registers inside the lanes (+26.5 ps at ``product[25]`` in each
lane, then +28.9 ps at ``product[22]``). Its worst hold at FF (+5.2 ps)
ends at ``u_rsb_west.rsb_out[178]`` and then other ``u_rsb_west.rsb_out``
registers, the pass-through hop from the west edge (section Hop timing). At
SS the worst hold (+25.0 ps) ends at the channel-stream ingress,
``u_chs.word_user[8]``.

The top has 18,768 cells, 10.7% of them SLVT, in eco-3. The ECO added 338 of
them, all buffers and all in its first round: 9 in the slew and load repair,
315 hold buffers in ``shift`` and 14 hold buffers in the layout mode. The
setup repair only resized cells. It may take out hold buffers that the
extracted wires no longer need, and took out none.


Not yet done
------------

Flat timing (flat-11) fails setup at SS by 4.2 ps on ``dout1_tvalid`` and
reads 5.2 ps of hold slack at FF on the pass-through inputs, below the ECO's
10 ps margin. The ECO times the top with the partitions' views, and that
timing meets both. The path behind the setup miss was not reported. The
broadcast and channel-write stations are not held to regions. The ``clk``
trunk is balanced at SS only, with the middle of each view's earliest and
latest clock-tree delay, which left the partitions' registers 24.4 to 42.9
ps early at SS and 24.5 to 30.2 ps early at FF in flat-11. ``hclk`` is
padded to the mean arrival of ``clk`` at FF for the scan ports of its chains
alone, and whether fewer pads would serve was not examined. The sign-off run
of eco-3 is not reported here, so the spaced rail stacks and the 50 ps port
budgets have no DRC or sdc result in this plan.
