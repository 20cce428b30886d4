.. ==========================================================================
.. worst_paths.rst   Worst paths by class on the routed block
.. ==========================================================================

=========================================
Worst paths by class on the routed block
=========================================

The routed database ``build/impl/layout/5_route.odb`` was timed path class
by path class with ``scripts/worst_paths.tcl``. The database was built by
the flow of commit 8680261, and no design, constraint or flow file changed
from there to commit 70a5333, the checkout at the time of the run. The
script ran in the layout tool on the report command line of the back end,
at 4 threads in 27 s, with ``DB`` set to that database and ``OUT`` to
``build/paths/worst_paths.rpt``. It extracted parasitics afresh, timed both
modes and both corners in one session as the flow's finish does, and
reported five paths a class.

The same script with ``COUNT=100`` gave the spread of the register paths.
The endpoint counts and the slack around single register groups in section
2 come from a separate session of the layout tool on the same database and
parasitics. The sign-off command's slack check was run on the routed DEF of
the same build for comparison (``signoff run signoff/argon_tq.toml --only
slack -j 2``, 1,114 s). It passed 48 of 48 items with +42.3 ps of setup and
+8.0 ps of hold slack, the figures recorded for the sign-off of commit
8680261.

1 Worst slack by class
======================

The table gives the worst slack of each class in the layout tool's timer, in
ps. Setup is taken at SS in ``func`` and hold at FF in each mode. A dash
marks a path group that the mode does not have.

=====================  ===============  ==============  ===============
Class                  Setup, func SS   Hold, func FF   Hold, shift FF
=====================  ===============  ==============  ===============
group ``clk``          30.75            11.11           -6.25
group ``clk_cfg``      431.16           15.20           \-
group ``clk_cfg_out``  847.01           40.00           \-
asynchronous           915.80           22.19           22.19
path delay             913.39           \-              \-
register to register   30.75            12.94           12.94
into the macros        597.47           14.11           14.11
out of the macros      756.19           167.55          167.55
``resid_in_*`` in      159.47           17.15           20.17
``resid_in_*`` out     378.00           77.00           76.83
``recon_out_*`` in     202.53           21.70           24.73
``recon_out_*`` out    202.86           61.20           61.02
``coef_in_*`` in       143.63           11.11           14.13
``coef_in_*`` out      292.54           71.83           76.80
``coef_out_*`` in      211.80           20.80           23.82
``coef_out_*`` out     168.44           53.05           58.02
``cfg_*`` in           930.58           50.61           16.55
``cfg_*`` out          847.01           40.00           46.07
clock gate enables     118.84           60.05           60.05
=====================  ===============  ==============  ===============

2 Setup between registers
=========================

The core clock's setup margin sits in the transform arrays. The five worst
register paths lie within 3 ps of each other::

    slack   arrival   launch  capture   crpr  startpoint -> endpoint; largest steps
    30.75   1301.69    309.2    253.6   35.5  u_array_v.u_drain.step[1]$_SDFFE_PP0P_/QN -> u_array_v.u_drain.plan[8]$_DFFE_PP_/D; u_array_v.u_drain.step[1]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_R) clock to output 145.2, _167130_ (FAx1_ASAP7_75t_L) 137.6, _130058_ (INVx1_ASAP7_75t_L) 75.2
    32.87   1291.99    313.1    260.4   22.4  u_array_h.u_point4.s1_r[2][1]$_DFFE_PP_/QN -> u_array_h.u_point4.s2_y[0][27]$_DFFE_PP_/D; u_array_h.u_point4.s1_r[2][1]$_DFFE_PP_ (SDFHx4_ASAP7_75t_L) clock to output 66.6, _193736_ (FAx1_ASAP7_75t_L) 64.0, remap11990 (XNOR2x2_ASAP7_75t_L) 52.5
    32.89   1319.66    311.5    259.7   36.0  u_array_h.sel_core_entry[3][0]$_DFF_P_/QN -> u_array_h.u_point4.s1_r[1][20]$_DFFE_PP_/D; u_array_h.sel_core_entry[3][0]$_DFF_P_ (SDFHx1_ASAP7_75t_L) clock to output 78.5, _205213_ (INVx1_ASAP7_75t_L) 59.7, _210813_ (AO32x1_ASAP7_75t_R) 57.2
    33.50   1305.33    313.1    258.7   22.4  u_array_h.u_point4.s1_r[2][1]$_DFFE_PP_/QN -> u_array_h.u_point4.s2_y[3][26]$_DFFE_PP_/D; u_array_h.u_point4.s1_r[2][1]$_DFFE_PP_ (SDFHx4_ASAP7_75t_L) clock to output 66.6, _191817_ (FAx1_ASAP7_75t_L) 65.6, _174920_ (XNOR2x2_ASAP7_75t_L) 50.9
    33.75   1290.82    307.7    259.3   21.9  u_array_v.g_group[2].u_table.digit_one[14]$_SDFF_PP0_/QN -> u_array_v.product[8][26]$_DFF_P_/D; u_array_v.g_group[2].u_table.digit_one[14]$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L) clock to output 111.9, _147222_ (FAx1_ASAP7_75t_L) 70.1, _129468_ (XNOR2x2_ASAP7_75t_R) 64.7

