Timing budgets
==============

Mullano-PNC is timed at three levels. The top level ``mullano_pnc`` gets its
port budgets from the specification's limits. The lane ``pnc_lane`` and the
estimator ``pnc_est`` get theirs from the hops that the top makes between
their pins and its own registers or ports. This document derives the
partition budgets. The constraints are ``constraints/LEVEL.sdc``, one file for
each level, and they hold the numbers without their derivation.

Every budget counts from the mean clock arrival at the registers of its level,
with a ``BUFx4_ASAP7_75t_R`` driver on every input and a 10 fF load on every
output. The ``-min`` delay of a partition input that a register on ``clk``
drives is 12 ps, and every other ``-min`` delay is 0 (section Minimum
budgets).


Modes
-----

The mode is read from ``SIGNOFF_MODE``, which sign-off sets. The synthesis
flow sets ``func``.

========== ============= ============= ======================================
Mode       ``clk``       ``hclk``      Test controls
========== ============= ============= ======================================
``func``   888.9 ps      2000 ps       ``scan_en`` = 0, ``test_mode`` = 0
``shift``  10000 ps      10000 ps      ``scan_en`` = 1, ``test_mode`` = 1
``layout`` 888.9 ps      2000 ps       free, so that layout repairs hold on
                                       the shift paths as well
========== ============= ============= ======================================

Both clocks have 27 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The SRAM macros have a typical view only,
so their cells are derated by 10%. The design rules are a fan-out of 32 and a
transition of 250 ps on every net.

Set ``TIMING_VIEW=1`` when you write a partition's timing views. The port
drivers are then left out, because the timing model would count the driver
into every arc.


Top level
---------

These budgets are the specification's, except for the scan and test ports,
which it leaves open in ``func``. They carry no function there, so the
outside world keeps only 50 ps of the period.

=============================== ========= ======= ============================
Ports                           Clock     func    shift
=============================== ========= ======= ============================
``cin*``                        ``clk``   400 ps  2000 ps
``dout*``                       ``clk``   355 ps  2000 ps
``chs_*``                       ``clk``   445 ps  2000 ps
``rsb_*``                       ``clk``   485 ps  2000 ps
``ahb_*``                       ``hclk``  1000 ps 2000 ps
``scan_*``, ``test_mode``       ``clk``   50 ps   2000 ps
``rst_n``                       ``clk``   0 ps    2000 ps
=============================== ========= ======= ============================

In ``func``, ``rst_n`` is asynchronous. Its path to the first synchronizer
stage is bounded to one ``clk`` period by
``set_max_delay -ignore_clock_latency`` and has no hold check. The crossings
between ``clk`` and ``hclk`` are bounded to 888.9 ps in both directions in
the same way, so that the configuration and status words settle before the
request that goes with them has passed its two synchronizer stages. The
paths from ``scan_in`` to the ``hclk`` registers are bounded to two ``clk``
periods instead, because with ``scan_en`` at 0 they reach only scan inputs
that the registers ignore. In ``shift`` both clocks run at 10 ns from the
tester, and every path between them is timed as synchronous for setup. Paths
between ``clk`` and ``hclk`` registers have no hold check, because each
chain holds registers of one clock. Such a path ends at a D pin, which a
scan flop ignores while ``scan_en`` is 1. ``rst_n`` is bounded to one 10 ns
period without clock latency and has no hold check, because the tester holds
it inactive while the chains shift and ``test_mode`` lets it drive the reset
directly.


Lane partition
--------------

The lane is placed four times, so one set of budgets must hold at every
position. Each budget is taken from the longest of the four hops. The lane's
share of a path is the period, less 27 ps of uncertainty, less the budget.

The top's share of each hop rests on these planning figures, which the top's
flat timing will replace.

========================================== ================
Top figure                                 Value
========================================== ================
Port to a lane pin across a channel        60 ps
Repeated wire, slow corner                 60 ps per 100 um
Register clock-to-output and setup         about 90 ps
West strip to the far edge of ``u_lane3``  about 410 um
West edge to ``u_lane3``, scan ports       about 250 ps
========================================== ================

============================== ===== ======================================= ====== ==========
Ports                          Dir   Other end and top's share               Budget Lane share
============================== ===== ======================================= ====== ==========
``cin_*``                      in,   top port at 400 ps, plus 60 ps of wire  460 ps 401.9 ps
                               out   and port gate
``dout_*``                     out,  top port at 355 ps, plus 60 ps          415 ps 446.9 ps
                               in
``gth_*``                      out   south station register, up to two       500 ps 361.9 ps
                                     lanes away
