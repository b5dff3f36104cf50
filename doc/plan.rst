Runoff-OSEM specification
=========================

Runoff-OSEM is the time-of-flight forward projector and measurement-ratio
stage of a PET reconstruction accelerator. For every view it takes a slab of
four image slices, rotates each slice by the view angle with three shears,
sums each rotated row into 16 TOF bins and returns the ratio of the measured
prompts to that projection plus the randoms and scatter estimate. The block is
built in ASAP7 for 1.0 GHz and 1.1 GHz as the top level ``runoff`` with four identical
hardened lanes ``runoff_lane`` (instances ``u_lane0`` to ``u_lane3``). Lane
``l`` serves slice ``l``.

This document is the specification. The ports, packet fields and the outcome
of every conflict are given in *Runoff-OSEM interface*.
The reference model in ``model/`` is bit-exact to this text.

Function
--------

Image and mask
~~~~~~~~~~~~~~

Pixel (i, j) of a slice is an unsigned 16-bit value with its centre at
x = i - 63.5 and y = j - 63.5 (column i, row j, both 0 to 127). The field of
view is the disk x² + y² < 64². In integers a pixel is inside when
(2i - 127)² + (2j - 127)² < 16384. Pixels outside are taken as zero whatever
their value.

The half chord table ``half_chord(m)`` gives, for the row distance index
m = 0 to 63 (with \|2j - 127\| = 2m + 1), the number of pixels hw on each side
of the centre, so row j holds pixels 64 - hw to 63 + hw. The same 64-entry
table serves the input mask, the output mask and the read range.

Rotation
~~~~~~~~

The angle is limited to \|θ\| ≤ 45°. The source sends other views transposed
or mirrored. The rotation uses three shears, each resampled with two-tap
linear interpolation:

=========  =====================  ==========================================
Shear      Coordinates            Resampling
=========  =====================  ==========================================
first      x1 = x - t·y           each input row moves by one amount
vertical   y2 = y + s·x1          each column moves by its own amount
second     x3 = x1 - t·y2         each output row moves by one amount
=========  =====================  ==========================================

Here t = tan(θ/2) and s = sin θ, both carried as signed Q1.15 integers
``t_int`` and ``s_int``. The intermediate image after the first shear has
144 columns c = 0 to 143 with x1 = c - 71.5, which holds every pixel of the
disk for any allowed angle (the largest \|x1\| is 64·sqrt(1 + t²) = 69.3).

All three stages use the same interpolation primitive, exact in integers::

    interp(a, b, f, sh) = (a·2^FB + (b - a)·f + 2^(sh-1)) >> sh

with f an FB-bit fraction (FB = ``FRAC_BITS``). Positions are formed with 16
fraction bits and the fraction is truncated to FB bits.

First shear, row j:
  T1 = t_int·(2j - 127), n1 = T1 >> 16, f1 = the upper FB bits of T1's low 16
  bits, and I1[j][c] = interp(P(c - 8 + n1, j), P(c - 7 + n1, j), f1, FB). The
  result is 16 bits wide and is stored as 36 words of four pixels.

Vertical shear, output row j2 and column c:
  Y = j2·2^16 - s_int·(2c - 143), r = Y >> 16, f2 from Y's low 16 bits, and
  V[j2][c] = interp(I1[r][c], I1[r + 1][c], f2, FB - G). Rows outside 0 to
  127 read as zero. V carries G = ``GUARD_BITS`` fraction bits.

Second shear, output row j2 and position p:
  T3 = t_int·(2j2 - 127), n3 = T3 >> 16, f3 from T3's low 16 bits, and
  O[j2][p] = interp(V[j2][p + 8 + n3], V[j2][p + 9 + n3], f3, FB), zero for
  columns outside 0 to 143.

The rotated slice is then masked to the field of view again (x3² + y2² < 64²).
Linear interpolation spreads content a pixel or more past the chord. Without
this mask, the read range below would cut part of that spread, and the
result would depend on the read range.

Word lengths
~~~~~~~~~~~~

