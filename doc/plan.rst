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

1.2 Size at 16 multipliers
--------------------------

The specification estimates about 48,000 placed cells. At 16 multipliers
the block needs about 2.75 times that, and the corrected planned size is
118,000 synthesized and 132,000 placed cells. The table gives the measured
counts of the signed-off layout. Placed cells are the standard cells of the
routed block, without tap cells, fill and the ten macros.

=======================================  ==========  ==========================================
Count                                    Cells       Measured in
=======================================  ==========  ==========================================
synthesized, with clock gates            118,076     synthesis of the frozen RTL
placed, after scan, tree and repair      132,010     routed block (7,600 tap cells not counted)
specification's estimate                 48,000      requirements
=======================================  ==========  ==========================================

The next table shows where the cells go. The first rows come from trial
syntheses of each unit alone at the block's clock and Vt set, which count
slightly more than the flat synthesis because nothing is shared across unit
boundaries. The last row is the growth from the synthesized to the final
netlist. The figures are rounded.

=======================================  ==========
Part                                     Cells
=======================================  ==========
two transform arrays                     92,600
quantizer and dequantizer                15,700
two transpose buffers                    10,000
sequencer                                3,900
four stream ports                        4,800
clocks, resets and register file         500
layout buffers and inverters             13,600
=======================================  ==========

Each transform array takes 46,300 cells. The 16 multipliers with their Booth
recoders are 6,600 of them and the four coefficient tables 5,100, while the
line store (8,500), the result ring (6,100) and the drain (6,100) select
each multiplier's own operand from up to 64 stored samples and put the
results back in index order. In the layout, the clock tree, hold repair and
design repair add 13,600 buffers and inverters (31,753 in the final netlist against 18,181 synthesized).

A broadcast-operand schedule with out-of-order result writeback would
remove most of the drain and result ring and shrink the line store's
operand selection. It was not made before freeze. By the same trial
synthesis one array would keep at least about 27,000 cells, so the block
would still have about 80,000, and the change would reopen the 34-cycle loop,
which has no spare cycle, and the measured rates. The trial synthesis is
recorded with the first synthesis under runs/. The size miss against the
specification's estimate stays open in the sign-off pending list.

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

Each array computes a DCT-II by partial butterfly. The odd parts of the 8-,
16-, 32- and 64-point stages are matrix products on the general multipliers,
and the 4-point core (64, 83, 36) is a separate shift-and-add stage, as are
the 4-point DST-VII and DCT-VIII (29, 55, 74, 84). A 32-point DCT-II line then
takes 256 + 64 + 16 = 336 products, 21 cycles at 16 multipliers, and a 32x32
unit occupies an array for 32 × 21 = 672 cycles plus fill.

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
``u_resid_in``, ``u_coef_in``         ``stream_in``         skid registers, framing, descriptor check, coding-order positions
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
edge t + 3, and the array takes one 4-point line per cycle. Lines of 8 points
and more stream back to back, one 32-point DCT-II line every 21 cycles at 16
multipliers. Multiplier operands and coefficients are registered, the
coefficient table output and the direction select are registered one stage
ahead of each multiplier, and multipliers use Booth recoding.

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
(E2), column drain, then scan (E3) and inverse (E4) together, inverse drain
and row (E5). A 4x4 encode unit skips the inverse stage, because its inverse
columns are fed from the column drain. A stage is entered as soon as it is
free and its buffer half or register transpose can be taken, and its first
line waits on a count of units whose previous pass has landed in the buffer.
Buffer halves are taken when a unit enters the load stage (forward buffer)
or the column stage (inverse buffer), and given back in the cycle that
issues their last read.

Each array takes one line at a time, and a line keeps the array until its
last beat. When lines of two passes are ready, the array takes them in the
following order.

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
east in three regions of about equal width.

======  ==================================================================================
Region  Content
======  ==================================================================================
West    stream ingress and egress at the west edge, ``u_array_h``
Middle  ``u_tbuf_fwd`` banks against the north edge, ``u_tbuf_inv`` banks against the south edge, register transposes and ``u_seq`` between them
East    ``u_array_v``, ``u_quant``, ``u_dequant`` near the east ports, ``u_slist_q`` against the north edge and ``u_slist_dq`` against the south edge
======  ==================================================================================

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
each) load no leaf. The buffer is fed by the branch above the leaf of the
macro's input registers, or by the one above that, whichever clocks the
macro nearer to 10 ps ahead of those registers. Before the tree, every clock
gate of the netlist is given the LVT ICGx2 of the same pins, because the
RVT ICGx1 of the wrappers and of synthesis puts the insertion delay over
350 ps. The
``clk_cfg`` gate is placed near the north edge on an early branch of the
``clk`` tree, so that the configuration registers stay within 420 ps through
one gate and their own short tree. Port registers are balanced to within the
sign-off port-skew window.

Every register except the reset synchronizers is a scan flop. Eight chains
of nearly equal length are stitched by placement after a first global
placement, and the chains start and end at the north edge. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, and the chains cover the die in columns
from west to east in the order of n. ASAP7's scan flop has only an inverted
output, which feeds the next scan input, so every stage inverts the bit that
it shifts. The scan-shift simulation runs every chain.
