Integration guide
=================

Mullano-PNC is delivered as one hard block, ``mullano_pnc``, that holds four
copies of the lane partition ``pnc_lane`` and one estimator partition
``pnc_est``. You place the block as a macro, connect its supplies at the
bumps, and time it from its Liberty views or from its netlist and
parasitics. The function, the ports and the registers are defined in the
*Mullano-PNC design specification* and the *Mullano-PNC interface
specification*.

This guide describes the hand-off of release 1.5 (commit 05a673e), and every
figure below names the run that made it. Run lay10-10 made the final layouts
of all three levels from commit 0448be2, and the commits after it change
only records and documents. Every clock net of every level carries a
non-default rule at twice each layer's spacing, but the router wrote 4.5 to
6.4% of each level's clock wire, and most of the wire of four top clock
nets, at the default spacing (rule-wire-1, *Top-level bus plan*, section
Routing). The partitions' route ECO pads the hold of their own register and
memory paths to its 3 ps margin with crosstalk counted as well as on
sign-off's extraction (*Partition back end*, sections Clock tree and
Repair). Every level's parasitics, and so the partitions' timing views, come
from OpenROAD's extraction of the routed DEF, the same extraction that
sign-off runs.

The top's flow changed in release 1.5 (*Slot life cycle*, section Top layout
of release 1.5). The top is placed for wire length and routability without
timing weights, and every top cell that global placement leaves over a
partition is moved to the channel on the side of its pins. Every net is
routed again after the ECO's first round, and the ECO takes up to six
rounds. One of them repairs setup on the wires with crosstalk counted, by
sizing alone. In lay10-10 the top met setup and hold in the fifth round, the
crosstalk round that followed sized nothing, and the sixth round read +50.3
ps of setup at SS in sign-off's count and +12.1 ps of hold at FF.

Sign-off judged the working build of these layouts. The lane is open on its
mutants (signoff-lane-23), the estimator passes (signoff-est-13), and the
top is open only because it takes the lane's verdict (signoff-top-24,
section What is open). The hand-off views are checked in views-14, and
flat-31 timed the layouts flat.

The release run of release 1.5, release-11, is ``make signoff`` in a fresh
clone of commit 05a673e. It gave the same verdicts from nothing (lane OPEN
on its mutants, estimator PASS, top OPEN on levels) and the same
``make views`` slacks, and it failed on three of the project's own checks:
flat hold at FF (-4.1 ps), the estimator's start utilization (56.6%) and
crosstalk (section Crosstalk).


Outline and placement
---------------------

The block is a rectangle with the core equal to the die. Its origin is the
lower left corner, and it is meant to be placed in orientation R0 (N). The
partitions sit in one row between a south and a north channel.

=================== ===================== ====================== ========================
Cell or instance    Size (um)             Origin in the top (um) Run
=================== ===================== ====================== ========================
``mullano_pnc``     502.956 x 171.990     0, 0                   lay10-10
``u_lane0``         101.520 x 150.120     16.416, 10.048         lay10-10
``u_lane1``         101.520 x 150.120     122.256, 10.048        lay10-10
``u_est``           53.136 x 150.120      228.096, 10.048        lay10-10
``u_lane2``         101.520 x 150.120     285.552, 10.048        lay10-10
``u_lane3``         101.520 x 150.120     391.392, 10.048        lay10-10
=================== ===================== ====================== ========================

The partitions' sizes come from their own layouts and their origins from
the top's final DEF, all of lay10-10. The outlines are frozen and have not
moved since release 1.4.

The block routes signals on M2 to M7 and claims M1 to M7 over its whole
outline in its LEF, so you can route over it only on M8 and M9, where its
own supply straps run. Leave the M9 straps and the space between them
free, because they are the block's supply pins (section Supplies).


Pins
----

Every signal pin touches the edge that the *Mullano-PNC interface
specification*, section Top level, gives it. North and south pins are on
M5, west and east pins on M4 or M6, and ``rsb_in`` and ``rsb_out`` are on
M6 at the same heights, so two blocks abut west to east with the pass-through
bus aligned. ``clk`` enters at the middle of the south edge.

The tables below are generated from the top's final DEF by
``scripts/pin_table.py``, and ``make views-pins`` writes them into this
guide again. Centres are in um from the block's origin, along the edge
that the pin lies on. They are from the final DEF of lay10-10, written in
run views-pins-1. ``clk``, the pass-through pins and the supply pins are
where they were in release 1.4. The other signal pins keep their edges, but
the pin placer put them at other positions along those edges, and the
reset and test pins are now both on M4. If you planned your routing on
release 1.4's pins, take the positions again from these tables or from the
LEF.

.. begin pin tables

.. Generated by scripts/pin_table.py from the top's final DEF; do not edit by hand.

