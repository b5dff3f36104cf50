1.1 GHz speed grade
===================

The 1.1 GHz grade uses release 1.1's layout unchanged and times it at a
909 ps period. The constraints take the period from ``PERIOD``, and the lane's
port budgets are 55% of it (500 ps at 909 ps).

Diagnosis at 909 ps of release 1.1's layout
-------------------------------------------

Every figure here comes from release 1.1 (commit 2239f49) and its final
databases, built again from a clean checkout of that commit into an empty
build folder (``REL11`` below). The sign-off figures are from
sign-off 1.6d timing at 909 ps (``signoff run ... --only timing`` on the lane
and the top, into output folders ``DIAG/lane`` and ``DIAG/top``). The path
classes, histograms and threshold counts come from ``scripts/speed_grade.tcl``,
run against that build at the slow corner in the functional mode. Its outputs
are in ``DIAG/analysis``. Levels were run in openroad on
sign-off's database and patched SEQ libraries, and the flat design in sta::

    BUILD=REL11/build SIGNOFF_LANE=DIAG/lane \
    SIGNOFF_TOP=DIAG/top OUT=DIAG/analysis \
    LEVEL=lane PARASITICS=signoff PERIOD=909 \
    openroad -threads 1 -no_splash -exit scripts/speed_grade.tcl

``PARASITICS=signoff`` reads sign-off's extraction (``parasitics/SS.spef``)
and ``PARASITICS=layout`` reads the layout's own ``final.spef``. Both were run
for the lane, the top and the flat design. The script reproduces sign-off's
figures exactly: lane -46.4 ps with 660 failing endpoints and -17.47 ns, and
top -83.7 ps. The top's 533 failing endpoints and -20.51 ns are sign-off's
517 register and lane-pin endpoints (-20.33 ns) plus its 16 failing output
ports (-0.18 ns).

Failing endpoints
~~~~~~~~~~~~~~~~~

The flat design was timed twice. Once with the repository's
``scripts/flat_timing.tcl`` (``PERIOD=909 CORNER=slow MODE=func
FLAT_OUT=DIAG/flat``), which reads the layout's SPEF, and
once with ``speed_grade.tcl`` on sign-off's SPEF of each level, with each
lane's netlist in place of its timing view. With the layout's SPEF the two
scripts agree exactly (-82.3 ps, -117.94 ns).

=============  ==========  =============  =========  ==========  =================
Design         Parasitics  Failing        WNS (ps)   TNS (ns)    Mean clock (ps)
=============  ==========  =============  =========  ==========  =================
Lane           sign-off    660 of 13,138  -46.4      -17.47      254.0
Lane           layout      803 of 13,138  -52.7      -23.37      252.7
Top            sign-off    533 of 12,866  -83.7      -20.51      484.1
Top            layout      541 of 12,866  -62.1      -24.06      461.6
Flat           sign-off    3,160 of       -99.3      -90.54      497.4
                           64,942
Flat           layout      3,743 of       -82.3      -117.94     478.5
                           64,942
=============  ==========  =============  =========  ==========  =================

The endpoint counts include output ports (36 in the lane, 58 in the top),
which sign-off counts apart under ``output_setup``. The top's remaining 12,808
are six more than sign-off's 12,802, which was not traced. "Mean clock" is
``mean_clock_arrival clk``, the register mean from which the port budgets
count. In the flat design it takes in the lanes' registers too, so flat
port paths count from a later point than the top's.

Slack at 1.0 GHz
~~~~~~~~~~~~~~~~

The histogram bins each endpoint's setup slack at 909 ps plus 91 ps, which is
its slack at 1.0 GHz for every path between registers and for the top's ports.
A lane port's budget shrinks with the period, so its real slack at 1.0 GHz is
50 ps less than binned. Every lane port passes at 909 ps by 57.8 ps or more.

==================  ===========  ===========  ===========  ===========
Slack at 1.0 GHz    Lane         Top          Flat         Flat
(ps)                (sign-off)   (sign-off)   (sign-off)   (layout)
==================  ===========  ===========  ===========  ===========
below 0             0            0            4            0
0 to 10             0            2            8            3
10 to 20            0            4            4            11
20 to 30            0            11           5            7
30 to 40            0            42           39           234
40 to 50            77           212          520          1,225
50 to 60            238          150          1,103        668
60 to 70            122          53           540          469
70 to 80            103          31           432          447
80 to 90            111          23           465          619
90 to 100           142          24           603          468
100 and above       12,345       12,314       61,219       60,791
==================  ===========  ===========  ===========  ===========

