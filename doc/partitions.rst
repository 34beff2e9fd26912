Partition back end
==================

The lane ``pnc_lane`` and the estimator ``pnc_est`` are each taken from
their placed database to a routed layout, a GDS and the views that the top
reads. Each partition builds its own clock tree from its ``clk`` pin at the
middle of its south edge, is repaired at the slow and the fast corner, and
routes its signals on M2 to M6, with M1 used only to reach cell pins. The
supply stays on the M6 pins of the partition's grid.

Run ``make route-LEVEL`` for the layout, ``make views-LEVEL`` for the files
that the top reads and ``make figures-LEVEL`` for the partition's own
figures. Every stage writes a database into ``build/LEVEL/layout`` and is
redone only when the contents of its inputs or its settings change.


Stages
------

========================== ===================================================
Stage                      Result
========================== ===================================================
``flow/clock_tree.tcl``    port buffers, clock tree, memory clock buffers,
                           setup and hold repair, clock net spacing
                           (``7_cts.odb``)
``flow/global_route.tcl``  global route, repair on the routed wires
                           (``8_grt.odb``, congestion in ``logs/8_grt.log``)
``flow/detail_route.tcl``  detailed route (``9_route.odb``,
                           ``reports/route_drc.rpt``)
``flow/finish.tcl``        fill, ``final.odb``, ``final.def``, ``final.v``,
                           ``final_SS.spef``, ``final_TT.spef``,
                           ``final_FF.spef``
``flow/stream.py``         ``final.gds``
``flow/stage_timing.tcl``  ``reports/summary_cts.txt``, ``summary_grt.txt``
                           and ``summary_final.txt`` with the path reports
``flow/abstract.tcl``      ``LEVEL_final.lef``
``flow/timing_view.tcl``   ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
========================== ===================================================

The stages read both corners through ``flow/corners.tcl``: the SS and FF
views of all three threshold flavours, with the memories' single typical view
in both. The global route stops on any overflow, and the stage stops when
setup on the global routes misses by more than 5% of the period
(``ROUTE_MISS_PCT``), so a database that reaches detailed routing has no
overflow and nearly meets timing. Set to -5%, which asks for +44.4 ps, the
stage stopped on the estimator's global routes at +16.5 ps and wrote no
database, in a trial that the run index does not record.


Clock tree
----------

Before the tree is built, every data port gets a ``BUFx4``, because sign-off
wants a buffer between each port and the logic. Each memory sits behind a
clock gate of its own in its wrapper, which passes the clock only in the
cycles that enable the memory. The gates' clock pins are taken off the clock
net while the tree is built and joined again afterwards, so that the
memories are clocked from the registers' own tree.

The tree is built from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12f`` cells, with
clock wires estimated on M5, a skew bound of 30 ps and a slew aim of 45 ps at
the register pins. It is balanced without regard to the data paths. For the
lane, the tree builder reported 92.5 ps of skew for a timing-driven tree
(run cts-1), so the bound and ``-no_timing`` stay.

After the tree, each memory's gate is fed from the net that feeds the
nearest leaf buffer, and only from the part of the tree that no clock gate
follows, because a gated branch stops while its gate is off. Behind the gate
each memory gets a ``BUFx8`` of its own at its clock pin. A memory's clock
pin loads 25 fF, as much as fifty register pins. In run block-route-2 two
memories shared one leaf net, and sign-off read 88.3 ps of clock slew at TT
there, against the 60 ps that it allows (run signoff-lane-1).

The stage then reorders each scan chain in the tree's order
(``flow/scan_order.tcl``). The chains were stitched by location before the
tree existed. The script keeps each chain's flops and its end flops, and
puts the flops of one leaf clock net next to each other, so that neighbours
in a chain share their clock and the shift paths need few hold pads.

Last, every clock net gets a non-default rule at twice each layer's
spacing, leaves and memory clock nets included (``flow/clock_spacing.tcl``),
before any clock net is routed. The rule asks for 0.036 um on M1 to M3,
0.048 um on M4 and M5 and 0.064 um on M6 and M7. The tree builder spaces
only the upper levels of its tree (38 of the lane's 461 clock nets in
release 1.2.4). With single spacing, a clock net's neighbours switching
beside it moved the launch and capture clocks apart in the crosstalk bound
(run record *Crosstalk*, section Release 1.2.4). With the rule the clock
nets' share of the coupling capacitance fell from 30.8 to 28.3% in the lane
and from 34.8 to 28.6% in the estimator, at 35 cells fewer in the lane and
109 more in the estimator (run xt-a1-1, run record *Crosstalk*, section
Fixes). In lay10-10 the clock tree stage's log reports the rule on 417
clock nets of the lane and 410 of the estimator. Their final DEFs give it to
423 and 412 nets, and the router wrote 6.4% and 5.4% of those nets' wire at
the default spacing, as taper (rule-wire-1, ``scripts/rule_wire.py``); no
net longer than 1.5 um is mostly taper.


