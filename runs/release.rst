Releases
========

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
