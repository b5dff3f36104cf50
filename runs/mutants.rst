Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in the
control logic at each level, and needs 26 and 14 caught. The lane is tested
where it stands in the top's bench.

=======================  ========  ========  ==============================================
Run                      Top       Lane      Change before it
=======================  ========  ========  ==============================================
first (commit 766d303)   22 of 30  23 of 30  none
second (commit 74551ac)  26 of 30  23 of 30  cases and memory-test stimulus widened
third (commit af6e84d)   n/r       24 of 30  a seventh sweep view
fourth (commit 1e87aa7)  n/r       24 of 30  none kept (an SRAM model check, see below)
=======================  ========  ========  ==============================================

Both control draws pass (top 15 of 20, lane 19 of 20).

Top
---

Four survivors were killed by stimulus that the specification allows and no
case had used: the memory-test request is held high for 1,000 cycles and its
latency is checked from the rising edge (a synchronizer output inverted), it
is held from a busy time into an idle one (an edge detector made level
sensitive), a view whose lowest enabled lane is lane 1 (the merge's first
lane), and denominators of 2^31 and more (the top bit of the normalizing
shift). The four that remain change no output: the SRAM clock gate's enable
held high, a lost reset on a shear offset that every row reloads, the
decoder's write strobe held high (it repeats the last write), and the top's
queue term of a set's busy flag, which the lanes' own flags always cover.

Lane
----

The reset case now starts with a view on the reset settings, which killed the
control mutant that left a coefficient register's gate shut during reset. A
seventh sweep view with a large t and a small s makes ray 123 reuse a bank
register for a group's first pixel pair, which kills survivor #30 (confirmed
with that mutant's own run). The other six change no output:

====  ==========================================  =============================================
#     Mutant                                      Why no input shows it
====  ==========================================  =============================================
9     read range takes columns above 142          the columns read feed only masked positions
15    one bit of issue_bank set during reset      reloaded with issue_valid before any use
18    bit 0 of shear_h1's pending count stuck     moves in_room by one beat inside its margin
21    memory-test data inverted                   writes and expected values invert together
25    view counter also counts during row 0       needs a view start within 32 pairs of row 0
27    bit 6 of a partial product stuck at 0       equal by an ABC miter of tof_acc: the bit is
                                                  below the rounded part and carries nothing
====  ==========================================  =============================================

A fourth attempt went at #9 and #15 through the SRAM model: a model that
flags the read of a word never written. In the four-state simulator, #9's
reads above column 142 carry an unknown address and are flagged (64 reads in
the workload run, none without the mutant in any of the eleven runs); in the
two-state simulation that sign-off runs, the same reads land on words that
were written, so nothing is flagged, and #15 reads nothing at all. The model
was left as it was. The lane's whole run on the rebuilt lane (commit 1e87aa7)
drew the same 30 mutants and caught the same 24.

The lane therefore stands at 24 of 30 against 26 needed, and stays
pending. The design and the draw are left as they are.
