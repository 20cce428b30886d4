.. ==========================================================================
.. signoff_release.rst   Release sign-off run of commit 2d3e745
.. ==========================================================================

======================================
Release sign-off run of commit 2d3e745
======================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean export of commit
2d3e745, beside the locked limits, on an empty build folder. It rebuilt the
technology set-up and the block from RTL to GDS with the ECO stage, then ran
the sign-off command under its release bars at 8 cores (74 minutes) and the
project's own checks with their fault cases.

1 Verdict
=========

The sign-off command ended in::

  FAIL  record       19 of 20 items passed, 0 s
          fail measured: 1 recorded figures were not measured: decode_rate_at_least_1_5
  SIGNOFF FAIL argon_tq (not signed off): 29 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels

Every check that judges the block passed, ``faults`` among them (8 of 8
planted faults caught, 73 s). The one failure is the record: runs/signoff.csv
was written by the run of commit 8680261 and still holds the figure of the
project goal ``decode_rate_at_least_1_5``, which was removed when the
locked limits gained a lower bound of 1.5 on the decode rate. The measured
figures all lie within the record. A first start with ``--record`` and
``--release`` together was refused by the command, which compares a release
with the record and writes the record only in a run of its own. A run with
``--only bench,goals --record`` renewed the bench figures and left the stale
row in place. The miss stands in the pending list, and a full run with
``--record`` on the current configuration is the next step.

The project's checks all passed (``checks exit 0``)::

  check_clocks: PASS
  check_vt_count: PASS build/impl/layout/final.v, 38853 LVT and 100757 RVT instances, no SLVT
  check_utilization: PASS
  scan_tb: chain 0   2374 flops    22 inverters   2377 bits checked  0 mismatches
  check-scan: PASS
  reset_tb: 1280 samples from edge 7 to edge 46, 0 unknown
  check_floorplan: PASS placed targets on build/impl/layout/placed.def
  vt_report: PASS no SLVT instance in synthesized, placed, final
  check-floorplan-faults: the check failed on each planted fault

2 Layout
========

The routed DEF of this build is byte-identical to the one signed off at
commits 8680261 and 5bc5df7, and to the one on which the further DRC draws
ran. The ECO stage found nothing to repair at its hold margin of 6 ps and
wrote the routed database unchanged. Its log::

  eco: before 0 slew, 0 capacitance and 0 fanout violations
  eco: 0 cells added, 0 resized, 0 moved
  eco: no cell needed repair, so the routed database is written unchanged

3 Figures
=========

The sign-off figures of this run are given in the next table.

=============================  ==========================
Figure                         Value
=============================  ==========================
setup, func SS                 +42.3 ps
hold, shift FF                 +8.0 ps (``clk_cfg_out``)
hold, func FF                  +12.5 ps
IR drop                        1.79% VDD
synthesized cells              118,076
placed cells                   132,010
die area                       41,816 um2
utilization at floorplan       53.96%
router violations              0
DRC markers, release draw      0 (89 of 442 windows)
power at the workload          115.7 mW, 86.9 mW in the memories
coverage, lines and branches   99.7%, 99.5%
mutants caught                 93.3%, control 100%
=============================  ==========================

4 Views
=======

``make views`` ran on the release build afterwards and passed its checks::

  compare_sdc: PASS, 6 pairs within 1 ps, no message, same constraints
  check_lef: PASS, size, 500 pins, obstructions on M1,M2,M3,M4,M5,M6,M7 and supply pins at every feed point
  compare_models: PASS, 485 ports, no model figure below the block's by more than 5 ps, 106 above it by more

5 Unchecked
===========

The release run judged the DRC deck on its own draw of 89 windows. With the
eleven further draws, 371 of the 442 windows were judged (83.9%), and the
rest are listed as not checked in the DRC coverage record. The memories'
figures rest on typical-only views and are estimates.
