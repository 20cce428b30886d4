.. ==========================================================================
.. rtl_reader_memory.rst   Memory of the rtl check's RTL reader
.. ==========================================================================

====================================
Memory of the rtl check's RTL reader
====================================

The sign-off's ``rtl`` check reads the RTL with Yosys's ``read_slang``,
flattens it, maps it to single-bit gates and compares the result with the
synthesized netlist. In the release 2.1 record run (``-j 6``) that reader
ran for 1,639 s and reached 29,984 MB resident. In the run at ``-j 8`` it
was killed at 26,950 MB after 2,025 s, and the check failed with
``yosys exited with -9: no output``. This record finds the RTL construct
that the memory comes from. Nothing in ``rtl/`` was changed.

1 What the record run shows
===========================

The reader runs quiet, so its ``read.log`` is empty and names no pass. The
process sampler gives only the reader's peak, so the machine's memory in
use was read beside it. The reader started 971 s into the sign-off and
ended at 2,610 s.

=======================  ===============  ==============================
Time in the sign-off     Memory in use    Note
=======================  ===============  ==============================
1,984 s                  18,943 MB        reader at 1,013 s
2,104 s                  38,181 MB
2,374 s                  45,830 MB        peak of the run
2,585 s                  38,660 MB
2,615 s                  13,094 MB        reader has ended
=======================  ===============  ==============================

Most of the growth therefore came after the reader's first 1,000 s, and
about 25 GB was freed when it ended. The read was then split by module to
find the step and the construct.

2 Runs
======

Each run used the sign-off's read script with the same options and pass
sequence, on a copy of the frozen RTL in a scratch folder, with one pass
per step so that its time and peak could be told apart. The top was a
single unit. Every run was limited to 12 GB of address space
(``prlimit --as``) and the runs were made one at a time, with Yosys 0.69.

The table below gives the units of the transform array and the other
top-level units.

=========================  ==========  ========  ====================
Top                        Peak RSS    Time      Largest step
=========================  ==========  ========  ====================
``array_coef_table``       9,354 MB    1,141 s   techmap, 1,048 s
``array_control``          3,454 MB    159 s     techmap, 111 s
``transform_array``        killed      1,119 s   techmap, 11,154 MB
``dequantizer``            3,579 MB    95 s      techmap, 47 s
``array_output_store``     349 MB      7.5 s
``array_line_files``       149 MB      3.3 s
``array_point4``           175 MB      2.5 s
``array_even_store``       54 MB       0.8 s
``quantizer``              127 MB      1.8 s
``sequencer``              85 MB       2.5 s
``transpose_buffer``       75 MB       1.5 s
``stream_in``              48 MB       0.8 s
``stream_out``             46 MB       0.5 s
``cfg_regs``               42 MB       0.3 s
=========================  ==========  ========  ====================

One ``transform_array`` does not fit in 12 GB. It stopped with
``std::bad_alloc`` inside the generic ``techmap`` pass at 11,154 MB. The
block holds two of them (``u_array_h``, ``u_array_v``), which accounts for
the 30 GB of the record run. In every unit, elaboration by ``read_slang``,
``proc``, ``flatten``, the ``opt`` passes and the memory passes took
1.2 s or less and under 300 MB. The time and memory are spent in ``techmap``
and in the ``opt_clean`` that follows it.

3 Construct found
=================

The coefficient table is a packed constant of 512 rows of 128 bits
(``rtl/array_coef_table.sv``, lines 246 to 279), and one row is read with
a variable part-select at line 354::

   assign word = TABLE[row*128 +: 128];

``read_slang`` turns this into a single ``$shiftx`` with a 65,536-bit data
input, an 18-bit shift amount and a 128-bit output. The read script maps
``$shiftx`` to two ``$shift`` cells (data and valid mask). The generic
``techmap`` then builds a full logarithmic shifter over the whole
65,536-bit input for each of them, with one stage per bit of the shift
amount, and only then folds the constants. From the run on
``array_coef_table``::

   [00922.130595] Using template $paramod$constmap:fe4de5...\_90_shift_shiftx for cells of type $shift.
   [01092.988834] Removed 4586516 unused cells and 453 unused wires.
   End of script. ... time: 1127.37s, ... MEM: 9354.40 MB peak

About 920 s went into building the data shifter's template at about
2 GB. Memory rose from 2 GB to 8.3 GB in the next 50 s, as the template
was placed into the module. The written netlist still holds 2,098,517
``$_MUX_`` cells for this table, against 65,994 when the table is read
by row (section 5).

