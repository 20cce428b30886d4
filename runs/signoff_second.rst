.. ==========================================================================
.. signoff_second.rst   Full sign-off on the final power grid
.. ==========================================================================

=====================================
Full sign-off on the final power grid
=====================================

``make signoff SIGNOFF_ARGS=--record`` was run twice from a clean export,
beside the locked limits, after the denser power grid of the first sign-off
record. The RTL of both runs is the frozen RTL of commit 3e9abc2.

1 Run of commit b84dd71
=======================

The first run rebuilt the block to GDS and passed every check it finished,
with one failure::

  FAIL  drc          3 of 4 items passed, 1300 s
          fail rule/M7.W.2: 45 of 'Max. horizontal width of M7 : 640nm' at
          (203.58, 80.58) in argon_tq, (208.98, 81.08) in argon_tq, ...

The M7 straps of the denser grid were 1.2 um wide, and the rules allow
horizontal M7 at most 0.64 um wide. Only power and drop had been checked on
that grid. The straps went back to 0.544 um, at 5.4 um in place of 10.8 um,
so that M7 keeps about the same share of metal (commit e9551cf). The run
was then stopped by the machine's memory while a second run started, after
its timing checks had passed and before drop, routing and the record were
judged, so it gave no verdict.

2 Run of commit 8680261
=======================

The second run, of the grid with narrow M7 straps, passed 27 checks and
failed two::

  ERROR rtl      0 of 1 items passed, 524 s
          error run: read_slang: yosys exited with -9: no output
  FAIL  record   0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row argon_tq:record: remove the row
          note: 19 figures were written to runs/signoff.csv, not compared

The RTL check's reader was killed for memory while the two runs overlapped,
as in the first sign-off record. The record check failed only because the
pending list still held its row, and the run wrote runs/signoff.csv. The
row is removed. The project's own checks all passed.

The main figures of the run are given in the following table, beside the
first sign-off record.

=============================  ==============  ==============
Figure                         a5d4d1b         8680261
=============================  ==============  ==============
setup slack, func SS           +39.2 ps        +42.3 ps
hold slack, worst              +9.1 ps         +8.0 ps
worst rail drop                10.6%           1.79%
power at the workload          115.6 mW        115.7 mW
DRC markers judged             0               0
router violations              0               0
placed cells                   132,179         132,010
cell area                      20,023 um2      20,019 um2
``clk`` insertion, SS          286.8-322.9 ps  291.0-327.9 ps
``clk`` skew, SS               36.1 ps         36.8 ps
=============================  ==============  ==============

The worst hold slack is the forwarded clock at ``clk_cfg_out`` in mode
``shift`` at FF. The worst drop is at the clock buffer beside bank 1 of the
inverse buffer (12.5 mV on VDD, 11.1 mV on VSS).

3 Sign-off of the same build
============================

The sign-off command was run again on the build of the second run, with the
pending row removed and eight cores (``-j 8``) so that the checks that run
side by side fit in memory. It took 64 minutes and ended in::

  PASS  rtl          7 of 7 items passed, 3278 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS argon_tq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the second run. ``make signoff`` now passes
eight cores to the sign-off command.

4 Clean run of commit 5bc5df7
=============================

``make signoff`` on a clean export of commit 5bc5df7, which changes only
documents, the sign-off settings of the run and the hand-off target after
8680261, rebuilt the same layout and ended in::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS argon_tq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: the sign-off command and the project's checks passed

It took 78 minutes, and every project check passed with the figures of the
second run.

5 Unchecked
===========

The DRC deck ran on 89 of the die's 442 windows, the sign-off command's
default draw. A second draw on the same layout (``--only drc --seed 2``)
also passed, with no marker beyond a stock block's; the other windows were
not checked. The memories are black boxes with a typical timing view only,
so every figure that rests on them is an estimate.