Behind them stands a wall of similar paths. 7 endpoints are below 35 ps,
25 below 40 ps, 81 below 50 ps and 220 below 60 ps, all in the 4-point
stages, the multiplier products, the accumulators and the drains of both
arrays, and in the rounding multiply of the quantizer lanes. The paths are
deep carry chains of full adders, mostly LVT already. RVT cells remain on
some of them, such as the launch register of the worst path, an SDFHx1 RVT
that drives 13 loads with 135 ps of slew.

The clock costs these paths about 24 ps. The launch arrival exceeds the
capture arrival by 51 ps on average over the 25 worst paths, and pessimism
removal gives back 27 ps of it. The rest is the 5% derate on the unshared
branches and real skew between leaves. On the worst path the capture
register sits behind a second clock gate (``clockgate$_1843``), and the
branches part after ``clkbuf_5_11__f__019647_``.

The next picoseconds can come from three moves, none of them tried.

* The drain's launch register ``u_array_v.u_drain.step[1]`` and the
  inverter ``_130058_`` behind it (fanout 14) swapped to LVT cells of
  higher drive. SDFHx4 LVT launches of similar load show 58 to 75 ps of
  clock to output against 145 ps here. The block's worst then becomes the
  next path, +2.1 ps.
* Useful skew at capture groups that have slack downstream, by a delay
  buffer on their leaf clock nets after the tree. The table below gives the
  worst slack into each group, out of it, and the FF hold into it. The
  vertical array's products have no room on either side and balance at
  about 34.8 ps, so together with the swap the flow's worst rises from
  30.75 ps to about 34.8 ps.
* Beyond that the product stage of ``u_array_v`` itself, with LVT in place
  of the RVT cells left on it (the XNOR2x2 RVT of 64.7 ps above) and larger
  table registers, whose 96 to 112 ps of clock to output lead the worst
  product paths.

The groups considered for useful skew are listed in the following table
(ps, setup at SS in ``func``, hold at FF).

===================================  ========  ========  ========
Capture group                        In        Out       Hold in
===================================  ========  ========  ========
``u_array_v.u_drain.plan[8]``        30.8      905.2     66.0
``u_array_h.u_point4.s2_y``          32.9      71.2      44.8
``u_array_v.u_point4.s2_y``          36.1      86.3      45.0
``u_quant`` lanes ``product_high``   35.2      211.8     75.4
``u_array_v.acc``                    35.3      108.1     44.8
``u_array_h.product``                34.6      48.3      39.7
``u_array_v.product``                33.8      35.9      38.0
===================================  ========  ========  ========

