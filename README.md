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

![floorplan with macros, rows and power grid](doc/floorplan.png)

Floorplan with macros, rows and power grid. The rows at one corner of a
transpose bank are shown in [the detail picture](doc/floorplan_detail.png),
and the routed block in [the layout picture](doc/layout.png).

The routed block of release 2.1, 257.04 x 160.65 um, with the eight
transpose banks in two rows against the north and south edges and the two
scaling-list memories to their east (picture from the build of commit
1f26904's flow, whose routed DEF the release 2.1 record run rebuilt byte
for byte).

## Release 2.1

Release 2.1 is declared at the commit on whose tree its release run ran,
named below once that run has its record. It keeps the RTL of the second freeze
(commit fe2ff99), the outline and the targets of release 2.0, and changes
the test structure of the layout (section 8 of the
[Argon-TQ architecture plan](doc/plan.rst)):

- The scan chains are stitched again behind the clock tree, each in its
  column by leaf net and in falling order of clock arrival. Hold cells on
  scan paths fall from 4,121 to 551.
- The scan enable has a designed tree of 387 buffers from its north-edge
  port, and no repair adds a cell to it (654 in release 2.0).
- The layout adds 6,109 buffers and inverters against 9,097, and the block
  ends with 120,389 placed cells against 123,440
  ([Layout buffers and inverters by cause](runs/layout_buffers.rst),
  section 6, [Release 2.1 layout runs](runs/layout_r21.rst)).
- The floorplan and scan check judges the new order and fails on a planted
  break of it. The coefficient port units are planned where their port
  paths' slack puts them, east of the middle region's centre line
  ([Units against their planned regions](runs/units_placement.rst)).
- The sign-off time was traced to the order in which the sign-off command
  runs its full-layout tools, not to the audits themselves
  ([Length of the release 2.0 sign-off](runs/signoff_time.rst)).
- `make signoff SIGNOFF_ARGS=--record` ran from a clean clone of commit
  9739149 with an empty build folder and ended in **SIGNOFF PASS**, with
  every project check and fault case passed, after a first run had lost
  its RTL reader to the kernel's out-of-memory kill
  ([Sign-off run with --record of commit 9739149](runs/signoff_record_2_1.rst)).
  Its record is commit a457990.
- The release notes are the [Argon-TQ release notes](doc/release.rst).
  No tag was made.

Release 2.0 is commit 211d906. To rebuild it, check out that commit and run
its own sign-off from an empty build folder (`git checkout 211d906`, then
`make signoff`); its records are
[Sign-off run with --record of commit ab75a0d](runs/signoff_record_2_0.rst)
and [Release sign-off run of commit 211d906](runs/signoff_release_2_0.rst).

## Targets and results

The release 2.1 figures come from the record run of commit 9739149; the clock and Vt figures come from the
project's checks in the record run. Release 2.0's figures are those of its
record and release runs (commit 211d906).

| Target | Specification | Release 2.1 | Release 2.0 | Source |
|---|---|---|---|---|
| Setup, `clk` 1.111 ns | slack >= 0 | +41.0 ps (func, SS) | +43.3 ps | sign-off `slack`, 48 of 48 items |
| Hold, SS, TT and FF | slack >= 0 | +12.1 ps (FF) | +7.2 ps (FF, `u_slist_dq` address) | sign-off `slack` |
| `clk` insertion delay | <= 350 ps | 255.6 to 326.9 ps (SS) | 253.2 to 317.1 ps | project clock check |
| `clk_cfg` insertion delay | <= 420 ps | 302.3 to 311.7 ps (SS) | 302.7 to 304.9 ps | project clock check |
| Skew within each clock | <= 80 ps | 71.3 ps `clk`, 9.4 ps `clk_cfg` (SS) | 63.8 ps, 2.2 ps | project clock check |
| Vt mix | no SLVT | 0 SLVT; 31,449 LVT, 96,492 RVT in the final netlist | 0 SLVT; 33,182 LVT, 97,810 RVT | project Vt report, sign-off `corners` |
| Outline | 1.6:1, 54% at floorplan | 257.040 x 160.65 um die (41,293 um2), 53.98% | the same | project utilization check, sign-off goal `die_area_um2` |
| Signal layers | M1 to M7 | M2 to M7 used, 0 router violations | the same | sign-off `routing` |
| DRC | clean | 0 markers in 89 of 442 windows (20.1%, goal 90%, open) | 0 markers in 380 of 442 windows (86.0%) | sign-off `drc`, `--seed` draws |
| LVS | clean | 7 of 7 items | 7 of 7 items | sign-off `lvs` |
| Static IR drop | <= 2% per rail | 1.89% VDD, 1.79% VSS | 1.89%, 1.78% | sign-off `ir` |
| 4x4 encode loop | <= 34 cycles | 34 | 34 | testbench `loop` on the RTL, bench on both netlists |
| 32x32 DCT-II array occupancy | <= 700 cycles at 16 multipliers | 672 | 672 | testbench `workload` |
| Decode rate, 32x32 DCT-II | about 1.5 samples/cycle | 1.524 | 1.524 | testbench `workload`, locked goal |
| Coverage, lines and branches | >= 90% | 99.8% lines, 99.3% branches | the same | sign-off `coverage` |
| Placed cells | about 48,000 | 114,159 synthesized, 120,389 placed (open) | 114,159, 123,440 | sign-off `size`, `placement` |
| Hold cells on scan paths | at most 1,000 (release 2.1) | 551 | 4,121 | `make buffer-causes` |
| Cells added to `scan_en` by repair | none (release 2.1) | 0 | 654 | `make buffer-causes` |
| Power at the workload | (no target) | 116.1 mW (estimate) | 116.1 mW | sign-off `power` |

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

