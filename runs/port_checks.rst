Port checks after release 1.2
=============================

Release 1.2 did not do what Runoff-OSEM interface states in three places at
its ports, and the interface left the outcome of a misplaced ``img_tlast``
open. The RTL was fixed and the interface extended (commits e78687c to
873be2f), and the testbench gained a check for each case, written from the
interface. Every check was run on release 1.2 (commit cbee919), where it
fails, and on the fixed RTL as merged here (commit 9c199cc), where all twelve
runs pass. The simulations are those that sign-off runs, unless a line
says otherwise.

=====================================  ================  =====================================  ==============
Check                                  Runs              Release 1.2                            Fixed RTL
=====================================  ================  =====================================  ==============
no transfer at an edge with ``rst_n``  every run; reset  a beat, a prompt and a ratio at the    passes
low, at five phases of its fall        at five phases    first low edge, at every phase
memory test request against the        mbist_race,       two transfers at offset 2 and one at   passes
streams, offsets 0 to 6                mbist_mid         offset 3, then ports shut
prompt entries held at most 2,048,     every run;        2,047 taken, 2,046 with gaps           2,048 taken
exactly 2,048 taken without images     mbist_race                                               at each gap
                                                                                                pattern
views framed by count, ``img_tlast``   config            lane's view-start assertion at beat    passes
early, late and missing                                  100 of view 0
=====================================  ================  =====================================  ==============

Reset
-----

The monitor judges every edge at which ``rst_n`` is low, from the first, in
every run. Only the first reset of a run is given four edges to act, because
a netlist starts from a random state. A transfer on any of the three ports,
or ``img_tready``, ``prm_tready`` or ``rat_tvalid`` at 1, fails the run. The
reset run drops ``rst_n`` 0.75, 0.1, 0.25, 0.5 and 0.9 of a period before an
edge, each time in the period after an edge at which an image beat, a prompt
and a ratio were all transferred, and restarts its first case in between.
Release 1.2 cleared the three port registers synchronously, so each phase
failed at its first low edge::

    cycle 13522: rst_n falls 0.10 of a period before edge 13523, all streams busy at the edge before (beat 3388, prompt 2062, ratio 1)
    ERROR cycle 13523: transfer at edge 1 of reset: image beat 1, prompt 1, ratio 1
    ERROR cycle 13523: handshake open 1 edges into reset: img_tready 1 prm_tready 1 rat_tvalid 1

The memory test flags have no stated edge at which a reset clears them, so
on the first low edge they may only fall, and from the second they must be 0
as before.

Memory test start
-----------------

The mbist_race run resets, leaves the block idle for 60 edges, and raises
``mbist_start`` a quarter period after the last idle edge E, so the
synchronizer takes it at edge R = E + 1. The streams raise their valids at
the falling edge after edge E + offset, so their first edge with valid at 1
is R + offset. This is the count of the interface's table: offsets 0 to 3
leave the traffic unchanged, and from offset 4 the test starts at edge R + 3.
The run races the image stream, the prompt stream and both at offsets 0 to
6 (21 races) and records 40 edges from R + offset. An ignored request must
give, edge for edge, the transfers of the same race without a request. A
test that starts must take nothing, keep every handshake at 0 from edge R + 4
on, and make March C- accesses only, which the SRAM model checks from its
first operation. Each race ends in a reset, so no test runs its 30,720 cycles.
The mbist_mid run also raises the request with the block idle before its last
view and starts both streams at offset 3, so the ignored request is followed
by a whole view of checked ratios and an idle block with both readies at 1.

