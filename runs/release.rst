Releases
========

Release 1.3
-----------

Release 1.3 is commit 2378b02. Its top is release 1.2's routed top with a
functional ECO for four findings (``function_eco.rst``), and its lanes are
release 1.2's, from the rebuild of that release that ``make start`` makes.
One ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` from a
fresh clone of commit 2378b02, with an empty build folder and no folder of
locked files beside it, rebuilt release 1.2, patched the top and ran
sign-off at both levels and grades and every own check, in 3 hours 43
minutes. The top's run at 1.0 GHz was killed by the machine's memory limit
at 14:26, after 22 of its checks had passed, while the top's 1.1 GHz run
and the power ratios ran beside it; the make ended with ``signoff steps
that failed: signoff run signoff/runoff.toml -j 6 --record --out
build/signoff/runoff`` and every other step passed. The same command was
then run again on the same build, alone:

=====  =====  ======================================================================
Grade  Level  Verdict (run with ``--record``)
=====  =====  ======================================================================
1.0    lane   ``SIGNOFF PASS runoff_lane: 27 passed; not applicable: lock, frozen,
              antenna, rebuilt, levels, faults, record``
1.0    top    ``SIGNOFF PASS runoff: 29 passed; not applicable: lock, antenna, rebuilt,
              faults, record`` (second run)
1.1    lane   ``SIGNOFF PASS runoff_lane_1p1ghz: 27 passed; not applicable: lock,
              frozen, antenna, rebuilt, levels, faults, record``
1.1    top    ``SIGNOFF PASS runoff_1p1ghz: 29 passed; not applicable: lock, antenna,
              rebuilt, faults, record``
=====  =====  ======================================================================

At the top the frozen check against the rebuilt start counted 166 cells
added, 15 removed, 3 resized and 2 moved, and 317 nets rerouted, and passed
with the 34 names of the configurations' ``except`` lists. Equivalence of
the patched netlist with the new synthesis and with the RTL, and the
gate-level runs of the bench on both netlists from three random starts and
from all ones (the findings' runs among them), passed at both grades.

The start's own sign-off timing and wiring at both grades equalled release
1.2's record (``scripts/start_check.py``)::

  start check: 1p0ghz setup_slack_ns 0.115392 against 0.115392: equal
  start check: 1p1ghz setup_slack_ns 0.024392 against 0.024392: equal
  start check: 1p1ghz wire_length_um 292187 against 292187: equal
  start check: PASS, the start equals release 1.2

Every own check passed: the scan flush of all 20 chains of the top and the
lane's, the shares (6,033 scan flops at the top, 98.2% of flops gated,
1.6% SLVT), word lengths, the four-state reset, the memory test of the
final netlists with and without a stuck bit, the floorplan checks, flat
timing in both modes at both grades, and the power ratios at 1,000 ps and
909 ps (``POWER_RATIOS PASS`` at each).

Commit 3f671cb changes only the Makefile: it runs each grade's top run in a
wave of its own beside that grade's power ratios, so that the machine's
memory holds them. No whole run of that commit has been made. The release
runs (``--release``) at both grades and levels on this build have not been
made either, and ``runs/signoff.csv`` holds the rows that the runs above
recorded.

Earlier runs of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a fresh clone of commit 3bc2cfc was stopped by hand
once the top's 1.0 GHz run had failed its clocks check::

  FAIL  clocks       8 of 10 items passed, 1665 s
          fail slew/func/TT: 85.596 ps (at most 60), u_ingress.view_beat[10]$_DFF_P_/CLK; 13 of 6039 pins over
          fail slew/shift/TT: 85.596 ps (at most 60), u_ingress.view_beat[10]$_DFF_P_/CLK; 13 of 6039 pins over

The lane had passed at both grades, the own checks of the first wave had
passed, and 22 other checks of the top had passed. The new clock gate of
the view counter drove its 13 flops unbuffered; commit 2378b02 buffers it
as the tree buffers the existing gates (``function_eco.rst``, Clock of the
new registers). On that commit the frozen and clocks checks alone, run on a
copy of the stopped run's build with the new ECO, passed (clock slew
37.8 ps) before the run above.

The first clean run, of commit f66c278, gave SIGNOFF PASS at the lane at
both grades and failed three checks of the top at both grades, parasitics,
power and IR:

=====  =====  ======================================================================
Grade  Level  Verdict (run with ``--record``)
=====  =====  ======================================================================
1.0    top    ``SIGNOFF FAIL runoff (not signed off): 26 passed; failed: power, ir,
              parasitics; not applicable: lock, antenna, rebuilt, faults, record``
1.1    top    ``SIGNOFF FAIL runoff_1p1ghz (not signed off): 26 passed; failed: power,
              ir, parasitics; not applicable: lock, antenna, rebuilt, faults, record``
=====  =====  ======================================================================

The new flops' bracketed names stood unescaped in the DEF, and sign-off's
extraction named their 29 nets apart from the netlist; commit 991ee00
fixes the names. The missing nets included the view counter's gated
clock, so that run read 58.6 ps of clock slew where 85.6 ps stood. Two
own checks failed in the same run, the scan flush (``scan_out[16]:
broken, chain passes prm_tready$_DFF_P_ (DFFASRHQNx1_ASAP7_75t_L, pin
QN)``) and the shares check (``missed: 3 flops not scan flops``): they did
not know the scan multiplexer that the ECO puts before each register that
gains an asynchronous clear. Commit 224e7d9 teaches both that structure.

Release 1.2
-----------

Release 1.2 is commit cbee919: the design at commit e246281 at two speed
grades, 1.0 GHz and 1.1 GHz, signed off with one layout by run 3 of ``make
signoff`` from a clean checkout of that commit (``speed_grade.rst``), with
the sign-off configuration of commit 96310b4 (below), which its release
runs used. It has the RTL, pins,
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
