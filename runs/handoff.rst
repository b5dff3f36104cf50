Hand-off views
==============

``make lane`` and ``make top top-views`` write the views of both levels from
their final databases (commit 7083fe9 for the top, 4da2619 for the lane).
Each Liberty view was written in a layout session that held its one corner
alone, from a copy of the constraints without ``set_driving_cell``.

====================  ===================================  ====================================
View                  Lane (``build/runoff_lane/``)        Top (``build/runoff/``)
====================  ===================================  ====================================
GDS                   ``final.gds``                        ``final.gds``, lane and cells merged
abstract              ``runoff_lane.lef``, 192.78 x        ``runoff.lef``, 542.7 x 271.35 um,
                      128.52 um, 124 pins, M6 bands open   251 pins
Liberty, SS 0.63 V    ``runoff_lane_slow.lib``             ``runoff_slow.lib``
100 C
Liberty, TT 0.70 V    ``runoff_lane_typical.lib``          ``runoff_typical.lib``
25 C
Liberty, FF 0.77 V    ``runoff_lane_fast.lib``             ``runoff_fast.lib``
0 C
netlist               ``final.v``                          ``final.v`` (lanes as instances)
parasitics            ``final.spef``                       ``final.spef``
constraints           ``final.sdc``                        ``final.sdc``
====================  ===================================  ====================================

The sessions reported the setup slack of the design they modelled (ps)::

    runoff_lane  slow 23.5   typical 235.8   fast 280.9
    runoff       slow 17.8   typical 174.1   fast 237.4

The top reads the lanes' three views in its own sign-off run, and its own
views model the whole block, lanes included, for a level above.
