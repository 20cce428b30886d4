.. ==========================================================================
.. signoff_time.rst   Length of the release 2.0 sign-off
.. ==========================================================================

==================================
Length of the release 2.0 sign-off
==================================

The release 2.0 sign-off took 93 minutes in the record run and 99 in the
release run, against 72 for release 1.0.1, and its end was set by the
timing checks (``clocks``, ``sdc``, ``constrained`` and ``exceptions``,
which share one set of runs) at 5,154 and 5,573 s, and by the routing
check at 5,605 and 6,164 s. This record finds where that time went from
what the sign-off command wrote for those runs: each tool's script, its
command line in a ``.cmd`` file written when the tool starts, and its log,
last written when it ends. Times below are those file times, counted from
the first tool of the run; a tool that ran in under two minutes is left
out of the tables.

1 What the timing checks run
============================

For each mode and corner the timing checks run one static timing session
(``sta.tcl``, 300 to 1,200 s) and, at the slow corner of each mode, one
audit (``audit.tcl``). The audit reads the layout and the parasitics
again, reads the SDC, times the block, writes the constraints back, and
then lists what is timed: each clock pair, and each of the 488 ports
before and after the exceptions, by a path search from or to that port. It
ends with the ports' registers and every timed endpoint.

2 Where the time went
=====================

The audits themselves did not grow. Release 1.0.1's record run timed its
``func`` audit at 1,257 s and its release run at 1,218 s (Release 1.0.1
sign-off record, section 3). In release 2.0 the audits took:

============================  ===========  ===========
Run                           Record       Release
============================  ===========  ===========
audit, ``shift`` at SS        1,252 s      1,437 s
audit, ``func`` at SS         812 s        1,171 s
last STA run ends             minute 31.6  minute 37.3
``shift`` audit starts        minute 51.4  minute 45.8
``func`` audit starts         minute 72.3  minute 73.3
timing checks end             minute 85.9  minute 92.8
============================  ===========  ===========

Three things made the checks long:

* **The audits waited.** In the record run the ``shift`` audit started 20
  minutes after the last timing session had ended, at the moment the
  ``VSS`` IR-drop run ended; in the release run it started when the power
  run ended.
* **The audits ran one after the other.** Each ``func`` audit started when
  the ``shift`` audit, or the IR-drop run after it, ended, with no other
  tool running beside it for most of that time. From minute 31 on, the
  power run, the two IR-drop runs, the two audits and the routing check's
  tile runs followed one another singly, each starting as the one before
  ended. The routing check's last seven tile runs (about 60 s each) came
  after the ``func`` audit, which is why that check ended last.
* **Two timing sessions ran four times slower.** The ``func`` sessions at
  TT and FF took 1,204 and 1,167 s in the record run, against 302 to 353 s
  for the other four, while the gate-level simulations and the DRC windows
  ran beside them.

The timing checks were then run alone on the release 2.0 build
(``signoff run signoff/argon_tq.toml --only clocks,sdc,constrained,exceptions
-j 8``), with a layout run and other work on the machine. Four timing
sessions started together and the two slow-corner ones as soon as two
ended, and both audits started together within five seconds after their sessions
ended and ran side by side, 1,683 and 1,740 s under that load. The checks
passed after 2,660 s, against 5,154 s inside the full run.

The audit's own length follows the design. A sampler of the audit's fact
file, read every 15 s in that run, put the loading and the first timing
at about 5 minutes, the clock pairs at about 2, and the path searches
from and to the 488 ports, before and after the exceptions, at about 15 of
its 28 minutes, about 0.9 s for each search on the 114,000-cell block.

3 Cause and what was done
=========================

The checks' growth lies in when the sign-off command starts the audits and
how many of its full-layout runs it lets run side by side, not in what
the audits do: alone, they start at once and overlap, and their own time
is that of release 1.0.1. Nothing in the design, the constraints or the
layout sets that order, so nothing there was changed for it, and no
constraint or check was loosened. What the design does set is the length
of each full-layout run, through its cell count; release 2.1's layout
carries 2,988 fewer buffers and inverters, which shortens them a little.

The time limits were set again from the record run of release 2.1 (its
sign-off record, section 3), and that run's tool times and memory were
sampled.

4 Not checked
=============

The command's scheduling was judged only from the start and end times of
its tools; its own code was not read. What ran inside the command itself,
such as the random simulation of the ``rtl`` check, leaves no command file
and is not in these times. The run of the timing checks alone shared the
machine with other work, so its times are upper bounds.