================ ==== ==== ====== ====================
Interface        Pins Edge Layer  Centres (um)
================ ==== ==== ====== ====================
Main clock       1    S    M5     x 251.484 to 251.484
Fabric clock     1    W    M4     y 166.860 to 166.860
Reset and test   2    W    M4     y 167.340 to 167.532
Scan             133  W    M4, M6 y 0.780 to 161.868
Carrier 0 in     52   S    M5     x 20.364 to 40.428
Carrier 1 in     52   S    M5     x 125.772 to 146.028
Carrier 2 in     52   S    M5     x 289.452 to 309.324
Carrier 3 in     52   S    M5     x 395.340 to 415.212
Carrier 0 out    68   N    M5     x 40.332 to 97.932
Carrier 1 out    68   N    M5     x 166.956 to 203.820
Carrier 2 out    68   N    M5     x 330.444 to 367.020
Carrier 3 out    68   N    M5     x 436.236 to 473.292
Channel stream   79   W    M4, M6 y 156.300 to 166.800
Register bus     87   W    M4, M6 y 1.296 to 168.108
Pass-through in  272  W    M6     y 42.960 to 83.024
Pass-through out 272  E    M6     y 42.960 to 83.024
================ ==== ==== ====== ====================

Pass-through bus, ``rsb_in`` on the west edge:

========== ============ =========== ==========
Bits       First y (um) Last y (um) Pitch (um)
========== ============ =========== ==========
0 to 22    42.960       45.776      0.128
23 to 24   46.288       46.416      0.128
25 to 61   46.928       51.536      0.128
62 to 63   52.048       52.176      0.128
64 to 100  52.688       57.296      0.128
101 to 102 57.808       57.936      0.128
103 to 139 58.448       63.056      0.128
140 to 141 63.568       63.696      0.128
142 to 178 64.208       68.816      0.128
179 to 180 69.328       69.456      0.128
181 to 217 69.968       74.576      0.128
218 to 219 75.088       75.216      0.128
220 to 256 75.728       80.336      0.128
257 to 258 80.848       80.976      0.128
259 to 271 81.488       83.024      0.128
========== ============ =========== ==========

Pass-through bus, ``rsb_out`` on the east edge:

========== ============ =========== ==========
Bits       First y (um) Last y (um) Pitch (um)
========== ============ =========== ==========
0 to 22    42.960       45.776      0.128
23 to 24   46.288       46.416      0.128
25 to 61   46.928       51.536      0.128
62 to 63   52.048       52.176      0.128
64 to 100  52.688       57.296      0.128
101 to 102 57.808       57.936      0.128
103 to 139 58.448       63.056      0.128
140 to 141 63.568       63.696      0.128
142 to 178 64.208       68.816      0.128
179 to 180 69.328       69.456      0.128
181 to 217 69.968       74.576      0.128
218 to 219 75.088       75.216      0.128
220 to 256 75.728       80.336      0.128
257 to 258 80.848       80.976      0.128
259 to 271 81.488       83.024      0.128
========== ============ =========== ==========

Supply pins:

=== ===== ====== ========== ========== =================
Net Layer Straps Width (um) Pitch (um) Centres x (um)
=== ===== ====== ========== ========== =================
VDD M9    49     2          10         16.500 to 496.500
VSS M9    50     2          10         11.500 to 501.500
=== ===== ====== ========== ========== =================

.. end pin tables

A neighbouring tile on the west drives ``rsb_in`` and must place its
``rsb_out`` bit *i* at the height of ``rsb_in[i]`` above. A tile on the east
takes ``rsb_out`` and must place its ``rsb_in`` bit *i* at the height of
``rsb_out[i]``. Both sides use M6 with a 0.128 um pitch inside each run,
and the gaps between runs leave the partitions' M6 supply straps free. The
bus passes six ``clk`` cycles after ``rsb_in``, with no reset on its stages
(*Mullano-PNC interface specification*, section Top level).


Clocks
------

============ ====== ========== ============ =======================================
Clock        Edge   Period,    Period,      Reaches
                    func       shift
============ ====== ========== ============ =======================================
``clk``      S, M5  888.9 ps   10 ns        the four lanes, the estimator and the
                                            top's main-clock logic
``hclk``     W, M4  2.0 ns     10 ns        the AHB-Lite register block
============ ====== ========== ============ =======================================

The two clocks are asynchronous to each other. ``clk`` enters at the middle
of the south edge, where a root buffer splits into the top's own tree and a
trunk in the south channel that feeds each partition's clock pin. You drive
``clk`` and ``hclk`` as ideal sources at the pins. The block's timing views
already include its own insertion delay.

