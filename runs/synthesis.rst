Synthesis runs
==============

Each level is synthesized alone with ``make synth-LEVEL``, from the slow-corner
RVT and LVT libraries, with no SLVT cells. The top level treats ``pnc_lane``
and ``pnc_est`` as black boxes. ``tools/README.rst`` describes the settings.
The figures below come from two runs on 2026-12-20, both taken while the RTL
was still being written:

* synth-1 is the first synthesis of all three levels. Some lane and estimator
  units were incomplete, and the port budgets were counted from the clock port.
* synth-2 is the run after the fix described under "Port budgets" below, on
  the RTL as it stood at 14:55.

``runs.csv`` holds one line for each level and run.


Cell counts
-----------

Counts include the SRAM macros and clock gates, and no scan, clock tree or
repair cells.

================= ========= ========= ========= ========= ========= ===========
Level             Estimate  synth-1   synth-2   Registers LVT share Cell area
================= ========= ========= ========= ========= ========= ===========
``pnc_lane``      23,000    30,222    23,737    5,186     33.8%     3,494.2 um2
``pnc_est``       19,000    22,176    21,289    5,134     27.3%     3,246.3 um2
``mullano_pnc``   11,000    4,474     4,453     2,132     0.6%      764.2 um2
================= ========= ========= ========= ========= ========= ===========

The top level's counts are its own cells, without the partitions. The cell
area of synth-2 leaves out the SRAM macros (6,879.7 um2 in a lane and 1,375.9
um2 in the estimator).

The lane is 3% over its estimate. The estimator is 12% over, and its
correlator alone holds 56% of its cells. The top level is at 40% of its
estimate. Its largest unit is the clock-domain crossing (1,222 cells), and
the top's own glue holds 1,504. Layout will add port buffers and repeaters on
the long hops, which synthesis does not count.

Cells by unit in synth-2:

=================== ====== ================ ====== ===================== ======
Lane unit           Cells  Estimator unit   Cells  Top unit              Cells
=================== ====== ================ ====== ===================== ======
``lane_mmse_w``     8,892  ``est_corr``     11,974 ``top_cdc``           1,222
``lane_pnc``        5,806  ``est_solve``    6,873  ``top_rsb`` (two)     544
``lane_mmse_apply`` 4,058  ``est_chmem``    1,025  ``top_chs``           395
``lane_tx``         1,783  ``est_gather``   220    ``top_chw`` (two)     238
``lane_chmem``      664    ``est_bcast``    202    ``top_gather`` (four) 220
``lane_rx``         576    glue             772    ``top_ahb``           185
``lane_symbuf``     424                            ``top_bcast``         105
``lane_ptrs``       310                            ``top_rst``           10
``lane_rsb``        272                            glue                  1,504
glue                822
=================== ====== ================ ====== ===================== ======


Timing
------

The synthesis tool spends all spare time on area, so it was given 20 ps of
extra setup uncertainty and a late derate of 10% instead of 5%, as room for
scan (about 18 ps) and placement. The reports were then timed against the
constraints as written, at the slow corner, with ideal clocks. Hold is not
timed in synthesis.

================= ========================== ================== ==================
Level             Layout estimate, against   Wires by fan-out   No wire loads
                  the tightened target
================= ========================== ================== ==================
``pnc_lane``      met by 0 ps                -1.6 ps            +120.2 ps
``pnc_est``       met by 12 ps               -143.9 ps          +63.4 ps
``mullano_pnc``   met by 106 ps              +188.5 ps          +226.2 ps
================= ========================== ================== ==================

By the layout estimate each level meets the tightened target, which leaves
about 20 ps plus 5% of each path against the constraints as written. The
fan-out wire model disagrees on the estimator because of one net, described
below.

Worst paths of synth-2, by the fan-out wire model. Levels count the cells
after the launching register.

================= ======== ====== ==================================================================
Level             Slack    Levels Path
================= ======== ====== ==================================================================
``pnc_lane``      -1.6     18     ``u_mmse_w/g_lane[2].part_shift`` to ``u_mmse_w/g_lane[2].acc[52]``
``pnc_lane``      +4.4     15     ``u_pnc/operand_b[2][3]`` to ``u_pnc/low_b[2][16]``
``pnc_lane``      +5.8     17     ``u_pnc/operand_b[2][3]`` to ``u_pnc/low_b[2][21]``
``pnc_lane``      +9.9     16     ``u_pnc/operand_b[2][3]`` to ``u_pnc/low_b[2][20]``
``pnc_lane``      +10.4    18     ``u_pnc/operand_a[2][7]`` to ``u_pnc/high_a[2][15]``
``pnc_est``       -143.9   13     ``u_corr/term_pos[0]`` to ``u_corr/g_carrier[c].g_lag[l].imag_part[24]``,
                                  the five worst of the twelve accumulators alike
