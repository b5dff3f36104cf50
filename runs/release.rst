Releases
========

Release 1.2
-----------

Release 1.2 is the design at commit e246281 at two speed grades, 1.0 GHz
and 1.1 GHz, signed off with one layout by run 3 of ``make signoff`` from a
clean checkout of that commit (``speed_grade.rst``), with the sign-off
configuration of commit 96310b4 (below). It has the RTL, pins,
outlines, SRAMs, floorplan and scan chains of release 1.1, and a layout
built at 909 ps. On that run's build, the sign-off command was run again at
each level and grade with the release bars (``signoff run
signoff/NAME.toml --release``), comparing every figure with
``runs/signoff.csv`` as run 3 recorded it. Nothing is pending.

=====  =====  ======================================================================
Grade  Level  Verdict
=====  =====  ======================================================================
1.0    lane   ``SIGNOFF PASS runoff_lane: 28 passed; not applicable: lock, frozen,
              antenna, rebuilt, levels, faults``
1.0    top    ``SIGNOFF PASS runoff: 29 passed; not applicable: lock, frozen, antenna,
              rebuilt, faults``
1.1    lane   ``SIGNOFF PASS runoff_lane_1p1ghz: 28 passed; not applicable: lock,
              frozen, antenna, rebuilt, levels, faults``
1.1    top    ``SIGNOFF PASS runoff_1p1ghz: 29 passed; not applicable: lock, frozen,
              antenna, rebuilt, faults``
=====  =====  ======================================================================

The record check compared 16 figures at the lane and 17 at the top, at each
grade, with the rows of its own
configuration in ``runs/signoff.csv`` and passed, and the levels check of
each top found the lane's run at the same grade passing. The lock check
does not apply in a clone that stands alone, since it compares the
project's copies of the limits with the locked originals outside the
repository; ``signoff lock`` in the working copy, whose limits files are
those of commit e246281, gave ``LOCK PASS`` (0 of 7 locked files missing or
changed). The other checks that do not apply are those of release 1.0, for the same
reasons (below). The release runs of the top at 1.0 GHz before the one above did not pass:

- The first was stopped by the machine's memory limit while four sign-off
  runs and two simulations ran at once; a second was stopped on purpose
  for the same reason.
- The third, with the configuration of commit e246281, gave ``SIGNOFF FAIL
  runoff: 27 passed; failed: ir, record``. The top's configuration at
  1.0 GHz named no run of the lane, so sign-off counted each lane with the
  power of the lane's latest run, which by then was the 1.1 GHz grade's
  (22.8 mW in place of 20.75 mW). The top then read 104.71 mW in the
  workload, against 96.52 mW recorded, and 1.645% of VSS drop, against its
  1.6% share at 1.0 GHz. In run 3 the top's 1.0 GHz run came before the
  lane's 1.1 GHz run, and so took the lane's 1.0 GHz power. Commit 96310b4
  names the lane's 1.0 GHz run in the configuration, as the 1.1 GHz
  configuration already did, and the run above used it.

Release 1.1 (commit 2239f49) and release 1.0 (commit 6fd96f9, below) are
unchanged at their commits, and build with the same command there; they
were not signed off again for this release. Release 1.1's layout was
rebuilt from its commit to measure its power at 909 ps
(``speed_grade.rst``, Cost).

Release 1.1
-----------

Release 1.1 is the design at commit 2239f49, signed off by run 3 of
``make signoff`` from a clean checkout of that commit
(``hold_recovery.rst``). It has the RTL, constraints, pins and outlines of
release 1.0 and a layout with far fewer hold cells. On that run's build,
the sign-off command was run again at each level with the release bars
(``signoff run signoff/NAME.toml --release``), comparing every figure with
``runs/signoff.csv`` as run 3 recorded it. Nothing is pending.

=====  ======================================================================
Level  Verdict
=====  ======================================================================
lane   ``SIGNOFF PASS runoff_lane: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
top    ``SIGNOFF PASS runoff: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``
=====  ======================================================================

The record check compared 18 figures at the lane and 19 at the top with
``runs/signoff.csv`` and passed, and the levels check found the lane's own
run passing. The checks that do not apply are those of release 1.0, for
the same reasons (below).

Release 1.0 (commit 6fd96f9, below) is unchanged at its commit, and builds
with the same command there; it was not built again for this release.

Release 1.0
-----------

Release 1.0 is the design at commit 6fd96f9, signed off by the run of
``make signoff`` from a clean checkout of that commit (``signoff_clean.rst``).
On that run's build, the sign-off command was run again at each level with
the release bars (``signoff run signoff/NAME.toml --release``), under which
nothing may be open and every figure is compared with ``runs/signoff.csv``.
Nothing was open and nothing is pending.

=====  ======================================================================
Level  Verdict
=====  ======================================================================
lane   ``SIGNOFF PASS runoff_lane: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
top    ``SIGNOFF PASS runoff: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``
=====  ======================================================================

The checks that do not apply have nothing to judge: no ECO configuration
freezes the layout, the kit has no antenna rules, no committed view is
compared with a rebuilt one, the project lists no planted fault, and the
lane holds no hardened block. The record check compared 18 figures at the
lane and 19 at the top with ``runs/signoff.csv`` and found them within 2%.
A run of each level with ``--record`` on the same build then wrote the file
again (``SIGNOFF PASS runoff_lane: 28 passed`` and ``SIGNOFF PASS runoff: 29
passed``, the record check not applying to a run that writes it), and left
it unchanged.

What the release holds, and where the figures stand:

- the RTL, frozen at commit 7e62599, with its testbench, model and cases;
- the layouts of both levels, rebuilt by ``make signoff`` (``flow/``), and
  the hand-off views that ``make handoff`` writes (``handoff.rst``);
- the power of the three workloads and the IR maps (``power.rst``);
- the memory test of the final netlists, passing and reporting a stuck bit
  (``scan.rst``);
- the integration notes (``doc/integration.rst``).

The estimates that remain are those of the SRAM: a typical timing view
only, no layout, and power by the specification's rule.

The README's commands were run as written from fresh clones: ``make signoff``
(which makes ``lane``, ``top``, ``top-views``, ``handoff``, the clock reports,
pictures, flat timing and floorplan checks), ``make ir-maps`` on its build,
and ``.ci/run`` (``make ci``) with an empty home folder and a default path.
The repository names no path outside itself but the installed tools and the
kit under ``$FLOW_HOME``.
