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

The routed block of release 2.3, 257.04 x 160.65 um, with the eight
transpose banks in two rows against the north and south edges and the two
scaling-list memories to their east (picture from the record run's build
of commit 53b5ee5, whose routed DEF is byte for byte that of the layout run
in Release 2.3 RTL mends and layout run, section 2).

## Release 2.3

Release 2.3 is commit 53b5ee5, and it is signed off by its record run:
`make signoff SIGNOFF_ARGS=--record` ran from a clean clone of that commit
with an empty build folder and ended in **SIGNOFF PASS**, with every
project check and fault case passed, in 99 minutes with at most 38.7 GB of
memory in use
([Sign-off run with --record of commit 53b5ee5](runs/signoff_record_2_3.rst)).
Its release run (`signoff run signoff/argon_tq.toml --release`) has not
run, so no commit is declared as its release commit. The later commits
change the documents, the run records, the hang bench's added run and its
place in the sign-off's extra bench. To rebuild release 2.3, run `make
signoff` from an empty build folder on commit 53b5ee5 or any later commit.
`make views` built and checked the hand-off views (GDS, LEF, Liberty,
netlist, SPEF and SDC) on the record run's build, and every check passed
([Argon-TQ integration notes](doc/integration.rst), section 10). The
release notes are the [Argon-TQ release notes](doc/release.rst).

Release 2.3 mends two ways in which legal stream input hung the engine
until a block reset, and proves in CI the last netlist of the CI flow
([Release 2.3 RTL mends and layout run](runs/layout_r23.rst)):

- A start on either input port now closes the other port in the same
  cycle, whatever the mode of the last unit started. Before, a CONFIG.MODE
  change or a configuration reset in the cycle of a start let a unit of
  the other mode start one edge later, with units of both modes in
  flight.
- `resid_in` holds 16 beats, one row of a 64-wide unit, and a residual row
  enters the horizontal array only once all its beats are held. Before,
  a row of the next unit whose input paused kept the array from the
  previous unit's row pass, so that unit's `recon_out` waited on the next
  unit's input (plan section 4.6). The queue costs about 5,000 cells.
- The hang bench (`make test-hangs`, an extra bench of the sign-off) fails
  on the RTL before the mends and passes on release 2.3. The locked
  testbench is unchanged and passes, with the 4x4 loop at 34 cycles.
- `make ci` proves the netlist of the scan-order stage, the last of the
  CI flow, equal to the RTL with `scan_en` and `scan_mode` held at 0 and
  `scan_out` left out, so the function through the scan swap, the port
  and repair buffers and the clock tree is proved on every landing (the
  scan path itself is checked by the scan shift simulation).
- The block keeps the outline of the second freeze, whose die area is
  locked. The scan netlist now fills its core to 55.96%, within the two
  points that the floorplan stage allows a later netlist, and the
  project's floorplan and utilization checks hold the freeze netlist to
  54% and the present one to that drift (plan section 1.1).
- The interface specification and the integration notes now state the
  reset edges, the list-access window, register read and event timing, the
  AXI4-Lite transaction order and the shared output buffering as the
  design behaves.

## Release 2.2

Release 2.2 was never declared. Its clock tree, repair, clock-path slew
limit and RTL reader fix are all kept in release 2.3; its record is
[Release 2.2 layout runs](runs/layout_r22.rst).

## Release 2.1

Release 2.1 (commit 9739149) is signed off by its record run: `make
signoff SIGNOFF_ARGS=--record` ran from a clean clone of that commit with
an empty build folder and ended in **SIGNOFF PASS**, with every project
check and fault case passed
([Sign-off run with --record of commit 9739149](runs/signoff_record_2_1.rst)).
Its record is commit a457990. Its release run, on the tree of commit
edd880c and the record build, had passed 26 checks and failed none when it
was stopped, with routing still running, so it did not end and gave no
verdict ([Release sign-off run of release 2.1](runs/signoff_release_2_1.rst)).
No commit is declared as the release 2.1 release commit. Release 2.1 kept
the RTL of the second freeze and changed the test structure of the layout:
the scan chains stitched again behind the clock tree (hold cells on scan
paths from 4,121 to 551), a designed tree of 387 buffers on the scan
enable, and 6,109 buffers and inverters added by the layout against 9,097.

Release 2.0 is commit 211d906. To rebuild it, check out that commit and run
its own sign-off from an empty build folder (`git checkout 211d906`, then
`make signoff`); its records are
[Sign-off run with --record of commit ab75a0d](runs/signoff_record_2_0.rst)
and [Release sign-off run of commit 211d906](runs/signoff_release_2_0.rst).

## Targets and results

The release 2.3 figures come from its record run (commit 53b5ee5): the
sign-off command's checks, and the clock, Vt and utilization figures from
the project's checks in that run. The buffer and macro-lead figures come
from the layout run's build, whose routed DEF equals the record run's. The release
2.1 figures come from its record run (commit 9739149).

| Target | Specification | Release 2.3 | Release 2.1 | Source |
|---|---|---|---|---|
| Setup, `clk` 1.111 ns | slack >= 0 | +29.8 ps (func, SS) | +41.0 ps | sign-off `slack`, 48 of 48 items |
| Hold, SS, TT and FF | slack >= 0 | +12.0 ps (FF) | +12.1 ps (FF) | sign-off `slack` |
| `clk` insertion delay | <= 350 ps | 254.0 to 321.5 ps (SS) | 255.6 to 326.9 ps | project clock check |
| `clk_cfg` insertion delay | <= 420 ps | 307.6 to 313.4 ps (SS) | 302.3 to 311.7 ps | project clock check |
| Skew within each clock | <= 80 ps | 67.5 ps `clk`, 5.9 ps `clk_cfg` (SS) | 71.3 ps, 9.4 ps | project clock check |
| Clock-path slew, every tree pin | <= 60 ps at every corner (from release 2.2) | 58.2 ps (SS) | 62.4 ps at SS, then unlimited | project clock check |
| Macro clock lead on input registers | about 50 ps, at least 30 ps at SS (from release 2.2) | mean 35.4 to 56.4 ps per macro, least register 32.8 ps | 3.1 to 50.3 ps | `make macro-leads` |
| Vt mix | no SLVT | 0 SLVT; 31,474 LVT, 100,776 RVT in the final netlist | 0 SLVT; 31,449 LVT, 96,492 RVT | project Vt report |
| Outline | 1.6:1, 54% at floorplan, fixed at RTL freeze | 257.040 x 160.65 um die (41,293 um2); the freeze netlist at 53.98%, the present one at 55.96% | 257.040 x 160.65 um, 53.98% | project utilization check |
| Signal layers | M1 to M7 | M2 to M7 used, 0 router violations | the same | sign-off `routing` |
| DRC | clean | 0 markers in 261 of 442 windows over four draws (59.0%, goal 90%, open) | 0 markers in 89 of 442 windows (20.1%) | sign-off `drc`, `--seed` draws |
| LVS | clean | 7 of 7 items, 0 opens and 0 shorts in 132,402 nets | 7 of 7 items | sign-off `lvs` |
| Static IR drop | <= 2% per rail | 1.75% VDD, 1.55% VSS | 1.89% VDD, 1.79% VSS | sign-off `ir` |
| 4x4 encode loop | <= 34 cycles | 34 | 34 | testbench `loop` on the RTL |
| 32x32 DCT-II array occupancy | <= 700 cycles at 16 multipliers | 672 | 672 | testbench `workload` |
| Decode rate, 32x32 DCT-II | about 1.5 samples/cycle | 1.524 | 1.524 | testbench `workload`, locked goal |
| Coverage, lines and branches | >= 90% | 99.8% lines, 99.3% branches | 99.8% lines, 99.3% branches | sign-off `coverage` |
| Placed cells | about 48,000 | 119,178 synthesized, 124,698 placed (open) | 114,159 synthesized, 120,389 placed | sign-off `size` on the same netlist; final netlist less its 7,552 taps |
| Hold cells on scan paths | at most 1,000 | 582 | 551 | `make buffer-causes` |
| Cells added by setup repair | at most about 500 (from release 2.2) | 214 | 1,671 | `make buffer-causes` |
| Cells added to `scan_en` by repair | none | 0 | 0 | `make buffer-causes` |
| Power at the workload | (no target) | 117.4 mW (estimate) | 116.1 mW (estimate) | sign-off `power` |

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

- The release run of release 2.3 has not run, so no release commit is
  declared.
- The size: 124,698 placed cells in release 2.3 against the
  specification's estimate of about 48,000. The residual row queue added
  about 5,000 of them. Release 2 misses its own budgets too: one array is
  42,024 cells in trial synthesis against 36,000, and the block 119,178
  against 100,000 ([Trial synthesis by unit and by part](runs/synth_trial.rst)).
  The pending list gives what holds them.
- The outline: the present netlist fills the frozen core to 55.96%, which
  leaves about 16 um2 under the two-point drift. A further growth needs
  the descriptor cut of plan section 4.2.7 or a new outline, and a new
  outline at 54% (42,834 um2) would exceed the locked die area of 41,294 um2.
- Mutant survivors: two from release 1.0.1 that no test at the ports can
  catch, and three on the release 2 array. The `step_swap` mutant is
  caught by `make test-array` only. `u_array_v.mid_valid` and the
  control's `launch` for `sel_offset` are proved to change no output of
  `transform_array` by `make prove-mutants` (SBY, abc pdr), which
  `make prove-mutants-faults` sees fail on a nearby mutant; the second
  changes the ports of `array_control` itself, so its proof stands on the
  module above. The sign-off still counts both as survivors.
- DRC: four draws, the record run's default seed and seeds 3, 8 and 17,
  judged 261 of the 442 windows of the release 2.3 layout (59.0%) with 0
  markers, under the 90% goal. The ten draws of release 2.2 judged a
  layout that has since changed
  ([DRC windows over several draws](runs/drc_coverage.rst), section 6).
- The 4x4 loop is 34 cycles with no complete row of a later unit held.
  When the next unit's complete rows are already held, they share the
  horizontal array with the 4x4 unit's row pass, and the hang bench printed
  loops of 39 to 91 cycles; the bound leaves such contention out, and
  these loops are not bounded by a test.
- The equivalence fault case of `make check-equiv-faults` ends as no
  answer at the tool's 1,200 s budget, not as a counterexample, so a real
  fault in CI would take about 20 minutes to fail. The CI proof covers
  `scan_en` and `scan_mode` at 0 only, and the macros at their pins.
- Hold cells at the macro inputs are 771, although every macro has its
  planned lead at SS; the FF leads average 11.3 to 29.4 ps per macro. Choosing the branch by
  the FF lead was not tried.
- Every figure through the memories (timing into and out of them, power,
  IR drop, the memory arcs of the Liberty models) rests on their
  typical-only views and is an estimate. The GDS holds the memories as
  abstracts.
- The sign-off's RTL-to-netlist comparison is not a full proof: 1,749 of
  21,355 registers' next states rest on 64 random runs of 20,000 cycles.
- The RTL reader holds 12.1 GB. Read alone, `array_control` took 3.4 GB
  and the dequantizer 3.6 GB in release 2.2, for packed tables and
  divisions that were left as they are.

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named in
[the tools notes](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the CI test: lock, design and bench checks, synthesis, the flow through placement, the clock tree and the scan order, the early sign-off, the floorplan and scan check with its fault cases, and the equivalence tool's proof of the scan-order netlist, the last of the CI flow, against the RTL, with `scan_en` and `scan_mode` held at 0 and `scan_out` left out |
| `make test` | the testbench runs on the RTL |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make signoff` | every stage to GDS, ECO stage included, then the sign-off command and the project's own checks with their fault cases |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and one stand-alone SDC per mode, with their checks |
| `make kit KIT=FOLDER` | the SLVT-free technology set-up, written into a folder that another block names |
| `make vt-report` | instances per Vt class of the synthesized, placed and final netlists |
| `make units`, `make worst-paths` | units against their planned regions, and the worst paths by class |
| `make test-array`, `make test-array-stores` | the transform array's unit tests and its store benches |
| `make test-width-mix` | the width mix bench, an extra bench of the block that the sign-off's bench, coverage and mutant checks also run |
| `make test-hangs` | the hang bench, also an extra bench of the sign-off: mode changes and configuration resets at each offset from a start on the other port, `resid_in` paused inside the next unit's rows, and mixed random runs (`HANGS_RTL` may name another copy of the RTL) |
| `make equiv-synth`, `make check-equiv-faults` | the synthesized netlist alone against the RTL, and a copy of the scan-order layout with the D inputs of two output flops swapped, which must fail the proof and be named (about 20 minutes) |
| `make trial-synth TRIAL_TOP=MODULE` | one unit synthesized alone, with its count by part (`TRIAL_LEVELS`) and a limit (`TRIAL_LIMIT`) |
| `make buffer-causes` | the layout's buffers and inverters of every stage, by cause |
| `make prove-mutants`, `make prove-mutants-faults` | proofs that two array mutants change no output of `transform_array`, and the same proofs on two mutants that must fail |
| `make scan-wire`, `make port-paths` | the scan chains' wire on the routed block, and the coefficient port paths with their slack and wire delay |
| `make quant-paths` | the paths between the quantizers and their neighbours, with their slack and wire delay |
| `make setup-causes` | setup paths that fail behind the tree before its repair, split into skew, wire and cell delay by class |
| `make macro-leads` | each macro's clock lead on its input registers at SS and FF, and its hold cells (after `make buffer-causes`) |
| `make floorplan-picture` | the floorplan pictures of the README |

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
`check-units-faults`, `check-worst-paths-faults` and `check-equiv-faults`
remain as make targets outside the sign-off.

`make signoff` took 99 minutes on 15 cores and 47 GB in the record run of
release 2.3 (commit 53b5ee5), with the sign-off command at 6 jobs, and the
memory in use peaked at 38.7 GB, with the RTL reader at 12.1 GB
([Sign-off run with --record of commit 53b5ee5](runs/signoff_record_2_3.rst)).
In the record run of release 2.1 the reader held 30 GB, and at 8 jobs it
was killed once for lack of memory
([Sign-off run with --record of commit 9739149](runs/signoff_record_2_1.rst)).
The sign-off still runs best with nothing else of size on the machine.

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
