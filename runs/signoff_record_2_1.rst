.. ==========================================================================
.. signoff_record_2_1.rst   Sign-off run with --record of release 2.1
.. ==========================================================================

================================================
Sign-off run with ``--record`` of commit 9739149
================================================

``make signoff SIGNOFF_ARGS=--record`` ran twice from a clean clone with an
empty build folder, under ``scripts/proc_sample.py``, which read every
process of the run and the machine's memory in use every five seconds. The
first run failed; the second, from commit 9739149, passed and wrote the
record that commit a457990 holds.

1 First run, commit 6239e1e
===========================

The first run rebuilt the block byte for byte (its routed DEF equals that of
Release 2.1 layout runs, section 2), and every check of the sign-off
command passed but one::

  ERROR rtl          0 of 1 items passed, 2171 s
        error run: read_slang: yosys exited with -9: no output; ...
  SIGNOFF FAIL argon_tq (not signed off): 28 passed; failed: rtl; ...

The kernel had killed the RTL check's reader when the machine ran out of
memory::

  Out of memory: Killed process 6755 (yosys.bin) total-vm:28670668kB, anon-rss:27376004kB, ...

At that moment the sign-off command's own tools held about 45 GB: the
reader 26.7 GB, the command itself 7.5 GB, three timing sessions 8.6 GB and
the bench compilers about 3 GB. A proof run of 2 GB for the mutants ran
beside it. At 8 jobs the reader, which had started within the first two
minutes of the release 2.0 runs, started after 8 minutes beside the timing
sessions. The project's checks of that run all passed. ``make signoff`` now
runs the sign-off command at 6 jobs (commit 9739149), and the run was
repeated.

2 Second run, commit 9739149
============================

The second run ended in::

  PASS  timing checks (clocks, sdc, constrained, exceptions), 3299 s
  PASS  routing      6 of 6 items passed, 5940 s
  PASS  rtl          7 of 7 items passed, 6389 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       8 of 8 items passed, 90 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS argon_tq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  signoff: the sign-off command and the project's checks passed

Every project check passed and each fault case failed as planned::

  check_clocks: PASS
  check_vt_count: PASS build/impl/layout/final.v, 31449 LVT and 96492 RVT instances, no SLVT
  cells 114159 um2 18155.3, macros 10 um2 3651.6, core um2 40395.9, utilization 53.98%
  check_floorplan: PASS ordered targets on build/impl/layout/ordered.def
  scan_tb: chain 0   2506 flops    50 inverters   2509 bits checked  0 mismatches
  reset: 1 s, exit 0, last line: RESET PASS
  vt_report: PASS no SLVT instance in synthesized, placed, final
  check-backend-faults: each check failed on its planted fault
  check-floorplan-faults: the check failed on each planted fault
  check-scan-order-faults: the check failed on each planted fault

The scan check shifted all eight chains (2,506 or 2,507 flops each) with 0
mismatches, and the floorplan check passed the floorplan, the placed layout
and the ordered chains (largest rise between leaves 2.95 ps).

3 Figures
=========

================================  ==============  ==============
Figure                            Release 2.0     Release 2.1
================================  ==============  ==============
setup slack                       +43.3 ps        +41.0 ps
hold slack                        +7.2 ps         +12.1 ps
synthesized standard cells        114,159         114,159
placed standard cells             123,440         120,389
cell area                         19,330 um2      19,086 um2
die area                          41,293 um2      41,293 um2
wire length                       816,624 um      803,093 um
power at the workload             116.1 mW        116.1 mW
timed endpoints                   110,731         110,731
static IR drop, VDD and VSS       1.89%, 1.78%    1.89%, 1.79%
32x32 DCT-II array occupancy      672             672
decode rate                       1.524           1.524
4x4 encode loop                   34              34
================================  ==============  ==============

The worst setup path runs inside ``u_array_v.u_point4`` at SS. The worst
hold is now a scan input at FF, ``u_array_v.u_point4.s2_y[3][0]`` to the
``SI`` of ``u_array_v.u_even.difference_ring[2][1][22]``, at +12.1 ps in
both modes, and the forwarded clock port keeps +44.2 ps of shift hold. The
project's clock check read ``clk`` at SS from 255.6 to 326.9 ps with
71.3 ps of skew, and ``clk_cfg`` from 302.3 to 311.7 ps with 9.4 ps. The
sign-off read 24.4 ps of clock-pin slew at TT and 21.9 ps of port skew.
Mutants scored 27 of 30 over all modules and 18 of 20 in control logic;
coverage 99.8% of lines and 99.3% of branches.

4 Time and memory
=================

The second run's ``make signoff`` took 7,579 s (126 minutes) on 15 cores
and 47 GB, with the machine's memory in use at most 45.8 GB. The
sign-off command's last check, ``rtl``, ended at 6,389 s. A formal proof
run of up to 2 GB ran beside the sign-off command, and ``make views`` and
the mutant proofs beside the project's checks at the end. ``scripts/tool_times.py`` matched 309 tool runs to
their command files (``runs/tool_times_2_1.csv``, generated by it), at most
9 side by side. The slowest were:

========================================  =========  ==========  ==============
Run                                       Wall time  Memory      Limit
========================================  =========  ==========  ==============
RTL reader of the ``rtl`` check           1,639 s    30.0 GB     900 s x 8
timing audits, ``shift`` and ``func``     1,424 to 1,451 s  3.0 GB  not printed
ABC proof of the ``rtl`` check            958 s      0.2 GB      not printed
mutant proofs                             828 to 842 s  8.2 GB    not printed
gate-level runs                           276 to 741 s  25 MB     1,200 s x 8
timing sessions                           388 to 421 s  4.2 GB    not printed
power                                     341 s      2.9 GB      not printed
========================================  =========  ==========  ==============

At ``patience = 8`` the RTL reader's limit of 7,200 s is 4.4 times its
time and the gate-level limit of 9,600 s 13 times the slowest run, so both
tools with a known limit have at least four times their record time. The
other limits are not printed, and stand as the pending row
``tool_time_limits``. The sign-off command itself grew to 32 GB while the
``rtl`` check compared its remaining points on random cycles, after the
reader had ended.

The timing checks ended at 3,299 s, against 5,154 s in the release 2.0
record run. Both audits started within two minutes of each other, at
2,584 and 2,611 s, beside each other (Length of the release 2.0 sign-off,
section 2).

5 Not checked
=============

The run shared the machine with the proof runs and, at its end, with
``make views``, so its times are upper bounds. The first run's failure was diagnosed
from the kernel log and the sampler; the reader's memory when alone was not
measured.