The word lengths follow a fixed-point error analysis in the manner of Image
Processing ASIC Design Methods, section 5.3.3. The copy on hand holds only that
book's contents and first chapter, so the figures below are the project's own.
``model/wordlength.py`` compares the bit-exact rotation with a double-precision
evaluation of the same three shears over smooth phantoms with sharp features,
for angles from -45° to 45°, and fails when the rotated pixels miss 0.5 LSB
rms.

The data are eight phantoms (peaks 42,929 to 59,828) at 31 angles from -45°
to 45° in steps of 3°. Each cell gives the rms error at the worst angle and the
largest single error, in LSB of 16 bits, for the rotated pixels inside the
output mask.

=========  ==============  ==============  ==============  ==============
FB         G = 0           G = 1           G = 2           G = 3
=========  ==============  ==============  ==============  ==============
10         1.577 / 46.1    1.557 / 45.6    1.552 / 45.8    1.550 / 45.8
11         0.832 / 24.3    0.794 / 24.7    0.784 / 24.7    0.782 / 24.7
12         0.501 / 11.7    0.436 / 10.7    0.417 / 11.2    0.412 / 11.1
13         0.375 / 5.5     0.279 / 5.5     0.250 / 5.3     0.242 / 5.3
14         0.337 / 2.7     0.226 / 3.2     0.188 / 3.2     0.178 / 3.2
=========  ==============  ==============  ==============  ==============

The design uses FB = 13 and G = 1, the fewest bits that keep every angle under
0.35 LSB rms (0.263 to 0.279), which leaves a clear margin to the 0.5 LSB
limit. Most of the error comes from truncating the interpolation fraction on
sharp edges. At θ = 0 the rotation is exact. The coefficients are rounded to
Q1.15, an angle error of at most 3·10⁻⁵ rad, and the reference uses the same
rounded coefficients.

TOF bins
~~~~~~~~

Each rotated row j2 is one ray of 128 positions, split into 16 TOF bins of 8
positions. Position p adds w[p mod 8][k]·O[j2][p] to one bin for every tap
k = 0 to ``TOF_TAPS`` - 1. With L = ``TOF_TAPS`` / 2 (rounded down):

================  ==========================================
``TOF_TAPS``      bin of tap k
================  ==========================================
odd (3)           (p >> 3) - L + k
even (2, 4)       ((p - 4) >> 3) - L + 1 + k
================  ==========================================

The even form centres the kernel on the position. With the odd form and two
taps, position 64 would reach bins 8 and 9 although its nearest bin centres
are those of bins 7 and 8. Weights are unsigned 16-bit fractions (value
divided by 65536). Each product is rounded to an integer,
(O·w + 2^(G+15)) >> (G + 16), and bins are 24-bit sums. With any weights a bin
stays below 2^22, so no sum overflows. Contributions to bins outside 0 to 15
are dropped.

Ratio
~~~~~

Each bin b of ray j2 in lane l is paired with one prompt entry, in the order
view, ray, bin, enabled lane ascending. The entry holds the prompt count P and
the additive term A. The ratio is P / (bin + A·2^k) in IEEE single precision,
rounded to nearest even from the exact quotient. It is +0.0 when P or the
denominator is zero. Because P < 2^16 and the denominator is an integer
below 2^32, every other quotient is a normal number.

Settings
~~~~~~~~

A configuration packet sets t, s, the TOF weights, the additive scale k and
the lane enable mask for the following views. A view uses the settings of the
last well-formed packet that ended before its first beat, so a view without a
packet keeps the previous view's settings. After reset t = s = 0, every weight
is zero, k = 0 and all four lanes are enabled.

Throughput
----------

One image beat carries two pixels of each slice, so a view is 8,192 beats and
gives 8,192 ratios (128 rays, 16 bins, four lanes). A view of any lane
mask may take at most 8,437 cycles, 3% over its 8,192 beats, measured as
``view_cycles`` by the testbench's ``workload`` run with the angle changing
between views.

