# Runoff-OSEM

Runoff-OSEM is the time-of-flight forward projector and measurement-ratio
stage of a PET reconstruction accelerator. Each view, it rotates a four-slice
slab of 128 x 128 pixels by three shears, sums every rotated row into 16 TOF
bins and returns the ratio of the measured prompts to that projection plus the
randoms and scatter estimate, one ratio per cycle. It is built in ASAP7 for
1.0 GHz and 1.1 GHz as the top level `runoff` with four hardened lanes `runoff_lane`,
52 SRAMs in all.

![The block after routing](runs/pictures/runoff.png)

*The routed top (542.7 x 271.4 µm, release 1.2, commit e246281): the four
lanes in a 2 x 2 array with 12 µm channels, the west strip with the
ingress, decoder, sequencer and memory test, and the east strip with the
four prompt FIFO SRAMs, the merge and the ratio unit. A lane alone is in
`runs/pictures/runoff_lane.png`.*

**Release 1.2 is signed off at two speed grades, 1.0 GHz and 1.1 GHz, with
one layout.** One `make signoff` from a fresh clone of commit e246281, with
an empty build folder, built the layout once and gave SIGNOFF PASS at both
levels at both grades, and every one of the project's own checks passed at
both grades, the scan flush of all 20 chains included
(`runs/speed_grade.rst`, Runs). Nothing is open, so there is no
`signoff/pending`. Release 1.2 is that layout with the sign-off
configuration of commit 96310b4, whose top configuration at 1.0 GHz names
the lane's 1.0 GHz run: without it, the release run of the top took the
lane's 1.1 GHz power and failed (`runs/release.rst`). The release runs of
the sign-off command on run 3's build are recorded there. The commits after
e246281 change no source, constraint or script that synthesis or layout
reads; one of them makes `make top` build the lane first. To place the block, read
`doc/integration.rst`, which names the files for each grade. Release 1.1
(commit 2239f49, `runs/hold_recovery.rst`) and release 1.0 (commit 6fd96f9,
`runs/signoff_clean.rst`) are unchanged at their commits and build with the
same command there.

## Targets and results

Every figure comes from the run at commit e246281: the sign-off command at
each level and grade, the project's checks on the final netlists at each
grade's period and the flat timing of both levels. Figures that rest on the
SRAM's typical view are estimates. The two grades share the layout, so a
figure that does not depend on the clock is given once.

| Target | Specification | Lane 1.0 GHz | Lane 1.1 GHz | Top 1.0 GHz | Top 1.1 GHz |
| --- | --- | --- | --- | --- | --- |
| Setup at SS | 30 ps uncertainty, 5% OCV | +99.2 ps | +8.2 ps | +115.4 ps | +24.4 ps |
| Hold at FF | 8 ps uncertainty | +5.2 ps | +5.2 ps | +4.8 ps | +4.8 ps |
| Flat timing of both levels, func | as above | n/a | n/a | +101.6 ps setup (SS), +4.8 ps hold (FF) | +10.6 ps setup (SS), +4.8 ps hold (FF) |
| Flat timing, shift | 100 MHz | n/a | n/a | +944.3 / +15.1 ps | +853.3 / +15.1 ps |
| Scan shift at sign-off | 100 MHz, full scan | +4,163 ps | +4,163 ps | +944 ps | +853 ps |
| Clock skew at port registers | within 5% of the period of the mean (50 ps, 45.5 ps) | 7.3 ps | 7.3 ps | 10.5 ps | 10.5 ps |
| Throughput | at most 8,437 cycles a view | n/a | n/a | 8,243 cycles, 8.24 µs | 8,243 cycles, 7.49 µs |
| Idle power | at most 15% of the workload | n/a | n/a | 5.2% (3.8% of the cells' power) | 5.0% (3.8% of the cells' power) |
| Two lanes | at most 60% of the workload | n/a | n/a | 51.6% (54.2% of the cells' power) | 51.5% (54.2% of the cells' power) |
| SRAMs while idle or in a disabled lane | none enabled | none | none | none | none |
| Power in the workload | SRAMs by the specification's rule (3 mW or 3.3 mW at full duty) | 20.75 mW | 22.80 mW | 96.52 mW, lanes included | 106.05 mW, lanes included |
| IR drop at 1.25 x power | 3% per rail: lane 0.8% and top 1.6% at 1.0 GHz, lane 0.7% and top 1.7% at 1.1 GHz | 0.50% VDD, 0.47% VSS | 0.55% VDD, 0.51% VSS | 1.43% VDD, 1.50% VSS | 1.57% VDD, 1.65% VSS |

