# Runoff-OSEM

Runoff-OSEM is the time-of-flight forward projector and measurement-ratio
stage of a PET reconstruction accelerator. Each view, it rotates a four-slice
slab of 128 x 128 pixels by three shears, sums every rotated row into 16 TOF
bins and returns the ratio of the measured prompts to that projection plus the
randoms and scatter estimate, one ratio per cycle. It is built in ASAP7 for
1.0 GHz and 1.1 GHz as the top level `runoff` with four hardened lanes `runoff_lane`,
52 SRAMs in all.

![The block after routing](runs/pictures/runoff.png)

*The routed top (542.7 x 271.4 µm, release 1.4, commit 198df7b): the four
lanes in a 2 x 2 array with 12 µm channels, the west strip with the
ingress, decoder, sequencer and memory test, and the east strip with the
four prompt FIFO SRAMs, the merge and the ratio unit. A lane alone is in
`runs/pictures/runoff_lane.png`.*

**Release 1.4 is commit 198df7b, signed off at both levels and grades
(`runs/release.rst`).** Its constraints derate the SRAM's setup and hold
checks by 10% at every corner, as the specification asks (Memories), where
releases up to 1.3 derated its delays only (`runs/sram_derate.rst`): both
checks are 55 ps in place of 50 ps. Every SRAM input of the layout lost
5 ps and none came near a miss (worst hold at FF +13.0 ps in a lane and
+32.1 ps at the top). The lanes are release 1.2's layout, which the
post-route repair on the new constraints left as it was, with their
netlist, parasitics and timing views written again. The top is release
1.3's functional ECO of release 1.2's routed top; synthesis on the new
constraints mapped its patch anew, and the post-route repair swapped two of
release 1.2's hold cells on setup-short paths for faster ones, which took
the flat timing at 1.1 GHz from a 3.0 ps miss to +6.1 ps. One `make
signoff` from a fresh clone of commit 198df7b, with an empty build folder,
rebuilt release 1.2 from its commit through git (its top equal to release
1.2's record in cells, wire length and sign-off slack at both grades),
repaired the lane, patched and repaired the top, ran sign-off at both
levels and grades and every own check, and ended with `signoff steps: all
passed` in 2 hours 6 minutes. The lane gave SIGNOFF PASS at both grades
(27 checks) and the top SIGNOFF PASS at both grades (29 checks, the frozen
check against release 1.2's top and the equivalence of the patched
netlist with the new synthesis and with the RTL among them). On that build the sign-off command was run again at each level and grade with the release bars (`--release`), comparing every figure with `runs/signoff.csv` as the run recorded it: SIGNOFF PASS at all four (28 checks in the lane, 30 at the top).
To place the block, read `doc/integration.rst`.

Release 1.3 is commit 2378b02, the functional ECO of release 1.2's top for
four findings of its review (`runs/function_eco.rst`). Release 1.2 is
commit cbee919, the layout of e246281 with the sign-off configuration that
its release runs used. Release 1.1 is commit 2239f49 and release 1.0 is
commit 6fd96f9. Each is unchanged at its commit and builds with `make
signoff` there.

## Targets and results

Every figure comes from the run of commit 198df7b above: the sign-off
command at each level and grade, the project's checks on the final
netlists at each grade's period and the flat timing of both levels. The
lanes are release 1.2's layout, judged again on the new constraints.
Figures that rest on the SRAM's typical view are estimates. The two grades
share the layout, so a figure that does not depend on the clock is given
once.

| Target | Specification | Lane 1.0 GHz | Lane 1.1 GHz | Top 1.0 GHz | Top 1.1 GHz |
| --- | --- | --- | --- | --- | --- |
| Setup at SS | 30 ps uncertainty, 5% OCV, SRAM derated by 10% | +99.2 ps | +8.2 ps | +109.4 ps | +18.4 ps |
| Hold at FF | 8 ps uncertainty | +5.2 ps | +5.2 ps | +4.8 ps | +4.8 ps |
| Flat timing of both levels, func | as above | n/a | n/a | +97.1 ps setup (SS), +4.8 ps hold (FF) | +6.1 ps setup (SS), +4.8 ps hold (FF) |
| Flat timing, shift | 100 MHz | n/a | n/a | +944.3 / +15.2 ps | +853.3 / +15.2 ps |
| Scan shift at sign-off | 100 MHz, full scan | +4,163 ps | +4,163 ps | +944 ps | +853 ps |
| Clock skew at port registers | within 5% of the period of the mean (50 ps, 45.5 ps) | 7.3 ps | 7.3 ps | 10.4 ps | 10.4 ps |
| Throughput | at most 8,437 cycles a view | n/a | n/a | 8,243 cycles, 8.24 µs | 8,243 cycles, 7.49 µs |
| Idle power | at most 15% of the workload | n/a | n/a | 5.2% (3.8% of the cells' power) | 5.0% (3.8% of the cells' power) |
| Two lanes | at most 60% of the workload | n/a | n/a | 51.8% (54.6% of the cells' power) | 51.7% (54.6% of the cells' power) |
| SRAMs while idle or in a disabled lane | none enabled | none | none | none | none |
| Power in the workload | SRAMs by the specification's rule (3 mW or 3.3 mW at full duty) | 20.75 mW | 22.80 mW | 96.22 mW | 105.72 mW |
| IR drop at the workload's power | 3% per rail at 1.25 x power, which is 2.4% at 1.0 x: lane 0.8% and top 1.6% at 1.0 GHz, lane 0.7% and top 1.7% at 1.1 GHz | 0.50% VDD, 0.47% VSS | 0.55% VDD, 0.51% VSS | 1.43% VDD, 1.50% VSS | 1.57% VDD, 1.65% VSS |

The IR drops are measured at the workload's power (1.0 x), against the
specification's 3% at 1.25 times that power restated at 1.0 x (2.4%, split
between the levels as above). At 1.25 x they would be about 1.25 times as
large: a lane 0.63% / 0.58% and the top 1.79% / 1.87% (VDD / VSS) at 1.0 GHz, a lane 0.69% / 0.64% and the top 1.97% / 2.06% at 1.1 GHz, within the limits restated at 1.25 x (1.0% and 2.0% at 1.0 GHz, 0.875% and 2.125% at 1.1 GHz).

