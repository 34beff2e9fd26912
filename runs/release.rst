Releases
========

Each release is the commit that its ``make signoff`` run was made from, or
one that differs from it only in documents and records. Check one out into a
clean folder with an empty ``build`` link and run ``make signoff`` to build
it again.

=========== ========= =========== ======================================================
Release     Commit    Run         Verdicts (lane, estimator, top)
=========== ========= =========== ======================================================
1.0         458c3df   release-1   OPEN (mutants), PASS, OPEN (ir, levels)
1.1         7ae842e   release-2   OPEN (mutants), PASS, OPEN (levels)
1.2         e5d62fb   release-3   OPEN (mutants, goals), PASS, OPEN (levels)
1.2.1       5d8b474   release-4   OPEN (mutants), PASS, OPEN (levels)
1.2.2       136e81b   release-5   OPEN (mutants), PASS, OPEN (levels)
1.2.3       e913704   release-6   OPEN (mutants), PASS, OPEN (levels)
1.2.4       97918f6   release-7   OPEN (mutants), PASS, OPEN (levels)
1.3         7d033bb   release-8   OPEN (mutants), PASS, OPEN (levels)
1.4         a0b5d00   release-10  OPEN (mutants), PASS, OPEN (levels)
1.5         05a673e   release-11  OPEN (mutants), PASS, OPEN (levels)
=========== ========= =========== ======================================================

Release 1.5
-----------

Run release-11 is ``make signoff`` in a fresh clone of commit 05a673e, with
its ``build`` link pointed at an empty folder and the locked limits beside
it. Nothing was copied into it. Release 1.5 is commit 05a673e, and the
commits after it change only documents, records, the pictures and the
noise margin table. It mends the estimator's clear of a PT-RS preload that
ends in the cycles after a disable applies, adds the testbench runs
late_preload and late_preload_all, and changes the top's layout flow:
placement without timing weights, cells left over the partitions moved to
the channel of their pins, every net routed again after the ECO's first
round and up to six ECO rounds (run record *Slot life cycle*). Every level
was laid out again. The run took 2,890 s (48 min 10 s) of wall time and
exited with 2 after ``signoff: 3 failed``. The failed checks are flat
timing, which misses hold at FF by 4.1 ps on two input ports, the
estimator's floorplan check, and the crosstalk check, and each is listed in
``signoff/pending``.

Its three final DEF files are the same, byte for byte, as those of the
working build (lay10-10). Each level's ``lock`` check passed, and each
level's ``record`` check passed against the figures of the ``--record``
runs signoff-lane-23, signoff-est-13 and signoff-top-24 (setup +53.8,
+59.5 and +52.5 ps, hold +3.8, +7.1 and +12.1 ps, power 36.0, 8.8 and
158.4 mW for the lane, the estimator and the block).