The targets that do not depend on the clock, from the same run:

| Target | Specification | Lane | Top |
| --- | --- | --- | --- |
| Size | about 118,000 cells | 25,061 at synthesis, 27,531 placed | 17,262 at synthesis, 21,302 placed; 117,476 logic cells in all at `TOF_TAPS` = 3 |
| Outline | block 2:1, lanes 1.5:1 at 53% | 192.8 x 128.5 µm, 55.0% final | 542.7 x 271.4 µm |
| Outline area (goal at RTL freeze) | lane at most 25,200 µm², top at most 149,600 µm² | 24,776 µm² | 147,262 µm² |
| Channels between lanes | at most 12 µm | n/a | 11.99 µm |
| Layers | lane M1 to M6 with a third of M6 free; top M1 to M7, power on M8 and M9 | 670 of 2,008 M6 tracks free | M1 to M7, M8/M9 mesh |
| SLVT cells | at most 25% | 2.6% | 1.4% |
| Gated flops | at least 95% | 99.7% | 98.2% |
| DRC | no class beyond a stock block's | 0 | 0 |
| LVS | clean | 0 opens, 0 shorts | 0 opens, 0 shorts |
| Router violations | none | 0 | 0 |
| Gate-level bench | all runs, random and all-ones starts | passes | passes |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 26 of 30, 16 of 20 |
| Coverage | 90% of lines and branches | 99.7%, 98.6% | 99.5%, 98.2% |
| Memory test of the final netlists | passes, fails on a fault | run with the top | passes in 30,737 cycles; reports a stuck bit in a lane SRAM |
| Four-state reset | no control output unknown | passes | passes |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and grade | `make handoff` | `make handoff` |

Release 1.1's own targets, which the 1.0 GHz grade keeps, and the hold
cells, which stay within them at both grades since the layout is one:

| Figure | Target | Lane 1.1 | Lane 1.2 | Top 1.1 | Top 1.2 |
| --- | --- | --- | --- | --- | --- |
| Hold cells in the layout | lane at most 955, top at most 1,598 | 198 | 271 | 787 | 932 |
| Scan inputs behind a hold cell | a tenth of 1.0's (at most 191 and 237) | 11 | 14 | 17 | 19 |
| Cells' power, workload at 1.0 GHz (mW, all levels) | not above 1.0's 67.5 | n/a | n/a | 66.3 | 66.2 |
| Cells' power, partial at 1.0 GHz (mW) | not above 1.0's 36.6 | n/a | n/a | 36.0 | 35.9 |
| Cells' power, idle at 1.0 GHz (mW) | not above 1.0's 2.64 | n/a | n/a | 2.61 | 2.53 |
| Cells' leakage at TT, sign-off (µW, own cells) | not above 1.0's 39.8 and 52.8 | 29.7 | 31.9 | 25.6 | 26.9 |
| Cells' leakage at TT, whole block in the workload (µW) | not above 1.0's 214.6 | n/a | n/a | 144.8 | 154.9 |

What the faster grade cost, release 1.1's layout against release 1.2's
(before and after), each at both grades:

| Figure | Release 1.1 at 1.0 GHz | Release 1.2 at 1.0 GHz | Release 1.1 at 1.1 GHz | Release 1.2 at 1.1 GHz |
| --- | --- | --- | --- | --- |
| Cells, lane / top | 26,938 / 20,632 | 27,531 / 21,302 | as at 1.0 GHz | as at 1.0 GHz |
| SLVT share, lane / top | 2.2% / 1.1% | 2.6% / 1.4% | as at 1.0 GHz | as at 1.0 GHz |
| Cells' leakage at TT, own cells, lane / top (µW) | 29.7 / 25.6 | 31.9 / 26.9 | as at 1.0 GHz | as at 1.0 GHz |
| Cells' leakage at TT, whole block in the workload (µW) | 144.8 | 154.9 | 148.3 | 154.9 |
| Cells' power, workload / partial / idle, all levels (mW) | 66.33 / 35.99 / 2.61 | 66.20 / 35.89 / 2.53 | 72.97 / 39.60 / 2.92 | 72.77 / 39.45 / 2.76 |
| Power in the workload at sign-off, lane (mW) | 20.64 | 20.75 | 22.67 | 22.80 |
| Power in the workload at sign-off, top with lanes (mW) | 96.20 | 96.52 | not measured | 106.05 |
| IR drop, lane VDD / VSS | 0.571% / 0.465% | 0.503% / 0.466% | 0.628% / 0.511% | 0.552% / 0.512% |
| IR drop, top VDD / VSS | 1.424% / 1.489% | 1.432% / 1.498% | not measured | 1.573% / 1.645% |

Release 1.1's layout was never signed off at 1.1 GHz, since it misses setup
there; its figures at 909 ps come from sign-off's power and IR checks and
the project's power script run on its rebuilt layout
(`runs/speed_grade.rst`, Cost). Sign-off counts a lane's power at the top
only from a whole run of the lane at the same grade, which release 1.1's
lane fails at 1.1 GHz, so its top figures at that grade were not measured.

## What changed since release 1.1

The RTL, the bench, the pins, the outlines, the SRAMs, the floorplan and
the scan chains' flops are those of release 1.1. What changed is the
layout flow, the constraints' period, the sign-off configurations and the
project's own checks (`runs/speed_grade.rst`, Fixes):

- Synthesis and every layout stage build at the 1.1 GHz grade's period
  (909 ps, `flow/grade.mk`), and sign-off and the own checks judge the one
  layout at 1,000 ps and at 909 ps. The constraints take the period from
  `PERIOD`.
- The routed stages extract their checkpoints the way sign-off does, so the
  register mean from which the port budgets count is sign-off's. The flow's
  last slack and sign-off's agreed within 1 ps at both levels on the first
  layout built this way; release 1.1's differed by 27 ps on the top's
  `scan_in` paths.
- Each lane scan pin gets a buffer of its own in the channel beside it, and
  repair keeps off its nets, so that a top `scan_in` port's net runs
  straight over the lane instead of round it.
- After the clock tree each chain takes as head and tail its own flop with
  the earliest clock near its pins, and every tail is a register with a
  reset. The lane's scan pins have a budget of 660 ps at both grades: the
  top's 500 ps port budget and 160 ps for the wire over the lane and the
  buffer beside the pin.
- Every port's own net is kept from repair, so its buffer can be resized
  but not removed.
- The new configurations `signoff/runoff_1p1ghz.toml` and
  `signoff/runoff_lane_1p1ghz.toml` include the grade's locked limits, with
  SRAM power at 3.3 mW an SRAM at full duty (3 pJ an access). `make
  handoff` writes the constraints of each mode at both grades.
- The power ratios check accepts an activity window that ends less than
  one period early, as it does at 909 ps.

The cost is setup margin at 1.0 GHz traded for 1.1 GHz, more cells and
SLVT, and the IR share. At 1.1 GHz the top's VSS drop reads 1.65% of its
1.7% share, and the lane's worst setup path (+8.2 ps) is a `scan_in` port
into the first flop of a chain, timed in the functional mode against the
lane's 660 ps scan budget; the lane's own logic keeps more.