The insertion delay is the mean clock arrival at the top's own registers,
midway between early and late, in ps. The hand-off SDC gives it in its first
lines at each corner:

======== ============= ============= ============= ==============
Clock    SS            TT            FF            Run
======== ============= ============= ============= ==============
``clk``  491.6         374.6         308.3         views-14
``hclk`` 552.9         407.9         324.3         views-14
``clk``  491.4         374.5         308.3         signoff-top-24
``hclk`` 552.8         407.9         324.3         signoff-top-24
======== ============= ============= ============= ==============

The top's tree is about 100 ps longer at SS than in release 1.4 (393.4 ps in
views-13). Its depth moves with small changes of the top's placement, and
no layout of release 1.5's top held it at release 1.4's length (*Slot life
cycle*, section Top layout of release 1.5).

Flat timing reads the top's own ``clk`` registers between 456.0 and 518.2 ps
at SS and between 285.2 and 329.7 ps at FF. It reads the means of the
partitions' registers between 4.6 ps before and 10.9 ps after that of the
top's own at SS, and between 22.0 and 9.7 ps before it at FF (flat-31). The
skew reports of the top's final stage (``final_func_skew.rpt``) count the
partitions' clock pins and the clock-gate pins as sinks, so they are not a
register skew, and the flat figures above are.

The hand-off SDC takes the mean over all of the top's registers of a clock,
and sign-off over its port registers alone (650 of ``clk`` and 410 of
``hclk``). Sign-off reads a clock skew of 62.8 ps for the top, and the port
registers of ``clk`` lie within 36.0 ps of their mean at SS, against the
44.4 ps that its check allows (signoff-top-24).

Each partition's own tree, from its clock pin to its registers, in ps:

============ ======= ======= ======= ======= ======= =========================
Level        Mean SS Mean TT Mean FF Skew SS Skew FF Run
============ ======= ======= ======= ======= ======= =========================
``pnc_lane`` 244.6   178.0   141.5   25.1    17.5    views-14, parts-final-4
``pnc_est``  195.0   141.5   112.4   19.1    17.4    views-14, parts-final-4
============ ======= ======= ======= ======= ======= =========================

The means are those of the partitions' hand-off SDC (views-14). The skew
is that of the partitions' own figures (``reports/figures.txt``, run
parts-final-4), and both are read on OpenROAD's extraction. Sign-off read a
clock skew of 25.1 ps in the lane (signoff-lane-23) and 19.1 ps in the
estimator (signoff-est-13).


Port budgets
------------

Every budget counts from the mean clock arrival at the top's own registers.
The constraints assume a ``BUFx4_ASAP7_75t_R`` driver on every input and a
10 fF load on every output. Your logic must deliver an input by the maximum
after the clock edge at that mean arrival, and must not change it before
the minimum. An output is valid at the maximum after that edge and holds
until the minimum.

============================================ ======== ========== ========= ===========
Ports                                        Clock    func, max  func, min shift, max
============================================ ======== ========== ========= ===========
``cin*_tdata``, ``_tvalid``, ``_tlast``,     ``clk``  400 ps     0 ps      2000 ps
``_tuser`` (in), ``cin*_tready`` (out)
``dout*_tdata``, ``_tvalid``, ``_tlast``,    ``clk``  355 ps     0 ps      2000 ps
``_tuser`` (out), ``dout*_tready`` (in)
``chs_*`` (in), ``chs_tready`` (out)         ``clk``  445 ps     0 ps      2000 ps
``rsb_in``, ``rsb_out``                      ``clk``  485 ps     0 ps      2000 ps
``scan_en``, ``test_mode``, ``scan_in``,     ``clk``  50 ps      0 ps      2000 ps
``scan_out``
``ahb_*``                                    ``hclk`` 1000 ps    0 ps      2000 ps
``rst_n``                                    ``clk``  0 ps       none      none
============================================ ======== ========== ========= ===========

In ``shift`` every minimum is 0 ps. The scan and test ports carry no
function outside ``shift``, so in ``func`` the outside world keeps only
50 ps of the period, which sign-off's check of the constraints asked for in
signoff-top-3.

Exceptions in the hand-off SDC, with their reasons:

======================================== ========= =============================================
Exception                                Mode      Reason
======================================== ========= =============================================
``rst_n``: maximum delay of one ``clk``  func      ``rst_n`` is asynchronous and meets only the
period without clock latency, no hold                first stage of its synchronizer.
``rst_n``: maximum delay of 10 ns        shift     The tester holds ``rst_n`` still while the
without clock latency, no hold                       chains shift, and ``test_mode`` lets the
                                                     port drive the reset directly.
``clk`` to ``hclk`` and back: maximum    func      Only the configuration and status
delay of one ``clk`` period without                  handshakes cross, through two-flop
clock latency, no hold                               synchronizers, with the data held while the
                                                     request travels.