- The size: 120,389 placed cells against the specification's estimate of
  about 48,000. Release 2 misses its own budgets too: one array is 42,024
  cells in trial synthesis against 36,000, and the block 114,169 against
  100,000 ([Trial synthesis by unit and by part](runs/synth_trial.rst)).
  The pending list gives what holds them.
- Mutant survivors: two from release 1.0.1 that no test at the ports can
  catch, and four on the release 2 array. The fold's move is caught by the
  width mix bench and by `make test-array`, but an extra bench does not
  count at a release, and the `step_swap` mutant is caught by
  `make test-array` only. The other two, `u_array_v.mid_valid` and the
  control's `launch` for `sel_offset`, are proved to change no output of
  `transform_array` by `make prove-mutants` (SBY, abc pdr), which
  `make prove-mutants-faults` sees fail on a nearby mutant; the second
  changes the ports of `array_control` itself, so its proof stands on the
  module above. The sign-off still counts both as survivors.
- DRC: the release 2.1 layout is judged in 89 of the 442 windows (20.1%),
  the record run's own draw, with 0 markers. Release 2.0's draws do not
  carry over to the new layout, and no further draw finished
  ([DRC windows over several draws](runs/drc_coverage.rst), section 4).
- Time limits: the sign-off command prints a tool's limit only when it is
  exceeded. At `patience = 8` the two tools whose limits it has printed
  have at least four times their record times; the others cannot be
  judged (pending row `tool_time_limits`).
- Every figure through the memories (timing into and out of them, power,
  IR drop, the memory arcs of the Liberty models) rests on their
  typical-only views and is an estimate. The GDS holds the memories as
  abstracts.
- The sign-off's RTL-to-netlist comparison is not a full proof: 1,721 of
  its 61,728 compare points rest on 20,000 random cycles.
- One memory, `u_tbuf_inv.u_bank2.u_ram`, is clocked only 3 ps ahead of
  its input registers in release 2.1 and takes 169 hold cells; why the
  tree stage found no better branch was not traced.
- The SDC sets no clock-path slew limit. The project's clock check reports
  the slew without judging it.

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named in
[the tools notes](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the CI test: lock, design and bench checks, synthesis, the flow through placement, the clock tree and the scan order, the early sign-off, the floorplan and scan check with its fault cases, and equivalence |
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
| `make prove-mutants`, `make prove-mutants-faults` | proofs that two array mutants change no output of `transform_array`, and the same proofs on two mutants that must fail |
| `make scan-wire`, `make port-paths` | the scan chains' wire on the routed block, and the coefficient port paths with their slack and wire delay |

The project's own checks are seen to fail on planted faults in two ways.
The sign-off command's `faults` check plants eight of them in a copy of the
build, as `[[fault]]` entries of the sign-off configuration: scan chain
inputs exchanged, scan enable tied low, the `coef_out_tvalid` register
without reset, an SLVT cell, utilization over target, a cut utilization
report, a flipped scaling-list macro and a residual pin on the east edge.
`make signoff` runs the rest as make targets: `check-backend-faults` (clock
report faults, with the fixed Vt and utilization cases) and
`check-floorplan-faults` (outline, macro, supply, scan port and pin layer
faults in a fixed DEF) and `check-scan-order-faults` (a later leaf after an
earlier one and a split leaf, planted in the ordered layout). `check-scan-faults`, `check-reset-faults`,
`check-units-faults` and `check-worst-paths-faults` remain as make targets
outside the sign-off.

`make signoff` took 126 minutes on 15 cores and 47 GB in the record run of
release 2.1 (commit 9739149), with the sign-off command at 6 jobs, and the
memory in use peaked at 45.8 GB. Its RTL reader alone holds 30 GB, and the
command itself grows to 32 GB while it compares the RTL on random cycles,
so the sign-off must run with nothing else of size on a 48 GB machine: at
8 jobs the reader was killed once for lack of memory
([Sign-off run with --record of commit 9739149](runs/signoff_record_2_1.rst)).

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
