<!-- ======================================================================
     README.md   Argon-TQ block: summary, results and use
     ====================================================================== -->

# Argon-TQ

Argon-TQ is the unified forward and inverse transform and quantization
engine of a VVC codec core: one flat block, `argon_tq`, with two 1-D
transform arrays of 16 multipliers, two transpose buffers of four
128x64 banks each, four quantizer and four dequantizer lanes, two 256x64
scaling-list memories, a sequencer and an AXI4-Lite register file. It runs
at 900 MHz on the ASAP7 kit with LVT and RVT cells only; no SLVT cell is
used anywhere.

![routed layout](doc/layout.png)

The routed block of release 2.0, 257.04 x 160.65 um, with the eight
transpose banks in two rows against the north and south edges and the two
scaling-list memories to their east (picture from the build of commit
1127e2f, whose routed DEF the release 2.0 record run rebuilt byte for byte).

## Release 2.0

Release 2.0 is commit 211d906. It recovers area in the transform
arrays and the layout without changing the function, ports, registers,
clocks, modes, memories or targets of release 1.0, and it has a smaller die
from a second RTL freeze.

- The transform array follows the reviewed plan (sections 2.4 and 4.2 of
  the [Argon-TQ architecture plan](doc/plan.rst), review findings R12 to
  R49 in section 3 of the [Argon-TQ design review](doc/design_review.rst)):
  line files written in read order, an output store with reservation in
  line order, and even-part rings in place of the line store, result ring
  and drain. The locked testbench passes unchanged on the RTL and on both
  netlists.
- The second freeze is at commit fe2ff99 (plan section 1.1). The outline
  derived from its scan netlist at 54% and 1.6:1 is a die of
  257.040 x 160.65 um, 41,294 um2 against release 1.0's 41,816 um2.
- The layout adds 9,097 buffers and inverters against 13,626 for release
  1.0: the macros are clocked 40 to 55 ps early, the forwarded clock port
  `clk_cfg_out` has its own delay buffers, and global placement keeps the
  synthesized netlist ([Layout buffers and inverters by cause](runs/layout_buffers.rst),
  [Release 2 layout runs](runs/layout_r2.rst)).
- `make signoff SIGNOFF_ARGS=--record` ran from a clean clone of commit
  ab75a0d with an empty build folder and ended in **SIGNOFF PASS**, with
  every project check and fault case passed
  ([Sign-off run with --record of commit ab75a0d](runs/signoff_record_2_0.rst)).
  `make views` on that build wrote every hand-off view and passed its
  checks, and the sign-off command, run once under its release bars on
  the tree of commit 211d906 and the same build, ended in **SIGNOFF PASS**
  with 30 checks passed, `faults` (8 of 8) and `record` (20 of 20) among
  them ([Release sign-off run of commit 211d906](runs/signoff_release_2_0.rst)).
  Later commits change only documents, run records, the pending list and
  the DRC coverage record with its draw selection script.
- The release notes are the [Argon-TQ release notes](doc/release.rst).
  No tag was made.

## Targets and results

The release 2.0 figures come from the record run of commit ab75a0d and
the release run on the same build; the clock and Vt figures come from the
project's checks in the record run. Release 1.0's figures are those of its
release run (commit 556c07d, equal in release 1.0.1).

| Target | Specification | Release 2.0 | Release 1.0 | Source |
|---|---|---|---|---|
| Setup, `clk` 1.111 ns | slack >= 0 | +43.3 ps (func, SS) | +42.3 ps | sign-off `slack`, 48 of 48 items |
| Hold, SS, TT and FF | slack >= 0 | +7.2 ps (FF, `u_slist_dq` address) | +8.0 ps (shift, FF, `clk_cfg_out`) | sign-off `slack` |
| `clk` insertion delay | <= 350 ps | 253.2 to 317.1 ps (SS) | 291.0 to 327.9 ps | project clock check |
| `clk_cfg` insertion delay | <= 420 ps | 302.7 to 304.9 ps (SS) | 305.8 to 313.2 ps | project clock check |
| Skew within each clock | <= 80 ps | 63.8 ps `clk`, 2.2 ps `clk_cfg` (SS) | 36.8 ps, 7.5 ps | project clock check |
| Vt mix | no SLVT | 0 SLVT; 33,182 LVT, 97,810 RVT in the final netlist | 0 SLVT; 38,853 LVT, 100,757 RVT | project Vt report, sign-off `corners` |
| Outline | 1.6:1, 54% at floorplan | 257.040 x 160.65 um die (41,293 um2), 53.98% | 258.552 x 161.73 um (41,816 um2), 53.96% | project utilization check, sign-off goal `die_area_um2` |
| Signal layers | M1 to M7 | M2 to M7 used, 0 router violations | the same | sign-off `routing` |
| DRC | clean | 0 markers on the release draw and 15 further draws, 380 of 442 windows (86.0%, goal 90%, open) | 0 markers, 400 of 442 windows | sign-off `drc`, `--seed` draws |
| LVS | clean | 7 of 7 items | 7 of 7 items | sign-off `lvs` |
| Static IR drop | <= 2% per rail | 1.89% VDD, 1.78% VSS | 1.79%, 1.58% | sign-off `ir` |
| 4x4 encode loop | <= 34 cycles | 34 | 34 | testbench `loop` on the RTL, bench on both netlists |
| 32x32 DCT-II array occupancy | <= 700 cycles at 16 multipliers | 672 | 677 | testbench `workload` |
| Decode rate, 32x32 DCT-II | about 1.5 samples/cycle | 1.524 | 1.514 | testbench `workload`, locked goal |
| Coverage, lines and branches | >= 90% | 99.8% lines, 99.3% branches | 99.7%, 99.5% | sign-off `coverage` |
| Placed cells | about 48,000 | 114,159 synthesized, 123,440 placed (open) | 118,076, 132,010 | sign-off `size`, `placement` |
| Power at the workload | (no target) | 116.1 mW (estimate) | 115.7 mW | sign-off `power` |

