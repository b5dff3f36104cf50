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