``scan_in`` to ``hclk`` registers:       func      The ``hclk`` chains start at ports timed on
maximum delay of two ``clk`` periods                 ``clk``, and with ``scan_en`` at 0 they reach
                                                     only scan inputs that the registers ignore.
No hold between ``clk`` and ``hclk``     shift     Each chain holds registers of one clock, so
registers                                            such a path ends at a D pin, which a scan
                                                     flop ignores while ``scan_en`` is 1.
======================================== ========= =============================================

``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in
``shift`` by case analysis.


Supplies
--------

The block has one supply pair, VDD and VSS, at 0.70 V nominal. Its grid
has M1 and M2 rails in the channels and strips, vertical M7 straps of
0.544 um at a 5.4 um pitch for a pair, horizontal M8 straps of 2 um at an
8 um pitch for a pair, and vertical M9 straps of 2 um at a 10 um pitch for
a pair. The M9 straps are the supply pins (table Supply pins above) and
run the full height of the block. Each partition has its own grid up to M6,
which the top's M7 straps join.

You feed the straps from bumps of 16 um, 50 um apart for each rail, in rows
at y = 35, 85 and 135 um. The sign-off configuration places the VSS bumps at
x = 12.5 + 50k um and the VDD bumps at x = 37.5 + 50k um (k = 0 to 9). Note
that in lay10-10 the straps are centred at x = 11.5 + 10k um (VSS) and
16.5 + 10k um (VDD), so those bump points lie on the edge of a strap and
not on its centre (views-pins-1). Centre your bumps on the straps of the
table.

================================= ======================= ========================
Figure                            Value                   Run
================================= ======================= ========================
Power, workload, whole block      158.4 mW (estimate)     signoff-top-24
Lane power, estimator power       36.0 mW, 8.8 mW         signoff-lane-23,
                                  (estimate)              signoff-est-13
Static drop of the top            0.97% VSS, 1.07% VDD    signoff-top-24
                                  (estimate)
Static drop of a lane             0.52% VSS, 0.65% VDD    signoff-lane-23
                                  (estimate)
Static drop of the estimator      0.16% VSS, 0.34% VDD    signoff-est-13
                                  (estimate)
================================= ======================= ========================

The block's power counts each lane with the 36.04 mW of its own run and the
estimator with its 8.824 mW, and is 226 mA per rail at the 0.70 V supply
(signoff-top-24). In signoff-top-24 VDD is worst at the clock buffer
``clkbuf_leaf_13_clk`` in the west strip, at (0.8, 22.4 um), and VSS at
``clkbuf_leaf_33_clk`` in the east strip, at (497.2, 22.1 um). Each memory's
clock is gated with its enable, so the memories draw their fixed power and
little more. The east strip has two ground straps on M7 beyond the mesh, at
x = 495.448 and 500.848 um (final DEF of lay10-10), so that its rails meet a
ground strap near both ends.

The drop budget is 2.0% of the supply for the top, measured from the
bumps, and 1.0% within each partition. Your package and grid must keep the
bumps within the rest of your own budget.


Resets
------

Each clock domain has its own reset, and you can assert either alone.

``rst_n`` resets the main domain. It is asynchronous and active low, and
both its assertion and its release pass a two-flop synchronizer on
``clk``. A register after the synchronizer closes the carrier and channel
ports, and a second register resets the partitions and the top's main-clock
logic one cycle later. Hold ``rst_n`` low for at least two ``clk`` cycles.
While only ``rst_n`` is asserted, the register block keeps its values and
keeps answering on AHB, and ``CARRIER_SYMS`` to ``CARRIER_SOLVED`` read 0.
After release the main domain requests the whole register file, and
``cin*_tready`` and ``chs_tready`` stay 0 until it has arrived. ``clk``
must run while ``rst_n`` is asserted.

``ahb_hresetn`` resets the fabric domain. It is synchronous to ``hclk`` and
timed as an AHB input. While only ``ahb_hresetn`` is asserted, AHB transfers
are ignored, ``ahb_hreadyout`` is 1, ``ahb_hrdata`` is 0, and the carriers
keep running with the configuration last transferred. After release the
register file holds its reset values and transfers them to the main domain,
where they apply as a configuration write does.

The *Mullano-PNC interface specification*, section Where requests meet,
gives the outcome of accesses that meet either reset. The four-state run of
the top's RTL (``make xcheck``) leaves no control output unknown after
reset and passed on release 1.5's RTL in run xcheck-2.


Scan
----

The block has 66 scan chains, all on the west edge, with ``scan_en`` and
``test_mode`` at 1 while the chains shift at 100 MHz (10 ns on both
clocks). ``test_mode`` also bypasses the reset synchronizer, so ``rst_n``
drives the main-domain reset directly in test.

