# Runoff-OSEM

Runoff-OSEM is the time-of-flight forward projector and measurement-ratio
stage of a PET reconstruction accelerator. Each view, it rotates a four-slice
slab of 128 x 128 pixels by three shears, sums every rotated row into 16 TOF
bins and returns the ratio of the measured prompts to that projection plus the
randoms and scatter estimate, one ratio per cycle. It is built in ASAP7 for
1.0 GHz and 1.1 GHz as the top level `runoff` with four hardened lanes `runoff_lane`,
52 SRAMs in all.

![The block after routing](runs/pictures/runoff.png)

*The routed top (542.7 x 271.4 µm, release 1.3, commit 2378b02): the four
lanes in a 2 x 2 array with 12 µm channels, the west strip with the
ingress, decoder, sequencer and memory test, and the east strip with the
four prompt FIFO SRAMs, the merge and the ratio unit. A lane alone is in
`runs/pictures/runoff_lane.png`.*

**Release 1.3 is commit 2378b02, signed off at both levels and grades
(`runs/release.rst`).** It fixes four places where release 1.2's top did
not do what its interface says, or left the outcome open
(`doc/design_review.rst`, F1 to F4, and C1 from the review of the change):
the memory test's start raced the streams and lost transfers, a transfer
was taken at an edge with `rst_n` low, the prompt FIFO held 2,047 entries,
and a misplaced `img_tlast` moved or stopped the views. The top is built as
a functional ECO of release 1.2's routed database, and the lanes are
release 1.2's (`runs/function_eco.rst`). One `make signoff` from a fresh
clone of commit 2378b02, with an empty build folder, rebuilt release 1.2
from its commit through git (its top equal to release 1.2's record in
cells, wire length and sign-off slack at both grades), patched its top and
ran sign-off at both levels and grades and every own check. The lane gave
SIGNOFF PASS at both grades (27 checks), the top SIGNOFF PASS at 1.1 GHz
(29 checks, the frozen check against release 1.2's top and the equivalence
of the patched netlist with the new synthesis and with the RTL among them),
and every own check passed. The top's 1.0 GHz run was killed for the
machine's memory after 22 of its checks had passed, while the other top
run and the power ratios ran beside it; run again alone on the same build with the same command, it gave SIGNOFF PASS (29 checks). Commit 3f671cb, which
changes only the Makefile, puts each grade's top run in a wave of its own
for the next run; it has not had a clean run itself. The `--release` runs
on that build have not been made. To place the block, read
`doc/integration.rst`.

Release 1.2 is commit cbee919, the layout of e246281 with the sign-off
configuration that its release runs used. Release 1.1 is commit 2239f49 and
release 1.0 is commit 6fd96f9. Each is unchanged at its commit and builds
with `make signoff` there.

## Targets and results

Every figure comes from the run at commit 2378b02: the sign-off command at
each level and grade (the top at 1.0 GHz from its second run on the same
build, see above), the project's checks on the final netlists at each
grade's period and the flat timing of both levels. The lanes are release
1.2's, so their figures are those of release 1.2's layout, judged again in
this run. Figures that rest on the SRAM's typical view are estimates. The
two grades share the layout, so a figure that does not depend on the clock
is given once.

| Target | Specification | Lane 1.0 GHz | Lane 1.1 GHz | Top 1.0 GHz | Top 1.1 GHz |
| --- | --- | --- | --- | --- | --- |
| Setup at SS | 30 ps uncertainty, 5% OCV | +99.2 ps | +8.2 ps | +107.2 ps | +16.2 ps |
| Hold at FF | 8 ps uncertainty | +5.2 ps | +5.2 ps | +4.8 ps | +4.8 ps |
| Flat timing of both levels, func | as above | n/a | n/a | +92.7 ps setup (SS), +4.8 ps hold (FF) | +1.7 ps setup (SS), +4.8 ps hold (FF) |
| Flat timing, shift | 100 MHz | n/a | n/a | +944.3 / +15.1 ps | +853.3 / +15.1 ps |
| Scan shift at sign-off | 100 MHz, full scan | +4,163 ps | +4,163 ps | +944 ps | +853 ps |
| Clock skew at port registers | within 5% of the period of the mean (50 ps, 45.5 ps) | 7.3 ps | 7.3 ps | 10.5 ps | 10.5 ps |
| Throughput | at most 8,437 cycles a view | n/a | n/a | 8,243 cycles, 8.24 µs | 8,243 cycles, 7.49 µs |
| Idle power | at most 15% of the workload | n/a | n/a | 5.2% (3.8% of the cells' power) | 5.0% (3.8% of the cells' power) |
| Two lanes | at most 60% of the workload | n/a | n/a | 51.8% (54.6% of the cells' power) | 51.7% (54.6% of the cells' power) |
| SRAMs while idle or in a disabled lane | none enabled | none | none | none | none |
| Power in the workload | SRAMs by the specification's rule (3 mW or 3.3 mW at full duty) | 20.75 mW | 22.80 mW | 96.23 mW | 105.72 mW |
| IR drop at 1.25 x power | 3% per rail: lane 0.8% and top 1.6% at 1.0 GHz, lane 0.7% and top 1.7% at 1.1 GHz | 0.50% VDD, 0.47% VSS | 0.55% VDD, 0.51% VSS | 1.43% VDD, 1.50% VSS | 1.57% VDD, 1.65% VSS |

