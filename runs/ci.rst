CI runs
=======

Run ci-22 is the last timed run of ``make ci``, on commit 05a673e, the
release commit of release 1.5. It ran ``.ci/run`` with an empty ``HOME``
and no other environment than the tools' paths, in a fresh clone with an
empty ``build`` folder, while the release run release-11 shared the
machine. ``make ci`` took 4 min 27 s and closed with ``ci: 15 passed, 0
failed``. The estimator's coverage step took 88 s against 26 s in ci-19,
because its bench now plays the top-level slot life cycle runs as well:

========================== ======== =======
Step                       Result   Seconds
========================== ======== =======
``mutants``                pass     178
``place-pnc_lane``         pass     19
``function-pnc_lane``      pass     10
``place-pnc_est``          pass     22
``function-pnc_est``       pass     26
``function-mullano_pnc``   pass     25
``model``                  pass     2
``equiv-placed-pnc_lane``  pass     11
``floorplan-pnc_lane``     pass     6
``early-pnc_lane``         pass     60
``early-pnc_est``          pass     82
``early-mullano_pnc``      pass     29
``coverage-pnc_lane``      pass     15
``coverage-pnc_est``       pass     88
``coverage-mullano_pnc``   pass     106
========================== ======== =======

Run ci-24 ran the same on commit f2d318a, whose documents state the clock spacing rule with its exceptions, and passed 15 of 15 in 4 min 17 s. Run ci-23 ran the same on commit e2a4022, after the records of release 1.5 and the new noise margins, and passed 15 of 15 in 4 min 26 s. Run ci-21 ran the same on commit bf1b880, with release 1.5's RTL before its
layout, and passed 15 of 15 in 3 min 20 s. Run ci-19, on commit a0b5d00 of
release 1.4, passed 15 of 15 in 3 min 44 s:

========================== ======== =======
Step                       Result   Seconds
========================== ======== =======
``mutants``                pass     133
``place-pnc_lane``         pass     23
``function-pnc_lane``      pass     13
``place-pnc_est``          pass     25
``function-pnc_est``       pass     27
``function-mullano_pnc``   pass     25
``model``                  pass     2
``equiv-placed-pnc_lane``  pass     12
``floorplan-pnc_lane``     pass     7
``early-pnc_lane``         pass     68
``early-pnc_est``          pass     92
``early-mullano_pnc``      pass     33
``coverage-pnc_lane``      pass     20
``coverage-pnc_est``       pass     26
``coverage-mullano_pnc``   pass     62
========================== ======== =======

The top's mutation and coverage steps run the testbench's extra runs
``early_close``, ``preload``, ``late_preload``, ``late_preload_all`` and
``discard_tlast`` as well as its twelve listed runs. The two late preload
runs joined them in release 1.5. Run ci-18, on commit 96d0ea0 (before the disable run was
extended), passed the same 15 steps in 3 min 24 s. Run ci-16, on commit
7d033bb (release 1.3), passed them in 3 min 3 s, and run ci-17, on its
record commit 64e715f, in 6 min 17 s.

