.. ==========================================================================
.. signoff_release_2_1.rst   Release sign-off run of release 2.1
.. ==========================================================================

===========================================
Release sign-off run of release 2.1 (open)
===========================================

The sign-off command was started once under its release bars, at 6 jobs,
on the tree of commit edd880c and the build that ``make signoff
SIGNOFF_ARGS=--record`` had filled from empty on commit 9739149, after
``make views`` had passed on that build::

  signoff run signoff/argon_tq.toml --release -j 6 --out build/impl/signoff/release

It started at 20:58. At 23:05, after 127 minutes, 26 of its checks had
passed and none had failed, the timing checks (6,862 s), ``rtl`` (7,061 s), IR drop (7,466 s),
mutants, DRC, power, gate-level simulation and the macros among them. The
routing check's tile runs were still running, and the
session's time ran out before they ended. This run has therefore no
verdict, and release 2.1 rests on its record run (Sign-off run with
``--record`` of commit 9739149) until a release run completes.
