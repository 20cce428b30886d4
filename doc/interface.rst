.. ==========================================================================
.. interface.rst   Argon-TQ ports, streams, arithmetic and registers
.. ==========================================================================

=====================================
Argon-TQ interface specification
=====================================

Argon-TQ is one VVC transform and quantization engine. In encode it takes
residual blocks, applies the forward transform and quantization, and returns
the quantized levels together with the reconstructed residuals of the
encoder's loop. In decode it takes levels, applies dependent or plain
dequantization and the inverse transform, and returns reconstructed
residuals. Everything that can be seen at the ports and registers is given
here, fully enough to build a reference model and a self-checking testbench.

The transform and dequantization follow ITU-T H.266 (Versatile video
coding), clause 8.7 (scaling, transformation and array construction
process). The forward transform and the quantizer are encoder choices and
are defined by this document alone.

1 Ports
=======

1.1 Port list
-------------

The block has the following ports. All are synchronous to ``clk`` except the
AXI4-Lite port, which is synchronous to ``clk_cfg_out``, and the two resets.

=======================  =====  ======  =========================================
Port                     Dir    Width   Function
=======================  =====  ======  =========================================
``clk``                  in     1       core clock, 900 MHz
``rst_n``                in     1       block reset, active low, asynchronous
``rst_cfg_n``            in     1       configuration reset, active low, asynchronous
``clk_cfg_out``          out    1       configuration clock, ``clk`` divided by two
``resid_in_tvalid``      in     1       residual stream
``resid_in_tready``      out    1
``resid_in_tdata``       in     64
``resid_in_tuser``       in     22
``resid_in_tlast``       in     1
``coef_out_tvalid``      out    1       level stream (encode)
``coef_out_tready``      in     1
``coef_out_tdata``       out    64
``coef_out_tuser``       out    22
``coef_out_tlast``       out    1
``coef_in_tvalid``       in     1       level stream (decode)
``coef_in_tready``       out    1
``coef_in_tdata``        in     64
``coef_in_tuser``        in     23
``coef_in_tlast``        in     1
``recon_out_tvalid``     out    1       reconstructed residual stream
``recon_out_tready``     in     1
``recon_out_tdata``      out    64
``recon_out_tuser``      out    23
``recon_out_tlast``      out    1
``cfg_awvalid``          in     1       AXI4-Lite write address
``cfg_awready``          out    1
``cfg_awaddr``           in     16
``cfg_awprot``           in     3       not used by the block
``cfg_wvalid``           in     1       AXI4-Lite write data
``cfg_wready``           out    1
``cfg_wdata``            in     32
``cfg_wstrb``            in     4
``cfg_bvalid``           out    1       AXI4-Lite write response
``cfg_bready``           in     1
``cfg_bresp``            out    2
``cfg_arvalid``          in     1       AXI4-Lite read address
``cfg_arready``          out    1
``cfg_araddr``           in     16
``cfg_arprot``           in     3       not used by the block
``cfg_rvalid``           out    1       AXI4-Lite read data
``cfg_rready``           in     1
``cfg_rdata``            out    32
``cfg_rresp``            out    2
``scan_en``              in     1       scan shift enable
``scan_mode``            in     1       scan test mode
``scan_in``              in     8       scan chain inputs
``scan_out``             out    8       scan chain outputs
=======================  =====  ======  =========================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0, and
``scan_out`` carries no function. The RTL ties ``scan_out`` to 0 and leaves
``scan_in`` unread; the chains are stitched after synthesis.

1.2 Handshakes
--------------

Every stream follows AXI4-Stream: a beat transfers on a rising ``clk`` edge
at which TVALID and TREADY are both 1. An output holds TVALID, TDATA, TUSER
and TLAST stable until the beat transfers. The AXI4-Lite port follows the
AXI4-Lite protocol on ``clk_cfg_out``. No output of the block depends
combinationally on an input.

2 Clocks and resets
===================

2.1 Clocks
----------

``clk`` runs at 1.111 ns. ``clk_cfg`` is ``clk`` passed by an integrated
clock gate on every other cycle, so it is high for one ``clk`` high phase in
every two periods, and its rising edges coincide with ``clk`` rising edges.
It is forwarded on ``clk_cfg_out``. The configuration master is clocked by
``clk_cfg_out``.

In scan mode (``scan_mode`` = 1) the gate passes every ``clk`` pulse.

2.2 Reset sequence
------------------

