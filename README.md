# Runoff-OSEM

Runoff-OSEM is the time-of-flight forward projector and measurement-ratio
stage of a PET reconstruction accelerator. Each view, it rotates a four-slice
slab of 128 x 128 pixels by three shears, sums every rotated row into 16 TOF
bins and returns the ratio of the measured prompts to that projection plus the
randoms and scatter estimate, one ratio per cycle. It is built in ASAP7 for
1.0 GHz as the top level `runoff` with four hardened lanes `runoff_lane`,
52 SRAMs in all.

![The block after routing](runs/pictures/runoff.png)

*The routed top (542.7 x 271.4 µm, commit 6fd96f9): the four lanes in a 2 x 2
array with 12 µm channels, the west strip with the ingress, decoder,
sequencer and memory test, and the east strip with the four prompt FIFO
SRAMs, the merge and the ratio unit. A lane alone is in
`runs/pictures/runoff_lane.png`.*

**Release 1.0 is signed off.** One `make signoff` from a fresh clone of
commit 6fd96f9, with an empty build folder, gave SIGNOFF PASS at both
levels, and every one of the project's own checks passed
(`runs/signoff_clean.rst`). Nothing is open, so there is no
`signoff/pending`. The release runs of
the sign-off command on that build are recorded in `runs/release.rst`. To
place the block, read `doc/integration.rst`.

## Targets and results

Every figure comes from the run at commit 6fd96f9: the sign-off command at
each level, the project's checks on the final netlists and the flat timing
of both levels (`runs/signoff_clean.rst`). Figures that rest on the SRAM's
typical view are estimates.

| Target | Specification | Lane | Top |
| --- | --- | --- | --- |
| Setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +37.2 ps | +22.2 ps |
| Hold at FF | 8 ps uncertainty | +8.6 ps | +8.6 ps |
| Flat timing of both levels, func | as above | n/a | +11.5 ps setup (SS), +8.9 ps hold (FF) |
| Scan shift | 100 MHz, full scan | +4,178 ps; 4 chains of 1,447 flushed | +942 ps; all 20 chains flushed (flat +941.3 / +12.1 ps) |
| Clock skew at port registers | within 30 ps of the mean | 9.7 ps | 16.3 ps |
| Throughput | at most 8,437 cycles a view | n/a | 8,243 (`view_cycles`) |
| Size | about 118,000 cells | 24,523 at synthesis, 29,434 placed | 16,651 at synthesis, 24,569 placed; 114,713 in all at synthesis at `TOF_TAPS` = 3 |
| Outline | block 2:1, lanes 1.5:1 at 53% | 192.8 x 128.5 µm, 55.6% final | 542.7 x 271.4 µm |
| Outline area (goal at RTL freeze) | lane at most 25,200 µm², top at most 149,600 µm² | 24,776 µm² | 147,262 µm² |
| Channels between lanes | at most 12 µm | n/a | 11.99 µm |
| Layers | lane M1 to M6 with a third of M6 free; top M1 to M7, power on M8 and M9 | 670 of 2,008 M6 tracks free | M1 to M7, M8/M9 mesh |
| SLVT cells | at most 25% | 6.0% | 8.5% |
| Gated flops | at least 95% | 99.7% | 98.2% |
| Idle power | at most 15% of the workload | n/a | 5.3% (3.9% of the cells' power) |
| Two lanes | at most 60% of the workload | n/a | 51.6% (54.2% of the cells' power) |
| SRAMs while idle or in a disabled lane | none enabled | none | none |
| Power in the workload | SRAMs by the specification's rule | 20.8 mW | 97.3 mW, lanes included (99.7 mW over one view) |
| IR drop at 1.25 x power | 3% per rail: 0.8% lane, 1.6% top | 0.50% VDD, 0.49% VSS | 1.44% VDD, 1.50% VSS |
| DRC | no class beyond a stock block's | 0 | 0 |
| LVS | clean | 0 opens, 0 shorts | 0 opens, 0 shorts |
| Router violations | none | 0 | 0 |
| Gate-level bench | all runs, random and all-ones starts | passes | passes |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 26 of 30, 16 of 20 |
| Coverage | 90% of lines and branches | 99.7%, 98.6% | 99.5%, 98.2% |
| Memory test of the final netlists | passes, fails on a fault | run with the top | passes in 30,737 cycles; reports a stuck bit in a lane SRAM |
| Four-state reset | no control output unknown | passes | passes |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | `make handoff` | `make handoff` |

## What the run covers, and what it does not

The RTL is frozen at commit 7e62599 (`runs/rtl_freeze.rst`). Since the
earlier whole runs (`runs/signoff_lane.rst`, `runs/signoff_top.rst`), the SRAM model checks every access against the
specification in every cycle, which brought the lane's mutants from 24 to
26 of 30 (`runs/mutants.rst`), both levels repair hold to 3 ps above the
uncertainty instead of 10 ps, a margin derived from block and flat timing
(`runs/cells.rst`), and a post-route ECO stage runs at both levels
(`runs/eco.rst`). In the signed-off run it repaired a -1.2 ps setup miss at
the top and found nothing in the lane.

Weaknesses that the runs show:

- Sign-off feeds each lane's current into each of the lane's M6 supply pins
  at one point, nearest the lane's centre, so the top's worst drop (1.50%
  of 1.6%) stands at those points; the top's own cells read under 0.5%.
- The SRAM has only a typical timing view and no layout: its timing, power
  and the DRC around it are estimates.
- The DRC deck runs on a draw of windows (52 of 260 in the lane, 308 of
  1,540 at the top).
- Four lane mutants and four top mutants survive (`runs/mutants.rst`). No
  check at the lane's own ports was added, so `room` and the outputs held
  while not valid are checked only through the top's ports.
- The read-range check in the SRAM model admits any word in the view's read
  range; it does not follow the ray being read.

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
