Lane clock tree and routing
===========================

Commit a83f766 took the lane from placement to a final database, GDS and
timing views for the top. Setup is at SS and hold at FF, both with 5%
derates, after extraction for the final row.

=========  =========  =====  ==============  ========  ==========  ======  ========
Stage      Setup WNS  TNS    Hold WNS (FF)   Overflow  Violations  Util.   Buffers
=========  =========  =====  ==============  ========  ==========  ======  ========
placement  +33.6      0      n/a             0         n/a         53.9%   n/a
tree       +23.3      0      +9.0            n/a       n/a         55.6%   4,261
global     +15.7      0      +10.0           0         n/a         55.9%   n/a
detailed   +20.9      0      +13.1           n/a       0           56.3%   n/a
final      +20.9      0      +13.1           n/a       0           56.3%   6,182
=========  =========  =====  ==============  ========  ==========  ======  ========

The worst final path runs through a TOF multiplier's partial product
(``u_tof_acc.s1_weight`` to ``u_tof_acc.s2_low``), behind two levels of clock
gating (the read side's gate and an inferred gate), with the clock at the flop
280 ps after the port. SLVT cells are 6.4% of the lane.

On the first netlist (without inferred gates) the same flow ended at +32.8 ps
and +14.3 ps with 2,864 buffers. The inferred gates add a level to most
branches of the tree, and hold repair then buffered more short paths, so the
buffer count doubled. Only three endpoints missed hold before repair, and most
buffers come from padding paths up to the 10 ps repair margin, which is an
area cost and not a risk.

The tree report on the first netlist gave a mean insertion of 214 ps at SS
(124 ps at FF), a spread of 15.8 ps over the registers, SRAM clock pins within
3.7 ps of the registers' mean and every one of the 119 port registers within
8.4 ps of it, against the 30 ps that sign-off allows.

The whole lane sign-off had not run on this database when it was recorded.
