Placement of the lane and the top
=================================

First placement (commit 8daf198)
--------------------------------

The lane placed at 53.6% utilization in a 196.8 x 131.2 µm outline, larger
than the plan's 184 x 123 µm because the netlist had 30,937 cells against the
estimate of 26,000. Its worst path missed by 6.8 ps, in the rotation buffer's
read issue, where the ring offset, the modulo, the base add and the bank
routing share one cycle.

The top missed by 500.9 ps. The report lists the asynchronous group first,
which pointed at ``rst_n``, but the worst path was ``scan_out[19]``::

    Startpoint: u_ratio_unit... (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[19] (output port clocked by clk)
    slack (VIOLATED)  -500.9

The scan ports are timed in the functional mode, because the scan input
setup arcs carry no condition. The chains ended on flops at the top of their
stripes, about 500 µm of buffers from their pins. The reset synchronizer was
passing but had been pulled 200 µm from its pin by the 6,000 loads of its last
stage.

Fixes in the flow, with no change to the RTL or the constraints:

- Each chain now starts on the flop nearest its ``scan_in`` pin and ends on
  the flop nearest its ``scan_out`` pin, never on a synchronizer's first
  stage.
- The flops that ``rst_n`` and ``mbist_start`` reach directly stand in a fence
  of 10 x 4.32 µm beside each pin.
- The top's lane scan pins sit on the south edge below each lane column.
- Timing repair runs after legalization, which had moved repair buffers by
  up to 100 µm.

Second placement (commits e4f4c82 and a83f766)
----------------------------------------------

Synthesis now turns register enables of 8 bits or more into clock gates
(``runs/size.rst``), which took about 4,700 multiplexers out of the lane's
data paths.

=========  ===========  ===========  ======================  ===========
Level      Before       After        Outline (µm)            Utilization
=========  ===========  ===========  ======================  ===========
lane       -6.8 ps      +33.6 ps     192.8 x 128.5 (1.5:1)   53.9%
top        -500.9 ps    +17.7 ps     542.7 x 271.4 (2.0:1)   72.7%
=========  ===========  ===========  ======================  ===========

The top was placed with the views of the routed lane, so the lane's port
paths are timed. Its worst path is a division stage of the ratio unit::

    Startpoint: u_ratio_unit.g_div[2].den_q[0]
    Endpoint: u_ratio_unit.g_div[3].rem_q[16]
    data arrival time 922.76, required 940.42, slack (MET) 17.66

Both levels meet the placement target of -50 ps with scan flops, clock gates,
5% derates and the 30 ps uncertainty in. The floorplan check passes on the
lane (``scripts/check_floorplan.tcl``: outline, utilization, keep-outs, SRAM
channels of 15.12 µm, pin sides, M6 bands of 670 of 2,008 tracks, 5,788 scan
flops in four chains). The figures rest on the SRAM's typical view, derated
by 10%, so they are estimates.
