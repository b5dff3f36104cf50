Functional ECO of the top, release 1.3
======================================

Release 1.3 fixes four findings in the top's RTL (``doc/design_review.rst``,
F1 to F4, and C1 from the review of the change) and builds the top as a
functional ECO of release 1.2's routed database. The lanes are release 1.2's.

The findings on release 1.2
---------------------------

Each finding has a testbench run that fails on release 1.2's RTL (commit
cbee919) and passes on release 1.3's. The failing lines of the 1.2 runs, in
Verilator as sign-off runs them:

F1, memory-test start (``test=mbist_race``)::

  cycle 4033: mbist_start rises, streams from offset 2
  ERROR cycle 4042: SRAM check: runoff_tb.dut.u_lane3.u_rotbuf.g_bank[0].g_sram[0].u_sram.u_ram:
    write of column group 0 at address 1, but its row 1 is due in bank 1 at address 0

F2, a transfer with ``rst_n`` low (``test=reset``, the edge excuse removed)::

  cycle 10086: rst_n falls 0.75 of a period before edge 10087, all streams busy at the edge before
  ERROR cycle 10087: transfer at edge 1 of reset: image beat 1, prompt 1, ratio 1
  ERROR cycle 10087: handshake open 1 edges into reset: img_tready 1 prm_tready 1 rat_tvalid 1

F3, prompt FIFO depth (``test=mbist_race``, its first part)::

  cycle 3076: prompts without images: 2047 taken in 3000 edges, prm_tready 0
  ERROR cycle 3376: prompts without images: 2047 taken, expected exactly 2048

F4, misplaced ``img_tlast`` (``test=config``, ``img_tlast`` early in view 0,
late in view 1 and missing in view 3): the view after each error gives wrong
ratios, and with ``img_tlast`` missing the image port stops.

The patch
---------

``make start`` rebuilds release 1.2 from its commit through git, with its own
Makefile and scripts. The rebuilt top's DEF and netlist are byte for byte
those of release 1.2's signed-off run (run 3 of e246281, whose layout
scripts are cbee919's). ``make function-eco`` then patches the new RTL's
netlist into it (``flow/README.rst``, Functional ECO of the top).

The new netlist differs from the start at 12 endpoints, with 16 new
registers (the 13-bit view counter and its clock gate, and the FIFO's two
room flags) and 3 registers that gain an asynchronous clear:

==========================================  ======================================
Endpoint                                    Change
==========================================  ======================================
``u_mbist.state[0]``                        accept only with both streams quiet
``u_ingress.img_tready``                    asynchronous clear, quiet streams
``prm_tready``                              asynchronous clear, room flags
``u_ratio_unit.u_out.rat_tvalid``           asynchronous clear
``u_ingress.expect_sov``                    view start from the beat count
``u_prompt_fifo.in_ready``                  room for three entries
==========================================  ======================================

Trials
------

The trials ran the stage on release 1.2's routed top at 909 ps, on
successive RTL and stage versions. Slacks are the layout's own, on
extracted wires, at SS for setup and FF for hold.

=====  =================================================  ============  ================
Trial  Change                                             Setup, ps     Cells changed
=====  =================================================  ============  ================
b      cone copied once, cells at the centroid of their   -405.8        33, then 184
       pins; then the flow's post-route repair            -180.4        after repair
e      new registers at the centroid of the registers     -262.9        131
       that feed them
i      view counter beside its readers, ties local;       -408.8        144, then 523
       then the flow's post-route repair                  after repair  after repair
k      each new register beside its twin in its module;   +22.7         144, then 1,219
       then the flow's post-route repair                                after repair
l      the patch repaired alone, the rest held            +19.7         180
=====  =================================================  ============  ================

Trial b put the memory test's accept logic, which reads both valid pins, at
the centroid of its pins, 200 um from the ready registers, with ``x1``
cells from synthesis driving 25 fF (400 ps slew). Each endpoint now gets its
own copy of a cone, placed at the endpoint. In trials e and i the new
registers landed at the wrong end of their module: the view counter at the
west edge, 170 um from ``expect_sov``, which reads it, and its clock gate
130 um from its flops (468 ps clock slew). Ties were shared across the die
(1,082 ps slew on a ``SETN`` pin). In trial k the FIFO's room flags went
beside ``stored[11]`` on the east side and loaded the count's adder there.
A new register now goes beside the start register whose input cone shares
most of its leaves, names breaking ties (the room flags beside
``in_ready``), else beside one that reads it; each tie is local.

The flow's post-route repair (``common/eco.tcl``), which repairs the whole
design once anything misses, closed trial k but added 479 cells and resized
596, most on nets that the patch never touched. The stage now repairs the
patch alone: every cell and net that the patch did not touch is held
don't-touch, and repair sizes and buffers only the new logic and the nets
that feed it, to 10 ps of setup and 3 ps of hold. In trial l that added 35
buffers and one hold buffer, and the post-route repair stage then found
nothing to do::

  function eco: patch placed, slow setup -315.3 ps, hold -15.3 ps
  function eco: patch placed, fast setup 166.9 ps, hold -5.2 ps
  function eco: 162 cells added, 3 resized, 15 removed, 0 moved, 247 nets rerouted, 0 router violations
  eco: nothing violates, no change

With release 1.2's own netlist as the new one, the stage found no endpoint
and changed nothing.

Clock of the new registers
--------------------------

