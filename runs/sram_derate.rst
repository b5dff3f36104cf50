SRAM check derate
=================

The SRAM (``fakeram_256x64``) has a typical timing view only, and the
specification (Memories) derates it by 10% at every corner. Up to release
1.3 the four constraint files derated only its delay arcs
(``set_timing_derate -early 0.90 / -late 1.10 -cell_delay``), so its 50 ps
setup and hold checks at ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in``
were used unchanged at SS and FF. Commit b5d84bf adds

.. code-block:: tcl

   set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
   set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

to ``runoff_func.sdc``, ``runoff_shift.sdc``, ``runoff_lane_func.sdc`` and
``runoff_lane_shift.sdc``. The timer scales hold checks by the early factor,
so both factors are above 1: both checks become 55 ps, in both modes, at
both levels and grades, in the layout, in sign-off, in flat timing and in
the hand-off views and constraints, which are written from these files.

Before and after
----------------

``make sram-checks`` (``scripts/sram_checks.tcl``, OpenSTA) times the final
netlists and parasitics of both levels in the functional mode, with release
1.2's constraints (the SRAM's delays derated only, as in releases 1.2 and
1.3) and with the current ones, at each grade's period: setup at SS and hold
at FF over every SRAM input pin (888 in a lane, 296 at the top). In the
release run of commit 198df7b (``release.rst``, Release 1.4):

=====  =====  ===============  ===============  ===============  ===============
Grade  Level  Setup at SS,     Setup at SS,     Hold at FF,      Hold at FF,
              before (ps)      after (ps)       before (ps)      after (ps)
=====  =====  ===============  ===============  ===============  ===============
1.0    lane   +133.0           +128.0           +18.0            +13.0
1.0    top    +124.1           +119.1           +37.1            +32.1
1.1    lane   +42.0            +37.0            +18.0            +13.0
1.1    top    +33.1            +28.1            +37.1            +32.1
=====  =====  ===============  ===============  ===============  ===============

The worst pins are ``u_rotbuf.g_bank[2].g_sram[2].u_sram.u_ram/ce_in``
(lane setup), ``u_rotbuf.g_bank[3].g_sram[0].u_sram.u_ram/wd_in[57]`` (lane
hold), ``u_prompt_fifo.g_bank[1].u_sram.u_ram/wd_in[15]`` (top setup) and
``u_prompt_fifo.g_bank[1].u_sram.u_ram/wd_in[25]`` (top hold), the same
before and after. Every SRAM input loses exactly 5 ps, and none comes near
a miss: the hold cells that release 1.1 put ahead of SRAM inputs were
padded to 3 ps on the clock tree stage's estimates, and the routed wires
added more than the derate takes.

The script fails, and writes no figure, when a netlist, parasitics file,
constraints file or lane view is missing (seen with made-up paths: ``sram
checks: missing x``, exit 1), when the corner is not slow or fast, when
the level has no SRAM input or none is timed, and when the report lacks
the library check line.

The library lines of the reports, at 1.1 GHz (``build/sram_checks``):

.. code-block:: text

   lane, hold at FF, u_rotbuf.g_bank[3].g_sram[0].u_sram.u_ram/wd_in[57]
     before:   50.00  214.07   library hold time     ...   17.99   slack (MET)
     after:    55.00  219.07   library hold time     ...   12.99   slack (MET)
   lane, setup at SS, u_rotbuf.g_bank[2].g_sram[2].u_sram.u_ram/ce_in
     before:  -50.00 1082.94   library setup time
     after:   -55.00 1077.94   library setup time
   top, hold at FF, u_prompt_fifo.g_bank[1].u_sram.u_ram/wd_in[25]
     before:   50.00  377.49   library hold time
     after:    55.00  382.49   library hold time
   top, setup at SS, u_prompt_fifo.g_bank[1].u_sram.u_ram/wd_in[15]
     before:  -50.00 1330.56   library setup time
     after:   -55.00 1325.56   library setup time

The same figures, taken on release 1.2's routed layouts (the start) before
any change of this release, were the same for the lane, whose layout is
release 1.2's, and +32.8 ps setup (1.1 GHz) and +37.1 ps hold at the top.

Closing the layout
------------------

The post-route repair ran on the new constraints at both levels. In the
lane (release 1.2's routed lane, from the start) it found nothing that
misses::

  eco: slow setup 5.2 ps, hold 19.0 ps
  eco: fast setup 119.4 ps, hold 5.2 ps
  eco: nothing violates, no change

The lane's final database, DEF and abstract are therefore release 1.2's,
byte for byte in the DEF and LEF; its netlist, parasitics and timing views
are written again from the new constraints. Its minimum period in the slow
view moves from 870.9 ps to 873.0 ps.

The new constraints also changed the top's synthesis (17,145 cells by its
own count, against 17,140 from commit 1e1fc8e's constraints synthesized on
the same machine), so the
functional ECO copied a patch of other cells into the start: 144 cells
added, 3 resized, 15 removed, 222 nets rerouted (162, 3, 15 and 247 in
release 1.3's run). On the first clean run of this change (commit b5d84bf)
flat timing at 1.1 GHz then missed::

  1p1ghz: flat timing: func slow setup_wns_ps -3.0, setup_tns_ps -3.0, hold_wns_ps 19.0, hold_tns_ps 0.0

on ``img_tvalid`` to ``img_tready``, through ``hold7958``, an ``HB4xp67``
hold cell of release 1.2 that gives 103.7 ps at SS and that no hold path
needs any more: the hold slack through it was +62.7 ps flat and +58.0 ps in
the top's own timing at FF. The top's own timing read the path at
+13.5 ps, because its port budgets count from the mean clock arrival of its
own registers, which flat timing, with the lanes' registers, puts 16.5 ps
later. That run was stopped before the top's sign-off.

Commit dfeab32 lets the post-route repair swap hold cells on paths short of
a margin (20 ps at the top) for faster ones where the hold slack through
them allows (``flow/README.rst``, Post-route ECO). In the release run::

  eco: hold cell hold7958 from HB4xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_R, hold slack through it 27.6 ps
  eco: hold cell hold3971 from HB4xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_R, hold slack through it 41.7 ps
  eco: 0 cells added, 2 resized, 0 removed, 0 moved, 4 nets rerouted, 0 router violations
  eco: slow setup 17.2 ps, hold 20.9 ps
  eco: fast setup 192.0 ps, hold 4.8 ps

and flat timing at 1.1 GHz gave +6.1 ps at SS (release 1.3: +1.7 ps), its
worst path now from ``img_tvalid`` to the skid buffer's count
(``u_ingress.count[1]``). A
first attempt, the whole level's setup repair to a 20 ps margin, also
closed the path but added 55 cells and resized 115, which with the
functional ECO's changes would have exceeded the ECO size target (213).
A trial of the repair with an 8 ps hold miss margin on the patched top
added 79 hold cells and moved no cell of the start, which shows the lock
that the stage now puts on unchanged cells while it legalizes.