``mullano_pnc``   +188.5   10     ``u_ahb/address[3]`` to ``ahb_hrdata[5]``
``mullano_pnc``   +192.0   2      ``u_rst/port_open`` to ``cin0_tready`` to ``cin3_tready`` (four paths)
================= ======== ====== ==================================================================

In the lane the multiplier operand registers of ``u_pnc`` and the shifted
partial product of ``u_mmse_w`` start the worst paths. The select of the
``u_mmse_w`` shift fans out to 26 and 31 loads through inverters before the
adder chain. In the estimator one full adder of ``u_corr`` drives the same
sum bit into all twelve gated accumulators (four carriers by three lags), a
fan-out of 12 on the weakest adder cell, which takes 356 ps by the fan-out
wire model. Without wire loads that path has 63.4 ps to spare, and repair in
placement is expected to buffer the net. The top's worst register-to-register path, from
``u_rst/top_rst_n`` to ``u_cdc/sts_low_count[2]``, has 222.2 ps and 6 levels.


Port budgets
------------

In synth-1 the layout estimate missed on port paths at every level. The tool
counted port delays from the clock port, so every input gained and every
output lost the estimated depth of the clock tree (160 ps in the lane). The budgets count from the clock edge at the registers,
so the synthesis script now sets a clock latency of 0, and synth-2 builds
against the budgets as written.

================= ================================= =========================
Level             synth-1 layout estimate           synth-2 layout estimate
================= ================================= =========================
``pnc_lane``      missed by 32 ps (``rsb_out``)     met by 0 ps
``pnc_est``       missed by 11 ps (``sts_solved``)  met by 12 ps
``mullano_pnc``   missed by 25 ps (partition pin)   met by 106 ps
================= ================================= =========================

The lane's RTL also changed between the two runs, so the table mixes both
effects.


Checks on synth-2
-----------------

``make equiv-LEVEL`` proved each netlist equal to its RTL, from a reset held
for 4 cycles (the top counted no cycle, see below). ``make
equiv-bad-LEVEL`` then inverted one output in a copy of each netlist
(``chw_free`` in the lane and the estimator, ``rsb_out`` at the top), and
each of those proofs ended in a difference, as it should.

================= ==================================================== ===========
Level             Claim                                                Time
================= ==================================================== ===========
``pnc_lane``      equivalent, an x of the RTL may take any value       about 20 s
``pnc_est``       equivalent                                           about 40 s
``mullano_pnc``   equivalent, an x may take any value, no glitch check about 10 s
================= ==================================================== ===========

The lane's and the top's RTL hold constant x values, so their proofs let an
x take any value. With two clocks the top's proof checks no glitches on
clocks and resets, and it reported its reset as applied with no clock cycle
counted.

The early sign-off check of the constraints passed at all three levels on
these netlists: constraints against the limits, every endpoint constrained,
and every exception with a written reason that matches paths. It was run with
the partition budgets, and the top's scan, test, reset and clock ports, added
as ``[[timing.port]]`` entries to copies of the sign-off configurations,
because the committed configurations did not yet list them. The top's early
check did not judge paths into or out of the partitions, which have no timing
views yet.


Not yet done
------------

* No SLVT cells were tried, and no higher effort was tried.
* Hold was not timed at any level.
* The top was synthesized against the black boxes' default timing, not
  against the partition budgets.
* An earlier form of the failing proof changed the first AND2 of the netlist
  into an OR2. On the estimator that was found in about a minute. On the lane
  the changed gate lay in the glue logic, the proof gave no answer in 15
  minutes, and the run was stopped. The check now inverts an output instead,
  which every level finds within a minute. The check therefore shows that a
  plain difference is caught, not that every subtle one is.
* The top testbench was run by ``make sim-top`` once, and its workload run
  ended in BENCH FAIL (no output within the watchdog) on the RTL of that
  time. The four unit testbenches under ``tb/unit`` passed.
