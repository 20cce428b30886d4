.. ==========================================================================
.. signoff_release.rst   Release sign-off run of commit 556c07d
.. ==========================================================================

======================================
Release sign-off run of commit 556c07d
======================================

The sign-off command ran once under its release bars, at 8 cores, on a
clean export of commit 556c07d::

  signoff run signoff/argon_tq.toml --release -j 8 --out build/impl/signoff/release

The build folder was the one that ``make signoff SIGNOFF_ARGS=--record``
had filled from empty on commit 15d7a95 (the record of that run).
Commit 556c07d differs from it only in the record that run wrote, so no
stage was stale. ``make views`` had built and checked the hand-off views
on the same build just before. The run took 67 minutes.

1 Verdict
=========

The sign-off command ended in::

  PASS  slack        48 of 48 items passed, 1764 s
  PASS  drc          3 of 3 items passed, 2469 s
  PASS  mutants      2 of 2 items passed, 2602 s
  PASS  rtl          7 of 7 items passed, 3264 s
  PASS  ir           2 of 2 items passed, 3322 s
  PASS  routing      6 of 6 items passed, 3902 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       8 of 8 items passed, 75 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS argon_tq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The notes of the run that bear on what is and is not checked::

  drc:     the deck ran on 89 of the die's 442 windows; --seed draws others
  mutants: survivor 25 (all): rtl/sram_sp_256x64.sv:40: 'ce_q & ~we_q' stuck at 1, in the logic of u_slist_q.read_done
  mutants: survivor 26 (all): rtl/register_transpose.sv:19: bit 190 of a constant inverted in 'line <= '{default: '0};'
  rtl:     not a full proof: 1622 of 58550 compare points rest on 20000 random cycles
  slack:   paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
  power:   the power of fakeram_256x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything,
           so power and IR drop are estimates

The project's own checks and their fault cases ran in the record run on the
same build and all passed (the record of the sign-off run with ``--record`` of commit 15d7a95,
section 1).

2 Layout
========

The routed DEF of this build is byte-identical to the one signed off at
commits 8680261 and 5bc5df7, to the one of the first release build of
commit 2d3e745 (section 6), and to the one on which the further DRC draws
ran. The ECO stage found nothing to repair at its hold margin of 6 ps and
wrote the routed database unchanged. Its log::

  eco: before 0 slew, 0 capacitance and 0 fanout violations
  eco: 0 cells added, 0 resized, 0 moved
  eco: no cell needed repair, so the routed database is written unchanged

3 Figures
=========

The sign-off figures of this run are given in the next table. They equal
those of the record run.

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

``make views`` ran on the release build just before the release run and
passed its checks::

  compare_sdc: PASS, 6 pairs within 1 ps, no message, same constraints
  check_lef: PASS, size, 500 pins, obstructions on M1,M2,M3,M4,M5,M6,M7 and supply pins at every feed point
  compare_models: PASS, 485 ports, no model figure below the block's by more than 5 ps, 106 above it by more

5 Unchecked
===========

The release run judged the DRC deck on its own draw of 89 windows. Further
draws on the same layout, with their windows counted, are in the DRC
coverage record, which lists the windows that no draw judged as not
checked. The memories' figures rest on typical-only views and are
estimates. The RTL-to-netlist comparison rests for 1,622 of its 58,550
compare points on 20,000 random cycles rather than a proof.

6 First release run, commit 2d3e745
===================================

A first release run, on a clean export of commit 2d3e745 with an empty
build folder, built the same routed DEF and passed 29 checks, ``faults``
among them, and every project check. It ended in SIGNOFF FAIL on one
``record`` item::

  FAIL  record       19 of 20 items passed, 0 s
          fail measured: 1 recorded figures were not measured: decode_rate_at_least_1_5

The record then still held the figure of a project goal that the locked
lower bound on the decode rate had replaced. The command refuses
``--record`` together with ``--release``, and a run with
``--only bench,goals --record`` left the stale row in place. The full run
with ``--record`` on commit 15d7a95 renewed the record, and the release run
above passed it.
