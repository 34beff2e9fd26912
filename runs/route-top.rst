Top routing
===========

Runs route-1 to route-16 took the top from its placement to a routed,
extracted layout with the partitions' routed abstracts and timing views, and
flat-1 to flat-12 timed routes 2, 3, 5, 6, 7, 8, 11, 13 and eco-1 to
eco-4 flat with both partitions. Route-1 and route-4 were stopped in detailed routing, once
their violations were placed. Route-6 is route-5's flow on the lane as it
was routed a second time. Route-7 balances ``hclk`` at FF and repairs hold
on global routes with a 10 ps margin in every mode. Route-8 is route-7's
flow on the lane as it was routed a third time, and route-10 repeated it
with the same result. Route-11 raises the cap on hold buffers. Route-12 and
route-13 follow the RTL changes and two changes of the constraints, and
eco-1 mends hold on route-13's routed layout. Routes 14 to 16 follow
sign-off's findings on eco-1, and eco-2 and eco-3 are route-16 with two
rounds of the ECO. Eco-4 is eco-3 with a denser grid on M8 and M9, and it
is the layout that sign-off judges.

Cause
-----

Five faults stood between the placed top and a clean route.

* The partitions' abstracts were written with every obstruction grown 23 nm
  past the outline. A trial route on them counted each M5 stub into an edge
  pin as a short with the partition::

     Short  net:scan_out[0] inst:u_lane0  (20.592, 160.084) - (20.616, 160.191) M5

  These were 2,327 of the trial's 4,357 violations. Written without growth,
  the abstract lost the outline's obstruction on M4, and the top's wires
  then crossed the lane on M4 (17,026 violations in the router's report of
  its first iterations, after which the run was stopped).
* In route-1 the detailed router left 2,909 violations, 1,551 of them in
  the 6 um east strip, where the east bus stage meets 272 pins on each side,
  and 1,276 in the north channel above ``u_est`` and ``u_lane1``.
* The tree builder, given the top's own clock nets with ``-clk_nets``,
  balanced no gated branch, so the registers behind the clock gates sat
  550 ps from the others.
* In route-2 the trunk was balanced with the latest register's insertion
  delay from each partition's view. Flat timing (flat-1) found the partitions'
  registers 49 to 53 ps earlier than the top's own at SS.
* Sign-off's timing of route-3 (``--only timing``) found 159 pins over the
  250 ps slew limit at SS, most on the ``scan_en`` tree, and 21 ports with no
  buffer. The repair stages had run ``repair_design`` with ``scan_en`` and
  ``test_mode`` held constant by the ``shift`` constraints, and never
  buffered the ports.

Fix
---

``flow/abstract.tcl`` writes the shapes as they are and adds the outline on
every claimed layer to the file. The floorplan widens the east strip to
10 um and the north channel to the 12 um that the floorplan check allows
(11.822 um after rounding). The clock stage builds the top's own trees from
the clock ports first and then puts the trunk in front. The trunk is balanced
with the middle of the earliest and the latest clock-tree delay of each view,
against the registers' arrival midway between early and late. The clock
buffers and pads also got names that no net has, because sign-off's netlist
reader stopped on ``clk_pad_top_0`` as both. The repair stages now buffer
the ports and repair slew and load with the test controls free, and repair
``shift`` hold with a 10 ps margin. Route-4 also held ``u_bcast`` in a
region west of the estimator, which crowded the north channel to 256% of its
usable tracks and left over 11,000 violations, so the region was dropped.

======== ============ ========= ========== ========= ======== ============
Run      Violations   Overflow  Setup SS   Hold FF   Cells    Partitions'
         after route            func (ps)  func (ps)          skew SS (ps)
======== ============ ========= ========== ========= ======== ============
route-1  2,909 (cut)  0         not run    not run   not run  not run
route-2  0            0         -355.7     +0.3      20,896   -53 to -31
route-3  0            0         -144.3     +3.8      18,172   -4 to +16
route-4  11,225 (cut) 65        not run    not run   not run  not run
route-5  0            0         -182.0     +6.1      19,894   +9 to +15
route-6  0            0         -70.8      -3.1      17,172   +2 to +12
route-7  0            0         -13.6      +4.3      18,668   0 to +8
route-8  0            0         -79.9      +3.8      21,559   -17 to -3
route-9  0            0         -325.6     +5.6      25,487   not run
route-11 0            0         -48.0      +1.6      20,819   -34 to -20
route-12 0            0         -102.0     +5.1      20,035   not run
route-13 0            0         +37.0      +0.3      17,816   -28 to -13
eco-1    0            0         +37.3      +16.6     18,037   -28 to -13
route-14 0            0         -58.5      +17.5     22,278   not kept
route-15 stopped      0         not run    not run   not run  not run
route-16 0            0         -25.0      +17.3     18,775   not run
eco-2    0            0         +58.9      +17.3     18,800   not kept
eco-3    0            0         +50.6      +17.3     18,768   not kept
eco-4    0            0         +61.3      +17.3     18,852   see below
======== ============ ========= ========== ========= ======== ============

