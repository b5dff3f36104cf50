Cells by purpose and the hold margin
====================================

The top grows from 16,689 cells at synthesis to 26,697 at the end of the
flow, against the specification's ceiling of 28,000, and each lane from
24,523 to 31,015. This record counts where those cells go, on the top's
build of commit 30032c4 and the lane's build of commit 6b1ad28, and derives
the hold repair margin that each level needs. Both levels repair hold at
the fast corner to ``hold_margin`` = 10 ps above the specification's 8 ps
hold uncertainty (``flow/top/settings.tcl`` and ``flow/lane/settings.tcl``).
No flow setting was changed and nothing was rebuilt.

Counting
--------

``scripts/cell_purpose.tcl`` reads one checkpoint and prints the table for
it. You run it once a stage, for example::

    DEF=build/runoff/6_cts.def LANE_LEF=build/runoff_lane/runoff_lane.lef \
      openroad -no_splash -exit scripts/cell_purpose.tcl
    DEF=build/runoff_lane/6_cts.def openroad -no_splash -exit scripts/cell_purpose.tcl

A cell is classed by the instance name prefix that its step gives it
(``hold``, ``clkbuf``, ``rebuffer``, ``remap``, ``load_slew``,
``max_length``, ``input`` and ``output``, and the clock stage's own
``lane_clock_delay`` and ``sram_clock_buffer``). A hold buffer is classed by
what the end of its buffer chain drives: an SRAM pin, a lane pin, an output
port, a register that drives an output port, a flop's scan input, a flop's
data input, or logic ahead of a flop. A repair buffer whose chain begins or
ends at a lane pin is counted as a repeater on the lane buses, which run
over the lanes on the reserved M6 tracks. Taps, fillers, lanes and SRAMs are
counted apart. The final checkpoint adds only fillers to ``8_droute``, so the
last column is also the final count. The synthesis column is read from
``1_floorplan``, which holds the synthesized netlist unchanged.

Top (commit 30032c4)
--------------------

=====================================  =========  =======  =======  ========  ========
Purpose                                synthesis  5_place  6_cts    7_groute  8_droute
=====================================  =========  =======  =======  ========  ========
synthesized logic and flops            16,687     16,653   16,653   16,632    16,632
tie cells                              2          40       40       40        40
port buffers                           0          196      196      192       192
lane bus repeaters                     0          546      546      538       559
timing rebuffering                     0          1,510    1,510    1,535     1,535
setup repair, remapped gates           0          33       33       65        65
slew, capacitance and length repair    0          115      128      128       195
hold, SRAM inputs                      0          0        843      845       846
hold, lane inputs                      0          0        0        0         0
hold, port registers                   0          0        1        5         5
hold, flop scan inputs                 0          0        2,690    3,391     4,483
hold, flop data inputs                 0          0        702      1,003     1,214
hold, logic ahead of a flop            0          0        203      205       206
clock tree buffers                     0          0        717      717       717
clock, lane delay and SRAM leaf        0          0        8        8         8
**cells**                              16,689     19,093   24,270   25,304    26,697
=====================================  =========  =======  =======  ========  ========

Hold repair is the largest addition: 6,754 buffers, 25% of the top's final
count and two thirds of all that the layout adds. Two thirds of them
(4,483) pad the scan path from one flop's output to the next flop's scan
input, and 846 pad the prompt FIFO SRAM inputs. No hold buffer stands at a
lane input, since the worst top path into a lane pin has 72.3 ps of hold
slack at sign-off. The clock tree adds 725 buffers. Its 171 clock gates come
from synthesis, and the layout adds none.

The ``rebuffer`` prefix is shared by two steps at placement. The timing
driven placer keeps the buffers of its last repair (``GPL-1013``, +2.2% of
the lane's area), and the setup repair that follows inserts 394 and removes
308 in the top. The name alone does not separate the two, so they stand in
one row. Resizing adds no cell.

Lane (commit 6b1ad28)
---------------------

=====================================  =========  =======  =======  ========  ========
Purpose                                synthesis  5_place  6_cts    7_groute  8_droute
=====================================  =========  =======  =======  ========  ========
synthesized logic and flops            24,521     24,422   24,293   24,293    24,293
tie cells                              2          33       33       33        33
port buffers                           0          121      121      121       121
timing rebuffering and remapped gates  0          1,106    1,226    1,226     1,226
slew, capacitance and length repair    0          3        3        3         3
hold, SRAM inputs                      0          0        162      291       293
hold, port registers                   0          0        22       32        32
hold, flop scan inputs                 0          0        1,999    2,445     3,397
hold, flop data inputs                 0          0        211      449       586
hold, logic ahead of a flop            0          0        78       139       139
clock tree buffers                     0          0        892      892       892
**cells**                              24,523     25,685   29,040   29,924    31,015
=====================================  =========  =======  =======  ========  ========

Of the lane's 4,447 hold buffers, 3,397 (76%) are on scan paths. The clock
tree adds 892 buffers to 671 clock gates from synthesis.

The detailed route stage adds 1,091 hold buffers to the lane, although its
repair reports 15 endpoints under the margin with a worst slack of +8.8 ps
(``logs/8_droute.log``). The top's stage shows the same (29 endpoints,
1,305 buffers). Why so many buffers serve so few endpoints was not
examined.

Hold margin
-----------