A pipeline boundary is hardly an option. The 4-point lines of the 4x4
encode loop pass the table stage, the 4-point stage and the accumulators of
both arrays, and the quantizer and dequantizer lanes, and that loop meets
its 34 cycles with no spare cycle (Argon-TQ architecture plan, section
2.3). A register stage inside the general multipliers, which the 4-point
lines bypass, would keep the loop but delay every longer line. It costs at
least one cycle of fill per pass, against about 6 cycles of room per 32x32
unit in the decode-rate bound (676 cycles measured, 682 for 1.5 samples per
cycle, section 2.5 of the plan). The drain is off the loop too, and its
path is the one that the cell swap already clears.

3 Setup at the macros and ports
===============================

The macros keep wide margins. The worst path out of a macro is the
scaling-list memory's read, with 239.8 ps of clock to output under the
typical view's 10% derate, at 756.19 ps of slack. The worst path into one
is a bank's write mask at 597.47 ps. Its register reaches the mask pins
through a hold buffer and a load buffer with 8 and 9 loads, whose outputs
switch in 226 and 236 ps.

The port classes keep at least 143 ps. The worst is ``coef_in_tuser[2]``::

   143.63   1161.97        -    263.0    0.0  coef_in_tuser[2] -> u_coef_in.slot[0][2]$_SDFFE_PP0P_/D; input delay 809.9, rebuffer67 (BUFx2_ASAP7_75t_L) 62.8, _133727_ (OR2x2_ASAP7_75t_R) 58.3

Its input delay is the 500 ps budget on the reference register's late clock
arrival (309.9 ps), while the capture register is clocked at 263.0 ps on its
early arrival. The 47 ps between them is derate and the spread of the
port registers around the mean arrival. The AXI4-Lite ports have over
840 ps, as their 1,000 ps budget is counted against the divided clock.

4 Hold
======

Hold is tightest at FF in ``func`` on the coefficient input and a scan hop,
and in ``shift`` on the forwarded clock port::

    11.11    203.90        -    179.8    0.0  coef_in_tdata[3] -> u_coef_in.slot[0][30]$_SDFFE_PP0P_/D; input delay 158.1, _169337_ (AO32x1_ASAP7_75t_R) 15.9, wire net6666 15.5
    12.94    192.39    152.7    183.0   16.5  u_dequant.product_x[0]$_DFFE_PP_/QN -> u_dequant.u_scan.store[3][3][6]$_DFFE_PP_/SI; u_dequant.product_x[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) clock to output 39.4, wire _001226_ 0.3
    14.11    224.60    159.2    171.0   18.5  u_tbuf_inv.u_bank0.wdata_q[58]$_DFF_P_/QN -> u_tbuf_inv.u_bank0.u_ram/wdata_in[58]; u_tbuf_inv.u_bank0.wdata_q[58]$_DFF_P_ (SDFHx1_ASAP7_75t_R) clock to output 44.1, _134418_ (INVx1_ASAP7_75t_R) 20.5, wire _031124_ 0.5
    -6.25    174.04        -    186.3   14.0  clk -> clk_cfg_out; clkbuf_2_0__f_clk (BUFx4_ASAP7_75t_L) 17.7, clkbuf_leaf_2_net10282 (BUFx4_ASAP7_75t_L) 16.7, clkbuf_1_0__f_clk (BUFx16f_ASAP7_75t_L) 15.3

The port path has a minimum input delay of 0 at the reference register's
early arrival (158.1 ps) and is captured at 179.8 ps, so the clock takes
22 ps of its 46 ps of data path. The scan hop joins two neighbours through
0.3 ps of wire, and its capture leaf is clocked 14 ps after the launch leaf
once pessimism is removed. A delay cell at either endpoint would buy hold
there, where its setup allows, which was not checked.

The forwarded clock port misses by 6.25 ps in this timer and passes by
8.0 ps in sign-off. In ``shift`` the port carries the output delay of every
output, minimum 0 against the reference register's clock. Both tools give
the same arrival at the port (174.0 and 174.1 ps), but they take different
reference registers, ``u_seq.u_status.clear_last[0]`` at 186.3 ps in this
timer and ``u_array_v.u_drain.hold[11][11]`` at 158.1 ps in sign-off. A
later forwarded edge, for example a delay cell ahead of ``output10282``,
would also clear the flow's view. It would move the reference of the
AXI4-Lite budgets by the same amount, which their 840 ps of setup and 40 ps
of FF hold can take.

