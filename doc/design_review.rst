Runoff-OSEM design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported faults they could show. A second reading of the plan
against the requirements found five more cases (S1 to S5). Each row gives the
failing case, its severity, the fix now in the specification and the test or
run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last view of a subset, then no input. The write side ran only on
       accepted beats, so the last rows never reached the SRAMs and 3,328
       ratios and ``rat_tlast`` never left.
     - serious
     - Each side runs while its pipeline holds data. A row counts as written
       when its last word is in the SRAM, and the read side runs until the
       view's last bin has left.
     - ``drain`` run (one view, then silence, at 45°, 0° and -45°)
   * - R2
     - Reads at two edges, then ``run_rd`` low. The forced capture loaded the
       second read over the first before the next stage took it.
     - serious
     - Enables arrive ahead of the edge, and a read is issued only when the
       capturing edge is known to fire.
     - ``backpressure`` run, read-capture assertion in ``rotbuf``
   * - R3
     - Reset in mid-traffic with the side gates closed. The synchronous reset
       never reached the side state, and old views went on after release.
     - serious
     - Reset opens every gate and lasts at least four cycles inside.
     - ``reset`` run with a transfer in the first cycle after release,
       four-state reset simulation
   * - R4
     - Gate-enable registers at the clock root sat 150 to 250 ps ahead of the
       lane's other registers, against the 30 ps port-register rule.
     - serious
     - The enables are captured in port registers beside their pins like every
       other port, and a second lane register drives the gate.
     - lane timing at placement, lane sign-off ``clocks`` and ``slack``
   * - R5
     - A uniform disk at 30°. The read range dropped content spread past the
       chord by interpolation, so bin 6 read 346 against 1,470.
     - moderate
     - The rotated slice is masked to the field of view in the specification
       and the model, which makes the read range exact.
     - model and bit-exact bench, every run
   * - R6
     - A group near the edge at -45° needed 65 rows against 64 given, so a
       write overwrote a row still to be read.
     - moderate
     - Depth ceil(0.7072·d) + 4 rows, rounded up to a multiple of 4.
     - ring-overwrite assertion in ``rotbuf``, ``sweep`` run
   * - R7
     - k or the lane mask changing between views. The next view's packet
       changed them while the ratio port was still on the previous view.
     - moderate
     - k and the lane mask are kept for both sets and travel with each view.
     - ``config`` run
   * - R8
     - At θ = 0 the writes and the reads share a bank in every cycle, which
       cost about 1,800 input cycles a view.
     - moderate
     - Group g in SRAM g mod 3 of its bank, one read for a word that both pixel
       pairs need, staging sized at θ = 0.
     - ``sweep`` run (θ = 0 included), staging assertion, ``view_cycles``
   * - R9
     - The memory test with the SRAM clocks gated, during traffic, and with all
       52 SRAMs at once.
     - moderate
     - The test opens the SRAM gates, is accepted only while idle, closes the
       ports until reset and runs one SRAM of each lane and of the top at a
       time.
     - ``mbist`` and ``mbist_mid`` runs, gate-level memory test simulation
   * - R10
     - West-east buses over the lanes on M7, which the technology makes
       vertical.
     - moderate
     - The buses use M6 bands kept free over the lanes. M7 carries
       north-south routes and straps.
     - floorplan check (lane LEF and layer rules)
   * - R11
     - The locked cell counts are about twice the estimates, so the size check
       would pass a design three times too large.
     - moderate
     - No change. The counts are estimates, and ``TOF_TAPS`` sets the size.
     - cell-count table in ``runs/`` against 118,000

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - View 1 enables lanes 0 and 1 only. Lanes 2 and 3 counted views to pick a
       coefficient set, so from view 2 on they used the other set, or never
       released one and stalled the input.
     - serious
     - The set number goes with every ``cfg_*`` write and with ``pix_sov``,
       and each lane frees a set when its own views of that set finish.
     - ``config`` run (mask 1111, then 0011, then 1111)
   * - S2
     - A view without a packet took the set of two views earlier, with its old
       angle, weights, k and mask.
     - serious
     - Sets change only at a view that follows a packet. Otherwise the view
       keeps the previous view's set, in the lanes and the top.
     - ``config`` run (a view without a packet)
   * - S3
     - ``run_rd`` reached the lane's gate register one edge too late for the
       rule that a read is issued only when its capture edge fires.
     - serious
     - ``run_rd`` is issued three edges ahead and passes two lane registers.
       Reads are qualified by the first, which shows whether the capture edge
       fires.
     - ``backpressure`` run, read-capture assertion
   * - S4
     - With an even ``TOF_TAPS`` the kernel missed the nearer bin for half the
       positions (position 64 reached bins 8 and 9, not 7 and 8).
     - moderate
     - For even ``TOF_TAPS`` the bin is ((p - 4) >> 3) - L + 1 + k.
     - model self-check at two and four taps
   * - S5
     - The power grid assumed a bump of each rail every 50 µm in both axes,
       twice the specified bump count, which halves the analysed drop.
     - moderate
     - VDD and VSS alternate along both axes of one 50 µm array, the IR
       analysis uses those positions as its sources, and M8 and M9 are a
       dense mesh of 2 µm straps.
     - top's IR analysis in its whole sign-off run (1.44% VDD, 1.51% VSS)