Both resets are asynchronous inputs. Each is sampled by a two-register
synchronizer on ``clk``, so every internal reset flag changes only on a
``clk`` rising edge. ``clk`` must run during and after each reset.

Number the ``clk`` rising edges so that edge 1 is the first edge at which
``rst_n`` is sampled high after a block reset. Then, with ``rst_cfg_n``
high:

=====  ===============================================================
Edge   Event
=====  ===============================================================
2      the block reset flag is released
4      first rising edge of ``clk_cfg_out``; the configuration domain is clocked in reset
6      second rising edge of ``clk_cfg_out``; the configuration domain leaves reset
7      the core leaves reset
9      earliest edge at which a stream port transfers
10     earliest edge at which the AXI4-Lite port transfers
=====  ===============================================================

After edge 4, ``clk_cfg_out`` rises on every even-numbered edge (6, 8, 10 and
so on). During a block reset ``clk_cfg_out`` is held low.

When ``rst_cfg_n`` is released alone, or after ``rst_n``, count edge 1 as
its first high sample. The configuration domain then leaves reset at the
first ``clk_cfg_out`` edge from edge 4 on, and the AXI4-Lite port transfers
from edge 8 or 9. A core held by it leaves reset one edge after the
configuration domain, and its stream ports transfer from edge 7 or 8.

A reset takes effect at the second ``clk`` rising edge at which its input
is sampled low: the block reset flag and the configuration reset request
assert right after that edge. With the block reset, the core reset flag
asserts one edge later, and the stream ports' TREADY and TVALID fall after
that edge. A beat that transfers at it belongs to a unit that the reset
abandons. Before these flags assert the outputs keep the state they had,
which after power-up is unknown. The minimum length of either reset is 4
``clk`` cycles, measured as the number of ``clk`` rising edges at which the
input is low. A reset pulse of that length always takes full effect. Both
resets may be asserted and released in any order and at any time, including
together.

2.3 What each reset does
------------------------

The block reset (``rst_n``) resets every control register of the block,
stops ``clk_cfg_out``, and abandons every unit and AXI4-Lite transaction in
flight. An output unit that was being sent ends without TLAST, and no beat
of it is sent after the edge at which the core reset flag asserts. After the
release, each input stream port discards beats until one with the
start-of-unit flag (section 4.3). The block reset leaves the scaling-list
memories unchanged, apart from a list write that it cuts (2.4).

The configuration reset (``rst_cfg_n``) alone resets the AXI4-Lite slave and
the CONFIG register. It does not stop or re-phase ``clk_cfg_out`` and does
not disturb the core. Units in flight complete with the configuration that
they sampled at their start. A unit that starts while the configuration
domain is in reset samples either the CONFIG value from before the reset or
its reset value. Status registers (STATUS, ERROR, the counters) and the
scaling-list memories are not touched by it.

The configuration reset asserts and releases on ``clk_cfg_out`` rising
edges, so the AXI4-Lite outputs change only after those edges. When the
block reset flag asserts, ``clk_cfg_out`` stops at once and the AXI4-Lite
VALID and READY outputs fall to 0 after that ``clk`` edge, so the
configuration master sees no further ``clk_cfg_out`` edge before the release
of section 2.2. A data output (TDATA, TUSER and TLAST of a stream, RDATA,
BRESP and RRESP) is undefined while its VALID is 0.

2.4 Ports in reset
------------------

No port transfers while the logic behind it is in reset. While the core is in
reset every stream TREADY and TVALID output is 0. While the configuration
domain is in reset ``cfg_awready``, ``cfg_wready``, ``cfg_arready``,
``cfg_bvalid`` and ``cfg_rvalid`` are 0. After a block reset the core leaves
reset only after the configuration domain has been reset and released, so
that no unit samples an unreset configuration.

A transaction in flight on the AXI4-Lite port when the configuration reset
asserts, alone or with the block reset, is abandoned. If it was a
scaling-list write, the addressed word is left either unchanged or written,
and every other word is unchanged.

3 Unit descriptor
=================

3.1 Fields
----------

A unit is one transform block (TU) of one colour component. Its descriptor
is carried in TUSER on every beat. The fields are as follows.

