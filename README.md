# Runoff-OSEM

Runoff-OSEM is the time-of-flight forward projector and measurement-ratio
stage of a PET reconstruction accelerator. Each view, it rotates a four-slice
slab of 128 x 128 pixels by three shears, sums every rotated row into 16 TOF
bins and returns the ratio of the measured prompts to that projection plus the
randoms and scatter estimate, one ratio per cycle. It is built in ASAP7 for
1.0 GHz as the top level `runoff` with four hardened lanes `runoff_lane`,
52 SRAMs in all.

![The block after routing](runs/pictures/runoff.png)

*The routed top (542.7 x 271.4 µm, commit 2239f49): the four lanes in a 2 x 2
array with 12 µm channels, the west strip with the ingress, decoder,
sequencer and memory test, and the east strip with the four prompt FIFO
SRAMs, the merge and the ratio unit. A lane alone is in
`runs/pictures/runoff_lane.png`.*

**Release 1.1 is signed off.** One `make signoff` from a fresh clone of
commit 2239f49, with an empty build folder, gave SIGNOFF PASS at both
levels, and every one of the project's own checks passed, the scan flush
of all 20 chains included (`runs/hold_recovery.rst`). Nothing is open, so
there is no `signoff/pending`. The release runs of the sign-off command on
that build are recorded in `runs/release.rst`. To place the block, read
`doc/integration.rst`. Release 1.0 (commit 6fd96f9, `runs/signoff_clean.rst`)
is unchanged at its commit and builds with the same command there.

## Targets and results

Every figure comes from the run at commit 2239f49: the sign-off command at
each level, the project's checks on the final netlists and the flat timing
of both levels (`runs/hold_recovery.rst`). Figures that rest on the SRAM's
typical view are estimates.

| Target | Specification | Lane | Top |
| --- | --- | --- | --- |
| Setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +44.6 ps | +7.3 ps |
| Hold at FF | 8 ps uncertainty | +3.2 ps | +5.4 ps |
| Flat timing of both levels, func | as above | n/a | +8.7 ps setup (SS), +3.7 ps hold (FF) |
| Scan shift | 100 MHz, full scan | +4,149 ps; 4 chains of 1,447 flushed | +941 ps; all 20 chains flushed (flat +940.3 / +15.5 ps) |
| Clock skew at port registers | within 30 ps of the mean | 9.9 ps | 9.0 ps |
| Throughput | at most 8,437 cycles a view | n/a | 8,243 (`view_cycles`) |
| Size | about 118,000 cells | 24,535 at synthesis, 26,938 placed | 16,639 at synthesis, 20,632 placed; 114,775 in all at synthesis at `TOF_TAPS` = 3 (`make counts`) |
| Outline | block 2:1, lanes 1.5:1 at 53% | 192.8 x 128.5 µm, 54.8% final | 542.7 x 271.4 µm |
| Outline area (goal at RTL freeze) | lane at most 25,200 µm², top at most 149,600 µm² | 24,776 µm² | 147,262 µm² |
| Channels between lanes | at most 12 µm | n/a | 11.99 µm |
| Layers | lane M1 to M6 with a third of M6 free; top M1 to M7, power on M8 and M9 | 670 of 2,008 M6 tracks free | M1 to M7, M8/M9 mesh |
| SLVT cells | at most 25% | 2.2% | 1.1% |
| Gated flops | at least 95% | 99.7% | 98.2% |
| Idle power | at most 15% of the workload | n/a | 5.3% (3.9% of the cells' power) |
| Two lanes | at most 60% of the workload | n/a | 51.6% (54.3% of the cells' power) |
| SRAMs while idle or in a disabled lane | none enabled | none | none |
| Power in the workload | SRAMs by the specification's rule | 20.6 mW | 96.2 mW, lanes included (98.5 mW over one view) |
| IR drop at 1.25 x power | 3% per rail: 0.8% lane, 1.6% top | 0.57% VDD, 0.47% VSS | 1.42% VDD, 1.49% VSS |
| DRC | no class beyond a stock block's | 0 | 0 |
| LVS | clean | 0 opens, 0 shorts | 0 opens, 0 shorts |
| Router violations | none | 0 | 0 |
| Gate-level bench | all runs, random and all-ones starts | passes | passes |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 26 of 30, 16 of 20 |
| Coverage | 90% of lines and branches | 99.7%, 98.6% | 99.5%, 98.2% |
| Memory test of the final netlists | passes, fails on a fault | run with the top | passes in 30,737 cycles; reports a stuck bit in a lane SRAM |
| Four-state reset | no control output unknown | passes | passes |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | `make handoff` | `make handoff` |

The project's own targets for release 1.1, against release 1.0 (commit
6fd96f9), from the same runs:

| Figure | Target | Lane 1.0 | Lane 1.1 | Top 1.0 | Top 1.1 |
| --- | --- | --- | --- | --- | --- |
| Hold cells in the layout | a third of 1.0's | 2,866 | 198 | 4,795 | 787 |
| Scan inputs behind a hold cell | a tenth of 1.0's | 1,916 (416 under the margin at the tree stage) | 11 | 2,370 (407) | 17 |
| Cells' power, workload (mW, all levels) | not above 1.0's | n/a | n/a | 67.5 | 66.3 |
| Cells' power, partial (mW) | not above 1.0's | n/a | n/a | 36.6 | 36.0 |
| Cells' power, idle (mW) | not above 1.0's | n/a | n/a | 2.64 | 2.61 |
| Cells' leakage at TT, sign-off (µW, own cells) | not above 1.0's | 39.8 | 29.7 | 52.8 | 25.6 |
| Cells' leakage at TT, whole block in the workload (µW) | not above 1.0's | n/a | n/a | 214.6 | 144.8 |

## What changed since release 1.0

The RTL is frozen at commit 7e62599 (`runs/rtl_freeze.rst`). The RTL, the
bench, the constraints, the pins and the outlines are those of 1.0; only
the layout flow changed (`runs/hold_recovery.rst`):

- After the clock tree, each scan chain is ordered along the tree, leaf by
  leaf, later branches first, so that a hop shares its clock path and needs
  no hold delay. Every failing hop of 1.0 crossed a leaf.
- Hold repair uses one of the kit's RVT delay cells (`HB1xp67` to
  `HB4xp67`) in place of a string of buffers, and keeps the setup margin,
  which is now 25 ps at both levels.