Release 1.3
-----------

A review of the top's RTL against the interface, with short simulations of
each case, found three places where release 1.2 did not do what the
interface says and one outcome that it left open (F1 to F4). Each has a run
of the testbench that fails on release 1.2's RTL and passes on release
1.3's; ``runs/function_eco.rst`` keeps the failing lines. The fixes change
what the memory test's start looks like at the ports, so the change was
reviewed in turn by a reviewer who had no part in it and was given only the
requirements, the plan and the change (C1 to C5).

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``mbist_start`` rises between edges 76 and 77 and both valids rise
       just after edge 78. The block takes a beat and a prompt at edges 79
       and 80, starts the test from edge 80 and drops all four transfers:
       the test's accept read an idle flag two edges old while both readies
       were still 1.
     - serious
     - The request is taken only when both valids are 0 at edges R + 1 to
       R + 3 as well as the block idle, so no transfer can happen from the
       accepting edge on. Otherwise it is ignored and the traffic goes on
       unchanged (interface, Memory test).
     - ``mbist_race`` run: stream start at offsets 0 to 6 at each port
       alone and at both, against the same traffic without a request
   * - F2
     - ``rst_n`` falls 0.25 ns before an edge with all streams busy. A beat,
       a prompt and a ratio are taken at that edge, because the three
       handshake registers cleared synchronously. The bench excused the
       edge.
     - serious
     - The registers of ``img_tready``, ``prm_tready`` and ``rat_tvalid``
       are cleared asynchronously by the reset synchronizer's output. The
       bench's edge excuse is removed.
     - ``reset`` run: falls at five phases of the period in mid-traffic,
       and every run checks every edge at which ``rst_n`` is low
   * - F3
     - After reset, prompts without images: 2,047 are taken, not 2,048.
     - moderate
     - The FIFO flags room for three, two and one more entries, and the
       port takes the flag that matches the prompts its count has not seen
       (see C1).
     - ``mbist_race`` run (fills with no gaps, every other edge and random
       gaps), and a bound of 2,048 held entries checked in every run
   * - F4
     - A view whose ``img_tlast`` comes early, late or not at all has no
       specified outcome. In release 1.2 an early one shifted the next
       view, and a missing one hung the image port.
     - serious
     - Views are framed by a count of 8,192 image beats, and ``img_tlast``
       is read only on configuration beats, so a misplaced one changes
       nothing and no reset is needed (interface, Image stream).
     - ``config`` run, with ``img_tlast`` early, late and missing in three
       of its views
   * - C1
     - Prompts with gaps: valid at edges 1 to 2,045, low at 2,046 and
       2,047, high at 2,048, low at 2,049 and 2,050, then high. The FIFO
       stops at 2,046 entries, because the ready read a count three edges
       old.
     - serious
     - The fix of F3 above. A scratch bench with continuous, gapped and
       random sources filled to 2,048 in every case (2,048, 2,046, 2,047
       and 2,047 before).
     - ``mbist_race`` run, fills every other edge and with random gaps
   * - C2
     - The three handshake outputs now fall at a time set by ``rst_n``,
       not by ``clk``, so a neighbour in another reset could see a split
       handshake.
     - moderate
     - The interface asks the sources and the sink to take the same reset
       as the block, as AXI4-Stream expects.
     - interface, Reset
   * - C3
     - The new clears follow the synchronizer, which no test pin
       overrides.
     - minor
     - None in the RTL. In shift the tester holds ``rst_n`` high, so the
       synchronizer stays released and the clears stay off. Listed as a
       weakness.
     - scan shift simulation of every chain
   * - C4
     - The interface's two clock periods from a fall of ``rst_n`` to closed
       ports did not count the clears' own path and the neighbour's input
       budget.
     - moderate
     - The interface allows three clock periods and says that the clears'
       path is not timed.
     - interface, Reset
   * - C5
     - The memory test's idle condition gave no edge, so a testbench could
       not predict a ratio taken at edge R + 2.
     - moderate
     - The condition is stated at edge R + 1 in port terms.
     - interface, Memory test. No run takes the last ratio at edge R + 1
       or R + 2.

