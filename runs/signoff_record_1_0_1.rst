.. ==========================================================================
.. signoff_record_1_0_1.rst   Sign-off run with --record of commit 99484aa
.. ==========================================================================

================================================
Sign-off run with ``--record`` of commit 99484aa
================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
99484aa with an empty build folder, under ``scripts/proc_sample.py`` at a
two-second interval. Commit 99484aa is release 1.0 with the sign-off
command's time limits tripled (``patience = 3``), the two scripts that
measure run times, and no change to the design. The run rebuilt the
technology set-up and the block from RTL to GDS, ECO stage included, and
then ran the sign-off command at 8 jobs and the project's own checks with
their fault cases.

1 Verdict
=========

The sign-off command ended in::

  PASS  rtl          7 of 7 items passed, 3538 s
  PASS  routing      6 of 6 items passed, 4199 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       8 of 8 items passed, 69 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS argon_tq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record it wrote equals the committed ``runs/signoff.csv`` byte for
byte, so no commit was needed for it. The project's checks all passed, and
each fault case failed as planned (``signoff: the sign-off command and the
project's checks passed``)::

  check_vt_count: PASS build/impl/layout/final.v, 38853 LVT and 100757 RVT instances, no SLVT
  cells 118076 um2 18425.9, macros 10 um2 3651.6, core um2 40912.5, utilization 53.96%
  scan_tb: chain 7   2375 flops    22 inverters   2376 bits checked  0 mismatches
  reset_tb: 1280 samples from edge 7 to edge 46, 0 unknown
  vt_report: PASS no SLVT instance in synthesized, placed, final
  check-backend-faults: each check failed on its planted fault
  check-floorplan-faults: the check failed on each planted fault

2 Layout and figures
====================

The routed DEF of this build is byte-identical to release 1.0's, and so
are the layout picture and the clock report at SS. The ECO stage found
nothing to repair, as before. Every figure of the sign-off command equals
release 1.0's: setup +42.3 ps, hold +8.0 ps (shift, FF, ``clk_cfg_out``),
118,076 synthesized cells, 41,816 um2 die, 115.7 mW, decode rate 1.514,
array occupancy 677 and loop 34.

3 Time and memory
=================

The whole ``make signoff`` took 4,935 s (82 minutes) on this machine
(15 cores, 47 GB): 9 minutes for the back end, 72 minutes for the
sign-off command and under two minutes for the project's checks. The
memory in use on the machine peaked at 45.8 GB in minute 16, eight minutes
into the sign-off command, while its RTL reader held 22 GB.
That figure includes other work that ran beside the sign-off: a layout
run of up to 6.3 GB and unit-test simulations and trial syntheses of up to
4 GB, so the sign-off alone needs about 40 GB. The slowest runs against
their limits at ``patience = 3`` were as follows.

====================================  ==========  ===========
Run                                   Wall time   Time limit
====================================  ==========  ===========
timing audit, func at SS              1,257 s     not printed
RTL reader of the ``rtl`` check       699 s       2,700 s
gate-level ``rates``, synthesized     504 s       3,600 s
gate-level ``rates``, final           249 s       3,600 s
====================================  ==========  ===========

The sampler listed the RTL reader under the bracketed name that it showed
while it exited, so ``tool_times.py`` did not match it to its command
file; its time was read from the sampler's own list. The sampler now keeps
the last full command line.
