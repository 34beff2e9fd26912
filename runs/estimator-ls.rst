Least-squares tap estimator
===========================

The estimator took its side taps from the correlation of ``g`` with the
PT-RS neighbours, which carry data. On a clean symbol the correction then
added -12.2 dB (density 0) and -9.8 dB (density 1) of error, against the
specification's -25 dB (SR-1 of the design review). The estimator now fits
the three taps by least squares over the PT-RS elements with one
Gauss-Seidel sweep, as the design specification (section *Phase-error
estimation*) gives it. The correlator adds per-carrier energy and lag sums
of the samples, the end-of-symbol word normalises all sums in its own cycle
into a job of 218 bits, and the solver reuses its two multipliers and runs
its divider three times. No port of ``pnc_est`` or ``pnc_lane`` and no
gather or broadcast word changed.

Area decided the widths. The full-width energy and lag products (12 x 12)
added 3,166 cells and 14.8% of cell area in synthesis, more than the 13%
that the estimator's frozen outline leaves up to about 72% utilization.
Products on ``y >> 2`` (10 x 10) add 1,517 cells and 7.4%, and keep the
added error at least 11 dB below the limit in all six conditions. The
correlation products are now summed per antenna in the product stage
instead of being kept as byte products, which saves 204 flops.


Added error
-----------

``python3 model/evm_check.py`` measures 50 symbols of QPSK at 640 through
unit channels, PT-RS offset 3, for each condition and density. The
reference is ``y`` without phase noise, and the output of the best three
taps for the whole symbol under the top-level generator's phase noise. Run
evm-before put the same symbols through the estimator of the committed
model. Run evm-2 is the changed model::

    density 0 (33 elements), phase: added error -40.5 dB, limit -25.0 dB: pass
    density 1 (17 elements), phase: added error -36.9 dB, limit -25.0 dB: pass
    evm_check passed

========= ================= ============ ==========
Density   Condition         evm-before   evm-2
========= ================= ============ ==========
0         none              -12.2 dB     -46.6 dB
1         none              -9.8 dB      -46.1 dB
0         white, 25 dB SNR  -12.4 dB     -38.5 dB
1         white, 25 dB SNR  -10.1 dB     -36.1 dB
0         phase noise       -12.2 dB     -40.5 dB
1         phase noise       -10.1 dB     -36.9 dB
========= ================= ============ ==========

Run evm-3 (``--limit -40``) fails three rows and exits with 1, which shows
that the check can fail. Run evm-1, the same check on the model with
full-width products, gave no added error without impairment and -38.4,
-36.1, -40.7 and -37.1 dB in the other rows. Run evm-width-4, with the
products on ``y >> 4``, gave -36.6 dB at worst without impairment and
-34.5 dB at worst overall.


Synthesis
---------

Each run is ``make synth-pnc_est BUILD=build/h4/<run folder>``. Cells and
area exclude the two SRAMs. "Layout estimate" is the synthesis estimate of
the clock after layout, which is taken to be within 3% of a layout.

============ ======================================= ======= ========= ============ ========== ===============
Run          RTL                                     Cells   Added     Area (um2)   Added      Layout estimate
============ ======================================= ======= ========= ============ ========== ===============
est-synth-0  before the change                       21,216            3,231.9                 met, 0 ps
est-synth-1  new correlator, full width, old solver  23,853  +2,637    3,615.6      +11.9%     met, 9 ps
est-synth-2  as 1, shared sum muxes, r in 35 bits    22,724  +1,508    3,433.9      +6.2%      met, 1 ps
est-synth-3  as 2, r products in one stage           21,603  +387      3,310.8      +2.4%      missed, 43 ps
est-synth-4  as 2, r products summed per antenna     22,333  +1,117    3,387.8      +4.8%      met, 8 ps
est-synth-5  as 4, new solver, full width            23,784  +2,568    3,617.9      +11.9%     missed, 29 ps
est-synth-6  as 5, energy and lag per antenna        24,414  +3,198    3,693.9      +14.3%     met, 2 ps
est-synth-7  as 6, ``t`` from the negated imaginary  24,382  +3,166    3,709.9      +14.8%     missed, 42 ps
est-synth-8  as 7, products on ``y >> 4``            20,998  -218      3,228.5      -0.1%      met, 5 ps
est-synth-9  as 7, products on ``y >> 2`` (final)    22,733  +1,517    3,471.6      +7.4%      missed, 3 ps
============ ======================================= ======= ========= ============ ========== ===============

