Hand-off views
==============

``make handoff`` wrote the views of both levels from their final databases
in the signed-off run of release 1.1 at commit 2239f49
(``hold_recovery.rst``), into
``build/handoff/runoff_lane/`` and ``build/handoff/runoff/``. None of them is
committed. Each Liberty view was written in a layout session that held its
one corner alone, from a copy of the constraints without
``set_driving_cell``. Each SDC was written by a session that read the mode's
constraints on the final database, so that the budgets counted from the
mean register arrival stand as numbers.

====================  ===================================  ====================================
View                  Lane                                 Top
====================  ===================================  ====================================
GDS                   ``runoff_lane.gds``                  ``runoff.gds``, lane and cells merged
abstract              ``runoff_lane.lef``, 192.78 x        ``runoff.lef``, 542.7 x 271.35 um,
                      128.52 um, 124 pins, M6 bands open   251 pins
Liberty, SS 0.63 V    ``runoff_lane_slow.lib``             ``runoff_slow.lib``
100 C
Liberty, TT 0.70 V    ``runoff_lane_typical.lib``          ``runoff_typical.lib``
25 C
Liberty, FF 0.77 V    ``runoff_lane_fast.lib``             ``runoff_fast.lib``
0 C
netlist               ``runoff_lane.v``                    ``runoff.v`` (lanes as instances)
parasitics            ``runoff_lane_{slow,typical,fast}``  ``runoff_{slow,typical,fast}.spef``
                      ``.spef``
constraints           ``runoff_lane_func.sdc``,            ``runoff_func.sdc``,
                      ``runoff_lane_shift.sdc``            ``runoff_shift.sdc``
====================  ===================================  ====================================

The kit's extraction rules have one corner, so the three SPEF files of a
level are equal. The sessions reported the setup slack of the design they
modelled (ps)::

    runoff_lane  slow 37.3   typical 217.0   fast 274.3
    runoff       slow 26.6   typical 154.1   fast 222.3

The top reads the lanes' three views in its own sign-off run, and its own
views model the whole block, lanes included, for a level above.

Release 1.0 (commit 6fd96f9) wrote the same views, with the same outlines
and pins, and reported 22.4, 235.2 and 282.5 ps for the lane and 23.2,
162.3 and 225.7 ps for the top.
