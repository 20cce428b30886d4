.. ==========================================================================
.. plan.rst   Argon-TQ architecture, floorplan and clocking plan
.. ==========================================================================

==========================
Argon-TQ architecture plan
==========================

Argon-TQ is the unified forward and inverse transform and quantization
engine of a VVC codec core. The codec core carries two engines, so that an
encode and a decode session can run at once, and this block is one engine at
full size. It is a single flat level, ``argon_tq``, estimated at about
48,000 placed cells and built with 132,010 (section 1.2), with ten SRAM
macros, closed at 900 MHz on ASAP7 with LVT and RVT cells only. Its ports,
stream orders, arithmetic and registers are specified in the interface
specification; this plan gives the implementation.

1 Targets
=========

The block is signed off against the following figures. The locked limits
file holds those that the sign-off command measures, and the project's own
scripts measure the rest.

=====================  ==========================================================
Item                   Target
=====================  ==========================================================
Core clock ``clk``     1.111 ns at SS (0.63 V, 100 C), 5% OCV, hold also at FF; uncertainty 35 ps setup, 8 ps hold
``clk_cfg``            2.222 ns, ``clk`` divided by two inside the block, forwarded on ``clk_cfg_out``
Scan shift             ``clk`` at 10 ns in mode ``shift``
Insertion delay        350 ps on ``clk``, 420 ps on ``clk_cfg`` through the divider, at SS
Skew                   80 ps within each clock
Vt                     LVT and RVT only, no SLVT instance in any netlist or layout
Outline                1.6:1 landscape, 54% utilization at the first floorplan, fixed at RTL freeze
Layers                 signals on M1 to M7, M8 and M9 for supplies only
Static IR drop         2% per rail, with 4 mW per transpose bank and 5 mW per scaling-list macro
Reconstruction loop    34 cycles for a 4x4 encode unit, last residual in to last reconstructed residual out
Array occupancy        700 cycles for a 32x32 DCT-II unit at 16 multipliers
Decode rate            about 1.5 samples per cycle on back-to-back 32x32 DCT-II units
=====================  ==========================================================

Utilization is the standard-cell area of the scan netlist plus the macro
area, over the core area. Insertion delay is measured from the ``clk`` port
to each register clock pin and macro clock pin, as the late arrival of the
rising edge at each corner and mode. Skew is the spread of these delays
among the pins of one clock.

1.1 RTL freeze
--------------

The RTL is frozen at commit 3e9abc2, the last commit to change the RTL or
the macro models. A later RTL change names in its commit
message the report, review finding or failing test that calls for it. The
outline, fixed at freeze from the scan netlist's area, is given in the table
below.

=====================  ===============================================
Item                   Value at RTL freeze
=====================  ===============================================
Die                    258.552 x 161.73 um (1.60:1 landscape)
Core                   256.392 x 159.57 um, 1.08 um from the die edge
Utilization            54.0% (18,426 um2 of cells, 3,652 um2 of macros)
ARRAY_MULTIPLIERS      16
Synthesized cells      118,076
=====================  ===============================================

The RTL accepts only ``ARRAY_MULTIPLIERS`` = 16. Each array's pass program
divides the odd parts of the 8-, 16- and 32-point stages (16, 64 and 256
products a line) over exactly 16 multipliers, and any other count in the
accepted range of 12 to 24 leaves a partly used cycle in each stage, so the
array would need another program and the occupancy and rates of sections
2.4 and 2.5 would change. An assertion in ``transform_array`` stops
elaboration at any other value.

Release 2 is frozen a second time, at commit fe2ff99, after the array
change of section 4.2. That commit is the last to change the RTL or the
macro models, and later RTL changes follow the rule above. The outline was
derived again at that freeze from the scan netlist's cell area plus the
macro area, at 54% utilization and a 1.6:1 die, on whole sites and rows.
The floorplan stage prints the outline that fits the netlist it reads, and
the table below gives the frozen values.

=====================  ===============================================
Item                   Value at the second freeze
=====================  ===============================================
Die                    257.040 x 160.65 um (1.60:1 landscape), 41,294 um2
Core                   254.880 x 158.49 um, 1.08 um from the die edge
Utilization            53.98% (18,155 um2 of cells, 3,652 um2 of macros)
ARRAY_MULTIPLIERS      16
Synthesized cells      114,169
=====================  ===============================================

A later RTL change keeps this outline while its scan netlist fills the core
to within two points of 54%, and one beyond that needs a new outline at a
new freeze. The project's floorplan and utilization checks hold the freeze
netlist's 18,155.3 um2 of cells to 54% and a later netlist to that drift.
The input queue of ``u_resid_in`` (section 4.6) brings the scan netlist to
18,954.5 um2 of cells, 55.96% of the core. That leaves 16 um2, about 100
cells, for later changes in this outline, and the descriptor cut of
section 4.2.7 would give back about 90 um2.

The die is 522 um2 (1.2%) smaller than release 1.0's. The plan had
expected about 4% fewer cell area, but the release 2 array keeps its
registers and its multipliers, and the cells it removed were mostly
selection cells of about 0.11 um2, so the scan netlist shrank by only 271
um2 (1.5%). The macro arrangement of section 7 is kept. The regions, the
pin spans and the grid follow from the new outline by the same rules: the
bank pairs are centred on the die, the scaling lists stand one channel east
of them, each pin group takes the middle 60% of its edge, and the straps
keep their 5.4 um pitch from the core's corner, which gives 94 feed points
on each rail.

1.2 Size at 16 multipliers
--------------------------

The specification estimates about 48,000 placed cells. Release 1.0 was
signed off at 118,076 synthesized and 132,010 placed cells, as the table
gives. Placed cells are the standard cells of the routed block, without tap
cells, fill and the ten macros.

=======================================  ==========  ==========================================
Count                                    Cells       Measured in
=======================================  ==========  ==========================================
synthesized, with clock gates            118,076     synthesis of the frozen RTL
placed, after scan, tree and repair      132,010     routed block (7,600 tap cells not counted)
specification's estimate                 48,000      requirements
=======================================  ==========  ==========================================

The next table shows where the cells of release 1.0 go. The unit rows come
from trial syntheses of each unit alone at the block's clock and Vt set and
are rounded. Together they count 9,424 cells (8%) more than the flat
synthesis, because a trial shares and removes nothing across the unit's
boundary. The layout adds 13,934 cells to the synthesized netlist, 13,572 of
them buffers and inverters of the clock tree, hold repair and design repair
(31,753 in the final netlist against 18,181 synthesized).

=======================================  ==========
Part                                     Cells
=======================================  ==========
two transform arrays                     92,600
quantizer and dequantizer                15,700
two transpose buffers                    10,000
sequencer                                3,900
four stream ports                        4,800
clocks, resets and register file         500
sum of the trial syntheses               127,500
flat synthesis, with clock gates         118,076
added in the layout                      13,934
placed                                   132,010
=======================================  ==========

Each release 1.0 array takes 46,314 cells in trial synthesis. The line
store (8,509), the result ring (6,141) and the drain (6,131) select each
multiplier's own operand from up to 64 stored samples and put the results
back in index order. Release 2 keeps the arithmetic and replaces these
three parts by a line store written in read order, one output store and an
even-part store (section 4.2).

The budgets of release 2 are 36,000 cells for one array in trial synthesis
alone and 100,000 synthesized cells for the block. A saving measured in a
trial synthesis is counted at 0.926 of its size in the flat synthesis, the
ratio of the flat count to the sum of the trial counts, because part of
each trial count is boundary logic that the flat synthesis removes anyway.
An array of A cells then gives a block of about
118,076 − 2 × 0.926 × (46,314 − A) cells. The block budget thus needs
A ≤ 36,550, and an array at its own budget leaves the block about 1,000
cells of margin.

Section 4.2.7 estimates the planned array at 42,750 cells, 6,750 over its
budget, and the block at about 111,500 cells. Neither budget is closed on
paper. The candidate cuts outside the array named there come to about 1,900
cells, and the smaller cuts measured so far outside the array saved at most
70 cells each and were not kept. The trial synthesis of the three stores,
which is now being made, decides the replanning before the rest of the array
RTL is written, and stores that come out near the estimate are replanned.
The sign-off pending list carries the best figure and what holds it until
both budgets are met.

2 Data flow
===========

2.1 Passes
----------

A unit is processed in passes. A pass streams the lines of one unit through
one transform array, from a source to a sink. Each array takes one line at a
time, and the buffers between passes hold one pass's 16-bit results.

=======  ======  ================================  ===============  ==================================
Pass     Mode    Source                            Array            Sink
=======  ======  ================================  ===============  ==================================
E1       enc     ``u_resid_in``, rows              ``u_array_h``    ``u_tbuf_fwd``
E2       enc     ``u_tbuf_fwd``, columns           ``u_array_v``    ``u_quant``, then ``u_tbuf_fwd`` in place and ``u_dequant`` into ``u_tbuf_inv``
E3       enc     ``u_tbuf_fwd``, subblocks         none             ``u_coef_out``
E4       enc     ``u_tbuf_inv``, columns           ``u_array_v``    ``u_tbuf_inv`` in place
E5       enc     ``u_tbuf_inv``, rows              ``u_array_h``    ``u_recon_out``
D1       dec     ``u_coef_in``                     none             ``u_dequant`` into ``u_tbuf_fwd``
D2       dec     ``u_tbuf_fwd``, columns           ``u_array_v``    ``u_tbuf_inv``
D3       dec     ``u_tbuf_inv``, rows              ``u_array_h``    ``u_recon_out``
=======  ======  ================================  ===============  ==================================

Each array makes one pass per unit in decode and two in encode, so encode
runs at half the decode rate. In decode, D1 of unit n + 1, D2 of unit n and
D3 of unit n − 1 run at once, in the two halves of each buffer.

2.2 Buffer layout
-----------------

Each transpose buffer has four banks of 128 words, and each word holds four
16-bit samples. Every buffer keeps its unit in column words: the word of
column x and row group g holds rows 4g to 4g + 3 of column x, in lanes 0 to
3. Only columns below 32 are ever stored, because zero-out removes the rest.

===========  ==================================================================
Item         Rule
===========  ==================================================================
bank         x mod 4
word         half × 64 + ((x >> 2) << (``log2h`` − 2)) + g
half         ping-pong half, 0 or 1; a unit with (x range) × H over 1,024 samples uses both
===========  ==================================================================

A column is then read from one bank at four samples a cycle, a row from all
four banks at one lane each, and the sixteen values of a 4x4 subblock from
all four banks in one cycle. Different columns never share a word, so a
column pass that reads column x + 1 while it writes column x never reads and
writes one address in one cycle. The bank models return unknown data on such
a collision, which the testbench's scoreboard then catches. The model raises
no error of its own, because from an arbitrary start state the enable
registers in front of it collide on the first edges, before any reset.

2.3 4x4 units
-------------

A 4x4 unit bypasses the banks. The 4x4 register transposes take the
horizontal results into columns and the vertical results into rows, and the
quantizer, dequantizer and the inverse column transform follow one another
column by column. This path sets the encode loop below.

=========================================  =====  =====
Step                                       Edges  Total
=========================================  =====  =====
ingress register                           1      1
forward horizontal, last row               4      5
register transpose                         1      6
forward vertical, four columns             3 + 4  13
quantizer                                  1 + 3  17
dequantizer                                1 + 3  21
inverse vertical, last column              4      25
register transpose                         1      26
inverse horizontal, four rows              3 + 4  33
egress register                            1      34
=========================================  =====  =====

Edges are counted from the transfer of the last residual beat, and every
step counts the edge at which it takes its input. The quantizer and the
dequantizer each take a group one edge after it is valid and give the
result three edges later. The table holds at every multiplier count,
because the 4-point stages do not use the general multipliers. The loop
meets the 34-cycle bound with no spare cycle, so no stage can be added to
it.

