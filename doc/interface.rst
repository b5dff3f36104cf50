Runoff-OSEM interface
=====================

This is what you see at the ports of ``runoff`` and of its lane partition
``runoff_lane``. It is complete enough to verify the block from its ports,
and it gives the outcome wherever two requests meet on one resource. The
arithmetic behind each ratio is given in *Runoff-OSEM specification*.

Top-level ports
---------------

=================  =====  =====  =================================================
Port               Dir    Width  Use
=================  =====  =====  =================================================
``clk``            in     1      core clock, 1.0 GHz (100 MHz in scan shift)
``rst_n``          in     1      reset, asserted low at any time, released
                                 through a synchronizer
``img_tdata``      in     128    image or configuration beat
``img_tvalid``     in     1
``img_tready``     out    1
``img_tuser``      in     1      1 on every configuration beat
``img_tlast``      in     1      last beat of a packet (not read on image
                                 beats, views are framed by count)
``prm_tdata``      in     32     [15:0] prompt count, [31:16] additive term
``prm_tvalid``     in     1
``prm_tready``     out    1
``prm_tlast``      in     1      not used (views are framed by count)
``rat_tdata``      out    32     ratio, IEEE single precision
``rat_tvalid``     out    1
``rat_tready``     in     1
``rat_tlast``      out    1      last ratio of a view
``test_mode``      in     1      0 in ``func``, 1 in ``shift``
``scan_en``        in     1      0 in ``func``, 1 in ``shift``
``scan_in``        in     20     [4l+3:4l] the chains of lane l, [19:16] the top's
``scan_out``       out    20     same split
``mbist_start``    in     1      asynchronous; a rising edge requests the test
``mbist_done``     out    1      test finished, held until reset
``mbist_fail``     out    1      a compare failed, held until reset
=================  =====  =====  =================================================

Every output is driven from a register beside its pin. Every data input
(``img_tdata``, ``img_tuser``, ``img_tlast``, ``prm_tdata``, ``scan_in``)
is captured in a register beside its pin, through buffers and hold delay
cells only, and ``prm_tlast`` is not read. Three
handshake inputs pass through logic before their first register:
``img_tvalid`` reaches the registers of ``img_tready`` and ``prm_tready``,
the skid buffer's count, write pointer and entry clock gates, and the
memory test's state; ``prm_tvalid`` reaches the same two ready registers,
the prompt registers, the memory test's state and the enable of the prompt
clock gate; ``rat_tready`` reaches the ratio output's transfer register and
the enables of its two clock gates. ``rst_n`` and ``mbist_start`` enter
synchronizers, and ``test_mode`` and ``scan_en`` drive the scan multiplexers
and the clock gates' test enables. The three streams follow AXI4-Stream: a transfer happens on
an edge where valid and ready are both 1, and a valid beat is held until it is
taken. The image and prompt sources must be independent of each other,
because the block may hold either back while it waits for the other.

Image stream
------------

One image beat carries two neighbouring pixels of each slice:

==================  ============================
Bits                Content
==================  ============================
[32l+15 : 32l]      pixel (i, j) of slice l
[32l+31 : 32l+16]   pixel (i + 1, j) of slice l
==================  ============================

Beats run along a row (i = 0, 2, ..., 126), and rows run from j = 0 to 127, so
a view is 8,192 beats with ``img_tuser`` = 0, and the source sets ``img_tlast``
on the last. The block frames views by count: the first image beat after reset
starts a view, and so does every 8,192nd image beat after it. ``img_tlast`` is
read only on configuration beats.

A view whose ``img_tlast`` comes early, late or not at all is therefore taken
like any other view, and so is the view after it. Their ratios are the ones
that the same beats give with ``img_tlast`` in place, every later view is
unaffected, and no reset is needed. A view with more or fewer than 8,192 image
beats is a different fault, which the block cannot see: every later view then
starts at the wrong beat and gives wrong ratios, although the block goes on
taking beats and prompts and giving 2,048·n ratios for every 8,192 beats.
The views come back into line at the next reset.

Configuration packets
---------------------

