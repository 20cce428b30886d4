.. ==========================================================================
.. release.rst   Release notes of argon_tq
.. ==========================================================================

======================
Argon-TQ release notes
======================

1 Release 2.3
=============

Release 2.3 of Argon-TQ is commit 53b5ee5, signed off by its record run.
Its release run has not run, so no commit is declared as its release
commit. It changes the RTL after the second freeze to mend two hangs under
legal stream input, and keeps the outline, the macros, the pins, the grid,
the clocks, the modes, the targets and the locked testbench, with the
clock tree and repair of release 2.2.

1.1 Changes against 2.1 and 2.2
-------------------------------

A start on either input port closes the other port in the same cycle,
whatever the mode of the last unit started. A CONFIG.MODE change or a
configuration reset in the cycle of a start had let a unit of the other
mode start one edge later, with units of both modes in flight and no
further output (plan section 4.6).

``resid_in`` holds 16 beats, and a residual row enters the horizontal array
only once all its beats are held or the rest of its unit is padding. A row
of the next unit whose input paused had kept the array from the previous
unit's row pass, so that unit's reconstruction waited on the next unit's
input. The queue adds about 5,000 cells, and the scan netlist fills the
frozen core to 55.96%, within the two points that a later netlist may
drift (plan section 1.1). The 4x4 loop stays at 34 cycles and every rate
of plan section 2.5 holds.

CI proves the netlist of the scan-order stage, the last of its flow, equal
to the RTL with ``scan_en`` and ``scan_mode`` at 0 and ``scan_out`` left
out. The interface specification now gives the reset edges, the
list-access window, the register read and event timing, the AXI4-Lite
transaction order and the shared output buffering as the design behaves.

1.2 Results
-----------

The following table gives the record run's figures beside release 2.1's
record run (Sign-off run with --record of commit 53b5ee5).

==============================  ====================  =========================  =========================
Target                          Specification         Release 2.3                Release 2.1
==============================  ====================  =========================  =========================
setup, ``clk`` 1.111 ns         slack >= 0            +29.8 ps                   +41.0 ps
hold, SS, TT and FF             slack >= 0            +12.0 ps (FF)              +12.1 ps (FF)
``clk`` insertion delay         <= 350 ps             254.0 to 321.5 ps          255.6 to 326.9 ps
``clk_cfg`` insertion delay     <= 420 ps             307.6 to 313.4 ps          302.3 to 311.7 ps
skew                            <= 80 ps              67.5 ps, 5.9 ps            71.3 ps, 9.4 ps
clock-path slew                 <= 60 ps              58.2 ps (SS)               62.4 ps (SS)
static IR drop                  <= 2% per rail        1.75%, 1.55%               1.89%, 1.79%
LVS                             clean                 7 of 7 items               7 of 7 items
coverage, lines and branches    >= 90%                99.8%, 99.3%               99.8%, 99.3%
4x4 encode loop                 <= 34 cycles          34                         34
Vt mix                          no SLVT               0 SLVT                     0 SLVT
placed cells                    about 48,000          124,698 (open)             120,389 (open)
==============================  ====================  =========================  =========================

1.3 Open
--------

The release run has not run. Four DRC draws judged 261 of the 442
windows of the release 2.3 layout (59.0%) with 0 markers, under the 90%
goal. The size
stays open, and the outline has about 16 um2 left under its drift. ``make
views`` built and checked the hand-off views on the record run's build. The
sign-off pending list gives each item with its figure and cause.

2 Release 2.2
=============

Release 2.2 of Argon-TQ was never declared, and release 2.3 keeps its
changes. Its layout was final in the flow of commit 8533beb, and its
record run and release run did not run. It keeps the netlist of the second freeze, the outline, the macros,
the pins, the grid, the clocks, the modes, the targets and the locked
testbench of release 2.1.

2.1 Changes against 2.1
-----------------------