Repair
------

Once the tree stands, the constraints are read again with
``at_mean_arrival``, so that the port budgets count from the mean clock
arrival at the registers. Setup is repaired in the ``func`` mode with 30 ps
to spare, 42 ps in the lane. The ``layout`` mode would also time ``scan_en`` at the functional
period, which no sign-off mode does, and the repair, which goes by the worst
end, then spent itself on those paths. Hold is repaired in the ``layout``
mode, which adds the shift paths, with the kit's delay cells (``HB1xp67`` to
``HB4xp67``) freed for it alone. The hold repair keeps a set setup slack on
the paths that it pads, because the delay cells' slow edges otherwise took
the pass-through inputs' setup down by 20 ps. After the tree, hold is
repaired only where it fails on the placement's estimate. On the global
routes it is repaired again with 7 ps to spare, and slew and load are
mended once more afterwards, because hold repair sizes drivers down, the
scan enable's tree among them. Hold repair pads only the ends under its
margin. Left to itself, the router's repair also pads ends that meet it, to
keep slack in hand, which cost the lane of release 1.2 1,713 hold buffers
where 661 served once only the ends under the margin were padded (rec-21
and hold-4).

Each hold margin is the largest drop of an end's hold slack from the stage
to the extracted wires, which ``make slack-drift-LEVEL`` measures. The run
record *Area and power recovery* gives the figures that set the margins.
On release 1.5's partitions (drift-4) an end's hold at FF fell by up to
7.3 ps in the lane and 7.5 ps in the estimator from the global routes to
the extracted wires, and by up to 7.1 and 4.8 ps from the clock tree
stage. Both drops from the global routes exceed the 7 ps margin by less
than a picosecond, and the route ECO pads the ends that they leave under
3 ps.

================= ============ ============================ ===========================
Setting           Value        Where                        Measurement
================= ============ ============================ ===========================
Skew bound        30 ps        ``CTS_MAX_SKEW``
Slew aim          45 ps        ``CTS_MAX_SLEW``
Setup margin      30 ps est.,  ``SETUP_MARGIN``,            the lane's sign-off setup
                  42 ps lane   ``SETUP_MARGIN.pnc_lane``    of release 1.1 (+46.8 ps):
                                                            +46.3 ps at 30 ps, +49.4 ps
                                                            at 42 ps (hold-3, hold-4)
Hold margin,      0 ps         ``HOLD_MARGIN_CTS``          the global route stage
clock tree                                                  repairs hold again
Hold margin,      7 ps         ``HOLD_MARGIN``              worst drop 6.1 ps (lane)
global routes                                               and 4.8 ps (estimator)
                                                            when it was set (drift-1);
                                                            7.3 and 7.5 ps on release
                                                            1.5 (drift-4), which the
                                                            hold ECO covers
Setup kept by     42 ps lane,  ``HOLD_SETUP_KEEP``          sign-off setup of release
hold repair       30 ps est.                                1.1 in the flow's reading
Route start       -5% of the   ``ROUTE_MISS_PCT``
                  period
Hold ECO margin   3 ps         ``ROUTE_ECO_HOLD_MARGIN``    sign-off read the lane's
                                                            hold 0.8 ps below the flow
                                                            (hold-5)
Hold ECO with     on           ``ROUTE_ECO_CROSSTALK``      hold at FF with crosstalk,
crosstalk                                                   -23.0 ps in the lane and
                                                            -3.9 ps in the estimator
                                                            in release 1.2.4 (xt-ref-1)
Port paths held   300 ps       ``ECO_PORT_CLEAR``           padding them took the
clear of that                                               lane's pass-through setup
reading                                                     to -206 ps (xt-eco-2)
Hold ECO rounds   5 at most    ``ROUTE_ECO_ROUNDS``         the lane took three rounds
                                                            with crosstalk (xt-eco-3);
                                                            the lane padded in three
                                                            and the estimator in two
                                                            in lay10-10
================= ============ ============================ ===========================

The settings are made in the layout make include, so a change reruns the
stages that read them.

