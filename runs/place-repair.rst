Setup repair after placement
============================

Run place-4 added setup repair to the placement stage, after the scan stitch,
design repair and legalization, followed by a second legalization. It placed
all three levels from the netlists that synthesis gave at the time, which
had changed since place-1 (the lane's had 23,731 standard cells and 5,186
flops). Run place-3 is the lane on the same netlist without setup repair.

Cause
-----

Without repair (place-3) the lane missed by 63.7 ps in the ``func`` mode. The worst
path was a gather output whose register the placer had pulled 47 um into
the band, driven through an ``INVx1`` at 195 ps of slew::

   u_ptrs.gth_half$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)   152.8
   _1938_/Y (INVx1_ASAP7_75t_R)              slew 194.9   290.8
   rebuffer706/Y (BUFx3_ASAP7_75t_R)                      398.5
   gth_half (out)                                         425.6   slack -63.7

Next came the apply stage's products (``u_mmse_apply.z_op[4]`` to
``product[26]``, -55.6 ps), which timing-driven placement alone had sized
too small.

Fix
---

The placement stage now runs setup repair on the legal placement. In the
lane it resized 18,894 cells (14,794 of them to another threshold flavour),
added 985 buffers, removed 414 and rebuilt 85 cones of logic, in 32 s. The
lane's worst path is now in the correction filter::

   u_pnc.operand_b[2][8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)     108.2
   ...
   u_pnc.high_b[2][20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)        833.2
   library setup time                                        -48.0
   slack (VIOLATED)                                          -19.2

============ ================= ================= ============ ============ =========
Level        Worst func before Worst func after  TNS after    Cells after  SLVT
             (ps)              (ps)              (ps)
============ ================= ================= ============ ============ =========
pnc_lane     -63.7             -19.2             -366.3       27,186       9.4%
pnc_est      -22.6 (place-1)   +24.2             0            22,672       9.8%
mullano_pnc  -92.1 (place-3)   +47.8             0            6,571        6.2%
============ ================= ================= ============ ============ =========

In the ``layout`` mode the lane reads -19.2 ps and the top +19.6 ps, whose
worst path runs from ``scan_en`` to the east bus stage's ``SE`` pins. Run
place-5 placed the top again on a netlist with 10 more cells and read
+13.4 ps (``func``) and +11.4 ps (``layout``), with the same worst paths.

Congestion
----------

A trial global route with the router's defaults, outside the flow, routed
the placed lane and top without overflow. The lane's first routes were 1,260
tracks short on 636 gcell edges. Its tightest spot, at the south end of the
east buffer channel (68.4, 14.8), uses 119% of the capacity that detailed
routing can fill, and 0.9% of the lane is above 100%. The top's first routes
were 771 tracks short and needed 16 extra rounds. Its tightest spot is in the
north channel above ``u_lane1`` (194.9, 158.5) at 121%, and 2.0% of the die
is above 100%. The
placer's own estimate for the top was 1.34 of the target on the worst 5% of
horizontal edges, where the channel-write, status and broadcast buses run
side by side. Detailed routing was not run.

Not checked
-----------

Hold (-8.7 ps in the lane at SS with ideal clocks) is not repaired here.
Equivalence of the repaired netlists with the RTL was not run.
