Top scan chain order
====================

Runs place-2, place-2b and place-3 placed the top (2,132 flops, 489 of them
on ``hclk``) with the partitions as placed abstracts. The top has 8 chains of its own, whose ends are all on the west
edge.

Cause
-----

Place-2 stitched the top's chains as consecutive stretches of one loop round
the die. The chains in the middle of the loop began and ended at the east
edge, 480 um from their scan ports, and the ``layout`` mode times
``scan_out`` with 300 ps outside at the functional period::

   u_rsb_east.rsb_out[69]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   148.9
   load_slew2500/Y (BUFx5_ASAP7_75t_R) ... load_slew2505/Y   811.6
   scan_out[63] (out)                                      838.5   slack -276.6

Dealing the flops out to the chains in turn, still in loop order, moved the
ends back west, but a chain of the ``hclk`` flops, which lie mostly in the
north channel, still ended 4 buffers from the west edge (``scan_out[59]``,
-9.6 ps in the ``func`` mode).

Fix
---

Place-3 sorts each clock's flops by distance from the west edge and deals
them to that clock's chains in turn. Each chain runs east through the south
half of the die and comes back through the north half, or, where a chain has
flops in one half only, goes out on every second flop and back on the
others. Every chain now starts and ends near the west edge.

========== ====================== ================ ================ ==============
Run        Chain order            Worst layout     Worst func       Worst path
                                  (ps)             (ps)
========== ====================== ================ ================ ==============
place-2    stretches of a loop    -276.6           not run          ``scan_out[63]``
place-2b   loop, dealt in turn    -219.2           -95.6            ``scan_en`` to
                                                                    ``SE``
place-3    out and back by        -92.1            -92.1            port gate
           distance from the                                        to
           west edge                                                ``cin3_tready``
========== ====================== ================ ================ ==============

The remaining miss in place-3 is the port-gate register ``u_rst.port_open``,
one flop that drives ``cin<c>_tready``, ``dout<c>_tvalid`` and
``chs_tready`` on three edges of the die. It is closed by setup repair in
place-4 (run record *Setup repair after placement*), with 47.8 ps to spare,
but it stays the top's worst functional path.

The chain lengths in place-3 are 244 and 245 flops on ``hclk`` and 273 or
274 on ``clk``. Shift timing at 10 ns was not run.