The targets that do not depend on the clock, from the same run:

| Target | Specification | Lane | Top |
| --- | --- | --- | --- |
| Size | about 118,000 cells | 25,061 at synthesis, 27,531 placed | 17,193 at synthesis, 21,453 placed; 117,407 logic cells in all at `TOF_TAPS` = 3 |
| Outline | block 2:1, lanes 1.5:1 at 53% | 192.8 x 128.5 µm, 55.0% final | 542.7 x 271.4 µm |
| Outline area (goal at RTL freeze) | lane at most 25,200 µm², top at most 149,600 µm² | 24,776 µm² | 147,262 µm² |
| Channels between lanes | at most 12 µm | n/a | 11.99 µm |
| Layers | lane M1 to M6 with a third of M6 free; top M1 to M7, power on M8 and M9 | 670 of 2,008 M6 tracks free | M1 to M7, M8/M9 mesh |
| SLVT cells | at most 25% | 2.6% | 1.6% |
| Gated flops | at least 95% | 99.7% | 98.2% |
| DRC | no class beyond a stock block's | 0 | 0 |
| LVS | clean | 0 opens, 0 shorts | 0 opens, 0 shorts |
| Router violations | none | 0 | 0 |
| ECO size (frozen check against release 1.2's top) | at most 1% of the top's cells (213) added, removed or resized, no other cell moved | n/a | 166 added, 15 removed, 3 resized (184), 2 moved (two of the resized), 317 nets rerouted |
| Gate-level bench | all runs, random and all-ones starts | passes | passes |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 16 of 20 |
| Coverage | 90% of lines and branches | 99.7%, 98.6% | 99.8%, 98.6% |
| Memory test of the final netlists | passes, fails on a fault | run with the top | passes; reports a stuck bit in a lane SRAM |
| Four-state reset | no control output unknown | passes | passes |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and grade | `make handoff` | `make handoff` |

The targets of releases 1.1 and 1.2 that release 1.3 keeps. The lane is
release 1.2's, so its figures do not move:

| Figure | Target | Lane 1.2 and 1.3 | Top 1.2 | Top 1.3 |
| --- | --- | --- | --- | --- |
| Hold cells in the layout | lane at most 955, top at most 1,598 | 271 | 932 | 933 |
| Scan inputs behind a hold cell | a tenth of 1.0's (at most 191 and 237) | 14 | 19 | 20 |
| Cells' power, workload / partial / idle at 1.0 GHz (mW, all levels) | not above 1.0's 67.5 / 36.6 / 2.64 | n/a | 66.20 / 35.89 / 2.53 | 65.83 / 35.96 / 2.53 |
| Cells' leakage at TT, whole block in the workload (µW) | not above 1.0's 214.6 | n/a | 154.9 | 155.8 |

What release 1.3 cost against release 1.2, each at both grades (release
1.2's figures from its run 3 of commit e246281; the lane is the same
layout):

| Figure | Release 1.2 at 1.0 GHz | Release 1.3 at 1.0 GHz | Release 1.2 at 1.1 GHz | Release 1.3 at 1.1 GHz |
| --- | --- | --- | --- | --- |
| Cells, top placed (synthesis) | 21,302 (17,262) | 21,453 (17,193) | as at 1.0 GHz | as at 1.0 GHz |
| Frozen check against release 1.2's top | n/a | 166 added, 15 removed, 3 resized, 2 moved, 317 nets rerouted | n/a | as at 1.0 GHz |
| Setup at SS, lane / top / flat | +99.2 / +115.4 / +101.6 ps | +99.2 / +107.2 / +92.7 ps | +8.2 / +24.4 / +10.6 ps | +8.2 / +16.2 / +1.7 ps |
| Hold at FF, lane / top / flat | +5.2 / +4.8 / +4.8 ps | +5.2 / +4.8 / +4.8 ps | +5.2 / +4.8 / +4.8 ps | +5.2 / +4.8 / +4.8 ps |
| Cells' power, workload / partial / idle, all levels (mW) | 66.20 / 35.89 / 2.53 | 65.83 / 35.96 / 2.53 | 72.77 / 39.45 / 2.76 | 72.36 / 39.52 / 2.76 |
| Power in the workload at sign-off, top with lanes (mW) | 96.52 | 96.23 | 106.05 | 105.72 |
| IR drop, top VDD / VSS | 1.432% / 1.498% | 1.432% / 1.498% | 1.573% / 1.645% | 1.574% / 1.645% |
| IR drop, lane VDD / VSS | 0.503% / 0.466% | 0.503% / 0.466% (the same layout) | 0.552% / 0.512% | 0.552% / 0.512% (the same layout) |

## What changed since release 1.2

The lanes, their RTL and layout, the pins, the outlines, the floorplan and
the constraints are those of release 1.2. What changed is the top's RTL, the
testbench, and how the top is built (`runs/function_eco.rst`):

- The memory test is taken only when the block is idle after edge R + 1 and
  both stream valids are 0 at edges R + 1 to R + 3, R being the edge at
  which the synchronizer takes the rise of `mbist_start`. No transfer can
  then be taken and lost, and a request during traffic leaves the traffic
  unchanged.
- The registers of `img_tready`, `prm_tready` and `rat_tvalid` are cleared
  asynchronously by the reset synchronizer's output, so no port takes or
  gives a transfer at an edge at which `rst_n` is low. The layout keeps the
  three on their scan chains through a multiplexer in front of each.
- The prompt FIFO takes exactly 2,048 entries, whatever the gaps between
  prompts: the port reads room flags for three, two and one more entries
  and picks the one that matches the prompts its count has not yet seen.
- Views are framed by a count of 8,192 image beats, and `img_tlast` is read
  only on configuration beats, so a misplaced one changes nothing.
- The testbench judges every edge at which `rst_n` is low, drops it at five
  phases of the period, races the memory test's request against the
  streams at offsets 0 to 6 (the new run `mbist_race`), fills the FIFO with
  and without gaps, bounds the entries held in every run and misplaces
  `img_tlast` in the configuration case. Each new check fails on release
  1.2's RTL (`runs/port_checks.rst`).
- `make start` rebuilds release 1.2 from its commit through git, and `make
  function-eco` patches the changed cones of the new RTL's netlist into its
  routed top, repairs the patch alone and routes only the touched nets
  (`flow/README.rst`, Functional ECO of the top). The top's sign-off
  configurations hold the result to the start with a frozen table. The
  whole top built from the new RTL remains available as `make top-rebuild`.
- `make signoff` runs its steps in parallel waves, within the machine's
  memory, and checks that the start's timing and wiring equal release 1.2's
  record (`scripts/start_check.py`).

Weaknesses that the runs show:

- The 1.1 GHz grade has thin margins: +8.2 ps setup in the lane, +16.2 ps
  at the top and +1.7 ps flat, the flat one on the new path from
  `img_tvalid` to `img_tready` that the memory test's start reads. Release
  1.2's first clean runs at 909 ps moved by some 15 ps from one layout to
  the next.
- The three handshake outputs now fall at a time set by `rst_n`, not by
  `clk`, so the sources and the sink must share the block's reset. The
  path from `rst_n` through the clears to the pins is not timed: the
  interface's three clock periods rest on the constraint to the
  synchronizer and the recovery checks, not on a measured delay.
- The clears follow the reset synchronizer, which no test pin overrides;
  the tester must hold `rst_n` high through shift.
- `prm_tready`'s register is clocked 1.1 ps before the earliest of the
  top's other 38 registers at SS; every other new or replaced register
  lies within its module's range (`runs/function_eco.rst`).
- The functional ECO's list of changes in `reports/function_eco.rpt` is
  replaced by the stage's summary report of the same name; its counts
  stand only in the stage's log and in sign-off's frozen check.
- The release run of commit 2378b02 did not end clean: the top's 1.0 GHz
  sign-off run was killed for memory and run again by hand on the same
  build. The waves of commit 3f671cb, which should keep the run within
  the machine's memory, have not been exercised by a whole run.
- A view of other than 8,192 image beats moves every later view until the
  next reset; the block cannot see it, and no run sends one. No run takes
  the last ratio at edge R + 1 or R + 2 of a memory-test request, where
  the idle condition decides.
- The patch generator finds the changed endpoints and most cut points by
  random simulation (65,536 patterns); a signal matched by simulation
  alone is proved only by sign-off's equivalence of the final netlist with
  the new synthesis and the RTL.
- The bench's twelve runs take 38 s in Verilator, near the 40 s that
  sign-off allows.
- Sign-off feeds each lane's current into each of the lane's M6 supply pins
  at one point, nearest the lane's centre, so the top's worst drop stands
  at those points; the top's own cells read well under 1%.
- The SRAM has only a typical timing view and no layout: its timing, power
  and the DRC around it are estimates.
- The DRC deck runs on a draw of windows (52 of 260 in the lane, 308 of
  1,540 at the top).
- Four of the 30 mutants survive at each level (at the top #4, #7, #21
  and #29; `runs/mutants.rst`). No check at the lane's own ports was added, so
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
| `make lane` | the release's lane: release 1.2's, from `make start` |
| `make function-eco` | the functional ECO of the start's top to the current RTL |
| `make top` | the top through the ECO, the post-route repair and GDS |
| `make top-rebuild` | the top built whole from the current RTL, the fallback |
| `make top-views` | the top's abstract and a Liberty view for each corner |
| `make eco-lane`, `make eco-top` | the post-route ECO stage of a level |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode of both levels, in `build/handoff/` |
| `make ir-maps` | the IR drop maps of both rails and levels from the last sign-off runs |
| `make signoff` | the start, the functional ECO, the hand-off views, the sign-off command at both levels and grades and the project's own checks (`SIGNOFF_JOBS` pins each run's cores) |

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