No lane endpoint is within 44 ps of failing at 1.0 GHz. Most failing
endpoints therefore miss at 909 ps by under 50 ps. The flat design with
sign-off's parasitics has four endpoints below 0 at 1.0 GHz, down to -8.3 ps.
All four run from ``scan_in`` into the scan input of a ``u_rotbuf`` flop in
lane 0 or lane 2. Release 1.1's flat check reads the layout's SPEF and saw
+8.7 ps there.

Path classes
~~~~~~~~~~~~

A class groups the failing endpoints by start and end register, hierarchy and
name with indices and cell suffix removed (ports and lane pins by name stem,
lanes folded as ``u_lane*``). Depth is the number of cells after the launch
register on the class's worst path. The shares split that path's arrival.
Cell delay includes the launching clock-to-output delay, and wire delay is
the RC delay from driver to load, since a wire's load shows up in the
driving cell's delay. No failing class in either level starts at an SRAM,
so the SRAM share is 0 throughout and is left out below. The SRAM read paths
keep at least 244.8 ps (lane) and 101.0 ps (top) at 909 ps.

The lane has 65 failing classes (sign-off parasitics). They are spread over
the datapath, and the ten worst lie within 2.3 ps of each other:

===================  =======  ========  ==========
Lane unit (end)      Classes  Failing   Worst (ps)
===================  =======  ========  ==========
``u_tof_acc``        9        116       -46.4
``u_shear_h2``       11       37        -45.2
``u_shear_v``        14       48        -44.4
``u_shear_h1``       15       275       -44.1
``u_read_seq``       8        31        -42.7
``u_rotbuf``         6        143       -41.1
``u_ctrl``           1        1         -35.1
``clockgate``        1        9         -24.5
===================  =======  ========  ==========

====================================================  =====  =======  =====  =====  =====
Lane class (worst ten, sign-off parasitics)           Count  Worst    Depth  Cell   Wire
                                                             (ps)            (%)    (%)
====================================================  =====  =======  =====  =====  =====
``u_tof_acc.s1_weight -> u_tof_acc.s2_low``           29     -46.4    17     99     1
``u_tof_acc.s1_pixel -> u_tof_acc.s2_high``           15     -46.3    26     100    0
``u_tof_acc.s2_low -> u_tof_acc.s3_sum``              7      -46.1    22     100    0
``u_shear_h2.s2_odd -> u_shear_h2.s3_delta``          4      -45.2    22     99     1
``u_tof_acc.s2_high -> u_tof_acc.s3_sum``             10     -44.6    25     100    0
``u_tof_acc.s1_weight -> u_tof_acc.s2_high``          19     -44.6    23     99     1
``u_rotbuf.op_a1 -> u_shear_v.difference1``           2      -44.4    21     100    0
``u_cfg.registers -> u_shear_v.req_row``              8      -44.3    22     100    0
``u_shear_h2.s3_fraction -> u_shear_h2.s4_low``       7      -44.1    28     99     1
``u_shear_v.diff_f1 -> u_shear_v.product_low1``       5      -44.1    19     100    0
====================================================  =====  =======  =====  =====  =====

The largest lane classes by count are ``u_shear_h1.s2_low ->
u_shear_h1.pair_buffer`` (100 endpoints, -41.4 ps, depth 22) and
``u_shear_h1.s2_high -> u_shear_h1.pair_buffer`` (78, -42.2 ps, depth 21).
The lane's classes are 8 to 30 cells deep (17 to 30 for the ten worst) and
89 to 100% cell delay, so the lane misses on logic depth and cell speed, not
on wires.

The top has 38 failing classes:

==================================================================  =====  ==========  =====  ========  ========
Top class (sign-off parasitics)                                     Count  Worst (ps)  Depth  Cell (%)  Wire (%)
==================================================================  =====  ==========  =====  ========  ========
``scan_in -> u_lane*/scan_in``                                      16     -83.7       4      64        36
``u_reset_sync.release_chain -> u_ratio_unit.u_out.rat_tdata``      32     -64.6       18     90        10
``u_reset_sync.release_chain -> u_ratio_unit.u_out.u_port_gate.*``  1      -62.6       12     88        12
``prm_tvalid -> u_prompt_gate.u_icg``                               1      -58.4       5      82        18
``u_merge.out_k -> u_ratio_unit.s1_den``                            11     -57.2       23     100       0
``u_ratio_unit.g_div.den_q -> u_ratio_unit.g_div.rem_q``            275    -52.8       27     99        1
``u_prompt_fifo.sram_words -> u_prompt_fifo.sram_words``            2      -52.6       19     100       0
``u_ingress.read_pointer -> u_ingress.count``                       2      -51.8       11     93        7
``u_ratio_unit.g_div.rem_q -> u_ratio_unit.g_div.rem_q``            75     -51.0       24     99        1
``u_merge.current_lane -> u_merge.out_bin``                         23     -50.2       13     92        8
``u_ratio_unit.s2_den -> u_ratio_unit.g_div.rem_q``                 28     -48.1       22     99        1
``img_tvalid -> u_ingress.g_entry.u_gate.u_icg``                    1      -45.2       5      90        10
``u_prompt_fifo.hold_rd -> u_prompt_fifo.g_bank.u_sram.u_ram``      12     -44.3       10     96        4
``prm_tdata -> prompt_data``                                        2      -29.3       3      76        24
``u_reset_sync.release_chain -> u_cfg_decoder.cfg_data``            8      -26.0       12     93        7
``u_lane*/bin_valid -> u_merge.g_lane.room_q``                      1      -24.0       16     96        4
``u_lane*/scan_out -> scan_out``                                    15     -19.0       3      88        12
``u_mbist.mbist_fail -> mbist_fail``                                1      -0.3        4      87        13
==================================================================  =====  ==========  =====  ========  ========

The ratio unit's divider (``g_div``) holds 385 of the top's 533 failing
endpoints. The reset release (``u_reset_sync.release_chain``) starts 11
classes with 51 endpoints, clock-gate enables and registers between -64.6
and -1.1 ps. The paths from the top's ports are short (3 to 5 cells) and
carry the largest wire shares. The table leaves out 20 classes of one to
four endpoints.

The flat design (sign-off parasitics) has 105 classes. Its lane classes are
the lane's, four times over (for example 116 endpoints at -46.4 ps for
``u_tof_acc.s1_weight -> u_tof_acc.s2_low``), and its top classes are the
top's. The port classes differ, because the lanes' own port budgets are gone
and the top's ports count from the flat mean:

==================================================================  =====  =============  ===========
Flat class                                                          Count  Sign-off (ps)  Layout (ps)
==================================================================  =====  =============  ===========
``scan_in -> u_lane*/u_rotbuf.capture``                             4      -99.3          -82.3
``scan_in -> u_lane*/u_rotbuf.g_bank.g_sram.u_sram.check_pending``  4      -95.1          -78.2
``scan_in -> u_lane*/u_rotbuf.g_bank.g_sram.u_sram.check_value``    8      -93.5          -82.1
``prm_tvalid -> u_prompt_gate.u_icg``                               1      -77.0          -81.9
``img_tvalid -> u_ingress.g_entry.u_gate.u_icg``                    2      -63.8          -71.2
``prm_tdata -> prompt_data``                                        2      -47.9          -70.6
==================================================================  =====  =============  ===========

Threshold mix
~~~~~~~~~~~~~

The failing paths' data cells are the cells after the launch register on
the worst path to each failing endpoint, each counted once.

============  ===================  ==============  ==============
Design        Flavour              Failing paths   Whole design
============  ===================  ==============  ==============
Lane          RVT (``_R``)         1,047 (38.8%)   16,730 (62.1%)
Lane          LVT (``_L``)         1,239 (46.0%)   9,613 (35.7%)
Lane          SLVT (``_SL``)       410 (15.2%)     595 (2.2%)
Top           RVT                  1,148 (53.1%)   11,960 (58.0%)
Top           LVT                  853 (39.5%)     8,444 (40.9%)
Top           SLVT                 161 (7.4%)      228 (1.1%)
Flat          RVT                  5,361 (41.4%)   78,880 (61.4%)
Flat          LVT                  5,776 (44.7%)   46,896 (36.5%)
Flat          SLVT                 1,797 (13.9%)   2,608 (2.0%)
============  ===================  ==============  ==============

The failing paths already carry most of the level's SLVT cells (410 of 595 in
the lane), but four in ten of their cells are still RVT in the lane and half
in the top. SLVT is 2.2% of the lane's cells and 1.1% of the top's, against
the specification's limit of 25%.

Layout timing against sign-off
------------------------------