2.4 Array occupancy
-------------------

Each array computes a DCT-II by partial butterfly. An N-point line is folded
into odd parts of N, N/2, ... 8 points and a 4-point core. Fold level f
(f = 1 for the N-point odd part) takes the samples whose pre-butterfly
differences or, in the inverse direction, whose inputs k have exactly
f − 1 trailing zero bits, and the core takes k = 0, N/4, N/2 and 3N/4. The
odd parts are matrix products on the 16 general multipliers, and the core
(64, 83, 36) is the separate shift-and-add stage, as are the 4-point DST-VII
and DCT-VIII (29, 55, 74, 84). DST-VII and DCT-VIII of 8 to 32 points are
full matrix products. The 16 multipliers form four groups of four, one
accumulator group each, and a phase reads one, two or four operands a
cycle, as the following table gives.

==========  ========  ================  ==================================================
Mode        Outputs   Operands a cycle  Accumulators
==========  ========  ================  ==================================================
MODE_16     16        1                 0 to 15, one product each
MODE_8      8         2                 0 to 7, two products each
MODE_4      4         4                 8 to 11, four products each
MODE_4L     4         4                 0 to 3, four products each
==========  ========  ================  ==================================================

A pass is the set of phases whose sums are captured together by the output
store. The core result enters accumulators 12 to 15 at the same edge as the
first products of the pass that holds it (section 4.2.1). Each accumulator
group that a pass fills gives one step of the output store (section 4.2.1),
so a pass has one to four steps. A phase of P products takes P / 16 cycles,
and a phase whose inputs are all removed by zero-out still takes one cycle,
so that its even part is paired.

The phases of each shape are given in issue order in the following table,
with the steps of each pass. In the forward direction the top fold runs
first, because its differences are formed first on the way in. In the
inverse direction the even part runs first, so that it is complete before
the odd part that pairs with it. I is ``n_in`` and K is ``n_out``.

=========================  ====================================================================================  ============================  ==================
Line                       Passes and phases                                                                     Issue cycles                  Steps
=========================  ====================================================================================  ============================  ==================
4-point, any type          4-point stage only                                                                    1                             none
DCT-II 8 forward           A: fold 1 (MODE_4, 1) and core                                                        1                             A 2
DCT-II 16 forward          A: fold 1 (MODE_8, 4), fold 2 (MODE_4, 1), core                                       5                             A 4
DCT-II 32 forward          A: fold 1 (MODE_16, 16). B: fold 2 (MODE_8, 4), fold 3 (MODE_4, 1), core              21                            A 4, B 4
DCT-II 64 forward, K ≤ 32  A: fold 1, 16 kept outputs (MODE_16, 32). B: fold 2, 8 kept (MODE_8, 8).              43                            A 4, B 2, C 3
                           C: fold 3, 4 kept (MODE_4L, 2), fold 4, 2 kept (MODE_4, 1), core, 2 kept
DCT-II 64 forward, K > 32  A1, A2: fold 1 in two halves (MODE_16, 32 each). B: fold 2 (MODE_16, 16).             85                            4 in every pass
                           C: fold 3 (MODE_8, 4), fold 4 (MODE_4, 1), core
DCT-II 8 inverse           A: core, fold 1 (MODE_4, 1)                                                           1                             A 1
DCT-II 16 inverse          A: core, fold 2 (MODE_4, 1), fold 1 (MODE_8, ⌈I/4⌉)                                   1 + ⌈I/4⌉                     A 3
DCT-II 32 inverse          A: core, fold 3 (MODE_4, 1), fold 2 (MODE_8, ⌈I/8⌉). B: fold 1 (MODE_16, I/2)         1 + ⌈I/8⌉ + I/2               A 3, B 4
DCT-II 64 inverse          A: core, fold 4 (MODE_4, 1), fold 3 (MODE_8, ⌈I/16⌉). B: fold 2 (MODE_16, I/4).       1 + ⌈I/16⌉ + I/4 + I          A 3, B 4, C1 4, C2 4
                           C1, C2: fold 1, two halves of 16 outputs (MODE_16, I/2 each)
DST-VII, DCT-VIII 8        A: full matrix (MODE_8, ⌈I/2⌉)                                                        ⌈I/2⌉                         A 2
DST-VII, DCT-VIII 16       A: full matrix (MODE_16, I)                                                           I                             A 4
DST-VII, DCT-VIII 32       A: outputs 0 to 15 (MODE_16, I). A2: outputs 16 to 31 (MODE_16, I) if K > 16          I or 2I                       4 in every pass
                           A and A2 are the two halves of one phase
=========================  ====================================================================================  ============================  ==================

Forward lines keep their phase lengths for any ``n_out`` except the 64-point
DCT-II, and inputs beyond ``n_in`` are zero beats that the line store
inserts, so a forward fold always sees N samples. In the inverse direction
the phases of a fold read only its inputs below ``n_in``.

The cycles per line in steady state are the largest of four bounds.

* The issue cycles, where every pass is stretched to at least the number of
  steps of the pass before it, because its last issue must follow that
  pass's last issue by that many cycles (section 4.2.1).
* The line's own beats, ``n_in`` / 4 input beats and ``n_out`` / 4 output
  beats, one a cycle.
* For a 64-point inverse DCT-II, 21 + max(I/2, 4) cycles. The line reserves
  all 16 beats of the output store at the last issue of C1, and the
  previous line's beats 4 to 15 leave in the 12 cycles that start 10 cycles
  after the last issue of its C2 (section 4.2.3).
* The turnover of the line store. A line's first pass cannot issue before
  the last beat that it needs has entered, and that beat waits for the
  previous line's last read of its slot. In an inverse 64-point line with
  64 inputs, C1 reads ``top`` without freeing it, and C2 runs in cycles 53
  to 84 and frees word w after edge 57 + 4w. The next line's beats 14 and
  15 write word 7, which is free after edge 85, so they transfer at 86 and
  87. That line's pass A needs x56 from beat 14 and issues first at 86 or
  later.

The products check as follows. A 32-point DCT-II takes 256 + 64 + 16 = 336
products, 21 cycles at 16 multipliers, and a 32x32 unit occupies an array
for 32 × 21 = 672 cycles plus fill, within 700. The forward 64-point line
with 32 kept outputs takes 16 × 32 + 8 × 16 + 4 × 8 + 2 × 4 = 680 products,
or 42.5 cycles, and runs in 43. The inverse 64-point line with 32 inputs
takes 1 + 2 + 8 + 2 × 16 = 43 issue cycles for 2 × 4 + 8 × 4 + 16 × 8 +
32 × 16 = 680 products, and 44 cycles per line, because its pass A of three
cycles is stretched to the four steps of the previous line's C2. Fold 1 of a
32-point line reads one operand a cycle, fold 2 two, fold 3 four, and the
core four, which the line store provides (section 4.2.2).

The cycles per line in steady state, with back-to-back lines of one shape
and ``out_ready`` held at 1, are compared with release 1.0 below. Release
1.0's figures were measured on its RTL in a simulation of the array alone
(24 lines of each shape, the mean interval between the last result beats
of lines 8 to 23). Release 2's figures were measured in the same way by the
array's unit test (run ``cycles``), which still holds every shape to release
1.0's figures. Four rows miss the figure that the bounds above give, and
each stays within release 1.0's. An 8-point DCT-II line takes 3 cycles,
because the flag after a first beat also asks for the next core entry, which
the line before frees only at its core read. The forward 16-point line (6),
the forward 64-point line with 32 outputs (45) and the inverse 32-point line
with 8 or 4 inputs (8.47) are not yet traced.

==============================  =====  =====  ============  ===========
Line                            I      K      Release 1.0   Release 2
==============================  =====  =====  ============  ===========
4-point, every type             4      4      1             1
DCT-II 8, forward or inverse    8      8      3             3
DST-VII, DCT-VIII 8, both       8      8      4             4
DCT-II 16 forward               16     16     6             6
DCT-II 16 inverse               16     16     5             5
DCT-II 16 inverse               4      16     5             4
DST-VII, DCT-VIII 16, both      16     16     16            16
DCT-II 32, forward or inverse   32     32     21            21
DCT-II 32 inverse               16     32     13            12
DCT-II 32 inverse               8      32     9             8.47
DCT-II 32 inverse               4      32     8.93          8.47
DST-VII, DCT-VIII 32 forward    32     16     32            32
DST-VII, DCT-VIII 32 forward    32     32     64            64
DST-VII, DCT-VIII 32 inverse    16     32     32            32
DST-VII 32 inverse              8      32     16            16
DST-VII, DCT-VIII 32 inverse    32     32     64            64
DCT-II 64 forward               64     32     52            45
DCT-II 64 forward               64     64     94            85
DCT-II 64 inverse               32     64     45            44
DCT-II 64 inverse               16     64     34            29
DCT-II 64 inverse               8      64     30            25
DCT-II 64 inverse               64     64     102           89
==============================  =====  =====  ============  ===========

The sequencer sends 64-point inverse lines with 32 inputs only, so the rows
with 16 and 8 inputs bind only the unit test.

The odd-part products divide evenly over the multipliers only at powers of
two, so 16 is the only legal value of ``ARRAY_MULTIPLIERS`` in the accepted
range of 12 to 24.

==================  ============================  ==========================
ARRAY_MULTIPLIERS   cycles per 32-point DCT-II    32x32 unit, per array
==================  ============================  ==========================
16                  21                            672 plus fill
==================  ============================  ==========================

2.5 Measured rates
------------------

The rates below were measured in RTL simulation of the whole block, on six
back-to-back units of one shape with both output streams always ready and
the input stream always valid. A unit's period is the mean number of cycles
between the last ``recon_out`` beats of successive units, and the rate is
W × H samples over that period, in samples per cycle. The cycle figures are
upper bounds on the period in whole cycles, and the testbench holds the
block to them. Shapes that fill a whole buffer (32x64 and 64x64) cannot
overlap passes in that buffer, so they run slower than shapes of half their
size.

=========  =================  ==============  ==============  ==============  ==============
Shape      trh, trv           decode cycles   decode rate     encode cycles   encode rate
=========  =================  ==============  ==============  ==============  ==============
4x4        DCT-II             12              1.33            25              0.64
8x8        DCT-II             30              2.13            72              0.89
16x16      DCT-II             90              2.84            213             1.20
32x32      DCT-II             676             1.52            1381            0.74
64x64      DCT-II             4289            0.96            8471            0.48
32x64      DCT-II             2801            0.73            4955            0.41
64x32      DCT-II             1440            1.42            3103            0.66
16x64      DCT-II             720             1.42            1607            0.64
4x32       DCT-II             84              1.52            208             0.62
32x32      DST-VII            1024            1.00            2036            0.50
16x16      DST-VII, DCT-VIII  256             1.00            540             0.47
8x8        DCT-VIII, DST-VII  37              1.73            89              0.72
=========  =================  ==============  ==============  ==============  ==============

3 Clocks, resets and modes
==========================

3.1 Divider
-----------

``clk`` enters on the north edge. ``clk_cfg`` is the output of one
integrated clock gate on ``clk`` in ``u_clkdiv``, enabled on every other
cycle by the divider register, so its clock path passes one gate and no
register. The gate's test enable is ``scan_mode``. The generated clock is
defined on the gate's output and forwarded through a buffer to
``clk_cfg_out``, a generated clock on that port, against which the
AXI4-Lite ports are timed.

3.2 Reset circuit
-----------------

``u_rst_core`` samples ``rst_n`` in two registers on ``clk`` and gives the
block reset flag. The flag clears the divider register synchronously, so
``clk_cfg`` stops during a block reset.

