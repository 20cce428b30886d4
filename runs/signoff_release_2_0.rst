.. ==========================================================================
.. signoff_release_2_0.rst   Release sign-off run of commit 211d906
.. ==========================================================================

======================================
Release sign-off run of commit 211d906
======================================

The sign-off command ran under its release bars, at 8 jobs, alone on the
machine, on the tree of commit 211d906 and the build that ``make signoff
SIGNOFF_ARGS=--record`` had filled from empty on commit ab75a0d (Sign-off
run with ``--record`` of commit ab75a0d)::

  signoff run signoff/argon_tq.toml --release -j 8 --out build/impl/signoff/release

Commit 211d906 adds to ab75a0d only the record that the record run wrote
and the new size figures of the pending list, so no stage was stale.
``make views`` had run on the same build before it and passed its checks
(integration notes, section 1). The run took 6,288 s (105 minutes) and
passed.

1 Verdict
=========

The sign-off command ended in::

  PASS  mutants      2 of 2 items passed, 3653 s
  PASS  rtl          7 of 7 items passed, 4591 s
  PASS  clocks       13 of 13 items passed, 5573 s
  PASS  ir           2 of 2 items passed, 5681 s
  PASS  routing      6 of 6 items passed, 6164 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       8 of 8 items passed, 51 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS argon_tq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At a release the extra bench does not count. Mutants scored 26 of 30 over
all modules (86.7%, bar 85%) and 18 of 20 in control logic (90%, bar
70%), and six survive: the two of release 1.0 and four of the release 2
array, among them the fold's move that the width mix bench catches outside
the release bars. Coverage was 99.8% of lines and 99.3% of branches. The
``rtl`` check notes that 1,721 of 61,728 compare points rest on 20,000
random cycles, and every figure through the memories is an estimate from
their typical-only views. The project's own checks and their fault cases
ran in the record run on the same build and all passed.

2 Figures
=========

The ``record`` check found every figure equal to the record run's: setup
+43.3 ps (func, SS), hold +7.2 ps (FF, ``u_slist_dq.u_ram`` address), IR
drop 1.89% VDD and 1.78% VSS, 114,159 synthesized standard cells, 123,440
placed cells, 41,293 um2 die, 116.1 mW at the workload, loop 34, array
occupancy 672 and decode rate 1.524. The release draw of the DRC deck
found no marker in its 89 windows.

3 Run time
==========

The timing audits ended after 5,573 s and the routing check after
6,164 s, against 1,218 s and 4,037 s in the release run of release 1.0.1.
Memory was not sampled. Readings taken by hand during the run showed up to
36 GB in use, with no other work beside it.
