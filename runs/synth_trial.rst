.. ==========================================================================
.. synth_trial.rst   Trial synthesis by unit and by part
.. ==========================================================================

===================================
Trial synthesis by unit and by part
===================================

Release 2 must bring the block to at most 100,000 synthesized cells and one
transform array to at most 36,000 in a trial synthesis alone. This record
gives the release 1.0 counts that the budgets are measured against, the
cuts made outside the array, and what each saved. The array rows of
release 2 are filled in when its new RTL is built.

1 Method
========

``make trial-synth`` synthesizes one module alone with the block's
synthesis script, libraries, Vt set and clock gating. The unit constraints
(``constraints/trial.sdc``) put ``clk`` at 1.111 ns on the unit's clock port
(``TRIAL_CLOCK``, default ``clk``) with the block's uncertainty and derates,
and every other input and output at a third of the period. The result goes
to ``$(IMPL)/trial/<module>/flat``.

With ``TRIAL_LEVELS=all`` every submodule is kept as a level and the result
goes to ``$(IMPL)/trial/<module>/levels``. Logic is still optimised across
the levels, so the total stays within 2% of the flat run, but modules
without registers are folded into their parents unless they are named after
the word ``all``. The array is therefore counted with
``TRIAL_LEVELS='all booth_multiplier booth_recoder array_round'``.

``scripts/trial_counts.py`` reads the results, cell usage and netlist of a
run. It prints the cells of each instance and a table by part, and fails
where a report is missing, a module total or netlist statement cannot be
read, or the instances do not add up to the total. Counts are standard
cells, without the macros, as in the block's figure of 118,076.
``TRIAL_LIMIT`` fails the run above that many standard cells. On release
1.0's array against the array budget it failed as intended::

  trial_counts: transform_array 45,704 standard cells, 5,873 of them registers, and 0 macros
  trial_counts: FAIL transform_array has 45,704 standard cells, over the limit of 36,000

The script also failed on four altered copies of the quantizer's reports
(results removed, a module total renamed, a broken netlist statement, one
lane instance deleted), each with its own message.

2 Results by unit
=================

The table below gives each unit synthesized alone. The stream ports alone
take their default parameters, which are those of ``u_resid_in`` and
``u_recon_out``. The block row is the normal ``make synth`` with the
functional constraints, and it reproduces release 1.0's figure.

=======================================  =============  ==========  ================
Unit                                     Release 1.0    Registers   Release 2
=======================================  =============  ==========  ================
``transform_array``, flat                44,931         5,873       not yet built
``transform_array``, by levels           45,704         5,873       42,024
``quantizer``                            6,349          799         6,349, unchanged
``dequantizer``                          6,757          1,250       6,757, unchanged
``transpose_buffer`` (and 4 macros)      3,752          1,387       3,752, unchanged
``stream_in``                            690            240         690, unchanged
``stream_out``                           932            325         932, unchanged
``sequencer``                            4,813          1,054       4,813, unchanged
``argon_tq``, ``make synth``             118,076        19,000      114,169
=======================================  =============  ==========  ================

These counts are lower than the earlier trial figures of the plan's size
table (quantizer 7,410, dequantizer 8,250, array 46,314), which were taken
on earlier RTL and constraints. The figures here are the baseline for
release 2.

The block was also synthesized once with every level kept, under the unit
constraints, to count the four stream ports in place. It gave 134,205 cells
in all, so its shares are only a guide.

=================  ==============  ==============
Stream port        Release 1.0     Release 2
=================  ==============  ==============
``u_resid_in``     787             unchanged
``u_coef_in``      710             unchanged
``u_recon_out``    842             809
``u_coef_out``     1,031           964
=================  ==============  ==============

3 Array by part
===============

The array by levels is shared out as follows in round 1, and section 3.2
gives round 2. The own logic of
``transform_array`` holds the accumulators, the pipeline registers and the
operand selection in front of the multiplier groups. Release 2 has 6,423
registers against 5,873.