``array_control`` repeats the pattern on a smaller scale. Its six
constant tables (``rtl/array_control.sv``, lines 191 to 196) are read with
computed part-selects at lines 385, 389, 390, 394, 687, 874, 876, 892 and
900. The widest are ``ROWS`` (5,120 bits, line 687) and ``STEP_BEATS``
(4,096 bits, four reads at line 900). Its final clean removed 1,746,321
cells.

The ``dequantizer`` is a separate, smaller case. Its 3.6 GB comes from 16
``$div`` and 16 ``$mod`` cells with 32-bit operands at lines 156 and 157 of
``rtl/dequant_scan.sv``, which ``techmap`` expands as full dividers before
the constant divisor folds (404,569 cells removed). The block holds one of
these, and it was not examined further.

4 Scaling
=========

A test module with the same lookup form (a packed constant of N rows of
128 bits read by ``TABLE[row*128 +: 128]``) was run through the same
script for several table sizes. Both memory and time grow with the
table's bit count.

====================  ============  ==========  =========  ================
Rows (bits)           Lookup        Peak RSS    Time       Cells removed
====================  ============  ==========  =========  ================
64 (8,192)            part-select   1,043 MB    82 s       424,977
128 (16,384)          part-select   2,127 MB    160 s      949,265
256 (32,768)          part-select   4,433 MB    424 s      2,096,157
512 (65,536)          part-select   9,354 MB    1,141 s    4,586,516
512 (65,536)          row array     130 MB      1.8 s
512 (65,536)          row compare   153 MB      5.0 s
====================  ============  ==========  =========  ================

The 512-row part-select line is ``array_coef_table`` itself. The other
rows use a synthetic table. "Row array" reads an unpacked array of
128-bit rows, which ``read_slang`` turns into a ``$bmux`` (65,674
multiplexers after mapping). "Row compare" is a loop of 512 equality
selects.

5 Rewrite
=========

The lookups can keep their tables as they are and read them through
unpacked copies built by a constant function. For the coefficient table
the change is ten lines added and line 354 replaced::

   typedef logic [127:0] table_row_t [ROWS];

   function automatic table_row_t split_table();
     table_row_t rows;
     for (int r = 0; r < ROWS; r++) rows[r] = TABLE[r*128 +: 128];
     return rows;
   endfunction

   localparam table_row_t TABLE_ROWS = split_table();

   assign word = TABLE_ROWS[row];

In ``array_control`` the same form was used for its six tables (about 70
lines added and the nine lookups rewritten). Both rewrites were made in
copies outside the repository and measured with the same script.

=================================  ==========  ========
Top                                Peak RSS    Time
=================================  ==========  ========
``array_coef_table``, frozen       9,354 MB    1,141 s
``array_coef_table``, rewritten    136 MB      2.8 s
``array_control``, frozen          3,454 MB    159 s
``array_control``, rewritten       152 MB      2.5 s
``transform_array``, frozen        killed      1,119 s
``transform_array``, table only    4,227 MB    155 s
``transform_array``, both          1,000 MB    22 s
=================================  ==========  ========

The rewritten ``array_coef_table`` was compared with the frozen one in
Verilator over all 1,048,576 combinations of its inputs (``row``,
``lanes``, ``negate_odd``, ``negate_all`` and ``enable``), with no
mismatch. A copy with one table bit flipped gave 1,024 mismatches. The
rewritten ``array_control`` was compared with the frozen one by ABC's
``dsec`` on the two netlists that the read script wrote, from an
all-zero start, and found equivalent in 4 s. A copy with one bit of the
first ``ROWS`` entry flipped was found not equivalent. A flip in entry 37
was not detected, which fits that entry lying past the last program.

The rewrite is small and local, and it is expected to take the whole
read from about 30 GB and 27 minutes down to a few GB and a few minutes.
That figure is an estimate, because the whole design was not read. It is
still an RTL change. It needs the project's equivalence proof of both
modules against the frozen RTL, and an unchanged pass of the testbench
and the unit benches, before it can replace the frozen files. The
``dequant_scan`` division (section 3) could be rewritten the same way,
as a shift and a bit select by 4, but that was not tried.

6 Not run or not checked
========================

* The whole design's read was not run, with or without the rewrites.
  Its figures are inferred from the per-unit runs and the two
  ``transform_array`` instances.
* The frozen ``transform_array`` run was stopped by the 12 GB limit, so
  its full peak and time are not known.
* The rewrites were not run through the project's equivalence flow, the
  testbench or the unit benches. The two checks above cover one module
  each, and the ``dsec`` check starts from an all-zero state rather than
  from reset.
* Whether the two million multiplexers left per coefficient table slow
  the check's later compare, or leave the 1,728 multiplier product points
  that the record run settled by random cycles, was not examined.