The skew column is from flat-1 (route-2), flat-2 (route-3), flat-3
(route-5), flat-4 (route-6), flat-5 (route-7), flat-6 (route-8), flat-7
(route-11), flat-8 (route-13) and flat-9 (eco-1). Route-4's overflow is that of its first
global route. Route-2's worst path was ``ahb_hrdata[3]``, whose route took two detours of 243 and
282 ps in the north channel. In route-3 that port has 59.8 ps to spare, and
the worst path is ``scan_out[57]``, where the estimator's scan output drives
50 fF of wire before the first buffer::

   Fanout    Cap   Slew  Delay   Time   Description
        1   49.6  171.7  455.4  708.2 v u_est/scan_out[9] (pnc_est)
                   74.0    8.8 1136.1 v scan_out[57] (out)
                               991.8   data required time
                              -144.3   slack (VIOLATED)

Flat timing of route-3 (flat-2) read -123.1 ps for the same port and 15
failing endpoints at SS in ``func``. Route-5, with port buffers and the
repaired ``scan_en`` tree, reads -182.0 ps on its own (``scan_out[56]``) and
-154.0 ps flat (flat-3), with 50 failing endpoints, most of them
``scan_out`` and ``dout<c>`` ports. Sign-off's timing of route-5 (``--only
timing``) still found two pins over the slew limit (``_4940_/B``, 530 ps at
SS), on nets that the router led round the north channel. Route-6 reads
-70.8 ps on its own (``scan_out[32]``) and -38.2 ps flat (flat-4), with 12
failing endpoints: seven ``scan_out`` ports and five bits of the
pass-through bus into ``u_rsb_west``. Its worst hold was the ``cfg_hold`` to
``cfg_main`` crossing in ``shift`` (-25.0 ps at FF), with ``hclk`` 20 ps
ahead of ``clk`` there. Route-7, with ``hclk`` balanced at FF, meets hold in
both modes at both corners and misses setup at SS by 13.6 ps on its own
(``scan_out[36]``) and by 40.0 ps flat (flat-5, ``dout3_tvalid``), with 4
failing endpoints.

The lane's third routing gave the top a different placement and a longer
tree of its own (516 ps at SS against 429 ps). In route-8 the ``hclk`` tree,
balanced at FF, arrives 36 ps after ``clk`` at SS, and the ``status_file``
registers behind their clock gate 146 ps after the ``sts_snapshot``
registers, so ``shift`` misses hold there by 70.6 ps at SS::

   Startpoint: u_cdc.sts_snapshot[11]$_DFF_P_
   Endpoint: u_cdc.status_file[11]$_DFF_P_
    477.2  477.2   clock network delay (propagated)
    622.9  622.9   clock network delay (propagated)
            -70.6   slack (VIOLATED)

Route-9 repaired ``shift`` hold once more after the setup repair. Hold then
passed in both modes, but the ``shift`` repair, which sees no ``func``
paths, took ``func`` setup at SS to -325.6 ps and added 3,928 cells, so
route-8's flow was restored (route-10). Its log showed the real limit: hold
repair had stopped at its cap of a fifth of the cells in buffers, after
3,460 buffers (the line is kept in *Router log excerpts*, section Top
routing).

Route-11 raises the cap to 40%. ``shift`` then misses hold by 13.6 ps at SS
on the same crossing, and ``func`` setup at SS reads -48.0 ps
(``scan_out[53]``) on the top's own timing and -105.5 ps flat
(``dout3_tvalid``, flat-7).

Routes 12 and 13 and the ECO
----------------------------