============== ================ ================= ==================================
Chains         Ports            Flops a chain     Clock
============== ================ ================= ==================================
0 to 47        ``scan_in[0]``   437               ``clk``, bits 12i to 12i+11 in
               to ``[47]``                        ``u_lane<i>``
48 to 57       ``[48]`` to      498 or 499        ``clk``, in ``u_est``
               ``[57]``
58 to 65       ``[58]`` to      244 to 275        ``hclk`` (2 chains) and ``clk``
               ``[65]``                           (6 chains), in the top
============== ================ ================= ==================================

The chain lengths are those of lay10-10's final netlists, as run scan-4
read them. The clock tree stage reorders the flops within each chain in the
tree's order and keeps each chain's flops. Each chain holds registers of
one clock only. The scan flops pass the chain on from an inverted output,
so a chain of n flops returns its input n cycles later, inverted n times.
Scan-4 shifted all 12, 10 and 66 chains of lay10-10's final netlists with
``make scan-sim-LEVEL`` and passed.


Registers
---------

The AHB-Lite slave decodes 12 address bits with word accesses only. The
register map, reset values and the rules where accesses meet are given in
the *Mullano-PNC interface specification*, sections Registers and Where
requests meet. ``ahb_hreadyout`` is always 1 and ``ahb_hresp`` always 0.


SRAMs
-----

=================== ========= =========================== =========================
Macro               Instances Where                       Models
=================== ========= =========================== =========================
``fakeram_256x128`` 16        4 in each lane, symbol      LEF and typical Liberty
                              buffer                      of the platform
``fakeram_256x64``  10        2 in each lane, 2 in the    LEF and typical Liberty
                              estimator, channel memory   of the platform
=================== ========= =========================== =========================

The memories have a typical Liberty view only. That view serves every
corner, with a 10% derate on its cells in place of the 5% of the rest.
They have no layout, so they are empty cells in the GDS, and sign-off took
them as black boxes with their LEF pins. You must put the layout of the
memories that your process library provides into those cells, with the
same pins, and time the block again with their real views. Every figure
in this guide marked *(estimate)* rests on the memories' typical-only
timing or power: the partitions' slacks, the power and the drop.
Simulation models are ``tb/models/fakeram_256x128.v`` and
``tb/models/fakeram_256x64.v``.


Views
-----

``make views`` writes the views of every level into ``build/views/LEVEL/``,
and ``MANIFEST.sha256`` there holds the checksum of each file. The views are
built from the final layouts, never kept in the repository. They hold 16
files for each level, 48 in all. Run views-14 found every stage of
``make views`` current on lay10-10, so it wrote no view again, and every
file matched its checksum. The files are those that ``make views`` wrote
from lay10-10 in the working build.

=============================== ================================= =========== ==========================
File                            Content                           Corner      Run
=============================== ================================= =========== ==========================
``mullano_pnc.gds``             layout with both partitions and   all         lay10-10
                                the cells merged in
``mullano_pnc.lef``             abstract, M1 to M7 claimed        all         views-14 on lay10-10
``mullano_pnc_SS.lib`` and      timing model, written one corner  SS, TT, FF  views-14 on lay10-10
``_TT``, ``_FF``                a session
``mullano_pnc.v``               netlist without supply pins       all         lay10-10
``mullano_pnc_pg.v``            netlist with VDD and VSS          all         views-14 on lay10-10
``mullano_pnc_SS.spef`` and     parasitics, copies of the final   SS, TT, FF  lay10-10
``_TT``, ``_FF``                stage's ``final.spef``
``mullano_pnc_MODE_CORNER.sdc`` constraints of ``func`` and       SS, TT, FF  views-14 on lay10-10
                                ``shift``
``pnc_lane.gds``, ``.lef``,     the lane's layout, abstract and   all         lay10-10
``.v``                          netlist
``pnc_lane_SS.lib`` and the     timing views and parasitics,      SS, TT, FF  lay10-10
like, ``_SS.spef`` and the      from OpenROAD's extraction
like
``pnc_lane_pg.v``,              netlist with supplies,            SS, TT, FF  views-14 on lay10-10
``pnc_lane_MODE_CORNER.sdc``    constraints
``pnc_est.*``                   as for the lane                   SS, TT, FF  lay10-10, views-14
=============================== ================================= =========== ==========================

The corners are SS (0.63 V, 100 C), TT and FF of the ASAP7 libraries. The
kit has one set of extraction rules, so the three SPEF files of a level hold
the same parasitics, and each is meant for the cells' corner in its name.
Every level's SPEF is OpenROAD's extraction of its final DEF, the same
extraction that sign-off runs. The SPEF of each level differs from the one
that its sign-off run extracted (signoff-lane-23, signoff-est-13,
signoff-top-24) in the date line alone (spef-compare-2).