``u_rst_cfg`` samples ``rst_n`` and ``rst_cfg_n`` together in two registers on
``clk``, giving the configuration reset request. A hold register on ``clk``
keeps the request until a ``clk_cfg`` edge has taken it. The configuration
reset flag is a register on ``clk_cfg`` that takes the request or the hold,
and that the block reset flag sets asynchronously, so that the AXI4-Lite
outputs are 0 from the first ``clk`` edge of a block reset. The core reset
flag is set by the block reset flag and cleared only once the request, the
hold and the configuration flag are all 0, so the core never starts on an
unreset configuration. Every core register resets synchronously from the
core flag, and every configuration register from the configuration flag,
because ASAP7 has no scan flop with an asynchronous reset.

Configuration crosses from ``clk_cfg`` to ``clk`` and status crosses back.
Both clocks share one source, so these are single-cycle paths timed at
1.111 ns with no exception.

3.3 Modes
---------

The sign-off modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and
``scan_mode`` are held at 0. In ``shift``, ``scan_mode`` is 1 and ``scan_en``
is a timed input.

4 Units
=======

4.1 Instances
-------------

The block consists of the following units. One module is one file, and
SRAMs, clock gates, the divider and synchronizers sit behind wrappers.

====================================  ====================  ==============================================
Instance                              Module                Content
====================================  ====================  ==============================================
``u_resid_in``, ``u_coef_in``         ``stream_in``         input queue, framing, descriptor check, coding-order positions
``u_coef_out``, ``u_recon_out``       ``stream_out``        egress registers, framing
``u_array_h``, ``u_array_v``          ``transform_array``   multipliers, constant-coefficient table, pre-adders, post-adders, accumulators, 4-point stage
``u_tbuf_fwd``, ``u_tbuf_inv``        ``transpose_buffer``  four ``sram_1r1w_128x64`` banks, bank mapping, read mux, 4x4 register transpose
``u_quant``                           ``quantizer``         four lanes, QP scale, rounding offset, shift, clip
``u_dequant``                         ``dequantizer``       four lanes, dependent-quantization state, QP scale, shift, clip
``u_slist_q``, ``u_slist_dq``         ``sram_sp_256x64``    scaling lists of the quantizer and the dequantizer
``u_seq``                             ``sequencer``         pass scheduling, array ownership, buffer halves, stalls, and in ``u_seq.u_status`` the error flags, unit counters, busy and list memory access
``u_cfg``                             ``cfg_regs``          AXI4-Lite slave, register file, list access, status
``u_clkdiv``                          ``clock_divider``     divider register and clock gate
``u_rst_core``, ``u_rst_cfg``         reset synchronizers   as in section 3.2
====================================  ====================  ==============================================

4.2 Transform array
-------------------

``transform_array`` computes one 1-D transform per line, with a line
command of type ``line_cmd_t`` (``argon_tq_pkg``) that holds the size
``log2n``, the type, the direction, the number of inputs ``n_in`` supplied,
the number of outputs ``n_out`` wanted, the rounding shift and a tag that is
returned with the results. A line carries ``n_in`` / 4 input beats, and
inputs beyond ``n_in`` are zero. Every line gives outputs 0 to ``n_out`` − 1
of section 5.2 of the interface specification in ``n_out`` / 4 beats, so a
forward line asks for its kept length and an inverse line for all N.

=================  =====  =====================================================
Port               Dir    Meaning
=================  =====  =====================================================
``in_valid``       in     input beat: four samples of the line, in order
``in_ready``       out
``in_data``        in     64 bits, lane 0 first
``in_last``        in     last input beat of the line
``in_cmd``         in     line command, sampled with the first beat of the line
``out_valid``      out    output beat: four results, in order
``out_ready``      in
``out_data``       out    64 bits, lane 0 first
``out_last``       out    last output beat of the line
``out_tag``        out    the line's tag
=================  =====  =====================================================

A 4-point line whose beat transfers at edge t has its result valid after
edge t + 3, and the array takes one 4-point line per cycle. Longer lines
stream back to back at the cycles per line of section 2.4. Lines leave in
the order in which they entered. Multiplier operands and coefficients are
registered, the coefficient table output and the direction select are
registered one stage ahead of each multiplier, and multipliers use Booth
recoding. The 4-point stage and its path are those of release 1.0, so the
loop of section 2.3 is unchanged.

The array takes the commands in the following table. A command outside
these ranges is outside the array's contract, and the sequencer sends none.

===========  ==================================================================
Field        Legal values
===========  ==================================================================
``log2n``    2 to 6 (N = 4 to 64 points)
``ttype``    DCT-II (0) at every size, DST-VII (1) and DCT-VIII (2) at 4 to 32 points
``inverse``  0 or 1
``n_in``     a multiple of 4 from 4 to N
``n_out``    a multiple of 4 from 4 to N on a forward line, N on an inverse line
``shift``    1 to 15
``tag``      any value
===========  ==================================================================

4.2.1 Pipeline
~~~~~~~~~~~~~~

Each issue cycle L reads the operands of one cycle of a phase. The
operands and table rows are registered at edge L + 2, the products at
L + 3, and the accumulators hold the sum at edge L + 4. The core is started
in the cycle after the first issue cycle F of the pass that holds it and
reaches accumulators 12 to 15 at edge F + 4, with the pass's first
products. A pass issues first at least one cycle after the previous pass's
last issue L, so its core lands at edge L + 5 or later, after step 0 of
that pass has read group 3 in cycle L + 4. The later start adds no
register. The start reaches the 4-point stage from a register of its own,
and four copies of it select each lane of the one operand word that both
operand ports of the stage take, so no gate and no wide fan-out lie
between the start and the pre-adds. 4-point lines still go from the 4-point stage straight to the
output store, so the loop of section 2.3 is unchanged.

When L is the last issue cycle of a pass, its steps follow one a cycle. A
step takes the four sums of one accumulator group, and a group that the pass
does not fill takes no step. The groups are taken in the order 3, 2, 0, 1.
Step 0 reads its group straight from the accumulators in cycle L + 4, and
the capture register takes the twelve sums of groups 0 to 2 at 29 bits
(348 registers) at edge L + 5. Step s reads in cycle L + 4 + s, its results are registered after
rounding at edge L + 5 + s and written into the output store at edge
L + 6 + s. A value for the even-part store is written at the end of the
step's own read cycle, at edge L + 5 + s. In the first pass of an inverse
DCT-II, step 0 pairs the core (group 3) with the lowest fold (group 2), and
it reads both straight from the accumulators, the core as the even part and
group 2 as the odd part. That pass has three steps at 16 points or more,
and one at 8 points, where step 0 writes both output beats. The controls of
each step are decoded in the cycle before it and registered, so the step
path starts from registers. The decode takes the pass's record, which
leaves the issue stage at the last issue and reaches the step sequencer
four cycles later.

Every step uses the one step path, so the last issue cycle of a pass must
follow the last issue cycle of the previous pass, of the same line or an
earlier one, by at least the number of steps of that previous pass:

  L_new ≥ L_prev + S_prev

A pass that would end earlier waits at its last issue. The capture
register is then free in time too, because the last step of the previous
pass reads it in cycle L_prev + 3 + S_prev, before the capture at edge
L_new + 5. For example, an inverse 64-point line with 32 inputs ends C2 at
cycle 42, and the next line's pass A of three cycles, issued from 43, ends
at 46 and not at 45, so its first step writes at edge 52, after C2's last
step at edge 51.

4.2.2 Line store
~~~~~~~~~~~~~~~~

The line store holds each line's operands in the order in which its phases
read them. It consists of one word file per fold level, a core file and a
beat file, each word holding four samples. A forward DCT-II beat is folded
on the way in, and every other beat is sorted into the files by fold level.
Each file has one write bus, and a slot loads from it under its own enable,
so raw words, differences in place and inverse lanes share the bus and no
slot selects among sources.

=========  =====  ===========  ======================================================================
File       Words  Sample bits  Content
=========  =====  ===========  ======================================================================
``top``    8      17           fold 1, forward first-half raw samples and then their differences in place, inverse inputs of fold 1, DST-VII and DCT-VIII inputs
``fold2``  4      18           fold 2, forward first-half sums of fold 1 and then their differences in place, inverse inputs of fold 2
``fold3``  2      19           fold 3 of lines of 32 points or more, likewise
``fold4``  1      20           fold 4 of 64-point lines, likewise
``core``   2      20           the core word of a line of 8 points or more
beat file  2      16           the beat of a 4-point line
=========  =====  ===========  ======================================================================

A forward N-point line writes its first N / 8 beats into ``top`` as raw
words. Each later beat b pairs lane i with lane 3 − i of the raw word of beat
N / 4 − 1 − b, which is the last raw word not yet paired, so the raw words
are taken in reverse order. The differences replace that raw word in place
and the sums go on as a word to the fold 2 register. The same rule applies
at each lower level. The first half of the words reaching a level are kept
in its file, each later word pairs with the last unpaired one, the
differences stay in place and the sums go down. The last sum word of the
last level is the core word. The pairs of fold 1 are formed in the cycle of
the beat, as in release 1.0. Folds 2 to 4 share one adder set of four sums
and four differences, which takes one word a cycle from a fold register,
the deepest level first. A line of N points makes N / 8 − 1 pairs below
fold 1 (seven for 64 points), which fit in its cycles.

A beat that pairs is taken only when the whole chain below it can take its
sum, which means that each fold register on the way down is empty or is
written into its file in that cycle. Back-to-back forward 64-point lines
therefore pair the second line's beats 8 to 15 only as fast as the first
line's pass B frees ``fold2`` words, and no fold register is overwritten.

Each fold pairs lane i with lane 3 − i, so the core word of a forward 16-
or 64-point line comes out of the chain in reverse lane order. The line
store writes it back in natural order, so every core word reaches the
4-point stage with the input of index j × N / 4 on lane j. The chain works on
the stored command's line, because a next line waits for an empty chain.
The core file's write bus has four sources: the fold-1 sums of an 8-point
line, the chain's core word, lane 0 of an inverse beat, and lane 2 of an
8-point inverse beat on lanes 1 and 3. The select between the core and a
4-point line at the stage's input is the 4-point stage's own.

Every file follows one allocation rule for every kind of line. A file has
a current end and a take pointer, which runs upward from slot 0 at the low
end and downward from the top slot at the high end, wrapping round the
file. Each line takes its words of a file at the pointer, one slot after
another, as many as the pass program gives for its command (a forward
32-point line takes four words of ``top``, two of ``fold2``, one of
``fold3`` and one of ``core``). A slot is taken only when it is free, and
only after every older line has taken all its words of that file. Its
valid bit is set when it is taken and cleared when it is freed, and only
the line that took a slot writes into it. Once a forward DCT-II line has
taken its words of a file, the end of that file flips and the pointer goes
to the slot just past the line's first word in the new direction. After
forward lines alone this is the first slot of the new end. After a ring
line has moved the pointer, it keeps the flip off the forward line's own
words. With the first slot of the new end, a forward 32-point column after
an inverse one flipped onto its own ``fold2`` word and waited for its own
pass B, and 32-point columns of the two directions in turn lost 9 cycles a
pair. Inverse DCT-II, DST-VII and DCT-VIII lines (ring
lines) keep the end, so successive ring lines follow one another round the
file. The end flips only in the files that a forward line takes words of.
A line's last word in each file is closed at its last beat even when partly
filled, so the next line's first lane goes into lane 0 of a new word.

The core file and the beat file are plain rings of two entries. A DCT-II
line of 8 points or more takes its core entry with its first beat, a
4-point line its beat entry, and both are read at the head in line order.
The control replays the take pointers of ``top``, ``fold2`` and ``fold3``
in line order, at each line's start, and gives every read its slot.

