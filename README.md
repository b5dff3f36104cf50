# Runoff-OSEM

Runoff-OSEM is the time-of-flight forward projector and measurement-ratio
stage of a PET reconstruction accelerator. Each view, it rotates a four-slice
slab of 128 x 128 pixels by three shears, sums every rotated row into 16 TOF
bins and returns the ratio of the measured prompts to that projection plus the
randoms and scatter estimate, one ratio per cycle. It is built in ASAP7 for
1.0 GHz as the top level `runoff` with four hardened lanes `runoff_lane`,
52 SRAMs in all.

![The block after routing](runs/pictures/runoff.png)

*The routed top (542.7 x 271.4 µm, commit 7083fe9): the four lanes in a 2 x 2
array with 12 µm channels, the west strip with the ingress, decoder,
sequencer and memory test, and the east strip with the four prompt FIFO
SRAMs, the merge and the ratio unit. A lane alone is in
`runs/pictures/runoff_lane.png` (commit 4da2619).*

**The design is not signed off.** Both levels' last whole runs end SIGNOFF
OPEN: the lane on its mutants alone, and the top on levels alone, which
waits for the lane. The open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the sign-off runs recorded in `runs/` (`runs/runs.rst`
names the commit of each): the lane's fifth whole run (commit 6b1ad28,
`runs/signoff_lane.rst`) and the top's fourth (commit 30032c4,
`runs/signoff_top.rst`). Figures that rest on the SRAM's typical view are
estimates.

| Target | Specification | Lane | Top | Run |
| --- | --- | --- | --- | --- |
| Setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +36.5 ps | +33.8 ps | signoff_lane, signoff_top |
| Hold at FF | 8 ps uncertainty | +12.0 ps | +13.4 ps | signoff_lane, signoff_top |
| Flat timing of both levels | as above | n/a | +18.0 ps setup (SS), +12.3 ps hold (FF), func | flat_timing |
| Scan shift | 100 MHz, full scan | +4,169 ps; 4 chains of 1,447 flushed | +939 ps; all 20 chains flushed | signoff_lane, signoff_top, scan |
| Clock skew at port registers | within 30 ps of the mean | 8.7 ps | 15.5 ps | signoff_lane, signoff_top |
| Throughput | at most 8,437 cycles a view | n/a | 8,243 (`view_cycles`) | bench |
| Size | about 118,000 cells | 24,523 at synthesis | 16,689 at synthesis; 114,781 in all at `TOF_TAPS` = 3 | signoff_lane, signoff_top |
| Block outline | 2:1 | n/a | 542.7 x 271.4 µm | place |
| Lane outline | 1.5:1 at 53% | 192.8 x 128.5 µm, 56.1% final | n/a | signoff_lane |
| Outline area (goal at RTL freeze) | lane at most 25,200 µm², top at most 149,600 µm² | 24,776 µm² | 147,262 µm² | place |
| Channels between lanes | at most 12 µm | n/a | 11.98 µm | place |
| Layers | lane M1 to M6 with a third of M6 free; top M1 to M7, power on M8 and M9 | 670 of 2,008 M6 tracks free | M1 to M7, M8/M9 mesh | floorplan check, routing |
| SLVT cells | at most 25% | 5.6% | 7.1% | shares script |
| Gated flops | at least 95% | 99.7% | 98.2% | shares script |
| Idle power | at most 15% of the workload | n/a | 5.2% (3.9% of the cells' power) | power |
| Two lanes | at most 60% of the workload | n/a | 51.6% (54.2% of the cells' power) | power |
| SRAMs while idle or in a disabled lane | none enabled | none | none | power |
| Power in the workload | SRAMs by the specification's rule | 20.9 mW | 98.0 mW, lanes included | signoff_lane, signoff_top |
| IR drop at 1.25 x power | 3% per rail: 0.8% lane, 1.6% top | 0.49%, 0.47% | 1.44%, 1.51% | signoff_lane, signoff_top |
| DRC | no class beyond a stock block's | 0 | 0 | signoff_lane, signoff_top |
| LVS | clean | 0 opens, 0 shorts | 0 opens, 0 shorts | signoff_lane, signoff_top |
| Gate-level bench | all runs, random and all-ones starts | passes | passes | signoff_lane, signoff_top |
| Mutants | 26 of 30, 14 of 20 in control | **24 of 30**, 19 of 20 | 26 of 30, 15 of 20 | mutants |
| Coverage | 90% of lines and branches | 99.7%, 98.6% | 99.5%, 98.2% | signoff_lane, signoff_top |
| Memory test of the final netlists | passes, fails on a fault | passes | passes (30,737 cycles) | ci_checks, mbist check |
| Four-state reset | no control output unknown | passes | passes | reset check |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | all | all | handoff |

## What is closed and what is open

The RTL is frozen at commit 7e62599 (`runs/rtl_freeze.rst`). Both levels are
routed with no router violation and meet setup and hold at every corner in
both modes. The lane's last whole run passes 26 checks and is open on
mutants alone; the top's passes 28 checks, DRC and IR among them, and is
open on levels alone.

Open, each with its figure in `signoff/pending`:

- **Lane mutants**, 24 of 30 against 26. The six survivors change no output
  (`runs/mutants.rst` gives the argument for each and the four attempts),
  and one is proved equal by a miter of its unit. The design and the draw
  are left as they are.
- **Levels at the top**, since the lane's own run is open on those mutants.

The design is therefore **not signed off**.

Weaknesses that the runs show:

- Sign-off feeds each lane's current into each of the lane's M6 supply pins
  at one point, nearest the lane's centre, so the top's worst drop (1.51%
  of 1.6%) stands at those points; the top's own cells read under 0.5%.
- The SRAM has only a typical timing view and no layout: its timing, power
  and the DRC around it are estimates.
- The DRC deck runs on a draw of windows (52 of 260 in the lane, 308 of
  1,540 at the top); the lane's M4 spacing fault near its SRAMs was found only
  by the top's draw.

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
| `make signoff` | every level to GDS and the whole sign-off run with the project's own checks |

`.ci/run` installs what CI needs and runs `make ci`.

## Documents

- `doc/plan.rst`: the specification, with the word lengths, pipeline,
  memories, clocking, floorplan and power plan.
- `doc/interface.rst`: every port and packet field, the ordering, reset, and
  the outcome wherever requests meet on one resource.
- `doc/design_review.rst`: the review's findings and the tests that cover them.
- `flow/README.rst`: the layout stages and how they are called.
- `runs/`: the run table and a record of each run that decided something.
