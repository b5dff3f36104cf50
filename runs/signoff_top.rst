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

Third and fourth runs (commits 87a8507 to 30032c4)
--------------------------------------------------

Between the second run and these, the lane's SRAMs moved clear of its M5
straps (M4.S.2 inside the lanes), the top's V6 cuts took the 0.078 um pitch
(V6.S.1-2-3) and the bumps alternate along both axes. An IR run with the
power and IR checks alone then read 2.35% on VSS, and showed that the
earlier top runs had found no lane report (``build/signoff/runoff_lane``),
so they had taken the lanes at 0 mW. With the lanes at their own run's
power, the sparse M8 and M9 pairs dropped 9 to 10%. The top's M8 and M9
became a mesh of 2 um straps every 3 um, and sign-off was given an SRAM view
without the kit's clock-edge power, so that the SRAMs' power is the
specification's rule (``power.rst``). A third whole run was stopped when
that was found; the fourth ran in full.

Fourth run (commit 30032c4), whole::

    PASS  drc          3 of 3 items passed
          note: the deck ran on 308 of the die's 1540 windows
          note: 328647 markers lie in 17 rules that stock blocks break too
    PASS  ir           2 of 2 items passed
    OPEN  levels       0 of 1 items passed
          fail runoff_lane: build/signoff/runoff_lane/report.json says OPEN
    SIGNOFF OPEN runoff (not signed off): 28 passed; open: levels

=======================================  ==================================
Figure                                   Value
=======================================  ==================================
setup slack, func, SS                    +33.8 ps (u_merge.current_lane to
                                         u_merge.out_bin)
hold slack, func, FF                     +13.4 ps
setup slack, shift, SS                   +939 ps
clock latency, skew, port skew (SS)      467 ps, 32.0 ps, 15.5 ps
clock slew at TT                         26.1 ps (60 ps allowed)
placed cells, utilization                26,697, 73.2%
router violations, DRC markers           0, 0 (308 of 1,540 windows;
                                         328,647 markers in 17 stock rules
                                         not judged)
LVS (metal traced to cell pins)          0 opens, 0 shorts
power, workload, TT                      98.0 mW: lanes 4 x 20.9 mW, the
                                         top's cells 11.1 mW, its SRAMs
                                         3.1 mW
IR drop, VDD and VSS                     1.444%, 1.509% (limit 1.6%), at the
                                         lanes' supply nodes
gate-level runs, synthesized and final   all 11 pass from three random
                                         starts and from all ones
coverage                                 99.5% of lines, 98.2% of branches
mutants                                  26 of 30, control 15 of 20 (PASS)
=======================================  ==================================

The analysis feeds each lane's current into each of the lane's M6 supply
pins at the one point nearest the lane's centre, so the worst drop stands at
those points (``pictures/ir_top_vdd.png`` and ``pictures/ir_top_vss.png``
show the top's own cells, which read under 0.5%). Levels stays open while
the lane's own run is open on its mutants.

A second draw of the top's DRC windows (``--only drc --seed 1``, 308 more of
the 1,540 windows, on the same GDS) passed as well, with 333,381 markers in
the 17 stock rules.

Signed-off run
--------------

The run that signed off release 1.0, at commit 6fd96f9 from a clean
checkout, is recorded in ``signoff_clean.rst``.
