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
their east (the release build of commit 556c07d, whose picture equals
the one of commit 8680261 byte for byte).

## Release 1.0

Release 1.0 is commit 556c07d. It is signed off: the sign-off command,
run once under its release bars on that commit's tree, ended in **SIGNOFF
PASS** with 30 checks passed, `faults` (8 of 8 planted faults caught) and
`record` among them. The build it judged was made from empty by `make
signoff SIGNOFF_ARGS=--record` on a clean export of commit 15d7a95, which
ended in SIGNOFF PASS with every project check passed: scan shift through
all eight chains, the four-state reset check, insertion delay, skew, the Vt
count and report, utilization, the floorplan check and their fault cases.
Commit 556c07d adds only the record that run wrote. `make views` on the
same build wrote every hand-off view and passed its checks: the
stand-alone SDC of each mode within 0.44 ps of the block's own
constraints, the LEF against the die, pins and feed points, and the
Liberty models against the block's port timing. Later commits change only
documents and run records. No tag was made. The release notes are the
[Argon-TQ 1.0 release notes](doc/release.rst), and the run records are the
[Sign-off run with --record of commit 15d7a95](runs/signoff_record.rst) and
[Release sign-off run of commit 556c07d](runs/signoff_release.rst).

The routed DEF is byte-identical to the one signed off at commits 8680261
and 5bc5df7. The ECO stage found nothing to repair on it. The figures
below come from the release run, and equal those of the record run; the
clock and Vt figures come from the project's checks in the record run.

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
- Two mutants survive that no test at the ports can catch.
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

`make signoff` took 84 minutes on 15 cores in the record run of 15d7a95. Its RTL check alone needs
about 22 GB, so it must run with nothing else on a 48 GB machine.

The specification is the [Argon-TQ interface specification](doc/interface.rst), the plan
with floorplan and clocking in the [Argon-TQ architecture plan](doc/plan.rst), the review
table in the [Argon-TQ design review](doc/design_review.rst), and the runs in
[Argon-TQ runs](runs/README.rst).