* The sign-off's read script and the stock ``techmap`` were taken as
  given. Neither was changed or wrapped.

7 Coefficient lookup rewritten
==============================

The reader's memory has already failed a sign-off. In the first run of the
release 2.1 record, the kernel killed the ``rtl`` check's reader when the
machine ran out of memory (Sign-off run with ``--record`` of commit
9739149, section 1). For that reason the rewrite of section 5 was applied to
``rtl/array_coef_table.sv``, under the rule that the new RTL must be proved
equal to the frozen RTL and that the locked testbench must pass unchanged.
The packed table and its checks stay as they were. A constant function
copies its 512 rows into an unpacked array, and the lookup reads that
array::

   assign word = TABLE_ROWS[row];

No other file in ``rtl/`` and nothing in ``tb/`` was changed, so
``array_control`` and ``dequant_scan`` keep the lookups of section 3.

7.1 Synthesis
-------------

``make synth`` wrote a netlist that is byte-identical to the netlist of the
frozen RTL (SHA-256 ``ec4b4e7e...``), with 114,169 cells of which 20,059 are
registers. The stage records, the cell usage, the register record and the
timing estimate are identical as well. The layout does not have to be redone
for this change.

7.2 Equivalence
---------------

Every proof below ran through ``tools/equiv.sh``, the flow of ``make
equiv``, with its wall-time budget of 1,200 s. Only exit 0 counts as a
proof.

======================================  ==================================  ================  ======
Reference                               Netlist                             Result            Time
======================================  ==================================  ================  ======
New RTL, whole design (``make equiv``)  new netlist                         equivalent        148 s
Frozen RTL, whole design                frozen netlist, same bytes          equivalent        143 s
Frozen ``array_coef_table``             new ``array_coef_table`` alone      equivalent        5 s
Same, one table bit flipped             new ``array_coef_table`` alone      not equivalent    23 s
======================================  ==================================  ================  ======

The first two rows chain the new RTL to the frozen RTL through the one
netlist. For the last two rows the module was synthesized alone by
``tools/synth.tcl``, with a constraint file that holds only the clock, and
the reference was written from the frozen source. That netlist is also
identical for the frozen and the new source. The flipped bit is bit 127 of
row 511, and the check reported a difference at ``digit_neg[39]`` with exit
1.

Note that the equivalence flow's reference of the whole design is
byte-identical for the frozen and the new RTL, because its reader makes the
same word-level shift of both lookups. The proofs rest on that reader and
not on the sign-off's.

7.3 Tests
---------

The benches ran on the new RTL with ``tb/`` unchanged, each with three
simulator threads (``THREADS=3``) because the reader of section 7.4 ran
beside them. All passed.

==========================  ===========================================================
Target                      Result
==========================  ===========================================================
``make test``               PASS, 12 runs
``make test-array``         PASS, 6 runs (34, 43, 21, 16, 13 and 12 cases)
``make test-array-stores``  PASS, 3 benches (2,992, 8,674 and 12,650 checks, 0 errors)
==========================  ===========================================================

A copy of the new module that reads the neighbouring row (``row ^ 1``)
failed all six runs of ``make test-array``, so the array bench does see the
lookup.

7.4 Whole-design read
---------------------

The sign-off's read script ran once on the whole new design, with the same
commands and options as in the record run, under ``prlimit --as`` at 20 GB
and ``/usr/bin/time -v``. It was started with 40.7 GB of the machine's
memory available. The table below compares it with the release 2.1 runs of
the introduction.

==================================  ===========  ==========  ===========
Run                                 Peak RSS     Time        Result
==================================  ===========  ==========  ===========
Release 2.1 record run, ``-j 6``    29,984 MB    1,639 s     passed
Release 2.1 run, ``-j 8``           26,950 MB    2,025 s     killed
New RTL, reader alone               11,929 MB    429 s       exit 0
==================================  ===========  ==========  ===========

The peak was reached about 300 s into the read, and the netlist written was
1.58 GB. The two ``array_control`` instances and the ``dequantizer`` still
hold the constructs of section 3, which are expected to account for most of
what remains.

7.5 Not run or not checked
--------------------------

* The sign-off command was not run on the new RTL. Its ``rtl`` check, with
  the compare that follows the read, is still to be seen to pass.
* The whole-design read ran once on a shared machine, and it was not split
  by pass. The share of each unit in its 11.9 GB is not known.
* The rewrite of ``array_control`` in section 5 was not applied, and the
  ``dequant_scan`` division was not rewritten.
* The width-mix bench, the mutant runs, the gate-level runs and the scan
  check were not run. The layout was not rerun because the netlist did not
  change.
