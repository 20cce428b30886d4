.. ==========================================================================
.. signoff_first.rst   First full sign-off run of the routed block
.. ==========================================================================

==================================
First full sign-off of the block
==================================

``make signoff`` was run on a clean export of commit a5d4d1b, beside the
locked limits, at the default thread count: synthesis, floorplan, grid,
scan, placement, clock tree, routing, GDS, then the sign-off command and the
project's own checks. It took 57 minutes, of which the sign-off command took
about 48.

1 Result
========

The sign-off command ended in SIGNOFF FAIL with these lines:

::

  ERROR rtl      0 of 1 items passed, 687 s
          error run: read_slang: yosys exited with -9: no output
  FAIL  gatesim  0 of 22 items passed, 1351 s
          fail synth/test=workload: fails from ones: %Error: fakeregfile_128x64.sv:30:
          Assertion failed ... read and write of address 127 on one edge
  FAIL  ir       0 of 2 items passed, 1777 s
          fail drop/VDD: 10.625 % (at most 2), 74.4 mV at u_tbuf_inv.u_bank1.u_ram
          fail drop/VSS: 6.841 % (at most 2), 47.9 mV at u_tbuf_inv.u_bank3.u_ram
  ERROR record   0 of 1 items passed
          error run: runs/signoff.csv has no row for argon_tq

Every other check passed, among them slack (48 of 48 items: setup +39.2 ps
at SS in func, hold +9.1 ps at FF in shift), electrical, clocks, drc (no
marker beyond a stock block's), lvs, routing (no router violation), mutants
and coverage. The project's checks all passed: all eight scan chains
shifted without a mismatch (2,374 or 2,375 flops each), the four-state reset
check saw no unknown control output from edge 7 on, and insertion delay at
SS was at most 322.9 ps on ``clk`` and 310.3 ps on ``clk_cfg`` with 36.1 ps
of skew.

2 Diagnosis and fixes
=====================

**gatesim.** From the all-ones start the enable registers in front of every
bank hold 1 on the first edge, before any reset acts, so the register-file
model saw a read and a write of address 127 and its assertion stopped every
run. The model now returns unknown data on a collision without an error of
its own; unknown data still reaches the scoreboard.

**ir.** The drop was spread over the whole die, 18 to 45 mV away from the
memories and up to 74 mV at the banks, because the M8 and M9 mesh (1.6 um
straps at a pitch of 21.6 um, about 7% of each layer per rail) was the only
path from the feed points at the die edge to the middle of the block. With
115.6 mW, 86.9 mW of it in the memories, such a mesh drops several percent
along half the die height. The mesh pitch went to 5.4 um, four times as
dense, with the widest strap that the kit's spacing rule for long wires
allows, and the M7 straps to 1.2 um at 10.8 um. The maximum width of 2 um on
M8 and M9 and the spacing of 1 um for long wires bound the straps.

**rtl.** The check's Verilog reader was killed while the machine also ran the
other checks; it is run again on its own.

**record.** runs/signoff.csv is written by a run with ``--record`` once the
figures settle.

3 After the fixes
=================

With the model fix alone, ``signoff run --only power,ir,gatesim,rtl`` on the
same layout gave gatesim 22 of 22 items passed. The drop on the old grid was
10.57% on VDD and 6.81% on VSS with the feed points of the current outline,
which confirms that the mesh, not the feed points, sets it.

The denser mesh of commit 320d76a was built to GDS from the same RTL, with
no router violation, and ``signoff run --only power,ir`` gave::

  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 2.0563 % (at most 2), 14.4 mV at u_tbuf_fwd.u_bank0.u_ram (110.29, 143.952)

The remaining drop peaked at the banks, which carry most of the estimated
power. Commit 6ac54a6 also halves the pitch of the M5 straps over each memory,
to 1.08 um; built to GDS again (no router violation, setup +27.4 ps in the
flow's own timing), signoff run --only power,ir then passed both rails::

  PASS  ir           2 of 2 items passed
  figures: ir_drop_pct=1.811, ir_drop_mv=12.68, power_mw=115.7

=====================  ==========  ==========  ==========
Rail drop              a5d4d1b     320d76a     6ac54a6
=====================  ==========  ==========  ==========
worst rail             10.6%       2.06%       1.81%
=====================  ==========  ==========  ==========

The whole sign-off has not been run again on this grid.
