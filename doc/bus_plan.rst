Top-level bus plan
==================

The top level ``mullano_pnc`` joins the five partitions with buses that it
registers in its own stations. Every hop of a bus runs from one register to
the next in one ``clk`` period, so a bus's latency is its number of
registers, counted from the output register in the sending partition to the
input register in the receiving one. The buses share the channels with the
clock trunk and the rails of the top's own cells.

The figures come from these runs, which are recorded in ``runs/runs.csv``:

* eco-4, the top's back end on the routed partitions (``make
  route-mullano_pnc``). It is route-16's flow with the supply grid of
  section Supply grid and a timing ECO on the routed, extracted layout
  (stage ``10_eco``) that repairs slew and load at the start of each round
  and runs up to three rounds. The station places and wire lengths are those
  of ``scripts/bus_report.py`` on its final DEF.
* flat-12, flat timing of eco-4 with both partitions (``make
  flat-timing``).
* The bus-unit testbench ``top_bus_tb`` (``make sim-unit``, 689 checks passed)
  and the workload run of the top testbench (sign-off run top_bench).

The section Supply grid also quotes the sign-off run of eco-3
(signoff-top-5) and a run of the power and drop checks of sign-off alone on
eco-4 (ir-try), which *Top routing* describes in its section on routes 14
to 16. The sign-off run of eco-4 is not reported here.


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

The placer chooses where the station registers go. In eco-4 they sit as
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
east bus stage between ``u_lane3``'s outputs and the ports. Run eco-4 ended
global routing without overflow and detailed routing with no violation.

Its ECO stage then works on the extracted wires in rounds. A round repairs
slew and load first, with the test controls free, and then timing. Each
round after the first begins with a check of the rerouted layout, and the
ECO stops at the first round that finds setup met at SS, hold met at FF and
no pin over its slew or load limit. In eco-4 the first round repaired slew
and load (10 buffers and 6 cells resized), hold in ``shift`` with a 10 ps
margin (386 buffers and 29 cells resized), setup in ``func`` (34 cells
resized) and hold in the layout mode (19 buffers). It left setup at SS met
by 0.6 ps and routed again the 891 nets that it had changed, with no
violation left. Extracted once more, the top missed setup at SS by 68.9 ps,
and 2 pins were over their slew or load limit. The second round resized 3
cells for slew and load, after which its setup repair counted 16.8 ps short
on the broadcast input ``bc_taps[71]`` of ``u_lane0`` and resized 2 more
cells. It then added 7 hold buffers in the layout mode, resized one cell
there and routed the 20 nets that it had changed, again with no violation
left. The third round found setup met at SS by 61.3 ps, hold met at FF by
17.3 ps and no pin over a limit, so the ECO stopped there. Eco-3, with the
same placement and the earlier grid, had stopped after its first round.
Eco-2 had run two rounds that repaired timing alone and left the input of
``rebuffer15897`` at 268.9 ps, over the 250 ps slew limit.

Wire of each bus in eco-4, by layer (um):

============= ===== ===== ===== ===== ===== ===== ===
Bus           Nets  M2    M3    M4    M5    M6    M7
============= ===== ===== ===== ===== ===== ===== ===
gather        432   1,913 409   6,161 673   2,260 93
broadcast     493   2,569 879   4,272 1,614 4,922 417
channel write 375   2,807 950   4,225 877   3,956 230
free flags    24    329   54    253   102   130   4
configuration 72    786   180   837   250   602   32
status        320   3,685 618   3,209 1,288 1,572 154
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

Flat timing (flat-12) links the final netlists of the top and of both
partitions, reads the top's parasitics and one set for each partition
instance, and times every path across the levels with the top's constraints.
The table gives the worst slack of each hop, in ps, in the ``func`` mode.