Runs 1 to 4 fed today's solver from the new job. It used only part of the
job, so synthesis removed the rest and the correlator's figures there are
low. The final run has 4,904 registers (5,134 before), the correlator 2,407.7
um2 (1,872.1 before) and the solver 633.2 um2 (929.4 before). Its worst
estimated path is the antenna sum of ``r`` into the term register, 3 ps
over. If the placed-to-synthesized area ratio of the committed layout
(4,028.8 over 3,231.9 um2) holds, the estimator would place at about 69%.
No placement was run.


Verification
------------

======================= ================================================================ ============================
Run                     What                                                             Result
======================= ================================================================ ============================
model-test-est-1        ``python3 model/test_model.py``                                  33 passed, 0 failed
model-test-est-2        the same with ``--wrong``                                        6 failed, among them the new
                                                                                         solver known answers
cases-est-1             ``python3 model/gen_cases.py``; workload carrier 3 without       every expected output and
                        phase noise                                                      trace rewritten
lane-cases-est-1        ``python3 model/gen_lane_cases.py``, run as it is                23 lane case files changed;
                                                                                         with the committed model the
                                                                                         generator writes the
                                                                                         committed files
est-unit-1              estimator unit testbench with its generated vectors (seed 1),    PASS, 158 tap sets, 37 with
                        built as ``make sim-unit`` builds it, by hand                    ``d = 0``, 54 saturated, 1
                                                                                         word right behind its end
                                                                                         word
est-unit-bad-1 to -3    the same on RTL copies: a job never reported done, the job       each fails with its own
                        stored one cycle late, sums not marked empty                     assertion
est-unit-bad-4          the same on a copy with sign-off's surviving mutant 16           fails, ``chw_free`` falls
                                                                                         while a read is returning
est-unit-bad-5          vectors with one aligned slot (``--aligned 1``)                  fails, no word right behind
                                                                                         its end word
top-bench-est-1         top-level testbench, all 13 runs from zeros, seed 3 and all      39 of 39 ``BENCH PASS``
                        ones (Verilator 5.046)
tap-delay-1             ``late_taps`` with 14 values of ``+tap_delay`` from 150 to 185   passes at 170 only
lane-bench-est-1        lane testbench, its 10 runs from zeros on the new lane cases     10 of 10 ``BENCH PASS``
h4_est_bench            ``signoff run signoff/pnc_est.toml --only lock,design,bench``    PASS, 3 passed
h4_top_bench            the same on ``signoff/mullano_pnc.toml``                         PASS, 3 passed
h4_est_cov              ``--only coverage`` on ``pnc_est``                               PASS, lines 98.4% (497 of
                                                                                         505), branches 96.9% (124 of
                                                                                         128)
h4_est_mut              ``--only mutants`` on ``pnc_est``                                PASS, 29 of 30 and 20 of 20
======================= ================================================================ ============================

The estimator has three new assertions in ``est_corr``: no carrier ends a
symbol while its last job is unsolved, the stored job equals the sums that
the end word normalised, and a word right behind its carrier's end word
starts its sum afresh. The unit testbench now fails when no word arrives
right behind its carrier's end word, and its vector generator has its own
implementation of the solver and new corner kinds that clip ``w(0)``,
saturate ``n'`` and the side taps, and make a diagonal below 4. The
testbench's tap delay is now 170, and ``late_taps`` passes at that value.

Sign-off's coverage misses only the saturation branches of the solver,
because no top-level case saturates a tap. In the unit testbench's vectors
``w(0)`` clips in 44 tap sets, ``n'`` saturates in 8 and a side tap in 10
(est-unit-1). Mutant 16 survived, ``rtl/est_chmem.v:190:
'return_carrier == index[1:0]' stuck at 0``. It is in the DR-4 read-ahead,
which this change left alone, and it also survived in signoff-est-3. No
top-level case makes it visible. The unit testbench catches it
(est-unit-bad-4), but it is not part of sign-off's mutant check.


Not run and open
----------------

* No placement, routing or full sign-off of the changed estimator. The
  69% utilization is an extrapolation, and the synthesis estimate misses
  the clock by 3 ps.
* No gate-level simulation and no equivalence check of the new netlist.
* The taps are no longer exactly unity when ``g`` equals ``y(k)``, because
  the energy and lag sums drop two bits of ``y``. A sample part below 4 in
  magnitude is zero or -1 there, so a very weak symbol gets coarse sums.
* The error check uses QPSK at one level, unit channels and offset 3.
  16-QAM, other channels and other offsets were run only through the
  generated cases, whose outputs are compared bit for bit but whose error
  is not checked against the limit.
* The sign-off pending row ``estimator_ici_error`` still lists the old
  error and was not edited here.
