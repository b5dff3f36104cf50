Sign-off from a clean checkout
==============================

``make signoff`` rebuilds both levels from synthesis to GDS, the ECO stage
included, writes the hand-off views, clock reports and pictures, runs the
sign-off command at the lane and then at the top, and then the project's
own checks on the final netlists. Each run below started from a fresh clone
of the commit named, with ``build/`` a link to an empty folder, except where
a run says otherwise. Every run used ``THREADS=8``. The flow gave the same
layouts with 4 and 8 threads.

First run (commit 99ed1c7)
--------------------------

The flow reached GDS at both levels, and flat timing and the floorplan
checks passed. The lane's sign-off run failed on the bench::

    FAIL  design       13 of 14 items passed
          fail files: 1 named files do not exist: tests/cases
    FAIL  bench        0 of 11 items passed
          fail run/test=workload: BENCH FAIL (1 errors in test workload), after:
          ERROR cycle 0: cannot open tests/cases/workload/count.txt

The bench reads its cases from ``tests/cases``, which the reference model
writes (``make cases``) and which is not committed. The target built them
only by way of the CI targets, so a clean checkout had none. The run was
stopped there, and the sign-off target now builds the cases first (commit
6a03931).

Second run (commit 46fcb5f)
---------------------------

This was the first run at a hold repair margin of 3 ps (``cells.rst``). The
flow reached GDS again, and the top's ECO stage repaired a -1.2 ps setup miss
that detailed routing had left (``eco.rst``). The sign-off command could not
build the bench::

    ERROR bench        the RTL does not elaborate: %Error: sim/fakeram_256x64.sv:3:10:
                       Cannot find include file: 'tb/runoff_tb_pkg.svh'

Commit 6a03931 had taken the SRAM model's new checks without the package
file that they include. The file was added (commit cbe1739) and the run was
stopped.

Third run (commit cbe1739, layout of the second run)
----------------------------------------------------

The clone of the second run was brought to commit cbe1739, which changed no
input of the layout, so make redid no stage and went straight to the checks,
with ``--record``. Both levels gave SIGNOFF PASS (lane 28 checks, top 29),
and their figures were recorded in ``runs/signoff.csv`` (commit 1b7a889).
Two of the project's checks failed:

- The scan flush stopped at compilation at both levels
  (``sim/fakeram_256x64.sv:68: error: no class or package is named
  runoff_pkg``), because the SRAM model now reads the ring layout from the
  RTL package, which the flush's file list left out. The list now holds it
  (commit d84d664), and both flushes passed on that run's netlists.
- The memory test ran only on the fault-free model. A model with one
  stuck bit (``sim/fakeram_256x64_stuck.sv``) now runs in the target as well,
  and the check passes only when the test reports that SRAM (commit
  6fd96f9). On the netlists of this run it did.

The other checks passed: reset, memory test, shares, power ratios, word
lengths, flat timing and the floorplan checks.

Fourth run (commit 6fd96f9): signed off
---------------------------------------

A fresh clone of commit 6fd96f9 in an empty build folder, ``make signoff
THREADS=8 SIGNOFF_JOBS=12``. The flow built both levels from synthesis to
GDS. The lane's ECO stage found nothing to repair, and the top's repaired
the same -1.2 ps setup miss as in the second run, with 5 cells added,
8 resized and 20 nets rerouted (``eco.rst``). The hand-off views, clock
reports, pictures, flat timing and floorplan checks followed, then the
sign-off command at both levels, whose last lines were::

    PASS  mutants      2 of 2 items passed, 799 s
    PASS  ir           2 of 2 items passed, 824 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS runoff_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1763 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS runoff: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared every main figure with ``runs/signoff.csv``, which
the third run had written, and found them equal: the layouts of the two runs
are the same. The figures, against the last whole runs at a hold margin of
10 ps (lane of commit 6b1ad28, top of commit 30032c4):

=======================================  ===============  ===============
Figure                                   Before           Signed off
=======================================  ===============  ===============
lane verdict                             OPEN (mutants)   PASS
lane setup, func SS                      +36.5 ps         +37.2 ps
lane hold, func FF                       +12.0 ps         +8.6 ps
lane shift setup, SS                     +4,169 ps        +4,178 ps
lane placed cells, utilization           31,015, 56.1%    29,434, 55.6%
lane power, workload                     20.9 mW          20.8 mW
lane IR drop, VDD and VSS                0.49%, 0.47%     0.50%, 0.49%
lane mutants, control                    24 of 30, 19     26 of 30, 19
top verdict                              OPEN (levels)    PASS
top setup, func SS                       +33.8 ps         +22.2 ps
top hold, func FF                        +13.4 ps         +8.6 ps
top shift setup, SS                      +939 ps          +942 ps
top placed cells                         26,697           24,569
top power, workload, lanes included      98.0 mW          97.3 mW
top IR drop, VDD and VSS                 1.44%, 1.51%     1.44%, 1.50%
top mutants, control                     26 of 30, 15     26 of 30, 16
flat timing, func setup SS / hold FF     +18.0 / +12.3    +11.5 / +8.9
flat timing, shift setup SS / hold FF    +937.9 / +15.8   +941.3 / +12.1
=======================================  ===============  ===============

DRC ran on 52 of the lane's 260 windows and 308 of the top's 1,540, with
19,722 and 327,578 markers in the 12 and 17 rules that stock blocks also
break, which are not judged. The kit has no LVS deck, so LVS traced the
GDS's metal to the cells' pins. The SRAM has a typical view only and no
layout, so its timing, power and IR figures are estimates.