======  =========  ====================================================
Bits    Field      Meaning
======  =========  ====================================================
0       ``sou``    start of unit, 1 on the first beat only
3:1     ``log2w``  log2 of the width, 2 to 6
6:4     ``log2h``  log2 of the height, 2 to 6
8:7     ``trh``    horizontal transform: 0 DCT-II, 1 DST-VII, 2 DCT-VIII
10:9    ``trv``    vertical transform, coded as ``trh``
12:11   ``comp``   component: 0 Y, 1 Cb, 2 Cr
13      ``inter``  prediction mode: 0 intra, 1 inter or IBC
20:14   ``qp``     quantization parameter Qp' including the bit-depth offset, 0 to 75
21      ``slen``   scaling list enable
22      ``dq``     dependent quantization (``coef_in_tuser`` and ``recon_out_tuser`` only)
======  =========  ====================================================

The sample bit depth is 10. Only the first beat's descriptor is used, and
TUSER on the other beats of a unit is ignored except for ``sou``.

3.2 Illegal fields
------------------

A descriptor with an illegal field is not rejected. The unit is processed
with the field replaced as below, the replaced descriptor is sent on the
unit's outputs, and ERROR.DESC is set.

==========================================  ==================================
Illegal value                               Replaced by
==========================================  ==================================
``log2w`` or ``log2h`` of 0 or 1            2
``log2w`` or ``log2h`` of 7                 6
``trh`` or ``trv`` of 3                     0 (DCT-II)
DST-VII or DCT-VIII across a 64-point side  0 (DCT-II) on that side
``comp`` of 3                               0 (Y)
``qp`` above 75                             75
==========================================  ==================================

Size replacement is applied before the transform check, so a ``log2w`` of 7
with ``trh`` 1 gives a 64-wide DCT-II.

3.3 Derived values
------------------

The following values follow from the (replaced) descriptor.

================  ===========================================================
Name              Value
================  ===========================================================
W, H              1 << ``log2w``, 1 << ``log2h``
KW                kept width: Min(W, 16) if ``trh`` is not DCT-II, else Min(W, 32)
KH                kept height, likewise from ``trv`` and H
rect              1 when ``log2w`` + ``log2h`` is odd, else 0
lsum              (``log2w`` + ``log2h``) >> 1
matrix            ``comp`` + 3 × ``inter``
class             Max(``log2w``, ``log2h``), 2 to 6
================  ===========================================================

Coefficients outside the KW × KH region at the top left are zero by
definition (zero-out) and are never sent or received.

4 Streams
=========

4.1 Beat format
---------------

A beat carries four signed 16-bit values. Lane 0 is TDATA[15:0], lane 1 is
TDATA[31:16], lane 2 TDATA[47:32] and lane 3 TDATA[63:48].

4.2 Orders and lengths
----------------------

Each stream carries whole units, one after another, in the following order.

===============  ===================================  ===================
Stream           Order                                Beats per unit
===============  ===================================  ===================
``resid_in``     raster                               W × H / 4
``recon_out``    raster                               W × H / 4
``coef_out``     coding order over KW × KH            KW × KH / 4
``coef_in``      coding order over KW × KH            KW × KH / 4
===============  ===================================  ===================

In raster order, beat b holds row y = b / (W / 4), columns x = 4 × (b mod
(W / 4)) to x + 3, with column x in lane 0.

The coding order is that of H.266 residual coding, clause 7.3.11.11
(residual coding syntax), over the kept region and without a last-position
cut. The kept region is divided into 4x4 subblocks, which form a grid of KW /
4 columns and KH / 4 rows. Both the subblocks in the grid and the sixteen
positions in a subblock are ordered by the up-right diagonal scan of H.266
clause 6.5.3 (up-right diagonal scan order array initialization process):
position i = 0 is (0, 0), and each anti-diagonal is walked from its
bottom-left end upwards to the right. The stream sends subblock index
S − 1 first and 0 last, where S is the number of subblocks, and within each
subblock position 15 first and 0 last. Lane 0 holds the first of the four
values of a beat in this order.

Because the two level streams share one order, the ``coef_out`` stream of an
encode, sent as ``coef_in`` with ``dq`` = 0 and the same descriptor, gives
the same ``recon_out`` stream as that encode.

4.3 Unit framing
----------------

A unit starts with a beat whose ``sou`` bit is 1, taken while the port is
between units. The port counts beats from there.

* A beat with ``sou`` = 0 taken between units is discarded, and ERROR.STRAY
  is set.
* A beat with ``sou`` = 1 inside a unit is taken as an ordinary beat of that
  unit.
* If TLAST is 1 before the unit's last beat, the unit ends there and its
  remaining values are zero. ERROR.SHORT is set.