Sign-off extracts its own parasitics from the routed DEF (``parasitics/SS.tcl``:
via resistances of 17.2, 11.8, 8.2 and 6.3 ohm set on the cut layers, then
``extract_parasitics`` with the kit's ``rcx_patterns.rules``). The layout's
``final.spef`` comes from the layout tool's own extraction at the end of
``flow/*/final.tcl``. The comparison below times both SPEF files in the same
openroad session set-up (sign-off's database, libraries and constraints), so
that the parasitics alone differ.

Worst paths
~~~~~~~~~~~

==========================================================  =============  ===========
Lane path (sign-off's worst ten)                            Sign-off (ps)  Layout (ps)
==========================================================  =============  ===========
``u_tof_acc.s1_weight[1][1][2]`` to ``s2_low[1][1][17]``    -46.4          -51.1
``u_tof_acc.s1_pixel[0][0]`` to ``s2_high[0][0][23]``       -46.3          -50.7
``u_tof_acc.s2_low[1][2][16]`` to ``s3_sum[2][16]``         -46.1          -51.0
``u_shear_h2.s2_odd`` to ``s3_delta[1][16]``                -45.2          -51.6
``u_tof_acc.s1_weight[1][1][2]`` to ``s2_low[1][1][24]``    -45.1          -49.5
``u_tof_acc.s2_high[1][1][8]`` to ``s3_sum[1][14]``         -44.6          -49.3
``u_tof_acc.s1_weight[0][1][10]`` to ``s2_high[0][1][24]``  -44.6          -49.7
``u_tof_acc.s1_weight[1][1][11]`` to ``s2_high[1][1][23]``  -44.5          -52.7
``u_rotbuf.op_a1[0]`` to ``u_shear_v.difference1[15]``      -44.4          -49.4
``u_tof_acc.s2_high[1][1][8]`` to ``s3_sum[1][16]``         -44.4          -50.7
==========================================================  =============  ===========

In the lane the layout's SPEF is the pessimistic one, by 4 to 8 ps on every
one of these paths. The worst lane port paths pass in both (``cfg_data``
+57.8 ps at sign-off, +48.0 ps with the layout's SPEF).

===========================================================  =============  ===========
Top path (sign-off's worst ten, then other ports)            Sign-off (ps)  Layout (ps)
===========================================================  =============  ===========
``scan_in[11]`` to ``u_lane2/scan_in[3]``                    -83.7          -56.5
``scan_in[3]`` to ``u_lane0/scan_in[3]``                     -83.2          -57.9
``scan_in[0]`` to ``u_lane0/scan_in[0]``                     -78.5          -57.0
``scan_in[2]`` to ``u_lane0/scan_in[2]``                     -78.3          -57.7
``scan_in[14]`` to ``u_lane3/scan_in[2]``                    -75.4          -60.8
``scan_in[7]`` to ``u_lane1/scan_in[3]``                     -73.0          -61.2
``scan_in[13]`` to ``u_lane3/scan_in[1]``                    -69.7          -58.9
``scan_in[1]`` to ``u_lane0/scan_in[1]``                     -69.5          -55.5
``scan_in[15]`` to ``u_lane3/scan_in[3]``                    -68.8          -54.4
``scan_in[4]`` to ``u_lane1/scan_in[0]``                     -67.5          -48.0
``prm_tvalid`` to ``u_prompt_gate.u_icg/ENA``                -58.4          -60.8
``img_tvalid`` to ``u_ingress.g_entry[1].u_gate.u_icg/ENA``  -45.2          -50.1
``prm_tdata`` to ``prompt_data``                             -29.3          -49.4
``u_lane*/scan_out`` to ``scan_out`` (worst of 16)           -19.0          -9.1
``u_merge.current_lane[1]`` to ``u_merge.out_bin[18]``       -50.2          -62.1
===========================================================  =============  ===========

At the top the two extractions disagree in both directions. The
``scan_in`` paths are 12 to 27 ps worse at sign-off, while most internal
paths are worse with the layout's SPEF, by up to 34 ps
(``u_cfg_decoder.cfg_data[54]``, -19.2 against -52.8 ps). The layout's own worst top path
(``u_merge.current_lane[1]`` to ``u_merge.out_bin[18]``) has 11.9 ps more at
sign-off.

Scan input into a lane
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's record reads ``scan_in`` into a lane at +34.9 ps with the
layout's timing and +7.3 ps at sign-off at 1.0 GHz, and puts the difference
on a register mean 22 ps later at sign-off. That is confirmed, but the mean
is only part of it. The same path at 909 ps, split by part:

===========================================  ========  ========  ==========
``scan_in[11]`` to ``u_lane2/scan_in[3]``    Layout    Sign-off  Difference
                                             (ps)      (ps)      (ps)
===========================================  ========  ========  ==========
Reference register clock, late (launch)      497.0     519.1     +22.1
Port to lane pin (4 buffers)                 186.1     205.1     +19.0
Lane clock pin, late (capture, less period)  228.2     243.8     +15.6
Lane view setup (negative)                   -19.5     -17.7     +1.8
Slack at 909 ps                              -56.5     -83.7     -27.2
Slack at 1.0 GHz                             +34.5     +7.3      -27.2
===========================================  ========  ========  ==========

The register mean moves by 22.5 ps (461.6 to 484.1 ps), while the lanes'
clock pins, which branch off the trunk early, move only 15.6 ps. The data
path loses another 19.0 ps. It runs on M6 and M7 (the ``scan_in[11]`` net
94 um on M6, the buffered nets 68 to 93 um on M6 and M7), and the port's load
rises from 11.9 to 14.3 fF. Openroad reads this path at +34.5 ps on the
layout's SPEF, against the record's +34.9 ps from the layout tool's own
timer. Openroad's means on the layout's SPEF (461.6 ps at the top, 252.7 ps
in the lane) match the layout's own clock reports (461.7 and 252.7 ps). In
the lane the mean moves only 1.3 ps (252.7 to 254.0 ps).

Cause
~~~~~

The two extractions have the same resistance and differ in capacitance by
layer. The fit, the clock-path comparison and the re-extraction below were
one-off openroad sessions outside ``speed_grade.tcl``. A least-squares fit of each net's R and C against its routed length
per layer and its via count (from the top's DEF, 21,492 nets) gives:

=====  ===============  ===============  ===============  ===============
Layer  C layout         C sign-off       R layout         R sign-off
       (fF/um)          (fF/um)          (ohm/um)         (ohm/um)
=====  ===============  ===============  ===============  ===============
M2     0.198            0.160            29.7             29.7
M3     0.130            0.120            31.3             31.3
M4     0.188            0.185            18.0             18.0
M5     0.179            0.177            19.0             19.0
M6     0.121            0.131            11.9             11.9
M7     0.158            0.170            12.5             12.5
=====  ===============  ===============  ===============  ===============

The via resistances fitted from the layout's SPEF (17.2, 17.0, 17.1, 11.7,
11.7 and 8.1 ohm for V1 to V6) match the values that sign-off sets, so via
resistance is not the difference. The layout's extraction puts 24% more
capacitance on M2 and 8% more on M3, and 8% less on M6 and 7% less on M7.
It also keeps a finer RC network (44 segments on ``clknet_0_clk`` against 12,
since sign-off's extraction merges segments up to 50 ohm).

The top's clock trunk runs on M6 and M7 (5.3 mm of the top's 16 mm of clock
wire is on M6), so its nets carry 13 to 16% more capacitance at sign-off:

======================  ==========  ==========  ==========  ==========
Trunk net               C layout    C sign-off  R layout    R sign-off
                        (fF)        (fF)        (ohm)       (ohm)
======================  ==========  ==========  ==========  ==========
``clknet_0_clk``        18.85       21.82       1,946       1,955
``clknet_1_0_0_clk``    16.93       19.08       1,717       1,726
``clknet_2_0__f_clk``   31.30       35.49       3,656       3,693
``clknet_3_1__f_clk``   16.25       18.38       1,884       1,897
``clknet_4_1__f_clk``   20.97       23.85       2,520       2,546
======================  ==========  ==========  ==========  ==========

On the clock path to the reference register the arrival gap builds up over
these first six levels (wire delay from ``clkbuf_0_clk`` to
``clkbuf_1_0_0_clk`` 17.6 against 22.4 ps, sink slew 58.8 against 72.5 ps)
and reaches 21.7 ps at ``clkbuf_5_3_0_clk``. The leaf levels add less than
1 ps. Over every register clock pin of the top the late arrival rises by
17.0 to 31.8 ps (mean 23.4 ps) and the early arrival by 21.5 ps on average. The lane's tree
and logic lie mostly on M2 to M5, where the layout's capacitance is the same
or higher, so the lane's mean barely moves and its logic is slower on the
layout's SPEF.

A check of the cut resistances alone re-extracted the top with openroad and
sign-off's rules but without the via resistances
(``analysis/extract/top_cuts0.spef``). It gives the same capacitance as
sign-off's extraction, a register mean of 469.2 ps and -73.9 ps on the
``scan_in[11]`` path. Via resistance in sign-off's coarser network is thus
worth 14.9 ps of the mean. The layout's network, with the same via
resistance but less capacitance on M6 and M7 and finer segments, comes out
7.6 ps below even that.

The layout's SPEF therefore cannot stand in for sign-off's at the top. A
repair on the layout's timing sees the ``scan_in`` paths up to 27 ps too good and
the top's internal paths up to 34 ps too bad. The lane's own timing on the
layout's SPEF is pessimistic by 4 to 8 ps.

Not checked
~~~~~~~~~~~

Only setup at the slow corner in the functional mode was diagnosed. Hold, the
fast corner and the shift mode at 909 ps were not looked at here, and the
top's ``min_period`` miss (-53.7 ps on ``u_lane0/clk``, the lane's worst
internal path carried in its timing view) follows from the lane's -46.4 ps
and was not analysed apart. The flat classes use sign-off's SPEF of each
level read into the flat netlist, a combination that sign-off itself never
times. The SRAM paths rest on the SRAM's typical-only timing view (derated by
10%), so their slack is an estimate.


