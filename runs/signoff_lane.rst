Lane sign-off
=============

Two whole runs of ``signoff run signoff/runoff_lane.toml`` on the routed lane.

First run (commit a83f766)
--------------------------

Every check passed but two. Structure found the scan outputs driven twice::

    FAIL  structure    drivers: 4 nets with drivers that can fight not listed
          under [[allow]] what = "drivers": scan_out[0], scan_out[1],
          scan_out[2], scan_out[3]

Synthesis had put a buffer between each tie cell and its scan output port.
The stitch disconnected the port and removed a tie only where it drove the
port directly, so the buffer stayed on a net of the port's name, beside the
output buffer that the chain now drove. The stitch now removes the tie and its
buffers once they drive nothing (commit 1cdb071). Mutants stayed open at 23
of 30.

Second run (commit 1cdb071)
---------------------------

The verdict was FAIL only on two pending rows that no longer had anything
under them (structure and record), which were then removed. Mutants are open
(see ``mutants.rst``). The figures, recorded in ``runs/signoff.csv``:

=======================================  ==================================
Figure                                   Value
=======================================  ==================================
setup slack, func, SS                    +20.9 ps
hold slack, func, FF                     +12.8 ps
setup slack, shift, SS                   +4,189 ps
clock latency, skew, port skew (SS)      254 ps, 21.2 ps, 11.2 ps
placed cells, utilization                31,922, 56.3%
router violations, DRC markers           0, 0 (258 rules, 52 of 260 windows)
LVS (metal traced to cell pins)          0 opens, 0 shorts
power, workload, TT                      54.0 mW (41.4 mW of it SRAMs by
                                         the macro's Liberty)
IR drop, VDD and VSS                     0.409%, 0.401% (limit 0.8%)
gate-level runs, synthesized and final   all 11 pass from three random
                                         starts and from all ones
coverage                                 99.7% of lines, 98.6% of branches
mutants                                  23 of 30 (85% needed), control 19
                                         of 20
=======================================  ==================================

The DRC deck ran on 52 of the lane's 260 windows, and 20,254 markers in 12
rules that stock blocks also break were not judged. The kit has no LVS deck,
so LVS traced the GDS's metal and vias to the cells' pins and extracted no
device. The SRAM has no layout and a typical view only, so every figure that
rests on it is an estimate.

Third run (commit 7b87332, clock-gate test pins joined)
-------------------------------------------------------

After the scan swap joined the inferred clock gates' test pins (``scan.rst``),
the lane was routed again and run whole once more, recording its figures.
The verdict was SIGNOFF OPEN: 26 checks passed and only mutants stayed open
(24 of 30). Setup slack is +30.4 ps at SS, hold slack +12.5 ps at FF, shift
setup +4,180 ps, IR drop 0.433%, 31,257 placed cells at 56.2%, clock skew
19.8 ps and port skew 11.8 ps, 0 router and DRC violations, 99.7% of lines
and 98.6% of branches covered, and every gate-level run passes.

Fourth run (commit 1e87aa7, SRAMs clear of the M5 straps)
---------------------------------------------------------

The top's DRC found M4.S.2 (40 nm line-end spacing on M4) inside the lanes,
in windows that the lane's own draw of 52 windows had missed: where an M5
strap crossed an SRAM's pin edge, its via onto the SRAM's M4 supply pin
stood 25 nm from the wire on the next signal pin (the right SRAM of the
middle pair, 36 markers over the whole lane by a flat run of that one
rule). The floorplan now keeps every SRAM pin edge 0.3 um clear of the M5
straps (``flow/README.rst``), and the same flat run finds none. The run
ended SIGNOFF OPEN with only mutants open (24 of 30); its power, 54.0 mW,
still held the kit's SRAM view's clock-edge power.

Fifth run (commit 6b1ad28, SRAM power by the specification's rule)
------------------------------------------------------------------

Sign-off now reads the SRAM view without its power (``sram_power_view.py``),
so the SRAMs' power is the specification's rule alone (0.61 mW each at the
workload's duty). SIGNOFF OPEN: 26 checks passed, only mutants open (24 of
30, control 19 of 20). Recorded in ``runs/signoff.csv``:

=======================================  ==================================
Figure                                   Value
=======================================  ==================================
setup slack, func, SS                    +36.5 ps
hold slack, func, FF                     +12.0 ps
setup slack, shift, SS                   +4,169 ps
clock latency, skew, port skew (SS)      255 ps, 16.2 ps, 8.7 ps
clock slew at TT                         31.8 ps (60 ps allowed)
placed cells, utilization                31,015, 56.1%
router violations, DRC markers           0, 0 (258 rules, 52 of 260
                                         windows; 19,583 markers in 12
                                         stock rules not judged)
LVS (metal traced to cell pins)          0 opens, 0 shorts of 33,725 nets
power, workload, TT                      20.9 mW (8.3 mW of it SRAMs)
IR drop, VDD and VSS                     0.492%, 0.472% (limit 0.8%)
gate-level runs, synthesized and final   all 11 pass from three random
                                         starts and from all ones
coverage                                 99.7% of lines, 98.6% of branches
mutants                                  24 of 30 (85% needed), control 19
                                         of 20
=======================================  ==================================

The kit has no LVS deck, so LVS traced the GDS's metal and vias to the
cells' pins and extracted no device. The SRAM has no layout and a typical
view only, so every figure that rests on it is an estimate.

Further draws of the DRC windows
--------------------------------

Since the top found the M4 spacing fault in windows that the lane's own draw
had missed, the deck ran on the fifth run's lane three more times with other
draws (``signoff run signoff/runoff_lane.toml --only drc --seed 1``, 2 and
3), 52 windows each: every run passed, with no class beyond the stock ones.

Signed-off run
--------------

The run that signed off release 1.0, at commit 6fd96f9 from a clean
checkout, is recorded in ``signoff_clean.rst``.
