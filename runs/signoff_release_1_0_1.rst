.. ==========================================================================
.. signoff_release_1_0_1.rst   Release sign-off run of commit 99484aa
.. ==========================================================================

======================================
Release sign-off run of commit 99484aa
======================================

The sign-off command ran under its release bars, at 8 jobs, on the clean
checkout of commit 99484aa and the build that ``make signoff
SIGNOFF_ARGS=--record`` had filled from empty on it (Sign-off run with
``--record`` of commit 99484aa)::

  signoff run signoff/argon_tq.toml --release -j 8 --out build/impl/signoff/release

Commit 99484aa is release 1.0.1. Its record equals the one the record run
wrote, so no stage was stale. The run took 69 minutes and passed.

1 First attempt
===============

A first start of the same command was stopped after 34 minutes. Its
``rtl`` check had ended in ERROR after 287 s, because the kernel killed the
RTL reader (22 GB) for lack of memory while a layout run of other work
(about 6 GB) ran beside the sign-off's own peak::

  ERROR rtl          0 of 1 items passed, 287 s
          error run: read_slang: yosys exited with -9: no output
  Out of memory: Killed process 26093 (yosys.bin) total-vm:16786608kB, anon-rss:15423120kB

The second start ran with every other tool process on the machine paused
for its first 20 minutes, which cover the RTL reader, and that attempt is
the one recorded here. The failure shows again that a full sign-off needs
the 47 GB machine to itself.

2 Verdict
=========

The sign-off command ended in::

  PASS  slack        48 of 48 items passed, 2173 s
  PASS  drc          3 of 3 items passed, 2195 s
  PASS  mutants      2 of 2 items passed, 2351 s
  PASS  rtl          7 of 7 items passed, 3442 s
  PASS  ir           2 of 2 items passed, 3504 s
  PASS  routing      6 of 6 items passed, 4037 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       8 of 8 items passed, 61 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS argon_tq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its notes on what is and is not checked are those of release 1.0: the DRC
deck ran on 89 of the 442 windows, two mutants survive (the read-done
strobe of a scaling-list memory and an unused reset bit of the inverse
register transpose), 1,622 of 58,550 compare points of the ``rtl`` check
rest on 20,000 random cycles, and every figure through the memories is an
estimate from their typical-only views. The project's own checks and their
fault cases ran in the record run on the same build and all passed.

3 Figures
=========

Every figure equals release 1.0's, as the ``record`` check confirms item by
item: setup +42.3 ps (func, SS), hold +8.0 ps (shift, FF, ``clk_cfg_out``),
IR drop 1.79% VDD and 1.58% VSS, 118,076 synthesized and 132,010 placed
cells, 41,816 um2 die, 115.7 mW at the workload, 0 SLVT, loop 34, array
occupancy 677 and decode rate 1.514.

4 Run times
===========

Sampled every two seconds, the run's slowest tools were the timing audit
at 1,218 s, the RTL reader at 647 s (22.2 GB, limit 2,700 s) and a
gate-level ``rates`` run at 470 s (limit 3,600 s). At most 10 tool runs
ran side by side. The memory in use on the machine peaked at 44.1 GB, with
the paused processes of other work still holding their memory.