The view counter's clock gate takes the clock of the nearest existing gate,
and its output is buffered as the tree builder buffered the existing gates.
The stage reads from the tree which master follows the existing gates
(``BUFx12f`` after 164 of them) and the most registers that an existing
gate drives unbuffered (5); the new gate drives 13, so one such buffer goes
at the middle of its flops. While the gated flops' clock arrives more than
5 ps after the latest of their module's other registers, the gate takes its
clock one buffer nearer the root, up to three buffers, and it keeps the tap
whose arrival lies nearest the module's range. In the release run of commit
2378b02::

  function eco: the tree buffers 164 existing clock gates with BUFx12f_ASAP7_75t_L, and leaves gates of up to 5 registers unbuffered
  function eco: add u_ingress.u_beat_gate.u_icg_clkbuf BUFx12f_ASAP7_75t_L after u_ingress.u_beat_gate.u_icg for its 13 registers
  function eco: u_ingress.u_beat_gate.u_icg clocks its registers at 506.0 ps from clknet_leaf_62_clk, its module's at 477.0 to 492.9 ps
  function eco: u_ingress.u_beat_gate.u_icg clocks its registers at 485.6 ps from clknet_leaf_17_clk, its module's at 476.9 to 492.9 ps
  function eco: u_ingress.u_beat_gate.u_icg keeps its clock from clknet_leaf_17_clk

In the final layout (``reports/function_eco_clock.rpt``, late arrival at SS):

=====================================  ==========================  ==================
Registers                              Module's other registers    New or replaced
=====================================  ==========================  ==================
``u_ingress.view_beat[0..12]``         475.8 to 491.7 ps           484.0 to 484.8 ps
``u_ingress.img_tready``               475.8 to 491.7 ps           478.5 ps
``prm_tready``                         479.9 to 488.6 ps           478.8 ps
FIFO room flags (two)                  482.3 to 589.9 ps           491.3 ps
``u_ratio_unit.u_out.rat_tvalid``      473.4 to 495.5 ps           491.3 ps
=====================================  ==========================  ==================

``prm_tready`` stands 1.1 ps before the earliest of the top's own 38
registers; every other new or replaced register lies within its module's
range. The fifteen new flops are scan flops, on the chain of the scan flop
nearest them, ahead of ``u_ingress.expect_sov``; the three replaced
registers keep their places on their chains through their multiplexers.

Before commit 2378b02 the new gate drove its 13 flops unbuffered. They
were clocked at 496.2 to 497.4 ps, 6 to 7 ps after the ingress's latest
register, and the release run of commit 3bc2cfc (below) measured 85.6 ps
of clock slew at TT on them, against 60 ps. The run of commit f66c278 had
read 58.6 ps there, because its parasitics lacked the nets of the new
flops, the gated clock among them.

Release run
-----------

``make signoff`` from a fresh clone of commit 2378b02 rebuilt release 1.2,
whose top's sign-off figures equalled release 1.2's record at both grades
(``scripts/start_check.py``: cell area 3,821.33 um2, wire length
292,187 um, setup +115.4 and +24.4 ps, hold +4.8 ps), and patched it as in
trial l, with the clock gate buffered and balanced as above::

  function eco: 166 cells added, 3 resized, 15 removed, 0 moved, 251 nets rerouted, 0 router violations
  eco: nothing violates, no change

Sign-off's frozen check against the start counted 166 cells added, 15
removed, 3 resized and 2 moved (two of the resized), and 317 nets rerouted;
with the 34 cells named in the configurations' ``except`` lists it passed.
The patch changed 184 cells, against the 213 allowed. Sign-off passed at
both levels and grades, the top's 1.0 GHz run in a second run on the same
build after the first was killed for memory (``release.rst``).

========================================  ================  ================
Top figure                                1.0 GHz           1.1 GHz
========================================  ================  ================
Setup at SS                               +107.2 ps         +16.2 ps
Hold at FF                                +4.8 ps           +4.8 ps
Flat setup / hold, func                   +92.7 / +4.8 ps   +1.7 / +4.8 ps
Clock slew at TT, worst pin               37.8 ps           37.8 ps
Power in the workload, with lanes         96.23 mW          105.72 mW
IR drop VDD / VSS                         1.432% / 1.498%   1.574% / 1.645%
========================================  ================  ================

Runs that did not pass
----------------------

The run of commit f66c278 failed the top's parasitics, power and IR at
both grades::

  FAIL  parasitics   0 of 3 items passed
          fail SS: 29 of 22318 loaded nets have no or partial parasitics (unrouted or open?):
          eco_cell_15_Y, eco_cell_18_Y, eco_cell_20_Y, eco_cell_22_Y, eco_cell_24_Y and 24 more
  ERROR power        the parasitics do not fit the layout (net u_ingress.view_beat\[3\]$_DFF_P_ not found)
  ERROR ir           the parasitics do not fit the layout (net u_ingress.view_beat\[3\]$_DFF_P_ not found)

The stage had created the new flops under their plain names
(``u_ingress.view_beat[3]$_DFF_P_``), while the netlist reader had given
every bracketed name of the start its escaped form
(``u_merge.g_lane\[1\]...``). The DEF then held both forms, and sign-off's
extraction named the new flops' 29 nets apart from its netlist. Commit
991ee00 gives new instances and nets the escaped form. The same run's scan
flush and scan share failed on the scan multiplexers, as
``runs/release.rst`` records.

The run of commit 3bc2cfc, with the names fixed, failed the top's clocks
check at 1.0 GHz: 85.6 ps of clock slew at TT on the 13 view counter flops,
against 60 ps, which the run of f66c278 had not seen for want of their
nets' parasitics. Commit 2378b02 buffers the new gate (above).
