Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in the
control logic at each level, and needs 26 and 14 caught. The lane is tested
where it stands in the top's bench.

=========================  ========  ========  =========================================================
Run                        Top       Lane      Change before it
=========================  ========  ========  =========================================================
first (commit 766d303)     22 of 30  23 of 30  none
second (commit 74551ac)    26 of 30  23 of 30  cases and memory-test stimulus widened
third (commit af6e84d)     n/r       24 of 30  a seventh sweep view
fourth (commit 1e87aa7)    n/r       24 of 30  none kept (an SRAM model check, see below)
fifth (this commit)        26 of 30  26 of 30  SRAM model checks of ring order, read range and March C-
sixth (commit 5f7b762)     26 of 30  n/r       port fixes, with the checks of the port checks record
=========================  ========  ========  =========================================================

Both control draws pass (top 15 of 20, lane 19 of 20, and 16 of 20 at the top
in the fifth and sixth runs). The sixth run keeps the fifth's four survivors
at the top.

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

Fifth attempt
-------------

The SRAM model now checks every access against the specification. The
testbench arms it through the package ``runoff_tb_pkg`` once each reset has
acted. For traffic it gives the read range of every view of the case and the
views that each lane takes, and for the memory test it switches the model to
March C-. A failure in the model fails the run. The checks cover what the
sign-off command counts as outputs at the SRAM pins, which the ratios alone
could not show.

================================================  ================================  ==============================================
Check                                             Specification                     Seen failing on
================================================  ================================  ==============================================
a write takes the next row of its column group,   specification, Rotation buffer    mutants 12 and 26 (write pointer, ring slot)
at bank R mod 4 and address base(g) + slot,       (input row R, counted over the
with R counted over the lane's views from reset   lane's views since reset)
a read finds its row in the newest word of its    specification, Rotation buffer    mutants 9 and 16 (read range), 103 (address
slot, and the row lies in the view's read range   (read range from the half chord   outside every ring), a model copy that skips
                                                  table), and the power target of   the row record (no row written), a lane view
                                                  no SRAM enabled in a disabled     map one view short (view not sent)
                                                  lane
every memory test access is the next one of       interface, Memory test (the six   mutants 21 and 6 (written data), 6 (operation
March C-, with all-zero or all-one words, reads   elements)                         and address), a word flipped at operation 300
find the expected word, and none follows                                            (read compare), an operation count one short
                                                                                    (access after the test)
all 52 SRAMs run March C- whole                   interface, Memory test            checks armed only after the first SRAM's test
                                                                                    (47 of 52)
the models find the 48 rotation buffer SRAMs      none (the checks cannot run       a name key that matches nothing (0 of 48)
by name                                           without it)
================================================  ================================  ==============================================

Two survivors died. #9 reads column group 36 and above, which the rotation
buffer maps onto the rings of groups 0 to 2, so the read lands on a word
outside the view's read range (zeroden run: ``read of row 27 of column group
0 outside the read range of view 1``). #21 writes all ones in the first
element (mbist run: ``memory test writes ffffffffffffffff at address 0, March
C- element 0 writes all 0``). Two paragraphs settle what the checks need: the
read range of a ray in the specification, and the six elements of March C- in
the interface. The RTL already behaves that way in all eleven runs.

The lane now meets its draw, 26 of 30 and 19 of 20 in control logic (run
``build/mut/lane-final``), and the command reports the lane's mutants row in
the pending list as one that nothing fails under. The top keeps 26 of 30 with
the same four survivors as before, and catches 16 of 20 in control logic (run
``build/mut/top-final``). The bench's eleven runs take 17.8 s of simulation at
the lane against 15.2 s before, and the mutant steps 404 s at the lane and
819 s at the top.

Four survivors remain:

====  =============================================================================
#     Why no input shows it
====  =============================================================================
15    ``issue_bank`` only selects operands, and every edge that sets
      ``issue_valid`` loads it as well, so the bit set in reset never reaches a
      valid operand. The SRAM pins do not depend on it.
18    It moves the fall of ``room`` by one beat when exactly 21 pairs are
      pending. That count includes words in the staging buffer, which neither
      the lane ports nor the SRAM pins show, so no check from outside can fix
      the cycle. The guarantee that the interface gives, six more beats after
      ``room`` falls, still holds because the first shear keeps a 12-beat
      margin.
25    It needs a view start while the first shear still emits row 0 of the
      view before, which only a view of fewer than 32 pairs allows. Every view
      at the lane is 8,192 beats.
27    Equal by a miter of ``tof_acc``, as before.
====  =============================================================================

The checks find the SRAMs by instance name (``u_laneL`` and
``g_bank[B].g_sram[K]``), which the RTL, the mutated copy and the flattened
netlists of both levels keep. A netlist that renamed them fails the run
rather than skip the checks. On the lane's final netlist, flattened as the
gate-level step runs it, six runs pass with the checks: mbist, sweep, reset
and drain from random starts, and workload and mbist_mid from all ones. The
other five lane runs and the top's netlist have not been run with them.