The timing models of the top are written from the ``layout`` mode, in which
``scan_en`` and ``test_mode`` are free, so the scan ports keep their arcs.
They leave out the port drivers (682 of them in views-14). Every input has
setup and hold arcs to its clock, and every output an early and a late
clock-to-output arc, except the ports below. ``make views-check`` reads the
three models and the LEF in a fresh session and holds them to this, and to
the final DEF's pin positions and the interface specification's pin edges.
It passed in views-14 on 1,327 signal ports (682 inputs and 645 outputs)
and all 1,329 pins of the final DEF, with the 27 unread input bits and the
12 constant output bits of the table below left without arcs. Run
views-bad-1 showed that the check fails on a LEF with one pin moved by
1 um and on a Liberty with one arc dropped, and that the SDC comparison
below fails on a written SDC with one budget moved by 10 ps.

======================================== ===================================================
Ports without arcs                       Reason
======================================== ===================================================
``rst_n`` (setup arc only)               asynchronous, no hold check
``ahb_hreadyout``, ``ahb_hresp`` and ten constant: the slave never waits, always answers
bits of ``ahb_hrdata``                   OKAY, and no register sets those bits
``ahb_haddr[1:0]``, ``ahb_hsize``,       unread: word accesses only, and writable fields end
``ahb_htrans[0]``, ``ahb_hwdata[31:11]`` at bit 10
======================================== ===================================================

Because the ``layout`` mode times the scan ports at the functional period,
its worst setup path runs from ``scan_en`` through its buffer tree to the
scan enables of the registers, at -874.8 ps at SS on
``u_cdc.status_file[185]`` (views-14). The models carry the arcs of
``scan_en`` as they are. ``scan_en`` is held at 0 in ``func``, and
``shift`` times it against the 10 ns period, so you must not close timing
on those arcs at the functional clock.

The hand-off SDC is written one file a mode and corner, because each corner
resolves its own reference for the port budgets. It needs no script of
ours. Each port delay names, with ``-reference_pin``, the register whose
clock arrival stands for the mean, and the file's first lines give that
register's early and late arrival. If you time the block from its Liberty
view, where the register does not exist, add that arrival to each delay and
drop ``-reference_pin``. ``make views`` times every level with the project's
constraints and then with the written SDC alone, at each mode and corner,
and stops if a worst setup or hold slack, or the slack of any of the worst
endpoints, differs by more than 0.5 ps. In views-14 the comparison of all
21 pairs (the ``func`` and ``shift`` modes of every level and the top's
``layout`` mode, each at three corners) was run again on the written
reports, and all agreed exactly, with the same worst endpoints:

=========== ===== ============= ============= ============= =============
Level       Mode  Setup SS (ps) Hold SS (ps)  Setup FF (ps) Hold FF (ps)
=========== ===== ============= ============= ============= =============
pnc_lane    func  +39.8         +17.4         +137.9        +4.0
pnc_lane    shift +4177.9       +17.4         +4315.6       +4.0
pnc_est     func  +59.4         +18.3         +188.4        +6.3
pnc_est     shift +135.5        +18.3         +204.8        +6.3
mullano_pnc func  +40.2         +24.5         +209.9        +12.1
mullano_pnc shift +6931.9       +24.5         +7342.4       +12.1
=========== ===== ============= ============= ============= =============

These are each level's own timing, the top's with the partitions' views, one
corner a session. The partitions' slacks are estimates, because their worst
paths may pass the memories.

With the hand-off SDC and SPEF the top's hold at FF reads +12.1 ps, on the
scan input of ``u_chs.word_data[30]`` (views-14), and sign-off reads
+12.1 ps on the same path, from ``u_rst.u_sync.stage1`` (signoff-top-24).
The top's setup at SS reads +40.2 ps, on the output ``rsb_out[176]``, where
sign-off reads +93.0 ps. The difference lies in the output budgets. An STA
tool that reads the SDC counts them from the reference register's early
arrival, with credit for the clock path that the register shares with the
output's register. Sign-off counts them from the late arrival, without that
credit. The ECO's last round reads +44.2 ps in the first count and +50.3 ps
in the second, and the final stage reports the second alone (lay10-10).
Sign-off's worst setup at SS is +52.5 ps, on the input ``rsb_in[160]`` into
``u_rsb_west`` (signoff-top-24). If your sign-off takes the SDC as an STA
tool reads it, expect the outputs to read below sign-off's figures, by
52.9 ps on ``rsb_out[176]`` (views-14, signoff-top-24). ``make
port-timing`` writes the top's port paths with sign-off's count (ports-5).

