Top sign-off
============

Whole runs of ``signoff run signoff/runoff.toml`` on the routed top, with the
lanes as hardened blocks (their LEF, GDS and timing views from the routed
lane).

First run (commit a83f766 with the top's routing scripts)
---------------------------------------------------------

The timing, layout and logic checks passed. Four checks failed for causes of
the project's own:

- structure: ``prm_tlast`` is read by nothing, since the specification frames
  views by count. It is now listed under ``[[allow]]`` with that reason.
- crossings: the shift-mode entry for ``mbist_start`` matched nothing, since
  the shift mode is not searched. The entry was removed.
- gatesim: every run stopped at the first edge on the lane's
  ``ring_word_live_check``. The lane's reset comes from a top register that
  starts at a random 1 in these runs, so the lane's assertions were armed
  before any reset. The assertions now arm at the first reset (commit
  7e62599, ``rtl_freeze.rst``).
- ir: 9.2% on VDD and 11.8% on VSS against 1.6%, at the lanes' supply nodes.

The run was stopped in DRC after 81 of 308 windows, which showed classes that
a stock block does not break: V6.S.1-2-3, V6.M7.AUX.2 and V7.M8.AUX.2 on the
grid's vias, and M5.W.2, M4.W.5, V1.S.4, M2.A.1 and GCUT.AUX.1 on routes.

Second run (commit 7b87332, lanes with joined clock-gate test pins)
-------------------------------------------------------------------

The top was routed again with the rerouted lane (0 router violations, +3.7 ps
setup and +13.9 ps hold in the flow). The run passed lock, size, structure,
design, equiv, crossings, bench, rtl, coverage, placement, lvs, electrical,
parasitics, slack, corners, grid, power, clocks, constrained, macros, sdc,
gatesim (all 11 runs on both netlists from three random starts and from all
ones) and routing.

==========================  ==================  ==================
Figure                      func                shift
==========================  ==================  ==================
setup slack, SS             +16.1 ps            +939 ps
hold slack, FF              +13.2 ps            +13.2 ps
==========================  ==================  ==================

IR drop, with the bumps as sources::

    OPEN  ir    1 of 2 items passed
          fail drop/VSS: 3.0309 % (at most 1.6), 21.2 mV at
          u_prompt_fifo.g_bank[3].u_sram.u_ram (533.22, 22.296)

VDD dropped 9.72 mV (1.39%), within the top's 1.6%. VSS misses in the east
strip, which draws most of the top's own current (ratio unit, merge, output
FIFO and the prompt FIFO SRAMs). The bumps alternate by column, so that
strip's nearest VSS column is farther from it than its nearest VDD column.
A checkerboard of the two rails on the same array, or a VSS column on the
strip, is the next step. The maps are ``pictures/ir_top_vdd.png`` and
``pictures/ir_top_vss.png``.

The run had not finished DRC (64 of 308 windows) or reached the mutants when
this record was written, so DRC stays open with the classes of the first run,
and the top's mutant figure is that of CI (26 or more of 30, PASS).
