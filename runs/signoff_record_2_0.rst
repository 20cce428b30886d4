.. ==========================================================================
.. signoff_record_2_0.rst   Sign-off run with --record of release 2
.. ==========================================================================

================================================
Sign-off run with ``--record`` of commit ab75a0d
================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
ab75a0d with an empty build folder, alone on the machine. The commit holds
the release 2 array, the second freeze outline, the flow of run 3 of
Release 2 layout runs and the width mix bench as an extra bench. The run
rebuilt the technology set-up and the block from RTL to GDS, ECO stage
included, and then ran the sign-off command at 8 jobs and the project's
own checks with their fault cases.

1 Verdict
=========

The sign-off command ended in::

  PASS  rtl          7 of 7 items passed, 4408 s
  PASS  clocks       13 of 13 items passed, 5154 s
  PASS  routing      6 of 6 items passed, 5605 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       8 of 8 items passed, 43 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS argon_tq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's checks all passed, and each fault case failed as planned
(``signoff: the sign-off command and the project's checks passed``)::

  check_vt_count: PASS build/impl/layout/final.v, 33182 LVT and 97810 RVT instances, no SLVT
  cells 114159 um2 18155.3, macros 10 um2 3651.6, core um2 40395.9, utilization 53.98%
  check_floorplan: PASS placed targets on build/impl/layout/placed.def
  scan_tb: chain 7   2507 flops     8 inverters   2508 bits checked  0 mismatches
  reset_tb: 1280 samples from edge 7 to edge 46, 0 unknown
  vt_report: PASS no SLVT instance in synthesized, placed, final
  check_clocks: PASS
  check-backend-faults: each check failed on its planted fault
  check-floorplan-faults: the check failed on each planted fault

The scan check shifted through all eight chains, of 2,506 or 2,507 flops
each, with 0 mismatches. The record that the run wrote is commit 211d906's
``runs/signoff.csv``.

2 Figures
=========

The following table gives the recorded figures beside release 1.0's.

================================  ==============  ==============
Figure                            Release 1.0     Release 2
================================  ==============  ==============
setup slack                       +42.3 ps        +43.3 ps
hold slack                        +8.0 ps         +7.2 ps
synthesized standard cells        118,076         114,159
placed standard cells             132,010         123,440
cell area                         20,019 um2      19,330 um2
die area                          41,816 um2      41,293 um2
wire length                       924,547 um      816,624 um
power at the workload             115.7 mW        116.1 mW
timed endpoints                   104,733         110,731
32x32 DCT-II array occupancy      677             672
decode rate                       1.514           1.524
4x4 encode loop                   34              34
================================  ==============  ==============

The worst hold is now at FF on the address of ``u_slist_dq.u_ram``, in both
modes. The forwarded clock port keeps +40.6 ps of shift hold at FF. The
clock check read ``clk`` at SS from 253.2 to 317.1 ps with 63.8 ps of skew
and ``clk_cfg`` from 302.7 to 304.9 ps. The IR drop is 1.89% on VDD and
1.78% on VSS.

The bench check ran the 12 locked runs and the two runs of the width mix
bench. Mutants scored 27 of 30 over all modules and 18 of 20 in control
logic with both benches, and 86.7% and 90% with the locked bench alone,
which is what binds at a release. The survivors are the ones in the pending
list. The RTL comparison notes that 1,721 of its 61,728 compare points rest
on 20,000 random cycles.

3 Time
======

The whole ``make signoff`` took 6,224 s (104 minutes) on this machine
(15 cores, 47 GB), against 82 minutes for release 1.0.1. The back end took
6 minutes to the finish stage, the sign-off command 93 minutes and the
project's checks under 3 minutes. The timing audits that the ``clocks``,
``sdc``, ``constrained`` and ``exceptions`` checks share ended after
5,154 s, against about 1,300 s in the release 1.0.1 record, and held the
run's end. Their time limit is not printed, and they finished within it
at ``patience = 3``. Memory was not sampled in this run.