Run ci-14, on commit 5314259 (release 1.2.3's record), passed the same 15
steps in 3 min 6 s, and run ci-13, on commit 24449fb (release 1.2.2's
record), in 2 min 53 s.

Run ci-12 timed ``make ci`` on commit 8b3a2a8, the last change to the build
before the top's delay cells, in the same way. It took 3 min 3 s and closed
with ``ci: 15 passed, 0 failed``:

========================== ======== =======
Step                       Result   Seconds
========================== ======== =======
``mutants``                pass     90
``place-pnc_lane``         pass     24
``function-pnc_lane``      pass     14
``place-pnc_est``          pass     30
``function-pnc_est``       pass     25
``function-mullano_pnc``   pass     22
``model``                  pass     1
``equiv-placed-pnc_lane``  pass     12
``floorplan-pnc_lane``     pass     6
``early-pnc_lane``         pass     79
``early-pnc_est``          pass     101
``early-mullano_pnc``      pass     37
``coverage-pnc_lane``      pass     20
``coverage-pnc_est``       pass     24
``coverage-mullano_pnc``   pass     36
========================== ======== =======

Run ci-11, on commit e62be03 (release 1.2.1's record), passed the same 15
steps in 3 min 44 s.

Run ci-10 timed ``make ci`` on commit 33e584c, after the
flow changes of release 1.2.1; the later commits change documents and
records. It ran ``.ci/run`` with an empty ``HOME`` and no other environment
than the tools' paths, in a fresh clone with an empty ``build`` folder.
``make ci`` took 5 min 5 s and closed with ``ci: 15 passed, 0 failed``:

========================== ======== =======
Step                       Result   Seconds
========================== ======== =======
``mutants``                pass     166
``place-pnc_lane``         pass     43
``function-pnc_lane``      pass     16
``place-pnc_est``          pass     57
``function-pnc_est``       pass     48
``function-mullano_pnc``   pass     38
``model``                  pass     2
``equiv-placed-pnc_lane``  pass     20
``floorplan-pnc_lane``     pass     10
``early-pnc_lane``         pass     126
``early-pnc_est``          pass     167
``early-mullano_pnc``      pass     52
``coverage-pnc_lane``      pass     26
``coverage-pnc_est``       pass     39
``coverage-mullano_pnc``   pass     61
========================== ======== =======

Run ci-9, on commit 3e36458 after the flow and RTL changes of release 1.2,
passed the same 15 steps in 5 min 1 s.

Run ci-8 timed ``make ci`` on commit 8760c23, after the
top's east strip got its added ground straps. It ran ``.ci/run`` with an
empty ``HOME`` and ``CI=true`` in a fresh clone with no ``build`` link,
while the release run release-2 shared the machine. ``make ci`` took
6 min 36 s and closed with ``ci: 15 passed, 0 failed``:

========================== ======== =======
Step                       Result   Seconds
========================== ======== =======
``mutants``                pass     166
``place-pnc_lane``         pass     71
``function-pnc_lane``      pass     26
``place-pnc_est``          pass     68
``function-pnc_est``       pass     52
``function-mullano_pnc``   pass     44
``model``                  pass     5
``equiv-placed-pnc_lane``  pass     23
``floorplan-pnc_lane``     pass     19
``early-pnc_lane``         pass     162
``early-pnc_est``          pass     219
``early-mullano_pnc``      pass     81
``coverage-pnc_lane``      pass     31
``coverage-pnc_est``       pass     53
``coverage-mullano_pnc``   pass     82
========================== ======== =======

Run ci-7, at closure on commit 8ccd5e5, took 8 min 29 s with the same 15
steps passed, while a sign-off run of the top and the release run's layouts
shared the machine. The lane's step runs the lane's own testbench since
closure.

Run ci-6, at the RTL freeze on commit 9e54178, took 5 min 55 s with the same
15 steps passed.

The rest of this record describes run ci-1, the first timed run.

Run ci-1 is the first timed run of ``make ci``. It ran ``env HOME= CI=true
bash .ci/run`` in a separate clone of the repository at commit 8397ce0 with
the working tree of 2026-12-20 16:17 copied over, and with the clone's
``build`` link pointing at an empty folder. The machine was in use by other
work at a load of about 4.


Result
------

``make ci`` took 8 min 24 s and closed with ``ci: 8 passed, 4 failed``.

========================== ======== ======= ==========================================
Step                       Result   Seconds Note
========================== ======== ======= ==========================================
``mutants``                fail     136     stopped before drawing any mutant
``place-pnc_lane``         pass     114     synthesis and layout from nothing
``function-pnc_lane``      pass     53
``place-pnc_est``          pass     92
``function-pnc_est``       fail     30      the testbench does not build
``function-mullano_pnc``   fail     63      the design check fails, the bench passes
``model``                  pass     6       30 passed, 0 failed
``equiv-placed-pnc_lane``  pass     35
``floorplan-pnc_lane``     pass     25
``early-pnc_lane``         pass     231
``early-pnc_est``          pass     324
``early-mullano_pnc``      fail     83      the ``sdc`` check fails
========================== ======== ======= ==========================================

The placed figures equal those of place-4 (lane -19.2 ps and estimator
+24.2 ps in the ``func`` mode, 27,186 and 22,672 cells), because the netlists
have not changed since.

The four failures are faults of the design's inputs, not of CI, and they fail
in the same way in the main checkout. The sign-off command reported:

* ``mutants``: with no mutant on, the ``workload`` run of the top testbench
  does not pass on the RTL as Yosys reads it (45 errors, the first at cycle
  12194 on ``dout1``). The mutants cannot be drawn until that run passes.
* ``function-pnc_est``: ``rtl/sram_256x128.v`` needs ``fakeram_256x128``,
  which the estimator's sign-off configuration has no ``[[macro]]`` entry for,
  although the estimator's bench compiles the lanes too.
* ``function-mullano_pnc``: ``pnc_lane`` and ``pnc_est`` are missing from the
  ``macros`` list of the top's design file.
* ``early-mullano_pnc``: ``clk``, ``hclk`` and ``rst_n`` are driven by
  ``BUFx4_ASAP7_75t_R`` in the SDC, and no ``[[timing.port]]`` of the top
  gives that driver.

An earlier run of the same kind at 16:02, before the final edits, gave the
same results in 7 min 18 s.


Fault found on the way
----------------------

``make equiv-LEVEL`` could not run. The equivalence include listed itself
among the proof's inputs under the name it had before it became
``tools/equiv.mk``, so hashing the inputs failed before the proof started. It
now lists itself by its present name.


Checks seen to fail
-------------------

Each check was run once on a bad input in the clone, and the edit was then
undone. The placement flow had passed on the same files before each edit.

=============================== ========================================== ============ =======================================
Check                           Edit                                       Good input   Bad input
=============================== ========================================== ============ =======================================
Constraint that matches nothing a ``set_input_delay`` on ``scan_enable``   pass         global placement stops, make exit 2
                                (for ``scan_en``) in the ``layout`` mode
                                branch of ``constraints/pnc_lane.sdc``
Unconnected supply              ``flow/power.tcl`` without the memories'   pass         placement stops on VDD, make exit 2
                                grid (its ``define_pdn_grid`` and
                                ``add_pdn_connect`` lines)
Placed equivalence              ``make equiv-placed-bad-pnc_lane``         exit 0       exit 1, as required
Unconstrained endpoint          both ``set_output_delay`` lines of         pass         the ``layout`` timing stops, make exit 2
                                ``chw_free`` removed
Illegal macro                   the second channel memory placed at        pass         the floorplan stops, make exit 2
                                ``$core_width - $sram_width / 2``, half
                                out of the core
Illegal macro after placement   the global placement's database with one   pass         placement stops, exit 1
                                channel memory moved 5 um and no longer
                                fixed, and the placement stage run on it
=============================== ========================================== ============ =======================================

The commands were ``make place-pnc_lane`` after each edit of the flow or the
constraints, ``make equiv-placed-bad-pnc_lane`` for the proof, and for the
last row the placement script run by hand with the environment that the
layout include sets.

The lines that the flow printed:

.. code-block:: text

   constraints: constraints/pnc_lane.sdc does not read cleanly, see the warnings above
   edit_netlist: output scan_out is now a wire
   edit_netlist: INVx1_ASAP7_75t_L drives chw_free and becomes BUFx2_ASAP7_75t_L
   equiv-placed-bad-pnc_lane: PASS, the changed netlist was found different
   timing: the constraints leave gaps, see build/pnc_lane/layout/reports/check_setup_layout.rpt
   place: macro u_chmem.g_layer\[1\].u_sram.u_macro lies outside the core or is not fixed

The reader's warning above the first line named ``scan_enable`` as not found.
For the supply, the grid check named all six memories' VDD pins as
unconnected and the six parts of VDD that they hold as cut off from the rest,
and stopped the stage with its own error before the flow's message.
The changed netlist differed at ``chw_free[0]``. The check report of the fourth
row lists ``chw_free[0]`` and ``chw_free[1]`` as unconstrained endpoints. In
the fifth row the macro placement refused the memory as outside the core,
before any check of the flow ran. With an overlap (the second memory 10 um
east of the first) it refused it in the same way.


Not checked
-----------

* The time of a ``mutants`` step that draws and simulates its mutants. In
  ci-1 it stopped after 136 s, so a passing run will take longer than 8 min
  24 s, by an amount that is not known.
* The supply check's test for a pin on no net. The placement stage connects
  every cell's supply pins by rule before it checks, so only a cell whose pin
  no rule names could reach it, and none of the kit's cells has such a pin.
  The bad input above was caught by the grid check.
* A constraint that matches nothing in the ``func`` mode only reaches the
  layout's check if synthesis lets it through. Synthesis stopped on such a
  line (a ``set_false_path`` from a missing port) in a trial, so the bad input
  above was put in the ``layout`` branch.
