Releases
========

Release 1.4
-----------

Release 1.4 is commit 198df7b. Its constraints derate the SRAM's setup and
hold checks by 10% at every corner as well as its delays
(``sram_derate.rst``). Its lanes are release 1.2's routed lane, which the
post-route repair on the new constraints left unchanged, with its netlist,
parasitics and timing views written again; its top is release 1.3's
functional ECO of release 1.2's routed top, patched from synthesis on the
new constraints, with two hold cells swapped for faster ones by the
post-route repair. One ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 198df7b, with an empty
build folder and no folder of locked files beside it, rebuilt release 1.2,
repaired the lane, patched and repaired the top and ran sign-off at both
levels and grades and every own check, in 2 hours 6 minutes, and ended::

  signoff steps: all passed

=====  =====  ======================================================================
Grade  Level  Verdict (run with ``--record``)
=====  =====  ======================================================================
1.0    lane   ``SIGNOFF PASS runoff_lane: 27 passed; not applicable: lock, frozen,
              antenna, rebuilt, levels, faults, record``
1.0    top    ``SIGNOFF PASS runoff: 29 passed; not applicable: lock, antenna, rebuilt,
              faults, record``
1.1    lane   ``SIGNOFF PASS runoff_lane_1p1ghz: 27 passed; not applicable: lock,
              frozen, antenna, rebuilt, levels, faults, record``
1.1    top    ``SIGNOFF PASS runoff_1p1ghz: 29 passed; not applicable: lock, antenna,
              rebuilt, faults, record``
=====  =====  ======================================================================

On that run's build, the sign-off command was run again at each level and
grade with the release bars (``signoff run signoff/NAME.toml --release``,
each with its own ``--out`` under ``build/release``), comparing every
figure with ``runs/signoff.csv`` as the run recorded it. Nothing is
pending.

=====  =====  ======================================================================
Grade  Level  Verdict (``--release``)
=====  =====  ======================================================================
1.0    lane   ``SIGNOFF PASS runoff_lane: 28 passed; not applicable: lock, frozen,
              antenna, rebuilt, levels, faults``
1.0    top    ``SIGNOFF PASS runoff: 30 passed; not applicable: lock, antenna,
              rebuilt, faults``
1.1    lane   ``SIGNOFF PASS runoff_lane_1p1ghz: 28 passed; not applicable: lock,
              frozen, antenna, rebuilt, levels, faults``
1.1    top    ``SIGNOFF PASS runoff_1p1ghz: 30 passed; not applicable: lock,
              antenna, rebuilt, faults``
=====  =====  ======================================================================

The record check compared 18 figures at the lane and 19 at the top, at
each grade, and passed; the levels check of each top found the lane's run
at the same grade passing. The lock check does not apply in a clone that
stands alone; ``signoff lock`` in the working copy gave ``LOCK PASS``.

At the top the frozen check against the rebuilt start counted 144 added, 15 removed, 5 resized, 3 moved, 311 nets rerouted,
and passed with the 35 names of the configurations' ``except`` lists.
Equivalence of the patched netlist with the new synthesis and with the RTL,
and the gate-level runs of the bench on both netlists, passed at both
grades.

The start's own sign-off timing and wiring, read with release 1.2's lane
and constraints, equalled release 1.2's record (``scripts/start_check.py``)::

  start check: 1p0ghz cell_area_um2 3821.33 against 3821.33: equal
  start check: 1p0ghz wire_length_um 292187 against 292187: equal
  start check: 1p0ghz setup_slack_ns 0.115392 against 0.115392: equal
  start check: 1p0ghz hold_slack_ns 0.004843 against 0.004843: equal
  start check: 1p1ghz cell_area_um2 3821.33 against 3821.33: equal
  start check: 1p1ghz wire_length_um 292187 against 292187: equal
  start check: 1p1ghz setup_slack_ns 0.024392 against 0.024392: equal
  start check: 1p1ghz hold_slack_ns 0.004843 against 0.004843: equal
  start check: PASS, the start equals release 1.2

Every own check passed: the scan flush of all 20 chains of the top and the
lane's, the shares (6,033 scan flops at the top, 98.2% of flops gated,
1.4% SLVT), word lengths, the four-state reset, the memory test of the
final netlists with and without a stuck bit, the floorplan checks, flat
timing in both modes at both grades, and the power ratios at 1,000 ps and
909 ps (``POWER_RATIOS PASS`` at each). Flat timing::

  1p0ghz: flat timing: func slow setup_wns_ps 97.1, setup_tns_ps 0.0, hold_wns_ps 19.0, hold_tns_ps 0.0
  1p0ghz: flat timing: func fast setup_wns_ps 286.6, setup_tns_ps 0.0, hold_wns_ps 4.8, hold_tns_ps 0.0
  1p0ghz: flat timing: shift slow setup_wns_ps 944.3, setup_tns_ps 0.0, hold_wns_ps 40.4, hold_tns_ps 0.0
  1p0ghz: flat timing: shift fast setup_wns_ps 971.3, setup_tns_ps 0.0, hold_wns_ps 15.2, hold_tns_ps 0.0
  1p1ghz: flat timing: func slow setup_wns_ps 6.1, setup_tns_ps 0.0, hold_wns_ps 19.0, hold_tns_ps 0.0
  1p1ghz: flat timing: func fast setup_wns_ps 195.6, setup_tns_ps 0.0, hold_wns_ps 4.8, hold_tns_ps 0.0
  1p1ghz: flat timing: shift slow setup_wns_ps 853.3, setup_tns_ps 0.0, hold_wns_ps 40.4, hold_tns_ps 0.0
  1p1ghz: flat timing: shift fast setup_wns_ps 880.3, setup_tns_ps 0.0, hold_wns_ps 15.2, hold_tns_ps 0.0