============================================  ===========  ==============
Part of one array                             Release 1.0  Release 2
============================================  ===========  ==============
own logic (accumulators, pipeline, operands)  12,706       10,776
drain (``array_drain``)                       5,811
result ring (``array_result_ring``)           3,611
line store (``array_line_store``)             5,236
line files (``array_line_files``)                          4,602
fold chain (``array_fold``)                                304
output store (``array_output_store``)                      3,540
even-part store (``array_even_store``)                     1,203
16 multipliers with Booth recoders            5,838        5,774
4-point stage (``array_point4``)              5,442        6,736
four coefficient tables                       5,007        7,784
rounding, 12 instances                        1,756        1,574
control (``array_control``)                   285          2,321
clock gate                                    12           3
total                                         45,704       44,617
============================================  ===========  ==============

The release 2 array stays 8,617 cells over its budget, and its limit check
failed as release 1.0's did::

  trial_counts: transform_array 44,617 standard cells, 6,423 of them registers, and 0 macros
  trial_counts: FAIL transform_array has 44,617 standard cells, over the limit of 36,000

The stores with their rounding come to 5,191 cells fewer than the line
store, result ring and drain, and the own logic to 1,930 fewer, but three
parts grew. The coefficient tables hold 407 rows against 263, because
forward and inverse DCT-II passes no longer read the odd-part rows in the
same order. The control holds a queue of eight line commands, the replayed
file pointers and the step decode. The 4-point stage grew by 1,294 cells
with its RTL unchanged (section 3.2.1). A first build
without the shared DCT-VIII inverse rows, the shorter line queue and the
even part in the rings gave 47,600 cells. The build before the last, whose
RTL differed only in names, widths and one unused register, gave 45,347,
so single figures move by about 700 cells from run to run.

Synthesis estimates the layout of each array as follows::

  release 1.0  [FLOW-040] 45704 cells ... the clock of 1111 ps is missed by 67 ps
  release 2    [FLOW-040] 44617 cells ... the clock of 1111 ps is missed by 43 ps

In both the latest path runs from the read pointer of the output beats to
``out_data``. By ideal clocks before any repair, the worst release 2 path
runs from the core start into the 4-point stage's pre-adds (−331 ps),
against −238 ps for release 1.0's drain. In the build before the last it
was ``in_cmd`` into the line store's take pointer (−158 ps).

3.1 Release 2 stores alone
--------------------------

The three stores of the release 2 array were synthesized alone, before the
rest of its RTL, with ``make trial-synth`` at two threads. Each is set
beside its release 1.0 counterpart, synthesized alone in the same flow,
and beside its row in the plan's size estimate (section 4.2.7 of the
plan). Cells per selection input follow the plan's definition: cells less
registers and three cells per adder bit, over the selection inputs of the
RTL as written.

=====================================  =========  ======  ===========  ==========  ==============================
Store                                  Registers  Cells   Cells/input  Plan row    Release 1.0 alone
=====================================  =========  ======  ===========  ==========  ==============================
line files with fold chain             1,721      6,326   0.79         7,389       line store 7,596
output store, less 8 rounding lanes    1,752      6,477   1.29         7,240       result ring 5,539, drain 5,869
even-part store                        1,088      2,085   0.69         2,289       part of the drain
total                                  4,561      14,888               16,918      19,004
=====================================  =========  ======  ===========  ==========  ==============================

The stores come out 2,030 cells under their paper rows, so the estimate of
one array falls from 42,748 to about 40,700 cells, still about 4,700 over
the budget of 36,000. Synthesis puts a clock gate on about every six
registers (765 gates in the three stores, against about 180 in the plan).
Moving the E8 register into the two rings of the even-part store gave
1,729 cells (356 fewer) in a scratch run. It kept every cycle figure of the
array's unit test and is now part of the array. The
release 1.0 counterparts alone differ from the plan's older figures by
−11%, −10% and +8%.


3.2 Release 2, round 2
----------------------

The second round cut the release 2 array without changing its function,
its ports or any cycle figure. Each part's growth over release 1.0 was
first traced in the netlist and reports of the round 1 build. The
following table gives the array by part after round 2, beside round 1.

============================================  ===========  ========  ========  ======
Part of one array                             Release 1.0  Round 1   Round 2   Change
============================================  ===========  ========  ========  ======
own logic (accumulators, pipeline, operands)  12,706       10,776    10,133    −643
line files (``array_line_files``)                          4,602     4,815     +213
fold chain (``array_fold``)                                304       301       −3
output store (``array_output_store``)                      3,540     3,646     +106
even-part store (``array_even_store``)                     1,203     1,256     +53
16 multipliers with Booth recoders            5,838        5,774     5,848     +74
4-point stage (``array_point4``)              5,442        6,736     6,620     −116
coefficient table                             5,007        7,784     5,544     −2,240
rounding, 12 instances                        1,756        1,574     1,622     +48
control (``array_control``)                   285          2,321     2,236     −85
clock gate                                    12           3         3         0
total                                         45,704       44,617    42,024    −2,593
============================================  ===========  ========  ========  ======