================================================ ======== ======== ======== ========
Hop                                              Setup SS Hold SS  Setup FF Hold FF
================================================ ======== ======== ======== ========
gather, lane 0 to ``u_gather0``                  295.4    210.1    611.7    73.8
gather, ``u_gather0`` to estimator               400.4    187.1    609.5    101.3
gather, lane 1 to ``u_gather1``                  391.7    231.6    650.5    84.5
gather, ``u_gather1`` to estimator               376.3    200.0    600.3    109.6
gather, lane 2 to ``u_gather2``                  393.4    194.8    652.9    70.3
gather, ``u_gather2`` to estimator               437.1    173.7    624.3    98.3
gather, lane 3 to ``u_gather3``                  261.6    216.5    593.6    82.5
gather, ``u_gather3`` to estimator               320.3    194.8    566.6    104.0
broadcast, estimator to ``u_bcast``              342.3    240.9    639.3    86.2
broadcast, ``u_bcast`` to lane 0                 73.0     401.2    445.1    179.7
broadcast, ``u_bcast`` to lane 1                 165.2    254.8    505.6    106.7
broadcast, ``u_bcast`` to lane 2                 154.5    250.8    498.1    129.8
broadcast, ``u_bcast`` to lane 3                 83.8     461.8    455.6    236.9
channel write, ingress to ``u_chw_west``         530.9    68.0     710.3    23.4
channel write, ``u_chw_west`` to ``u_chw_east``  266.1    99.8     583.7    37.6
channel write, ``u_chw_west`` to lane 0          194.2    224.1    541.8    92.2
channel write, ``u_chw_west`` to lane 1          115.5    265.4    505.0    106.4
channel write, ``u_chw_east`` to lane 2          179.8    385.9    510.7    178.3
channel write, ``u_chw_east`` to lane 3          84.8     490.7    463.3    230.1
channel write, ``u_chw_east`` to estimator       272.3    190.4    550.4    100.0
free flags, lane 0 to ingress                    411.0    210.9    645.6    89.1
free flags, lane 1 to ingress                    467.3    190.4    670.4    80.1
free flags, lane 2 to ingress                    366.6    248.8    623.0    117.2
free flags, lane 3 to ingress                    276.2    272.3    577.0    136.7
free flags, estimator to ingress                 69.1     262.6    484.3    103.4
free flags, estimator to lane 0                  69.1     554.0    484.3    247.5
free flags, estimator to lane 1                  281.0    354.7    591.5    147.9
free flags, estimator to lane 2                  182.0    411.1    547.7    182.6
free flags, estimator to lane 3                  102.3    532.9    491.5    248.8
configuration, to lane 0                         254.2    267.9    568.6    128.0
configuration, to lane 1                         407.4    199.2    641.9    88.8
configuration, to lane 2                         146.1    329.5    510.5    152.3
configuration, to lane 3                         107.3    395.6    469.3    184.4
status, from lane 0                              410.7    179.3    638.3    79.7
status, from lane 1                              421.4    178.7    643.0    74.0
status, from lane 2                              416.1    192.8    640.5    81.2
status, from lane 3                              183.4    181.4    534.8    75.4
status, from estimator                           344.8    246.4    631.1    89.3
pass-through, west edge to ``u_rsb_west``        130.6    48.8     262.6    6.0
pass-through, ``u_rsb_west`` to lane 0           408.2    158.5    638.9    72.2
pass-through, lane 0 to lane 1                   482.4    165.7    661.1    74.5
pass-through, lane 1 through estimator to lane 2 352.3    222.4    600.8    102.2
pass-through, lane 2 to lane 3                   480.5    167.6    659.4    76.1
pass-through, lane 3 to ``u_rsb_east``           427.5    204.1    654.7    83.8
pass-through, ``u_rsb_east`` to east edge        40.1     130.3    207.5    62.8
reset copy, to lane 0                            351.4    312.6    592.5    158.4
reset copy, to lane 1                            499.5    192.0    662.5    97.8
reset copy, to lane 2                            505.3    182.3    663.4    97.3
reset copy, to lane 3                            368.5    316.8    590.6    163.1
reset copy, to estimator                         238.9    218.0    496.5    124.1
reset copy, to the top's own logic               61.3     130.9    470.8    60.6
================================================ ======== ======== ======== ========

Every hop meets setup and hold at both corners. The one endpoint that
flat-12 fails (``dout1_tvalid``, section Results) lies on no bus. The worst
hop of each bus, in ps, with setup at SS and hold at FF (every bus has its
worst hold at FF):