Crosstalk
---------

The sign-off command does not judge crosstalk, so the block is analysed
with the project's own method (*Crosstalk analysis*). Each level and the
flat block are timed on sign-off's wires (plain), with every coupling
doubled on late and removed on early edges (bound), and with only the
couplings whose neighbours' switching windows meet doubled or removed
(window-based). An endpoint meets crosstalk if its bound slack or, where
the bound misses, its window-based slack is not negative. The figures are
those of the crosstalk check of release-11 on the layouts of this release.
The check fails.

========================= ========= ========== ========== ==================
Level, case               Plain     Bound      Window     Misses, window
========================= ========= ========== ========== ==================
Lane, setup func SS       +54.2 ps  -43.8 ps   -34.8 ps   39
Lane, hold func FF        +3.8 ps   -32.2 ps   -21.6 ps   394
Lane, hold shift SS       +17.9 ps  -59.3 ps   -34.9 ps   247
Estimator, setup func SS  +59.2 ps  +20.1 ps   +25.4 ps   none
Estimator, hold func FF   +6.4 ps   -15.7 ps   -4.7 ps    43
Estimator, hold shift SS  +18.4 ps  -21.8 ps   -2.9 ps    7
Top, setup func SS        +49.9 ps  -173.8 ps  -168.3 ps  430
Top, hold func FF         +11.2 ps  -89.9 ps   -76.1 ps   1,378
Top, hold shift SS        +25.9 ps  -158.4 ps  -84.8 ps   82
Flat, setup func SS       +45.5 ps  -201.2 ps  -197.0 ps  425
Flat, hold func FF        -3.9 ps   -98.1 ps   -79.4 ps   1,756
Flat, hold shift SS       +25.9 ps  -130.4 ps  -76.6 ps   105
========================= ========= ========== ========== ==================

The block does not meet crosstalk timing. The top's setup misses grew most
from release 1.4, whose check read -47.1 ps window-based with 7 misses
(xt-fin-2). Its worst endpoints are ``u_chs.free_seen[7]`` and
``[6]`` (-168.3 and -165.3 ps) and ``u_rst.port_open[3]`` (-152.4 ps). On
the top's layout of release 1.5 the ECO's crosstalk round read setup at SS
at -169.2 ps with crosstalk counted and found nothing to size (lay10-10).
Coupling is 28.4% and 28.5% of the partitions' clock wire capacitance,
35.8% of the top's, 49 to 54% of the partitions' data wire capacitance and
58 to 74% on the top's buses: gather 74.1%, broadcast 67.1%, channel write
68.2%, status 70.7%, configuration 64.4% and the pass-through bus 57.6%
(release-11).

The glitch check did not run on this release. It stopped with an input
error at every level and mode, because the noise margins
(``noise/margins.csv``, run noise-2) have no row for ``INVx13_ASAP7_75t_SL``,
which release 1.5's layouts use (release-11). No glitch figure is given for
release 1.5.

If your sign-off judges crosstalk, judge the block with it and expect
misses of the size above. The method is conservative where a neighbour's
edge is no faster than the victim's and leaves out the crossings of wires
on adjacent layers, which the kit's extraction grounds. The layout tool's
own coupling model was last run on release 1.3's layouts (xt-model-3).


What is open
------------

================================================ =========================== ===============
Item                                             Figure                      Run
================================================ =========================== ===============
The top's sign-off, open on its levels check     the lane is open            signoff-top-24
The lane's sign-off, open on its mutant row      23 of 30 mutants caught,    signoff-lane-23
                                                 26 needed, 20 of 20
                                                 control mutants
Flat hold at FF, ``func`` and ``shift``          -4.1 ps on ``chs_tdata``    flat-31
                                                 into ``u_chs``, -4.0 ps on
                                                 ``rsb_in`` into
                                                 ``u_rsb_west``
Estimator's start utilization                    56.6% against 52% within    checks-1
                                                 one point
Crosstalk, and the glitch check not run          section Crosstalk           release-11
Top's hold buffers                               1,592 of 10,571 placed      cells-24
                                                 cells (15.1%)
DRC windows checked (lane, estimator, top)       36 of 176, 36 of 96,        signoff-lane-23,
                                                 184 of 918                  signoff-est-13,
                                                                             signoff-top-24
Top setup at SS, ``func``, by tool               +40.2 ps hand-off SDC,      views-14,
                                                 +44.2 ps ECO in the         lay10-10,
                                                 router's count,
                                                 +50.3 ps final stage with   lay10-10,
                                                 sign-off's count,
                                                 +52.5 ps sign-off           signoff-top-24
