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

The routed block of release 2.2, 257.04 x 160.65 um, with the eight
transpose banks in two rows against the north and south edges and the two
scaling-list memories to their east (picture from the build of commit
1e166c1, whose routed DEF is byte for byte that of the layout run in
Release 2.2 layout runs, section 4).

## Release 2.2

Release 2.2 is not declared yet. Its layout is final in the flow of commit
8533beb, and commit 1e166c1 rebuilds it byte for byte, but its clean `make signoff SIGNOFF_ARGS=--record` and its
release run (`signoff run signoff/argon_tq.toml --release`) have not been
run; each needs the machine to itself for over two hours. Release 2.2
keeps the netlist of the second freeze (commit fe2ff99), the outline, the
locked testbench and every target of release 2.1, and changes the clock
tree, the repair, the constraints and the project's clock check
([Release 2.2 layout runs](runs/layout_r22.rst), plan sections 8 and 8.3
of the [Argon-TQ architecture plan](doc/plan.rst)):

- Macros fed from one branch share one BUFx24 feed, and a delay buffer
  takes a branch that falls one step early to the lead. Every macro now
  leads its input registers by 34 to 66 ps at SS (release 2.1: 3 ps for
  `u_tbuf_inv.u_bank2.u_ram`, whose branch carried four feed pins). The
  hold cells at the macro inputs rose from 516 to 617, since the FF leads
  are 14 to 33 ps.
- Setup repair sizes and swaps thresholds before any other move. The
  failing paths before repair are 94% cell delay, and setup repair adds 72
  cells against 1,671. The layout adds 4,655 buffers and inverters against
  6,109, and the block has 118,760 placed cells against 120,389.
- Both modes' constraints limit the clock-path slew of `clk` and
  `clk_cfg` to 60 ps, and so does the hand-off SDC. The clock check reads
  every pin of the tree at each corner and mode, and fails where a pin is
  over the limit, where a pin cannot be read and where the constraints set
  no limit. The BUFx12f macro buffers of release 2.1 drove the bank clock
  pins with 62.4 ps at SS; the BUFx24 now gives the worst pin 53.7 ps.
- `u_quant` and `u_dequant` are planned in the middle region, where they
  are placed, with their paths' slack as the reason (`make quant-paths`).