Fixes
-----

Each fix below answers a class or a gap of the diagnosis. All of them stand
in one flow, which builds the layout once at 909 ps (``flow/grade.mk``) and
is judged at both grades. Each was judged on the placed and globally routed
databases and on sign-off's timing of the routed levels before the clean
run. No RTL was changed.

Period and threshold
~~~~~~~~~~~~~~~~~~~~

Synthesis and every layout stage read the constraints at 909 ps. The
repair stages were left free to use SLVT, as they were for release 1.1, and
the detailed-route stage's leakage recovery then swaps back to LVT and RVT
every cell whose paths keep 40 ps (lane) or 30 ps (top) of setup slack at
909 ps. The lane's logic classes closed this way alone: the lane's first
layout at 909 ps read +37.3 ps in the layout's own timing and +43.5 ps at
sign-off, with 2.6% SLVT cells. The lane keeps release 1.1's outline
(``lane_core`` in ``flow/lane/settings.tcl``), since the new netlist would
otherwise have sized the core 0.8 um wider.

Scan ports at the top
~~~~~~~~~~~~~~~~~~~~~

The top's ``scan_in`` ports on the south edge stand below the lanes' scan
pins, which face the central channel, with a lane in between. No cell can
stand over a lane or in the 1 um below it, so setup repair placed the port
buffers in the west strip and routed every scan input round the lanes: the
path of ``scan_in[3]`` ran 93 um west, 127 um north and 90 um east through
five buffers, 246 ps at SS. The flow now gives each lane scan pin one
buffer of its own in the channel beside the pin and keeps repair off its two
nets (``buffer_block_scan_pins`` in ``flow/common/scan_stitch.tcl``). The
port's net then runs straight over the lane on M7, some 130 to 140 um. The
placed top went from -63.3 ps to +20.1 ps.

