Runoff-OSEM integration notes
=============================

``runoff`` is the time-of-flight forward projector and measurement-ratio
stage of the PET reconstruction accelerator, built in ASAP7 for 1.0 GHz. You
place it as one hard block of 542.7 x 271.35 µm with a single clock, three
AXI4-Stream ports, scan and a memory test. It contains four hardened lanes
(``runoff_lane``) and 52 SRAMs, and you never see the lanes at its
boundary. The accelerator carries eight copies.

Every figure below comes from the signed-off run of release 1.4, the
release handed over: one ``make signoff`` from a fresh clone of commit
198df7b, which rebuilt release 1.2 from its commit, repaired its lane and
patched and repaired its top on the current constraints, ran the sign-off
command at each level and grade and ran the project's own checks
(``runs/release.rst``, Release 1.4). A row names its source in that run.

Outline and pins
----------------

=======================  =====================================  ====================
Item                     Value                                  Source
=======================  =====================================  ====================
block outline            542.7 x 271.35 µm (2:1)                top sign-off
block area               147,262 µm²                            top sign-off
lane outline             192.78 x 128.52 µm, 55.0% utilized     lane sign-off
lanes                    2 x 2 array, lanes 0 and 1 west, even  floorplan check
                         lanes north (R0), odd south (MX)
channels between lanes   11.99 µm                               floorplan check
west strip               40.1 µm: ingress, decoder, sequencer,  floorplan
                         reset and memory test
east strip               102.9 µm: prompt FIFO SRAMs, merge,    floorplan
                         ratio unit
=======================  =====================================  ====================