Sign-off's run of route-11 (full_mullano_pnc, stopped after its first
checks) failed crossings on the reset, because synthesis had merged the
``test_mode`` bypass into one OA222 cell that left a path from ``rst_n``
around the synchronizer. The RTL now passes the bypass through a kit AND
cell, and each carrier and the channel stream has a port-gate register of
its own, which route-11's ``dout3_tvalid`` path called for.

Most of route-11's 10,074 hold buffers sat on paths between ``clk`` and
``hclk`` registers, which ``shift`` timed as synchronous. Each scan chain
holds registers of one clock only, so such a path ends at a D pin, which a
scan flop ignores while ``scan_en`` is 1. The constraints now drop the hold
check of those paths in ``shift``. Route-12 then missed setup at SS by
102.0 ps on ``ahb_hrdata[9]``, and its setup repair spent itself on the
``scan_out`` ports of the far lanes, which ``func`` held to a 300 ps
budget at the west edge. It started from -597.5 ps on ``scan_out[46]``,
with 405 failing endpoints (*Router log excerpts*, section Top routing).
The scan and test ports carry no function outside ``shift``, so ``func``
now gives them no share of the period and bounds them by one period.
Route-13 met setup at SS by 37.0 ps and hold at FF by 0.3 ps. Flat timing
(flat-8) read hold 1.4 ps short at FF on the channel-stream inputs into
``u_chs.word_data``.

Stage ``10_eco`` (``flow/mullano_pnc/eco.tcl``) extracts the routed top,
repairs hold in ``shift`` and then in ``layout`` with a 10 ps margin,
places the new buffers and routes again only the nets whose pins changed.
On route-13 it added 221 buffers and rerouted 446 nets, with no router
violation left (eco-1).

======== ========== ========= ========= ========= ======== =====
Run      Setup SS   Hold FF   Flat      Flat hold Cells    SLVT
         func (ps)  (ps)      setup SS  FF (ps)
                              (ps)
======== ========== ========= ========= ========= ======== =====
route-11 -48.0      +1.6      -105.5    -19.7     20,819   10.0%
route-12 -102.0     +5.1      not run   not run   20,035   12.8%
route-13 +37.0      +0.3      +26.5     -1.4      17,816   9.1%
eco-1    +37.3      +16.6     +26.5     +7.9      18,037   9.0%
======== ========== ========= ========= ========= ======== =====

The hold figures hold for both modes. The flat setup of route-13 and eco-1
is a lane's own path (``u_mmse_apply`` products), so no path of the top
binds setup flat.

Routes 14 to 16 and the second ECO round
----------------------------------------

Sign-off's run of eco-1 failed three checks. DRC found 18,706 markers of the
V6 spacing rule in the via stacks from the channel rails up to the M7
straps, which the grid now builds with cuts at a pitch of 0.078 um. The sdc
check wants an outside budget above 0 on every port, so the scan and test
ports now keep 50 ps in ``func``. The levels check wanted sign-off runs of
the partitions on their present layouts, which were running at the time
(see *Partition sign-off*).

Route-14, with the 50 ps budget, came out of a placement of its own and
missed setup at SS by 58.5 ps on ``scan_out[47]`` and on ``dout`` ports. A
``dout0`` port path held nine hold buffers from the global routes and kept
150.7 ps of hold at FF once extracted, so the ECO now repairs setup between
its two hold repairs. Route-15, with the spaced V6 cuts, stopped in routing:
hold repair in ``shift`` reached its cap of buffers with ``rst_n`` to the
synchronizer's first stage 39.7 ps short. The tester holds ``rst_n`` still
while the chains shift, so ``shift`` now bounds the port to one period
without a hold check. Route-16 then routed cleanly, but one ECO round left
setup 25.0 ps short on the broadcast hop to ``u_lane0``, once the nets that
the round had changed were routed. A second round, on the extracted wires of
the rerouted nets, changed 60 more nets and gave eco-2.

======== ========== ========= ========= ========= ======== =====
Run      Setup SS   Hold FF   Flat      Flat hold Cells    SLVT
         func (ps)  (ps)      setup SS  FF (ps)
                              (ps)
======== ========== ========= ========= ========= ======== =====
eco-1    +37.3      +16.6     +26.5     +7.9      18,037   9.0%
route-14 -58.5      +17.5     -39.2     +8.9      22,278   8.2%
route-16 -25.0      +17.3     not run   not run   18,775   10.8%
eco-2    +58.9      +17.3     -3.9      +4.6      18,800   10.8%
eco-3    +50.6      +17.3     -4.2      +5.2      18,768   10.7%
eco-4    +61.3      +17.3     -6.2      +6.0      18,852   10.7%
======== ========== ========= ========= ========= ======== =====

