Scan chains
===========

Each lane has four chains and the top four more, 20 at the top's ports. The
chains are stitched by location after the first global placement, start on
the flop nearest their ``scan_in`` pin, end on the flop nearest their
``scan_out`` pin and never on a synchronizer's first stage.
``scripts/scan_shift.py`` traces every chain through the netlist, then
shifts a pattern of 0011 and a lone one through all of them at 100 MHz in
shift mode and checks that it leaves after exactly the chain's length.

Flush of the routed lane (commit 1cdb071)
-----------------------------------------

The flush of the placed lane had passed, but the routed lane read x at every
scan output::

    scan_shift: scan_out[0]: 1447 flops from scan_in[0], inverting
    scan_shift: scan_out[0]: expected 110011001100110011001100110011001111011111111111
    scan_shift: scan_out[0]: observed xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    SCAN_SHIFT FAIL

The chains were whole. The clock was not: synthesis had since been set to
infer clock gates (``runs/size.rst``), and it ties the test pin of every gate
it infers low. In shift mode those 611 gates followed their functional
enables, so the flops behind them took no clock edge. The sign-off command
does not trace chains, and its equivalence checks hold both test pins low, so
only the flush showed it.

The scan swap now connects the test pin of every inferred gate to the test
enable of the RTL's own gates (``test_mode`` or ``scan_en``) and removes the
ties (commit b61c5dc). The equivalence job of the build then had to hold
``test_mode`` low as well as ``scan_en``, since the inferred gates now open
in test mode (commit 7b87332).

=====================================  ===============  ==============
Netlist                                Before           After
=====================================  ===============  ==============
lane, final, 4 chains of 1,447 flops   x on all four    PASS
top with four lanes, 20 chains         x on 0 to 15     PASS
=====================================  ===============  ==============

The top's own chains hold 1,504 and 1,505 flops. The reset check on the
final netlists passes with every scan output known after reset.

Rebuilt levels (lane of commit 4da2619, top of commit 7083fe9)
--------------------------------------------------------------

The flush passed again on the final netlists of both levels: the lane's four
chains of 1,447 flops in 1,499 shift cycles, and all 20 chains at the top in
1,589. The four-state reset check (every control output and every scan
output known after reset) and the memory test of the final netlists (done
after 30,737 cycles, no fail) pass on the same netlists.

Signed-off run (commit 6fd96f9)
-------------------------------

In the signed-off run (``signoff_clean.rst``) the flush passed on both
levels' final netlists at a hold repair margin of 3 ps: the lane's four
chains of 1,447 flops, and all 20 chains at the top, the top's own of 1,504
and 1,505 flops. The reset check passed with every control and scan output
known after 200 edges. The memory test of the final netlists finished after
30,737 cycles with no fail, and with bit 37 of lane 2's SRAM 5 stuck at 1 in
the model (``sim/fakeram_256x64_stuck.sv``) it reported the fail::

    mbist_gates: done 1 fail 0 after 30737 cycles
    MBIST_GATES PASS
    mbist_gates: done 1 fail 1 after 30737 cycles
    MBIST_GATES PASS (the damaged SRAM was reported)
