Partition clock trees and routes
================================

These runs took the lane and the estimator from their placed databases to
routed layouts. Runs cts-1 and cts-2 were trials of the clock-tree stage on
the lane of place-4. Runs block-route-1 to block-route-4 ran the whole stage
chain on both partitions.

Clock tree
----------

The first tree was built by the router's timing-driven builder with a skew
bound of 50 ps, and every repair ran in the ``layout`` mode (run cts-1). The
builder reported 92.5 ps of skew, and the timer put the registers 137.6 ps
apart with the derates. The lane missed by 144.3 ps before repair and by
70.5 ps after it, and the repair stopped on ``scan_en`` to the clock gates'
``SE`` pins, which no sign-off mode times at 888.9 ps. The tree's insertion
delay ran from 236.0 to 328.4 ps. The router's lines are kept in *Router log
excerpts*, section Partition clock trees and routes.

Run cts-2 balanced the tree without regard to the data paths, with a bound
of 30 ps and a slew aim of 45 ps, and repaired setup in the ``func`` mode
and hold in the ``layout`` mode. The tree had 27.1 ps of skew, and the lane
met setup with +18.3 ps and hold with +10.0 ps after repair. The stage has
kept these settings.

Memory clocks
-------------

The memories' clock pins are taken off the clock net before the tree and
joined to it afterwards. In block-route-1 each memory went onto the leaf net
nearest its pin. Two of the lane's memories landed on nets behind clock
gates (``clknet_leaf_0_u_tx__1010_`` and a branch of ``u_mmse_w``), where
they would stop whenever the gate is off. The log showed it, and the stage
now takes only nets that reach the clock pin through buffers. In
block-route-2, ``u_symbuf.g_bank[2]`` and ``g_bank[3]`` shared the leaf net
``clknet_leaf_47_clk``. Each memory clock pin loads 25 fF, and the 20
registers on that net saw 88.3 ps of clock slew at TT in run
signoff-lane-1, against 60 ps. Since block-route-3, every memory has a
``BUFx8`` of its own at its pin, fed from the net above the nearest ungated
leaf buffer. The worst register clock slew of the lane at TT then read
50.5 ps in the router's timer.

Estimator feedthrough
---------------------

In block-route-1 every bit of the estimator's pass-through bus missed its
300 ps bound, the worst by 78.5 ps. The ports' delays counted from the mean
arrival of the tree, which put 237.4 ps of latency on the input side, while
the ``set_max_delay`` end took none and required the data at 273.0 ps. The
feedthrough delays now count from the clock edge at the port (see the
timing budgets document, section Estimator partition). Counted so, the
worst bit of a routed estimator read +183.6 ps in OpenROAD.

Rows beside the memories
------------------------

Run signoff-lane-2 found the lane of block-route-3 1.09% short of VDD at the
south end of the bus gap (see *Partition sign-off*). The rows there were only
4 um wide, because the tap placer had cut the rows again around each memory
with the pin side's 2 um on both sides. Block-route-4 attaches the halos
after the taps, and the gap's rows now run from 47.790 to 53.730 um. The
grid builder then stopped on the memories' grid, since it reads the wide
halo on the side away from the pins and found 319 rows inside it. The
memories' grid now keeps a halo of 1 um of its own. The estimator's
layout came out unchanged.

Results
-------

================ =============== ========== ========== ========== ========
Run              Partition       Setup,     Hold, FF   Cells      SLVT
                                 routed SS  (ps)
                                 (ps)
================ =============== ========== ========== ========== ========
block-route-1    ``pnc_lane``    +15.9      +9.1       29,253     7.1%
block-route-1    ``pnc_est``     -78.5      +5.6       25,914     23.7%
block-route-2    ``pnc_lane``    +14.2      +3.8       29,416     4.7%
block-route-2    ``pnc_est``     +25.0      +9.1       25,920     6.8%
block-route-3    ``pnc_lane``    +5.9       +10.1      28,852     6.0%
block-route-3    ``pnc_est``     +31.2      +9.2       25,705     7.0%
block-route-4    ``pnc_lane``    +25.2      +6.6       29,656     8.0%
================ =============== ========== ========== ========== ========

Every run routed without global-route overflow and without router
violations. The estimator of block-route-1 reached 23.7% SLVT while the
repair chased the feedthrough misses, and 6.8% once they were gone. The lane
of block-route-3 also came from a new netlist, with the framing-count fix,
and its worst routed path moved from +14.2 ps to +5.9 ps. Its tightest
global-route spot is the south end of the east buffer channel at 107%.

Not checked
-----------

The trials cts-1 and cts-2 ran outside the make flow, on a database of an
older netlist. Setup in the ``layout`` mode, where ``scan_en`` is timed at
the functional period, is not repaired and reads far negative.