Eco-2 left one pin over the slew limit (``rebuffer15897/A``, 268.9 ps
against 250 ps at SS), a buffer that the first round's setup repair had
placed, so its sign-off run was stopped. The ECO now repairs slew and load
at the start of every round, runs up to three rounds, and stops when setup,
hold and the limits are met. In eco-3 the first round rerouted 767 nets, and
the second found nothing left to repair.

Sign-off of eco-3 (signoff-top-5) counted each partition with the power of
its own run for the first time, 52.49 mW a lane and 14.43 mW the estimator,
and the static drop rose to 2.39% on VDD and 3.19% on VSS against 2.0%. The
worst VSS point lay at the east edge (494.2, 54.0 um), 36.9 um from the nearest VSS bump, where
the M8 and M9 straps of 1.6 um carried the current of the east strip. The
grid builder refuses straps wider than 2 um on M8, so eco-4 lays M8 straps
of 2 um at an 8 um pitch and M9 straps of 2 um at a 10 um pitch, which keeps
a strap of the right rail under every bump. A run of sign-off's power and
drop checks alone on eco-4 (ir-try) read 1.31% on VDD and 1.68% on VSS, for
230.76 mW in all. Placement and routing came out as in eco-3, and the ECO
took three rounds: the second repaired 68.9 ps of setup and two slew pins,
and the third found nothing left.

Flat timing of eco-3 (flat-11) and eco-4 (flat-12) misses setup at SS by
4.2 and 6.2 ps on one endpoint, ``dout1_tvalid``, from the port-gate
register ``u_rst.port_open[1]`` through the port's AND gate and four hold
buffers. Flat timing counts the port budgets from a reference that stands
for the mean clock arrival of all registers, the partitions' included: in
flat-11 it arrived at 334.0 ps at SS, at the clock pin of
``u_lane1/u_rsb.rsb_out[92]``, while the top's own registers arrive at
397.9 ps on average. The top alone counts from its own registers, and there
the port meets setup. Each layout change moved the top's placement as a whole, so
setup at SS swung by up to 100 ps between runs that differed in one
constraint.

Checks of the scripts
---------------------

``make flat-timing-bad`` gives the flat timing script an empty file for the
lane's slow parasitics, and the run stops as it must::

   Error: flat_timing.tcl, 12 flat timing: LANE_SPEF_SS names no readable file

The GDS merge stopped on its first try, because the reader counted the
partitions' LEF paths from the DEF's folder and found no abstract::

   gds: partition pnc_lane has no layout

It now passes absolute paths, and on route-5 it reports each partition with
its child cells and only the memories inside them without shapes.

What is left
------------

Eco-4 has 18,852 cells, of which 7,937 are hold buffers, most of them
added by the route stage on global routes. Most sit on pad inputs and partition inputs,
whose budgets count from the registers' mean arrival. The count was not
examined further. Flat timing misses by 6.2 ps on ``dout1_tvalid``. The
``clk`` trunk is balanced at SS with the middle of each view's earliest and
latest clock-tree delay, which leaves the partitions' registers early
against the top's own, and the stations are not held to regions, so the
top's setup depends on where the placer puts them.

An earlier version of this record said that the kit's FF view of the RVT
XOR and XNOR cells has no arc from pin A to Y. That was wrong. The FF
library has three timing groups from A to Y in each ``XOR2`` and ``XNOR2``
cell (and from A and B to SN in ``HAxp5``): a positive-unate one when B is
0, a negative-unate one when B is 1, and an unconditional non-unate one,
whose tables equal those of the negative-unate group. The SS and TT
libraries have only the two conditional groups. The timer links every cell
to the library that it reads first, the SS one, and at FF it passes by the
one group that the linked cell lacks, which is the warning. The
conditional groups stay timed with the FF tables. ``scripts/xor_arcs.tcl``
(run xor-arcs-1, ``make xor-arcs``) gives an ``XOR2x1`` between two flops
7.85 to 18.97 ps from A to Y at FF against 17.19 to 42.29 ps at SS. With the
A-to-Y groups deleted from a copy of the FF library, the same run gives
13.91 to 37.67 ps at FF, the SS tables scaled, so the delays of the kit's
own library are the FF tables' and no arc goes untimed. Nothing in the flow
needed to change.