Each lane holds 27,531 cells after layout (25,061 at synthesis) and the
top's own logic 21,431 (17,137), with 117,351 logic cells in all at
synthesis (sign-off's size check). Of the cells that the layout adds, 271
in each lane and 933 at the top are hold delay cells or buffers, most of
them ahead of SRAM inputs and of registers that ports drive
(``scripts/cell_purpose.tcl`` on the final DEF files).

Pins are on the block edge, on M4 for the west and east edges and on M5 for
the south edge. Positions are the pin centres in µm from the south-west
corner, as in the block's LEF of this release (``build/runoff/runoff.lef``).

================================  =====  =====  =====  ==================
Pins                              Count  Edge   Layer  Position (µm)
================================  =====  =====  =====  ==================
``img_*``                         132    west   M4     y = 126.1 to 145.5
``prm_*`` but ``prm_tlast``       34     west   M4     y = 128.9 to 145.7
``clk``                           1      west   M4     y = 135.7
``rst_n``                         1      west   M4     y = 126.0
``rat_*``                         35     east   M4     y = 111.0 to 126.6
test and memory test pins         13     south  M5     x = 2.1 to 40.0
``scan_*[7:0]`` (lanes 0, 1)      16     south  M5     x = 131.3 to 134.2
``scan_*[15:8]`` (lanes 2, 3)     16     south  M5     x = 336.1 to 339.0
``VDD``, ``VSS``                  179    top    M9     the whole block
================================  =====  =====  =====  ==================

The test and memory test pins are ``test_mode``, ``scan_en``, ``mbist_*``
and bits 19 to 16 of ``scan_in`` and ``scan_out``, below the west strip.
``prm_tlast`` is not read and stands apart, at y = 0.8 µm. The supply pins
are the M9 straps of the power mesh, 89 of VDD and 90 of VSS.

The block routes its signals on M2 to M7. M8 and M9 carry its power mesh and
no signals, and the mesh covers the whole block, so nothing is left free on
either layer. The LEF blocks every layer from M1 to M9 over the whole
outline. Your routes must therefore go around the block, and the only
connections you make above it are the bumps onto its M9 straps. Inside, each
lane keeps two horizontal M6 bands (a third of its M6 tracks) open for the
top's west-east buses, and rows are cut 2 µm around every lane and SRAM.
None of this reaches your level.

Clock
-----

``clk`` enters on the west edge at mid-height. The tree runs east through
the central channel to the four lanes' clock pins and to the registers of
both strips. The block's Liberty views carry its insertion delay as clock
tree path arcs, so that your tree builder can balance the block's registers
with your own.

=====================================  ========  ========  ==================
Figure                                 SS        FF        Source
=====================================  ========  ========  ==================
mean insertion delay at the registers  452.1 ps  273.9 ps  clock report
register arrivals                      439.1 to  263.0 to  clock report
                                       469.7 ps  285.0 ps
worst port register from the mean      10.4 ps   7.5 ps    clock report
clock latency (sign-off)               452 ps    n/a       top sign-off
clock skew (sign-off)                  30.5 ps   n/a       top sign-off
port register skew (sign-off)          10.4 ps   7.5 ps    top sign-off
=====================================  ========  ========  ==================

The clock report was written by ``make clock-report`` from the final
databases; its lines are in ``runs/release.rst``. Sign-off counts only the top's own
registers in its latency and skew.

Port budgets
~~~~~~~~~~~~

Each port budget is the part of the cycle that the chip takes outside the
block. It counts from the mean clock arrival at the block's registers,
midway between early and late arrival. The constraints write it as an input
or output delay taken from the clock of the register that arrives nearest
that mean, with a maximum equal to the budget and a minimum of 0. Every
output is driven from a register beside its pin. The data inputs are
captured in registers beside their pins through buffers only, while
``img_tvalid``, ``prm_tvalid`` and ``rat_tready`` pass through logic to the
ready and transfer registers and clock gate enables beside them
(Runoff-OSEM interface, Top-level ports). Sign-off holds those port
registers within 30 ps of the mean.
The registers of ``img_tready``, ``prm_tready`` and ``rat_tvalid`` are
cleared asynchronously by the reset synchronizer's output, which closes them
when ``rst_n`` falls.

============================================================  ========  ========  =========
Pins                                                          func      shift     Direction
============================================================  ========  ========  =========
``img_tdata``, ``img_tvalid``, ``img_tuser``, ``img_tlast``   450 ps    3,000 ps  in
``img_tready``                                                450 ps    3,000 ps  out
``prm_tdata``, ``prm_tvalid``, ``prm_tlast``                  400 ps    3,000 ps  in
``prm_tready``                                                400 ps    3,000 ps  out
``rat_tdata``, ``rat_tvalid``, ``rat_tlast``                  500 ps    3,000 ps  out
``rat_tready``                                                500 ps    3,000 ps  in
``test_mode``, ``scan_en``, ``scan_in``                       500 ps    3,000 ps  in
``scan_out``, ``mbist_done``, ``mbist_fail``                  500 ps    3,000 ps  out
``rst_n``, ``mbist_start``                                    1,000 ps  1,000 ps  in
============================================================  ========  ========  =========

An image beat launched by a register of yours must therefore reach the pin
within 450 ps of the block's mean clock arrival at SS, and the block's
``rat_*`` outputs leave you 500 ps. Inputs are timed as if driven by a
``BUFx2_ASAP7_75t_R`` and outputs with a 10 fF load, so a load above 10 fF
needs a buffer of yours. With a minimum of 0, your side must meet its own
hold on these paths. The setup uncertainty is 30 ps and the hold uncertainty
8 ps, with 5% OCV. ``rst_n`` and ``mbist_start`` are asynchronous. Their
paths from the pin are bounded at 1,000 ps without clock latency and have no
hold or removal check, so you may drive them from any clock.

In the shift mode ``clk`` runs at 100 MHz and both ``test_mode`` and
``scan_en`` are 1. The block keeps 7 ns of every shift cycle and leaves you
3 ns at every pin.

At 1.0 GHz the block meets these budgets with +109.4 ps of setup slack at
SS and +4.8 ps of hold slack at FF in the functional mode, and +944 ps
of setup slack in shift (top sign-off). Timed flat with the lanes'
netlists, the functional mode gives +97.1 ps and +4.8 ps, and shift
+944.3 ps and +15.2 ps (``make flat-timing``). At 1.1 GHz the top gives
+18.4 ps and flat timing +6.1 ps. The worst flat setup path at both
grades runs from ``img_tvalid`` to the skid buffer's count
(``u_ingress.count[1]``), and the next to its write pointer.

Reset
-----

``rst_n`` is asynchronous and may fall at any time. It clears the reset
synchronizer at once, and the block is released two synchronizer stages and
four more cycles after edge E1, the first at which ``rst_n`` is sampled
high. The clock
must run through those edges. The six flops of the synchronizer and the
registers of ``img_tready``, ``prm_tready`` and ``rat_tvalid`` are the only
ones with an asynchronous reset. The rest of the block resets
synchronously, and the lanes take their reset from a top register one edge
later.

1. When ``rst_n`` falls, every clock gate opens, every view, packet,
   prompt and ratio in flight is discarded, and ``img_tready``,
   ``prm_tready`` and ``rat_tvalid`` fall asynchronously. A transfer can
   complete only at an edge less than three clock periods after ``rst_n``
   falls (Runoff-OSEM interface, Reset), and that transfer is lost. The
   sources and the sink must take the same reset as the block.
2. The settings return to their reset values (t = s = 0, every weight 0,
   k = 0, all four lanes enabled) and ``mbist_done`` and ``mbist_fail`` are
   cleared.
3. The first image beat can be taken at edge E1 + 7 and the first prompt
   at edge E1 + 8, where E1 is the first edge at which ``rst_n`` is sampled
   high (Runoff-OSEM interface, Reset). Hold ``rst_n`` low for at least one
   clock period. A beat that is already waiting with ``tvalid`` at 1 is
   taken at the first edge at which ``tready`` is 1, so you may present the
   first beat and prompt during reset.

A view sent before any configuration packet runs with zero weights. Send a
packet first. The block has one clock domain, so no part of it is reset
alone. A ``mbist_start`` held high through reset does not start the memory
test. The testbench holds ``rst_n`` low for 16 edges, and for 10 in
mid-traffic. The reset ports, outcomes and the first transfer are specified
in Runoff-OSEM interface, Reset.

Streams and configuration
-------------------------

An image beat carries two neighbouring pixels of each of the four slices,
and a view is 8,192 beats with ``img_tlast`` on the last. Views are framed by
count: ``img_tlast`` is read only on configuration beats, so a misplaced one
changes nothing, and ``prm_tlast`` is not read. A configuration packet is
1 + ``TOF_TAPS`` beats (four) with ``img_tuser`` at 1. Its first beat holds
t, s, the additive scale k and the lane enable mask, and the others hold the
TOF weights. A packet applies from the next view that starts after it, and a
malformed packet is dropped whole. Prompts and ratios follow the order ray,
bin, enabled lane, 2,048 per enabled lane and view, and ``rat_tlast`` marks
a view's last ratio. The block holds 2,048 prompt entries, so your prompt
source may run a whole one-lane view, or 32 rays of a four-lane view, ahead.
The two input sources must not wait on each other.

The fields and their limits are in Runoff-OSEM interface, Configuration
packets. Beat layout and ordering are in its sections Image stream and Prompt
and ratio streams, and the outcome of every conflict in Where requests meet.

A view takes 8,243 cycles in the testbench's ``workload`` run, against the
specification's 8,437.

Power
-----

Bumps and grid
~~~~~~~~~~~~~~

The IR analysis assumes the bumps below, and your bump plan must match
them.

============================  =================================================
Item                          Value
============================  =================================================
array                         one 50 µm array, 11 columns by 5 rows, centred
                              on the block (x = 21.35 to 521.35 µm,
                              y = 35.675 to 235.675 µm)
rails                         VDD and VSS alternating along both axes, as on a
                              checkerboard, VDD at the south-west bump
count                         28 VDD and 27 VSS
pads                          16 µm square, each landing on the M9 straps of
                              its own rail under it
============================  =================================================

The block's grid ends in a mesh on M8 (horizontal) and M9 (vertical): straps
of 2 µm, VDD and VSS alternating every 3 µm, with a pair centred on the block.
M7 straps of 0.544 µm every 10.8 µm take the current down to the top's rails
and onto the lanes' M6 supply pins. A rail has a bump only every 100 µm along
a row, so its current may run 50 µm along a strap.

IR drop
~~~~~~~

The specification allows a static drop of 3% per rail at 1.25 times the
power of the four-lane workload, which is 2.4% at the measured power. Because
the two levels' drops add, the 2.4% is shared as 0.8% in each lane and 1.6%
at the top. Both levels are analysed at the workload's power. The top's drop
counts from the bumps and the lane's from its M6 supply pins.

============  ======  ========  ========  ==============================
Level         Share   VDD       VSS       Source
============  ======  ========  ========  ==============================
lane          0.8%    0.503%    0.466%    lane sign-off at 1.0 GHz
top           1.6%    1.432%    1.498%    top sign-off at 1.0 GHz
sum           2.4%    1.935%    1.964%    both levels
============  ======  ========  ========  ==============================

What remains of the 2.4% is 0.47 points on VDD and 0.44 on VSS,
or 2.42% and 2.45% against 3% at 1.25 times the power. Nothing of the
limit is kept for the package or for your own grid above the bumps. At the
1.1 GHz grade the shares are 0.7% and 1.7%, and the drops 0.552% / 0.512%
in a lane and 1.574% / 1.645% at the top (VDD / VSS), 2.126% / 2.157% in
all (the sign-off runs at 1.1 GHz).

At the top, each lane counts with its own run's power (20.75 mW at 1.0 GHz). Sign-off
injects that current at the point of the lane's M6 supply pins nearest the
lane's centre, not over the lane's straps, and the top's worst drop stands
at those points. The top's own cells read under 0.5%. The maps are in
``runs/pictures/ir_top_vdd.png`` and ``ir_top_vss.png``, each with its
scale in mV and in % of 0.70 V and the bumps of both rails.

Workloads
~~~~~~~~~

Power is taken from gate-level activity of the final netlists with their
extracted parasitics, at the typical corner, at 1.0 GHz
(``runs/power.rst`` describes the method; these figures are the power
ratios step of the release run, ``scripts/power_ratios.sh``). The SRAMs follow the specification's rule: 3 mW for an
SRAM accessed every cycle, scaled by its enable duty, and 0.05 mW otherwise.

==========  ==========  ==========  ==========  =============  =====
Run         Cells (mW)  SRAMs (mW)  Total (mW)  Ratio          Limit
==========  ==========  ==========  ==========  =============  =====
workload    65.8        32.2        98.0        1              n/a
partial     35.9        14.9        50.8        0.518          0.60
idle        2.53        2.60        5.13        0.052          0.15
mbist       14.2        17.3        31.5        n/a            n/a
==========  ==========  ==========  ==========  =============  =====

The partial run enables lanes 0 and 1. No SRAM is enabled while the block is
idle or in a disabled lane. Over its whole workload run, sign-off gives
96.22 mW at 1.0 GHz and 105.72 mW at 1.1 GHz, which is the power of
the IR analysis.

Test
----

Scan is full scan with mux-D flops, in 20 chains at the block's ports. Lane
``l`` holds chains ``4l`` to ``4l + 3`` and the top's own logic holds chains
16 to 19. The six flops of the reset synchronizer, which reset
asynchronously, are on no chain. Chains may invert, because the scan flop has
only an inverting output. Inside a chain the flops follow the clock tree,
leaf by leaf, so that a shift needs almost no hold delay (14 scan inputs of
a lane and 20 of the top sit behind a hold cell). The flop order is in the
netlist, and a test program must take it from there.

==================================  ==========  =========
Chains (``scan_in``, ``scan_out``)  Flops each  Inverting
==================================  ==========  =========
0 to 15 (lanes)                     1,447       yes
16 (top)                            1,519       yes
17 and 19 (top)                     1,505       yes
18 (top)                            1,504       no
==================================  ==========  =========

The lengths and polarities come from the scan flush of the final netlists
of the signed-off run, which shifted a pattern through all 20 chains in
1,603 cycles at 100 MHz. Chain 16 holds the 15 registers that the
functional ECO of release 1.3 added ahead of ``u_ingress.expect_sov``. To
shift, hold ``test_mode`` and ``scan_en`` at 1 and run ``clk`` at 100 MHz.
A load of the longest chain takes 1,519 cycles (15.19 µs). Either pin at 1 opens every
clock gate, and in functional use both must be 0. Only the functional mode
(both 0) and shift (both 1) are timed, so a capture cycle with ``test_mode``
at 1 and ``scan_en`` at 0 has no timing mode of its own.

The memory test runs March C- on all 52 SRAMs in 12 steps of 2,560 cycles.
Step n tests SRAM n of every lane and, for n < 4, prompt FIFO SRAM n. It
draws 31.5 mW (power ratios step of the release run), a third of the workload.

=================  =====================================================
Pin                Behaviour
=================  =====================================================
``mbist_start``    asynchronous, taken through a two-stage synchronizer;
                   hold it high, and low before it rises, for at least two
                   clock periods. A rising edge starts the test if the
                   block is idle and ``img_tvalid`` and ``prm_tvalid`` stay
                   0 for three edges after the synchronizer takes it, and
                   is otherwise ignored and not remembered.
``mbist_done``     rises at most 40 cycles after the test's 30,720 cycles,
                   counted from the rising edge of ``mbist_start``, and
                   holds until reset
``mbist_fail``     1 with ``mbist_done`` if any compare failed, held until
                   reset
=================  =====================================================

The test overwrites every memory, so the stream ports stay closed from its
start until the next reset. On the final netlists it finished after 30,737
cycles with no fail, and with one bit of a lane SRAM's model stuck at 1 it
reported the fail. The full
rules are in Runoff-OSEM interface, Memory test.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/LEVEL/``, where LEVEL is ``runoff`` or ``runoff_lane``.
You need only those of ``runoff``. The lane's are for a flat analysis of
your own, since the top's netlist holds the lanes as instances.

================================  ==============================================
File                              Content
================================  ==============================================
``LEVEL.gds``                     the layout, the top merged with the lane's
``LEVEL.lef``                     the abstract: outline, pins, each used layer
                                  blocked over the outline (the lane's with its
                                  M6 bands open)
``LEVEL_CORNER.lib``              timing views at SS 0.63 V 100 C (``slow``),
                                  TT 0.70 V 25 C (``typical``) and
                                  FF 0.77 V 0 C (``fast``)
``LEVEL.v``                       the final netlist
``LEVEL_CORNER.spef``             the extracted parasitics, one file a corner
``LEVEL_MODE.sdc``                the constraints of ``func`` and ``shift`` at
                                  the 1.0 GHz grade
``LEVEL_MODE_1p1ghz.sdc``         the same at the 1.1 GHz grade
================================  ==============================================

Files for each speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

One layout serves both grades (Runoff-OSEM plan, Speed grades), so the GDS,
the LEF, the netlist, the SPEF files and the Liberty views are the same
files at both. A Liberty view holds delays and the lane's internal limits,
not the clock period, so the top's ``runoff_slow.lib`` serves both grades.
Only the constraints differ:

=========  ========  =====================================================
Grade      Period    Constraints
=========  ========  =====================================================
1.0 GHz    1,000 ps  ``runoff_func.sdc``, ``runoff_shift.sdc``
1.1 GHz    909 ps    ``runoff_func_1p1ghz.sdc``, ``runoff_shift_1p1ghz.sdc``
=========  ========  =====================================================

The I/O budgets in both are the same delays outside the block (450, 400
and 500 ps), and the shift mode is 100 MHz at both grades. At the 1.1 GHz
grade the IR budget of the block is 1.7% at the top and 0.7% in a lane, and
an SRAM accessed every cycle counts 3.3 mW, so plan the supply for the
power of that grade (Status, below). The lane's files follow the same
naming (``runoff_lane_func_1p1ghz.sdc`` and so on).

Each Liberty view is written with one corner loaded, from constraints
without the driving cell, and the top's views model the whole block, lanes
included. The SDC files are read on the extracted database and written out
again, so that the budgets counted from the mean register arrival become
plain numbers. The kit's extraction rules have a single corner, so the three
SPEF files are the same.

In the release run of release 1.4 the sessions that wrote the views, at
the layout's period of 909 ps and from the constraints without the driving
cell, reported a setup slack of 17.2 ps (SS), 149.0 ps (TT) and 191.9 ps
(FF) for the top, and 23.3 ps, 90.0 ps and 124.4 ps for the lane. The
views carry the SRAM's derated setup and hold checks; the lane's slow view
gives a minimum period of 873.0 ps, against 870.9 ps without them.

What is estimated
-----------------

- The SRAM (``fakeram_256x64``) has only a typical timing view. Timing derates
  it by 10% at every corner, its delays and its setup and hold times (55 ps
  in place of 50 ps), so every slack and every Liberty view that passes
  through an SRAM is an estimate.
- The SRAM has no layout. Its cell is empty in the GDS, and you must merge
  a real layout for it. DRC around the 52 SRAMs is not known.
- SRAM power follows the specification's rule, not a model of the macro.
  The kit's view, which charges every clock edge, would give 138.8 mW for
  the 52 SRAMs in the workload.
- The top's lane current is injected at one point for each lane (see IR
  drop).