The read side of a lane walks each ray in chunks of 8 positions. A chunk with
content takes four cycles (two positions a cycle) and a chunk without takes
one cycle, because it only moves the TOF window. A ray whose content starts in
chunk 0 needs one more cycle to prime the second shear's window. Summed over
the disk this is 7,208 read cycles a view, 88% of the input's 8,192. The 60
central rays need 65 cycles against the 64 that the ratio port spends on a
ray. The merge's FIFOs start each of those rays up to 16 bins ahead, which
covers the 60 missing cycles of a view, because the read side runs ahead on
the short rays before them.

Pipeline
--------

A lane has a write side and a read side, joined by the rotation buffer. Each
side has its own clock gate at the lane's clock root.

Write side
~~~~~~~~~~

``shear_h1`` masks the field of view and applies the first shear. It receives
two pixels a cycle and writes each intermediate row as 36 words of four pixels,
which is 36 writes every 64 cycles. Because a row moves by one amount, the unit
needs only a short pixel history. Words whose source pixels lie before the
row's first pixel leave at the row's start, and words past its end leave after
the row's last beat, one word a cycle.

Each word waits in the staging buffer of ``rotbuf`` until its SRAM is not read
in that cycle. A row counts as written when its last word is in its SRAM. The
write side also runs after a view's last beat until that view's last row is
written, so the last view before a pause always drains.

Rotation buffer
~~~~~~~~~~~~~~~

The vertical shear reads column x1 of output row y2 from input row
y2 - s·x1, so each column lags the input by its own amount. The buffer keeps a
ring of rows for every group of four columns (one 64-bit word). Input row R,
counted across views as R = 128·v + r, goes to bank R mod 4, and group g's
ring lies in SRAM g mod 3 of each bank at address
base(g) + ((R >> 2) mod M(g)). Here v counts the views that the lane has
taken since reset, so a view for which the lane is disabled does not count
and R starts again at 0 after every reset. The words of each group are written
in the order of their rows.

Ring depths follow from the fixed latency below. The newest row a read needs
is at most y2 + 51. The oldest is y2 - 0.7072·d, where d is the group's larger
distance to either edge of the 144 columns. With the row being written and the
interpolation row, a group needs ceil(0.7072·d) + 4 rows, rounded up to a
multiple of 4:

============================  =============================================
Figure                        Value
============================  =============================================
ring depth per group          60 rows (central groups) to 108 rows (edges)
words in all rings            3,008 of 3,072
words per SRAM                250 to 252 of 256
============================  =============================================

Because consecutive rows lie in different banks, the up to three rows that a
pair of output pixels needs are always in three different banks. A bank word
that both pixel pairs of a group need is read once and kept in the bank's
capture register. At θ = 0 the write side is 52 rows ahead, in the same bank as
the reads. Since neighbouring groups lie in different SRAMs and each group's
word is read only in its first cycle, a write is blocked in at most one cycle
of six at θ = 0.

A read of a row outside the view returns zero without an SRAM access, so the
previous view's rows are never used.

The read range of each ray comes from the half chord table. Ray y2 has the
half chord hw = half_chord(m) with \|2·y2 - 127\| = 2m + 1 and covers the
chunks qa = (64 - hw) >> 3 to qb = (63 + hw) >> 3. Its steps read the column
pairs (c, c + 1) for c = c0 + 8·qa, c0 + 8·qa + 2, and so on up to
c0 + 8·qb + 8, where c0 is 8 + n3 rounded down to an even number, with n3 as
in the second shear. A pair reads rows r and r + 1 of its group, and also row
r + 2 when its two columns start in different rows. Here r is the lower of
Y >> 16 and (Y - 2·s_int) >> 16, with Y = y2·2^16 - s_int·(2c - 143) as in
the vertical shear. Pairs that reach outside columns 0 to 143 and rows outside
0 to 127 are not read. The rotation buffer's SRAMs are read for nothing else,
and a word that a bank register already holds may be used without a read.

Read side
~~~~~~~~~