Top hold at FF, by tool                          +12.1 ps hand-off SDC,      views-14,
                                                 +12.1 ps final stage,       lay10-10,
                                                 +12.1 ps sign-off           signoff-top-24
Estimator's registers ahead of the top's at FF   22.0 ps                     flat-31
Top setup at SS in sign-off at densities 0.43    +50.0 to +68.1 ps with      stab-35 to
to 0.49                                          release 1.2.4's flow        stab-38, xr-2
Memories: typical timing and no layout           every path and the power    all runs
                                                 through them
================================================ =========================== ===============

The top is not signed off. Signoff-top-24 passes 28 checks, five do not
apply, and the check that takes the partitions' verdicts is open, because
the lane's own verdict is open on its mutant row (signoff-lane-23). The
top's own mutants were caught 29 of 30, with 19 of 20 control mutants, and
its drop, 1.07% on VDD and 0.97% on VSS, is within the 2.0% of the top
(signoff-top-24). Release-11 gave the same verdict from a clean checkout.

The lane's open row is a fault of the sign-off command, whose prover stops
on the register arrays of the lane's RTL, so no surviving mutant is tried
for equivalence. The estimator's own floorplan check fails on its start
utilization, 56.6% against 52% within one point (checks-1).

Flat timing misses hold at FF by 4.1 ps, on ``chs_tdata[13]`` into
``u_chs.word_data[13]``, and by 4.0 ps on ``rsb_in`` into ``u_rsb_west``,
in both modes (flat-31). It meets hold at SS by 24.5 ps and setup at SS by
46.2 ps, on ``rsb_in[160]`` into ``u_rsb_west`` (flat-31). The top alone,
with the port budgets counted as sign-off counts them, meets hold at FF by
12.2 ps on the same register (ports-5), and sign-off by 12.1 ps
(signoff-top-24). Flat timing counts the input ports' budgets from a
reference register at the mean arrival over both levels, and at FF that is
a lane register whose clock arrives 16.2 ps before the top's reference
register (ports-5). The ``clk`` trunk is balanced at SS only, so the partitions'
registers arrive 9.7 to 22.0 ps ahead of the top's own at FF (flat-31). The
ECO pads hold to 12 ps and stops once hold at FF reaches 10 ps on the top
alone, and the input ports were not padded against flat timing's reading.
If your flow times the block flat, expect these input paths to miss hold by
about 4 ps at FF and pad them in your own logic or budget.

The top places 1,592 hold buffers among its 10,571 cells, against 1,201 of
9,956 in release 1.4 (cells-23). Of them 694 pad input ports (544 on ``rsb_in`` and 128
on ``chs_tdata``), 456 the partitions' outputs, 262 the pass-through and
113 scan paths (cells-24). The whole block places 153,183 cells (cells-24).

Section Crosstalk gives what crosstalk does to the block's timing and signals.

The top's worst setup in sign-off lies on the input ``rsb_in[160]`` into
``u_rsb_west`` (+52.5 ps), and its worst output is ``rsb_out[176]``
(+93.0 ps, signoff-top-24). With release 1.2.4's flow the worst lay on
``rsb_out[76]``, ``rsb_out[68]``, ``rsb_out[179]`` and ``rsb_out[181]`` at
densities 0.45, 0.47, 0.48 and 0.49 (+52.1, +50.0, +68.1 and +51.9 ps,
xr-2 and stab-36 to stab-38), and at 0.43 on ``chs_tuser[8]`` into
``u_chs.word_flag[9]`` (+54.7 ps, stab-35), in sign-off's slack check. Hold
stayed between +10.1 and +12.2 ps. Sign-off's setup thus moved by up to
18.1 ps between placements of the top that differed in density alone. The
densities were not tried again on the layouts of releases 1.3, 1.4 and 1.5,
and release 1.5 places the top without timing weights. Keep your ``rsb_*``
and ``chs_*`` budgets, 485 and 445 ps of the period, or leave more.

The router's own count read the outputs 37 to 67 ps worse than sign-off on
an earlier top, because it counts their budgets from the reference
register's early arrival with the shared path's credit (ports-1), as a timer
does that reads the hand-off SDC (section Views). The inputs read alike in
both counts (ports-4). Neither comparison was made again on the layouts of
releases 1.4 and 1.5. On an earlier lane layout (block-route-4), OpenSTA
3.1.0 read the lane's written SDC without a warning and put the worst setup
path at SS on a register path (+26.8 ps) and not on ``rsb_out[121]``
(+23.7 ps in the flow's timing), so you should expect a few ps between
timing tools on the same files (run sta-probe-1, a single trial outside
``make``). The supply straps' M9 pin shapes reach 9 nm beyond the outline at
the south and north edges (y = -0.009 and 171.999 um in the abstract of
views-14), as the grid builder drew them.