- DRC ran on a draw of windows: 308 of the top's 1,540 and 52 of the lane's
  260. Markers in the rules that stock blocks also break were not judged. The kit has no LVS deck,
  so LVS traced the metal to the cell pins and extracted no device.

Status
------

Release 1.4 is commit 198df7b. Its constraints derate the SRAM's setup and
hold checks by 10% as well as its delays (``runs/sram_derate.rst``). Its
lanes are release 1.2's layout, unchanged by the post-route repair on the
new constraints; its top is release 1.3's functional ECO of release 1.2's
top, patched anew from synthesis on the new constraints, with two hold
cells swapped for faster ones. One clean run of that commit gave SIGNOFF
PASS at both levels and grades, and every own check passed; the sign-off command with the release bars then passed at both levels and grades on the same build (``runs/release.rst``). At 1.1 GHz sign-off gives 105.72 mW in the workload; plan the supply for that grade's power.
The pins, the outline, the floorplan, the power grid, the clock tree and
the budgets are release 1.2's. What changed at the ports since release 1.2,
in release 1.3 (commit 2378b02, ``runs/function_eco.rst``): the memory
test is taken only with both stream valids quiet (Runoff-OSEM interface,
Memory test), the three handshake outputs fall asynchronously with
``rst_n`` and your sources and sink must share the block's reset (Reset),
the prompt FIFO takes exactly 2,048 entries, and views are framed by count,
so ``img_tlast`` on an image beat is not read (Image stream). Release 1.3
(commit 2378b02), release 1.1
(commit 2239f49, ``runs/hold_recovery.rst``) and release 1.0 (commit
6fd96f9, ``runs/signoff_clean.rst``) are unchanged at their commits and
build with the same command there.