A forward DCT-II line reads its differences from the inside outwards, in
reverse order of writing, and a ring line reads its words in writing order.
With forward lines alone the ends alternate. A 32-point line uses four
words of ``top``, so two lines are fully double-buffered, and a 64-point
line uses all eight, so the next line's words enter one by one as its fold
1 reads them, from the first slot that it frees. A 32-point DST-VII or
DCT-VIII line with 32 inputs and at most 16 outputs fills all eight words
of ``top``, and its successor's first beat enters the same first slot as
soon as the line has read that word, four cycles into its pass A, which is
28 cycles before the successor needs it. With more than 16 outputs, and on
every inverse line, passes A and A2 are the two halves of one phase. A
word is then kept through A and freed at its read in A2, so the
successor's first beat enters at cycle 36 of the line, and the successor's
pass A at cycle 64 needs word w at 64 + 4w, which is written at about
37 + 4w. The line still takes 64 cycles.

A write waits only for older lines, which never wait for younger ones, so
a change between the kinds of line can cost cycles but cannot lock. On
``u_array_v`` in encode, forward E2 and inverse E4 columns alternate. A
forward 32-point line at the low end of ``top`` takes slots 0 to 3 and
flips the end, the next inverse line with 32 inputs takes slots 7 to 4,
and the forward line after it takes slots 3 to 0 as the first line's fold
1 frees them. The cycles that such mixes cost are not worked out on paper,
and the testbench run ``rates`` holds the block's 32x32 encode periods to
the 1,381 cycles of DCT-II and 2,036 of DST-VII (section 2.5).

A 4-point line's beat enters the beat file and starts from there, and the
core file holds only the core words of longer lines. An earlier longer
line's core word, which forms late in the fold cascade, therefore always
finds its slot. When both beat-file entries hold waiting lines, the next
beat waits. The array cannot lock there either, because every line before
those two has all its beats in the array.

``in_ready`` comes from a register and is 0 during a block reset. It is
formed from the exact slot that the next beat writes in each file, which
the allocation rule fixes before the beat's command is known. Within a
line it is 1 when, in every file that the line's next beat writes, the
beat's slot is taken by the line or can be taken after the edge, and the
fold chain can take its sum. Between lines it is 1 only when the slot at
the pointer of ``top``, ``fold2`` and ``core`` and the next entry of the
beat file are all free, because a first beat can write any of them. The
flag for the cycle after a first beat is set before that beat's command is
registered, so it also asks for the slot after each pointer. ``in_cmd``
thus reaches only the input registers and the sorting of the beat. A beat
that is taken is written at the edge that takes it, so no beat waits in a
holding register.

Between lines the flag also waits for an empty fold chain, so that every
older forward line has taken its words of ``fold2`` to ``fold4`` before a
younger line takes any. The flag after a first beat does not see the
``fold3`` word that the second beat of an inverse 32- or 64-point line
takes, so that beat is held while the ``fold3`` slot at the pointer is
taken. ``in_ready`` is the flag with three more terms, all registers: it is
0 during the zero beats of a forward line, during that ``fold3`` hold, and
for a first beat while the control's line queue is full (section 4.2.3).

Between lines the flag can wait for a file that the next line does not
write. After a forward 64-point line, ``fold2`` is full until its pass B
(section 6). Two 4-point lines waiting in the beat file hold off a longer
line's first beat as well. With a forward 32-point line A, 4-point lines P
and Q and a forward 32-point line B back to back, P starts at 27, B's
beats enter at 28 to 35 and B's fold 1 starts at 33, four cycles after the
29 that a flag knowing the command would give. This arises on
``u_array_h`` when 4x4 E5 rows fall among longer E1 rows.

Every fold is read by the operand select, which takes the head word of the
file of the current phase and gives each multiplier group its operand from a
fixed lane of it. In MODE_16 all groups take lane c mod 4 in cycle c of the
word, in MODE_8 groups 0 and 1 take lane 2c and groups 2 and 3 lane 2c + 1,
and in MODE_4 group g takes lane g. A word is freed at its last read within
the phase, or at the end of the phase when the phase ends before the word's
last lane, as for the fold-1 word of an inverse 16-point line with 4 inputs,
which is read for one cycle in MODE_8, and the second fold-1 word of an
inverse 32-point line with 12 inputs, read for two cycles in MODE_16. The
first half of a two-half phase (A1 of a forward 64-point line with more than
32 outputs, C1 of an inverse 64-point line, and A of a 32-point DST-VII or
DCT-VIII line with more than 16 outputs) reads its words without freeing
them, and the second half frees them. No port selects among more than the
eight words of ``top``. The coefficient table rows of each phase are ordered
to match this read order, and the rows are built from the pass program.
A forward DCT-II pass and an inverse one read their shared odd-part matrix
in different operand and output orders, so the phases share rows as
follows. The odd-part matrix is symmetric, so the fold-1 passes of an
inverse 32- or 64-point line read the forward rows of the same outputs
transposed. Input k of the inverse pass is the forward row of sample k,
which is the forward row number with its word bits inverted, and each
multiplier takes the coefficient of the forward lane that holds its own
output. Fold 2 of a forward 64-point line reads the fold-1 rows of the
32-point line in the same way. The remaining shared phases have equal rows
up to the sign of whole multiplier groups, which the recoders' negate
inputs give.

===================================  =====================================  ======  ======  ===========
Phase                                Rows of                                Row     Lanes   Negated
                                                                            order           groups
===================================  =====================================  ======  ======  ===========
inverse 32, pass B                   forward 32, pass A                     k ^ 12  T       0 and 2
inverse 64, pass B                   forward 32, pass A                     k ^ 12  T       none
inverse 64, pass C1                  forward 64 (K ≤ 32), pass A            k ^ 28  T       0 and 2
inverse 64, pass C2                  forward 64 (K > 32), pass A2           k ^ 28  U       1 and 3
forward 64 (K > 32), pass B          forward 32, pass A                     k ^ 3   F       all
forward 64 (K > 32), pass A1         forward 64 (K ≤ 32), pass A            k       direct  none
forward 64 (K > 32), fold 4          forward 64 (K ≤ 32), fold 4            k       direct  none
inverse 16, 32 and 64, first phase   inverse 8, pass A                      k       direct  none
inverse 32 and 64, second phase      inverse 16, second phase               k       direct  1 and 3
===================================  =====================================  ======  ======  ===========

The control registers the lane order (direct, T, U or F) with the row, and
the table selects each multiplier's coefficient from a fixed lane of the
row under it, a 4:1 select on 8 bits a multiplier. The table holds 283 rows
against release 1.0's 263, of which 111 are DCT-II rows and 172 DST-VII
and DCT-VIII rows. A check at the start of every simulation rebuilds each
phase's coefficients through its row order, lane order and signs and fails
on any difference. DCT-VIII lines read the DST-VII rows, except forward
8-point lines (section 4.2.3).

Every operand lane and core lane whose input index k is ``n_in`` or more
reads zero, by a mask that the phase program gives with each read. A lane
that an inverse beat never wrote, such as lanes 2 and 3 of the core word of
a 64-point line with 32 inputs (x32 and x48), thus reads zero whatever the
previous line left there. A phase of a file that holds no word of the line
still takes its cycle, but reads zero and frees no word.

The line store has 1,568 data registers: 544 in ``top``, 288 in ``fold2``,
152 in ``fold3``, 80 in ``fold4``, 160 in ``core``, 128 in the beat file and
216 in the fold registers.

4.2.3 Output store
~~~~~~~~~~~~~~~~~~

The output store replaces the result ring and the drain. It holds 16 beats
of four 16-bit results, 1,024 registers in eight banks of eight entries, and
is addressed by a running beat pointer. A line whose first beat is store
beat p puts its own beat b at store beat s = (p + b) mod 16, in entry s / 2
of the banks of half s mod 2. Lane i of that beat lies in bank
4 × (s mod 2) + ((i + r) mod 4), where r is the rotation of the line's own
beat. It is r = b for lines of up to 16 points and r = b / 2 + b / 8 for 32
and 64 points. The read side takes b from the line queue's beat counter.

The rotation depends on the line's own beat and not on the store beat, so a
line writes the same bank of each half wherever it starts. The results of
a forward step have four different values of (i + r) mod 4, because the
coefficient rows of each forward pass put into one group results that
differ in that value, which is possible since every forward pass has as
many results of each value. The two beats that an inverse DCT-II step
writes (positions n to n + 3 and N − 4 − n to N − 1 − n) differ in parity,
because N / 4 − 1 is odd, so they lie in different halves. Every step
therefore writes at most one result per bank, and each bank has one write
port.

A step takes four sums from its group, adds the even part where the pass is
an inverse DCT-II pass, and rounds the results in the eight rounding lanes
of release 1.0. In a forward step, the result of value k sits on rounding
lane k, and in an inverse step the four sums sit on lanes 0 to 3 and the
four differences on lanes 4 to 7 in reverse order. Two rotators turn lanes
0 to 3 and 4 to 7 by the rotations of the two beats (zero in a forward
step), and bank 4h + k takes lane k of one of the rotators. The 4-point
beat has rotation zero and joins at the last select in front of the banks,
whose select is formed from registers, so the path from the 4-point
rounding meets one select before the banks. The core of a forward 8- or
64-point line enters accumulators 12 to 15 with its lanes 1 and 2 swapped,
because its results there have the values 0, 2, 1 and 3, and the step
undoes the swap only in the pass that holds that core. An inverse core is
the even part of its line and enters in natural order. A result at a
position of ``n_out`` or more is not written.

Inverse DST-VII and DCT-VIII steps use the pairing path with a zero even
part. Each group holds one beat in natural order, which the step writes
on its sum side through the first rotator, with the difference side
masked. A DCT-VIII inverse line reads the DST-VII inverse rows negated at
even inputs and starts from the negative rounding offset, so its
accumulators hold the negated sums of the reversed line. The step then
writes them on the difference side, which negates and reverses them, with
the sum side masked. Forward DCT-VIII lines of 16 and 32 points read the
DST-VII forward rows from the far end and negate their odd outputs through
the sign inputs of each group's table.

Each line reserves ``n_out`` / 4 beats and one entry of the line queue, in
line order, at the last issue cycle of its first pass that writes the
store. Issue waits there until both are free. A 4-point line reserves one
beat and one entry when it starts. A beat is freed when it leaves on
``out_ready``. The reservation, commit and read pointers have five bits
over the 16 beats, so that a full store (an inverse 64-point line reserves
all 16 beats) is told from an empty one, and reservations compare with the
registered read pointer. Because every write of a line follows its
reservation, and the reservation follows the departure of every beat that
the entries held before, no write reaches an entry before the previous
line's beat there has left. The first pass that writes the store is fold 1
(pass A) of a forward DCT-II, pass B of a 32-point and pass C1 of a
64-point inverse DCT-II, pass A of an 8- or 16-point inverse DCT-II, and
pass A of a DST-VII or DCT-VIII. Passes that only fill the even-part store
run ahead of the reservation.

The store reads in line order, and a beat leaves only when the commit
pointer has passed it. The pass program gives for every pass the number of
the line's beats, counted from its first, that are complete after the pass,
cut at ``n_out`` / 4, and the commit pointer moves on by that number at the
edge of the pass's last step. Pass C1 of an inverse 64-point line commits
beats 0 to 3, and every other line commits all its beats with its last
pass. A 4-point line commits its beat at the edge that writes it.
``out_valid`` is a register, set when the commit pointer is ahead of the
read pointer after the edge, so no select over beats lies in its path. The
read beat is also kept as a one-hot register of 16 bits beside the read
pointer, so that no pointer decode lies between a register and
``out_data``. A
line's tag, beat count and one size bit (32 points or more) sit in a queue
of eight lines.

Lines start in line order. A longer line starts with its first issue and a
4-point line when it enters the 4-point stage, and no line starts before
every earlier line has started. A longer line that is ready therefore waits
behind an earlier 4-point line that waits for the store. With a 32-point
forward line A, a 4-point line P and a 32-point forward line B back to back,
A issues in cycles 0 to 20, P starts at 27 and B issues from 28.

