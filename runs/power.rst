Power
=====

``scripts/power_ratios.sh`` on the final netlists of both levels with their
extracted parasitics (lane of commit b61c5dc, top of commit 7b87332), at the
typical corner, from gate-level activity of the bench's runs. The SRAMs are
simulated with an output that holds between reads. Power of standard cells:

=========  ================================  ===========  =======  ======
Run        Window                            Cells (mW)   Ratio    Limit
=========  ================================  ===========  =======  ======
workload   one view, 11,744 to 19,987 ns     67.9         1        n/a
partial    one view, 11,216 to 19,454 ns     36.8         0.542    0.60
idle       12,250 to 17,250 ns               2.63         0.039    0.15
mbist      first four steps                  15.3         n/a      n/a
=========  ================================  ===========  =======  ======

No SRAM was enabled over the idle window, nor in lanes 2 and 3 over the
partial run. In the workload each rotation-buffer SRAM is enabled in 0.185 to
0.190 of the cycles and each prompt FIFO SRAM in 0.2485. By the
specification's rule (3 mW at full duty, 0.05 mW otherwise) that is 0.605 mW
for a lane SRAM and 0.783 mW for a FIFO SRAM, 32.2 mW for all 52 in the
workload and 17.3 mW in the memory test, which runs one SRAM of each lane and
of the top at a time. The macro's own Liberty charges about 3.45 mW an SRAM
whatever its duty, which the sign-off runs use.

On the placed netlists without parasitics the same script had given 0.017 and
0.535. The SRAM figures rest on the kit's typical view and the rule above, so
they are estimates.
