Post-route ECO
==============

The ECO stage (``flow/common/eco.tcl``, ``make eco-lane`` and ``make
eco-top``) runs on the routed database of each level after detailed routing.
This record keeps every run of it that changed or tested something.

Trial on the routed lane
------------------------

The stage was first run by hand on the lane's routed database of commit
6b1ad28, whose extracted hold slack at FF is +12.3 ps. With the settings'
margins of 0 ps nothing missed, and the stage wrote the checkpoint unchanged::

    eco: fast setup 280.8 ps, hold 12.3 ps
    eco: slew 0, capacitance 0, fanout 0 violations
    eco: nothing violates, no change

A second round with a trial hold margin of 14 ps (``ECO_HOLD_MARGIN=14``)
exercised the repair and the incremental routing on 127 endpoints::

    eco: 1075 cells added, 383 resized, 0 removed, 0 moved, 2910 nets rerouted, 0 router violations
    eco: fast setup 280.9 ps, hold 14.7 ps

The detailed router closed the 42 spacing and short markers of its first
pass in two more passes. The trial database was not kept.

Top at the 3 ps hold margin
---------------------------

In the rebuild at a hold margin of 3 ps (``runs/cells.rst``, commit 50ca613
with the setting changed), the top's detailed route stage ended at
-1.2 ps of setup at SS after its own repair and reroute. The ECO stage found
two setup endpoints, both registers of the prompt pipeline
(``prompt_data[7]`` and ``prompt_data[21]``), and no slew, capacitance or
fanout miss::

    eco: slow setup -1.2 ps, hold 26.5 ps
    eco: fast setup 227.4 ps, hold 9.1 ps
    eco: 5 cells added, 8 resized, 0 removed, 0 moved, 20 nets rerouted, 0 router violations
    eco: slow setup 19.1 ps, hold 26.4 ps

The design repair added three buffers on nets into the lanes and resized
three cells, setup repair resized five cells (three of them to a faster
threshold voltage) and hold repair added two buffers. Sign-off then read
+22.2 ps of setup at SS and +8.6 ps of hold at FF at the top. The lane's
stage in the same build found nothing to repair.
