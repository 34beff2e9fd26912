Continuous integration
======================

Every landing runs ``make ci`` through ``.ci/run`` in a fresh clone with an
empty ``build/`` folder. You can run the same command in your own checkout.
It synthesizes all three levels, places the two partitions, proves the
lane's placed netlist equal to its RTL, and runs the sign-off command on the
testbench, the mutants, the coverage and the early checks of every
level. Coverage joined CI at the RTL freeze. The steps run
three at a time, with 4 threads each. Each step prints a line with the time when it
starts and when it ends, and a failing step also prints the end of its log.
The run closes with a table of the steps and the line ``ci: N passed, N
failed``, and it exits non-zero when any step fails.

``.ci/run`` installs NumPy where it is missing and stops at once if
``make``, ``python3``, ``signoff``, ``openroad`` or ``verilator`` is missing.
The tools that run each step are listed in *Tools*, section "Continuous
integration".

CI runs only in ``build/``, because the sign-off configurations read their
files from there. To time a run without touching your own build, clone the
repository and point the clone's ``build`` link at an empty folder. The lock
check looks for the locked limits beside the repository, so the clone needs
them beside it as well.


Steps
-----

========================== ===================================================== ===============================
Step                       What it runs                                          Passes when
========================== ===================================================== ===============================
``model``                  ``python3 model/test_model.py``                       exit 0
``function-LEVEL``         ``signoff run signoff/LEVEL.toml --only               exit 0 (verdict PARTIAL or
                           lock,design,bench``, for all three levels             OPEN)
``mutants``                ``signoff run signoff/mullano_pnc.toml --only         exit 0
                           mutants``
``place-pnc_lane``         ``make place-pnc_lane``: synthesis, floorplan, scan   every stage exits 0
                           swap, power grid, pins, global placement, scan
                           stitch, repair, timing in both modes, picture
``place-pnc_est``          ``make place-pnc_est``, the same stages               every stage exits 0
``equiv-placed-pnc_lane``  ``make equiv-placed-pnc_lane``: the lane's placed     the proof ends in exit 0
                           netlist against its RTL, with scan enable at 0 and
                           the scan outputs left out
``floorplan-pnc_lane``     ``make check-floorplan-pnc_lane                       the lane passes and the turned
                           check-floorplan-bad``                                 memory fails
``early-pnc_lane``,        ``signoff run signoff/LEVEL.toml --early`` on         exit 0
``early-pnc_est``          ``build/LEVEL/layout/6_placed.def``
``early-mullano_pnc``      the partitions' abstracts, the top's synthesis, then  exit 0
                           ``--early`` on the synthesized netlist
``coverage-LEVEL``         ``signoff run signoff/LEVEL.toml --only coverage``,   exit 0 (lines and branches at
                           for all three levels                                  least 90% on every level)
========================== ===================================================== ===============================

Each sign-off step writes to a folder of its own, ``build/signoff/ci_LEVEL``,
``build/signoff/ci_mutants``, ``build/signoff/ci_coverage_LEVEL`` and
``build/signoff/ci_early_LEVEL``, so CI never
overwrites a run that you started by hand. The logs of the steps are in
``build/ci/``. A step whose prerequisite failed does not run and is counted as
failed.

The layout and equivalence targets keep their content-hash stamps. A second
``make ci`` in the same checkout redoes only the stages whose inputs changed,
while the sign-off steps always run again.


Checks in the flow
------------------

The layout stages stop with a non-zero exit on the four faults below, so
``place-pnc_lane`` fails on any of them.

===================================== ==================================================
Fault                                 Where it is caught
===================================== ==================================================
Constraint that matches nothing       every stage that reads the SDC fails on any warning
                                      of the SDC reader, which only warns and drops the
                                      constraint (global placement, placement, timing)
Unconstrained endpoint                the timing stage, in the ``layout`` and ``func``
                                      modes, fails when ``check_setup`` lists anything
Illegal macro                         the floorplan's macro placement refuses an overlap
                                      or a macro outside the core, and the placement
                                      stage fails on a macro that is outside the core,
                                      not fixed or overlapping another
Unconnected supply                    the placement stage fails on a supply pin on no net
                                      and on any part of VDD or VSS that is cut off from
                                      the grid (``check_power_grid``)
===================================== ==================================================

In a trial, synthesis also stopped on a ``set_false_path`` from a port that
does not exist (run record *CI runs*). A line that only the ``layout`` mode
reads reaches the layout's check alone.


Time
----

Run ci-19 (run record *CI runs*) ran ``.ci/run`` from an empty build folder
on release 1.4's commit, while a release run shared the 15-core machine.
``make ci`` took 3 min 44 s. The longest step was ``mutants`` at 133 s, then
the estimator's early run at 92 s. The top's mutation and coverage steps run
the testbench's extra runs as well as its twelve listed runs.


Not run in CI
-------------

* The whole sign-off run of any level, with coverage and the simulation of
  the netlists.
* Clock trees, routing, hold repair, DRC, LVS and IR drop.
* Slack. The placed timing of both partitions is reported in the step's log,
  and a negative slack does not fail CI.
* The top's layout. The top is only synthesized, for its early run.
* The equivalence of the synthesized netlists (``make equiv``) and of the
  estimator's placed netlist.
* The unit testbenches and the simulator's top runs (``make sim``). CI runs
  the top testbench only through the sign-off command.