The control takes each line's command from the input port at its first
beat into a queue of eight lines, and the line store reports each line
loaded at its last beat and each forward line folded when its core word is
written. A line starts when it is loaded, and a forward line's lower folds
and core are read only once it is folded. Two kinds of line may start while
they are still entering: a DST-VII or DCT-VIII line, and a forward 32- or
64-point line with N inputs. Each read of such a line waits until the beat
that writes its word has entered, beat w for word w of a matrix line and the
pairing beat N / 8 + k for the k-th fold-1 word that a forward line reads.
A forward 64-point line with 32 kept outputs takes 45 cycles with this
start and took 55 when it waited for its last beat. The queue of eight
lines holds only behind a 4-point line that waits for the store, with
eight lines of one ``top`` word each after it. A full queue then holds off
the next first beat.

A 4-point line starts at cycle t only when every earlier line has started
and issued its last cycle, the core is not started in that cycle, a beat
and a queue entry are free, and the output store writes no step at edge
t + 3 or later. The last condition holds from S + 3 cycles after the last
issue of the previous pass, seven cycles after a pass of four steps. The
result is written as one beat at edge t + 3 and committed there, so
``out_valid`` rises after edge t + 3 as in release 1.0.

When ``out_ready`` is low, the store keeps its beats, and reservations stop
when the store or the line queue is full. Lines already reserved complete
into their own beats, so no result in flight is lost. Issue then stops at
the next reservation, the line store fills and ``in_ready`` falls. A run of
4-point lines stops at the ninth line, which finds no queue entry.

A block reset clears every valid bit, pointer and queue entry of the array
in one edge. ``in_ready`` and ``out_valid`` are 0 from the first edge of the
reset to the first edge after it, the line in flight is abandoned, and the
first line after the reset starts in empty files and an empty store. The
array's clock gate is enabled during reset, as in release 1.0, so that
every register takes the reset, and outside reset while ``in_valid`` is 1
or any part of the array holds a line.

4.2.4 Even-part store
~~~~~~~~~~~~~~~~~~~~~

The even part of an inverse DCT-II stays at full precision until the odd
part that pairs with it is done. It is kept in two rings of four words, one
for sums and one for differences, each word holding four values of 27 bits
(864 registers). Every word has one write source, the sum lanes or the
difference lanes of the step, and is read only at the head of its ring.

In the first pass of an inverse DCT-II of 16 points or more, step 0 forms
E8 from the core and the lowest fold and writes it into the rings at the
end of its read cycle, edge L + 5, its sums as the first word of the sum
ring and its differences as the first word of the difference ring. Steps 1
and 2 read these two words at the heads in cycles L + 5 and L + 6, after
they are written, so no bypass is needed, and write E16 behind them. Later
steps read the rings in the order in which they were written. This takes
the place of a separate E8 register, which a trial synthesis measured at
356 cells more, and keeps every cycle figure of the unit test.

A sum word holds four even values in natural order and a difference word
four in reverse order. A step that writes the rings pairs its even word
with the odd part in the same order, so its sums go on in the word's order
and its differences reversed. A step that writes outputs negates the odd
part of a reversed word, so that its sums land in one beat in natural
order and its differences in the mirror beat. The coefficient rows of each
inverse pass put these odd values into the group of the step that reads
the matching word.

=================  ===============================================  =================================================
Line               Written                                          Read
=================  ===============================================  =================================================
8-point inverse    not used, the core pairs directly in step 0
16-point inverse   E8, step 0 of pass A                             E8, steps 1 and 2 of pass A
32-point inverse   E8, then E16 in steps 1 and 2 of A               E8 in A, E16 in steps 0 to 3 of pass B
64-point inverse   E8, E16 in pass A, E32 in pass B                 E8 in A, E16 in B, E32 in C1 (sums), C2 (differences)
=================  ===============================================  =================================================

Each ring holds at most three words in pass A. A pass B step of a 64-point
line reads an E16 word at the head of a ring and writes two E32 words to the
tails, so each ring holds at most four words. The spacing rule of section
4.2.1 puts every read in a cycle after the edge of the write that it needs.
Steps run strictly in order, so the next line's pass A writes the rings
only after the last step of the previous line has read them.

4.2.5 Cycle tables
~~~~~~~~~~~~~~~~~~

The following table gives a 32-point forward DCT-II line n that starts
issuing at cycle 0 behind line n − 1, with line n + 1 arriving.

=========  ==================================================  ==================================  ===================================================
Cycle      Issue                                               Output store                        Line store input
=========  ==================================================  ==================================  ===================================================
0 to 3     fold 1, MODE_16, word of O[12..15]                  line n − 1, pass A at edges 0 to 3  line n + 1, beats 0 to 3 kept raw in ``top``
4 to 15    fold 1, words of O[8..11], O[4..7], O[0..3]         line n − 1, pass B at edges 5 to 8  line n + 1, beats 4 to 7 paired, then folds 2 and 3
8                                                              line n − 1, 8 beats committed
9 to 16                                                        line n − 1, beats 0 to 7 leave
15         last issue of pass A                                8 beats and a queue entry reserved
16         fold 2, MODE_8, first ``fold2`` word
17 to 19   fold 2, MODE_8; core started at 17
20         fold 3, MODE_4, ``fold3`` word, end of pass B
21         line n + 1, fold 1                                  pass A at edges 21 to 24
26 to 29                                                       pass B at edges 26 to 29
29                                                             line n, 8 beats committed
30 to 37                                                       line n, beats 0 to 7 leave
=========  ==================================================  ==================================  ===================================================

The next table gives a 64-point inverse DCT-II line with 32 inputs, starting
at cycle 0 behind a line of the same shape.

=========  =========================================================  ==================================================
Cycle      Issue                                                      Output and even-part stores
=========  =========================================================  ==================================================
0          pass A: fold 4 (x8, x24), MODE_4
1 to 2     pass A: fold 3 (x4 to x28), MODE_8; core (x0, x16) at 1
3 to 10    pass B: fold 2 (x2 to x30), MODE_16                        E8 at edge 7, E16 into the rings at edges 8 and 9
11 to 26   pass C1: fold 1 (x1 to x31), odd outputs 0 to 15, MODE_16  E32 into the rings at edges 15 to 18
26         16 beats and a queue entry reserved
27 to 42   pass C2: fold 1, odd outputs 16 to 31, MODE_16             y0 to y15 and y48 to y63 written at edges 32 to 35, beats 0 to 3 committed at 35
36 to 39                                                              beats 0 to 3 leave
43 to 46   next line, pass A, held at its last issue until 46
48 to 51                                                              y16 to y47 written, beats 4 to 15 committed at 51
52 to 63                                                              beats 4 to 15 leave
70         next line reserves its 16 beats
=========  =========================================================  ==================================================

C2's step 0 reads group 3 in cycle 46, and the next line's core, started
at 44, reaches it at edge 47.

The last table gives 32-point forward line A, three 4-point lines P, Q and
R, and 32-point line B, sent back to back with ``out_ready`` at 1.

=========  ==========================================================================
Cycle      Event
=========  ==========================================================================
0 to 20    line A issues, and the beats of P and Q enter the beat file at 0 and 1
2 to 27    R's beat waits, because both beat-file entries are taken
26 to 29   line A's pass B is written, and no 4-point result is written
27, 28     P and Q start, and are written at edges 30 and 31
28, 29     R's beat enters the beat file at 28, and R starts at 29, written at 32
29 to 36   line B's beats enter and are folded
30 to 37   line A's beats leave
34         line B's fold 1 starts
38 to 40   P, Q and R leave
=========  ==========================================================================

Line B starts 13 cycles later than it would behind line A alone. Two more
beat-file entries would let B's beats enter behind Q and start B at 30, for
128 more registers, which the size budget does not allow. The unit test
measures this mix on release 1.0 and release 2. Without R, B's beats enter
at 28 to 35 and its fold 1 starts at 33 (section 4.2.2).

4.2.6 Modules
~~~~~~~~~~~~~

The array is split as follows, one module per file. The pass program, its
phases, steps, row numbers and output positions, is a package that the
control and the coefficient table both build their constants from.

========================  ==================================================================  =======================================
Module                    Content                                                             Release 1.0
========================  ==================================================================  =======================================
``transform_array``       top, clock gate, multiplier groups, accumulators, pipeline          changed
``array_program_pkg``     pass program shared by the control and the coefficient table         new
``array_control``         line queue, issue, file pointers, step spacing, start order,        changed
                          reservation, 4-point start, step decode
``array_line_files``      input sort, word files with valid bits, beat file, operand select   replaces ``array_line_store``
                          and zero masks
``array_fold``            fold registers, the shared adder set of folds 2 to 4, chain         new
                          back-pressure
``array_output_store``    capture, step path, rotators, banks, commit, line queue, read       replaces ``array_result_ring``, ``array_drain``
``array_even_store``      the two even-part rings                                             new
``array_coef_table``      coefficient rows of the 16 multipliers, shared rows in four lane    one table, 283 rows
                          orders
``array_point4``          4-point stage                                                       unchanged
``array_round``           rounding lane                                                       unchanged
``booth_multiplier``      multiplier                                                          unchanged
``booth_recoder``         recoder                                                             unchanged
========================  ==================================================================  =======================================

4.2.7 Size
~~~~~~~~~~

Every figure below rests on the trial synthesis of release 1.0's array. Kept
parts take their own counts. In the changed parts a register counts one
cell, because enables of four bits or more get clock gates, and a clock
gate counts one cell. An adder bit counts three cells. A k:1 select on w
bits counts k × w selection inputs, priced as follows.

* 0.886 cells an input in word files with one write bus and word-select
  reads, the release 1.0 line store's figure: 8,509 cells less 1,240
  registers and 480 cells for its 160 adder bits, over about 7,660
  selection inputs.
* 1.43 cells an input in entry-addressed banks written through a crossbar,
  the release 1.0 result ring's figure: 6,141 cells less 1,219 registers and
  about 160 cells of pointer logic, over 3,328 selection inputs (two write
  ports into 1,024 bits, a 16:1 entry read and a 4:1 lane rotation on 64
  bits).

The estimate port by port is given in the following table.

============  =========================================================================================================  ============  ======
Part          Item                                                                                                       Amount        Cells
============  =========================================================================================================  ============  ======
line store    registers: files 1,224, beat file 128, fold registers 216, valid bits, pointers and two line commands 127  1,695         1,695
line store    write bus of ``top``, 68 bits with 2 or 3 sources a lane                                                   187 inputs    166
line store    write buses of ``fold2``, ``fold3``, ``fold4`` and ``core``, 3 sources on 72, 76, 80 and 80 bits           924 inputs    819
line store    zero beats on 64 bits                                                                                      64 inputs     57
line store    fold-1 pairing read, 8:1 on 64 bits                                                                        512 inputs    454
line store    shared adder reads: fold register 3:1 on 80, paired word 4:1 on 72 and 2:1 on 76, level 3:1 on 80          920 inputs    815
line store    operand read: ``top`` 8:1 on 68, ``fold2`` 4:1 on 72, ``fold3`` 2:1 on 76, file 4:1 on 80,                 1,704 inputs  1,510
              group lanes 4 × 4:1 on 20, zero mask on 80
line store    core and 4-point read: core 2:1 on 80, beat file 2:1 on 64, stage input 2:1 on 80, zero mask on 80         528 inputs    468
line store    adders of fold 1 (136 bits) and of the shared set (160 bits)                                               296 bits      888
line store    clock gates of slot halves, lanes, beat file and fold registers                                            57 gates      57
line store    control: sorting, pairing, zero beats, valid bits, ``in_ready``, back-pressure                                           460
output store  registers: banks 1,024, capture 348, step register and bank addresses 160, line queue 192, pointers 32     1,756         1,756
output store  step source: group 3 or 0 2:1, capture 3:1, accumulators or capture 2:1 on 4 × 29 bits, zero even part     920 inputs    815
              of forward steps on 108 bits