The array has 6,445 registers. It stays 6,024 cells over its budget, and
its limit check still fails::

  trial_counts: transform_array 42,024 standard cells, 6,445 of them registers, and 0 macros
  trial_counts: FAIL transform_array has 42,024 standard cells, over the limit of 36,000

Synthesis draws its cells anew after any change of the text, so the parts
other than the one changed move by a few hundred cells from build to
build, while a build of one text at one seed is repeatable (round 1 gave
44,617 again). Every change was therefore also built at two further seeds
of the synthesis, outside the make target, and judged by the mean of the
three builds. Round 1 gave 44,617, 44,805 and 45,252 cells (mean 44,891).

3.2.1 Causes
~~~~~~~~~~~~

The coefficient tables held 407 rows against 263. The inverse passes B,
C1 and C2 of 32 and 64 points (96 rows) read the same odd-part matrices as
forward fold-1 passes, transposed and with other lanes, and the small
inverse phases repeated one another up to the sign of whole groups.
Fold 2 of a forward 64-point line with all outputs repeats the fold-1
rows of the 32-point line with other lanes (16 rows). The 172 DST-VII and
DCT-VIII rows have no such symmetry.

In the control, trial runs of the control alone with single pieces cut out
put the line queue of eight commands at about 460 cells, the arithmetic
that gave each phase its length from ``n_in`` at about 330, the step decode
at about 270 and the masks of operands at ``n_in`` and beyond at about 100.
The queue depth sets when ``in_ready`` falls, so it was left as it is.

The worst path of round 1 ran from the control's ``sel_core`` through a
gate with ``sel_valid`` and one small inverter driving 36 loads (a slew of
320 ps) into the select of all 84 operand bits of the 4-point stage. The
4-point stage's count did not follow its timing, however. Built with its
border kept, so that no logic crosses it, it took 5,398 cells in release
1.0, 6,985 in round 1 and 7,104 in round 2. Relaxing only its path from
stage 1 to stage 2 by one cycle moved about 1,600 cells from the stage
into the output store's count and left the total as it was. With the
4-point result registered in the output store, which breaks the t + 3
rule and was only a trial, the stage with its border kept fell by about
750 cells. The path from its rounding into the banks is thus one cause.
The rest of its growth is not explained.

The estimate of the layout missed the clock on the output store's read
path, where the read pointer was decoded into an 8:1 entry select, a 2:1
half select and the lane rotation on the way to ``out_data``.

3.2.2 Changes
~~~~~~~~~~~~~

Every change below passed the array's unit test (6 runs), the store
benches and, at the end, all 12 testbench runs. The cycles run wrote a
table equal line by line to that of round 1, latencies included. The
following table gives the total after each change at seed 0 and the
mean of three seeds.

===  ===================================================================  ======  ======  ======  ======
No.  Change                                                               Seed 0  Change  Mean    Change
===  ===================================================================  ======  ======  ======  ======
0    round 1                                                              44,617          44,891
1    phases share rows, 299 rows, lane order registered with the row      43,312  −1,305
2    core start to the 4-point stage from a register of its own           43,482  +170    43,066  −1,825
3    4-point beat joins after the front rotator                           43,118  −364    42,911  −155
4    phase end by a compare of the next operand with ``n_in``             42,772  −346    42,907  −4
5    read beat kept one-hot for ``out_data``                              43,184  +412    42,642  −265
6    fold 2 of 64 points on the 32-point rows, 283 rows                   42,858  −326    42,432  −210
7    4-point beat joins at the last select before the banks               42,483  −375    42,406  −26
8    four copies of the core start, one operand word for both ports       42,024  −459    42,030  −376
===  ===================================================================  ======  ======  ======  ======

