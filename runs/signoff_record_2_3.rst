.. ==========================================================================
.. signoff_record_2_3.rst   Sign-off run with --record of release 2.3
.. ==========================================================================

================================================
Sign-off run with ``--record`` of commit 53b5ee5
================================================

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean clone of
commit 53b5ee5 with an empty build folder, under ``scripts/proc_sample.py``,
which read every process of the run and the machine's memory in use every
five seconds. It rebuilt the block from synthesis to GDS, and its routed
DEF equals that of the release 2.3 layout run byte for byte (SHA-256
``113ea86331be6aa1...``, Release 2.3 RTL mends and layout run, section 2).

1 Verdict
=========

The run ended in::

  PASS  slack        48 of 48 items passed, 1636 s
  PASS  ir           2 of 2 items passed, 3040 s
  PASS  drc          3 of 3 items passed, 3876 s
  PASS  routing      6 of 6 items passed, 4248 s
  PASS  mutants      2 of 2 items passed, 4496 s
  PASS  rtl          7 of 7 items passed, 4844 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       8 of 8 items passed, 89 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS argon_tq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  signoff: the sign-off command and the project's checks passed

Every project check passed and each fault case failed as planned::

  check_clocks: PASS
  check_vt_count: PASS build/impl/layout/final.v, 31474 LVT and 100776 RVT instances, no SLVT
  cells 119178 um2 18954.5, macros 10 um2 3651.6, core um2 40395.9, utilization 55.96%
  freeze netlist 18155.3 um2 of cells, utilization 53.98%
  check_utilization: PASS
  check_floorplan: PASS ordered targets on build/impl/layout/ordered.def
  scan_tb: chain 0   2665 flops     0 inverters   2668 bits checked  0 mismatches
  reset: 2 s, exit 0, last line: RESET PASS
  vt_report: PASS no SLVT instance in synthesized, placed, final
  check-backend-faults: each check failed on its planted fault
  check-floorplan-faults: the check failed on each planted fault
  check-scan-order-faults: the check failed on each planted fault

The scan check shifted all eight chains (2,665 or 2,666 flops each) with 0
mismatches. The commit's sign-off configuration ran the hang bench as an
extra bench with seven runs; its ``sink_cross_wait`` run joined the list in
a later commit (67698ec) and did not run here.

2 Figures
=========

The table gives the record run's figures beside release 2.1's record run.

================================  ==============  ==============
Figure                            Release 2.1     Release 2.3
================================  ==============  ==============
setup slack                       +41.0 ps        +29.8 ps
hold slack                        +12.1 ps        +12.0 ps
synthesized standard cells        114,159         119,178
placed standard cells             120,389         124,698
cell area                         19,086 um2      19,852 um2
die area                          41,293 um2      41,293 um2
wire length                       803,093 um      832,240 um
power at the workload             116.1 mW        117.4 mW
timed endpoints                   110,731         117,124
static IR drop, VDD and VSS       1.89%, 1.79%    1.75%, 1.55%
32x32 DCT-II array occupancy      672             672
decode rate                       1.524           1.524
4x4 encode loop                   34              34
lines and branches covered        99.8%, 99.3%    99.8%, 99.3%
mutants, all and control          27/30, 18/20    27/30, 18/20
================================  ==============  ==============

The worst IR drop is 12.3 mV on VDD and 10.9 mV on VSS, at the macro clock
buffer of ``u_tbuf_inv.u_bank1.u_ram``. The sign-off read 30.8 ps of
clock-pin slew, 28.1 ps of clock skew at its own measure and 14.8 ps of
port skew. LVS traced 132,402 nets with 0 opens and 0 shorts, with the
memories as their LEF pins. The mutants scored 27 of 30 over all modules and 18 of 20 in
control logic with the extra benches, and 86.7% and 90.0% by the design's
own bench alone, which binds at a release. The survivors are the five of
release 2.2 (``step_swap``, ``u_slist_q.read_done``, one reset bit of
``u_tbuf_inv.u_transpose.line``, ``u_array_v.mid_valid`` and the control's
``launch``). The ``rtl`` check proved all 221 outputs, every register's
clock and reset and all 1,318 macro inputs, and 19,606 of 21,355
registers' next states; the other 1,749 rest on 64 random runs of 20,000
cycles with 0 differences. The default DRC draw judged its 89 windows with
no marker beyond the stock classes.

3 Time and memory
=================

``make signoff`` took 5,952 s (99 minutes) on 15 cores and 47 GB, with the
sign-off command at 6 jobs, against 7,579 s for release 2.1. The memory in
use peaked at 38.7 GB at 1,514 s, against 45.8 GB. ``scripts/tool_times.py``
matched 310 tool runs to their command files
(``runs/tool_times_2_3.csv``, generated by it), at most 9 side by side.
The slowest were:

========================================  =========  ==========
Run                                       Wall time  Memory
========================================  =========  ==========
timing audits, ``shift`` and ``func``     1,159 to 1,243 s  3.0 GB
ABC proof of the ``rtl`` check            956 s      0.1 GB
gate-level runs                           up to 492 s  26 MB
timing sessions                           339 to 378 s  4.3 GB
RTL reader of the ``rtl`` check           361 s      12.1 GB
power                                     321 s      2.9 GB
========================================  =========  ==========

The RTL reader took 361 s and 12.1 GB, against 1,639 s and 30.0 GB in the
release 2.1 record run, as the coefficient table's row copies let it.

4 Not checked
=============

For its first ten minutes, through synthesis and the start of the layout,
the run shared the machine with a CI run of the equivalence change in
another folder (up to 12 GB and 4 threads); later only bench runs of a few
seconds and document work ran beside it. Its times are upper bounds. The
release run (``signoff run signoff/argon_tq.toml --release``) did not run.