A configuration packet has ``img_tuser`` = 1 on every beat and ``img_tlast``
on its last beat. It has 1 + ``TOF_TAPS`` beats (four with three taps).

=========  ============  ===================================================
Beat       Bits          Field
=========  ============  ===================================================
0          [15:0]        t = tan(θ/2), signed Q1.15
0          [31:16]       s = sin θ, signed Q1.15
0          [35:32]       additive scale k, 0 to 15
0          [39:36]       lane enable mask, bit l enables lane l
0          [127:40]      ignored
1 + k      [16q+15:16q]  weight w[q][k] of tap k at sub-position q = 0 to 7,
                         unsigned, value divided by 65536
=========  ============  ===================================================

A packet is well formed when it has exactly 1 + ``TOF_TAPS`` beats with
``img_tlast`` only on the last, \|t\| ≤ 13574, \|s\| ≤ 23171 (\|θ\| ≤ 45°) and a
mask that is not zero. Any other packet is malformed and is discarded whole,
so it changes nothing. A packet ends at its ``img_tlast`` beat. An image beat
that arrives while a packet is open ends that packet as malformed and is
itself taken as image data.

A packet may arrive at any time, between views or during one. Its settings
apply from the first view that starts after its last beat. A view uses the
settings of the last well-formed packet before it, so views without packets
keep their settings. After reset the settings are t = s = 0, all weights 0,
k = 0 and mask 4'b1111.

Prompt and ratio streams
------------------------

For each view the block takes one prompt entry per ratio and gives one ratio
per entry, both in this order:

1. ray (output row) 0 to 127,
2. TOF bin 0 to 15 within the ray,
3. enabled lane in ascending order.

A view with n enabled lanes therefore has 2,048·n entries and ratios.
``rat_tlast`` is 1 on the view's last ratio. ``prm_tlast`` is ignored, and a
mismatch between ``prm_tlast`` and the count is not reported.

The ratio of an entry with prompt P and additive term A, paired with bin B of
its view and lane, is P / (B + A·2^k) rounded to nearest even, or +0.0 when P
or B + A·2^k is zero.

The block starts a view's ratios only when their prompt entries have arrived.
It holds 2,048 entries, which is a whole view with one lane enabled, half a
view with two and 32 rays of a view with four, so the prompt source may run
that far ahead of the ratios. ``prm_tready`` is 1 after an edge only while
the entries held, counting a prompt taken at that edge, are at most 2,047, so
the next edge cannot take a 2,049th. After reset, with no image beats,
exactly 2,048 entries are taken whatever the gaps between prompts, and
``prm_tready`` then stays 0 until ratios are made.

Reset
-----

Hold ``rst_n`` low for at least one clock period. Call E1 the first clock
edge at which ``rst_n`` is sampled high after a reset. While ``rst_n`` is
low, and from E1 through two synchronizer stages and four more cycles, the
block is in reset. In reset, ``img_tready``, ``prm_tready`` and
``rat_tvalid`` are 0, so no port accepts or gives a transfer, and every
clock gate is open. The first image beat can be taken at edge E1 + 7 and
the first prompt at edge E1 + 8: ``img_tready`` is 0 when sampled at
E1 + 6 and 1 at E1 + 7, and ``prm_tready``, registered from the prompt
FIFO's room flags, is 0 at E1 + 7 and 1 at E1 + 8. The registers of the three
outputs are cleared asynchronously by the reset synchronizer's output, which
itself clears as soon as ``rst_n`` falls. The three outputs therefore fall
whatever the phase of the fall within the clock period, and no transfer
happens at an edge at which ``rst_n`` is low.

In silicon the three outputs follow ``rst_n`` after a delay, which the
constraints do not time: the fall passes through the synchronizer's clear,
its reset wires and the clear of each register. The constraints bound the
path from ``rst_n`` to the synchronizer by one clock period, and the recovery
checks of the three registers bound those wires by the next, so the outputs
reach the pins within two periods of the fall. With your own input budget
(450, 400 or 500 ps) on top, you must allow three clock periods (3,000 ps at
1.0 GHz, 2,727 ps at 1.1 GHz). An edge at least that long after ``rst_n``
falls at the pin sees all three outputs at 0. At an earlier edge a transfer
may still complete, and the reset discards it with the rest. The three
outputs fall at a time set by ``rst_n``, not by ``clk``, so your image
source, prompt source and ratio sink must take the same reset as the block,
as AXI4-Stream expects.