output store  core lane swap for 8- and 64-point lines, 2:1 on 58 bits                                                   116 inputs    103
output store  bank write at 1.43: two rotators 4:1 on 64 bits, 4-point input 2:1 on 64, bank steer 2:1 on 128            896 inputs    1,281
output store  bank read at 1.43: entry 8:1 on 128 bits, half 2:1 on 64, rotation 4:1 on 64                               1,408 inputs  2,013
output store  pairing adders, eight lanes of 29 bits                                                                     232 bits      696
output store  clock gates of 64 entries, capture, step register and queue                                                76 gates      76
output store  control: step positions and bank addresses, reservation, commit, queue, masking, 4-point start                           500
even store    registers: E8 216, two rings of four words 864, pointers 10                                                1,090         1,090
even store    writes, one source a word                                                                                  0 inputs      0
even store    ring reads 2 × 4:1 on 108 bits                                                                             864 inputs    766
even store    even-part input 4:1 on 108 bits (ring heads, E8 register, core group)                                      432 inputs    383
even store    clock gates and control                                                                                                  50
kept parts    multipliers 6,556, 4-point stage 5,122, coefficient tables 5,101, rounding 1,639, accumulators and                       25,430
              pipeline 6,290 (less the store addresses of stage 1), control 722
program       phase and step program, step spacing, start order                                                                        400
============  =========================================================================================================  ============  ======

The parts add up as the following table gives, beside release 1.0.

===============================  ===========  ===========
Part                             Release 1.0  Release 2
===============================  ===========  ===========
line store                       8,509        7,389
result ring and drain            12,272
output store                                  7,240
even-part store                               2,289
kept parts and program           25,532       25,830
array                            46,314       42,748
budget of one array                           36,000
margin                                        −6,748
block, synthesized               118,076      111,500
budget of the block                           100,000
===============================  ===========  ===========

The budget is not closed on paper. The array is 6,748 cells over 36,000, and
the block comes to about 118,076 − 2 × 0.926 × (46,314 − 42,748), or 111,500
synthesized cells. What holds it is the storage that must stay (4,541
registers in the three stores), the adders of the folds and of the
even-part pairing (1,584 cells) and about 9,480 selection inputs (9,650
cells). The largest of these are the output store's bank write and read
(3,294 cells) and the line store's operand, pairing and fold reads (2,779
cells). Priced at 0.886 like the line store, the banks would take 1,253
cells less, for an array of 41,495.

Four choices of structure keep the selection down. Each file has one write
bus and takes its in-place writes from one source. The output banks take
fixed lanes from two rotators instead of a crossbar of twelve sources. The even part lives in an E8 register and two rings with one
write source a word. A commit per pass replaces 16 write counts. Reading
the operands from a fixed head position of a shift file was not taken,
because the forward fold pairs raw words in reverse order and writes their
differences in place, which a shift file cannot do without a second copy,
and because a shift file gives every word two write sources (1,088 inputs
for ``top`` against 731 now).

Candidate cuts outside the array serve no arithmetic and add no pipeline
stage on the 4x4 loop. The counts in the following table are rough, and
each cut is made only after a trial synthesis of its unit confirms it.

===========================================================================  ========================  ============
Cut                                                                          Unit                      Rough saving
===========================================================================  ========================  ============
list buffer of four words cut to two, where the column spacing allows        quantizer, dequantizer    600
descriptor held once per unit instead of in each queue slot                  two input stream ports    800
column and row read queues of four words cut to three, where rates allow     transpose buffers         500
===========================================================================  ========================  ============

These come to about 1,900 cells, far short of the 11,500 that the block
needs, so the block budget is not closed on paper either. The descriptor
cut needs a port that holds off a unit start while its descriptor queue is
full, because a short unit can be one beat long.

The trial synthesis of the three stores alone comes first, each beside its
release 1.0 counterpart, before the rest of the array RTL is written, and
its measured cells per input replace the two figures above. The trial
synthesis of the whole array follows, by part beside release 1.0, and its
limit check must first be seen to fail on release 1.0's 46,314 cells. The
redesign trigger is the array total. An array over 36,000 cells is
redesigned before the second RTL freeze whatever its single parts show, and
an overrun of one part does not by itself trigger a redesign. Where the
redesign cannot close the budget, the best figure and what holds it stand
in the sign-off pending list. The trial synthesis of the stores is now
being made and decides the replanning, and stores that come out near the
estimate above are replanned before further array RTL is written.

The whole array came to 44,617 cells in trial synthesis by levels in its
first round (the trial synthesis record, section 3), against 45,704 for
release 1.0 in the same flow. The coefficient tables then took 2,777 cells
more than release 1.0's, because forward and inverse DCT-II passes no
longer shared rows (407 against 263), the control 2,036 more, and the
4-point stage 1,294 more with its RTL unchanged.

A second round (the trial synthesis record, section 3.2) brought the array
to 42,024 cells with the same function, ports and cycle figures, so it is
6,024 cells over its budget. The mean of three synthesis seeds fell from
44,891 to 42,030. The coefficient table came to 5,544 cells with 283 shared
rows (section 4.2.2). The control came to 2,236, with each phase's length
found by a compare of the next operand with ``n_in``. Its line queue of
eight commands (about 460 cells) stays, because its depth sets when
``in_ready`` falls. The core start reaches the 4-point stage from registers
of its own (section 4.2.1), which took its path into the pre-adds from
−331 ps to about −74 ps, but the stage still takes 6,620 cells against
release 1.0's 5,442. Part of that growth follows from the path of its
rounding into the output banks, which the t + 3 write fixes, and the rest
is not explained. The estimate of the layout now meets the clock with
21 ps to spare, with the read beat kept one-hot (section 4.2.3).

The same RTL synthesized at a clock of 2,000 ps takes 36,871 cells, so
about 5,150 cells are spent on the clock of 1,111 ps, most of them in the
4-point stage (2,031), the accumulators and pipeline (1,340), the
multipliers (626) and the line files (517). Even without that cost the
array is 871 cells over the budget, which the storage that must stay
(6,445 registers), the 172 DST-VII and DCT-VIII rows of the table, the
multipliers and the accumulators' adders hold.

4.2.8 Unit tests
~~~~~~~~~~~~~~~~

The array's unit test compares every beat, tag and ``out_last`` with the
plain matrix product of section 5.2 of the interface specification and
must pass the following runs.

* Every size from 4 to 64 points, every type the size allows and both
  directions, at the sequencer's lengths, at full length and at random
  ``n_in`` and ``n_out``, including ``n_in`` and ``n_out`` of 4 and N,
  shifts of 1 and 15, and a 16-beat line after the pointers wrap.
* Extreme inputs (alternating −32768 and 32767) at every shape.
* The cycles per line of every row of section 2.4, held to the release 2
  column, with DST-VII and DCT-VIII 32 at 32 inputs and 16 or 32 outputs
  held to 32 and 64 over 12 lines. A row given as a lower bound is
  measured over 12 lines and then entered with its figure. The mix A, P,
  Q, B of section 4.2.2 is held to B issuing at 33.
* 4-point lines one a cycle, with the result three edges after each beat.
* Back-to-back lines of mixed sizes, including 4-point lines between long
  lines and inverse 64-point lines after 4-point lines, back-to-back
  forward 16- and 32-point and inverse 16-, 32- and 64-point lines,
  forward and inverse DCT-II 32 and 64 lines in turn, and a forward line,
  a DST-VII 32 line and a forward line.
* 12 or more consecutive lines each of inverse 16 with 4 inputs, inverse
  32 with 12 inputs and inverse 64 with 32 inputs.
* ``out_ready`` held low for 200 cycles in mid-line and at random rates,
  with every line mix.
* A block reset in mid-line, at every phase of a 32-point and a 64-point
  line, and a new line in the first cycle after it, with ``in_ready`` and
  ``out_valid`` at 0 through the reset.

Assertions in the test hold that no edge takes more than one step, no bank
more than one write, no fold register a second word before it is taken, and
that the line queue is never written while full. Further assertions hold
that group 3 is never loaded at the edge before a step 0 reads it, that no
line writes a slot that it has not taken, that every beat taken is written
at the edge that takes it, and that every file is empty when the array is
idle. A watchdog fails a run in which no beat moves for 1,000 cycles while a
line is in the array.

4.3 Quantizer and dequantizer
-----------------------------

Both units take a column group, four values of one column x in rows y0 to
y0 + 3, and give the result exactly three cycles later, without
back-pressure. Each has four lanes, its own list reader and one unit clock
gate ``u_cg``, which is enabled in reset and whenever a request, group, beat,
result or list read is in flight. The dequantizer also takes the decode
stream from ``u_coef_in`` in coding order. Both read their list memory
through the sequencer, which gives the port to the AXI4-Lite side only while
the engine is idle.

The ports of both units are as follows.

==================  =====  =====  ==========================================================
Port                Dir    Width  Meaning
==================  =====  =====  ==========================================================
``clk``             in     1      core clock
``rst``             in     1      core reset flag, synchronous
``scan_en``         in     1      test enable of ``u_cg``
``desc``            in     23     legalized descriptor (``desc_t``)
``col_req``         in     1      announces the next column of the unit
``col_x``           in     6      column announced by ``col_req``
``in_valid``        in     1      column group
``in_data``         in     64     rows ``in_y0`` to ``in_y0`` + 3 of the column, lane 0 first
``in_y0``           in     6      first row of the group
``in_col_last``     in     1      last group of the column
``in_tag``          in     16     returned with the result
``out_valid``       out    1      result group
``out_data``        out    64     four levels (quantizer) or coefficients (dequantizer)
``out_tag``         out    16     ``in_tag`` of the group
``list_ren``        out    1      list memory read request
``list_addr``       out    8      list word address
``list_rdata``      in     64     list word
==================  =====  =====  ==========================================================

The dequantizer has the following ports in addition.

==================  =====  =====  ==========================================================
Port                Dir    Width  Meaning
==================  =====  =====  ==========================================================
``decode``          in     1      the unit takes the decode stream, and ``desc.dq`` applies
``scan_valid``      in     1      decode beat
``scan_ready``      out    1
``scan_data``       in     64     four levels in coding order, lane 0 first
``scan_sx``         in     6      column of the beat's subblock origin
``scan_sy``         in     6      row of the beat's subblock origin
``scan_beat``       in     2      beat of the subblock, 0 for positions 15 to 12, 3 for 3 to 0
``scan_first``      in     1      first beat of the unit
``out_x``           out    6      column of the result group
``out_y0``          out    6      first row of the result group
==================  =====  =====  ==========================================================

A group taken at edge t gives ``out_valid`` = 1 right after edge t + 3, and
``out_valid`` is 0 after every other edge. ``desc`` and ``decode`` must hold
from the cycle that presents a unit's first ``col_req``, group or beat until
the edge that registers its last result. In decode the dequantizer
dequantizes with ``dq`` = ``desc.dq``, and otherwise with ``dq`` = 0.

The list reads of column mode follow these rules.

* A column is announced by ``col_req`` before its groups, and columns are
  announced in the order of their groups. With ``slen`` = 1, ``col_req``
  is taken at least three edges before the column's first group. With
  ``slen`` = 0 it may be taken at the edge of that group.
* The unit drives ``list_ren`` and ``list_addr`` from ``col_req`` and
  ``col_x`` in the same cycle. The sequencer passes them to the wrapper
  unregistered, so a request driven before edge e has its word on
  ``list_rdata`` right after edge e + 2. The word is queued until the last
  group of its column has been taken.
