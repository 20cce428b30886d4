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
their east (commit 8680261).

## Targets and results

The figures come from `make signoff` run on a clean export of commit
8680261 (the sign-off command and the project's own checks), except where a
row names another run. Timing is at SS (0.63 V, 100 C) with 5% derate, 10%
on the memories, and at FF for hold. The memories have a typical view only,
so every figure that rests on them is an estimate. The block is one flat
level, so the sign-off timing is flat.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `clk` 1.111 ns | slack >= 0 | +42.3 ps (func, SS) | sign-off `slack`, 48 of 48 items |
| Hold, SS, TT and FF | slack >= 0 | +8.0 ps (shift, FF, at `clk_cfg_out`); +12.5 ps in func | sign-off `slack` |
| `clk` insertion delay | <= 350 ps | 291.0 to 327.9 ps (SS) | project clock check |
| `clk_cfg` insertion delay | <= 420 ps | 305.8 to 313.2 ps (SS) | project clock check |
| Skew within each clock | <= 80 ps | 36.8 ps `clk`, 7.5 ps `clk_cfg` (SS) | project clock check |
| Vt mix | no SLVT | 0 SLVT; 38,853 LVT, 100,757 RVT | project Vt count, sign-off `corners` |
| Outline | 1.6:1, 54% at floorplan | 258.55 x 161.73 um die, 53.96% | project utilization check |
| Signal layers | M1 to M7 | M2 to M7 used, 0 router violations | sign-off `routing` |
| DRC | clean | 0 on the default draw of 89 of 442 windows, and 0 on a second draw | sign-off `drc`, `--seed 2` |
| Static IR drop | <= 2% per rail | 1.79% VDD, 1.58% VSS | sign-off `ir` |
| 4x4 encode loop | <= 34 cycles | 34 | testbench `loop` |
| 32x32 DCT-II array occupancy | <= 700 cycles at 16 multipliers | 677 | testbench `workload` |
| Decode rate, 32x32 DCT-II | about 1.5 samples/cycle | 1.514 | testbench `workload` |
| Coverage, lines and branches | >= 90% | 99.7% lines, 99.5% branches | sign-off `coverage` |
| Placed cells | about 48,000 | 118,076 synthesized, 132,010 placed (open) | sign-off `size`, `placement` |
| Power at the workload | (no target) | 115.7 mW, 86.9 mW of it in the memories | sign-off `power` |

## State

RTL freeze is declared at commit 3e9abc2, with the outline and
`ARRAY_MULTIPLIERS` = 16 fixed in section 1.1 of the
[plan](doc/plan.rst).

The block is **signed off**. `make signoff` on a clean export of commit
5bc5df7, which has the same RTL, flow and layout as 8680261, ended in
SIGNOFF PASS (29 checks passed in both modes, none failed, the figures
within the record) and `signoff: the sign-off command and the project's
checks passed`, in 78 minutes: scan shift through all eight chains, the
four-state reset check, insertion delay, skew, Vt count, utilization and
the floorplan check ([runs/signoff_second.rst](runs/signoff_second.rst)).

The open items, each listed in [signoff/pending](signoff/pending), are:

- The size: 132,010 placed cells against the planned 48,000, set by the
  transform arrays' line store, drain and result ring
  ([runs/synth_first.rst](runs/synth_first.rst)). The locked size bar of
  96,000 cells (144,000 synthesized) passes it.
- The locked decode-rate goal has no bound; the configuration adds one of
  1.5 samples per cycle, which passes at 1.514.
- Two mutants survive that no test at the ports can catch.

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
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |

`make signoff` took about 70 minutes on 15 cores. Its RTL check alone needs
about 22 GB, so it must run with nothing else on a 48 GB machine.

The specification is in [doc/interface.rst](doc/interface.rst), the plan
with floorplan and clocking in [doc/plan.rst](doc/plan.rst), the review
table in [doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/](runs/README.rst).