A reset discards every view, packet, prompt and ratio in flight and returns
the settings to their reset values. The memory test's done and fail flags are
cleared. A beat that waits on ``img_tvalid`` or ``prm_tvalid`` when reset ends
is taken on the first edge at which ``tready`` is 1.

The block has one clock domain, so there is no reset of a domain alone.

Memory test
-----------

A rising edge on ``mbist_start`` requests the memory test. Hold
``mbist_start`` high, and low before it rises, for at least two clock
periods; a shorter pulse can be missed, and a missed request shows only as
no ``mbist_done``. Call R the first clock edge at which the two-stage
synchronizer takes the new level. A rise with R at E1 + 4 or earlier (E1 as
in Reset) starts nothing. The request is taken when both of these hold:

1. the block is idle after edge R + 1: every beat, packet and prompt taken at
   edge R or earlier has been processed and its ratios given, and the last
   ratio was taken at edge R + 1 or earlier. An open packet (beats taken, no
   ``img_tlast`` yet) is not processed. With no view in flight, a packet is
   processed by edge X + 32, where X is the edge that takes its last
   beat, and
2. ``img_tvalid`` and ``prm_tvalid`` are both 0 at edges R + 1, R + 2 and
   R + 3.

The test then starts at edge R + 3, at which no transfer happens because both
valids are 0, and ``img_tready`` and ``prm_tready`` are 0 from edge R + 4 on.
No transfer is therefore taken and then lost to the test. Otherwise the
request is ignored and not remembered, and the traffic goes on unchanged, with
no transfer lost or repeated. A valid held at 1 makes the block ignore the
request, whether its ready is 1 or 0. For a stream that starts after the
request and keeps its valid at 1:

==========================  ==================================================
First edge with valid at 1  Outcome
==========================  ==================================================
R + 3 or earlier            request ignored, the stream's transfers go on
R + 4 or later              test runs from edge R + 3, and the stream's first
                            beat is not taken until the next reset
==========================  ==================================================

The test runs March C- on SRAM n of every lane and, for n < 4, on prompt FIFO
SRAM n of the top, for n = 0 to 11, 2,560 cycles each, 30,720 cycles in all.
``mbist_done`` then rises, at most 40 cycles after the test's 30,720 cycles
counted from the rising edge of ``mbist_start``, and ``mbist_fail`` is 1 if any
compare failed. Both hold until the next reset. Only an edge counts, so a
``mbist_start`` held high from a busy time into an idle one starts nothing. From the start of the test until the next reset,
``img_tready`` and ``prm_tready`` stay 0 and ``rat_tvalid`` stays 0, because
the test has overwritten every memory.

On each SRAM, March C- makes ten accesses a word in six elements: ⇑(w0),
⇑(r0, w1), ⇑(r1, w0), ⇓(r0, w1), ⇓(r1, w0) and ⇑(r0). An element runs
upwards (⇑, from address 0) or downwards (⇓, from address 255) and finishes
each address before the next. A write puts its bit in all 64 bits of the word,
and a read compares the word with the bit that the element expects. The SRAM
sees no other access from the start of the test until the next reset.

Lane ports
----------

``runoff_lane`` has no parameters. Every input is captured in a register
beside its pin, and every output is driven from one.

=================  =====  =====  =================================================
Port               Dir    Width  Use
=================  =====  =====  =================================================
``clk``            in     1      clock
``rst_n``          in     1      synchronous reset from a top register
``run_wr``         in     1      1 after edge A: the write side fires at edge A+3
``run_rd``         in     1      1 after edge A: the read side fires at edge A+3
``pix_valid``      in     1      a beat for this lane, taken by the write side
                                 at edge A+3
