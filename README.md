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

The routed block, 258.55 x 161.73 um, with the eight transpose banks in two
rows against the north and south edges and the two scaling-list memories to
their east (the release build of commit 99484aa, whose picture equals
those of commits 556c07d and 8680261 byte for byte).

## Release 1.0.1

Release 1.0.1 is commit 99484aa, and it is signed off. It is release 1.0
with the sign-off command's time limits set from measured run times, so
that the sign-off reproduces on another machine of the same kind; the
design is unchanged. A clean `make signoff` of release 1.0 on a second
machine had failed on two time-outs, the RTL reader of the `rtl` check
and three gate-level `rates` runs, because that machine runs them about
2.1 times slower. The sign-off configuration now sets `patience = 3`,
which triples every tool's time limit; the measured times, what runs side
by side and the reason for the factor are in
[Tool run times in a full sign-off](runs/tool_times.rst).

`make signoff SIGNOFF_ARGS=--record` ran from a clean checkout of commit
99484aa with an empty build folder and ended in **SIGNOFF PASS**, with
every project check and fault case passed, and the record it wrote equals
the committed one. It took 82 minutes on this machine (15 cores, 47 GB).
The sign-off command, run once under its release bars on that commit's
tree and build, ended in **SIGNOFF PASS** with 30 checks passed, `faults`
(8 of 8) and `record` (20 of 20) among them. A first start of that run
was stopped after its RTL reader was killed for lack of memory, with a
layout run of other work beside it; the second start ran alone through its
first 20 minutes. The routed DEF is byte-identical to release 1.0's, and
every figure below is unchanged. The records are
[Sign-off run with --record of commit 99484aa](runs/signoff_record_1_0_1.rst)
and [Release sign-off run of commit 99484aa](runs/signoff_release_1_0_1.rst),
and the release notes are the [Argon-TQ release notes](doc/release.rst).
No tag was made.

## Release 1.0

Release 1.0 is commit 556c07d, and it rebuilds from that commit with `make
signoff`. Its sign-off passed on this machine with the command's default
time limits. `make views` on the same build wrote every hand-off view and
passed its checks: the stand-alone SDC of each mode within 0.44 ps of the
block's own constraints, the LEF against the die, pins and feed points,
and the Liberty models against the block's port timing.

## Release 2, in progress

The commits after release 1.0.1 carry release 2, an area recovery of the
same block with the same function, ports, registers, clocks, modes,
memories and targets. The block at the head of main is therefore not the
signed-off one: it passes the testbench, the unit tests and the CI test,
with its netlist proved equal to its RTL, but it is not yet routed or
signed off. Release 1.0.1 rebuilds from its own commit (`git checkout 99484aa`, then `make
signoff`).

- The transform array is rebuilt to the reviewed plan (sections 2.4 and
  4.2 of the [Argon-TQ architecture plan](doc/plan.rst), review findings
  R12 to R49 in section 3 of the [Argon-TQ design review](doc/design_review.rst)):
  line files written in read order, an output store with reservation in
  line order, and even-part rings replace the line store, result ring and
  drain. `make test-array` (six unit-test runs), `make test-array-stores`
  and all 12 testbench runs pass: loop 34 cycles, 32x32 array occupancy
  672, decode rate 1.524, and no shape slower than release 1.0.
- Size, from [Trial synthesis by unit and by part](runs/synth_trial.rst):
  one array 42,024 cells in trial synthesis (release 1.0: 45,704; budget
  36,000), and the block 114,169 synthesized cells (release 1.0: 118,076;
  budget 100,000). Both budgets are missed, and the pending list gives
  what holds them.
- Layout buffers, from [Layout buffers and inverters by cause](runs/layout_buffers.rst):
  release 1.0's layout adds 13,626 buffers and inverters. Clocking the
  macros 36 to 57 ps early cut the hold cells at the macro inputs from
  1,049 to 314 on the release 1.0 design and is now in the clock tree
  script.
- Open: four mutants that survive on the new array (listed in the
  pending list), the second RTL freeze, the new outline, layout,
  sign-off, views and the release run of release 2.

## Targets and results