============= ======== ================================ ======= ================================
Bus           Setup SS Hop                              Hold FF Hop
============= ======== ================================ ======= ================================
gather        261.6    lane 3 to ``u_gather3``          70.3    lane 2 to ``u_gather2``
broadcast     73.0     ``u_bcast`` to lane 0            86.2    estimator to ``u_bcast``
channel write 84.8     ``u_chw_east`` to lane 3         23.4    ingress to ``u_chw_west``
free flags    69.1     estimator to ingress and lane 0  80.1    lane 1 to ingress
configuration 107.3    to lane 3                        88.8    to lane 1
status        183.4    from lane 3                      74.0    from lane 1
pass-through  40.1     ``u_rsb_east`` to east edge      6.0     west edge to ``u_rsb_west``
reset copies  61.3     to the top's own logic           60.6    to the top's own logic
============= ======== ================================ ======= ================================

The pass-through hop from ``u_rsb_east`` to the east edge has the least
setup slack at SS (40.1 ps), and the one from the west edge into
``u_rsb_west`` has 130.6 ps, because each port leaves 485 ps of the period
outside the die. The reset copy of the top's own logic follows with 61.3 ps.
The top's own timing reads the same slack from ``u_rst.top_rst_n`` to
``u_bcast.out_valid[3]``, a path that fans out through a buffer tree and an
AND gate in ``u_bcast`` and then passes nine hold buffers. The estimator's
free flags have 69.1 ps both to the ingress ``u_chs`` and to lane 0's
``chw_ready``. They pass no station, so one period covers the estimator's
output register, the wire across lane 1 and the input register of the
ingress or of lane 0. The broadcast hops to lanes 0 and 3 (73.0 and 83.8 ps)
run from ``u_bcast`` above the estimator to the two outer lanes, and the
channel write from ``u_chw_east`` to lane 3 (84.8 ps) is long because the
station sits over lane 1. The configuration hop to lane 3 (107.3 ps) runs
farthest from ``u_cdc``, which ends at x = 308.2 um. Run route-4 held
``u_bcast`` in a region between the middle of ``u_lane1`` and the estimator.
Global routing then found 256% of the usable tracks taken at the region's
west end, and detailed routing was stopped with over 11,000 violations in
the north channel, so the stations are left to the placer.

At FF the pass-through hop from the west edge into ``u_rsb_west`` has the
least hold slack (6.0 ps), which is below the ECO's 10 ps margin. Its input
ports have a minimum budget of 0 ps, and the station stands within 13 um of
the west edge. The top's own timing does not list this hop among its ten
worst ``clk`` hold paths at FF, the last of which has 18.7 ps, so flat
timing reads it at least 12.7 ps tighter. The channel write from the
ingress to ``u_chw_west`` follows with 23.4 ps.

The hop through the estimator's feedthrough (lane 1 to lane 2) has 352.3 ps
of setup slack at SS, against the 38 ps that the budgets leave for the two
gaps.

In ``shift`` every hop has over 7.6 ns of setup slack (7,636.2 ps at least,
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

Eco-4's clock stage put 2 pads on the ``clk`` trunk, the common ones on the
partition trunk, and 7 on ``hclk``. Flat timing (flat-12) gives the mean
arrival at the registers, midway between early and late, in ps:

============= ======== ================ ======== ================
Registers     SS       Skew to the top  FF       Skew to the top
============= ======== ================ ======== ================
top's own     403.0                     246.7
``u_lane0``   357.0    -46.0            218.9    -27.8
``u_lane1``   357.2    -45.8            219.1    -27.6
``u_lane2``   357.2    -45.8            219.0    -27.7
``u_lane3``   355.5    -47.5            217.5    -29.2
``u_est``     373.6    -29.4            213.1    -33.6
============= ======== ================ ======== ================

The partitions' registers arrive 29.4 to 47.5 ps before the top's own at SS
and 27.6 to 33.6 ps before them at FF. The clock stage of eco-4, on
placement estimates, expected the lanes' registers 3.4 to 4.8 ps and the
estimator's 7.2 ps before the top's own at SS. At SS the top's own registers
arrive 10.9 ps later than the clock stage expected (392.1 ps expected, 403.0
ps flat), and the lanes' 30.3 to 31.8 ps earlier (387.3 to 388.7 ps
expected, 355.5 to 357.2 ps flat), so most of the difference lies in the
lanes' branches. There the middle of
each view's earliest and latest clock-tree delay stands in for the
registers' mean, which the views do not give, and the trunk's wire is
estimated from placement. A balance that took the mean from flat timing, and
counted both corners, would close that difference.