Weaknesses that the runs show:

- The 1.1 GHz grade has thin margins: +8.2 ps setup in the lane, +24.4 ps at
  the top and +10.6 ps flat, and 0.05 points of IR at the top's VSS. The
  first clean run at 909 ps (commit 3d2277a) read +23.4 ps in the lane and
  +2.6 ps flat, so the margins move by some 15 ps from one layout to the
  next.
- Sign-off feeds each lane's current into each of the lane's M6 supply pins
  at one point, nearest the lane's centre, so the top's worst drop (1.65%
  of 1.7% at 1.1 GHz) stands at those points; the top's own cells read
  well under 1%.
- The SRAM has only a typical timing view and no layout: its timing, power
  and the DRC around it are estimates.
- The DRC deck runs on a draw of windows (52 of 260 in the lane, 308 of
  1,540 at the top).
- Four of the 30 mutants survive at each level: lane #15, #18, #25 and #27,
  top #4, #7, #21 and #29 (`runs/mutants.rst` argues each). In release
  1.1's run sign-off proved lane #15 and #27 equivalent; in this run it
  did not, and counted them as survivors. No check at the lane's own ports was added,
  so `room` and the outputs held while not valid are checked only through
  the top's ports.
- The read-range check in the SRAM model admits any word in the view's read
  range; it does not follow the ray being read.
- Coupling at the detailed-route stage is priced with every neighbour
  switching the same way at once, the bound of the case; no crosstalk
  analysis with timing windows was run, and sign-off grounds the couplings.
- The IR maps take the feed points from the solver scripts that sign-off
  writes beside its results, a format of the sign-off command's own.
- At commit e246281 and before, `make top` from an empty build folder
  placed the top without the lane's timing view and stopped at the
  placement checks, since the top's floorplan did not depend on that view;
  `make signoff`, and `make lane` followed by `make top`, were not
  affected. `make top` now builds the lane first. On run 3's build the
  changed `make lane top` rebuilt nothing; it has not yet been run from an
  empty build folder.

## Using the repository

You need the sign-off command `signoff`, which judges every level, and the
tools that `tools/README.rst` names (synthesis, layout, simulation and
equivalence) together with OpenROAD, KLayout, Verilator and Python 3 with
NumPy. Everything that names those tools stands in `tools/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (CI runs it with `-j 3`): lock, design, bench and mutants, the lane through placement with its equivalence check, early checks of both levels, the floorplan check |
| `make cases` | the reference model's vectors in `tests/cases/` |
| `make synth` | synthesis of the lane and the top |
| `make lane` | the lane through routing, GDS and its views for the top |
| `make place-top` | the top through placement with the lane's views |
| `make top` | the top through routing and GDS |
| `make top-views` | the top's abstract and a Liberty view for each corner |
| `make eco-lane`, `make eco-top` | the post-route ECO stage of a level |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode of both levels, in `build/handoff/` |
| `make ir-maps` | the IR drop maps of both rails and levels from the last sign-off runs |
| `make signoff` | every level to GDS, the ECO stage, the hand-off views, the sign-off command at both levels and the project's own checks (`SIGNOFF_JOBS` pins the command's cores) |

`.ci/run` installs what CI needs and runs `make ci`.

## Documents

- `doc/plan.rst`: the specification, with the word lengths, pipeline,
  memories, clocking, floorplan and power plan.
- `doc/interface.rst`: every port and packet field, the ordering, reset, and
  the outcome wherever requests meet on one resource.
- `doc/integration.rst`: how to place the block: outline, pins, clock, reset,
  power, test and the hand-off views.
- `doc/design_review.rst`: the review's findings and the tests that cover them.
- `flow/README.rst`: the layout stages and how they are called.
- `runs/`: the run table and a record of each run that decided something.
