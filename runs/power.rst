Power
=====

``scripts/power_ratios.sh`` on the final netlists of both levels with their
extracted parasitics (lane of commit 4da2619, top of commit 7083fe9), at the
typical corner, from gate-level activity of the bench's runs. The SRAMs are
simulated with an output that holds between reads.

=========  ============================  ==========  ============  ==========  =======  ======
Run        Window                        Cells (mW)  SRAMs by the  Total (mW)  Ratio    Limit
                                                     rule (mW)
=========  ============================  ==========  ============  ==========  =======  ======
workload   one view, 11,744 to 19,987    68.4        32.2          100.6       1        n/a
           ns
partial    one view, 11,216 to 19,454    37.1        14.9          52.0        0.516    0.60
           ns
idle       12,250 to 17,250 ns           2.66        2.60          5.26        0.052    0.15
mbist      first four steps              15.5        17.3          32.8        n/a      n/a
=========  ============================  ==========  ============  ==========  =======  ======

On the standard cells alone the ratios are 0.542 (partial) and 0.039 (idle).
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
FIFO SRAM. Its own power figures, over the whole workload run, are 20.9 mW
for a lane and 98.0 mW for the top with its lanes (``signoff_lane.rst``,
``signoff_top.rst``).

The SRAM figures rest on the kit's typical view and the rule above, so they
are estimates.