Supply grid
-----------

The top's grid has M1 and M2 rails in the strips and channels, vertical M7
straps (0.544 um, 10.8 um pitch for a pair) over the whole die, horizontal M8
straps (2 um wide and 2 um apart, 8 um pitch for a pair) and vertical M9
straps (2 um, 10 um pitch for a pair), which are the supply pins. The M9
straps of VSS are centred at x = 12.5 um and those of VDD at 17.5 um, and
the pattern repeats every 10 um, which gives 50 VSS and 49 VDD straps in
eco-4. The bumps stand 50 um apart for each rail, VSS at x = 12.5 + 50k um
and VDD at x = 37.5 + 50k um, in rows at y = 35, 85 and 135 um, so a strap
of the right rail lies under every bump. Sign-off feeds each bump at four
points along its strap under the 16 um pad.

The rails reach the M7 straps through via stacks from M2, and the M7 straps
drop onto the partitions' M6 supply pins. The cuts of both are spaced at
0.078 um for the V6 spacing rule, and the M8 to M9 cuts at 0.114 um. At the
default pitch the rails' stacks broke that rule 18,706 times in the DRC of
eco-1's sign-off run. Eco-4 is built with the spaced stacks, and its DRC
result is not reported here.

Eco-3 had M8 straps of 1.6 um at a 16 um pitch and one M9 strap of 1.6 um
for each rail every 50 um. Its sign-off run (signoff-top-5) was the first
to count each partition with the power of its own run, 52.49 mW a lane and
14.43 mW the estimator, and it read a static drop of 2.39% on VDD and 3.19%
on VSS against 2.0%. The worst VSS point lay in the east strip, at x =
494.2 um and y = 54 um. The grid builder refuses M8 straps wider than 2 um,
so eco-4 takes straps of 2 um on M8 and M9 and lays them densely. A run of
the power and drop checks of sign-off alone on eco-4's layout (ir-try) read
1.31% on VDD.


Results
-------

The top's own timing in eco-4, with the partitions' timing views and
extracted wires (``reports/final_func.txt`` and ``final_shift.txt``):

======= ====== ============= ========== ==========
Mode    Corner Worst setup   TNS (ps)   Worst hold
               (ps)                     (ps)
======= ====== ============= ========== ==========
func    SS     +61.3         0          +43.1
func    FF     +230.0        0          +17.3
shift   SS     +7,006.7      0          +43.1
shift   FF     +7,437.5      0          +17.3
======= ====== ============= ========== ==========

Flat timing (flat-12) of the same layout:

======= ====== ============= ========== ========== ==========
Mode    Corner Worst setup   TNS (ps)   Failing    Worst hold
               (ps)                     endpoints  (ps)
======= ====== ============= ========== ========== ==========
func    SS     -6.2          -6.2       1          +23.3
func    FF     +205.6        0          0          +6.0
shift   SS     +7,051.1      0          0          +23.3
shift   FF     +7,462.2      0          0          +6.0
======= ====== ============= ========== ========== ==========

The worst setup path of the top's own timing is the reset copy of the top's
own logic (+61.3 ps at SS, section Hop timing). The carrier handshake
``cin3_tready`` follows (+62.7 ps). Lane 3's ``cin_tready`` leaves the
partition 523.3 ps after its clock pin, by the lane's timing view, and then
passes the port gate, the output buffer and a hold buffer, within a 400 ps
output budget at the south edge. Next come the estimator's free flag into
lane 0's ``chw_ready[1]`` (+67.7 ps) and the detected-output port
``dout1_tvalid`` (+69.3 ps). That path runs from the port-gate register
``u_rst.port_open[1]`` through the port gate, the output buffer and four
hold buffers, within a 355 ps output budget at the north edge. Then come
``cin1_tready`` (+69.6 ps) and the estimator's scan output ``scan_out[50]``
(+71.6 ps), which passes six buffers that repair added for slew and load
before the 50 ps budget at the west edge.