- The routing stages no longer pad ends that already meet the 3 ps margin.
  The detailed-route stage pads only the ends that crosstalk could take
  below it, timed with every coupling capacitor off the early side.
- The detailed-route stage swaps logic from SLVT to LVT and from LVT to
  RVT wherever its paths keep 40 ps (lane) or 30 ps (top) of setup slack.
- The top's clock tree is bounded at 30 ps of skew, the specification's
  limit for a port register, in place of 25 ps, which took more buffers.

The cost is setup and hold margin. Hold at FF fell from +8.6 ps to +3.2 ps
(lane) and +5.4 ps (top), which is the padding that the timing did not need.
The top's setup fell from +22.2 ps to +7.3 ps and flat setup from +11.5 ps
to +8.7 ps: the worst path now enters a lane's `scan_in`, where the lane's
own hold delay cells for its scan input budget are slow at SS, and the
layout's own timing read that path at +34.9 ps, so it was not repaired
(`runs/hold_recovery.rst`). That path carries scan data only, in the shift
mode, where it has 3 ns. The lane's VDD drop rose from 0.50% to 0.57% of
its 0.8% share.

Weaknesses that the runs show:

- Sign-off feeds each lane's current into each of the lane's M6 supply pins
  at one point, nearest the lane's centre, so the top's worst drop (1.49%
  of 1.6%) stands at those points; the top's own cells read under 0.5%.
- The SRAM has only a typical timing view and no layout: its timing, power
  and the DRC around it are estimates.
- The DRC deck runs on a draw of windows (52 of 260 in the lane, 308 of
  1,540 at the top).
- Two lane mutants (#18, #25) and four top mutants (#4, #7, #21, #29)
  survive in the release run; in 1.0's run sign-off also left lane #15 and
  #27, which it now proves equivalent (`runs/mutants.rst` argues each). No
  check at the lane's own ports was added, so `room` and the outputs held
  while not valid are checked only through the top's ports.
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
