.. ==========================================================================
.. worst_paths_r2.rst   Release 2 worst paths by class
.. ==========================================================================

==============================
Release 2 worst paths by class
==============================

The routed release 2 block was timed path class by path class with ``make
worst-paths THREADS=2`` on the build of commit 1127e2f (run 3 of Release 2
layout runs). The script read the ECO stage's database
``build/impl/layout/5_2_eco.odb``, extracted parasitics afresh, timed both
modes at SS and FF, and reported five paths a class. The record of release
1.0 (Worst paths by class on the routed block) explains the classes and
the reference of the port budgets, which are unchanged.

1 Worst slack by class
======================

The table gives the worst slack of each class in the layout tool's timer,
in ps. Setup is taken at SS in ``func`` and hold at FF in each mode. A dash
marks a class that the mode does not have.

=====================  ===============  ==============  ===============
Class                  Setup, func SS   Hold, func FF   Hold, shift FF
=====================  ===============  ==============  ===============
group ``clk``          32.85            7.23            7.36
group ``clk_cfg``      389.31           15.39           \-
group ``clk_cfg_out``  890.31           14.53           \-
asynchronous           888.37           33.11           33.11
path delay             928.76           \-              \-
register to register   32.85            12.76           12.76
into the macros        707.77           10.73           10.73
out of the macros      796.81           149.16          149.16
``resid_in_*`` in      121.51           7.23            7.36
``resid_in_*`` out     342.57           89.47           89.36
``recon_out_*`` in     200.98           25.68           25.81
``recon_out_*`` out    259.05           79.98           79.87
``coef_in_*`` in       103.80           17.89           18.02
``coef_in_*`` out      280.76           74.45           74.34
``coef_out_*`` in      225.06           18.22           18.35
``coef_out_*`` out     179.02           68.79           68.68
``cfg_*`` in           812.62           89.40           20.03
``cfg_*`` out          890.31           14.53           50.28
clock gate enables     128.01           57.61           57.75
=====================  ===============  ==============  ===============

2 Setup
=======

The setup wall is where release 1.0 had it, in the 4-point stages of the
arrays and the rounding multiply of the quantizer lanes. The five worst
register paths are::

    32.85  u_array_h.u_point4.s1_r[1][1] -> u_array_h.u_point4.s2_y[0][25]
    35.54  u_quant.g_lane[0].u_lane.magnitude[2] -> u_quant.g_lane[0].u_lane.product_high[18]
    35.92  u_quant.g_lane[0].u_lane.magnitude[2] -> u_quant.g_lane[0].u_lane.product_high[19]
    37.02  u_array_h.u_control.sel_core_lane[1] -> u_array_h.u_point4.s1_r[1][19]
    37.26  u_array_h.u_point4.s1_r[2][0] -> u_array_h.u_point4.s2_y[0][20]

The release 1.0 drain, whose step register led that record, is gone with
the release 2 array. The worst path launches from an SDFHx2 LVT register
with 9 loads and 110 ps of clock to output, and runs through 22 stages of
and-or logic and full adders. Its clock costs 45 ps, of which pessimism
removal gives back 29 ps. The moves that release 1.0's record proposes,
stronger launch registers and useful skew at capture groups with slack
downstream, apply here too and were not tried. No exception was added.

3 Hold
======

Hold is tightest on the stream inputs at FF, where a port's minimum input
delay of 0 counts from the reference register's early clock::

    7.23  resid_in_tdata[6] -> u_resid_in.slot[0][33]; input delay 153.2, input17857 (BUFx5) 18.0

The forwarded clock port no longer leads the hold list. Its three delay
buffers place its edge after the reference register's, so the class
``group clk`` in ``shift`` ends on the same stream input as ``func``. The
AXI4-Lite outputs, which count from that edge, keep 14.53 ps in ``func``
after the tree stage's hold repair.

4 Against the sign-off command
==============================

The sign-off command's slack check on the same build (Release 2 layout
runs, section 4) gives the figures in the following table, in ps. The last
column is sign-off minus the report.

=============================================  ========  ========  ==========
Figure                                         Report    Sign-off  Difference
=============================================  ========  ========  ==========
setup, func SS, worst                          +32.85    +43.28    +10.4
hold, func FF, worst                           +7.23     +7.16     -0.1
hold, into the macros, FF                      +10.73    +7.16     -3.6
output hold, ``cfg_*``, func FF                +14.53    +13.23    -1.3
output hold, ``clk_cfg_out``, shift FF         > +7.36   +40.57    \-
=============================================  ========  ========  ==========

Both tools take the same worst setup path, and sign-off reads it 10.4 ps
better, as in release 1.0, from its parasitics. Sign-off's worst hold is
the address of ``u_slist_dq.u_ram`` (``u_slist_dq.addr_q[2]``), an input of
the macro that the layout tool reads 3.6 ps better on another macro pin.
The macros have a typical view only, so every figure on a path into or out
of them is an estimate.

5 Unchecked
===========

Hold at SS, setup at FF, setup in ``shift`` and the typical corner are not
in the report. The report gives no path for ``clk_cfg_out`` in ``shift``,
so its slack in this timer is known only to lie above the class's worst of
7.36 ps. No cell swap, delay cell or skew move was made from this record.