The route ECO's 3 ps margin now holds on two readings of the routed wires:
the extraction that sign-off runs, for every path, and the same wires with
crosstalk counted, for the paths between the partition's own registers and
memories. Port paths are left out of the second reading, because their
budgets count from a reference register on the same wires, so crosstalk
moves both edges of their window at once, and the top owns both ends of
them. In release 1.2.4 the lane read -23.0 ps of hold at FF with crosstalk
counted (window-based reading) and the estimator -3.9 ps, port paths
included (xt-ref-1, run record *Crosstalk*, section Release 1.2.4). On
release 1.5's partitions the ECO meets its margin on their own paths with
crosstalk counted in three padding rounds in the lane and in two in the
estimator, at 356 and 188 cells more (lay10-10, section Route, fill and
files). The hold of the port paths with crosstalk counted is held to no
margin by the partitions' flow.


Route, fill and files
---------------------

Detailed routing runs on the global routes up to M6 and writes what it
leaves unsolved to ``reports/route_drc.rpt``. The tied inputs of each
memory then share one tie cell, up to the fanout limit of 32, and their nets
are routed again: repair gives every tied pin a tie cell of its own, and the
unused write-data bits of the lane's four symbol memories took 128 of them,
where four serve (run ties-2). In lay10-10 the route stage removed 124 of
them from the lane and left four shared nets. Sharing them before placement
repair moved the lane's whole placement instead (ties-1). A hold ECO follows
(``flow/route_eco.tcl``): OpenROAD extracts the routed DEF, as sign-off
does (``flow/extract.tcl``), and the ECO reads hold in the
``layout`` mode at both corners. Once every end meets 3 ps there, the ECO
reads the same wires again with crosstalk counted, from window-based copies
of a SPEF whose couplings are kept (``read_crosstalk_wires`` in
``flow/crosstalk.tcl``), with the early budgets of the ports moved 300 ps
clear of hold for that reading alone. Where an end stands under 3 ps in
either reading, it pads those ends, legalizes the new cells with the others
held in place, and routes the changed nets again, for at most five rounds.

The ECO's rounds in lay10-10, from the route stage's log:

========== ================================= =================================
Round      ``pnc_lane``                      ``pnc_est``
========== ================================= =================================
1          extracted -0.5 ps, 6 nets changed extracted +5.6 ps, crosstalk
                                             -12.8 ps, 387 nets changed
2          extracted +4.1 ps, crosstalk      extracted +7.2 ps, crosstalk
           -29.4 ps, 702 nets changed        +2.9 ps, 2 nets changed
3          extracted +4.2 ps, crosstalk      met: extracted +7.2 ps,
           -3.5 ps, 24 nets changed          crosstalk +3.1 ps
4          met: extracted +4.2 ps,
           crosstalk +3.1 ps
========== ================================= =================================

The crosstalk reading is taken only once the extracted wires meet 3 ps,
which is why the lane's first round has none. Both partitions ended with
no routing violation. The drop of an end's hold from the global routes to
the extracted wires can exceed the 7 ps margin, because the repair pads
only to the margin, and the ECO covers what is left (drift-4, section
Repair).

Fill uses the plain ``FILLER`` cells of each threshold flavour. Decap cells could break spacing
to wires that are already routed. The final stage writes the database and
its DEF, and OpenROAD extracts the DEF as sign-off does; its SPEF equals
sign-off's line for line. The router's own extraction, used up to release
1.2.3, is another program: timing views written from it put the top's hold
2.4 ps above what sign-off's extraction of the partitions gives
(views-extract-1). The kit has one set of extraction rules, so the three
SPEF files hold the same parasitics.

``flow/stream.py`` streams the GDS with KLayout from the final DEF and the
kit's cell layouts, with every LEF named by its full path. The platform
ships no layout for ``fakeram_256x128`` and ``fakeram_256x64``, so they stay
empty cells, and sign-off takes them as black boxes with their LEF pins.


Views for the top
-----------------

Each Liberty view is written in a session of its own with only that corner's
libraries loaded. With several corners loaded, the fast view takes the slow
clock-to-output and hides hold at the top. The views are written with
``TIMING_VIEW=1``, which leaves out the port drivers, and in the ``layout``
mode, so that the scan ports keep their arcs.

======================= ================================================
File                    Content
======================= ================================================
``LEVEL_final.lef``     abstract of the routed partition, M1 to M6
                        claimed over the whole outline
``LEVEL_SS.lib``,       timing view at each corner, library
``LEVEL_TT.lib``,       ``LEVEL_ss``, ``LEVEL_tt`` or ``LEVEL_ff``
``LEVEL_FF.lib``
``final.gds``           layout with the kit's cells, memories empty
``final.v``             netlist without taps and fill
``final_SS.spef`` and   parasitics of ``final.v``
the like
======================= ================================================

All lie in ``build/LEVEL/layout``.


Figures
-------