Timing is at SS (0.63 V, 100 C) with 5% derate, 10% on the memories, and at
FF for hold. The memories have a typical view only, so every figure that
rests on them is an estimate. The block is one flat level, so the sign-off
timing is flat.

## Release 1.0 and 1.0.1

Release 1.0 is commit 556c07d, and release 1.0.1 (commit 99484aa) is the
same design with the sign-off command's time limits set from measured run
times. Both are signed off. To rebuild release 1.0.1, check out its commit
and run its own sign-off from an empty build folder (`git checkout 99484aa`,
then `make signoff`). Its records are
[Sign-off run with --record of commit 99484aa](runs/signoff_record_1_0_1.rst)
and [Release sign-off run of commit 99484aa](runs/signoff_release_1_0_1.rst).

## Open and unchecked

The open items stand in [the pending list](signoff/pending) with their
figures. The others are checks not made in full, or figures that rest on
estimates.

- The size: 123,440 placed cells against the specification's estimate of
  about 48,000. Release 2 misses its own budgets too: one array is 42,024
  cells in trial synthesis against 36,000, and the block 114,169 against
  100,000 ([Trial synthesis by unit and by part](runs/synth_trial.rst)).
  The pending list gives what holds them.
- Mutant survivors: two from release 1.0.1 that no test at the ports can
  catch, and four on the release 2 array. Of those, the fold's move is
  caught by the width mix bench and by `make test-array`, but an extra
  bench does not count at a release. The `step_swap` mutant is caught by
  `make test-array` only, because the block's ports never select the
  program that it changes. Two are believed to change no output, and the
  equivalence runs on them ended inconclusive.
- DRC: 380 of the 442 windows (86.0%) are judged, by the release draw and
  15 further draws, all with 0 markers. That misses the 90% goal by 18
  windows, and the other 62 windows are not checked
  ([DRC windows over several draws](runs/drc_coverage.rst), section 3).
- Every figure through the memories (timing into and out of them, power,
  IR drop, the memory arcs of the Liberty models) rests on their
  typical-only views and is an estimate. The GDS holds the memories as
  abstracts.
- The sign-off's RTL-to-netlist comparison is not a full proof: 1,721 of
  its 61,728 compare points rest on 20,000 random cycles.
- The scan-input hold restitch and the scan enable tree of the layout
  buffer record were not built, and hold at the scan inputs (4,121 cells)
  is now the largest cause of layout buffers.
- The SDC sets no clock-path slew limit. The project's clock check reports
  the slew without judging it.

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named in
[the tools notes](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the CI test: lock, design and bench checks, synthesis, the flow through global placement, the early sign-off, the floorplan check and equivalence |
| `make test` | the testbench runs on the RTL |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make signoff` | every stage to GDS, ECO stage included, then the sign-off command and the project's own checks with their fault cases |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and one stand-alone SDC per mode, with their checks |
| `make kit KIT=FOLDER` | the SLVT-free technology set-up, written into a folder that another block names |
| `make vt-report` | instances per Vt class of the synthesized, placed and final netlists |
| `make units`, `make worst-paths` | units against their planned regions, and the worst paths by class |
| `make test-array`, `make test-array-stores` | the transform array's unit tests and its store benches |
| `make test-width-mix` | the width mix bench, an extra bench of the block that the sign-off's bench, coverage and mutant checks also run |
| `make trial-synth TRIAL_TOP=MODULE` | one unit synthesized alone, with its count by part (`TRIAL_LEVELS`) and a limit (`TRIAL_LIMIT`) |
| `make buffer-causes` | the layout's buffers and inverters of every stage, by cause |

The project's own checks are seen to fail on planted faults in two ways.
The sign-off command's `faults` check plants eight of them in a copy of the
build, as `[[fault]]` entries of the sign-off configuration: scan chain
inputs exchanged, scan enable tied low, the `coef_out_tvalid` register
without reset, an SLVT cell, utilization over target, a cut utilization
report, a flipped scaling-list macro and a residual pin on the east edge.
`make signoff` runs the rest as make targets: `check-backend-faults` (clock
report faults, with the fixed Vt and utilization cases) and
`check-floorplan-faults` (outline, macro, supply, scan port and pin layer
faults in a fixed DEF). `check-scan-faults`, `check-reset-faults`,
`check-units-faults` and `check-worst-paths-faults` remain as make targets
outside the sign-off.

`make signoff` took 104 minutes on 15 cores and 47 GB in the record run of
release 2 (commit ab75a0d): 6 minutes for the back end, 93 for the
sign-off command and under three for the project's checks. In the record
run of release 1.0.1 the memory in use peaked at 45.8 GB with about 6 GB of
other work beside it, so the sign-off needs about 40 GB. Its RTL reader
alone holds 22 GB, so it must run with nothing else of size on a 48 GB
machine: a layout run beside it got the reader killed once.

DRC is judged on 89 of the 442 windows of the die in each draw. Further
draws are plain seeds (`signoff run signoff/argon_tq.toml --only drc --seed
N`), or are chosen by `scripts/drc_screen.py`, which starts draws and stops
each one whose clipped windows add fewer than a given number of windows to
those already judged. `scripts/drc_windows.py` counts the windows that the
draws judged and fails under 90%.

The specification is the [Argon-TQ interface specification](doc/interface.rst), the plan
with floorplan and clocking in the [Argon-TQ architecture plan](doc/plan.rst), the review
table in the [Argon-TQ design review](doc/design_review.rst), and the runs in
[Argon-TQ runs](runs/README.rst).