The read side may start output row y2 only when the write side has finished
input row y2 + 51 of the same view, or the whole view. The newest row that
output row y2 needs is at most y2·cos θ + \|s\|·h(y2) + 1, which stays under
y2 + 51 for every \|θ\| ≤ 45°. The latency is fixed for every angle. With a
latency that followed the angle, a view at 45° after a view near 0° would leave
the ratio port idle for up to 50 rows.

``read_seq`` walks each ray over its chunks. ``shear_v`` reads the rows that
the step's two columns need, captures them in the bank registers and
interpolates. ``shear_h2`` keeps the last two column pairs and interpolates
the rotated positions, then applies the output mask. ``tof_acc`` multiplies
each position by its ``TOF_TAPS`` weights and adds the products into a window
of ``2·L + 1`` accumulators that moves one bin for every chunk. Bin q - L leaves
at the end of chunk q. The last L bins of a ray leave during the first L steps
of the next ray, whose own emissions would be dropped bins, so at most one bin
leaves a lane per cycle. All 16 bins leave for every ray, rays outside the
content included.

SRAM reads
~~~~~~~~~~

The SRAM output is defined only after a read edge. Read data must never wait
in the macro, so the read side issues a read only when its next edge is known
to fire, and the bank register captures the data on that edge. The lane learns
this from the first of its two ``run_rd`` registers, which holds whether the
edge after the next one fires.

Top level
~~~~~~~~~

============  ==========================================================
Unit          Work
============  ==========================================================
ingress       image handshake and skid buffer, configuration beats, view
              starts, lane split
cfg_decoder   packet checks, coefficient sets, broadcast on ``cfg_*``,
              per-set k and lane mask
prompt_fifo   2,048 entries in four SRAMs, two entries a word
merge         a bin FIFO for each lane, serializer in ratio order
ratio_unit    additive scaling, normalization, pipelined division,
              rounding, output FIFO
sequencer     ``run_wr`` and ``run_rd`` for each lane, idle detection
mbist         March C- on all 52 SRAMs
reset_sync    reset and ``mbist_start`` synchronizers
============  ==========================================================

Coefficient sets
~~~~~~~~~~~~~~~~

A lane holds two coefficient sets because its write side starts view v + 1
while its read side finishes view v. The set number travels with every
``cfg_*`` write and with the first beat of every view (``pix_set``), so a lane
never counts views to choose a set. This matters for a lane that is disabled
for some views. The decoder keeps the set of the last started view. A packet
goes into the other set, and a second packet before the next view replaces the
first. Sets change only at a view that follows a packet.

Before it writes a set, the decoder waits until no view that uses the set is in
flight in any lane or in the merge, and holds ``img_tready`` low meanwhile. The
top keeps k and the lane mask for both sets, and they travel with each view's
bins through the merge and the ratio unit.

Lane enables
~~~~~~~~~~~~

The write side advances on every accepted beat and while it still holds words
of an earlier beat. The read side advances while it has a step to take or a
token in its pipeline and the merge has room. The sequencer registers both
enables three edges ahead of the edge at which the side fires. The lane
captures them in a port register beside its pin and again in a second register,
which drives the side's clock gate. Image data follows the same three
registers, so a beat reaches the write side on the edge at which it fires. A
lane that is disabled for a view gets no enable for it and keeps its SRAMs
disabled.

Memories
--------

All 52 SRAMs are ``fakeram_256x64`` (16.72 × 42.0 µm, 218 ps access, pins on
one 42 µm edge on M4), behind the wrapper ``sram_256x64``. Each lane's 12 form
its rotation buffer, and the top's four form the prompt FIFO. Chip enable is
high only in a cycle with an access. The kit gives only a typical view, so
timing derates the macros by 10% at every corner, against the design: their
clock-to-output delay is 10% shorter on hold paths and 10% longer on setup
paths, and their setup and hold times are both 10% longer. Every figure
that rests on them is an estimate. The kit's simulation model ORs a write into the old word, so the
project keeps its own model in ``sim/``.