``make figures-LEVEL`` reads the final DEF and the SS and FF parasitics into
OpenROAD and writes ``reports/figures.txt``: the utilization (logic cells,
without taps and fill, over the area that macros and halos leave free), the
mean and largest clock insertion delay and the skew at each corner (each
flop's latency taken midway between its early and late arrival) and the
SLVT share. The script fails when it cannot read a file, when no flop is
clocked, when the tree is missing and when a latency cannot be read. It also
fails when the SLVT share is over 28%. ``make figures-bad`` runs it on the
placed lane, which has no tree, and shows that it fails there.


Results
-------

Timing is at SS for setup and at SS and FF for hold, in the ``func`` mode,
with the constraints' derates and uncertainty, in the flow's own reading.
The stage reports count each corner's port budgets from that corner's
reference registers, as sign-off counts them. The figures are those of
release 1.5's layouts (run lay10-10, whose partitions are identical to
lay10-1's), read from their stage reports and from
``scripts/partition_figures.tcl``, the script behind ``make
figures-LEVEL`` (parts-final-4). The hold buffers are counted by ``make
cell-classes`` (cells-24).

=================================== ============ ============
Figure                              ``pnc_lane`` ``pnc_est``
=================================== ============ ============
Setup slack after the tree          +43.5 ps     +41.3 ps
Setup slack on global routes        +22.1 ps     +37.3 ps
Setup slack, routed and extracted   +53.6 ps     +59.4 ps
Hold slack, routed, SS              +16.9 ps     +20.8 ps
Hold slack, routed, FF              +4.2 ps      +7.2 ps
Global route overflow               0            0
Router violations                   0            0
Cells (no taps, no fill)            29,248       25,620
Hold buffers                        790 (2.7%)   740 (2.9%)
Cell area                           4,369.7 um2  4,103.7 um2
Utilization                         63.8%        65.3%
SLVT share                          15.7%        19.3%
Insertion delay, mean, SS / FF      244.7 /      194.9 /
                                    141.4 ps     112.4 ps
Skew, SS / FF                       25.1 /       19.1 /
                                    17.5 ps      17.4 ps
=================================== ============ ============

The lane places 877 cells more than in release 1.4, whose layouts had
28,371 cells in the lane and 25,316 in the estimator (base-1, release-10).
Its placement repair is kept now, with 846 buffers and 10,455 threshold
swaps, where release 1.4 had taken it back (lay10-1 against base-1). With
the swaps the lane's SLVT share is 15.7%, against 9.0% in release 1.4
(release-10). Why the estimator places 304 cells more was not examined.
Release 1.4's lane had 1,365 hold buffers and its estimator 779
(cells-23), and why the lane needs 575 fewer now was not examined.

The lane's worst setup end after routing is the pass-through register
``u_rsb.rsb_out[235]`` from ``rsb_in[235]`` (+53.6 ps), and the
estimator's a product register of ``u_corr`` (+59.4 ps). The lane's hold
at FF is worst on the pass-through inputs (``rsb_in[154]``, +4.2 ps) and
the estimator's on the channel-write address input ``chw_addr[6]`` into
``u_chmem`` (+7.2 ps).

Sign-off read the lane's setup at +53.8 ps and its hold at FF at +3.8 ps,
on the same ends as the flow, and the estimator's at +59.5 ps and +7.1 ps
(runs signoff-lane-23 and signoff-est-13). At TT, a corner that the flow
does not time, it read the hold at +9.4 ps in the lane and +10.6 ps in the
estimator, both on the same inputs as at FF. It read a clock skew of
25.1 ps in the lane and 19.1 ps in the estimator. The estimator passes
sign-off, and the lane is open on its mutant row alone, with 23 of 30
caught against the 26 needed (signoff-lane-23).


Not yet done
------------

The lane's tree builder spreads its results with the placement. On the
netlist of release 1.2 with the gated memories it built 454 buffers with
39 ps of skew (rec-21), where release 1.1's placement got 258 buffers and
25 ps. Sink clusters of 24 or 32 sinks gave less skew but 26 to 59 ps more
latency (runs tree-1 and tree-2), which the top would have to match, and
were not kept. In release 1.2 the lane's root buffer drove a 167.5 um net
(analysis-1). That net was not measured again on release 1.5 and was not
changed. The scan enable is timed at the functional period in no
mode, so its paths in the ``layout`` mode stay unrepaired for setup. The
memories' views are typical only, so every path through a memory rests on
an estimate. No drop analysis of the flow's own has been run, and the
partitions' GDS holds no layout of the memories. The route ECO holds the
port paths to its margin on sign-off's extraction alone, and their hold
with crosstalk counted is left to the top and to the crosstalk analysis
(document *Crosstalk analysis*).