Chain heads
~~~~~~~~~~~

The lane's ``scan_in`` ports are timed in the functional mode against the
mean register arrival, with a minimum delay of 0. A chain head clocked late
at FF needs hold delay on its input, and the delay cells of release 1.1
(``HB3xp67`` and ``HB2xp67`` on ``scan_in[3]``, 36 and 23 ps at FF) took
87 and 58 ps at SS. After the clock tree each chain now takes as head and
tail its own flop with the earliest clock within reach of its pins (80 um in
the lane, 20 um at the top), and is ordered along the tree from there. The
lane's scan pins also got a budget of their own, 660 ps at both grades: the
top's 500 ps port budget and 160 ps for the wire over the lane and the
buffer beside the pin. With it the lane's repair sees the flat path and
keeps the hold cells on it within the setup margin. The flat ``scan_in``
paths went from -99.3 ps (release 1.1's layout, sign-off's extraction) to
a pass.

Extraction
~~~~~~~~~~

The routed stages now extract the checkpoint in openroad from its DEF, with
the kit's rules and via resistances, as sign-off does
(``flow/common/extract.tcl``), and the layout tool reads that SPEF. The
register mean from which the port budgets count is then sign-off's own. On
the first layout built this way, the last slack of the flow and of sign-off
at 909 ps agreed within 1 ps: +11.2 against +10.9 ps at the top and +37.1
against +37.0 ps in the lane, where the two had been 27 ps apart at the top
on release 1.1's ``scan_in`` paths.

Smaller changes
~~~~~~~~~~~~~~~

- Setup repair at 909 ps puts inverter pairs on scan hops, so the chain
  tracer follows pairs of inverters as well as buffers.
- Setup repair at 909 ps removed the buffer of ``rat_tready``, and sign-off
  wants one at every switching port. Each port's own net is now kept from
  repair, so its buffer can be sized but not removed.
