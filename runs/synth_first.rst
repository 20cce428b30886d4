.. ==========================================================================
.. synth_first.rst   First full-size synthesis and the cell count
.. ==========================================================================

==================================
First synthesis and the cell count
==================================

The first synthesis of the whole block, with every unit and all ten macros
at full size and 16 multipliers per array, gave 141,413 cells, 23,129 of them
registers, and 23,117 um2 of area including 3,652 um2 of macros (synthesis
log of the first full-size run, RTL before the array's line-store rework).
The plan's estimate was about 48,000 placed cells and 5,600 um2 of cells.

Two changes followed, neither of which changes the function.

==========================================  ========  =========  ==========
Synthesis                                   Cells     Registers  Area, um2
==========================================  ========  =========  ==========
first full-size RTL                         141,413   23,129     23,117
array with one line store in two halves     137,061   18,902     21,882
clock gates inferred for enables of 4 bits  117,028   19,000     20,508
==========================================  ========  =========  ==========

The last row is commit 90c5501, and the equivalence check proved that
netlist equal to the RTL. At commit 4798bbd the same script gave 115,177
cells.

Where the cells are
-------------------

A trial synthesis of each unit alone (at 1.111 ns, SS, LVT and RVT only)
gave the following shares. Each array is about 48,000 cells, of which the
multipliers themselves are about an eighth of the area. Most of an array is
the selection of operands from its line store (16 multipliers each reading
any of up to 64 stored samples), the result ring and the drain that put the
results back in index order.

======================================  =======
Unit                                    Cells
======================================  =======
one transform array                     47,860
quantizer                               7,410
dequantizer                             8,250
sequencer                               3,939
one transpose buffer with its banks     about 5,000
one stream port                         1,000 to 1,400
clocks, resets, register file           501
======================================  =======

A second trial synthesis of one array alone, at the frozen RTL (commit
3e9abc2), with each submodule kept as a level and clock gates inferred for
enables of 4 bits or more as in the block's synthesis, gave 46,314 cells.

======================================  =======  ======================================
Part of one array                       Cells    Kept by a broadcast-operand schedule
======================================  =======  ======================================
line store                              8,509    in part (storage, one operand select)
16 multipliers with Booth recoders      6,556    yes
result ring                             6,141    no
drain                                   6,131    no
4-point stage                           5,122    yes (the loop needs it)
four coefficient tables                 5,101    yes
rounding                                1,639    yes
accumulators and pipeline registers     6,392    yes
control                                 722      yes
======================================  =======  ======================================

The parts kept by such a schedule come to about 27,000 cells with a line
store of about 2,000, so the whole block would remain near 80,000 cells.

ARRAY_MULTIPLIERS
-----------------

The odd parts of the DCT-II stages divide evenly over the multipliers only at
powers of two, so 16 is the only value in the accepted range of 12 to 24 at
which the 32-point line takes 21 cycles; the plan lists it. It stays at 16.
The multiplier count is in any case not what sets the size, since the
multipliers are a small share of each array.

Open
----

The block is about 2.4 times the planned 48,000 cells. The size check of the
sign-off allows 144,000 synthesized cells (1.5 times the locked 96,000), so it
passes, and the miss is listed in the sign-off pending list. Cutting it needs
a change of the array's schedule: broadcasting one operand to all multipliers
each cycle, as the partial butterfly allows, in place of a separate operand
per multiplier, and letting results leave in the order in which they are
made, with their positions, so that the result ring and drain go. That touches
the array, the sequencer and the sinks, and was not attempted in this round.