Release 1.2 took a request from the port state two edges old (with
``+error_limit=1000``, since the run's reset edges fail first)::

    cycle 16827: image at offset 2: 2 beats and 0 prompts taken, handshakes shut at the end, expected: traffic unchanged
    ERROR cycle 16827: image at offset 2: traffic changed by an ignored request: 2 beats and 0 prompts taken, 40 and 0 without it
    ERROR cycle 18612: both at offset 3: traffic changed by an ignored request: 1 beats and 1 prompts taken, 40 and 40 without it

Scratch copies of the fixed memory test showed the other checks failing: one
that shuts the ports an edge late (``a handshake open at edge R + 4, after
the memory test started``, and two beats lost at offset 4), and one that keeps
a request ignored for a valid and starts the test after mbist_mid's last
view, where the SRAM model reported the test's writes.

Prompt FIFO
-----------

In every run the monitor bounds the prompt entries held from below: the
prompts taken since reset less the most the block can have used. A ray's
entries can be used only once its input rows up to 51 rows past it have
arrived, so that bound follows from the image beats taken. It is exact at
the start of every run, where the FIFO fills before any ray can be made. A
run fails if the bound passes 2,048, or if ``prm_tready`` is 1 after an edge
with more than 2,047 held. The mbist_race run also sends prompts without
images, with the valid at 1 on every edge, on every other edge and with
random gaps, and needs exactly 2,048 taken and ``prm_tready`` at 0 for the
next 300 edges each time.

==========================================  ============================================
RTL                                         Prompts taken without images
==========================================  ============================================
release 1.2                                 2,047 on every edge, 2,046 with gaps
2786e39 (ready from a count three edges     2,048 on every edge, 2,047 with gaps
old)
9c199cc (merged)                            2,048 in all three patterns
scratch copy, room thresholds one higher    2,049, and every run fails, for example:
                                            ``ERROR cycle 2073: the block holds at least
                                            2049 prompt entries, above 2048: 2049 taken,
                                            at most 0 usable after 2019 image beats``
==========================================  ============================================

View framing
------------

The interface now frames views by count and reads ``img_tlast`` only on
configuration beats. The model and the testbench parse the image stream the
same way. The config case puts ``img_tlast`` on beat 100 of view 0 instead of
its last beat, leaves it off view 1 and puts it on beat 100 of view 2 as well
as on its last, and leaves it off view 3, with every beat, prompt and ratio
as before. All 43,008 ratios are checked, those of the views in error, of
the views after them and of the last two views, with no reset between.
Release 1.2 stopped at the first misplaced flag::

    [164000] %Error: shear_h1.sv:358: Assertion failed in runoff_tb.dut.u_lane0.u_shear_h1.view_start_check: 'assert' failed.

Run time, coverage and mutants
------------------------------

The twelve runs take 437,326 cycles against release 1.2's 410,784, 6% more:
13,745 in the reset run, 12,678 in mbist_race, whose idle edges and prompt
fills cost little, 103 in mbist_mid and 16 in backpressure, whose prompt
source now meets the FIFO's new fill. The sign-off command gave 38.3 s of
simulation for the twelve runs on the merged RTL, and between 37.9 and
46.3 s in four earlier runs of nearly the same bench on a shared machine.
Release 1.2's eleven runs gave 40.4 and 41 s there the same day.

Coverage and mutants of the top were run on the merged RTL with ``signoff
run signoff/runoff.toml --only coverage,mutants``, against bars of 90%, 26
of 30 and 14 of 20.

======================  ===================  ====================
Figure                  Release 1.2          9c199cc
======================  ===================  ====================
lines                   n/r                  99.77% (1,288 of
                                             1,291)
branches                n/r                  98.61% (497 of 504)
mutants                 26 of 30             26 of 30
control mutants         16 of 20             16 of 20
======================  ===================  ====================

The four survivors of the whole draw are those of release 1.2, which change
no output (Mutants, Top): the lane's SRAM clock gate enable held
high (#4), a lost reset on a first-shear offset that every row reloads (#7),
the top's queue term of a set's busy flag (#21) and the decoder's write
strobe held high (#29). The control survivors lie in the lane: #102
(``req_valid`` inverted in the rotation buffer's tag update), #106 (the TOF
stage's flush stuck at 1), #107 (a constant bit of the first shear's emit
state) and #110 (the second shear's ``s1_prime || s1_pair`` stuck at 1). Sign-off
records mbist_race as the run that caught nine mutants: the memory test's
address counter, the start synchronizer and its edge detector, the
sequencer's idle flag, the ratio queue's pending count and taken flag, and
three in the lanes' resets and the second shear.

What was not run
----------------

The gate-level runs were not made, since this build has no netlist of the
fixed RTL. The interface's allowance of three clock periods from a fall of
``rst_n`` to closed ports in silicon lies outside a zero-delay simulation,
which checks only that no transfer happens at an edge with ``rst_n`` low. A
view of other than 8,192 image beats, which the interface says moves every
later view until the next reset, is not sent, and the memory test's idle
condition is not raced at its own edge (the last ratio at edge R + 1 against
R + 2).