* If TLAST is 0 on the unit's last beat, the unit ends there anyway. The
  port then discards beats until one with ``sou`` = 1, and ERROR.LONG is set.
  The port is then between units, so each discarded beat without ``sou``
  also sets ERROR.STRAY.

Every output unit carries its full beat count, TLAST on its last beat only,
``sou`` on its first beat only, and the replaced descriptor on every beat.
``coef_out_tuser`` is bits 21:0 of the descriptor. ``recon_out_tuser`` is
bits 22:0, with ``dq`` = 0 for encode units.

4.4 Modes
---------

CONFIG.MODE selects encode (1) or decode (0). It is sampled when a unit
starts. In encode only ``resid_in`` accepts beats, and every unit gives one
``coef_out`` unit and one ``recon_out`` unit. In decode only ``coef_in``
accepts beats, and every unit gives one ``recon_out`` unit. The port of the
other mode holds TREADY at 0 between units. A port that has begun a unit
takes the rest of that unit whatever CONFIG.MODE then says. A unit of a mode
other than that of the units in flight does not start until all of them
have completed, so units of two modes are never in flight together. Units
leave each output stream in the order in which they entered. Once a unit's
input has been taken in full, its output units complete whatever the input
streams do. The two output streams share buffering: a unit's beats on one
output may wait until the other output has taken every earlier unit, but
never for that unit's own beats on the other.

5 Arithmetic
============

5.1 Transform matrices
----------------------

The transform matrices are those of H.266 clause 8.7.4.5 (transformation
matrix derivation process). Each is given here by its distinct magnitudes
and an index rule. For an N-point transform, c[k][n] is the entry for
frequency k and sample position n, and all values are signed integers.

DCT-II uses one set of 63 magnitudes. Set p serves the rows k whose lowest
set bit is bit p (k = 2^p × q with q odd), counted on the 64-point matrix:

===  ========================================================================
p    Magnitudes v_p[0], v_p[1], ...
===  ========================================================================
0    91 90 90 90 88 87 86 84 83 81 79 77 73 71 69 65 62 59 56 52 48 44 41 37 33 28 24 20 15 11 7 2
1    90 90 88 85 82 78 73 67 61 54 46 38 31 22 13 4
2    90 87 80 70 57 43 25 9
3    89 75 50 18
4    83 36
5    64
===  ========================================================================

For the 64-point matrix and row k > 0, let u = (q × (2n + 1)) mod
2^(8 − p) and Q = 2^(6 − p). Then c[k][n] is +v_p[(u − 1) / 2] for u < Q,
−v_p[(2Q − u − 1) / 2] for u < 2Q, −v_p[(u − 2Q − 1) / 2] for u < 3Q, and
+v_p[(4Q − u − 1) / 2] otherwise. For p = 5 the set has one value, and its signs are
covered by the same rule. Row 0 is 64 throughout. The N-point matrix is
c_N[k][n] = c_64[k × 64 / N][n].

DST-VII of N points (4, 8, 16 or 32) uses these magnitudes v[0] to v[N − 1]:

==  ===========================================================================
N   Magnitudes
==  ===========================================================================
4   29 55 74 84
8   17 32 46 60 71 78 85 86
16  8 17 25 33 40 48 55 62 68 73 77 81 85 87 88 88
32  4 9 13 17 21 26 30 34 38 42 46 50 53 56 60 63 66 68 72 74 77 78 80 82 84 85 86 87 88 89 90 90
==  ===========================================================================

Let M = 2N + 1 and a = ((2k + 1) × (n + 1)) mod 2M. The entry is 0 when a
is 0 or M. Otherwise let b = a mod M and m = b if b ≤ N, else M − b. The
entry is +v[m − 1] when a < M and −v[m − 1] when a > M.

DCT-VIII of N points uses the same magnitudes. Let a = ((2k + 1) × (2n + 1))
mod 4M, and a2 = 4M − a if a > 2M, else a. The entry is 0 when a2 = M,
+v[(M − a2) / 2 − 1] when a2 < M, and −v[(a2 − M) / 2 − 1] when a2 > M.

5.2 One-dimensional transforms
------------------------------

A forward N-point transform of x[0..N − 1] with K kept outputs is
y[k] = Σ_n c[k][n] × x[n] for k < K. An inverse N-point transform of K kept
inputs is y[n] = Σ_{k<K} c[k][n] × x[k] for n < N. Each sum is exact, and
each pass ends with the rounding step R(s, t) = Clip16((s + (1 << (t − 1)))
>> t), where >> is an arithmetic shift and Clip16 limits to −32768 ..
32767.

