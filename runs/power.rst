Power
=====

``scripts/power_ratios.sh`` on the final netlists of both levels with their
extracted parasitics, in the signed-off run at commit 6fd96f9
(``signoff_clean.rst``), at the typical corner, from gate-level activity of
the bench's runs. The SRAMs are simulated with an output that holds between
reads.

=========  ============================  ==========  ============  ==========  =======  ======
Run        Window                        Cells (mW)  SRAMs by the  Total (mW)  Ratio    Limit
                                                     rule (mW)
=========  ============================  ==========  ============  ==========  =======  ======
workload   one view, 11,744 to 19,987    67.5        32.2          99.7        1        n/a
           ns
partial    one view, 11,216 to 19,454    36.6        14.9          51.5        0.516    0.60
           ns
idle       12,250 to 17,250 ns           2.64        2.60          5.24        0.053    0.15
mbist      first four steps              15.2        17.3          32.5        n/a      n/a
=========  ============================  ==========  ============  ==========  =======  ======

The run before it, on the netlists at a 10 ps hold margin (lane of commit
4da2619, top of commit 7083fe9), gave 68.4, 37.1, 2.66 and 15.5 mW for the
cells, so the 8,452 hold buffers that the 3 ps margin saves cost about 1 mW
in the workload (``cells.rst``).

On the standard cells alone the ratios are 0.542 (partial) and 0.039 (idle).
The script's own lines::

    power_ratios: idle standard cells 2.636 mW of 67.547 mW, ratio 0.039 (limit 0.15, with parasitics) pass
    power_ratios: partial standard cells 36.637 mW of 67.547 mW, ratio 0.542 (limit 0.60, with parasitics) pass
    power_ratios: 0 SRAM enable cycles in 0 SRAMs over the idle window pass
    power_ratios: 0 SRAM enable cycles in 0 SRAMs in lanes 2 and 3 of the partial run pass

No SRAM was enabled over the idle window, nor in lanes 2 and 3 over the
partial run. In the workload each rotation-buffer SRAM is enabled in about
0.19 of the cycles (0.605 mW each by the specification's rule of 3 mW at
full duty and 0.05 mW otherwise) and each prompt FIFO SRAM in 0.249
(0.783 mW). The memory test runs one SRAM of each lane and of the top at a
time.

The kit's SRAM view charges 1.345 pJ on every clock edge, enabled or not
(138.8 mW for the 52 SRAMs in the workload by that view). Sign-off reads
that view without its power (``scripts/sram_power_view.py``) and adds the
rule's figure, ``power.macro_mw``: 0.61 mW for a lane SRAM, 0.78 mW for a
FIFO SRAM. Its own power figures, over the whole workload run, are 20.8 mW
for a lane and 97.3 mW for the top with its lanes (``signoff_clean.rst``).

The SRAM figures rest on the kit's typical view and the rule above, so they
are estimates.

IR drop
-------

Sign-off analyses static drop at the workload's power, with the
specification's 3% at 1.25 times that power restated as 2.4% and shared as
0.8% in each lane and 1.6% at the top. Static drop is linear in the current,
so at 1.25 times the power every figure below is 1.25 times larger.

=====  =====  ===========  ==============  ===========================
Level  Rail   Drop         At 1.25 x       Worst point
=====  =====  ===========  ==============  ===========================
lane   VDD    0.497%       0.62%           clock leaf buffer, north edge
lane   VSS    0.492%       0.62%           north edge
top    VDD    1.437%       1.80%           lane 0's supply node
top    VSS    1.503%       1.88%           lane 2's supply node
=====  =====  ===========  ==============  ===========================

The two levels add to 1.93% on VDD and 2.00% on VSS, 2.42% and 2.49% at
1.25 times the power, against 3%. ``make ir-maps`` draws the worst drop in
each square micrometre from the sign-off runs' pin voltages, scaled to each
map's own worst point (red). The maps in ``pictures/`` are now those of
release 1.2's run 3 (``speed_grade.rst``): ``ir_lane_vdd.png``,
``ir_lane_vss.png``, ``ir_top_vdd.png`` and ``ir_top_vss.png`` at 1.0 GHz,
and the same names ending in ``_1p1ghz`` at 1.1 GHz. The top's worst
points are where sign-off injects each lane's current, at the point of the
lane's M6 supply pins nearest its centre.

Release 1.1
-----------

The same script ran in the signed-off run of release 1.1 (commit 2239f49).
The cells drew 66.3 mW in the workload, 36.0 mW in the partial run, 2.61 mW
idle and 14.6 mW in the memory test, with the SRAMs unchanged, so the ratios
are 0.516 and 0.053 (0.543 and 0.039 on the cells alone). The comparison
with the figures above is in ``hold_recovery.rst``.