* At most four columns are open at once. A column opens at the edge that
  takes its ``col_req`` and closes at the edge after the one that takes its
  ``in_col_last`` group. A ``col_req`` may be taken at an edge at which
  another column closes.
* For a unit of class 4 or above with ``slen`` = 1, the unit reads the DC
  word in the cycle after the ``col_req`` of column 0, so no ``col_req`` is
  given in that cycle. The DC word may arrive in the cycle that first needs
  it and is then taken from ``list_rdata`` directly.

In decode the dequantizer runs QState across lanes 0 to 3 and across the
beats, from 0 at each ``scan_first`` beat, and writes each level into a 4x4
store of its subblock. The four beats of a subblock come in beat order, and
the subblocks of a unit in stream order. The store gives the columns
x = sx + 3, sx + 2, sx + 1 and sx, rows sy to sy + 3, each as soon as its
last level is stored. The next subblock then only overwrites columns that
have left, and one beat a cycle is sustained with a single store. With the
beats of a subblock taken at edges a0 to a3, its results appear right after
edges a1 + 6, a2 + 6, a3 + 6 and a3 + 7, in that column order. The list
word of column sx + 3 − b is read in the cycle after beat b is taken.
``scan_ready`` is 0 in reset and until the first edge after it, and for one
cycle after a ``scan_first`` beat of a unit of class 4 or above with
``slen`` = 1, which leaves the list port free for the DC word. ``out_tag``
has no meaning in decode.

The stages of the two units are as follows.

=====  ==========================================  ============================================
Stage  Quantizer                                   Dequantizer
=====  ==========================================  ============================================
0      group, tag, QS, qbits and list selects      level or dz, position, levelScale and shift
1      S = (QS × w) >> 4, magnitude of C           m × levelScale, rounding term
2      magnitude × S + add, bits 33 to 13          dz × m × levelScale + rounding term
3      shift, clip to 32767, sign                  shift by bdShift − qP / 6, Clip16
=====  ==========================================  ============================================

Stage 0 registers what arrives with the group. The dequantizer shifts
dz × m × levelScale left by qP / 6 − bdShift, or right by bdShift − qP / 6
after adding half the unit of the shift. This equals the shift by bdShift of
dz × ls with its rounding term, because ls carries the factor 2^(qP / 6).
The DC byte can pass from ``list_rdata`` into the first multiplier within
one cycle, so ``list_rdata`` must come from the wrapper's read register
without logic on the way.

4.4 Clock gates
---------------

Each unit clock gate is a ``clock_gate`` wrapper around the kit's integrated
clock gate, with its test enable on ``scan_en``. Gates sit at unit level:
each array, the quantizer lanes, the dequantizer lanes, each buffer's control
and the register file.

Synthesis adds gates of its own for register enables of four bits or more,
with their test enable tied low. The scan swap connects the test enable of
each of these to ``scan_en`` as well, because a gate that stays shut while
shifting stops every register behind it and breaks its chain.

In Verilator a gated clock rises one evaluation step after ``clk``. A
testbench that assigns an input in an initial block right after
``@(posedge clk)`` can therefore reach a register behind a gate on the same
edge. Testbenches change the block's inputs away from the rising edge, for
example on the falling edge.

4.5 Register file and core
--------------------------

``u_cfg`` exchanges the following signals with the core. Its outputs are
``clk_cfg`` registers, and it takes its inputs from ``clk`` registers on
single-cycle paths.

=======================  =====  ==========================================================
Signal                   Dir    Meaning
=======================  =====  ==========================================================
``cfg_mode``             out    CONFIG.MODE
``err_clear[4:0]``       out    ERROR bits written with 1, for one ``clk_cfg`` cycle (two ``clk`` cycles)
``status_busy``          in     STATUS.BUSY
``err_flags[4:0]``       in     ERROR flags
``units_in[31:0]``       in     UNITS_IN
``units_out[31:0]``      in     UNITS_OUT
``list_req``             out    scaling-list access request
``list_sel``             out    0 QLIST, 1 DQLIST
``list_we``              out    1 for a write
``list_addr[7:0]``       out    word address
``list_wdata[63:0]``     out    word to write
``list_ack``             in     answer to ``list_req``
``list_err``             in     1 with ``list_ack`` when the access was refused because the engine was busy
``list_rdata[63:0]``     in     word read, held while ``list_ack`` is 1
=======================  =====  ==========================================================

A list access is a four-phase handshake. ``list_req`` rises only while
``list_ack`` is 0, and ``list_sel``, ``list_we``, ``list_addr`` and
``list_wdata`` hold from its rise up to the ``clk`` edge at which it falls.
The core raises ``list_ack`` only while ``list_req`` is 1. ``u_cfg`` then
lowers ``list_req``, and the core lowers ``list_ack``.

A configuration reset can lower ``list_req`` before ``list_ack`` rises. The
core then completes the memory operation that it has started, but must not
raise ``list_ack`` for it, because ``u_cfg`` would take that answer for its
next request.


4.6 Sequencer
-------------

The sequencer holds each unit in one of a chain of stages, one unit per
stage. Decode units pass through load (D1), load drain, column (D2), column
drain and row (D3). Encode units pass through load (E1), load drain, column
(E2), column drain, then scan (E3) and inverse (E4), which it enters
together and leaves each on its own, inverse drain and row (E5). A 4x4
encode unit skips the inverse stage, because its inverse columns are fed
from the column drain, and goes to the inverse drain as it enters the scan
stage. E5 therefore never waits for E3, and a unit's ``recon_out`` beats
never wait for its own ``coef_out`` beats. A stage is entered as soon as it is
free and its buffer half or register transpose can be taken, and its first
line waits on a count of units whose previous pass has landed in the buffer.
Buffer halves are taken when a unit enters the load stage (forward buffer)
or the column stage (inverse buffer), and given back in the cycle that
issues their last read.

Each array takes one line at a time, and a line keeps the array until its
last beat. No line holds an array while it waits for input at a port. An E1
row therefore enters ``u_array_h`` only once all its beats are held in the
input queue of ``u_resid_in``, or once the rest of its unit is padding. The
queue holds 16 beats, one row of a 64-wide unit, and ``u_coef_in`` keeps a
queue of two, because D1 feeds no array. Framing, the descriptor check and
the unit count act at the port, as a beat enters the queue. The queue costs
about 5,000 cells (119,188 synthesized with the macros against 114,169) and
800 um2 of scan cells, most of them its 1,260 added registers. A 4x4 row is
one beat, so the loop of section 2.3 is unchanged. A wider unit's first row
waits for its last beat, up to 15 cycles, and later rows arrive while
earlier ones are taken.

``core_status`` opens each input port for a unit start. ``resid_in`` opens
only in encode and ``coef_in`` only in decode, each only while no unit of
the other mode is in flight, and a start on either port closes the other
in the same cycle, whatever the mode of the last unit started. TREADY is a
register, so the closed port takes no first beat from the next edge on, and
it opens again after the last output beat of every unit taken, when
STATUS.BUSY falls. A unit's mode is that of the port it starts on, not the
CONFIG.MODE value of its start cycle.
When lines of two passes are ready, the array takes them in the following
order.

==============  ==========================================================
Array           Order of precedence
==============  ==========================================================
``u_array_h``   E5 and D3 rows, then E1 rows
``u_array_v``   inverse columns of a 4x4 unit, then E4 columns, then E2 and D2 columns
==============  ==========================================================

The banks of a buffer meet requests of two passes as follows. A write that
cannot wait takes the bank, and the pass that can wait holds its array's
output. Column reads run ahead into a queue of four words, so a read that
yields to another never loses a beat.

==========================  ======================================  ==========================================
Buffer and port             Precedence                              Pass that waits
==========================  ======================================  ==========================================
``u_tbuf_fwd`` write        E2 levels, D1 coefficients              E1 rows, by ``u_array_h`` output ready
``u_tbuf_fwd`` read         E2 and D2 columns                       E3 subblocks
``u_tbuf_inv`` write        E2 dequantized levels                   E4 and D2 columns, by ``u_array_v`` output ready
``u_tbuf_inv`` read         E4 columns                              E5 and D3 rows
==========================  ======================================  ==========================================

A row write takes all four banks and waits for any column write. A column
write of the second class waits only when it falls on the bank of a first-class
write. No pass reads a word that another pass writes in the same cycle,
because a half is given to a new unit only after its last read is issued.

An E2 line is released only while the quantizer holds at most three open
columns, and never in the cycle after column 0 of a unit of class 4 or above
with ``slen`` = 1, as section 4.3 requires. The dequantizer receives the same
column announcements four cycles later, the quantizer's own latency, so its
list reads keep the same spacing. Only one encode unit at a time is in the
column stage or its drain, so the quantizer and dequantizer always run one
unit's descriptor. In decode the dequantizer keeps the descriptor of the D1
unit until its last group is written, and the next D1 unit waits for that.

The sequencer's line tag routes each array result, and the arrays return it
unchanged. Its bits are as follows.

=======  =================================================================
Bits     Content
=======  =================================================================
1:0      route of ``u_array_h``: 0 forward buffer rows, 1 register transpose, 2 ``u_recon_out``
1:0      route of ``u_array_v``: 0 quantizer, 1 inverse buffer columns, 2 register transpose
2        last line of the pass for this unit
3        buffer half of the destination
6:4      ``log2h`` of the unit
12:7     line: row y or column x
15:13    0
=======  =================================================================

5 Memories
==========

The ten macros are the kit's abstract memories, with simulation models
written by the project because the kit's models have the wrong ports or OR
the written data.

====================================================  ======================  ===============  ========================================
Instances                                             Macro                   Size             Use
====================================================  ======================  ===============  ========================================
``u_tbuf_fwd.u_bank0..3.u_ram``, ``u_tbuf_inv...``    ``fakeregfile_128x64``  8.36 x 33.6 um   1R1W, 128 words of four samples, lane mask
``u_slist_q.u_ram``, ``u_slist_dq.u_ram``             ``fakeram_256x64``      16.72 x 42.0 um  single port, 256 words of 64 bits
====================================================  ======================  ===============  ========================================

Both macros have only a typical view, so their timing carries a 10% derate
and every figure that rests on them is an estimate. Read data is valid 218 ps
after the clock, and inputs need 50 ps of setup and hold at every corner.
Every macro input and output is registered next to the macro, and the bank
read mux is registered before the arrays.

6 Timing budget
===============

A register-to-register path at SS has about 940 ps of logic once
uncertainty, clock-to-output, setup and the 5% derate are taken off
1,111 ps. The following paths carry the known risks.

=============================================  ===================================================================
Path                                           Plan
=============================================  ===================================================================
coefficient table and direction into products  table output and select registered per multiplier a stage ahead, duplicated per multiplier group
transpose read, bank mux, array operand        macro output (218 ps plus derate) and mux into a register next to the banks, then a full cycle to the array
quantizer rounding multiply                    scale QS × w and magnitude in the first stage, product and offset in the second, shift, clip and sign in the third, on LVT
port paths                                     every stream and AXI4-Lite port registered at the edge, ready and valid outputs from a register and the reset gate only. The stream ports drive them straight from registers that the block reset flag clears an edge ahead of the core flag
array line inputs                              the sequencer drives valid, data and command from registers through one source select and its fan-out, about 300 ps, because the array forms its input butterflies in the same cycle
stream input fan-out                           TDATA and TUSER enter a free slot whose select is a register, so TVALID reaches only a few framing and count registers
array ``in_ready``                             a register, set from the valid bits of the exact slots that the next beat writes, within a line in the files of that beat and between lines in ``top``, ``fold2``, ``core`` and the beat file, so ``in_cmd`` has no path to it and no loop through the sequencer's source select can form. A first beat can then enter later than with a flag that knew its command. After a forward 64-point line, which holds all of ``fold2`` until its pass B, a following forward 64-point line forms its first fold-1 word in the cycle in which its issue starts, and the unit test holds it to 43 cycles. Two 4-point lines waiting in the beat file between forward 32-point lines delay the second of these by 4 cycles (section 4.2.2)
array ``out_valid`` and reservations           ``out_valid`` a register set from the commit and read pointers, with no select over beats. Reservations compare with the registered read pointer, so a beat that leaves is free from the next cycle, and ``out_ready`` reaches only the read pointer, the ``out_valid`` register and the read select
=============================================  ===================================================================

