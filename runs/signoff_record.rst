.. ==========================================================================
.. signoff_record.rst   Sign-off run with --record of commit 15d7a95
.. ==========================================================================

==============================================
Sign-off run with ``--record`` of commit 15d7a95
==============================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean export of commit
15d7a95 with an empty build folder. It rebuilt the technology set-up and the
block from RTL to GDS, ECO stage included, in 9 minutes. The sign-off
command then ran at 8 cores for 72 minutes, and the project's own checks
and their fault cases followed. The run wrote runs/signoff.csv, which
commit 556c07d holds. That commit changes nothing else, so its design
content is that of this run.

1 Verdict
=========

The sign-off command ended in::

  PASS  slack        48 of 48 items passed, 2075 s
  PASS  drc          3 of 3 items passed, 2453 s
  PASS  ir           2 of 2 items passed, 3668 s
  PASS  routing      6 of 6 items passed, 4247 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       8 of 8 items passed, 65 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS argon_tq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

In a run with ``--record`` the command writes the record and does not
compare it. The new file lacks only the row ``decode_rate_at_least_1_5`` of
the removed project goal. Every other figure equals the one recorded in the
run of commit 8680261.

The project's checks all passed, and each fault case failed as planned
(``signoff: the sign-off command and the project's checks passed``)::

  check_clocks: PASS
  check_vt_count: PASS build/impl/layout/final.v, 38853 LVT and 100757 RVT instances, no SLVT
  cells 118076 um2 18425.9, macros 10 um2 3651.6, core um2 40912.5, utilization 53.96%
  check_utilization: PASS
  scan_tb: chain 7   2375 flops    22 inverters   2376 bits checked  0 mismatches
  SCAN PASS
  reset_tb: 1280 samples from edge 7 to edge 46, 0 unknown
  check_floorplan: PASS placed targets on build/impl/layout/placed.def
  vt_report: PASS no SLVT instance in synthesized, placed, final
  check-backend-faults: each check failed on its planted fault
  check-floorplan-faults: the check failed on each planted fault

2 Layout
========

The routed DEF of this build is byte-identical to the one of the release
build of commit 2d3e745 and to the one signed off at commits 8680261 and
5bc5df7. The ECO stage found nothing to repair::

  eco: before shift slow setup   886.85 ps  hold    -6.21 ps
  eco: 0 cells added, 0 resized, 0 moved, listed in build/impl/layout/5_2_eco.changes.txt
  eco: no cell needed repair, so the routed database is written unchanged

The router's own timing reads -6.2 ps of hold at ``clk_cfg_out`` in
``shift``. The sign-off reads +8.0 ps on the same path. The two timers
count the port budget from different reference registers. Hold repair puts
no delay on a clock net, and this path's data is the clock.

3 Figures
=========

=============================  ==========================================
Figure                         Value
=============================  ==========================================
setup, func SS                 +42.3 ps (TT +282.6, FF +350.8)
setup, shift SS                +909.9 ps
hold, func                     +30.1 ps SS, +21.6 TT, +12.5 FF
hold, shift                    +24.5 ps SS, +15.6 TT, +8.0 FF
IR drop                        1.79% (12.5 mV)
synthesized cells              118,076 (19,000 registers)
placed cells                   132,010
die area                       41,816 um2
utilization at floorplan       53.96%
wire length                    924,547 um, 1,426,005 vias
router violations              0
DRC markers, this run's draw   0
power at the workload          115.7 mW, 86.9 mW in the memories
coverage, lines and branches   99.7%, 99.5%
mutants caught                 93.3%, control 100%
=============================  ==========================================

The project's clock check at SS gives 291.0 to 327.9 ps of insertion and
36.8 ps of skew on ``clk``, and 305.8 to 313.2 ps and 7.5 ps on
``clk_cfg``. The Vt report of this run counts 0 SLVT instances in the
synthesized, placed and final netlists.