5.3 Encode
----------

An encode unit of residuals r[y][x] is processed as follows.

1. Horizontal forward: each row y is a W-point forward transform of type
   ``trh`` with KW kept outputs, rounded with t = ``log2w`` + 1, giving
   a[y][k].
2. Vertical forward: each column k < KW of a is an H-point forward transform
   of type ``trv`` with KH kept outputs, rounded with t = ``log2h`` + 6,
   giving the coefficients C[j][k].
3. Quantization (5.5) of C gives the levels L[j][k], which are sent on
   ``coef_out``.
4. Dequantization (5.6) of L with ``dq`` = 0 gives D[j][k].
5. Vertical inverse: each column k < KW of D is an H-point inverse transform
   of type ``trv`` over KH inputs, rounded with t = 7, giving e[y][k].
   Columns k ≥ KW of e are zero.
6. Horizontal inverse: each row y of e is a W-point inverse transform of
   type ``trh`` over KW inputs, rounded with t = 10, giving the
   reconstructed residuals sent on ``recon_out``.

5.4 Decode
----------

A decode unit of levels L[j][k] in the kept region is dequantized (5.6) with
the unit's ``dq`` bit, and steps 5 and 6 of 5.3 then give the reconstructed
residuals. Steps 5 and 6 with t = 7 and t = 10 (20 − bit depth) are those of
H.266 clause 8.7.4.1.

5.5 Quantization
----------------

The quantizer is applied to each coefficient C at position (x = k, y = j).

=================  ===============================================================
Quantity           Value
=================  ===============================================================
QS                 {26214, 23302, 20560, 18396, 16384, 14564}[``qp`` mod 6] if rect = 0, else {18396, 16384, 14564, 13107, 11651, 10280}[``qp`` mod 6]
w                  16 if ``slen`` = 0, else the quantizer weight WQ at (x, y) (section 6)
S                  (QS × w) >> 4
qbits              19 + ``qp`` / 6 − lsum − rect, with integer division
add                (``inter`` ? 85 : 171) << (qbits − 9)
level magnitude    Min(32767, (\|C\| × S + add) >> qbits)
level              the magnitude with the sign of C (0 stays 0)
=================  ===============================================================

5.6 Dequantization
------------------

Dequantization is that of H.266 clause 8.7.3 (scaling process for transform
coefficients) with transform skip and LFNST off, applied to each level L at
(x, y) of the kept region.

=================  ===============================================================
Quantity           Value
=================  ===============================================================
qP                 ``qp`` + ``dq``
m                  16 if ``slen`` = 0, else the scaling factor M at (x, y) (section 6)
ls                 (m × {40, 45, 51, 57, 64, 72}[qP mod 6]) << (qP / 6) for rect = 0, with {57, 64, 72, 80, 90, 102} for rect = 1
bdShift            10 + rect + lsum − 5 + ``dq``
dz                 L when ``dq`` = 0, else 2 × L − (QState > 1 ? Sign(L) : 0)
D                  Clip16((dz × ls + (1 << (bdShift − 1))) >> bdShift)
=================  ===============================================================

QState starts at 0 at the first value of the unit in coding order and after
each value L becomes {{0, 2}, {2, 0}, {1, 3}, {3, 1}}[QState][L & 1], in
coding order across lanes, beats and subblocks. This equals H.266's update,
which starts at the last significant position, because a zero leaves state 0
unchanged.

6 Scaling lists
===============

6.1 Memories
------------

Two memories of 256 words of 64 bits hold the scaling lists. The quantizer
list holds 8-bit weights WQ, and the dequantizer list holds 8-bit factors M
(the ScalingFactor of H.266 clause 7.4.3.20, scaling list data semantics).
Both use one layout. Word A holds eight bytes, byte i in bits 8i + 7 to 8i.

6.2 Layout
----------

The value for position (x, y) of a unit is found as follows. For class 2
(only 4x4 units), i = x and j = y. For class 3 and above,
i = (x << 3) >> ``log2w`` and j = (y << 3) >> ``log2h``. The value is byte j of
word ((class − 2) × 6 + matrix) × 8 + i, except that for class 4 and above
the value at (0, 0) is byte ``matrix`` of word 240 + class − 4. Words 243 to
255 are not used by the engine.

6.3 Access
----------