The figures below are those of release 1.0.1 (commit 99484aa) and come
from its release run; the clock and Vt figures come from the project's
checks in its record run. The routed DEF is byte-identical to the ones
signed off at commits 8680261, 5bc5df7 and 556c07d, so release 1.0 has the
same figures. The ECO stage found nothing to repair on it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `clk` 1.111 ns | slack >= 0 | +42.3 ps (func, SS) | sign-off `slack`, 48 of 48 items |
| Hold, SS, TT and FF | slack >= 0 | +8.0 ps (shift, FF, at `clk_cfg_out`); +12.5 ps in func | sign-off `slack` |
| `clk` insertion delay | <= 350 ps | 291.0 to 327.9 ps (SS) | project clock check |
| `clk_cfg` insertion delay | <= 420 ps | 305.8 to 313.2 ps (SS) | project clock check |
| Skew within each clock | <= 80 ps | 36.8 ps `clk`, 7.5 ps `clk_cfg` (SS) | project clock check |
| Vt mix | no SLVT | 0 SLVT; 38,853 LVT, 100,757 RVT in the final netlist | project Vt report, sign-off `corners` |
| Outline | 1.6:1, 54% at floorplan | 258.552 x 161.73 um die (41,816 um2), 53.96% | project utilization check, sign-off goal `die_area_um2` |
| Signal layers | M1 to M7 | M2 to M7 used, 0 router violations | sign-off `routing` |
| DRC | clean | 0 markers on the release draw and 17 further draws, 400 of 442 windows (90.5%) | sign-off `drc`, `--seed` draws |
| LVS | clean | 7 of 7 items | sign-off `lvs` |
| Static IR drop | <= 2% per rail | 1.79% VDD, 1.58% VSS | sign-off `ir` |
| 4x4 encode loop | <= 34 cycles | 34 | testbench `loop` on the RTL, bench on both netlists |
| 32x32 DCT-II array occupancy | <= 700 cycles at 16 multipliers | 677 | testbench `workload` |
| Decode rate, 32x32 DCT-II | about 1.5 samples/cycle | 1.514 | testbench `workload`, locked goal |
| Coverage, lines and branches | >= 90% | 99.7% lines, 99.5% branches | sign-off `coverage` |
| Placed cells | about 48,000 | 118,076 synthesized, 132,010 placed (open) | sign-off `size`, `placement` |
| Power at the workload | (no target) | 115.7 mW, 86.9 mW of it in the memories (estimate) | sign-off `power` |

Timing is at SS (0.63 V, 100 C) with 5% derate, 10% on the memories, and at
FF for hold. The memories have a typical view only, so every figure that
rests on them is an estimate. The block is one flat level, so the sign-off
timing is flat.

## Open and unchecked

The two open items, the size and the mutant survivors, stand in
[the pending list](signoff/pending) with their figures. The others are
checks not made in full, or figures that rest on estimates.

- The size: 132,010 placed cells against the specification's estimate of
  about 48,000. The corrected planned size at 16 multipliers is 118,000
  synthesized and 132,000 placed cells (section 1.2 of the
  [Argon-TQ architecture plan](doc/plan.rst)). The locked size bar passes it.
- Two mutants survive in release 1.0.1 that no test at the ports can catch.
- DRC: 42 of the 442 windows were judged by no draw and are not checked
  ([DRC windows over several draws](runs/drc_coverage.rst)).
- Every figure through the memories (timing into and out of them, power,
  IR drop, the memory arcs of the Liberty models) rests on their
  typical-only views and is an estimate. The GDS holds the memories as
  abstracts.
- The smallest hold margin is +8.0 ps at FF, at the forwarded clock
  `clk_cfg_out` in shift mode. The ECO stage does not move it, because its
  data is the clock itself.
- The sign-off's RTL-to-netlist comparison is not a full proof: 1,622 of
  its 58,550 compare points rest on 20,000 random cycles.
- The SDC sets no clock-path slew limit. The project's clock check reports
  the slew without judging it.

RTL freeze is at commit 3e9abc2, with the outline and `ARRAY_MULTIPLIERS` =
16 fixed in section 1.1 of the plan.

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

`make signoff` took 82 minutes on 15 cores and 47 GB in the record run of
commit 99484aa: 9 minutes for the back end, 72 for the sign-off command
and two for the project's checks. The memory in use peaked at 45.8 GB,
with about 6 GB of other work beside it, so the sign-off needs about
40 GB. Its RTL reader alone holds 22 GB, so it must run with nothing else
of size on a 48 GB machine: a layout run beside it got the reader killed
once.

The specification is the [Argon-TQ interface specification](doc/interface.rst), the plan
with floorplan and clocking in the [Argon-TQ architecture plan](doc/plan.rst), the review
table in the [Argon-TQ design review](doc/design_review.rst), and the runs in
[Argon-TQ runs](runs/README.rst).
