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
their east (commit a5d4d1b).

## Targets and results

The figures come from `make signoff` run on a clean export of commit
a5d4d1b (sign-off command and the project's own checks), except where a row
names another run. Timing is at SS (0.63 V, 100 C) with 5% derate, 10% on the
memories, and at FF for hold. The memories have a typical view only, so every
figure that rests on them is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `clk` 1.111 ns | slack >= 0 | +39.2 ps (func, SS) | sign-off `slack`, 48 of 48 items |
| Hold, SS and FF | slack >= 0 | +9.1 ps (shift, FF) | sign-off `slack` |
| `clk` insertion delay | <= 350 ps | 286.8 to 322.9 ps (SS) | project clock check |
| `clk_cfg` insertion delay | <= 420 ps | 302.8 to 310.3 ps (SS) | project clock check |
| Skew within each clock | <= 80 ps | 36.1 ps `clk`, 7.5 ps `clk_cfg` (SS) | project clock check |
| Vt mix | no SLVT | 0 SLVT; 37,932 LVT, 101,847 RVT | project Vt count, sign-off `corners` |
| Outline | 1.6:1, 54% at floorplan | 258.55 x 161.73 um die, 54.0% | project utilization check |
| Signal layers | M1 to M7 | M2 to M7 used, 0 router violations | sign-off `routing` |
| Static IR drop | <= 2% per rail | 1.81% worst rail (10.6% at a5d4d1b) | sign-off `power,ir` on the grid of commit 6ac54a6 |
| 4x4 encode loop | <= 34 cycles | 34 | testbench `loop` |
| 32x32 DCT-II array occupancy | <= 700 cycles at 16 multipliers | 677 | testbench `workload` |
| Decode rate, 32x32 DCT-II | about 1.5 samples/cycle | 1.514 | testbench `workload` |
| Placed cells | about 48,000 | 118,076 synthesized, 132,179 placed (open) | sign-off `size`, `placement` |
| Power at the workload | (no target) | 115.6 mW, 86.9 mW of it in the memories | sign-off `power` |


## State

The block is **not signed off**. The sign-off run of commit a5d4d1b passed
lock, design, bench, coverage, mutants, size, structure, crossings, equiv,
placement, macros, grid, routing, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions and goals. The project's own
checks passed: scan shift through all eight chains, the four-state reset
check, insertion delay, skew, Vt count, utilization and the floorplan check.
The open items, each listed with its figure in
[signoff/pending](signoff/pending), are:

- Static IR drop failed in the run of a5d4d1b (10.6% on VDD, 6.8% on VSS),
  because the M8 and M9 mesh was far too sparse for a supply fed only at the
  M9 strap ends on the block edges. With a four times denser mesh and a
  denser grid over the memories (commit 6ac54a6) it is 1.81% on the worst rail,
  measured by `signoff run --only power,ir` on a layout of that grid; the
  whole sign-off has not yet been run again on it
  ([runs/signoff_first.rst](runs/signoff_first.rst)).
- Gate-level runs failed from the all-ones start on the memory model's
  collision assertion, before reset; with the model fixed, a rerun of
  `gatesim` on the same layout passed 22 of 22 items, and `rtl`, whose
  reader had been killed while it shared the machine, passed 7 of 7 when run
  again.
- The size: about 2.4 times the planned 48,000 cells, set by the transform
  arrays' operand selection and result reordering
  ([runs/synth_first.rst](runs/synth_first.rst)).
- runs/signoff.csv is not yet recorded.

RTL freeze is not declared yet.

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the CI test: lock, design and bench checks, synthesis, the flow through global placement, the early sign-off, the floorplan check and equivalence |
| `make test` | the testbench runs on the RTL |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make signoff` | every stage to GDS, then the sign-off command and the project's own checks |

The specification is in [doc/interface.rst](doc/interface.rst), the plan
with floorplan and clocking in [doc/plan.rst](doc/plan.rst), the review
table in [doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/](runs/README.rst).
