Hold recovery
=============

Release 1.0 meets hold at the FF corner in both modes with 8 ps of
uncertainty and the flow's 3 ps repair margin, but hold buffers are a large
part of what the layout adds at both levels. This record finds where those
buffers go and why, removes those that the design does not need, and
compares release 1.1 with 1.0. No RTL or function changed.

Diagnosis of release 1.0
------------------------

The run examined is the 1.0 build of commit 6fd96f9. Nothing was rebuilt
and no flow setting was changed. ``scripts/cell_purpose.tcl`` counted the
cells of each checkpoint, and ``scripts/hold_diagnosis.tcl`` produced the
other figures from the same checkpoints. You run the second script in the
layout tool with the environment of a stage script (``DESIGN``,
``RESULTS``, ``SDC``, and ``LANE_LIB`` at the top) and choose its part with
``ANALYSIS``, for example::

    ANALYSIS=scan MODE=shift SDC=constraints/runoff_lane_shift.sdc \
      DESIGN=runoff_lane RESULTS=build/runoff_lane OUT=build/hold_diagnosis ...
    ANALYSIS=padding SDC=constraints/runoff_func.sdc DESIGN=runoff \
      RESULTS=build/runoff LANE_LIB=build/runoff_lane/runoff_lane_slow.lib ...
    ANALYSIS=cells ...

Every figure is taken at the FF corner alone. Sign-off was not run.

Hold buffers by stage
~~~~~~~~~~~~~~~~~~~~~

A hold buffer is named ``hold`` and a number by the repair. Buffers were
assigned to a stage by comparing the names of consecutive checkpoints, and
the ends under the margin are those that the stage's repair reported.
"Ends padded" counts the end pins behind the buffers of a stage whose
repair reported no end under the margin, or far fewer than it buffered.

Lane:

==========  ===========  ===========  ======================  ===========
Stage       Buffers      Buffers in   Ends under the margin   Ends padded
            added        total        (repair's count)
==========  ===========  ===========  ======================  ===========
6_cts       1,430        1,430        12 and 514              none
7_groute    1,015        2,445        0                       999
8_droute    421          2,866        0                       421
9_eco       0            2,866        0                       0
==========  ===========  ===========  ======================  ===========

Top:

==========  ===========  ===========  ======================  ===========
Stage       Buffers      Buffers in   Ends under the margin   Ends padded
            added        total        (repair's count)
==========  ===========  ===========  ======================  ===========
6_cts       2,741        2,741        14 and 944              none
7_groute    1,399        4,140        53 and 14               1,465
8_droute    653          4,793        9                       640
9_eco       2            4,795        0                       2
==========  ===========  ===========  ======================  ===========

The first figure at 6_cts (and the 53 at the top's 7_groute) counts hold
ends that setup repair broke and mended in the same step. The routing
stages add 1,436 buffers to each lane and 2,054 to the top, and all but a
few dozen of them pad ends that already met the margin. The lane's
repair logs count 1,139 such ends at 7_groute and 551 at 8_droute, and the
worst hold slack at each of these stages rises from 4.2 to 7.1 ps and from
6.9 to 8.9 ps. The lane's stage reports (``reports/cts.rpt``,
``groute.rpt`` and ``droute.rpt``) show the same climb::

    hold_wns_ps_fast 5.3
    hold_wns_ps_fast 7.1
    hold_wns_ps_fast 8.9

Hold buffers by what they drive, from ``scripts/cell_purpose.tcl``
(9_eco and final are equal):

==========================  =======  ========  ========  =======  ========  ========
Hold buffers by load        Lane                         Top
--------------------------  ---------------------------  ---------------------------
                            6_cts    7_groute  8_droute  6_cts    7_groute  8_droute
==========================  =======  ========  ========  =======  ========  ========
flop scan inputs            1,019    1,748     2,124     1,215    2,136     2,745
flop data inputs            193      354       387       682      1,155     1,198
SRAM inputs                 135      217       227       642      604       605
logic ahead of a flop       61       102       104       200      242       242
port registers and ports    22       24        24        2        3         3
**total**                   1,430    2,445     2,866     2,741    4,140     4,793
==========================  =======  ========  ========  =======  ========  ========

The counts in the cells record were taken at a 10 ps margin on earlier
builds (4,447 hold buffers in the lane, 6,754 in the top). At 3 ps the lane
holds 2,866 and the top 4,795, and scan inputs still take three quarters of
the lane's and 57% of the top's.

Every cell of 1.0 by purpose and stage, from ``scripts/cell_purpose.tcl``
at the 3 ps margin (9_eco equals final). A hold cell's class is the first
load that its chain reaches:

====================================  ========  ========  ========  ========  ========  ========  ========  ========
Purpose                               Lane                                    Top
------------------------------------  --------------------------------------  --------------------------------------
\                                     5_place   6_cts     7_groute  8_droute  5_place   6_cts     7_groute  8_droute
====================================  ========  ========  ========  ========  ========  ========  ========  ========
synthesis                             24,422    24,293    24,293    24,293    16,604    16,592    16,592    16,592
port buffer                           121       121       121       121       195       187       187       187
lane bus repeater                     0         0         0         0         490       464       464       487
slew, capacitance and length repair   3         3         3         3         87        98        98        219
timing rebuffering                    1,106     1,105     1,105     1,105     1,421     1,389     1,389     1,389
setup repair, remapped gate           0         121       121       121       60        83        83        83
hold, SRAM input                      0         135       217       227       0         642       604       605
hold, output port or port register    0         22        24        24        0         2         3         3
hold, flop scan input                 0         1,019     1,748     2,124     0         1,215     2,136     2,745
hold, flop data input                 0         193       354       387       0         682       1,155     1,198
hold, logic ahead of a flop           0         61        102       104       0         200       242       242
clock tree and its buffers            0         892       892       892       0         774       774       774
tie                                   33        33        33        33        40        40        40        40
**cells**                             25,685    27,998    29,013    29,434    18,897    22,368    23,767    24,564
scan inputs behind hold cells         0         982       1,616     1,916     0         1,139     1,795     2,369
====================================  ========  ========  ========  ========  ========  ========  ========  ========

Scan hops at the clock tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``6_cts`` was timed with its hold buffers removed (every instance named
``hold`` and a number, reconnected) and placement parasitics, once with
each mode's constraints. Func and shift give the same list of ends, since
the case analysis on ``scan_en`` and ``test_mode`` moves neither the clock
arrivals nor the flops' hold checks. Ends with slack under the 3 ps margin:

=========================================  ==========  ==========
Ends under the margin, 6_cts, no hold buf  Lane        Top
=========================================  ==========  ==========
scan inputs, from a flop (scan hops)       412         406
scan inputs, from ``scan_in`` ports        4           1
data inputs, all from input ports          65          262
SRAM inputs                                44          286
**total**                                  525         955
=========================================  ==========  ==========

No data input fails from a flop. The data ends all start at input ports,
whose minimum input delay is taken at the mean register arrival, and the
SRAM ends wait for the SRAM clock branch, which arrives 30 ps (lane) and
90 to 160 ps (top) after the launching registers.

Every scan hop that fails crosses a clock leaf. Every scan hop inside one
leaf passes with at least 14.5 ps of slack.

=================================================  ============  ============
Scan hops (flop to flop)                           Lane          Top
=================================================  ============  ============
hops in the design                                 5,784         6,014
hops inside one leaf                               1,874         2,005
skew inside a leaf, median and 95th percentile     0.07, 0.28    0.11, 0.69
worst slack inside a leaf                          +14.8         +14.5
failing hops (slack under 3 ps)                    412           406
failing hops across a leaf                         412           406
failing hops inside a leaf                         0             0
failing hops across a clock gate                   409           404
failing hops with slack under 0 ps                 199           200
skew of failing hops, median and maximum           18.2, 29.6    16.7, 34.0
wire delay of failing hops, median                 0.11          0.10
=================================================  ============  ============

Skew is taken after reconvergence pessimism removal, in ps. A hop fails
when the capture clock arrives later than the launch clock by more than
the flop's clock-to-QN less its SI hold time, the 8 ps uncertainty and the
3 ps margin. Every scan flop is ``SDFHx1_ASAP7_75t_L``. Timed at FF on
these hops, its clock-to-QN has a median of 30.9 ps in the lane and 31.5 ps
in the top (25.5 to 60 ps), and its SI hold time a median of 4.1 and 5.3 ps
(-7.7 to 7.2 ps). The Liberty file gives 30.8 to 32.6 ps from clock to QN
at 10 ps input slew and 1.44 fF. A hop inside one leaf therefore meets hold
by about 15 ps. A hop across two gated branches can miss the margin once
their leaves differ by 12 ps or more, and its wire adds nothing. The worst
hop of the lane, as the timer reports it::

    13.81  123.87 ^ clockgate$_611/GCLK (ICGx1_ASAP7_75t_R)
    12.00  135.87 ^ clkbuf_0__07227_/Y (BUFx12f_ASAP7_75t_L)
     0.23  136.10 ^ u_cfg.registers[444]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    29.54  165.63 v u_cfg.registers[444]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     0.14  165.78 v u_rotbuf.capture[184]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    ...
    26.37   66.38 ^ u_ctrl.u_gate_rd.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    ...
    17.67  163.45 ^ clkbuf_leaf_34__06558_/Y (BUFx6f_ASAP7_75t_L)
     3.99  167.44 ^ u_rotbuf.capture[184]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.00  175.44   clock uncertainty
    -5.42  170.02   clock reconvergence pessimism
     6.96  176.98   library hold time
   -11.20   slack (VIOLATED)

The ten worst hops of each level (ps; launch and capture leaves differ in
every row):

=========================  ==============  ========================  =====  ========  ====  ====  ======
Lane capture flop          Launch gate     Capture gate              Skew   CK to QN  Wire  Hold  Slack
=========================  ==============  ========================  =====  ========  ====  ====  ======
u_rotbuf.capture[184]      clockgate$_611  u_ctrl.u_gate_rd.u_icg    25.93  29.54     0.14  6.96  -11.20
u_rotbuf.view_slot[106]    clockgate$_124  u_ctrl.u_gate_wr.u_icg    26.63  30.11     0.08  6.67  -11.11
u_ctrl.beat_data[1]        clockgate$_592  u_ctrl.u_gate_pix2.u_icg  28.97  32.44     0.15  6.44  -10.83
u_rotbuf.view_slot[107]    clockgate$_124  u_ctrl.u_gate_wr.u_icg    26.53  30.71     0.13  6.66  -10.34
u_read_seq.step_pos[2]     clockgate$_611  clockgate$_114            26.37  28.74     0.11  4.55  -10.07
u_ctrl.test_data           clockgate$_394  u_ctrl.u_gate_test.u_icg  27.00  29.85     0.13  4.88  -9.90
u_ctrl.cfg_write_data[10]  clockgate$_609  u_ctrl.u_gate_cfg.u_icg   24.19  28.75     0.10  6.54  -9.89
u_ctrl.cfg_write_data[9]   clockgate$_609  u_ctrl.u_gate_cfg.u_icg   24.33  28.95     0.11  6.56  -9.84
u_ctrl.test_sel[0]         clockgate$_412  u_ctrl.u_gate_test.u_icg  27.84  31.19     0.18  4.87  -9.33
u_ctrl.cfg_write_data[5]   clockgate$_608  u_ctrl.u_gate_cfg.u_icg   23.23  28.46     0.08  6.43  -9.12
=========================  ==============  ========================  =====  ========  ====  ====  ======

=======================  ==========================================  ===========================  =====  ========  ====  ====  ======
Top capture flop         Launch gate                                 Capture gate                 Skew   CK to QN  Wire  Hold  Slack
=======================  ==========================================  ===========================  =====  ========  ====  ====  ======
u_merge.out_bin[13]      u_merge.g_lane[1].g_entry[13].u_gate.u_icg  u_merge.u_output_gate.u_icg  32.05  28.30     0.05  5.39  -17.10
u_merge.out_bin[7]       u_merge.g_lane[2].g_entry[15].u_gate.u_icg  u_merge.u_output_gate.u_icg  32.13  30.14     0.11  5.71  -15.59
u_merge.out_bin[8]       u_merge.g_lane[1].g_entry[14].u_gate.u_icg  u_merge.u_output_gate.u_icg  31.52  29.58     0.10  5.33  -15.17
u_merge.out_bin[21]      u_merge.g_lane[2].g_entry[14].u_gate.u_icg  u_merge.u_output_gate.u_icg  30.34  28.90     0.08  5.26  -14.62
u_mbist.test_en[4]       u_ratio_unit.u_s2_gate.u_icg                u_mbist.u_run_gate.u_icg     32.00  31.18     0.20  5.97  -14.59
u_merge.out_bin[2]       u_merge.g_lane[2].g_entry[12].u_gate.u_icg  u_merge.u_output_gate.u_icg  32.44  31.28     0.18  5.28  -14.26
u_merge.out_bin[23]      u_merge.g_lane[2].g_entry[14].u_gate.u_icg  u_merge.u_output_gate.u_icg  29.67  28.95     0.07  5.51  -14.15
u_ingress.queue_head[0]  u_merge.u_serial_gate.u_icg                 none                         31.44  30.34     0.11  5.11  -14.11
u_merge.out_bin[22]      u_merge.g_lane[1].g_entry[20].u_gate.u_icg  u_merge.u_output_gate.u_icg  29.92  29.69     0.07  5.51  -13.67
u_merge.out_bin[6]       u_merge.g_lane[1].g_entry[20].u_gate.u_icg  u_merge.u_output_gate.u_icg  30.02  29.83     0.06  5.52  -13.66
=======================  ==========================================  ===========================  =====  ========  ====  ====  ======

The baseline for the scan path is therefore 416 scan inputs under the
margin in each lane (412 hops and 4 chain inputs) and 407 in the top (406
hops and 1), which the 1.0 tree stage mends with 1,019 and 1,215 buffers.

Padding at the routing stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold repair does more than the margin asks. Besides the ends under
``hold_margin``, it pads ends that meet the margin by only a few
picoseconds, against coupling and variation, for up to 0.6% of the area in
each call. The repair leaves this padding out when the hold margin is
set just under zero, which also lets hold fail by that amount, or when it
is told to mend missed ends alone. The flow sets neither, so the padding
runs at every stage that repairs hold. It is the sole cause of the routing
stages' buffers in the lane.

The padded ends were found from the buffers that each routing stage added,
followed through further hold buffers to the pins that they feed. Each was
then timed on the final database with its extracted parasitics
(``final.spef``), and the coupling capacitors of every net on its worst
hold path were summed from the SPEF. A same-direction switch on an
aggressor takes the coupling capacitance out of the load (Miller factor 0),
so the delay lost on a net is about the driver's resistance at FF times
the coupling capacitance. The resistance is the slope of the driver's FF
delay table over loads up to 6 fF at 10 ps input slew, the larger of rise
and fall (1.5 kohm for ``BUFx2_ASAP7_75t_R``, the usual pad cell).

==================================================  ====================  ====================
Padded ends (median, 95th percentile, max)          Lane (1,341 ends)     Top (2,020 ends)
==================================================  ====================  ====================
hold slack at final                                 23.7, 39.7, 70.6      24.7, 99.9, 119.2
hold slack less the routing stages' pad delay       8.3, 22.7, 37.1       9.4, 45.5, 60.2
coupling on the end pin's net (fF)                  0, 0, 0.43            0, 1.49, 4.83
loss on the end pin's net (ps)                      0, 0, 0.64            0, 1.91, 4.58
coupling on the whole path (fF)                     0, 1.74, 33.1         0, 14.1, 24.5
loss on the whole path (ps)                         0, 3.6, 32.4          0, 8.9, 19.4
loss if all wire capacitance coupled (ps)           2.4, 10.4, 46.8       2.1, 18.4, 36.4
==================================================  ====================  ====================

Of the padded paths, 527 of 1,341 in the lane and 888 of 2,020 in the top
carry any coupling capacitor at all. On the path, coupling can take up to
3.6 ps from hold at the 95th percentile in the lane and 8.9 ps in the top.
The pads themselves add far more, a median of about 15 ps, because the
smallest pad is one whole buffer. Only 13 padded ends of the lane and 9 of
the top had less slack before padding than their path can lose to
coupling. Note that the extraction grounds small coupling capacitors, so
only 7,447 of the lane's 32,110 nets and 8,545 of the top's 25,422 list
any. The last row bounds that case by treating every wire capacitor as
coupled.

Hold delay cells in the kit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nearly every hold buffer of 1.0 is a ``BUFx2_ASAP7_75t_R`` or a
``BUFx4_ASAP7_75t_R`` (2,404 and 462 in the lane, 4,129 and 575 in the
top), since the flow's dont-use list (``*xp*_ASAP7*``) excludes the kit's
``HBnxp67`` hold cells. Area and leakage are at TT, and delay at FF into 1.44 fF at 10 ps
input slew:

====================  ==========  ============  =========  =========
Cell                  Area (um2)  Leakage (pW)  Rise (ps)  Fall (ps)
====================  ==========  ============  =========  =========
HB1xp67_ASAP7_75t_R   0.0583      51.2          17.9       18.2
HB2xp67_ASAP7_75t_R   0.0729      41.5          25.2       27.4
HB3xp67_ASAP7_75t_R   0.0875      40.0          33.3       37.9
HB4xp67_ASAP7_75t_R   0.1021      39.5          42.1       49.5
HB4xp67_ASAP7_75t_L   0.1021      361.7         35.1       40.5
HB4xp67_ASAP7_75t_SL  0.1021      3,644.8       31.1       35.0
BUFx2_ASAP7_75t_R     0.0729      136.4         14.4       15.0
BUFx2_ASAP7_75t_L     0.0729      1,341.6       12.1       12.6
BUFx3_ASAP7_75t_R     0.0875      204.6         13.1       13.8
BUFx4_ASAP7_75t_R     0.1021      238.7         18.1       19.1
BUFx4f_ASAP7_75t_R    0.1166      272.9         12.7       13.4
====================  ==========  ============  =========  =========

One ``HB4xp67_ASAP7_75t_R`` gives about 46 ps at FF, three times a
``BUFx2_ASAP7_75t_R``, for 1.4 times its area and less than a third of its
leakage. It alone covers the worst failing hop of either level, which
needs 20 ps to reach the margin. The L and SL versions of each cell are 15
to 26% faster and leak about 9 and 90 times more. The figures for every
threshold are in the script's ``hold_cells.tsv``.

Fixes
-----

Every fix below went into one flow. The chain order, the delay cells and
the padding were judged at the clock tree and global route stages first, in
trial runs of the stage scripts on the placement checkpoints of the 1.0
build (the top against 1.0's lane views). The setup margin, the leakage
recovery and the tree bound were judged on the checkpoints of the clean
runs below, as each says.

Scan chains along the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are still stitched by location after the first global placement,
so that the placer sees their wires. Once the tree stands, the clock tree
stage orders each chain again (``order_scan_chains_by_clock`` in
``flow/common/scan_stitch.tcl``). A chain keeps its members, its first and
last flop and the nets to and from its ports, so the chain count, the equal
lengths and the pins stay as they were. Its inner flops are grouped by leaf
net, and the leaves are taken in the tree's depth-first order, the branch
whose driver output arrives later first at every level. Flops under one
leaf stay together, in the same serpentine by place as before. A hop from
one leaf to the next then shares as much of the tree as the two can, which
reconvergence pessimism removal gives back, and it runs from a later branch
to an earlier one wherever the two part.

A first trial sorted the leaves by their arrival alone, in steps of 4 ps,
and by place inside a step. It cut the failing scan hops at the tree stage
from 412 to 37 in the lane and from 406 to 30 in the top, but leaves of
equal arrival under different gates still missed, because the on-chip
variation of the unshared part of their branches (about 10% of 100 ps or
more) is not taken back. The tree order leaves 1 failing hop in the lane
and 4 in the top, plus the chains' first flops behind the ``scan_in``
ports (4 and 1), whose hold follows from the port budget.

One delay cell a hop
~~~~~~~~~~~~~~~~~~~~

The flow's hold repair (``repair_hold`` in ``flow/common/setup.tcl``) frees
the kit's ``HB1xp67`` to ``HB4xp67`` delay cells in RVT for itself alone and
bars them again after it, so that setup repair and the electrical repair
never pick these slow cells. RVT was chosen for its leakage, a tenth of
LVT's and a third of ``BUFx2_ASAP7_75t_R``'s. At the tree stage of the
trial this took the lane from 369 hold buffers (tree order, buffers only)
to 198 cells, and the top from 1,674 to 750.

A delay cell is about three times slower at SS than at FF, against about
two times for a buffer. The first clean run of the changed flow
(commit fa39eea) put ``HB2xp67`` and ``HB1xp67`` cells on the top's input
path from ``img_tvalid`` (111.6 ps at SS), which ended at +8.4 ps in the
flow and at -8.2 ps in flat timing, and sized the lane's input buffers on
``scan_in`` and ``cfg_data`` into delay cells, which left the lane at
+26.3 ps at sign-off and the top at -5.5 ps from ``scan_in[3]`` into the
lane. The hold repair now keeps the level's setup margin, and both levels
repair to a setup margin of 25 ps (1.0: 0 ps in the lane and 15 ps at the
top), so that a port path keeps the slack that the flat design needs.

Padding for coupling from extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routing stages pad no end that meets the hold margin on the tool's own
estimate (``tools/layout_hooks.tcl``). The detailed-route stage prices
crosstalk itself: after extraction it reads the fast corner's parasitics
once more for the early side, with every coupling capacitor taken off
(``read_spef -min -coupling_reduction_factor 0``), which is the Miller
factor 0 case of the derivation above for every net at once. Hold repair
then pads exactly the ends that coupling could take below the 3 ps margin,
with their own figure of loss, while the launch clock's late side keeps the
grounded couplings that sign-off uses. Global routes carry no couplings, so
the global-route stage repairs to the margin alone. In the lane trial this
stage found 162 ends under the margin with couplings removed and mended them
with 86 cells, against 421 buffers for 551 ends in 1.0.

Leakage recovery
~~~~~~~~~~~~~~~~

Without the hold buffers, setup repair at the top's global route reached
further and left 13.2% SLVT cells (8.5% in 1.0), and the top's cells leaked
27.3 uW at TT against 22.2 uW. The detailed-route stage therefore swaps
logic cells to a higher threshold, SLVT to LVT and then LVT to RVT, where
every output keeps 40 ps (lane) or 30 ps (top) of setup slack at SS, above
1.0's sign-off worst slack of +37.2 and +22.2 ps (``recover_leakage`` in
``flow/common/leakage.tcl``). The twins share their layout, so no wire
changes. Each swap is timed and taken back if it misses, and flops and
clock cells stay LVT, as the specification asks. The repair's own power
recovery was tried first and took itself back (it cost slack, the tool
reported). The LVT to RVT step came after run 2 (below): on that run's
routes it swapped 3,107 cells of the lane and 3,072 of the top, and the
cells' idle power fell from 2.660 to 2.642 mW with run 2's activity.

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

Run 2 left the cells' idle power at 2.660 mW, above 1.0's 2.636 mW. The
power of the clock cells in idle, summed by level from run 2's activity,
shows the whole rise in the top's tree (0.982 to 1.084 mW), while the lanes'
trees stayed at 1.166 and 1.168 mW. The top's tree had 795 buffers against
766 in 1.0, with 141 more ``BUFx6f`` and 124 fewer ``BUFx4``, most of them
balancing the tree under its 25 ps skew bound, and they run in idle too.
The bound is now 30 ps, the specification's limit for a port register from
the mean arrival, which every register then meets. In a trial of the tree
stage from run 2's placement the tree took 479 buffers at 30 ps and 440 at
40 ps. In run 3, whose top placement differs because the lanes' views
changed, the tree took 678, and the top's clock cells drew 2.527 mW in
sign-off's workload (run 2: 2.535 mW, 1.0: 2.439 mW).

Release 1.1
-----------

Clean runs
~~~~~~~~~~

Each run is one ``make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` from a fresh clone, with ``build/`` a link to an
empty folder.

- Run 1, commit fa39eea, stopped by hand after the top's sign-off run: the
  lane gave SIGNOFF PASS (setup +26.3 ps, hold +3.4 ps), the top failed its
  setup check by -5.5 ps from ``scan_in[3]`` into lane 0, and flat timing
  gave -8.2 ps (``img_tvalid`` to ``u_ingress.count[1]``). Both came from
  delay cells on port paths (above), fixed in commits 7e13368 to 1747249.
- Run 2, commit 1747249: SIGNOFF PASS at both levels (lane setup +46.6 ps,
  hold +3.2 ps; top +12.3 ps, +4.8 ps), the scan flush of all 20 chains,
  the reset and memory test checks passed. A stop command meant for another
  job ended the run in the power script's last timing step, after the
  workload, partial and idle windows had been computed: the cells' idle
  power was 2.660 mW, above 1.0's 2.636 mW (see the clock tree above).
- Run 3, commit 2239f49, 65 minutes: SIGNOFF PASS at both levels, and
  "signoff steps: all passed", the scan flush of all 20 chains included.
  Its ``--record`` wrote ``runs/signoff.csv``. This run is release 1.1.

::

    SIGNOFF PASS runoff_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS runoff: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SCAN_SHIFT PASS
    SCAN_SHIFT PASS
    RESET_XCHECK PASS
    MBIST_GATES PASS
    MBIST_GATES PASS (the damaged SRAM was reported)

Before and after
~~~~~~~~~~~~~~~~

1.0 is the signed-off run of commit 6fd96f9 (``signoff_clean.rst``), 1.1 is
run 3. Slack is in ps, from the sign-off command.

==========================================  =========  =========  =========  =========
Figure                                      Lane 1.0   Lane 1.1   Top 1.0    Top 1.1
==========================================  =========  =========  =========  =========
cells, final                                29,434     26,938     24,569     20,632
hold cells                                  2,866      198        4,795      787
hold cells on SRAM inputs                   227        84         605        379
hold cells on flop scan inputs              2,124      13         2,747      22
hold cells on flop data inputs              387        72         1,198      251
hold cells ahead of a flop, at ports        128        29         245        135
scan inputs behind a hold cell              1,916      11         2,370      17
hold cells that are HBnxp67 delay cells     0          150        0          569
clock tree buffers                          892        892        774        686
timing rebuffering and remapped gates       1,226      1,551      1,472      1,593
SLVT share                                  6.0%       2.2%       8.5%       1.1%
setup, func, SS                             +37.2      +44.6      +22.2      +7.3
hold, func, FF                              +8.6       +3.2       +8.6       +5.4
setup, shift, SS                            +4,178     +4,149     +942       +941
hold, shift, FF                             +8.6       +3.2       +8.6       +5.4
flat func setup SS / hold FF                n/a        n/a        +11.5 /    +8.7 /
                                                                  +8.9       +3.7
flat shift setup SS / hold FF               n/a        n/a        +941.3 /   +940.3 /
                                                                  +12.1      +15.5
port register skew, SS                      9.7        9.9        16.3       9.0
power, workload, TT (mW)                    20.81      20.64      97.26      96.20
leakage of the level's own cells, TT (µW)   39.8       29.7       52.8       25.6
IR drop VDD / VSS                           0.497 /    0.571 /    1.437 /    1.424 /
                                            0.492%     0.465%     1.503%     1.489%
wire length (mm)                            209.8      212.7      300.0      292.3
==========================================  =========  =========  =========  =========

The cells' power of the whole block from the project's power script
(``scripts/power_ratios.sh``, all four lanes and the top, TT, SRAMs by the
specification's rule apart):

================================================  ==========  ==========
Figure                                            1.0         1.1
================================================  ==========  ==========
cells, workload, one view (mW)                    67.547      66.329
cells, partial, two lanes (mW)                    36.637      35.991
cells, idle (mW)                                  2.636       2.606
cells, memory test (mW)                           15.163      14.609
partial / workload, cells alone                   0.542       0.543
idle / workload, cells alone                      0.039       0.039
partial / workload, SRAMs by the rule included    0.516       0.516
idle / workload, SRAMs by the rule included       0.053       0.053
cells' leakage, workload window (µW)              214.6       144.8
cells' leakage, idle window (µW)                  281.1       182.0
================================================  ==========  ==========

Run 2, without the LVT to RVT step and with the 25 ps tree bound, gave
66.567, 36.133 and 2.660 mW for the first three rows: its idle figure was
over 1.0's, from the top's clock tree (above).

Hold cells are 6.9% of 1.0's in the lane and 16.4% in the top (a third
allowed), and the scan inputs behind a hold cell are 11 and 17, against a
tenth of 1.0's 416 and 407 that missed at the tree stage (and 1,916 and
2,370 that 1.0 padded in the end).

What it cost, and why:

- Hold at FF is +3.2 ps (lane) and +5.4 ps (top), against +8.6 ps. The
  difference is the padding that 1.0 carried beyond its 3 ps margin; flat
  hold is +3.7 ps in the functional mode and +15.5 ps in shift.
- The top's setup is +7.3 ps, against +22.2 ps, and flat setup +8.7 ps,
  against +11.5 ps. The worst path at both runs from a ``scan_in`` port into
  a lane (``scan_in[11]`` into lane 2 at sign-off), through the lane's delay
  cells on its first scan flop, which the lane's budget for ``scan_in`` (a
  minimum input delay of 0 at the mean register arrival) asks for. Delay
  cells are slower at SS than the buffers of 1.0. The layout's own timing of
  the same path on the final database reads +34.9 ps, so no stage repaired
  it: sign-off's extraction puts the register mean, from which the port's
  500 ps count, 22 ps later (519 against 497 ps), and the lane's clock pin
  only 15 ps later, and its port drive makes the path 19 ps slower. The path
  carries scan data only in the shift mode, where it has +941 ps. The lane
  itself gained setup slack (+44.6 ps).
- The lane's VDD drop rose from 0.497% to 0.571% of its 0.8% share, at a
  timing buffer on the lane's north edge in the channel between two SRAMs.
- The partial ratio of the cells alone rose from 0.542 to 0.543, because the
  workload fell more than the partial run did; both stay under 1.0's power.
- Run time: the clean run took 65 minutes with ``THREADS=8
  SIGNOFF_JOBS=12`` (1.0's took 105 minutes with the same settings): about
  3 minutes of layout for both levels, 12 minutes of sign-off for the lane,
  19 for the top, and 27 for the project's own checks, most of it the power
  script's gate-level runs.

Not checked in this job: the scan figures at the tree stage of run 3 were
not timed again with the hold cells removed (the trial figures above stand
for them), and no crosstalk analysis with timing windows was run.

Not checked
~~~~~~~~~~~

The scan figures rest on placement parasitics at 6_cts, as the tree
stage's own repair saw them, not on routed wires. The slack before padding
subtracts the pad buffers' delay on each end's worst final path and
ignores the load that they changed. The driver resistance is a linear fit
to the delay table, and no crosstalk analysis was run.