``bc_*``                       in    north station register, longest branch  500 ps 361.9 ps
                                     to ``u_lane0`` or ``u_lane3``
``chw_*``, ``chw_ready``       in    channel stations and estimator flags    500 ps 361.9 ps
``chw_free``                   out   channel-stream ingress in the west      500 ps 361.9 ps
                                     strip, about 410 um
``cfg_*``                      in    configuration registers in the west     500 ps 361.9 ps
                                     strip, about 410 um
``sts_*``                      out   status snapshot registers in the west   500 ps 361.9 ps
                                     strip
``rst_n``                      in    reset register of the top               300 ps 561.9 ps
``rsb_in``, ``rsb_out``        in,   neighbouring lane, edge stage, or the   600 ps 261.9 ps
                               out   estimator's feedthrough
``scan_*``                     in,   top scan port at 50 ps, plus 250 ps,    550 ps 311.9 ps
                               out   and 250 ps unused
============================== ===== ======================================= ====== ==========

The pass-through bus sets the tightest rule. From ``u_lane1`` to ``u_lane2``
it runs through the estimator, which may take 300 ps, so the two lane shares
and the feedthrough must fit in one period::

    (888.9 - 27 - 600) + 300 + (888.9 - 27 - 600) = 823.8 ps <= 861.9 ps

which leaves 38 ps for the two 4 um gaps. Lane to lane, without the
estimator, the same budgets leave 338 ps.

In ``shift`` every lane port has 5500 ps. Two lane shares and the
feedthrough then take 2 x 4473 + 300 = 9246 ps of the 9973 ps that the period
leaves, and the top's 2000 ps port budgets plus its wiring stay inside the
lane's 5500 ps.


Estimator partition
-------------------

============================== ===== ======================================= ====== ==========
Ports                          Dir   Other end and top's share               Budget Share
============================== ===== ======================================= ====== ==========
``gth<c>_*``                   in    south station registers, up to two      500 ps 361.9 ps
                                     lanes away
``bc_*``                       out   north broadcast station                 500 ps 361.9 ps
``chw_*``                      in,   channel stations and channel-stream     500 ps 361.9 ps
                               out   ingress in the west strip
``sts_solved``                 out   status snapshot registers               500 ps 361.9 ps
``rst_n``                      in    reset register of the top               300 ps 561.9 ps
``scan_*``                     in,   top scan port at 50 ps, plus 250 ps,    550 ps 311.9 ps
                               out   and 250 ps unused
``rsb_in`` to ``rsb_out``      feed  ``u_lane1`` to ``u_lane2``              300 ps port to port
============================== ===== ======================================= ====== ==========

The feedthrough ports carry a delay of 0 on ``clk``, and ``set_max_delay``
bounds the path from ``rsb_in`` to ``rsb_out`` to 300 ps in every mode. In
``shift`` the other estimator ports have 5500 ps. The feedthrough delays count
from the clock edge at the port, not from the mean arrival at the registers.
Counted from the mean, the input side takes on the tree's latency and the
bound's side does not, so about 240 ps of the 300 ps went to the tree and
every bit of the routed estimator missed by 80 ps (run *block-route-1*).


Minimum budgets
---------------

A partition input that a register on ``clk`` drives cannot change before
that register's clock-to-output time has passed. The fastest scan flop of
the kit (``SDFHx1`` in SLVT) takes 25.4 ps at FF, or 24.1 ps with the 5%
early derate. The top balances its trunk so that the partitions' registers
and its own meet at the same mean arrival, and the earliest register that
drives a partition input leads that mean by about 12 ps at FF (10 ps for the
top's registers and 12 ps for a lane's in flat-12). That leaves 12 ps, which
is the ``-min`` budget of these inputs in every mode:

================ ============================================================
Partition        Inputs with a 12 ps minimum
================ ============================================================
``pnc_lane``     ``bc_*``, ``chw_*``, ``cfg_*``, ``rsb_in``, ``rst_n``
``pnc_est``      ``gth<c>_*``, ``chw_*``, ``rst_n``
================ ============================================================

The carrier inputs and ``dout_tready`` come from the top's ports, whose
minimum is 0, and the scan ports can be reached from a port too, so they
keep 0. Outputs keep a minimum of 0. Flat timing checks every hop with both
partitions' netlists, so a hop that is faster than its budget shows there as
a hold miss.


Checks
------

The early sign-off check (constraints against the limits, every endpoint
constrained, and a written reason for every exception) passes at each level.
It needs the partition budgets above, and the top's scan, test, reset and
clock ports, listed as ``[[timing.port]]`` entries in each level's sign-off
configuration.