Clocks, reset and gating
------------------------

There is one clock, ``clk``, at 1.0 GHz or 1.1 GHz (see Speed grades) in the ``func`` mode and 100 MHz in
the ``shift`` mode. ``rst_n`` is asserted asynchronously, released through a
two-stage synchronizer in the top and stretched to at least four cycles. It
reaches each lane as a synchronous reset from a top register, because ASAP7
scan flops have no asynchronous reset. While reset is asserted every clock
gate is open, so the reset reaches flops whose gates were closed. Every
``*_tready`` and ``rat_tvalid`` are low, and every view in flight is discarded.
The registers of ``img_tready``, ``prm_tready`` and ``rat_tvalid`` are the
exception: the synchronizer's output, which clears at once, clears them
asynchronously, so they fall with ``rst_n`` and no port takes a transfer at
an edge at which ``rst_n`` is low. The kit has no scan flop with a clear, so
the layout keeps each of the three on its scan chain through a multiplexer
in front of its data pin.

Clock gates sit at the root of each lane side, on the SRAM clock of each lane
and on register banks (coefficient sets, FIFO entries, ratio stages). The gate
is the kit's ``ICGx1_ASAP7_75t_R`` behind the wrapper ``clock_gate``.
``test_mode`` or ``scan_en`` opens every gate through its test pin. At least
95% of the flops at each level sit behind a gate.

Speed grades
------------

The block's clock follows its share of HBM bandwidth, one 128-bit beat a
cycle. One layout is signed off at two speed grades, with the same outline,
pins, SRAMs, floorplan, scan chains and function:

=========  ========  ==========  ===============  =========  ==========
Grade      Period    HBM share   View at most     Top IR     Lane IR
                                 (8,437 cycles)   share      share
=========  ========  ==========  ===============  =========  ==========
1.0 GHz    1,000 ps  16.0 GB/s   8.44 µs          1.6%       0.8%
1.1 GHz    909 ps    17.6 GB/s   7.67 µs          1.7%       0.7%
=========  ========  ==========  ===============  =========  ==========

The I/O budgets are delays outside the block, so they stay the same at
both grades: 450 ps for the image stream, 400 ps for the prompt stream and
500 ps for the ratio stream and the test pins, counted from the mean clock
arrival at the registers. Inside the block the top keeps 55% of every lane
port's cycle for its own registers and wires (550 ps at 1.0 GHz, 500 ps at
1.1 GHz). The lane's scan pins pass straight to the top's scan ports across
a lane, so their budget is the top's 500 ps and 160 ps for that wire and its
buffer, 660 ps at both grades. Scan shift stays at 100 MHz. An SRAM access
costs 3 pJ, so an SRAM accessed every cycle counts 3 mW at 1.0 GHz and
3.3 mW at 1.1 GHz, and 0.05 mW when idle. The layout is built at the faster
grade's period and judged at both.

Scan and memory test
--------------------

Scan is full scan with mux-D flops. ``SDFHx1`` has only an inverting output,
so chains may invert. Each lane has four chains and the top four, 20 chains
in all, stitched by location after the first global placement. No chain ends
on a synchronizer's first stage.

``mbist_start`` runs March C- (10 operations a word, 2,560 cycles for a 256-word
SRAM) on SRAM n of every lane and, for n < 4, on prompt FIFO SRAM n, for
n = 0 to 11. The test takes 30,720 cycles (31 µs). Running all 52 at once would
draw about 156 mW of SRAM power, against about 35 mW in the workload, which
the IR analysis never sees. Each SRAM wrapper compares its own reads, and each
lane returns one fail flag. The test is accepted only while the block is idle
and both stream valids have been 0 for the last two edges and are 0 at the
accepting edge, after which both readies are 0. No transfer is therefore taken
and then lost to the test. It overwrites every memory, so the stream ports stay
closed after it until the next reset.

Floorplan
---------