Hold at FF is worst on scan paths, where a register's output drives the next
register's SI pin with less than 1 ps of delay between them.
``u_gather3.out_data[13]`` to ``u_gather2.out_data[8]`` has +17.3 ps, with
the capture clock 33.7 ps after the launch clock. The paths from
``u_rsb_east.rsb_out[135]`` to ``u_rsb_east.rsb_out[140]`` and from
``u_gather0.out_data[36]`` to ``u_gather2.out_data[46]`` follow with +17.4
ps.
On ``hclk`` the worst is ``u_cdc.status_file[305]`` to
``u_cdc.status_file[65]`` with +17.5 ps. At SS the worst hold is the
``hclk`` scan path from ``u_ahb.bypass[2]`` to ``u_cdc.cfg_hold[66]`` (+43.1
ps), with the capture clock 72.3 ps after the launch clock. The hold reports
of the two modes list the same paths with the same slack. In ``shift`` the
worst setup figure of the top's own timing is the bound on ``rst_n``, which
``shift`` limits to one 10 ns period without clock latency and with no hold
check (+7,006.7 ps at SS, into ``u_rst.port_open[3]``). Flat timing ends its
worst ``shift`` setup at the same register.

The limit reports of both modes are empty, so no pin is over its slew, load
or fanout limit. In eco-2 the input of ``rebuffer15897`` was 18.9 ps over the
250 ps slew limit, because that ECO repaired timing and not slew.

Flat timing misses setup at SS in ``func`` by 6.2 ps on one endpoint, the
output port ``dout1_tvalid``, which the top's own timing meets by 69.3 ps.
The two count the port's 355 ps budget from different clock arrivals. Flat
timing counts the port budgets from the mean clock arrival of all
registers, the partitions' included, and the partitions' registers arrive
29.4 to 47.5 ps before the top's own at SS (section Clock). The top's own
timing counts them from its own registers alone. The flat report gives
neither that reference nor the paths behind its endpoints, so the 75.5 ps
between the two figures is not broken down further. Its next setup
endpoints at SS are the carrier handshake ``cin0_tready`` (+19.9 ps), the
``u_mmse_apply`` product registers inside the lanes (+26.5 ps at
``product[25]`` in each lane), ``cin3_tready`` (+26.9 ps) and
``chs_tready`` (+27.3 ps). Its worst hold at FF (+6.0 ps) ends at
``u_rsb_west.rsb_out[266]`` and then other ``u_rsb_west.rsb_out`` registers,
the pass-through hop from the west edge (section Hop timing). At SS the
worst hold (+23.3 ps) ends at the channel-stream ingress,
``u_chs.word_user[8]``.

The top has 18,852 cells, 10.7% of them SLVT, in eco-4. The ECO added 422 of
them, all buffers. Its first round added 10 in the slew and load repair, 386
hold buffers in ``shift`` and 19 in the layout mode, and its second round 7
hold buffers in the layout mode. The setup repairs only resized cells. They
may take out hold buffers that the extracted wires no longer need, and took
out none.


Not yet done
------------

Flat timing (flat-12) fails setup at SS by 6.2 ps on ``dout1_tvalid`` and
reads 6.0 ps of hold slack at FF on the pass-through inputs, below the ECO's
10 ps margin. The ECO times the top with the partitions' views, and that
timing meets both. The flat report gives neither the path behind the setup
miss nor the clock arrival that it counts the port budget from. The
broadcast and channel-write stations are not held to regions. The ``clk``
trunk is balanced at SS only, with the middle of each view's earliest and
latest clock-tree delay, which left the partitions' registers 29.4 to 47.5
ps early at SS and 27.6 to 33.6 ps early at FF in flat-12. ``hclk`` is
padded to the mean arrival of ``clk`` at FF for the scan ports of its chains
alone, and whether fewer pads would serve was not examined. The sign-off run
of eco-4 is not reported here, so the new grid, the spaced rail stacks and
the 50 ps port budgets have no sign-off result for eco-4 in this plan. Of
the static drop on eco-4, only the VDD figure of ir-try is given.