5 Clock gates
=============

Setup on the gates' enables has 118.84 ps and hold 60.05 ps in both modes::

   118.84   1158.55    309.7    233.8   22.4  u_array_h.u_control.kind[0]$_DFFE_PP_/QN -> clockgate$_773/ENA; u_array_h.u_control.kind[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) clock to output 146.3, _209144_ (AND4x1_ASAP7_75t_R) 87.4, _154996_ (OA331x1_ASAP7_75t_R) 61.1
    60.05    215.08    158.0    167.8    8.9  u_dequant.out_valid$_SDFF_PP0_/QN -> clockgate$_328/ENA; u_dequant.out_valid$_SDFF_PP0_ (SDFHx4_ASAP7_75t_L) clock to output 28.1, _164454_ (AO21x1_ASAP7_75t_R) 17.0, rebuffer1066 (INVx2_ASAP7_75t_L) 9.8

A gate checks its enable at its own clock pin, above the leaf buffers that
it feeds, so its capture arrival is 76 ps before the late launch arrival of
the register that drives the enable. Its timing group in the layout tool (``gated clock``) is empty,
because every check sits on the integrated cells' ``ENA`` pins.

6 Against the sign-off command
==============================

The table compares the worst figures of the report with those of the
sign-off command's slack check on the same build, in ps. The last column is
sign-off minus the report.

==================================================  ========  ========  ==========
Figure                                              Report    Sign-off  Difference
==================================================  ========  ========  ==========
setup, func SS, worst                               +30.75    +42.26    +11.5
setup, ``u_drain.step[1]`` to ``plan[8]``           +30.75    +42.9     +12.1
setup, ``u_array_v.prod_4`` to ``acc[10][28]``      +35.29    +42.3     +7.0
setup, ``u_point4.s1_r[2][1]`` to ``s2_y[0][27]``   +32.87    +42.7     +9.8
hold, func FF, worst                                +11.11    +12.48    +1.4
hold, ``product_x[0]`` to the scan store            +12.94    +12.5     -0.4
hold, shift FF, ``clk_cfg_out``                     -6.25     +7.98     +14.2
==================================================  ========  ========  ==========

Sign-off's worst setup path is ``u_array_v.prod_4`` to
``u_array_v.acc[10][28]``, and its five worst lie within 0.6 ps (42.3 to
42.9 ps). They are the paths of section 2, in another order. Its worst hold
at FF in ``func`` is ``u_array_h.u_drain.hold[3][12]`` to
``u_array_h.acc[4][1]``. The setup difference comes from the parasitics.
On the worst path this timer sees 8.18 fF on the launch output where
sign-off sees 7.87 fF, most stages are 1 to 3 ps slower, and the data
arrives at 1,301.7 against 1,290.6 ps, with the capture clock 1.4 ps earlier.
The difference on the forwarded clock is the reference register of
section 4. Port figures at FF in this report rest on the reference that
this timer picks, and sign-off's are the ones that count.

7 Unchecked
===========

The script's stop on an empty path report was not exercised. Its stop on a
class without paths was, on a copy of the database with every macro input
cut (``tests/cases/cut_macro_inputs.tcl``), where it ended at
``no path in setup func_slow, into the macros``, and so was its stop on a
missing database and on a file that is no database. Hold at SS, setup at FF,
setup in ``shift`` and the typical corner are not in the report. A session
with the FF views alone gave the same forwarded-clock miss (-6.25 ps) and
10.4 ps in place of 11.1 ps on the coefficient input. The gains in sections
2 and 4 are read from the slacks, and no swap, delay cell or skew move was
made. The memories have a typical view only, so every figure on a path
into or out of them is an estimate.