- The leakage recovery leaves the scan pin buffers alone, since repair may
  not touch them.
- A chain's tail, taken as the flop with the earliest clock near the
  ``scan_out`` pin, must be a register with a reset. The first clean run
  at 909 ps ended two lane chains on registers without one, and the
  four-state reset check then saw ``scan_out`` unknown after reset.
- The power ratios' activity window at 909 ps ends on the last clock edge
  inside it, up to one period before the window's end, so the check now
  accepts a shortfall of less than one period.

Runs
----

Run 1, a clean ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
from a fresh clone of commit 3d2277a with an empty build folder, built the
layout once at 909 ps and gave SIGNOFF PASS at both levels and both grades
(lane 28 checks, top 29, at 1.0 and at 1.1 GHz). Two of the project's own
checks failed in it: the four-state reset check (two lane chains ended on
registers without a reset) and the power ratios at 909 ps (an activity
window 33 ps short). Both are fixed above, and the fix of the chain tails
changes the layout, so run 1 is not the release's run.

Run 2, the same command from a fresh clone of commit a674885 (the two fixes
included), gave SIGNOFF PASS for the lane (27 checks) and the top (28
checks) at 1.0 GHz, and was stopped before the 1.1 GHz runs and the own
checks had finished. Its build was lost, so it decided nothing.

Run 3, the same command from a fresh clone of commit e246281 with an empty
build folder, is the run of release 1.2. It built the layout once at 909 ps
and then ran, in this order, sign-off of the lane and the top at 1.0 GHz,
both at 1.1 GHz, the scan flush of both levels, the four-state reset
check, the memory test with and without a stuck bit, the shares of both
levels, the power ratios at 1,000 and at 909 ps and the word-length check.
Every step passed:

::

    SIGNOFF PASS runoff_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS runoff: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS runoff_lane_1p1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS runoff_1p1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SCAN_SHIFT PASS          (lane: 4 chains of 1,447 flops)
    SCAN_SHIFT PASS          (top: all 20 chains, 1,447 to 1,505 flops)
    RESET_XCHECK PASS
    MBIST_GATES PASS         (30,737 cycles, no fail)
    MBIST_GATES PASS (the damaged SRAM was reported)
    SHARES PASS              (lane: 99.7% of flops gated, SLVT 2.6%)
    SHARES PASS              (top: 98.2% of flops gated, SLVT 1.4%)
    POWER_RATIOS PASS        (1,000 ps: idle 0.038, partial 0.542 of the cells' power)
    POWER_RATIOS PASS        (909 ps: idle 0.038, partial 0.542 of the cells' power)
    PASS: package word lengths within 0.5 LSB rms
    signoff steps: all passed

Before those steps the same ``make`` wrote the hand-off views with the
constraints of both modes at both grades, passed the floorplan checks of
both levels, and ran the flat timing at both periods (all slacks
positive, in the table below). The lock check does not apply in a clone
with no locked originals beside it; ``signoff lock`` in the working copy
passed (``release.rst``). The notes in parentheses above are from the
checks' own lines in the log, not part of the verdict lines.

=========================================  ============  ============  ============  ============
Run 3 (commit e246281)                     Lane 1.0 GHz  Lane 1.1 GHz  Top 1.0 GHz   Top 1.1 GHz
=========================================  ============  ============  ============  ============
Setup at SS, func                          +99.2 ps      +8.2 ps       +115.4 ps     +24.4 ps
Hold at FF, func                           +5.2 ps       +5.2 ps       +4.8 ps       +4.8 ps
Setup at SS, shift                         +4,163 ps     +4,163 ps     +944 ps       +853 ps
Layout's own last setup, at 909 ps         n/a           +5.2 ps       n/a           +23.9 ps
Power in the workload                      20.75 mW      22.80 mW      96.52 mW      106.05 mW
IR drop, VDD / VSS                         0.503/0.466%  0.552/0.512%  1.432/1.498%  1.573/1.645%
IR share of the level                      0.8%          0.7%          1.6%          1.7%
Flat timing, func setup / hold             n/a           n/a           +101.6/+4.8   +10.6/+4.8
Flat timing, shift setup / hold            n/a           n/a           +944.3/+15.1  +853.3/+15.1
Hold cells                                 271           271           932           932
=========================================  ============  ============  ============  ============

The layout's own last slack at 909 ps is within 3.0 ps of sign-off's in
the lane and 0.5 ps at the top, against the 5 ps that the job allowed. The
lane's worst path at 1.1 GHz runs from ``scan_in[2]`` into the scan input
of the first flop of a chain (``u_shear_h2.s2_fraction[4]``), timed in the
functional mode against the lane's 660 ps scan budget; the top's worst
shift path is the ``mbist_start`` input into its synchronizer, bounded by a
maximum delay of one functional period.

Cost
~~~~

R1.1 and R1.2 below are releases 1.1 and 1.2. Release 1.1's layout
(commit 2239f49, rebuilt from a clean checkout into
an empty build folder with ``make lane top``) against release 1.2's (run
3). Release 1.1's layout was never signed off at 1.1 GHz, since it misses
setup there; its power and IR at 909 ps come from the 1.1 GHz sign-off
configurations run on its build with ``--only power,ir``, and its cells'
power from ``scripts/power_ratios.sh`` with ``PERIOD=909``, both at commit
e246281's scripts. Its figures at 1.0 GHz are those of its signed-off run
(``hold_recovery.rst``). The rebuilt lane's own leakage (29.69 µW) equals
that run's.

========================================================  ====================  ====================  ====================  ===============
Figure                                                    R1.1 at 1.0 GHz       R1.2 at 1.0 GHz       R1.1 at 1.1 GHz       R1.2 at 1.1 GHz
========================================================  ====================  ====================  ====================  ===============
Cells, lane / top                                         26,938 / 20,632       27,531 / 21,302       as at 1.0 GHz         as at 1.0 GHz
SLVT share, lane / top                                    2.2% / 1.1%           2.6% / 1.4%           as at 1.0 GHz         as at 1.0 GHz
Cells' leakage at TT, own cells, lane / top (µW)          29.7 / 25.6           31.9 / 26.9           as at 1.0 GHz         as at 1.0 GHz
Cells' leakage at TT, whole block in the workload (µW)    144.8                 154.9                 148.3                 154.9
Cells' power, workload / partial / idle, all levels (mW)  66.33 / 35.99 / 2.61  66.20 / 35.89 / 2.53  72.97 / 39.60 / 2.92  72.77 / 39.45 / 2.76
Power in the workload at sign-off, lane (mW)              20.64                 20.75                 22.67                 22.80
Power in the workload at sign-off, top with lanes (mW)    96.20                 96.52                 not measured          106.05
IR drop, lane VDD / VSS                                   0.571% / 0.465%       0.503% / 0.466%       0.628% / 0.511%       0.552% / 0.512%
IR drop, top VDD / VSS                                    1.424% / 1.489%       1.432% / 1.498%       not measured          1.573% / 1.645%
========================================================  ====================  ====================  ====================  ===============

The faster layout costs 593 cells in the lane (2.2%) and 670 at the top
(3.2%), 0.4 and 0.3 points of SLVT share, 2.2 µW and 1.3 µW of own
leakage at TT, and 10.1 µW of the whole block's cells' leakage in the
workload at 1.0 GHz. The cells' power at 1.0 GHz did not rise (66.20
against 66.33 mW in the workload); where the difference comes from was not
traced. At 1.1 GHz the whole block's power rises with the clock, and the
top's VSS drop reaches 1.645% of the 1.7% share.

The layout pictures (``pictures/runoff.png``, ``pictures/runoff_lane.png``)
and the IR maps of both rails and levels at both grades
(``pictures/ir_*.png`` at 1.0 GHz, ``pictures/ir_*_1p1ghz.png`` at
1.1 GHz) were drawn from run 3's build by ``make signoff`` and ``make
ir-maps``.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing failed in run 3.
- Runs 1 and 2 are above; run 1's two failing own checks were fixed before
  run 3.
- Release 1.1's layout was not judged at 1.1 GHz beyond setup (diagnosis),
  power and IR (cost); its hold, DRC and the rest at that grade were not
  run.
- The flow was not tried at any period below 909 ps, so the highest clock
  at which this layout signs off is known only to lie at or above 1.1 GHz.
- No RTL was changed, so equivalence, mutants and coverage were not redone
  beyond what sign-off runs at each grade.
- The release runs of the top at 1.0 GHz failed before the one that
  passed (``release.rst``): one was stopped by the machine's memory limit,
  and one, with the configuration of commit e246281, counted each lane with
  the lane's 1.1 GHz power, since that configuration named no lane run,
  and failed the IR and record checks. Run 3's own top run at 1.0 GHz came
  before the lane's 1.1 GHz run and took the lane's 1.0 GHz power; commit
  96310b4 names the lane run in the configuration.