The tree stage feeds the macros on one branch from one shared BUFx24 feed,
and a BUFx12f delay buffer takes a branch that falls one step early to the
lead. Every macro leads its input registers by 33.7 to 65.8 ps at SS, where
one bank of release 2.1 led by 3 ps because four feed pins on one branch
had slowed its registers and closed the 70 ps sink window (plan section 8;
Release 2.2 layout runs, section 1). The macro buffers are BUFx24, since
the BUFx12f drove the two clock pins of a bank with 62.4 ps of slew.

Setup repair, behind the tree and on global routes, sizes and swaps
thresholds before any other move. The paths that fail before repair are
94% cell delay, and setup repair adds 72 cells against 1,671. The layout
adds 4,655 buffers and inverters against 6,109, and the block has 118,760
placed cells against 120,389 (Release 2.2 layout runs, section 2).

Both modes' constraints and the hand-off SDC limit the clock-path slew of
``clk`` and ``clk_cfg`` to 60 ps (plan section 8.3). The project's clock
check reads every pin of the tree at each corner and mode and fails on a
pin over the limit, on a pin it cannot read and on constraints without a
limit, each seen on a planted case.

The coefficient table of the transform array is read through row copies.
Its variable part-select of a 65,536-bit packed constant made the
sign-off's RTL reader hold 30 GB, which the out-of-memory kill of the
first release 2.1 record run showed. The synthesized netlist is
byte-identical, the equivalence tool proves the new RTL equal to the
frozen RTL through it, the locked testbench passes unchanged, and the
reader now peaks at 11.9 GB (Memory of the rtl check's RTL reader).

The quantizer and dequantizer are planned in the middle region, where they
are placed, because their paths keep 79.7 ps of setup and 27.9 ps of hold
there, with wire at most 5% of the worst path (plan section 7).

2.2 Results of the layout run
-----------------------------

The following table gives the layout run's figures beside the release 2.1
record run's. Timing comes from the sign-off command's ``slack`` check on
the layout run's build, which passed with its ``electrical`` and ``clocks``
checks, and the rest from the project's checks.

==============================  ====================  =========================  =========================
Target                          Specification         Release 2.2, layout run    Release 2.1
==============================  ====================  =========================  =========================
setup, ``clk`` 1.111 ns         slack >= 0            +30.4 ps                   +41.0 ps
hold, SS, TT and FF             slack >= 0            +11.7 ps (FF)              +12.1 ps (FF)
``clk`` insertion delay         <= 350 ps             253.0 to 325.4 ps          255.6 to 326.9 ps
``clk_cfg`` insertion delay     <= 420 ps             314.2 to 317.1 ps          302.3 to 311.7 ps
skew                            <= 80 ps              72.4 ps, 2.8 ps            71.3 ps, 9.4 ps
clock-path slew                 <= 60 ps              53.7 ps (SS)               62.4 ps (SS)
macro clock lead at SS          at least 30 ps        33.7 to 65.8 ps            3.1 to 50.3 ps
Vt mix                          no SLVT               0 SLVT                     0 SLVT
hold cells on scan paths        at most 1,000         572                        551
cells added by setup repair     about 500 at most     72                         1,671
placed cells                    about 48,000          118,760 (open)             120,389 (open)
==============================  ====================  =========================  =========================

2.3 Open
--------

The record run and the release run of release 2.2 have not run, so LVS,
IR drop, coverage, mutants, gate-level runs, the RTL comparison, routing
and the record run's memory peak have no release 2.2 figure. Ten DRC
draws judged 353 of the 442 windows (79.9%) with 0 markers, under the 90%
goal. The size stays open. The hold cells at the macro inputs rose from 516 to 617
although every macro has its planned lead at SS. The sign-off pending list
gives each item with its figure and cause.

3 Release 2.1
=============

Release 2.1 of Argon-TQ is commit 9739149, signed off by its record run.
Its release run did not end, so no commit is declared as its release
commit. It keeps the RTL of the second
freeze (commit fe2ff99), the outline, the macros, the pins, the grid, the
clocks, the modes, the targets and the locked testbench of release 2.0,
and changes the test structure of the layout.

3.1 Changes against 2.0
-----------------------

The scan chains are stitched again behind the clock tree (plan section
8.1). Each chain keeps its column, its two north-edge ports and its length;
within the column it takes the flops of one leaf net together, and the
leaves in falling order of clock arrival, in bands of 3 ps swept along the
column. Hold repair at FF then puts 551 cells on the scan paths, against
4,121 in release 2.0, and the chains' flop-to-flop wire falls from 93.7 to
79.0 mm. The floorplan and scan check judges the order on the ordered
layout and fails on a planted break of it.

The scan enable has a designed tree of 387 RVT BUFx12f (plan section 8.2),
64 loads to a leaf buffer and 12 buffers to a buffer above, built before
detailed placement and kept dont_touch. No repair adds a cell to it, where
release 2.0's design repair put 654 there. The tree takes about 400 ps at
SS and keeps 5,281 ps of shift setup and 99.5 ps of FF hold.

The tree stage no longer repairs; the new scan-order stage and a repair
stage follow it. The layout adds 6,109 buffers and inverters against 9,097,
and the block has 120,389 placed cells against 123,440. Setup repair took
a different route through the new start and added 1,671 cells against 710,
and one memory's clock lead fell to 3 ps, which put 169 hold cells on its
inputs (Layout buffers and inverters by cause, section 6; Release 2.1
layout runs).

The coefficient port units are planned east of the middle region's centre
line, where the placer puts them, since their port paths keep over 97 ps of
setup and 17 ps of hold there and the wire to the pins gives their inputs
hold (plan section 7; Units against their planned regions).

Two mutants that survive the locked bench are proved to change no output of
``transform_array`` by ``make prove-mutants`` (SBY, abc pdr), and the proof
is seen to fail on a nearby mutant that the bench kills.

The sign-off command now runs at 6 jobs, since at 8 its RTL reader (30 GB)
was killed once for want of memory, and at ``patience = 8``, which gives the
RTL reader and the gate-level runs at least four times their record times.
The long timing checks of release 2.0 were traced to the order in which the
command runs its full-layout tools (Length of the release 2.0 sign-off).

3.2 Sign-off
------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
9739149 with an empty build folder and ended in SIGNOFF PASS with 29
checks passed and every project check and fault case passed, after a first
run at 8 jobs had lost its RTL reader to the kernel's out-of-memory kill. It
took 126 minutes on 15 cores and 47 GB, peaked at 45.8 GB, and wrote the
record of commit a457990. ``make views`` then built and checked the hand-off
views on that build. The sign-off command then ran once with ``--release``
on the tree of commit edd880c and that build. It had passed 26 checks and
failed none after 127 minutes, with routing still running, when it was
stopped, so it gave no verdict (Release sign-off run of release 2.1).
Release 2.1 rests on its record run alone.

3.3 Results
-----------

The sign-off figures come from the record run, and the clock and Vt figures
from the project's checks in the same run.

==============================  ====================  =========================  =========================
Target                          Specification         Release 2.1                Release 2.0
==============================  ====================  =========================  =========================
setup, ``clk`` 1.111 ns         slack >= 0            +41.0 ps                   +43.3 ps
hold, SS, TT and FF             slack >= 0            +12.1 ps (FF, scan input)  +7.2 ps (FF, macro input)
``clk`` insertion delay         <= 350 ps             255.6 to 326.9 ps          253.2 to 317.1 ps
``clk_cfg`` insertion delay     <= 420 ps             302.3 to 311.7 ps          302.7 to 304.9 ps
skew                            <= 80 ps              71.3 ps, 9.4 ps            63.8 ps, 2.2 ps
Vt mix                          no SLVT               0 SLVT                     0 SLVT
die                             1.6:1, 54%            257.040 x 160.65 um        257.040 x 160.65 um
static IR drop                  <= 2% per rail        1.89%, 1.79%               1.89%, 1.78%
4x4 encode loop                 <= 34 cycles          34                         34
32x32 DCT-II array occupancy    <= 700 cycles         672                        672
decode rate                     about 1.5             1.524                      1.524
DRC                             clean                 0 in 89 of 442 windows                      0 in 380 of 442 windows
LVS                             clean                 passed                     passed
hold cells on scan paths        at most 1,000         551                        4,121
cells added to ``scan_en``      none                  0                          654
placed cells                    about 48,000          120,389 (open)             123,440 (open)
==============================  ====================  =========================  =========================

3.4 Open
--------

The size stays open: 120,389 placed cells against the specification's
estimate of about 48,000. Two mutants of release 1.0.1 and two of the
release 2 array survive the locked bench without a test at the ports or a
proof; two more are proved equivalent and still count as survivors. DRC is judged in 89 of the 442 windows (20.1%), the record run's own draw, under the 90% goal.
The time limits of the tools that the sign-off command does not print
cannot be checked against four times their record times. The sign-off
pending list gives each item with its figure and cause.

4 Release 2.0
=============

Release 2.0 of Argon-TQ is commit 211d906. It is the same engine as
release 1.0, with the same function, ports, registers, clocks, modes,
memories and targets, and the locked testbench of release 1.0 passes
unchanged on its RTL and on both netlists. It recovers area in the
transform arrays and in the layout, and its die comes from a second RTL
freeze.

4.1 Changes against 1.0
-----------------------

The transform array is rebuilt to the plan of sections 2.4 and 4.2, which
was reviewed before the RTL (Argon-TQ design review, section 3, findings R12 to
R49). Line files written in read order, an output store with reservation
in line order and even-part rings take the place of the line store, the
result ring and the drain. The 4-point stages and the 4x4 path are
unchanged. No shape is slower than in release 1.0, and the 32x32 DCT-II
array occupancy falls from 677 to 672 cycles.

The RTL was frozen a second time at commit fe2ff99. The outline derived
from its scan netlist at 54% and 1.6:1 gives a die of 257.040 x 160.65 um
(41,294 um2), 1.2% smaller than release 1.0's. The macro arrangement,
region rules, pin rules and strap pitch are kept, and the supply feed
points were written again from the routed block.

The layout adds 9,097 buffers and inverters against 13,626 in release
1.0. The tree stage clocks every macro 40 to 55 ps ahead of its input
registers, which takes hold cells off the macro inputs, and places delay
buffers in front of the forwarded clock port ``clk_cfg_out`` until its
shift hold has a 15 ps margin. With that port's own delay in place, global
placement keeps the synthesized netlist and leaves buffering to design and
setup repair. The run records are Layout buffers and inverters by cause and
Release 2 layout runs.

The width mix bench (``tests/extra/width_mix_tb.sv``) joins the sign-off
as an extra bench. It runs 16- and 64-point encode units under slow sinks
and catches a mutant of the array's fold that the locked bench misses.

4.2 Sign-off
------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
ab75a0d with an empty build folder and ended in SIGNOFF PASS with 29
checks passed and every project check and fault case passed. It took 104
minutes on 15 cores and 47 GB, and wrote the record of commit 211d906.
``make views`` then built and checked the hand-off views on that build.
The sign-off command then ran once with ``--release`` on the tree of
commit 211d906 and that build, and ended in SIGNOFF PASS with 30 checks
passed, ``faults`` and ``record`` among them. It took 105 minutes. Release
2.0 is signed off. No tag was made. Later commits change only documents,
run records, the pending list and the DRC coverage record with its draw
selection script.

4.3 Results
-----------

The following table gives release 2.0's figures beside release 1.0's.
The sign-off figures come from the record run, and the clock and Vt
figures from the project's checks in the same run.

==============================  ====================  =========================  ========================
Target                          Specification         Release 2.0                Release 1.0
==============================  ====================  =========================  ========================
setup, ``clk`` 1.111 ns         slack >= 0            +43.3 ps                   +42.3 ps
hold, SS, TT and FF             slack >= 0            +7.2 ps (FF, macro input)  +8.0 ps (``clk_cfg_out``)
``clk`` insertion delay         <= 350 ps             253.2 to 317.1 ps          291.0 to 327.9 ps
``clk_cfg`` insertion delay     <= 420 ps             302.7 to 304.9 ps          305.8 to 313.2 ps
skew                            <= 80 ps              63.8 ps, 2.2 ps            36.8 ps, 7.5 ps
Vt mix                          no SLVT               0 SLVT                     0 SLVT
die                             1.6:1, 54%            257.040 x 160.65 um        258.552 x 161.73 um
static IR drop                  <= 2% per rail        1.89%, 1.78%               1.79%, 1.58%
4x4 encode loop                 <= 34 cycles          34                         34
32x32 DCT-II array occupancy    <= 700 cycles         672                        677
decode rate                     about 1.5             1.524                      1.514
DRC                             clean                 0 in 380 of 442 windows    0 in 400 of 442 windows
LVS                             clean                 passed                     passed
synthesized cells               \-                    114,159                    118,076
placed cells                    about 48,000          123,440 (open)             132,010 (open)
==============================  ====================  =========================  ========================

4.4 Open
--------

The size stays open: 123,440 placed cells against the specification's
estimate of about 48,000, with one array at 42,024 cells in trial
synthesis against its release 2 budget of 36,000 and the block at 114,169
synthesized cells against 100,000. Four mutants of the release 2 array
survive the locked bench. Two are caught by the width mix bench or by the
array's unit bench, and two are believed to change no output without a
finished proof. DRC is judged in 380 of the 442 windows (86.0%), under the 90% goal. The sign-off pending list gives each
item with its figure and cause.

5 Release 1.0.1
===============

Release 1.0.1 of Argon-TQ is commit 99484aa. It is release 1.0 with the
sign-off command's time limits set from measured run times, so that its
sign-off reproduces on another machine of the same kind. The design, its
layout and every figure are unchanged: the routed DEF is byte-identical to
release 1.0's.

5.1 Change against 1.0
----------------------

A clean ``make signoff`` of release 1.0 on a second machine of the same
kind failed on two time-outs, in the RTL reader of the ``rtl`` check and in
three gate-level ``rates`` runs, because that machine runs them about 2.1
times slower. A full sign-off on this machine, sampled every five seconds,
measured the slowest runs at 8 jobs: the RTL reader took 638 s against its
900 s limit and the slowest gate-level run 492 s against 1,200 s. The
sign-off configuration now sets ``patience = 3``, which triples every
tool's time limit, so every tool has at least twice its time on either
machine. The run record is Tool run times in a full sign-off. The scripts
``scripts/proc_sample.py`` and ``scripts/tool_times.py`` make that
measurement.

5.2 Sign-off
------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
99484aa with an empty build folder and ended in SIGNOFF PASS with 29
checks passed and every project check and fault case passed. It took 82
minutes on 15 cores and 47 GB, and the memory in use on the machine peaked
at 45.8 GB with other work beside it. The record it wrote equals the
committed one. The sign-off command, run once with ``--release`` on the
tree of commit 99484aa and that build, ended in SIGNOFF PASS with 30
checks passed, ``faults`` and ``record`` among them. A first start of that
run was stopped after the kernel killed its RTL reader for lack of memory,
with a layout run of other work beside it; the second start ran alone
through its first 20 minutes. Release 1.0.1 is signed off. The figures
of section 4.2 hold for release 1.0.1 unchanged. The hand-off views of
release 1.0 (section 4.3) apply unchanged, because the layout is the same.

6 Release 1.0
=============

Release 1.0 of Argon-TQ is the routed ``argon_tq`` block of commit
556c07d, with the RTL frozen at commit 3e9abc2. It is one transform and
quantization engine of the VVC codec core, closed flat on ASAP7 at 900 MHz
with LVT and RVT cells only. Later commits change only documents, run
records and the DRC coverage record.

6.1 Sign-off
------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean export of commit
15d7a95 and rebuilt the block from RTL to GDS, with the ECO stage, which
found nothing to repair. The sign-off command ended in SIGNOFF PASS with 29
checks passed, ``faults`` among them, and wrote the record that commit
556c07d holds. That commit changes nothing else. The project's own checks
and their fault cases all passed in the same run. ``make views`` then built
and checked the hand-off views on that build, and the sign-off command ran
once with ``--release`` on the tree of commit 556c07d. It ended in
SIGNOFF PASS with 30 checks passed, ``faults`` and ``record`` among them.
Release 1.0 is signed off. No tag was made.

A first release run on commit 2d3e745 had built the same layout and failed
only the record, which still held the figure of a project goal that the
locked bound on the decode rate replaced. The run with ``--record`` above
renewed it.

6.2 Results
-----------

The sign-off figures come from the release run, and the clock and Vt
figures from the project's checks in the record run on the same build.
Timing is at SS (0.63 V, 100 C) with 5% derate and 10% on the memories, and
hold also at FF.

==============================  ====================  =======================================
Target                          Specification         Release 1.0
==============================  ====================  =======================================
setup, ``clk`` 1.111 ns         slack >= 0            +42.3 ps
hold, SS, TT and FF             slack >= 0            +8.0 ps (shift, FF, ``clk_cfg_out``)
``clk`` insertion delay         <= 350 ps             291.0 to 327.9 ps
``clk_cfg`` insertion delay     <= 420 ps             305.8 to 313.2 ps
skew                            <= 80 ps              36.8 ps ``clk``, 7.5 ps ``clk_cfg``
Vt mix                          no SLVT               0 SLVT in the synthesized, placed and final netlists
outline                         1.6:1, 54%            258.552 x 161.73 um, 53.96%
static IR drop                  <= 2% per rail        1.79% VDD, 1.58% VSS
4x4 encode loop                 <= 34 cycles          34
32x32 DCT-II array occupancy    <= 700 cycles         677
decode rate                     about 1.5             1.514 samples per cycle
DRC                             clean                 0 markers in 400 of 442 windows
LVS                             clean                 passed
placed cells                    about 48,000          132,010 (open)
==============================  ====================  =======================================

6.3 Views
---------

``make views`` built, on the build that the release run judged, the GDS, the LEF abstract, Liberty models at SS, TT and
FF, the final netlist, SPEF and one stand-alone SDC per mode, and its checks passed. The SDCs give the worst setup and hold
of the block's own constraints within 0.44 ps in every mode and corner, the
LEF has the die's size, every pin on its planned edge and layer and supply
pins at all 190 feed points, and no Liberty figure is more than 5 ps
optimistic against the block's port timing. The integration notes list each
view and what it was checked against.

6 Open and unchecked in release 1.0
===================================

The following items are open or were not checked. The two open items, the
size and the mutant survivors, stand in the sign-off pending list with
their figures.

- The block has 132,010 placed cells against the specification's estimate
  of about 48,000. The corrected planned size at 16 multipliers is 118,000
  synthesized and 132,000 placed cells (plan, section 1.2).
- Two mutants survive that no test at the ports can catch.
- 42 of the 442 DRC windows were judged by no draw and are not checked.
- The sign-off's RTL-to-netlist comparison is not a full proof: 1,622 of
  its 58,550 compare points rest on 20,000 random cycles.
- Every figure through the memories rests on their typical-only views and
  is an estimate, and the GDS holds the memories as abstracts.
- The smallest hold margin is +8.0 ps at FF, at ``clk_cfg_out`` in shift
  mode, which the codec core should time flat.