The list weight w of a group can reach the quantizer at the edge that takes
the group, so the scale is formed in the first stage and the 16 x 19-bit
product in the second.

Long paths are fixed in the RTL until placed timing at SS is within 5% of
the period.

7 Floorplan
===========

The first outline follows from the synthesized area at 54% utilization and a
1.6:1 landscape aspect ratio. The die follows the data flow from west to
east in three regions of about equal width, which hold the units as the
following table gives.

======  ============================================================================================================
Region  Content
======  ============================================================================================================
West    stream ingress and egress at the west edge, ``u_array_h``
Middle  ``u_tbuf_fwd`` banks against the north edge, ``u_tbuf_inv`` banks against the south edge, register transposes, ``u_seq``, ``u_quant`` and ``u_dequant`` between them; ``u_coef_in`` and ``u_coef_out`` from its centre line east
East    ``u_array_v``, ``u_slist_q`` against the north edge and ``u_slist_dq`` against the south edge, the coefficient port buffers along the east edge
======  ============================================================================================================

The coefficient stream units are placed beside the units that they serve,
not at their pins. ``u_coef_in`` feeds the dequantizer through the
sequencer, and ``u_coef_out`` drains the forward buffer. Their registers
stand in the east half of the middle region, about 100 um from the east
pins, and each port reaches its register through the port buffer at the pin
and a wire across the east region. The port budgets leave that wire ample
slack. On the release 2 layout the worst coefficient port path has 103.8 ps
of setup slack at SS and 17.9 ps of hold slack at FF, and the wire itself
gives 10 to 26 ps of the hold slack of each input, which a register at the
pin would not have. The region of both units therefore runs from the centre
line of the middle region to the east edge of the core.

The quantizer and dequantizer are placed in the middle region between the
two bank rows, not in the east. Their results go to both transpose buffers
and the sequencer, and the dequantizer takes the decode stream from
``u_coef_in``. The registers at the far end of the worst paths to those
units lie at x 102 to 154 um, up to 61 um west of the east region, and
those of ``u_array_v`` and of the list memory wrappers at x 154 to 176 um,
within 14 um of its edge. On the release 2.1 layout every path between the
two units and the rest of the block, scan paths aside, has at least 79.7 ps
of setup slack at SS and 27.9 ps of hold slack at FF in ``func``, and wire
gives at most 5% of the delay of the worst setup path of each unit pair.
The tightest setup paths lead to both sides, from the dequantizer's result
valid into ``u_array_v`` (79.7 ps) and from the quantizer's list memory
(84.1 ps) in the east, and from ``u_coef_in`` (96.8 ps) and the sequencer
(97.6 ps) into the dequantizer in the middle. A place in the east region
would lengthen the paths to the buffers and the sequencer by up to 61 um,
and the longest paths of the two units spend about 1 ps per um in wire and
repeaters. That region also holds ``u_array_v``, which a region for the
quantizers pushed out of it in a placement trial. The region of both units
is therefore the middle region.

Banks stand back to back in pairs, pinless edges abutting, mirrored so that
every pin edge faces a channel at least 10 um wide. Taps are placed in the
channel rows by script, because the stock tap insertion leaves rows under
14 um beside a macro without taps. The bank-side registers, read mux and
hold buffers sit in those channels and in the band between the two bank
rows; if the first floorplan shows the middle region too narrow for that,
it widens and the outline follows. The scaling-list macros face west, away
from the east edge, which stays free for coefficient pins. ``u_cfg`` sits
under the north edge near the AXI4-Lite pins. Pins are spread over the
middle of each edge, on M4 and M6 on the west and east edges and on M5 and
M7 on the north edge.

The grid has M1 and M2 rails, M5 and M6 straps, macro grids across each
macro's M4 supply pins, and an M8 and M9 mesh. The supply enters at the ends
of the M9 straps on the block edges, as the codec core's mesh continues
across the block, and sign-off is given those points as sources.

8 Clock tree and test
=====================

One tree serves ``clk``, with LVT and RVT buffers only, M5 and M6 wiring for
the trunk, and the macros' clock pins hung on the register tree. Each macro
has a clock buffer of its own beside its pins, so that its clock pins (25 fF
each) load no leaf. Every macro input needs 50 ps of hold at every corner,
so each macro is clocked about 50 ps ahead of its input registers at SS,
and the lead buys that hold instead of delay cells. The macro's buffer is
fed from one of the four branches above the leaf of those registers,
whichever clocks the macro nearest to 50 ps ahead, as long as every sink of
``clk`` then stays within 70 ps of the others at SS on placement estimates,
which leaves 10 ps of the 80 ps skew target to routing. A feed buffer
beside the branch's driver takes the wire to the macro's buffer, and
macros fed from one branch share its feed, so that the branch carries one
feed pin of 2.3 fF. Both buffers are BUFx24, whose input is no larger than
that of the BUFx12f, because a BUFx12f drove the two clock pins of a bank
with 62 ps of slew at SS, over the limit of section 8.3. With a feed of its own for every macro, release 2.1
put four feeds on one branch, which made its registers 4 ps later for each
and closed the 70 ps window on the fourth macro there, whose lead fell to
3 ps. The planned lead is therefore 50 ps and at least 30 ps at SS for
every macro. Before the tree, every clock
gate of the netlist is given the LVT ICGx2 of the same pins, because the
RVT ICGx1 of the wrappers and of synthesis puts the insertion delay over
350 ps. The
``clk_cfg`` gate is placed near the north edge on an early branch of the
``clk`` tree, so that the configuration registers stay within 420 ps through
one gate and their own short tree. Port registers are balanced to within the
sign-off port-skew window.

Every register except the reset synchronizers is a scan flop. Eight chains
of nearly equal length are stitched by placement after a first global
placement, and their ports stand on the north edge. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, and the chains cover the die in columns
from west to east in the order of n. ASAP7's scan flop has only an inverted
output, which feeds the next scan input, so every stage inverts the bit that
it shifts. Behind the clock tree the chains are stitched again in the order
of section 8.1, and the scan enable has the buffer tree of section 8.2. The
scan-shift simulation runs every chain.

8.1 Scan order
--------------

In release 2.0 the chains were stitched by position after the first global
placement, before the tree existed. Hold repair at FF then put 4,121 delay
cells on the scan paths, 45% of all that the layout added. A hop from flop A
to flop B has the FF hold slack

  (arrival of A, early) + clock-to-QN + wire - (arrival of B, late)
  - hold time - 8 ps uncertainty,

and the repair buys delay until that slack is 15 ps. Within one leaf net,
A and B share the whole clock path, so the early and late derates cancel
and the slack is clock-to-QN plus wire less the hold time: on the release 1.0
tree the 3,971 hops within a leaf carried 20 cells. Between leaves, the 5%
derates of the unshared branches and the difference of the arrivals count.
The hops to a leaf clocked 0 to 5 ps later carried 0.22 cells each, those to
an earlier leaf 0.10, and those to a leaf more than 5 ps later 0.93
(layout buffer record, section 4.8).

The order is therefore set after the tree, when each flop's leaf and arrival
are known, in a stage of its own between the tree and the repair behind it:

* Chain n keeps column n, the n-th of eight equal slices of the scan flops
  sorted from west to east, its two ports and its length.
* Within its column a chain takes the flops of one leaf net together, in one
  run.
* The runs follow in falling order of their mean clock arrival at the slow
  corner, where the leaves lie furthest apart, so that a hop between leaves
  runs from a later clock to an earlier one. Leaves within 3 ps of the
  latest one left form a band, and the chain sweeps each band along the
  column, north to south and back by turns, so that its wire stays short.
  No hop between leaves then rises by more than the band's 3 ps.
* The chain's first band runs from north to south and its last from south
  to north, so that both ends lie near the ports where the bands allow. The
  first and last flop need no longer lie in the north half.

A trial of this order on the release 2 placement and tree, before the
stage was built into the flow, gave the following hops. The columns hold
3,536 runs of the 3,042 leaves, swept in 70 bands.

=========================  ===========  =========
Hops                       As stitched  Ordered
=========================  ===========  =========
within a leaf              3,395        16,516
to an earlier leaf         8,355        1,805
to a later leaf            8,294        1,723
mean rise to a later leaf  3.2 ps       0.9 ps
flop-to-flop wire          94.0 mm      79.9 mm
=========================  ===========  =========

At the rates above, the ordered chains would carry about 16,516 x 0.005 +
1,805 x 0.10 + 1,723 x 0.22, or 640 cells, after the tree's repair, and the
rises of under 1 ps should cost less than the 0-to-5-ps class. Routing added
another 40% to the scan-path cells of release 1.0 (2,779 after the tree,
3,943 at the end), so the expected figure after the ECO stage is about 900,
within the target of 1,000.

8.2 Scan enable tree
--------------------

``scan_en`` reaches 20,052 scan flops and 2,520 clock-gate test enables,
22,572 loads. Left to design repair it was strung with 654 to 1,386 small
buffers. It gets a tree of its own instead, built after the stitch and before
detailed placement:

* The loads are split in halves across the longer side of their box until
  each group has at most 64 of them, into as few groups of about equal size
  as that allows: 353 leaf buffers.
* The leaf buffers are grouped the same way, 12 to a buffer, which gives 30
  buffers above them and 3 above those, and one root buffer, at the centre of
  the top level, takes the port's wire.
* Every buffer is the RVT BUFx12f, 387 cells in four levels. The tree's cells
  and nets are dont_touch, so the port buffering, design repair and timing
  repair of later stages leave it as built.

In ``func``, ``scan_en`` is held at 0 by case analysis and has no timing. In
``shift`` it is an input with 40% of the 10 ns shift clock as its budget,
so it must reach every load within 6 ns at SS and no earlier than the hold
time at FF. The widest net of the tree, a top-level net of 11 loads over
about 190 um, has under 180 ps of slew on placement estimates, inside the
kit's limit. On the routed release 2.1 block the port's wire and the four
levels take about 400 ps at SS, so that ``scan_en`` keeps 5,281 ps of
setup in ``shift``, its hold at FF keeps 99.5 ps, and the worst slew on
the tree is 169 ps.


8.3 Clock-path slew limit
-------------------------

Sign-off holds every clock pin to 60 ps of slew at the typical corner. The
constraints of both modes set the same 60 ps as the clock-path transition
limit of ``clk`` and, in ``func``, of ``clk_cfg``, so that it holds at every
corner, and the layout tool, the project's clock check and the hand-off
constraints all read one figure. The slow corner binds. The worst pin of
the release 2.1 tree, a clock-gate input on a leaf, had 54.6 ps at SS,
44.9 ps at TT and 42.4 ps at FF.

The BUFx12f that drives most leaves gives 60 ps at SS into about 52 fF
(53.6 ps into 46 fF in its table), and between 40 and 80 ps of input slew
its delay rises by about 0.13 ps for each picosecond (33.7 to 39.0 ps into
23 fF). A tree that meets the limit at SS therefore loses little delay to
slew, and the leaves keep at least 5 ps of room for the step from placement
estimates to extracted wires. The tree builder aims every sink at 60 ps at
SS. The project's clock check reads the slew at every pin of the tree, at
each corner and in each mode: the inputs and outputs of buffers, inverters
and clock gates, the divider's gate, the forwarded clock port and every
register and macro clock pin. It fails where a pin is over the limit, where
a pin's slew cannot be read, and where the constraints set no limit.
