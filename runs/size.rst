Size and TOF_TAPS
=================

The first synthesis of the whole RTL (lane commit 8daf198) was run at the
slow corner with every register kept, for each allowed ``TOF_TAPS`` and for
two ways of building register enables: as a multiplexer in front of each
flop, or as an inferred clock gate for every enable that covers at least 8
bits. The top's registers are already behind the RTL's own clock gates, so
inference changes nothing there. The top is counted with the lanes as black
boxes.

==========  ================  ========  =======  =====  ===========================
TOF_TAPS    enables           lane      flops    ICG    total (4 lanes + 16,584)
==========  ================  ========  =======  =====  ===========================
2           multiplexers      28,198    5,401    44     129,376
3           multiplexers      30,757    5,788    60     139,612
2           gates, 4 bits     21,782    5,401    952    103,712
3           gates, 4 bits     23,367    5,788    1,025  110,052
3           gates, 8 bits     24,316    5,788    671    113,848
4           gates, 8 bits     26,676    6,237    761    123,288
==========  ================  ========  =======  =====  ===========================

The design keeps inferred clock gates for enables of 8 bits or more. They
remove about 4,700 recirculating multiplexers from each lane, take them off
the data paths and cut the power of every held register, while the
threshold keeps the count of gates, and so the gated branches that the clock
tree must balance, near 670 a lane. With that setting ``TOF_TAPS`` = 3 gives
113,848 cells, 4,152 below the estimate of 118,000, against 5,288 above it
with four taps. ``TOF_TAPS`` therefore stays at 3.

The lane's cell count rests on the first horizontal shear's pixel buffer
(about 1,500 flops), the TOF multipliers (six 17 x 16 products) and the
rotation buffer's staging and capture registers. Placement, repair and the
clock tree will add cells; the placed counts are in the run table.

The synthesis that the build now runs (commit e4f4c82, with the derate
counted in the layout estimate) gives 24,535 cells for the lane and 16,871
for the top, 115,007 in all, 2.5% below the estimate.
