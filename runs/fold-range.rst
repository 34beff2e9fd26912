Fold range
==========

A lane takes one subcarrier every ``FOLD`` cycles. The lane's units now
accept ``FOLD`` from 4 to 8, and each unit that depends on it stops the
simulation at time 0 on any other value. The design specification (section
*Data flow*) gives the reasons for both bounds. No RTL logic had to change
for a fold of 8. The only bench change is that the top-level testbench now
reads ``FOLD`` and ``SUBCARRIERS`` from the RTL's parameter file instead of
its own copy, which held 4 and made the workload run fail its beat-interval
check at any other fold.

The same change set arms the lane's assertions only when a reset of at
least four edges is released. Before, they were armed at the first edge in
reset. From a random start the top's reset chain (two synchronizer flops,
the gate register, the partition copy and the lane's own copy) can show the
lane a short false reset before the real one arrives, and the checks then
ran on undefined state.

All runs below used Verilator 5.046 with the options of the testbench
README, 4 threads per build and 4 runs at a time, in ``build/h5``.


FOLD = 8
--------

You repeat the run with::

    make fold8-workload

It copies ``rtl/`` into ``build/fold8/rtl``, sets ``FOLD`` to 8, builds the
top-level testbench on the copy and runs ``+test=workload``::

    FIGURE symbol_cycles 6336
    FIGURE fold 8
    FIGURE rsb_latency 6
    run workload: 0 errors, 113992 cycles, rsb checked over 113971 cycles
    fold8-workload: PASS

``symbol_cycles`` is 792 x 8. The workload run also passed from seeds 1, 2
and 3 (``+verilator+rand+reset+2``) and from all ones, with the same cycle
count. The other twelve runs were run once from zeros on the same build.
They are not part of the target.

============= ============= ============= =======
Run           FOLD = 4      FOLD = 8      Result
              (cycles)      (cycles)      at 8
============= ============= ============= =======
workload       60,139       113,992       pass
stalls         73,155       123,885       pass
rst_main       30,828        51,085       pass
rst_ahb        54,021       104,697       pass
cfg_midslot    54,150       104,826       pass
late_taps      25,307        44,311       pass
rst_phase      39,848        59,610       pass
disable        68,185       125,121       pass
chs_collide    31,643        56,983       pass
late_channel   19,653        29,144       pass
framing        62,902       119,914       pass
corners        48,761        83,985       pass
discard_tlast  15,623        25,114       pass
============= ============= ============= =======


FOLD = 4 before and after
-------------------------

The top-level testbench was built from the RTL before the change and from
the changed RTL and bench. Both builds ran all thirteen runs from zeros,
from seeds 1, 2 and 3 and from all ones. All 130 runs ended with ``BENCH
PASS``, no assertion fired, and each of the 65 pairs printed identical
lines, cycle counts included, apart from the simulator's closing report of
wall-clock time.

Sign-off's lock, design and bench checks then passed on the work tree (run
h5_bench, ``figures: bench_symbol_cycles=3168 bench_fold=4``). Other
engineers' estimator files changed in the work tree while that run was in
progress, so it does not isolate this change.


Bad inputs
----------

``make fold-range-bad`` builds the testbench with ``FOLD`` set to 2 and
to 9 and passes only if both runs stop with the range message::

    [0] %Error: lane_rx.v:57: Assertion failed in mullano_pnc_tb.dut.u_lane0.u_rx: lane_rx: FOLD 2 is outside 4 to 8, which the rest of the lane needs
    [0] %Error: lane_rx.v:57: Assertion failed in mullano_pnc_tb.dut.u_lane0.u_rx: lane_rx: FOLD 9 is outside 4 to 8, which the rest of the lane needs
    fold-range-bad: PASS, both folds were refused

The simulator stops at the first error. With ``+verilator+error+limit+100``
each build reports 20 messages, one from each of ``lane_rx``,
``lane_symbuf``, ``lane_pnc``, ``lane_mmse_w`` and ``lane_mmse_apply`` in
each of the four lanes.

For the arming, a copy of the testbench in the build folder forced
``z_valid`` of ``u_lane1``'s apply stage high for two cycles from cycle 400,
23 cycles after ``rst_n`` is released. The run failed from zeros and from
seed 2 on the beat spacing check, and from all ones on the weight check,
because the RB flag of the filter output is not reset::

    [357000] %Error: lane_mmse_apply.v:221: Assertion failed in mullano_pnc_tb.dut.u_lane1.u_mmse_apply.beat_spacing: 'assert' failed.

A probe build reported, for each of the 20 checked lane units, the first
cycle at which its checks ran. It ran the workload from zeros, from seeds 1
to 23 and from all ones. With the old arming, the checks of at least one
lane ran within the first five cycles, before the real reset had arrived,
in 22 of the 25 starts. Every unit of every lane did so in 15 of them. No
check fired in those runs. With the new arming, no check ran before cycle
385, after the release at cycle 377, from any start. The lane's smoke
testbench, run once from zeros, still arms every unit.


Not run or open
---------------

* Folds 5, 6 and 7 were not built.
* Only the workload run at a fold of 8 is a make target. Sign-off's bench
  check runs at the fold in ``rtl/pnc_params.vh`` alone.
* The estimator does not read ``FOLD``. Its correlator needs a fold of at
  least 4, because it takes one gather word per cycle from four carriers,
  each held in a one-word register. A check would need ``pnc_params.vh``
  included in the correlator and the same assertion as the lane's. It was
  not added, because the estimator is being rewritten.
* A reset shorter than four edges at the lane leaves the checks unarmed
  until a longer reset. Every testbench that was run holds the reset longer.
* Figures given in cycles elsewhere in the design specification and the
  testbench README (for example the one-slot wait of 44,352 cycles, the tap
  delay of 150 and the corner wait limit of 40) are for a fold of 4.