The targets that do not depend on the clock, from the same run:

| Target | Specification | Lane | Top |
| --- | --- | --- | --- |
| Size | about 118,000 cells | 25,061 at synthesis, 27,531 placed | 17,137 at synthesis, 21,431 placed; 117,351 logic cells in all at `TOF_TAPS` = 3 |
| Outline | block 2:1, lanes 1.5:1 at 53% | 192.8 x 128.5 µm, 55.0% final | 542.7 x 271.4 µm |
| Outline area (goal at RTL freeze) | lane at most 25,200 µm², top at most 149,600 µm² | 24,776 µm² | 147,262 µm² |
| Channels between lanes | at most 12 µm | n/a | 11.99 µm |
| Layers | lane M1 to M6 with a third of M6 free; top M1 to M7, power on M8 and M9 | 670 of 2,008 M6 tracks free | M1 to M7, M8/M9 mesh |
| SLVT cells | at most 25% | 2.6% | 1.4% |
| Gated flops | at least 95% | 99.7% | 98.2% |
| DRC | no class beyond a stock block's | 0 | 0 |
| LVS | clean | 0 opens, 0 shorts | 0 opens, 0 shorts |
| Router violations | none | 0 | 0 |
| ECO size (frozen check against release 1.2's top) | at most 1% of the top's cells (213) added, removed or resized, no other cell moved | n/a | 144 added, 15 removed, 5 resized (164), 3 moved (three of the resized), 311 nets rerouted |
| Gate-level bench | all runs, random and all-ones starts | passes | passes |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (1.0 GHz run); 26 of 30, 18 of 20 (1.1 GHz run) | 26 of 30, 16 of 20 (both grades) |
| Coverage | 90% of lines and branches | 99.7%, 98.6% | 99.8%, 98.6% |
| Memory test of the final netlists | passes, fails on a fault | run with the top | passes; reports a stuck bit in a lane SRAM |
| Four-state reset | no control output unknown | passes | passes |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and grade | `make handoff` | `make handoff` |

The targets of releases 1.1 and 1.2 that release 1.4 keeps. The lane's
layout is release 1.2's, so its figures do not move:

| Figure | Target | Lane 1.2 to 1.4 | Top 1.3 | Top 1.4 |
| --- | --- | --- | --- | --- |
| Hold cells in the layout | lane at most 955, top at most 1,598 | 271 | 933 | 933 |
| Scan inputs behind a hold cell | a tenth of 1.0's (at most 191 and 237) | 14 | 20 | 20 |
| Cells' power, workload / partial / idle at 1.0 GHz (mW, all levels) | not above 1.0's 67.5 / 36.6 / 2.64 | n/a | 65.83 / 35.96 / 2.53 | 65.83 / 35.95 / 2.53 |
| Cells' leakage at TT, whole block in the workload (µW) | not above 1.0's 214.6 | n/a | 155.8 | 155.3 |

What release 1.4 cost against release 1.3, each at both grades (release
1.3's figures from its run of commit 2378b02; the lane is the same layout):

| Figure | Release 1.3 at 1.0 GHz | Release 1.4 at 1.0 GHz | Release 1.3 at 1.1 GHz | Release 1.4 at 1.1 GHz |
| --- | --- | --- | --- | --- |
| Cells, top placed (synthesis) | 21,453 (17,193) | 21,431 (17,137) | as at 1.0 GHz | as at 1.0 GHz |
| Frozen check against release 1.2's top | 166 added, 15 removed, 3 resized, 2 moved, 317 nets rerouted | 144 added, 15 removed, 5 resized, 3 moved, 311 nets rerouted | as at 1.0 GHz | as at 1.0 GHz |
| Setup at SS, lane / top / flat | +99.2 / +107.2 / +92.7 ps | +99.2 / +109.4 / +97.1 ps | +8.2 / +16.2 / +1.7 ps | +8.2 / +18.4 / +6.1 ps |
| Hold at FF, lane / top / flat | +5.2 / +4.8 / +4.8 ps | +5.2 / +4.8 / +4.8 ps | +5.2 / +4.8 / +4.8 ps | +5.2 / +4.8 / +4.8 ps |
| Cells' power, workload / partial / idle, all levels (mW) | 65.83 / 35.96 / 2.53 | 65.83 / 35.95 / 2.53 | 72.36 / 39.52 / 2.76 | 72.36 / 39.51 / 2.76 |
| Power in the workload at sign-off, top with lanes (mW) | 96.23 | 96.22 | 105.72 | 105.72 |
| IR drop, top VDD / VSS | 1.432% / 1.498% | 1.432% / 1.498% | 1.574% / 1.645% | 1.574% / 1.645% |
| IR drop, lane VDD / VSS | 0.503% / 0.466% | 0.503% / 0.466% (the same layout) | 0.552% / 0.512% | 0.552% / 0.512% (the same layout) |

## What changed since release 1.3

The RTL, the testbench, the pins, the outlines, the floorplan, the clock
trees and the lanes' layout are those of release 1.3. What changed
(`runs/sram_derate.rst`):

- The four constraint files derate the SRAM's setup and hold checks by 10%
  at every corner (`set_timing_derate -early 1.10 -cell_check` and `-late
  1.10 -cell_check`), beside the derate of its delays. The timer scales
  hold checks by the early factor, so both factors are above 1.
- The lane of the release is release 1.2's routed lane put through the
  post-route repair on the new constraints, in a folder of its own
  (`make eco-lane-release`); the repair found nothing that misses, and the
  lane's netlist, parasitics and timing views are written from the new
  constraints.
- The post-route repair swaps a hold delay cell on a path short of a margin
  (20 ps at the top) for the fastest hold cell that keeps 3 ps of hold
  slack through it, and legalizes only what it added or resized, with
  every other cell locked in place. At the top it swapped two `HB4xp67`
  cells of release 1.2 for `HB1xp67`.
- The top's synthesis no longer reads a lane timing view that happens to
  stand in the build folder, so that its netlist is the same in every
  build; a clean build never had one at that point.
- The own checks that run side by side write their shared cell models and
  Liberty cache atomically; in one clean run they had left the models with
  the fillers alone and failed four checks at once.
- The start's own sign-off run reads the start's lane and release 1.2's
  constraints, so that it still equals release 1.2's record.
- `make sram-checks` reports the SRAM inputs' worst setup and hold slack
  at both levels and grades with release 1.2's constraints and with these.
- The interface and integration notes give the reset release edges, the
  least low time of `rst_n`, the limits of a memory-test request, which
  inputs pass through logic before their first register, and the figures
  of this release; the specification's throughput bound covers a view of
  any lane mask.

Release 1.3 (commit 2378b02), against release 1.2, changed the top's RTL,
the testbench and how the top is built (`runs/function_eco.rst`): the
memory test is taken only when the block is idle and both stream valids
stay 0 for three edges, the three handshake outputs are cleared
asynchronously by the reset synchronizer, the prompt FIFO takes exactly
2,048 entries, views are framed by count, and the top is a functional ECO
of release 1.2's routed top (`make start`, `make function-eco`) held to it
by the sign-off configurations' frozen table.

Weaknesses that the runs show:

- The 1.1 GHz grade has thin margins: +8.2 ps setup in the lane,
  +18.4 ps at the top and +6.1 ps flat, the flat one on the path
  from `img_tvalid` to the skid buffer's count (`u_ingress.count[1]`).
  The top's own timing reads port paths against the mean clock arrival of
  its own registers, which flat timing puts 16.5 ps later; the post-route
  repair's 20 ps hold-cell margin covers that difference on this layout,
  and no check holds the two views together.
- The three handshake outputs fall at a time set by `rst_n`, not by
  `clk`, so the sources and the sink must share the block's reset. The
  path from `rst_n` through the clears to the pins is not timed: the
  interface's three clock periods rest on the constraint to the
  synchronizer and the recovery checks, not on a measured delay.
- The clears follow the reset synchronizer, which no test pin overrides;
  the tester must hold `rst_n` high through shift.
- `prm_tready`'s register is clocked 0.9 ps before the earliest of the
  top's other 38 registers at SS (477.0 against 477.9 ps in release 1.4's
  run); every other new or replaced register lies within its module's
  range (`reports/function_eco_clock.rpt`, `runs/function_eco.rst`).
- The functional ECO's list of changes in `reports/function_eco.rpt` is
  replaced by the stage's summary report of the same name; its counts
  stand only in the stage's log and in sign-off's frozen check.
- A view of other than 8,192 image beats moves every later view until the
  next reset; the block cannot see it, and no run sends one. No run takes
  the last ratio at edge R + 1 or R + 2 of a memory-test request, where
  the idle condition decides.
- The patch generator finds the changed endpoints and most cut points by
  random simulation (65,536 patterns); a signal matched by simulation
  alone is proved only by sign-off's equivalence of the final netlist with
  the new synthesis and the RTL.
- The bench's twelve runs took 14.7 s of simulation in Verilator in
  this run, against the 40 s that sign-off allows; on the machine of
  release 1.3's runs they took 38 to 44 s.
- Sign-off feeds each lane's current into each of the lane's M6 supply pins
  at one point, nearest the lane's centre, so the top's worst drop stands
  at those points; the top's own cells read well under 1%.
- The SRAM has only a typical timing view and no layout: its timing, power
  and the DRC around it are estimates.
- The DRC deck runs on a draw of windows (52 of 260 in the lane, 308 of
  1,540 at the top).
- Of the 30 mutants, four survive at the top (#4, #7, #21 and #29) and
  two or four in the lane, by grade (`runs/mutants.rst`). No check at the lane's own ports was added, so
  `room` and the outputs held while not valid are checked only through the
  top's ports.
- The read-range check in the SRAM model admits any word in the view's read
  range; it does not follow the ray being read.
- Coupling at the detailed-route stage is priced with every neighbour
  switching the same way at once, the bound of the case; no crosstalk
  analysis with timing windows was run, and sign-off grounds the couplings.
- The IR maps take the feed points from the solver scripts that sign-off
  writes beside its results, a format of the sign-off command's own.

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
| `make lane-flow` | this checkout's lane through routing, GDS and its views |
| `make start` | release 1.2 rebuilt from its commit through git, lane and top, in `build/start/` |
| `make lane` | the release's lane: release 1.2's, from `make start`, after the post-route repair on the current constraints (`make eco-lane-release`), with its views |
| `make function-eco` | the functional ECO of the start's top to the current RTL |
| `make top` | the top through the ECO, the post-route repair and GDS |
| `make top-rebuild` | the top built whole from the current RTL, the fallback |
| `make top-views` | the top's abstract and a Liberty view for each corner |
| `make eco-lane`, `make eco-top` | the post-route ECO stage of a level |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode of both levels, in `build/handoff/` |
| `make sram-checks` | worst setup and hold slack at the SRAM inputs of both levels and grades, with release 1.2's constraints and the current ones |
| `make ir-maps` | the IR drop maps of both rails and levels from the last sign-off runs |
| `make signoff` | the start, the lane's repair, the functional ECO, the hand-off views, the sign-off command at both levels and grades and the project's own checks (`SIGNOFF_JOBS` pins each run's cores) |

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
