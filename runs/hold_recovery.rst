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

Every fix below went into one flow, judged at the clock tree and global
route stages first, in trial runs of the stage scripts on the placement
checkpoints of the 1.0 build (the top against 1.0's lane views).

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
27.3 uW at TT against 22.2 uW. The detailed-route stage therefore swaps each
SLVT cell back to its LVT twin, of the same layout, where every output keeps
40 ps (lane) or 30 ps (top) of setup slack at SS, above 1.0's sign-off worst
slack of +37.2 and +22.2 ps (``recover_leakage`` in
``flow/common/leakage.tcl``). Each swap is timed and taken back if it
misses, and clock cells stay. The repair's own power recovery was tried
first and took itself back (it cost slack, the tool reported).

Not checked
~~~~~~~~~~~

The scan figures rest on placement parasitics at 6_cts, as the tree
stage's own repair saw them, not on routed wires. The slack before padding
subtracts the pad buffers' delay on each end's worst final path and
ignores the load that they changed. The driver resistance is a linear fit
to the delay table, and no crosstalk analysis was run.