=============== ============================================================
Level           Verdict of release-11
=============== ============================================================
``pnc_lane``    SIGNOFF OPEN: 28 checks pass; mutants open on its pending
                ``tool:`` row (23 of 30 against 26, 20 of 20 control; the
                prover again stops on the lane's register arrays); the goals
                pass
``pnc_est``     SIGNOFF PASS: 29 checks pass, mutants 30 of 30
``mullano_pnc`` SIGNOFF OPEN: 29 checks pass; ``levels`` open for the lane;
                mutants 29 of 30 and 19 of 20
=============== ============================================================

The last lines of the run::

   SIGNOFF OPEN pnc_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pnc_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mullano_pnc (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   signoff: 3 failed

The own checks that ``make signoff`` runs beside the top's sign-off:

========================= ================================================================
Check                     Result
========================= ================================================================
``flat-timing-met``       FAIL: setup met in both modes at SS and FF, with the port
                          budgets counted as sign-off counts them; hold +24.5 ps at SS
                          and -4.1 ps at FF, on ``chs_tdata[13]`` into
                          ``u_chs.word_data[13]`` and on ``rsb_in`` into ``u_rsb_west``
``scan-sim``              12, 10 and 66 chains of the final netlists shift a walking one
                          and pass
``xcheck``                no control output unknown after reset, 13,992 edges checked
``slvt-share``            15.7%, 19.3%, 16.4%, whole 16.4% of 153,183 cells
``kept-cells``            the reset bypass gate is in the final netlist as an AND2x2
``check-floorplan-LEVEL`` FAIL on the estimator's start utilization, 56.6% against 52%
                          within one point; all else passed at every level
``model/evm_check.py``    -36.1 dB of added error at worst, against -25 dB
``crosstalk``             FAIL (xt-fin-3): setup at SS with crosstalk counted -34.8,
                          +25.4 and -168.3 ps and flat -197.0 ps; hold at FF -21.6,
                          -4.7 and -76.1 ps and flat -79.4 ps; the glitch check could
                          not run at any level, because ``noise/margins.csv`` had no row
                          for masters that release 1.5's netlists use first (such as
                          ``INVx13_ASAP7_75t_SL`` at the top)
========================= ================================================================

Run noise-3 wrote ``noise/margins.csv`` again from release 1.5's final
netlists, after the release commit, with 118 rows added and every kept row
unchanged. Run xt-fin-4 is the crosstalk check on the working build's
layouts, which are the same as release-11's, with that table. Its timing
tables equal xt-fin-3's, and the glitch check fails at every level but the
estimator in shift: in func at SS a receiver's margin is exceeded on 93
lane nets, 9 estimator nets and 177 top nets, among them a reset net of the
top (298.7 mV against 274.8 mV, into ``u_lane0/rst_n``) and one of the lane
(276.7 mV against 274.8 mV).



Release 1.4
-----------

Run release-10 is ``make signoff`` in a fresh clone of commit a0b5d00, with
its ``build`` link pointed at an empty folder and the locked limits beside
it; nothing was copied into it. Release 1.4 is commit a0b5d00; the commits
after it change only documents, records and one comment of the top's ECO
script. It mends the slot life cycle
in the RTL (a paced gather port, the estimator's oldest-first order and a
disable that spares later loads), adds the testbench runs early_close and
preload, extends the disable run to carrier 0, holds the partitions' start
utilization to 52% within one point again, and has the top's ECO repair
setup with crosstalk counted with buffering skipped (run record *Slot life
cycle*). Every level was laid out again. The run took 2,408 s (40 min 8 s) of wall time
and exited with 2 after ``signoff: 2 failed``: the failed checks are the
crosstalk check and the estimator's floorplan check, both listed in
``signoff/pending``. The crosstalk check printed the same figures as in
release-9 (xt-fin-2), table for table, and the top's mutants are caught 29
of 30 and 19 of 20.

The block placed 148,756 cells (cells-23). On release 1.4's RTL the lane
smoke testbench ``pnc_lane_smoke_tb`` failed its framing count, 10 errors
against the 9 that its copy expected, as on release 1.3's RTL (sim-unit-1).

Run release-9 was the same on commit 96d0ea0, before the disable run was
extended. It took 2,414 s, ended the same way, and its three final DEF files
are the same, byte for byte, as release-10's and as those of the working
build (work-1). In both runs each level's ``lock`` check passed, since the
clones stood beside the locked limits, and each level's ``record`` check passed against the figures of
the ``--record`` runs signoff-lane-20, signoff-est-11 and signoff-top-22
(setup +47.9, +52.1 and +79.2 ps, hold +3.9, +5.5 and +11.5 ps, power 35.7,
8.8 and 157.0 mW for the lane, the estimator and the top).

=============== ============================================================
Level           Verdict of release-10
=============== ============================================================
``pnc_lane``    SIGNOFF OPEN: 28 checks pass; mutants open on its pending
                ``tool:`` row (23 of 30 against 26, 20 of 20 control; the
                prover again stops on the lane's register arrays); the goals
                pass
``pnc_est``     SIGNOFF PASS: 29 checks pass
``mullano_pnc`` SIGNOFF OPEN: 29 checks pass; ``levels`` open for the lane
=============== ============================================================

The last lines of the run::

   SIGNOFF OPEN pnc_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pnc_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mullano_pnc (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   signoff: 2 failed

The own checks that ``make signoff`` runs beside the top's sign-off:

========================= ================================================================
Check                     Result
========================= ================================================================
``flat-timing-met``       setup met in both modes at SS and FF, with the port budgets
                          counted as sign-off counts them; hold +12.3 ps at SS and
                          +6.3 ps at FF
``scan-sim``              12, 10 and 66 chains of the final netlists shift a walking one
                          and pass
``xcheck``                no control output unknown after reset, 13,992 edges checked
``slvt-share``            9.0%, 18.6%, 15.1%, whole 11.0% of 148,756 cells
``kept-cells``            the reset bypass gate is in the final netlist as an AND2x2
``check-floorplan-LEVEL`` FAIL on the estimator's start utilization, 55.7% against 52%
                          within one point; all else passed at every level
``model/evm_check.py``    -36.1 dB of added error at worst, against -25 dB
``crosstalk``             FAIL: setup at SS with crosstalk counted -95.6, +14.8 and
                          -47.1 ps and flat -104.8 ps; hold at FF -29.0, -3.3 and
                          -77.5 ps and flat -77.5 ps; glitch peaks over the receivers'
                          margins at every level (in func at SS on 75, 11 and 142 nets)
========================= ================================================================


Release 1.3
-----------

Run release-8 is ``make signoff`` in a fresh clone of commit 7d033bb, with
its ``build`` link pointed at an empty folder; nothing was copied into it.
Release 1.3 is commit 7d033bb; the commits after it change only documents
and records. It differs from release 1.2.4 in the layout alone, the RTL and
the testbench being unchanged: every clock net is given a non-default rule
at twice each layer's spacing, the partitions' route ECO pads their own paths' hold with
crosstalk counted, the top's ECO runs one setup round on the wires with
crosstalk counted, and ``make signoff`` runs the crosstalk check (run
record *Crosstalk*). The run synthesized and laid out the three levels from
nothing, built the hand-off views, timed the block flat, ran the sign-off
command on the two partitions side by side and then on the top, and ran the
project's own checks. It took 6,083 s (1 h 41 min 23 s) of wall time and
exited with 2 after ``signoff: 1 failed``: the failed check is the
crosstalk check, whose misses are listed in ``signoff/pending``.

The crosstalk check's glitch misses included three clock-gate enables of
the estimator (xt-fin-1). The fixes of release 1.3 placed 2,034 cells over
release 1.2.4, so the block placed 146,954.

The clone stood where the sign-off command finds no source of the locked
limits, so each level's ``lock`` check did not apply in this run, where it
passed in release-7. Run lock-1 ran that check alone
(``signoff run signoff/LEVEL.toml --only lock``) on the same locked files
in the working checkout, and it passed on all three levels.

Each level's ``record`` check passed against the figures of the
``--record`` runs signoff-lane-19, signoff-est-10 and signoff-top-21
(setup +56.9, +58.7 and +56.5 ps, hold +7.1, +2.6 and +11.7 ps, power
35.5, 8.7 and 156.2 mW for the lane, the estimator and the top), and the
crosstalk check printed the same figures as run xt-fin-1, table for table.

=============== ============================================================
Level           Verdict of release-8
=============== ============================================================
``pnc_lane``    SIGNOFF OPEN: 27 checks pass; mutants open on its pending
                ``tool:`` row (24 of 30 against 26, 20 of 20 control; the
                prover again stops on the lane's register arrays); the goals
                pass
``pnc_est``     SIGNOFF PASS: 28 checks pass
``mullano_pnc`` SIGNOFF OPEN: 28 checks pass; ``levels`` open for the lane
=============== ============================================================

The last lines of the run::

   SIGNOFF OPEN pnc_lane (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pnc_est: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mullano_pnc (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: 1 failed

The own checks that ``make signoff`` runs beside the top's sign-off:

========================= ================================================================
Check                     Result
========================= ================================================================
``flat-timing-met``       setup met in both modes at SS and FF, with the port budgets
                          counted as sign-off counts them; hold +16.7 ps at SS and
                          +3.4 ps at FF
``scan-sim``              12, 10 and 66 chains of the final netlists shift a walking one
                          and pass
``xcheck``                no control output unknown after reset, 13,992 edges checked
``slvt-share``            9.5%, 16.0%, 14.0%, whole 10.9% of 146,954 cells
``kept-cells``            the reset bypass gate is in the final netlist as an AND2x2
``check-floorplan-LEVEL`` all passed at every level
``model/evm_check.py``    -36.1 dB of added error at worst, against -25 dB
``crosstalk``             FAIL: setup at SS with crosstalk counted -44.9, -36.2 and
                          -71.3 ps and flat -123.0 ps; hold at FF -21.0, +2.7 and
                          -49.3 ps and flat -55.4 ps; glitch peaks over the receivers'
                          margins at every level (in func at SS on 44, 18 and 146 nets)
========================= ================================================================

Release 1.2.4
-------------

Run release-7 is ``make signoff`` in a fresh clone of commit 97918f6, with
its ``build`` link pointed at an empty folder and the locked limits beside
it; nothing was copied into it. Release 1.2.4 is commit 97918f6; the commits
after it change only documents and records. It differs from release 1.2.3
in the parasitics of the partitions, whose hold ECO and final stage now take
OpenROAD's extraction of the routed DEF, as sign-off does, so that their
timing views, flat timing and the hand-off SPEF read sign-off's wires; in
the top's hand-off SPEF, which is now the top's final SPEF; and in the top's
ECO, which repairs and judges setup with the outputs' late budgets counted
as sign-off counts them, to 46 and 44 ps (run record *Area and power
recovery*, section Sign-off's wires and output budgets in the flow). The
run synthesized and laid out the three levels from nothing, built the
hand-off views, timed the block flat, ran the sign-off command on the two
partitions side by side and then on the top, and ran the project's own
checks. It took 2,224 s (37 min 4 s) of wall time and exited with 0 after ``signoff: 0
failed``.

The block placed 144,920 cells, within the target, and sign-off's setup and
hold of the top moved 2.1 ps and 2.0 ps between densities 0.45 and 0.47.
Two items of the recovery were left in ``signoff/pending`` with their
figures and causes: the top's hold buffers and the stability of the top's
timing over other pairs of densities.

Its final DEF files are the same, byte for byte, as those of ties-2 (lane),
rec-25 (estimator) and xr-4 (top) in the working build. The sign-off runs
signoff-lane-18, signoff-est-9 and signoff-top-19, made on those layouts
with ``--record``, wrote the figures of ``runs/signoff.csv``.

=============== ============================================================
Level           Verdict of release-7
=============== ============================================================
``pnc_lane``    SIGNOFF OPEN: 28 checks pass; mutants open on its pending
                ``tool:`` row (24 of 30 against 26, 20 of 20 control); the
                goals pass, setup +49.4 ps against the +46.8 ps floor
``pnc_est``     SIGNOFF PASS: 29 checks pass
``mullano_pnc`` SIGNOFF OPEN: 29 checks pass; ``levels`` open for the lane
=============== ============================================================

The last lines of the run::

   SIGNOFF OPEN pnc_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pnc_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mullano_pnc (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   signoff: 0 failed

Each level's ``record`` check passed against the figures of the ``--record``
runs (setup +49.4, +62.2 and +52.1 ps, hold +3.7, +5.0 and +10.1 ps, power
35.5, 8.7 and 155.9 mW for the lane, the estimator and the top). The top's
goals passed: 155.9 mW against at most 224 mW, and setup at SS of +52.1 ps
against the +40.4 ps of release 1.1. The top's drop was 0.80% on VDD and
0.94% on VSS, and DRC and LVS passed on the GDS that the run built.

The own checks that ``make signoff`` runs beside the top's sign-off:

========================= ================================================================
Check                     Result
========================= ================================================================
``flat-timing-met``       setup met in both modes at SS and FF, with the port budgets
                          counted as sign-off counts them; hold +12.2 ps at SS (shift) and
                          +3.7 ps at FF
``scan-sim``              12, 10 and 66 chains of the final netlists shift a walking one
                          and pass
``xcheck``                no control output unknown after reset, 13,992 edges checked
``slvt-share``            8.2%, 17.5%, 14.1%, whole 10.2%
``kept-cells``            the reset bypass gate is in the final netlist as an AND2x2
``check-floorplan-LEVEL`` all passed at every level
``model/evm_check.py``    -36.1 dB of added error at worst, against -25 dB
========================= ================================================================

Release 1.2.3
-------------

Run release-6 is ``make signoff`` in a fresh clone of commit e913704, with
its ``build`` link pointed at an empty folder and the locked limits beside
it; nothing was copied into it. Release 1.2.3 is commit e913704; the commits
after it change only documents and records. It differs from release 1.2.2
in the top's back end (its own tree balanced for skew alone, port buffers
kept in their stations, every input port padded on the extracted wires, the
ECO and final stage timed on OpenROAD's extraction of the DEF with hold
margins of 12 and 10 ps) and in the partitions' route stage, which shares
the memories' tie cells (run record *Area and power recovery*, section The
top's timing between placements). The run synthesized and laid out the three
levels from nothing, built the hand-off views, timed the block flat, ran the
sign-off command on the two partitions side by side and then on the top,
and ran the project's own checks. It took 2,143 s (35 min 43 s) of wall
time and exited with 0 after ``signoff: 0 failed``.

Its layouts are the same, byte for byte, as those of ties-2 (lane), rec-25
(estimator) and ext-3 (top) in the working build. The sign-off runs
signoff-lane-16 and signoff-top-18, made on those layouts with ``--record``,
wrote the lane's and the top's figures of ``runs/signoff.csv``; the
estimator's are those of signoff-est-7, on the same estimator layout.

=============== ============================================================
Level           Verdict of release-6
=============== ============================================================
``pnc_lane``    SIGNOFF OPEN: 28 checks pass; mutants open on its pending
                ``tool:`` row (24 of 30 against 26, 20 of 20 control); the
                goals pass, setup +49.4 ps against the +46.8 ps floor
``pnc_est``     SIGNOFF PASS: 29 checks pass
``mullano_pnc`` SIGNOFF OPEN: 29 checks pass; ``levels`` open for the lane
=============== ============================================================

The last lines of the run::

   SIGNOFF OPEN pnc_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pnc_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mullano_pnc (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   signoff: 0 failed

Each level's ``record`` check passed against the figures of the ``--record``
runs (setup +49.4, +62.2 and +83.3 ps, hold +3.7, +5.0 and +12.0 ps, power
35.5, 8.7 and 155.9 mW for the lane, the estimator and the top). The top's
goals passed: 155.9 mW against at most 224 mW, and setup at SS of +83.3 ps
against the +40.4 ps of release 1.1. The top's drop was 0.80% on VDD and
0.88% on VSS, and DRC and LVS passed on the GDS that the run built.

The own checks that ``make signoff`` runs beside the top's sign-off:

========================= ================================================================
Check                     Result
========================= ================================================================
``flat-timing-met``       setup met in both modes at SS and FF, with the port budgets
                          counted as sign-off counts them; hold +14.0 ps at SS and +4.5 ps
                          at FF
``scan-sim``              12, 10 and 66 chains of the final netlists shift a walking one
                          and pass
``xcheck``                no control output unknown after reset, 13,992 edges checked
``slvt-share``            8.2%, 17.5%, 13.5%, whole 10.1%
``kept-cells``            the reset bypass gate is in the final netlist as an AND2x2
``check-floorplan-LEVEL`` all passed at every level
``model/evm_check.py``    -36.1 dB of added error at worst, against -25 dB
========================= ================================================================

Release 1.2.2
-------------

Run release-5 is ``make signoff`` in a fresh clone of commit 136e81b, with
its ``build`` link pointed at an empty folder and the locked limits beside
it; nothing was copied into it. Release 1.2.2 is commit 136e81b; the commits
after it change only documents and records. It differs from release 1.2.1
in the top's hold repair, which may now use the kit's delay cells, in a help
line and in the make prerequisites that tie the top's stages to the
partitions' timing views. The run synthesized and laid out the three levels
from nothing, built the hand-off views (views-8), timed the block flat, ran
the sign-off command on the two partitions side by side and then on the
top, and ran the project's own checks. It took 1,997 s (33 min 17 s) of wall
time and exited with 0 after ``signoff: 0 failed``.

With the delay cells free for the top's hold repair, the block placed
145,532 cells.

Its layouts are the same, byte for byte, as those of rec-25 (partitions) and
hb-top-1 (top) in the working build. The sign-off runs signoff-lane-13,
signoff-est-7 and signoff-top-16, made on those layouts with ``--record``,
wrote the figures of ``runs/signoff.csv``.

=============== ============================================================
Level           Verdict of release-5
=============== ============================================================
``pnc_lane``    SIGNOFF OPEN: 28 checks pass; mutants open on its pending
                ``tool:`` row (24 of 30 against 26, 20 of 20 control); the
                goals pass, setup +49.4 ps against the +46.8 ps floor
``pnc_est``     SIGNOFF PASS: 29 checks pass
``mullano_pnc`` SIGNOFF OPEN: 29 checks pass; ``levels`` open for the lane
=============== ============================================================

The last lines of the run::

   SIGNOFF OPEN pnc_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pnc_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mullano_pnc (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   signoff: 0 failed

Each level's ``record`` check passed against the figures of the ``--record``
runs (setup +49.4, +62.2 and +44.0 ps, hold +3.7, +5.0 and +4.3 ps, power
35.5, 8.7 and 156.3 mW for the lane, the estimator and the top). The top's
goals passed: 156.3 mW against at most 224 mW, and setup at SS of +44.0 ps
against the +40.4 ps of release 1.1. The top's DRC and LVS, which its
``--record`` run signoff-top-16 had failed on a GDS of the earlier top, pass
here on the GDS that the run built.

The own checks that ``make signoff`` runs beside the top's sign-off:

========================= ================================================================
Check                     Result
========================= ================================================================
``flat-timing-met``       setup met in both modes at SS and FF, with the port budgets
                          counted as sign-off counts them; hold +7.4 ps at SS and +4.5 ps
                          at FF
``scan-sim``              12, 10 and 66 chains of the final netlists shift a walking one
                          and pass
``xcheck``                no control output unknown after reset, 13,992 edges checked
``slvt-share``            8.1%, 17.5%, 15.7%, whole 10.3%
``kept-cells``            the reset bypass gate is in the final netlist as an AND2x2
``check-floorplan-LEVEL`` all passed at every level
``model/evm_check.py``    -36.1 dB of added error at worst, against -25 dB
========================= ================================================================

The views that it built (views-8) are listed in the integration guide,
section Views.

Release 1.2.1
-------------

Run release-4 is ``make signoff`` in a fresh clone of commit 52d1618, with
its ``build`` link pointed at an empty folder and the locked limits beside
it. Six minutes in, with its layouts built and before any sign-off run
began, the partitions' recorded figures of ``runs/signoff.csv`` were copied
into the clone, and twenty minutes in, before the top's sign-off run began
at 29 minutes, the top's. Release 1.2.1 is therefore commit 5d8b474, which
changes only that file from 52d1618 and holds the same files in
everything that the run reads; the commits after it change only documents
and records. The run synthesized and laid out the three levels from
nothing, built the hand-off views, timed the block flat, ran the sign-off
command on the two partitions side by side and then on the top, and ran the
project's own checks. It took 2,834 s (47 min 14 s) of wall time and exited
with 0 after ``signoff: 0 failed``.

Release 1.2.1 found that the router's hold repair had also padded ends that
met their margin. With hold padded only to the margin, hold ECOs that cover
the measured differences to sign-off, the pass-through inputs padded on the
extracted wires and the router's crosstalk repeaters off at the top, the
block placed 146,463 cells against release 1.2's 156,616.

Its layouts are the same, byte for byte, as those of rec-25 in the working
build: the three final DEF files compared equal. The sign-off runs
signoff-lane-13, signoff-est-7 and signoff-top-15, made on those layouts
with ``--record``, wrote the figures of ``runs/signoff.csv``.

=============== ============================================================
Level           Verdict of release-4
=============== ============================================================
``pnc_lane``    SIGNOFF OPEN: 28 checks pass; mutants open on its pending
                ``tool:`` row (24 of 30 against 26, 20 of 20 control); the
                goals pass, setup +49.4 ps against the +46.8 ps floor
``pnc_est``     SIGNOFF PASS: 29 checks pass
``mullano_pnc`` SIGNOFF OPEN: 29 checks pass; ``levels`` open for the lane
=============== ============================================================

The last lines of the run::

   SIGNOFF OPEN pnc_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pnc_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mullano_pnc (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   signoff: 0 failed

Each level's ``record`` check passed against the figures of the ``--record``
runs (setup +49.4, +62.2 and +54.7 ps, hold +3.7, +5.0 and +7.5 ps, power
35.5, 8.7 and 156.7 mW for the lane, the estimator and the top). The top's
goals passed: 156.7 mW against at most 224 mW, and setup at SS of +54.7 ps
against the +40.4 ps of release 1.1.

The own checks that ``make signoff`` runs beside the top's sign-off:

========================= ================================================================
Check                     Result
========================= ================================================================
``flat-timing-met``       setup met in both modes at SS and FF, with the port budgets
                          counted as sign-off counts them; hold +16.5 ps at SS and +4.5 ps
                          at FF
``scan-sim``              12, 10 and 66 chains of the final netlists shift a walking one
                          and pass
``xcheck``                no control output unknown after reset, 13,992 edges checked
``slvt-share``            8.1%, 17.5%, 14.8%, whole 10.2%
``kept-cells``            the reset bypass gate is in the final netlist
``check-floorplan-LEVEL`` all passed at every level
``model/evm_check.py``    -36.1 dB of added error at worst, against -25 dB
========================= ================================================================

The views that it built (views-7) are listed in the integration guide,
section Views.

Release 1.2
-----------

Run release-3 is ``make signoff`` in a fresh clone of commit b73e662, with
its ``build`` link pointed at an empty folder and the locked limits beside
it. Within its first two minutes, while the lane was still in synthesis, the
two files that the next two commits changed were copied into the clone: the
top's recorded figures in ``runs/signoff.csv`` and the stability row of the
pending list. Release 1.2 is therefore commit e5d62fb, which holds the same
files in everything that the run reads; the commits after it change only
documents and records. The run synthesized and laid out the three levels
from nothing, built the hand-off views, timed the block flat, ran the
sign-off command on the two partitions side by side and then on the top,
and ran the project's own checks. It took 3,154 s (52 min 34 s) of wall time
and exited with 0 after ``signoff: 0 failed``.

Release 1.2 took area and power back at their causes (run record *Area and
power recovery*). Its memories' clocks are gated with their enables, which
cut the block's power from 236.3 mW to 157.3 mW.

Its layouts are the same, byte for byte, as those of rec-21 (lane and
estimator) and rec-24 (top) in the working build: the three final DEF files
compared equal. The sign-off runs signoff-lane-11, signoff-est-6 and
signoff-top-14, made on those layouts with ``--record``, wrote the figures
of ``runs/signoff.csv``.

=============== ============================================================
Level           Verdict of release-3
=============== ============================================================
``pnc_lane``    SIGNOFF OPEN: 27 checks pass; mutants open on its pending
                ``tool:`` row (24 of 30 against 26, 20 of 20 control), and
                goals open on the setup floor of release 1.1 (+46.0 ps
                against +46.8 ps), a missed target of the recovery
``pnc_est``     SIGNOFF PASS: 29 checks pass
``mullano_pnc`` SIGNOFF OPEN: 29 checks pass; ``levels`` open for the lane
=============== ============================================================

The last lines of the run::

   SIGNOFF OPEN pnc_lane (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pnc_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mullano_pnc (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   signoff: 0 failed

Each level's ``record`` check passed against the figures of the ``--record``
runs (setup +46.0, +51.9 and +47.6 ps, hold +10.4, +11.3 and +0.4 ps, power
35.4, 8.7 and 157.3 mW for the lane, the estimator and the top). The top's
goals passed: 157.3 mW against at most 224 mW, and setup at SS of +47.6 ps
against the +40.4 ps of release 1.1.

The own checks that ``make signoff`` runs beside the top's sign-off:

========================= ================================================================
Check                     Result
========================= ================================================================
``flat-timing-met``       setup met in both modes at SS and FF, with the port budgets
                          counted as sign-off counts them; hold +30.1 ps at SS and +8.0 ps
                          at FF
``scan-sim``              12, 10 and 66 chains of the final netlists shift a walking one
                          and pass
``xcheck``                no control output unknown after reset, 13,992 edges checked
``slvt-share``            8.1%, 22.9%, 14.6%, whole 11.2%
``kept-cells``            the reset bypass gate is in the final netlist as an AND2x2
``check-floorplan-LEVEL`` all passed at every level
``model/evm_check.py``    -36.1 dB of added error at worst, against -25 dB
========================= ================================================================

The views that it built are listed in the integration guide, section Views.


Release 1.1
-----------

Run release-2 is ``make signoff`` in a fresh clone of commit 7ae842e, with
its ``build`` link pointed at an empty folder and the locked limits beside
it. Release 1.1 holds the same files in everything that the run reads; the
commits after 7ae842e change only documents and records. The run
synthesized and laid out the three levels from nothing, built the hand-off
views, timed the block flat, ran the sign-off command on the two partitions
side by side and then on the top, and ran the project's own checks. It took
4,667 s (1 h 17 min) of wall time while CI run ci-8 shared the machine for its first
7 minutes, and exited with 0 after ``signoff: 0 failed``.

Its layouts are the same, byte for byte, as those of lane-route-1,
est-route-2 and top-route-10 in the working build: the three final DEF files
compared equal. The sign-off runs signoff-lane-6, signoff-est-4 and
signoff-top-12, made on those layouts with ``--record``, wrote the figures
of ``runs/signoff.csv``, against which the release run's ``record`` check
compares.

=============== ============================================================
Level           Verdict of release-2
=============== ============================================================
``pnc_lane``    SIGNOFF OPEN: 28 checks pass; mutants open on its pending
                ``tool:`` row (25 of 30 against 26, 20 of 20 control)
``pnc_est``     SIGNOFF PASS: 29 checks pass
``mullano_pnc`` SIGNOFF OPEN: 29 checks pass; ``levels`` open for the lane
=============== ============================================================

The last lines of the run::

   SIGNOFF OPEN pnc_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pnc_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mullano_pnc (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   signoff: 0 failed

Each level's ``record`` check passed: its figures lie within 2% of those
that the ``--record`` runs wrote (setup +46.8, +29.1 and +40.4 ps, hold
+8.1, +9.0 and +9.7 ps for the lane, the estimator and the top). The top
passes 29 checks against the 28 of release-1, because its static drop,
1.30% on VSS and 1.27% on VDD, now passes without a pending row.

The own checks that ``make signoff`` runs beside the top's sign-off:

========================= ================================================================
Check                     Result
========================= ================================================================
``flat-timing-met``       setup met in both modes at SS and FF (func +14.8 ps at SS,
                          +178.0 ps at FF); hold +32.2 ps at SS and +8.3 ps at FF
``scan-sim``              12, 10 and 66 chains shift a walking one and pass
``xcheck``                no control output unknown after reset, 13,992 edges checked
``slvt-share``            12.0%, 15.6%, 13.7%, whole 12.8%
``kept-cells``            the reset bypass gate is in the final netlist as an AND2x2
``check-floorplan-LEVEL`` all passed at every level
``model/evm_check.py``    -36.1 dB of added error at worst, against -25 dB
========================= ================================================================

The views that it built are listed in the integration guide, section Views.


Release 1.0
-----------

Run release-1 is ``make signoff`` in a fresh clone of commit 1cfee1a, with
its ``build`` link pointed at an empty folder and the locked limits beside
it. While it ran, the two files that the next two commits changed were
copied into the clone before the top's sign-off read them: the pending row
of the top's drop and the top's recorded figures. Release 1.0 holds the same
files in everything that the run reads. It synthesized and laid out the three levels from nothing, built the
hand-off views, timed the block flat, ran the sign-off command on the two
partitions side by side and then on the top, and ran the project's own
checks. It took 4,909 s (1 h 22 min) of wall time while other runs shared the machine, and exited with 0 after ``signoff: 0 failed``.

Its layouts are the same, byte for byte, as those of lane-route-1,
est-route-2 and top-route-8 in the working build: the three final DEF files
compared equal. The sign-off runs signoff-lane-6, signoff-est-4 and
signoff-top-10, made on those layouts with ``--record``, wrote the figures
of ``runs/signoff.csv``, against which the release run's ``record`` check
compares.

=============== ============================================================
Level           Verdict of release-1
=============== ============================================================
``pnc_lane``    SIGNOFF OPEN: 28 checks pass; mutants open on its pending
                ``tool:`` row (25 of 30 against 26, 20 of 20 control)
``pnc_est``     SIGNOFF PASS: 29 checks pass
``mullano_pnc`` SIGNOFF OPEN: 28 checks pass; ``ir`` open on its pending row
                (2.38% on VSS against 2.0%), ``levels`` open for the lane
=============== ============================================================

The last lines of the run::

   SIGNOFF OPEN pnc_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pnc_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mullano_pnc (not signed off): 28 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults
   signoff: 0 failed

Each level's ``record`` check passed: its figures lie within 2% of those
that the ``--record`` runs wrote (setup +46.8, +29.1 and +37.0 ps, hold
+8.1, +9.0 and +10.7 ps for the lane, the estimator and the top).

The own checks that ``make signoff`` runs beside the top's sign-off:

========================= ================================================================
Check                     Result
========================= ================================================================
``flat-timing-met``       setup met in both modes at SS and FF; hold +32.2 ps at SS and
                          +8.3 ps at FF
``scan-sim``              12, 10 and 66 chains shift a walking one and pass
``xcheck``                no control output unknown after reset
``slvt-share``            12.0%, 15.6%, 16.9%, whole 13.1%
``kept-cells``            the reset bypass gate is in the final netlist as an AND2x2
``check-floorplan-LEVEL`` all passed at every level
``model/evm_check.py``    -36.1 dB of added error at worst, against -25 dB
========================= ================================================================

The views that it built came from top-route-8, as those of views-4 did.