Both memories are reached through the AXI4-Lite windows of section 7 only
while the engine is idle (STATUS.BUSY = 0). An access while the engine is
busy is answered with SLVERR, does not touch the memory, and sets
ERROR.SLIST. A refused read returns 0. A write to a low half only stores the
staging register of section 7.3, so it is answered with OKAY whether the
engine is busy or not.

An access is decided by the third ``clk`` edge after its request handshake
(the AR handshake, or the later of the AW and W handshakes). It is refused
if a unit's first input beat transfers at one of those three edges, or if a
unit's last output beat transfers after the second of them. After the third
edge and until the response the engine starts no new unit, and the stream
ports hold off for at most 8 ``clk`` cycles.

7 Registers
===========

7.1 Map
-------

The AXI4-Lite port decodes all 16 address bits. Registers are 32 bits at
word-aligned addresses. The register map is as follows.

==============  =========  ======  ================================================
Address         Name       Access  Content
==============  =========  ======  ================================================
0x0000          ID         RO      0x4154_5131
0x0004          CONFIG     RW      bit 0 MODE: 1 encode, 0 decode; reset 0
0x0008          STATUS     RO      bit 0 BUSY
0x000C          ERROR      RW1C    sticky error flags, reset 0
0x0010          UNITS_IN   RO      units started, modulo 2^32
0x0014          UNITS_OUT  RO      ``recon_out`` units completed, modulo 2^32
0x0018          CAPS       RO      bits 7:0 ARRAY_MULTIPLIERS
0x1000-0x17FC   QLIST      RW      quantizer list, word A at 0x1000 + 8A
0x2000-0x27FC   DQLIST     RW      dequantizer list, word A at 0x2000 + 8A
==============  =========  ======  ================================================

Every other address is unmapped. A read of an unmapped address returns 0
with SLVERR, and a write to one is discarded with SLVERR. A write to a
read-only register is discarded with OKAY. Unused bits read 0.

7.2 Fields
----------

ERROR has these flags. Writing 1 to a flag clears it, and an event in the
same cycle as the clear leaves the flag set.

===  ========  ================================================
Bit  Flag      Set when
===  ========  ================================================
0    DESC      a descriptor field was replaced (3.2)
1    SHORT     an input unit ended early on TLAST (4.3)
2    LONG      an input unit lacked TLAST on its last beat (4.3)
3    STRAY     a beat without ``sou`` was discarded between units
4    SLIST     a scaling-list access was refused while busy
===  ========  ================================================

STATUS.BUSY rises at the ``clk`` edge at which a unit's first input beat
transfers, and falls at the ``clk`` edge after the one at which the last
output beat of every unit taken transfers.

A register read returns the values held after the ``clk`` edge that follows
its AR handshake. An ERROR flag, UNITS_IN and UNITS_OUT change at the ``clk``
edge after the beat that causes the event, and SLIST is set before the
refused access's response.

7.3 Byte strobes
----------------

In CONFIG and ERROR only the bytes whose WSTRB bit is 1 are written. In the
list windows a 64-bit word is written as two 32-bit halves: a write to the
low half (address 0x...0 or 0x...8) only stores the value in one staging
register, shared by both windows, which keeps its value after a high-half
write. A write to the high half then writes the word, with the staged low
half, to the memory. A read returns the addressed half of the word in the
memory. A write to a list window with WSTRB other than 0xF is discarded with
SLVERR and does not set ERROR.SLIST, whether the engine is busy or not.
Either reset clears the staging register to 0.

7.4 Concurrent requests
-----------------------

The slave handles one transaction at a time. It picks its next transaction
at the first ``clk_cfg_out`` edge at which it is free: a write whose AW and W
are both valid then goes first, and otherwise a valid read.

A write to CONFIG takes effect on units that start after its B handshake. A
unit that starts while its BVALID is 1 may see either value.

8 Performance
=============

With ``recon_out_tready`` and ``coef_out_tready`` held at 1 and the input
stream always valid, the block sustains the following.

* Back-to-back 32x32 DCT-II decode units: each transform array is occupied
  for at most 700 cycles per unit at 16 multipliers, about 1.5 samples per
  cycle.
* Encode runs at about half the decode rate, because each array makes two
  passes per unit.
* The encode loop of a 4x4 unit with the engine otherwise idle: from the
  transfer of its last ``resid_in`` beat to the transfer of its last
  ``recon_out`` beat takes at most 34 ``clk`` cycles, for every transform
  type.

The measured rate of each shape is given in the plan's performance table.