The clock report of the final databases (``make clock-report``)::

  clock tree of runoff at final: 6039 registers, 4 SRAMs, 353 port registers
  slow  insertion delay: mean 452.1 ps, register arrivals 439.1 to 469.7 ps (skew 30.5 ps), early to late 406.2 to 501.4 ps
  slow  SRAM clock pins: 55.2 to 96.8 ps from the register mean
  slow  block clock pins: -234.1 to -233.6 ps from the register mean, before the blocks' own delay
  slow  port registers: worst -10.4 ps from the mean (u_ratio_unit.u_out.taken$_DFF_P_), 0 beyond 30 ps
  fast  insertion delay: mean 273.9 ps, register arrivals 263.0 to 285.0 ps (skew 22.1 ps), early to late 245.9 to 305.2 ps
  fast  SRAM clock pins: 45.9 to 72.6 ps from the register mean
  fast  block clock pins: -134.3 to -133.9 ps from the register mean, before the blocks' own delay
  fast  port registers: worst 7.5 ps from the mean (u_ratio_unit.u_out.rat_tvalid$_DFF_P_), 0 beyond 30 ps
  clock tree of runoff_lane at final: 5788 registers, 12 SRAMs, 119 port registers
  slow  insertion delay: mean 256.8 ps, register arrivals 250.7 to 266.3 ps (skew 15.6 ps), early to late 225.6 to 290.1 ps
  slow  SRAM clock pins: -1.3 to 7.9 ps from the register mean
  slow  port registers: worst 7.4 ps from the mean (u_ctrl.busy$_SDFF_PP0_), 0 beyond 30 ps
  fast  insertion delay: mean 146.9 ps, register arrivals 140.3 to 156.6 ps (skew 16.2 ps), early to late 127.9 to 168.0 ps
  fast  SRAM clock pins: 0.1 to 10.3 ps from the register mean
  fast  port registers: worst 6.2 ps from the mean (u_ctrl.bin_valid$_SDFF_PP0_), 0 beyond 30 ps

``scripts/port_logic.py`` on the final top netlist, the source of the
interface's list of inputs that pass through logic::

  port logic: 191 input bits of runoff in runoff/final.v
  port logic: img_tvalid ends at 9 register or macro pins: \prm_tready$_DFF_P_/D, \u_ingress.count[0]$_DFF_P_/D, \u_ingress.count[1]$_DFF_P_/D, \u_ingress.g_entry[0].u_gate.u_icg/ENA, \u_ingress.g_entry[1].u_gate.u_icg/ENA, \u_ingress.img_tready$_DFF_P_/D, \u_ingress.valid_seen$_SDFF_PP0_/D, \u_ingress.write_pointer$_DFFE_PP_/D, \u_mbist.state[0]$_DFFE_PP_/D
  port logic: prm_tvalid ends at 6 register or macro pins: \prm_tready$_DFF_P_/D, \prompt_seen$_SDFF_PP0_/D, \prompt_valid$_SDFF_PP0_/D, \u_ingress.img_tready$_DFF_P_/D, \u_mbist.state[0]$_DFFE_PP_/D, \u_prompt_gate.u_icg/ENA
  port logic: rat_tready ends at 3 register or macro pins: \u_ratio_unit.u_out.taken$_DFF_P_/D, \u_ratio_unit.u_out.u_port_gate.u_icg/ENA, \u_ratio_unit.u_out.u_track_gate.u_icg/ENA
  port logic: 186 input bits reach only registers, 5 reach logic first

Earlier runs of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Commit b5d84bf (the derate and the lane's repair): the flat timing at
  1.1 GHz missed by 3.0 ps on ``img_tvalid`` to ``img_tready``
  (``sram_derate.rst``); the run was stopped after the lane's sign-off
  had started. Commit dfeab32 lets the post-route repair swap hold cells.
- Commit dfeab32: four own checks of the first wave failed at once on
  cell models that two of them, writing one temporary file side by side,
  had left without the cells (``no module ... is named
  SDFHx1_ASAP7_75t_L``), and the power ratios at 1.0 GHz failed on the
  same file; commit 0597f6d writes it atomically. The four checks, run
  again by hand with that fix on the same build, passed. The top's
  sign-off at 1.0 GHz gave ``SIGNOFF FAIL runoff (not signed off): 28
  passed; failed: frozen``: the ECO had legalized ``img_tready``'s wider
  cell one site aside, and commit 198df7b names it with the other two
  registers that gain a clear; the frozen check alone, run again on that
  build with it, passed. During the top's 1.1 GHz sign-off, which ran
  beside the run above, the machine's memory limit killed one Python
  process (kernel log, 01:07), and the run was then stopped to leave the
  memory to the run above, whose every step passed.
- A clean run of commit 0597f6d was stopped in its functional ECO stage
  when the frozen check's failure above was found.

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
memory holds them; release 1.4's run was the first whole run with those
waves. The release runs (``--release``) of release 1.3 were not made.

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
