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
``transform_array``, by levels           45,704         5,873       44,617
``quantizer``                            6,349          799         6,349, unchanged
``dequantizer``                          6,757          1,250       6,757, unchanged
``transpose_buffer`` (and 4 macros)      3,752          1,387       3,752, unchanged
``stream_in``                            690            240         690, unchanged
``stream_out``                           932            325         932, unchanged
``sequencer``                            4,813          1,054       4,813, unchanged
``argon_tq``, ``make synth``             118,076        19,000      see section 4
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

The array by levels is shared out as follows. The own logic of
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
with its RTL unchanged, and the cause is not yet known. A first build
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