Changes 1 and 2 were measured at further seeds only together. In change 1
the table fell from 7,784 to 5,804 cells. The shared phases read their
owner's rows with the row number's word bits inverted, a fixed lane
order for each multiplier and whole groups negated (section 4.2.2 of the
plan). A check at the start of every simulation rebuilds each phase's
coefficients through the shared rows and fails on any difference. It
failed as intended, once when the 64-point pass B read its rows in the
64-point word order (253 wrong coefficients), and once on a copy in
which fold 2 of 64 points read its owner's lanes directly. Both times
every run of the unit test failed at the check.

Change 2 took the core start path from −331 ps to about −74 ps and out
of the worst paths. Alone it gave 170 cells more at seed 0, and it is
kept because change 8 builds on it. Change 4 replaced the phase length
arithmetic by a compare of the next cycle's first operand with ``n_in`` and
a table of full lengths. It was checked against the former length for
every program, phase and ``n_in`` before it was built. The control fell by
110 to 170 cells at every seed (mean 2,312 to 2,182), while the total moved
within the noise. Change 5 adds 16 registers and makes the estimate of the
layout meet the clock at all three seeds. Change 6 took the table from
5,861 to 5,549 cells on the mean. Change 7 took the 4-point stage built
with its border kept from 7,457 and 7,631 to 7,131 and 7,136 cells. In
change 8 both operand ports of the 4-point stage take one word, selected
in ``transform_array`` by four registered copies of the core start, so the
stage's own select falls away.

Two further changes were built and not kept, because their means lay
within the noise of change 8's 42,030. Copies of the accumulators' mode
and first-product flags for each accumulator group gave 41,989, and copies
of the core and beat file head pointers for each lane gave 41,990.

3.2.3 Timing
~~~~~~~~~~~~

The estimate of the layout now meets the clock of 1,111 ps with 21 ps to
spare at seed 0, and with 14 and 19 ps at the others, where round 1
missed it by 43, 42 and 35 ps. The latest path runs inside the 4-point
stage, from stage 1 to stage 2. By ideal clocks the worst path is now
``in_cmd`` into the line files' take pointer (−228 ps), and the worst into
the 4-point stage comes from the core file's head pointer (−124 ps).

3.2.4 What holds the rest
~~~~~~~~~~~~~~~~~~~~~~~~~

The same RTL synthesized at a clock of 2,000 ps gave 36,871 cells, against
38,745 for round 1. About 5,150 cells of round 2 are thus spent on the
clock of 1,111 ps, as the following table gives for the parts that move
most.

============================================  ==========  ==========
Part                                          1,111 ps    2,000 ps
============================================  ==========  ==========
own logic (accumulators, pipeline, operands)  10,133      8,793
4-point stage                                 6,620       4,589
16 multipliers with Booth recoders            5,848       5,222
line files                                    4,815       4,298
rounding, 12 instances                        1,622       1,395
all other parts                               12,986      12,574
total                                         42,024      36,871
============================================  ==========  ==========

Even without that cost the array is 871 cells over its budget. What holds
it is storage that must stay (6,445 registers, about 4,560 of them in the
three stores as built alone), the 172 DST-VII and DCT-VIII rows of the
coefficient table, the 16 multipliers and the accumulators' adders. The timing cost lies mostly
in the 4-point stage and its path to the banks, whose RTL and cycle of
the write are fixed, and in the accumulators and multipliers, whose paths
run from register to register.

3.2.5 Block
~~~~~~~~~~~

``make synth`` of the block with the round 2 array (commit c7ff015, two
threads) gave the following figures, beside release 1.0's::

  Note: [FLOW-040] 114070 cells, 20058 of them registers, area 20205.3; the clock of 1111 ps is met with 18 ps to spare, by an estimate of the layout
  check_vt: PASS 1 files, 114060 LVT and RVT names, no SLVT

The block falls from 118,076 to 114,060 synthesized cells (3.4%) and from
20,619 to 20,205 um2, against the budget of 100,000 cells. Its registers
rise from 19,000 to 20,058, because the new stores hold more than the
parts they replace. The block budget is missed by 14,060 cells. Sizing
the control's program tables to every code of their index registers, so
that the netlist proves equivalent to the RTL, later added 99 cells
(114,169 at commit fe2ff99).

3.2.6 Not run
~~~~~~~~~~~~~

Equivalence of round 2 with round 1, layout and sign-off were not run. The figures at 2,000 ps, with the 4-point stage's
border kept and with single paths relaxed are diagnostic builds outside
the make target and are not counts of the array.