- The sign-off's RTL reader held 30 GB because of one variable
  part-select of the coefficient table, a packed constant of 65,536 bits.
  The table is now read through row copies. The synthesized netlist is
  byte-identical, the equivalence tool proves the new RTL equal to the
  frozen RTL through it, the locked testbench passes unchanged, and the
  reader peaks at 11.9 GB
  ([Memory of the rtl check's RTL reader](runs/rtl_reader_memory.rst)).
- Ten DRC draws on the release 2.2 layout judged 353 of the 442 windows
  (79.9%) with 0 markers
  ([DRC windows over several draws](runs/drc_coverage.rst), section 5).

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
The release notes are the [Argon-TQ release notes](doc/release.rst).

Release 2.0 is commit 211d906. To rebuild it, check out that commit and run
its own sign-off from an empty build folder (`git checkout 211d906`, then
`make signoff`); its records are
[Sign-off run with --record of commit ab75a0d](runs/signoff_record_2_0.rst)
and [Release sign-off run of commit 211d906](runs/signoff_release_2_0.rst).

## Targets and results

The release 2.2 figures come from the layout run of commit 8533beb's flow
(Release 2.2 layout runs, section 4): timing and the sign-off's clock
checks from `signoff run signoff/argon_tq.toml --only
slack,electrical,clocks` on its build, which passed all three, and the
rest from the project's checks and DRC draws on the same build. The checks
marked "record run" have not run on release 2.2. The release 2.1 figures
come from its record run (commit 9739149), the clock and Vt figures from
the project's checks in that run.

| Target | Specification | Release 2.2 | Release 2.1 | Source |
|---|---|---|---|---|
| Setup, `clk` 1.111 ns | slack >= 0 | +30.4 ps (func, SS) | +41.0 ps | sign-off `slack`, 48 of 48 items |
| Hold, SS, TT and FF | slack >= 0 | +11.7 ps (FF) | +12.1 ps (FF) | sign-off `slack` |
| `clk` insertion delay | <= 350 ps | 253.0 to 325.4 ps (SS) | 255.6 to 326.9 ps | project clock check |
| `clk_cfg` insertion delay | <= 420 ps | 314.2 to 317.1 ps (SS) | 302.3 to 311.7 ps | project clock check |
| Skew within each clock | <= 80 ps | 72.4 ps `clk`, 2.8 ps `clk_cfg` (SS) | 71.3 ps, 9.4 ps | project clock check |
| Clock-path slew, every tree pin | <= 60 ps at every corner (release 2.2) | 53.7 ps (SS) | 62.4 ps at SS, then unlimited | project clock check |
| Macro clock lead on input registers | about 50 ps, at least 30 ps at SS (release 2.2) | 33.7 to 65.8 ps | 3.1 to 50.3 ps | `make macro-leads` |
| Vt mix | no SLVT | 0 SLVT; 34,010 LVT, 92,302 RVT in the final netlist | 0 SLVT; 31,449 LVT, 96,492 RVT | project Vt report |
| Outline | 1.6:1, 54% at floorplan | 257.040 x 160.65 um die (41,293 um2), 53.98% | the same | project utilization check |
| Signal layers | M1 to M7 | M2 to M7 used, 0 router violations | the same | router; sign-off `routing` in the record run |
| DRC | clean | 0 markers in 353 of 442 windows (79.9%, goal 90%, open) | 0 markers in 89 of 442 windows (20.1%) | sign-off `drc`, `--seed` draws |
| LVS | clean | record run | 7 of 7 items | sign-off `lvs` |
| Static IR drop | <= 2% per rail | record run | 1.89% VDD, 1.79% VSS | sign-off `ir` |
| 4x4 encode loop | <= 34 cycles | 34 | 34 | testbench `loop` on the RTL |
| 32x32 DCT-II array occupancy | <= 700 cycles at 16 multipliers | 672 | 672 | testbench `workload` |
| Decode rate, 32x32 DCT-II | about 1.5 samples/cycle | 1.524 | 1.524 | testbench `workload`, locked goal |
| Coverage, lines and branches | >= 90% | record run | 99.8% lines, 99.3% branches | sign-off `coverage` |
| Placed cells | about 48,000 | 114,159 synthesized, 118,760 placed (open) | 114,159 synthesized, 120,389 placed | sign-off `size` on the same netlist; final netlist less its 7,552 taps |
| Hold cells on scan paths | at most 1,000 | 572 | 551 | `make buffer-causes` |
| Cells added by setup repair | at most about 500 (release 2.2) | 72 | 1,671 | `make buffer-causes` |
| Cells added to `scan_en` by repair | none | 0 | 0 | `make buffer-causes` |
| Power at the workload | (no target) | record run | 116.1 mW (estimate) | sign-off `power` |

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

- Release 2.2 is not signed off: its record run and its release run have
  not been run, so the LVS, IR, coverage, mutant, equivalence, gate-level,
  RTL and routing checks and the memory peak have no release 2.2 figure.
- The size: 118,760 placed cells in the release 2.2 layout run against the
  specification's estimate of about 48,000. Release 2 misses its own
  budgets too: one array is 42,024 cells in trial synthesis against 36,000,
  and the block 114,169 against 100,000
  ([Trial synthesis by unit and by part](runs/synth_trial.rst)). The
  pending list gives what holds them.
- Mutant survivors: two from release 1.0.1 that no test at the ports can
  catch, and four on the release 2 array. The fold's move is caught by the
  width mix bench and by `make test-array`, but an extra bench does not
  count at a release, and the `step_swap` mutant is caught by
  `make test-array` only. The other two, `u_array_v.mid_valid` and the
  control's `launch` for `sel_offset`, are proved to change no output of
  `transform_array` by `make prove-mutants` (SBY, abc pdr), which
  `make prove-mutants-faults` sees fail on a nearby mutant; the second
  changes the ports of `array_control` itself, so its proof stands on the
  module above. The sign-off still counts both as survivors. The mutant
  check has not run on the release 2.2 RTL, whose coefficient table reads
  its rows differently.
- DRC: ten draws judged 353 of the 442 windows of the release 2.2 layout
  (79.9%) with 0 markers, under the 90% goal. The 89 left lie mostly
  along the south and north edges, which the draws pick least
  ([DRC windows over several draws](runs/drc_coverage.rst), section 5).
- Hold cells at the macro inputs rose from 516 to 617 in release 2.2,
  although every macro now has its planned lead at SS; the FF leads are 14
  to 33 ps. Choosing the branch by the FF lead was not tried.
- Every figure through the memories (timing into and out of them, power,
  IR drop, the memory arcs of the Liberty models) rests on their
  typical-only views and is an estimate. The GDS holds the memories as
  abstracts.
- The sign-off's RTL-to-netlist comparison of release 2.1 was not a full
  proof: 1,721 of its 61,728 compare points rested on 20,000 random cycles.
- The RTL reader still holds 11.9 GB on the release 2.2 RTL. Read alone,
  `array_control` took 3.4 GB and the dequantizer 3.6 GB, for packed
  tables and divisions that were left as they are.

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
`check-units-faults` and `check-worst-paths-faults` remain as make targets
outside the sign-off.

`make signoff` took 126 minutes on 15 cores and 47 GB in the record run of
release 2.1 (commit 9739149), with the sign-off command at 6 jobs, and the
memory in use peaked at 45.8 GB. Its RTL reader then held 30 GB, and at 8
jobs it was killed once for lack of memory
([Sign-off run with --record of commit 9739149](runs/signoff_record_2_1.rst)).
On the release 2.2 RTL, whose coefficient table is read through row copies,
the same reader peaked at 11.9 GB in 429 s
([Memory of the rtl check's RTL reader](runs/rtl_reader_memory.rst)). The
sign-off still runs best with nothing else of size on the machine.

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