The block is a 2:1 landscape rectangle. The lanes form a 2 × 2 array with
lanes 0 and 1 in the west column and 2 and 3 in the east column. Each lane is a
1.5:1 landscape rectangle at 53% utilization, counted as standard cells, taps
and macros over the core. Channels between lanes are 12 µm wide and hold no
macros. Repeaters and pipeline registers for buses go in the channels, which
get the project's own tap cells because the tap inserter skips rows that
short. A west strip holds the ingress, decoder, sequencer, reset and memory
test. An east strip holds the prompt FIFO SRAMs, the merge, the ratio unit and
the output register. ``img_*`` and ``prm_*`` pins are on the west edge,
``rat_*`` on the east edge, ``clk`` in the middle of the west edge and the
test pins on the south edge.

A lane takes its inputs on its west edge, gives its outputs on its east edge
and has ``clk`` and the scan pins on its south edge. It is placed R0 in the
north row and MX in the south row, so every lane clock pin faces the central
channel, where the top's clock trunk runs. Its 12 SRAMs stand in two rows of
three facing pairs, each pair's pin edges on a shared channel of at least
15 µm, and the interpolator sits in the middle channel.

Lane signals use M1 to M6. Horizontal M6 bands holding one third of the tracks
are kept free by routing blockages and left open in the lane's LEF. The top
routes its west-east buses over the lanes in those bands, about 640 tracks over
each lane row against about 110 wires. M7 is vertical, so it carries the top's
north-south routes and the straps down to the lanes. The lane's supply straps
end on M6 as pins.

The outlines are set from the first synthesis (see ``runs/``).

Power and IR drop
-----------------

Standard-cell power comes from final-netlist activity of the testbench's
``workload``, ``partial`` and ``idle`` runs at the typical corner. Idle must
stay at or under 15% of ``workload`` and ``partial`` at or under 60%.
No SRAM may be enabled while idle or in a disabled lane. Flops and clock buffers
are LVT, logic is LVT or RVT, and SLVT stays at or under 25% of the cells.

Static IR drop is limited to 3% per rail at 1.25 times the power of the
sustained four-lane workload, which is 2.4% at the measured power. The budget
is shared as 0.8% in each lane and 1.6% at the top at the 1.0 GHz grade, and
0.7% and 1.7% at the 1.1 GHz grade, because the two levels' drops add. SRAM power for the analysis follows the specification's rule of
3 mW for an SRAM accessed every cycle at 1.0 GHz (3.3 mW at 1.1 GHz),
scaled by its enable duty, and 0.05 mW when it is not accessed. The SRAM's own timing view charges every clock edge
whether or not the SRAM is enabled, so the analysis reads that view without
its power and adds the rule's figure to each SRAM.

VDD and VSS bumps alternate along both axes of one 50 µm array over the block,
as on a checkerboard, so each rail has a bump every 100 µm along a row or a
column and its nearest bumps of the same rail stand 71 µm away on the
diagonals, about 27 bumps per rail over the block. The IR analysis takes exactly those positions as its
sources, and the top's M7 to M9 grid is sized for them: M8 and M9 carry no
signals at the top and form a mesh of 2 µm straps (the widest the rules
allow), VDD and VSS alternating every 3 µm, since with a bump of each rail
only every 100 µm along a row, a rail's current may run 50 µm along a strap
to its nearest bump.

Timing budgets at the slow corner
---------------------------------

=====================================  ========================================
Path                                   Budget
=====================================  ========================================
SRAM read into the bank register       1,000 ps less 30 ps uncertainty and
                                       240 ps derated access leaves about
                                       650 ps for the SRAM select and wire
TOF accumulator loop                   one 24-bit add behind a tap select
``run_wr``, ``run_rd`` into a lane     a full cycle into the port register,
                                       then a full cycle to the second
                                       register at the gate
lane ports                             0.55 ns of each cycle outside the
                                       lane, the rest inside
buses over a lane                      registered at both ends, at most one
                                       lane width unbuffered
ports                                  image 450 ps, prompt 400 ps, ratio
                                       500 ps outside, both directions
=====================================  ========================================