4 Cuts outside the array
========================

The quantizer, dequantizer, transpose buffers and stream ports were read
for storage or selection that serves no arithmetic. Most of their cells are
arithmetic: the four quantizer lanes hold 5,068 of 6,406 cells and the four
dequantizer lanes 4,044 of 6,743. Every candidate is listed below with the
change in the unit's trial count.

===  ==================================================  ==================  ========
Cut  Change                                              Cells (registers)   Kept
===  ==================================================  ==================  ========
1    ``stream_out`` last beat from the head descriptor   −68 (−40)           no
2    ``quantizer`` rounding offset without a register    +63 (−28)           no
3    ``dequantizer`` rounding term without a register    +13 (−12)           no
4    no reset on queue and transpose data                −57 and −70         no
===  ==================================================  ==================  ========

Cut 1 removes the four 10-bit last-beat registers of the descriptor queue.
The last beat is derived from the head entry's descriptor, which is
written in the same cycle and holds the same value. The count is the
``u_recon_out`` configuration alone, and in place the two ports lose 33 and
67 cells. The two differ only while the queue holds no descriptor after
reset, where the last beat now reads 1,023 instead of 0. That matters only
if a beat arrives before its unit's descriptor, which the sequencer is not
meant to do, and this was not proved. The locked testbench passed all 12
runs with the cut, and a variant that took the last beat from the tail
entry failed all 12, so the bench covers this path. The cut was reverted:
68 cells do not pay for a change of behaviour in a state that no proof
covers.

Cuts 2 and 3 form the offset and the rounding term from the stage 0
registers in the product stage. They remove registers but add more gates
than they save, probably because the shifts now lie on the product path
and are built for speed there. Both were reverted and not tested.

Cut 4 drops the reset of the data entries of ``line_queue`` and
``register_transpose``. It was measured on a scratch copy (transpose buffer
−57, sequencer −70) and not made, because it changes the reset state of
storage that the rules of this release keep.

Registers that were kept on purpose are the per-group copies of
descriptor values (step, shift and level scale), which cut the QP tables
off the paths into the first multiplier, where the quantizer meets the
clock with 5 ps to spare. Also kept are the subblock register of the
forward buffer, because column reads overwrite the banks' read registers
while a subblock drains, the four-word list queues for the four open
columns, and the tag and position pipelines.

The block with cut 1 in place gave 112,860 cells, but that synthesis missed the
clock by 238 ps against 12 ps for release 1.0, and it then relaxed the
clock for the whole design. Its worst path lies in the array's 4-point
stage. The count is therefore not a saving, and it shows that the flat
block count can move by thousands of cells with the timing of unrelated
logic. The trial count of the changed unit is the measure, and the block
figure is taken again once the array's timing is settled.

5 Commands
==========

The runs used a build folder of their own at two threads::

  make trial-synth IMPL=build/trial/release1 THREADS=2 TRIAL_TOP=quantizer
  make trial-synth IMPL=build/trial/release1 THREADS=2 TRIAL_TOP=transform_array \
      TRIAL_LEVELS='all booth_multiplier booth_recoder array_round' TRIAL_LIMIT=36000
  make trial-synth IMPL=build/array/impl THREADS=2 TRIAL_TOP=transform_array \
      TRIAL_LEVELS='all booth_multiplier booth_recoder array_round' TRIAL_LIMIT=36000
  SYNTH_THREADS=2 make synth IMPL=build/trial/block THREADS=2
  make test IMPL=build/trial/test_c1 THREADS=2

``SYNTH_THREADS`` sets the synthesis threads and leaves the netlist the
same. The block run gave 118,076 standard cells and 19,000 registers, as at
release 1.0.

6 Not run
=========

The following were not run:

* equivalence of the reverted ``stream_out`` cut with release 1.0 (it
  differs in the empty-queue case above), or of the block netlist
* layout, sign-off and the netlist simulations on release 2
* the release 2 array flat, and its equivalence with its RTL
* trial syntheses of ``stream_in`` and ``stream_out`` alone with the
  parameters of ``u_coef_in`` and ``u_coef_out``, which the script cannot
  set (they are counted in place only)
* a byte comparison of the block netlist with release 1.0's, which is not
  kept in the build; only its cell and register counts were compared