The margin must cover what the flow's own timing misses: the difference
between the flow's final figure and sign-off's extraction, and the
difference between a level judged alone and the flat block. Inside a lane,
sign-off times the lane from its own clock port. The flat run
(``scripts/flat_timing.tcl`` at FF, func mode, on the same final netlists
and SPEF, with every endpoint under 60 ps written out) sees the top's clock
arrival and slew at each lane's clock pin, and the top's launch at each lane
input. Endpoints were paired by name between sign-off's endpoint table at FF
and the flat report, the lane's in each of the four lanes. Hold slack in ps:

=========================================  ===========  ===========
Figure                                     lane         top
=========================================  ===========  ===========
flow, final stage                          +12.3        +13.9
sign-off, worst                            +12.0        +13.4
flat, worst of the level's own endpoints   +12.3        +13.9
endpoints under 25 ps at sign-off, paired  20,504        3,880
flat minus sign-off, least                 -0.7         -1.4
flat minus sign-off, median                +0.4         +0.5
flat minus sign-off, most                  +2.6         +3.1
=========================================  ===========  ===========

The lane's worst path (``u_rotbuf.capture[243]`` to ``capture[241]`` on the
scan input) reads +12.0 ps alone and +12.3 ps in each of the four lanes
flat, because the common clock path is credited back in both. The lane's
input paths are judged alone against the lane's own input budget, and read
+27.6 ps at worst (``mbist_addr[2]`` to ``u_ctrl.test_addr[2]``). Flat, every
one of them is above 60 ps. The lane outputs into the top read +54.9 ps at
sign-off and +56.6 ps flat. The 866 pairs that lose more than 5 ps (down to
-42 ps, on ``scan_out`` and ``rat_tdata``) all have 30.9 ps or more at
sign-off and keep 20.8 ps or more flat.

The margin needed is therefore 0.3 + 0.7 = 1.0 ps for the lane and
0.5 + 1.4 = 1.9 ps for the top. 10 ps is 9.0 ps more than the lane needs and
8.1 ps more than the top needs.

Buffers that a smaller margin saves
-----------------------------------

The lane's ``7_groute`` checkpoint was timed at FF with placement estimates,
before and after removing its 3,356 hold buffers. With them the worst hold
slack is +10.0 ps, as the flow reports. Without them it is -19.8 ps, 2,159
endpoints are under 10 ps, 1,596 under 8 ps and 284 under 0 ps. For 3,216 of
the buffers the end of the chain is one of these endpoints. A chain whose
endpoint starts at or above the margin is not needed, and a chain whose
endpoint starts at slack s is assumed to shrink in proportion to
(margin - s) / (10 - s):

==========  ========================  ======================
Margin      chains no longer needed   buffers kept, estimate
==========  ========================  ======================
10 ps       551                       2,670
8 ps        1,138                     2,066
5 ps        1,899                     1,220
3 ps        2,238                     737
2 ps        2,351                     579
==========  ========================  ======================

At 10 ps the estimate keeps 2,670 buffers where the checkpoint has 3,216,
because the clock tree stage placed its buffers on its own timing. Read
against the 10 ps row, a 3 ps margin keeps about 72% fewer hold buffers.
Scaled to the lane's 4,447 final hold buffers, that is about 3,200 cells a
lane, or 12,800 in the whole block. This is an estimate. Neither level was
rebuilt at another margin, the detailed route stage's additions were not
re-timed, and the top was not re-timed without its hold buffers.

Rebuild at 3 ps
---------------

Both levels were then rebuilt from synthesis to GDS with ``hold_margin`` at
3 ps and nothing else changed (commit 50ca613 with the setting changed,
``make lane top``), and timed by sign-off's slack, electrical and clock
checks and by flat timing. Every check passed. Hold slack stays above the
8 ps uncertainty's own margin of 0 ps by 8.6 ps at both levels, since the
repair lands most endpoints a few picoseconds above the margin.

==============================  ============  ===========
Figure                          10 ps         3 ps
==============================  ============  ===========
lane cells, final               31,015        29,434
lane buffers, final             6,080         4,499
top cells, final                26,697        24,569
top buffers, final              9,960         7,854
cells in the block              150,757       142,305
lane setup, sign-off SS         +36.5         +37.2
lane hold, sign-off FF          +12.0         +8.6
top setup, sign-off SS          +33.8         +22.2
top hold, sign-off FF           +13.4         +8.6
flat func setup SS              +18.0         +11.5
flat func hold FF               +12.3         +8.9
flat shift setup SS             +937.9        +941.3
flat shift hold FF              +15.8         +12.1
==============================  ============  ===========

The margin saved 1,581 cells a lane and 2,128 at the top, 8,452 in the
block, about two thirds of the estimate above. The flat hold at FF (+8.9 ps)
lies 0.3 ps above the lanes' own sign-off figure, inside the 1.9 ps that the
derivation allows for. The top's setup slack fell by 11.6 ps at SS, on the
ratio unit's division as before, and stays above its 15 ps repair margin
at the flow's own timing. The lane's post-route ECO stage found nothing to
repair. The top's detailed routing ended at -1.2 ps of setup at SS (two
endpoints, ``prompt_data[7]`` and ``prompt_data[21]`` of the prompt
pipeline), and its ECO stage resized five cells on those paths, added three
slew repair and two hold buffers, and rerouted 20 nets, which brought the
top to +19.1 ps at the flow's timing with no router violation
(``runs/eco.rst``).

Decision
--------

``hold_margin`` is 3 ps at both levels from commit on. The top ends at
24,569 of its 28,000 cells, which leaves 3,431 for the ECO stage.
