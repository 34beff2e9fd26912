Lane bus stage placement
========================

Runs place-1 and place-1b placed the lane from the netlist that synthesis
gave at the time (23,581 standard cells) through legal placement, before setup repair was part of the
placement stage. They differ only in what the placement region in the gap
between the two buffer SRAM pairs holds.

Cause
-----

In place-1 the region held the 272 bus flops and their 272 output inverters
(``SDFHx1`` has only ``QN``). The worst bus path, ``u_rsb.rsb_out[77]`` to
the ``rsb_out[77]`` port, missed by 9.9 ps, with 600 ps of the period taken
outside. Place-1b kept only the flops in the region, on the idea that the
inverters would then move towards the east edge and drive the long wire.
Instead the placer left them near the flops as ``INVx1`` cells that drove
the whole 50 um wire, and the bus lost 30 ps::

   u_rsb.rsb_out[140]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   124.5
   _1755_/Y (INVx1_ASAP7_75t_L)             slew 96.5   195.6
   rebuffer997/Y (BUFx2_ASAP7_75t_R)                    252.2
   rebuffer3793/Y (BUFx3_ASAP7_75t_SL)                  287.5
   rsb_out[140] (out)                                   311.7   slack -49.8

Fix
---

The region holds the flops and their inverters again. Repair buffers added
later are free to move, and in place-4 setup repair closes the bus paths.

========== ================================ ============ ============ =========
Run        Region holds                     Worst (ps)   TNS (ps)     Bus worst
========== ================================ ============ ============ =========
place-1    flops and inverters              -20.4        -111.7       -9.9
place-1b   flops only                       -49.8        -2,736.2     -49.8
========== ================================ ============ ============ =========

Both runs are in the ``layout`` constraint mode at SS with ideal clocks. The
worst path of place-1 was in the apply stage
(``u_mmse_apply.w_op[5]`` to ``product[24]``, -20.4 ps). Place-1b also showed
28 ps misses from ``scan_en`` to the bus flops' ``SE`` pins, which the
``layout`` mode times at the functional period.