``pix_sov``        in     1      with ``pix_valid``: first beat of a view
``pix_set``        in     1      with ``pix_sov``: the view's coefficient set
``pix_data``       in     32     [15:0] pixel (i, j), [31:16] pixel (i + 1, j)
``cfg_valid``      in     1      coefficient write
``cfg_addr``       in     7      [6] set, [5:0] register (table below)
``cfg_data``       in     16
``bin_valid``      out    1      a finished bin
``bin_data``       out    24     bins in order view, ray 0 to 127, bin 0 to 15
``room``           out    1      the top may send beats; after it falls the
                                 lane still takes 6 more
``busy``           out    1      a view is in flight in this lane
``set_free``       out    2      bit p: no view that uses set p is in flight
``run_wr_req``     out    1      the write side has work without new beats
``run_rd_req``     out    1      the read side has work
``mbist_en``       in     1      memory test active
``mbist_sel``      in     4      SRAM under test, 0 to 11 (bank = sel / 3)
``mbist_ce``       in     1
``mbist_we``       in     1
``mbist_addr``     in     8
``mbist_data``     in     1      background bit, written to all 64 bits
``mbist_check``    in     1      compare this read on the next edge
``mbist_fail``     out    1      a compare in this lane failed
``test_mode``      in     1
``scan_en``        in     1
``scan_in``        in     4
``scan_out``       out    4
=================  =====  =====  =================================================

The coefficient registers of one set:

=====================  ======================================
Register               Content
=====================  ======================================
0                      t, signed Q1.15
1                      s, signed Q1.15
2 + q·TOF_TAPS + k     weight w[q][k]
=====================  ======================================

The top drives ``run_wr``, ``run_rd`` and ``pix_*`` from registers. A beat
sent after edge A comes with ``run_wr`` after the same edge. The lane captures
both in its port registers at A+1 and in its second registers at A+2, and the
second ``run_*`` register drives the side's clock gate, so the side fires at
A+3 and takes the beat then. A side treats an edge at which it has nothing to
do as a bubble, so the top may give extra edges. The lane asks for edges with
``run_wr_req`` and ``run_rd_req`` and keeps them high until its pipelines are
empty. Every gate is also open while ``rst_n`` is low, and while ``test_mode``
or ``scan_en`` is 1.

Where requests meet
-------------------

======================================  =============================================
Case                                    Outcome
======================================  =============================================
A write and a read for one SRAM of the  The read goes first. The write waits in
rotation buffer in one cycle            the staging buffer and goes in the next
                                        cycle in which that SRAM is not read.
A staging buffer that holds words       The lane lowers ``room`` early enough that
                                        it never overflows, and the top stops
                                        sending beats.
A write into a ring slot whose row is   Cannot happen: ``room`` keeps the write
still to be read                        side within the ring depth of the read
                                        side's row.
A prompt FIFO write and read in one     The read goes first. The write waits in a
bank in one cycle                       holding buffer and goes in the next cycle
                                        without a conflict on its bank.
A packet for a set that a view in       The decoder holds ``img_tready`` low until
flight still uses                       no view that uses the set is in flight in
                                        any lane or in the merge, then writes it.
Two packets between views               The second replaces the first.
A packet during a view                  It applies from the next view.
Back-pressure on the ratio port         The ratio pipeline stops taking bins, the
                                        merge fills, the read sides stop, the
                                        rings fill and ``img_tready`` falls.
                                        Nothing is lost.
A stream transfer during reset          None is accepted or given at an edge
                                        at which ``rst_n`` is low. In silicon
                                        this holds from three clock periods
                                        after its fall (see Reset).
``img_tlast`` early, late or missing    Taken like any other view, and so are
in a view                               the views after it. No reset is
                                        needed. (A view of other than 8,192
                                        image beats moves every later view
                                        until the next reset.)
``mbist_start`` during traffic          Ignored when a stream valid is 1 at
                                        edge R + 1, R + 2 or R + 3 (see Memory
                                        test), or when work is in flight. The
                                        traffic goes on unchanged.
Traffic after the memory test           Not accepted until the next reset.
======================================  =============================================
